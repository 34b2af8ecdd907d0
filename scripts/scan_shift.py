#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
SRAM_MODELS = [REPO / "tb/models/fakeram_256x128.v", REPO / "tb/models/fakeram7_256x32.v"]
CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
ACTIVE_LOW = {"rst_n", "presetn"}
CLOCKS = ["clk", "pclk"]
EXTRA_CYCLES = 16
TILE_CHAINS = 8
SIMULATION_SECONDS = 3600


class CheckError(Exception):
    pass


def say(message):
    print(f"scan: {message}", flush=True)


# Read netlists

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        yield kind, match.group()
    if position != len(text):
        raise CheckError(f"{path}: unparsed text at the end")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.ranges = {}
        self.instances = {}
        self.assigns = []


class Parser:
    def __init__(self, text, path):
        self.stream = tokens(text, path)
        self.path = path
        self.ahead = None

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.stream, ("end", ""))
        return self.ahead

    def take(self, expected=None):
        token = self.peek()
        self.ahead = None
        if expected is not None and token[1] != expected:
            raise CheckError(f"{self.path}: expected '{expected}', found '{token[1]}'")
        return token

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise CheckError(f"{self.path}: expected a name, found '{value}'")
        return value

    def integer(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            raise CheckError(f"{self.path}: expected an index, found '{value}'")
        return int(value)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.order.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise CheckError(f"{self.path}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(source, target))
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise CheckError(f"{self.path}: unexpected '{value}' in {module.name}")

    def declaration(self, module):
        direction = self.take()[1]
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.identifier()
            if span is not None:
                module.ranges[name] = span
            if direction != "wire":
                module.ports[name] = direction
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self, module):
        if self.peek()[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        kind, value = self.take()
        if kind == "number":
            return constant_bits(value, self.path)
        if kind not in ("name", "escaped"):
            raise CheckError(f"{self.path}: unexpected '{value}' in a connection")
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.integer()
            self.take("]")
            return [f"{value}[{index}]" for index in span_indices(msb, lsb)]
        if value in module.ranges:
            return [f"{value}[{index}]" for index in span_indices(*module.ranges[value])]
        return [value]

    def instance(self, module):
        master = self.identifier()
        name = self.identifier()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier().lstrip("\\")
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise CheckError(f"{self.path}: instance {name} twice in {module.name}")
        module.instances[name] = (master, pins)


def span_indices(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_bits(text, path):
    if "'" not in text:
        raise CheckError(f"{path}: bare number {text} in a connection")
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    if base != "b":
        if set(digits.lower()) - set("0123456789abcdef_"):
            raise CheckError(f"{path}: constant {text} holds unknown digits")
        digits = format(int(digits.replace("_", ""), {"h": 16, "d": 10, "o": 8}[base]), "b")
    digits = digits.replace("_", "").lower().rjust(int(width), "0")[-int(width):]
    return [f"'{digit}" for digit in digits]


def read_netlist(path, top):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no netlist {path}")
    say(f"reading {path}")
    modules = Parser(path.read_text(), path).modules()
    if top not in modules:
        raise CheckError(f"{path} holds no module {top}")
    return modules[top]


# Read a chain report

def read_chains(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no chain report {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "clock", "length", "first", "last"]:
        raise CheckError(f"{path}: no header line")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        index = int(fields[0])
        if index in chains:
            raise CheckError(f"{path}:{number}: chain {index} listed twice")
        chains[index] = {"clock": fields[1], "length": int(fields[2]), "first": fields[3], "last": fields[4]}
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


# Trace chains

def is_buffer(master):
    return re.match(r"(BUF|HB\d)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def is_scan_flop(master):
    return master.startswith("SDFH")


class Connectivity:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.pin_net = {}
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                names = pin_bits(pin, len(bits), blocks.get(master), name)
                for pin_bit, net in zip(names, bits):
                    self.loads.setdefault(net, []).append((name, pin_bit))
                    self.pin_net[(name, pin_bit)] = net
        self.aliases = {}
        for source, target in module.assigns:
            self.aliases.setdefault(source, []).append(target)
        self.outputs = set()
        for port, direction in module.ports.items():
            if direction == "output":
                span = module.ranges.get(port)
                self.outputs.update([f"{port}[{index}]" for index in span_indices(*span)] if span else [port])

    def next_stop(self, net):
        # Walk buffers and inverters to the next scan input or output port
        stops = []
        seen = {net}
        queue = [(net, 0)]
        while queue:
            current, inversions = queue.pop()
            if current in self.outputs and current.startswith("scan_out["):
                stops.append(("port", current, inversions))
            for target in self.aliases.get(current, []):
                if target not in seen:
                    seen.add(target)
                    queue.append((target, inversions))
            for name, pin in self.loads.get(current, []):
                master = self.module.instances[name][0]
                if master in self.blocks and pin.startswith("scan_in["):
                    stops.append(("block", (name, pin), inversions))
                elif is_scan_flop(master) and pin == "SI":
                    stops.append(("flop", name, inversions))
                elif (is_buffer(master) or is_inverter(master)) and pin == "A":
                    following = self.pin_net.get((name, "Y"))
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append((following, inversions + is_inverter(master)))
        return stops

    def trace(self, start):
        # Follow one chain from a net to an output port or a block's scan input
        flops = []
        inverters = 0
        on_chain = set()
        net = start
        while True:
            stops = self.next_stop(net)
            if len(stops) != 1:
                where = f"after {unescape(flops[-1])}" if flops else f"from {start}"
                found = ", ".join(describe(stop) for stop in stops) or "nothing"
                return flops, inverters, f"reaches {found} {where}"
            kind, target, count = stops[0]
            inverters += count
            if kind != "flop":
                return flops, inverters, (kind, target)
            if target in on_chain:
                return flops, inverters, f"loops back to {unescape(target)}"
            on_chain.add(target)
            flops.append(target)
            net = self.pin_net.get((target, "QN"))
            if net is None:
                return flops, inverters, f"{unescape(target)} drives no net"


def pin_bits(pin, width, block, instance):
    if width <= 1:
        return [pin]
    if block is None:
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
    if pin not in block.ranges:
        raise CheckError(f"{instance}: pin {pin} is no bus of {block.name}")
    indices = span_indices(*block.ranges[pin])
    if len(indices) != width:
        raise CheckError(f"{instance}: pin {pin} takes {width} bits, not {len(indices)}")
    return [f"{pin}[{index}]" for index in indices]


def unescape(name):
    return name.lstrip("\\")


def describe(stop):
    kind, target, _ = stop
    if kind == "block":
        return f"{target[0]}.{target[1]}"
    if kind == "flop":
        return unescape(target)
    return target


def scan_ports(module):
    for port in ("scan_in", "scan_out"):
        if port not in module.ports or port not in module.ranges:
            raise CheckError(f"{module.name} has no bus port {port}")
    indices = span_indices(*module.ranges["scan_in"])
    if sorted(indices) != sorted(span_indices(*module.ranges["scan_out"])):
        raise CheckError(f"{module.name}: scan_in and scan_out differ in width")
    return sorted(indices)


def trace_level(module, chains, blocks, block_chains, faults):
    # Trace every chain of a level, through its blocks' chains where it enters one
    connectivity = Connectivity(module, blocks)
    traced = {}
    for index in scan_ports(module):
        record = {"length": 0, "expected": 0, "inverters": 0, "faults": [], "clock": None, "first": None,
                  "last": None, "flops": []}
        traced[index] = record
        net = f"scan_in[{index}]"
        while True:
            flops, inverters, end = connectivity.trace(net)
            record["length"] += len(flops)
            record["expected"] += len(flops)
            record["inverters"] += inverters
            if flops:
                record["first"] = record["first"] or unescape(flops[0])
                record["last"] = unescape(flops[-1])
            record["flops"].extend(flops)
            if isinstance(end, str):
                record["faults"].append(f"chain {index} {end}")
                break
            kind, target = end
            if kind == "port":
                if target != f"scan_out[{index}]":
                    record["faults"].append(f"chain {index} ends at {target}")
                break
            instance, pin = target
            block_index = int(pin[len("scan_in["):-1])
            tile, tile_chain = f"u_tile_{index // TILE_CHAINS}", index % TILE_CHAINS
            if (unescape(instance), block_index) != (tile, tile_chain):
                record["faults"].append(f"chain {index} enters {instance}.{pin}, not {tile}.scan_in[{tile_chain}]")
            block_record = block_chains.get(block_index)
            if block_record is None:
                record["faults"].append(f"chain {index} enters {instance}.{pin}, which starts no chain")
                break
            record["block"] = (instance, block_index)
            record["clock"] = block_record["clock"]
            record["length"] += block_record["length"]
            record["expected"] += block_record["expected"]
            record["inverters"] += block_record["inverters"]
            record["first"] = record["first"] or f"{instance}/{block_record['first']}"
            record["last"] = f"{instance}/{block_record['last']}"
            record["faults"].extend(f"{instance}: {fault}" for fault in block_record["faults"])
            net = connectivity.pin_net.get((instance, f"scan_out[{block_index}]"))
            if net is None:
                record["faults"].append(f"chain {index}: {instance}.scan_out[{block_index}] is open")
                break

    # Compare with the chain report
    flops = {name for name, (master, _) in module.instances.items() if is_scan_flop(master)}
    placed = set()
    for index, record in traced.items():
        placed.update(record["flops"])
        if "block" in record:
            continue
        listed = chains.get(index)
        if listed is None:
            record["faults"].append(f"chain {index} is not in the chain report")
            continue
        record["clock"] = listed["clock"]
        record["expected"] = listed["length"]
        for key in ("length", "first", "last"):
            if record[key] != listed[key]:
                found = "nothing" if record[key] is None else record[key]
                record["faults"].append(
                    f"chain {index} {key} is {found} in the netlist, {listed[key]} in the report")
    for index in chains:
        if index not in traced:
            faults.append(f"{module.name}: report chain {index} has no scan_in[{index}]")
    if placed != flops:
        faults.append(f"{module.name}: {len(flops - placed)} of {len(flops)} scan flip-flops are on no chain")
    return traced


# Simulate

def write_models(folder):
    # The kit has models of its RVT cells only, so the LVT and SLVT cells get
    # renamed copies.
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    cells = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    files = []
    for group in CELL_GROUPS:
        found = sorted(cells.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            raise CheckError(f"{cells}: {len(found)} model files for {group}")
        files.append(found[0])
    files.append(cells / "empty.v")
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for source in files:
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", source.read_text(), flags=re.DOTALL)
        for flavour, suffix in (("LVT", "L"), ("SLVT", "SL")):
            name = source.name.replace("_RVT_", f"_{flavour}_")
            copy = folder / (name if name != source.name else f"{source.stem}_{flavour}{source.suffix}")
            copy.write_text(f"// Generated by scripts/scan_shift.py from {source}\n"
                            + text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
            copies.append(copy)
    for model in SRAM_MODELS:
        if not model.is_file():
            raise CheckError(f"no model {model}")
    return files + copies + SRAM_MODELS


def write_bench(path, module, width, cycles, pattern_file, record_file):
    # Tie every functional input inactive, hold scan_en, shift the pattern
    lines = ["// Scan shift bench, generated by scripts/scan_shift.py", "", "`timescale 1ns/1ps", "",
             "module twa_scan_tb;", ""]
    connections = []
    for port in module.order:
        direction = module.ports.get(port)
        span = module.ranges.get(port)
        declared = f"[{span[0]}:{span[1]}] " if span else ""
        if direction == "input":
            if port == "scan_in":
                value = f"{{{width}{{1'b0}}}}"
            elif port in CLOCKS:
                value = "1'b0"
            elif port == "scan_en" or port in ACTIVE_LOW:
                value = "1'b1"
            else:
                value = "'0"
            lines.append(f"  logic {declared}{port} = {value};")
        elif direction == "output":
            lines.append(f"  wire {declared}{port};")
        else:
            raise CheckError(f"{module.name}: port {port} is {direction}")
        connections.append(f".{port}({port})")
    clocks = [port for port in CLOCKS if module.ports.get(port) == "input"]
    rise = " ".join(f"{clock} = 1'b1;" for clock in clocks)
    fall = " ".join(f"{clock} = 1'b0;" for clock in clocks)
    lines += ["", f"  logic [{width - 1}:0] pattern [0:{cycles - 1}];", "  integer record;", "  integer cycle;", "",
              f"  {module.name} dut (", "    " + ",\n    ".join(connections), "  );", "",
              "  initial begin",
              f"    pattern[{cycles - 1}] = 'x;",
              f"    $readmemb(\"{pattern_file}\", pattern);",
              f"    if ($isunknown(pattern[{cycles - 1}])) $fatal(1, \"scan bench: pattern file is short\");",
              f"    record = $fopen(\"{record_file}\", \"w\");",
              "    if (record == 0) $fatal(1, \"scan bench: cannot write the record\");",
              f"    $display(\"scan bench: shifting {cycles} cycles through {width} chains\");",
              "",
              "    // Record scan_out after each rising edge, then drive the next bit",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      $fwrite(record, \"%b\\n\", scan_out);",
              "      scan_in = pattern[cycle];",
              f"      #5 {rise}",
              f"      #5 {fall}",
              "      if (cycle % 500 == 499) $display(\"scan bench: %0d cycles\", cycle + 1);",
              "    end",
              "    $fclose(record);",
              "    $display(\"scan bench: done\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def simulate(folder, files, cycles, width):
    command = os.environ.get("GATE_SIM")
    if not command:
        raise CheckError("GATE_SIM is not set (tools/tools.mk sets it)")
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    record = folder / "record.txt"
    if record.exists():
        record.unlink()
    log = folder / "sim.log"
    arguments = shlex.split(command) + ["-f", str(file_list), "--top", "twa_scan_tb"]
    say(f"simulating in {folder}, log {log}")
    with open(log, "w") as output:
        try:
            status = subprocess.run(arguments, cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SIMULATION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation ran past {SIMULATION_SECONDS} s")
    if status != 0:
        tail = log.read_text().splitlines()[-15:]
        raise CheckError(f"the simulator exited with {status}:\n" + "\n".join(tail))
    if not record.is_file():
        raise CheckError(f"the simulation wrote no {record}")
    rows = record.read_text().split()
    if len(rows) != cycles:
        raise CheckError(f"{record} holds {len(rows)} cycles, not {cycles}")
    for number, row in enumerate(rows):
        if len(row) != width or set(row) - set("01xz"):
            raise CheckError(f"{record}:{number + 1}: unparsed row {row[:40]}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a routed netlist")
    parser.add_argument("--level", required=True, choices=["twa_tile", "twa_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the level")
    parser.add_argument("--tile-netlist", help="tile netlist, for the top")
    parser.add_argument("--tile-chains", help="tile chain report, for the top")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    folder = Path(options.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    faults = []

    # Trace the chains in the netlists
    module = read_netlist(options.netlist, options.level)
    chains = read_chains(options.chains)
    blocks = {}
    block_chains = {}
    files = [Path(options.netlist).resolve()]
    if options.level == "twa_top":
        if not options.tile_netlist or not options.tile_chains:
            raise CheckError("the top needs --tile-netlist and --tile-chains")
        tile = read_netlist(options.tile_netlist, "twa_tile")
        blocks["twa_tile"] = tile
        block_chains = trace_level(tile, read_chains(options.tile_chains), {}, {}, faults)
        files.append(Path(options.tile_netlist).resolve())
    traced = trace_level(module, chains, blocks, block_chains, faults)
    for index, record in traced.items():
        record["polarity"] = (record["expected"] + record["inverters"]) % 2
        block = f" through {record['block'][0]} chain {record['block'][1]}" if "block" in record else ""
        sense = "inverted" if record["polarity"] else "true"
        say(f"{options.level} chain {index}: {record['length']} flip-flops on {record['clock']}{block}, "
            f"{record['inverters']} inverters, output {sense}")
        for fault in record["faults"]:
            say(f"  NETLIST {fault}")
    for fault in faults:
        say(f"NETLIST {fault}")

    # Draw the pattern
    # Every chain shifts for twice the longest chain, so that each shows more bits at scan_out than it
    # holds, and the first bits out of a chain that starts from X are never compared.
    indices = sorted(traced)
    width = len(indices)
    if indices != list(range(width)):
        raise CheckError(f"scan ports are not numbered 0 to {width - 1}")
    longest = max(max(record["length"], record["expected"]) for record in traced.values())
    cycles = 2 * longest + EXTRA_CYCLES
    generator = random.Random(options.seed)
    pattern = [[generator.getrandbits(1) for _ in range(cycles)] for _ in indices]
    pattern_file = folder / "pattern.mem"
    pattern_file.write_text("".join(
        "".join(str(pattern[index][cycle]) for index in reversed(indices)) + "\n" for cycle in range(cycles)))
    say(f"{cycles} cycles, seed {options.seed}, longest chain {longest}")

    # Run the bench
    files = write_models(folder / "models") + files
    bench = folder / "twa_scan_tb.sv"
    write_bench(bench, module, width, cycles, pattern_file.name, "record.txt")
    rows = simulate(folder, files + [bench], cycles, width)

    # Compare each scan_out with its delayed pattern
    failed = 0
    for index in indices:
        record = traced[index]
        length = record["expected"]
        column = width - 1 - index
        mismatches = 0
        unknown = 0
        first = None
        for cycle in range(length, cycles):
            seen = rows[cycle][column]
            expected = str(pattern[index][cycle - length] ^ record["polarity"])
            if seen != expected:
                if seen in "xz":
                    unknown += 1
                else:
                    mismatches += 1
                first = cycle if first is None else first
        compared = cycles - length
        if mismatches or unknown or record["faults"]:
            failed += 1
            where = f", first at cycle {first}" if first is not None else ""
            faults_text = f", {len(record['faults'])} netlist faults" if record["faults"] else ""
            say(f"FAIL {options.level} chain {index}: {compared} bits, {mismatches} mismatches, "
                f"{unknown} unknown{where}{faults_text}")
        else:
            sense = "inverted" if record["polarity"] else "true"
            say(f"pass {options.level} chain {index}: {compared} bits {sense} after {length} cycles")
    say(f"{options.level}: {width} chains, {width - failed} passed, {failed} failed, "
        f"{len(faults)} level faults")
    return 1 if failed or faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"FAIL {error}")
        sys.exit(1)
