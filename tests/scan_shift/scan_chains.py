#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py  Scan chain trace, shift bench and result check
# -----------------------------------------------------------------------------

import argparse
import gzip
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Design, NetlistError, pin_directions, read_modules  # noqa: E402

# Cells a chain may pass: master pattern, input, output, inverts, shifts
PATH_CELLS = [
    (re.compile(r"^SDF[HL]x\d+_"),  "SI", "QN", True,  True),
    (re.compile(r"^BUFx"),          "A",  "Y",  False, False),
    (re.compile(r"^HB\d"),          "A",  "Y",  False, False),
    (re.compile(r"^INVx"),          "A",  "Y",  True,  False),
    (re.compile(r"^DLLx\d+_"),      "D",  "Q",  False, False),
    (re.compile(r"^DHLx\d+_"),      "D",  "Q",  False, False),
]
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")

# Cells a clock or scan enable passes on its way from its source
FEED_CELLS = [
    (re.compile(r"^BUFx"), "A",   "Y",    False),
    (re.compile(r"^HB\d"), "A",   "Y",    False),
    (re.compile(r"^INVx"), "A",   "Y",    True),
    (re.compile(r"^ICGx"), "CLK", "GCLK", False),
]

PRBS_DEGREE = 23
PRBS_TAP    = 18
WINDOW      = 256
MARGIN      = 32


# =============================================================================
# Trace
# =============================================================================

def path_cell(master):
    for pattern, source, output, inverts, shifts in PATH_CELLS:
        if pattern.match(master):
            return source, output, inverts, shifts
    return None


# Walks back from a scan output port to the scan input port that feeds it
def trace(design, port):
    net      = design.find(port)
    flops    = []
    latches  = []
    inverted = 0
    seen     = set()
    while True:
        if net in seen:
            return {"error": f"loop at net {net}"}
        seen.add(net)

        if net != design.find(port) and design.ports.get(net) == "input":
            if not re.fullmatch(r"scan_in\[\d+\]", net):
                return {"error": f"reaches port {net}"}
            return {"scan_in": int(net.split("[")[1].rstrip("]")), "flops": flops, "latches": latches,
                    "parity": inverted % 2}
        if net.startswith("1'b"):
            return {"error": f"tied to {net}"}

        drivers = design.drivers.get(net, [])
        if not drivers:
            return {"error": f"net {net} has no driver"}
        if len(drivers) > 1:
            return {"error": f"net {net} has {len(drivers)} drivers"}
        cell, pin = drivers[0]
        behaviour = path_cell(cell["master"])
        if not behaviour or behaviour[1] != pin:
            return {"error": f"net {net} is driven by {cell['name']} ({cell['master']} {pin})"}
        source, _, inverts, shifts = behaviour
        if source not in cell["pins"]:
            return {"error": f"{cell['name']} has {source} open"}
        if shifts:
            flops.append(cell["name"])
        elif pin == "Q":
            latches.append(cell["name"])
        inverted += inverts
        net = design.find(cell["pins"][source])


# Source of a clock or enable net: a port, or the first cell that is not a
# buffer, inverter or clock gate, with the parity of inversions on the way
def source(design, net, cache):
    net = design.find(net)
    if net in cache:
        return cache[net]
    cache[net] = ("loop", 0)
    result = None
    if design.ports.get(net) == "input" or net.startswith("1'b"):
        result = (net, 0)
    else:
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            result = (f"{len(drivers)} drivers of {net}", 0)
        else:
            cell, pin = drivers[0]
            for pattern, feed, output, inverts in FEED_CELLS:
                if pattern.match(cell["master"]) and pin == output and feed in cell["pins"]:
                    name, parity = source(design, cell["pins"][feed], cache)
                    result = (name, parity ^ inverts)
                    break
            if result is None:
                result = (f"{cell['name']}/{pin}", 0)
    cache[net] = result
    return result


def prbs(seed, length):
    state = seed
    bits  = []
    for _ in range(length):
        bit   = ((state >> (PRBS_DEGREE - 1)) ^ (state >> (PRBS_TAP - 1))) & 1
        state = ((state << 1) | bit) & ((1 << PRBS_DEGREE) - 1)
        bits.append(bit)
    return bits


