#!/usr/bin/env python3
"""Gives the mutant side of a miter the gold side's registers.

Every flip-flop of the gate side, except those that the mutant changes, is
removed and its output tied to its gold twin. What it would have loaded is
compared with what the twin loads, and share_bad rises in the first cycle
where the two sides would part. If share_bad never rises and the ports
agree, the mutant unit follows the gold one register for register.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
kept = set(sys.argv[3].split()) if len(sys.argv) > 3 else set()

text = open(source).read()
start = text.index("module \\miter\n")
end = text.index("\nend\n", start) + len("\nend\n")
module = text[start:end]

cell_pattern = re.compile(r"^  cell \$dff (\S+)\n(.*?)^  end\n", re.M | re.S)
cells = {name: body for name, body in cell_pattern.findall(module)}
others = set(re.findall(r"^  cell \$(\w*(?:dff|dlatch)\w*|ff) ", module, re.M)) - {"dff"}
if others:
    sys.exit("share.py: unexpected register cells " + " ".join(sorted(others)))


def pin(body, name):
    return re.search(r"connect \\" + name + r" (.+)\n", body).group(1)


def width(body):
    return int(re.search(r"parameter \\WIDTH (\d+)", body).group(1))


def register(name):
    return name.split("$driver$", 1)[1] if "$driver$" in name else None


removed = []
added = []
compares = []
for name, body in cells.items():
    if "\\gate." not in name:
        continue
    twin = name.replace("\\gate.", "\\gold.", 1)
    if register(name) in kept or twin not in cells:
        continue
    size = width(body)
    index = len(compares)
    removed.append(name)
    added.append(f"  connect {pin(body, 'Q')} {pin(cells[twin], 'Q')}\n")
    added.append(
        f"  wire \\share_{index}\n"
        f"  cell $ne \\share_compare_{index}\n"
        f"    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
        f"    parameter \\A_WIDTH {size}\n    parameter \\B_WIDTH {size}\n"
        f"    parameter \\Y_WIDTH 1\n"
        f"    connect \\A {pin(body, 'D')}\n"
        f"    connect \\B {pin(cells[twin], 'D')}\n"
        f"    connect \\Y \\share_{index}\n"
        f"  end\n")
    compares.append(f"\\share_{index}")

if not compares:
    sys.exit("share.py: no register pairs found")
missing = kept - {register(name) for name in cells if "\\gate." in name}
if missing:
    sys.exit("share.py: no such register: " + " ".join(sorted(missing)))

for name in removed:
    module = re.sub(r"^  cell \$dff " + re.escape(name) + r"\n.*?^  end\n", "", module, count=1, flags=re.M | re.S)

ports = [int(number) for number in re.findall(r"^  wire (?:width \d+ )?(?:input|output|inout) (\d+) ", module, re.M)]
added.append(
    f"  wire output {max(ports) + 1} \\share_bad\n"
    f"  cell $reduce_or \\share_any\n"
    f"    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH {len(compares)}\n"
    f"    parameter \\Y_WIDTH 1\n"
    f"    connect \\A {{ {' '.join(reversed(compares))} }}\n"
    f"    connect \\Y \\share_bad\n"
    f"  end\n")
module = module[:-len("end\n")] + "".join(added) + "end\n"

open(target, "w").write(text[:start] + module + text[end:])
print(f"share.py: {len(removed)} registers shared, {len(cells) // 2 - len(removed)} kept apart")
