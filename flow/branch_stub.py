#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# branch_stub.py : stub abstract and timing views of nlc_branch
# ----------------------------------------------------------------------------
# Stands in for the partition's own views until its flow publishes them. The
# timing follows the partition's port budgets, not a layout: every input is
# due, and every output valid, exactly at the budget counted from the mean
# clock arrival inside, so the top meets the budgets if it meets the stub.

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Stub settings
# ----------------------------------------------------------------------------
WIDTH = 168.0
HEIGHT = 74.0
EAST_PREFIXES = ("est_",)
PIN_LAYERS = ("M4", "M6")
# Track offset and pitch of each pin layer (the kit's track script)
TRACKS = {"M4": (0.012, 0.048), "M6": (0.016, 0.064)}
PIN_WIDTH = {"M4": 0.024, "M6": 0.032}
PIN_DEPTH = 0.2
OBSTRUCTED = ("M1", "M2", "M3", "M4", "M5", "M6")
# Supply straps on M7, VDD and VSS in turn
STRAP_LAYER = "M7"
STRAP_WIDTH = 0.544
STRAP_PITCH = 10.8
STRAP_OFFSET = 2.0

PERIOD = 666.6
UNCERTAINTY = 20.0
INPUT_BUDGET = 300.0
OUTPUT_BUDGET = 350.0
# Insertion delay inside, clock pin to registers (ps), and the least
# clock-to-output of a register stage, by corner
CORNERS = {
    "SS": {"insertion": 140.0, "clock_to_output": 50.0, "drive": 1.5},
    "FF": {"insertion": 80.0, "clock_to_output": 28.0, "drive": 0.9},
}
INPUT_CAPACITANCE = 0.6
CLOCK_CAPACITANCE = 1.5
MAX_CAPACITANCE = 46.0
MAX_TRANSITION = 320.0
LOADS = (0.0, 5.0, 10.0, 20.0, 40.0)
CLOCK_PINS = ("clk",)


# ----------------------------------------------------------------------------
# Ports from the RTL
# ----------------------------------------------------------------------------
def read_constants(paths):
    constants = {}
    for path in paths:
        with open(path) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        for name, value in re.findall(r"localparam\s+(?:int\s+)?(\w+)\s*=\s*([^;]+);", text):
            constants[name] = value.strip()
    return constants


def evaluate(expression, constants, depth=0):
    if depth > 20:
        sys.exit(f"branch_stub.py: constant '{expression}' does not resolve")
    text = re.sub(r"\b[A-Za-z_]\w*\b",
                  lambda word: f"({evaluate(constants[word.group(0)], constants, depth + 1)})"
                  if word.group(0) in constants else word.group(0), expression)
    if not re.fullmatch(r"[\d\s+\-*/()]+", text):
        sys.exit(f"branch_stub.py: '{expression}' is no constant expression")
    return int(eval(text.replace("/", "//")))


