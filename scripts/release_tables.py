#!/usr/bin/env python3
"""Release figures for the README and the Release notes"""

import argparse
import csv
import glob
import json
import re
import sys
import tomllib
from pathlib import Path

LEVELS = {"ack_slice": "slice", "ack_coalescer": "top"}
GRADES = ["1250mhz", "1125mhz"]
CONFIGS = {("ack_slice", "1250mhz"): "ack_slice_1250mhz", ("ack_coalescer", "1250mhz"): "ack_coalescer_1250mhz",
           ("ack_slice", "1125mhz"): "ack_slice", ("ack_coalescer", "1125mhz"): "ack_coalescer"}
NOT_IN_RUN = "not in this run"


def fail(message):
    print(f"release_tables: {message}")
    sys.exit(1)


def number(text, source, what):
    match = re.match(r"\s*([-+]?[0-9]+(?:\.[0-9]+)?)", text)
    if not match:
        fail(f"cannot parse {what} '{text}' in {source}")
    return float(match.group(1))


def signed(value):
    return f"{value:+.1f}"


def count(value):
    return f"{int(round(value)):,}"


def joined(parts):
    parts = list(parts)
    return parts[0] if len(parts) == 1 else ", ".join(parts[:-1]) + " and " + parts[-1]


def frequency(period_ns):
    return f"{1.0 / period_ns:.3f}".rstrip("0").rstrip(".") + " GHz"


class Report:
    """One sign-off report.json"""

    def __init__(self, path):
        self.path = path
        if not path.is_file():
            fail(f"cannot read {path}")
        try:
            self.data = json.loads(path.read_text())
        except json.JSONDecodeError as error:
            fail(f"cannot parse {path}: {error}")
        for key in ("verdict", "figures", "checks"):
            if key not in self.data:
                fail(f"{path} has no {key}")

    def figure(self, name):
        value = self.data["figures"].get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            fail(f"{self.path} has no figure {name}")
        return float(value)

    def check(self, name):
        check = self.data["checks"].get(name)
        if not isinstance(check, dict) or "status" not in check:
            fail(f"{self.path} has no check {name}")
        return check

    def item(self, check, name):
        for item in self.check(check).get("items", []):
            if item.get("name") == name:
                return item
        fail(f"{self.path} has no item {name} in check {check}")

    def note(self, check, pattern):
        for note in self.check(check).get("notes", []):
            match = re.search(pattern, note)
            if match:
                return match
        fail(f"{self.path} has no note '{pattern}' in check {check}")

    def bar(self, check, name):
        text = self.item(check, name).get("text", "")
        match = re.search(r"\(at least ([0-9.]+)\)", text)
        if not match:
            fail(f"cannot parse the bar of {check} {name} '{text}' in {self.path}")
        return float(match.group(1))


class Rows:
    """One results file of the project's checks, fields split by |"""

    def __init__(self, path):
        self.path = path
        if not path.is_file():
            fail(f"cannot read {path}")
        self.rows = {}
        for line in path.read_text().splitlines():
            if not line.strip():
                continue
            fields = line.split("|")
            if len(fields) < 4:
                fail(f"cannot parse the line '{line}' in {path}")
            self.rows[fields[0]] = fields

    # Clock power rows read level|class|cells|internal|switching|leakage|total
    def total(self, level):
        for line in self.path.read_text().splitlines():
            fields = line.split("|")
            if fields[:2] == [level, "total"]:
                if len(fields) != 7:
                    fail(f"cannot parse the line '{line}' in {self.path}")
                return fields[6]
        fail(f"{self.path} has no row {level}|total")

    def has(self, name):
        return name in self.rows

    def fields(self, name):
        if name not in self.rows:
            fail(f"{self.path} has no row {name}")
        return self.rows[name]

    # Timing and clock rows read name|mode|corner|value|target|result
    def value(self, name):
        return number(self.fields(name)[3], self.path, name)

    def text(self, name):
        return self.fields(name)[3]

    def target(self, name):
        return self.fields(name)[4]


def limits(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    try:
        return tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"cannot parse {path}: {error}")


def clock_entry(locked, path, name, mode):
    for clock in locked.get("timing", {}).get("clock", []):
        if clock.get("name") == name and mode in clock.get("modes", []):
            return clock
    fail(f"{path} has no clock {name} in mode {mode}")


def port_limit(locked, path, pattern):
    for port in locked.get("timing", {}).get("port", []):
        if port.get("name") == [pattern] and "input_ns" in port:
            return port["input_ns"][1]
    fail(f"{path} has no input_ns on {pattern}")


def goal(locked, path, figure):
    for entry in locked.get("goal", []):
        if entry.get("figure") == figure and "min" in entry:
            return entry["min"]
    fail(f"{path} has no goal on {figure}")


