GRADIENT_LIMIT = 8

# rounding shift of each column at full weight
ROUND_SHIFT = (20, 20, 19, 19, 19, 21)

# column exponent offsets before the focal and window shifts
EXPONENT_BASE = (14, 14, 15, 15, 15, 13)


def _round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def _saturate_gradient(value):
    return max(-GRADIENT_LIMIT, min(GRADIENT_LIMIT, value))


def focal_exponent(focal):
    return focal.bit_length() - 1 if focal > 0 else 0


def focal_mantissa(focal):
    """Focal length left-aligned to 16 bits, 1.15 unsigned."""
    if focal == 0:
        return 0
    return focal << (15 - focal_exponent(focal))


def column_exponents(focal, win_shift):
    exponent = focal_exponent(focal)
    return [
        EXPONENT_BASE[0] - exponent,
        EXPONENT_BASE[1] - exponent,
        EXPONENT_BASE[2] - exponent,
        EXPONENT_BASE[3] - exponent + win_shift,
        EXPONENT_BASE[4] - exponent + win_shift,
        EXPONENT_BASE[5] - exponent + win_shift,
    ]


def half_weight(gx, gy, nx, ny):
    """True when |g . n| < |g x n|, i.e. the gradient is off the normal's axis."""
    sum_normal = nx + ny
    difference_normal = nx - ny
    plus = gx * sum_normal - gy * difference_normal
    minus = gx * difference_normal + gy * sum_normal
    return (plus > 0 and minus < 0) or (plus < 0 and minus > 0)


def jacobian_row(gat, proj, focal, win_shift):
    inwin = 1 if gat["inwin"] else 0
    gx = _saturate_gradient(gat["gx"]) if inwin else 0
    gy = _saturate_gradient(gat["gy"]) if inwin else 0
    distance = gat["d"] if inwin else 255
    xn = proj["xn"]
    yn = proj["yn"]
    izs = proj["izs"]

    # products with the gradient, 14 fraction bits
    dot = gx * xn + gy * yn
    cross = gy * xn - gx * yn
    inverse_x = gx * izs
    inverse_y = gy * izs

    # brackets, 14 fraction bits
    bracket = [
        _round_shift(-(gy << 28) - yn * dot, 14),
        _round_shift((gx << 28) + xn * dot, 14),
        cross,
        inverse_x,
        inverse_y,
        _round_shift(-izs * dot, 14),
    ]

    half = half_weight(gx, gy, proj["nx"], proj["ny"])
    mantissa = focal_mantissa(focal)
    row = []
    for k in range(6):
        row.append(_round_shift(mantissa * bracket[k], ROUND_SHIFT[k] + (1 if half else 0)))

    return {
        "inwin": inwin,
        "grad_nz": 1 if (gx != 0 or gy != 0) else 0,
        "row": row,
        "res": distance if half else 2 * distance,
    }
