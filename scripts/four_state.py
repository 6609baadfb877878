#!/usr/bin/env python3
# Four-state reset check in Icarus

import argparse
import json
import os
import subprocess
import sys
import time

SIM_DIR = os.path.join("build", "four_state")
CELL_MODELS = os.path.join("build", "models", "asap7_cells.v")
SRAM_MODELS = ["models/fakeram_256x64.v", "models/fakeram7_128x64.v"]
BENCH = "tests/four_state/four_state_tb.sv"


def say(message):
    print(f"four_state: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def run(command, log, timeout, echo=False):
    """Run a tool with its output in log, and return (exit status, output)."""
    lines = []
    try:
        with open(log, "w") as output:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                output.write(line)
                lines.append(line)
                if echo and (line.startswith("four_state:") or line.startswith("FOUR-STATE")):
                    print(line.rstrip(), flush=True)
            status = process.wait(timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"{command[0]} ran past {timeout} s")
    return status, "".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/allanite_dsc/synth.v", help="gate-level netlist of allanite_dsc")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of design.json instead of a netlist")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of compile and run")
    options = parser.parse_args()
    os.makedirs(SIM_DIR, exist_ok=True)

    # Cell models for every Vt flavour
    if subprocess.run([sys.executable, "scripts/asap7_models.py", CELL_MODELS]).returncode != 0:
        fail("no cell models")

    # Sources under test
    if options.rtl:
        with open("design.json") as design:
            sources = json.load(design)["files"]
        name = "rtl"
        subject = "RTL of design.json"
    else:
        if not os.path.exists(options.netlist):
            fail(f"{options.netlist} is missing")
        sources = [options.netlist]
        name = os.path.splitext(os.path.basename(options.netlist))[0]
        subject = options.netlist

    # Compile
    image = os.path.join(SIM_DIR, f"{name}.vvp")
    say(f"compiling {subject} with Icarus")
    started = time.time()
    status, output = run(["iverilog", "-g2012", "-o", image, "-s", "four_state_tb", BENCH] + sources
                         + SRAM_MODELS + [CELL_MODELS], os.path.join(SIM_DIR, f"{name}_compile.log"), options.timeout)
    if status != 0:
        # Show each failing source line once
        errors = {}
        for line in output.splitlines():
            if ": error:" in line or ": assert:" in line:
                errors.setdefault(line.split(": ")[0], line)
        for line in list(errors.values())[:12]:
            say(f"  {line}")
        fail(f"Icarus could not compile {subject} ({len(errors)} source lines, {SIM_DIR}/{name}_compile.log)")
    say(f"compiled in {time.time() - started:.0f} s")

    # Run
    started = time.time()
    status, output = run(["vvp", "-n", image], os.path.join(SIM_DIR, f"{name}_run.log"), options.timeout, echo=True)
    say(f"simulated in {time.time() - started:.0f} s")
    verdicts = [line for line in output.splitlines() if line.startswith("FOUR-STATE ")]
    if status != 0 or not verdicts:
        fail(f"the simulation ended without a verdict (exit {status})")
    if not verdicts[-1].startswith("FOUR-STATE PASS"):
        fail(verdicts[-1].split(": ", 1)[-1] + f" in {subject}")
    say(f"PASS no control output unknown after reset in {subject}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
