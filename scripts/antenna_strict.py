#!/usr/bin/env python3
# ==============================================================================
# antenna_strict.py
# Strict antenna check of the block layout
# ==============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ------------------------------------------------------------------------------
# Kit's deck and the strict edits
# ------------------------------------------------------------------------------

KIT_DECK = os.path.join("ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks", "antenna.drc")

# The diode flag is held at 0, so the Ant.b limit applies to every gate. On
# each layer a net's ratio then counts only where no diffusion is joined to the
# gate through the layers up to that one, because a diffusion reached only
# through a higher metal is not yet joined while the lower ones are etched.
# Each pattern is applied once per line, as sed does, and must hit exactly as
# many lines as it does in the kit's deck of today.
EDITS = [
    # pattern                    replacement                        lines
    (r"area\(d\) > 0.16 \? 1 : 0", "0",                               1),
    (r"\{ var =>",                 '{ "d" => diode, var =>',          1),
    (r"area\(#\{var\}\)",          r"area(d) > 0.16 ? 0 : \g<0>",     1),
]

# The copy runs from the build folder, so its JSON rule values are found
# through a fixed folder instead of its own location.
SCRIPT_DIR_PATTERN = r"^ *script_dir = .*"
SCRIPT_DIR_LINES   = 1

# Last rule the deck logs
DECK_END = "Executing rule Ant.i"

# Ratio value of each cumulative rule, as the deck names it
METAL_RATIOS = {
    "Metal1":    ("m1_ratio",   "m1_ratio"),
    "Metal2":    ("sum_m1_m2",  "m2_ratio"),
    "Metal3":    ("sum_m1_m3",  "m3_ratio"),
    "Metal4":    ("sum_m1_m4",  "m4_ratio"),
    "Metal5":    ("sum_m1_m5",  "m5_ratio"),
    "TopMetal1": ("sum_m1_tm1", "tm1_ratio"),
    "TopMetal2": ("sum_m1_tm2", "tm2_ratio"),
}
VIA_RATIOS = {
    "Via1":    ("sum_v1",     "v1_ratio"),
    "Via2":    ("sum_v1_v2",  "v2_ratio"),
    "Via3":    ("sum_v1_v3",  "v3_ratio"),
    "Via4":    ("sum_v1_v4",  "v4_ratio"),
    "TopVia1": ("sum_v1_tv1", "tv1_ratio"),
    "TopVia2": ("sum_v1_tv2", "tv2_ratio"),
}

RATIO_RULES = {}
for layer, tags in METAL_RATIOS.items():
    for rule in ("Ant.b", "Ant.e"):
        RATIO_RULES[f"{rule}_{layer}"] = (layer, *tags)
for layer, tags in VIA_RATIOS.items():
    for rule in ("Ant.d", "Ant.f"):
        RATIO_RULES[f"{rule}_{layer}"] = (layer, *tags)

PLAIN_RULES = ("Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i")
EXPECTED_RULES = set(RATIO_RULES) | set(PLAIN_RULES)


class CheckError(Exception):
    pass


def strict_deck(kit_text, rule_deck_dir):
    counts = [0] * len(EDITS)
    script_dir_count = 0
    lines = []
    for line in kit_text.split("\n"):
        for index, (pattern, replacement, _) in enumerate(EDITS):
            line, hits = re.subn(pattern, replacement, line, count=1)
            counts[index] += hits
        line, hits = re.subn(SCRIPT_DIR_PATTERN, lambda match: f"script_dir = '{rule_deck_dir}'", line, count=1)
        script_dir_count += hits
        lines.append(line)

    for (pattern, _, expected), count in zip(EDITS, counts):
        if count != expected:
            raise CheckError(f"kit's antenna deck changed: /{pattern}/ hits {count} lines, not {expected}")
    if script_dir_count != SCRIPT_DIR_LINES:
        raise CheckError(f"kit's antenna deck changed: /{SCRIPT_DIR_PATTERN}/ hits {script_dir_count} lines, "
                         f"not {SCRIPT_DIR_LINES}")
    return "\n".join(lines)


def write_strict_deck(build):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set")
    kit_deck = os.path.join(pdk_root, KIT_DECK)
    if not os.path.isfile(kit_deck):
        raise CheckError(f"no kit antenna deck {kit_deck}")
    with open(kit_deck) as source:
        text = strict_deck(source.read(), os.path.dirname(kit_deck))
    deck = os.path.join(build, "antenna_strict.drc")
    with open(deck, "w") as target:
        target.write(text)
    return deck


# ------------------------------------------------------------------------------
# Deck run
# ------------------------------------------------------------------------------

