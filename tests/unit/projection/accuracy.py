#!/usr/bin/env python3
"""Accuracy of the reciprocal and of xn and izs against exact division."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model.project import divide, inverse_depth, normalize, recip_mantissa  # noqa: E402

RECIP_LIMIT = 2.0 ** -16
XN_LIMIT = 1.5
IZS_LIMIT = 1.5


def main():
    worst_recip = 0.0
    for mantissa in range(1 << 16, 1 << 17):
        recip = recip_mantissa(mantissa)
        worst_recip = max(worst_recip, 1.0 - recip * mantissa / 2.0 ** 33)

    rng = random.Random(5)
    worst_xn = 0.0
    worst_izs = 0.0
    for _ in range(50000):
        depth = rng.randint(1, 1 << 31)
        point = rng.randint(-2 * depth + 1, 2 * depth - 1)
        exponent = depth.bit_length() - 1
        recip = recip_mantissa((depth << (31 - exponent)) >> 15)
        exact = point / depth * 2 ** 14
        if abs(exact) < 32767:
            xn = divide(normalize(point, exponent), recip)
            worst_xn = max(worst_xn, abs(xn - exact))
        shift = rng.randint(0, 23)
        exact = 2 ** shift * 256 / depth * 2 ** 14
        if exact < 65535:
            worst_izs = max(worst_izs, abs(inverse_depth(recip, exponent, shift) - exact))

    print("reciprocal: largest relative error %.4f * 2**-16 over all mantissas"
          % (worst_recip / RECIP_LIMIT))
    print("xn: largest error %.3f LSB, izs: largest error %.3f LSB" % (worst_xn, worst_izs))
    ok = worst_recip < RECIP_LIMIT and worst_xn < XN_LIMIT and worst_izs < IZS_LIMIT
    print("PASS accuracy" if ok else "FAIL accuracy")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
