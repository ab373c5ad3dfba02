#!/usr/bin/env python3
"""Write the sequencer bench's stimulus and expected results.

The accumulator stand-in replays, pass by pass, the equations that a
synthetic target gives at the pose the model expects for that pass, so the
bench fails as soon as the RTL leaves the model's pose sequence. Floating
point is used only to build those equations.
"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..'))

from model import lm  # noqa: E402

FULL_RESIDUAL = 510

DEFAULT_CFG = dict(num_samples=512, max_iter=10, step_limit=0x0010_0100,
                   fit_limit=4, lambda_cfg=0x0012_0020, pivot_floor=0x0010,
                   focal=0x0800, center_x=0x3F80, center_y=0x3F80,
                   near_z=0x1000)


def angle_word(rad):
    return round(rad * 2**28) & 0xFFFFFFFF


def pose_words(roll, pitch, yaw, tx, ty, tz):
    return [angle_word(roll), angle_word(pitch), angle_word(yaw),
            round(tx * 256) & 0xFFFFFFFF, round(ty * 256) & 0xFFFFFFFF,
            round(tz * 256) & 0xFFFFFFFF]


def matrix(pose_r):
    return [[pose_r[3 * i + j] / 65536 for j in range(3)] for i in range(3)]


def correction(pose_r, pose_t, target_r, target_t):
    """Camera-frame rotation and translation that take the pose to the target."""
    r = matrix(pose_r)
    rt = matrix(target_r)
    delta = [[sum(rt[i][k] * r[j][k] for k in range(3)) for j in range(3)]
             for i in range(3)]
    w = [(delta[2][1] - delta[1][2]) / 2, (delta[0][2] - delta[2][0]) / 2,
         (delta[1][0] - delta[0][1]) / 2]
    t = [v / 256 for v in pose_t]
    tt = [v / 256 for v in target_t]
    d = [tt[i] - sum(delta[i][k] * t[k] for k in range(3)) for i in range(3)]
    return w + d


class Target:
    """Linear residuals r_s = a_s . (delta - e(pose)) with fixed rows a_s."""

    def __init__(self, rng, samples, target_r, target_t, col_exp, scale,
                 zero_cols=(), noise=0.3):
        self.samples = samples
        self.target_r = target_r
        self.target_t = target_t
        self.col_exp = col_exp
        self.rows = []
        self.noise = [rng.gauss(0, noise) for _ in range(samples)]
        for _ in range(samples):
            row = [rng.uniform(-1, 1) * scale[k] for k in range(6)]
            for k in zero_cols:
                row[k] = 0.0
            self.rows.append(row)
        self.dropped = 0
        self.cost_offset = 0

    def equations(self, pose_r, pose_t):
        e = correction(pose_r, pose_t, self.target_r, self.target_t)
        acc = [0] * 28
        n_valid = 0
        n_grad = 0
        for s, row in enumerate(self.rows):
            if s < self.dropped:
                jac = [0] * 6
                res = FULL_RESIDUAL
            else:
                jac = [max(-(1 << 17), min((1 << 17) - 1,
                       round(row[k] * 2**self.col_exp[k]))) for k in range(6)]
                true_res = -sum(row[k] * e[k] for k in range(6)) + self.noise[s]
                res = max(-(1 << 17), min((1 << 17) - 1, round(2 * true_res)))
                n_valid += 1
                if any(jac):
                    n_grad += 1
            for i in range(6):
                for j in range(i, 6):
                    acc[lm.H_INDEX[(i, j)]] += jac[i] * jac[j]
                acc[21 + i] += jac[i] * res
            acc[27] += res * res
        acc[27] += self.cost_offset
        return acc, n_valid, n_grad


class Script:
    """Per-pass changes to a target, for the decision cases."""

    def __init__(self, target, changes):
        self.target = target
        self.changes = changes
        self.count = 0

    def __call__(self, pose_r, pose_t):
        change = self.changes.get(self.count, {})
        self.count += 1
        saved = (self.target.dropped, self.target.cost_offset)
        self.target.dropped = change.get('dropped', saved[0])
        self.target.cost_offset = change.get('cost_offset', saved[1])
        if 'fixed' in change:
            result = change['fixed']
        else:
            result = self.target.equations(pose_r, pose_t)
        self.target.dropped, self.target.cost_offset = saved
        return result


def col_exponents(rot, trans):
    return [rot] * 3 + [trans] * 3


def pack_col_exp(col_exp):
    value = 0
    for k, c in enumerate(col_exp):
        value |= (c & 0xFF) << (8 * k)
    return value


def run_case(name, init, cfg, col_exp, pass_fns):
    """One case: a pose load, then one window for each pass function."""
    pose_r, pose_t = lm.load_pose(init)
    windows = []
    for pass_fn in pass_fns:
        trace = []
        records = []

        def recorder(trial_r, trial_t, pass_fn=pass_fn):
            acc, n_valid, n_grad = pass_fn(trial_r, trial_t)
            records.append((acc, n_valid, n_grad, list(trial_r), list(trial_t)))
            return acc, n_valid, n_grad

        result = lm.run_window(recorder, pose_r, pose_t, cfg, col_exp, trace)
        windows.append((records, result))
        pose_r, pose_t = result['pose_r'], result['pose_t']
    return dict(name=name, init=init, cfg=cfg, col_exp=col_exp, windows=windows)


def emit(cases, path):
    words = [len(cases)]
    for case in cases:
        cfg = case['cfg']
        words += [cfg['num_samples'], cfg['max_iter'], cfg['step_limit'],
                  cfg['fit_limit'], cfg['lambda_cfg'], cfg['pivot_floor'],
                  pack_col_exp(case['col_exp'])]
        words += case['init']
        words.append(len(case['windows']))
        for records, result in case['windows']:
            words.append(len(records))
            for acc, n_valid, n_grad, trial_r, trial_t in records:
                words += [v & ((1 << 48) - 1) for v in acc]
                words += [n_valid, n_grad]
                words += [v & 0x3FFFF for v in trial_r]
                words += [v & 0xFFFFFFFF for v in trial_t]
            words += result['words']
            words.append(result['cost'])
    with open(path, 'w') as handle:
        for w in words:
            handle.write('%016x\n' % w)


def status_name(code):
    return {1: 'fit', 2: 'step', 3: 'limit', 4: 'loss-gradient',
            5: 'loss-pivot'}[code]


def build(seed):
    rng = random.Random(seed)
    cases = []
    near = col_exponents(10, 6)
    scale = [60, 60, 30, 1.0, 1.0, 0.5]
    cfg = dict(DEFAULT_CFG)

    # tracking over two windows, the second starting from the pose sent
    init = pose_words(0.10, -0.05, 0.20, 3.0, -2.0, 200.0)
    target_r, target_t = lm.load_pose(pose_words(0.12, -0.07, 0.23, 5.0, -3.5, 204.0))
    target = Target(rng, 512, target_r, target_t, near, scale)
    cases.append(run_case('track', init, cfg, near, [target.equations, target.equations]))

    # first step raises the cost: rejected, re-solved with more damping
    target = Target(rng, 512, target_r, target_t, near, scale)
    script = Script(target, {1: dict(cost_offset=1 << 40)})
    cases.append(run_case('dr2-reject', init, dict(cfg, fit_limit=0), near, [script]))

    # a step that drops samples at the window edge must not lower the cost
    target = Target(rng, 512, target_r, target_t, near, scale, noise=3.0)
    script = Script(target, {1: dict(dropped=72)})
    cases.append(run_case('dr3-edge', init, cfg, near, [script]))

    # empty window: nothing valid, full residual everywhere
    empty = [0] * 27 + [512 * FULL_RESIDUAL**2]
    script = Script(target, {0: dict(fixed=(empty, 0, 0))})
    cases.append(run_case('dr4-empty', init, cfg, near, [script]))

    # one vertical edge: the translation-y column is zero, first with a
    # floor over the damping, then with the reset floor
    vertical = Target(rng, 512, target_r, target_t, near, scale, zero_cols=(1, 4))
    floor_cfg = dict(cfg, pivot_floor=0x1000)
    cases.append(run_case('dr4-vertical-floor', init, floor_cfg, near, [vertical.equations]))
    cases.append(run_case('dr4-vertical', init, dict(cfg, fit_limit=0), near, [vertical.equations]))

    # far depth: translation columns at their own, much larger scale
    far_init = pose_words(-0.3, 0.2, 2.9, 40.0, 25.0, 30000.0)
    far_r, far_t = lm.load_pose(pose_words(-0.29, 0.21, 2.91, 42.0, 23.0, 30010.0))
    far_exp = col_exponents(10, 20)
    far = Target(rng, 512, far_r, far_t, far_exp, [60, 60, 30, 0.004, 0.004, 0.0001])
    cases.append(run_case('dr8-far', far_init, dict(cfg, fit_limit=0), far_exp, [far.equations]))

    # aligned: zero gradients and zero residuals end by fit, not by loss
    aligned = [0] * 28
    script = Script(target, {0: dict(fixed=(aligned, 512, 0))})
    cases.append(run_case('aligned', init, cfg, near, [script]))

    # iteration limit with a rejected last pass: the kept pose is sent
    target = Target(rng, 512, target_r, target_t, near, scale)
    script = Script(target, {2: dict(cost_offset=1 << 40)})
    limit_cfg = dict(cfg, max_iter=3, fit_limit=0)
    cases.append(run_case('limit', init, limit_cfg, near, [script]))

    # overshoot that drops every sample: rejected and re-solved
    target = Target(rng, 512, target_r, target_t, near, scale)
    script = Script(target, {1: dict(dropped=512)})
    cases.append(run_case('overshoot', init, dict(cfg, fit_limit=0), near, [script]))

    # random poses, damping and sample counts
    for n in range(6):
        angles = [rng.uniform(-3.1, 3.1), rng.uniform(-1.4, 1.4), rng.uniform(-3.1, 3.1)]
        trans = [rng.uniform(-50, 50), rng.uniform(-50, 50), rng.uniform(50, 5000)]
        init = pose_words(*angles, *trans)
        offset = [rng.uniform(-0.05, 0.05) for _ in range(3)] + \
                 [rng.uniform(-3, 3) for _ in range(3)]
        target_r, target_t = lm.load_pose(pose_words(
            *[angles[k] + offset[k] for k in range(3)],
            *[trans[k] + offset[3 + k] for k in range(3)]))
        samples = rng.choice([1, 6, 37, 128, 300])
        ce = col_exponents(rng.randint(6, 12), rng.randint(2, 16))
        rcfg = dict(cfg, num_samples=samples, max_iter=rng.randint(2, 8),
                    lambda_cfg=rng.randint(1, 0xFFFF) | (rng.randint(0, 4) << 16)
                    | (rng.randint(0, 3) << 20),
                    fit_limit=rng.choice([0, 1, 4]))
        random_target = Target(rng, samples, target_r, target_t, ce, scale, noise=1.0)
        cases.append(run_case('random%d' % n, init, rcfg, ce, [random_target.equations]))
    return cases


def main():
    path = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    cases = build(seed)
    emit(cases, path)
    for case in cases:
        for n, (records, result) in enumerate(case['windows']):
            print('%-20s window %d: %s after %d passes, %d valid, cost %d'
                  % (case['name'], n, status_name(result['status'] & 0xF),
                     result['passes'], result['n_valid'], result['cost']))


if __name__ == '__main__':
    main()
