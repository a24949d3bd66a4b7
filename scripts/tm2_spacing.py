#!/usr/bin/env python3
# ==============================================================================
# tm2_spacing.py
# TopMetal2 wide-line spacing check of the block
# ==============================================================================

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree

import klayout.db as db

# ------------------------------------------------------------------------------
# Rule TM2.bR of the kit
# ------------------------------------------------------------------------------

WIDE_LINE_UM    = 5.0
MIN_SPACE_UM    = 5.0
PARALLEL_RUN_UM = 50.0

LAYER_NAMES = ("TopMetal2.drawing", "TopMetal1.drawing", "IND.drawing")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Layers and layout
# ------------------------------------------------------------------------------

def kit_layer_properties():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set")
    return os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")


def read_layers(path):
    if not os.path.isfile(path):
        raise CheckError(f"no layer properties file {path}")
    sources = {}
    for entry in xml.etree.ElementTree.parse(path).iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and match:
            sources[name] = (int(match.group(1)), int(match.group(2)))
    missing = [name for name in LAYER_NAMES if name not in sources]
    if missing:
        raise CheckError(f"{path} defines no {', '.join(missing)}")
    return sources


def read_top(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"no GDS file {path}")
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(top_name):
        tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        raise CheckError(f"{path} has no cell {top_name} (top cells: {tops})")
    return layout, layout.cell(top_name)