def manifest_commit(path, run):
    if not path.is_file():
        fail(f"cannot read {path}")
    with path.open(newline="") as handle:
        entries = list(csv.DictReader(handle))
    if not entries:
        fail(f"{path} lists no files")
    for column in ("commit", "tree", "run"):
        if column not in entries[0]:
            fail(f"{path} has no column {column}")
    commits = {entry["commit"] for entry in entries}
    if len(commits) != 1 or not re.fullmatch(r"[0-9a-f]{40}", next(iter(commits))):
        fail(f"{path} names commits {', '.join(sorted(commits))}, not one")
    dirty = [entry["file"] for entry in entries if entry["tree"] != "clean"]
    if dirty:
        fail(f"{path} has files from a tree that was not clean: {', '.join(dirty)}")
    runs = {entry["run"] for entry in entries}
    if runs != {run}:
        fail(f"{path} names run {', '.join(sorted(runs))}, not {run}")
    return next(iter(commits))[:7]


def cell_classes(path):
    """Whole-design column of the placed cell classes"""
    if not path.is_file():
        fail(f"cannot read {path}")
    table = []
    for line in path.read_text().splitlines():
        if line.startswith("   * - "):
            table.append([line[7:].strip()])
        elif line.startswith("     - ") and table:
            table[-1].append(line[7:].strip())
    if len(table) < 2:
        fail(f"cannot parse the table in {path}")
    header = table[0]
    if "whole design cells" not in header:
        fail(f"{path} has no column 'whole design cells'")
    column = header.index("whole design cells")
    found = {}
    for row in table[1:]:
        if len(row) != len(header):
            fail(f"cannot parse the row '{row[0]}' in {path}")
        found[row[0]] = number(row[column], path, row[0])
    for name in ("Synthesized logic", "Spare cells and their ties", "Taps", "Fill", "Total placed"):
        if name not in found:
            fail(f"{path} has no row {name}")
    return found


def outcome(status):
    return {"pass": "passed", "fail": "failed"}.get(status, status)


def drc_windows(report):
    match = report.note("drc", r"the deck ran on ([0-9]+) of the die's ([0-9]+) windows")
    return f"{match.group(1)} of {match.group(2)}"


