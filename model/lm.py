"""Levenberg-Marquardt sequencer, solver and CORDIC of Kedge-PTE.

Every function works on the raw integers seen at the RTL ports and follows
the sequencer chapter of the documentation bit for bit.
"""

FRAC = 20
CORDIC_STEPS = 28
CORDIC_ONE = 1 << 28

# atan(2**-i) in Q4.28, rounded to nearest
ATAN = [
    210828714, 124459457, 65760959, 33381290, 16755422, 8385879,
    4193963, 2097109, 1048571, 524287, 262144, 131072,
    65536, 32768, 16384, 8192, 4096, 2048,
    1024, 512, 256, 128, 64, 32,
    16, 8, 4, 2,
]
PI = 843314857
HALF_PI = 421657428
TWO_PI = 1686629713
# 1 / prod(sqrt(1 + 2**-2i)) over the 28 steps, Q4.28
INV_GAIN = 163008219

STATUS_FIT = 1
STATUS_STEP = 2
STATUS_LIMIT = 3
STATUS_LOSS_GRAD = 4
STATUS_LOSS_PIVOT = 5

# accumulator index of H_ij, i <= j, row by row
H_INDEX = {}
_n = 0
for _i in range(6):
    for _j in range(_i, 6):
        H_INDEX[(_i, _j)] = _n
        H_INDEX[(_j, _i)] = _n
        _n += 1
G_INDEX = 21
COST_INDEX = 27


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def round_shift(value, shift):
    """Arithmetic shift right with rounding half up; a negative shift is a left shift."""
    if shift <= 0:
        return value << -shift
    return ((value >> (shift - 1)) + 1) >> 1


def magnitude_bits(value):
    """Bits of a two's complement value without its sign (0 for 0 and -1)."""
    return (value if value >= 0 else ~value).bit_length()


# CORDIC

def _wrap(value):
    return signed(value, 32)


def cordic_rotate(x, y, z):
    for i in range(CORDIC_STEPS):
        dx = y >> i
        dy = x >> i
        if z >= 0:
            x, y, z = _wrap(x - dx), _wrap(y + dy), _wrap(z - ATAN[i])
        else:
            x, y, z = _wrap(x + dx), _wrap(y - dy), _wrap(z + ATAN[i])
    return x, y


def cordic_vector(x, y):
    z = 0
    if x < 0:
        z = PI if y >= 0 else -PI
        x, y = _wrap(-x), _wrap(-y)
    for i in range(CORDIC_STEPS):
        dx = y >> i
        dy = x >> i
        if y < 0:
            x, y, z = _wrap(x - dx), _wrap(y + dy), _wrap(z - ATAN[i])
        else:
            x, y, z = _wrap(x + dx), _wrap(y - dy), _wrap(z + ATAN[i])
    return x, z


def cordic_linear(x, y, z):
    """y + x * z, with z below 2 in magnitude."""
    for i in range(CORDIC_STEPS):
        dy = x >> i
        if z >= 0:
            y, z = _wrap(y + dy), _wrap(z - (CORDIC_ONE >> i))
        else:
            y, z = _wrap(y - dy), _wrap(z + (CORDIC_ONE >> i))
    return y


def cos_sin(angle):
    if angle > PI:
        angle -= TWO_PI
    elif angle < -PI:
        angle += TWO_PI
    x = INV_GAIN
    if angle > HALF_PI:
        angle -= PI
        x = -INV_GAIN
    elif angle < -HALF_PI:
        angle += PI
        x = -INV_GAIN
    return cordic_rotate(x, 0, angle)


def angles_to_matrix(roll, pitch, yaw):
    cr, sr = cos_sin(roll)
    cp, sp = cos_sin(pitch)
    cy, sy = cos_sin(yaw)
    p1 = cordic_linear(sr, 0, sp)
    p2 = cordic_linear(cr, 0, sp)
    r00 = cordic_linear(cp, 0, cy)
    r10 = cordic_linear(cp, 0, sy)
    r21 = cordic_linear(sr, 0, cp)
    r22 = cordic_linear(cr, 0, cp)
    r01 = cordic_linear(cr, cordic_linear(p1, 0, cy), _wrap(-sy))
    r02 = cordic_linear(sr, cordic_linear(p2, 0, cy), sy)
    r11 = cordic_linear(cr, cordic_linear(p1, 0, sy), cy)
    r12 = cordic_linear(sr, cordic_linear(p2, 0, sy), _wrap(-cy))
    r20 = _wrap(-sp)
    full = [r00, r01, r02, r10, r11, r12, r20, r21, r22]
    return [sat(round_shift(v, 12), 18) for v in full]


def matrix_to_angles(pose_r):
    r = [v << 12 for v in pose_r]
    mag, yaw = cordic_vector(r[0], r[3])
    side, _ = cordic_rotate(_wrap(-r[6]), 0, 0)
    _, pitch = cordic_vector(mag, side)
    _, roll = cordic_vector(r[8], r[7])
    return roll, pitch, yaw


