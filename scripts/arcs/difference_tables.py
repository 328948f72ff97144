#!/usr/bin/python3
"""Tables of a new lane's pin capacitances and arcs against release 1.0's, in reStructuredText"""

import argparse
import re
import sys
import textwrap

CORNERS = ('slow', 'typ', 'fast')
CORNER_NAMES = {'slow': 'slow', 'typ': 'typical', 'fast': 'fast'}
TABLE_COLUMNS = ['corner', 'pin', 'related_pin', 'timing_type', 'table', 'points', 'point', 'released_ns', 'new_ns',
                 'change_ns', 'bound_ns', 'points_over']
# Delay and constraint tables give an arc's value. Transitions count only towards the bound.
VALUE_TABLES = ('cell_rise', 'cell_fall', 'rise_constraint', 'fall_constraint')
ARC_NAMES = {
    'setup_rising': 'setup',
    'hold_rising': 'hold',
    'rising_edge': 'clock to output',
    'max_clock_tree_path': 'insertion, maximum',
    'min_clock_tree_path': 'insertion, minimum',
}
NUMBER = r'[-+]?\d+\.\d+'


class ReportError(Exception):
    pass


def split_pin(name):
    match = re.fullmatch(r'(\w+)\[(\d+)\]', name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def read_views(path):
    """{(pin, attribute): {corner: (released, new, change)}}, the bounds, the figures beyond them and the summary"""
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not re.fullmatch(r'lane_views: LEF identical, \d+ of \d+ pin capacitance figures beyond their bound',
                                     lines[-1]):
        raise ReportError(f'{path}: no verdict line of a complete report')
    heading = next((index for index, line in enumerate(lines) if line.startswith('pin capacitance in fF')), None)
    if heading is None or heading + 2 >= len(lines) or lines[heading + 1].split() != ['pin', 'attribute', *CORNERS]:
        raise ReportError(f'{path}: no table of pin capacitances')
    bound = re.search(rf'bound ({NUMBER}) fF \(((?:\w+ {NUMBER} fF(?:, )?)*)\)$', lines[heading])
    if not bound:
        raise ReportError(f'{path}:{heading + 1}: no bound')
    bounds = {'': float(bound.group(1))}
    for pin, value in re.findall(rf'(\w+) ({NUMBER}) fF', bound.group(2)):
        bounds[pin] = float(value)

    figures = {}
    index = heading + 2
    cell = rf'\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})'
    while not lines[index].startswith('largest difference: '):
        match = re.fullmatch(r'(\S+)\s+(\S+)' + cell * len(CORNERS), lines[index])
        if not match:
            raise ReportError(f'{path}:{index + 1}: cannot read {lines[index]!r}')
        values = [float(value) for value in match.groups()[2:]]
        figures[(match.group(1), match.group(2))] = {
            corner: tuple(values[3 * number:3 * number + 3]) for number, corner in enumerate(CORNERS)}
        index += 1
        if index == len(lines):
            raise ReportError(f'{path}: the table has no end')

    beyond = set()
    for line in lines[index + 1:-1]:
        match = re.fullmatch(r'  over: (\S+) (\S+) (\w+) .*', line)
        if not match:
            raise ReportError(f'{path}: cannot read {line!r}')
        beyond.add(match.groups())
    summary = re.search(r'(\d+) of (\d+) pin', lines[-1])
    if (int(summary.group(1)), int(summary.group(2))) != (len(beyond), len(figures) * len(CORNERS)):
        raise ReportError(f'{path}: {len(beyond)} of {len(figures) * len(CORNERS)} figures listed, '
                          f'against {summary.group(0)} in the verdict')
    return figures, bounds, beyond, lines[-1].split(': ', 1)[1]


def read_arcs(summary_path, table_path):
    """{(corner, pin, timing type): [table rows]} and the summary of the arcs report"""
    with open(summary_path) as stream:
        last = stream.read().splitlines()[-1:]
    if not last or not re.match(r'lane_lp_arcs: \d+ of \d+ pins at a corner beyond their bound; ', last[0]):
        raise ReportError(f'{summary_path}: no verdict line of a complete report')
    with open(table_path) as stream:
        lines = stream.read().splitlines()
    if len(lines) < 3 or not lines[0].startswith('# Largest change of every arc table'):
        raise ReportError(f'{table_path}: no title line')
    if lines[1].split('\t') != TABLE_COLUMNS:
        raise ReportError(f'{table_path}: columns are not {" ".join(TABLE_COLUMNS)}')
    if lines[-1] != f'# end, {len(lines) - 3} tables':
        raise ReportError(f'{table_path}: incomplete, no end line for {len(lines) - 3} tables')
    arcs = {}
    for number, line in enumerate(lines[2:-1], 3):
        fields = line.split('\t')
        if len(fields) != len(TABLE_COLUMNS):
            raise ReportError(f'{table_path}:{number}: {len(fields)} fields')
        row = dict(zip(TABLE_COLUMNS, fields))
        try:
            for name in ('released_ns', 'new_ns', 'change_ns', 'bound_ns'):
                row[name] = float(row[name])
            row['points_over'] = int(row['points_over'])
        except ValueError:
            raise ReportError(f'{table_path}:{number}: cannot read {line!r}') from None
        if row['corner'] not in CORNERS or row['timing_type'] not in ARC_NAMES:
            raise ReportError(f'{table_path}:{number}: corner {row["corner"]}, timing type {row["timing_type"]}')
        arcs.setdefault((row['corner'], row['pin'], row['timing_type']), []).append(row)
    pins = len({(corner, pin) for corner, pin, _ in arcs})
    if int(re.match(r'lane_lp_arcs: \d+ of (\d+)', last[0]).group(1)) != pins:
        raise ReportError(f'{table_path}: {pins} pins at a corner, not as many as {summary_path} compares')
    return arcs, last[0].split(': ', 1)[1]


def groups(pins):
    """Buses by name with their bits, and single pins, in the order of their names"""
    found = {}
    for pin in pins:
        name, bit = split_pin(pin)
        found.setdefault(name, {})[bit] = pin
    for name, bits in found.items():
        if None in bits and len(bits) > 1:
            raise ReportError(f'bus {name} has a figure of its own besides its bits')
    return sorted(found.items(), key=lambda item: item[0].lower())


def label(name, bits):
    if list(bits) == [None]:
        return f'``{name}``'
    numbers = sorted(bits)
    if numbers == list(range(numbers[0], numbers[-1] + 1)):
        return f'``{name}[{numbers[-1]}:{numbers[0]}]``'
    return f'``{name}[{",".join(str(number) for number in numbers)}]``'


def span(values, form):
    low, high = min(values), max(values)
    return form.format(low) if form.format(low) == form.format(high) else f'{form.format(low)} to {form.format(high)}'


def count(flags):
    if len(flags) == 1:
        return 'yes' if flags[0] else 'no'
    return f'{sum(flags)} of {len(flags)}'


def table(heads, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(heads, *rows)]
    rule = ' '.join('=' * width for width in widths)
    line = lambda cells: ' '.join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return '\n'.join([rule, line(heads), rule] + [line(row) for row in rows] + [rule])


def tables(options):
    capacitances, bounds, beyond, views_summary = read_views(options.views)
    arcs, arcs_summary = read_arcs(options.arcs, options.tables)

    # Capacitance rows. Bus groups and supply pins that carry nothing in either view are left out.
    empty = []
    pins = {}
    for (pin, attribute), corners in capacitances.items():
        if not any(value for figures in corners.values() for value in figures) and split_pin(pin)[1] is None \
                and (pin in ('VDD', 'VSS') or any(other.startswith(f'{pin}[') for other, _ in capacitances)):
            empty.append(pin)
            continue
        pins.setdefault(attribute, []).append(pin)
    capacitance_rows = []
    for attribute in sorted(pins):
        for name, bits in groups(pins[attribute]):
            pin_label = label(name, bits) + ('' if attribute == 'capacitance' else f' ({attribute})')
            for corner in CORNERS:
                figures = [capacitances[(pin, attribute)][corner] for pin in bits.values()]
                flags = [(pin, attribute, corner) in beyond for pin in bits.values()]
                capacitance_rows.append([pin_label, CORNER_NAMES[corner], span([row[0] for row in figures], '{:.2f}'),
                                         span([row[1] for row in figures], '{:.2f}'),
                                         span([row[2] for row in figures], '{:+.2f}'), count(flags)])

    # Arc rows: each arc at the point of its value tables where it changes most
    arc_pins = {}
    for corner, pin, timing_type in arcs:
        arc_pins.setdefault(timing_type, set()).add(pin)
    arc_rows = []
    for name, bits in groups({pin for pins_of_type in arc_pins.values() for pin in pins_of_type}):
        for timing_type in ARC_NAMES:
            if not all(pin in arc_pins.get(timing_type, ()) for pin in bits.values()):
                if any(pin in arc_pins.get(timing_type, ()) for pin in bits.values()):
                    raise ReportError(f'only some bits of {name} have a {timing_type} arc')
                continue
            for corner in CORNERS:
                values = []
                flags = []
                for pin in bits.values():
                    rows = arcs.get((corner, pin, timing_type))
                    if not rows:
                        raise ReportError(f'{pin} has no {timing_type} arc at {corner}')
                    value_rows = [row for row in rows if row['table'] in VALUE_TABLES]
                    if not value_rows:
                        raise ReportError(f'{pin} {timing_type} at {corner} has no delay or constraint table')
                    values.append(max(value_rows, key=lambda row: abs(row['change_ns'])))
                    flags.append(any(row['points_over'] for row in rows))
                arc_rows.append([label(name, bits), ARC_NAMES[timing_type], CORNER_NAMES[corner],
                                 span([row['released_ns'] for row in values], '{:.3f}'),
                                 span([row['new_ns'] for row in values], '{:.3f}'),
                                 span([row['change_ns'] * 1e3 for row in values], '{:+.1f}'), count(flags)])

    views_count = re.match(r'LEF identical, (\d+) of (\d+) pin', views_summary).groups()
    arcs_count = re.match(r'(\d+) of (\d+) pins', arcs_summary).groups()
    other_bounds = ', '.join(f'{value:g} fF for ``{pin}``' for pin, value in bounds.items() if pin)
    empty_note = ''
    if empty:
        names = ', '.join(f'``{pin}``' for pin in sorted(empty, key=str.lower))
        empty_note = f'The bus groups and supply pins ({names}) are given 0 fF in both views and are left out.'
    fill = lambda text: textwrap.fill(' '.join(text.split()), width=76, break_long_words=False, break_on_hyphens=False)

    capacitance_text = fill(f"""The tables compare the Liberty views of release 1.2's lane, run
        ``{options.run}``, with release 1.0's, pin by pin and corner by corner. A bus takes one row, with the range over its bits, and the last column counts the bits that
        move by more than {bounds['']:g} fF ({other_bounds}). Of the {views_count[1]} figures that
        the views report compares, {views_count[0]} move by more, and the LEF is identical.
        {empty_note}""")
    arcs_text = fill(f"""Setup and hold are the inputs' constraints against ``clk_dsp`` (for
        ``rst_n`` its recovery and removal checks), clock to output is the outputs' delay from it, and
        insertion is the clock tree path of ``clk_dsp`` itself. Each arc is given at the point of its
        delay or constraint tables where it changes most. The bound is the smaller of 30 ps and release 1.1's flat
        slack through the pin in the direction that the change hurts, and it applies to every table
        point, transitions included. At {arcs_count[0]} of the {arcs_count[1]} pins and corners some
        arc moves beyond it.""")
    text = f""".. Generated by {' '.join(options.command.split())} (scripts/arcs/difference_tables.py) from the views and arcs reports of lane run {options.run}

Pin capacitance
---------------

{capacitance_text}

{table(['Pin', 'Corner', 'Release 1.0 (fF)', 'Release 1.2 (fF)', 'Change (fF)', 'Beyond bound'], capacitance_rows)}

Timing arcs
-----------

{arcs_text}

{table(['Pin', 'Arc', 'Corner', 'Release 1.0 (ns)', 'Release 1.2 (ns)', 'Change (ps)', 'Beyond bound'], arc_rows)}
"""
    return text, len(capacitance_rows) + len(arc_rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--run', required=True, help='the lane run that the reports are of')
    parser.add_argument('--views', required=True, help="lane_views.tcl's report")
    parser.add_argument('--arcs', required=True, help="compare_views.py's report")
    parser.add_argument('--tables', required=True, help="compare_views.py's table of every arc table")
    parser.add_argument('--command', required=True, help='the command named in the first line')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    try:
        text, row_count = tables(options)
    except (OSError, ReportError) as error:
        sys.exit(f'difference_tables: {error}')
    with open(options.out, 'w') as stream:
        stream.write(text)
    print(f'difference_tables: {row_count} rows for run {options.run} in {options.out}')


if __name__ == '__main__':
    main()
