"""Projection of one model sample, bit for bit as pte_project computes it."""

Q16_MAX = (1 << 15) - 1
Q16_MIN = -(1 << 15)
Q10_MAX = 511
Q10_MIN = -512

RECIP_DIVIDEND = (1 << 33) - 1


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _clamp(value, low, high):
    return low if value < low else high if value > high else value


def _round_shift(value, shift):
    # round half up, then drop the fraction bits
    return (value + (1 << (shift - 1))) >> shift


def window_shift(tz_raw):
    whole = tz_raw >> 8
    if whole < 1:
        return 0
    return min(whole.bit_length() - 1, 23)


def recip_mantissa(mantissa):
    """Restoring division of 2**33 - 1 by a 17-bit mantissa with its top bit set."""
    assert 1 << 16 <= mantissa < 1 << 17
    remainder = ((1 << 17) - 1) - mantissa
    quotient = 1
    for _ in range(16):
        remainder = 2 * remainder + 1
        bit = 1 if remainder >= mantissa else 0
        if bit:
            remainder -= mantissa
        quotient = 2 * quotient + bit
    assert quotient == RECIP_DIVIDEND // mantissa
    return quotient


def camera_point(word_a, word_b, pose_r, pose_t):
    """X, Y, Z in Q25.8, floored from the exact sum."""
    model = [_signed(word_a, 16), _signed(word_a >> 16, 16), _signed(word_b, 16)]
    point = []
    for row in range(3):
        low = sum(pose_r[3 * row + col] * (model[col] & 0xFF) for col in range(3))
        high = sum(pose_r[3 * row + col] * (model[col] >> 8) for col in range(3))
        point.append((low >> 8) + pose_t[row] + high)
    return point


def normalize(value, exponent):
    """value * 2**(16 - exponent), floored and clamped to 19 bits."""
    scaled = (value << 16) >> exponent
    return _clamp(scaled, -(1 << 18), (1 << 18) - 1)


def divide(scaled, recip):
    quotient = _round_shift(scaled * recip, 19)
    return _clamp(quotient, Q16_MIN, Q16_MAX)


def window_coordinate(normalized, focal, center):
    if normalized == Q16_MAX:
        return Q16_MAX
    if normalized == Q16_MIN:
        return Q16_MIN
    total = focal * normalized + (center << 10)
    return _clamp(_round_shift(total, 12), Q16_MIN, Q16_MAX)


def inverse_depth(recip, exponent, win_shift):
    shift = exponent - win_shift - 5
    if shift <= 0:
        return 0xFFFF
    if shift >= 18:
        return 0
    return min(_round_shift(recip, shift), 0xFFFF)


def rotate_normal(first, second, normal_x, normal_y):
    total = first * normal_x + second * normal_y
    return _clamp(_round_shift(total, 15), Q10_MIN, Q10_MAX)


def project_sample(word_a, word_b, pose_r, pose_t, focal, center_x, center_y,
                   near_z, win_shift):
    x, y, z = camera_point(word_a, word_b, pose_r, pose_t)
    if z < near_z or z < 1:
        return dict(drop=1, u=0, v=0, xn=0, yn=0, izs=0, nx=0, ny=0)

    exponent = z.bit_length() - 1
    mantissa = (z << (31 - exponent)) >> 15
    recip = recip_mantissa(mantissa)

    xn = divide(normalize(x, exponent), recip)
    yn = divide(normalize(y, exponent), recip)

    normal_x = _signed(word_b >> 16, 8)
    normal_y = _signed(word_b >> 24, 8)

    return dict(
        drop=0,
        u=window_coordinate(xn, focal, center_x),
        v=window_coordinate(yn, focal, center_y),
        xn=xn,
        yn=yn,
        izs=inverse_depth(recip, exponent, win_shift),
        nx=rotate_normal(pose_r[0], pose_r[1], normal_x, normal_y),
        ny=rotate_normal(pose_r[3], pose_r[4], normal_x, normal_y),
    )
