#!/usr/bin/env python3
"""Link layer unit bench"""

import os
import random
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dp_link

BUILD = os.environ.get("LINK_BUILD", os.path.join(ROOT, "build", "link"))
RTL = ["allanite_pkg.sv", "sync_bit.sv", "clock_gate.sv", "decoder_8b10b.sv", "descrambler.sv",
       "elastic_buffer.sv", "lane_rx.sv", "deskew_store.sv", "sst_framer.sv", "pixel_unpack.sv",
       "deskew_unpack.sv"]

# Verilator never opens a latch model of the clock gate cell, so the bench uses an edge model
CELL_MODELS = [os.path.join(ROOT, "tb", "unit", "ICGx1_ASAP7_75t_R.sv")]

# name: picture, slices, frames, stream options, lane ppm, bench options
CASES = {
    "basic": dict(size=(64, 8), slice_width=32, slices=2, frames=1, options={}, ppm=(0, 0, 0, 0)),
    "skew_fill": dict(size=(96, 12), slice_width=24, slices=4, frames=2,
                      options={"skew": (0, 3, 8, 5), "tu_data": 50, "hblank": 16}, ppm=(0, 0, 0, 0)),
    "odd_width": dict(size=(90, 6), slice_width=15, slices=6, frames=2,
                      options={"skew": (7, 0, 1, 4), "tu_data": 63}, ppm=(120, -80, 40, 0)),
    "errors": dict(size=(64, 16), slice_width=32, slices=2, frames=1,
                   options={"skew": (1, 0, 2, 0), "tu_data": 40,
                            "errors": [(0, 500, "code"), (1, 700, "disparity"), (2, 900, "code"),
                                       (0, 1000, "code", "001111 1100"), (3, 1100, "disparity"),
                                       (2, 1200, "code", "001001 0100"), (3, 1300, "code"),
                                       (1, 1860, "control")]},
                   ppm=(0, 0, 0, 0), bench={"align_lost": 1, "exact_fill": 1}),
    "loss_group": dict(size=(64, 16), slice_width=32, slices=2, frames=2,
                       options={"skew": (1, 0, 2, 3), "tu_data": 39, "vblank_lines": 8,
                                "errors": [(2, 1485, "control")]},
                       ppm=(100, -100, 50, 0), bench={"align_lost": 1, "exact_fill": 1}),
    "loss_odd_width": dict(size=(90, 12), slice_width=15, slices=6, frames=2,
                           options={"skew": (7, 0, 1, 4), "tu_data": 63, "vblank_lines": 10,
                                    "errors": [(3, 1500, "control")]},
                           ppm=(120, -80, 40, 0), bench={"align_lost": 1, "exact_fill": 1}),
    "loss_skip": dict(size=(384, 24), slice_width=64, slices=6, frames=3,
                      options={"skew": (0, 1, 2, 3), "hblank": 8, "vblank_lines": 1,
                               "errors": [(0, 2172, "control")]},
                      ppm=(0, 0, 0, 0), bench={"align_lost": 1, "exact_fill": 1}),
    "acceptance": dict(size=(384, 96), slice_width=64, slices=6, frames=1,
                       options={"skew": (0, 0, 8, 8)}, ppm=(300, 300, -300, -300), bench={"spread": 1}),
    "drift": dict(size=(384, 96), slice_width=64, slices=6, frames=1,
                  options={"skew": (0, 0, 8, 8)}, ppm=(3000, 3000, -3000, -3000),
                  bench={"align_lost": 1, "overflow": 2, "tail": 1, "no_realign": 1}),
    # Lane 0 overflows while a BS lies in its store just ahead of the newest pair and lane 3 is about to
    # deliver the same BS, so a store that kept its older symbols would align across the dropped pair
    "drift_gap": dict(size=(384, 96), slice_width=64, slices=6, frames=1,
                      options={"skew": (0, 0, 0, 5)}, ppm=(3000, 0, 0, -3000),
                      bench={"align_lost": 1, "overflow": 1, "tail": 1, "no_realign": 1}),
    "lane_reset": dict(size=(64, 24), slice_width=32, slices=2, frames=3,
                       options={"skew": (0, 5, 2, 7), "sr_interval": 4}, ppm=(100, -100, 200, -200),
                       bench={"align_lost": 1, "tail": 1, "lane_reset_lane": 2, "lane_reset_cycle": 3000,
                              "lane_reset_cycles": 8}),
    "core_reset": dict(size=(64, 24), slice_width=32, slices=2, frames=3,
                       options={"skew": (3, 0, 6, 1), "sr_interval": 4}, ppm=(-150, 250, 0, 300),
                       bench={"align_lost": 0, "resync": 1, "core_reset_cycle": 3000, "core_reset_cycles": 8}),
    # Lane 0 is reset 16 pairs into the blanking line after frame 0 (pair 1496), and its next SR comes in the
    # blanking before frame 4, so its components of frames 1 to 3 are not compared
    "lane_reset_late_sr": dict(size=(96, 16), slice_width=48, slices=2, frames=5,
                               options={"skew": (2, 0, 5, 1), "hblank": 64, "sr_interval": 76},
                               ppm=(100, -100, 200, -200), unchecked=(0, 1, 3),
                               bench={"align_lost": 1, "lane_reset_lane": 0, "lane_reset_pair": 1512,
                                      "lane_reset_cycles": 8}),
    "frame_cut": dict(size=(64, 16), slice_width=32, slices=2, frames=3, lines={0: 10}, short={1: (5, 40)},
                      options={"skew": (0, 2, 4, 6)}, ppm=(0, 0, 0, 0), bench={"frame_cut": 2}),
}