class Release:
    """Every figure of the release tables, read before anything is written"""

    def __init__(self, args):
        self.build = Path(args.build)
        self.run = args.run
        self.commit = manifest_commit(Path(args.manifest or self.build / "handoff" / "MANIFEST.csv"), args.run)
        overrides = {}
        for entry in args.record:
            config, _, path = entry.partition("=")
            if config not in CONFIGS.values() or not path:
                fail(f"cannot parse --record {entry}, which needs CONFIG=PATH")
            overrides[config] = Path(path)
        self.reports = {key: Report(overrides.get(config, self.build / "signoff" / config / "report.json"))
                        for key, config in CONFIGS.items()}
        self.limits = {}
        for key, config in CONFIGS.items():
            path = Path(args.limits) / f"{config}.limits.toml"
            self.limits[key] = (limits(path), path)
        self.views = {"1250mhz": Path(args.views), "1125mhz": Path(args.views_1125)}
        self.timing_ss = {grade: Rows(self.views[grade] / "timing_func_SS.rows") for grade in GRADES}
        self.timing_ff = {grade: Rows(self.views[grade] / "timing_func_FF.rows") for grade in GRADES}
        self.clocks_ss = Rows(self.views["1250mhz"] / "clocks_func_SS.rows")
        self.clocks_ff = Rows(self.views["1250mhz"] / "clocks_func_FF.rows")
        self.targets = Rows(self.views["1250mhz"] / "targets.rows")
        self.clock_power = Rows(self.views["1250mhz"] / "clock_power.rows")
        self.cells = cell_classes(Path(args.cell_classes))
        self.handoff = {(level, grade, corner): Rows(self.build / "handoff" / level / "reports" /
                                                     f"timing_{grade}_{corner}.rows")
                        for level in LEVELS for grade in GRADES for corner in ("SS", "FF")}
        self.no_function_rows = args.no_function_rows
        self.no_drc_draws = args.no_drc_draws
        self.kept = []
        self.read()

    def each(self, name, scale=1.0):
        return {key: report.figure(name) * scale for key, report in self.reports.items()}

    def read(self):
        self.verdicts = {key: report.data["verdict"] for key, report in self.reports.items()}
        self.setup = self.each("setup_slack_func_SS_ns", 1000.0)
        self.hold_ss = self.each("hold_slack_func_SS_ns", 1000.0)
        self.hold_ff = self.each("hold_slack_func_FF_ns", 1000.0)
        self.power = self.each("power_mw")
        self.ir = self.each("ir_drop_pct")
        self.lines = self.each("lines_percent")
        self.branches = self.each("branches_percent")
        self.mutants = self.each("mutants_percent")
        self.control = self.each("control_mutants_percent")
        self.spread = self.each("bench_spread_per_kcycle")
        self.bank = self.each("bench_bank_per_kcycle")
        self.latency = {key: [report.figure(f"bench_latency_slice{index}") for index in range(4)]
                        for key, report in self.reports.items()}
        self.periods = {}
        for (level, grade), report in self.reports.items():
            period = report.figure("period_ns")
            locked, path = self.limits[(level, grade)]
            if abs(clock_entry(locked, path, "clk", "func")["period_ns"] - period) > 1e-6:
                fail(f"{report.path} signs off at {period} ns, but {path} locks another period")
            self.periods[(level, grade)] = period
            for mode in ("func", "shift"):
                for corner in ("SS", "TT", "FF"):
                    report.figure(f"setup_slack_{mode}_{corner}_ns")
                    report.figure(f"hold_slack_{mode}_{corner}_ns")

        # Bars that the reports state
        self.slack_bar = {report.bar("slack", name) for report in self.reports.values()
                          for name in ("setup/func/SS", "hold/func/SS", "hold/func/FF")}
        self.coverage_bar = {report.bar("coverage", name) for report in self.reports.values()
                             for name in ("lines", "branches")}
        self.mutant_bars = {(report.bar("mutants", "all"), report.bar("mutants", "control"))
                            for report in self.reports.values()}
        for bars in (self.slack_bar, self.coverage_bar, self.mutant_bars):
            if len(bars) != 1:
                fail(f"the four reports state different bars: {sorted(bars)}")
        self.own_bench = {key: float(report.note("mutants", r"^control: ([0-9.]+)% by the design's own bench alone")
                                     .group(1))
                          for key, report in self.reports.items()}

        # Check verdicts
        self.status = {name: {key: report.check(name)["status"] for key, report in self.reports.items()}
                       for name in ("drc", "lvs", "sdc", "clocks", "routing")}
        self.port_skew = {}
        for key, report in self.reports.items():
            text = report.item("clocks", "port_skew/func/SS/clk").get("text", "")
            self.port_skew[key] = number(text, report.path, "port_skew/func/SS/clk") * 1000.0
        self.windows = {key: drc_windows(report) for key, report in self.reports.items()}

        # Flat timing of each grade
        self.flat_setup = {grade: self.timing_ss[grade].value("setup_wns_ps") for grade in GRADES}
        self.flat_hold_ss = {grade: self.timing_ss[grade].value("hold_wns_ps") for grade in GRADES}
        self.flat_hold_ff = {grade: self.timing_ff[grade].value("hold_wns_ps") for grade in GRADES}
        self.function = {}
        self.worst_path = {}
        for grade in GRADES:
            rows = self.timing_ss[grade]
            names = ["setup_wns_function_ps", "setup_function_start", "setup_function_end",
                     "setup_worst_start", "setup_worst_end"]
            missing = [name for name in names if not rows.has(name)]
            if missing and not self.no_function_rows:
                fail(f"{rows.path} has no row {missing[0]}")
            if rows.has("setup_wns_function_ps"):
                self.function[grade] = (rows.value("setup_wns_function_ps"), rows.text("setup_function_start"),
                                        rows.text("setup_function_end"))
            if rows.has("setup_worst_start"):
                self.worst_path[grade] = (rows.text("setup_worst_start"), rows.text("setup_worst_end"))

        # Clocks, targets and clock power, from the 1.25 GHz checks of the one layout
        self.clock = {name: (self.clocks_ss.value(name), self.clocks_ss.target(name))
                      for name in ("clk_insertion_ps", "clk_skew_ps", "clk_flop_skew_ps", "clk_reg_insertion_ps",
                                   "clk_reg_skew_ps")}
        self.clock_ff = {name: self.clocks_ff.value(name)
                         for name in ("clk_insertion_ps", "clk_skew_ps", "clk_reg_insertion_ps")}
        self.target_rows = {}
        for name in ("slvt_pct_slices", "slvt_pct_top", "slvt_pct_flat", "hold_area_pct_flat",
                     "slice_utilization_pct"):
            fields = self.targets.fields(name)
            self.target_rows[name] = (number(fields[1], self.targets.path, name), fields[1], fields[2])
        self.hold_area, hold_text, self.hold_target = self.target_rows["hold_area_pct_flat"]
        hold_cells = re.search(r"\(([0-9]+) cells", hold_text)
        if not hold_cells:
            fail(f"cannot parse hold_area_pct_flat '{hold_text}' in {self.targets.path}")
        self.hold_cells = float(hold_cells.group(1))
        fields = self.targets.fields("channel_width_um")
        self.channel = (max(number(width, self.targets.path, "channel_width_um") for width in fields[1].split(",")),
                        fields[2])
        self.clock_network = {level: number(self.clock_power.total(level), self.clock_power.path, f"{level} total")
                              for level in ("ack_slice", "ack_coalescer", "flat")}

        self.cell_total = self.cells["Total placed"] - self.cells["Taps"] - self.cells["Fill"]

        # Extra DRC draws
        self.draws = {level: [] for level in LEVELS}
        for path in sorted(glob.glob(str(self.build / "signoff" / "drc" / "*_seed*" / "report.json"))):
            folder = Path(path).parent.name
            match = re.fullmatch(r"(ack_slice|ack_coalescer)(_1250mhz)?_seed([0-9]+)", folder)
            if not match:
                fail(f"cannot parse the draw folder {Path(path).parent}")
            report = Report(Path(path))
            self.draws[match.group(1)].append((int(match.group(3)), drc_windows(report),
                                               report.check("drc")["status"]))
        for level, draws in self.draws.items():
            if not draws and not self.no_drc_draws:
                fail(f"{self.build / 'signoff' / 'drc'} holds no {level}_*seed*/report.json")

        # Locked limits
        self.limit = {}
        for key, (locked, path) in self.limits.items():
            clk = clock_entry(locked, path, "clk", "func")
            shift = clock_entry(locked, path, "clk", "shift")
            entry = {"period": clk["period_ns"], "uncertainty": clk["uncertainty_ns"],
                     "shift": shift["period_ns"], "ir": locked.get("limits", {}).get("ir_drop_pct"),
                     "top_layer": locked.get("routing", {}).get("top_layer"),
                     "supply_layer": locked.get("routing", {}).get("top_supply_layer")}
            for name, value in entry.items():
                if value is None:
                    fail(f"{path} has no {name} limit")
            if key[0] == "ack_coalescer":
                divided = clock_entry(locked, path, "clk_reg", "func")["period_ns"]
                if abs(divided - 2 * clk["period_ns"]) > 1e-3:
                    fail(f"{path} locks clk_reg at {divided} ns, not twice clk")
                entry["ports"] = [port_limit(locked, path, name) for name in ("desc_*", "rec_*", "s_axi_*")]
                entry["spread"] = goal(locked, path, "bench_spread_per_kcycle")
                entry["bank"] = goal(locked, path, "bench_bank_per_kcycle")
            self.limit[key] = entry
        for name in ("uncertainty", "shift"):
            if len({str(entry[name]) for entry in self.limit.values()}) != 1:
                fail(f"the limits files lock different {name} values")

    # Figures of the two grades as 'a and b', or one figure where they agree
    def grades(self, values, form, unit=""):
        texts = [form(value) for value in values]
        if texts[0] == texts[1]:
            return f"{texts[0]}{unit} at both grades"
        return f"{texts[0]} and {texts[1]}{unit}"

    def by_level(self, table, form, unit):
        return [f"{LEVELS[level]} " + self.grades([table[(level, grade)] for grade in GRADES], form, unit)
                for level in LEVELS]

    def passes(self, name):
        values = set(self.status[name].values())
        if values == {"pass"}:
            return "passes at both levels and grades"
        return ", ".join(f"{CONFIGS[key]} {status}" for key, status in self.status[name].items())

    def function_text(self, grade):
        if grade in self.function:
            return signed(self.function[grade][0])
        return NOT_IN_RUN

    def drc_text(self):
        parts = []
        for level, name in LEVELS.items():
            windows = {self.windows[(level, grade)] for grade in GRADES}
            signoff = f"{next(iter(windows))} windows in each sign-off"
            if len(windows) != 1:
                signoff = " and ".join(f"{self.windows[(level, grade)]} windows at "
                                       f"{frequency(self.periods[(level, grade)])}" for grade in GRADES)
            draws = ", ".join(f"seed {seed} on {windows} {outcome(status)}"
                              for seed, windows, status in self.draws[level])
            parts.append(f"{name} {signoff} (extra draws {draws or NOT_IN_RUN})")
        return parts

    def caught(self, key):
        control = f"{self.control[key]:.0f}% control"
        if self.own_bench[key] != self.control[key]:
            control += f" ({self.own_bench[key]:.1f}% by the design's own bench alone)"
        return f"{self.mutants[key]:.0f}% all and {control}"

    def mutants_text(self, grade):
        return ", ".join(f"{name} lines {self.lines[(level, grade)]:.1f}%, "
                         f"branches {self.branches[(level, grade)]:.1f}%, mutants {self.caught((level, grade))}"
                         for level, name in LEVELS.items())

    def keep(self, cell, text):
        self.kept.append(cell)
        return text

    # README targets table
    def targets_rows(self):
        periods = [self.periods[("ack_slice", grade)] for grade in GRADES]
        for grade in GRADES:
            if self.periods[("ack_coalescer", grade)] != self.periods[("ack_slice", grade)]:
                fail(f"the slice and top sign off at different periods at {grade}")
        period_text = " and ".join(f"{period * 1000:.1f}".rstrip("0").rstrip(".") + f" ps ({frequency(period)})"
                                   for period in periods)
        bar = next(iter(self.slack_bar))
        slack = f"slack >= {bar:g}"
        setup = [f"{LEVELS[level]} " + " and ".join(signed(self.setup[(level, grade)]) for grade in GRADES) + " ps"
                 for level in LEVELS]
        setup.append("flat " + " and ".join(signed(self.flat_setup[grade]) for grade in GRADES) + " ps")
        present = [grade for grade in GRADES if grade in self.function]
        if len(present) == len(GRADES):
            function = ("flat without the scan paths "
                        + " and ".join(self.function_text(grade) for grade in GRADES) + " ps")
        elif not present:
            function = f"flat without the scan paths ({NOT_IN_RUN})"
        else:
            function = "flat without the scan paths " + ", ".join(
                f"{self.function_text(grade)}{' ps' if grade in present else ''} at "
                f"{frequency(self.periods[('ack_slice', grade)])}" for grade in GRADES)
        sram_note = self.keep("the note on SRAM paths", " (estimates where a path touches an SRAM)")
        setup_text = ", ".join(setup) + sram_note + f", {function}"
        same = (all(len({signed(table[(level, grade)]) for grade in GRADES}) == 1
                    for table in (self.hold_ff, self.hold_ss) for level in LEVELS)
                and all(len({signed(table[grade]) for grade in GRADES}) == 1
                        for table in (self.flat_hold_ff, self.flat_hold_ss)))
        if same:
            hold = (f"slice {signed(self.hold_ff[('ack_slice', '1250mhz')])} ps, "
                    f"top {signed(self.hold_ff[('ack_coalescer', '1250mhz')])} ps, "
                    f"flat {signed(self.flat_hold_ff['1250mhz'])} ps at FF, and "
                    f"{signed(self.hold_ss[('ack_slice', '1250mhz')])}, "
                    f"{signed(self.hold_ss[('ack_coalescer', '1250mhz')])} and "
                    f"{signed(self.flat_hold_ss['1250mhz'])} ps at SS, the same at both grades")
        else:
            hold = ", and ".join(
                f"at {frequency(self.periods[('ack_slice', grade)])} FF slice "
                f"{signed(self.hold_ff[('ack_slice', grade)])}, top {signed(self.hold_ff[('ack_coalescer', grade)])}, "
                f"flat {signed(self.flat_hold_ff[grade])} ps, SS {signed(self.hold_ss[('ack_slice', grade)])}, "
                f"{signed(self.hold_ss[('ack_coalescer', grade)])} and {signed(self.flat_hold_ss[grade])} ps"
                for grade in GRADES)

        top = self.limit[("ack_coalescer", "1250mhz")]
        hold_unc, setup_unc = top["uncertainty"]
        ports = top["ports"]
        skew = [f"{self.port_skew[(level, '1250mhz')]:.1f} ps ({LEVELS[level]})" for level in LEVELS]
        if any(f"{self.port_skew[(level, '1250mhz')]:.1f}" != f"{self.port_skew[(level, '1125mhz')]:.1f}"
               for level in LEVELS):
            skew = [f"{LEVELS[level]} " + " and ".join(f"{self.port_skew[(level, grade)]:.1f}" for grade in GRADES)
                    + " ps" for level in LEVELS]
        sdc = self.passes("sdc")
        clocks = self.passes("clocks")
        port_text = (f"sdc and clocks checks pass, port skew {joined(skew)} on `clk` at SS"
                     if sdc == clocks == "passes at both levels and grades" else f"sdc {sdc}, clocks {clocks}")
        slice_limit = self.limit[("ack_slice", "1250mhz")]
        utilization, _, utilization_target = self.target_rows["slice_utilization_pct"]
        centre = re.match(r"([0-9.]+) \+- ([0-9.]+)$", utilization_target)
        if not centre:
            fail(f"cannot parse the target '{utilization_target}' of slice_utilization_pct in {self.targets.path}")
        slvt = [self.target_rows[name] for name in ("slvt_pct_slices", "slvt_pct_top", "slvt_pct_flat")]
        if len({row[2] for row in slvt}) != 1:
            fail(f"{self.targets.path} gives the SLVT rows different targets")
        ir_limits = f"slice {slice_limit['ir']:g}%, top {top['ir']:g}%"
        spread = {f"{value:.1f}" for value in self.spread.values()}
        bank = {f"{value:.1f}" for value in self.bank.values()}
        latencies = {tuple(value) for value in self.latency.values()}
        if len(spread) != 1 or len(bank) != 1 or len(latencies) != 1:
            fail("the four reports give different throughput or latency figures")
        latency = next(iter(latencies))
        if latency[0] == latency[3] and latency[1] == latency[2]:
            latency_text = f"{latency[0]:.0f} (outer slices), {latency[1]:.0f} (inner)"
        else:
            latency_text = "slices 0 to 3: " + ", ".join(f"{value:.0f}" for value in latency)
        drc = self.passes("drc")
        lvs = self.passes("lvs")
        checks = "pass at both levels and both grades" if drc == lvs == "passes at both levels and grades" \
            else f"DRC {drc}, LVS {lvs}"
        all_bar, control_bar = next(iter(self.mutant_bars))
        coverage_bar = next(iter(self.coverage_bar))
        flop_skew, flop_target = self.clock["clk_flop_skew_ps"]

        return [
            ["Core clock, setup at SS", f"{period_text}, {slack}", setup_text],
            ["Hold at SS and FF", slack, hold],
            ["Register clock, divided, synchronous", "half the core clock",
             self.keep("the register clock's result", "`clk_reg` from the divider's clock gate, timed with `clk`, "
                                                  "no exception")],
            ["Modes", f"func, shift at {1000 / self.limit[('ack_slice', '1250mhz')]['shift']:g} MHz",
             "both timed at SS, TT and FF"],
            ["Uncertainty", f"{setup_unc * 1000:g} ps setup, {hold_unc * 1000:g} ps hold", f"sdc check {sdc}"],
            ["Port budgets", f"descriptor {ports[0] * 1000:g}, record {ports[1] * 1000:g}, AXI {ports[2] * 1000:g} ps",
             port_text],
            ["Slice utilization at RTL freeze", f"{float(centre.group(1)):g}%, checked to within "
                                                f"{float(centre.group(2)):g} points",
             f"{utilization:.1f}% of the rows after global placement, spares included"],
            ["Plain channels", f"{self.channel[1]} um", f"{self.channel[0]:.1f} um"],
            ["Layers", f"slices to {slice_limit['top_layer']}, top to {top['top_layer']}, "
                       f"top's supply to {top['supply_layer']}", f"routing check {self.passes('routing')}"],
            ["SLVT share", f"{slvt[0][2]}%",
             f"{slvt[0][0]:.1f}% in the slices, {slvt[1][0]:.1f}% in the top, {slvt[2][0]:.1f}% flat"],
            ["Static IR drop (estimate)", self.keep("the overall IR drop of 3%", "3%") + f" ({ir_limits})",
             ", ".join(self.by_level(self.ir, lambda value: f"{value:.2f}", "%"))],
            ["Insertion delay on `clk`", f"{self.clock['clk_insertion_ps'][1]} ps",
             f"{self.clock['clk_insertion_ps'][0]:.1f} ps SS, {self.clock_ff['clk_insertion_ps']:.1f} ps FF"],
            ["Insertion delay on `clk_reg`", f"{self.clock['clk_reg_insertion_ps'][1]} ps",
             f"{self.clock['clk_reg_insertion_ps'][0]:.1f} ps SS, {self.clock_ff['clk_reg_insertion_ps']:.1f} ps FF"],
            ["Skew per domain, flat", f"{self.clock['clk_skew_ps'][1]} ps, flip-flops {flop_target} ps",
             f"{self.clock['clk_skew_ps'][0]:.1f} ps SS and {self.clock_ff['clk_skew_ps']:.1f} ps FF on `clk` with "
             f"the SRAM leads ({flop_skew:.1f} ps SS over the flip-flops), "
             f"{self.clock['clk_reg_skew_ps'][0]:.1f} ps SS on `clk_reg`"],
            ["Hold buffers", f"{self.hold_target}% of cell area",
             f"{self.hold_area:.2f}% of cell area flat ({count(self.hold_cells)} cells)"],
            ["Cells as placed", self.keep("the cell estimate", "about 118,000"),
             f"{count(self.cells['Synthesized logic'])} of synthesized logic, {count(self.cell_total)} in all, "
             f"{count(self.cells['Spare cells and their ties'])} of them spares"],
            ["Throughput, flows spread", self.keep("the throughput rates", "1 per cycle")
             + f" (limit {top['spread']:g} per 1,000)", next(iter(spread))],
            ["Throughput, one bank", self.keep("the throughput rates", "1 per 2 cycles")
             + f" (limit {top['bank']:g} per 1,000)", next(iter(bank))],
            ["Latency without contention", self.keep("the latency limit", "<= 15 cycles"), latency_text],
            ["DRC, LVS", self.keep("the DRC and LVS limit", "clean"),
             f"{checks}, DRC deck on " + ", ".join(self.drc_text())],
            ["Coverage, mutants", f"{coverage_bar:g}% lines and branches, mutants {all_bar:g}% all and "
                                  f"{control_bar:g}% control",
             ", and ".join(f"at {frequency(self.periods[('ack_slice', grade)])} {self.mutants_text(grade)}"
                           for grade in GRADES)],
            ["Sign-off power (estimate)", self.keep("both power bounds", "bounds of release 2.0"),
             ", ".join(self.by_level(self.power, lambda value: f"{value:.3f}" if value < 100 else f"{value:.2f}",
                                     " mW"))],
            [f"Clock network power at TT, {frequency(periods[0])}",
             self.keep("both power bounds", "bounds of release 2.0"),
             f"slice {self.clock_network['ack_slice']:.2f} mW, top {self.clock_network['ack_coalescer']:.2f} mW, "
             f"flat {self.clock_network['flat']:.2f} mW"],
        ]

    # Release notes figures, by grade and for the one layout
    def figures_rows(self):
        def path_text(path):
            return f"``{path[0]}`` to ``{path[1]}``"

        grade_rows = [
            ["Sign-off verdict, slice and top"]
            + [f"{self.verdicts[('ack_slice', grade)]} and {self.verdicts[('ack_coalescer', grade)]}"
               for grade in GRADES],
            ["Setup at SS, slice, top, flat (ps)"]
            + [f"{signed(self.setup[('ack_slice', grade)])}, {signed(self.setup[('ack_coalescer', grade)])}, "
               f"{signed(self.flat_setup[grade])}" for grade in GRADES],
            ["Flat worst setup path"]
            + [path_text(self.worst_path[grade]) if grade in self.worst_path else NOT_IN_RUN for grade in GRADES],
            ["Flat setup without the scan paths (ps)"] + [self.function_text(grade) for grade in GRADES],
            ["Flat worst setup path without the scan paths"]
            + [path_text(self.function[grade][1:]) if grade in self.function else NOT_IN_RUN for grade in GRADES],
            ["Hold at SS, slice, top, flat (ps)"]
            + [f"{signed(self.hold_ss[('ack_slice', grade)])}, {signed(self.hold_ss[('ack_coalescer', grade)])}, "
               f"{signed(self.flat_hold_ss[grade])}" for grade in GRADES],
            ["Hold at FF, slice, top, flat (ps)"]
            + [f"{signed(self.hold_ff[('ack_slice', grade)])}, {signed(self.hold_ff[('ack_coalescer', grade)])}, "
               f"{signed(self.flat_hold_ff[grade])}" for grade in GRADES],
            ["Sign-off power, slice and top (mW)"]
            + [f"{self.power[('ack_slice', grade)]:.3f} and {self.power[('ack_coalescer', grade)]:.2f}"
               for grade in GRADES],
            ["Static IR drop, slice and top"]
            + [f"{self.ir[('ack_slice', grade)]:.2f}% and {self.ir[('ack_coalescer', grade)]:.2f}%"
               for grade in GRADES],
            ["Port skew on ``clk`` at SS, slice and top (ps)"]
            + [f"{self.port_skew[('ack_slice', grade)]:.1f} and {self.port_skew[('ack_coalescer', grade)]:.1f}"
               for grade in GRADES],
            ["Coverage, lines and branches, slice and top"]
            + [f"{self.lines[('ack_slice', grade)]:.1f}% and {self.branches[('ack_slice', grade)]:.1f}%, "
               f"{self.lines[('ack_coalescer', grade)]:.1f}% and {self.branches[('ack_coalescer', grade)]:.1f}%"
               for grade in GRADES],
            ["Mutants caught, all and control, slice and top"]
            + [f"{self.caught(('ack_slice', grade))}, {self.caught(('ack_coalescer', grade))}" for grade in GRADES],
            ["DRC deck windows, slice and top"]
            + [f"{self.windows[('ack_slice', grade)]} and {self.windows[('ack_coalescer', grade)]}, "
               f"{self.status['drc'][('ack_slice', grade)]} and {self.status['drc'][('ack_coalescer', grade)]}"
               for grade in GRADES],
            ["LVS, slice and top"]
            + [f"{self.status['lvs'][('ack_slice', grade)]} and {self.status['lvs'][('ack_coalescer', grade)]}"
               for grade in GRADES],
        ]
        latency = self.latency[("ack_coalescer", "1250mhz")]
        draws = []
        for level, name in LEVELS.items():
            if self.draws[level]:
                draws.append(f"{name} " + ", ".join(f"seed {seed} on {windows} windows {outcome(status)}"
                                                    for seed, windows, status in self.draws[level]))
            else:
                draws.append(f"{name} {NOT_IN_RUN}")
        slvt = [self.target_rows[name][0] for name in ("slvt_pct_slices", "slvt_pct_top", "slvt_pct_flat")]
        layout_rows = [
            ["Extra DRC draws", ", ".join(draws)],
            ["``clk`` insertion and skew, flip-flop skew, at SS",
             f"{self.clock['clk_insertion_ps'][0]:.1f}, {self.clock['clk_skew_ps'][0]:.1f} and "
             f"{self.clock['clk_flop_skew_ps'][0]:.1f} ps"],
            ["``clk_reg`` insertion and skew, at SS",
             f"{self.clock['clk_reg_insertion_ps'][0]:.1f} and {self.clock['clk_reg_skew_ps'][0]:.1f} ps"],
            ["Clock network power at TT, slice, top, flat (1.25 GHz activity)",
             f"{self.clock_network['ack_slice']:.2f}, {self.clock_network['ack_coalescer']:.2f} and "
             f"{self.clock_network['flat']:.2f} mW"],
            ["SLVT share, slices, top, flat", f"{slvt[0]:.1f}%, {slvt[1]:.1f}% and {slvt[2]:.1f}%"],
            ["Hold buffers, flat", f"{self.hold_area:.2f}% of cell area, {count(self.hold_cells)} cells"],
            ["Cells as placed", f"{count(self.cells['Synthesized logic'])} of synthesized logic, "
                                f"{count(self.cell_total)} in all, {count(self.cells['Spare cells and their ties'])} "
                                f"spares"],
            ["Throughput per 1,000 cycles, spread and one bank",
             f"{self.spread[('ack_coalescer', '1250mhz')]:.1f} and {self.bank[('ack_coalescer', '1250mhz')]:.1f}"],
            ["Latency, slices 0 to 3 (cycles)", ", ".join(f"{value:.0f}" for value in latency)],
        ]
        return grade_rows, layout_rows


    def handoff_rows(self):
        """Hand-off timing of each level and grade beside the sign-off's, in ps"""
        body = []
        for grade in GRADES:
            for level, short in LEVELS.items():
                report = self.reports[(level, grade)]
                cells = [f"{short}, {frequency(self.periods[(level, grade)])}"]
                for check, corner in (("setup", "SS"), ("hold", "SS"), ("setup", "FF"), ("hold", "FF")):
                    rows = self.handoff[(level, grade, corner)]
                    if rows.fields(f"{check}_wns_ps")[5] != "PASS":
                        fail(f"{rows.path} does not pass {check}_wns_ps")
                    handoff = rows.value(f"{check}_wns_ps")
                    signoff = report.figure(f"{check}_slack_func_{corner}_ns") * 1000.0
                    cells.append(f"{signed(handoff)} ({signed(signoff)})")
                body.append(cells)
        return body


