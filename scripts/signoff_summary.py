#!/usr/bin/env python3
# Timing and IR summary of each level's sign-off run, written as doc/signoff.rst

import argparse
import hashlib
import json
import re
import subprocess
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = {"lane": "astc_lane", "top": "astc_encoder"}
SLVT_CAP_PCT = 25.0

SETUP_KINDS = ("setup", "output setup", "recovery")
HOLD_KINDS = ("hold", "output hold", "removal")

# Checks whose figures the summary cannot do without, and checks that may
# have ended without a figure, which the summary then reports as not measured
TIMED_CHECKS = ("size", "placement", "slack", "clocks", "electrical")
MEASURED_CHECKS = ("routing", "power", "ir", "drc", "lvs")
# A check that failed on a pending row ("open") ran and gives its figures.
RAN = ("pass", "fail", "open")

NUMBER = r"(-?\d+(?:\.\d+)?(?:e[-+]?\d+)?)"


class SummaryError(Exception):
    pass


def figure(check, name, where):
    if name not in check["figures"]:
        raise SummaryError(f"{where}: no figure {name}")
    value = check["figures"][name]["value"]
    if not isinstance(value, (int, float)):
        raise SummaryError(f"{where}: figure {name} is not a number")
    return value


def item(check, name, where):
    for entry in check["items"]:
        if entry["name"] == name:
            return entry
    raise SummaryError(f"{where}: no item {name}")


def parse(pattern, text, where):
    match = re.match(pattern, text)
    if not match:
        raise SummaryError(f"{where}: cannot read '{text}'")
    return match.groups()


def why_not(check, name):
    texts = [entry["text"] for entry in check["items"] if entry["status"] != "pass"]
    texts += check["notes"]
    if not texts:
        raise SummaryError(f"check {name} ended '{check['status']}' and gives no reason")
    return texts[0].split("; see ")[0]


# Formatting
def ps(value_ns, signed=True):
    value = value_ns * 1000.0
    digits = 2 if 0 < abs(value) < 0.1 else 1
    return f"{value:+.{digits}f}" if signed else f"{value:.{digits}f}"


def count(value):
    return f"{int(round(value)):,}"


def many(value, noun):
    return f"{count(value)} {noun}" + ("" if value == 1 else "s")


def literal(name):
    return f"``{name}``"


def paragraph(text):
    return textwrap.wrap(text, 79, break_long_words=False, break_on_hyphens=False) + [""]


def notes(title, texts):
    if not texts:
        return []
    return [title, ""] + [line for text in dict.fromkeys(texts)
                          for line in textwrap.wrap(f"- {text}", 79, subsequent_indent="  ",
                                                    break_long_words=False, break_on_hyphens=False)] + [""]


def table(title, header, rows):
    widths = [len(text) for text in header]
    for row in rows:
        widths = [max(width, len(text)) for width, text in zip(widths, row)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip()

    lines = [f".. table:: {title}", "", "   " + rule, "   " + line(header), "   " + rule]
    lines += ["   " + line(row) for row in rows]
    lines += ["   " + rule, ""]
    return lines


# Provenance
def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True)
    if result.returncode != 0:
        raise SummaryError(f"git {' '.join(arguments)}: {result.stderr.decode().strip()}")
    return result.stdout


def resolve_commit(name):
    full = git("rev-parse", "--verify", f"{name}^{{commit}}").decode().strip()
    short = git("rev-parse", "--short", full).decode().strip()
    return full, short


def check_inputs(report, commit, short, where):
    # Every tracked file that the run read must be that commit's, or the
    # figures would be credited to sources they did not come from.
    differing = []
    for path, digest in sorted(report["inputs"].items()):
        if path.startswith("build/"):
            continue
        result = subprocess.run(["git", "show", f"{commit}:{path}"], cwd=ROOT, capture_output=True)
        if result.returncode != 0 or hashlib.sha256(result.stdout).hexdigest() != digest:
            differing.append(path)
    if differing:
        raise SummaryError(f"{where}: the run read files that differ from commit {short}: "
                           f"{', '.join(differing)}; name the run's commit with --commit")


def database(report):
    for path in sorted(report["inputs"]):
        if path.endswith("6_final.odb"):
            return path
    raise SummaryError("report.json names no final database among its inputs")


