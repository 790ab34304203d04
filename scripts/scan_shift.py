#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tests/scan_shift/scan_shift_tb.sv"
CHAINS = 8
COMPILE_LIMIT = 600
RUN_LIMIT = 900

# Break this chain in the bad run by swapping the scan inputs of two of its flops
BAD_CHAIN = 3
BAD_POSITIONS = (100, 110)

# Give every register and latch this clock-to-output delay in ns
# With the kit's zero-delay models, a register behind more clock buffers
# would otherwise take its neighbour's new bit in the same time step.
OUTPUT_DELAY = 0.1


def stop(message):
    print(f"scan_shift: error: {message}")
    print("FAIL scan_shift: the check could not run")
    sys.exit(1)


def read_chains(path):
    """Read chains.txt into a list of chains, each a dict of its ports, flops and lockups."""
    chains = []
    current = None
    patterns = {
        "chain": re.compile(r"^chain (\d+) (scan_in\[\d+\])$"),
        "flop": re.compile(r"^flop (\S+) (cclk|clk_mem|hclk|live) (rise|fall)$"),
        "lockup": re.compile(r"^lockup (\S+) (cclk|clk_mem|hclk|live) (rise|fall)$"),
        "end": re.compile(r"^end (\d+) (scan_out\[\d+\]) (\d+) flops (\d+) lockups$"),
    }
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#") or not line.strip():
                continue
            kind = line.split(" ", 1)[0]
            match = patterns[kind].match(line) if kind in patterns else None
            if not match:
                stop(f"{path}:{number}: unparsed line: {line}")
            if kind == "chain":
                if current is not None or int(match.group(1)) != len(chains):
                    stop(f"{path}:{number}: chain {match.group(1)} out of order")
                current = {"in": match.group(2), "flops": [], "lockups": []}
            elif current is None:
                stop(f"{path}:{number}: {kind} outside a chain")
            elif kind == "flop":
                current["flops"].append(match.group(1))
            elif kind == "lockup":
                current["lockups"].append(match.group(1))
            else:
                if int(match.group(1)) != len(chains):
                    stop(f"{path}:{number}: end of chain {match.group(1)} inside chain {len(chains)}")
                if int(match.group(3)) != len(current["flops"]):
                    stop(f"{path}:{number}: {match.group(3)} flops listed as the length, {len(current['flops'])} given")
                if int(match.group(4)) != len(current["lockups"]):
                    stop(f"{path}:{number}: {match.group(4)} lockups counted, {len(current['lockups'])} given")
                current["out"] = match.group(2)
                chains.append(current)
                current = None
    if current is not None:
        stop(f"{path}: the last chain has no end line")
    if len(chains) != CHAINS:
        stop(f"{path} lists {len(chains)} chains, not {CHAINS}")
    for index, chain in enumerate(chains):
        if chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
            stop(f"{path}: chain {index} runs from {chain['in']} to {chain['out']}")
    return chains


