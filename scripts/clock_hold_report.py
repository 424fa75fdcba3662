#!/usr/bin/env python3
# ============================================================================
# clock_hold_report.py : hold-buffer and clock-tree report from the checks
# ============================================================================

import csv
import re
import sys
import textwrap
from pathlib import Path

LEVELS = ("wpq_channel", "wpq_top")
CORNERS = (("SS", ""), ("FF", "_FF"))
MODES = ("func", "shift")
CLUSTERS = (
    ("boundary", "Partition boundary (ports and partition pins)"),
    ("sram", "SRAM and register-file clock pins"),
    ("divider", "mclk divider"),
    ("scan", "Scan chains"),
    ("other", "Other paths"),
)
ESTIMATE = " (e)"


class ReportError(Exception):
    pass


# ============================================================================
# Check logs
# ============================================================================

class CheckLog:
    """Verdicts and notes of one check's log, which must end in its count."""

    line_pattern = re.compile(r"^(PASS|FAIL|    ) (\S+)\s+(.*)$")
    closing_pattern = re.compile(r"^[a-z_]+: (\d+) passed, (\d+) failed$")

    def __init__(self, path):
        self.path = path
        if not path.is_file():
            raise ReportError(f"no log {path}: run the check first")
        self.verdicts = {}
        self.notes = {}
        self.closing = None
        for line in path.read_text(errors="replace").splitlines():
            closing = self.closing_pattern.match(line)
            if closing:
                self.closing = (int(closing.group(1)), int(closing.group(2)))
                continue
            match = self.line_pattern.match(line)
            if not match:
                continue
            kind, name, detail = match.groups()
            if kind == "    ":
                self.notes[name] = detail.strip()
            else:
                self.verdicts[name] = (kind == "PASS", detail.strip())
        if self.closing is None:
            raise ReportError(f"{path} has no closing count: the check did not finish")

    def note(self, name):
        if name not in self.notes:
            raise ReportError(f"{self.path} gives no figure {name}")
        return self.notes[name]

    def verdict(self, name):
        if name not in self.verdicts:
            raise ReportError(f"{self.path} gives no verdict {name}")
        return self.verdicts[name]

    def failed(self):
        return [name for name, (ok, _) in self.verdicts.items() if not ok]


def parse(pattern, text, source):
    match = re.search(pattern, text)
    if not match:
        raise ReportError(f"cannot read '{text}' ({source})")
    return match.groups()


def result(ok):
    return "met" if ok else "missed"


def signed(value):
    return f"{float(value):+.1f}"


# ============================================================================
# Layouts
# ============================================================================

def read_layouts(path):
    layouts = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(line for line in table if line.strip() and not line.startswith("#")):
            layouts[row["level"]] = (row["run"], row["commit"])
    for level in LEVELS:
        if level not in layouts:
            raise ReportError(f"{path} names no run of {level}")
    return layouts


# ============================================================================
# Document
# ============================================================================

def table(caption_sentence, header, rows, widths=None):
    lines = paragraph(caption_sentence) + [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (str(cell) if str(cell) else "\\-"))
    lines.append("")
    return lines


def paragraph(text):
    return textwrap.wrap(text, width=100, break_on_hyphens=False) + [""]


def heading(title, mark):
    return [title, mark * len(title), ""]


