#!/usr/bin/env python3
# ==============================================================================
# cone_patch.py
# New registers and their fan-in cones, as a Tcl patch
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh]|slgcp|lgcp)")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
MACRO = re.compile(r"^RM_")
OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
SPECIAL_PINS = {"CLK", "RESET_B", "SET_B", "SCE", "SCD"}


def fail(message):
    sys.exit(f"cone_patch: {message}")


# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    cells = {}
    ports = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output"):
            match = re.match(r"(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
            if match.group(1) is None:
                ports.add(unescape(match.group(3)))
            else:
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{unescape(match.group(3))}[{bit}]")
            continue
        if words[0] in ("wire", "inout"):
            continue
        if words[0] == "assign":
            fail(f"assign statements are not handled: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net:
                pins[pin] = unescape(net)
        cells[name] = (master, pins)
    return cells, ports


def drivers_of(cells):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return drivers


def base_name(name):
    return name.split("$")[0]


# ------------------------------------------------------------------------------
# Cone walk
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--base", required=True, help="synthesis of the released RTL")
    parser.add_argument("--prefix", required=True, help="name prefix of the copied gates")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, ports = read_netlist(args.netlist)
    base_cells, _ = read_netlist(args.base)
    drivers = drivers_of(cells)
    base_registers = {base_name(name) for name, (master, _) in base_cells.items()
                      if SEQUENTIAL.match(master) or MACRO.match(master)}

    new_sequential = sorted(name for name, (master, _) in cells.items()
                            if SEQUENTIAL.match(master) and base_name(name) not in base_registers)
    if not new_sequential:
        fail("the changed netlist has no new register or clock gate")
    gone = sorted(base_registers - {base_name(name) for name in cells})
    if gone:
        fail(f"registers of the released netlist are missing: {gone[:5]}")

    # A net is a boundary where a register, clock gate, macro, port or tie
    # drives it. Buffers are looked through, since the floorplan stage
    # removes the ones that ABC inserts.
    def source(net):
        seen = 0
        while net in drivers and BUFFER.match(cells[drivers[net][0]][0]):
            net = cells[drivers[net][0]][1]["A"]
            seen += 1
            if seen > 100:
                fail(f"buffer loop at {net}")
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return ("const", net[-1])
        if net in ports and net not in drivers:
            return ("port", net)
        if net not in drivers:
            fail(f"net {net} has no driver")
        name, pin = drivers[net]
        master = cells[name][0]
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            return ("const", "1" if master == "sg13g2_tiehi" else "0")
        if SEQUENTIAL.match(master) or MACRO.match(master):
            kind = "new" if name in new_sequential else "cell"
            return (kind, name, pin)
        return ("gate", name, pin)

    copied = {}
    order = []

    def walk(name):
        if name in copied:
            return
        copied[name] = None
        master, pins = cells[name]
        inputs = {}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                continue
            inputs[pin] = source(net)
            if inputs[pin][0] == "gate":
                walk(inputs[pin][1])
        copied[name] = inputs
        order.append(name)

    sequential_inputs = {}
    for name in new_sequential:
        master, pins = cells[name]
        sequential_inputs[name] = {}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (pin in SPECIAL_PINS and pin != "CLK"):
                continue
            sequential_inputs[name][pin] = source(net)
            if pin == "CLK":
                if sequential_inputs[name][pin][0] not in ("cell", "new"):
                    fail(f"the clock of {name} does not come from a clock gate or register")
                continue
            if sequential_inputs[name][pin][0] == "gate":
                walk(sequential_inputs[name][pin][1])

    # Tcl lists: a connection is {gate NAME PIN}, {cell NAME PIN} (a released
    # register or macro), {new NAME PIN}, {port NAME} or {const 0|1}.
    def gate_name(name):
        return f"{args.prefix}{len(gate_names)}" if name not in gate_names else gate_names[name]

    gate_names = {}
    for name in order:
        gate_names[name] = f"{args.prefix}{len(gate_names)}"

    def tcl_connection(connection):
        if connection[0] == "gate":
            return f"{{gate {gate_names[connection[1]]} {connection[2]}}}"
        if connection[0] in ("cell", "new"):
            return f"{{{connection[0]} {{{connection[1]}}} {connection[2]}}}"
        return f"{{{connection[0]} {{{connection[1]}}}}}"

    lines = ["# Written by eco/cone_patch.py from the synthesis of the changed RTL; do not edit", ""]
    lines.append("set ::cone_sequential {")
    for name in new_sequential:
        master, pins = cells[name]
        connections = " ".join(f"{pin} {tcl_connection(connection)}"
                               for pin, connection in sorted(sequential_inputs[name].items()))
        lines.append(f"    {{{{{name}}} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("set ::cone_gates {")
    for name in order:
        master = cells[name][0]
        output = [pin for pin in cells[name][1] if pin in OUTPUT_PINS]
        if len(output) != 1:
            fail(f"gate {name} has outputs {output}")
        connections = " ".join(f"{pin} {tcl_connection(connection)}" for pin, connection in sorted(copied[name].items()))
        lines.append(f"    {{{gate_names[name]} {master} {output[0]} {{{connections}}}}}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    masters = {}
    for name in order:
        masters[cells[name][0]] = masters.get(cells[name][0], 0) + 1
    print(f"cone_patch: {len(new_sequential)} new registers and clock gates, {len(order)} gates in their cones")
    print("cone_patch: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))


if __name__ == "__main__":
    main()
