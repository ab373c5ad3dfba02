#!/usr/bin/env python3
"""Write the top-level bench's cases into tests/cases.

Scenes are made in floating point: a docking target of edges seen through a
pinhole camera, rendered into the 128 by 128 edge flags of each window. The
expected pose packets and registers come from the integer reference model.
Every choice is seeded, so the output only changes with the model or this
file.

    python3 tests/gen_cases.py [--out tests/cases] [--only NAME ...]
"""

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import dt  # noqa: E402
from model import kedge_model as km  # noqa: E402
from model import lm  # noqa: E402

SIZE = 128
FOCAL_PX = 128.0
CENTER_PX = 63.5

HEADER_BASE = 0x0000
POSE_BASE = 0x0010
REGISTER_BASE = 0x0020
CHANGE_BASE = 0x0080
MAX_CHANGES = 16
MODEL_A_BASE = 0x0100
MODEL_B_BASE = 0x0300
WINDOW_BASE = 0x0500
WINDOW_STRIDE = 0x0220
EXPECT_OFFSET = 0x0200
CASE_WORDS = 0x2000
MAX_REGISTER_WRITES = (CHANGE_BASE - REGISTER_BASE) // 2
MAX_WINDOWS = (CASE_WORDS - WINDOW_BASE) // WINDOW_STRIDE

DEFAULT_CONFIG = {
    km.REG_SAMPLES: 512,
    km.REG_MAX_ITER: 10,
    km.REG_FOCAL: 0x0800,
    km.REG_CENTER: 0x3F80_3F80,
    km.REG_NEAR_Z: 0x0000_1000,
    km.REG_STEP_LIMIT: 0x0010_0100,
    km.REG_FIT_LIMIT: 4,
    km.REG_LAMBDA: 0x0012_0020,
    km.REG_PIVOT_FLOOR: 0x0010,
}

STATUS_NAMES = {1: "fit", 2: "step", 3: "limit", 4: "loss gradient", 5: "loss pivot"}


# geometry

def rotation(roll, pitch, yaw):
    cr, sr = math.cos(roll), math.sin(roll)
    cp, sp = math.cos(pitch), math.sin(pitch)
    cy, sy = math.cos(yaw), math.sin(yaw)
    return [
        [cy * cp, cy * sp * sr - sy * cr, cy * sp * cr + sy * sr],
        [sy * cp, sy * sp * sr + cy * cr, sy * sp * cr - cy * sr],
        [-sp, cp * sr, cp * cr],
    ]


class Pose:
    def __init__(self, roll, pitch, yaw, tx, ty, tz):
        self.angles = (roll, pitch, yaw)
        self.t = (tx, ty, tz)

    def moved(self, roll=0.0, pitch=0.0, yaw=0.0, tx=0.0, ty=0.0, tz=0.0):
        r, p, y = self.angles
        x, yy, z = self.t
        return Pose(r + roll, p + pitch, y + yaw, x + tx, yy + ty, z + tz)

    def words(self):
        """INIT_POSE0..5: angles in Q4.28 rad, translation in Q24.8 units."""
        angles = [round(a * (1 << 28)) for a in self.angles]
        translation = [round(t * 256) for t in self.t]
        return angles + translation

    def project(self, point, focal=FOCAL_PX, center=(CENTER_PX, CENTER_PX)):
        rot = rotation(*self.angles)
        p = [sum(rot[i][k] * point[k] for k in range(3)) + self.t[i] for i in range(3)]
        if p[2] <= 1e-6:
            return None
        return focal * p[0] / p[2] + center[0], focal * p[1] / p[2] + center[1]


def blank():
    return [[0] * SIZE for _ in range(SIZE)]


def pixel(flags, u, v):
    col = math.floor(u + 0.5)
    row = math.floor(v + 0.5)
    if 0 <= col < SIZE and 0 <= row < SIZE:
        flags[row][col] = 1


def render(flags, pose, segments, focal=FOCAL_PX, center=(CENTER_PX, CENTER_PX)):
    for start, end in segments:
        a = pose.project(start, focal, center)
        b = pose.project(end, focal, center)
        if a is None or b is None:
            continue
        steps = max(2, int(4 * math.hypot(b[0] - a[0], b[1] - a[1])) + 1)
        for n in range(steps + 1):
            f = n / steps
            point = [start[k] + f * (end[k] - start[k]) for k in range(3)]
            image = pose.project(point, focal, center)
            if image is not None:
                pixel(flags, *image)
    return flags


def clutter(flags, rng, count):
    """Short random edge strokes, as a real edge detector leaves."""
    for _ in range(count):
        u, v = rng.uniform(0, SIZE - 1), rng.uniform(0, SIZE - 1)
        angle = rng.uniform(0, math.pi)
        length = rng.uniform(3, 9)
        for n in range(int(length * 3)):
            pixel(flags, u + n / 3 * math.cos(angle), v + n / 3 * math.sin(angle))
    return flags


# target and model samples

def normal_raw(value):
    return max(-64, min(63, round(value * 64)))


def sample_words(samples):
    words_a, words_b = [], []
    for x, y, z, nx, ny in samples:
        words_a.append((x & 0xFFFF) | ((y & 0xFFFF) << 16))
        words_b.append((z & 0xFFFF) | ((normal_raw(nx) & 0xFF) << 16) | ((normal_raw(ny) & 0xFF) << 24))
    return words_a, words_b