def read_ports(path, module, constants):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    match = re.search(r"\bmodule\s+" + module + r"\b[^(]*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"branch_stub.py: no module {module} with an ANSI port list in {path}")
    ports = []
    for declaration in match.group(1).split(","):
        words = re.match(r"\s*(input|output)\s+(?:logic|wire)?\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)\s*$",
                         declaration)
        if not words:
            sys.exit(f"branch_stub.py: unread port declaration '{declaration.strip()}'")
        direction, high, low, name = words.groups()
        width = 1
        if high is not None:
            high, low = evaluate(high, constants), evaluate(low, constants)
            if low != 0:
                sys.exit(f"branch_stub.py: port {name} does not start at bit 0")
            width = high + 1
        ports.append((name, direction, width))
    return ports


def bits(ports):
    for name, direction, width in ports:
        if width == 1:
            yield name, name, direction
        else:
            for bit in range(width):
                yield name, f"{name}[{bit}]", direction


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
def edge_slots(count, layer):
    offset, pitch = TRACKS[layer]
    margin = 1.0
    first = int((margin - offset) / pitch) + 1
    last = int((HEIGHT - margin - offset) / pitch)
    tracks = last - first + 1
    if tracks < 2 * count:
        sys.exit(f"branch_stub.py: {count} pins on {layer} need {2 * count} tracks, the edge has {tracks}")
    step = tracks / count
    return [offset + (first + int((slot + 0.5) * step)) * pitch for slot in range(count)]


def write_lef(ports, module, path):
    sides = {"west": [], "east": []}
    for bus, name, direction in bits(ports):
        side = "east" if bus.startswith(EAST_PREFIXES) else "west"
        sides[side].append((name, direction))

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "  DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {module}", f"  FOREIGN {module} 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;"]
    for side, pins in sides.items():
        by_layer = {layer: pins[index::len(PIN_LAYERS)] for index, layer in enumerate(PIN_LAYERS)}
        for layer, layer_pins in by_layer.items():
            if not layer_pins:
                continue
            half = PIN_WIDTH[layer] / 2
            for (name, direction), y in zip(layer_pins, edge_slots(len(layer_pins), layer)):
                x0, x1 = (0.0, PIN_DEPTH) if side == "west" else (WIDTH - PIN_DEPTH, WIDTH)
                lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;",
                          "    PORT", f"      LAYER {layer} ;",
                          f"        RECT {x0:.3f} {y - half:.3f} {x1:.3f} {y + half:.3f} ;",
                          "    END", f"  END {name}"]

    for index, supply in enumerate(("VDD", "VSS")):
        use = "POWER" if supply == "VDD" else "GROUND"
        lines += [f"  PIN {supply}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {STRAP_LAYER} ;"]
        x = STRAP_OFFSET + index * STRAP_PITCH / 2
        while x + STRAP_WIDTH < WIDTH:
            lines.append(f"        RECT {x:.3f} 0.000 {x + STRAP_WIDTH:.3f} {HEIGHT:.3f} ;")
            x += STRAP_PITCH
        lines += ["    END", f"  END {supply}"]

    lines.append("  OBS")
    for layer in OBSTRUCTED:
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
    lines += ["  END", f"END {module}", "", "END LIBRARY", ""]
    with open(path, "w") as lef:
        lef.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Liberty view
# ----------------------------------------------------------------------------
def scalar(value):
    return f'values("{value:.2f}");'


def load_table(base, slope):
    return 'values("' + ",".join(f"{base + slope * load:.2f}" for load in LOADS) + '");'