def run_deck(deck, gds, top, build, threads, timeout_minutes):
    klayout = shutil.which("klayout")
    if klayout is None:
        raise CheckError("no klayout on PATH")
    report = os.path.join(build, "antenna.lyrdb")
    log = os.path.join(build, "deck.log")
    output = os.path.join(build, "klayout.out")
    for stale in (report, log, output):
        if os.path.exists(stale):
            os.remove(stale)

    command = [klayout, "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={threads}"]
    print(f"ANTENNA deck: {' '.join(command)}", flush=True)
    with open(output, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT)
        try:
            status = process.wait(timeout=timeout_minutes * 60)
        except subprocess.TimeoutExpired:
            stop(process)
            raise CheckError(f"klayout still running after {timeout_minutes:g} min, stopped")
        except BaseException:
            stop(process)
            raise

    if status != 0:
        with open(output, errors="replace") as stream:
            errors = [line.strip() for line in stream if line.startswith("ERROR")]
        detail = errors[0] if errors else f"see {output}"
        raise CheckError(f"klayout exit status {status}: {detail}")
    if not os.path.isfile(log):
        raise CheckError(f"no deck log {log}")
    with open(log, errors="replace") as stream:
        if not any(line.rstrip().endswith(DECK_END) for line in stream):
            raise CheckError(f"deck log {log} stops before '{DECK_END}'")
    if not os.path.isfile(report):
        raise CheckError(f"no report {report}")
    return report


def stop(process):
    process.terminate()
    try:
        process.wait(timeout=30)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

NUMBER = r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?"
SHAPE_VALUE = re.compile(r"^(polygon|box): \(([^()]*)\)$")
RATIO_VALUE = re.compile(rf"^\[#(\w+)\] float: ({NUMBER})$")
POINT = re.compile(rf"^({NUMBER}),({NUMBER})$")


def shape_centre(kind, body):
    points = []
    for text in re.split(r"[;/]", body):
        match = POINT.match(text.strip())
        if not match:
            raise CheckError(f"unreadable {kind} point '{text}'")
        points.append((float(match.group(1)), float(match.group(2))))
    if len(points) < 2:
        raise CheckError(f"{kind} with {len(points)} points")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def cell_placements(cells, name, top, seen=()):
    # Transformations of a report cell into the top, one for each reference
    if name == top:
        return [None]
    if name in seen or name not in cells:
        raise CheckError(f"report cell {name} has no path to {top}")
    import klayout.db as db
    placements = []
    for parent, trans in cells[name]:
        step = db.DCplxTrans.from_s(trans)
        for outer in cell_placements(cells, parent, top, seen + (name,)):
            placements.append(step if outer is None else outer * step)
    if not placements:
        raise CheckError(f"report cell {name} has no reference")
    return placements


def read_report(report, top):
    try:
        root = xml.etree.ElementTree.parse(report).getroot()
    except (xml.etree.ElementTree.ParseError, OSError) as error:
        raise CheckError(f"unreadable report {report}: {error}")
    if root.tag != "report-database":
        raise CheckError(f"{report} is not a report database")
    if root.findtext("top-cell") != top:
        raise CheckError(f"report top cell is {root.findtext('top-cell')}, not {top}")

    # Rules and their limits
    limits = {}
    for category in root.iterfind("categories/category"):
        description = category.findtext("description") or ""
        match = re.search(rf"[:=] ({NUMBER})\.?$", description.strip())
        limits[category.findtext("name")] = float(match.group(1)) if match else None
    missing = sorted(EXPECTED_RULES - set(limits))
    if missing:
        raise CheckError(f"report has no rule {', '.join(missing)}")
    unknown = sorted(set(limits) - EXPECTED_RULES)
    if unknown:
        raise CheckError(f"report has unknown rule {', '.join(unknown)}")

    # Cells and their references
    cells = {}
    for cell in root.iterfind("cells/cell"):
        references = [(ref.findtext("parent"), ref.findtext("trans"))
                      for ref in cell.iterfind("references/ref")]
        cells[cell.findtext("name")] = references

    items = []
    item_list = root.find("items")
    if item_list is None:
        raise CheckError(f"report {report} has no item list")
    for number, item in enumerate(item_list, 1):
        if item.tag != "item":
            raise CheckError(f"report entry {number} is a {item.tag}, not an item")
        items.append(read_item(number, item, limits, cells, top))
    return items, len(limits)


