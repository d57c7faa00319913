#!/usr/bin/env python3
# Kit update for the ECO
import argparse
import importlib.machinery
import importlib.util
import os
import re
import sys

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts")
sys.path.insert(0, SCRIPTS)
import layout_reader as reader
from layout_reader import CheckError

CAPACITANCE_SCALE = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.06, "M5": 1.06, "M6": 1.06, "M7": 1.06}
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]


def step(text):
    print(f"kit_update: {text}", flush=True)


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing kit file: {path}")
    with open(path) as stream:
        return stream.read()


# Take the banned list from the Vt mix check, so that both name the same cells
def banned_cells():
    loader = importlib.machinery.SourceFileLoader("check_vt_mix", os.path.join(SCRIPTS, "check_vt_mix"))
    spec = importlib.util.spec_from_loader(loader.name, loader)
    check = importlib.util.module_from_spec(spec)
    loader.exec_module(check)
    cells = reader.liberty_cells(reader.kit_liberty_files())
    return check.banned_cells(cells)


# Scale the capacitance of set_layer_rc, and the averaged wire values by the mean of the layers
def update_layer_rc(source, target):
    layer_pattern = re.compile(r"^(set_layer_rc -layer (M\d+) -resistance \S+ -capacitance )(\S+)(.*)$")
    wire_pattern = re.compile(r"^(set_wire_rc -(?:signal|clock) -resistance \S+ -capacitance )(\S+)(.*)$")
    lines = read_text(source).splitlines()
    original = {}
    scaled = {}
    for line in lines:
        match = layer_pattern.match(line)
        if match and match.group(2) in CAPACITANCE_SCALE:
            layer = match.group(2)
            original[layer] = float(match.group(3))
            scaled[layer] = original[layer] * CAPACITANCE_SCALE[layer]
    missing = sorted(set(CAPACITANCE_SCALE) - set(original))
    if missing:
        raise CheckError(f"{source} sets no capacitance for {', '.join(missing)}")

    # M1's value is a placeholder near zero, so the mean is taken over M2 to M7
    routed = [layer for layer in CAPACITANCE_SCALE if layer != "M1"]
    mean_scale = sum(scaled[layer] for layer in routed) / sum(original[layer] for layer in routed)

    written = []
    for line in lines:
        match = layer_pattern.match(line)
        if match and match.group(2) in CAPACITANCE_SCALE:
            line = f"{match.group(1)}{scaled[match.group(2)]:.5E}{match.group(4)}"
        else:
            match = wire_pattern.match(line)
            if match:
                line = f"{match.group(1)}{float(match.group(2)) * mean_scale:.5E}{match.group(3)}"
        written.append(line)
    with open(target, "w") as stream:
        stream.write("# ASAP7 layer RC with the kit update's wire capacitance\n")
        stream.write("\n".join(written) + "\n")
    for layer in CAPACITANCE_SCALE:
        step(f"{layer} capacitance {original[layer]:.5E} -> {scaled[layer]:.5E} per um")
    step(f"averaged signal and clock wire capacitance scaled by {mean_scale:.4f}")


# Scale coupling and fringe capacitance in the capacitance tables of M1 to M7
def update_extraction_rules(source, target):
    header = re.compile(r"^Metal (\d+) (OVER|UNDER|DIAGUNDER|OVERUNDER|RESOVER)\b")
    number = re.compile(r"^[-+0-9.eE]+$")
    scale = 1.0
    rows = {layer: 0 for layer in CAPACITANCE_SCALE}
    written = []
    for line in read_text(source).splitlines():
        match = header.match(line)
        if match:
            layer = f"M{match.group(1)}"
            capacitance_table = match.group(2) != "RESOVER"
            scale = CAPACITANCE_SCALE.get(layer, 1.0) if capacitance_table else 1.0
            current = layer
        fields = line.split()
        if scale != 1.0 and len(fields) == 4 and all(number.match(field) for field in fields):
            distance, coupling, fringe, resistance = fields
            line = f"{distance} {float(coupling) * scale:g} {float(fringe) * scale:g} {resistance}"
            rows[current] += 1
        written.append(line)
    empty = sorted(layer for layer, count in rows.items() if count == 0)
    if empty:
        raise CheckError(f"{source} has no capacitance rows for {', '.join(empty)}")
    with open(target, "w") as stream:
        stream.write("\n".join(written) + "\n")
    for layer, count in rows.items():
        step(f"{layer}: {count} extraction rows scaled by {CAPACITANCE_SCALE[layer]:.2f}")


# Copy a LEF without the banned cells' MACRO blocks, keeping those blocks apart
def update_cell_lef(source, target, banned, retired):
    macro_start = re.compile(r"^MACRO\s+(\S+)")
    kept = 0
    dropped = []
    written = []
    skipping = None
    for line in read_text(source).splitlines():
        if skipping is None:
            match = macro_start.match(line)
            if match and match.group(1) in banned:
                skipping = match.group(1)
                dropped.append(skipping)
                retired.append(line)
                continue
            if match:
                kept += 1
            written.append(line)
        else:
            retired.append(line)
            if re.match(rf"^END\s+{re.escape(skipping)}\s*$", line):
                skipping = None
                retired.append("")
    if skipping is not None:
        raise CheckError(f"{source}: MACRO {skipping} has no END")
    with open(target, "w") as stream:
        stream.write("\n".join(written) + "\n")
    step(f"{os.path.basename(target)}: {kept} cells kept, {len(dropped)} banned cells left out")
    return dropped


def main():
    parser = argparse.ArgumentParser(description="Write the updated ASAP7 views that the ECO and its sign-off read.")
    parser.add_argument("--out", default="build/kit_update")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    args = parser.parse_args()

    try:
        platform = args.platform or reader.kit_dir()
        os.makedirs(os.path.join(args.out, "lef"), exist_ok=True)
        step(f"platform {platform}, writing {args.out}")

        # Layer RC for estimates and repair
        update_layer_rc(os.path.join(platform, "setRC.tcl"), os.path.join(args.out, "setRC.tcl"))

        # Extraction rules for routed timing
        update_extraction_rules(os.path.join(platform, "rcx_patterns.rules"),
                                os.path.join(args.out, "rcx_patterns.rules"))

        # Banned cells
        banned = banned_cells()
        with open(os.path.join(args.out, "banned_cells.txt"), "w") as stream:
            stream.write("\n".join(sorted(banned)) + "\n")
        flops = sum(1 for reason in banned.values() if reason == "SLVT flop")
        step(f"{len(banned)} banned cells ({len(banned) - flops} AOI/OAI in every Vt, {flops} SLVT flops)")

        # Cell views without the banned cells
        dropped = []
        retired = []
        for name in CELL_LEFS:
            dropped += update_cell_lef(os.path.join(platform, "lef", name), os.path.join(args.out, "lef", name), banned,
                                       retired)
        step(f"{len(dropped)} banned cells left out of the cell views")

        # Keep the withdrawn cells' abstracts apart, so that the frozen database can still be read
        # Sign-off's frozen check reads the ECO's start with the updated views; the start still holds these cells.
        if not dropped:
            raise CheckError("no banned cell was found in the cell views")
        with open(os.path.join(args.out, "lef", "retired_cells.lef"), "w") as stream:
            stream.write('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n\n')
            stream.write("\n".join(retired) + "\nEND LIBRARY\n")
        step(f"retired_cells.lef: {len(dropped)} withdrawn cells, read only for the frozen database")
    except CheckError as error:
        print(f"kit_update: FAIL {error}", flush=True)
        return 1

    step("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
