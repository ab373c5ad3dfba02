#!/usr/bin/env python3
"""Vectors of the projection and gather benches: gen_vectors.py OUTPUT_DIR [SEED]."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model.gather import gather_sample  # noqa: E402
from model.project import project_sample, window_shift  # noqa: E402

ONE = 1 << 16


def word32(value):
    return value & 0xFFFFFFFF


def pack16(high, low):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def model_words(x, y, z, nx, ny):
    word_a = pack16(y, x)
    word_b = (z & 0xFFFF) | ((nx & 0xFF) << 16) | ((ny & 0xFF) << 24)
    return word_a, word_b


# floating point only picks the stimulus, the expected values come from the model
def rotation(roll, pitch, yaw):
    cr, sr = math.cos(roll), math.sin(roll)
    cp, sp = math.cos(pitch), math.sin(pitch)
    cy, sy = math.cos(yaw), math.sin(yaw)
    matrix = [
        cy * cp, cy * sp * sr - sy * cr, cy * sp * cr + sy * sr,
        sy * cp, sy * sp * sr + cy * cr, sy * sp * cr - cy * sr,
        -sp, cp * sr, cp * cr,
    ]
    return [max(-(1 << 17), min((1 << 17) - 1, round(v * ONE))) for v in matrix]


class Pass:
    def __init__(self, pose_r, pose_t, focal=0x0800, center_x=0x3F80,
                 center_y=0x3F80, near_z=0x1000, win_shift=None):
        self.pose_r = pose_r
        self.pose_t = pose_t
        self.focal = focal
        self.center_x = center_x
        self.center_y = center_y
        self.near_z = near_z
        self.win_shift = window_shift(pose_t[2]) if win_shift is None else win_shift
        self.samples = []

    def add(self, index, gap, word_a, word_b):
        self.samples.append((index, gap, word_a, word_b))

    def expected(self, word_a, word_b):
        return project_sample(word_a, word_b, self.pose_r, self.pose_t, self.focal,
                              self.center_x, self.center_y, self.near_z,
                              self.win_shift)

    def words(self):
        out = [len(self.samples)]
        out += [word32(v) for v in self.pose_r]
        out += [word32(v) for v in self.pose_t]
        out += [self.focal, self.center_x, self.center_y, word32(self.near_z),
                self.win_shift]
        for index, gap, word_a, word_b in self.samples:
            result = self.expected(word_a, word_b)
            out += [index | (gap << 16), word_a, word_b,
                    pack16(result["u"], result["v"]),
                    pack16(result["xn"], result["yn"]),
                    ((result["izs"] & 0xFFFF) << 16) | result["drop"],
                    ((result["nx"] & 0x3FF) << 16) | (result["ny"] & 0x3FF)]
        return out


def random_gap(rng):
    return 2 if rng.random() < 0.5 else rng.randint(2, 7)


def random_pass(rng, count):
    roll, pitch, yaw = (rng.uniform(-0.6, 0.6) for _ in range(3))
    depth = rng.choice([rng.uniform(40, 400), rng.uniform(400, 6000),
                        rng.uniform(6000, 60000)])
    focal = rng.choice([0x0800, rng.randint(0x0200, 0x4000), rng.randint(0, 0xFFFF)])
    pose_t = [round(rng.uniform(-0.2, 0.2) * depth * 256),
              round(rng.uniform(-0.2, 0.2) * depth * 256),
              round(depth * 256)]
    near_z = rng.choice([0x1000, round(depth * 64), rng.randint(-300, 300)])
    shift = window_shift(pose_t[2]) if rng.random() < 0.8 else rng.randint(0, 31)
    item = Pass(rotation(roll, pitch, yaw), pose_t, focal,
                rng.randint(0x3000, 0x5000), rng.randint(0x3000, 0x5000),
                near_z, shift)
    spread = max(1, min(32767, int(depth * 64 * 16 / max(focal, 16))))
    used = rng.sample(range(512), count)
    for index in used:
        if rng.random() < 0.8:
            x = rng.randint(-spread, spread)
            y = rng.randint(-spread, spread)
            z = rng.randint(-min(spread, 32768), min(spread, 32767))
        else:
            x, y, z = (rng.randint(-32768, 32767) for _ in range(3))
        x = max(-32768, min(32767, x))
        y = max(-32768, min(32767, y))
        z = max(-32768, min(32767, z))
        angle = rng.uniform(0, 2 * math.pi)
        nx = max(-128, min(127, round(64 * math.cos(angle))))
        ny = max(-128, min(127, round(64 * math.sin(angle))))
        if rng.random() < 0.1:
            nx, ny = rng.randint(-128, 127), rng.randint(-128, 127)
        item.add(index, random_gap(rng), *model_words(x, y, z, nx, ny))
    return item


def depth_passes():
    """Depth at -1, 0 and +1 LSB and around the near plane."""
    passes = []

    # row 2 of R is (0, 0, 2**-8), so Z in raw Q24.8 equals the model z
    pose_r = [ONE, 0, 0, 0, ONE, 0, 0, 0, 256]
    for near_z in (1, 0, -5, 4096, 0x7FFFFFFF):
        item = Pass(pose_r, [0, 0, 0], near_z=near_z, win_shift=0)
        index = 0
        for z in (-1, 0, 1, 2, 32, 63, 64, 65, 127, 128, 4095, 4096, 4097, 32767,
                  -32768):
            for x, y in ((0, 0), (1, -1), (32767, -32768), (-200, 300)):
                item.add(index, 2, *model_words(x, y, z, 64, 0))
                index += 1
        passes.append(item)

    # 2**S / Z from saturated down to zero
    pose_r = [ONE, 0, 0, 0, ONE, 0, 0, 0, ONE]
    for win_shift in (0, 9, 23, 31):
        item = Pass(pose_r, [0, 0, 1 << 23], near_z=1, win_shift=win_shift)
        for index, z in enumerate((0, 1000, -1000, 32767, -32767, -32768)):
            item.add(index, 2, *model_words(z // 3, -z // 5, z, 10, -10))
        passes.append(item)

    # window coordinates that would overflow Q10.6
    pose_r = [ONE, 0, 0, 0, ONE, 0, 0, 0, ONE]
    for focal in (0xFFFF, 0x8000, 0x0800, 0x0010):
        item = Pass(pose_r, [0, 0, 1000 * 256], focal=focal, near_z=256)
        index = 0
        for x in (0, 1, -1, 60, -60, 1000, -1000, 1999, -2000, 2000, 2001, 32767, -32768):
            item.add(index, 2, *model_words(x, -x // 2, 0, -128, 127))
            index += 1
        passes.append(item)

    # rotated normal out of range, with R outside a rotation
    pose_r = [(1 << 17) - 1, (1 << 17) - 1, 0, -(1 << 17), -(1 << 17), 0, 0, 0, ONE]
    item = Pass(pose_r, [0, 0, 500 * 256], near_z=256)
    for index, (nx, ny) in enumerate(((127, 127), (-128, -128), (127, -128), (64, 64),
                                      (32, 31), (-33, -32), (1, 0), (0, -1))):
        item.add(index, 2, *model_words(index, -index, 0, nx, ny))
    passes.append(item)

    # centre and principal point at their limits
    item = Pass(pose_r, [0, 0, 300 * 256], focal=0xFFFF, center_x=0xFFFF,
                center_y=0, near_z=1)
    for index, (x, y) in enumerate(((0, 0), (5, -5), (-5, 5), (1, 1))):
        item.add(index, 3, *model_words(x, y, 0, 0, 0))
    passes.append(item)
    return passes


def write_hex(path, words):
    with open(path, "w") as handle:
        for value in words:
            handle.write("%08x\n" % (value & 0xFFFFFFFF))


def project_vectors(rng):
    passes = depth_passes()
    for count in (64, 40, 24, 24, 16, 16, 16, 16):
        passes.append(random_pass(rng, count))
    words = [len(passes)]
    for item in passes:
        words += item.words()
    return words, sum(len(item.samples) for item in passes)


def distance_map(rng):
    dist = [[0] * 128 for _ in range(128)]
    centres = [(rng.randint(0, 127), rng.randint(0, 127)) for _ in range(6)]
    for row in range(128):
        for column in range(128):
            best = min(3 * abs(row - r) + 3 * abs(column - c) for r, c in centres)
            dist[row][column] = min(255, best)
    for _ in range(600):
        dist[rng.randint(0, 127)][rng.randint(0, 127)] = rng.randint(0, 255)
    return dist


def gather_inputs(rng):
    inputs = []

    def add(u, v, drop=0):
        inputs.append(dict(drop=drop, u=u, v=v,
                           xn=rng.randint(-32768, 32767), yn=rng.randint(-32768, 32767),
                           izs=rng.randint(0, 0xFFFF), nx=rng.randint(-512, 511),
                           ny=rng.randint(-512, 511)))

    # edge rows and columns, every byte offset, rounding ties
    for pixel in (0, 1, 2, 3, 4, 5, 6, 7, 8, 63, 64, 125, 126, 127, 128):
        add(pixel * 64, 64 * 64)
        add(64 * 64, pixel * 64)
        add(pixel * 64 - 32, pixel * 64 + 31)
        add(pixel * 64 + 31, pixel * 64 - 32)
    for column in range(1, 127):
        add(column * 64, (column * 7 % 126 + 1) * 64)
    for u, v in ((32767, 64 * 64), (-32768, 64 * 64), (64 * 64, 32767),
                 (64 * 64, -32768), (-1, -1), (32767, 32767)):
        add(u, v)
    for _ in range(6):
        add(64 * 64, 64 * 64, drop=1)
    for _ in range(300):
        add(rng.randint(-200, 130 * 64), rng.randint(-200, 130 * 64),
            drop=int(rng.random() < 0.05))
    return inputs


def gather_vectors(rng):
    dist = distance_map(rng)
    words = []
    for row in range(128):
        for group in range(32):
            value = 0
            for byte in range(4):
                value |= dist[row][4 * group + byte] << (8 * byte)
            words.append(value)
    inputs = gather_inputs(rng)
    words.append(len(inputs))
    for proj in inputs:
        result = gather_sample(dist, proj)
        words += [random_gap(rng),
                  pack16(proj["u"], proj["v"]),
                  pack16(proj["xn"], proj["yn"]),
                  ((proj["izs"] & 0xFFFF) << 16) | proj["drop"],
                  ((proj["nx"] & 0x3FF) << 16) | (proj["ny"] & 0x3FF),
                  (result["inwin"] << 31) | ((result["d"] & 0xFF) << 18)
                  | ((result["gx"] & 0x1FF) << 9) | (result["gy"] & 0x1FF)]
    return words, len(inputs)


def main():
    output = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    os.makedirs(output, exist_ok=True)
    rng = random.Random(seed)
    words, count = project_vectors(rng)
    write_hex(os.path.join(output, "project.hex"), words)
    print("project: %d samples" % count)
    words, count = gather_vectors(rng)
    write_hex(os.path.join(output, "gather.hex"), words)
    print("gather: %d samples" % count)


if __name__ == "__main__":
    main()
