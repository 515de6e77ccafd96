#!/usr/bin/env python3
# Scan chain trace and shift comparison

import argparse
import json
import random
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF\w+|DHLx\d+|DLLx\d+)_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(L|R|SL)$")

# Join block instance and cell names with a character that flat netlist names never hold
BLOCK_SEPARATOR = ":"

# Bits compared after the chain has filled
MIN_WINDOW = 128


class ChainBroken(Exception):
    def __init__(self, message):
        super().__init__(message)
        self.flops = []


class Module:
    def __init__(self, name, data):
        self.name = name
        self.ports = data["ports"]
        self.cells = data["cells"]
        self.blackbox = "blackbox" in data.get("attributes", {})

        # Name every bit, preferring visible names
        self.bit_names = {}
        for net, entry in sorted(data.get("netnames", {}).items(), key=lambda item: item[1].get("hide_name", 0), reverse=True):
            for index, bit in enumerate(entry["bits"]):
                label = net if len(entry["bits"]) == 1 else f"{net}[{index}]"
                self.bit_names[bit] = label

        # Find the drivers of every bit
        self.drivers = {}
        for port, entry in self.ports.items():
            if entry["direction"] == "input":
                for index, bit in enumerate(entry["bits"]):
                    self.drivers.setdefault(bit, []).append(("port", port, index))
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    self.drivers.setdefault(bit, []).append(("cell", cell_name, pin, index))

    def bit_name(self, bit):
        return self.bit_names.get(bit, f"bit {bit}")


# Find the bit on one input pin of a cell
def input_bit(module, cell_name, pin, index):
    bits = module.cells[cell_name]["connections"].get(pin, [])
    if index >= len(bits):
        raise ChainBroken(f"{module.name}: pin {pin} of {cell_name} is unconnected")
    return bits[index]


class Design:
    def __init__(self, netlist, level):
        modules = json.loads(Path(netlist).read_text())["modules"]
        self.modules = {name: Module(name, data) for name, data in modules.items()}
        self.top = self.modules[level]
        self.segments = {}

    def is_block(self, master):
        return master in self.modules and not self.modules[master].blackbox

    # Walk back from an output bit of a module to the input port that feeds it
    # A broken chain keeps the flops found before the break, so that it still counts in its group.
    def trace(self, module, bit):
        flops = []
        try:
            return self.trace_flops(module, bit, flops)
        except ChainBroken as error:
            error.flops += flops
            raise

    def trace_flops(self, module, bit, flops):
        inversions = 0
        seen = set()
        while True:
            if not isinstance(bit, int):
                raise ChainBroken(f"{module.name}: chain tied to constant {bit}")
            if bit in seen:
                raise ChainBroken(f"{module.name}: loop through {module.bit_name(bit)}")
            seen.add(bit)
            drivers = module.drivers.get(bit, [])
            if not drivers:
                raise ChainBroken(f"{module.name}: {module.bit_name(bit)} has no driver")
            if len(drivers) > 1:
                raise ChainBroken(f"{module.name}: {module.bit_name(bit)} has {len(drivers)} drivers")
            driver = drivers[0]
            if driver[0] == "port":
                flops.reverse()
                return {"flops": flops, "inversions": inversions, "port": driver[1], "index": driver[2]}

            # Step back through one cell
            _, cell_name, pin, index = driver
            cell = module.cells[cell_name]
            master = cell["type"]
            if SCAN_FLOP.match(master):
                flops.append(cell_name)
                inversions += 1 if pin == "QN" else 0
                bit = input_bit(module, cell_name, "SI", 0)
            elif BUFFER.match(master):
                bit = input_bit(module, cell_name, "A", 0)
            elif INVERTER.match(master):
                inversions += 1
                bit = input_bit(module, cell_name, "A", 0)
            elif self.is_block(master):
                try:
                    segment = self.block_segment(master, pin, index)
                except ChainBroken as error:
                    error.flops = [f"{cell_name}{BLOCK_SEPARATOR}{flop}" for flop in error.flops]
                    raise
                flops.extend(f"{cell_name}{BLOCK_SEPARATOR}{flop}" for flop in reversed(segment["flops"]))
                inversions += segment["inversions"]
                bit = input_bit(module, cell_name, segment["port"], segment["index"])
            else:
                raise ChainBroken(f"{module.name}: {module.bit_name(bit)} is driven by {master} {cell_name} pin {pin}")

    # Trace a chain inside a block from its scan_out bit to the scan_in bit of the same index
    def block_segment(self, master, pin, index):
        key = (master, pin, index)
        if key not in self.segments:
            block = self.modules[master]
            segment = self.trace(block, block.ports[pin]["bits"][index])
            if (segment["port"], segment["index"]) != ("scan_in", index) or pin != "scan_out":
                error = ChainBroken(f"{master}: {pin}[{index}] comes from {segment['port']}[{segment['index']}]")
                error.flops = segment["flops"]
                raise error
            self.segments[key] = segment
        return self.segments[key]

    # List every flop under a module by instance path
    def flops_under(self, module, prefix=""):
        scan = []
        plain = []
        for cell_name, cell in module.cells.items():
            master = cell["type"]
            if SCAN_FLOP.match(master):
                scan.append(prefix + cell_name)
            elif PLAIN_FLOP.match(master):
                plain.append(f"{prefix}{cell_name} ({master})")
            elif self.is_block(master):
                inner_scan, inner_plain = self.flops_under(self.modules[master], f"{prefix}{cell_name}{BLOCK_SEPARATOR}")
                scan += inner_scan
                plain += inner_plain
        return scan, plain