def load_pose(init_pose_words):
    words = [signed(w, 32) for w in init_pose_words]
    pose_r = angles_to_matrix(words[0], words[1], words[2])
    pose_t = words[3:6]
    return pose_r, pose_t


# normal equations

def window_shift(tz):
    whole = tz >> 8
    if whole < 1:
        return 0
    return min(23, whole.bit_length() - 1)


def normalize(acc):
    """Scale the accumulated equations by their diagonal."""
    acc = [signed(v, 48) for v in acc]
    exps = []
    for k in range(6):
        h = acc[H_INDEX[(k, k)]]
        exps.append((h.bit_length() - 1) >> 1 if h > 0 else 0)
    a = [0] * 21
    for i in range(6):
        for j in range(i, 6):
            n = H_INDEX[(i, j)]
            a[n] = sat(round_shift(acc[n], exps[i] + exps[j] - FRAC), 32)
    eb = 0
    for i in range(6):
        eb = max(eb, magnitude_bits(acc[G_INDEX + i]) - exps[i])
    b = [sat(round_shift(acc[G_INDEX + i], exps[i] + eb - FRAC), 32)
         for i in range(6)]
    return dict(a=a, b=b, exps=exps, eb=eb)


def _mac(init, terms, shift, bits=32):
    total = init
    for sign, x, y in terms:
        total += sign * x * y
    return sat(round_shift(total, shift), bits)


def reciprocal(d):
    if d <= 1 << 9:
        return (1 << 31) - 1
    return (1 << 40) // d


def solve(eq, damping, pivot_floor, col_exp):
    """Damped LDL solve of the kept equations.

    Returns None when a pivot is under the floor, else the step: three
    rotations in units of 2**-24 rad and three translations in units of
    2**-8.
    """
    a = eq['a']
    one = 1 << FRAC
    lam = damping << 12
    floor = pivot_floor << 6
    m = lambda i, j: a[H_INDEX[(i, j)]]
    v = {}
    low = {}
    rec = [0] * 6
    for j in range(6):
        terms = [(-1, v[(j, k)], low[(j, k)]) for k in range(j)]
        d = _mac(m(j, j) * one + lam * one, terms, FRAC)
        if d <= 0 or d < floor:
            return None
        for i in range(j + 1, 6):
            terms = [(-1, v[(i, k)], low[(j, k)]) for k in range(j)]
            v[(i, j)] = _mac(m(i, j) * one, terms, FRAC)
        rec[j] = reciprocal(d)
        for i in range(j + 1, 6):
            low[(i, j)] = _mac(0, [(1, v[(i, j)], rec[j])], FRAC)
    z = [0] * 6
    for i in range(6):
        terms = [(-1, low[(i, k)], z[k]) for k in range(i)]
        z[i] = _mac(eq['b'][i] * one, terms, FRAC)
    y = [_mac(0, [(1, z[i], rec[i])], FRAC) for i in range(6)]
    for i in range(5, -1, -1):
        terms = [(-1, low[(k, i)], y[k]) for k in range(i + 1, 6)]
        y[i] = _mac(y[i] * one, terms, FRAC)
    step = []
    for k in range(6):
        c = signed(col_exp[k], 8)
        exponent = c - eq['exps'][k] + eq['eb'] + (3 if k < 3 else -13)
        step.append(sat(round_shift(-y[k], -exponent), 32))
    return step


def step_converged(step, step_limit):
    rot_limit = step_limit & 0xFFFF
    trans_limit = (step_limit >> 16) & 0xFFFF
    return (all(abs(s) < rot_limit for s in step[:3])
            and all(abs(s) < trans_limit for s in step[3:]))


def update_pose(pose_r, pose_t, step):
    """R' = (I + [w]x) R, t' = (I + [w]x) t + d, then re-orthonormalize."""
    wx, wy, wz = step[:3]
    r = [[pose_r[3 * i + j] for j in range(3)] for i in range(3)]
    # rows of [w]x as (sign, w, row of R)
    cross = [
        [(-1, wz, 1), (1, wy, 2)],
        [(1, wz, 0), (-1, wx, 2)],
        [(-1, wy, 0), (1, wx, 1)],
    ]
    rn = [[0] * 3 for _ in range(3)]
    for i in range(3):
        for j in range(3):
            terms = [(s, w, r[k][j]) for s, w, k in cross[i]]
            rn[i][j] = _mac(r[i][j] << 24, terms, 24, 18)
    t = pose_t
    tn = []
    for i in range(3):
        terms = [(s, w, t[k]) for s, w, k in cross[i]]
        tn.append(_mac((t[i] << 24) + (step[3 + i] << 24), terms, 24))
    a, b = rn[0], rn[1]
    e = _mac(0, [(1, a[j], b[j]) for j in range(3)], 4)
    a1 = [_mac(a[j] << 29, [(-1, e, b[j])], 17) for j in range(3)]
    b1 = [_mac(b[j] << 29, [(-1, e, a[j])], 17) for j in range(3)]
    na = _mac(0, [(1, x, x) for x in a1], 28)
    nb = _mac(0, [(1, x, x) for x in b1], 28)
    three_halves = 3 << 27
    ka = _mac(three_halves << 28, [(-1, na, 1 << 27)], 28)
    kb = _mac(three_halves << 28, [(-1, nb, 1 << 27)], 28)
    a2 = [_mac(0, [(1, ka, x)], 40, 18) for x in a1]
    b2 = [_mac(0, [(1, kb, x)], 40, 18) for x in b1]
    c2 = [
        _mac(0, [(1, a2[1], b2[2]), (-1, a2[2], b2[1])], 16, 18),
        _mac(0, [(1, a2[2], b2[0]), (-1, a2[0], b2[2])], 16, 18),
        _mac(0, [(1, a2[0], b2[1]), (-1, a2[1], b2[0])], 16, 18),
    ]
    return a2 + b2 + c2, tn


