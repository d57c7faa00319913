#!/usr/bin/env python3
# Replacements for the banned logic cells
import argparse
import itertools
import os
import re
import sys

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts")
sys.path.insert(0, SCRIPTS)
import layout_reader as reader
from layout_reader import CheckError

FLAVORS = ("L", "R", "SL")
CELL_PATTERN = re.compile(r"^(\w+)_ASAP7_75t_([A-Z]+)$")
PIN_PATTERN = re.compile(r"^([A-Z]+)(\d*)$")
TOKEN_PATTERN = re.compile(r"\s*([A-Za-z_]\w*|[!*+^()&|']|\d)")


def step(text):
    print(f"swap_table: {text}", flush=True)


# Read the one-output combinational cells: area, inputs and function
def read_cells(paths):
    cells = {}
    for path in paths:
        with reader.open_text(path) as stream:
            text = stream.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?(\w+)"?\s*\)', block).group(1)
            if re.search(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", block, re.M):
                continue
            area = re.search(r"^\s*area\s*:\s*([0-9.eE+-]+)", block, re.M)
            pins = re.findall(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)^\s*\}', block, re.M | re.S)
            inputs = []
            outputs = []
            for pin, body in pins:
                direction = re.search(r"direction\s*:\s*(\w+)", body)
                if direction is None:
                    continue
                function = re.search(r'function\s*:\s*"([^"]*)"', body)
                if direction.group(1) == "input":
                    inputs.append(pin)
                elif direction.group(1) == "output" and function:
                    outputs.append((pin, function.group(1)))
            if len(outputs) != 1 or area is None:
                continue
            cells[name] = {"area": float(area.group(1)), "inputs": sorted(inputs),
                           "output": outputs[0][0], "function": outputs[0][1]}
    return cells


