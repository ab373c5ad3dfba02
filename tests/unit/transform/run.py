#!/usr/bin/env python3
import argparse
import heapq
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model.dt import SIZE, bank_image, distance_map, window_beats  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
RTL = os.environ.get("RTL_DIR", "rtl")
SOURCES = [
    os.path.join(RTL, "pte_edge_in.v"),
    os.path.join(RTL, "pte_dt.v"),
    os.path.join(RTL, "pte_bank_port.v"),
    os.path.join(RTL, "pte_bank_xbar.v"),
    os.path.join(RTL, "pte_sram_512x32.v"),
    os.path.join(RTL, "pte_clock_gate.v"),
    "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
    "tb/models/sky130_fd_sc_hd__sdlclkp_4.v",
]
FIRST = 0x100


def random_window(rng, density, empty_rows=()):
    flags = [[1 if rng.random() < density else 0 for _ in range(SIZE)] for _ in range(SIZE)]
    for y in empty_rows:
        flags[y] = [0] * SIZE
    return flags


def single_pixel(x, y):
    flags = [[0] * SIZE for _ in range(SIZE)]
    flags[y][x] = 1
    return flags


def framed(flags, junk=0, misplaced=None, rng=None):
    """Beats of a window after some stray beats, and the framing errors they cause."""
    rng = rng or random.Random(0)
    beats = [rng.randrange(256) for _ in range(junk)]
    window = window_beats(flags)
    window[0] |= FIRST
    if misplaced is not None:
        window[misplaced] |= FIRST
    return beats + window, junk + (1 if misplaced is not None else 0)


def graph_distance(flags):
    """Shortest 3-4 path to an edge, found by Dijkstra and clamped at 255."""
    far = 1 << 30
    dist = [[far] * SIZE for _ in range(SIZE)]
    heap = []
    for y in range(SIZE):
        for x in range(SIZE):
            if flags[y][x]:
                dist[y][x] = 0
                heap.append((0, y, x))
    heapq.heapify(heap)
    while heap:
        value, y, x = heapq.heappop(heap)
        if value > dist[y][x]:
            continue
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                ny, nx = y + dy, x + dx
                if (dx or dy) and 0 <= ny < SIZE and 0 <= nx < SIZE:
                    step = 4 if dx and dy else 3
                    if value + step < dist[ny][nx]:
                        dist[ny][nx] = value + step
                        heapq.heappush(heap, (value + step, ny, nx))
    return [[min(value, 255) for value in row] for row in dist]


def build_cases():
    rng = random.Random(2024)
    cases = []

    def add(name, windows, stall=0, seed=1, reset=None, plusargs=()):
        cases.append(dict(name=name, windows=windows, stall=stall, seed=seed, reset=reset, plusargs=list(plusargs)))

    # full-rate stream
    add("random_dense", [framed(random_window(rng, 0.10))])
    add("random_sparse", [framed(random_window(rng, 0.002))])
    add("no_edge", [framed(random_window(rng, 0.0))])
    add("corner_top_left", [framed(single_pixel(0, 0))])
    add("corner_bottom_right", [framed(single_pixel(SIZE - 1, SIZE - 1))])
    add("empty_first_row", [framed(random_window(rng, 0.01, empty_rows=[0]))])
    add("edge_rows_only", [framed([[1] * SIZE] + [[0] * SIZE for _ in range(SIZE - 2)] + [[1] * SIZE])])

    # random stalls
    add("stall_50", [framed(random_window(rng, 0.03))], stall=50, seed=7)
    add("stall_92", [framed(random_window(rng, 0.3))], stall=92, seed=11)

    # framing: beats before the first, a misplaced first, two windows
    add("framing", [
        framed(random_window(rng, 0.02), junk=5, misplaced=1000, rng=rng),
        framed(random_window(rng, 0.05), junk=2, rng=rng),
    ], stall=20, seed=3)

    # reset during a window, then a whole window
    add("reset", [
        framed(random_window(rng, 0.02), junk=1, rng=rng),
        framed(random_window(rng, 0.02), junk=3, misplaced=17, rng=rng),
    ], seed=5, reset=700)

    # random start state
    add("random_state", [framed(random_window(rng, 0.05))], seed=9)

    # ENABLE or MODEL_VALID cleared as each first beat is taken, and at random while waiting
    add("clear_at_first", [
        framed(random_window(rng, 0.04), junk=3, rng=rng),
        framed(random_window(rng, 0.01), rng=rng),
        framed(random_window(rng, 0.1), junk=1, rng=rng),
    ], seed=13, plusargs=["+clear_first=1"])
    add("clear_at_first_stall", [
        framed(random_window(rng, 0.02), junk=2, rng=rng),
        framed(random_window(rng, 0.06), junk=4, misplaced=300, rng=rng),
    ], stall=40, seed=17, plusargs=["+clear_first=1"])
    add("clear_while_waiting", [
        framed(random_window(rng, 0.03), junk=40, rng=rng),
        framed(random_window(rng, 0.05), junk=25, rng=rng),
    ], stall=30, seed=19, plusargs=["+clear_rate=100"])
    return cases


