#!/usr/bin/env python3
"""Scan chain trace and shift simulation of a flat waxwing netlist."""
import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Failure(Exception):
    pass


def base_name(master):
    return SUFFIX.sub("", master)


# Cell pin directions

def read_directions(paths):
    directions = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:reg\b|wire\b)?\s*(\[[^\]]*\])?\s*([^;]*?)\s*(?=[;)]|\b(?:input|output|inout)\b)")
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name = base_name(match.group(1))
            pins = {}
            for found in declaration.finditer(match.group(2)):
                for pin in re.split(r"[\s,]+", found.group(3)):
                    if re.fullmatch(r"[A-Za-z_]\w*", pin):
                        pins[pin] = found.group(1)
            directions.setdefault(name, pins)
    return directions


# Netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif word is not None:
            tokens.append(("id", word))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return ["const%d" % (int(text) & 1)]
    width = int(match.group(1))
    radix = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if radix == "d":
        bits = bin(int(digits))[2:]
    else:
        step = {"b": 1, "o": 3, "h": 4}[radix]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += digit * step
            else:
                bits += bin(int(digit, 16))[2:].zfill(step)
    bits = bits[-width:].rjust(width, "0")
    return ["const" + bit for bit in bits]


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        self.parse(tokenize(open(path).read()))

    def parse(self, tokens):
        position = 0
        modules = 0

        def expect(kind, value=None):
            nonlocal position
            if position >= len(tokens):
                raise Failure("netlist ends early")
            token = tokens[position]
            if token[0] != kind or (value is not None and token[1] != value):
                raise Failure("netlist parse error near token %d: %r, expected %s" % (position, token, value or kind))
            position += 1
            return token[1]

        def peek(value):
            return position < len(tokens) and tokens[position][1] == value

        def parse_range():
            expect("sym", "[")
            high = int(expect("num"))
            expect("sym", ":")
            low = int(expect("num"))
            expect("sym", "]")
            return high, low

        def bits_of(name):
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
            return [name]

        def expression():
            nonlocal position
            if peek("{"):
                expect("sym", "{")
                bits = []
                while True:
                    bits += expression()
                    if peek(","):
                        expect("sym", ",")
                        continue
                    expect("sym", "}")
                    return bits
            token = tokens[position]
            if token[0] == "num":
                position += 1
                return constant_bits(token[1])
            name = expect("id")
            if peek("["):
                expect("sym", "[")
                high = int(expect("num"))
                if peek(":"):
                    expect("sym", ":")
                    low = int(expect("num"))
                    expect("sym", "]")
                    step = -1 if high >= low else 1
                    return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
                expect("sym", "]")
                return ["%s[%d]" % (name, high)]
            return bits_of(name)

        while position < len(tokens):
            keyword = expect("id")
            if keyword != "module":
                raise Failure("netlist parse error: %r outside a module" % keyword)
            modules += 1
            if modules > 1:
                raise Failure("more than one module: a flat netlist is expected")
            self.top = expect("id")
            expect("sym", "(")
            while not peek(")"):
                position += 1
            expect("sym", ")")
            expect("sym", ";")

            while not peek("endmodule"):
                word = expect("id")
                if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                    width = parse_range() if peek("[") else None
                    while True:
                        name = expect("id")
                        if width:
                            self.widths[name] = width
                        if word in ("input", "output", "inout"):
                            self.ports[name] = word
                        if peek(","):
                            expect("sym", ",")
                            continue
                        expect("sym", ";")
                        break
                elif word == "assign":
                    left = expression()
                    expect("sym", "=")
                    right = expression()
                    expect("sym", ";")
                    if len(left) != len(right):
                        raise Failure("assign with %d bits on the left and %d on the right" % (len(left), len(right)))
                    for target, source in zip(left, right):
                        self.aliases[target] = source
                else:
                    master = word
                    if peek("#"):
                        raise Failure("parameterised instance of %s" % master)
                    name = expect("id")
                    pins = {}
                    expect("sym", "(")
                    while not peek(")"):
                        expect("sym", ".")
                        pin = expect("id")
                        expect("sym", "(")
                        bits = [] if peek(")") else expression()
                        expect("sym", ")")
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            for index, bit in enumerate(reversed(bits)):
                                pins["%s[%d]" % (pin, index)] = bit
                        if peek(","):
                            expect("sym", ",")
                    expect("sym", ")")
                    expect("sym", ";")
                    if name in self.instances:
                        raise Failure("instance %s appears twice" % name)
                    self.instances[name] = (master, pins)
            expect("id", "endmodule")
        if modules == 0:
            raise Failure("no module in the netlist")

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 1000:
                raise Failure("assign loop at %s" % net)
        return net


