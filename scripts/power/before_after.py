#!/usr/bin/env python3
"""Release 1.0's lane against release 1.2's, from their sign-off runs, as a run record in reStructuredText."""

import argparse
import collections
import contextlib
import hashlib
import io
import json
import math
import os
import re
import sys
import textwrap
from pathlib import Path

from lane_power import (BRANCHES, CLOCK_PORT, GATE_CELL, LIBERTY, TOLERANCE_MW, Failure, Lane, Library, opened,
                        read_instances, read_netlist, table, unit_of)

ROOT = Path(__file__).resolve().parents[2]
RESULTS = "results/ihp-sg13g2/str_lane/base"
MODES = ("wide", "narrow", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODE_CLOCKS = {"wide": "clk_dsp", "narrow": "clk_dsp", "shift": "scan_clk"}
POWER_FIGURES = (
    ("total", "power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
)
PARTS = (("internal", "internal_power_mw"), ("switching", "switching_power_mw"), ("leakage", "leakage_power_mw"))
MUX_FUNCTION = "(!S*A0)+(S*A1)"
# Both files give slack in ns to six decimals
SLACK_TOLERANCE_NS = 2e-6


# Netlists

class Netlist(Lane):
    """A netlist's connections and clock tree, with every clock gate, RTL or added, traced."""

    def __init__(self, path, library):
        self.path = path
        self.instances, self.ports, self.assigns = read_netlist(path)
        self.library = library
        self.output_pins = {}
        self.driver, self.loads = {}, collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            outputs = self.outputs(master)
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        self.port_nets = {port for port, kind in self.ports.items() if kind == "output"} | set(self.assigns.values())
        self.trace_clock()

    def outputs(self, master):
        if master not in self.output_pins:
            self.output_pins[master] = self.library.outputs(master) if master in self.library.cells else ["A_DOUT", "B_DOUT"]
        return self.output_pins[master]

    def trace_clock(self):
        if CLOCK_PORT not in self.loads:
            raise Failure(f"{self.path}: no loads on {CLOCK_PORT}")
        self.paths, self.clock_cells = {}, {}
        queue = [(CLOCK_PORT, ())]
        while queue:
            net, path = queue.pop()
            for name, pin in self.loads[net]:
                if self.is_macro(name) or self.is_register(name):
                    if pin not in ("CLK", "A_CLK"):
                        raise Failure(f"{self.path}: the clock reaches {name}/{pin}")
                    self.paths[name] = path
                    continue
                master, pins = self.instances[name]
                if not self.outputs(master):
                    continue
                if master == GATE_CELL and pin != "CLK":
                    raise Failure(f"{self.path}: the clock reaches {name}/{pin}")
                self.clock_cells[name] = net
                for output in self.outputs(master):
                    for child in pins.get(output, []):
                        queue.append((child, path + (name,)))

    def registers(self):
        return [name for name in self.instances if self.is_register(name)]

    def gates(self):
        gates = {name for name, (master, _) in self.instances.items() if master == GATE_CELL}
        if not set(BRANCHES) <= gates:
            raise Failure(f"{self.path}: the RTL's gates {sorted(set(BRANCHES) - gates)} are missing")
        return gates

    def behind(self):
        """Registers by the gates on their clock path: added, RTL only, or none."""
        counts = collections.Counter()
        for name in self.registers():
            if name not in self.paths:
                raise Failure(f"{self.path}: {name} is not clocked from {CLOCK_PORT}")
            gates = [cell for cell in self.paths[name] if self.master(cell) == GATE_CELL]
            if any(gate not in BRANCHES for gate in gates):
                counts["added"] += 1
            elif gates:
                counts["rtl"] += 1
            else:
                counts["none"] += 1
        return counts

    def feedback(self):
        """Registers whose own Q reaches their D, and mux2 cells that return Q to D directly."""
        loops = muxes = 0
        for name in self.registers():
            pins = self.instances[name][1]
            if "D" not in pins or "Q" not in pins:
                raise Failure(f"{self.path}: register {name} has no D or Q")
            output = pins["Q"][0]
            data = self.canonical(pins["D"][0])[0]
            source = self.driver.get(data)
            if source and not self.is_macro(source[0]) and self.library.pin_function(self.master(source[0])) == MUX_FUNCTION:
                inputs = self.instances[source[0]][1]
                muxes += any(self.canonical(inputs[pin][0])[0] == output for pin in ("A0", "A1"))
            seen, stack = set(), [pins["D"][0]]
            while stack:
                net = stack.pop()
                if net == output:
                    loops += 1
                    break
                if net in seen or net not in self.driver:
                    continue
                seen.add(net)
                cell = self.driver[net][0]
                if self.is_macro(cell) or self.is_register(cell):
                    continue
                master, cell_pins = self.instances[cell]
                stack += [each for pin, nets in cell_pins.items() if pin not in self.outputs(master) for each in nets]
        return loops, muxes


class FinalLane(Netlist):
    """The signed-off layout's netlist with sign-off's power for every instance."""

    def __init__(self, folder, library):
        super().__init__(folder / "layout/final.v", library)
        self.power = read_instances(folder / "power/instances.tsv")
        missing = [name for name in self.instances if name not in self.power]
        if missing:
            raise Failure(f"{len(missing)} instances of {self.path} have no power, first {missing[0]}")
        extra = [name for name, row in self.power.items() if name not in self.instances and sum(row[1:]) != 0]
        if extra:
            raise Failure(f"{len(extra)} instances with power are not in {self.path}, first {extra[0]}")
        self.classify()

    def group_power(self):
        totals = collections.Counter()
        for name, group in self.group.items():
            totals[group] += sum(self.power[name][1:])
        return totals

    def unit_power(self):
        """Power by unit as lane_power.py splits it, the clock tree shared over each unit's sinks, and the tree cells that reach none."""
        def endpoint(name):
            if self.group[name] != "combinational":
                return unit_of(name) or "clock tree"
            return unit_of(name)

        shares = self.shares(endpoint)
        own, tree = collections.Counter(), collections.Counter()
        for name, group in self.group.items():
            power = sum(self.power[name][1:])
            if group == "clock":
                own["clock tree"] += power
            elif group == "macro":
                own["SRAM macros"] += power
            elif unit_of(name):
                own[unit_of(name)] += power
            else:
                for label, fraction in shares[name].items():
                    own["u_ports" if label == "port" else label] += power * fraction
        # A dummy load with its output open counts for the sinks below the net it loads
        below, dead = collections.defaultdict(list), 0
        for sink, path in self.paths.items():
            for cell in path:
                below[cell].append(sink)
        for cell, net in self.clock_cells.items():
            sinks = below[cell]
            if not any(self.instances[cell][1].get(pin) for pin in self.outputs(self.master(cell))):
                sinks = list(self.paths) if net == CLOCK_PORT else below[self.driver[net][0]]
            power = sum(self.power[cell][1:])
            for sink in sinks:
                tree[unit_of(sink) or "sinks without a unit"] += power / len(sinks)
            if not sinks:
                tree["tree cells reaching no sink"] += power
                dead += 1
        return own, tree, dead


# Sign-off outputs

def read_report(path):
    with opened(path) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            raise Failure(f"{path}: {error}")
    for key in ("name", "verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise Failure(f"{path}: no {key}")
    return report


def read_sta(path):
    """Worst slack of each side, with the kind of check at the worst endpoint."""
    worst, ends, complete = {}, collections.defaultdict(list), False
    with opened(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "worst":
                    side, value = fields[1:]
                    worst[side] = float(value)
                elif fields[0] == "slack":
                    ends[fields[1]].append((float(fields[4]), fields[2]))
                elif fields[0] == "end":
                    complete = True
            except (ValueError, IndexError):
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if not complete:
        raise Failure(f"{path}: no end line, the file is cut short")
    result = {}
    for side in ("max", "min"):
        if side not in worst or not ends[side]:
            raise Failure(f"{path}: no {side} slack")
        value, role = min(ends[side])
        if abs(value - worst[side]) > SLACK_TOLERANCE_NS:
            raise Failure(f"{path}: worst {side} slack {worst[side]} is not that of its endpoints ({value})")
        result[side] = (worst[side], role)
    return result


def digests(path):
    sha1, sha256 = hashlib.sha1(), hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                sha1.update(block)
                sha256.update(block)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    return sha1.hexdigest(), sha256.hexdigest()


class Run:
    def __init__(self, name, folder, results, library):
        self.name, self.folder = name, folder
        self.report_path = folder / "report.json"
        self.report = read_report(self.report_path)
        self.figures = self.report["figures"]
        self.database = self.judged(results / "6_final.odb")
        self.judged(results / "1_2_yosys.v")

        self.timing = {}
        folders = {(mode.name, corner.name) for mode in (folder / "timing").glob("*") if mode.is_dir()
                   for corner in mode.glob("*") if corner.is_dir()}
        expected = {(mode, corner) for mode in MODES for corner in CORNERS}
        if folders != expected:
            raise Failure(f"{folder / 'timing'}: modes and corners {sorted(folders ^ expected)} differ from those expected")
        for mode in MODES:
            for corner in CORNERS:
                sta = read_sta(folder / "timing" / mode / corner / "sta.tsv")
                for side, word in (("max", "setup"), ("min", "hold")):
                    stated = self.figure(f"{word}_slack_{mode}_{corner}_ns")
                    if abs(stated - sta[side][0]) > SLACK_TOLERANCE_NS:
                        raise Failure(f"{self.report_path}: {word} slack {stated} for {mode} at {corner} is not sta.tsv's {sta[side][0]}")
                self.timing[(mode, corner)] = sta

        self.lane = FinalLane(folder, library)
        self.check_groups()
        self.synthesis = Netlist(results / "1_2_yosys.v", library)
        registers = len(self.synthesis.registers())
        if registers != self.figure("registers"):
            raise Failure(f"{self.synthesis.path}: {registers} registers against sign-off's {self.figure('registers'):.0f}")

    def judged(self, path):
        """SHA-1 of a file that sign-off took as an input, after checking that it is the one on disk."""
        key = os.path.relpath(path, ROOT)
        stated = self.report["inputs"].get(key)
        if stated is None:
            raise Failure(f"{self.report_path}: {key} is not among the run's inputs")
        sha1, sha256 = digests(path)
        if sha256 != stated:
            raise Failure(f"{path} has changed since the run {self.report_path}")
        return sha1

    def figure(self, key):
        value = self.figures.get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise Failure(f"{self.report_path}: no figure {key}")
        return value

    def check(self, name):
        check = self.report["checks"].get(name)
        if not isinstance(check, dict) or "items" not in check:
            raise Failure(f"{self.report_path}: no check {name}")
        return check

    def item(self, check, name):
        for item in self.check(check)["items"]:
            if item.get("name") == name:
                return item.get("text", "")
        raise Failure(f"{self.report_path}: no item {check}/{name}")

    def check_groups(self):
        totals = self.lane.group_power()
        for group, key in POWER_FIGURES:
            ours = sum(totals.values()) if group == "total" else totals[group]
            if abs(ours * 1e3 - self.figure(key)) > TOLERANCE_MW:
                raise Failure(f"{group} power {ours * 1e3:.3f} mW from {self.folder / 'power/instances.tsv'} "
                              f"does not give sign-off's {self.figure(key):.3f} mW")

    def power_setting(self):
        text = self.item("power", "total")
        match = re.search(r"on the run (\S+), mode (\w+), corner (\w+)$", text)
        if not match:
            raise Failure(f"{self.report_path}: unparsed power item: {text}")
        return match.groups()

    def slew_corners(self):
        corners = {item["name"].split("/")[2] for item in self.check("clocks")["items"]
                   if re.fullmatch(r"slew/\w+/\w+", item.get("name", ""))}
        if not corners:
            raise Failure(f"{self.report_path}: no clock slew item")
        return corners

    def port_skew(self, mode, corner):
        name = f"port_skew/{mode}/{corner}/{MODE_CLOCKS[mode]}"
        text = self.item("clocks", name)
        match = re.match(r"([-+]?\d+(?:\.\d*)?(?:e[-+]?\d+)?) ns", text)
        if not match:
            raise Failure(f"{self.report_path}: unparsed item clocks/{name}: {text}")
        return float(match.group(1))


# Tables

def change(before, after, digits=3):
    return f"{after - before:+.{digits}f}"


def share(before, after):
    return f"{(after / before - 1) * 100:+.1f}%" if before else "n/a"


def power_tables(before, after):
    setting = before.power_setting()
    if after.power_setting() != setting:
        raise Failure(f"the runs measure power on different workloads, modes or corners: {setting} and {after.power_setting()}")
    rows = []
    for group, key in POWER_FIGURES + PARTS:
        first, second = before.figure(key), after.figure(key)
        rows.append([group, f"{first:.3f}", f"{second:.3f}", change(first, second), share(first, second)])
    first, second = before.figure("workload_energy_nj") / 1e3, after.figure("workload_energy_nj") / 1e3
    rows.append(["workload energy (uJ)", f"{first:.2f}", f"{second:.2f}", change(first, second, 2), share(first, second)])
    table("Power on the workload by group (mW)", ["group", "release 1.0", "release 1.2", "change", "change %"], rows)

    own = [before.lane.unit_power(), after.lane.unit_power()]
    labels = set(own[0][0]) | set(own[1][0]) | set(own[0][1]) | set(own[1][1])
    units = sorted((label for label in labels if label.startswith("u_")), key=lambda unit: -own[0][0][unit])
    units += sorted(label for label in labels if not label.startswith("u_"))
    rows = []
    for unit in units:
        values = [own[0][0][unit], own[1][0][unit], own[0][1][unit], own[1][1][unit]]
        if max(abs(value) for value in values) < 5e-7:
            continue
        rows.append([unit, *(f"{value * 1e3:.3f}" for value in values[:2]), change(values[0] * 1e3, values[1] * 1e3),
                     *(f"{value * 1e3:.3f}" for value in values[2:]), change(values[2] * 1e3, values[3] * 1e3)])
    totals = [sum(own[0][0].values()), sum(own[1][0].values()), sum(own[0][1].values()), sum(own[1][1].values())]
    rows.append(["total", *(f"{value * 1e3:.3f}" for value in totals[:2]), change(totals[0] * 1e3, totals[1] * 1e3),
                 *(f"{value * 1e3:.3f}" for value in totals[2:]), change(totals[2] * 1e3, totals[3] * 1e3)])
    table("Power by unit (mW)", ["unit", "release 1.0", "release 1.2", "change", "tree to its sinks, 1.0",
                                 "tree to its sinks, 1.2", "tree change"], rows,
          textwrap.fill(f"Rows under 0.5 uW in both lanes are left out of the body, not of the total. The tree cells "
                        f"reaching no sink are {own[0][2]} in release 1.0 and {own[1][2]} in release 1.2.", 78))
    return setting


def structure_table(before, after):
    rows = []

    def add(label, first, second, digits=None):
        if digits is None:
            rows.append([label, str(first), str(second), f"{second - first:+d}"])
        else:
            rows.append([label, f"{first:.{digits}f}", f"{second:.{digits}f}", change(first, second, digits)])

    add("registers", int(before.figure("registers")), int(after.figure("registers")))
    gates = [run.lane.gates() for run in (before, after)]
    add("clock gates (sg13g2_slgcp_1)", len(gates[0]), len(gates[1]))
    add("clock gates added by synthesis", len(gates[0] - set(BRANCHES)), len(gates[1] - set(BRANCHES)))
    synthesis = [run.synthesis.behind() for run in (before, after)]
    final = [run.lane.behind() for run in (before, after)]
    add("registers behind an added gate, synthesis", synthesis[0]["added"], synthesis[1]["added"])
    add("registers behind an added gate, routed", final[0]["added"], final[1]["added"])
    add("registers behind an RTL gate only, routed", final[0]["rtl"], final[1]["rtl"])
    add("registers on the free clock, routed", final[0]["none"], final[1]["none"])
    feedback = [run.synthesis.feedback() for run in (before, after)]
    add("registers whose Q reaches their D, synthesis", feedback[0][0], feedback[1][0])
    add("mux2 cells returning Q to D, synthesis", feedback[0][1], feedback[1][1])
    add("clock network cells, routed", len(before.lane.clock_cells), len(after.lane.clock_cells))
    for label, key in (("cells at synthesis", "synth_cells"), ("cells at synthesis, buffers and ties aside", "logic_cells"),
                       ("cells placed and routed", "placed_cells")):
        add(label, int(before.figure(key)), int(after.figure(key)))
    add("standard cell area (um2)", before.figure("cell_area_um2"), after.figure("cell_area_um2"), 0)
    add("utilization (%)", before.figure("utilisation_pct"), after.figure("utilisation_pct"), 2)
    add("wire length (um)", before.figure("wire_length_um"), after.figure("wire_length_um"), 0)
    table("Clock gates, feedback and size", ["figure", "release 1.0", "release 1.2", "change"], rows)


def slack_tables(before, after):
    for side, word in (("max", "Setup"), ("min", "Hold")):
        rows = []
        for mode in MODES:
            for corner in CORNERS:
                first, second = before.timing[(mode, corner)][side], after.timing[(mode, corner)][side]
                rows.append([mode, corner, f"{first[0]:+.3f}", first[1], f"{second[0]:+.3f}", second[1],
                             change(first[0], second[0])])
        table(f"{word} worst slack (ns)", ["mode", "corner", "release 1.0", "check", "release 1.2", "check", "change"], rows)


def clock_table(before, after):
    missing = "not in the run"
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            key = f"clock_arrival_{MODE_CLOCKS[mode]}_{mode}_{corner}_ns"
            first, second = before.figure(key), after.figure(key)
            rows.append([f"{MODE_CLOCKS[mode]} insertion, {mode}", corner, f"{first:.3f}", f"{second:.3f}", change(first, second)])
    for corner in CORNERS:
        rows.append(["clock skew", corner, missing, missing, ""])
    first, second = before.figure("clock_skew_ns"), after.figure("clock_skew_ns")
    rows.append(["clock skew, largest", "every mode and corner", f"{first:.3f}", f"{second:.3f}", change(first, second)])
    for mode in MODES:
        for corner in CORNERS:
            first, second = before.port_skew(mode, corner), after.port_skew(mode, corner)
            rows.append([f"port register skew, {mode}", corner, f"{first:.3f}", f"{second:.3f}", change(first, second)])
    first, second = before.figure("clock_slew_ps"), after.figure("clock_slew_ps")
    corners = sorted({corner for run in (before, after) for corner in run.slew_corners()})
    rows.append(["clock pin slew, largest (ps)", ", ".join(corners), f"{first:.1f}", f"{second:.1f}", change(first, second, 1)])
    table("Clock arrival at the registers (ns)", ["figure", "corner", "release 1.0", "release 1.2", "change"], rows)


# Record

def record(before, after):
    paragraphs = []

    def say(text):
        paragraphs.append(textwrap.fill(text, 78, break_long_words=False, break_on_hyphens=False))

    def heading(text, rule):
        paragraphs.append(f"{text}\n{rule * len(text)}")

    def tables(function, *args):
        stream = io.StringIO()
        with contextlib.redirect_stdout(stream):
            result = function(*args)
        paragraphs.append(stream.getvalue().rstrip("\n"))
        return result

    paragraphs.append(".. Generated by scripts/power/before_after.py, do not edit.")
    title = f"Lane run {after.name.removeprefix('lane_')} against lane run {before.name.removeprefix('lane_')}"
    heading(f"{title}, before and after clock gating", "=")
    say(f"We set release 1.2's lane, signed off as run ``{after.name}`` (``6_final.odb`` SHA-1 ``{after.database[:8]}``, "
        f"verdict {after.report['verdict']}), against release 1.0's lane of run ``{before.name}`` (SHA-1 "
        f"``{before.database[:8]}``, verdict {before.report['verdict']}). Both lanes are built from the same RTL, and release "
        f"1.2 adds clock gates from Yosys. Every figure is read from the two sign-off runs, ``{os.path.relpath(before.folder, ROOT)}`` and "
        f"``{os.path.relpath(after.folder, ROOT)}``, and from the synthesis netlists that they took as inputs, and the "
        "tables are generated by ``scripts/power/before_after.py``:")
    paragraphs.append(".. code-block:: text\n\n   " + " ".join(["scripts/power/before_after.py"] + sys.argv[1:]))

    heading("Power", "-")
    run_name, mode, corner = tables(power_tables, before, after)
    say(f"Power is sign-off's own, on the bench run ``{run_name}`` in {mode} mode at the {corner} corner. The groups and their "
        "parts are the power figures of each ``report.json``, and the script stops unless ``power/instances.tsv``, "
        f"summed by sign-off's groups, gives each of them within {TOLERANCE_MW * 1e3:.0f} uW. The unit split is that of "
        "``scripts/power/lane_power.py``: cells without a unit in their name are shared out by the endpoints they reach, "
        "and each clock tree cell is also shared equally over the sinks below it. The gates added by synthesis have no "
        "unit in their name, so the clock tree row also holds the part of the enable logic that feeds them.")

    heading("Gating and size", "-")
    tables(structure_table, before, after)
    say("Registers behind a gate are traced from ``clk_dsp`` through the tree of each netlist. A register behind an "
        "added gate no longer needs the path that feeds its own value back. The feedback figures count, in each synthesis netlist, "
        "the registers whose Q reaches their D through logic, and among them the ``sg13g2_mux2`` cells whose output is D "
        "(through buffers) and one of whose data inputs is Q. ABC folded most of release 1.0's enable multiplexers into "
        "AND-OR-invert gates, so the mux2 count shows only part of them. The cell counts, area and utilization are "
        "sign-off's figures.")

    heading("Timing", "-")
    tables(slack_tables, before, after)
    say("Each slack is the ``worst`` line of ``timing/<mode>/<corner>/sta.tsv``, checked against the run's own "
        "``setup_slack`` and ``hold_slack`` figures. Setup takes in recovery and output checks, and hold takes in "
        "removal and output checks, so the check column names the kind at the worst endpoint.")

    heading("Clock tree", "-")
    tables(clock_table, before, after)
    say("Insertion is sign-off's ``clock_arrival`` figure, the mean arrival at the registers' clock pins for each mode "
        "and corner. Port register skew is the largest distance of a port register's arrival from that mean, as the "
        "``clocks`` check states it for each mode and corner.")

    heading("Not taken from the runs", "-")
    notes = [note for run in (before, after) for note in run.check("power").get("notes", [])]
    say("Sign-off gives clock skew only once per run, as the largest spread of register arrivals over every mode and "
        "corner (``clock_skew_ns``), so the skew at each corner is not listed. The arrivals are in ``sta.tsv``, but "
        "this record keeps to the runs' own figures. The run names come from the run table, since the sign-off "
        "outputs do not hold them. The gating and feedback counts are traced by the script in the netlists, not "
        "figures of sign-off. " + (f"Sign-off notes on the power: {'; '.join(sorted(set(notes)))}." if notes else ""))
    return "\n\n".join(paragraphs) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", default=ROOT / "build/signoff/str_lane", type=Path, help="release 1.0's sign-off run")
    parser.add_argument("--before-results", default=ROOT / "build/str_lane" / RESULTS, type=Path)
    parser.add_argument("--before-name", default="lane_14")
    parser.add_argument("--after", default=ROOT / "build/signoff/str_lane_lp", type=Path, help="release 1.2's sign-off run")
    parser.add_argument("--after-results", default=ROOT / "build/str_lane_lp" / RESULTS, type=Path)
    parser.add_argument("--after-name", default="lane_lp_02")
    parser.add_argument("--liberty", default=LIBERTY, type=Path)
    parser.add_argument("-o", "--output", type=Path, help="file to write, else standard output")
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    library = Library(args.liberty)
    before = Run(args.before_name, Path(os.path.abspath(args.before)), Path(os.path.abspath(args.before_results)), library)
    after = Run(args.after_name, Path(os.path.abspath(args.after)), Path(os.path.abspath(args.after_results)), library)
    text = record(before, after)
    if args.output:
        args.output.write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        sys.exit(f"before_after: {error}")
