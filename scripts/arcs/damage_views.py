#!/usr/bin/python3
"""Damaged copies of a lane's views and slack tables"""

import argparse
import os
import re
import shutil
import sys

CORNERS = ('slow', 'typ', 'fast')
MODES = ('wide', 'narrow', 'shift')


def group_end(text, start):
    """Position after the brace that closes the group whose opening brace follows start"""
    depth = 0
    for position in range(text.index('{', start), len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return position + 1
    sys.exit(f'damage_views: no end to the group at {start}')


def timing_group(text, pin, timing_type):
    """Span of the one timing group of that type in the pin's group"""
    matches = list(re.finditer(r'pin\("' + re.escape(pin) + r'"\)\s*\{', text))
    if len(matches) != 1:
        sys.exit(f'damage_views: {len(matches)} groups of pin {pin}')
    pin_end = group_end(text, matches[0].start())
    spans = []
    for match in re.finditer(r'timing\(\)\s*\{', text[:pin_end]):
        if match.start() < matches[0].start():
            continue
        end = group_end(text, match.start())
        if re.search(r'timing_type : ' + timing_type + ';', text[match.start():end]):
            spans.append((match.start(), end))
    if len(spans) != 1:
        sys.exit(f'damage_views: {len(spans)} {timing_type} arcs of pin {pin}')
    return spans[0]


def pin_group(text, pin):
    """Span of the pin's group, from its first line to its closing brace"""
    matches = list(re.finditer(r'^[ \t]*pin\("' + re.escape(pin) + r'"\)\s*\{', text, flags=re.M))
    if len(matches) != 1:
        sys.exit(f'damage_views: {len(matches)} groups of pin {pin}')
    return matches[0].start(), group_end(text, matches[0].start())


def shifted(group, delta):
    """Every delay or constraint value of one timing group moved by delta ns, slews left alone"""
    count = 0

    def move(match):
        nonlocal count
        count += 1
        values = ','.join(f'{float(value) + delta:.5f}' for value in match.group(2).split(','))
        return f'{match.group(1)}values("{values}")'

    group = re.sub(r'((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{\s*(?:index_1\("[^"]*"\);\s*)?)'
                   r'values\("([^"]*)"\)', move, group)
    if not count:
        sys.exit('damage_views: no table to move')
    return group


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--views', required=True, help='folder of str_lane_CORNER.lib')
    parser.add_argument('--slacks', help='folder of the slack tables (none: no slacks/ folder)')
    parser.add_argument('--out', required=True, help='new folder, with views/ and slacks/ below it')
    parser.add_argument('--shift', nargs=4, action='append', default=[], metavar=('CORNER', 'PIN', 'TYPE', 'NS'))
    parser.add_argument('--drop', nargs=3, action='append', default=[], metavar=('CORNER', 'PIN', 'TYPE'))
    parser.add_argument('--slack', nargs=4, action='append', default=[], metavar=('CORNER', 'PIN', 'CHECK', 'NS'),
                        help="set the pin's slack in u_lane0's wide table")
    parser.add_argument('--drop-pin', nargs=2, action='append', default=[], metavar=('CORNER', 'PIN'))
    parser.add_argument('--cut', nargs=3, action='append', default=[], metavar=('CORNER', 'PIN', 'WORD'),
                        help="cut the pin's first line holding WORD in the middle of what follows WORD")
    options = parser.parse_args()
    if options.slack and not options.slacks:
        parser.error('--slack needs --slacks')

    views = os.path.join(options.out, 'views')
    os.makedirs(views)
    for corner in CORNERS:
        with open(os.path.join(options.views, f'str_lane_{corner}.lib')) as stream:
            text = stream.read()
        for where, pin, timing_type, delta in options.shift:
            if where == corner:
                start, end = timing_group(text, pin, timing_type)
                text = text[:start] + shifted(text[start:end], float(delta)) + text[end:]
        for where, pin, timing_type in options.drop:
            if where == corner:
                start, end = timing_group(text, pin, timing_type)
                text = text[:start] + text[end:]
        for where, pin in options.drop_pin:
            if where == corner:
                start, end = pin_group(text, pin)
                text = text[:start] + text[end:].lstrip(' \t').removeprefix('\n')
        for where, pin, word in options.cut:
            if where == corner:
                start, end = pin_group(text, pin)
                line = re.search(re.escape(word) + r'(.*)$', text[start:end], flags=re.M)
                if not line:
                    sys.exit(f'damage_views: no line of pin {pin} holds {word}')
                rest = line.group(1)
                text = text[:start + line.start(1)] + rest[:len(rest) // 2] + text[start + line.end(1):]
        with open(os.path.join(views, f'str_lane_{corner}.lib'), 'w') as stream:
            stream.write(text)
    lef = os.path.join(options.views, 'str_lane.lef')
    if os.path.isfile(lef):
        shutil.copy(lef, views)

    if not options.slacks:
        print(f'damage_views: {len(options.drop_pin)} pins left out and {len(options.cut)} lines cut, in {views}')
        return
    slacks = os.path.join(options.out, 'slacks')
    os.makedirs(slacks)
    for mode in MODES:
        for corner in CORNERS:
            name = f'slacks_{mode}_{corner}.tsv'
            lowered = [entry for entry in options.slack if entry[0] == corner and mode == 'wide']
            if not lowered:
                shutil.copy(os.path.join(options.slacks, name), slacks)
                continue
            with open(os.path.join(options.slacks, name)) as stream:
                lines = stream.read().split('\n')
            columns = lines[1].split('\t')
            for _, pin, check, value in lowered:
                rows = [index for index, line in enumerate(lines) if line.startswith(f'u_lane0\t{pin}\t')]
                if len(rows) != 1:
                    sys.exit(f'damage_views: {len(rows)} rows of u_lane0 {pin} in {name}')
                fields = lines[rows[0]].split('\t')
                fields[columns.index(f'{check}_ns')] = value
                lines[rows[0]] = '\t'.join(fields)
            with open(os.path.join(slacks, name), 'w') as stream:
                stream.write('\n'.join(lines))
    print(f'damage_views: {len(options.shift)} arcs moved, {len(options.drop)} left out, {len(options.slack)} '
          f'slacks lowered, {len(options.drop_pin)} pins left out and {len(options.cut)} lines cut, in {options.out}')


if __name__ == '__main__':
    main()
