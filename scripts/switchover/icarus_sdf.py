#!/usr/bin/env python3
"""Final netlists and their SDF in a form that Icarus can annotate in reasonable time."""
import argparse
import re
import sys
from collections import defaultdict

# Icarus splits an SDF instance path at every dot, escaped or not, so the flattened names of the
# final netlists (u_clock_switch.u_gate_w.u_cell) never match. The copies spell every character
# outside [A-Za-z0-9_] of an escaped name as _xHH_, which keeps the names distinct.


def plain(name):
    name = re.sub(r'[^A-Za-z0-9_]', lambda match: '_x%02x_' % ord(match.group()), name)
    return '_' + name if name[0].isdigit() else name


def plain_path(token):
    if '\\' not in token:
        return token
    parts = re.split(r'(?<!\\)/', token)
    return '/'.join(plain(re.sub(r'\\(.)', r'\1', part)) if '\\' in part else part for part in parts)


def pin_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r'^\s*module (\w+)\s*\(.*?\);(.*?)^\s*endmodule', text, re.S | re.M):
            pins = directions.setdefault(match.group(1), {})
            for declaration in re.finditer(r'^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s*)?([^;]+);', match.group(2), re.M):
                for name in declaration.group(2).split(','):
                    pins[name.strip()] = declaration.group(1)
    return directions


def bits(expression):
    expression = expression.strip()
    if expression.startswith('{'):
        return [bit.strip() for bit in expression.strip('{}').split(',')]
    return [expression]


def is_net(token):
    return token != '' and not re.match(r"\d*'[bdh]", token)


# Icarus finds every SDF instance and wire end by a linear search of its scope, which takes most
# of an hour for a lane of 36,000 cells. The copies therefore hold each module's cells in groups
# of a few hundred, as modules of their own whose ports are the nets that the cells use, and
# every group is annotated from its own SDF file in its own scope. Nets stay where they were.
class Module:

    def __init__(self, name, header, body, directions, group_size):
        self.name = name
        self.header = header
        self.kept = []
        self.vectors = set()
        self.cells = {}
        self.group = {}
        leaves = []
        for statement in body.split(';'):
            flat = ' '.join(statement.split())
            if not flat:
                continue
            declaration = re.match(r'(input|output|inout|wire) \[\d+:\d+\] (.*)', flat)
            if declaration:
                self.vectors |= {name.strip() for name in declaration.group(2).split(',')}
            cell = re.match(r'(\w+) (\w+) \((.*)\)$', flat)
            if cell and cell.group(1) in directions:
                connections = {}
                for pin, expression in re.findall(r'\.(\w+) ?\(([^()]*)\)', cell.group(3)):
                    connections[pin] = bits(expression)
                leaves.append((cell.group(1), cell.group(2), connections))
                self.cells[cell.group(2)] = (cell.group(1), connections)
            else:
                self.kept.append(statement.rstrip() + ';')
        self.groups = [leaves[start:start + group_size] for start in range(0, len(leaves), group_size)]
        for index, group in enumerate(self.groups):
            for _, instance, _ in group:
                self.group[instance] = index
        self.directions = directions

    def net(self, instance, pin):
        """The net at a cell pin, a bus pin as PIN[i]."""
        connections = self.cells[instance][1]
        match = re.match(r'(\w+)\[(\d+)\]$', pin)
        if match and match.group(1) in connections and len(connections[match.group(1)]) > 1:
            bus = connections[match.group(1)]
            return bus[len(bus) - 1 - int(match.group(2))]
        return connections[pin][0]

    def text(self):
        modules = []
        instances = []
        for index, group in enumerate(self.groups):
            driven = set()
            used = []
            for celltype, instance, connections in group:
                for pin, tokens in connections.items():
                    for token in tokens:
                        if not is_net(token):
                            continue
                        if token.split('[')[0] in self.vectors and '[' not in token:
                            sys.exit(f'{self.name}: {instance}/{pin} takes the whole vector {token}')
                        if token not in used:
                            used.append(token)
                        if self.directions[celltype].get(pin) == 'output':
                            driven.add(token)
            name = f'{self.name}_cells_{index}'
            lines = [f'module {name} (' + ', '.join(plain(token) for token in used) + ');']
            lines += [f'  {"output" if token in driven else "input"} {plain(token)};' for token in used]
            for celltype, instance, connections in group:
                pins = []
                for pin, tokens in connections.items():
                    renamed = [plain(token) if is_net(token) else token for token in tokens]
                    pins.append(f'.{pin}({{{", ".join(renamed)}}})' if len(tokens) > 1 else f'.{pin}({renamed[0]})')
                lines.append(f'  {celltype} {instance} (' + ', '.join(pins) + ');')
            lines.append('endmodule')
            modules.append('\n'.join(lines))
            instances.append(f' {name} cells_{index} (' + ', '.join(f'.{plain(token)}({token})' for token in used) + ');')
        body = '\n'.join(self.kept + instances)
        return f'module {self.name} {self.header};\n{body}\nendmodule\n\n' + '\n\n'.join(modules) + '\n'