def shape_count(top, index):
    count = 0
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def flat_region(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# ------------------------------------------------------------------------------
# Measurement of one marker
# ------------------------------------------------------------------------------

def parallel_run(first, second):
    length = first.length()
    along_x = (first.p2.x - first.p1.x) / length
    along_y = (first.p2.y - first.p1.y) / length
    ends = [(point.x - first.p1.x) * along_x + (point.y - first.p1.y) * along_y
            for point in (second.p1, second.p2)]
    return max(0.0, min(length, max(ends)) - max(0.0, min(ends)))


# ------------------------------------------------------------------------------
# Test layout
# ------------------------------------------------------------------------------

# Vertical straps (x0, y0, x1, y1) in um, named with the outcome under TM2.bR
TEST_STRAPS = {
    "wide pair 3 um apart, run 100 um, violation": [(0, 0, 10, 100), (13, 0, 23, 100)],
    "wide pair 6 um apart, legal":                 [(100, 0, 110, 100), (116, 0, 126, 100)],
    "wide pair 3 um apart, run 50 um, legal":      [(200, 0, 210, 50), (213, 0, 223, 50)],
    "5 um lines 3 um apart, legal":                [(300, 0, 305, 100), (308, 0, 313, 100)],
    "wide and narrow 4.9 um apart, violation":     [(400, 0, 410, 100), (414.9, 20, 416.9, 80)],
    "wide pair offset, run 55 um, violation":      [(500, 0, 510, 100), (513, 45, 523, 200)],
}

# TopMetal1 in place of the block's supply straps
SUPPLY_STRAPS = [(600, -50, 610, 250), (700, -50, 710, 250)]


def write_test_layout(path, layers, top_name):
    layout = db.Layout()
    layout.dbu = 0.001
    topmetal2 = layout.layer(*layers["TopMetal2.drawing"])
    topmetal1 = layout.layer(*layers["TopMetal1.drawing"])

    # Every case in the named top, legal cases alone in a second top
    for name, legal_only in ((top_name, False), (top_name + "_legal", True)):
        cell = layout.create_cell(name)
        for case, straps in TEST_STRAPS.items():
            if legal_only and not case.endswith("legal"):
                continue
            for strap in straps:
                cell.shapes(topmetal2).insert(db.DBox(*strap))
        for strap in SUPPLY_STRAPS:
            cell.shapes(topmetal1).insert(db.DBox(*strap))

    layout.write(path)
    print(f"TM2 test layout written to {path}: tops {top_name} and {top_name}_legal")


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(gds, top_name, layers):
    layout, top = read_top(gds, top_name)
    dbu = layout.dbu
    cells = [layout.cell(index) for index in top.called_cells()]
    print(f"TM2 input: {gds}, top {top_name}, {len(cells)} cells below it, flattened")

    # Layout completeness
    ghosts = sorted(cell.name for cell in cells if cell.is_ghost_cell() and cell.is_empty())
    if ghosts:
        raise CheckError(f"cells placed but not in the GDS: {', '.join(ghosts[:10])}")
    hollow = sorted(layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).bbox().empty())
    if hollow:
        raise CheckError(f"cells placed in {top_name} without layout: {', '.join(hollow[:10])}")

    # TopMetal1 present, so the layer numbering is the kit's
    topmetal1_index = layout.find_layer(*layers["TopMetal1.drawing"])
    topmetal1_count = 0 if topmetal1_index is None else shape_count(top, topmetal1_index)
    print(f"TM2 TopMetal1 shapes: {topmetal1_count}")
    if topmetal1_count == 0:
        raise CheckError("no TopMetal1 shapes, so the GDS does not use the kit's layer numbers "
                         "or is not a routed block")

    # TopMetal2 shapes of every purpose
    topmetal2_number = layers["TopMetal2.drawing"][0]
    purposes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == topmetal2_number:
            purposes[info.datatype] = shape_count(top, index)
    topmetal2_count = sum(purposes.values())
    detail = ", ".join(f"{topmetal2_number}/{datatype}: {count}"
                       for datatype, count in sorted(purposes.items()) if count)
    print(f"TM2 TopMetal2 shapes: {topmetal2_count}" + (f" ({detail})" if detail else ""))

    # Wide lines, as the kit's deck derives them
    drawing = flat_region(layout, top, layers["TopMetal2.drawing"])
    inductor = flat_region(layout, top, layers["IND.drawing"])
    half_width = round(WIDE_LINE_UM / 2 / dbu)
    wide = (drawing - inductor).sized(-half_width).sized(half_width)
    wide_count = drawing.interacting(wide).count()
    print(f"TM2 wide TopMetal2 lines (over {WIDE_LINE_UM:g} um): {wide_count}")

    # Spacing of every line to the wide lines. Shielding is turned off because a
    # wide line lies on both layers of the check, and its own edge then shields
    # its wide neighbour. The kit's deck keeps it on and misses wide pairs.
    markers = drawing.separation_check(wide, round(MIN_SPACE_UM / dbu), False, db.Metrics.Euclidian,
                                       None, round(PARALLEL_RUN_UM / dbu) + 1, None, False)
    gaps = {}
    for marker in markers.each():
        pair = marker.to_dtype(dbu)
        sides = [tuple(sorted(((edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y))))
                 for edge in (pair.first, pair.second)]
        gaps.setdefault(tuple(sorted(sides)), pair)
    violations = []
    for pair in gaps.values():
        centre = pair.bbox().center()
        violations.append((round(centre.x, 3), round(centre.y, 3), pair.distance(),
                           parallel_run(pair.first, pair.second)))
    violations.sort()
    for x, y, spacing, run in violations:
        print(f"TM2.bR violation at ({x:.3f}, {y:.3f}) um: spacing {spacing:.3f} um, "
              f"parallel run {run:.3f} um")

    # Findings
    findings = []
    if violations:
        print(f"TM2.bR FAIL: {len(violations)} places closer than {MIN_SPACE_UM:g} um to a line wider "
              f"than {WIDE_LINE_UM:g} um over a run of more than {PARALLEL_RUN_UM:g} um")
        findings.append(f"TM2.bR spacing broken at {len(violations)} places")
    else:
        print(f"TM2.bR clean: no violation at {wide_count} wide lines")
    if topmetal2_count:
        print(f"TM2 layer FAIL: {topmetal2_count} TopMetal2 shapes in the block, "
              "but the layer is left to the chip")
        findings.append(f"{topmetal2_count} TopMetal2 shapes in the block")
    else:
        print("TM2 layer clean: no TopMetal2 in the block")
    return findings, topmetal2_count, len(violations)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="nefyn_apd")
    parser.add_argument("--layer-properties")
    parser.add_argument("--write-test-layout", action="store_true",
                        help="write the test layout to GDS instead of checking it")
    arguments = parser.parse_args()

    start = time.time()
    try:
        layers = read_layers(arguments.layer_properties or kit_layer_properties())
        if arguments.write_test_layout:
            write_test_layout(arguments.gds, layers, arguments.top)
            return 0
        findings, topmetal2_count, violation_count = check(arguments.gds, arguments.top, layers)
    except CheckError as error:
        print(f"TM2 FAIL: {error}")
        return 2
    except Exception as error:
        print(f"TM2 FAIL: {type(error).__name__}: {error}")
        return 2

    elapsed = time.time() - start
    if findings:
        print(f"TM2 FAIL: {'; '.join(findings)} ({elapsed:.1f} s)")
        return 1
    print(f"TM2 PASS: {topmetal2_count} TopMetal2 shapes, {violation_count} TM2.bR violations "
          f"({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