def owner(flop):
    return flop.rsplit(BLOCK_SEPARATOR, 1)[0] if BLOCK_SEPARATOR in flop else ""


# Trace every chain and write the testbench
def prepare(arguments):
    work = Path(arguments.work)
    design = Design(work / "netlist.json", arguments.level)
    top = design.top
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        print(f"chains.py: {arguments.level} has no scan_in and scan_out ports")
        return 1
    chain_count = len(top.ports["scan_out"]["bits"])
    print(f"chains.py: tracing {chain_count} chains of {arguments.level} back from scan_out")

    # Trace each chain
    chains = []
    for index, bit in enumerate(top.ports["scan_out"]["bits"]):
        entry = {"index": index, "error": None, "flops": [], "inversions": 0}
        try:
            segment = design.trace(top, bit)
            entry["flops"] = segment["flops"]
            entry["inversions"] = segment["inversions"]
            if (segment["port"], segment["index"]) != ("scan_in", index):
                entry["error"] = f"scan_out[{index}] comes from {segment['port']}[{segment['index']}]"
        except ChainBroken as error:
            entry["error"] = str(error)
            entry["flops"] = error.flops
        chains.append(entry)

    # Count every flop of the level from the netlist
    scan_flops, plain_flops = design.flops_under(top)
    on_chains = {}
    for entry in chains:
        for flop in entry["flops"]:
            on_chains[flop] = on_chains.get(flop, 0) + 1
    missing = sorted(set(scan_flops) - set(on_chains))
    repeated = sorted(flop for flop, count in on_chains.items() if count > 1)

    # Set the expected length of each chain from its group
    # Chains whose flops lie in the same blocks are balanced against each other, so each gets
    # the scan flop count of those blocks divided by the number of chains, give or take one.
    groups = {}
    for entry in chains:
        key = tuple(sorted({owner(flop) for flop in entry["flops"]}))
        entry["group"] = key
        groups.setdefault(key, []).append(entry)
    for key, members in groups.items():
        total = sum(1 for flop in scan_flops if owner(flop) in key)
        shortest = total // len(members)
        longest = -(-total // len(members))
        for entry in members:
            entry["expected"] = [shortest, longest]

    # Report the structure
    for entry in chains:
        where = ", ".join(name or arguments.level for name in entry["group"]) or "nothing"
        if entry["error"]:
            print(f"chains.py: chain {entry['index']}: broken after {len(entry['flops'])} scan flops, {entry['error']}")
        else:
            print(f"chains.py: chain {entry['index']}: {len(entry['flops'])} scan flops in {where}, {entry['inversions']} inversions")
    print(f"chains.py: {len(scan_flops)} scan flops in the netlist, {len(on_chains)} on chains")
    for flop in missing[:10]:
        print(f"chains.py: scan flop on no chain: {flop}")
    for flop in repeated[:10]:
        print(f"chains.py: scan flop on two chains: {flop}")
    for flop in plain_flops[:10]:
        print(f"chains.py: flop without scan: {flop}")

    # Write the stimulus
    longest = max(max(len(entry["flops"]), entry["expected"][1]) for entry in chains)
    cycles = 2 * longest + 2 * MIN_WINDOW
    generator = random.Random(arguments.seed)
    stimulus = ["".join(generator.choice("01") for _ in range(chain_count)) for _ in range(cycles)]
    (work / "stimulus.txt").write_text("\n".join(stimulus) + "\n")

    # Write the testbench
    write_testbench(work, arguments.level, top, chain_count, cycles)

    # Let Verilator build each block once for all its instances
    blocks = sorted(name for name, module in design.modules.items() if not module.blackbox and module is not top)
    lines = ["`verilator_config"] + [f'hier_block -module "{name}"' for name in blocks]
    (work / "blocks.vlt").write_text("\n".join(lines) + "\n")

    summary = {
        "level": arguments.level,
        "cycles": cycles,
        "scan_flops": len(scan_flops),
        "missing": missing,
        "repeated": repeated,
        "plain": plain_flops,
        "chains": [{key: value for key, value in entry.items() if key != "group"} for entry in chains],
    }
    (work / "chains.json").write_text(json.dumps(summary, indent=1))
    print(f"chains.py: wrote {work / 'scan_tb.sv'} for {cycles} shift cycles")
    return 0


def write_testbench(work, level, top, chain_count, cycles):
    connections = []
    for port, entry in top.ports.items():
        width = len(entry["bits"])
        if entry["direction"] != "input":
            if port == "scan_out":
                connections.append(f"    .{port}(scan_out)")
            continue
        if port == "clk":
            value = "clk"
        elif port == "scan_in":
            value = "scan_in"
        elif port in ("scan_en", "rst_n"):
            value = "1'b1"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{port}({value})")
    ports = ",\n".join(connections)
    text = f"""// Generated by tests/scan/chains.py, scan shift testbench of {level}
`timescale 1ns/1ps
module scan_tb;

  reg clk = 1'b0;
  reg [{chain_count - 1}:0] scan_in = '0;
  wire [{chain_count - 1}:0] scan_out;
  reg [{chain_count - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer response;

  {level} dut (
{ports}
  );

  // Shift at 100 MHz, sampling scan_out before each rising edge
  initial begin
    $readmemb("{(work / 'stimulus.txt').resolve()}", stimulus);
    response = $fopen("{(work / 'response.txt').resolve()}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #4;
      $fwrite(response, "%b\\n", scan_out);
      scan_in = stimulus[cycle];
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $fclose(response);
    $finish;
  end

endmodule
"""
    (work / "scan_tb.sv").write_text(text)


# Compare what left each chain with what went in
def compare(arguments):
    work = Path(arguments.work)
    summary = json.loads((work / "chains.json").read_text())
    stimulus = (work / "stimulus.txt").read_text().split()
    response_file = work / "response.txt"
    response = response_file.read_text().split() if response_file.exists() else []
    cycles = summary["cycles"]
    if len(response) != cycles:
        print(f"chains.py: {len(response)} response cycles of {cycles}")
        return 1
    chain_count = len(summary["chains"])
    print(f"chains.py: comparing {cycles} shift cycles of {chain_count} chains from {response_file}")

    failures = 0
    total = 0
    for entry in summary["chains"]:
        index = entry["index"]
        column = chain_count - 1 - index
        sent = "".join(line[column] for line in stimulus)
        inverted = sent.translate(str.maketrans("01", "10"))
        seen = "".join(line[column] for line in response)

        # Find every delay and polarity at which the output repeats the input
        matches = []
        for delay in range(cycles - MIN_WINDOW + 1):
            window = seen[delay:]
            if window == sent[:cycles - delay]:
                matches.append((delay, 0))
            if window == inverted[:cycles - delay]:
                matches.append((delay, 1))

        # Judge the chain
        length = len(entry["flops"])
        problems = []
        if entry["error"]:
            problems.append(entry["error"])
        elif length == 0:
            problems.append("no scan flops")
        else:
            shortest, longest = entry["expected"]
            if not shortest <= length <= longest:
                balanced = f"{shortest}" if shortest == longest else f"{shortest} to {longest}"
                problems.append(f"traced length {length}, balanced length {balanced}")
        if len(matches) != 1:
            problems.append("pattern lost" if not matches else f"{len(matches)} ambiguous delays")
        else:
            delay, polarity = matches[0]
            if not entry["error"] and delay != length:
                problems.append(f"shifted through {delay} stages, {length} traced")
            if not entry["error"] and polarity != entry["inversions"] % 2:
                problems.append("wrong polarity")
        traced = f"broken after {length}" if entry["error"] else f"length {length}"
        shifted = f"shifted {matches[0][0]}" if len(matches) == 1 else "not shifted"
        result = "pass" if not problems else "FAIL (" + "; ".join(problems) + ")"
        print(f"chains.py: chain {index}: {traced}, {shifted}, {result}")
        failures += 1 if problems else 0
        total += length

    # Judge the level as a whole
    level_problems = []
    if summary["missing"]:
        level_problems.append(f"{len(summary['missing'])} scan flops on no chain")
    if summary["repeated"]:
        level_problems.append(f"{len(summary['repeated'])} scan flops on two chains")
    if summary["plain"]:
        level_problems.append(f"{len(summary['plain'])} flops without scan")
    for problem in level_problems:
        print(f"chains.py: FAIL {problem}")

    outcome = "all shifted" if failures == 0 else f"{failures} failed"
    print(f"chains {chain_count}, flops {total:,} of {summary['scan_flops']:,}, {outcome}")
    return 0 if failures == 0 and not level_problems else 1


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift comparison")
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("work")
    prepare_parser.add_argument("level")
    prepare_parser.add_argument("--seed", type=int, default=1)
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("work")
    arguments = parser.parse_args()
    return prepare(arguments) if arguments.command == "prepare" else compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