class Connectivity:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers = {}
        self.loads = {}
        missing = set()
        for port, direction in netlist.ports.items():
            for bit in self.port_bits(port):
                net = netlist.resolve(bit)
                if direction == "input":
                    self.add_driver(net, ("port", bit, None))
                else:
                    self.loads.setdefault(net, []).append(("port", bit, None))
        for name, (master, pins) in netlist.instances.items():
            cell = base_name(master)
            if cell not in directions:
                missing.add(master)
                continue
            for pin, net in pins.items():
                net = netlist.resolve(net)
                direction = directions[cell].get(pin.split("[")[0])
                if direction == "output":
                    self.add_driver(net, ("cell", name, pin))
                elif direction == "input":
                    self.loads.setdefault(net, []).append(("cell", name, pin))
                else:
                    raise Failure("pin %s of %s (%s) has no direction in the cell models" % (pin, name, master))
        if missing:
            raise Failure("no cell model for %s" % ", ".join(sorted(missing)))

    def port_bits(self, port):
        if port in self.netlist.widths:
            high, low = self.netlist.widths[port]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (port, index) for index in range(high, low + step, step)]
        return [port]

    def add_driver(self, net, driver):
        if net.startswith("const"):
            return
        if net in self.drivers:
            raise Failure("net %s has two drivers: %s and %s" % (net, self.drivers[net][1], driver[1]))
        self.drivers[net] = driver

    def pin_net(self, instance, pin):
        net = self.netlist.instances[instance][1].get(pin)
        return None if net is None else self.netlist.resolve(net)

    def cell(self, instance):
        return base_name(self.netlist.instances[instance][0])