class Target:
    """A square frame at z = 0 with a cross standing off towards the camera."""

    def __init__(self, half, standoff=0.25, arm=0.6):
        self.half = half
        self.depth = -standoff * half
        self.arm = arm * half

    def segments(self):
        h, d, a = self.half, self.depth, self.arm
        corners = [(-h, -h, 0), (h, -h, 0), (h, h, 0), (-h, h, 0)]
        square = [(corners[i], corners[(i + 1) % 4]) for i in range(4)]
        cross = [((-a, 0, d), (a, 0, d)), ((0, -a, d), (0, a, d))]
        return square + cross

    def samples(self, count):
        h, d, a = self.half, self.depth, self.arm
        on_square = (3 * count) // 4
        on_cross = count - on_square
        samples = []
        perimeter = 8 * h
        for n in range(on_square):
            s = (n + 0.5) * perimeter / on_square
            side, along = divmod(s, 2 * h)
            offset = along - h
            if side == 0:
                samples.append((offset, -h, 0, 0.0, -1.0))
            elif side == 1:
                samples.append((h, offset, 0, 1.0, 0.0))
            elif side == 2:
                samples.append((-offset, h, 0, 0.0, 1.0))
            else:
                samples.append((-h, -offset, 0, -1.0, 0.0))
        for n in range(on_cross):
            arm_index, k = n % 2, n // 2
            per_arm = (on_cross + 1 - arm_index) // 2
            s = (k + 0.5) / per_arm
            offset = -a + 2 * a * s
            if abs(offset) < 0.05 * a:
                offset = 0.08 * a
            if arm_index == 0:
                samples.append((offset, 0, d, 0.0, 1.0))
            else:
                samples.append((0, offset, d, 1.0, 0.0))
        return [(round(x), round(y), round(z), nx, ny) for x, y, z, nx, ny in samples]


def grid_samples(tz_units, coords):
    """Samples that land on chosen pixels at the zero-angle pose (0, 0, tz)."""
    scale = tz_units / FOCAL_PX
    samples = []
    for row in coords:
        for col in coords:
            x = (col - CENTER_PX) * scale
            y = (row - CENTER_PX) * scale
            samples.append((round(x), round(y), 0, 1.0, 0.0))
    return samples


# cases

class Case:
    def __init__(self, name, title, samples, init_pose_words, windows, config=None):
        self.name = name
        self.title = title
        self.words_a, self.words_b = sample_words(samples) if samples else ([], [])
        self.init_words = [w & 0xFFFF_FFFF for w in init_pose_words]
        self.windows = windows
        self.config = dict(DEFAULT_CONFIG)
        self.config[km.REG_SAMPLES] = len(self.words_a)
        self.config.update(config or {})
        self.changes = []
        self.results = []

    def change_before(self, window, address, value):
        """A register write made during window - 1, which window takes up."""
        self.changes.append((window, address, value))

    def set_samples(self, words_a, words_b):
        self.words_a, self.words_b = words_a, words_b
        self.config[km.REG_SAMPLES] = len(words_a)

    def register_writes(self):
        return sorted(self.config.items())

    def engine(self, stepping_c2=False):
        # a case that sets MIN_ITER runs on stepping C1 or C2 only
        model = km.KedgeModel(stepping_c1=km.REG_MIN_ITER in self.config, stepping_c2=stepping_c2)
        for address, value in self.register_writes():
            assert model.write(address, value) == km.OKAY, hex(address)
        for index, (word_a, word_b) in enumerate(zip(self.words_a, self.words_b)):
            assert model.write(4 * index, word_a) == km.OKAY
            assert model.write(0x0800 + 4 * index, word_b) == km.OKAY
        for index, word in enumerate(self.init_words):
            assert model.write(km.REG_INIT_POSE + 4 * index, word) == km.OKAY
        assert model.write(km.REG_COMMAND, 1) == km.OKAY
        assert model.write(km.REG_CTRL, 3) == km.OKAY
        return model

    def run(self, stepping_c2=False):
        model = self.engine(stepping_c2)
        self.results = []
        for number, flags in enumerate(self.windows):
            for window, address, value in self.changes:
                if window == number:
                    assert model.write(address, value) == km.OKAY
            result = None
            for index, beat in enumerate(km.flags_to_beats(flags)):
                result = model.edge_beat(index == 0, beat)
            assert result is not None
            self.results.append(result)
        return self.results

    def summary(self):
        lines = []
        for index, result in enumerate(self.results):
            code = result["status"] & 0xF
            lines.append("  window %d: %s after %d passes, %d valid, cost %d"
                         % (index, STATUS_NAMES.get(code, str(code)), result["passes"],
                            result["n_valid"], result["cost"]))
        return lines

    def hex_lines(self):
        assert len(self.register_writes()) <= MAX_REGISTER_WRITES
        assert len(self.windows) <= MAX_WINDOWS
        assert len(self.words_a) <= 512
        lines = [
            "// generated by tests/gen_cases.py from the reference model, do not edit",
            "// case %s: %s" % (self.name, self.title),
        ]
        lines += self.summary_comments()
        lines.append("@%04x" % HEADER_BASE)
        assert len(self.changes) <= MAX_CHANGES
        lines.append("%08x %08x %08x %08x" % (len(self.windows), len(self.words_a),
                                              len(self.register_writes()), len(self.changes)))
        lines.append("@%04x" % POSE_BASE)
        lines.append(" ".join("%08x" % w for w in self.init_words))
        lines.append("@%04x" % REGISTER_BASE)
        for address, value in self.register_writes():
            lines.append("%08x %08x" % (address, value & 0xFFFF_FFFF))
        if self.changes:
            lines.append("// register writes made during the window before the one given")
            lines.append("@%04x" % CHANGE_BASE)
            for window, address, value in self.changes:
                lines.append("%08x %08x %08x" % (window, address, value & 0xFFFF_FFFF))
        if self.words_a:
            lines.append("@%04x" % MODEL_A_BASE)
            lines += chunked(self.words_a)
            lines.append("@%04x" % MODEL_B_BASE)
            lines += chunked(self.words_b)
        for index, (flags, result) in enumerate(zip(self.windows, self.results)):
            beats = km.flags_to_beats(flags)
            packed = [beats[n] | beats[n + 1] << 8 | beats[n + 2] << 16 | beats[n + 3] << 24
                      for n in range(0, len(beats), 4)]
            base = WINDOW_BASE + index * WINDOW_STRIDE
            lines.append("// window %d: edge beats, four a word, first beat in the low byte" % index)
            lines.append("@%04x" % base)
            lines += chunked(packed)
            lines.append("// window %d: pose packet, cost low and high" % index)
            lines.append("@%04x" % (base + EXPECT_OFFSET))
            cost = result["cost"]
            expect = result["words"] + [cost & 0xFFFF_FFFF, (cost >> 32) & 0xFFFF]
            lines += chunked(expect)
        return lines

    def summary_comments(self):
        return ["//" + line[1:] for line in self.summary()]