def read_netlists(sources, directions, group_size, top_name):
    modules = {}
    for source in sources:
        with open(source) as file:
            text = re.sub(r'\\(\S+)', lambda match: plain(match.group(1)), file.read())
        for match in re.finditer(r'^module (\w+)\s*(\(.*?\));(.*?)^endmodule', text, re.S | re.M):
            module = Module(match.group(1), match.group(2), match.group(3), directions, group_size)
            if any(instance.startswith('cells_') for instance in module.cells):
                sys.exit(f'{module.name} already has an instance named cells_*')
            modules[module.name] = module
    if top_name not in modules:
        sys.exit(f'no module {top_name} in the netlists')
    top = modules[top_name]
    scopes = {'': top}
    for statement in top.kept:
        instance = re.match(r'\s*(\w+)\s+(\w+)\s*\(', statement)
        if instance and instance.group(1) in modules:
            scopes[instance.group(2)] = modules[instance.group(1)]
    return scopes, modules


def location(scopes, pin):
    """Scope, instance and pin of a cell pin. A top port has no instance."""
    parts = pin.split('/')
    if len(parts) == 1:
        return '', None, pin
    if len(parts) == 2:
        return '', parts[0], parts[1]
    if len(parts) == 3 and parts[0] in scopes:
        return parts[0], parts[1], parts[2]
    sys.exit(f'{pin} is not a pin of the top or of an instance below it')


def maximum(triplets):
    values = [re.findall(r'[-\d.]+', triplet) for triplet in triplets]
    if any(len(value) != 3 for value in values):
        return '()'
    return '(' + ':'.join(f'{max(float(value[index]) for value in values):.4f}' for index in range(3)) + ')'


# Icarus reads no bit index in an IOPATH, so the paths into one bus output (an SRAM's read data)
# become one path with the largest delay of its bits. It cannot parse the COND expressions of sta,
# so each arc keeps its unconditional delay, which sta writes as the largest over the conditions.
def cell_lines(block, counts):
    kept = []
    buses = defaultdict(list)
    skipping = False
    for line in block:
        if line.startswith('  (TIMINGCHECK'):
            skipping = True
        elif skipping:
            if line.startswith('  )'):
                skipping = False
            else:
                counts['checks'] += 1
        elif line.lstrip().startswith('(COND '):
            counts['conditions'] += 1
            kept.append(None)
        elif kept and kept[-1] is None:
            kept.pop()
        else:
            path = re.match(r'\s*\(IOPATH (\S+) (\w+)\[\d+\] (\(.*?\)) (\(.*?\))\)$', line)
            if path:
                key = (path.group(1), path.group(2))
                if key not in buses:
                    kept.append(key)
                buses[key].append((path.group(3), path.group(4)))
            else:
                kept.append(line)
    lines = []
    for line in kept:
        if isinstance(line, tuple):
            delays = buses[line]
            lines.append(f'    (IOPATH {line[0]} {line[1]} {maximum(rise for rise, _ in delays)} '
                         f'{maximum(fall for _, fall in delays)})\n')
            counts['buses'] += 1
        else:
            lines.append(line)
    return lines


