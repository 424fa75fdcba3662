#!/usr/bin/env python3
# ============================================================================
# check_flow.py : holds a flow stage's results to zero misses
# ============================================================================

"""Usage: check_flow.py LEVEL STAGE_DIR [PENDING]

Reads STAGE_DIR/figures.txt and STAGE_DIR/checks.txt of one level. Every
negative slack and every non-zero count fails unless signoff/pending lists it
under the key LEVEL_flow_ITEM, and a row of that form under which nothing
fails is itself a failure. Unrouted nets and router violations are judged
only on a routed stage (route or final). Prints one line per item and a
closing count.
"""

import re
import sys
from pathlib import Path

# ============================================================================
# Inputs
# ============================================================================

COUNTS = [
    "unconstrained_endpoints",
    "unmatched_constraints",
    "illegal_macros",
    "unconnected_supply_pins",
    "unrouted_nets",
    "router_violations",
]

SLACK_LINE = re.compile(r"^((?:setup|hold)_(?:func|shift)_\S+)\s+(-?[0-9.]+) ps\s+(-?[0-9.]+) ps$")
SLACK_NAME = re.compile(r"^(?:setup|hold)_(?:func|shift)_")

# Counts that only a routed stage can show
ROUTED_ONLY = ("unrouted_nets", "router_violations")
ROUTED_STAGES = ("route", "final")
WNS_LINE = re.compile(r"^(wns_\S+)\s+(-?[0-9.]+) ps$")
COUNT_LINE = re.compile(r"^(\S+)\s+(-?[0-9]+)$")


def read_pending(path, level):
    """Own rows of this level, as item -> reason."""
    rows = {}
    prefix = f"{level}_flow_"
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, reason = text.partition(" ")
        if key.startswith(prefix):
            rows[key[len(prefix):]] = reason.strip()
    return rows


def read_figures(path, problems):
    """Slack items as name -> (worst, total); unparsed slack lines are problems."""
    slacks = {}
    for line in path.read_text().splitlines():
        text = line.strip()
        if SLACK_NAME.match(text):
            match = SLACK_LINE.match(text)
            if not match:
                problems.append(f"unparsed line in {path}: {text}")
                continue
            slacks[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        elif text.startswith("wns_"):
            match = WNS_LINE.match(text)
            if not match:
                problems.append(f"unparsed line in {path}: {text}")
                continue
            slacks["setup_" + match.group(1)[4:]] = (float(match.group(2)), 0.0)
    return slacks


def read_counts(path, problems):
    counts = {}
    for line in path.read_text().splitlines():
        text = line.strip()
        if not text:
            continue
        match = COUNT_LINE.match(text)
        if not match:
            problems.append(f"unparsed line in {path}: {text}")
            continue
        counts[match.group(1)] = int(match.group(2))
    return counts


# ============================================================================
# Verdicts
# ============================================================================

def main(argv):
    if len(argv) not in (3, 4):
        print(__doc__)
        return 2
    level = argv[1]
    stage = Path(argv[2])
    pending_path = Path(argv[3]) if len(argv) == 4 else Path("signoff/pending")

    problems = []
    figures = stage / "figures.txt"
    checks = stage / "checks.txt"
    for path in (figures, checks):
        if not path.exists():
            problems.append(f"missing {path}")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"flow {level}: 0 passed, {len(problems)} failed")
        return 1

    slacks = read_figures(figures, problems)
    counts = read_counts(checks, problems)
    pending = read_pending(pending_path, level)
    if not slacks:
        problems.append(f"no slack figures in {figures}")
    for name in COUNTS:
        if name not in counts:
            problems.append(f"{checks} has no line {name}")
        elif counts[name] < 0:
            problems.append(f"{checks}: {name} was not computed ({counts[name]})")

    passed = 0
    failed = len(problems)
    for problem in problems:
        print(f"FAIL {problem}")

    misses = set()
    for name, (worst, total) in sorted(slacks.items()):
        ok = worst >= 0.0
        if not ok:
            misses.add(name)
        verdict = "PASS" if ok else ("OPEN" if name in pending else "FAIL")
        print(f"{verdict} {name:40s} WNS {worst:9.1f} ps  TNS {total:10.1f} ps")
        if verdict == "FAIL":
            failed += 1
        else:
            passed += 1
    routed = stage.name in ROUTED_STAGES
    for name in COUNTS:
        if name not in counts or counts[name] < 0:
            continue
        if name in ROUTED_ONLY and not routed:
            print(f"N/A  {name:40s} {counts[name]} (stage {stage.name} is not routed)")
            continue
        ok = counts[name] == 0
        if not ok:
            misses.add(name)
        verdict = "PASS" if ok else ("OPEN" if name in pending else "FAIL")
        print(f"{verdict} {name:40s} {counts[name]}")
        if verdict == "FAIL":
            failed += 1
        else:
            passed += 1

    # A pending row must still name a miss
    for name in sorted(pending):
        if name not in misses:
            print(f"FAIL signoff/pending row {level}_flow_{name} lists no miss of this stage")
            failed += 1

    print(f"flow {level}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
