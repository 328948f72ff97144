#!/usr/bin/env python3
"""Bring the patched RTL's new and changed registers into the released top's netlist.

Both netlists are simulated on the same random register values and inputs. A net of the
patched netlist whose values equal a released net's is taken from the released netlist, so
only logic that the release lacks is copied. A changed register must differ from its
released function by an OR term, which is added after the released last gate.
"""

import argparse
import os
import random
import re
import sys

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\S+)[ \t]*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def read_liberty(path):
    """Cell name to (inputs, {output: python expression}), and the sequential cells."""
    text = open(path).read()
    cells = {}
    sequential = set()
    for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = block[: block.index(")")].strip().strip('"')
        inputs = []
        outputs = {}
        for pin, body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", block, re.S):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
            if not direction:
                continue
            if direction.group(1) == "input":
                inputs.append(pin)
            elif direction.group(1) == "output":
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", body)
                outputs[pin] = function.group(1) if function else None
        if re.search(r"\b(ff|latch|statetable)\s*\(", block) or any(v in ("IQ", "IQN") for v in outputs.values()):
            sequential.add(name)
        expressions = {}
        for pin, function in outputs.items():
            if function is None:
                expressions[pin] = None
                continue
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expressions[pin] = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", expression)
            if function.strip() in ("0", "1"):
                expressions[pin] = "MASK" if function.strip() == "1" else "0"
        if name.startswith("sg13g2_tie"):
            expressions = {pin: ("MASK" if pin == "L_HI" else "0") for pin in outputs}
        cells[name] = (inputs, expressions)
    return cells, sequential


class Netlist:
    def __init__(self, path, cells, sequential):
        text = open(path).read()
        self.cells = cells
        self.sequential = sequential
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.inputs = []
        self.outputs = []
        for direction, high, low, name in PORT.findall(text):
            bits = [name] if not high else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        for cell, name, body in INSTANCE.findall(text):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in PIN.findall(body):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = net
            name = name.lstrip("\\")
            self.instances[name] = (cell, pins)
            library = cells.get(cell)
            for pin, net in pins.items():
                if net == "":
                    continue
                if library and pin in library[1]:
                    self.driver[net] = (name, pin)
                elif not library and re.sub(r"\[\d+\]$", "", pin) not in INPUT_PINS_OF_BLOCKS.get(cell, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in ASSIGN.findall(text):
            self.driver[left] = ("=", right)

    def registers(self):
        return {n: c for n, (c, p) in self.instances.items() if c in self.sequential and "D" in p and "Q" in p}


# Inputs of the blocks without a Liberty function here (the lanes and SRAMs are black boxes)
INPUT_PINS_OF_BLOCKS = {}


def block_inputs(liberty_paths):
    for path in liberty_paths:
        text = open(path).read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block[: block.index(")")].strip().strip('"')
            pins = set()
            for kind, pin, body in re.findall(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)\}", block, re.S):
                if re.search(r"direction\s*:\s*\"?input", body):
                    pins.add(pin)
            INPUT_PINS_OF_BLOCKS[name] = pins