def chunked(words, per_line=8):
    return [" ".join("%08x" % (w & 0xFFFF_FFFF) for w in words[n:n + per_line])
            for n in range(0, len(words), per_line)]


# pass-by-pass view of a window, used to pick scenes that show a behaviour

def trace_window(case, window_index=0):
    """Passes of one window: cost, valid and gradient counts, accepted flag."""
    from model import accum, gather, jacobian, project

    model = case.engine()
    for flags in case.windows[:window_index]:
        for index, beat in enumerate(km.flags_to_beats(flags)):
            model.edge_beat(index == 0, beat)
    dist = dt.distance_map(case.windows[window_index])
    cfg = km.window_config(model.registers)
    shift = lm.window_shift(model.pose_t[2])
    col_exp = jacobian.column_exponents(cfg["focal"], shift)
    counts = []

    def pass_fn(trial_r, trial_t):
        rows = []
        for n in range(cfg["num_samples"]):
            proj = project.project_sample(model.model_a[n], model.model_b[n], trial_r, trial_t,
                                          cfg["focal"], cfg["center_x"], cfg["center_y"],
                                          cfg["near_z"], shift)
            rows.append(jacobian.jacobian_row(gather.gather_sample(dist, proj), proj,
                                              cfg["focal"], shift))
        result = accum.accumulate(rows)
        counts.append((result["n_valid"], result["n_grad"]))
        return result["acc"], result["n_valid"], result["n_grad"]

    trace = []
    lm.run_window(pass_fn, model.pose_r, model.pose_t, cfg, col_exp, trace)
    passes = []
    kept = None
    for entry, (n_valid, n_grad) in zip([t for t in trace if t["kind"] == "pass"], counts):
        accepted = kept is None or entry["cost"] < kept
        if accepted:
            kept = entry["cost"]
        passes.append(dict(cost=entry["cost"], n_valid=n_valid, n_grad=n_grad, accepted=accepted))
    return passes


def first_match(label, candidates, test):
    for case in candidates:
        if test(case):
            return case
    raise SystemExit("no %s scene found among %d candidates" % (label, len(candidates)))


# scenes

def default_target_pose():
    return Pose(0.05, -0.04, 0.08, 20.0, -15.0, 1400.0)


def tracking_case(name, title, count, windows, config, seed, offset_scale=1.0, clutter_count=0,
                  target_half=300.0, truth=None, motion=None):
    rng = random.Random(seed)
    target = Target(target_half)
    truth = truth or default_target_pose()
    depth = truth.t[2]
    px = depth / FOCAL_PX
    init = truth.moved(roll=rng.uniform(-0.03, 0.03) * offset_scale,
                       pitch=rng.uniform(-0.03, 0.03) * offset_scale,
                       yaw=rng.uniform(-0.04, 0.04) * offset_scale,
                       tx=rng.uniform(-1.5, 1.5) * px * offset_scale,
                       ty=rng.uniform(-1.5, 1.5) * px * offset_scale,
                       tz=rng.uniform(-0.03, 0.03) * depth * offset_scale)
    motion = motion or (lambda pose, k: pose.moved(yaw=0.01 * k, tx=0.5 * px * k, tz=-0.01 * depth * k))
    images = []
    for k in range(windows):
        flags = render(blank(), motion(truth, k), target.segments())
        if clutter_count:
            clutter(flags, rng, clutter_count)
        images.append(flags)
    return Case(name, title, target.samples(count), init.words(), images, config)


def make_workload():
    return tracking_case("workload", "three tracked windows of 512 samples at full rate",
                         512, 3, {km.REG_MAX_ITER: 10}, seed=11, clutter_count=6)


def make_basic():
    return tracking_case("basic", "short track of 32 samples for register and reset runs",
                         32, 3, {km.REG_MAX_ITER: 2}, seed=21)


def make_stream():
    case = tracking_case("stream", "four tracked windows of 64 samples for the stream run",
                         64, 4, {km.REG_MAX_ITER: 4}, seed=31, clutter_count=3)

    # the window sent with source stalls also carries dense clutter, with every flag position of a beat in use
    clutter(case.windows[1], random.Random(32), 120)
    return case


def make_transform_edges():
    tz = 1024.0
    coords = [round(1 + k * 125 / 15) for k in range(16)]
    samples = grid_samples(tz, coords)
    init = Pose(0, 0, 0, 0, 0, tz).words()
    empty = blank()
    corner = blank()
    corner[0][0] = 1
    low_line = blank()
    for col in range(10, 118):
        low_line[120][col] = 1
    return Case("transform_edges",
                "grid of 256 samples over windows with no edge, one corner pixel and one low line",
                samples, init, [empty, corner, low_line], {km.REG_MAX_ITER: 1})


