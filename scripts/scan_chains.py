# ==============================================================================
# scan_chains.py
# Trace the scan chains of a netlist
# ==============================================================================

import argparse
import bisect
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

PASS_THROUGH = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df\w+|dl[hl]\w*)$")
MACRO = re.compile(r"^RM_IHPSG13_")
MEMORY_ENABLE = re.compile(r"^[AB]_MEN$")
FLOP_OUTPUTS = {"Q": 0, "Q_N": 1}


class ScanFail(Exception):
    pass


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

def read_models(paths):
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            name, body = match.groups()
            pins = set()
            for declaration in re.finditer(r"\boutput\b(?:\s+(?:wire|reg))?\s*(?:\[[^\]]*\])?([^;]*);", body):
                pins.update(pin.strip() for pin in declaration.group(1).split(",") if pin.strip())
            outputs[name] = pins
    return outputs


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=])
""", re.X | re.S)


def tokenize(text, path):
    newlines = [offset for offset, char in enumerate(text) if char == "\n"]
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastgroup == "space":
            continue
        value, kind = match.group(), match.lastgroup
        if kind == "escaped":
            value, kind = value[1:], "name"
        tokens.append((kind, value, bisect.bisect_left(newlines, match.start()) + 1))
    if position != len(text):
        line = bisect.bisect_left(newlines, position) + 1
        raise ScanFail(f"{path}: unparsed text at line {line}: {text[position:position + 40]!r}")
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None, kind=None):
        if self.index >= len(self.tokens):
            raise ScanFail(f"{self.path}: unexpected end of file")
        token_kind, value, line = self.tokens[self.index]
        if (expected is not None and value != expected) or (kind is not None and token_kind != kind):
            raise ScanFail(f"{self.path}: line {line}: expected {expected or kind}, found {value!r}")
        self.index += 1
        return value

    def line(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][2]

    def range(self):
        self.take("[")
        high = int(self.take(kind="number"))
        self.take(":")
        low = int(self.take(kind="number"))
        self.take("]")
        return high, low

    def net(self):
        if self.tokens[self.index][0] == "constant":
            return self.take()
        name = self.take(kind="name")
        if self.peek() == "[":
            self.take("[")
            bit = self.take(kind="number")
            self.take("]")
            return f"{name}[{bit}]"
        return name

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            nets = [self.net()]
            while self.peek() == ",":
                self.take(",")
                nets.append(self.net())
            self.take("}")
            return nets
        return [self.net()]


def expand(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_netlist(path):
    parser = Parser(tokenize(Path(path).read_text(), path), path)
    ports = {}
    vectors = {}
    instances = {}
    assigns = []

    parser.take("module")
    top = parser.take(kind="name")
    parser.take("(")
    while parser.peek() != ")":
        parser.take(kind="name")
        if parser.peek() == ",":
            parser.take(",")
    parser.take(")")
    parser.take(";")

    while parser.peek() != "endmodule":
        keyword = parser.peek()
        if keyword in ("input", "output", "inout", "wire"):
            parser.take()
            width = parser.range() if parser.peek() == "[" else None
            names = [parser.take(kind="name")]
            while parser.peek() == ",":
                parser.take(",")
                names.append(parser.take(kind="name"))
            parser.take(";")
            for name in names:
                if width is not None:
                    vectors[name] = width
                if keyword != "wire":
                    for bit in expand(name, width):
                        ports[bit] = keyword
        elif keyword == "assign":
            parser.take()
            target = parser.net()
            parser.take("=")
            source = parser.net()
            parser.take(";")
            assigns.append((target, source))
        elif parser.tokens[parser.index][0] == "name":
            line = parser.line()
            cell = parser.take(kind="name")
            name = parser.take(kind="name")
            parser.take("(")
            pins = {}
            while parser.peek() != ")":
                parser.take(".")
                pin = parser.take(kind="name")
                parser.take("(")
                pins[pin] = [] if parser.peek() == ")" else parser.expression()
                parser.take(")")
                if parser.peek() == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            if name in instances:
                raise ScanFail(f"{path}: line {line}: instance {name} is declared twice")
            instances[name] = (cell, pins)
        else:
            raise ScanFail(f"{path}: line {parser.line()}: unparsed statement starting {keyword!r}")
    parser.take("endmodule")
    if parser.index != len(parser.tokens):
        raise ScanFail(f"{path}: line {parser.line()}: text after endmodule")
    return top, ports, vectors, instances, assigns


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, models):
        self.top, self.ports, vectors, self.instances, assigns = read_netlist(netlist)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        missing = sorted({cell for cell, _ in self.instances.values() if cell not in models})
        if missing:
            raise ScanFail(f"no cell model for {', '.join(missing)}")

        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in [bit for net in nets for bit in expand(net, vectors.get(net))]:
                    if pin in models[cell]:
                        self.drivers[net].append((name, pin))
                    else:
                        self.loads[net].append((name, pin))
        for bit, direction in self.ports.items():
            if direction == "input":
                self.drivers[bit].append((None, bit))
            else:
                self.loads[bit].append((None, bit))

        # An assign is traced as a buffer
        for count, (target, source) in enumerate(assigns):
            name = f"assign {count}"
            self.instances[name] = ("assign", {"A": [source], "X": [target]})
            self.loads[source].append((name, "A"))
            self.drivers[target].append((name, "X"))

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def passes(self, name):
        cell = self.cell(name)
        if cell == "assign" or PASS_THROUGH.match(cell):
            return "A", "X", 0
        if INVERTER.match(cell):
            return "A", "Y", 1
        return None

    def forward(self, starts):
        """Scan inputs and output ports reached from nets through buffers and inverters."""
        scan_inputs, ports = [], []
        queue = deque(starts)
        seen = {net for net, _ in starts}
        while queue:
            net, parity = queue.popleft()
            for name, pin in self.loads[net]:
                if name is None:
                    ports.append((pin, parity))
                    continue
                through = self.passes(name)
                if through and pin == through[0]:
                    output = self.pin(name, through[1])
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, parity ^ through[2]))
                elif pin == "SCD":
                    scan_inputs.append((name, parity))
        return scan_inputs, ports

    def source(self, net):
        """Driver reached backwards from a net through buffers and inverters."""
        parity = 0
        for _ in range(len(self.instances) + 1):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, net, parity
            name, pin = drivers[0]
            if name is None:
                return "port", pin, parity
            through = self.passes(name)
            if not through:
                return name, net, parity
            net = self.pin(name, through[0])
            parity ^= through[2]
        return None, net, parity


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

def trace_chain(design, chain, chained):
    net = f"scan_in[{chain}]"
    if design.ports.get(net) != "input":
        raise ScanFail(f"port {net} is missing")
    starts = [(net, 0)]
    flops, parities = [], []
    while True:
        scan_inputs, ports = design.forward(starts)
        ends = [(port, parity) for port, parity in ports if port.startswith("scan_out[")]
        where = f"chain {chain} after {len(flops)} flip-flops" if flops else f"chain {chain} at scan_in[{chain}]"
        for port, _ in ends:
            if port != f"scan_out[{chain}]":
                raise ScanFail(f"{where} reaches {port}")
        if len(scan_inputs) > 1:
            names = ", ".join(name for name, _ in scan_inputs[:3])
            raise ScanFail(f"{where} fans out to {len(scan_inputs)} scan inputs ({names})")
        if scan_inputs and ends:
            raise ScanFail(f"{where} reaches both scan_out[{chain}] and {scan_inputs[0][0]}")
        if ends:
            return flops, parities, ends[0][1]
        if not scan_inputs:
            raise ScanFail(f"{where} breaks: net {starts[0][0]} reaches no scan input and not scan_out[{chain}]")

        name, parity = scan_inputs[0]
        if name in chained:
            raise ScanFail(f"{where} runs into {name}, already on chain {chained[name]}")
        chained[name] = chain
        flops.append(name)
        parities.append(parity)
        starts = [(design.pin(name, pin), invert) for pin, invert in FLOP_OUTPUTS.items()
                  if design.pin(name, pin) is not None]


def read_report(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = re.fullmatch(r"chain (\d+): (\d+) flip-flops", line)
        member = re.fullmatch(r"  (\S+)", line)
        if header:
            current = int(header.group(1))
            if current in chains:
                raise ScanFail(f"{path}: line {number}: chain {current} listed twice")
            chains[current] = (int(header.group(2)), [])
        elif member and current is not None:
            chains[current][1].append(re.sub(r"\\(.)", r"\1", member.group(1)))
        else:
            raise ScanFail(f"{path}: unparsed line {number}: {line!r}")
    for chain, (count, names) in chains.items():
        if count != len(names):
            raise ScanFail(f"{path}: chain {chain} is headed {count} flip-flops but lists {len(names)}")
    return chains


# ------------------------------------------------------------------------------
# Reset synchronizer
# ------------------------------------------------------------------------------

# A stage takes its reset from rst_n through buffers alone, and its data from
# a tie-high cell (first stage) or from the first stage.
def synchronizer_stage(design, name):
    if design.pin(name, "RESET_B") is None or design.pin(name, "D") is None:
        return None
    kind, source, parity = design.source(design.pin(name, "RESET_B"))
    if kind != "port" or source != "rst_n" or parity:
        return None
    kind, _, _ = design.source(design.pin(name, "D"))
    if kind and kind != "port" and design.cell(kind) == "sg13g2_tiehi":
        return "first"
    if kind and kind != "port" and SEQUENTIAL.match(design.cell(kind)):
        if synchronizer_stage(design, kind) == "first":
            return "second"
    return None


# ------------------------------------------------------------------------------
# Testbench header
# ------------------------------------------------------------------------------

def reset_state(design, name):
    """Value of a flip-flop while rst_n is low in scan mode, or None if it has no reset."""
    reset = design.pin(name, "RESET_B")
    if reset is None:
        return None
    kind, _, _ = design.source(reset)
    if kind and kind != "port" and design.cell(kind) == "sg13g2_tiehi":
        return None
    return 0


def write_header(path, netlist, lengths, inverted, unloads, enables):
    length_list = "'{" + ", ".join(str(length) for length in lengths) + "}"
    inverted_list = "'{" + ", ".join("1'b%d" % bit for bit in inverted) + "}"
    unload_list = "'{\n  " + ",\n  ".join('"%s"' % unload for unload in unloads) + "\n}"
    lines = [
        f"// Generated by scripts/scan_chains.py from {netlist}",
        "",
        f"localparam int CHAINS         = {len(lengths)};",
        f"localparam int LONGEST        = {max(lengths)};",
        f"localparam int MEMORY_ENABLES = {len(enables)};",
        "",
        f"int    chain_length   [CHAINS] = {length_list};",
        f"logic  chain_inverted [CHAINS] = {inverted_list};",
        f"string reset_unload   [CHAINS] = {unload_list};",
        "",
        "wire [MEMORY_ENABLES-1:0] memory_enable = {",
        ",\n".join(f"  dut.\\{instance} .{pin}" for instance, pin in enables),
        "};",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def check(arguments):
    for path in [arguments.netlist, arguments.report, *arguments.models]:
        if not Path(path).is_file():
            raise ScanFail(f"missing file {path}")

    design = Design(arguments.netlist, read_models(arguments.models))
    report = read_report(arguments.report)
    chains = sum(1 for port in design.ports if port.startswith("scan_in["))
    outputs = sum(1 for port in design.ports if port.startswith("scan_out["))
    if chains == 0 or chains != outputs:
        raise ScanFail(f"{chains} scan_in and {outputs} scan_out ports")
    if sorted(report) != list(range(chains)):
        raise ScanFail(f"the report lists chains {sorted(report)}, the netlist has {chains}")
    print(f"netlist {arguments.netlist}: {len(design.instances)} instances")

    # Chains, traced and held to the report
    chained = {}
    lengths, inverted, unloads = [], [], []
    print(f"{'chain':>5}  {'length':>6}  {'report':>6}  {'inverted':>8}  {'reset':>5}  {'no reset':>8}")
    for chain in range(chains):
        flops, parities, tail = trace_chain(design, chain, chained)
        count, names = report[chain]
        if len(flops) != count:
            raise ScanFail(f"chain {chain}: traced {len(flops)} flip-flops, the report has {count}")
        for position, (traced, listed) in enumerate(zip(flops, names)):
            if traced != listed:
                raise ScanFail(f"chain {chain}: flip-flop {position} is {traced} in the netlist, {listed} in the report")
        for name in flops:
            kind, source, invert = design.source(design.pin(name, "SCE"))
            if kind != "port" or source != "scan_en" or invert:
                raise ScanFail(f"chain {chain}: {name} takes its scan enable from {source}, not scan_en")

        # Unload order: last flip-flop first, each seen through the inversions after it
        unload = []
        after = tail
        for name, step in zip(reversed(flops), reversed(parities)):
            state = reset_state(design, name)
            unload.append("x" if state is None else str(state ^ after))
            after ^= step
        parity = after
        reset = sum(1 for bit in unload if bit != "x")
        lengths.append(len(flops))
        inverted.append(parity)
        unloads.append("".join(unload))
        print(f"{chain:>5}  {len(flops):>6}  {count:>6}  {'yes' if parity else 'no':>8}  {reset:>5}  {len(flops) - reset:>8}")

    # Every flip-flop on a chain, except the reset synchronizer
    for name, chain in chained.items():
        stage = synchronizer_stage(design, name)
        if stage:
            raise ScanFail(f"{name}, the {stage} stage of the reset synchronizer, is on chain {chain}")
    sequential = sorted(name for name, (cell, _) in design.instances.items() if SEQUENTIAL.match(cell))
    left = [name for name in sequential if name not in chained]
    print(f"flip-flops: {len(sequential)}, chained: {len(chained)}, not chained: {len(left)}")
    for name in left:
        stage = synchronizer_stage(design, name)
        if stage is None:
            raise ScanFail(f"{name} ({design.cell(name)}) is on no chain and is not a reset synchronizer stage")
        print(f"  not chained: {name} ({design.cell(name)}), {stage} stage of the reset synchronizer")
    stages = sorted(synchronizer_stage(design, name) for name in left)
    if stages != ["first", "second"]:
        raise ScanFail(f"reset synchronizer stages left off the chains: {stages}")

    # Memory enables held by scan_mode
    enables = sorted((name, pin) for name, (cell, pins) in design.instances.items()
                     if MACRO.match(cell) for pin in pins if MEMORY_ENABLE.match(pin))
    if not enables:
        raise ScanFail("no memory enable pin found on any macro")
    print(f"memory enables watched: {len(enables)} on {len({name for name, _ in enables})} macros")

    write_header(arguments.out, arguments.netlist, lengths, inverted, unloads, enables)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        check(arguments)
    except (ScanFail, OSError) as error:
        print(f"TRACE FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