def is_buffer(cell):
    return re.match(r"(BUF|HB|CKBUF)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


def is_and2(cell):
    return cell.startswith("AND2")


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_plain_sequential(cell):
    return re.match(r"(DFF|DHL|DLL|ASYNC)", cell) is not None


# Backward trace through buffers and inverters to a port

def source_port(graph, net, limit=64):
    inversions = 0
    for _ in range(limit):
        if net is None or net.startswith("const"):
            return None, inversions, net
        driver = graph.drivers.get(net)
        if driver is None:
            return None, inversions, net
        if driver[0] == "port":
            return driver[1], inversions, net
        cell = graph.cell(driver[1])
        if is_buffer(cell):
            net = graph.pin_net(driver[1], "A")
        elif is_inverter(cell):
            inversions += 1
            net = graph.pin_net(driver[1], "A")
        else:
            return None, inversions, "%s (%s)" % (driver[1], cell)
    return None, inversions, net


def trace_clock(graph, net, gates, problems):
    inversions = 0
    gated = False
    stop = "a loop"
    for _ in range(128):
        if net is None:
            return None, gated, inversions, "an open clock pin after %s" % stop
        driver = graph.drivers.get(net)
        if driver is None:
            return None, gated, inversions, "net %s, which has no driver" % net
        if driver[0] == "port":
            return driver[1], gated, inversions, None
        instance = driver[1]
        cell = graph.cell(instance)
        stop = "%s (%s)" % (instance, cell)
        if cell.startswith("ICG"):
            if instance not in gates:
                port, flips, _ = source_port(graph, graph.pin_net(instance, "SE"))
                gates[instance] = port == "scan_enable" and flips % 2 == 0
                if not gates[instance]:
                    problems.append("clock gate %s: SE is not held by scan_enable" % instance)
            gated = True
            net = graph.pin_net(instance, "CLK")
        elif is_buffer(cell):
            net = graph.pin_net(instance, "A")
        elif is_inverter(cell):
            inversions += 1
            net = graph.pin_net(instance, "A")
        else:
            return None, gated, inversions, stop
    return None, gated, inversions, stop


# Forward trace of one link: the scan flop SI or the scan_out pin that a net reaches through
# buffers and inverters, with the inversions on the way.

def link_targets(graph, net):
    targets = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        current, inversions = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for load in graph.loads.get(current, []):
            if load[0] == "port":
                if load[1].startswith("scan_out["):
                    targets.append(("port", load[1], inversions))
                continue
            instance, pin = load[1], load[2]
            cell = graph.cell(instance)
            if is_scan_flop(cell) and pin == "SI":
                targets.append(("flop", instance, inversions))
            elif is_buffer(cell) and pin == "A":
                output = graph.pin_net(instance, "Y")
                if output:
                    pending.append((output, inversions))
            elif is_inverter(cell) and pin == "A":
                output = graph.pin_net(instance, "Y")
                if output:
                    pending.append((output, inversions + 1))
            elif is_and2(cell) and pin in ("A", "B"):
                # The scan_out gate passes the bit only where its other input is scan_mode itself.
                other = graph.pin_net(instance, "B" if pin == "A" else "A")
                port, gate_inversions, _ = source_port(graph, other)
                output = graph.pin_net(instance, "Y")
                if port == "scan_mode" and gate_inversions % 2 == 0 and output:
                    pending.append((output, inversions))
    return targets


def trace_chains(graph):
    problems = []
    notes = []
    chains = []
    on_chain = {}
    count = len(graph.port_bits("scan_in")) if "scan_in" in graph.netlist.ports else 0
    if count == 0 or "scan_out" not in graph.netlist.ports:
        raise Failure("the netlist has no scan_in or scan_out port")

    for index in range(count):
        start = "scan_in[%d]" % index
        net = graph.netlist.resolve(start)
        flops = []
        si_parity = []
        parity = 0
        while True:
            targets = link_targets(graph, net)
            where = flops[-1] if flops else start
            if not targets:
                problems.append("chain %d: no SI or scan_out reached after %s" % (index, where))
                break
            if len(targets) > 1:
                problems.append("chain %d: forks after %s to %s" % (index, where, ", ".join(t[1] for t in targets[:4])))
                break
            kind, name, inversions = targets[0]
            parity ^= inversions & 1
            if kind == "port":
                if name != "scan_out[%d]" % index:
                    problems.append("chain %d: ends at %s" % (index, name))
                break
            if name in on_chain:
                problems.append("chain %d: reaches %s, already on chain %d" % (index, name, on_chain[name]))
                break
            on_chain[name] = index
            flops.append(name)
            si_parity.append(parity)
            # QN returns the complement of the bit taken from SI
            net = graph.pin_net(name, "QN")
            if net is None:
                net = graph.pin_net(name, "Q")
            else:
                parity ^= 1
            if net is None:
                problems.append("chain %d: %s has no output connected" % (index, name))
                break
        chains.append({"index": index, "flops": flops, "si_parity": si_parity, "parity": parity})

    # Every scan flop on a chain, held in shift and clocked through open gates
    scan_flops = []
    plain = []
    for name, (master, _) in graph.netlist.instances.items():
        cell = base_name(master)
        if is_scan_flop(cell):
            scan_flops.append(name)
        elif is_plain_sequential(cell):
            plain.append(name)
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain:
        problems.append("%d scan flops on no chain, e.g. %s" % (len(off_chain), ", ".join(sorted(off_chain)[:5])))

    gates = {}
    clocks = {}
    stops = {}
    gated_flops = 0
    for name in scan_flops:
        cell = graph.cell(name)
        if not cell.startswith("SDFH"):
            stops.setdefault("other cells", []).append(name)
        port, flips, _ = source_port(graph, graph.pin_net(name, "SE"))
        if port != "scan_enable" or flips % 2:
            stops.setdefault("scan enable", []).append(name)
        root, gated, inversions, stop = trace_clock(graph, graph.pin_net(name, "CLK"), gates, problems)
        if root not in ("clk", "axi_clk"):
            stops.setdefault("stops at " + (stop or "port " + root), []).append(name)
        elif inversions % 2:
            stops.setdefault("is inverted", []).append(name)
        clocks[root] = clocks.get(root, 0) + 1
        gated_flops += gated
    for stop, flops in sorted(stops.items()):
        if stop == "other cells":
            problems.append("%d scan flops are not rising-edge SDFH, e.g. %s" % (len(flops), flops[0]))
        elif stop == "scan enable":
            problems.append("SE of %d scan flops is not driven by scan_enable, e.g. %s" % (len(flops), flops[0]))
        else:
            problems.append("clock of %d scan flops %s, e.g. %s" % (len(flops), stop, flops[0]))
    if plain:
        notes.append("%d plain flops or latches, not on any chain: %s" % (len(plain), ", ".join(sorted(plain)[:8])))

    summary = {
        "scan_flops": len(scan_flops),
        "on_chain": len(on_chain),
        "gates": len(gates),
        "open_gates": sum(gates.values()),
        "gated_flops": gated_flops,
        "clocks": clocks,
    }
    return chains, summary, problems, notes


# Stitching report of the flow, when one is given

def compare_report(chains, path):
    problems = []
    expected = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 5:
            raise Failure("unreadable line in %s: %s" % (path, line.strip()))
        index = int(fields[0])
        entry = expected.setdefault(index, {"flops": [], "si_parity": [], "parity": None})
        if fields[1] == "end":
            entry["parity"] = int(fields[4])
        else:
            if int(fields[1]) != len(entry["flops"]):
                raise Failure("%s: chain %d positions out of order" % (path, index))
            # odb escapes the brackets in instance names, the netlist does not
            entry["flops"].append(fields[2].replace("\\", ""))
            entry["si_parity"].append(int(fields[4]))
    if sorted(expected) != [chain["index"] for chain in chains]:
        problems.append("report has chains %s, the netlist %d" % (sorted(expected), len(chains)))
    for chain in chains:
        entry = expected.get(chain["index"])
        if entry is None:
            continue
        if entry["flops"] != chain["flops"]:
            for position, (want, have) in enumerate(zip(entry["flops"], chain["flops"])):
                if want != have:
                    problems.append("chain %d position %d: netlist has %s, stitching report %s" %
                                    (chain["index"], position, have, want))
                    break
            else:
                problems.append("chain %d: %d flops in the netlist, %d in the stitching report" %
                                (chain["index"], len(chain["flops"]), len(entry["flops"])))
        elif entry["si_parity"] != chain["si_parity"] or entry["parity"] != chain["parity"]:
            problems.append("chain %d: inversions differ from the stitching report" % chain["index"])
    return problems, expected


# Simulation

def run(command, log, limit):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=limit, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise Failure("time-out after %d s: %s" % (limit, command[0]))
    return result.returncode


def simulate(args, chain_file, out):
    bench = os.path.join(ROOT, "tests/gate/scan_shift_tb.v")
    files = [os.path.abspath(args.netlist), os.path.join(ROOT, "macros/fakeregfile_128x64.v")]
    log = os.path.join(out, "simulation.log")

    if args.simulator == "icarus":
        cells = cell_library(out)
        image = os.path.join(out, "scan_shift.vvp")
        status = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image, bench] + files + [cells],
                     os.path.join(out, "compile.log"), args.timeout)
        if status:
            raise Failure("iverilog stopped with status %d, see %s" % (status, os.path.join(out, "compile.log")))
        command = ["vvp", "-n", image, "+chains=" + chain_file]
    else:
        cells = liberty_models(out, args)
        model = os.path.join(out, "verilator")
        status = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                      "-j", str(args.threads), "--top-module", "scan_shift_tb", "-Mdir", model,
                      "-O1", "--x-assign", "unique", "--x-initial", "unique",
                      # The run takes well under a second, so the C++ is built without optimisation, in parallel.
                      "-MAKEFLAGS", "VM_PARALLEL_BUILDS=1 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                      bench] + files + cells,
                     os.path.join(out, "compile.log"), args.timeout)
        if status:
            raise Failure("verilator stopped with status %d, see %s" % (status, os.path.join(out, "compile.log")))
        command = [os.path.join(model, "Vscan_shift_tb"), "+verilator+seed+7", "+verilator+rand+reset+2",
                   "+chains=" + chain_file]

    start = time.time()
    status = run(command, log, args.timeout)
    seconds = time.time() - start
    lines = open(log).read().splitlines()
    for line in lines:
        if line.startswith("scan:"):
            print(line)
    verdict = [line for line in lines if line.startswith("SCAN ")]
    if status:
        raise Failure("simulation stopped with status %d, see %s" % (status, log))
    if not verdict:
        raise Failure("no verdict in %s" % log)
    return verdict[-1], seconds


