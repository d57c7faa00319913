#!/usr/bin/env python3
"""Decode the reference model's bytes for every wire case and compare them with the case's values.

The decoder is the protobuf package, given a schema built from each case's descriptors, so the check
does not share code with the model. A case marked "verdict fail" holds a value that was changed after
generation, and the check passes only if the decoder disagrees with it.
"""

import argparse
import glob
import json
import os
import subprocess
import sys

from google.protobuf import descriptor_pb2
from google.protobuf import descriptor_pool
from google.protobuf import message_factory
from google.protobuf import unknown_fields

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FIELD = descriptor_pb2.FieldDescriptorProto
PROTO_TYPES = {
    0: FIELD.TYPE_INT32, 1: FIELD.TYPE_INT64, 2: FIELD.TYPE_UINT32, 3: FIELD.TYPE_UINT64,
    4: FIELD.TYPE_SINT32, 5: FIELD.TYPE_SINT64, 6: FIELD.TYPE_BOOL, 7: FIELD.TYPE_INT32,
    8: FIELD.TYPE_FIXED32, 9: FIELD.TYPE_FIXED64, 10: FIELD.TYPE_BYTES, 11: FIELD.TYPE_MESSAGE,
}


def step(text):
    print("check_wire_cases: " + text, flush=True)


def read_case(path):
    """Types, descriptors, the command and the expected values of one case file."""
    case = {"types": {}, "descriptors": {}, "order": "ascending", "verdict": "pass"}
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 1)
            if not words or words[0].startswith("#"):
                continue
            rest = words[1].strip() if len(words) > 1 else ""
            if words[0] == "type":
                index, entry = rest.split()
                case["types"][int(index)] = int(entry, 16)
            elif words[0] == "desc":
                index, value = rest.split()
                case["descriptors"][int(index)] = int(value, 16)
            elif words[0] == "command":
                pointer, root = rest.split()
                case["root"] = int(root)
            elif words[0] == "expect":
                case["expect"] = json.loads(rest)
            elif words[0] in ("order", "verdict"):
                case[words[0]] = rest
    return case


def fields_of(case, type_index):
    """Field number, kind and child type of each descriptor of a type, from the descriptor bits."""
    entry = case["types"][type_index]
    first = entry & 0x3FF
    count = (entry >> 10) & 0x7FF
    fields = []
    for index in range(first, first + count):
        value = case["descriptors"][index]
        fields.append({"number": value & 0x1FFFFFFF, "kind": (value >> 32) & 0xF, "child": value >> 56})
    return fields


def message_class(case, root):
    """A protobuf class for the root type, with one message per type of the case."""
    proto = descriptor_pb2.FileDescriptorProto(name="laburnum_case.proto", package="laburnum_case", syntax="proto2")
    for type_index in sorted(case["types"]):
        message = proto.message_type.add(name="T%d" % type_index)
        for field in fields_of(case, type_index):
            item = message.field.add(name="f%d" % field["number"], number=field["number"],
                                     label=FIELD.LABEL_OPTIONAL, type=PROTO_TYPES[field["kind"]])
            if field["kind"] == 11:
                item.type_name = ".laburnum_case.T%d" % field["child"]
    pool = descriptor_pool.DescriptorPool()
    pool.Add(proto)
    return message_factory.GetMessageClass(pool.FindMessageTypeByName("laburnum_case.T%d" % root))


def compare(case, message, type_index, expected, path):
    """Differences between a decoded message and the values the generator stored."""
    differences = []
    if len(unknown_fields.UnknownFieldSet(message)) != 0:
        differences.append("%s: fields the schema does not name" % path)
    for field in fields_of(case, type_index):
        name = "f%d" % field["number"]
        where = "%s.%s" % (path, name)
        present = message.HasField(name)
        if name not in expected:
            if present:
                differences.append("%s: present, expected absent" % where)
            continue
        if not present:
            differences.append("%s: absent, expected %r" % (where, expected[name]))
            continue
        value = getattr(message, name)
        if field["kind"] == 11:
            differences += compare(case, value, field["child"], expected[name], where)
        elif field["kind"] == 10:
            if value.hex() != expected[name]:
                differences.append("%s: %s, expected %s" % (where, value.hex(), expected[name]))
        elif value != expected[name]:
            differences.append("%s: %r, expected %r" % (where, value, expected[name]))
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "bench", "cross"))
    args = parser.parse_args()

    paths = sorted(glob.glob(os.path.join(args.cases, "wire_*.case")))
    if not paths:
        step("no cases in %s" % args.cases)
        return 1
    os.makedirs(args.build, exist_ok=True)

    # Build and run the model's dump program
    step("building the model dump in %s" % args.build)
    build = ["verilator", "--binary", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module",
             "wire_model_dump", "-I" + os.path.join(ROOT, "tb"), "-Mdir", os.path.join(args.build, "obj"),
             os.path.join(ROOT, "tb", "laburnum_tb_pkg.sv"), os.path.join(ROOT, "tests", "wire_model_dump.sv"),
             "-o", "dump"]
    result = subprocess.run(build, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        step("the model dump did not build")
        return 1
    case_list = os.path.join(args.build, "cases.txt")
    with open(case_list, "w") as stream:
        stream.write("\n".join(paths) + "\n")
    step("running the model on %d cases" % len(paths))
    result = subprocess.run([os.path.join(args.build, "obj", "dump"), "+cases=" + case_list],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    encoded = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] == "CASE":
            encoded[words[1]] = (int(words[3]), bytes.fromhex(words[5]) if len(words) > 5 else b"")

    # Decode each message and compare
    passed = 0
    failed = 0
    for path in paths:
        name = os.path.basename(path)
        case = read_case(path)
        problems = []
        if path not in encoded:
            problems.append("the model printed nothing")
        else:
            status, data = encoded[path]
            if status != 0:
                problems.append("status %d" % status)
            message = message_class(case, case["root"])()
            try:
                message.ParseFromString(data)
                problems += compare(case, message, case["root"], case["expect"], "T%d" % case["root"])
                if case["order"] == "ascending" and message.SerializeToString(deterministic=True) != data:
                    problems.append("bytes differ from the decoder's own encoding")
            except Exception as error:
                problems.append("decoder rejected the bytes: %s" % error)
        if case["verdict"] == "fail":
            if problems:
                passed += 1
                step("%s: rejected as it must be (%s)" % (name, problems[0]))
            else:
                failed += 1
                step("%s: FAIL, a changed value was not noticed" % name)
        elif problems:
            failed += 1
            step("%s: FAIL, %s" % (name, "; ".join(problems[:4])))
        else:
            passed += 1
            step("%s: %d bytes agree" % (name, len(encoded[path][1])))
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
