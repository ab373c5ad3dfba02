#!/usr/bin/env python3
"""The vectors are generated from a fixed seed into the build folder on every
run and are not kept in the repository."""

import argparse
import math
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model.accum import accumulate  # noqa: E402
from model.jacobian import column_exponents, half_weight, jacobian_row  # noqa: E402

RTL = ["rtl/pte_jacobian.v", "rtl/pte_accum.v"]
BENCH = "tests/unit/jacobian/jacobian_tb.sv"
COLUMN_SETTINGS = (4, 7, 14)
GRADIENT_BOUND = 8


def saturate(value, low, high):
    return max(low, min(high, value))


def sample(inwin, d, gx, gy, xn, yn, izs, nx, ny, gap=0):
    return {"inwin": inwin, "d": d, "gx": gx, "gy": gy, "xn": xn, "yn": yn,
            "izs": izs, "nx": nx, "ny": ny, "gap": gap}


def random_gradient(rng, nx, ny):
    """A chamfer-like gradient near the normal's direction, components within 6."""
    if rng.random() < 0.1:
        return 0, 0
    angle = math.atan2(ny, nx) + rng.uniform(-1.2, 1.2)
    if rng.random() < 0.5:
        angle += math.pi
    length = rng.uniform(1.0, 6.0)
    gx = saturate(round(length * math.cos(angle)), -6, 6)
    gy = saturate(round(length * math.sin(angle)), -6, 6)
    return gx, gy


def random_normal(rng):
    angle = rng.uniform(-math.pi, math.pi)
    return round(127 * math.cos(angle)), round(127 * math.sin(angle))


def realistic(rng, count, gap_limit=0):
    result = []
    for _ in range(count):
        nx, ny = random_normal(rng)
        gx, gy = random_gradient(rng, nx, ny)
        inwin = 1 if rng.random() < 0.9 else 0
        result.append(sample(inwin, rng.randint(0, 60), gx, gy,
                             rng.randint(-9000, 9000), rng.randint(-9000, 9000),
                             rng.randint(8192, 16384), nx, ny,
                             rng.randint(0, gap_limit)))
    return result


def scene(rng, count, depth, spread, win_shift):
    """Points of a model plane at the given depth, projected as the projection unit does."""
    result = []
    for _ in range(count):
        x = rng.randint(-spread, spread)
        y = rng.randint(-spread, spread)
        z = depth + rng.randint(-spread, spread)
        nx, ny = random_normal(rng)
        gx, gy = random_gradient(rng, nx, ny)
        if z <= 0:
            result.append(sample(0, 0, gx, gy, 0, 0, 0, nx, ny))
            continue
        xn = saturate(round(x * 16384 / z), -32768, 32767)
        yn = saturate(round(y * 16384 / z), -32768, 32767)
        izs = saturate(round((1 << win_shift) * 16384 / z), 0, 65535)
        result.append(sample(1, rng.randint(0, 30), gx, gy, xn, yn, izs, nx, ny))
    return result


def corners(rng):
    extremes = (-32768, -32767, -16384, 0, 16384, 32767)
    gradients = (0, 1, -1, 6, -6, 8, -8, 255, -255, -256)
    result = []

    # zero gradient, zero normal, 45 degree boundary, dropped samples
    result.append(sample(1, 17, 0, 0, 1000, -2000, 12000, 50, -60))
    result.append(sample(1, 17, 5, -3, 1000, -2000, 12000, 0, 0))
    result.append(sample(1, 9, 4, 0, 3000, 3000, 16384, 64, 64))
    result.append(sample(1, 9, 4, 4, 3000, 3000, 16384, 64, 0))
    result.append(sample(1, 9, 4, -4, 3000, 3000, 16384, 64, 0))
    result.append(sample(1, 9, 0, 4, 3000, 3000, 16384, 64, 0))
    result.append(sample(0, 200, 6, 6, 500, 500, 16000, 100, 20))
    result.append(sample(0, 0, -256, 255, -32768, 32767, 65535, -512, 511))
    result.append(sample(1, 255, 0, 0, 0, 0, 0, 0, 0))
    result.append(sample(1, 0, 3, 3, 0, 0, 0, 0, 0))

    # saturated xn, yn and izs against every gradient extreme
    for xn in extremes:
        for yn in extremes:
            gx = rng.choice(gradients)
            gy = rng.choice(gradients)
            izs = rng.choice((0, 1, 16384, 65535))
            nx = rng.choice((-512, -128, 0, 127, 511))
            ny = rng.choice((-512, -128, 0, 127, 511))
            result.append(sample(1, rng.randint(0, 255), gx, gy, xn, yn, izs, nx, ny))

    # full-scale entries of both signs
    for gx in (-256, -8, 8, 255):
        for gy in (-256, -8, 8, 255):
            result.append(sample(1, 255, gx, gy, -32768, -32768, 65535, 0, 0))
            result.append(sample(1, 255, gx, gy, 32767, 32767, 65535, 0, 0))
    return result


