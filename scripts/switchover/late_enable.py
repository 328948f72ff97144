#!/usr/bin/env python3
"""Makes the clock switch's wide enable reach its gate late in a split SDF, an input that must fail."""
import glob
import sys

# The wire into the wide gate's GATE pin gets the given delay, in place. The narrow side still
# sees the enable fall on time through its synchronizer, so for about that long both gates pass
# their clocks into the OR and the output carries short phases. Icarus cannot change a wire delay
# from a second SDF, so the group's own file is edited.
prefix, delay = sys.argv[1], float(sys.argv[2])
gate = 'u_clock_switch_x2e_u_gate_w_x2e_u_cell/GATE'
value = f'({delay:.4f}:{delay:.4f}:{delay:.4f})'
found = 0
for path in glob.glob(f'{prefix}_top_*.sdf'):
    with open(path) as file:
        lines = file.readlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) > 2 and fields[0] == '(INTERCONNECT' and fields[2] == gate:
            lines[index] = f'    (INTERCONNECT {fields[1]} {gate} {value} {value})\n'
            print(f'{path}: {line.strip()} now {lines[index].strip()}')
            found += 1
    if found:
        with open(path, 'w') as file:
            file.writelines(lines)
        break
if found != 1:
    sys.exit(f'{prefix}_top_*.sdf: {found} wires into {gate}')
