#!/usr/bin/env python3
"""Generate wire-format cross-check cases for the reference model."""

import argparse
import json
import os
import random
import sys

KINDS = {
    "INT32": (0, 4, 0), "INT64": (1, 8, 0), "UINT32": (2, 4, 0), "UINT64": (3, 8, 0),
    "SINT32": (4, 4, 0), "SINT64": (5, 8, 0), "BOOL": (6, 1, 0), "ENUM": (7, 4, 0),
    "FIXED32": (8, 4, 5), "FIXED64": (9, 8, 1), "STRING": (10, 16, 2), "MESSAGE": (11, 8, 2),
}
KIND_NAMES = {code: name for name, (code, _, _) in KINDS.items()}
NO_PRESENCE = 255


def descriptor(number, kind, offset, presence, child):
    code, _, wire = KINDS[kind]
    return number | (wire << 29) | (code << 32) | (offset << 36) | (presence << 48) | (child << 56)


def type_entry(first, count, lines, has_messages):
    return first | (count << 10) | (lines << 21) | (int(has_messages) << 26)


class Case:
    """One schema, one object graph in memory and the values that a decoder must find."""

    def __init__(self, rng, shuffled):
        self.rng = rng
        self.shuffled = shuffled
        self.descriptors = {}
        self.types = {}
        self.fields = {}
        self.memory = {}
        self.heap = 0x0000_2000_0000
        self.next_descriptor = 0

    def allocate(self, size, alignment):
        address = (self.heap + alignment - 1) // alignment * alignment
        self.heap = address + max(size, 1) + 64
        return address

    def store(self, address, data):
        for k, byte in enumerate(data):
            self.memory[address + k] = byte

    def add_type(self, index, child_types, most_fields):
        """Lay out fields without overlap, presence bytes first."""
        lines = self.rng.randint(1, 4)
        cursor = 4
        numbers = self.rng.sample(range(1, 3000), most_fields)
        numbers += [self.rng.randint(1 << 20, (1 << 29) - 1)]
        fields = []
        free_bits = list(range(32))
        self.rng.shuffle(free_bits)
        for number in numbers[: self.rng.randint(1, most_fields)]:
            kind = self.rng.choice(list(KINDS))
            if kind == "MESSAGE" and not child_types:
                kind = "UINT64"
            size = KINDS[kind][1]
            offset = (cursor + size - 1) // size * size
            if offset + size > 32 * lines:
                break
            cursor = offset + size
            presence = free_bits.pop() if self.rng.random() < 0.5 else NO_PRESENCE
            child = self.rng.choice(child_types) if kind == "MESSAGE" else 0
            fields.append({"number": number, "kind": kind, "offset": offset, "presence": presence, "child": child})
        fields.sort(key=lambda field: field["number"])
        if self.shuffled:
            self.rng.shuffle(fields)
        first = self.next_descriptor
        for field in fields:
            self.descriptors[self.next_descriptor] = descriptor(field["number"], field["kind"], field["offset"],
                                                                field["presence"], field["child"])
            self.next_descriptor += 1
        has_messages = any(field["kind"] == "MESSAGE" for field in fields)
        self.types[index] = type_entry(first, len(fields), lines, has_messages)
        self.fields[index] = (lines, fields)

    def value(self, kind):
        """A value and the bytes that hold it in the object."""
        draw = self.rng.random()
        if kind == "BOOL":
            raw = 0 if draw < 0.4 else self.rng.randint(1, 255)
            return raw != 0, bytes([raw])
        size = KINDS[kind][1]
        bits = 8 * size
        if draw < 0.15:
            raw = 0
        elif draw < 0.5:
            raw = self.rng.randrange(1 << 7)
        elif draw < 0.75:
            raw = self.rng.randrange(1 << bits)
        else:
            raw = (1 << bits) - self.rng.randint(1, 1000)
        signed = raw - (1 << bits) if raw >> (bits - 1) else raw
        if kind in ("INT32", "INT64", "SINT32", "SINT64", "ENUM"):
            decoded = signed
        else:
            decoded = raw
        return decoded, raw.to_bytes(size, "little")

    def build_object(self, type_index, depth):
        """Write an object and return its address and expected fields."""
        lines, fields = self.fields[type_index]
        address = self.allocate(32 * lines, 32)
        self.store(address, bytes(self.rng.randrange(256) for _ in range(32 * lines)))
        self.store(address, bytes(4))
        expected = {}
        for field in fields:
            present = field["presence"] == NO_PRESENCE or self.rng.random() < 0.7
            if field["presence"] != NO_PRESENCE and present:
                byte_address = address + field["presence"] // 8
                self.memory[byte_address] |= 1 << (field["presence"] % 8)
            name = "f%d" % field["number"]
            slot = address + field["offset"]
            if field["kind"] == "STRING":
                length = self.rng.choice([0, 1, 5, 31, 32, 33, 100, 200, self.rng.randint(0, 300)])
                data = bytes(self.rng.randrange(256) for _ in range(length))
                pointer = self.allocate(length, 1) + self.rng.randrange(32) if length else 0
                self.store(pointer, data)
                self.store(slot, pointer.to_bytes(8, "little") + length.to_bytes(4, "little"))
                if present:
                    expected[name] = data.hex()
            elif field["kind"] == "MESSAGE":
                if present and depth < 3 and self.rng.random() < 0.8:
                    child_address, child_expected = self.build_object(field["child"], depth + 1)
                    self.store(slot, child_address.to_bytes(8, "little"))
                    expected[name] = child_expected
                else:
                    self.store(slot, bytes(8))
            else:
                decoded, stored = self.value(field["kind"])
                self.store(slot, stored)
                if present:
                    expected[name] = decoded
        return address, expected

    def write(self, path, title, root_type, root, expected, verdict):
        """Write the case as lines that the model's dump program and the checker both read."""
        lines = ["# Generated by tests/gen_wire_cases.py; do not edit.", "# " + title]
        for index in sorted(self.types):
            lines.append("type %d %08x" % (index, self.types[index]))
        for index in sorted(self.descriptors):
            lines.append("desc %d %016x" % (index, self.descriptors[index]))
        addresses = sorted(self.memory)
        start = 0
        while start < len(addresses):
            end = start
            while end + 1 < len(addresses) and addresses[end + 1] == addresses[end] + 1 and end - start < 63:
                end += 1
            chunk = bytes(self.memory[a] for a in addresses[start:end + 1])
            lines.append("mem %x %s" % (addresses[start], chunk.hex()))
            start = end + 1
        lines.append("command %x %d" % (root, root_type))
        lines.append("expect " + json.dumps(expected, separators=(",", ":")))
        lines.append("order %s" % ("shuffled" if self.shuffled else "ascending"))
        lines.append("verdict %s" % verdict)
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")