def full_format(rng, count):
    return [sample(rng.randint(0, 1), rng.randint(0, 255), rng.randint(-256, 255),
                   rng.randint(-256, 255), rng.randint(-32768, 32767),
                   rng.randint(-32768, 32767), rng.randint(0, 65535),
                   rng.randint(-512, 511), rng.randint(-512, 511), rng.randint(0, 3))
            for _ in range(count)]


def passes(rng):
    """Each pass: (name, focal, win_shift, samples, abandon)."""
    far_shift = 23
    near_shift = 4
    return [
        ("realistic", 0x0800, 10, realistic(rng, 512), False),
        ("corners", 0x0800, 0, corners(rng), False),
        ("corners, largest focal", 0xFFFF, 31, corners(rng), False),
        ("corners, focal 1", 0x0001, 5, corners(rng), False),
        ("focal 0", 0x0000, 7, realistic(rng, 40), False),
        ("far depth", 0xFFFF, far_shift, scene(rng, 256, 12000000, 32767, far_shift), False),
        ("near depth", 0x0800, near_shift, scene(rng, 256, 20, 16, near_shift), False),
        ("full format", 0x1234, 13, full_format(rng, 300), False),
        ("gaps", 0x0A00, 9, realistic(rng, 200, gap_limit=9), False),
        ("abandoned", 0x0800, 10, realistic(rng, 40), True),
        ("after early clear", 0x0800, 10, realistic(rng, 100), False),
        ("empty", 0x0800, 10, [], False),
        ("all outside", 0x0800, 10, [sample(0, rng.randint(0, 255), 3, 3, 0, 0, 0, 0, 0)
                                     for _ in range(512)], False),
        ("largest sums", 0xFFFF, 0, [sample(1, 255, -256, -256, -32768, -32768, 65535, 0, 0)
                                      for _ in range(512)], False),
    ]


def check_accuracy(name, focal, win_shift, entries):
    """Model entries against the true derivatives, where no clamp applies."""
    exponents = column_exponents(focal, win_shift)
    worst = 0.0
    largest = [0] * 6
    for gathered, result in entries:
        if not gathered["inwin"] or max(abs(gathered["gx"]), abs(gathered["gy"])) > GRADIENT_BOUND:
            continue
        f = focal / 16
        xn = gathered["xn"] / 16384
        yn = gathered["yn"] / 16384
        iz = gathered["izs"] / 16384 / (1 << win_shift)
        du = (-f * xn * yn, f * (1 + xn * xn), -f * yn, f * iz, 0.0, -f * iz * xn)
        dv = (-f * (1 + yn * yn), f * xn * yn, f * xn, 0.0, f * iz, -f * iz * yn)
        weight = 0.5 if half_weight(gathered["gx"], gathered["gy"], gathered["nx"], gathered["ny"]) else 1.0
        for k in range(6):
            true = (gathered["gx"] / 2 * du[k] + gathered["gy"] / 2 * dv[k]) * weight * 2.0 ** exponents[k]
            if abs(true) >= (1 << 17) - 1:
                raise SystemExit(f"{name}: column {k} overflows within the gradient bound")
            worst = max(worst, abs(result["row"][k] - true))
            largest[k] = max(largest[k], abs(result["row"][k]))
    if worst > 0.55:
        raise SystemExit(f"{name}: model entry off by {worst:.3f} of a unit")
    return largest