def instance_pattern(name):
    """Match a cell instance of the netlist by its name and capture its connection list."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        written = re.escape(name) + r"\s"
    else:
        written = re.escape("\\" + name + " ")
    return re.compile(r"(\n\s*\w+\s+" + written + r"\s*\()(.*?)(\);)", re.S)


def break_chain(netlist, chains, broken):
    """Copy the netlist with the scan inputs of two flops of one chain swapped."""
    with open(netlist) as handle:
        text = handle.read()
    flops = chains[BAD_CHAIN]["flops"]
    names = [flops[position] for position in BAD_POSITIONS]
    connections = []
    for name in names:
        match = instance_pattern(name).search(text)
        if not match:
            stop(f"no instance {name} in {netlist}")
        scan_input = re.search(r"\.SCD\(([^()]*?)\)", match.group(2))
        if not scan_input:
            stop(f"instance {name} has no SCD connection")
        connections.append(scan_input.group(1))
    for name, connection in zip(names, reversed(connections)):
        pattern = instance_pattern(name)
        match = pattern.search(text)
        body = re.sub(r"\.SCD\(([^()]*?)\)", lambda _: f".SCD({connection})", match.group(2), count=1)
        text = text[:match.start(2)] + body + text[match.end(2):]
    with open(broken, "w") as handle:
        handle.write(text)
    print(f"scan_shift: swapped the scan inputs of {names[0]} and {names[1]} (chain {BAD_CHAIN}, "
          f"flops {BAD_POSITIONS[0]} and {BAD_POSITIONS[1]}) in {broken}")
    return len(flops) - (BAD_POSITIONS[1] - BAD_POSITIONS[0])


def write_delays(netlist, path):
    """Write a delay file that gives every register and latch of the netlist its output delay."""
    paths = {
        "sg13g2_sdfrbpq": "(IOPATH (posedge CLK) Q ({0}) ({0}))",
        "sg13g2_dllrq": "(IOPATH D Q ({0}) ({0})) (IOPATH (negedge GATE_N) Q ({0}) ({0}))",
    }
    cells = 0
    with open(netlist) as source, open(path, "w") as handle:
        handle.write(f'(DELAYFILE (SDFVERSION "3.0") (DESIGN "ptd") (TIMESCALE 1ns)\n')
        for line in source:
            match = re.match(r"\s*(sg13g2_\w+?)_\d+\s+(\\\S+|\w+)\s", line)
            if not match:
                continue
            family, name = match.groups()
            if re.match(r"sg13g2_(s?df|dlh|dll)", family) and family not in paths:
                stop(f"no delay for the sequential cell {family} ({name})")
            if family not in paths:
                continue
            name = name.lstrip("\\")
            escaped = re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)
            cell = line.split()[0]
            handle.write(f'(CELL (CELLTYPE "{cell}") (INSTANCE {escaped}) '
                         f"(DELAY (ABSOLUTE {paths[family].format(OUTPUT_DELAY)})))\n")
            cells += 1
        handle.write(")\n")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a ptd netlist")
    parser.add_argument("--netlist", default="build/ptd/scan/ptd.v")
    parser.add_argument("--chains", default="build/ptd/scan/chains.txt")
    parser.add_argument("--bad", action="store_true", help="break one chain in a copy, which must fail")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    mode = "bad" if arguments.bad else "real"
    start = time.time()

    # Check the tools, the kit and the inputs
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(f"{tool} is not on PATH")
    if not os.environ.get("PDK_ROOT"):
        stop("PDK_ROOT is not set")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    with open("design.json") as handle:
        macros = json.load(handle)["macros"]
    models = [os.path.join(sram, f"{macro}.v") for macro in macros]
    models += [os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
               os.path.join(cells, "sg13g2_stdcell.v"), os.path.join(cells, "sg13g2_udp.v")]
    for path in [BENCH, arguments.netlist, arguments.chains] + models:
        if not os.path.isfile(path):
            stop(f"missing file {path}")

    # Read the chains
    chains = read_chains(arguments.chains)
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"scan_shift: {arguments.chains}: lengths {' '.join(map(str, lengths))}, "
          f"{sum(len(chain['lockups']) for chain in chains)} lockups")

    build = os.path.join("build/scan_shift", mode)
    shutil.rmtree(build, ignore_errors=True)
    os.makedirs(build)
    netlist = arguments.netlist
    if arguments.bad:
        netlist = os.path.join(build, "ptd_broken.v")
        broken_length = break_chain(arguments.netlist, chains, netlist)

    # Give the registers their output delay
    delays = os.path.join(build, "ptd.sdf")
    annotated = write_delays(netlist, delays)
    print(f"scan_shift: {delays}: clock-to-output delay {OUTPUT_DELAY} ns on {annotated} registers and latches")
    if annotated < sum(lengths):
        stop(f"{annotated} sequential cells in {netlist}, fewer than the {sum(lengths)} chained flops")

    # Compile
    program = os.path.join(build, "sim.vvp")
    command = ["iverilog", "-g2012", "-gspecify", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", program,
               BENCH, netlist] + models
    print(f"scan_shift: iverilog -g2012 -gspecify -DFUNCTIONAL -s scan_shift_tb {BENCH} {netlist} "
          f"(kit cells and SRAM models)")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=COMPILE_LIMIT)
    except subprocess.TimeoutExpired:
        stop(f"iverilog did not finish in {COMPILE_LIMIT} s")
    with open(os.path.join(build, "compile.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        print("\n".join(line for line in result.stdout.splitlines() if "error" in line.lower())[-3000:])
        stop(f"iverilog failed, see {build}/compile.log")
    print(f"scan_shift: compiled in {time.time() - start:.0f} s")

    # Run the bench and follow its progress
    plusargs = [f"+sdf={delays}"] + [f"+length{index}={length}" for index, length in enumerate(lengths)]
    log_path = os.path.join(build, "sim.log")
    print(f"scan_shift: vvp -n {program} {' '.join(plusargs)} (time limit {RUN_LIMIT} s)")
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(["vvp", "-n", program] + plusargs, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(RUN_LIMIT, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if not line.startswith("SDF ERROR"):
                print(line, flush=True)
        status = process.wait()
        timed_out = not watchdog.is_alive()
        watchdog.cancel()
    if timed_out:
        stop(f"time-out after {RUN_LIMIT} s, see {log_path}")
    if status != 0:
        stop(f"vvp exited with status {status}, see {log_path}")

    # Judge every line of the bench
    # iverilog first takes the dots of an escaped instance name for a hierarchy
    # and says so, then finds the instance by its whole name. An instance that
    # it cannot find at all, or a path it cannot match, is an error.
    results = {}
    verdict = None
    lookups = 0
    for line in lines:
        if re.match(r"SDF ERROR: \S+:\d+: Cannot find .* in scope scan_shift_tb\.dut\.$", line):
            lookups += 1
        elif re.match(r"shift: ", line) or re.match(r"\S+:\d+: \$finish called at", line):
            pass
        elif re.match(r"chain (\d+): (PASS|FAIL)", line):
            match = re.match(r"chain (\d+): (PASS|FAIL)", line)
            results[int(match.group(1))] = (match.group(2), line)
        elif re.match(r"(PASS|FAIL) scan_shift", line):
            verdict = line.split()[0]
        else:
            stop(f"unexpected line from the bench: {line}")
    if verdict is None:
        stop(f"the bench printed no verdict, see {log_path}")
    if sorted(results) != list(range(CHAINS)):
        stop(f"the bench reported chains {sorted(results)}")
    failed = [index for index, (state, _) in sorted(results.items()) if state == "FAIL"]
    if (verdict == "PASS") != (len(failed) == 0):
        stop(f"the verdict {verdict} disagrees with the chains")
    elapsed = time.time() - start
    print(f"scan_shift: {lookups} delay file lookups by hierarchy fell back to the whole name")

    if arguments.bad:
        expected = f"chain {BAD_CHAIN}: FAIL, length {broken_length} against {lengths[BAD_CHAIN]} listed"
        if failed == [BAD_CHAIN] and results[BAD_CHAIN][1].startswith(expected):
            print(f"scan_shift: the broken chain {BAD_CHAIN} failed as it must, {elapsed:.0f} s")
            print("PASS scan_shift (bad): the check failed on the broken netlist")
            return 0
        print(f"scan_shift: expected only \"{expected}\", the bench failed chains {failed}")
        print("FAIL scan_shift (bad): the check did not catch the broken chain as expected")
        return 1

    print(f"scan_shift: {CHAINS - len(failed)} of {CHAINS} chains passed, {elapsed:.0f} s")
    if failed:
        print(f"FAIL scan_shift: chains {' '.join(map(str, failed))}")
        return 1
    print(f"PASS scan_shift: {CHAINS} chains, lengths {' '.join(map(str, lengths))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
