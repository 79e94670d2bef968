import numpy as np

# MOTION VECTOR SCALING

DIST_ONE = 16384
HALF = 8192
SHIFT = 14
MV_MIN = -32768
MV_MAX = 32767


def distance(d):
    return 1 if d == 0 else d


def inv(d):
    """Reciprocal of a picture distance, IEEE 1857.4 (AVS2), motion vector scaling."""
    return DIST_ONE // distance(d)


def clip(value, low, high):
    return low if value < low else high if value > high else value


def clip_vector(v):
    return clip(v, MV_MIN, MV_MAX)


def scale(v, dd, ds):
    """Sign-magnitude rounding, for the median predictor and SYM (IEEE 1857.4, motion vector scaling)."""
    magnitude = (abs(v) * distance(dd) * inv(ds) + HALF) >> SHIFT
    return clip_vector(-magnitude if v < 0 else magnitude)


def scale_skip(v, dd, ds):
    """Signed product rounded by an arithmetic shift, for the F picture's temporal candidate.

    A negative half rounds towards zero here, where scale rounds it away from zero.
    """
    return clip_vector((v * distance(dd) * inv(ds) + HALF) >> SHIFT)


def scale_biskip(v, dd, ds):
    """Magnitude (inv(ds) * (1 + |v| * dd) - 1) >> 14 with the sign of v, for the B picture's temporal candidate."""
    magnitude = (inv(ds) * (1 + abs(v) * distance(dd)) - 1) >> SHIFT
    return clip_vector(-magnitude if v < 0 else magnitude)


def negate(v):
    # -(-32768) does not fit in 16 bits and is clipped like any other result
    return clip_vector(-v)


def median3(a, b, c):
    return a + b + c - min(a, b, c) - max(a, b, c)


def median_vector(va, vb, vc):
    return (median3(va[0], vb[0], vc[0]), median3(va[1], vb[1], vc[1]))


# LUMA INTERPOLATION

# IEEE 1857.4 (AVS2), luma sample interpolation, taps at -3 to +4
LUMA_TAPS = {
    1: (-1, 4, -10, 57, 19, -7, 3, -1),
    2: (-1, 4, -11, 40, 40, -11, 4, -1),
    3: (-1, 3, -7, 19, 57, -10, 4, -1),
}

PATCH = 23
TILE = 16
MARGIN = 3


def filter_rows(values, frac):
    """Horizontal eight-tap sums without rounding, columns 0..15 of a 23-wide patch."""
    taps = LUMA_TAPS[frac]
    total = np.zeros((values.shape[0], TILE), dtype=np.int64)
    for t, c in enumerate(taps):
        total += c * values[:, t:t + TILE]
    return total


def filter_columns(values, frac):
    taps = LUMA_TAPS[frac]
    total = np.zeros((TILE, values.shape[1]), dtype=np.int64)
    for t, c in enumerate(taps):
        total += c * values[t:t + TILE, :]
    return total


def interpolate_tile(patch, fx, fy):
    """16x16 luma prediction from a 23x23 patch whose pixel (3, 3) is the integer position.

    IEEE 1857.4 (AVS2), luma sample interpolation: one-dimensional positions round
    (sum + 32) >> 6; two-dimensional positions keep the horizontal sums unrounded
    and round the vertical sum (sum + 2048) >> 12; every result is clipped to 8 bits.
    """
    patch = np.asarray(patch, dtype=np.int64)
    assert patch.shape == (PATCH, PATCH)
    if fx == 0 and fy == 0:
        return patch[MARGIN:MARGIN + TILE, MARGIN:MARGIN + TILE].copy()
    if fy == 0:
        total = filter_rows(patch[MARGIN:MARGIN + TILE, :], fx)
        return np.clip((total + 32) >> 6, 0, 255)
    if fx == 0:
        total = filter_columns(patch[:, MARGIN:MARGIN + TILE], fy)
        return np.clip((total + 32) >> 6, 0, 255)
    rows = filter_rows(patch, fx)
    total = filter_columns(rows, fy)
    return np.clip((total + 2048) >> 12, 0, 255)


def intermediate_rows(patch, fx):
    """First-stage values of the two-dimensional filter (23 rows by 16 columns)."""
    return filter_rows(np.asarray(patch, dtype=np.int64), fx)


def average(p0, p1):
    return (np.asarray(p0, dtype=np.int64) + np.asarray(p1, dtype=np.int64) + 1) >> 1


# SATD

HADAMARD = np.array([[1, 1, 1, 1],
                     [1, -1, 1, -1],
                     [1, 1, -1, -1],
                     [1, -1, -1, 1]], dtype=np.int64)


def satd4x4(block):
    d = np.asarray(block, dtype=np.int64)
    return int(np.abs(HADAMARD @ d @ HADAMARD.T).sum()) >> 1


def tile_satds(source, prediction):
    """SATD of the sixteen 4x4 blocks of a 16x16 tile, in raster order."""
    d = np.asarray(source, dtype=np.int64) - np.asarray(prediction, dtype=np.int64)
    blocks = d.reshape(4, 4, 4, 4).transpose(0, 2, 1, 3).reshape(16, 4, 4)
    coefficients = np.einsum('ij,bjk,lk->bil', HADAMARD, blocks, HADAMARD)
    return (np.abs(coefficients).sum(axis=(1, 2)) >> 1).astype(np.int64).tolist()
