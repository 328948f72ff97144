#!/usr/bin/python3
"""Every arc of a new lane's Liberty views against release 1.0's, with each pin's change and bound"""

import argparse
import os
import sys

from liberty import LibertyError, arcs

CORNERS = ('slow', 'typ', 'fast')
MODES = ('wide', 'narrow', 'shift')
LIMIT = 0.030
COLUMNS = ['lane', 'pin', 'direction', 'setup_ns', 'setup_from', 'setup_to', 'hold_ns', 'hold_from', 'hold_to']
TABLE_COLUMNS = ['corner', 'pin', 'related_pin', 'timing_type', 'table', 'points', 'point', 'released_ns', 'new_ns',
                 'change_ns', 'bound_ns', 'points_over']

# We read the bound this way. Every value of every arc, at every index point and
# corner, may move by 30 ps at most against release 1.0's view of that corner. A move
# in the direction that hurts a check may also be no larger than the worst flat slack
# of that check through the pin, over the four lanes and the three modes at the same
# corner, in release 1.1's flat timing. A pin without any path of that check (scan_en,
# which every mode holds constant) keeps the 30 ps alone.
# A lane routed anew cannot hold this bound, and the top's sign-off with the new views
# decides instead, so a change beyond it is reported and does not fail. A view or slack
# table that cannot be read or matched still fails.
#
# Which check a change of each arc kind can hurt, by the sign of the change.
# An input's setup or hold constraint hurts its own check when it grows. The views
# give an output one clock-to-output arc, which the top takes as both its maximum
# and its minimum, so a later arc hurts setup and an earlier one hold. Its transition
# tables are held the same way, as if the top's path moved with the slew one for
# one, which overstates what a slew does to the next stage's delay.
# The clock tree arcs at clk_dsp move the lane's launches and captures together, so
# either sign hurts, setup for the maximum insertion and hold for the minimum.
HARM = {
    'setup_rising': {+1: ('setup',), -1: ()},
    'setup_falling': {+1: ('setup',), -1: ()},
    'hold_rising': {+1: ('hold',), -1: ()},
    'hold_falling': {+1: ('hold',), -1: ()},
    'rising_edge': {+1: ('setup',), -1: ('hold',)},
    'falling_edge': {+1: ('setup',), -1: ('hold',)},
    'max_clock_tree_path': {+1: ('setup',), -1: ('setup',)},
    'min_clock_tree_path': {+1: ('hold',), -1: ('hold',)},
}


def pin_order(name):
    bus, _, bit = name.partition('[')
    return bus, int(bit.rstrip(']')) if bit else -1


class CheckError(Exception):
    pass


def read_slacks(path, mode, corner):
    """{pin: {'setup': slack or None, 'hold': ...}} per lane, from one table of pin_slacks.tcl"""
    with open(path) as stream:
        lines = stream.read().split('\n')
    if lines and lines[-1] == '':
        lines.pop()
    if len(lines) < 3 or not lines[0].startswith(f'# Worst flat slack through the lane pins, mode {mode}, corner {corner} '):
        raise CheckError(f'{path}: no title line for mode {mode}, corner {corner}')
    if lines[1].split('\t') != COLUMNS:
        raise CheckError(f'{path}: columns are not {" ".join(COLUMNS)}')
    if lines[-1] != f'# end, {len(lines) - 3} pins':
        raise CheckError(f'{path}: incomplete, no end line for {len(lines) - 3} pins')
    lanes = {}
    for number, line in enumerate(lines[2:-1], 3):
        fields = line.split('\t')
        if len(fields) != len(COLUMNS):
            raise CheckError(f'{path}:{number}: {len(fields)} fields')
        row = dict(zip(COLUMNS, fields))
        slacks = {}
        for check in ('setup', 'hold'):
            value = row[f'{check}_ns']
            try:
                slacks[check] = None if value == 'none' else float(value)
            except ValueError:
                raise CheckError(f'{path}:{number}: {check} slack {value!r}') from None
        pins = lanes.setdefault(row['lane'], {})
        if row['pin'] in pins:
            raise CheckError(f'{path}:{number}: {row["lane"]}/{row["pin"]} twice')
        pins[row['pin']] = slacks | {'direction': row['direction']}
    if sorted(lanes) != [f'u_lane{index}' for index in range(4)]:
        raise CheckError(f'{path}: lanes {sorted(lanes)}, not u_lane0 to u_lane3')
    return lanes