def read_item(number, item, limits, cells, top):
    rule = (item.findtext("category") or "").strip("'")
    if rule not in limits:
        raise CheckError(f"item {number} has unknown rule '{rule}'")
    cell = item.findtext("cell") or ""
    multiplicity = int(item.findtext("multiplicity") or "1")

    # Shape first, ratios after it
    values = [value.text or "" for value in item.iterfind("values/value")]
    if not values:
        raise CheckError(f"item {number} ({rule}) has no shape")
    shape = SHAPE_VALUE.match(values[0])
    if not shape:
        raise CheckError(f"item {number} ({rule}) has a shape of unknown form: {values[0][:80]}")
    x, y = shape_centre(shape.group(1), shape.group(2))
    ratios = {}
    for value in values[1:]:
        match = RATIO_VALUE.match(value)
        if not match:
            raise CheckError(f"item {number} ({rule}) has a value of unknown form: {value[:80]}")
        ratios[match.group(1)] = float(match.group(2))

    # Ratio of the rule's own step
    ratio = layer = own = None
    if rule in RATIO_RULES:
        layer, total_tag, own_tag = RATIO_RULES[rule]
        if total_tag not in ratios or own_tag not in ratios:
            raise CheckError(f"item {number} ({rule}) carries no {total_tag} or {own_tag}")
        ratio, own = ratios[total_tag], ratios[own_tag]
    elif ratios:
        raise CheckError(f"item {number} ({rule}) carries ratios, which the rule does not make")

    # Centre in the top, for every placement the report names
    places = []
    for trans in cell_placements(cells, cell, top):
        if trans is None:
            places.append((x, y))
        else:
            import klayout.db as db
            point = trans * db.DPoint(x, y)
            places.append((point.x, point.y))
    return {"rule": rule, "cell": cell, "multiplicity": multiplicity, "places": places,
            "ratio": ratio, "layer": layer, "own": own, "limit": limits[rule]}


# ------------------------------------------------------------------------------
# Instances from the database
# ------------------------------------------------------------------------------

