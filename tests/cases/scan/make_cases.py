#!/usr/bin/env python3
# Scan shift cases
import copy
import os

HERE = os.path.dirname(os.path.abspath(__file__))
FLOP = "SDFHx1_ASAP7_75t_L"

INPUTS = ["core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n", "scan_en", "test_mode", "cmd_valid"] \
    + [f"scan_in[{i}]" for i in range(16)]
OUTPUTS = ["out_valid"] + [f"scan_out[{i}]" for i in range(16)]


def chain_length(chain):
    return 2 + chain % 3


def flop(chain, position):
    return f"u_chain_{chain}.data_reg[{position}]"


# Instances as master and pin-to-net maps
def build():
    cells = {
        "u_core_root": ("BUFx4_ASAP7_75t_L", {"A": "core_clk", "Y": "core_clk_root"}),
        "u_core_gate": ("ICGx1_ASAP7_75t_L", {"CLK": "core_clk_root", "ENA": "cmd_valid", "SE": "scan_enable_tree",
                                              "GCLK": "core_clk_gated"}),
        "u_scan_enable_buffer": ("BUFx2_ASAP7_75t_L", {"A": "scan_en", "Y": "scan_enable_tree"}),
        "u_core_reset.release_stage_reg_0": ("DFFHQNx1_ASAP7_75t_L", {"CLK": "core_clk_root", "D": "core_rst_n",
                                                                       "QN": "core_reset_seen"}),
        "u_out_gate": ("NAND2xp5_ASAP7_75t_L", {"A": "chain_7_link_0", "B": "core_reset_seen", "Y": "out_valid"}),
        "u_tap_0": ("TAPCELL_ASAP7_75t_L", {}),
    }
    for chain in range(16):
        clock = "fabric_clk" if chain == 0 else "core_clk_gated" if chain == 4 else "core_clk_root"
        source = f"scan_in[{chain}]"
        for position in range(chain_length(chain)):
            last = position == chain_length(chain) - 1
            output = f"scan_out[{chain}]" if last else f"chain_{chain}_link_{position}"
            cells[flop(chain, position)] = (FLOP, {"CLK": clock, "D": "cmd_valid" if position == 0 else source,
                                                   "SE": "scan_enable_tree", "SI": source, "QN": output})
            source = output
    cells["u_hold_3"] = ("HB1xp67_ASAP7_75t_L", {"A": "chain_3_link_0", "Y": "chain_3_link_held"})
    cells[flop(3, 1)][1]["SI"] = "chain_3_link_held"
    cells["u_invert_5"] = ("INVx1_ASAP7_75t_L", {"A": "chain_5_link_1", "Y": "chain_5_link_inverted"})
    cells[flop(5, 2)][1]["SI"] = "chain_5_link_inverted"
    return cells


def nets_of(cells, lef_outputs):
    nets = {}
    for port in INPUTS:
        nets.setdefault(port, []).append(("PIN", port))
    for instance, (master, pins) in cells.items():
        for pin, net in pins.items():
            entry = (instance, pin)
            if pin in lef_outputs:
                nets.setdefault(net, []).insert(0, entry)
            else:
                nets.setdefault(net, []).append(entry)
    for port in OUTPUTS:
        nets.setdefault(port, []).append(("PIN", port))
    return nets


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_def(cells, title):
    nets = nets_of(cells, {"Y", "QN", "GCLK"})
    lines = [f"# Written by make_cases.py: {title}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN laburnum_ser ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 80000 20000 ) ;",
             f"COMPONENTS {len(cells)} ;"]
    for instance, (master, _) in cells.items():
        lines.append(f"- {escaped(instance)} {master} ;")
    lines += ["END COMPONENTS", f"PINS {len(INPUTS) + len(OUTPUTS)} ;"]
    for index, port in enumerate(INPUTS + OUTPUTS):
        direction = "INPUT" if port in INPUTS else "OUTPUT"
        lines.append(f"- {port} + NET {port} + DIRECTION {direction} + USE SIGNAL\n"
                     f"  + PORT\n    + LAYER M4 ( -70 -18 ) ( 70 18 )\n    + PLACED ( 70 {500 + 400 * index} ) N ;")
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for net, connections in nets.items():
        lines.append(f"- {net} " + " ".join(f"( {escaped(a) if a != 'PIN' else a} {b} )" for a, b in connections) + " ;")
    lines += ["END NETS", "END DESIGN"]
    with open(os.path.join(HERE, "design.def"), "w") as stream:
        stream.write("\n".join(lines) + "\n")


def verilog_name(name):
    return name if name.replace("_", "a").isalnum() else "\\" + name + " "


def write_netlist(cells, file_name, title):
    inputs = [p for p in INPUTS if "[" not in p] + ["scan_in"]
    outputs = [p for p in OUTPUTS if "[" not in p] + ["scan_out"]
    lines = [f"// Written by make_cases.py: {title}", f"module laburnum_ser({', '.join(inputs + outputs)});"]
    for port in inputs:
        lines.append(f"  input {'[15:0] ' if port == 'scan_in' else ''}{port};")
    for port in outputs:
        lines.append(f"  output {'[15:0] ' if port == 'scan_out' else ''}{port};")
    wires = sorted({net for _, pins in cells.values() for net in pins.values()
                    if net not in inputs + outputs and "[" not in net})
    for wire in wires:
        lines.append(f"  wire {wire};")
    for instance, (master, pins) in cells.items():
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {master} {verilog_name(instance)} ({connections});")
    lines.append("endmodule")
    with open(os.path.join(HERE, file_name), "w") as stream:
        stream.write("\n".join(lines) + "\n")


cells = build()
write_def(cells, "16 chains of 2 to 4 flops with a hold buffer, an inverter and a clock gate")
write_netlist(cells, "good.v", "netlist of design.def")

# Swap the first two flops of chain 2 in the netlist only
swapped = copy.deepcopy(cells)
swapped[flop(2, 1)][1]["SI"] = "scan_in[2]"
swapped[flop(2, 1)][1]["QN"] = "chain_2_link_0"
swapped[flop(2, 0)][1]["SI"] = "chain_2_link_0"
swapped[flop(2, 0)][1]["QN"] = "chain_2_link_1"
write_netlist(swapped, "bad_order.v", "first two flops of chain 2 in the other order than design.def")

# Break chain 6 in the netlist only
broken = copy.deepcopy(cells)
broken[flop(6, 1)][1]["SI"] = "cmd_valid"
write_netlist(broken, "bad_broken.v", "chain 6 broken after its first flop")