def worst_slacks(folder, corner):
    """Worst slack of each pin's setup and hold paths over every lane and mode, and the pin directions"""
    worst = {}
    directions = {}
    pin_set = None
    for mode in MODES:
        lanes = read_slacks(os.path.join(folder, f'slacks_{mode}_{corner}.tsv'), mode, corner)
        for lane, pins in sorted(lanes.items()):
            if pin_set is None:
                pin_set = set(pins)
            elif set(pins) != pin_set:
                raise CheckError(f'{lane} in mode {mode} at {corner} has pins {sorted(set(pins) ^ pin_set)} that others lack')
            for pin, slacks in pins.items():
                directions.setdefault(pin, slacks['direction'])
                for check in ('setup', 'hold'):
                    slack = slacks[check]
                    if slack is None:
                        continue
                    best = worst.setdefault(pin, {}).get(check)
                    if best is None or slack < best[0]:
                        worst[pin][check] = (slack, lane, mode)
    return {pin: worst.get(pin, {}) for pin in pin_set}, directions


def limit_for(timing_type, sign, slacks):
    """Largest change allowed in one direction, and the check that sets it"""
    if timing_type not in HARM:
        raise CheckError(f'no rule for timing type {timing_type}')
    limit, basis = LIMIT, '30 ps'
    for check in HARM[timing_type][sign]:
        slack = slacks.get(check)
        if slack is not None and slack[0] < limit:
            limit, basis = slack[0], f'{check} slack'
    return limit, basis


def slack_text(slacks):
    return ', '.join(f'{check} ' + (f'{slacks[check][0] * 1e3:.1f}' if check in slacks else 'none')
                     for check in ('setup', 'hold'))


