ACCUMULATOR_BITS = 48
COUNT_BITS = 10
RESIDUAL = 6


def product_operands():
    """Operand pair of each accumulator: H_ij for i <= j, then g_i, then the cost."""
    pairs = []
    for first in range(6):
        for second in range(first, 6):
            pairs.append((first, second))
    for first in range(6):
        pairs.append((first, RESIDUAL))
    pairs.append((RESIDUAL, RESIDUAL))
    return pairs


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def accumulate(rows):
    pairs = product_operands()
    acc = [0] * len(pairs)
    n_valid = 0
    n_grad = 0
    for sample in rows:
        operands = list(sample["row"]) + [sample["res"]]
        for index, (first, second) in enumerate(pairs):
            acc[index] += operands[first] * operands[second]
        n_valid += 1 if sample["inwin"] else 0
        n_grad += 1 if sample["grad_nz"] else 0
    return {
        "acc": [_signed(value, ACCUMULATOR_BITS) for value in acc],
        "n_valid": n_valid & ((1 << COUNT_BITS) - 1),
        "n_grad": n_grad & ((1 << COUNT_BITS) - 1),
    }
