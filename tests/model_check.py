#!/usr/bin/env python3
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))
import avs2  # noqa: E402
import sdu_model as m  # noqa: E402
from sdu_model import Motion, INTRA, Settings  # noqa: E402

failures = []


def expect(name, got, wanted):
    if got != wanted:
        failures.append('%s: got %r, wanted %r' % (name, got, wanted))


# RECIPROCAL AND SCALING

expect('inv 1', avs2.inv(1), 16384)
expect('inv 3', avs2.inv(3), 5461)
expect('inv 255', avs2.inv(255), 64)
expect('inv 0 read as 1', avs2.inv(0), 16384)
expect('scale 5 3/2', avs2.scale(5, 3, 2), 8)
expect('scale -5 3/2', avs2.scale(-5, 3, 2), -8)
expect('scale 3 1/2 half up', avs2.scale(3, 1, 2), 2)
expect('scale -3 1/2 half away', avs2.scale(-3, 1, 2), -2)
expect('scale 1 1/3', avs2.scale(1, 1, 3), 0)
expect('scale clip high', avs2.scale(8191, 255, 1), 32767)
expect('scale clip low', avs2.scale(-8192, 255, 1), -32768)
expect('scale equal distances 255', avs2.scale(200, 255, 255), 199)
expect('skip -3 1/2 half up', avs2.scale_skip(-3, 1, 2), -1)
expect('skip 3 1/2', avs2.scale_skip(3, 1, 2), 2)
expect('skip -5 3/2', avs2.scale_skip(-5, 3, 2), -7)
expect('skip -2 1/4', avs2.scale_skip(-2, 1, 4), 0)
expect('skip -1 2/3', avs2.scale_skip(-1, 2, 3), -1)
expect('skip -4097 1/2', avs2.scale_skip(-4097, 1, 2), -2048)
expect('skip zero', avs2.scale_skip(0, 7, 3), 0)
expect('skip clip high', avs2.scale_skip(8191, 255, 1), 32767)
expect('skip clip low', avs2.scale_skip(-8192, 255, 1), -32768)
expect('biskip -3 1/2', avs2.scale_biskip(-3, 1, 2), -1)
expect('biskip 3 1/2', avs2.scale_biskip(3, 1, 2), 1)
expect('biskip -5 3/2', avs2.scale_biskip(-5, 3, 2), -7)
expect('biskip -1 2/3', avs2.scale_biskip(-1, 2, 3), 0)
expect('biskip 7 1/3', avs2.scale_biskip(7, 1, 3), 2)
expect('biskip -4097 1/2', avs2.scale_biskip(-4097, 1, 2), -2048)
expect('biskip zero', avs2.scale_biskip(0, 5, 3), 0)
expect('biskip clip high', avs2.scale_biskip(8191, 255, 1), 32767)
expect('biskip clip low', avs2.scale_biskip(-8192, 255, 1), -32768)
expect('negate clip', avs2.negate(avs2.scale_biskip(-8192, 255, 1)), 32767)
expect('negate', avs2.negate(-32767), 32767)
expect('median', avs2.median3(5, -2, 9), 5)
expect('median vector', avs2.median_vector((7, 0), (0, -4), (1, 3)), (1, 0))

# INTERPOLATION

ramp = np.tile(np.arange(23) * 10, (23, 1))
expect('half-pel ramp', avs2.interpolate_tile(ramp, 2, 0)[5].tolist(), [10 * i + 35 for i in range(16)])
expect('quarter-pel ramp', avs2.interpolate_tile(ramp, 1, 0)[0].tolist(), [10 * i + 32 for i in range(16)])
expect('vertical of ramp', avs2.interpolate_tile(ramp.T, 0, 3)[:, 2].tolist(), [10 * j + 38 for j in range(16)])
pair = np.zeros((23, 23), dtype=np.int64)
pair[3, 3] = pair[3, 4] = 255
expect('unrounded first stage', int(avs2.interpolate_tile(pair, 2, 2)[0, 0]), 199)
expect('one-dimensional clip', int(avs2.interpolate_tile(pair, 2, 0)[0, 0]), 255)
expect('intermediate value', int(avs2.intermediate_rows(pair, 2)[3, 0]), 20400)
expect('average rounds up', avs2.average([3], [4]).tolist(), [4])


def interpolate_loops(patch, fx, fy):
    out = [[0] * 16 for _ in range(16)]
    for j in range(16):
        for i in range(16):
            if fx == 0 and fy == 0:
                out[j][i] = int(patch[j + 3][i + 3])
                continue
            if fy == 0:
                s = sum(avs2.LUMA_TAPS[fx][t] * int(patch[j + 3][i + t]) for t in range(8))
                out[j][i] = min(max((s + 32) >> 6, 0), 255)
                continue
            if fx == 0:
                s = sum(avs2.LUMA_TAPS[fy][t] * int(patch[j + t][i + 3]) for t in range(8))
                out[j][i] = min(max((s + 32) >> 6, 0), 255)
                continue
            rows = [sum(avs2.LUMA_TAPS[fx][t] * int(patch[j + u][i + t]) for t in range(8)) for u in range(8)]
            s = sum(avs2.LUMA_TAPS[fy][u] * rows[u] for u in range(8))
            out[j][i] = min(max((s + 2048) >> 12, 0), 255)
    return out


