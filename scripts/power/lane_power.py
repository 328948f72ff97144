#!/usr/bin/env python3
"""Power of the released lane by unit, clock branch and enable group, and what clock gating can save."""

import argparse
import collections
import json
import math
import re
import statistics
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SIGNOFF = ROOT / "build/signoff/str_lane"
BASE = ROOT / "build/str_lane/results/ihp-sg13g2/str_lane/base"
TRIAL = ROOT / "build/str_lane_lp"
TRIAL_BASE = "ihp-sg13g2/str_lane/base"
LIBERTY = Path("/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")

BRANCHES = {
    "u_fft.u_clock_gate.u_cell": "FFT engine gate",
    "u_gate_front.u_cell": "front-end gate",
    "u_gate_slot0.u_cell": "slot 0 gate",
    "u_gate_slot1.u_cell": "slot 1 gate",
}
FREE = "free clk_dsp"
TRUNK = "trunk ahead of the gates"
BRANCH_ORDER = [FREE, *BRANCHES.values(), TRUNK]
CLOCK_PORT = "clk_dsp"
GATE_CELL = "sg13g2_slgcp_1"
ENABLE_TYPES = ("$_DFFE_", "$_SDFFE_", "$_SDFFCE_")

# Slew at the clock pins for the Liberty look-ups. The tables are flat within
# 10% from 0.02 to 0.33 ns, so a rough figure does.
SINK_SLEW_NS = 0.1
# Transition that a resized clock buffer must still reach at its load
RESIZED_SLEW_NS = 0.10
BUFFER_SIZES = ("sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16")
GOAL_MW = 28.3
# Smallest group that takes a gate, as the run record derives it
GROUP_SIZE = 8
TOLERANCE_MW = 0.005


class Failure(Exception):
    pass


def opened(path):
    try:
        return open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# Readers

