#!/usr/bin/env python3
"""Copy the hand-off views of str_top and str_lane, check them against sign-off, write the README.

Run from the project's root by make handoff, after the top's LEF, Liberty and pin order
have been written into the folder.
"""

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import textwrap
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("wide", "narrow", "shift")
# The clock port that the controller launches the sample bus on
SAMPLE_CLOCKS = {"wide": "clk_w", "narrow": "clk_n", "shift": "scan_clk"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def cell_counts(netlist):
    """Instances of antenna diodes, fill and tap cells in a Verilog netlist."""
    counts = {"antenna": 0, "fill": 0, "tap": 0, "decap": 0}
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+\S+\s*\(")
    with open(netlist) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                master = match.group(1)
                for kind in counts:
                    if kind in master:
                        counts[kind] += 1
    return counts


def layout_counts(def_file):
    """The same kinds of cell among the COMPONENTS of a DEF."""
    counts = {"antenna": 0, "fill": 0, "tap": 0, "decap": 0}
    inside = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                master = line.split()[2]
                for kind in counts:
                    if kind in master:
                        counts[kind] += 1
    return counts


def ports_without_arcs(liberty):
    """Signal pins of a timing model that carry no timing group."""
    text = Path(liberty).read_text()
    missing = []
    for chunk in re.split(r'\n\s*pin\("', text)[1:]:
        name = chunk.split('"')[0]
        body = chunk.split("\n    pin(")[0]
        if name in ("VDD", "VSS"):
            continue
        if "timing()" not in body:
            missing.append(name)
    return missing


def sample_arcs(liberty):
    """Setup and hold values (ns) of each sample-bus pin by related pin: {pin: {(clock, type): [values]}}."""
    text = Path(liberty).read_text()
    arcs = {}
    for chunk in re.split(r'\n\s*pin\("', text)[1:]:
        name = chunk.split('"')[0]
        if name != "smp_valid" and not name.startswith("smp_data["):
            continue
        body = chunk.split("\n    pin(")[0]
        arcs[name] = {}
        for group in body.split("timing()")[1:]:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            values = [float(value) for value in re.findall(r'values\("([-\d.]+)"\)', group)]
            if related and kind:
                arcs[name][(related.group(1), kind.group(1))] = values
    return arcs


def bus_names(ports):
    """scan_in[0] ... scan_in[17] as scan_in[*], for a short list."""
    names = []
    for port in ports:
        name = re.sub(r"\[\d+\]$", "[*]", port)
        if name not in names:
            names.append(name)
    return names


def local(path):
    """A path under the checkout as sign-off records it, relative to the checkout."""
    path = Path(path)
    if path.is_absolute() and path.is_relative_to(Path.cwd()):
        return path.relative_to(Path.cwd())
    return path


def table(heads, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(heads, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(heads), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=Path, help="hand-off folder")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--top-results", type=Path, help="folder of the top's final database (default: release 1.0's)")
    parser.add_argument("--top-signoff", type=Path, help="the top's whole sign-off run (default: build/signoff/str_top)")
    parser.add_argument("--lane-results", type=Path, required=True, help="folder of the lane's final database and views")
    parser.add_argument("--lane-signoff", type=Path, required=True, help="the lane's whole sign-off run")
    parser.add_argument("--sources", type=Path, default=Path("."),
                        help="folder holding the RTL and tests/cases of the release, for the switchover test")
    parser.add_argument("--release", default="1.0")
    parser.add_argument("--switchover-release", help="release whose RTL the switchover test runs (default: --release)")
    parser.add_argument("--commit", default="HEAD", help="commit that the checkout's files are stated against")
    parser.add_argument("--target", default="handoff", help="make target named in the README")
    args = parser.parse_args()

    out = args.out
    lane_results = local(args.lane_results)
    top_results = local(args.top_results or args.build / "str_top/results/ihp-sg13g2/str_top/base")
    lane_signoff = local(args.lane_signoff)
    top_signoff = local(args.top_signoff or args.build / "signoff/str_top")
    sources = local(args.sources)
    design = json.loads(Path("designs/str_top.json").read_text())

    # Sign-off verdicts and the files each run read
    reports = {}
    for level, folder in (("str_lane", lane_signoff), ("str_top", top_signoff)):
        report_file = folder / "report.json"
        if not report_file.is_file():
            sys.exit(f"handoff: {report_file} is missing, so {level} has no whole sign-off run to hand over")
        reports[level] = json.loads(report_file.read_text())
        if reports[level].get("not_run"):
            sys.exit(f"handoff: {level}'s sign-off run left checks out: {reports[level]['not_run']}")

    # Hand-off file, source, contents
    views = [
        ("str_top.gds", top_results / "6_final.gds", "top layout, lanes and SRAM macros merged"),
        ("str_top.pg.v", top_signoff / "layout/final.pg.v", "top netlist with supply pins, for LVS"),
        ("str_top.v", top_signoff / "layout/final.v", "top netlist, for timing with the SPEF"),
    ]
    views += [(f"str_top_{short}.spef", top_signoff / f"parasitics/{corner}.spef",
               f"top parasitics, {corner}") for short, corner in CORNERS.items()]
    views += [
        ("str_lane/str_lane.gds", lane_results / "6_final.gds", "lane layout, SRAM macros merged"),
        ("str_lane/str_lane.pg.v", lane_signoff / "layout/final.pg.v", "lane netlist with supply pins, for LVS"),
        ("str_lane/str_lane.v", lane_signoff / "layout/final.v", "lane netlist, for timing with the SPEF"),
        ("str_lane/str_lane.lef", lane_results / "str_lane.lef", "lane abstract, as the top was built and signed off with"),
    ]
    views += [(f"str_lane/str_lane_{short}.lib", lane_results / f"str_lane_{short}.lib",
               f"lane timing model, {corner}") for short, corner in CORNERS.items()]
    views += [(f"str_lane/str_lane_{short}.spef", lane_signoff / f"parasitics/{corner}.spef",
               f"lane parasitics, {corner}") for short, corner in CORNERS.items()]
    for level in ("str_top", "str_lane"):
        views.append((f"constraints/{level}_common.sdc", Path(f"constraints/{level}_common.sdc"),
                      f"{level} boundary, derates and crossings, sourced by each mode"))
        views += [(f"constraints/{level}_{mode}.sdc", Path(f"constraints/{level}_{mode}.sdc"),
                   f"{level} constraints, {mode} mode") for mode in MODES]
        # The same constraints as sign-off resolved them, port delays on their reference pins,
        # so that they read without the sign-off installation
        level_signoff = top_signoff if level == "str_top" else lane_signoff
        views += [(f"constraints/resolved/{level}_{mode}_{short}.sdc",
                   level_signoff / f"timing/{mode}/{corner}/effective.sdc",
                   f"{level} constraints, {mode} mode, {corner}, as sign-off resolved them")
                  for mode in MODES for short, corner in CORNERS.items()]

    # Switchover test from the checkout, with the release's RTL and cases from SOURCES. The design
    # file's list names rtl/..., so a patched copy of the RTL takes the same places in the folder.
    switchover = sorted(path for path in Path("scripts/switchover").rglob("*") if path.is_file())
    for path in switchover + [Path("designs/str_top.json")]:
        views.append((f"switchover/{path}", path, "switchover test"))
    for name in design["files"]:
        views.append((f"switchover/{name}", sources / name, "switchover test"))
    cases = sorted(path for path in (sources / "tests/cases").rglob("*") if path.is_file())
    for path in cases:
        views.append((f"switchover/{path.relative_to(sources)}", path, "switchover test"))

    missing = [str(source) for _, source, _ in views if not source.is_file()]
    if missing:
        sys.exit("handoff: missing " + ", ".join(missing))

    for name, source, _ in views:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        shutil.copymode(source, target)

    # Every copied file that a sign-off run read must be the file it read
    signed = {}
    for level, report in reports.items():
        for path, digest in report["inputs"].items():
            signed.setdefault(path, []).append((level, digest))
    differ = []
    checked = 0
    for name, source, _ in views:
        key = str(source.relative_to(args.build.parent)) if source.is_relative_to(args.build.parent) else str(source)
        for level, digest in signed.get(key, []):
            checked += 1
            if sha256(out / name) != digest:
                differ.append(f"{key} (read by {level}'s sign-off)")
    # The top's views below are written from the top database, which sign-off read as well
    top_db = top_results / "6_final.odb"
    for level, digest in signed.get(str(top_db.relative_to(args.build.parent)), []):
        checked += 1
        if sha256(top_db) != digest:
            differ.append(f"{top_db} (read by {level}'s sign-off)")
    if differ:
        sys.exit("handoff: these files are not the ones sign-off read: " + "; ".join(differ))
    if checked == 0:
        sys.exit("handoff: no hand-off file is among the sign-off runs' inputs, so none could be checked")

    # Views written before this script
    written = [("str_top.lef", "top abstract, every layer over the block blocked")]
    written += [(f"str_top_{mode}_{short}.lib", f"top timing model, {mode} mode, {corner}")
                for mode in MODES for short, corner in CORNERS.items()]
    written += [("str_top_pins.csv", "north-edge pin order, west to east")]
    absent = [name for name, _ in written if not (out / name).is_file()]
    if absent:
        sys.exit("handoff: not written: " + ", ".join(absent))

    # Netlists against the layout. Antenna diodes and decap cells hold devices, so the LVS
    # netlist must have every one that the layout has.
    netlist_rows = []
    flow_short = False
    for level, results, folder in (("str_top", top_results, ""), ("str_lane", lane_results, "str_lane/")):
        layout = layout_counts(results / "6_final.def")
        flow = cell_counts(results / "6_final.v")
        flow_short |= flow["antenna"] < layout["antenna"]
        for name in (f"{folder}{level}.pg.v", f"{folder}{level}.v"):
            counts = cell_counts(out / name)
            for kind in ("antenna", "decap"):
                if counts[kind] != layout[kind]:
                    sys.exit(f"handoff: {name} has {counts[kind]} {kind} cells and the layout {layout[kind]}")
            netlist_rows.append([f"``{name}``", counts["antenna"], counts["fill"], counts["decap"], counts["tap"]])
        netlist_rows.append([f"{level} layout (DEF)", layout["antenna"], layout["fill"], layout["decap"], layout["tap"]])
        netlist_rows.append([f"{level} flow ``6_final.v``", flow["antenna"], flow["fill"], flow["decap"], flow["tap"]])
    flow_note = ("The flow's own ``6_final.v`` leaves the antenna diodes out, so it is not handed over."
                 if flow_short else "")

    # Capacitance scale of each corner's SPEF
    scales = []
    for short, corner in CORNERS.items():
        with open(out / f"str_top_{short}.spef") as stream:
            unit = next((line.split()[1:] for line in stream if line.startswith("*C_UNIT")), None)
        if unit is None:
            sys.exit(f"handoff: str_top_{short}.spef has no C_UNIT line")
        scales.append(f"{' '.join(unit)} ({short})")

    # The sample bus's checks in every model, against the clock that launches it in each mode
    sample_rows = []
    for mode, clock in SAMPLE_CLOCKS.items():
        for short in CORNERS:
            name = f"str_top_{mode}_{short}.lib"
            arcs = sample_arcs(out / name)
            if len(arcs) != 33:
                sys.exit(f"handoff: {name} has {len(arcs)} sample-bus pins, not 33")
            ranges = []
            for kind in ("setup_rising", "hold_rising"):
                lacking = [pin for pin, groups in arcs.items() if len(groups.get((clock, kind), [])) != 2]
                if lacking:
                    sys.exit(f"handoff: {name} has no {kind} arc against {clock} on {', '.join(lacking)}")
                values = [value for groups in arcs.values() for value in groups[(clock, kind)]]
                ranges.append(f"{min(values):.3f} to {max(values):.3f}")
            sample_rows.append([mode, short, clock, *ranges])

    # Ports that the top's models leave without arcs
    arc_rows = []
    for mode in MODES:
        missing_arcs = ports_without_arcs(out / f"str_top_{mode}_slow.lib")
        arc_rows.append([mode, ", ".join(f"``{name}``" for name in bus_names(missing_arcs)) or "none"])

    # Checkout files of the folder that differ from the stated commit
    git = ["git", "--no-optional-locks"]
    commit = subprocess.run(git + ["rev-parse", "--short", args.commit], capture_output=True, text=True)
    checkout = sorted({str(source) for _, source, _ in views if not source.is_relative_to(args.build)})
    changed = subprocess.run(git + ["diff", "--name-only", commit.stdout.strip(), "--"] + checkout,
                             capture_output=True, text=True)
    if commit.returncode or changed.returncode:
        source_line = "a tree outside git"
    elif changed.stdout.strip():
        names = [f"``{name}``" for name in changed.stdout.split()]
        names = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
        source_line = f"commit ``{commit.stdout.strip()}`` with uncommitted changes to {names}"
    else:
        source_line = f"commit ``{commit.stdout.strip()}``"

    view_rows = [[f"``{name}``", what, f"``{source}``"] for name, source, what in views
                 if not name.startswith("switchover/")]
    view_rows += [[f"``{name}``", what, f"written by ``make {args.target}``"] for name, what in written]
    if sources == Path("."):
        rtl_source = f"the {len(design['files'])} RTL files it lists and ``tests/cases``"
    else:
        rtl_source = f"the {len(design['files'])} RTL files it lists and ``tests/cases``, from ``{sources}``"
    view_rows.append(["``switchover/``", "switchover test",
                      f"``scripts/switchover`` ({len(switchover)} files), ``designs/str_top.json``, {rtl_source}"])

    # A report's checksum, not its date, names the run, so that two hand-offs of one build match byte for byte
    verdict_rows = [[level, f"``{folder}``", f"``{reports[level]['name']}``", reports[level]["verdict"],
                     f"``{hashlib.sha1((folder / 'report.json').read_bytes()).hexdigest()[:8]}``"]
                    for level, folder in (("str_lane", lane_signoff), ("str_top", top_signoff))]

    # Opening paragraphs, filled since they carry paths and file names
    fill = lambda text: textwrap.fill(" ".join(text.split()), width=76, break_long_words=False,
                                      break_on_hyphens=False)
    intro = "\n\n".join([
        fill(f"""These are the views of release {args.release} of the ``str_top`` block for chip integration,
                 with the lane ``str_lane`` that it places four times. The folder is written by ``make
                 {args.target}`` (``scripts/handoff/collect.py``) from {source_line}, and is replaced whole
                 on each run."""),
        fill(f"""The top's layout is the final database in ``{top_results}``, and the lane's that in
                 ``{lane_results}``. Every netlist and SPEF comes from the whole sign-off run of its level.
                 Each file below that a sign-off run read (GDS, database, lane views, mode SDCs and RTL)
                 was checked to be byte for byte the file it read, {checked} comparisons in all.
                 ``SHA256SUMS`` lists every file of the folder."""),
    ])

    # Release of the switchover test's event reports
    switchover_release = args.switchover_release or args.release
    release_option = "" if switchover_release == "1.0" else f" --release {switchover_release}"
    release_note = ""
    if switchover_release != args.release:
        release_note = fill(f"""Release {args.release}'s event reports carry the fields of release {switchover_release},
                                so its test runs with ``--release {switchover_release}``.""") + "\n\n"

    readme = f"""\
======================
Ventotene-STR hand-off
======================

{intro}

{table(["Level", "Sign-off run", "Configuration", "Verdict", "``report.json`` SHA-1"], verdict_rows)}

Only ``PASS`` is signed off. The open items stand in the project's
``signoff/pending``.

Views
=====

{table(["File", "Contents", "Source"], view_rows)}

Netlists
========

The ``.pg.v`` netlists have the supply pins and go with the GDS for LVS. The
``.v`` netlists have the same cells without supply pins, and their net names
are those of the SPEF. The table counts the antenna diodes, fill, decap and
tap cells in each netlist, in the layout and in the flow's own netlist. Fill
cells hold no device, so they are left out of the netlists. The kit needs no
tap cells. {flow_note}

{table(["Netlist", "Antenna diodes", "Fill", "Decap", "Tap"], netlist_rows)}

Timing views
============

Each ``str_top`` Liberty file is written in a session of its own, with one
mode SDC, the cells of one corner and that corner's SPEF, and with no
driving cell at the ports, since the SoC's timing adds its own drivers. The
SPEF files of the three corners come from one extraction a level, scaled
by their ``C_UNIT`` line: {", ".join(scales)}.

The sample bus is captured on ``clk_dsp``, which the block makes from
``clk_w`` or ``clk_n`` in its clock switch. ``write_timing_model`` puts a
check on the pins of its capture clock, so in wide and narrow mode it writes
no arc for ``smp_valid`` and ``smp_data``. ``scripts/handoff/smp_arcs.tcl``
adds them in a second session, from sign-off timing of the same database,
SPEF and SDC, drivers and derates included. Each of the 33 pins gets a
setup and a hold arc against ``clk_w`` in wide mode and ``clk_n`` in narrow
mode, the ports that the controller launches the bus on. The arcs count
from an edge at that pin, so ``clk_dsp``'s latency through the switch is
inside them, and they leave out the driver's delay into the pin, which the
SoC's timing adds from the pin capacitance. Their values are constant. In
shift the bus is ``scan_clk`` data, and ``write_timing_model`` writes those
arcs itself (the shift rows below). Note that ``write_timing_model`` times
its own arcs without the SDC's 5% derates, while the sample bus's arcs in
wide and narrow mode carry them.

{table(["Mode", "Corner", "Clock", "Setup (ns)", "Hold (ns)"], sample_rows)}

The next table lists the ports that carry no arc in each mode's model.
Outside shift the scan ports are static or bounded by ``set_max_delay``
alone, and ``scan_clk`` runs only in shift. In shift the source clocks reach
only the switch gates and test muxes.

{table(["Mode", "Ports without arcs"], arc_rows)}

The common SDCs source ``/opt/signoff/sdc.tcl`` of the sign-off installation,
whose ``at_mean_arrival`` puts the port delays against the mean clock arrival
at the port registers. That file is not part of the hand-off. The SDCs in
``constraints/resolved`` are those that sign-off wrote for each mode and
corner, with every port delay on its reference pin, and read without it.

Pins
====

``str_top_pins.csv`` gives every signal pin of the north edge, west to east,
with its direction, centre, layer, size and group. ``scripts/pin_order.tcl``
writes it from the pins that ``flow/str_top/pins.tcl`` places on the final
top database, and fails if a pin of the layout lies elsewhere.

Switchover test
===============

The test runs in Icarus from ``switchover/``, on the RTL or on the netlists.
Its output goes to ``build/`` inside that folder::

    cd switchover
    scripts/switchover/run.sh{release_option}
    scripts/switchover/run.sh{release_option} --out build/netlist ../str_top.v ../str_lane/str_lane.v

{release_note}The kit is read from ``$PDK_ROOT`` (``/opt/pdk`` if unset). Notes on the
script's options stand in ``switchover/scripts/switchover``.
"""
    (out / "README.rst").write_text(readme)

    sums = []
    for path in sorted(out.rglob("*")):
        if path.is_file() and path.name != "SHA256SUMS":
            sums.append(f"{sha256(path)}  {path.relative_to(out)}")
    (out / "SHA256SUMS").write_text("\n".join(sums) + "\n")
    print(f"handoff: {len(views) + len(written)} views in {out}, {checked} checked against sign-off")


if __name__ == "__main__":
    main()