def name_instances(odb_path, points, build, timeout_minutes=10):
    openroad = shutil.which("openroad")
    if openroad is None:
        raise CheckError("no openroad on PATH")
    request = os.path.join(build, "points.json")
    answer = os.path.join(build, "instances.json")
    with open(request, "w") as stream:
        json.dump(points, stream)
    if os.path.exists(answer):
        os.remove(answer)
    command = [openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__),
               "--locate", odb_path, request, answer]
    with open(os.path.join(build, "openroad.out"), "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                timeout=timeout_minutes * 60).returncode
    if status != 0 or not os.path.isfile(answer):
        raise CheckError(f"openroad could not name the instances (status {status}), "
                         f"see {os.path.join(build, 'openroad.out')}")
    with open(answer) as stream:
        return json.load(stream)


def locate(odb_path, request, answer):
    # Runs inside openroad -python
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    instances = []
    for instance in block.getInsts():
        box = instance.getBBox()
        master = instance.getMaster()
        instances.append((box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit,
                          master.isBlock(), instance.getName(), master.getName()))
    with open(request) as stream:
        points = json.load(stream)

    # A macro holding the point wins, then the smallest cell
    names = []
    for x, y in points:
        holders = [entry for entry in instances
                   if entry[0] <= x <= entry[2] and entry[1] <= y <= entry[3]]
        holders.sort(key=lambda entry: (not entry[4], (entry[2] - entry[0]) * (entry[3] - entry[1])))
        names.append([holders[0][5], holders[0][6]] if holders else None)
    with open(answer, "w") as stream:
        json.dump(names, stream)


# ------------------------------------------------------------------------------
# Test layout
# ------------------------------------------------------------------------------

LAYERS = {
    "Activ":   (1, 0),
    "GatPoly": (5, 0),
    "Cont":    (6, 0),
    "Metal1":  (8, 0),
    "Metal2":  (10, 0),
    "Via1":    (19, 0),
    "Via2":    (29, 0),
    "Metal3":  (30, 0),
    "Via3":    (49, 0),
    "Metal4":  (50, 0),
}

# Gate of 0.5 um by 2 um (1 um2) under a 20 um square Metal3 plate, so the
# Metal3 ratio is 400 and the cumulative one 400.5. The diffusion is n+ of
# 1 um2, outside NWell and pSD.
GATE = [
    ("Activ",   (0.0, 0.0, 1.3, 2.0)),
    ("GatPoly", (0.4, -0.3, 0.9, 3.2)),
    ("Cont",    (0.57, 2.8, 0.73, 2.96)),
    ("Metal1",  (0.4, 2.63, 0.9, 3.13)),
    ("Via1",    (0.555, 2.785, 0.745, 2.975)),
    ("Metal2",  (0.4, 2.63, 0.9, 3.13)),
    ("Via2",    (0.555, 2.785, 0.745, 2.975)),
    ("Metal3",  (-10.0, 2.5, 10.0, 22.5)),
]
DIFFUSION = [
    ("Activ",   (3.0, 0.0, 4.0, 1.0)),
    ("Cont",    (3.42, 0.42, 3.58, 0.58)),
    ("Metal1",  (3.25, 0.25, 3.75, 0.75)),
]
DIFFUSION_AT_METAL1 = [
    ("Metal1",  (3.25, 0.25, 3.75, 3.13)),
    ("Metal1",  (0.4, 2.63, 3.75, 3.13)),
]
DIFFUSION_AT_METAL4 = [
    ("Via1",    (3.405, 0.405, 3.595, 0.595)),
    ("Metal2",  (3.25, 0.25, 3.75, 0.75)),
    ("Via2",    (3.405, 0.405, 3.595, 0.595)),
    ("Metal3",  (3.25, 0.25, 3.75, 0.75)),
    ("Via3",    (3.405, 0.405, 3.595, 0.595)),
    ("Via3",    (3.405, 3.005, 3.595, 3.195)),
    ("Metal4",  (3.25, 0.25, 3.75, 3.35)),
]

TEST_CELLS = {
    "antenna_gate":          GATE,
    "antenna_diode_metal1":  GATE + DIFFUSION + DIFFUSION_AT_METAL1,
    "antenna_diode_metal4":  GATE + DIFFUSION + DIFFUSION_AT_METAL4,
}


def write_test_layout(path):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    for name, shapes in TEST_CELLS.items():
        cell = layout.create_cell(name)
        for layer, box in shapes:
            cell.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(*box))
    layout.write(path)
    print(f"ANTENNA test layout written to {path}: tops {', '.join(TEST_CELLS)}")


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(arguments):
    gds = os.path.abspath(arguments.gds)
    if not os.path.isfile(gds):
        raise CheckError(f"no GDS file {gds}")
    if arguments.odb and not os.path.isfile(arguments.odb):
        raise CheckError(f"no database {arguments.odb}")
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)

    deck = write_strict_deck(build)
    report = run_deck(deck, gds, arguments.top, build, arguments.threads, arguments.timeout)
    items, rule_count = read_report(report, arguments.top)

    points = [place for item in items for place in item["places"]]
    names = name_instances(arguments.odb, points, build) if arguments.odb and points else None

    # Every item
    index = 0
    for item in items:
        for x, y in item["places"]:
            line = f"{item['rule']} at ({x:.3f}, {y:.3f}) um"
            if item["ratio"] is not None:
                line += (f": ratio {item['ratio']:.1f} (limit {item['limit']:g}, "
                         f"{item['layer']} alone {item['own']:.1f})")
            if item["cell"] != arguments.top:
                line += f", in cell {item['cell']} at the one placement the report gives"
            if item["multiplicity"] != 1:
                line += f", {item['multiplicity']} times"
            if names is not None:
                holder = names[index]
                line += f", instance {holder[0]} ({holder[1]})" if holder else ", in no instance"
            print(line)
            index += 1
    return items, rule_count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top", default="nefyn_apd")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "antenna"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=150, help="minutes")
    parser.add_argument("--odb", help="database of the layout, to name the instance of each item")
    parser.add_argument("--write-test-layout", metavar="GDS", help="write the test layout and stop")
    arguments = parser.parse_args()

    start = time.time()
    try:
        if arguments.write_test_layout:
            write_test_layout(arguments.write_test_layout)
            return 0
        if not arguments.gds:
            raise CheckError("no GDS file given")
        items, rule_count = check(arguments)
    except CheckError as error:
        print(f"ANTENNA FAIL: {error}")
        return 2
    except Exception as error:
        print(f"ANTENNA FAIL: {type(error).__name__}: {error}")
        return 2

    elapsed = time.time() - start
    if items:
        count = sum(len(item["places"]) for item in items)
        rules = {}
        for item in items:
            rules[item["rule"]] = rules.get(item["rule"], 0) + len(item["places"])
        detail = ", ".join(f"{rule} {number}" for rule, number in rules.items())
        print(f"ANTENNA FAIL: {count} violation(s) in {arguments.top} "
              f"(strict deck, {detail}; {elapsed:.1f} s)")
        return 1
    print(f"ANTENNA PASS: no violation in {arguments.top} "
          f"(strict deck, {rule_count} rules, {arguments.threads} threads, {elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    if sys.argv[1:2] == ["--locate"] and len(sys.argv) == 5:
        locate(*sys.argv[2:5])
        sys.exit(0)
    sys.exit(main())