def write_vectors(directory, rng):
    os.makedirs(directory, exist_ok=True)
    table = []
    sample_lines = []
    row_lines = []
    sums = ["0" * 12] * 32
    for number, (name, focal, win_shift, pass_samples, abandon) in enumerate(passes(rng), start=1):
        entries = []
        for gathered in pass_samples:
            proj = {key: gathered[key] for key in ("xn", "yn", "izs", "nx", "ny")}
            proj["drop"] = 0
            entries.append((gathered, jacobian_row(gathered, proj, focal, win_shift)))
        largest = check_accuracy(name, focal, win_shift, entries)
        if name in ("far depth", "near depth") and min(largest[3:5]) < (1 << 12):
            raise SystemExit(f"{name}: translation columns use too few bits: {largest}")

        exponents = column_exponents(focal, win_shift)
        exponent_word = 0
        for k, value in enumerate(exponents):
            exponent_word |= (value & 0xFF) << (8 * k)
        word = focal | (win_shift << 16) | (len(pass_samples) << 21) | (int(abandon) << 32) | (exponent_word << 48)
        table.append(f"{word:032x}")

        for gathered, result in entries:
            fields = ((gathered["gap"], 8), (gathered["inwin"], 1), (gathered["d"], 8),
                      (gathered["gx"], 9), (gathered["gy"], 9), (gathered["xn"], 16),
                      (gathered["yn"], 16), (gathered["izs"], 16), (gathered["nx"], 10),
                      (gathered["ny"], 10))
            packed = 0
            for value, bits in fields:
                packed = (packed << bits) | (value & ((1 << bits) - 1))
            sample_lines.append(f"{packed:026x}")
            packed = (result["inwin"] << 127) | (result["grad_nz"] << 126) | ((result["res"] & 0x3FFFF) << 108)
            for k, value in enumerate(result["row"]):
                packed |= (value & 0x3FFFF) << (18 * k)
            row_lines.append(f"{packed:032x}")

        totals = accumulate([result for _, result in entries])
        block = [value & ((1 << 48) - 1) for value in totals["acc"]]
        block += [len(entries), totals["n_valid"], totals["n_grad"], 0]
        sums += ["0" * 12] * 32 if abandon else [f"{value:012x}" for value in block]

    table.insert(0, f"{len(table):032x}")
    for file_name, lines in (("passes.hex", table), ("samples.hex", sample_lines),
                             ("rows.hex", row_lines), ("sums.hex", sums)):
        with open(os.path.join(directory, file_name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return len(table) - 1, len(sample_lines)


def run(command, log_path):
    with open(log_path, "w") as log:
        return subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "jac"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--columns", type=int, nargs="*", default=list(COLUMN_SETTINGS))
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    vector_dir = os.path.join(arguments.build, "vectors")
    pass_count, sample_count = write_vectors(vector_dir, random.Random(arguments.seed))
    print(f"vectors: {pass_count} passes, {sample_count} samples, seed {arguments.seed}")

    passed = 0
    failed = 0
    for columns in arguments.columns:
        object_dir = os.path.join(arguments.build, f"columns{columns}")
        log_path = os.path.join(arguments.build, f"columns{columns}.log")
        build = ["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", "jacobian_tb",
                 f"-GCOLUMNS={columns}", "--Mdir", object_dir, "--build-jobs", str(arguments.jobs),
                 "-o", "jacobian_tb", BENCH] + RTL
        if run(build, log_path + ".build") != 0:
            print(f"columns {columns}: build failed, see {log_path}.build")
            failed += 1
            continue
        run([os.path.join(object_dir, "jacobian_tb"), f"+vectors={vector_dir}"], log_path)
        with open(log_path) as log:
            lines = log.read().splitlines()
        summary = [line for line in lines if line.startswith(f"columns {columns}:")]
        ok = bool(summary) and summary[-1].endswith(" 0 failed")
        for line in lines:
            if not line.startswith("pass ") and not line.startswith("- "):
                print(line)
        print(f"columns {columns}: {'ok' if ok else 'FAILED'} ({log_path})")
        passed += 1 if ok else 0
        failed += 0 if ok else 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
