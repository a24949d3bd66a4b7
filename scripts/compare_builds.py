#!/usr/bin/env python3
# ==============================================================================
# compare_builds.py
# Stage-by-stage comparison of two flow builds
# ==============================================================================

import argparse
import hashlib
import re
import struct
import sys
from pathlib import Path

STAGE_FILES = re.compile(r"^[1-6]_.*\.(odb|v|def|sdc|gds|spef)$")

# GDS records that carry the time of writing: BGNLIB and BGNSTR
GDS_DATED = (0x0102, 0x0502)


def gds_digest(path):
    data = bytearray(path.read_bytes())
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if kind in GDS_DATED:
            data[offset + 4:offset + 28] = bytes(24)
        if length == 0 or kind == 0x0400:
            break
        offset += length
    return hashlib.sha256(data).hexdigest()


def spef_digest(path):
    text = re.sub(rb"(?m)^\*DATE .*$", b"*DATE", path.read_bytes())
    return hashlib.sha256(text).hexdigest()


def netlist_digest(path):
    # Yosys writes each cell's source position with the path of the build
    # folder, which differs between two checkouts of one commit.
    text = re.sub(rb'\(\* src = "[^"]*" \*\)', b"(* src *)", path.read_bytes())
    return hashlib.sha256(text).hexdigest()


def digest(path):
    if path.suffix == ".v":
        return netlist_digest(path)
    if path.suffix == ".gds":
        return gds_digest(path)
    if path.suffix == ".spef":
        return spef_digest(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare the stage outputs of two flow builds.")
    parser.add_argument("first", help="results folder of one build, such as build/flow/results/ihp-sg13g2/nefyn_apd/v1_2")
    parser.add_argument("second", help="the same folder of the other build")
    args = parser.parse_args()

    first, second = Path(args.first), Path(args.second)
    for folder in (first, second):
        if not folder.is_dir():
            sys.exit(f"compare_builds.py: error: no folder {folder}")
    names = sorted({path.name for folder in (first, second) for path in folder.iterdir()
                    if STAGE_FILES.match(path.name)})
    if not names:
        sys.exit(f"compare_builds.py: error: no stage files in {first} or {second}")

    differing = []
    for name in names:
        one, other = first / name, second / name
        if not one.is_file() or not other.is_file():
            state = "missing"
        elif digest(one) == digest(other):
            state = "same"
        else:
            state = "different"
        if state != "same":
            differing.append(name)
        print(f"{name:<32} {state}")

    if differing:
        print(f"compare_builds.py: {len(differing)} of {len(names)} stage files differ, first {differing[0]}")
        sys.exit(1)
    print(f"compare_builds.py: all {len(names)} stage files are the same (GDS dates, SPEF *DATE and netlist source paths left out)")


if __name__ == "__main__":
    main()
