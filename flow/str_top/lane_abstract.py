#!/usr/bin/env python3
# Stand-in str_lane LEF and Liberty from the lane's outline and pin order, until the lane flow writes its own
import argparse
import pathlib

# Lane ports as the lane's pin script places them on its east edge: clk_dsp at the middle,
# inputs upward from it and the report, status and scan pins downward, buses in bit order
UPWARD = [("rst_n", "input", 1), ("smp_valid", "input", 2), ("smp_iq", "input", 12),
          ("cfg_valid", "input", 1), ("cfg_slot", "input", 1), ("cfg_data", "input", 54)]
DOWNWARD = [("rpt_ready", "input", 1), ("rpt_valid", "output", 1), ("rpt_data", "output", 32),
            ("stat_active", "output", 2), ("scan_en", "input", 1), ("scan_in", "input", 4),
            ("scan_out", "output", 4)]
PORTS = [("clk_dsp", "input", 1)] + UPWARD + DOWNWARD

# Assumed lane timing per corner (ns): clock insertion to the boundary registers, register
# setup, hold and clock-to-output, and the pin-to-register wiring on either side
CORNERS = {
    "slow": dict(latency=1.00, setup=0.15, hold=0.05, clock_to_q=0.40, wire_in=0.20, wire_out=0.25,
                 reset_tree=1.50, drive=2.2),
    "typ": dict(latency=0.65, setup=0.10, hold=0.03, clock_to_q=0.25, wire_in=0.14, wire_out=0.16,
                reset_tree=0.95, drive=1.5),
    "fast": dict(latency=0.45, setup=0.06, hold=0.02, clock_to_q=0.15, wire_in=0.10, wire_out=0.10,
                 reset_tree=0.65, drive=1.0),
}
CONDITIONS = {"slow": (1.08, 125), "typ": (1.20, 25), "fast": (1.32, -40)}

