"""Neighbourhood gather of one projected sample, bit for bit as pte_gather."""

FIRST = 1
LAST = 126


def pixel(coordinate):
    """Q10.6 window coordinate to the nearest pixel, halves rounded up."""
    return (coordinate + 32) >> 6


def in_window(proj):
    if proj["drop"]:
        return 0
    column = pixel(proj["u"])
    row = pixel(proj["v"])
    return int(FIRST <= column <= LAST and FIRST <= row <= LAST)


def gather_sample(dist, proj):
    if not in_window(proj):
        return dict(inwin=0, d=0, gx=0, gy=0)
    column = pixel(proj["u"])
    row = pixel(proj["v"])
    return dict(
        inwin=1,
        d=dist[row][column],
        gx=dist[row][column + 1] - dist[row][column - 1],
        gy=dist[row + 1][column] - dist[row - 1][column],
    )