class Simulation:
    """Values of every net for shared random sources."""

    def __init__(self, netlist, sources):
        self.netlist = netlist
        self.sources = sources
        self.values = {}

    def source_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("port", net)
        name, pin = driver
        cell = self.netlist.instances[name][0] if name != "=" else None
        if cell in self.netlist.sequential:
            return ("register", name, pin)
        return ("block", name, pin)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = MASK
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None or driver[0] == "=" and False:
                self.values[current] = self.sources(("port", current))
                stack.pop()
                continue
            name, pin = driver
            if name == "=":
                if pin in self.values:
                    self.values[current] = self.values[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            cell, pins = self.netlist.instances[name]
            library = self.netlist.cells.get(cell)
            if cell in self.netlist.sequential or library is None or library[1].get(pin) is None:
                key = ("register", name, pin) if cell in self.netlist.sequential else ("block", name, pin)
                self.values[current] = self.sources(key)
                stack.pop()
                continue
            inputs, expressions = library
            missing = [pins[i] for i in inputs if pins.get(i) not in self.values and pins.get(i) is not None]
            if missing:
                stack.extend(missing)
                continue
            v = {i: self.values.get(pins.get(i), 0) for i in inputs}
            self.values[current] = eval(expressions[pin], {"MASK": MASK, "v": v}) & MASK
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="the released top's final netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--unit", required=True, help="the patched unit synthesized alone")
    parser.add_argument("--unit-prefix", required=True, help="the unit's instance path with a trailing dot")
    parser.add_argument("--unit-port", action="append", default=[],
                        help="PORT=NET, a released net or a new register's Q, feeding a unit input")
    parser.add_argument("--liberty", required=True, nargs="+", help="cell Liberty first, then the blocks'")
    parser.add_argument("--alias", action="append", default=[], help="PATCHED=RELEASED register renamed by synthesis")
    parser.add_argument("--term", required=True, help="released register whose D toggles with the OR term's enable")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cells, sequential = read_liberty(arguments.liberty[0])
    block_inputs(arguments.liberty[1:])
    released = Netlist(arguments.released, cells, sequential)
    patched = Netlist(arguments.patched, cells, sequential)
    unit = Netlist(arguments.unit, cells, sequential)
    prefix = arguments.unit_prefix
    alias = dict(a.split("=", 1) for a in arguments.alias)

    rng = random.Random(arguments.seed)
    drawn = {}

    def sources(key):
        if key[0] == "register":
            key = ("register", alias.get(key[1], key[1]))
        if key not in drawn:
            drawn[key] = rng.getrandbits(PATTERNS)
        return drawn[key]

    old = Simulation(released, sources)
    new = Simulation(patched, sources)

    # Registers
    released_registers = released.registers()
    patched_registers = patched.registers()
    for name in alias:
        if alias[name] not in released_registers or name not in patched_registers:
            sys.exit(f"alias {name}={alias[name]} names a missing register")
    added = sorted(n for n in patched_registers if n not in released_registers and n not in alias)
    gone = sorted(n for n in released_registers if n not in patched_registers and n not in alias.values())
    if gone:
        sys.exit(f"released registers missing from the patched netlist: {gone}")

    def d_pin(netlist, name):
        return netlist.instances[name][1]["D"]

    changed = []
    for name in sorted(patched_registers):
        if name in added:
            continue
        if old.value(d_pin(released, alias.get(name, name))) != new.value(d_pin(patched, name)):
            changed.append(name)
    print(f"registers: {len(added)} added, {len(changed)} changed, {len(alias)} renamed")

    # The OR term's enable, found on a released register that toggles with it
    term_q = released.instances[arguments.term][1]["Q"]
    enable = old.value(d_pin(released, arguments.term)) ^ old.value(term_q)
    candidates = [net for net in released.driver if not net.startswith("1'") and old.value(net) == MASK ^ enable]
    if not candidates:
        sys.exit(f"no released net carries the inverse of {arguments.term}'s enable")
    enable_source = min(candidates, key=lambda net: len(released.loads.get(net, [])))
    print(f"enable: the inverse of released net {enable_source}")

    # Unit inputs
    ports = {}
    for item in arguments.unit_port:
        port, net = item.split("=", 1)
        ports[port] = net
    register_by_base = {re.sub(r"\$_.*$", "", n): n for n in patched_registers}

    def unit_source(key):
        if key[0] == "port":
            net = ports.get(key[1])
            if net is None:
                sys.exit(f"unit input {key[1]} has no --unit-port")
            if net == "enable":
                return enable
            if net in register_by_base:
                return sources(("register", register_by_base[net]))
            return old.value(net)
        if key[0] == "register":
            return sources(("register", register_by_base.get(prefix + re.sub(r"\$_.*$", "", key[1]),
                                                             prefix + key[1])))
        return sources(key)

    inside = Simulation(unit, unit_source)

    commands = []
    counter = [0]

    def fresh(prefix_name):
        counter[0] += 1
        return f"eco_{prefix_name}_{counter[0]}"

    enable_net = fresh("net")
    commands.append(("cell", fresh("inv"), "sg13g2_inv_1", {"A": ("released", enable_source), "Y": enable_net}))

    # Cones of the unit's new registers and outputs, copied gate by gate
    mapped = {}

    def bring_unit(net):
        if net in mapped:
            return mapped[net]
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            sys.exit(f"constant {net} in a copied cone")
        driver = unit.driver.get(net)
        if driver is None:
            source = ports.get(net)
            if source is None:
                sys.exit(f"unit input {net} has no --unit-port")
            if source == "enable":
                mapped[net] = enable_net
            elif source in register_by_base:
                mapped[net] = ("register", register_by_base[source])
            else:
                mapped[net] = ("released", source)
            return mapped[net]
        name, pin = driver
        if name == "=":
            mapped[net] = bring_unit(pin)
            return mapped[net]
        cell, pins = unit.instances[name]
        full = register_by_base.get(prefix + re.sub(r"\$_.*$", "", name))
        if cell in sequential:
            if full is None or full not in added:
                sys.exit(f"the new cones read the released register {name}")
            mapped[net] = ("register", full)
            return mapped[net]
        inputs, _ = cells[cell]
        if cell.startswith("sg13g2_buf_"):
            mapped[net] = bring_unit(pins["A"])
            return mapped[net]
        instance = fresh("cell")
        output = fresh("net")
        mapped[net] = output
        connections = {i: bring_unit(pins[i]) for i in inputs}
        connections[pin] = output
        commands.append(("cell", instance, cell, connections))
        return output

    # Registers outside the unit take a released net of equal value as D
    by_value = {}
    for net in released.driver:
        if not net.startswith("1'"):
            by_value.setdefault(old.value(net), net)

    registers = []
    unit_registers = {prefix + re.sub(r"\$_.*$", "", n): n for n in unit.registers()}
    for name in added:
        base = re.sub(r"\$_.*$", "", name)
        if base in unit_registers:
            unit_name = unit_registers[base]
            cell, pins = unit.instances[unit_name]
            if inside.value(pins["D"]) != new.value(d_pin(patched, name)):
                sys.exit(f"{name}: the unit alone and the whole patched top disagree")
            d = bring_unit(pins["D"])
            reset_value = new.value(patched.instances[name][1]["RESET_B"])
        else:
            cell, pins = patched.instances[name]
            value = new.value(pins["D"])
            if value not in by_value:
                sys.exit(f"{name}: no released net gives its D")
            d = ("released", by_value[value])
            reset_value = new.value(pins["RESET_B"])
        if reset_value == MASK:
            reset = "tie"
        else:
            net = patched.instances[name][1]["RESET_B"]
            sharing = [n for n, (c, p) in patched.instances.items()
                       if c in sequential and n not in added and p.get("RESET_B") == net]
            sharing.sort(key=lambda n: -len(os.path.commonprefix([n, name])))
            if not sharing:
                sys.exit(f"{name}: no released register shares its reset")
            reset = alias.get(sharing[0], sharing[0])
        registers.append((name, d, reset))

    # Changed registers: the released D or the enable and a unit output bit
    outputs = {bit: inside.value(bit) for bit in unit.outputs}
    changes = []
    for name in changed:
        before = old.value(d_pin(released, name))
        after = new.value(d_pin(patched, name))
        field = [bit for bit, value in outputs.items() if before | (enable & value) == after]
        if not field:
            sys.exit(f"{name}: no unit output gives the term")
        changes.append((name, released.instances[name][1]["D"].lstrip("\\"), bring_unit(field[0]), field[0]))

    with open(arguments.tcl, "w") as out:
        out.write("# Written by flow/eco/cones.py from the released netlist and the patched one\n")
        for _, instance, cell, connections in commands:
            out.write(f"eco_cell {{{instance}}} {cell} {{{' '.join(f'{p} {{{tcl_net(n)}}}' for p, n in connections.items())}}}\n")
        for name, d, reset in registers:
            out.write(f"eco_register {{{name}}} {{{tcl_net(d)}}} {{{reset}}}\n")
        for name, d, field, _ in changes:
            out.write(f"eco_term {{{name}}} {{{d}}} {{{tcl_net(enable_net)}}} {{{tcl_net(field)}}}\n")
    print(f"cells: {len(commands)} copied or inverters, {len(registers)} registers, {len(changes)} changed D pins")
    for name, _, _, bit in changes:
        print(f"changed: {name} takes the enable and {bit}")


def tcl_net(net):
    if isinstance(net, tuple):
        return f"{net[0]}:{net[1].lstrip(chr(92))}"
    return "new:" + net


if __name__ == "__main__":
    main()