# Evaluate a Liberty function over bit-vector inputs, one bit a row of the truth table
def evaluate(function, values, mask):
    tokens = TOKEN_PATTERN.findall(function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return ~factor() & mask
        if token == "(":
            value = either()
            if take() != ")":
                raise CheckError(f"unbalanced function: {function}")
        elif token in values:
            value = values[token]
        elif token in ("0", "1"):
            value = mask if token == "1" else 0
        else:
            raise CheckError(f"unknown term {token} in {function}")
        while peek() == "'":
            take()
            value = ~value & mask
        return value

    def product():
        value = factor()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= factor()
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    result = either()
    if position != len(tokens):
        raise CheckError(f"unparsed function: {function}")
    return result


def variables(names):
    rows = 1 << len(names)
    mask = (1 << rows) - 1
    values = {}
    for index, name in enumerate(names):
        values[name] = sum(1 << row for row in range(rows) if row >> index & 1)
    return values, mask


def groups(pins):
    found = {}
    for pin in pins:
        match = PIN_PATTERN.match(pin)
        if not match:
            return None
        found.setdefault(match.group(1), []).append(pin)
    return [sorted(members) for _, members in sorted(found.items())]


# Pin maps from a cell's inputs onto given signals, group for group, that give the wanted truth table
def pin_maps(cell, signals, values, mask, wanted):
    own = groups(cell["inputs"])
    if own is None or len(cell["inputs"]) != sum(len(group) for group in signals):
        return []
    found = []
    for order in itertools.permutations(range(len(own))):
        if any(len(own[index]) != len(signals[slot]) for slot, index in enumerate(order)):
            continue
        mapping = {}
        for slot, index in enumerate(order):
            mapping.update(zip(own[index], signals[slot]))
        table = evaluate(cell["function"], {pin: values[signal] for pin, signal in mapping.items()}, mask)
        if table == wanted:
            found.append(mapping)
    return found


# Pin maps as above on a cell with more pins in a group, the extra pins repeating the group's last signal
def repeated_maps(cell, signals, values, mask, wanted):
    own = groups(cell["inputs"])
    if own is None or len(own) != len(signals) or len(cell["inputs"]) == sum(len(group) for group in signals):
        return []
    found = []
    for order in itertools.permutations(range(len(own))):
        if any(len(own[index]) < len(signals[slot]) for slot, index in enumerate(order)):
            continue
        mapping = {}
        for slot, index in enumerate(order):
            for position, pin in enumerate(own[index]):
                mapping[pin] = signals[slot][min(position, len(signals[slot]) - 1)]
        table = evaluate(cell["function"], {pin: values[signal] for pin, signal in mapping.items()}, mask)
        if table == wanted:
            found.append(mapping)
    return found


# Write a map as banned pin, new pin pairs
def tcl_map(mapping, output=None):
    pairs = sorted((signal, pin) for pin, signal in mapping.items())
    if output:
        pairs.append(output)
    return "{" + " ".join(f"{signal} {pin}" for signal, pin in pairs) + "}"


def main():
    parser = argparse.ArgumentParser(description="Find an allowed cell, or two, for each banned logic cell.")
    parser.add_argument("--banned", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with reader.open_text(args.banned) as stream:
            banned = set(stream.read().split())
        cells = read_cells([path for path in reader.kit_liberty_files()
                            if re.search(r"_(AO|OA|SIMPLE|INVBUF)_(LVT|RVT|SLVT)_", path)])
        step(f"{len(cells)} one-output cells read, {len(banned)} banned names")
        allowed = {name: cell for name, cell in cells.items() if name not in banned}
        lines = []
        counts = {"size": 0, "invert": 0, "repeated": 0, "split": 0}
        for name in sorted(banned):
            match = CELL_PATTERN.match(name)
            if name not in cells or match is None or match.group(2) not in FLAVORS:
                continue
            flavor = match.group(2)
            cell = cells[name]
            signals = groups(cell["inputs"])
            values, mask = variables(cell["inputs"])
            wanted = evaluate(cell["function"], values, mask)
            same_flavor = sorted((other for other in allowed if other.endswith(f"_75t_{flavor}")),
                                 key=lambda other: (allowed[other]["area"], other))

            # Same function, nearest drive first
            candidates = []
            for other in same_flavor:
                for mapping in pin_maps(allowed[other], signals, values, mask, wanted)[:1]:
                    output = (cell["output"], allowed[other]["output"])
                    candidates.append(f"{{{other} {tcl_map(mapping, output)}}}")
            if candidates:
                lines.append(f"{name} size {{{' '.join(candidates)}}}")
                counts["size"] += 1
                continue

            # The complement's cell and an inverter
            inverter = f"INVx1_ASAP7_75t_{flavor}"
            complement = ~wanted & mask
            found = None
            for other in same_flavor:
                maps = pin_maps(allowed[other], signals, values, mask, complement)
                if maps:
                    found = (other, maps[0])
                    break

            # Else the complement's cell with an input repeated, which keeps the banned cell's one-cell structure
            if found is None:
                for other in same_flavor:
                    maps = repeated_maps(allowed[other], signals, values, mask, complement)
                    if maps:
                        found = (other, maps[0])
                        counts["repeated"] += 1
                        break
            if found and inverter in allowed:
                other, mapping = found
                lines.append(f"{name} invert {{{other} {tcl_map(mapping)} {allowed[other]['output']}}} "
                             f"{{{inverter} {cells[inverter]['inputs'][0]} {cells[inverter]['output']}}} {cell['output']}")
                counts["invert"] += 1
                continue

            # An inner cell for all but the widest group, into an allowed cell of the same kind
            widest = max(range(len(signals)), key=lambda index: len(signals[index]))
            rest = [group for index, group in enumerate(signals) if index != widest]
            rest_pins = [pin for group in rest for pin in group]
            found = None
            for outer in same_flavor:
                outer_groups = groups(allowed[outer]["inputs"])
                if outer_groups is None or sorted(len(group) for group in outer_groups) != sorted([len(signals[widest]), 1]):
                    continue
                for inner in same_flavor:
                    if len(rest_pins) < 2 or len(allowed[inner]["inputs"]) != len(rest_pins):
                        continue
                    for order in itertools.permutations(rest_pins):
                        inner_map = dict(zip(allowed[inner]["inputs"], order))
                        inner_table = evaluate(allowed[inner]["function"],
                                               {pin: values[signal] for pin, signal in inner_map.items()}, mask)
                        outer_values = dict(values, joined=inner_table)
                        maps = pin_maps(allowed[outer], [signals[widest], ["joined"]], outer_values, mask, wanted)
                        if maps:
                            found = (inner, inner_map, outer, maps[0])
                            break
                    if found:
                        break
                if found:
                    break
            if found is None:
                raise CheckError(f"no allowed replacement for {name} ({cell['function']})")
            inner, inner_map, outer, outer_map = found
            join_pin = [pin for pin, signal in outer_map.items() if signal == "joined"][0]
            outer_map = {pin: signal for pin, signal in outer_map.items() if signal != "joined"}
            lines.append(f"{name} split {{{inner} {tcl_map(inner_map)} {allowed[inner]['output']}}} "
                         f"{{{outer} {tcl_map(outer_map)} {join_pin} {allowed[outer]['output']}}} {cell['output']}")
            counts["split"] += 1

        with open(args.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        step(f"{counts['size']} by size, {counts['invert']} by complement and inverter, "
             f"{counts['split']} split in two, written to {args.out}; {counts['repeated']} of the complements repeat an input")
        return 0
    except CheckError as error:
        print(f"swap_table: FAILED: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