def cell_library(out):
    """Run-time copy of the kit's RVT models, renamed for the LVT and SLVT cells."""
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_TT_*.v"))) + [os.path.join(kit, "empty.v")]
    if len(sources) < 6 or not all(os.path.isfile(path) for path in sources):
        raise Failure("kit cell models missing in %s" % kit)
    text = "".join(open(path).read() for path in sources)
    path = os.path.join(out, "asap7_cells.v")
    with open(path, "w") as output:
        output.write(text)
        output.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", text))
        output.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", text))
    return path


def liberty_models(out, args):
    """Cell functions from the kit's Liberty by yosys, for Verilator, with the clock gate written here."""
    lib = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    masters = sorted({master for master, _ in args.netlist_data.instances.values()})
    libraries = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for flavour in ("LVT", "SLVT", "RVT"):
            found = sorted(glob.glob(os.path.join(lib, "asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (group, flavour))))
            if not found:
                raise Failure("no %s %s Liberty in %s" % (group, flavour, lib))
            libraries.append(found[0])
    script = os.path.join(out, "models.ys")
    models = os.path.join(out, "asap7_liberty_cells.v")
    with open(script, "w") as output:
        for path in libraries:
            output.write("read_liberty -ignore_miss_func %s\n" % path)
        output.write("write_verilog -noattr %s\n" % models)
    status = run(["yosys", "-q", "-s", script], os.path.join(out, "models.log"), args.timeout)
    if status:
        raise Failure("yosys could not read the Liberty, see %s" % os.path.join(out, "models.log"))
    written = open(models).read()
    connected = {master for master, pins in args.netlist_data.instances.values() if pins}
    extra = os.path.join(out, "extra_cells.v")
    with open(extra, "w") as output:
        for master in masters:
            if re.search(r"^module %s\b" % re.escape(master), written, re.M) or master == "fakeregfile_128x64":
                continue
            if base_name(master).startswith("ICG"):
                # Latch open while CLK is low, as in the kit's model
                output.write("module %s (GCLK, ENA, SE, CLK);\n" % master)
                output.write("  output GCLK;\n  input ENA, SE, CLK;\n  reg enable;\n")
                output.write("  always @(CLK or ENA or SE)\n    if (!CLK)\n      enable = ENA | SE;\n")
                output.write("  assign GCLK = CLK & enable;\nendmodule\n")
            elif master not in connected:
                output.write("module %s;\nendmodule\n" % master)
            else:
                raise Failure("no Liberty function for %s" % master)
    return [models, extra]


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="stitching report (chain position instance clock si_inverted) to compare")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/gatechecks/scan"))
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--trace-only", action="store_true", help="stop after the trace")
    parser.add_argument("--keep-going", action="store_true", help="simulate even when the trace failed")
    args = parser.parse_args()
    name = args.netlist
    started = time.time()

    try:
        if not os.path.isfile(args.netlist):
            raise Failure("missing netlist %s" % args.netlist)
        if args.chains and not os.path.isfile(args.chains):
            raise Failure("missing stitching report %s" % args.chains)
        os.makedirs(args.out, exist_ok=True)
        kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
        model_files = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_TT_*.v")))
        model_files += [os.path.join(kit, "empty.v"), os.path.join(ROOT, "macros/fakeregfile_128x64.v")]
        for path in model_files:
            if not os.path.isfile(path):
                raise Failure("missing cell model %s" % path)
        directions = read_directions(model_files)

        netlist = Netlist(args.netlist)
        args.netlist_data = netlist
        graph = Connectivity(netlist, directions)
        chains, summary, problems, notes = trace_chains(graph)
        expected = {chain["index"]: chain for chain in chains}
        if args.chains:
            found, expected = compare_report(chains, args.chains)
            problems += found

        # Chain table for the bench and the reader
        # With a stitching report the bench expects the report's chains, so a netlist that differs from it
        # also fails in simulation.
        chain_file = os.path.join(args.out, "chains.hex")
        with open(chain_file, "w") as output:
            for index in range(len(chains)):
                entry = expected.get(index, {"flops": [], "parity": 0})
                output.write("%08x\n%08x\n" % (len(entry["flops"]), entry["parity"] or 0))
        with open(os.path.join(args.out, "chains.txt"), "w") as output:
            output.write("chain length parity first last\n")
            for chain in chains:
                flops = chain["flops"] or ["-"]
                output.write("%d %d %d %s %s\n" % (chain["index"], len(chain["flops"]), chain["parity"],
                                                    flops[0], flops[-1]))

        lengths = [len(chain["flops"]) for chain in chains]
        print("scan: %d chains, lengths %d to %d, parities %s" %
              (len(chains), min(lengths), max(lengths), "".join(str(chain["parity"]) for chain in chains)))
        print("scan: %d scan flops, %d on chains; %d clock gates, %d held open by scan_enable, %d flops behind them; "
              "clocked from %s" % (summary["scan_flops"], summary["on_chain"], summary["gates"], summary["open_gates"],
                                    summary["gated_flops"],
                                    ", ".join("%s %d" % (root or "neither port", count)
                                              for root, count in sorted(summary["clocks"].items(), key=str))))
        for note in notes:
            print("scan: note: " + note)
        for problem in problems[:20]:
            print("scan: " + problem)
        if problems and not args.keep_going:
            raise Failure("%d structural problem%s in the chains" % (len(problems), "s" * (len(problems) != 1)))
        if args.trace_only:
            if problems:
                raise Failure("%d structural problem%s in the chains" % (len(problems), "s" * (len(problems) != 1)))
            print("scan_shift_sim PASS (%s): trace only, no simulation, %.0f s" % (name, time.time() - started))
            return 0

        verdict, seconds = simulate(args, chain_file, args.out)
        if problems:
            raise Failure("%d structural problem%s in the chains, simulation: %s" %
                          (len(problems), "s" * (len(problems) != 1), verdict))
        if not verdict.startswith("SCAN PASS"):
            raise Failure(verdict.replace("SCAN FAIL: ", ""))
        print("scan_shift_sim PASS (%s): %s, %d flops on %d chains, %s %.0f s, total %.0f s" %
              (name, verdict.replace("SCAN PASS: ", ""), summary["on_chain"], len(chains), args.simulator,
               seconds, time.time() - started))
        return 0
    except Failure as problem:
        print("scan_shift_sim FAIL (%s): %s" % (name, problem))
        return 1
    except (OSError, ValueError, KeyError, IndexError, RecursionError) as problem:
        print("scan_shift_sim FAIL (%s): %s: %s" % (name, type(problem).__name__, problem))
        return 1


if __name__ == "__main__":
    sys.exit(main())