class Report:
    def __init__(self, layouts, check_dir):
        self.layouts = layouts
        self.hold = {level: CheckLog(check_dir / "hold" / level / "hold.log") for level in LEVELS}
        self.insertion = {level: CheckLog(check_dir / "insertion" / level / "insertion.log") for level in LEVELS}
        self.flat = {mode: CheckLog(check_dir / "flat" / f"{mode}.log") for mode in MODES}

    def label(self, level):
        return f"{level}, {self.layouts[level][0]}"

    def runs_sentence(self):
        parts = [f"{run} of {level} (commit {commit})" for level, (run, commit) in self.layouts.items()]
        return " and ".join(parts)

    # ------------------------------------------------------------------------
    # Layouts
    # ------------------------------------------------------------------------

    def layout_section(self):
        rows = []
        for level in LEVELS:
            run, commit = self.layouts[level]
            log = self.hold[level]
            rows.append([level, run, commit, log.note("stage"), log.note("parasitics")])
        return heading("1 Layouts", "=") + table(
            "The figures were measured on the layouts below, with the parasitics named. Flat timing reads "
            "the top with its four partitions, each level with its own netlist and parasitics.",
            ["Level", "Run", "Commit", "Stage", "Parasitics"], rows, [18, 10, 14, 14, 44])

    # ------------------------------------------------------------------------
    # Hold buffers
    # ------------------------------------------------------------------------

    def hold_figure(self, text, source):
        """A hold slack note or verdict detail as table text."""
        slack, rest = parse(r"([-+][0-9.]+) ps at (.*)$", text, source)
        return signed(slack) + (ESTIMATE if rest.endswith("macro view") else "")

    def hold_section(self):
        lines = heading("2 Hold buffers", "=")
        lines += paragraph(
            "Hold buffers are the delay cells and repeaters that hold repair added. The check counts their "
            "area against the cell area of the level, filler, decap, tap cells and macros left out, and "
            "sorts each buffer into the cluster of the pins that its string of repeaters joins.")

        rows = []
        for level in LEVELS:
            log = self.hold[level]
            ok, detail = log.verdict("hold_buffer_share")
            share, area, limit = parse(r"([0-9.]+) % of cell area, ([0-9.]+) um2 \(under ([0-9.]+) %\)",
                                       detail, log.path)
            cell_area = parse(r"^([0-9.]+) um2", log.note("cell_area"), log.path)[0]
            count = sum(int(parse(r"^(\d+) buffers", log.note(f"cluster_{name}"), log.path)[0])
                        for name, _ in CLUSTERS)
            rows.append([self.label(level), f"{count:,}", f"{float(area):.1f}", f"{float(cell_area):,.1f}",
                         f"{float(share):.2f}%", f"under {limit}%", result(ok)])
        lines += heading("2.1 Share per level", "-")
        lines += table(
            f"The hold-buffer share of each level is given below, measured on {self.runs_sentence()}.",
            ["Level, run", "Hold buffers", "Area (um2)", "Cell area (um2)", "Share", "Limit", "Result"],
            rows, [22, 12, 12, 14, 10, 12, 10])

        rows = []
        for level in LEVELS:
            log = self.hold[level]
            for name, title in CLUSTERS:
                count, area, share = parse(r"(\d+) buffers\s+([0-9.]+) um2\s+([0-9.]+) %",
                                           log.note(f"cluster_{name}"), log.path)
                rows.append([self.label(level), title, f"{int(count):,}", f"{float(area):.1f}", f"{share}%"])
        lines += heading("2.2 Clusters", "-")
        lines += paragraph(
            "The clusters are those of the specification. Chains stay in one clock domain, so no chain "
            "crosses domains, and the scan cluster holds the buffers on chain links within a domain. "
            "Paths between mclk and mclk_div2 registers form the divider cluster, which the top does not "
            "have.")
        lines += table(
            f"The share of each cluster is given below, measured on {self.runs_sentence()}.",
            ["Level, run", "Cluster", "Buffers", "Area (um2)", "Share of cell area"],
            rows, [20, 38, 12, 14, 16])

        header = ["Level, run", "Cluster"] + [f"{mode} {corner}" for mode in MODES for corner, _ in CORNERS]
        rows = []
        for level in LEVELS:
            log = self.hold[level]
            for name, title in CLUSTERS:
                row = [self.label(level), title]
                for mode in MODES:
                    for corner, _ in CORNERS:
                        text = log.note(f"hold_{mode}_{corner}_{name}")
                        row.append("" if text == "no hold buffer" else self.hold_figure(text, log.path))
                rows.append(row)
            row = [self.label(level), "Every path of the level"]
            for mode in MODES:
                for corner, _ in CORNERS:
                    ok, detail = log.verdict(f"hold_met_{mode}_{corner}")
                    row.append(self.hold_figure(parse(r"^worst (.*)$", detail, log.path)[0], log.path)
                               + ("" if ok else " missed"))
            rows.append(row)
        row = [f"{self.layouts['wpq_top'][0]} with {self.layouts['wpq_channel'][0]}, flat",
               "Every path across the hierarchy"]
        for mode in MODES:
            log = self.flat[mode]
            for corner, name in (("SS", "slow"), ("FF", "fast")):
                ok, detail = log.verdict(f"{mode}_{name}_hold")
                slack = parse(r"WNS (-?[0-9.]+) ps", detail, log.path)[0]
                endpoint = log.note(f"{mode}_{name}_hold_endpoint")
                row.append(signed(slack) + (ESTIMATE if endpoint.endswith("macro view") else "")
                           + ("" if ok else " missed"))
        rows.append(row)
        lines += heading("2.3 Hold slack", "-")
        lines += paragraph(
            "A cluster's slack is that of the worst path through any of its hold buffers, with 5% OCV and "
            "8 ps of hold uncertainty. A dash marks a cluster without buffers. Hold must be met at 0 ps in "
            "both modes at both corners. The last row times the top with its four partitions flat.")
        lines += table(
            f"The worst hold slack in ps is given below for each cluster, mode and corner, measured on "
            f"{self.runs_sentence()}.",
            header, rows, [18, 26, 14, 14, 14, 14])
        return lines

    # ------------------------------------------------------------------------
    # Insertion delay
    # ------------------------------------------------------------------------

    def sink(self, log, clock, which, suffix):
        text = log.note(f"{clock}_{which}{suffix}")
        pin, value, kind = parse(r"^(\S+) at (-?[0-9.]+) ps(?:, (.*))?$", text, log.path)
        return pin, float(value), kind

    def domain_rows(self, level, clock):
        log = self.insertion[level]
        rows = []
        for corner, suffix in CORNERS:
            early_pin, early, early_kind = self.sink(log, clock, "earliest", suffix)
            late_pin, late, late_kind = self.sink(log, clock, "latest", suffix)
            mark = ESTIMATE if early_kind or late_kind else ""
            if clock == "scan_clk" and suffix:
                skew = float(parse(r"^([0-9.]+) ps", log.note(f"scan_clk_spread{suffix}"), log.path)[0])
                limits = "at SS"
                outcome = ""
            elif clock == "scan_clk":
                ok, detail = log.verdict("scan_clk_spread")
                skew, skew_limit = (float(value) for value in
                                    parse(r"^([0-9.]+) ps over all sinks \(at most ([0-9.]+) ps\)", detail, log.path))
                limits = f"spread {skew_limit:.0f}, see 3.3"
                outcome = result(ok)
            elif corner == "SS":
                ok, detail = log.verdict(f"{clock}_skew")
                skew, skew_limit = (float(value) for value in
                                    parse(r"^([0-9.]+) ps \(at most ([0-9.]+) ps\)", detail, log.path))
                oks = [ok]
                limits = f"skew {skew_limit:.0f}"
                if f"{clock}_insertion_limit" in log.verdicts:
                    ok, detail = log.verdict(f"{clock}_insertion_limit")
                    limits = f"{float(parse(r'at most ([0-9.]+) ps', detail, log.path)[0]):.0f}, " + limits
                    oks.append(ok)
                elif clock == "core_clk":
                    limits = "see 3.4, " + limits
                else:
                    limits = "none, " + limits
                outcome = result(all(oks))
            else:
                skew = float(parse(r"^([0-9.]+) ps", log.note(f"{clock}_skew{suffix}"), log.path)[0])
                limits = "at SS"
                outcome = ""
            rows.append([self.label(level), clock, corner, f"{early:.1f}{mark if early_kind else ''}",
                         f"{late:.1f}{mark if late_kind else ''}", f"{skew:.1f}{mark}", limits, outcome])
        return rows

    def clocks_of(self, level):
        clocks = ["core_clk", "mclk", "mclk_div2"] if level == "wpq_channel" else ["core_clk", "cfg_clk"]
        return clocks + ["scan_clk"]

    def insertion_section(self):
        lines = heading("3 Insertion delay", "=")
        lines += paragraph(
            "Insertion delay is the latest arrival of a clock's rising edge at a sink, counted from the "
            "level's clock pin, with 5% OCV on the extracted layout. Sinks are the register clock pins "
            "and the clock pins of the SRAMs and register files, clock gates and the mclk divider "
            "register excepted. The func mode times core_clk, mclk, mclk_div2 and cfg_clk, and the "
            "shift mode times scan_clk. The limits hold at SS, and FF is given beside them.")
        rows = []
        for level in LEVELS:
            for clock in self.clocks_of(level):
                rows += self.domain_rows(level, clock)
        lines += heading("3.1 Domains", "-")
        lines += table(
            f"The earliest and latest sink and the skew of each domain in ps are given below, measured on "
            f"{self.runs_sentence()}. The limits are the specification's, insertion first.",
            ["Level, run", "Clock", "Corner", "Earliest", "Latest", "Skew", "Limits", "Result"],
            rows, [18, 12, 8, 10, 10, 10, 18, 10])

        rows = []
        for level in LEVELS:
            log = self.insertion[level]
            for clock in self.clocks_of(level):
                for corner, suffix in CORNERS:
                    early_pin, _, early_kind = self.sink(log, clock, "earliest", suffix)
                    late_pin, _, late_kind = self.sink(log, clock, "latest", suffix)
                    rows.append([self.label(level), clock, corner,
                                 f"``{early_pin}``" + (f" ({early_kind})" if early_kind else ""),
                                 f"``{late_pin}``" + (f" ({late_kind})" if late_kind else "")])
        lines += table("The earliest and latest sinks themselves are named below.",
                       ["Level, run", "Clock", "Corner", "Earliest sink", "Latest sink"],
                       rows, [14, 10, 6, 35, 35])

        rows = []
        for level in LEVELS:
            log = self.insertion[level]
            for clock in self.clocks_of(level):
                registers, srams, regfiles, mode = parse(
                    r"^(\d+) registers, (\d+) SRAM clock pins, (\d+) register-file clock pins \(mode (\w+)\)",
                    log.note(f"{clock}_sinks"), log.path)
                rows.append([self.label(level), clock, mode, f"{int(registers):,}", srams, regfiles])
        lines += heading("3.2 Sinks", "-")
        lines += table("The sinks of each domain are counted below by kind.",
                       ["Level, run", "Clock", "Mode", "Registers", "SRAM clock pins",
                        "Register-file clock pins"], rows, [20, 14, 10, 16, 20, 20])

        lines += self.scan_trees()
        lines += self.hierarchy()
        return lines

    def scan_trees(self):
        rows = []
        for level in LEVELS:
            log = self.insertion[level]
            trees = sorted({name[len("scan_clk_skew_"):] for name in log.verdicts
                            if name.startswith("scan_clk_skew_")})
            if not trees:
                raise ReportError(f"{log.path} gives no scan_clk skew by tree")
            for tree in trees:
                ok, detail = log.verdict(f"scan_clk_skew_{tree}")
                skew, sinks, low, high, limit = parse(
                    r"^([0-9.]+) ps, (\d+) sinks, insertion ([0-9.]+) to ([0-9.]+) ps \(at most ([0-9.]+) ps\)",
                    detail, log.path)
                fast = parse(r"^([0-9.]+) ps, \d+ sinks, insertion ([0-9.]+) to ([0-9.]+) ps",
                             log.note(f"scan_clk_skew_{tree}_FF"), log.path)
                rows.append([self.label(level), f"{tree} tree", f"{int(sinks):,}", f"{low} to {high}", skew,
                             f"{fast[1]} to {fast[2]}", fast[0], limit, result(ok)])
        lines = heading("3.3 scan_clk by tree", "-")
        lines += paragraph(
            "In shift, scan_clk reaches the flops through the functional trees. The check holds scan_clk "
            "skew to the limit tree by tree, and the spread over all sinks of a level, which is the skew "
            "of 3.1, to the same limit.")
        lines += table(
            f"The arrivals of scan_clk in ps on each tree are given below, measured on {self.runs_sentence()}.",
            ["Level, run", "Tree", "Sinks", "SS insertion", "SS skew", "FF insertion", "FF skew", "Limit",
             "Result"], rows, [16, 14, 8, 14, 8, 14, 8, 8, 10])
        return lines

    def hierarchy(self):
        log = self.insertion["wpq_top"]
        partitions = sorted({name.split("_core_clk")[0] for name in log.notes
                             if re.match(r"^u_channel\d+_core_clk$", name)})
        if not partitions:
            raise ReportError(f"{log.path} gives no partition core_clk figures")
        channel = self.insertion["wpq_channel"]
        macro_inside = {corner: any(self.sink(channel, "core_clk", which, suffix)[2]
                                    for which in ("earliest", "latest"))
                        for corner, suffix in CORNERS}
        rows = []
        for partition in partitions:
            row = [partition]
            for corner, suffix in CORNERS:
                pin, low, high = parse(r"^pin ([0-9.]+) ps, sinks ([0-9.]+) to ([0-9.]+) ps",
                                       log.note(f"{partition}_core_clk{suffix}"), log.path)
                mark = ESTIMATE if macro_inside[corner] else ""
                row += [pin, f"{low} to {high}{mark}"]
            rows.append(row)
        row = ["wpq_top's own sinks"]
        for corner, suffix in CORNERS:
            low = self.sink(log, "core_clk", "earliest", suffix)
            high = self.sink(log, "core_clk", "latest", suffix)
            mark = ESTIMATE if low[2] or high[2] else ""
            row += ["", f"{low[1]:.1f} to {high[1]:.1f}{mark}"]
        rows.append(row)

        ok_limit, detail = log.verdict("hierarchy_insertion_limit")
        latest, limit = parse(r"^max ([0-9.]+) ps .*\(at most ([0-9.]+) ps\)", detail, log.path)
        ok_skew, detail = log.verdict("hierarchy_skew")
        skew, skew_limit = parse(r"^([0-9.]+) ps \(at most ([0-9.]+) ps\)", detail, log.path)
        latest_fast = parse(r"^max ([0-9.]+) ps", log.note("hierarchy_insertion_FF"), log.path)[0]
        skew_fast = parse(r"^([0-9.]+) ps", log.note("hierarchy_skew_FF"), log.path)[0]
        top_macro = any(self.sink(log, "core_clk", which, suffix)[2]
                        for which in ("earliest", "latest") for _, suffix in CORNERS)
        mark = ESTIMATE if top_macro or any(macro_inside.values()) else ""
        summary = [
            ["Latest sink from the top pin", f"{latest}", f"{latest_fast}", f"{limit}", result(ok_limit)],
            ["Skew across the hierarchy", f"{skew}{mark}", f"{skew_fast}{mark}", f"{skew_limit}",
             result(ok_skew)],
        ]

        mclk = []
        for partition in partitions:
            mclk.append([partition]
                        + [parse(r"^([0-9.]+) ps", log.note(f"{partition}_mclk{suffix}"), log.path)[0]
                           for _, suffix in CORNERS])

        lines = heading("3.4 core_clk across the hierarchy", "-")
        lines += paragraph(
            "core_clk enters at the top pin and reaches each partition's core_clk pin through the top's "
            "tree. A partition's sinks are its pin's arrival plus the partition's own insertion, which the "
            "partition's check measured from its pin at the same corner.")
        lines += table(
            f"The arrivals in ps from the top pin are given below for each partition, measured on "
            f"{self.runs_sentence()}.",
            ["Path", "Pin, SS", "Sinks, SS", "Pin, FF", "Sinks, FF"], rows, [24, 14, 24, 14, 24])
        lines += table("Against the specification's limits, at SS, the hierarchy gives the figures below in ps.",
                       ["Figure", "SS", "FF", "Limit", "Result"], summary, [36, 14, 14, 14, 14])
        lines += paragraph(
            "Each mclk port feeds its partition's mclk pin without a tree, and the partition's own "
            "insertion of 3.1 counts from that pin.")
        lines += table("The arrival of mclk at each partition pin, in ps from its top pin, is given below.",
                       ["Partition", "SS", "FF"], mclk, [40, 30, 30])
        return lines

    # ------------------------------------------------------------------------
    # Whole document
    # ------------------------------------------------------------------------

    def failures(self):
        found = []
        for kind, logs in (("hold", self.hold), ("insertion", self.insertion), ("flat", self.flat)):
            for name, log in logs.items():
                found += [f"{kind} {name}: {verdict}" for verdict in log.failed()]
        return found

    def document(self):
        title = "Wetterhorn-WPQ hold-buffer and clock report"
        lines = [
            ".. " + "=" * 76,
            ".. clock_and_hold_report.rst : hold buffers and clock insertion by level",
            ".. " + "=" * 76,
            "",
            ".. Generated by make report (scripts/clock_hold_report.py) from the checks' logs.",
            "",
            "=" * len(title),
            title,
            "=" * len(title),
            "",
            ".. contents::",
            "   :local:",
            "   :depth: 1",
            "",
        ]
        lines += paragraph(
            "This report gives the hold-buffer area and the clock insertion delay of every domain at both "
            "levels of Wetterhorn-WPQ, as the project's own checks measured them on the routed layouts "
            f"{self.runs_sentence()}. It is generated by ``make report`` "
            "(scripts/clock_hold_report.py) from the logs of the hold-buffer, insertion-delay and "
            "flat-timing checks, with the runs and commits taken from runs/layouts.csv, and is not "
            "edited by hand. The targets are those of the specification, Sections 3.1, 11 and 13.")
        lines += paragraph(
            "The SRAM and register-file views are typical only (specification, Section 8). A figure that "
            "rests on them carries (e) and is an estimate: a hold slack whose path starts or ends on a "
            "macro pin, and an arrival or skew that a macro clock pin sets.")
        lines += self.layout_section()
        lines += self.hold_section()
        lines += self.insertion_section()
        failures = self.failures()
        lines += heading("4 Open items", "=")
        if failures:
            lines += table("The checks report the misses below.", ["Check", "Verdict"],
                           [[item.split(": ", 1)[0], item.split(": ", 1)[1]] for item in failures], [40, 60])
        else:
            lines += ["Every verdict of the three checks passed on these layouts.", ""]
        return "\n".join(lines).rstrip() + "\n"


# ============================================================================
# Main
# ============================================================================

def main(arguments):
    if len(arguments) != 3:
        print("usage: clock_hold_report.py LAYOUTS.csv CHECK_DIR OUTPUT.rst", file=sys.stderr)
        return 2
    layouts_path, check_dir, output = arguments
    try:
        report = Report(read_layouts(layouts_path), Path(check_dir))
        text = report.document()
    except ReportError as error:
        print(f"report: {error}", file=sys.stderr)
        return 1
    Path(output).write_text(text)
    for failure in report.failures():
        print(f"report: missed {failure}")
    print(f"report: wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