# Per-check reports
class Timing:
    """One mode and corner of the sign-off's timing, from its sta.tsv."""

    def __init__(self, path):
        self.path = path
        self.ends = defaultdict(list)
        self.ports = {}
        self.clock_ports = set()
        self.period = None
        self.uncertainty = None
        self.input_delay = {}
        self.output_delay = {}
        self.sinks = []
        if not path.is_file():
            raise SummaryError(f"missing {path}")
        with path.open() as stream:
            for number, text in enumerate(stream, 1):
                self.read(text.rstrip("\n").split("\t"), f"{path}:{number}")
        if not self.ends["setup"] or not self.ends["hold"] or not self.sinks or self.period is None:
            raise SummaryError(f"{path}: no setup, hold, clock sink or clock line")

    def read(self, fields, where):
        kind = fields[0]
        try:
            if kind == "slack":
                limit, check, _, slack, end, start = fields[1:7]
                if limit not in ("max", "min") or len(fields) != 7:
                    raise ValueError
                self.ends[check].append((float(slack), start, end))
            elif kind == "port":
                self.ports[fields[1]] = fields[2]
            elif kind == "clock":
                self.clock_ports.update(fields[4:])
            elif kind == "sink":
                self.sinks.append(float(fields[3]))
            elif kind == "sdc":
                self.read_constraint(fields[1:])
        except (ValueError, IndexError):
            raise SummaryError(f"{where}: cannot read '{' '.join(fields)[:160]}'")

    def read_constraint(self, words):
        command = words[0]
        if command == "create_clock":
            self.period = float(words[words.index("-period") + 1])
        elif command == "set_clock_uncertainty" and words[1] == "-setup":
            self.uncertainty = float(words[2])
        elif command in ("set_input_delay", "set_output_delay"):
            if not words[-1].startswith("ports:"):
                raise ValueError
            if "-max" in words:
                delays = self.input_delay if command == "set_input_delay" else self.output_delay
                delays.setdefault(words[-1][6:], []).append(float(words[1]))

    def worst(self, kinds):
        ends = [end for kind in kinds for end in self.ends.get(kind, [])]
        return min(ends) if ends else None

    def total(self, kinds):
        slacks = [end[0] for kind in kinds for end in self.ends.get(kind, []) if end[0] < 0]
        return sum(slacks), len(slacks)


def read_survey(path):
    if not path.is_file():
        raise SummaryError(f"missing {path}")
    masters = {}
    instances = []
    with path.open() as stream:
        for number, text in enumerate(stream, 1):
            fields = text.rstrip("\n").split("\t")
            if fields[0] == "master":
                if len(fields) < 3:
                    raise SummaryError(f"{path}:{number}: cannot read '{text.strip()}'")
                masters[fields[1]] = fields[2]
            elif fields[0] == "instance":
                if len(fields) < 3 or fields[2] not in masters:
                    raise SummaryError(f"{path}:{number}: cannot read '{text.strip()[:160]}'")
                instances.append((fields[1].replace("\\", ""), fields[2]))
    if not instances:
        raise SummaryError(f"{path}: no instance")
    return masters, instances


