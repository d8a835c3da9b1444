#!/usr/bin/env python3
"""Provisional fec_engine views for top-level trials, carrying the partition budget in place of measured arcs."""

import argparse
import json
import pathlib

WIDTH = 225.0
HEIGHT = 128.0
PERIOD_PS = 709.0
BUDGET_PS = PERIOD_PS / 2

# track grids of the kit, relative to an origin on the 1.728 um lattice
M5_OFFSET, M5_PITCH = 0.012, 0.048
M7_OFFSET, M7_PITCH = 0.016, 0.064
PIN_PITCH_TRACKS = 10
PIN_DEPTH = 0.192
PIN_WIDTH = 0.024

# supply straps on M7 as the engine's grid lays them: a VDD and a VSS strap every 8.64 um
STRAP_WIDTH = 0.544
STRAP_PITCH = 8.64
STRAP_SPACING = 0.8
STRAP_OFFSET = 1.08 + 2.0

# The budget holds at the slow corner. The other corners scale it by the kit flop's
# clock-to-output delay (DFFHQNx1, RVT, 1 fF and 10 ps) against the slow corner's 76.5 ps.
CORNERS = {"SS": (0.63, 100, 1.0), "TT": (0.70, 25, 51.8 / 76.5), "FF": (0.77, 0, 37.1 / 76.5)}


def bus(name, width, direction):
    return [(f"{name}[{bit}]", direction) for bit in range(width)]


# West group faces the ingress side of the station, east group the egress side.
WEST_PINS = bus("in_data", 128, "input") + [
    ("in_valid", "input"),
    ("in_last", "input"),
    ("in_ready", "output"),
]
MIDDLE_PINS = (
    [
        ("ctl_mbist_start", "input"),
        ("sts_busy", "output"),
        ("sts_done", "output"),
        ("sts_sched_valid", "output"),
        ("sts_error", "output"),
        ("sts_mbist_done", "output"),
        ("sts_mbist_fail", "output"),
        ("sts_replay", "output"),
        ("sts_op_issue", "output"),
        ("scan_en", "input"),
        ("test_mode", "input"),
    ]
    + bus("scan_in", 4, "input")
    + bus("scan_out", 4, "output")
    + [("rst_n", "input"), ("clk", "input")]
)
EAST_PINS = [
    ("out_ready", "input"),
    ("out_last", "output"),
    ("out_valid", "output"),
] + bus("out_data", 128, "output")


def pin_positions(planned):
    """Pin centres along the south edge: the engine floorplan's where it has one, else each group centred in its third."""
    if planned:
        directions = dict(WEST_PINS + MIDDLE_PINS + EAST_PINS)
        return [(name, directions[name], x) for name, x in sorted(planned.items(), key=lambda item: item[1])]
    track = M5_PITCH * PIN_PITCH_TRACKS
    placed = []
    for group, centre in ((WEST_PINS, WIDTH / 6), (MIDDLE_PINS, WIDTH / 2), (EAST_PINS, 5 * WIDTH / 6)):
        start = centre - track * (len(group) - 1) / 2
        for index, (name, direction) in enumerate(group):
            wanted = start + index * track
            steps = round((wanted - M5_OFFSET) / M5_PITCH)
            placed.append((name, direction, M5_OFFSET + steps * M5_PITCH))
    return placed