# Resets at 24 successive core cycles, so that every phase of the lane clock
# against the core clock is hit: (base case, bench options for offset n)
SWEEPS = {
    "lane_reset_sweep": ("lane_reset", lambda n: {"lane_reset_lane": n % 4, "lane_reset_cycle": 3000 + n}),
    "core_reset_sweep": ("core_reset", lambda n: {"core_reset_cycle": 3000 + n}),
    "both_reset_sweep": ("core_reset", lambda n: {"core_reset_cycle": 3000 + n, "lane_reset_lane": n % 4,
                                                  "lane_reset_cycle": 3000 + n, "align_lost": -1}),
}
SWEEP_POINTS = 24


def picture(width, height, seed):
    generator = random.Random(seed)
    return [[tuple(generator.randrange(256) for _ in range(3)) for _ in range(width)]
            for _ in range(height)]


def write_hex(path, values, digits):
    with open(path, "w") as out:
        out.write(f"{len(values):x}\n")
        for value in values:
            out.write(f"{value:0{digits}x}\n")


def make_case(name, spec):
    width, height = spec["size"]
    pps = bytearray(128)
    pps[6:8] = height.to_bytes(2, "big")
    pps[8:10] = width.to_bytes(2, "big")
    pps[12:14] = spec["slice_width"].to_bytes(2, "big")
    frames = [picture(width, height, 17 * index + len(name)) for index in range(spec["frames"])]

    # End a frame after some lines, or one of its lines after some pixels
    for index, lines in spec.get("lines", {}).items():
        frames[index] = frames[index][:lines]
    for index, (line, pixels) in spec.get("short", {}).items():
        frames[index][line] = frames[index][line][:pixels]
    streams, info = dp_link.lane_streams_info(frames, bytes(pps), spec["options"])
    folder = os.path.join(BUILD, "cases", name)
    os.makedirs(folder, exist_ok=True)
    for lane, stream in enumerate(streams):
        write_hex(os.path.join(folder, f"lane{lane}.hex"), stream, 5)
    # Mark the pixels of a lane whose content is not compared with bit 25
    lane, first, last = spec.get("unchecked", (-1, 0, -1))
    columns = dp_link.engine_pixels([list(range(width))] * height, bytes(pps))
    engines = [[], []]
    for number, frame in enumerate(info["pixels"]):
        for engine, pixels in enumerate(dp_link.engine_pixels(frame, bytes(pps))):
            for index, (red, green, blue) in enumerate(pixels):
                loose = first <= number <= last and columns[engine][index] % 4 == lane
                engines[engine].append((loose << 25) | ((index == 0) << 24) | (red << 16) | (green << 8) | blue)
    for engine, values in enumerate(engines):
        write_hex(os.path.join(folder, f"engine{engine}.hex"), values, 7)
    arguments = [f"+case={folder}", f"+width={width}", f"+height={height}",
                 f"+slice_width={spec['slice_width']}", f"+slices={spec['slices']}",
                 f"+code_errors={len(info['errors'])}", f"+max_cycles={4 * info['pairs'] + 20000}"]
    arguments += [f"+ppm{lane}={ppm}" for lane, ppm in enumerate(spec["ppm"])]
    bench = dict(spec.get("bench", {}))
    if bench.pop("exact_fill", 0):
        arguments.append(f"+filled={info['filled']}")
    arguments += [f"+{key}={value}" for key, value in bench.items()]
    return arguments, info


def encoded_groups():
    symbols = list(range(256)) + [dp_link.K_FLAG | (y << 5) | 28 for y in range(8)]
    symbols += [dp_link.K_FLAG | 0xE0 | x for x in dp_link.K_X7]
    return {dp_link.encode_symbol(symbol, rd) for symbol in symbols for rd in (0, 1)}


def decoder_table():
    entries = []
    for code in range(1024):
        spelled, ending_ok = dp_link.spell_group(code)
        no_column = spelled is not None and not dp_link.fits_column(code)
        spells_control = no_column and ending_ok and bool(spelled & dp_link.K_FLAG)
        for rd_known in (0, 1):
            for rd in (0, 1):
                symbol, error, rd_out, known_out = dp_link.decode_symbol(code, rd, bool(rd_known))
                valid = symbol is not None
                entries.append((valid << 15) | (valid << 14) | (error << 13) | (rd_out << 12)
                               | (known_out << 11) | (no_column << 10) | (spells_control << 9)
                               | (symbol if valid else 0))
    path = os.path.join(BUILD, "decoder_table.hex")
    write_hex(path, entries, 4)
    return path