# A wire whose ends lie in one group is annotated between its two pins. Any other wire is
# annotated from the load group's port for the net to the load pin, with the delay of the whole
# wire, since Icarus applies a wire delay only when both ends lie in the scope being annotated.
# Wires into top ports (the testbench) and into antenna diodes, which have no path inside, carry
# no delay that any cell sees and are left out.
def split(source, prefix, scopes):
    with open(source) as file:
        lines = file.readlines()
    start = next((index for index, line in enumerate(lines) if line.startswith(' (CELL')), None)
    if start is None or lines[-1].strip() != ')':
        sys.exit(f'{source} is not an SDF file of sta')
    header = ''.join(line for line in lines[:start] if not re.match(r'\s*\((VOLTAGE|PROCESS|TEMPERATURE) ', line))
    wires = defaultdict(list)
    cells = defaultdict(list)
    counts = defaultdict(int)

    def take_wire(line):
        match = re.match(r'\s*\(INTERCONNECT ((?:\\.|[^\s\\])+) ((?:\\.|[^\s\\])+)( .*)$', line)
        if not match:
            sys.exit(f'{source}: cannot read {line.strip()}')
        driver = location(scopes, plain_path(match.group(1)))
        load_scope, load_instance, load_pin = location(scopes, plain_path(match.group(2)))
        if load_instance is None:
            counts['ports'] += 1
            return
        module = scopes[load_scope]
        if module.cells[load_instance][0].startswith('sg13g2_antenna'):
            counts['diodes'] += 1
            return
        group = module.group[load_instance]
        if driver[0] == load_scope and driver[1] is not None and module.group.get(driver[1]) == group:
            wires[(load_scope, group)].append(f'    (INTERCONNECT {driver[1]}/{driver[2]} '
                                              f'{load_instance}/{load_pin}{match.group(3)}\n')
            counts['wires'] += 1
        else:
            port = plain(module.net(load_instance, load_pin))
            wires[(load_scope, group)].append(f'    (INTERCONNECT {port} {load_instance}/{load_pin}{match.group(3)}\n')
            counts['ported'] += 1

    def take_cell(block):
        instance = re.match(r'\s*\(INSTANCE ?(.*)\)', block[2])
        if not block[1].lstrip().startswith('(CELLTYPE') or not instance:
            sys.exit(f'{source}: cannot read the cell {"".join(block[:3]).strip()}')
        if not instance.group(1):
            for line in block:
                if 'INTERCONNECT' in line:
                    take_wire(line)
            return
        scope, name, _ = location(scopes, plain_path(instance.group(1)) + '/pin')
        group = scopes[scope].group.get(name)
        if group is None:
            sys.exit(f'{source}: {instance.group(1)} is not a cell of the netlists')
        cells[(scope, group)].append(''.join(block[:2] + [f'  (INSTANCE {name})\n'] + cell_lines(block[3:], counts)))
        counts['cells'] += 1

    block = []
    for line in lines[start:-1]:
        if line.startswith(' (CELL') and block:
            take_cell(block)
            block = []
        block.append(line)
    if block:
        take_cell(block)

    files = 0
    for scope, module in scopes.items():
        for group in range(len(module.groups)):
            design = f'{module.name}_cells_{group}'
            with open(f'{prefix}_{scope or "top"}_{group}.sdf', 'w') as out:
                out.write(re.sub(r'\(DESIGN "[^"]*"\)', f'(DESIGN "{design}")', header))
                # A group of tie cells alone has nothing to annotate, and Icarus takes an empty CELL
                out.write(f' (CELL\n  (CELLTYPE "{design}")\n  (INSTANCE)\n')
                if wires[(scope, group)]:
                    out.write('  (DELAY\n   (ABSOLUTE\n')
                    out.writelines(wires[(scope, group)])
                    out.write('   )\n  )\n')
                out.write(' )\n')
                out.writelines(cells[(scope, group)])
                out.write(')\n')
            files += 1
    print(f'{prefix}: {files} groups, {counts["cells"]} cells, {counts["wires"]} wire delays within a group and '
          f'{counts["ported"]} from a group port, {counts["buses"]} bus paths of one delay; left out '
          f'{counts["ports"]} wire delays into top ports, {counts["diodes"]} into antenna diodes, '
          f'{counts["conditions"]} conditional delays and {counts["checks"]} timing checks')


def write_netlist(path, modules, scopes, annotations):
    with open(path, 'w') as file:
        file.write('\n'.join(module.text() for module in modules.values()))
    calls = []
    for scope, module in scopes.items():
        where = f'dut.{scope}' if scope else 'dut'
        calls += [f'$sdf_annotate({{sdf_prefix, "_{scope or "top"}_{group}.sdf"}}, {where}.cells_{group});\n'
                  for group in range(len(module.groups))]
    with open(annotations, 'w') as file:
        file.write(f'// Written by scripts/switchover/icarus_sdf.py for {path}, {len(calls)} groups\n')
        file.writelines(calls)
    print(f'{path}: {sum(len(module.cells) for module in modules.values())} cells in {len(calls)} groups')


parser = argparse.ArgumentParser()
parser.add_argument('--netlist', action='append', required=True)
parser.add_argument('--models', nargs='+', required=True)
parser.add_argument('--output', help='the netlists with their cells in groups, one file')
parser.add_argument('--annotations', help='the $sdf_annotate calls for the testbench, written with --output')
parser.add_argument('--sdf', nargs=2, action='append', default=[], metavar=('SOURCE', 'PREFIX'))
parser.add_argument('--group-size', type=int, default=100)
parser.add_argument('--top', default='str_top')
arguments = parser.parse_args()
if arguments.output and not arguments.annotations:
    parser.error('--output needs --annotations')

design_scopes, design_modules = read_netlists(arguments.netlist, pin_directions(arguments.models),
                                              arguments.group_size, arguments.top)
if arguments.output:
    write_netlist(arguments.output, design_modules, design_scopes, arguments.annotations)
for sdf_source, sdf_prefix in arguments.sdf:
    split(sdf_source, sdf_prefix, design_scopes)
