#!/usr/bin/env python3
# Floorplan check cases
import os

HERE = os.path.dirname(os.path.abspath(__file__))
DIE = (0, 0, 212000, 53000)
ROW_TOP = 1080 + 270 * 185

MACROS = [("u_type_table", "fakeram7_256x32", 8360)] \
    + [(f"u_schema_bank_{i}", "fakeram_256x64", 16720) for i in range(4)] \
    + [(f"u_stack_{i}", "fakeregfile_64x64", 8360) for i in range(2)] \
    + [(f"u_length_cache_{i}", "fakeregfile_128x64", 8360) for i in range(2)] \
    + [(f"u_read_bank_{i}", "fakeregfile_64x64", 8360) for i in range(4)] \
    + [(f"u_out_bank_{i}", "fakeregfile_128x64", 8360) for i in range(4)]

WEST_PINS = ["core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n", "scan_en", "test_mode", "ahb_hsel",
             "ahb_hreadyout"] + [f"scan_in[{i}]" for i in range(16)] + [f"scan_out[{i}]" for i in range(16)]
NORTH_PINS = ["cmd_valid", "cmd_ready", "m_axi_arvalid", "m_axi_rvalid", "m_axi_rready"]
SOUTH_PINS = ["out_valid", "out_ready"]
OUTPUTS = {"cmd_ready", "m_axi_arvalid", "m_axi_rready", "out_valid", "ahb_hreadyout"}


def flop_name(chain, position):
    return f"u_chain_{chain}_reg_{position}"


