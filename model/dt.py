SIZE = 128
FAR = 255
STRAIGHT = 3
DIAGONAL = 4
BANKS = 8
WORDS_PER_ROW = SIZE // 4
BEATS_PER_ROW = SIZE // 8


def _step(value, weight):
    return min(value + weight, FAR)


def distance_map(flags):
    dist = [[FAR] * SIZE for _ in range(SIZE)]

    # forward pass
    for y in range(SIZE):
        row = dist[y]
        up = dist[y - 1] if y > 0 else None
        for x in range(SIZE):
            if flags[y][x]:
                row[x] = 0
                continue
            best = FAR
            if x > 0:
                best = min(best, _step(row[x - 1], STRAIGHT))
            if up is not None:
                if x > 0:
                    best = min(best, _step(up[x - 1], DIAGONAL))
                best = min(best, _step(up[x], STRAIGHT))
                if x < SIZE - 1:
                    best = min(best, _step(up[x + 1], DIAGONAL))
            row[x] = best

    # backward pass
    for y in range(SIZE - 1, -1, -1):
        row = dist[y]
        down = dist[y + 1] if y < SIZE - 1 else None
        for x in range(SIZE - 1, -1, -1):
            best = row[x]
            if x < SIZE - 1:
                best = min(best, _step(row[x + 1], STRAIGHT))
            if down is not None:
                if x < SIZE - 1:
                    best = min(best, _step(down[x + 1], DIAGONAL))
                best = min(best, _step(down[x], STRAIGHT))
                if x > 0:
                    best = min(best, _step(down[x - 1], DIAGONAL))
            row[x] = best

    return dist


def bank_location(x, y):
    """Bank, address and byte lane of pixel (x, y)."""
    return y % BANKS, (y // BANKS) * WORDS_PER_ROW + x // 4, x % 4


def bank_image(dist):
    """The eight banks' words (512 each) holding a distance map."""
    banks = [[0] * 512 for _ in range(BANKS)]
    for y in range(SIZE):
        for x in range(SIZE):
            bank, address, lane = bank_location(x, y)
            banks[bank][address] |= dist[y][x] << (8 * lane)
    return banks


def window_beats(flags):
    """The 2048 beats of a window: 16 a row, bit 0 is the leftmost pixel."""
    beats = []
    for y in range(SIZE):
        for beat in range(BEATS_PER_ROW):
            value = 0
            for bit in range(8):
                value |= (flags[y][8 * beat + bit] & 1) << bit
            beats.append(value)
    return beats