def compare_corner(corner, released, new, slack_folder):
    """One line per pin with arcs, the point of least margin in each, and the unmatched items"""
    old_units, old_pins, old_arcs = released
    new_units, new_pins, new_arcs = new
    unmatched = []
    if old_units != new_units:
        unmatched.append(f'units {new_units} against {old_units}')
    if old_units['time_unit'] != '1ns':
        unmatched.append(f'time unit {old_units["time_unit"]}, not 1ns')
    for pin in sorted(set(old_pins) ^ set(new_pins)):
        unmatched.append(f'pin {pin} only in the {"released" if pin in old_pins else "new"} view')
    for pin in sorted(set(old_pins) & set(new_pins)):
        if old_pins[pin] != new_pins[pin]:
            unmatched.append(f'pin {pin} is an {new_pins[pin]} against an {old_pins[pin]}')
    for key in sorted(set(old_arcs) ^ set(new_arcs)):
        unmatched.append(f'{key[0]} {key[2]} from {key[1] or "nothing"} only in the '
                         f'{"released" if key in old_arcs else "new"} view')

    slacks, directions = worst_slacks(slack_folder, corner)
    timed = {pin for pin, _, _ in old_arcs}
    for pin in sorted(timed - set(slacks)):
        unmatched.append(f'pin {pin} has arcs but no row in the slack tables')
    for pin in sorted(set(slacks) - set(old_pins)):
        unmatched.append(f'pin {pin} of the netlist is not in the views')
    for pin in sorted(set(slacks) & set(old_pins)):
        if directions[pin] != old_pins[pin]:
            unmatched.append(f'pin {pin} is an {directions[pin]} in the netlist and an {old_pins[pin]} in the views')

    # Every value of every table, at each of its index points, and the largest change of each table
    worst = {}
    points = 0
    rows = []
    for key in sorted(set(old_arcs) & set(new_arcs)):
        pin, _, timing_type = key
        if pin not in slacks:
            continue
        old_tables, new_tables = old_arcs[key], new_arcs[key]
        if old_tables['timing_sense'] != new_tables['timing_sense']:
            unmatched.append(f'{pin} {timing_type} is {new_tables["timing_sense"]}, not {old_tables["timing_sense"]}')
        for table in sorted(set(old_tables) ^ set(new_tables)):
            unmatched.append(f'{pin} {timing_type} {table} only in the {"released" if table in old_tables else "new"} view')
        for table in sorted(set(old_tables) & set(new_tables) - {'timing_sense'}):
            (old_index, old_values), (new_index, new_values) = old_tables[table], new_tables[table]
            if old_index != new_index:
                unmatched.append(f'{pin} {timing_type} {table} has index {new_index}, not {old_index}')
                continue
            largest = None
            over = 0
            for point, (before, after) in enumerate(zip(old_values, new_values)):
                points += 1
                change = after - before
                if change:
                    limit, basis = limit_for(timing_type, 1 if change > 0 else -1, slacks[pin])
                else:
                    limit, basis = min((limit_for(timing_type, sign, slacks[pin]) for sign in (1, -1)),
                                       key=lambda item: item[0])
                margin = limit - abs(change)
                over += margin < 0
                if largest is None or abs(change) > abs(largest[3]):
                    largest = (point, before, after, change, limit)
                entry = worst.setdefault(pin, {'largest': 0.0, 'margin': None, 'smallest': min(
                    ((slack[0], check) for check, slack in slacks[pin].items()), default=None)})
                if abs(change) > abs(entry['largest']):
                    entry['largest'] = change
                if entry['margin'] is None or margin < entry['margin']:
                    entry.update(margin=margin, change=change, limit=limit, basis=basis,
                                 where=f'{timing_type} {table}[{point}]', slacks=slack_text(slacks[pin]))
            if largest:
                point, before, after, change, limit = largest
                rows.append([corner, pin, key[1] or '-', timing_type, table, str(len(old_values)), str(point),
                             f'{before:.5f}', f'{after:.5f}', f'{change:+.5f}', f'{limit:.5f}', str(over)])
    return worst, unmatched, points, len(set(old_arcs) & set(new_arcs)), rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--released', required=True, help="folder of release 1.0's str_lane_CORNER.lib")
    parser.add_argument('--new', required=True, help="folder of the new lane's str_lane_CORNER.lib")
    parser.add_argument('--slacks', required=True, help="folder of pin_slacks.tcl's tables of release 1.1")
    parser.add_argument('--table', help='file for the largest change of every arc table, one line each')
    options = parser.parse_args()

    if options.table and os.path.exists(options.table):
        os.remove(options.table)

    over = []
    pin_count = 0
    rows = []
    unmatched = []
    largest = None
    tightest = None
    smallest = None
    arc_count = 0
    point_count = 0
    # Each pin's largest change, then the point of least margin under its limit
    print(f'{"corner":6} {"pin":15} {"largest":>9}   {"least margin at":36} {"change":>9} {"limit":>8} {"set by":11} '
          f'{"flat slack (ps)":26} verdict')
    for corner in CORNERS:
        try:
            released = arcs(os.path.join(options.released, f'str_lane_{corner}.lib'))
            new = arcs(os.path.join(options.new, f'str_lane_{corner}.lib'))
            worst, missing, points, count, corner_rows = compare_corner(corner, released, new, options.slacks)
        except (OSError, LibertyError, CheckError) as error:
            print(f'lane_lp_arcs: FAIL, cannot compare at {corner}: {error}')
            return 2
        unmatched += [f'{corner} {item}' for item in missing]
        arc_count += count
        point_count += points
        pin_count += len(worst)
        rows += corner_rows
        for pin, entry in sorted(worst.items(), key=lambda item: pin_order(item[0])):
            change, limit = entry['change'], entry['limit']
            verdict = 'ok' if entry['margin'] >= 0 else 'over'
            print(f'{corner:6} {pin:15} {entry["largest"] * 1e3:+6.1f} ps   {entry["where"]:36} {change * 1e3:+6.1f} ps '
                  f'{limit * 1e3:5.1f} ps {entry["basis"]:11} {entry["slacks"]:26} {verdict}')
            if entry['margin'] < 0:
                over.append(f'{corner} {pin} {change * 1e3:+.1f} ps against {limit * 1e3:.1f} ps')
            if largest is None or abs(entry['largest']) > abs(largest[0]):
                largest = (entry['largest'], pin, corner)
            if tightest is None or limit < tightest[0]:
                tightest = (limit, pin, corner, entry['basis'])
            if entry['smallest'] and (smallest is None or entry['smallest'][0] < smallest[0]):
                smallest = (*entry['smallest'], pin, corner)

    for item in unmatched:
        print(f'unmatched: {item}')
    if unmatched:
        print(f'lane_lp_arcs: FAIL, {len(unmatched)} unmatched between the views and the slack tables')
        return 2
    if not point_count:
        print('lane_lp_arcs: FAIL, no arc compared')
        return 2
    summary = (f'{arc_count} arcs and {point_count} table points at {len(CORNERS)} corners, largest change '
               f'{largest[0] * 1e3:+.1f} ps ({largest[1]} {largest[2]}), tightest limit {tightest[0] * 1e3:.1f} ps '
               f'({tightest[1]} {tightest[2]}, set by {tightest[3]}), smallest flat slack {smallest[0] * 1e3:.1f} ps '
               f'({smallest[1]}, {smallest[2]} {smallest[3]})')
    if options.table:
        with open(options.table, 'w') as stream:
            stream.write(f'# Largest change of every arc table of {options.new} against {options.released}\n')
            stream.write('\t'.join(TABLE_COLUMNS) + '\n')
            stream.writelines('\t'.join(row) + '\n' for row in rows)
            stream.write(f'# end, {len(rows)} tables\n')
    print(f'lane_lp_arcs: {len(over)} of {pin_count} pins at a corner beyond their bound; {summary}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