def bench(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    leaf = pin_directions(arguments.models)
    try:
        modules = read_modules(arguments.netlist)
        design  = Design(modules, arguments.top, leaf)
    except NetlistError as error:
        print(f"MISS  {'netlist':<16} {error}")
        return 1

    # Cells without pins (taps, fill) get empty modules
    with open(os.path.join(arguments.out, "physical_cells.v"), "w") as handle:
        for master in sorted(design.physical):
            handle.write(f"module {master} ();\nendmodule\n")

    root     = modules[arguments.top]
    chains   = len(root.bits("scan_out"))
    results  = []
    on_chain = {}
    for chain in range(chains):
        result = trace(design, f"scan_out[{chain}]")
        result["chain"] = chain
        if "flops" in result:
            for flop in result["flops"] + result["latches"]:
                on_chain.setdefault(flop, []).append(chain)
            result["length"] = len(result["flops"])
        results.append(result)

    # Every chain shifts on one clock edge, and every flop on it takes scan_en
    cells  = {cell["name"]: cell for cell in design.cells}
    caches = ({}, {})
    for result in results:
        clocks  = set()
        enables = 0
        for flop in result.get("flops", []):
            pins = cells[flop]["pins"]
            clocks.add(source(design, pins["CLK"], caches[0]) if "CLK" in pins else ("open", 0))
            if "SE" not in pins or source(design, pins["SE"], caches[1]) != ("scan_en", 0):
                enables += 1
        result["clocks"]  = sorted(f"{'~' if parity else ''}{name}" for name, parity in clocks)
        result["enables"] = enables

    # With N chains a partition, top chain k runs through partition k / N in
    # instance order, and the top's own chains follow the partitions' chains
    def instance_order(name):
        match = re.fullmatch(r"(.*?)(\d*)", name)
        return match.group(1), int(match.group(2) or 0)

    partitions = sorted(design.children, key=instance_order)
    inner      = {}
    if arguments.partition_chains and partitions:
        master = next(master for master, name, _ in root.instances if name == partitions[0])
        alone  = Design(modules, master, leaf)
        inner  = {chain: trace(alone, f"scan_out[{chain}]").get("flops") for chain in range(arguments.partition_chains)}

    for result in results:
        owners = sorted({cells[flop]["owner"] for flop in result.get("flops", [])})
        result["partition"] = " ".join(owners) or "-"
        if arguments.partition_chains and "flops" in result:
            index    = result["chain"] // arguments.partition_chains
            expected = partitions[index] if index < len(partitions) else arguments.top
            own      = result["chain"] % arguments.partition_chains
            if owners != [expected]:
                result["misplaced"] = f"not wholly in {expected}"
            elif expected != arguments.top and [flop.split("/", 1)[1] for flop in result["flops"]] != inner[own]:
                result["misplaced"] = f"not chain {own} of {expected}"

    scan_flops  = sorted(cell["name"] for cell in design.cells if SCAN_FLOP.match(cell["master"]))
    other_flops = sorted(cell["master"] for cell in design.cells
                         if SEQUENTIAL.match(cell["master"]) and not SCAN_FLOP.match(cell["master"])
                         and cell["name"] not in on_chain)
    unchained   = [flop for flop in scan_flops if flop not in on_chain]
    latches     = sum(len(result.get("latches", [])) for result in results)
    shared      = [flop for flop, owners in on_chain.items() if len(owners) > 1]

    longest = max([result.get("length", 0) for result in results] + [0])
    cycles  = longest + MARGIN + WINDOW
    streams = [prbs(1 + 7919 * chain, cycles) for chain in range(chains)]
    with open(os.path.join(arguments.out, "stimulus.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    # Every input port is driven, the clocks by the bench and the rest constant
    settings = dict(item.split("=") for item in arguments.set)
    lines    = []
    for port in root.ports:
        width = len(root.bits(port))
        if port == "scan_in":
            lines.append(f"    .{port} (scan_in_value)")
        elif port == "scan_out":
            lines.append(f"    .{port} (scan_out_value)")
        elif root.direction[port] == "input" and port in arguments.clock:
            lines.append(f"    .{port} (clock)")
        elif root.direction[port] == "input":
            lines.append(f"    .{port} ({width}'d{settings.get(port, 0)})")
        else:
            lines.append(f"    .{port} ()")

    with open(os.path.join(arguments.out, "scan_shift_bench.sv"), "w") as handle:
        handle.write(f"""\
// -----------------------------------------------------------------------------
// scan_shift_bench.sv  Scan shift bench for {arguments.top}
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_bench;

  localparam int CYCLES = {cycles};

  logic [{chains - 1}:0] stimulus [0:CYCLES-1];
  logic        clock = 1'b0;
  logic [{chains - 1}:0] scan_in_value = '0;
  wire  [{chains - 1}:0] scan_out_value;
  string       stimulus_file;
  string       log_file;
  integer      log;

  {arguments.top} u_dut (
{(","+chr(10)).join(lines)}
  );

  always #5 clock = ~clock;

  // Sample at each falling edge, then set the input that the next rising edge shifts in
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("log=%s", log_file)) begin
      $fatal(1, "stimulus and log files not given");
    end
    $readmemb(stimulus_file, stimulus);
    log = $fopen(log_file, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      $fdisplay(log, "%b", scan_out_value);
      scan_in_value = stimulus[cycle];
    end
    $fdisplay(log, "end");
    $fclose(log);
    $finish;
  end

endmodule
""")

    summary = {
        "top":       arguments.top,
        "cycles":    cycles,
        "chains":    results,
        "flops":     len(scan_flops),
        "other":     other_flops,
        "unchained": unchained,
        "shared":    shared,
    }
    with open(os.path.join(arguments.out, "chains.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    for result in results:
        text = result.get("error") or (f"{result['length']} flops from scan_in[{result['scan_in']}], "
                                       f"parity {result['parity']}, clock {' '.join(result['clocks'])}")
        print(f"trace chain {result['chain']:2d}  {text}")
    print(f"trace {len(scan_flops)} scan flops, {len(unchained)} on no chain, {len(shared)} on several, "
          f"{latches} lockup latches")
    return 0


# =============================================================================
# Check
# =============================================================================

def window_value(bits, start, stop):
    value = 0
    for bit in bits[start:stop]:
        value = (value << 1) | bit
    return value


def check(arguments):
    report = open(arguments.report, "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    with open(os.path.join(arguments.out, "chains.json")) as handle:
        summary = json.load(handle)
    cycles = summary["cycles"]
    chains = len(summary["chains"])

    with open(os.path.join(arguments.out, "stimulus.txt")) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    inputs = [[int(row[chains - 1 - chain]) for row in rows] for chain in range(chains)]

    # A log counts only with every cycle and its end mark. Two-state
    # simulation shows no X, so runs from different random initial states
    # stand in for it, and a bit that differs between them is unknown.
    runs = []
    for path in arguments.log:
        lines = []
        if os.path.exists(path):
            with open(path) as handle:
                lines = [line.strip() for line in handle if line.strip()]
        if len(lines) != cycles + 1 or lines[-1] != "end" or any(len(line) != chains for line in lines[:-1]):
            say(f"MISS  {'simulation':<16} no complete log in {path}, build.log and simulation_*.log give the cause")
            runs = None
            break
        runs.append([[line[chains - 1 - chain] for line in lines[:-1]] for chain in range(chains)])
    outputs = None
    if runs:
        outputs = [[bits[0] if len(set(bits)) == 1 else "x" for bits in zip(*streams)]
                   for streams in zip(*runs)]

    longest = cycles - WINDOW
    width   = cycles - longest
    misses  = 0
    clocks  = sorted({clock for result in summary["chains"] for clock in result.get("clocks", [])})
    for index, clock in enumerate(clocks):
        say(f"clock {chr(65 + index)}  {clock}")
    say(f"{'chain':<7}{'scan_in':>8}{'length':>8}{'parity':>8}{'clock':>7}{'partition':>14}{'shifted':>9}{'inverted':>10}  result")
    for result in summary["chains"]:
        chain    = result["chain"]
        length   = result.get("length")
        parity   = result.get("parity")
        shifted  = None
        inverted = None
        reasons  = []
        if "error" in result:
            reasons.append(result["error"])
        elif result["scan_in"] != chain:
            reasons.append(f"fed from scan_in[{result['scan_in']}]")
        if len(result.get("clocks", [])) > 1:
            reasons.append(f"clocked from {', '.join(result['clocks'])}")
        if result.get("misplaced"):
            reasons.append(result["misplaced"])
        if result.get("enables"):
            reasons.append(f"{result['enables']} flops without scan_en on SE")

        if outputs is not None:
            stream = outputs[chain][longest:]
            unknown = sum(bit not in "01" for bit in stream)
            if unknown:
                reasons.append(f"{unknown} unknown bits on scan_out")
            else:
                target = int("".join(stream), 2)
                mask   = (1 << width) - 1
                for delay in range(longest + 1):
                    sent = window_value(inputs[chain], longest - delay, cycles - delay)
                    if sent == target:
                        shifted, inverted = delay, 0
                        break
                    if sent ^ mask == target:
                        shifted, inverted = delay, 1
                        break
                if shifted is None:
                    reasons.append("scan_in pattern not seen on scan_out")
                elif length is not None and (shifted != length or inverted != parity):
                    reasons.append("observed shift differs from trace")
        else:
            reasons.append("not simulated")

        verdict = "MISS" if reasons else "PASS"
        result["verdict"] = verdict
        misses += bool(reasons)
        letters = "".join(chr(65 + clocks.index(clock)) for clock in result.get("clocks", [])) or "-"
        say(f"{chain:<7}{result.get('scan_in', '-'):>8}{length if length is not None else '-':>8}"
              f"{parity if parity is not None else '-':>8}{letters:>7}{result.get('partition', '-'):>14}{shifted if shifted is not None else '-':>9}"
              f"{inverted if inverted is not None else '-':>10}  {verdict}  {'; '.join(reasons)}")

    for label, flops in (("on no chain", summary["unchained"]), ("on several chains", summary["shared"])):
        if flops:
            misses += 1
            say(f"MISS  {'flops':<16} {len(flops)} scan flops {label}, first {flops[0]}")

    if summary["other"]:
        masters = sorted(set(re.sub(r"x\w+$", "", master) for master in summary["other"]))
        say(f"note  {'flops':<16} {len(summary['other'])} sequential cells off the chains ({', '.join(masters)})")

    build = os.path.join(arguments.out, "build.log")
    if os.path.exists(build):
        with open(build) as handle:
            warnings = sum(line.startswith("%Warning") for line in handle)
        if warnings:
            say(f"note  {'build':<16} {warnings} simulator warnings in {build}")

    total  = sum(result.get("length", 0) for result in summary["chains"])
    passed = sum(1 for result in summary["chains"] if result.get("verdict") == "PASS")
    failed = misses or outputs is None
    say(f"{'MISS' if failed else 'PASS'}  {'scan_shift':<16} {summary['top']}: {passed} of {chains} chains pass, "
          f"{total} of {summary['flops']} scan flops on chains")
    report.close()
    return 1 if failed else 0


# =============================================================================
# Clock gate models
# =============================================================================

def clock_gates(arguments):
    names = []
    for path in arguments.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?clock_gating_integrated_cell\s*:\s*\"?(\w+)", text):
            if match.group(2) != "latch_posedge_precontrol":
                print(f"error: {match.group(1)} is a {match.group(2)} clock gate", file=sys.stderr)
                return 1
            names.append(match.group(1))
    if not names:
        print("error: no clock gates in the libraries", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("// -----------------------------------------------------------------------------\n")
        handle.write(f"// {os.path.basename(arguments.out)}  Clock gate models, latch before the AND\n")
        handle.write("// -----------------------------------------------------------------------------\n")
        for name in sorted(set(names)):
            handle.write(f"""
module {name} (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg    enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule
""")
    return 0


# =============================================================================
# Broken copy
# =============================================================================

def scan_input_span(text, instance):
    if re.fullmatch(r"\w+", instance):
        match = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
    else:
        match = re.search(r"\\" + re.escape(instance) + r"\s+\(", text)
    if not match:
        raise NetlistError(f"instance {instance} not found")
    start = text.index(".SI(", match.end()) + len(".SI(")
    if text.find(";", match.end()) < start:
        raise NetlistError(f"instance {instance} has no SI pin")
    return start, text.index(")", start)


# Swaps the scan inputs of a flop of chain 1 and one of chain 2, and opens the
# scan input in the middle of chain 3
def broken(arguments):
    leaf   = pin_directions(arguments.models)
    design = Design(read_modules([arguments.netlist]), arguments.top, leaf)
    flops  = {chain: trace(design, f"scan_out[{chain}]")["flops"] for chain in (1, 2, 3)}
    first  = flops[1][len(flops[1]) // 3]
    second = flops[2][len(flops[2]) // 2]
    opened = flops[3][len(flops[3]) // 2]

    with open(arguments.netlist) as handle:
        text = handle.read()
    edits = []
    for instance in (first, second, opened):
        start, stop = scan_input_span(text, instance)
        edits.append([start, stop, text[start:stop]])
    edits[0][2], edits[1][2] = edits[1][2], edits[0][2]
    edits[2][2] = ""
    for start, stop, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[stop:]

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"broken copy: SI of {first} (chain 1) and {second} (chain 2) swapped, SI of {opened} (chain 3) open")
    return 0


def main():
    parser   = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("bench")
    command.add_argument("--netlist", action="append", required=True)
    command.add_argument("--models",  action="append", required=True)
    command.add_argument("--top",     required=True)
    command.add_argument("--clock",   action="append", default=[])
    command.add_argument("--partition-chains", type=int, default=0)
    command.add_argument("--set",     action="append", default=[])
    command.add_argument("--out",     required=True)

    command = commands.add_parser("check")
    command.add_argument("--out",    required=True)
    command.add_argument("--log",    action="append", required=True)
    command.add_argument("--report", required=True)

    command = commands.add_parser("clock-gates")
    command.add_argument("--liberty", action="append", required=True)
    command.add_argument("--out",     required=True)

    command = commands.add_parser("break")
    command.add_argument("--netlist", required=True)
    command.add_argument("--models",  action="append", required=True)
    command.add_argument("--top",     required=True)
    command.add_argument("--out",     required=True)

    arguments = parser.parse_args()
    action = {"bench": bench, "check": check, "clock-gates": clock_gates, "break": broken}[arguments.command]
    sys.exit(action(arguments))


if __name__ == "__main__":
    main()