# stimulus and model results are written to the build folder for each run
# and are not kept in the repository
def write_case(folder, case):
    os.makedirs(folder, exist_ok=True)
    stream = []
    expected = []
    framing = 0
    resume = 0
    for index, (beats, errors) in enumerate(case["windows"]):
        if case["reset"] is not None and index == 0:
            resume = len(beats)
            stream.extend(beats)
            continue
        stream.extend(beats)
        framing += errors
        flags = [[(beats[len(beats) - 2048 + 16 * y + x // 8] >> (x % 8)) & 1 for x in range(SIZE)] for y in range(SIZE)]
        for bank in bank_image(distance_map(flags)):
            expected.extend(bank)
    with open(os.path.join(folder, "stream.hex"), "w") as handle:
        handle.write("// generated by tests/unit/transform/run.py\n")
        handle.writelines("%03x\n" % beat for beat in stream)
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        handle.write("// generated by tests/unit/transform/run.py\n")
        handle.writelines("%08x\n" % word for word in expected)
    plusargs = [
        "+stream=%s" % os.path.join(folder, "stream.hex"),
        "+expect=%s" % os.path.join(folder, "expect.hex"),
        "+beats=%d" % len(stream),
        "+windows=%d" % (len(expected) // 4096),
        "+framing=%d" % framing,
        "+stall=%d" % case["stall"],
        "+seed=%d" % case["seed"],
    ]
    if case["reset"] is not None:
        plusargs += ["+reset_beat=%d" % case["reset"], "+resume=%d" % resume]
    plusargs += case["plusargs"]
    if case["name"] == "random_state":
        plusargs += ["+verilator+rand+reset+2", "+verilator+seed+%d" % case["seed"]]
    return plusargs


def build(build_dir, jobs):
    if shutil.which("verilator") is None:
        print("error: verilator is not on PATH")
        return None
    obj = os.path.join(build_dir, "obj")
    os.makedirs(obj, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-initial", "unique", "--x-assign", "unique",
        "-j", str(jobs), "--top-module", "tb_transform", "-Mdir", obj,
        os.path.join(HERE, "tb_transform.sv"),
    ] + [path if os.path.isabs(path) else os.path.join(ROOT, path) for path in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        print("error: the testbench did not build")
        return None
    return os.path.join(obj, "Vtb_transform")


def check_model():
    rng = random.Random(77)
    windows = [random_window(rng, 0.0), single_pixel(0, 0), random_window(rng, 0.001), random_window(rng, 0.2)]
    return all(distance_map(flags) == graph_distance(flags) for flags in windows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "dt"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    passed = 0
    failed = 0

    if check_model():
        print("PASS model against shortest paths")
        passed += 1
    else:
        print("FAIL model against shortest paths")
        failed += 1

    binary = build(args.build, args.jobs)
    cases = build_cases()
    if args.only:
        cases = [case for case in cases if case["name"] in args.only]
    if binary is None:
        failed += len(cases)
        cases = []

    for case in cases:
        folder = os.path.join(args.build, "cases", case["name"])
        plusargs = write_case(folder, case)
        result = subprocess.run([binary] + plusargs, capture_output=True, text=True, cwd=folder)
        with open(os.path.join(folder, "run.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        lines = result.stdout.strip().splitlines()
        cycles = [int(value) for value in re.findall(r"(\d+) cycles from start to done", result.stdout)]
        ok = result.returncode == 0 and "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
        detail = "cycles %s" % ",".join(str(value) for value in cycles) if cycles else "no window finished"
        print("%s %s (%s)" % ("PASS" if ok else "FAIL", case["name"], detail))
        if not ok:
            for line in [line for line in lines if line.startswith("error")][:8]:
                print("    " + line)
        passed += ok
        failed += not ok

    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