def corrupt(expected, rng):
    """Change one scalar value so that a correct decoder must disagree."""
    for name, value in expected.items():
        if isinstance(value, bool):
            expected[name] = not value
            return True
        if isinstance(value, int):
            expected[name] = value + 1
            return True
    for value in expected.values():
        if isinstance(value, dict) and corrupt(value, rng):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases"))
    parser.add_argument("--count", type=int, default=40)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    written = 0
    for number in range(args.count + 1):
        bad = number == args.count
        case = Case(rng, shuffled=(number % 5 == 4))
        case.add_type(3, [], 10)
        case.add_type(2, [3], 8)
        case.add_type(1, [2, 3], 12)
        root_type = rng.choice([1, 1, 2, 3])
        root, expected = case.build_object(root_type, 0)
        if bad:
            while not corrupt(expected, rng):
                root, expected = case.build_object(root_type, 0)
            name = "wire_bad_value.case"
            title = "A value changed after encoding, which the checker must reject"
        else:
            name = "wire_%03d.case" % number
            title = "Random graph %d, seed %d, %s field order" % (number, args.seed,
                                                                 "shuffled" if case.shuffled else "ascending")
        case.write(os.path.join(args.out, name), title, root_type, root, expected, "fail" if bad else "pass")
        written += 1
    print("wrote %d cases to %s" % (written, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