# Write one DEF; each keyword plants one fault
def write_case(file_name, title, routed=True, die=DIE, rows="DO 3885 BY 185 STEP 54 270",
               macro_y=5400, macro_changes=None, drop_macro=None, extra_cells=(), pin_sides=None,
               extra_pins=(), pin_layers=None, net_changes=None, extra_nets=(), clock_moves=(), extra_clock_loads=()):
    macro_changes = macro_changes or {}
    pin_sides = pin_sides or {}
    pin_layers = pin_layers or {}
    net_changes = net_changes or {}
    lines = [f"# Written by make_cases.py: {title}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN laburnum_ser ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;",
             f"ROW ROW_0 asap7sc7p5t 1080 1080 N {rows} ;"]

    # Place macros in one row
    components = []
    x = 4000
    for index, (name, master, width) in enumerate(MACROS):
        orient = "N" if index % 2 == 0 else "FN"
        y = macro_y
        if name in macro_changes:
            orient = macro_changes[name].get("orient", orient)
            y = macro_changes[name].get("y", y)
        if name != drop_macro:
            components.append(f"- {name} {master} + FIXED ( {x} {y} ) {orient} ;")
        x += width + (3000 if index in (4, 8, 12) else 1000)

    # Place flops and helpers in the top band
    flops = []
    for chain in range(16):
        for position in range(2):
            flops.append(flop_name(chain, position))
            components.append(f"- {flop_name(chain, position)} SDFHx1_ASAP7_75t_L + PLACED "
                              f"( {20000 + chain * 8000 + position * 2000} {ROW_TOP} ) N ;")
    components += [
        f"- u_core_reset.release_stage_reg_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 {ROW_TOP} ) N ;",
        f"- clock_buffer_core BUFx4_ASAP7_75t_L + PLACED ( 8000 {ROW_TOP - 270} ) N ;",
        f"- scan_enable_buffer BUFx2_ASAP7_75t_L + PLACED ( 8000 {ROW_TOP - 540} ) N ;",
        f"- scan_hold_3 HB1xp67_ASAP7_75t_L + PLACED ( 46000 {ROW_TOP - 270} ) N ;",
        f"- scan_invert_5 INVx1_ASAP7_75t_L + PLACED ( 62000 {ROW_TOP - 270} ) N ;",
        f"- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 {ROW_TOP} ) N ;",
        "- out_valid_driver BUFx2_ASAP7_75t_L + PLACED ( 30000 1350 ) N ;",
    ]
    components += list(extra_cells)
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components
    lines.append("END COMPONENTS")

    # Place pins by interface
    pins = []

    def add_pin(name, side, position):
        direction = "OUTPUT" if name in OUTPUTS or name.startswith("scan_out") else "INPUT"
        side = pin_sides.get(name, side)
        layer = pin_layers.get(name, "M4" if side in ("west", "east") else "M5")
        if side == "west":
            x, y, shape = 70, position, "( -70 -18 ) ( 70 18 )"
        elif side == "east":
            x, y, shape = die[2] - 70, position, "( -70 -18 ) ( 70 18 )"
        elif side == "north":
            x, y, shape = position, die[3] - 70, "( -18 -70 ) ( 18 70 )"
        else:
            x, y, shape = position, 70, "( -18 -70 ) ( 18 70 )"
        pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                    f"  + PORT\n    + LAYER {layer} {shape}\n    + PLACED ( {x} {y} ) N ;")

    for index, name in enumerate(WEST_PINS):
        add_pin(name, "west", 2000 + index * 1200)
    for index, name in enumerate(NORTH_PINS):
        add_pin(name, "north", 40000 + index * 2000)
    for index, name in enumerate(SOUTH_PINS):
        add_pin(name, "south", 30000 + index * 2000)
    for name, side, position in extra_pins:
        add_pin(name, side, position)
    for name, x in (("VDD", 100000), ("VSS", 110000)):
        use = "POWER" if name == "VDD" else "GROUND"
        pins.append(f"- {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}\n"
                    f"  + PORT\n    + LAYER M9 ( -800 -26000 ) ( 800 26000 )\n    + FIXED ( {x} 26500 ) N ;")
    lines.append(f"PINS {len(pins)} ;")
    lines += pins
    lines.append("END PINS")

    # Draw the supply mesh
    lines += [
        "SPECIALNETS 2 ;",
        "- VDD ( * VDD ) + USE POWER\n  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 210870 1080 )\n"
        "    NEW M8 1600 + SHAPE STRIPE ( 2000 26500 ) ( 210000 26500 )\n"
        "    NEW M9 1600 + SHAPE STRIPE ( 100000 500 ) ( 100000 52500 ) VIA89 ;",
        "- VSS ( * VSS ) + USE GROUND\n  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 210870 1350 )\n"
        "    NEW M8 1600 + SHAPE STRIPE ( 2000 30500 ) ( 210000 30500 )\n"
        "    NEW M9 1600 + SHAPE STRIPE ( 110000 500 ) ( 110000 52500 ) VIA89 ;",
        "END SPECIALNETS",
    ]

    # Connect clocks, scan enable and chains
    nets = []

    def add_net(name, connections, use=None, route="M2 ( 1000 1000 ) ( 2000 * )"):
        connections, route = net_changes.get(name, (connections, route))
        text = f"- {name} " + " ".join(f"( {a} {b} )" for a, b in connections)
        if use:
            text += f" + USE {use}"
        if routed and route:
            text += f"\n  + ROUTED {route}"
        nets.append(text + " ;")

    fabric_flops = [flop_name(0, 0), flop_name(0, 1)]
    core_flops = [flop for flop in flops if flop not in fabric_flops]
    for flop, target in clock_moves:
        (fabric_flops if target == "fabric" else core_flops).append(flop)
        (core_flops if target == "fabric" else fabric_flops).remove(flop)
    add_net("core_clk", [("PIN", "core_clk"), ("clock_buffer_core", "A")], "CLOCK",
            "M4 ( 140 2000 ) ( 8000 * ) VIA45 ( 8000 2000 ) NEW M5 ( 8000 2000 ) ( * 49000 )")
    add_net("core_clk_leaf", [("clock_buffer_core", "Y")] + [(f, "CLK") for f in core_flops]
            + [("u_core_reset.release_stage_reg_0", "CLK")] + [(f, "CLK") for f in extra_clock_loads], "CLOCK",
            "M2 ( 8100 48900 ) ( 60000 * ) VIA23 ( 60000 48900 ) NEW M3 ( 60000 48900 ) ( * 49000 )")
    add_net("fabric_clk", [("PIN", "fabric_clk")] + [(f, "CLK") for f in fabric_flops], "CLOCK",
            "M4 ( 140 3200 ) ( 20000 * ) VIA34 ( 20000 3200 ) NEW M3 ( 20000 3200 ) ( * 49000 )")
    add_net("scan_en", [("PIN", "scan_en"), ("scan_enable_buffer", "A")], None,
            "M4 ( 140 6800 ) ( 8000 * ) VIA45 ( 8000 6800 ) NEW M5 ( 8000 6800 ) ( * 48400 ) VIA56 ( 8000 48400 )"
            " NEW M6 ( 8000 48400 ) ( 9000 * ) VIA67 ( 9000 48400 ) NEW M7 ( 9000 48400 ) ( * 48600 )")
    add_net("scan_enable_tree", [("scan_enable_buffer", "Y")] + [(f, "SE") for f in flops])
    data_loads = []
    for chain in range(16):
        first, second = flop_name(chain, 0), flop_name(chain, 1)
        add_net(f"scan_in[{chain}]", [("PIN", f"scan_in[{chain}]"), (first, "SI")])
        if chain == 3:
            add_net("chain_3_link", [(first, "QN"), ("scan_hold_3", "A")])
            add_net("chain_3_link_held", [("scan_hold_3", "Y"), (second, "SI"), (second, "D")])
        elif chain == 5:
            add_net("chain_5_link", [(first, "QN"), ("scan_invert_5", "A")])
            add_net("chain_5_link_inverted", [("scan_invert_5", "Y"), (second, "SI"), (second, "D")])
        else:
            add_net(f"chain_{chain}_link", [(first, "QN"), (second, "SI"), (second, "D")])
        add_net(f"scan_out[{chain}]", [(second, "QN"), ("PIN", f"scan_out[{chain}]")])
        data_loads.append((first, "D"))
    add_net("data_in", [("PIN", "cmd_valid")] + data_loads + [("u_core_reset.release_stage_reg_0", "D")],
            None, "M5 ( 40000 52930 ) ( * 48000 ) VIA45 ( 40000 48000 ) NEW M4 ( 40000 48000 ) ( 150000 * )")
    add_net("out_valid_raw", [("u_core_reset.release_stage_reg_0", "QN"), ("out_valid_driver", "A")])
    add_net("out_valid", [("out_valid_driver", "Y"), ("PIN", "out_valid")], None, "M5 ( 30000 1350 ) ( * 70 )")
    for name, connections, use, route in extra_nets:
        add_net(name, connections, use, route)
    lines.append(f"NETS {len(nets)} ;")
    lines += nets
    lines += ["END NETS", "END DESIGN"]

    with open(os.path.join(HERE, file_name), "w") as stream:
        stream.write("\n".join(lines) + "\n")