# Reports
def load_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise SummaryError(f"missing {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise SummaryError(f"{path}: {error}")
    for key in ("name", "verdict", "checks", "inputs"):
        if key not in report:
            raise SummaryError(f"{path}: no '{key}'")
    if report["name"] not in LEVELS.values():
        raise SummaryError(f"{path}: unknown level '{report['name']}'")
    checks = report["checks"]
    missing = [name for name in TIMED_CHECKS + MEASURED_CHECKS if name not in checks]
    if missing:
        raise SummaryError(f"{path}: no {', '.join(missing)} check")
    for name in TIMED_CHECKS + MEASURED_CHECKS:
        for key in ("status", "items", "figures", "notes"):
            if key not in checks[name]:
                raise SummaryError(f"{path}: check {name} has no '{key}'")
    for name in TIMED_CHECKS:
        if checks[name]["status"] not in RAN:
            raise SummaryError(f"{path}: check {name} ended '{checks[name]['status']}': "
                               f"{why_not(checks[name], name)}")
    return report


# One level
class Level:
    def __init__(self, folder, report, run, commit):
        self.folder = folder
        self.report = report
        self.name = report["name"]
        self.checks = report["checks"]
        path = folder / "report.json"

        self.run = run
        self.commit, self.short = commit
        check_inputs(self.report, self.commit, self.short, path)
        self.database = database(self.report)
        self.tag = f"{self.run}, {self.short}"

        # macros, and the SRAMs whose views are typical only
        self.masters, self.instances = read_survey(folder / "placement" / "survey.tsv")
        self.macros = {name: master for name, master in self.instances if self.masters[master] == "BLOCK"}
        self.typical_masters = set()
        for note in self.checks["slack"]["notes"]:
            match = re.match(r"paths that touch (.+) are estimates", note)
            if match:
                self.typical_masters.update(name.strip() for name in match.group(1).split(","))
        unknown = self.typical_masters - set(self.masters)
        if unknown:
            raise SummaryError(f"{path}: typical-only masters {', '.join(sorted(unknown))} are not in the layout")
        self.typical = {name for name, master in self.macros.items() if master in self.typical_masters}

        # modes and corners as the slack check names them
        self.modes = []
        self.corners = []
        for entry in self.checks["slack"]["items"]:
            parts = entry["name"].split("/")
            if parts[0] == "setup" and len(parts) == 3:
                if parts[1] not in self.modes:
                    self.modes.append(parts[1])
                if parts[2] not in self.corners:
                    self.corners.append(parts[2])
        if not self.modes or not self.corners:
            raise SummaryError(f"{path}: the slack check names no mode or corner")
        self.roles = self.read_roles()
        slow = [corner for corner in self.corners if self.roles[corner] == "slow"]
        if len(slow) != 1:
            raise SummaryError(f"{path}: expected one slow corner, found {slow}")
        self.slow = slow[0]
        self.timing = {}
        for mode in self.modes:
            for corner in self.corners:
                self.timing[mode, corner] = Timing(folder / "timing" / mode / corner / "sta.tsv")
        self.agree()

    def read_roles(self):
        roles = {}
        for corner in self.corners:
            path = self.folder / "timing" / self.modes[0] / corner / "sta.tcl"
            if not path.is_file():
                raise SummaryError(f"missing {path}")
            match = re.search(r'"SIGNOFF_ROLE" "(\w+)"', path.read_text())
            if not match:
                raise SummaryError(f"{path}: no corner role")
            roles[corner] = match.group(1)
        return roles

    def agree(self):
        # The path reports must be those of this report.json.
        slack = self.checks["slack"]
        for (mode, corner), timing in self.timing.items():
            for name, kinds in (("setup", SETUP_KINDS), ("hold", HOLD_KINDS)):
                recorded = figure(slack, f"{name}_slack_{mode}_{corner}_ns", "slack check")
                found = [timing.worst((name,))[0], timing.worst(kinds)[0]]
                if all(abs(value - recorded) > 5e-5 for value in found):
                    raise SummaryError(f"{timing.path}: worst {name} slack {found[1]} ns differs from "
                                       f"report.json's {recorded} ns")

    # path classes
    def side(self, name, timing):
        if name in timing.ports:
            return "port"
        if "/" in name:
            instance = name.rsplit("/", 1)[0]
            if instance in self.typical:
                return "SRAM"
            if instance in self.macros:
                return self.macros[instance]
        return "register"

    def path_class(self, start, end, timing):
        first = self.side(start, timing)
        last = self.side(end, timing)
        first = "input" if first == "port" else first
        last = "output" if last == "port" else last
        return f"{first} to {last}"

    def estimate(self, start, end):
        return any("/" in name and name.rsplit("/", 1)[0] in self.typical for name in (start, end))

    def unit(self, end, timing):
        if end in timing.ports:
            return "(outputs)"
        head = re.split(r"[./]", end, maxsplit=1)[0]
        head = re.sub(r"\[\d+\]$", "", head)
        if head.endswith("_gate"):
            return "(clock gates)"
        return head if head.startswith(("u_", "gen_")) else "(top module)"

    def mark(self, text, estimate):
        return f"{text} (estimate)" if estimate else text


# Sections
def slack_section(level):
    rows = []
    for mode in level.modes:
        for corner in level.corners:
            timing = level.timing[mode, corner]
            row = [mode, corner]
            for kinds in (SETUP_KINDS, HOLD_KINDS):
                slack, start, end = timing.worst(kinds)
                total, failing = timing.total(kinds)
                late = [path for kind in kinds for path in timing.ends.get(kind, []) if path[0] < 0]
                touches = any(level.estimate(*path[1:]) for path in late)
                row += [level.mark(ps(slack), level.estimate(start, end)),
                        level.mark(ps(total) if failing else "0", touches), count(failing)]
            rows.append(row)
    return table(f"Worst and total slack in ps ({level.tag})",
                 ["mode", "corner", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing"], rows)


def path_rows(level, entries):
    rows = []
    for label, (slack, start, end), corner in entries:
        rows.append([label, corner, level.mark(ps(slack), level.estimate(start, end)), literal(start), literal(end)])
    return rows


def setup_paths_section(level):
    mode = level.modes[0]
    timing = level.timing[mode, level.slow]
    worst = {}
    for kind in SETUP_KINDS:
        for end in timing.ends.get(kind, []):
            label = level.path_class(end[1], end[2], timing)
            if label not in worst or end < worst[label]:
                worst[label] = end
    entries = [(label, worst[label], level.slow) for label in sorted(worst)]
    return table(f"Worst setup path of each class, mode {mode} ({level.tag})",
                 ["class", "corner", "slack (ps)", "startpoint", "endpoint"], path_rows(level, entries))


def hold_paths_section(level):
    entries = []
    for mode in level.modes:
        worst = {}
        for corner in level.corners:
            timing = level.timing[mode, corner]
            for kind in HOLD_KINDS:
                for end in timing.ends.get(kind, []):
                    label = level.path_class(end[1], end[2], timing)
                    if label not in worst or end < worst[label][0]:
                        worst[label] = (end, corner)
        entries += [(f"{mode}: {label}", worst[label][0], worst[label][1]) for label in sorted(worst)]
    return table(f"Worst hold path of each class over all corners ({level.tag})",
                 ["class", "corner", "slack (ps)", "startpoint", "endpoint"], path_rows(level, entries))


def unit_section(level):
    mode = level.modes[0]
    setup = level.timing[mode, level.slow]
    units = defaultdict(lambda: {"endpoints": set(), "setup": None, "hold": None, "late": set(), "early": set()})
    for kind in SETUP_KINDS:
        for end in setup.ends.get(kind, []):
            entry = units[level.unit(end[2], setup)]
            entry["endpoints"].add(end[2])
            entry["setup"] = min(entry["setup"], end) if entry["setup"] else end
            if end[0] < 0:
                entry["late"].add(end[2])
    for corner in level.corners:
        timing = level.timing[mode, corner]
        for kind in HOLD_KINDS:
            for end in timing.ends.get(kind, []):
                entry = units[level.unit(end[2], timing)]
                if entry["hold"] is None or end < entry["hold"][0]:
                    entry["hold"] = (end, corner)
                if end[0] < 0:
                    entry["early"].add(end[2])
    rows = []
    for name in sorted(units):
        entry = units[name]
        row = [name, count(len(entry["endpoints"]))]
        if entry["setup"]:
            row += [level.mark(ps(entry["setup"][0]), level.estimate(*entry["setup"][1:])), count(len(entry["late"]))]
        else:
            row += ["not timed", ""]
        if entry["hold"]:
            hold, corner = entry["hold"]
            row += [level.mark(ps(hold[0]), level.estimate(*hold[1:])), corner, count(len(entry["early"]))]
        else:
            row += ["not timed", "", ""]
        rows.append(row)
    lines = table(f"Slack in ps by unit, mode {mode} ({level.tag})",
                   ["unit", "endpoints", f"setup {level.slow}", "failing", "hold", "at", "failing"], rows)
    lines += paragraph("A unit is the first instance in the endpoint's name. Hold is given at the unit's "
                       "worst corner, and its failing column counts the endpoints that fail at any corner.")
    return lines


def port_groups(ports):
    bases = defaultdict(set)
    for name in ports:
        base = re.sub(r"\[\d+\]$", "", name)
        match = re.match(r"^([a-z]+_)", base)
        bases[match.group(1) if match else base].add(base)
    groups = {}
    for name in ports:
        base = re.sub(r"\[\d+\]$", "", name)
        match = re.match(r"^([a-z]+_)", base)
        prefix = match.group(1) if match else base
        groups[name] = prefix if len(bases[prefix]) > 1 else base
    return groups


def ports_section(level):
    lines = []
    for mode in level.modes:
        slow = level.timing[mode, level.slow]
        groups = port_groups(slow.ports)
        rows = []
        members = defaultdict(list)
        for name, direction in slow.ports.items():
            if name in slow.clock_ports or direction not in ("input", "output"):
                continue
            members[groups[name], direction].append(name)
        for (group, direction), names in sorted(members.items()):
            delays = slow.input_delay if direction == "input" else slow.output_delay
            budgets = sorted({value for name in names for value in delays.get(name, [])})
            if not budgets:
                raise SummaryError(f"{slow.path}: ports {group} ({direction}) have no maximum delay")
            budget = ps(budgets[-1], False)
            if len(budgets) > 1:
                budget = f"{ps(budgets[0], False)} to {budget}"
            inside = ps(slow.period - slow.uncertainty - budgets[-1], False)
            names = set(names)
            side = 1 if direction == "input" else 2
            setup = [end for kind in SETUP_KINDS for end in slow.ends.get(kind, []) if end[side] in names]
            hold = []
            for corner in level.corners:
                timing = level.timing[mode, corner]
                hold += [(end, corner) for kind in HOLD_KINDS for end in timing.ends.get(kind, [])
                         if end[side] in names]
            late = {end[side] for end in setup if end[0] < 0}
            early = {end[side] for end, _ in hold if end[0] < 0}
            row = [literal(group), direction, count(len(names)), budget, inside]
            if setup:
                worst = min(setup)
                row += [level.mark(ps(worst[0]), level.estimate(*worst[1:])), count(len(late))]
            else:
                row += ["not timed", ""]
            if hold:
                worst, corner = min(hold)
                row += [level.mark(ps(worst[0]), level.estimate(*worst[1:])), corner, count(len(early))]
            else:
                row += ["not timed", "", ""]
            rows.append(row)
        lines += table(f"Port budgets in ps, mode {mode} at {slow.period * 1000:g} ps ({level.tag})",
                       ["group", "direction", "ports", "outside", "inside", f"setup {level.slow}", "failing",
                        "hold", "at", "failing"], rows)
    lines += paragraph("Outside is the group's largest input or output delay in the constraints, counted from "
                       "the mean clock arrival at the registers, and inside is what the period leaves after it "
                       "and the setup uncertainty. The failing columns count the group's ports on paths with "
                       "a negative slack, for hold at any corner.")
    return lines


def clock_section(level):
    clocks = level.checks["clocks"]
    mode = level.modes[0]
    rows = []
    for corner in level.corners:
        timing = level.timing[mode, corner]
        sinks = timing.sinks
        mean = sum(sinks) / len(sinks)
        recorded = figure(clocks, f"clock_arrival_clk_{mode}_{corner}_ns", "clocks check")
        if abs(mean - recorded) > 5e-4:
            raise SummaryError(f"{timing.path}: mean clock arrival {mean} ns differs from report.json's {recorded} ns")
        where = f"clocks check, port_skew/{mode}/{corner}/clk"
        offset, limit, _, _, _, over, total = parse(
            rf"^{NUMBER} ns \(at most {NUMBER}\), (\S+) at {NUMBER}, mean {NUMBER}; (\d+) of (\d+) port registers over",
            item(clocks, f"port_skew/{mode}/{corner}/clk", where)["text"], where)
        rows.append([corner, count(len(sinks)), ps(min(sinks), False), ps(mean, False), ps(max(sinks), False),
                     ps(max(sinks) - min(sinks), False), ps(float(offset), False), ps(float(limit), False),
                     f"{over} of {total}"])
    lines = table(f"Clock arrival at the registers in ps, mode {mode} ({level.tag})",
                  ["corner", "registers", "min", "mean", "max", "skew", "port registers", "limit", "over"], rows)

    typical = [corner for corner in level.corners if level.roles[corner] == "typical"]
    if len(typical) != 1:
        raise SummaryError(f"expected one typical corner, found {typical}")
    where = f"clocks check, slew/{mode}/{typical[0]}"
    slew, limit, pin, over, total = parse(rf"^{NUMBER} ps \(at most {NUMBER}\), (\S+); (\d+) of (\d+) pins over",
                                          item(clocks, f"slew/{mode}/{typical[0]}", where)["text"], where)
    lines += paragraph(f"The port registers column is the largest offset from the mean of a register behind "
                       f"a signal port, against the sign-off's limit. Clock slew at the {typical[0]} corner "
                       f"is {float(slew):.1f} ps at worst (at most {float(limit):.0f} ps), at {literal(pin)}, "
                       f"with {over} of {count(float(total))} clock pins over.")
    return lines


def electrical_section(level):
    electrical = level.checks["electrical"]
    rows = []
    for mode in level.modes:
        for corner in level.corners:
            row = [mode, corner]
            for name, unit in (("slew", "ns"), ("capacitance", "fF")):
                where = f"electrical check, {name}/{mode}/{corner}"
                over, pin, value, limit = parse(
                    rf"^(\d+) pins over; worst (\S+) {NUMBER} {unit} \(at most {NUMBER}\)",
                    item(electrical, f"{name}/{mode}/{corner}", where)["text"], where)
                if unit == "ns":
                    value, limit = ps(float(value), False), ps(float(limit), False)
                row += [value, limit, over, literal(pin)]
            rows.append(row)
    return table(f"Worst slew (ps) and capacitance (fF) ({level.tag})",
                 ["mode", "corner", "slew", "limit", "over", "pin", "load", "limit", "over", "pin"], rows)


def not_measured(level, name, what):
    check = level.checks[name]
    return paragraph(f"{what} was not measured in {level.run} (commit {level.short}). The {literal(name)} "
                     f"check ended with '{check['status']}' and gives no figure. Its reason reads \""
                     f"{why_not(check, name)}\".")


def activity(level):
    power = level.checks["power"]
    where = "power check, total"
    total, run, mode, corner = parse(rf"^{NUMBER} mW on the run (\S+), mode (\S+), corner (\S+)",
                                     item(power, "total", where)["text"], where)
    where = "power check, annotated"
    annotated, pins = parse(rf"^{NUMBER} % \(at least {NUMBER}\), of (\d+) pins",
                            item(power, "annotated", where)["text"], where)[0::2]
    workload = figure(power, "workload_ns", "power check")
    return (f"The activity is the testbench's run {literal(run)} on the final netlist, "
            f"{workload / 1000:.1f} us at the signed-off period, in mode {mode} at the {corner} corner, "
            f"with {float(annotated):.0f}% of {count(float(pins))} pins annotated")


def drop_section(level):
    ir = level.checks["ir"]
    if ir["status"] not in RAN:
        return not_measured(level, "ir", "Static drop")
    if level.checks["power"]["status"] not in RAN:
        raise SummaryError("ir check ran without a power figure")
    estimate = bool(level.typical)
    rows = []
    for entry in ir["items"]:
        if not entry["name"].startswith("drop/"):
            continue
        where = f"ir check, {entry['name']}"
        percent, limit, millivolts, instance, x, y = parse(
            rf"^{NUMBER} % \(at most {NUMBER}\), {NUMBER} mV at (\S+) \({NUMBER}, {NUMBER}\)", entry["text"], where)
        rows.append([entry["name"][5:], level.mark(f"{float(percent):.3f}", estimate), f"{float(limit):.1f}",
                     f"{float(millivolts):.2f}", literal(instance), f"{float(x):.1f}, {float(y):.1f}"])
    if not rows:
        raise SummaryError("ir check has no drop item")
    figure(ir, "ir_drop_pct", "ir check")
    lines = table(f"Static drop per rail against its share ({level.tag})",
                  ["rail", "drop (%)", "share (%)", "drop (mV)", "worst instance", "at (um)"], rows)
    lines += paragraph("The drop is taken at the power given below, with the same activity.")
    lines += notes("Notes of the ir check:", ir["notes"])
    return lines


def power_section(level):
    power = level.checks["power"]
    if power["status"] not in RAN:
        return not_measured(level, "power", "Power")
    estimate = bool(level.typical)
    names = [("total", "power_mw"), ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
             ("leakage", "leakage_power_mw"), ("clock network", "clock_power_mw"),
             ("registers", "sequential_power_mw"), ("logic", "combinational_power_mw"), ("macros", "macro_power_mw")]
    rows = [[label, level.mark(f"{figure(power, name, 'power check'):.2f}", estimate)] for label, name in names]
    lines = table(f"Power in mW ({level.tag})", ["part", "power"], rows)
    lines += paragraph(f"{activity(level)}.")
    lines += notes("Notes of the power check:", power["notes"])
    return lines


def cells_section(level):
    size = level.checks["size"]
    placement = level.checks["placement"]
    skipped = {"CORE_SPACER", "CORE_WELLTAP", "BLOCK", "ENDCAP", "PAD"}
    flavors = defaultdict(int)
    placed = 0
    for name, master in level.instances:
        if level.masters[master] in skipped or not level.masters[master].startswith("CORE"):
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            raise SummaryError(f"placement survey: no threshold flavor in {master}")
        flavors[match.group(1)] += 1
        placed += 1
    recorded = figure(placement, "placed_cells", "placement check")
    if placed != recorded:
        raise SummaryError(f"placement survey counts {placed} placed cells, report.json {recorded}")
    share = 100.0 * flavors["SL"] / placed
    width = figure(placement, "die_width_um", "placement check")
    height = figure(placement, "die_height_um", "placement check")
    rows = [
        ["synthesized cells", count(figure(size, "synth_cells", "size check"))],
        ["logic cells, without buffers and ties", count(figure(size, "logic_cells", "size check"))],
        ["registers", count(figure(size, "registers", "size check"))],
        ["placed cells, without fill, decap and taps", count(placed)],
        ["SLVT cells", f"{count(flavors['SL'])} ({share:.1f}%, at most {SLVT_CAP_PCT:.0f}%)"],
        ["LVT cells", f"{count(flavors['L'])} ({100.0 * flavors['L'] / placed:.1f}%)"],
        ["RVT cells", f"{count(flavors['R'])} ({100.0 * flavors['R'] / placed:.1f}%)"],
        ["cell area (um2)", f"{figure(placement, 'cell_area_um2', 'placement check'):,.1f}"],
        ["macro area (um2)", f"{figure(placement, 'macro_area_um2', 'placement check'):,.1f}"],
        ["core area (um2)", f"{figure(placement, 'core_area_um2', 'placement check'):,.1f}"],
        ["die (um)", f"{width:.3f} x {height:.3f}"],
        ["utilization, cells, taps and macros over the core",
         f"{figure(placement, 'utilisation_pct', 'placement check'):.1f}%"],
    ]
    lines = table(f"Cells and area ({level.tag})", ["figure", "value"], rows)
    lines += notes("Notes of the size check:", size["notes"])
    return lines


def layout_section(level):
    rows = []
    routing = level.checks["routing"]
    if routing["status"] in RAN:
        failing = [entry["name"] for entry in routing["items"] if entry["status"] != "pass"]
        rows.append(["routing", routing["status"],
                     many(figure(routing, "router_violations", "routing check"), "router violation")
                     + (f", failing {', '.join(failing)}" if failing else "")])
    else:
        rows.append(["routing", routing["status"], why_not(routing, "routing")])
    drc = level.checks["drc"]
    if drc["status"] in RAN:
        windows = [note for note in drc["notes"] if "windows" in note]
        if not windows:
            raise SummaryError("drc check: no note of the windows it ran on")
        ran_on = parse(r"^the deck ran on (\d+ of the die's \d+ windows)", windows[0], "drc check")[0]
        rows.append(["drc", drc["status"], f"{many(figure(drc, 'drc_violations', 'drc check'), 'violation')} on "
                     f"{ran_on}, {many(figure(drc, 'drc_stock_markers', 'drc check'), 'marker')} of stock rules"])
    else:
        rows.append(["drc", drc["status"], why_not(drc, "drc")])
    lvs = level.checks["lvs"]
    if lvs["status"] in RAN:
        texts = [item(lvs, name, "lvs check")["text"] for name in ("opens", "shorts", "ports")]
        rows.append(["lvs", lvs["status"], ", ".join(texts)])
    else:
        rows.append(["lvs", lvs["status"], why_not(lvs, "lvs")])
    lines = table(f"Layout checks ({level.tag})", ["check", "result", "figures"], rows)
    lines += notes("Notes of the drc and lvs checks:", drc["notes"] + lvs["notes"])
    return lines


def level_section(level):
    title = f"{level.name} ({level.run})"
    failing = [name for name, check in level.checks.items() if check["status"] not in ("pass", "n/a")]
    lines = [title, "-" * len(title), ""]
    text = (f"Run {level.run} judged the database {literal(level.database)} at commit {level.short}. "
            f"Its verdict is {level.report['verdict']}"
            + (f", and these checks did not pass: {', '.join(failing)}." if failing else "."))
    if level.typical:
        text += (f" Paths through the SRAM macros ({', '.join(sorted(level.typical_masters))}) are timed "
                 f"on views that are typical only, derated by 10%. Every figure that rests on them is "
                 f"marked as an estimate, and so are power and drop, which take the SRAMs' power as given.")
    lines += paragraph(text)
    sections = [("Timing", [slack_section, setup_paths_section, hold_paths_section, unit_section, ports_section]),
                ("Clock", [clock_section]),
                ("Slew and capacitance", [electrical_section]),
                ("Static drop", [drop_section]),
                ("Power", [power_section]),
                ("Cells", [cells_section]),
                ("DRC and LVS", [layout_section])]
    for heading, parts in sections:
        lines += [heading, "~" * len(heading), ""]
        for part in parts:
            lines += part(level)
    return lines


def document(levels):
    title = "Sign-off summary"
    lines = [".. Generated by scripts/signoff_summary.py (make summary), not edited by hand.", "",
             title, "=" * len(title), ""]
    lines += paragraph("This page is generated by ``scripts/signoff_summary.py`` (``make summary``) from the "
                       "reports of one whole sign-off run of each level. Every figure is the sign-off's own, "
                       "with parasitics extracted from the final layout, and every table names the run and "
                       "the commit it comes from. A total slack adds the negative slack of every failing "
                       "endpoint once.")
    rows = [[level.name, level.run, level.short, level.report["verdict"]] for level in levels]
    lines += table("Runs", ["level", "run", "commit", "verdict"], rows)
    for level in levels:
        lines += within(level.folder, level_section, level)
    while lines[-1] == "":
        lines.pop()
    return "\n".join(lines) + "\n"


def within(folder, function, *arguments):
    try:
        return function(*arguments)
    except SummaryError as error:
        if str(error).startswith(str(folder)):
            raise
        raise SummaryError(f"{folder}: {error}")


def pairs(values, option):
    found = {}
    for value in values or []:
        key, _, name = value.rpartition("=")
        key = LEVELS.get(key, key)
        if key and key not in LEVELS.values():
            raise SummaryError(f"{option} {value}: unknown level '{key}'")
        if not name:
            raise SummaryError(f"{option} {value}: no name")
        found[key] = name
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the timing and IR summary of the sign-off runs.")
    parser.add_argument("folders", nargs="*", type=Path,
                        help="sign-off folders (default build/signoff/astc_lane and build/signoff/astc_encoder)")
    parser.add_argument("--run", action="append", metavar="LEVEL=NAME",
                        help="run name of a level, for example lane=r16 (required for each level)")
    parser.add_argument("--commit", action="append", metavar="[LEVEL=]COMMIT",
                        help="commit of the run's checkout (default HEAD)")
    parser.add_argument("--output", type=Path, default=ROOT / "doc" / "signoff.rst")
    arguments = parser.parse_args()

    try:
        runs = pairs(arguments.run, "--run")
        commits = pairs(arguments.commit, "--commit")
        folders = arguments.folders or [ROOT / "build" / "signoff" / name for name in LEVELS.values()]
        levels = []
        for folder in folders:
            report = load_report(folder)
            name = report["name"]
            if name not in runs:
                raise SummaryError(f"{folder}: no --run for {name}")
            if any(level.name == name for level in levels):
                raise SummaryError(f"{folder}: a second run of {name}")
            commit = resolve_commit(commits.get(name, commits.get("", "HEAD")))
            levels.append(within(folder, Level, folder, report, runs[name], commit))
        levels.sort(key=lambda level: list(LEVELS.values()).index(level.name))
        text = document(levels)
    except SummaryError as error:
        print(f"signoff_summary: FAIL: {error}", file=sys.stderr)
        return 1
    except (KeyError, TypeError) as error:
        print(f"signoff_summary: FAIL: a report lacks or misshapes {error}", file=sys.stderr)
        return 1

    arguments.output.write_text(text)
    print(f"signoff_summary: wrote {arguments.output} ({', '.join(f'{level.name} {level.run}' for level in levels)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