def write_liberty(ports, module, corner, path):
    figures = CORNERS[corner]
    insertion = figures["insertion"]
    setup = PERIOD - UNCERTAINTY - INPUT_BUDGET - insertion
    hold = insertion - 10.0
    latest_output = insertion + PERIOD - UNCERTAINTY - OUTPUT_BUDGET
    earliest_output = insertion + figures["clock_to_output"]
    slope = figures["drive"]

    out = [f"/* Stub of {module} at {corner}, from the port budgets; written by flow/branch_stub.py */",
           f"library ({module}_{corner}) {{",
           "  delay_model : table_lookup;", "  time_unit : \"1ps\";", "  voltage_unit : \"1V\";",
           "  current_unit : \"1mA\";", "  leakage_power_unit : \"1pW\";", "  pulling_resistance_unit : \"1kohm\";",
           "  capacitive_load_unit (1,fF);",
           "  input_threshold_pct_rise : 50;", "  input_threshold_pct_fall : 50;",
           "  output_threshold_pct_rise : 50;", "  output_threshold_pct_fall : 50;",
           "  slew_lower_threshold_pct_rise : 10;", "  slew_lower_threshold_pct_fall : 10;",
           "  slew_upper_threshold_pct_rise : 90;", "  slew_upper_threshold_pct_fall : 90;",
           "  slew_derate_from_library : 1.0;",
           "  nom_process : 1.0;", f"  nom_temperature : {100.0 if corner == 'SS' else 0.0};",
           f"  nom_voltage : {0.63 if corner == 'SS' else 0.77};",
           "  lu_table_template (load_table) {", "    variable_1 : total_output_net_capacitance;",
           '    index_1("' + ",".join(f"{load:.1f}" for load in LOADS) + '");', "  }",
           f"  cell ({module}) {{", "    area : %.3f;" % (WIDTH * HEIGHT), "    is_macro_cell : true;",
           "    dont_use : true;", "    dont_touch : true;"]

    def constraint(kind, value):
        return [f"      timing () {{", '        related_pin : "clk";', f"        timing_type : {kind};",
                f"        rise_constraint (scalar) {{ {scalar(value)} }}",
                f"        fall_constraint (scalar) {{ {scalar(value)} }}", "      }"]

    widths = sorted({width for _, _, width in ports if width > 1})
    types = []
    for width in widths:
        types += [f"  type (bus_{width}) {{", "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {width};", f"    bit_from : {width - 1};", "    bit_to : 0;", "  }"]
    out[out.index(f"  cell ({module}) {{"):0] = types

    open_bus = None
    for bus, name, direction in bits(ports):
        width = next(width for port, _, width in ports if port == bus)
        if open_bus and open_bus != bus:
            out.append("    }")
            open_bus = None
        if width > 1 and open_bus is None:
            out += [f'    bus ("{bus}") {{', f"      bus_type : bus_{width};", f"      direction : {direction};"]
            open_bus = bus
        out += [f'    pin ("{name}") {{', f"      direction : {direction};"]
        if name in CLOCK_PINS:
            out += ["      clock : true;", f"      capacitance : {CLOCK_CAPACITANCE};",
                    f"      max_transition : {MAX_TRANSITION};"]
            for kind, value in (("min_clock_tree_path", insertion * 0.9), ("max_clock_tree_path", insertion)):
                out += ["      timing () {", "        timing_sense : positive_unate;",
                        f"        timing_type : {kind};",
                        f"        cell_rise (scalar) {{ {scalar(value)} }}",
                        f"        cell_fall (scalar) {{ {scalar(value)} }}", "      }"]
        elif direction == "input":
            out += [f"      capacitance : {INPUT_CAPACITANCE};", f"      max_transition : {MAX_TRANSITION};"]
            out += constraint("setup_rising", setup) + constraint("hold_rising", hold)
        else:
            out += [f"      capacitance : 0.0;", f"      max_capacitance : {MAX_CAPACITANCE};"]
            for delay in (latest_output, earliest_output):
                out += ["      timing () {", '        related_pin : "clk";', "        timing_type : rising_edge;",
                        f"        cell_rise (load_table) {{ {load_table(delay, slope)} }}",
                        f"        cell_fall (load_table) {{ {load_table(delay, slope)} }}",
                        f"        rise_transition (load_table) {{ {load_table(8.0, 2.0 * slope)} }}",
                        f"        fall_transition (load_table) {{ {load_table(8.0, 2.0 * slope)} }}", "      }"]
        out.append("    }")
    if open_bus:
        out.append("    }")
    out += ["  }", "}", ""]
    with open(path, "w") as lib:
        lib.write("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description="Stub LEF and Liberty of the partition from its RTL ports.")
    parser.add_argument("--rtl", required=True, help="source that declares the module")
    parser.add_argument("--package", nargs="*", default=[], help="sources of the constants in its port widths")
    parser.add_argument("--module", default="nlc_branch")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib-prefix", required=True, help="written as PREFIX_SS.lib and PREFIX_FF.lib")
    args = parser.parse_args()

    ports = read_ports(args.rtl, args.module, read_constants(args.package))
    if not any(name in CLOCK_PINS for name, _, _ in ports):
        sys.exit(f"branch_stub.py: {args.module} has no clock pin {CLOCK_PINS[0]}")
    write_lef(ports, args.module, args.lef)
    for corner in CORNERS:
        write_liberty(ports, args.module, corner, f"{args.lib_prefix}_{corner}.lib")
    pins = sum(1 for _ in bits(ports))
    print(f"branch_stub.py: {args.module} with {len(ports)} ports, {pins} pins, {WIDTH} x {HEIGHT} um")


if __name__ == "__main__":
    main()
