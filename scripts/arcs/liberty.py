"""Timing arcs of a hard macro's Liberty view, as sta's write_timing_model writes them"""

import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\n|[^\s(){}:;,"]+')

# Tables that a timing group of these views may hold
TABLES = ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition', 'rise_constraint', 'fall_constraint')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    line = 1
    for match in TOKEN.finditer(text):
        token = match.group()
        yield token, line
        if token == '\n':
            line += 1


def parse(text, name):
    stream = list(tokens(text))
    position = 0

    def fail(message):
        line = stream[min(position, len(stream) - 1)][1] if stream else 0
        raise LibertyError(f'{name}:{line}: {message}')

    def next_token(skip_newlines=True):
        nonlocal position
        while position < len(stream) and skip_newlines and stream[position][0] == '\n':
            position += 1
        if position >= len(stream):
            fail('unexpected end of file')
        token = stream[position][0]
        position += 1
        return token

    def peek():
        index = position
        while index < len(stream) and stream[index][0] == '\n':
            index += 1
        return stream[index][0] if index < len(stream) else None

    def arguments():
        values = []
        while True:
            token = next_token()
            if token == ')':
                return values
            if token != ',':
                values.append(token.strip('"'))

    def body(group):
        while True:
            token = next_token()
            if token == '}':
                return
            if not re.fullmatch(r'[A-Za-z_][\w.]*', token):
                fail(f'unexpected {token!r}')
            separator = next_token()
            if separator == ':':
                # A simple attribute ends at its semicolon, or at the line's end where sta leaves it out (area)
                value = []
                while True:
                    word = next_token(skip_newlines=False)
                    if word in (';', '\n'):
                        break
                    value.append(word.strip('"'))
                group.attributes[token] = ' '.join(value)
            elif separator == '(':
                line = stream[position - 1][1]
                values = arguments()
                if peek() == '{':
                    next_token()
                    child = Group(token, values, line)
                    body(child)
                    group.groups.append(child)
                else:
                    if peek() == ';':
                        next_token()
                    group.complex.setdefault(token, []).append(values)
            else:
                fail(f'{token} followed by {separator!r}')

    if next_token() != 'library' or next_token() != '(':
        fail('no library group')
    library = Group('library', arguments(), 1)
    if next_token() != '{':
        fail('no library group')
    body(library)
    if peek() is not None:
        fail('text after the library group')
    return library


def numbers(group, name, what):
    entries = group.complex.get(name)
    if not entries or len(entries) != 1:
        raise LibertyError(f'{what}: {len(entries or [])} {name} attributes, not one')
    try:
        return [float(value) for entry in entries[0] for value in entry.replace(',', ' ').split()]
    except ValueError as error:
        raise LibertyError(f'{what}: {name} {error}') from None


def arcs(path):
    """Units, pins as {name: direction} and arcs as {(pin, related pin, timing type): {table: (index, values)}}"""
    with open(path) as stream:
        library = parse(stream.read(), path)
    cells = [group for group in library.groups if group.kind == 'cell']
    if len(cells) != 1:
        raise LibertyError(f'{path}: {len(cells)} cells, not one')
    units = {key: library.attributes.get(key) for key in ('time_unit', 'capacitive_load_unit')}
    units['capacitive_load_unit'] = library.complex.get('capacitive_load_unit')

    pins = {}
    table = {}
    members = []
    for group in cells[0].groups:
        if group.kind == 'pin':
            members.append((group, None))
        elif group.kind == 'bus':
            for child in group.groups:
                if child.kind != 'pin':
                    raise LibertyError(f'{path}:{child.line}: {child.kind} group in bus {group.args}')
                members.append((child, group.attributes.get('direction')))
        else:
            raise LibertyError(f'{path}:{group.line}: {group.kind} group in the cell')

    for group, bus_direction in members:
        if len(group.args) != 1:
            raise LibertyError(f'{path}:{group.line}: pin group names {group.args}')
        pin = group.args[0]
        if pin in pins:
            raise LibertyError(f'{path}:{group.line}: pin {pin} twice')
        pins[pin] = group.attributes.get('direction', bus_direction)
        for timing in group.groups:
            if timing.kind != 'timing':
                raise LibertyError(f'{path}:{timing.line}: {timing.kind} group in pin {pin}')
            key = (pin, timing.attributes.get('related_pin', ''), timing.attributes.get('timing_type', 'combinational'))
            if key in table:
                raise LibertyError(f'{path}:{timing.line}: a second {key[2]} arc of {pin} from {key[1]}')
            unknown = set(timing.attributes) - {'related_pin', 'timing_type', 'timing_sense'}
            if unknown or timing.complex:
                raise LibertyError(f'{path}:{timing.line}: {pin} {key[2]} holds {sorted(unknown | set(timing.complex))}')
            tables = {'timing_sense': timing.attributes.get('timing_sense')}
            for lookup in timing.groups:
                what = f'{path}:{lookup.line}: {pin} {key[2]} {lookup.kind}'
                if lookup.kind not in TABLES or lookup.kind in tables:
                    raise LibertyError(f'{what} is not a table of its own')
                index = tuple(numbers(lookup, 'index_1', what)) if 'index_1' in lookup.complex else ()
                if set(lookup.complex) - {'index_1', 'values'} or lookup.groups:
                    raise LibertyError(f'{what} has more than one index')
                values = numbers(lookup, 'values', what)
                if len(values) != max(len(index), 1):
                    raise LibertyError(f'{what} has {len(values)} values for {len(index)} index points')
                tables[lookup.kind] = (index, values)
            if len(tables) == 1:
                raise LibertyError(f'{path}:{timing.line}: {pin} {key[2]} has no table')
            table[key] = tables
    return units, pins, table
