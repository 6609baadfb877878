#!/usr/bin/env python3
# Scan shift simulation of a layout database

import argparse
import os
import random
import subprocess
import sys
import time

CELL_MODELS = {
    "icarus": os.path.join("build", "models", "asap7_cells.v"),
    "verilator": os.path.join("build", "models", "asap7_cells_2state.v"),
}
SRAM_MODELS = ["models/fakeram_256x64.v", "models/fakeram7_128x64.v"]
BENCH = "tests/scan_shift/scan_shift_tb.sv"
CHAINS = 16


def say(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def run(command, log, timeout, env=None, echo=False):
    """Run a tool with its output in log, and return its exit status."""
    try:
        with open(log, "w") as output:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=env)
            for line in process.stdout:
                output.write(line)
                if echo and (line.startswith("scan_") or line.startswith("SCAN-SHIFT")):
                    print(line.rstrip(), flush=True)
            return process.wait(timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"{command[0]} ran past {timeout} s")


def read_chains(path):
    chains = {}
    with open(path) as listing:
        for line in listing:
            chain, length, parity = line.split()[:3]
            chains[int(chain)] = (int(length), int(parity))
    return chains


def measured_shift(stream, pattern, start):
    """Return (length, inversion) that explains the stream, or None."""
    for length in range(1, start + 1):
        for inversion in (0, 1):
            if all(stream[cycle] == pattern[cycle - length] ^ inversion for cycle in range(start, len(stream))):
                return length, inversion
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra-cycles", type=int, default=1024,
                        help="cycles compared after the longest chain is full")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each tool")
    parser.add_argument("--threads", type=int, default=2, help="OpenROAD and Verilator threads")
    parser.add_argument("--simulator", choices=sorted(CELL_MODELS), default="verilator")
    options = parser.parse_args()
    if not os.path.exists(options.database):
        fail(f"{options.database} is missing")
    name = os.path.splitext(os.path.basename(options.database))[0]
    work = os.path.join("build", "scan_shift", f"{name}_{options.simulator}")
    os.makedirs(work, exist_ok=True)

    # Chain order and netlist from the database
    say(f"tracing the chains of {options.database}")
    env = dict(os.environ, CHECK_DB=options.database, CHECK_OUT=work)
    status = run(["openroad", "-no_init", "-threads", str(options.threads), "-exit", "scripts/scan_chains.tcl"],
                 os.path.join(work, "chains.log"), options.timeout, env, echo=True)
    if status != 0:
        fail(f"the chains could not be traced ({work}/chains.log)")
    chains = read_chains(os.path.join(work, "chains.txt"))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"found chains {sorted(chains)}, expected 0 to {CHAINS - 1}")

    # Cell models
    models = CELL_MODELS[options.simulator]
    two_state = ["--two-state"] if options.simulator == "verilator" else []
    if subprocess.run([sys.executable, "scripts/asap7_models.py", models] + two_state).returncode != 0:
        fail("no cell models")
    netlist = os.path.join(work, "netlist.v")
    sources = [BENCH, netlist] + SRAM_MODELS + [models]

    # Random stream on every chain
    longest = max(length for length, parity in chains.values())
    cycles = longest + options.extra_cycles
    generator = random.Random(options.seed)
    pattern = [[generator.randrange(2) for cycle in range(cycles)] for chain in range(CHAINS)]
    pattern_file = os.path.join(work, "patterns.txt")
    output_file = os.path.join(work, "outputs.txt")
    with open(pattern_file, "w") as patterns:
        for cycle in range(cycles):
            patterns.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

    # Compile and shift
    say(f"compiling {netlist} with {options.simulator}")
    started = time.time()
    if options.simulator == "verilator":
        objects = os.path.join(work, "obj")
        command = ["verilator", "--binary", "--timing", "-j", str(options.threads), "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--top-module", "scan_shift_tb", "-Mdir", objects, "-CFLAGS", "-O1"] + sources
        simulation = [os.path.join(objects, "Vscan_shift_tb")]
    else:
        image = os.path.join(work, "shift.vvp")
        command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb"] + sources
        simulation = ["vvp", "-n", image]
    status = run(command, os.path.join(work, "compile.log"), options.timeout)
    if status != 0:
        fail(f"{options.simulator} could not compile the netlist ({work}/compile.log)")
    say(f"compiled in {time.time() - started:.0f} s")
    started = time.time()
    status = run(simulation + [f"+patterns={pattern_file}", f"+outputs={output_file}", f"+cycles={cycles}"],
                 os.path.join(work, "run.log"), options.timeout, echo=True)
    elapsed = time.time() - started
    say(f"shifted {cycles} cycles in {elapsed:.0f} s")
    with open(os.path.join(work, "run.log")) as log:
        if status != 0 or "SCAN-SHIFT DONE" not in log.read():
            fail(f"the simulation ended early (exit {status}, {work}/run.log)")

    # Compare each chain with its input, delayed by its length
    with open(output_file) as outputs:
        lines = [line.strip() for line in outputs]
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        fail(f"{output_file} holds {len(lines)} readable cycles of {cycles}")
    failures = 0
    for chain in range(CHAINS):
        length, parity = chains[chain]
        column = CHAINS - 1 - chain
        observed = [line[column] for line in lines]
        compared = range(length, cycles)
        unknown = sum(1 for cycle in compared if observed[cycle] not in "01")
        wrong = [cycle for cycle in compared if observed[cycle] in "01"
                 and int(observed[cycle]) != pattern[chain][cycle - length] ^ parity]
        if unknown or wrong:
            failures += 1
            stream = [int(bit) if bit in "01" else -1 for bit in observed]
            fit = measured_shift(stream, pattern[chain], longest) if not unknown else None
            if fit and fit[0] != length:
                say(f"chain {chain:2d}: FAIL shifts through {fit[0]} flops, the database has {length}")
            else:
                first = min(wrong + [cycle for cycle in compared if observed[cycle] not in "01"])
                say(f"chain {chain:2d}: FAIL {len(wrong)} wrong and {unknown} unknown bits of {len(compared)}, "
                    f"first at cycle {first}")
        else:
            say(f"chain {chain:2d}: {length:5d} flops, {len(compared)} bits match")

    if failures:
        fail(f"{failures} of {CHAINS} chains do not shift as the database orders them")
    say(f"PASS all {CHAINS} chains shift as ordered in {options.database} ({elapsed:.0f} s in {options.simulator})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