def write_lef(path, planned):
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO fec_engine",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for name, direction, x in pin_positions(planned):
        use = "CLOCK" if name == "clk" else "SIGNAL"
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction.upper()} ;",
            f"    USE {use} ;",
            "    PORT",
            "      LAYER M5 ;",
            f"        RECT {x - PIN_WIDTH / 2:.3f} 0.000 {x + PIN_WIDTH / 2:.3f} {PIN_DEPTH:.3f} ;",
            "    END",
            f"  END {name}",
        ]
    for net, use, first in (
        ("VDD", "POWER", STRAP_OFFSET + STRAP_WIDTH / 2),
        ("VSS", "GROUND", STRAP_OFFSET + 1.5 * STRAP_WIDTH + STRAP_SPACING),
    ):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M7 ;"]
        x = first
        while x + STRAP_WIDTH / 2 < WIDTH - 1.08:
            steps = round((x - M7_OFFSET) / M7_PITCH)
            centre = M7_OFFSET + steps * M7_PITCH
            lines.append(f"        RECT {centre - STRAP_WIDTH / 2:.3f} 0.000 {centre + STRAP_WIDTH / 2:.3f} {HEIGHT:.3f} ;")
            x += STRAP_PITCH
        lines += ["    END", f"  END {net}"]
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M6"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
    # M5 stays open below the pins so that the router can reach them from the south.
    lines += ["    LAYER M5 ;", f"      RECT 0.000 0.400 {WIDTH:.3f} {HEIGHT:.3f} ;"]
    lines += ["  END", "END fec_engine", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def write_liberty(path, corner, volts, degrees, scale):
    budget = BUDGET_PS * scale
    out = []
    emit = out.append
    emit(f"library (fec_engine_{corner}) {{")
    emit("  delay_model : table_lookup ;")
    emit('  time_unit : "1ps" ;')
    emit('  voltage_unit : "1V" ;')
    emit('  current_unit : "1mA" ;')
    emit('  leakage_power_unit : "1pW" ;')
    emit('  pulling_resistance_unit : "1kohm" ;')
    emit("  capacitive_load_unit (1, ff) ;")
    emit(f"  nom_voltage : {volts} ;")
    emit(f"  nom_temperature : {degrees} ;")
    emit("  nom_process : 1 ;")
    emit(f"  voltage_map (VDD, {volts}) ;")
    emit("  voltage_map (VSS, 0) ;")
    for key in ("input_threshold_pct_rise", "input_threshold_pct_fall", "output_threshold_pct_rise", "output_threshold_pct_fall"):
        emit(f"  {key} : 50 ;")
    for key in ("slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall"):
        emit(f"  {key} : 10 ;")
    for key in ("slew_upper_threshold_pct_rise", "slew_upper_threshold_pct_fall"):
        emit(f"  {key} : 90 ;")
    emit("  default_max_transition : 320 ;")
    emit("  lu_table_template (load_table) {")
    emit("    variable_1 : total_output_net_capacitance ;")
    emit('    index_1 ("1, 5, 20, 80") ;')
    emit("  }")
    emit("  lu_table_template (slew_table) {")
    emit("    variable_1 : related_pin_transition ;")
    emit('    index_1 ("5, 40, 160") ;')
    emit("  }")
    emit("  type (bus128) { base_type : array ; data_type : bit ; bit_width : 128 ; bit_from : 127 ; bit_to : 0 ; }")
    emit("  type (bus4) { base_type : array ; data_type : bit ; bit_width : 4 ; bit_from : 3 ; bit_to : 0 ; }")
    emit("  cell (fec_engine) {")
    emit(f"    area : {WIDTH * HEIGHT:.1f} ;")
    emit("    is_macro_cell : true ;")
    emit("    dont_use : true ;")
    emit("    dont_touch : true ;")
    emit('    pg_pin (VDD) { pg_type : primary_power ; voltage_name : "VDD" ; }')
    emit('    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : "VSS" ; }')

    def load_values(base):
        return ", ".join(f"{base + 1.2 * load:.1f}" for load in (1, 5, 20, 80))

    def slew_values():
        return ", ".join(f"{8 + 1.5 * load:.1f}" for load in (1, 5, 20, 80))

    def input_body(indent):
        emit(f"{indent}direction : input ;")
        emit(f"{indent}capacitance : 0.8 ;")
        emit(f'{indent}related_power_pin : "VDD" ;')
        emit(f'{indent}related_ground_pin : "VSS" ;')
        emit(f"{indent}timing () {{")
        emit(f'{indent}  related_pin : "clk" ;')
        emit(f"{indent}  timing_type : setup_rising ;")
        emit(f'{indent}  rise_constraint (scalar) {{ values ("{budget:.1f}") ; }}')
        emit(f'{indent}  fall_constraint (scalar) {{ values ("{budget:.1f}") ; }}')
        emit(f"{indent}}}")
        emit(f"{indent}timing () {{")
        emit(f'{indent}  related_pin : "clk" ;')
        emit(f"{indent}  timing_type : hold_rising ;")
        emit(f'{indent}  rise_constraint (scalar) {{ values ("0.0") ; }}')
        emit(f'{indent}  fall_constraint (scalar) {{ values ("0.0") ; }}')
        emit(f"{indent}}}")

    def output_body(indent):
        emit(f"{indent}direction : output ;")
        emit(f"{indent}max_capacitance : 80 ;")
        emit(f'{indent}related_power_pin : "VDD" ;')
        emit(f'{indent}related_ground_pin : "VSS" ;')
        emit(f"{indent}timing () {{")
        emit(f'{indent}  related_pin : "clk" ;')
        emit(f"{indent}  timing_type : rising_edge ;")
        for table in ("cell_rise", "cell_fall"):
            emit(f'{indent}  {table} (load_table) {{ values ("{load_values(budget)}") ; }}')
        for table in ("rise_transition", "fall_transition"):
            emit(f'{indent}  {table} (load_table) {{ values ("{slew_values()}") ; }}')
        emit(f"{indent}}}")

    emit("    pin (clk) {")
    emit("      direction : input ;")
    emit("      clock : true ;")
    emit("      capacitance : 1.5 ;")
    emit('      related_power_pin : "VDD" ;')
    emit('      related_ground_pin : "VSS" ;')
    emit("    }")
    single_in = ["rst_n", "in_valid", "in_last", "out_ready", "ctl_mbist_start", "scan_en", "test_mode"]
    single_out = ["in_ready", "out_valid", "out_last"] + [name for name, direction in MIDDLE_PINS if name.startswith("sts_")]
    for name in single_in:
        emit(f"    pin ({name}) {{")
        input_body("      ")
        emit("    }")
    for name in single_out:
        emit(f"    pin ({name}) {{")
        output_body("      ")
        emit("    }")
    for name, kind, width, direction in (
        ("in_data", "bus128", 128, "input"),
        ("out_data", "bus128", 128, "output"),
        ("scan_in", "bus4", 4, "input"),
        ("scan_out", "bus4", 4, "output"),
    ):
        emit(f"    bus ({name}) {{")
        emit(f"      bus_type : {kind} ;")
        (input_body if direction == "input" else output_body)("      ")
        emit("    }")
    emit("  }")
    emit("}")
    path.write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--engine-floorplan", type=pathlib.Path, help="floorplan.json of the engine, for its outline and pins")
    args = parser.parse_args()
    global WIDTH, HEIGHT
    planned = {}
    if args.engine_floorplan and args.engine_floorplan.exists():
        plan = json.loads(args.engine_floorplan.read_text())
        WIDTH, HEIGHT = plan["die"][2], plan["die"][3]
        planned = plan["pins"]
    args.folder.mkdir(parents=True, exist_ok=True)
    write_lef(args.folder / "fec_engine.lef", planned)
    for corner, (volts, degrees, scale) in CORNERS.items():
        write_liberty(args.folder / f"fec_engine_{corner}.lib", corner, volts, degrees, scale)


if __name__ == "__main__":
    main()
