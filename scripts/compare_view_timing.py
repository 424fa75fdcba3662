#!/usr/bin/env python3
# ============================================================================
# compare_view_timing.py : port slacks of a view against flat timing
# ============================================================================

"""Usage: compare_view_timing.py BOUND_PS DIR CORNER [CORNER ...]

Reads DIR/view_CORNER.txt and DIR/flat_CORNER.txt, as view_timing.tcl
writes them (port, setup slack, hold slack in ps, and whether a view can
model the port's paths), and requires at each corner the same ports, timed
on both sides alike, with setup and hold slack within BOUND_PS of each
other. Ports that a view cannot model are listed with their difference and
left out. Prints a PASS or FAIL line per item and exits 1 on any failure.
"""

import math
import os
import sys


def read_table(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or words[3] not in ("modelled", "unmodelled"):
                raise ValueError("%s: unread line: %s" % (path, line.strip()))
            table[words[0]] = (float(words[1]), float(words[2]), words[3] == "modelled")
    return table


def timed(value):
    return math.isfinite(value) and abs(value) < 1e20


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 2
    bound = float(sys.argv[1])
    folder = sys.argv[2]
    results = []

    def verdict(name, ok, detail):
        results.append(bool(ok))
        print("%s %-30s %s" % ("PASS" if ok else "FAIL", name, detail))

    for corner in sys.argv[3:]:
        try:
            view = read_table(os.path.join(folder, "view_%s.txt" % corner))
            flat = read_table(os.path.join(folder, "flat_%s.txt" % corner))
        except (OSError, ValueError) as error:
            verdict("tables_%s" % corner, False, str(error))
            continue

        same = set(view) == set(flat) and view
        verdict("ports_%s" % corner, same,
                "%d ports on both sides" % len(view) if same else
                "view %d, flat %d, differing %s" % (len(view), len(flat), sorted(set(view) ^ set(flat))[:3]))

        unmodelled = sorted(port for port in set(view) & set(flat) if not (view[port][2] and flat[port][2]))
        for port in unmodelled:
            figures = []
            for index, check in enumerate(("setup", "hold")):
                ours, theirs = view[port][index], flat[port][index]
                figures.append("%s %+.1f ps" % (check, ours - theirs) if timed(ours) and timed(theirs) else
                               "%s untimed" % check if not timed(ours) and not timed(theirs) else
                               "%s timed on one side" % check)
            print("     %-30s view minus flat: %s; left out" % ("unmodelled_%s_%s" % (corner, port), ", ".join(figures)))

        one_sided = []
        for index, check in enumerate(("setup", "hold")):
            differences = []
            for port in sorted(set(view) & set(flat) - set(unmodelled)):
                ours, theirs = view[port][index], flat[port][index]
                if timed(ours) != timed(theirs):
                    one_sided.append("%s %s" % (check, port))
                elif timed(ours):
                    differences.append((ours - theirs, port))
            if not differences:
                verdict("%s_%s" % (check, corner), False, "no port timed")
                continue
            worst = max(differences, key=lambda item: abs(item[0]))
            optimistic = max(differences)
            verdict("%s_%s" % (check, corner), abs(worst[0]) <= bound,
                    "%d ports, view minus flat %+.1f ps at %s (bound %.1f ps), most optimistic %+.1f ps at %s"
                    % (len(differences), worst[0], worst[1], bound, optimistic[0], optimistic[1]))
        verdict("timed_alike_%s" % corner, not one_sided,
                "every port timed on both sides or on neither" if not one_sided else
                "%d timed on one side only, first %s" % (len(one_sided), ", ".join(one_sided[:3])))

    print("view_timing: %d passed, %d failed" % (results.count(True), results.count(False)))
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
