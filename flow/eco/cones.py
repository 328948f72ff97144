#!/usr/bin/env python3
"""Bring the patched RTL's new and changed registers into the released top's netlist.

Both netlists are simulated on the same random register values and inputs. A net of the
patched netlist whose values equal a released net's is taken from the released netlist, so
only logic that the release lacks is copied. A changed register must differ from its
released function by an OR term, which is added after the released last gate, unless
--rebuild names it: its next state is then built whole from the patched netlist, and the
released gates that are left without a load are removed.
"""

import argparse
import fnmatch
import itertools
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
    parser.add_argument("--unit", help="the patched unit synthesized alone")
    parser.add_argument("--unit-prefix", help="the unit's instance path with a trailing dot")
    parser.add_argument("--unit-port", action="append", default=[],
                        help="PORT=NET, a released net or a new register's Q, feeding a unit input")
    parser.add_argument("--liberty", required=True, nargs="+", help="cell Liberty first, then the blocks'")
    parser.add_argument("--alias", action="append", default=[], help="PATCHED=RELEASED register renamed by synthesis")
    parser.add_argument("--term", help="released register whose D toggles with the OR term's enable")
    parser.add_argument("--rebuild", action="append", default=[],
                        help="PATTERN of changed registers whose next state is built whole from the patched netlist")
    parser.add_argument("--match-renamed", action="store_true",
                        help="pair released and patched registers left unmatched by name where their next states agree")
    parser.add_argument("--prefix", default="eco", help="first word of the new cells' and nets' names")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if not arguments.rebuild and not (arguments.unit and arguments.unit_prefix and arguments.term):
        parser.error("--unit, --unit-prefix and --term are needed unless --rebuild is given")
    if bool(arguments.unit) != bool(arguments.unit_prefix):
        parser.error("--unit and --unit-prefix go together")

    cells, sequential = read_liberty(arguments.liberty[0])
    block_inputs(arguments.liberty[1:])
    released = Netlist(arguments.released, cells, sequential)
    patched = Netlist(arguments.patched, cells, sequential)
    unit = Netlist(arguments.unit, cells, sequential) if arguments.unit else None
    prefix = arguments.unit_prefix
    alias = dict(a.split("=", 1) for a in arguments.alias)

    def rebuilt(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.rebuild)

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

    # A rebuilt register whose cell suffix changed with its next state ($_DFFE_ for $_DFF_) keeps
    # the released register
    for name in [n for n in gone if rebuilt(n)]:
        base = re.sub(r"\$_.*$", "", name)
        same = [n for n in added if re.sub(r"\$_.*$", "", n) == base]
        if len(same) == 1:
            alias[same[0]] = name
            added.remove(same[0])
            gone.remove(name)
            print(f"renamed: {same[0]} is the released {name}")
    if arguments.match_renamed and gone:
        for name, released_name in match_renamed(released, patched, cells, sequential, alias, gone, added, arguments.seed):
            alias[name] = released_name
            added.remove(name)
            gone.remove(released_name)
            print(f"renamed: {name} is the released {released_name}")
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
    if arguments.term:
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

    inside = Simulation(unit, unit_source) if unit else None

    commands = []
    counter = [0]

    def fresh(prefix_name):
        counter[0] += 1
        return f"{arguments.prefix}_{prefix_name}_{counter[0]}"

    if arguments.term:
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

    # Nets of the rebuilt cones. A patched net takes a released net of equal value, the
    # nearest to the rebuilt registers in their released cones first, or else is copied gate
    # by gate. Nets that are almost constant over the patterns are never taken by value,
    # since two different wide gates would look equal there.
    reused = []
    reusable = {}
    mapped_patched = {}
    if arguments.rebuild:
        depth = {}
        front = sorted(d_pin(released, alias.get(n, n)) for n in changed if rebuilt(n))
        level = 0
        while front:
            following = []
            for net in front:
                if net in depth:
                    continue
                depth[net] = level
                driver = released.driver.get(net)
                if driver is None or driver[0] == "=":
                    continue
                cell, pins = released.instances[driver[0]]
                if cell in sequential or cell not in cells:
                    continue
                following.extend(pins[i] for i in cells[cell][0] if pins.get(i))
            front = sorted(set(following))
            level += 1
        floor = PATTERNS // 256
        nets = [net for net, driver in released.driver.items() if driver[0] != "=" and not net.startswith("1'")]
        ranked = sorted(nets + [net for net in released.inputs if net not in released.driver],
                        key=lambda net: (depth.get(net, level), len(released.loads.get(net, [])), net))
        for net in ranked:
            value = old.value(net)
            if floor <= bin(value).count("1") <= PATTERNS - floor:
                reusable.setdefault(value, net)

    def bring_patched(net):
        if net in mapped_patched:
            return mapped_patched[net]
        value = new.value(net)
        if value in reusable:
            mapped_patched[net] = ("released", reusable[value])
            reused.append((net, reusable[value]))
            return mapped_patched[net]
        driver = patched.driver.get(net)
        if driver is None:
            sys.exit(f"patched input {net} has no released net of equal value")
        name, pin = driver
        if name == "=":
            mapped_patched[net] = bring_patched(pin)
            return mapped_patched[net]
        cell, pins = patched.instances[name]
        if cell in sequential:
            if name not in added or not rebuilt(name):
                sys.exit(f"patched register {name} has no released register of equal value")
            mapped_patched[net] = ("register", name)
            return mapped_patched[net]
        if cell not in cells or cells[cell][1].get(pin) is None:
            sys.exit(f"patched block output {name}/{pin} has no released net of equal value")
        if cell.startswith("sg13g2_buf_"):
            mapped_patched[net] = bring_patched(pins["A"])
            return mapped_patched[net]
        instance = fresh("cell")
        output = fresh("net")
        mapped_patched[net] = output
        connections = {i: bring_patched(pins[i]) for i in cells[cell][0]}
        connections[pin] = output
        commands.append(("cell", instance, cell, connections))
        return output

    registers = []
    unit_registers = {prefix + re.sub(r"\$_.*$", "", n): n for n in unit.registers()} if unit else {}
    for name in added:
        base = re.sub(r"\$_.*$", "", name)
        if rebuilt(name):
            d = bring_patched(patched.instances[name][1]["D"])
            reset_value = new.value(patched.instances[name][1]["RESET_B"])
        elif base in unit_registers:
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
    outputs = {bit: inside.value(bit) for bit in unit.outputs} if unit else {}
    changes = []
    rebuilds = []
    for name in changed:
        if rebuilt(name):
            rebuilds.append((alias.get(name, name), bring_patched(d_pin(patched, name))))
            continue
        before = old.value(d_pin(released, name))
        after = new.value(d_pin(patched, name))
        field = [bit for bit, value in outputs.items() if before | (enable & value) == after]
        if not field:
            sys.exit(f"{name}: no unit output gives the term")
        changes.append((name, released.instances[name][1]["D"].lstrip("\\"), bring_unit(field[0]), field[0]))

    removed = sweep(released, cells, sequential, rebuilds, commands, registers) if arguments.rebuild else []
    if arguments.rebuild:
        check_reused(arguments, cells, sequential, alias, reused)

    with open(arguments.tcl, "w") as out:
        out.write("# Written by flow/eco/cones.py from the released netlist and the patched one\n")
        for _, instance, cell, connections in commands:
            out.write(f"eco_cell {{{instance}}} {cell} {{{' '.join(f'{p} {{{tcl_net(n)}}}' for p, n in connections.items())}}}\n")
        for name, d, reset in registers:
            out.write(f"eco_register {{{name}}} {{{tcl_net(d)}}} {{{reset}}}\n")
        for name, d, field, _ in changes:
            out.write(f"eco_term {{{name}}} {{{d}}} {{{tcl_net(enable_net)}}} {{{tcl_net(field)}}}\n")
        for name, d in rebuilds:
            out.write(f"eco_rebuild {{{name}}} {{{tcl_net(d)}}}\n")
        for name in removed:
            out.write(f"eco_remove {{{name}}}\n")
    print(f"cells: {len(commands)} copied or inverters, {len(registers)} registers, {len(changes)} changed D pins")
    for name, _, _, bit in changes:
        print(f"changed: {name} takes the enable and {bit}")
    if arguments.rebuild:
        print(f"rebuilt: {len(rebuilds)} registers, {len(reused)} released nets reused, {len(removed)} released cells removed")
        for name, d in rebuilds:
            print(f"rebuilt: {name} from {tcl_net(d)}")