def read_instances(path):
    power = {}
    with opened(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}:1: unexpected header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell = fields[0], fields[1]
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                raise Failure(f"{path}:{number}: total is not the sum of its parts")
            power[name] = (cell, internal, switching, leakage)
    if not power:
        raise Failure(f"{path}: no instances")
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    tail = ("foreach {objects setter}", "foreach object", "set name", "if {[info exists", "}")
    in_tail = False
    with opened(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            match = None if in_tail else pattern.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed line: {line[:80]}")
            elif line.strip().startswith(tail):
                in_tail = True
            else:
                raise Failure(f"{path}:{number}: unparsed line: {line[:80]}")
    if CLOCK_PORT not in activity:
        raise Failure(f"{path}: no activity for {CLOCK_PORT}")
    return activity


def net_list(text):
    """Nets of one pin connection, a concatenation giving several."""
    text = text.strip()
    if text.startswith("{"):
        text = text.strip("{}")
    nets = []
    for item in re.findall(r"\\\S+|[^\s,]+", text):
        nets.append(item[1:] if item.startswith("\\") else item)
    return nets


def read_netlist(path):
    """Flat structural Verilog: instances with their pins, ports and assigns."""
    with opened(path) as stream:
        text = stream.read()
    text = re.sub(r"\(\*.*?\*\)|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";", text)
    instances, ports, assigns = {}, {}, {}
    instance = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            continue
        if keyword in ("input", "output", "inout", "wire"):
            body = re.sub(r"\[\d+:\d+\]", "", statement[len(keyword):])
            width = re.search(r"\[(\d+):(\d+)\]", statement)
            for name in net_list(body):
                bits = [name]
                if width:
                    bits = [f"{name}[{bit}]" for bit in range(int(width.group(2)), int(width.group(1)) + 1)]
                if keyword != "wire":
                    ports.update({bit: keyword for bit in bits})
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if not match:
                raise Failure(f"{path}: unparsed statement: {statement[:80]}")
            assigns[net_list(match.group(1))[0]] = net_list(match.group(2))[0]
            continue
        match = instance.match(statement)
        if not match:
            raise Failure(f"{path}: unparsed statement: {statement[:80]}")
        master, name, body = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {pin: net_list(nets) for pin, nets in connection.findall(body)}
        if re.sub(r"\s", "", connection.sub("", body)).strip(","):
            raise Failure(f"{path}: unparsed connection of {name}")
        instances[name] = (master, pins)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances, ports, assigns


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.groups = {}, []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


def read_liberty(path):
    with opened(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = Group("root", [])
    stack, position = [root], 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attributes[token] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(":
            end = tokens.index(")", position)
            args = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
                continue
            stack[-1].attributes[token] = args
            position = end + 1
        else:
            raise Failure(f"{path}: unparsed Liberty near '{' '.join(tokens[position:position + 5])}'")
        if position < len(tokens) and tokens[position] == ";":
            position += 1
    libraries = root.find("library")
    if len(libraries) != 1 or len(stack) != 1:
        raise Failure(f"{path}: not one complete library")
    return libraries[0]


class Library:
    def __init__(self, path):
        self.path = path
        self.group = read_liberty(path)
        self.voltage = float(self.group.attributes["nom_voltage"])
        self.cells = {group.args[0]: group for group in self.group.find("cell")}
        self.functions = {}

    def cell(self, name):
        if name not in self.cells:
            raise Failure(f"{self.path}: no cell {name}")
        return self.cells[name]

    def pin(self, cell, name):
        pins = self.cell(cell).find("pin", name)
        if not pins:
            raise Failure(f"{self.path}: no pin {cell}/{name}")
        return pins[0]

    def capacitance(self, cell, pin):
        return float(self.pin(cell, pin).attributes["capacitance"]) * 1e-12

    def outputs(self, cell):
        return [pin.args[0] for pin in self.cell(cell).find("pin") if pin.attributes.get("direction") == "output"]

    def sequential(self, cell):
        return bool(self.cell(cell).find("ff") or self.cell(cell).find("latch"))

    def pin_function(self, cell):
        outputs = [pin for pin in self.cell(cell).find("pin") if "function" in pin.attributes]
        return outputs[0].attributes["function"] if len(outputs) == 1 else None

    def function(self, cell):
        """The output's function as a Python expression over truth tables, or None."""
        if cell not in self.functions:
            outputs = [pin for pin in self.cell(cell).find("pin") if "function" in pin.attributes]
            expression = None
            if len(outputs) == 1 and not self.sequential(cell):
                expression = outputs[0].attributes["function"]
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", expression))
                expression = compile(expression, cell, "eval")
            self.functions[cell] = expression
        return self.functions[cell]

    def energy(self, cell, pin, related=None, slew_ns=SINK_SLEW_NS, load=None):
        """Mean of rise and fall internal energy (J) per transition, from the group without a condition."""
        groups = [group for group in self.pin(cell, pin).find("internal_power")
                  if group.attributes.get("related_pin") == related]
        plain = [group for group in groups if "when" not in group.attributes] or groups
        if not plain:
            raise Failure(f"{self.path}: no internal power on {cell}/{pin}")
        values = [lookup(table, slew_ns, load * 1e12 if load is not None else None)
                  for group in plain for table in group.groups if table.kind in ("rise_power", "fall_power")]
        return sum(values) / len(values) * 1e-12

    def transition(self, cell, slew_ns, load):
        pin = self.pin(cell, "X")
        tables = [table for timing in pin.find("timing") for table in timing.groups
                  if table.kind in ("rise_transition", "fall_transition")]
        return max(lookup(table, slew_ns, load * 1e12) for table in tables)


def lookup(table, first, second=None):
    """Bilinear interpolation in a Liberty table, clamped at its edges."""
    values = [[float(value) for value in row.split(",")] for row in table.attributes["values"]]
    if "index_1" not in table.attributes:
        return values[0][0]
    index_1 = [float(value) for value in table.attributes["index_1"][0].split(",")]

    def along(axis, value):
        value = min(max(value, axis[0]), axis[-1])
        for position in range(len(axis) - 1):
            if value <= axis[position + 1]:
                break
        span = axis[position + 1] - axis[position]
        return position, (value - axis[position]) / span

    row, fraction = along(index_1, first)
    if "index_2" not in table.attributes:
        line = values[0] if len(values) == 1 else [row_values[0] for row_values in values]
        return line[row] + fraction * (line[row + 1] - line[row])
    index_2 = [float(value) for value in table.attributes["index_2"][0].split(",")]
    column, weight = along(index_2, second)
    low = values[row][column] + weight * (values[row][column + 1] - values[row][column])
    high = values[row + 1][column] + weight * (values[row + 1][column + 1] - values[row + 1][column])
    return low + fraction * (high - low)


# Netlist structure

class Lane:
    def __init__(self, netlist, library, power, activity):
        self.instances, self.ports, self.assigns = read_netlist(netlist)
        self.library, self.power, self.activity = library, power, activity
        self.driver, self.loads = {}, collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            outputs = self.library.outputs(master) if master in self.library.cells else ["A_DOUT", "B_DOUT"]
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        self.port_nets = {port for port, kind in self.ports.items() if kind == "output"} | set(self.assigns.values())
        missing = [name for name in self.instances if name not in power]
        if missing:
            raise Failure(f"{len(missing)} instances of the netlist have no power, first {missing[0]}")
        extra = [name for name, row in power.items() if name not in self.instances and sum(row[1:]) != 0]
        if extra:
            raise Failure(f"{len(extra)} instances with power are not in the netlist, first {extra[0]}")
        self.trace_clock()
        self.classify()

    def master(self, name):
        return self.instances[name][0]

    @property
    def clock_rate(self):
        return self.activity[CLOCK_PORT][0]

    def branch_rate(self, branch):
        """Toggles per second at the root of a branch."""
        for gate, label in BRANCHES.items():
            if label == branch:
                return self.net_activity(self.instances[gate][1]["GCLK"][0])[0]
        return self.clock_rate

    def is_macro(self, name):
        return self.master(name) not in self.library.cells

    def is_register(self, name):
        return not self.is_macro(name) and self.library.sequential(self.master(name))

    def net_activity(self, net):
        """Toggles per second and duty of a net, from its driver's output pin or its port."""
        if net in self.driver:
            name, pin = self.driver[net]
            key = f"{name}.{pin}"
        else:
            key = net
        if key not in self.activity:
            raise Failure(f"no activity for net {net} ({key})")
        return self.activity[key]

    def trace_clock(self):
        """Clock nets from the clock port down to the register and macro clock pins."""
        gates = {name for name, (master, _) in self.instances.items() if master == GATE_CELL}
        if gates != set(BRANCHES):
            raise Failure(f"clock gates {sorted(gates)} are not the four of the RTL")
        self.clock_cells, self.sinks = {}, {}
        self.net_branch = {CLOCK_PORT: FREE}
        self.children = collections.defaultdict(list)
        queue = [CLOCK_PORT]
        while queue:
            net = queue.pop()
            for name, pin in self.loads[net]:
                if self.is_macro(name) or self.is_register(name):
                    if pin not in ("CLK", "A_CLK"):
                        raise Failure(f"the clock reaches {name}/{pin}")
                    self.sinks[name] = net
                    continue
                master, pins = self.instances[name]
                if not self.library.outputs(master):
                    continue
                if master == GATE_CELL and pin != "CLK":
                    raise Failure(f"the clock reaches {name}/{pin}")
                self.clock_cells[name] = net
                self.children[net].append(name)
                for output in self.library.outputs(master):
                    for child in pins.get(output, []):
                        self.net_branch[child] = BRANCHES.get(name, self.net_branch[net])
                        queue.append(child)
        self.sink_branch = {name: self.net_branch[net] for name, net in self.sinks.items()}

        # Branches below each clock net
        below = {}

        def visit(net):
            if net not in below:
                found = {self.sink_branch[name] for name, _ in self.loads[net] if name in self.sinks}
                sinks = [name for name, _ in self.loads[net] if name in self.sinks]
                for name in self.children[net]:
                    for output in self.library.outputs(self.master(name)):
                        for child in self.instances[name][1].get(output, []):
                            child_found, child_sinks = visit(child)
                            found |= child_found
                            sinks += child_sinks
                below[net] = (found, sinks)
            return below[net]

        sys.setrecursionlimit(100000)
        visit(CLOCK_PORT)
        self.cell_branch, self.cell_sinks = {}, {}
        for name, net in self.clock_cells.items():
            outputs = [child for output in self.library.outputs(self.master(name))
                       for child in self.instances[name][1].get(output, [])]
            found, sinks = set(), []
            for child in outputs or [net]:
                found |= below[child][0]
                sinks += below[child][1]
            if not found:
                found = {self.net_branch[net]}
            self.cell_branch[name] = BRANCHES.get(name) or (found.pop() if len(found) == 1 else TRUNK)
            self.cell_sinks[name] = sinks

    def classify(self):
        """Sign-off's groups: macro, clock network, register, else combinational."""
        self.group = {}
        for name in self.instances:
            if self.is_macro(name):
                self.group[name] = "macro"
            elif name in self.clock_cells:
                self.group[name] = "clock"
            elif self.is_register(name):
                self.group[name] = "sequential"
            else:
                self.group[name] = "combinational"

    def single_input(self, net, function):
        """The input net of the cell driving net, when that cell computes function of its one input."""
        if net not in self.driver or self.is_macro(self.driver[net][0]):
            return None
        master, pins = self.instances[self.driver[net][0]]
        pin = self.library.pin_function(master)
        inputs = [nets[0] for name, nets in pins.items() if name not in self.library.outputs(master)]
        return inputs[0] if pin == function and len(inputs) == 1 else None

    def canonical(self, net):
        """The net behind any buffers, with its polarity behind any inverters."""
        polarity = True
        while True:
            source = self.single_input(net, "A")
            if source is None:
                source = self.single_input(net, "!(A)")
                if source is None:
                    return net, polarity
                polarity = not polarity
            net = source

    def hold_enable(self, register, depth_limit=6, width_limit=16):
        """The net that enables a register, found from the logic ahead of its D pin.

        The register holds where D equals Q for both values of Q. A net of the
        cone whose function is that condition, or its complement, is the enable.
        Returns (net, polarity, "exact" or "covering"), or (None, None, reason)
        where no net was found.
        """
        pins = self.instances[register][1]
        output = self.canonical(pins["Q"][0])[0]
        reason = "no hold found"
        for depth in range(1, depth_limit + 1):
            data = self.canonical(pins["D"][0])
            level, order, queue = {}, [], collections.deque([(data[0], 0)])
            while queue:
                net, distance = queue.popleft()
                net = self.canonical(net)[0]
                if net in level:
                    continue
                level[net] = distance
                order.append(net)
                name = self.driver.get(net, (None,))[0]
                if name is None or net == output or distance == depth or self.is_macro(name) or self.is_register(name):
                    continue
                master, cell_pins = self.instances[name]
                if self.library.function(master) is None:
                    continue
                queue += [(nets[0], distance + 1) for pin, nets in cell_pins.items() if pin not in self.library.outputs(master)]
            leaves = [net for net in order if self.leaf(net, level[net] == depth) and net != output]
            if len(leaves) > width_limit:
                return None, None, "cone too wide"
            if output not in level:
                continue
            size = 1 << len(leaves)
            mask = (1 << size) - 1
            tables = []
            for fixed in (0, mask):
                values = {output: fixed}
                for position, net in enumerate(leaves):
                    block = 1 << position
                    values[net] = (((1 << block) - 1) << block) * (mask // ((1 << (2 * block)) - 1))
                for net in order:
                    self.evaluate(net, values, mask)
                tables.append(values)
            d_low, d_high = (table[data[0]] if data[1] else ~table[data[0]] & mask for table in tables)
            change = ~(~d_low & d_high) & mask
            if change == mask:
                continue
            if change == 0:
                return None, None, "always holds"

            # A counter bit changes on its enable and its carry together, so
            # the shared enable is then the widest net that covers every change.
            found = []
            for net in order:
                if net == output or tables[0][net] != tables[1][net]:
                    continue
                for polarity, value in ((True, tables[0][net]), (False, ~tables[0][net] & mask)):
                    if value != mask and change & ~value == 0:
                        found.append((value != change, -bin(value).count("1"), level[net], net, polarity))
            if found:
                inexact, _, _, net, polarity = min(found)
                return net, polarity, "covering" if inexact else "exact"
            reason = "no single net"
        return None, None, reason

    def leaf(self, net, at_limit):
        name = self.driver.get(net, (None,))[0]
        if name is None or at_limit or self.is_macro(name) or self.is_register(name):
            return True
        return self.library.function(self.master(name)) is None

    def evaluate(self, net, values, mask):
        if net not in values:
            master, pins = self.instances[self.driver[net][0]]
            inputs = {}
            for pin, nets in pins.items():
                if pin not in self.library.outputs(master):
                    source, polarity = self.canonical(nets[0])
                    value = self.evaluate(source, values, mask)
                    inputs[pin] = value if polarity else ~value & mask
            values[net] = eval(self.library.function(master), {"MASK": mask, "ZERO": 0}, inputs) & mask
        return values[net]

    def shares(self, endpoint):
        """Split every combinational cell over the labels of the endpoints that its output reaches.

        A load counts once for its endpoint's label, or for the split of the
        combinational cell that it is, and an output port counts for "port".
        """
        result = {}

        def visit(name):
            if name in result:
                return result[name]
            result[name] = None
            counts = collections.Counter()
            master, pins = self.instances[name]
            outputs = [net for pin in self.library.outputs(master) for net in pins.get(pin, [])]
            for net in outputs:
                if net in self.port_nets:
                    counts["port"] += 1
                for load, _ in self.loads[net]:
                    if not self.is_macro(load) and not self.library.outputs(self.master(load)):
                        continue
                    label = endpoint(load)
                    if label is not None:
                        counts[label] += 1
                        continue
                    split = visit(load)
                    if split is None:
                        raise Failure(f"combinational loop through {load}")
                    counts.update({key: value for key, value in split.items()})
            total = sum(counts.values())
            result[name] = {key: value / total for key, value in counts.items()} if total else {"no load": 1.0}
            return result[name]

        for name, group in self.group.items():
            if group == "combinational" and endpoint(name) is None:
                visit(name)
        return result


# Tables

def table(title, headers, rows, note=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(header), *(len(row[column]) for row in cells)) for column, header in enumerate(headers)]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "", rule, " ".join(header.ljust(width) for header, width in zip(headers, widths)), rule]
    for row in cells:
        lines.append(" ".join(value.rjust(width) if re.fullmatch(r"[-+]?[\d.,]+%?", value) else value.ljust(width)
                              for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    if note:
        lines += ["", note]
    print("\n".join(lines) + "\n")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def unit_of(name):
    return name.split(".")[0] if name.startswith("u_") else None


GROUPS = ("clock", "sequential", "combinational", "macro")


def check_totals(lane, report_path):
    totals = collections.Counter()
    for name, group in lane.group.items():
        totals[group] += sum(lane.power[name][1:])
    with opened(report_path) as stream:
        figures = json.load(stream).get("figures", {})
    rows = []
    for group in (*GROUPS, "total"):
        key = "power_mw" if group == "total" else f"{group}_power_mw"
        if key not in figures:
            raise Failure(f"{report_path}: no figure {key}")
        ours = sum(totals.values()) if group == "total" else totals[group]
        rows.append((group, f"{figures[key]:.3f}", mw(ours)))
        if abs(ours * 1e3 - figures[key]) > TOLERANCE_MW:
            raise Failure(f"{group} power {ours * 1e3:.3f} mW does not reproduce sign-off's {figures[key]:.3f} mW")
    table("Groups against sign-off (mW)", ["group", "sign-off", "this script"], rows)
    return totals


def unit_table(lane):
    def endpoint(name):
        if lane.group[name] != "combinational":
            return unit_of(name) or "clock tree"
        return unit_of(name)

    shares = lane.shares(endpoint)
    rows = collections.defaultdict(collections.Counter)
    attributed = 0.0
    for name, group in lane.group.items():
        power = sum(lane.power[name][1:])
        if group == "clock":
            rows["clock tree"][group] += power
        elif group == "macro":
            rows["SRAM macros"][group] += power
        elif unit_of(name):
            rows[unit_of(name)][group] += power
        else:
            attributed += power
            for label, fraction in shares[name].items():
                rows["u_ports" if label == "port" else label][group] += power * fraction

    # Tree power below each unit's registers
    for name in lane.clock_cells:
        sinks = lane.cell_sinks[name]
        power = sum(lane.power[name][1:])
        for sink in sinks:
            rows[unit_of(sink)]["tree"] += power / len(sinks)
        if not sinks:
            rows["tree cells reaching no sink"]["tree"] += power

    order = sorted((unit for unit in rows if unit.startswith("u_")), key=lambda unit: -sum(rows[unit][g] for g in GROUPS))
    order += [unit for unit in rows if not unit.startswith("u_")]
    body = []
    for unit in order:
        row = rows[unit]
        if max(abs(value) for value in row.values()) < 5e-7:
            continue
        body.append([unit, *(mw(row[group]) for group in GROUPS), mw(sum(row[g] for g in GROUPS)), mw(row["tree"])])
    body.append(["total", *(mw(sum(rows[u][g] for u in rows)) for g in GROUPS),
                 mw(sum(rows[u][g] for u in rows for g in GROUPS)), mw(sum(rows[u]["tree"] for u in rows))])
    table("Power by unit (mW)", ["unit", *GROUPS, "total", "tree to its sinks"], body,
          f"Cells without a unit in their name ({mw(attributed)} mW) are shared out by the endpoints they reach. "
          "Rows under 0.5 uW are left out of the body, not of the total.")


def branch_table(lane):
    def endpoint(name):
        group = lane.group[name]
        if group == "clock":
            return lane.cell_branch[name]
        if group in ("sequential", "macro"):
            return lane.sink_branch.get(name, "unclocked")
        return None

    shares = lane.shares(endpoint)
    rows = collections.defaultdict(collections.Counter)
    for name, group in lane.group.items():
        power = sum(lane.power[name][1:])
        if group == "clock":
            rows[lane.cell_branch[name]][group] += power
        elif group in ("sequential", "macro"):
            rows[lane.sink_branch.get(name, "unclocked")][group] += power
        else:
            for label, fraction in shares[name].items():
                rows[FREE if label == "port" else label][group] += power * fraction
    body = []
    for branch in BRANCH_ORDER + sorted(set(rows) - set(BRANCH_ORDER)):
        row = rows[branch]
        if branch not in BRANCH_ORDER and max(abs(value) for value in row.values()) < 5e-7:
            continue
        registers = sum(1 for name, label in lane.sink_branch.items() if label == branch and lane.is_register(name))
        rate = lane.branch_rate(branch) / lane.clock_rate
        body.append([branch, registers, f"{rate:.3f}" if branch != TRUNK else "",
                     *(mw(row[group]) for group in GROUPS), mw(sum(row[g] for g in GROUPS))])
    body.append(["total", sum(row[1] for row in body), "", *(mw(sum(rows[b][g] for b in rows)) for g in GROUPS),
                 mw(sum(rows[b][g] for b in rows for g in GROUPS))])
    table("Power by clock branch (mW)", ["branch", "registers", "clock duty", *GROUPS, "total"], body,
          "Combinational cells are shared out by the registers they feed, and an output port counts for the free branch. "
          "Rows under 0.5 uW are left out of the body, not of the total.")


def tree_kind(lane, name):
    master = lane.master(name)
    if master == GATE_CELL:
        return "clock gate"
    if name.startswith("clkload"):
        return "dummy load"
    if name.startswith("delaybuf_") or "_delay_" in name or "u_cell_delay" in name:
        return "delay cell"
    if name.startswith("clkbuf_leaf_"):
        return "leaf buffer"
    if name.startswith("clkbuf_"):
        return "upper buffer"
    return "other"


TREE_KINDS = ("leaf buffer", "upper buffer", "clock gate", "delay cell", "dummy load", "other")


def tree_tables(lane):
    kinds = collections.defaultdict(lambda: [0, collections.Counter(), 0.0, 0.0])
    by_branch = collections.defaultdict(collections.Counter)
    for name in lane.clock_cells:
        kind = tree_kind(lane, name)
        _, internal, switching, leakage = lane.power[name]
        row = kinds[kind]
        row[0] += 1
        row[1][lane.master(name).replace("sg13g2_", "")] += 1
        row[2] += internal + leakage
        row[3] += switching
        branch = lane.cell_branch[name]
        by_branch[branch][kind] += 1
        by_branch[branch]["power"] += internal + switching + leakage
    body = [[kind, kinds[kind][0], ", ".join(f"{count} {master}" for master, count in kinds[kind][1].most_common()),
             mw(kinds[kind][2]), mw(kinds[kind][3]), mw(kinds[kind][2] + kinds[kind][3])]
            for kind in TREE_KINDS if kind in kinds]
    body.append(["total", sum(row[0] for row in kinds.values()), "", mw(sum(row[2] for row in kinds.values())),
                 mw(sum(row[3] for row in kinds.values())), mw(sum(row[2] + row[3] for row in kinds.values()))])
    table("Clock tree by kind (mW)", ["kind", "cells", "masters", "internal", "switching", "total"], body,
          "Internal includes the leakage, which is below 1 uW per kind. Switching is that of the nets the cells drive.")

    body = []
    for branch in BRANCH_ORDER:
        row = by_branch[branch]
        sinks = [name for name, label in lane.sink_branch.items() if label == branch]
        macros = sum(1 for name in sinks if lane.is_macro(name))
        body.append([branch, len(sinks) - macros, macros, *(row[kind] for kind in TREE_KINDS[:5]), mw(row["power"]),
                     f"{row['power'] / len(sinks) * 1e6:.2f}" if sinks else ""])
    body.append(["total", sum(row[1] for row in body), sum(row[2] for row in body),
                 *(sum(row[column] for row in body) for column in range(3, 8)),
                 mw(sum(by_branch[b]["power"] for b in by_branch)), ""])
    table("Clock tree by branch", ["branch", "registers", "macros", *(kind + "s" for kind in TREE_KINDS[:5]), "mW", "uW per sink"], body,
          "The trunk holds the cells that feed more than one branch.")


# Enable groups

def read_kept(path):
    kept = set()
    with opened(path) as stream:
        for number, line in enumerate(stream, 1):
            match = re.match(r"str_lane/(\S+)$", line.strip())
            if not match:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            kept.add(match.group(1))
    if not kept:
        raise Failure(f"{path}: empty")
    return kept


def read_trial(path):
    """The gates that the trial synthesis added, with their clock, enable and registers."""
    instances, _, _ = read_netlist(path)
    driver, loads = {}, collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in ("GCLK", "Q", "X", "Y"):
                    driver[net] = name
                else:
                    loads[net].append(name)
    gates = []
    for name, (master, pins) in sorted(instances.items()):
        if master != GATE_CELL or name in BRANCHES:
            continue
        clock = pins["CLK"][0]
        branch = FREE if clock == CLOCK_PORT else BRANCHES.get(driver.get(clock))
        registers = loads[pins["GCLK"][0]]
        if branch is None or not registers or any("$_" not in register for register in registers):
            raise Failure(f"{path}: gate {name} is not on a known branch or drives other than registers")
        gates.append((name, branch, pins["GATE"][0], registers))
    if not gates:
        raise Failure(f"{path}: no clock gates added")
    return gates


def enable_registers(path):
    instances, _, _ = read_netlist(path)
    registers = {name for name in instances if "$_" in name and instances[name][0].startswith("sg13g2_")}
    enabled = sorted(name for name in registers if any(kind in name for kind in ENABLE_TYPES))
    if not enabled:
        raise Failure(f"{path}: no registers with an enable")
    return registers, enabled


class Groups:
    def __init__(self, lane, synthesis, trial, kept):
        registers, enabled = enable_registers(synthesis)
        missing = [name for name in registers if name not in lane.instances]
        if missing:
            raise Failure(f"{len(missing)} registers of the synthesized netlist are not in the final one, first {missing[0]}")
        self.lane = lane
        self.traced = {name: lane.hold_enable(name) for name in enabled}
        self.groups = []
        in_trial = set()
        for gate, branch, enable, members in read_trial(trial):
            in_trial.update(members)
            self.add(branch, members, "trial gate " + gate, enable)
        rest = collections.defaultdict(list)
        for name in enabled:
            if name not in in_trial:
                net, polarity, match = self.traced[name]
                status = "kept" if name in kept else "reset over enable" if "$_SDFFE_" in name else "not in trial"
                rest[(lane.sink_branch[name], status, net or match, polarity)].append(name)
        for (branch, status, _, _), members in sorted(rest.items(), key=lambda item: (item[0][0], -len(item[1]), item[1][0])):
            self.add(branch, members, status, None)

    def add(self, branch, members, status, enable):
        """A group with its enable's duty, from the trial's enable net where the final netlist has it, else traced.

        A traced duty needs more than half of the group's registers to agree on
        the net. A covering net is asserted at least whenever the enable is, so
        its duty is an upper bound.
        """
        lane = self.lane
        duty, source, label = None, "not found", enable
        if enable and not re.fullmatch(r"_\d+_", enable) and (enable in lane.driver or enable in lane.ports):
            duty, source = lane.net_activity(enable)[1], "net"
        else:
            found = collections.Counter(self.traced[m][:2] for m in members if self.traced[m][0])
            if found and found.most_common(1)[0][1] * 2 > len(members):
                (net, polarity), count = found.most_common(1)[0]
                match = "exact" if all(self.traced[m] == (net, polarity, "exact") for m in members
                                       if self.traced[m][:2] == (net, polarity)) else "covering"
                duty = lane.net_activity(net)[1]
                duty = duty if polarity else 1 - duty
                source = f"traced {count} of {len(members)}, {match}"
                label = net if polarity else "!" + net
            else:
                reasons = collections.Counter(self.traced[m][2] for m in members if not self.traced[m][0])
                label = reasons.most_common(1)[0][0] if reasons else "no majority"
        units = collections.Counter(unit_of(member) for member in members)
        self.groups.append({"branch": branch, "members": members, "status": status, "enable": label,
                            "duty": duty, "source": source, "units": units})

    def tables(self):
        body = []
        for branch in BRANCH_ORDER[:-1]:
            groups = [group for group in self.groups if group["branch"] == branch]
            def count(test):
                return sum(len(group["members"]) for group in groups if test(group))
            body.append([branch, count(lambda g: True), sum(1 for g in groups if g["status"].startswith("trial")),
                         count(lambda g: g["status"].startswith("trial")), count(lambda g: g["status"] == "kept"),
                         count(lambda g: g["status"] == "reset over enable"), count(lambda g: g["status"] == "not in trial"),
                         count(lambda g: g["duty"] is not None)])
        body.append(["total", *(sum(row[column] for row in body) for column in range(1, 8))])
        table("Registers with an enable", ["branch", "registers", "trial gates", "gated", "kept", "reset over enable",
                                           "other", "duty found"], body)

        body = []
        for number, group in enumerate(self.groups, 1):
            units = ", ".join(f"{unit} {count}" if len(group["units"]) > 1 else unit
                              for unit, count in group["units"].most_common())
            duty = "" if group["duty"] is None else f"{group['duty']:.4f}"
            body.append([number, group["branch"], group["status"].replace("trial gate ", ""), group["enable"],
                         units, len(group["members"]), duty, group["source"]])
        table("Enable groups", ["group", "branch", "gate or status", "enable", "units", "registers", "duty", "duty from"], body,
              "Duty is the share of time the enable is asserted over the whole workload.")
        # Registers without a duty, one line per bus
        buses = collections.defaultdict(list)
        for group in self.groups:
            if group["duty"] is None:
                for member in group["members"]:
                    match = re.fullmatch(r"(.*)\[(\d+)\](\$.*)", member)
                    stem, bit = (match.group(1) + "[]" + match.group(3), int(match.group(2))) if match else (member, None)
                    net, _, reason = self.traced[member]
                    buses[(group["branch"], stem, reason if net is None else "outvoted in its group")].append(bit)
        rows = []
        for (branch, stem, reason), bits in buses.items():
            bits = sorted(bit for bit in bits if bit is not None)
            if bits == list(range(bits[0], bits[-1] + 1)) if bits else False:
                index = f"{bits[-1]}:{bits[0]}" if len(bits) > 1 else str(bits[0])
            else:
                index = ",".join(map(str, bits))
            name = stem.replace("[]", f"[{index}]") if bits else stem
            rows.append([branch, name, len(bits) or 1, reason])
        if rows:
            table("Registers whose enable duty was not found", ["branch", "registers", "count", "reason"], rows)


# Gating estimate

UNITS = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}


class Model:
    """Clock power per register, leaf net and gate, in the terms of sign-off's figures."""

    def __init__(self, lane):
        self.lane = lane
        library = lane.library
        self.half_v2 = 0.5 * library.voltage ** 2

        # Clock pin of a register
        # Internal power is fitted over every register as a per clock toggle
        # plus b per Q toggle. A register's clock pin then costs its own
        # internal power less b per Q toggle, which keeps its state's share.
        rows = []
        for name in lane.instances:
            if lane.is_register(name):
                clock = lane.activity[f"{name}.CLK"][0]
                output = lane.activity[f"{name}.Q"][0]
                rows.append((name, clock, output, lane.power[name][1]))
        xx = sum(c * c for _, c, _, _ in rows)
        xy = sum(c * q for _, c, q, _ in rows)
        yy = sum(q * q for _, _, q, _ in rows)
        xp = sum(c * p for _, c, _, p in rows)
        yp = sum(q * p for _, _, q, p in rows)
        determinant = xx * yy - xy * xy
        if not rows or determinant <= 0:
            raise Failure("cannot fit the registers' internal power")
        self.per_clock = (xp * yy - yp * xy) / determinant
        self.per_output = (yp * xx - xp * xy) / determinant
        residuals = [power - self.per_clock * clock - self.per_output * output for _, clock, output, power in rows]
        self.fit_rms = math.sqrt(sum(value * value for value in residuals) / len(rows))
        self.clock_pin = {name: max(0.0, power - self.per_output * output) for name, _, output, power in rows}
        self.clock_rate = {name: clock for name, clock, _, _ in rows}

        # Leaf nets
        # A leaf buffer's switching power gives its net's capacitance, and the
        # wire is what the pins leave of it. Nets with a macro pin are skipped.
        totals = collections.defaultdict(lambda: [0.0, 0])
        for net, (driver, _) in lane.driver.items():
            loads = lane.loads[net]
            if driver not in lane.clock_cells or not any(name in lane.sinks for name, _ in loads):
                continue
            if any(lane.is_macro(name) for name, _ in loads):
                continue
            capacitance = lane.power[driver][2] / (self.half_v2 * lane.net_activity(net)[0])
            pins = sum(library.capacitance(lane.master(name), pin) for name, pin in loads)
            totals[lane.net_branch[net]][0] += capacitance - pins
            totals[lane.net_branch[net]][1] += len(loads)
        self.wire = {branch: wire / loads for branch, (wire, loads) in totals.items()}
        self.register_pin = {name: library.capacitance(lane.master(name), "CLK") for name, *_ in rows}
        self.register_pin_typical = statistics.median(self.register_pin.values())

        # Gate
        self.gate_pin = library.capacitance(GATE_CELL, "CLK")
        self.gate_clock = library.energy(GATE_CELL, "CLK")
        unit = library.group.attributes.get("leakage_power_unit", "1nW")
        match = re.fullmatch(r"(\d+)(\wW)", unit)
        if not match or match.group(2) not in UNITS:
            raise Failure(f"unknown leakage unit {unit}")
        leakage = float(library.cell(GATE_CELL).attributes["cell_leakage_power"])
        self.gate_leakage = leakage * int(match.group(1)) * UNITS[match.group(2)]

    def gate_output(self, load):
        return self.lane.library.energy(GATE_CELL, "GCLK", "CLK", load=load)

    def open_share(self, branch, duty):
        """Share of the branch's clock edges that pass a new gate.

        We take the enable to be asserted only while the branch clock runs,
        which gives the smaller saving of the two extremes.
        """
        share = self.lane.branch_rate(branch) / self.lane.clock_rate
        return min(1.0, duty / share)

    def register_saving(self, name, branch, passing):
        leaf = (self.register_pin[name] + self.wire[branch]) * self.half_v2 * self.clock_rate[name]
        return (self.clock_pin[name] + leaf) * (1 - passing)

    def gate_cost(self, branch, size, passing):
        rate = self.lane.branch_rate(branch)
        load = min(size, 8) * (self.register_pin_typical + self.wire[branch])
        return (self.gate_clock * rate + (self.gate_pin + self.wire[branch]) * self.half_v2 * rate
                + self.gate_output(load) * rate * passing + self.gate_leakage)

    def feedback_mux(self, name):
        """Power of a multiplexer that only returns Q to D, which gating removes."""
        lane = self.lane
        pins = lane.instances[name][1]
        driver = lane.driver.get(pins["D"][0])
        if not driver or lane.library.pin_function(lane.master(driver[0])) != "(!S*A0)+(S*A1)":
            return 0.0
        inputs = lane.instances[driver[0]][1]
        output = pins["Q"][0]
        if any(lane.canonical(inputs[pin][0])[0] == output for pin in ("A0", "A1")):
            return sum(lane.power[driver[0]][1:])
        return 0.0

    def group(self, group):
        """Saving, cost and passing share of one group under one new gate."""
        passing = self.open_share(group["branch"], group["duty"])
        saving = sum(self.register_saving(name, group["branch"], passing) + self.feedback_mux(name)
                     for name in group["members"])
        return saving, self.gate_cost(group["branch"], len(group["members"]), passing), passing


def gateable(groups):
    return [group for group in groups.groups if group["duty"] is not None
            and (group["status"].startswith("trial") or group["status"] == "not in trial")]


def model_tables(lane, model, size):
    uw = lambda watts: f"{watts * 1e6:.2f}"
    free_registers = [name for name, branch in lane.sink_branch.items() if branch == FREE and lane.is_register(name)]
    clock_pin = statistics.mean(model.clock_pin[name] for name in free_registers)
    leaf = statistics.mean((model.register_pin[name] + model.wire[FREE]) * model.half_v2 * model.clock_rate[name]
                           for name in free_registers)
    rate = lane.clock_rate
    eight = model.gate_output(8 * (model.register_pin_typical + model.wire[FREE]))
    rows = [
        ["register clock pin, internal", f"{model.per_clock * 1e12:.4f} pJ per toggle (fit)", uw(clock_pin)],
        ["register Q, internal", f"{model.per_output * 1e12:.4f} pJ per toggle (fit)", ""],
        ["register clock pin and leaf wire", f"{model.register_pin_typical * 1e15:.2f} + {model.wire[FREE] * 1e15:.2f} fF", uw(leaf)],
        ["gate CLK pin, internal", f"{model.gate_clock * 1e12:.4f} pJ per toggle", uw(model.gate_clock * rate)],
        ["gate CLK pin and leaf wire", f"{model.gate_pin * 1e15:.2f} + {model.wire[FREE] * 1e15:.2f} fF",
         uw((model.gate_pin + model.wire[FREE]) * model.half_v2 * rate)],
        ["gate GCLK, internal, per unit of passing share", f"{eight * 1e12:.4f} pJ per toggle at 8 loads", uw(eight * rate)],
        ["gate leakage", "", uw(model.gate_leakage)],
    ]
    table("Clock power per register and per gate, free branch at 115.2 MHz", ["item", "basis", "uW"], rows,
          f"The fit over {len(model.clock_pin)} registers leaves {uw(model.fit_rms)} uW rms, and their clock pins take "
          f"{mw(sum(model.clock_pin.values()))} mW in all. Leaf wire per load by branch: "
          + ", ".join(f"{branch} {wire * 1e15:.2f} fF" for branch, wire in sorted(model.wire.items())))

    # Gate model against the RTL's gates
    rows = []
    for gate, branch in BRANCHES.items():
        pins = lane.instances[gate][1]
        into, out = lane.net_activity(pins["CLK"][0])[0], lane.net_activity(pins["GCLK"][0])[0]
        load = lane.power[gate][2] / (model.half_v2 * out)
        internal = model.gate_clock * into + model.gate_output(load) * out
        rows.append([gate, f"{load * 1e15:.1f}", uw(lane.power[gate][1]), uw(internal)])
    table("Internal power of the RTL's gates, sign-off against the model", ["gate", "GCLK load (fF)", "sign-off uW", "model uW"], rows)

    # Break-even
    rows = []
    tree = tree_share(lane)[FREE]
    for duty in (0.001, 0.01, 0.05, 0.1, 0.2, 0.3, 0.5, 0.7, 0.9):
        saving = (clock_pin + leaf) * (1 - duty)
        cost = model.gate_cost(FREE, size, duty)
        rows.append([f"{duty:.3f}", uw(saving), uw(cost), f"{cost / saving:.2f}",
                     uw(saving + tree * (1 - duty)), uw(cost + tree), f"{(cost + tree) / (saving + tree * (1 - duty)):.2f}"])
    table(f"Break-even group size on the free branch, gate cost at {size} registers (uW)",
          ["enable duty", "saving per register", "gate cost", "break-even", "with tree", "gate with tree",
           "break-even with tree"], rows,
          f"With tree adds the leaf buffers' internal power per full-rate sink of the free branch ({uw(tree)} uW), which a register "
          "behind a gate saves in the cycles the gate is shut and the gate itself costs as a new sink.")


def tree_share(lane):
    """Internal power of the leaf buffers per sink of each branch.

    A rebuilt tree needs leaf buffers for the sinks at full rate, and those
    behind a new gate run at its passing share. The upper levels span the
    lane whatever the sink count, so we leave them out.
    """
    share = {}
    for branch in BRANCH_ORDER[:-1]:
        sinks = sum(1 for label in lane.sink_branch.values() if label == branch)
        leaf = sum(lane.power[name][1] + lane.power[name][3] for name in lane.clock_cells
                   if lane.cell_branch[name] == branch and tree_kind(lane, name) == "leaf buffer")
        share[branch] = leaf / sinks
    return share


def choose_size(lane, model, groups):
    candidates = gateable(groups)
    shares = tree_share(lane)
    rows = []
    for size in (1, 2, 3, 4, 6, 8, 12, 16, 24, 32):
        chosen = [group for group in candidates if len(group["members"]) >= size]
        first = tree = 0.0
        for group in chosen:
            saving, cost, passing = model.group(group)
            first += saving - cost
            tree += shares[group["branch"]] * (len(group["members"]) * (1 - passing) - 1)
        rows.append([size, len(chosen), sum(len(group["members"]) for group in chosen), mw(first), mw(first + tree)])
    table("Gains by the smallest group that takes a gate", ["N", "gates", "registers", "gates alone (mW)", "with tree (mW)"], rows,
          "Groups of 8 and more are the trial's; smaller ones are those traced in the final netlist.")


def break_even_duty(lane, model, size):
    """Highest enable duty at which a group of size registers on the free branch still pays for its gate."""
    registers = [name for name, branch in lane.sink_branch.items() if branch == FREE and lane.is_register(name)]
    per_register = statistics.mean(model.register_saving(name, FREE, 0.0) for name in registers)
    fixed = model.gate_cost(FREE, size, 0.0)
    per_duty = model.gate_cost(FREE, size, 1.0) - fixed
    return (size * per_register - fixed) / (size * per_register + per_duty)


def measures(lane, model, groups, size):
    chosen = [group for group in gateable(groups) if len(group["members"]) >= size]
    first = collections.Counter()
    rate_weighted = collections.Counter()
    gated = collections.Counter()
    gates = collections.Counter()
    for group in chosen:
        saving, cost, passing = model.group(group)
        branch = group["branch"]
        first[branch] += saving - cost
        gates[branch] += 1
        gated[branch] += len(group["members"])
        rate_weighted[branch] += len(group["members"]) * passing

    # Leaf level of the rebuilt tree
    shares = tree_share(lane)
    rows, second, remaining = [], collections.Counter(), {}
    for branch in BRANCH_ORDER[:-1]:
        sinks = sum(1 for label in lane.sink_branch.values() if label == branch)
        after = sinks - gated[branch] + gates[branch] + rate_weighted[branch]
        remaining[branch] = after / sinks
        leaf = shares[branch] * sinks
        second[branch] = leaf * (1 - remaining[branch])
        rows.append([branch, sinks, gates[branch], gated[branch], f"{after:.1f}", mw(first[branch]), mw(leaf), mw(second[branch])])
    rows.append(["total", sum(r[1] for r in rows), sum(r[2] for r in rows), sum(r[3] for r in rows), "",
                 mw(sum(first.values())), mw(sum(shares[b] * sum(1 for l in lane.sink_branch.values() if l == b) for b in shares)),
                 mw(sum(second.values()))])
    table(f"Measures 1 and 2 by branch, groups of {size} and more (estimate, mW)",
          ["branch", "sinks", "new gates", "gated registers", "full-rate sinks after", "measure 1", "leaf buffers now", "measure 2"], rows,
          "Full-rate sinks after counts each new gate once and each gated register by its passing share.")

    # Clock buffers sized for the slew
    library = lane.library
    new_master, third, counts = {}, collections.Counter(), collections.defaultdict(collections.Counter)

    def visit(net):
        for name in lane.children[net]:
            for output in library.outputs(lane.master(name)):
                for child in lane.instances[name][1].get(output, []):
                    visit(child)
            if tree_kind(lane, name) in ("leaf buffer", "upper buffer") and lane.master(name) in BUFFER_SIZES:
                resize(name)

    def resize(name):
        master, pins = lane.instances[name]
        net = pins["X"][0]
        rate = lane.net_activity(net)[0]
        _, internal, switching, _ = lane.power[name]
        load = switching / (model.half_v2 * rate)
        smaller = sum(library.capacitance(lane.master(child), "A") - library.capacitance(new_master[child], "A")
                      for child, _ in lane.loads[net] if child in new_master)
        new_load = load - smaller
        size = next((size for size in BUFFER_SIZES if library.transition(size, SINK_SLEW_NS, new_load) <= RESIZED_SLEW_NS), master)
        new_master[name] = size
        new_internal = internal * library.energy(size, "X", "A", load=new_load) / library.energy(master, "X", "A", load=load)
        scale = remaining[lane.cell_branch[name]] if tree_kind(lane, name) == "leaf buffer" else 1.0
        third[lane.cell_branch[name]] += ((internal - new_internal) + smaller * model.half_v2 * rate) * scale
        counts[lane.cell_branch[name]][size.replace("sg13g2_", "")] += 1

    remaining[TRUNK] = 1.0
    visit(CLOCK_PORT)
    rows = [[branch, ", ".join(f"{count} {size}" for size, count in sorted(counts[branch].items())), mw(third[branch])]
            for branch in BRANCH_ORDER]
    rows.append(["total", "", mw(sum(third.values()))])
    table(f"Measure 3, leaf and upper buffers sized for {RESIZED_SLEW_NS:.2f} ns at the typical corner (estimate, mW)",
          ["branch", "buffers after", "measure 3"], rows,
          "Savings of leaf buffers are scaled by the full-rate share that measure 2 leaves; delay cells and dummy loads keep their size.")

    # Against the goal
    total = sum(sum(lane.power[name][1:]) for name in lane.instances)
    steps = [("measure 1, clock gates from synthesis", sum(first.values())),
             ("measure 2, tree rebuilt at the leaf level", sum(second.values())),
             ("measure 3, clock buffers sized for the slew", sum(third.values()))]
    rows, lane_power = [["released lane (lane_14)", "", mw(total)]], total
    for label, saving in steps:
        lane_power -= saving
        rows.append([label, mw(saving), mw(lane_power)])
    rows.append(["goal", mw(total - GOAL_MW * 1e-3), f"{GOAL_MW:.3f}"])
    table("Estimate against the goal (mW)", ["step", "saving", "lane after"], rows,
          f"Every figure below the first row is an estimate. A group of {size} breaks even up to an enable duty of "
          f"{break_even_duty(lane, model, size):.2f} on the free branch.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", default=SIGNOFF / "power/instances.tsv")
    parser.add_argument("--activity", default=SIGNOFF / "activity/activity.tcl")
    parser.add_argument("--netlist", default=SIGNOFF / "layout/final.v")
    parser.add_argument("--report", default=SIGNOFF / "report.json")
    parser.add_argument("--synthesis", default=BASE / "1_2_yosys.v")
    parser.add_argument("--trial", default=TRIAL / "results" / TRIAL_BASE / "1_2_yosys.v")
    parser.add_argument("--kept", default=TRIAL / "reports" / TRIAL_BASE / "clock_gate_kept.txt")
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("--size", type=int, default=GROUP_SIZE, help="smallest group that takes a gate")
    args = parser.parse_args()

    library = Library(args.liberty)
    lane = Lane(args.netlist, library, read_instances(args.instances), read_activity(args.activity))
    check_totals(lane, args.report)
    unit_table(lane)
    branch_table(lane)
    tree_tables(lane)
    groups = Groups(lane, args.synthesis, args.trial, read_kept(args.kept))
    groups.tables()
    model = Model(lane)
    model_tables(lane, model, args.size)
    choose_size(lane, model, groups)
    measures(lane, model, groups, args.size)


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        sys.exit(f"lane_power: {error}")