def make_loss_cases():
    cases = []
    truth = default_target_pose()
    target = Target(300.0)
    samples = target.samples(64)
    image = render(blank(), truth, target.segments())
    config = {km.REG_MAX_ITER: 6}

    cases.append(Case("loss_empty", "window without an edge", samples,
                      truth.moved(tx=10).words(), [blank()], config))

    outside = truth.moved(tx=truth.t[2] * 150 / FOCAL_PX)
    cases.append(Case("loss_outside", "every sample projected outside the window", samples,
                      outside.words(), [image], config))

    vertical = blank()
    for row in range(SIZE):
        vertical[row][70] = 1
    cases.append(Case("loss_vertical", "one straight vertical edge", samples,
                      truth.moved(tx=10).words(), [vertical],
                      {km.REG_MAX_ITER: 6, km.REG_LAMBDA: 0x0012_0008, km.REG_PIVOT_FLOOR: 0x0400}))

    aligned = Case("aligned_square", "every sample on an edge pixel of its own", samples,
                   truth.words(), [blank()], config)
    aligned.windows = [aligned_image(aligned)]
    cases.append(aligned)

    cases.append(Case("single_sample", "one model sample", samples[:1], truth.words(), [image],
                      {km.REG_MAX_ITER: 6}))
    return cases


def aligned_image(case):
    """Flags exactly at the pixels that the model projects the samples to."""
    from model import project

    model = case.engine()
    cfg = km.window_config(model.registers)
    shift = lm.window_shift(model.pose_t[2])
    flags = blank()
    for n in range(cfg["num_samples"]):
        proj = project.project_sample(model.model_a[n], model.model_b[n], model.pose_r, model.pose_t,
                                      cfg["focal"], cfg["center_x"], cfg["center_y"],
                                      cfg["near_z"], shift)
        if proj["drop"]:
            continue
        col = (proj["u"] + 32) >> 6
        row = (proj["v"] + 32) >> 6
        if 0 <= col < SIZE and 0 <= row < SIZE:
            flags[row][col] = 1
    return flags