PIN_PITCH = 2.52
PIN_GAP = 5.04
PIN_DEPTH = 1.0
PIN_WIDTH = 0.2
STRAP_WIDTH = 2.2
STRAP_PITCH = 75.6
STRAP_OFFSET = 13.6


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def write_if_changed(path, text):
    # Unchanged views keep their date, so the flow does not run again for nothing
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def write_lef(path, width, height):
    middle = height / 2
    places = [("clk_dsp", "input", middle)]
    for ports, step in ((UPWARD, PIN_PITCH), (DOWNWARD, -PIN_PITCH)):
        y = middle + (PIN_GAP if step > 0 else -PIN_GAP)
        for name, direction, size in ports:
            for bit in bits(name, size):
                places.append((bit, direction, y))
                y += step

    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO str_lane",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN str_lane 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    # Signal pins on Metal3 along the east edge
    for bit, direction, centre in places:
        lines += [
            f"  PIN {bit}",
            f"    DIRECTION {direction.upper()} ;",
            "    USE CLOCK ;" if bit == "clk_dsp" else "    USE SIGNAL ;",
            "    PORT",
            "      LAYER Metal3 ;",
            f"        RECT {width - PIN_DEPTH:.3f} {centre - PIN_WIDTH / 2:.3f} "
            f"{width:.3f} {centre + PIN_WIDTH / 2:.3f} ;",
            "    END",
            f"  END {bit}",
        ]

    # Supply straps on TopMetal1 over the full height, VDD and VSS alternating
    for net, use, offset in (("VDD", "POWER", STRAP_OFFSET), ("VSS", "GROUND", STRAP_OFFSET + STRAP_PITCH / 2)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        x = offset
        while x + STRAP_WIDTH < width:
            lines += [
                "    PORT",
                "      LAYER TopMetal1 ;",
                f"        RECT {x:.3f} 0.000 {x + STRAP_WIDTH:.3f} {height:.3f} ;",
                "    END",
            ]
            x += STRAP_PITCH
        lines.append(f"  END {net}")

    # The lane owns Metal1 to Metal5 everywhere
    lines += ["  OBS"]
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        inset = PIN_DEPTH + 0.5 if layer == "Metal3" else 0.0
        lines += [f"    LAYER {layer} ;", f"      RECT 0 0 {width - inset:.3f} {height:.3f} ;"]
    lines += ["  END", "END str_lane", "END LIBRARY", ""]
    write_if_changed(path, "\n".join(lines))


def table(name, value):
    return [f"          {name} (scalar) {{", f'            values ("{value:.4f}") ;', "          }"]


def load_table(name, intrinsic, drive):
    loads = [0.001, 0.01, 0.05, 0.2]
    values = ", ".join(f"{intrinsic + drive * load:.4f}" for load in loads)
    return [
        f"          {name} (load_4) {{",
        f'            index_1 ("{", ".join(str(load) for load in loads)}") ;',
        f'            values ("{values}") ;',
        "          }",
    ]


def write_liberty(path, corner, width, height):
    figures = CORNERS[corner]
    voltage, temperature = CONDITIONS[corner]
    latency = figures["latency"]
    input_setup = figures["wire_in"] + figures["setup"] - latency
    input_hold = figures["hold"] + latency - figures["wire_in"]
    output_delay = latency + figures["clock_to_q"] + figures["wire_out"]
    reset_recovery = figures["reset_tree"] + figures["setup"] - latency
    reset_removal = figures["hold"] + latency - 0.8 * figures["reset_tree"]
    enable_setup = 0.8 * figures["reset_tree"] + figures["setup"] - latency
    enable_hold = figures["hold"] + latency - 0.6 * figures["reset_tree"]

    lines = [
        f"library (str_lane_{corner}) {{",
        '  comment : "stand-in abstract from the planned lane outline";',
        "  delay_model : table_lookup;",
        "  capacitive_load_unit (1,pf);",
        '  current_unit : "1uA";',
        '  leakage_power_unit : "1pW";',
        '  pulling_resistance_unit : "1kohm";',
        '  time_unit : "1ns";',
        '  voltage_unit : "1V";',
        "  input_threshold_pct_fall : 50;",
        "  input_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  slew_lower_threshold_pct_fall : 20;",
        "  slew_lower_threshold_pct_rise : 20;",
        "  slew_upper_threshold_pct_fall : 80;",
        "  slew_upper_threshold_pct_rise : 80;",
        "  slew_derate_from_library : 1;",
        f"  nom_process : 1;",
        f"  nom_temperature : {temperature};",
        f"  nom_voltage : {voltage};",
        f"  operating_conditions (str_lane_{corner}) {{",
        "    process : 1;",
        f"    temperature : {temperature};",
        f"    voltage : {voltage};",
        "  }",
        f"  default_operating_conditions : str_lane_{corner};",
        "  lu_table_template (load_4) {",
        "    variable_1 : total_output_net_capacitance;",
        '    index_1 ("0.001, 0.01, 0.05, 0.2");',
        "  }",
        "  cell (str_lane) {",
        f"    area : {width * height:.3f};",
        "    is_macro_cell : true;",
    ]

    for name, direction, size in PORTS:
        bus = size > 1
        if bus:
            lines += [
                f"    type (bus_{name}) {{",
                "      base_type : array;",
                "      data_type : bit;",
                f"      bit_width : {size};",
                f"      bit_from : {size - 1};",
                "      bit_to : 0;",
                "      downto : true;",
                "    }",
                f"    bus ({name}) {{",
                f"      bus_type : bus_{name};",
            ]
        else:
            lines.append(f"    pin ({name}) {{")
        lines.append(f"      direction : {direction};")

        if name == "clk_dsp":
            lines += ["      clock : true;", "      capacitance : 0.005;"]
            for kind, value in (("max_clock_tree_path", latency), ("min_clock_tree_path", 0.95 * latency)):
                lines += ["      timing () {", f"        timing_type : {kind};", "        timing_sense : positive_unate;",
                          *table("cell_rise", value), *table("cell_fall", value), "      }"]
        elif direction == "input":
            if name == "rst_n":
                checks = (("recovery_rising", reset_recovery), ("removal_rising", reset_removal))
            elif name == "scan_en":
                checks = (("setup_rising", enable_setup), ("hold_rising", enable_hold))
            else:
                checks = (("setup_rising", input_setup), ("hold_rising", input_hold))
            lines.append("      capacitance : 0.003;")
            for kind, value in checks:
                lines += ["      timing () {", '        related_pin : "clk_dsp";', f"        timing_type : {kind};",
                          *table("rise_constraint", value), *table("fall_constraint", value), "      }"]
        else:
            lines += ["      max_capacitance : 0.2;", "      timing () {", '        related_pin : "clk_dsp";',
                      "        timing_type : rising_edge;",
                      *load_table("cell_rise", output_delay, figures["drive"]),
                      *load_table("cell_fall", output_delay, figures["drive"]),
                      *load_table("rise_transition", 0.03, 2 * figures["drive"]),
                      *load_table("fall_transition", 0.03, 2 * figures["drive"]), "      }"]
        lines.append("    }")

    lines += ["  }", "}", ""]
    write_if_changed(path, "\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    width = arguments.width
    height = arguments.height

    arguments.out.mkdir(parents=True, exist_ok=True)
    write_lef(arguments.out / "str_lane.lef", width, height)
    for corner in CORNERS:
        write_liberty(arguments.out / f"str_lane_{corner}.lib", corner, width, height)
    write_if_changed(arguments.out / "README",
        "Stand-in views of str_lane from the lane's outline and pin order, for the top until the lane flow writes its abstract.\n")


if __name__ == "__main__":
    main()