def markdown_table(header, body):
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    lines += ["| " + " | ".join(row) + " |" for row in body]
    return lines


def list_table(title, header, body, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def replace_block(path, begin, end, block):
    if not path.is_file():
        fail(f"cannot read {path}")
    lines = path.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == begin]
    ends = [index for index, line in enumerate(lines) if line.strip() == end]
    if len(starts) != 1:
        fail(f"{path} holds {len(starts)} lines '{begin}', not one")
    following = [index for index in ends if index > starts[0]]
    if not following:
        fail(f"{path} has no '{end}' after '{begin}'")
    return "\n".join(lines[:starts[0] + 1] + block + lines[following[0]:]) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the release run, as its hand-off manifest gives it")
    parser.add_argument("--build", default="build", help="build folder of the release run")
    parser.add_argument("--views", required=True, help="flat check results at 1.25 GHz")
    parser.add_argument("--views-1125", required=True, help="flat timing results at 1.125 GHz")
    parser.add_argument("--cell-classes", required=True, help="placed cell classes of the run's layouts")
    parser.add_argument("--manifest", help="hand-off manifest of the run, in place of BUILD/handoff/MANIFEST.csv")
    parser.add_argument("--limits", default="signoff", help="folder of the locked limits files")
    parser.add_argument("--record", action="append", default=[], metavar="CONFIG=PATH",
                        help="read this report.json for one configuration")
    parser.add_argument("--readme", default="README.md")
    parser.add_argument("--notes", default="doc/release_notes.rst")
    parser.add_argument("--integration", default="doc/integration.rst")
    parser.add_argument("--no-function-rows", action="store_true",
                        help="allow a run whose flat timing lacks the function-only setup rows")
    parser.add_argument("--no-drc-draws", action="store_true", help="allow a run without extra DRC draws")
    parser.add_argument("--show-commit", action="store_true", help="print the run's commit and stop")
    args = parser.parse_args()

    if args.show_commit:
        print(manifest_commit(Path(args.manifest or Path(args.build) / "handoff" / "MANIFEST.csv"), args.run))
        return
    release = Release(args)
    stamp = (f"Generated by `make doc-tables` (scripts/release_tables.py) from run {release.run} "
             f"at commit {release.commit}; do not edit")
    targets = release.targets_rows()
    kept = list(dict.fromkeys(release.kept))
    readme_block = [f"<!-- {stamp} -->", ""]
    readme_block += markdown_table(["Target", "Limit", f"Measured ({release.run})"], targets)
    readme_block += ["", f"Figures from run {release.run} at commit {release.commit}. Where the grades differ, the "
                     f"1.25 GHz figure comes first. Hand-kept cells, which no record or limits file holds: "
                     f"{joined(kept)}."]

    grade_rows, layout_rows = release.figures_rows()
    notes_stamp = stamp.replace("`", "``")
    notes_block = ["", f".. {notes_stamp}", ""]
    notes_block += list_table(f"Figures by speed grade, run {release.run}", ["Figure", "1.25 GHz", "1.125 GHz"],
                              grade_rows, [34, 33, 33])
    notes_block += list_table(f"Figures of the one layout, run {release.run}", ["Figure", "Both grades"],
                              layout_rows, [40, 60])
    notes_block += [f"The layout figures come from the flat checks at 1.25 GHz and the placed cell classes. "
                    f"Nothing in these tables is hand-kept."]
    if release.no_function_rows or release.no_drc_draws:
        notes_block += ["", "Rows that read \"not in this run\" name records that run "
                        f"{release.run} did not write."]
    notes_block += [""]

    handoff_block = ["", f".. {notes_stamp}", ""]
    handoff_block += list_table(f"Worst slack of the hand-off netlist and SPEF with the grade's functional SDC, "
                                f"sign-off's in brackets, run {release.run}",
                                ["Level and grade", "Setup at SS", "Hold at SS", "Setup at FF", "Hold at FF"],
                                release.handoff_rows(), [24, 19, 19, 19, 19])

    readme = Path(args.readme)
    notes = Path(args.notes)
    integration = Path(args.integration)
    readme_text = replace_block(readme, "<!-- BEGIN generated targets -->", "<!-- END generated -->", readme_block)
    notes_text = replace_block(notes, ".. BEGIN generated figures", ".. END generated", notes_block)
    integration_text = replace_block(integration, ".. BEGIN handoff-timing", ".. END handoff-timing", handoff_block)
    readme.write_text(readme_text)
    notes.write_text(notes_text)
    integration.write_text(integration_text)
    print(f"release_tables: wrote the targets table of {readme}, the figures of {notes} and the hand-off "
          f"timing of {integration} from run {release.run} at commit {release.commit}")


if __name__ == "__main__":
    main()
