#!/usr/bin/env python3
# Port skew cases
import os

HERE = os.path.dirname(os.path.abspath(__file__))

CELLS = [
    ("u_core_root", "BUFx4_ASAP7_75t_L"),
    ("u_core_leaf_port", "BUFx4_ASAP7_75t_L"),
    ("u_core_leaf_main", "BUFx4_ASAP7_75t_L"),
    ("u_fabric_root", "BUFx4_ASAP7_75t_L"),
    ("u_cmd_valid_reg", "DFFHQNx1_ASAP7_75t_L"),
    ("u_cmd_ready_reg", "DFFHQNx1_ASAP7_75t_L"),
    ("u_walk_reg_0", "DFFHQNx1_ASAP7_75t_L"),
    ("u_walk_reg_1", "DFFHQNx1_ASAP7_75t_L"),
    ("u_out_valid_reg", "DFFHQNx1_ASAP7_75t_L"),
    ("u_ahb_sel_reg", "DFFHQNx1_ASAP7_75t_L"),
    ("u_ahb_ready_reg", "DFFHQNx1_ASAP7_75t_L"),
    ("u_reset_reg", "DFFHQNx1_ASAP7_75t_L"),
]

PORTS = [("core_clk", "INPUT"), ("fabric_clk", "INPUT"), ("core_rst_n", "INPUT"), ("cmd_valid", "INPUT"),
         ("cmd_ready", "OUTPUT"), ("out_valid", "OUTPUT"), ("ahb_hsel", "INPUT"), ("ahb_hreadyout", "OUTPUT")]

# Net: driver first, then loads
NETS = {
    "core_clk": [("PIN", "core_clk"), ("u_core_root", "A")],
    "core_clk_trunk": [("u_core_root", "Y"), ("u_core_leaf_port", "A"), ("u_core_leaf_main", "A")],
    "core_clk_port": [("u_core_leaf_port", "Y"), ("u_cmd_valid_reg", "CLK")],
    "core_clk_main": [("u_core_leaf_main", "Y"), ("u_cmd_ready_reg", "CLK"), ("u_walk_reg_0", "CLK"),
                      ("u_walk_reg_1", "CLK"), ("u_out_valid_reg", "CLK"), ("u_reset_reg", "CLK")],
    "fabric_clk": [("PIN", "fabric_clk"), ("u_fabric_root", "A")],
    "fabric_clk_leaf": [("u_fabric_root", "Y"), ("u_ahb_sel_reg", "CLK"), ("u_ahb_ready_reg", "CLK")],
    "cmd_valid": [("PIN", "cmd_valid"), ("u_cmd_valid_reg", "D")],
    "command_seen": [("u_cmd_valid_reg", "QN"), ("u_walk_reg_0", "D")],
    "walk_0": [("u_walk_reg_0", "QN"), ("u_walk_reg_1", "D")],
    "walk_1": [("u_walk_reg_1", "QN"), ("u_cmd_ready_reg", "D"), ("u_out_valid_reg", "D")],
    "cmd_ready": [("u_cmd_ready_reg", "QN"), ("PIN", "cmd_ready")],
    "out_valid": [("u_out_valid_reg", "QN"), ("PIN", "out_valid")],
    "ahb_hsel": [("PIN", "ahb_hsel"), ("u_ahb_sel_reg", "D")],
    "ahb_selected": [("u_ahb_sel_reg", "QN"), ("u_ahb_ready_reg", "D")],
    "ahb_hreadyout": [("u_ahb_ready_reg", "QN"), ("PIN", "ahb_hreadyout")],
    "core_rst_n": [("PIN", "core_rst_n"), ("u_reset_reg", "D")],
}


def write_def():
    lines = ["# Written by make_cases.py: two core clock leaves, one for the command input register",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN laburnum_ser ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 10000 ) ;",
             f"COMPONENTS {len(CELLS)} ;"]
    for index, (name, master) in enumerate(CELLS):
        lines.append(f"- {name} {master} + PLACED ( {2000 + 2000 * index} 5130 ) N ;")
    lines += ["END COMPONENTS", f"PINS {len(PORTS)} ;"]
    for index, (name, direction) in enumerate(PORTS):
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                     f"  + PORT\n    + LAYER M4 ( -70 -18 ) ( 70 18 )\n    + PLACED ( 70 {1000 + 1000 * index} ) N ;")
    lines += ["END PINS", f"NETS {len(NETS)} ;"]
    for name, connections in NETS.items():
        lines.append(f"- {name} " + " ".join(f"( {a} {b} )" for a, b in connections) + " ;")
    lines += ["END NETS", "END DESIGN"]
    with open(os.path.join(HERE, "design.def"), "w") as stream:
        stream.write("\n".join(lines) + "\n")


# Lumped wire capacitance at the driver and one resistor to each load
def write_spef(file_name, title, heavy_nets, left_out=()):
    lines = [f"// Written by make_cases.py: {title}", '*SPEF "IEEE 1481-1998"', '*DESIGN "laburnum_ser"',
             '*DATE "0"', '*VENDOR "none"', '*PROGRAM "make_cases.py"', '*VERSION "1"',
             '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for name, connections in NETS.items():
        if name in left_out:
            continue
        wire = heavy_nets.get(name, 0.5)
        lines.append(f"*D_NET {name} {wire}")
        lines.append("*CONN")
        nodes = []
        for position, (instance, pin) in enumerate(connections):
            node = pin if instance == "PIN" else f"{instance}:{pin}"
            nodes.append(node)
            kind = "*P" if instance == "PIN" else "*I"
            if instance == "PIN":
                direction = "I" if position == 0 else "O"
            else:
                direction = "O" if position == 0 else "I"
            lines.append(f"{kind} {node} {direction}")
        lines += ["*CAP", f"1 {nodes[0]} {wire}", "*RES"]
        for index, node in enumerate(nodes[1:], 1):
            lines.append(f"{index} {nodes[0]} {node} 20")
        lines += ["*END", ""]
    with open(os.path.join(HERE, file_name), "w") as stream:
        stream.write("\n".join(lines) + "\n")


write_def()
write_spef("good.spef", "every clock leaf lightly loaded", {})
write_spef("bad.spef", "the command input register's clock leaf carries 60 fF", {"core_clk_port": 60.0})
write_spef("bad_partial.spef", "no parasitics for the walker nets", {}, left_out=("walk_0", "walk_1"))