rng = np.random.default_rng(5)
for fx in range(4):
    for fy in range(4):
        patch = rng.integers(0, 256, (23, 23))
        expect('filter %d,%d' % (fx, fy), avs2.interpolate_tile(patch, fx, fy).tolist(),
               interpolate_loops(patch, fx, fy))

# SATD

expect('satd flat', avs2.satd4x4(np.ones((4, 4))), 8)
expect('satd ramp rows', avs2.satd4x4(np.tile([1, 2, 3, 4], (4, 1))), 32)
expect('satd impulse', avs2.satd4x4(np.pad([[3]], ((0, 3), (0, 3)))), 24)
source = rng.integers(0, 256, (16, 16))
prediction = rng.integers(0, 256, (16, 16))
loops = [avs2.satd4x4(source[4 * (n // 4):4 * (n // 4) + 4, 4 * (n % 4):4 * (n % 4) + 4]
                      - prediction[4 * (n // 4):4 * (n // 4) + 4, 4 * (n % 4):4 * (n % 4) + 4]) for n in range(16)]
expect('tile satds order', avs2.tile_satds(source, prediction), loops)

# REFERENCE CONTENT AND REQUESTS

expect('pixel', int(m.reference_pixels(0, 0, 10, 20, 128, 128)), 80)
expect('pixel padded', int(m.reference_pixels(1, 2, -5, 3, 128, 128)), 93)
expect('origin', m.request_origin(16, 32, (-7, 13), 128, 128), (11, 32))
expect('origin clipped left', m.request_origin(0, 0, (-400, 0), 128, 128), (-22, -3))
expect('origin clipped right', m.request_origin(112, 0, (200, 0), 128, 128), (127, -3))
for mv in [(-400, 9), (203, -3000), (5, 6000), (-8000, -8000)]:
    c = m.Candidate(3, 'X', [(0, 1)], [(mv, m.ZERO)])
    clipped = m.predict_tile(c, 112, 48, (mv, m.ZERO), 128, 64)
    unclipped = avs2.interpolate_tile(m.fetch_patch(0, 1, 112 + (mv[0] >> 2) - 3, 48 + (mv[1] >> 2) - 3, 128, 64),
                                      mv[0] & 3, mv[1] & 3)
    expect('clipped origin %s' % (mv,), clipped.tolist(), unclipped.tolist())

# CANDIDATES

b_settings = Settings(tag=1, bframe=1, lam=10, width=128, height=128, dist=(2, 3, 1, 4), col=(1, 4, 2, 2))
f_settings = Settings(tag=2, bframe=0, lam=10, width=128, height=128, dist=(2, 3, 1, 4), col=(1, 4, 2, 2))
neighbors = {'F': Motion(m.ZERO, (8, -4), 2, 0, 1), 'G': Motion((5, 6), m.ZERO, 1, 2, 0),
             'C': Motion((1, 1), (2, 2), 3, 0, 0), 'A': Motion((7, 7), (9, 9), 3, 0, 0),
             'B': INTRA, 'D': Motion((-3, -3), m.ZERO, 1, 0, 0)}
col = [Motion(m.ZERO, (10, -6), 2, 0, 1)]
b_list = m.candidate_list(b_settings, col, neighbors)
expect('B temporal', (b_list[0].vectors, b_list[0].hyps), ([((5, -3), (-7, 4))], [(0, 0), (1, 0)]))
expect('B BID', (b_list[1].vectors, b_list[1].hyps), ([((1, 1), (2, 2))], [(0, 0), (1, 0)]))
expect('B BWD', (b_list[2].vectors, b_list[2].hyps), ([((8, -4), m.ZERO)], [(1, 1)]))
expect('B SYM', (b_list[3].vectors, b_list[3].hyps), ([((1, 1), (-2, -2))], [(0, 0), (1, 0)]))
expect('B FWD', (b_list[4].vectors, b_list[4].hyps), ([((5, 6), m.ZERO)], [(0, 2)]))
expect('B median 0', m.median_predictor(b_settings, neighbors, 0), (1, 1))
expect('B median 1', m.median_predictor(b_settings, neighbors, 1), (2, 2))
f_list = m.candidate_list(f_settings, col, neighbors)
expect('F temporal', (f_list[0].vectors, f_list[0].hyps), ([((5, -3), m.ZERO)], [(0, 0)]))
expect('F DUAL_1ST', (f_list[1].vectors, f_list[1].hyps), ([((1, 1), (2, 2))], [(0, 0), (0, 0)]))
expect('F DUAL_2ND', (f_list[2].vectors, f_list[2].hyps), ([((7, 7), (9, 9))], [(0, 0), (0, 0)]))
expect('F SINGLE_1ST', (f_list[3].vectors, f_list[3].hyps), ([((5, 6), m.ZERO)], [(0, 2)]))
expect('F SINGLE_2ND', (f_list[4].vectors, f_list[4].hyps), ([((-3, -3), m.ZERO)], [(0, 0)]))
empty = dict.fromkeys(m.NEIGHBOR_ORDER, INTRA)
f_empty = m.candidate_list(f_settings, [INTRA], empty)
expect('F defaults', [(c.vectors, c.hyps) for c in f_empty[1:]],
       [([(m.ZERO, m.ZERO)], [(0, 0), (0, 1)])] * 2 + [([(m.ZERO, m.ZERO)], [(0, 0)])] * 2)
quad = m.temporal_candidate(b_settings, [col[0], INTRA, col[0], INTRA], neighbors)
expect('quadrant of tile', [quad.vectors_for_tile(i, j, 64) for (i, j) in [(1, 1), (2, 1), (3, 3)]],
       [((5, -3), (-7, 4)), ((1, 1), (2, 2)), ((1, 1), (2, 2))])
negative = [Motion((-3, 7), m.ZERO, 1, 1, 0)]
expect('F temporal skip rounding', m.temporal_candidate(f_settings, negative, neighbors).vectors, [((-1, 4), m.ZERO)])
expect('B temporal biskip rounding', m.temporal_candidate(b_settings, negative, neighbors).vectors, [((-1, 3), (2, -5))])
indexed = {'F': INTRA, 'G': INTRA, 'C': INTRA, 'A': Motion((12, -7), (5, 5), 3, 1, 2),
           'B': Motion((-9, 4), m.ZERO, 1, 3, 0), 'D': Motion((3, 20), (-6, 8), 3, 2, 0)}
expect('F median by index, D for C', m.median_predictor(f_settings, indexed, 0), (6, 2))
expect('B median keeps list 0', m.median_predictor(b_settings, indexed, 0), (3, 4))
expect('B median keeps list 1', m.median_predictor(b_settings, indexed, 1), (0, 5))

# NEIGHBOR STORE

one, two, three, four = [Motion((n, n), m.ZERO, 1, 0, 0) for n in (1, 2, 3, 4)]
store = m.NeighborStore()
store.apply(m.WriteBack(0, 7, 8, 1, 0, one))
store.apply(m.WriteBack(7, 0, 1, 8, 1, two))
expect('left column', store.read(63, 56, 64, 0, 128, 128), two)
expect('right of CTU', store.read(128, 0, 64, 0, 128, 128), INTRA)
store.apply(m.WriteBack(8, 7, 8, 1, 1, three))
expect('above row', store.read(0, 63, 0, 64, 128, 128), one)
expect('above corner column', store.read(63, 63, 0, 64, 128, 128), two)
expect('above right', store.read(64, 63, 0, 64, 128, 128), three)
expect('current rows right', store.read(64, 80, 0, 64, 128, 128), INTRA)
store.apply(m.WriteBack(0, 8, 2, 1, 0, four))
store.apply(m.WriteBack(0, 8, 1, 1, 0, one))
expect('latest write', [store.read(x, 64, 0, 64, 128, 128) for x in (0, 8)], [one, four])
store.apply(m.WriteBack(2, 8, 1, 1, 1, one))
expect('unwritten right column', store.left[0], INTRA)
expect('corner', store.read(63, 63, 64, 64, 128, 128), two)
expect('outside', store.read(-1, 70, 0, 64, 128, 128), INTRA)

# COST AND DECISION

expect('accumulate cancel', m.accumulate(100, [50, 60, 70], 200), (280, 1))
expect('accumulate saturates', m.accumulate(m.COST_MAX - 10, [5, 20], None), (m.COST_MAX, None))
desc = m.Descriptor(16, 32, 1, 0, 0, 0, 0x41, 3, 9)
header = m.decision_beats(desc, b_list[2], 1234)[0]
expect('header', header, 9 | 2 << 8 | 1234 << 11 | 1 << 32 | 1 << 36 | 0x41 << 41)
expect('vector beat', m.decision_beats(desc, b_list[3], 5)[1], 1 | 1 << 16 | 0xFFFE << 32 | 0xFFFE << 48)
expect('saturated flag', m.decision_beats(desc, b_list[0], m.COST_MAX)[0] >> 40 & 1, 1)

# CASES AGAINST THEIR DECISIONS

cases = os.path.join(ROOT, 'tests', 'cases')
for name in sorted(os.listdir(cases)):
    folder = os.path.join(cases, name)
    if not os.path.isdir(folder):
        continue
    case = m.load_case(folder)
    _, decisions, problems = m.run(case)
    expect('case %s decisions' % name, decisions == case.decisions, True)
    expect('case %s stimulus' % name, problems, [])

for f in failures:
    print('FAIL ' + f)
print('model check: %d failures' % len(failures))
sys.exit(1 if failures else 0)