def status_word(code, passes, n_valid):
    return (code & 0xF) | ((passes & 0xFF) << 8) | ((n_valid & 0x3FF) << 16)


def pose_words(pose_r, pose_t, status):
    roll, pitch, yaw = matrix_to_angles(pose_r)
    words = [roll, pitch, yaw] + list(pose_t) + [status]
    return [w & 0xFFFFFFFF for w in words]


def run_window(pass_fn, pose_r, pose_t, cfg, col_exp, trace=None):
    """Run one window's sequence with pass_fn(pose_r, pose_t) giving the
    accumulator words, n_valid and n_grad of a pass at that pose."""
    samples = cfg['num_samples']
    max_iter = cfg['max_iter']
    min_iter = cfg.get('min_iter', 1)
    lam_cfg = cfg['lambda_cfg']
    damping = max(1, lam_cfg & 0xFFFF)
    up = (lam_cfg >> 16) & 0xF
    down = (lam_cfg >> 20) & 0xF
    fit_limit = cfg['fit_limit'] & 0xFFFFFFFF
    floor = cfg['pivot_floor'] & 0xFFFF
    kept_r, kept_t = list(pose_r), list(pose_t)
    trial_r, trial_t = list(pose_r), list(pose_t)
    kept_cost = 0
    kept_valid = 0
    eq = None
    passes = 0
    held = False
    while True:
        acc, n_valid, n_grad = pass_fn(trial_r, trial_t)
        acc = [v & ((1 << 48) - 1) for v in acc]
        cost = acc[COST_INDEX]
        passes += 1
        if trace is not None:
            trace.append(dict(kind='pass', pose_r=list(trial_r),
                              pose_t=list(trial_t), cost=cost))
        if passes == 1 or cost < kept_cost:
            if passes > 1:
                damping = max(1, damping >> down)
            kept_r, kept_t = list(trial_r), list(trial_t)
            kept_cost = cost
            kept_valid = n_valid
            eq = normalize(acc)
            if n_valid >= 6 and cost <= fit_limit * samples:
                code = STATUS_FIT
                break
            if n_grad < 6:
                code = STATUS_LOSS_GRAD
                break
        else:
            damping = min(0xFFFF, damping << up)
        if passes >= max_iter:
            code = STATUS_LIMIT
            break
        step = solve(eq, damping, floor, col_exp)
        if trace is not None:
            trace.append(dict(kind='solve', damping=damping, step=step))
        if step is None:
            code = STATUS_LOSS_PIVOT
            break
        # a small step ends the window only from the MIN_ITER-th pass on, and one met
        # earlier is reported as held
        if step_converged(step, cfg['step_limit']):
            if passes >= min_iter:
                code = STATUS_STEP
                break
            held = True
        trial_r, trial_t = update_pose(kept_r, kept_t, step)
    status = status_word(code, passes, kept_valid)
    return dict(words=pose_words(kept_r, kept_t, status), pose_r=kept_r,
                pose_t=kept_t, status=status, passes=passes, cost=kept_cost,
                n_valid=kept_valid, held=held)


def track_window(dist, model_a_words, model_b_words, pose_r, pose_t, cfg):
    from model import accum, gather, jacobian, project

    shift = window_shift(pose_t[2])
    col_exp = jacobian.column_exponents(cfg['focal'], shift)

    def pass_fn(trial_r, trial_t):
        rows = []
        for n in range(cfg['num_samples']):
            proj = project.project_sample(
                model_a_words[n], model_b_words[n], trial_r, trial_t,
                cfg['focal'], cfg['center_x'], cfg['center_y'],
                cfg['near_z'], shift)
            gat = gather.gather_sample(dist, proj)
            rows.append(jacobian.jacobian_row(gat, proj, cfg['focal'], shift))
        result = accum.accumulate(rows)
        return result['acc'], result['n_valid'], result['n_grad']

    return run_window(pass_fn, pose_r, pose_t, cfg, col_exp)