def make_step_cases():
    cases = []
    full = 255 * 255 * 4

    rising = [tracking_case("rising_step", "a first step that raises the cost", 128, 1,
                            {km.REG_MAX_ITER: 8, km.REG_LAMBDA: 0x0012_0001}, seed=100 + n,
                            offset_scale=0.4)
              for n in range(12)]

    def second_rejected(case):
        passes = trace_window(case)
        return len(passes) > 1 and not passes[1]["accepted"]

    cases.append(first_match("rising first step", rising, second_rejected))

    # A cost over the valid samples alone would have taken the rejected step.
    near_edge = Pose(0.02, 0.03, -0.05, -1400 * 38 / FOCAL_PX, 0.0, 1400.0)
    edge = [tracking_case("edge_step", "samples at the window's edge with a bad step to reject",
                          128, 1, {km.REG_MAX_ITER: 8, km.REG_LAMBDA: 0x0012_0002}, seed=200 + n,
                          offset_scale=1.0 + n // 4, truth=near_edge, motion=lambda pose, k: pose)
            for n in range(12)]

    def bad_step_rejected(case):
        samples = case.config[km.REG_SAMPLES]
        kept = None
        for entry in trace_window(case):
            valid_cost = entry["cost"] - (samples - entry["n_valid"]) * full
            if entry["accepted"]:
                kept = (entry["n_valid"], valid_cost)
            elif entry["n_valid"] < kept[0] and valid_cost < kept[1]:
                return True
        return False

    cases.append(first_match("window edge", edge, bad_step_rejected))

    # the near plane sits just short of the target, so a step towards the camera drops every sample
    target = Target(300.0)
    truth = Pose(0.02, -0.01, 0.03, 0.0, 0.0, 1200.0)
    start = truth.moved(tz=200.0)
    overshoot = Case("overshoot", "an overshooting step that drops every sample", target.samples(128),
                     start.words(), [render(blank(), truth, target.segments())],
                     {km.REG_MAX_ITER: 8, km.REG_LAMBDA: 0x0012_0001, km.REG_NEAR_Z: 1300 * 256})
    first_match("overshoot", [overshoot],
                lambda c: any(not p["accepted"] and p["n_valid"] == 0 for p in trace_window(c)))
    cases.append(overshoot)

    def limit_after_progress(case):
        passes = trace_window(case)
        return (len(passes) == case.config[km.REG_MAX_ITER] and not passes[-1]["accepted"]
                and sum(p["accepted"] for p in passes) >= 2)

    limits = []
    for n in range(8):
        for max_iter in (3, 4, 5):
            limits.append(tracking_case("iteration_limit", "a rejected last pass at the iteration limit",
                                        128, 1, {km.REG_MAX_ITER: max_iter, km.REG_LAMBDA: 0x0012_0001},
                                        seed=400 + n, offset_scale=0.4))
    cases.append(first_match("iteration limit", limits, limit_after_progress))

    # a wide step limit and no fit, so the window ends when the step is small
    def step_status(case):
        return all(result["status"] & 0xF == lm.STATUS_STEP for result in case.run())

    steps = [tracking_case("step_converged", "a track that ends on a small step", 64, 2,
                           {km.REG_MAX_ITER: 8, km.REG_FIT_LIMIT: 0, km.REG_STEP_LIMIT: 0x1000_FFFF},
                           seed=450 + n, offset_scale=0.5)
             for n in range(12)]
    cases.append(first_match("small step", steps, step_status))
    return cases


def make_depth_cases():
    cases = []
    near = Pose(0.03, -0.02, 0.05, 2.0, -1.5, 96.0)
    cases.append(tracking_case("near_track", "track at a depth of 96 units", 128, 1,
                               {km.REG_MAX_ITER: 8, km.REG_NEAR_Z: 0x0000_0800},
                               seed=500, target_half=22.0, truth=near,
                               motion=lambda pose, k: pose))
    far = Pose(0.03, -0.02, 0.05, 500.0, -400.0, 32000.0)
    cases.append(tracking_case("far_track", "track at a depth of 32000 units", 128, 1,
                               {km.REG_MAX_ITER: 8}, seed=501, target_half=7000.0, truth=far,
                               motion=lambda pose, k: pose))
    for depth_lsb, name in ((-1, "depth_minus"), (0, "depth_zero"), (1, "depth_plus")):
        cases.append(depth_case(name, depth_lsb))
    return cases


def depth_case(name, depth_lsb):
    """Samples on the optical axis at a depth of depth_lsb (2**-8 units) and
    at, just under or just over the near plane, beside a normal track."""
    truth = Pose(0.0, 0.0, 0.0, 0.0, 0.0, 1024.0)
    target = Target(256.0)
    rng = random.Random(600 + depth_lsb)
    init = truth.moved(tx=rng.uniform(-10, 10), ty=rng.uniform(-10, 10))
    words = init.words()
    pose_r, _ = lm.load_pose(words)
    r22 = pose_r[8]

    # with x = y = 0 and z a multiple of 256, the depth is r22 * z / 2**16 + tz exactly
    words[5] = depth_lsb + 4 * r22
    z_zero = -1024
    z_plane = -768
    plane = depth_lsb + 4 * r22 - 3 * r22
    near_z = plane + {-1: -1, 0: 0, 1: 1}[depth_lsb]

    samples = target.samples(96)
    samples += [(0, 0, z_zero, 1.0, 0.0)] * 4
    samples += [(0, 0, z_plane, 0.0, 1.0)] * 4
    samples += [(0, 0, -1280, 1.0, 0.0)] * 2
    samples += [(20000, 0, z_plane, 1.0, 0.0), (-20000, 0, z_plane, 1.0, 0.0),
                (0, 20000, z_plane, 0.0, 1.0), (0, -20000, z_plane, 0.0, 1.0)]
    image = render(blank(), truth, target.segments())
    title = ("samples at depth %+d LSB, %s the near plane" %
             (depth_lsb, {-1: "1 LSB over", 0: "on", 1: "1 LSB under"}[depth_lsb]))
    return Case(name, title, samples, words, [image],
                {km.REG_MAX_ITER: 4, km.REG_NEAR_Z: near_z & 0xFFFF_FFFF})


def make_config_change():
    case = tracking_case("config_change", "MAX_ITER and FIT_LIMIT written during the first window",
                         64, 2, {km.REG_MAX_ITER: 6}, seed=41, offset_scale=2.0)
    case.change_before(1, km.REG_MAX_ITER, 2)
    case.change_before(1, km.REG_FIT_LIMIT, 1)
    case.run()

    # the change must matter to both windows, or the case shows nothing
    early = tracking_case("early", "", 64, 2, {km.REG_MAX_ITER: 2, km.REG_FIT_LIMIT: 1},
                          seed=41, offset_scale=2.0)
    late = tracking_case("late", "", 64, 2, {km.REG_MAX_ITER: 6}, seed=41, offset_scale=2.0)
    early.run()
    late.run()
    assert early.results[0]["words"] != case.results[0]["words"]
    assert late.results[1]["words"] != case.results[1]["words"]
    return [case]


def make_pose_cases():
    target = Target(300.0)
    cases = []
    for name, angles in (("turned_track", (0.5, -0.4, 2.5)), ("inverted_track", (-0.6, 0.3, -2.9))):
        truth = Pose(angles[0], angles[1], angles[2], 30.0, -20.0, 1500.0)
        cases.append(tracking_case(name, "track at roll %.1f, pitch %.1f, yaw %.1f rad" % angles,
                                   64, 1, {km.REG_MAX_ITER: 6}, seed=700 + len(cases), truth=truth,
                                   motion=lambda pose, k: pose))
    return cases


# stepping C1: MIN_ITER

# The first damping of 0xFFFF makes the first step small enough for the step
# test, and halving it on each accepted pass lets the track go on.
DAMPED_CONFIG = {
    km.REG_MAX_ITER: 8,
    km.REG_FIT_LIMIT: 0,
    km.REG_LAMBDA: 0x0010_FFFF,
    km.REG_STEP_LIMIT: 0x0800_8000,
}


def damped_case(name, title, seed, min_iters, config=None):
    """The damped track with MIN_ITER min_iters[0], and min_iters[w] written
    during the window before window w."""
    settings = {**DAMPED_CONFIG, km.REG_MIN_ITER: min_iters[0]}
    settings.update(config or {})
    case = tracking_case(name, title, 64, len(min_iters), settings, seed=seed, offset_scale=0.5)
    for window, value in enumerate(min_iters[1:], 1):
        case.change_before(window, km.REG_MIN_ITER, value)
    case.run()
    return case


def outcomes(case):
    return [(result["status"] & 0xF, result["passes"]) for result in case.results]


def make_min_iter_cases():
    cases = []

    def stops_on_damped_step(seed):
        early = damped_case("", "", seed, [1, 1])
        late = damped_case("", "", seed, [3, 3])
        every_pass_accepted = all(all(p["accepted"] for p in trace_window(late, w)) for w in range(2))
        return (outcomes(early) == [(lm.STATUS_STEP, 1)] * 2 and outcomes(late) == [(lm.STATUS_STEP, 3)] * 2
                and every_pass_accepted)

    seed = first_match("damped first step", list(range(950, 962)), stops_on_damped_step)
    cases.append(damped_case("damped_step", "a heavily damped first step that meets the step test, MIN_ITER 1",
                             seed, [1, 1]))
    cases.append(damped_case("damped_min_iter", "the damped track at MIN_ITER 3, which ends by step at pass 3",
                             seed, [3, 3]))

    # rejected passes count towards MIN_ITER as well
    rejected = damped_case("rejected_min_iter", "the damped track at MIN_ITER 4, with rejected passes in window 1",
                           seed, [4, 4])
    assert outcomes(rejected) == [(lm.STATUS_STEP, 4)] * 2
    assert not all(p["accepted"] for p in trace_window(rejected, 1))
    cases.append(rejected)

    # the limit comes before the solve, so MIN_ITER equal to MAX_ITER ends by limit
    at_max = damped_case("min_at_max", "the damped track at MIN_ITER 3 and MAX_ITER 3", seed, [3, 3],
                         {km.REG_MAX_ITER: 3})
    assert outcomes(at_max) == [(lm.STATUS_LIMIT, 3)] * 2
    cases.append(at_max)

    above = damped_case("damped_above_max", "the damped track at MIN_ITER 255 and MAX_ITER 4", seed, [255, 255],
                        {km.REG_MAX_ITER: 4})
    assert outcomes(above) == [(lm.STATUS_LIMIT, 4)] * 2
    cases.append(above)

    # written during windows 0 and 1, taken up by windows 1 and 2
    values = [1, 3, 1]
    change = damped_case("min_iter_change", "MIN_ITER written during windows 0 and 1", seed, values)
    assert outcomes(change)[0] == (lm.STATUS_STEP, 1)
    for window in range(len(values)):
        other = list(values)
        other[window] = 4 - values[window]
        moved = damped_case("", "", seed, other)
        assert moved.results[window]["words"] != change.results[window]["words"], window
    cases.append(change)

    # fit ends a window that stepping C ends earlier by step
    def fit_track(seed, min_iter):
        settings = {km.REG_MAX_ITER: 8, km.REG_LAMBDA: 0x0012_FFFF, km.REG_STEP_LIMIT: 0x0100_1000,
                    km.REG_MIN_ITER: min_iter}
        case = tracking_case("fit_above_max", "a damped track at MIN_ITER 9 and MAX_ITER 8 that ends by fit",
                             64, 2, settings, seed=seed, offset_scale=0.5)
        case.run()
        return case

    def fits_later(seed):
        return (any(code == lm.STATUS_STEP for code, _ in outcomes(fit_track(seed, 1)))
                and all(code == lm.STATUS_FIT and passes > 1 for code, passes in outcomes(fit_track(seed, 9))))

    cases.append(fit_track(first_match("fit after a skipped step", list(range(950, 962)), fits_later), 9))

    # fit and loss after one pass, as in stepping C
    stepping_c = {case.name: case for case in make_loss_cases()}
    for name, base, min_iter, title in (
            ("aligned_min_iter", "aligned_square", 3, "aligned_square at MIN_ITER 3"),
            ("empty_min_iter", "loss_empty", 255, "loss_empty at MIN_ITER 255"),
            ("vertical_min_iter", "loss_vertical", 7, "loss_vertical at MIN_ITER 7")):
        original = stepping_c[base]
        case = Case(name, title, [], original.init_words, original.windows,
                    {**original.config, km.REG_MIN_ITER: min_iter})
        case.set_samples(original.words_a, original.words_b)
        case.run()
        original.run()
        assert [r["words"] for r in case.results] == [r["words"] for r in original.results], name
        cases.append(case)
    aligned = next(case for case in cases if case.name == "aligned_min_iter")
    assert aligned.results[0]["status"] == 0x0040_0101
    return cases


# bit-exact cases

def packets(case):
    return [(result["words"], result["cost"]) for result in case.run()]


def differs_with(case, module, name, replacement):
    """True when the case's packets change with module.name replaced."""
    expected = packets(case)
    original = getattr(module, name)
    setattr(module, name, replacement)
    try:
        changed = packets(case) != expected
    finally:
        setattr(module, name, original)
    case.run()
    return changed


def make_cordic_column_case():
    """A loaded pose whose third matrix column rounds differently when the
    product cos(roll) sin(pitch), the second linear CORDIC run of the load,
    stops one step short. Samples at depths of up to 20,000 units on either
    side of the target and FOCAL 0xFFFF make that column move some of them
    by a pixel in the single pass."""
    original = lm.cordic_linear

    def short_second_run():
        calls = []

        def linear(x, y, z):
            calls.append(1)
            if len(calls) != 2:
                return original(x, y, z)
            lm.CORDIC_STEPS -= 1
            try:
                return original(x, y, z)
            finally:
                lm.CORDIC_STEPS += 1
        return linear

    rng = random.Random(820)
    focal = 0xFFFF
    for _ in range(20000):
        angles = (rng.uniform(-0.03, 0.03), rng.uniform(-0.03, 0.03), rng.uniform(-0.03, 0.03))
        words = Pose(*angles, 40.0, -30.0, 30000.0).words()
        exact, _ = lm.load_pose(words)
        lm.cordic_linear = short_second_run()
        try:
            short, _ = lm.load_pose(words)
        finally:
            lm.cordic_linear = original
        if exact[2] != short[2] or exact[5] != short[5]:
            break
    else:
        raise SystemExit("no pose with a third column at a rounding point")

    pose = Pose(*angles, 40.0, -30.0, 30000.0)
    rotation_matrix = rotation(*pose.angles)
    samples = []
    while len(samples) < 128:
        z = rng.uniform(-20000.0, 20000.0)
        u, v = rng.uniform(8.0, 120.0), rng.uniform(8.0, 120.0)
        depth = rotation_matrix[2][2] * z + pose.t[2]
        want = [(u - CENTER_PX) * depth / (focal / 16.0), (v - CENTER_PX) * depth / (focal / 16.0)]
        # solve the first two rows for x and y with z fixed, ignoring their small effect on depth
        rows = [[rotation_matrix[i][0], rotation_matrix[i][1],
                 want[i] - rotation_matrix[i][2] * z - pose.t[i]] for i in range(2)]
        determinant = rows[0][0] * rows[1][1] - rows[0][1] * rows[1][0]
        x = (rows[0][2] * rows[1][1] - rows[0][1] * rows[1][2]) / determinant
        y = (rows[0][0] * rows[1][2] - rows[0][2] * rows[1][0]) / determinant
        if max(abs(x), abs(y), abs(z)) < 30000:
            samples.append((round(x), round(y), round(z), 1.0, 0.0))

    image = clutter(blank(), rng, 80)
    case = Case("cordic_column", "loaded pose at a rounding point of the third matrix column", samples,
                pose.words(), [image],
                {km.REG_MAX_ITER: 1, km.REG_FOCAL: focal, km.REG_FIT_LIMIT: 0})
    assert differs_with(case, lm, "cordic_linear", short_second_run()), "the third column changes nothing"
    return case


def make_camera_case():
    """A track with a focal length and principal point that use the low
    bits of FOCAL and CENTER. Clearing any of bits 0 to 3 of FOCAL, or of
    bits 3 to 7 of either half of CENTER, must change the packets. The
    lower bits of CENTER move u by an LSB or less and seldom show."""
    focal, center_x, center_y = 0x0BFF, 0x3BFF, 0x42FF
    truth = Pose(0.04, -0.03, 0.06, 15.0, -10.0, 2400.0)
    target = Target(300.0)
    rng = random.Random(750)
    init = truth.moved(yaw=0.02, tx=8.0, ty=-6.0)
    image = render(blank(), truth, target.segments(), focal / 16.0, (center_x / 256.0, center_y / 256.0))
    clutter(image, rng, 4)
    config = {km.REG_MAX_ITER: 4, km.REG_FOCAL: focal, km.REG_CENTER: center_y << 16 | center_x}
    case = Case("odd_camera", "track with FOCAL 0x0BFF and CENTER 0x42FF3BFF", target.samples(96),
                init.words(), [image], config)
    expected = packets(case)
    for address, value in ((km.REG_FOCAL, focal), (km.REG_CENTER, center_x), (km.REG_CENTER, center_y << 16)):
        for bit in range(4) if address == km.REG_FOCAL else range(3, 8):
            low = 1 << bit if address == km.REG_FOCAL or value < 0x10000 else 1 << (16 + bit)
            assert config[address] & low, hex(address)
            case.config[address] = config[address] & ~low
            assert packets(case) != expected, "bit %d of 0x%04x changes nothing" % (bit, address)
            case.config[address] = config[address]
    case.run()
    return case


def make_divide_case():
    """Samples spread over the window whose X/Z or Y/Z product at the loaded
    pose lies within 32 LSB under the rounding point of the perspective
    divide, at a pixel that changes when it rounds up. The focal length is
    the largest that FOCAL holds, so one LSB of X/Z moves the sample by a
    quarter pixel and the cost of the single pass sees a wrong rounding."""
    from model import project

    # a fractional translation keeps the products off a coarse lattice
    truth = Pose(0.0, 0.0, 0.0, 0.37, -0.21, 16384.0)
    pose_r, pose_t = lm.load_pose(truth.words())
    focal = 0xFFFF
    center = 0x3F80
    half = 1 << 18
    window = 32

    def pixel_moves(value, translation, exponent, recip):
        scaled = ((value * 256 + translation) << 16) >> exponent
        if not -window <= (scaled * recip) % (1 << 19) - half < 0:
            return False
        quotient = project.divide(scaled, recip)
        now = project.window_coordinate(quotient, focal, center)
        later = project.window_coordinate(quotient + 1, focal, center)
        return 64 <= now < 127 * 64 and (now + 32) >> 6 != (later + 32) >> 6

    rng = random.Random(900)
    samples = []
    while len(samples) < 96:
        z = rng.randint(-3000, 3000)
        depth = project.camera_point(0, z & 0xFFFF, pose_r, pose_t)[2]
        exponent = depth.bit_length() - 1
        recip = project.recip_mantissa((depth << (31 - exponent)) >> 15)
        reach = int(60 * (16384 + z) / 4096)
        other = rng.randint(-reach, reach)
        for along in range(-reach, reach + 1):
            if pixel_moves(along, pose_t[0], exponent, recip):
                samples.append((along, other, z, 1.0, 0.0))
                break
            if pixel_moves(along, pose_t[1], exponent, recip):
                samples.append((other, along, z, 0.0, 1.0))
                break

    target = Target(150.0)
    image = render(blank(), truth, target.segments(), focal=focal / 16.0)
    clutter(image, rng, 20)
    case = Case("divide_rounding", "96 samples within 32 LSB under a rounding point of the divide",
                samples, truth.words(), [image],
                {km.REG_MAX_ITER: 1, km.REG_FOCAL: focal, km.REG_CENTER: center << 16 | center})

    # rounding either half of those samples early must change the packet or the cost
    for parity in (0, 1):
        def early(scaled, recip, parity=parity):
            product = scaled * recip
            if -window <= product % (1 << 19) - half < 0 and (scaled >> 2) % 2 == parity:
                product += window
            return max(project.Q16_MIN, min(project.Q16_MAX, (product + half) >> 19))

        assert differs_with(case, project, "divide", early), "rounding early leaves the packet unchanged"
    return case


def make_cordic_cases():
    """Initial poses whose matrix entries round differently when the CORDIC
    rotation stops one step short, each tracked on an empty window so that
    the packet reports the loaded pose."""
    original = lm.cos_sin

    def short_cos_sin(angle):
        lm.CORDIC_STEPS -= 1
        try:
            return original(angle)
        finally:
            lm.CORDIC_STEPS += 1

    target = Target(300.0)
    samples = target.samples(64)
    cases = []
    for name, start in (("cordic_pitch", (0.31, -0.52, 1.17)), ("cordic_roll", (-0.44, 0.23, -2.06))):
        rng = random.Random(800 + len(cases))
        for _ in range(20000):
            angles = [a + rng.uniform(-0.01, 0.01) for a in start]
            words = Pose(*angles, 20.0, -15.0, 1400.0).words()
            exact, _ = lm.load_pose(words)
            lm.cos_sin = short_cos_sin
            try:
                short, _ = lm.load_pose(words)
            finally:
                lm.cos_sin = original
            if any(exact[i] != short[i] for i in (0, 3, 6, 7, 8)):
                break
        else:
            raise SystemExit("no %s pose found" % name)
        case = Case(name, "loaded pose at a rounding point of the CORDIC's last step", samples, words,
                    [blank()], {km.REG_MAX_ITER: 2})
        assert differs_with(case, lm, "cos_sin", short_cos_sin)
        cases.append(case)
    cases.append(make_cordic_column_case())
    return cases


# stepping C2: HELD of every window of every case, in one table

HELD_TABLE = "stepping_c2_held.hex"
HELD_ENTRY_BASE = 0x0010
HELD_ENTRY_WORDS = 16
HELD_NAME_CHARS = 32
HELD_MAX_CASES = 64

# a step held back below MIN_ITER sets HELD, and a window at MIN_ITER 1 clears it again
HELD_EXPECTED = {
    "damped_step": [0, 0],
    "damped_min_iter": [1, 1],
    "rejected_min_iter": [1, 1],
    "min_at_max": [1, 1],
    "damped_above_max": [1, 1],
    "min_iter_change": [0, 1, 0],
    "fit_above_max": [0, 1],
    "aligned_min_iter": [0],
    "empty_min_iter": [0],
    "vertical_min_iter": [0],
}


def held_windows(case):
    """HELD of each window in stepping C2, whose packets differ from the other
    revisions' in that bit alone."""
    other = [result["words"] for result in case.run()]
    held = []
    for window, result in enumerate(case.run(stepping_c2=True)):
        words = result["words"]
        assert other[window][6] & km.STATUS_HELD == 0, case.name
        assert words[:6] == other[window][:6] and words[6] & ~km.STATUS_HELD == other[window][6], case.name
        held.append(1 if words[6] & km.STATUS_HELD else 0)
    case.run()
    if km.REG_MIN_ITER not in case.config:
        assert not any(held), case.name
    assert HELD_EXPECTED.get(case.name, held) == held, case.name
    return held


def held_table_lines(cases):
    assert len(cases) <= HELD_MAX_CASES
    assert len(set(case.name for case in cases)) == len(cases)
    lines = [
        "// generated by tests/gen_cases.py from the reference model, do not edit",
        "// HELD (status word bit 4) in stepping C2: for each case its name, four characters a word with",
        "// the first in the high byte, then its window count and HELD of window w in bit w",
        "@%04x" % 0,
        "%08x" % len(cases),
    ]
    for index, case in enumerate(cases):
        held = held_windows(case)
        name = case.name.encode("ascii")
        assert len(name) < HELD_NAME_CHARS
        name = name.ljust(HELD_NAME_CHARS, b"\0")
        name_words = [int.from_bytes(name[n:n + 4], "big") for n in range(0, HELD_NAME_CHARS, 4)]
        mask = sum(bit << window for window, bit in enumerate(held))
        lines.append("// %s: %s" % (case.name, " ".join(str(bit) for bit in held)))
        lines.append("@%04x" % (HELD_ENTRY_BASE + index * HELD_ENTRY_WORDS))
        lines += chunked(name_words + [len(held), mask])
    return lines


BUILDERS = [
    ("workload", lambda: [make_workload()]),
    ("basic", lambda: [make_basic()]),
    ("stream", lambda: [make_stream()]),
    ("transform", lambda: [make_transform_edges()]),
    ("loss", make_loss_cases),
    ("steps", make_step_cases),
    ("depth", make_depth_cases),
    ("change", make_config_change),
    ("poses", make_pose_cases),
    ("divide", lambda: [make_divide_case()]),
    ("cordic", make_cordic_cases),
    ("camera", lambda: [make_camera_case()]),
    ("min_iter", make_min_iter_cases),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--only", nargs="*", help="builder names: " + " ".join(n for n, _ in BUILDERS))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    cases = []
    for group, build in BUILDERS:
        if args.only and group not in args.only:
            continue
        for case in build():
            cases.append(case)
            case.run()
            path = os.path.join(args.out, case.name + ".hex")
            with open(path, "w") as handle:
                handle.write("\n".join(case.hex_lines()) + "\n")
            print("%s: %s" % (case.name, case.title))
            for line in case.summary():
                print(line)
    if args.only:
        print("%s not written, since it covers every case" % HELD_TABLE)
        return
    with open(os.path.join(args.out, HELD_TABLE), "w") as handle:
        handle.write("\n".join(held_table_lines(cases)) + "\n")
    print("%s: HELD of every window in stepping C2" % HELD_TABLE)


if __name__ == "__main__":
    main()