def match_renamed(released, patched, cells, sequential, alias, gone, added, seed):
    """Registers that synthesis merged and named otherwise. Every pairing of the unmatched
    registers is tried, since merged counter bits read each other."""
    candidates = [n for n in added if patched.instances[n][0] in sequential]
    if len(gone) > 6 or len(candidates) < len(gone):
        return []
    for chosen in itertools.permutations(candidates, len(gone)):
        trial = dict(alias)
        trial.update(zip(chosen, gone))
        rng = random.Random(seed + 2)
        drawn = {}

        def sources(key):
            if key[0] == "register":
                key = ("register", trial.get(key[1], key[1]))
            if key not in drawn:
                drawn[key] = rng.getrandbits(PATTERNS)
            return drawn[key]

        old = Simulation(released, sources)
        new = Simulation(patched, sources)
        if all(old.value(released.instances[g][1]["D"]) == new.value(patched.instances[a][1]["D"])
               for a, g in zip(chosen, gone)):
            return sorted(zip(chosen, gone))
    return []


def is_diode(cell):
    return "antenna" in cell


def sweep(released, cells, sequential, rebuilds, commands, registers):
    """Released gates left without a load once the rebuilt registers' D pins move, with
    the antenna diodes on their nets."""
    kept = set()
    for _, _, _, connections in commands:
        kept.update(n[1] for n in connections.values() if isinstance(n, tuple) and n[0] == "released")
    kept.update(d[1] for _, d in rebuilds if isinstance(d, tuple) and d[0] == "released")
    kept.update(d[1] for _, d, _ in registers if isinstance(d, tuple) and d[0] == "released")
    dropped = {(name, "D") for name, _ in rebuilds}
    removed = set()
    work = sorted({released.instances[name][1]["D"] for name, _ in rebuilds})
    while work:
        net = work.pop(0)
        if net in kept or net in released.outputs or net in released.inputs:
            continue
        loads = [(i, p) for i, p in released.loads.get(net, []) if i not in removed and (i, p) not in dropped]
        if any(not is_diode(released.instances[i][0]) for i, _ in loads):
            continue
        driver = released.driver.get(net)
        if driver is None or driver[0] == "=" or driver[0] in removed:
            continue
        cell, pins = released.instances[driver[0]]
        if cell in sequential or cell not in cells:
            continue
        others = [pins[o] for o in cells[cell][1] if o != driver[1] and pins.get(o)]
        if any(released.loads.get(n) for n in others):
            continue
        removed.add(driver[0])
        removed.update(i for i, _ in loads)
        work.extend(sorted({pins[i] for i in cells[cell][0] if pins.get(i)}))
    return sorted(removed)


def check_reused(arguments, cells, sequential, alias, reused):
    """The released nets taken by value again, on patterns of another seed."""
    rng = random.Random(arguments.seed + 1)
    drawn = {}

    def sources(key):
        if key[0] == "register":
            key = ("register", alias.get(key[1], key[1]))
        if key not in drawn:
            drawn[key] = rng.getrandbits(PATTERNS)
        return drawn[key]

    old = Simulation(Netlist(arguments.released, cells, sequential), sources)
    new = Simulation(Netlist(arguments.patched, cells, sequential), sources)
    for patched_net, released_net in reused:
        if old.value(released_net) != new.value(patched_net):
            sys.exit(f"released net {released_net} differs from patched net {patched_net} on a second seed")


def tcl_net(net):
    if isinstance(net, tuple):
        return f"{net[0]}:{net[1].lstrip(chr(92))}"
    return "new:" + net


if __name__ == "__main__":
    main()