# Passing cases
write_case("good_placed.def", "placed design that meets every target", routed=False)
write_case("good_routed.def", "routed design that meets every target")

# Failing cases
write_case("bad_outline.def", "outline of 3:1", routed=False, die=(0, 0, 212000, 70000))
write_case("bad_utilization.def", "rows too few for 56% utilization", routed=False,
           rows="DO 3885 BY 150 STEP 54 270")
write_case("bad_macros.def", "sixteen macros, one turned R180, one above the row", routed=False,
           drop_macro="u_read_bank_3",
           macro_changes={"u_schema_bank_2": {"orient": "S"}, "u_stack_1": {"y": 30000}})
write_case("bad_keepout.def", "buffer inside a macro keep-out", routed=False,
           extra_cells=["- keepout_intruder BUFx2_ASAP7_75t_L + PLACED ( 13500 20000 ) N ;"])
write_case("bad_pins.def", "pins on the wrong edges and a pin of no interface", routed=False,
           pin_sides={"out_valid": "north", "scan_in[3]": "east"},
           extra_pins=[("debug_probe", "west", 45000)])
write_case("bad_layers.def", "signal pin and wire above M7",
           pin_layers={"cmd_valid": "M8"},
           net_changes={"scan_en": ([("PIN", "scan_en"), ("scan_enable_buffer", "A")],
                                    "M7 ( 8000 6800 ) ( * 40000 ) VIA78 ( 8000 40000 ) NEW M8 ( 8000 40000 ) ( 9000 * )")})
write_case("bad_chain_clock.def", "chain 0 holds a core_clk flop and one flop is left off every chain",
           routed=False, clock_moves=[(flop_name(0, 1), "core")],
           extra_cells=[f"- u_cmd_queue.valid_reg SDFHx1_ASAP7_75t_L + PLACED ( 150000 {ROW_TOP} ) N ;"],
           extra_clock_loads=["u_cmd_queue.valid_reg"])
write_case("bad_chain_break.def", "chain 7 forks into chain 8", routed=False,
           net_changes={"chain_7_link": ([(flop_name(7, 0), "QN"), (flop_name(7, 1), "SI"), (flop_name(8, 1), "SI")],
                                         None),
                        "chain_8_link": ([(flop_name(8, 0), "QN"), (flop_name(8, 1), "D")], None)})

# Cut a passing case short
with open(os.path.join(HERE, "good_placed.def")) as source:
    kept = source.read().splitlines()[1:200]
with open(os.path.join(HERE, "bad_truncated.def"), "w") as stream:
    stream.write("# Written by make_cases.py: placed design cut short inside PINS\n" + "\n".join(kept) + "\n")