def check_decoder():
    # Hold the model's valid groups to the encoder's two columns
    print("decoder: comparing the model's valid groups with the encoder's", flush=True)
    encoded = encoded_groups()
    decoded = {code for code in range(1024) if dp_link.decode_symbol(code, 0, False)[0] is not None}
    print(f"  {len(decoded)} groups decode as valid, {len(encoded)} come from the encoder, "
          f"{len(decoded ^ encoded)} differ", flush=True)
    if decoded != encoded:
        print("decoder: FAIL", flush=True)
        return "FAIL"

    print("decoder: building and checking all codes against the model", flush=True)
    folder = os.path.join(BUILD, "obj_decoder")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
               "--top-module", "decoder_8b10b_tb", "--Mdir", folder, "-o", "decoder_8b10b_tb",
               os.path.join(ROOT, "rtl", "decoder_8b10b.sv"), os.path.join(ROOT, "rtl", "descrambler.sv"),
               os.path.join(ROOT, "tb", "unit", "decoder_8b10b_tb.sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        return "FAIL"
    result = subprocess.run([os.path.join(folder, "decoder_8b10b_tb"), f"+table={decoder_table()}"],
                            capture_output=True, text=True)
    with open(os.path.join(BUILD, "decoder.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith("checked") or line.startswith("code") or "no common column" in line:
            print(f"  {line}")
    verdicts = [line.strip() for line in result.stdout.splitlines() if line.startswith("BENCH")]
    verdict = "PASS" if verdicts == ["BENCH PASS"] else "FAIL"
    print(f"decoder: {verdict}", flush=True)
    return verdict


def build():
    sources = [os.path.join(ROOT, "rtl", name) for name in RTL] + CELL_MODELS
    sources.append(os.path.join(ROOT, "tb", "unit", "link_tb.sv"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
               "--x-assign", "unique", "--x-initial", "unique", "--top-module", "link_tb", "--Mdir", os.path.join(BUILD, "obj"), "-o", "link_tb"] + sources
    print("building link_tb", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(BUILD, "build.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        sys.exit("build failed")


def run_sweep(name):
    base, options = SWEEPS[name]
    arguments, _ = make_case(base, CASES[base])
    failures = 0
    print(f"sweep {name}: {SWEEP_POINTS} runs", flush=True)
    for point in range(SWEEP_POINTS):
        extra = [f"+{key}={value}" for key, value in options(point).items()]
        result = subprocess.run([os.path.join(BUILD, "obj", "link_tb")] + arguments + extra
                                + ["+verilator+rand+reset+2", f"+verilator+seed+{100 + point}"],
                                capture_output=True, text=True)
        verdicts = [line.strip() for line in result.stdout.splitlines() if line.startswith("BENCH")]
        if verdicts != ["BENCH PASS"]:
            failures += 1
            misses = [line for line in result.stdout.splitlines() if line.startswith("miss")]
            print(f"  point {point}: FAIL {misses[:2]}", flush=True)
            with open(os.path.join(BUILD, f"{name}_{point}.log"), "w") as log:
                log.write(result.stdout + result.stderr)
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"sweep {name}: {verdict}, {failures} of {SWEEP_POINTS} runs failed", flush=True)
    return verdict


def main():
    os.makedirs(BUILD, exist_ok=True)
    selected = sys.argv[1:] or ["decoder"] + list(CASES) + list(SWEEPS)
    results = []
    if "decoder" in selected:
        results.append(("decoder", check_decoder()))
        selected = [name for name in selected if name != "decoder"]
    if selected:
        build()
    for number, name in enumerate(selected):
        if name in SWEEPS:
            results.append((name, run_sweep(name)))
            continue
        print(f"case {name}: generating streams", flush=True)
        arguments, info = make_case(name, CASES[name])
        print(f"case {name}: {info['pairs']} pairs per lane, {len(info['errors'])} injected errors, "
              f"{info['filled']} black pixels expected from the model, running", flush=True)
        start = time.time()
        # Start every register at random, as gate simulation does
        seed = f"+verilator+seed+{number + 1}"
        result = subprocess.run([os.path.join(BUILD, "obj", "link_tb")] + arguments
                                + ["+verilator+rand+reset+2", seed], capture_output=True, text=True)
        elapsed = time.time() - start
        with open(os.path.join(BUILD, f"{name}.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        lines = result.stdout.strip().splitlines()
        verdicts = [line.strip() for line in lines if line.startswith("BENCH")]
        verdict = "PASS" if verdicts == ["BENCH PASS"] and result.returncode == 0 else "FAIL"
        figures = [line for line in lines if line.startswith("FIGURE") or line.startswith("miss")
                   or line.startswith("pixels") or line.startswith("frames")]
        for line in figures:
            print(f"  {line}")
        print(f"case {name}: {verdict} in {elapsed:.1f} s", flush=True)
        results.append((name, verdict))
    print("summary: " + ", ".join(f"{name} {verdict}" for name, verdict in results))
    sys.exit(0 if all(verdict == "PASS" for _, verdict in results) else 1)


if __name__ == "__main__":
    main()
