#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import avs2  # noqa: E402
from avs2 import scale, scale_skip, scale_biskip, negate, median_vector, interpolate_tile, average, tile_satds  # noqa: E402

COST_MAX = (1 << 20) - 1
RING_NODE = 5
ZERO = (0, 0)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# MOTION ENTRY

@dataclass(frozen=True)
class Motion:
    mv0: tuple = ZERO
    mv1: tuple = ZERO
    dir: int = 0
    ref0: int = 0
    ref1: int = 0

    def has(self, h):
        return bool(self.dir & (1 << h))


INTRA = Motion()


def unpack_entry(word):
    return Motion(mv0=(signed(word, 14), signed(word >> 14, 14)),
                  mv1=(signed(word >> 28, 14), signed(word >> 42, 14)),
                  dir=(word >> 56) & 3, ref0=(word >> 58) & 3, ref1=(word >> 60) & 3)


def pack_entry(m):
    for v in m.mv0 + m.mv1:
        assert -8192 <= v <= 8191, "motion entry vector out of 14 bits"
    mask = 0x3FFF
    return ((m.mv0[0] & mask) | (m.mv0[1] & mask) << 14 | (m.mv1[0] & mask) << 28
            | (m.mv1[1] & mask) << 42 | m.dir << 56 | m.ref0 << 58 | m.ref1 << 60)


# DESCRIPTOR AND WRITE-BACK

@dataclass
class Descriptor:
    x: int
    y: int
    size: int
    ctu_first: int
    win_first: int
    et_off: int
    pic_tag: int
    fence: int
    cu_id: int
    wait_idle: int = 0
    measure: int = 0
    hold_wb: int = 0

    @property
    def pixels(self):
        return 16 << self.size

    def word(self):
        return (self.x | self.y << 12 | self.size << 24 | self.ctu_first << 26 | self.win_first << 27
                | self.et_off << 28 | self.pic_tag << 29 | (self.fence & 255) << 37 | self.cu_id << 45
                | self.wait_idle << 64 | self.measure << 65 | self.hold_wb << 66)


def unpack_descriptor(word):
    return Descriptor(x=word & 0xFFF, y=(word >> 12) & 0xFFF, size=(word >> 24) & 3,
                      ctu_first=(word >> 26) & 1, win_first=(word >> 27) & 1, et_off=(word >> 28) & 1,
                      pic_tag=(word >> 29) & 255, fence=(word >> 37) & 255, cu_id=(word >> 45) & 255,
                      wait_idle=(word >> 64) & 1, measure=(word >> 65) & 1, hold_wb=(word >> 66) & 1)


@dataclass
class WriteBack:
    x8: int
    y8: int
    w8: int
    h8: int
    close: int
    motion: Motion
    after_dec: int = 0

    def header(self):
        return self.x8 | self.y8 << 9 | (self.w8 - 1) << 18 | (self.h8 - 1) << 21 | self.close << 24

    def word(self):
        return pack_entry(self.motion) | self.header() << 64 | self.after_dec << 128

    def positions(self):
        return {(self.x8 + i, self.y8 + j) for j in range(self.h8) for i in range(self.w8)}


def unpack_write_back(word):
    header = (word >> 64) & ((1 << 64) - 1)
    return WriteBack(x8=header & 511, y8=(header >> 9) & 511, w8=((header >> 18) & 7) + 1,
                     h8=((header >> 21) & 7) + 1, close=(header >> 24) & 1,
                     motion=unpack_entry(word & ((1 << 64) - 1)), after_dec=(word >> 128) & 0xFFFFFFFF)


# SETTINGS

@dataclass
class Settings:
    tag: int
    bframe: int
    lam: int
    width: int
    height: int
    dist: tuple
    col: tuple


def ring_word(addr, data):
    return (data & 0xFFFFF) | addr << 20 | RING_NODE << 26 | 1 << 30


def settings_ring_words(settings, set_index):
    base = 16 * set_index
    s = settings
    words = [ring_word(base + 1, s.lam), ring_word(base + 2, s.width), ring_word(base + 3, s.height),
             ring_word(base + 4, s.dist[0] | s.dist[1] << 8), ring_word(base + 5, s.dist[2] | s.dist[3] << 8),
             ring_word(base + 6, s.col[0] | s.col[1] << 8), ring_word(base + 7, s.col[2] | s.col[3] << 8),
             ring_word(base + 0, s.tag | s.bframe << 8)]
    return words


def settings_from_ring(words):
    registers = [[0] * 8 for _ in range(2)]
    valid = [False, False]
    for word in words:
        node = (word >> 26) & 15
        if node != RING_NODE or (word >> 31) & 1 or not (word >> 30) & 1:
            continue
        addr = (word >> 20) & 63
        set_index, offset = addr >> 4, addr & 15
        if set_index > 1 or offset > 7:
            continue
        registers[set_index][offset] = word & 0xFFFFF
        valid[set_index] = offset == 0
    held = {}
    for s in range(2):
        if not valid[s]:
            continue
        r = registers[s]
        tag = r[0] & 255
        assert tag not in held, "two valid settings sets carry one picture tag"
        held[tag] = Settings(tag=tag, bframe=(r[0] >> 8) & 1, lam=r[1], width=r[2] & 0xFFF,
                             height=r[3] & 0xFFF,
                             dist=tuple(avs2.distance((r[4 + i // 2] >> (8 * (i & 1))) & 255) for i in range(4)),
                             col=tuple(avs2.distance((r[6 + i // 2] >> (8 * (i & 1))) & 255) for i in range(4)))
    return held


# REFERENCE PICTURES

def reference_pixels(lst, ref, xs, ys, width, height):
    xc = np.clip(np.asarray(xs, dtype=np.int64), 0, width - 1)
    yc = np.clip(np.asarray(ys, dtype=np.int64), 0, height - 1)
    value = ((xc * 5 + yc * 3) >> 1) + ((xc * yc) >> 6) + ((xc ^ (yc * 3)) & 31) + 40 * lst + 20 * ref
    return value & 255


def fetch_patch(lst, ref, ox, oy, width, height):
    cols = ox + np.arange(avs2.PATCH)
    rows = oy + np.arange(avs2.PATCH)
    return reference_pixels(lst, ref, cols[None, :], rows[:, None], width, height)


def request_origin(tx, ty, mv, width, height):
    ox = tx + (mv[0] >> 2) - 3
    oy = ty + (mv[1] >> 2) - 3
    return avs2.clip(ox, -22, width - 1), avs2.clip(oy, -22, height - 1)


# NEIGHBOR STORE

NEIGHBOR_ORDER = ('F', 'G', 'C', 'A', 'B', 'D')


def neighbor_positions(x, y, size):
    return {'F': (x - 1, y + size - 1), 'G': (x + size - 1, y - 1), 'C': (x + size, y - 1),
            'A': (x - 1, y), 'B': (x, y - 1), 'D': (x - 1, y - 1)}


class NeighborStore:
    """Current CTU registers, left column, corner and the above row of 8x8 entries.

    Unwritten positions hold the zero entry, which reads as dir 0 exactly like an
    unavailable one.
    """

    def __init__(self):
        self.current = [[INTRA] * 8 for _ in range(8)]
        self.left = [INTRA] * 8
        self.corner = INTRA
        self.above = {}
        self.closes = 0

    def apply(self, wb):
        for (px8, py8) in sorted(wb.positions()):
            self.current[py8 & 7][px8 & 7] = wb.motion
        if wb.close:
            column = wb.x8 & ~7
            self.corner = self.above.get(column + 7, INTRA)
            for i in range(8):
                self.above[column + i] = self.current[7][i]
            self.left = [self.current[j][7] for j in range(8)]
            self.current = [[INTRA] * 8 for _ in range(8)]
            self.closes += 1

    def read(self, px, py, ctu_x, ctu_y, width, height):
        if px < 0 or py < 0 or px >= width or py >= height:
            return INTRA
        if py >= ctu_y:
            if px >= ctu_x + 64:
                return INTRA
            if px >= ctu_x:
                return self.current[(py - ctu_y) >> 3][(px - ctu_x) >> 3]
            assert px >= ctu_x - 8
            return self.left[(py - ctu_y) >> 3]
        assert py >= ctu_y - 8
        if px < ctu_x:
            assert px >= ctu_x - 8
            return self.corner
        return self.above.get(px >> 3, INTRA)


def read_neighbors(store, x, y, size, width, height):
    ctu_x, ctu_y = x & ~63, y & ~63
    return {name: store.read(px, py, ctu_x, ctu_y, width, height)
            for name, (px, py) in neighbor_positions(x, y, size).items()}


# CANDIDATES

B_NAMES = ('TEMPORAL', 'BID', 'BWD', 'SYM', 'FWD')
F_NAMES = ('TEMPORAL', 'DUAL_1ST', 'DUAL_2ND', 'SINGLE_1ST', 'SINGLE_2ND')


@dataclass
class Candidate:
    index: int
    name: str
    hyps: list                # (list, ref) of hypothesis 0 and, for two hypotheses, 1
    vectors: list             # (mv0, mv1) per quadrant in raster order, one set unless quad
    quad: bool = False

    @property
    def dual(self):
        return len(self.hyps) == 2

    @property
    def bits(self):
        return min(self.index + 1, 4)

    def vectors_for_tile(self, i, j, size):
        if not self.quad:
            return self.vectors[0]
        half = size // 32
        return self.vectors[(j // half) * 2 + (i // half)]


def scale_vector(mv, dd, ds, rounding=scale):
    return (rounding(mv[0], dd, ds), rounding(mv[1], dd, ds))


def negate_vector(v):
    return (negate(v[0]), negate(v[1]))


def median_predictor(settings, neighbors, h):
    """Component-wise median of A, B and C (D when C reads dir 0) for hypothesis h."""
    third = neighbors['C'] if neighbors['C'].dir != 0 else neighbors['D']
    scaled = []
    for n in (neighbors['A'], neighbors['B'], third):
        if n.has(h):
            mv, ref = (n.mv0, n.ref0) if h == 0 else (n.mv1, n.ref1)

            # each list of a B picture has one reference, so its scaling keeps the distance
            if settings.bframe:
                dd = ds = settings.dist[h]
            else:
                dd, ds = settings.dist[0], settings.dist[ref]
            scaled.append(scale_vector(mv, dd, ds))
        else:
            scaled.append(ZERO)
    return median_vector(*scaled)


def temporal_vectors(settings, entry, neighbors):
    if entry.dir == 0:
        mv0 = median_predictor(settings, neighbors, 0)
        mv1 = median_predictor(settings, neighbors, 1) if settings.bframe else ZERO
        return (mv0, mv1)
    mv, ref = (entry.mv0, entry.ref0) if entry.has(0) else (entry.mv1, entry.ref1)
    ds = settings.col[ref]
    if not settings.bframe:
        return (scale_vector(mv, settings.dist[0], ds, scale_skip), ZERO)
    mv0 = scale_vector(mv, settings.dist[0], ds, scale_biskip)
    mv1 = negate_vector(scale_vector(mv, settings.dist[1], ds, scale_biskip))
    return (mv0, mv1)


def temporal_candidate(settings, col_entries, neighbors):
    vectors = [temporal_vectors(settings, e, neighbors) for e in col_entries]
    hyps = [(0, 0), (1, 0)] if settings.bframe else [(0, 0)]
    return Candidate(0, 'TEMPORAL', hyps, vectors, quad=len(col_entries) == 4)


def find(neighbors, dirs, nth=1):
    count = 0
    for name in NEIGHBOR_ORDER:
        if neighbors[name].dir in dirs:
            count += 1
            if count == nth:
                return neighbors[name]
    return None


def spatial_candidates(settings, neighbors):
    if settings.bframe:
        return b_spatial(settings, neighbors)
    return f_spatial(neighbors)


def b_spatial(settings, neighbors):
    both = find(neighbors, {3})
    if both:
        bid = Candidate(1, 'BID', [(0, both.ref0), (1, both.ref1)], [(both.mv0, both.mv1)])
    else:
        forward = find(neighbors, {1, 3})
        backward = find(neighbors, {2, 3})
        mv0, ref0 = (forward.mv0, forward.ref0) if forward else (ZERO, 0)
        mv1, ref1 = (backward.mv1, backward.ref1) if backward else (ZERO, 0)
        bid = Candidate(1, 'BID', [(0, ref0), (1, ref1)], [(mv0, mv1)])

    source = find(neighbors, {2}) or find(neighbors, {3})
    mv, ref = (source.mv1, source.ref1) if source else (ZERO, 0)
    bwd = Candidate(2, 'BWD', [(1, ref)], [(mv, ZERO)])

    source = find(neighbors, {3}) or find(neighbors, {1})
    mv0 = source.mv0 if source else ZERO
    mv1 = negate_vector(scale_vector(mv0, settings.dist[1], settings.dist[0]))
    sym = Candidate(3, 'SYM', [(0, 0), (1, 0)], [(mv0, mv1)])

    source = find(neighbors, {1}) or find(neighbors, {3})
    mv, ref = (source.mv0, source.ref0) if source else (ZERO, 0)
    fwd = Candidate(4, 'FWD', [(0, ref)], [(mv, ZERO)])
    return [bid, bwd, sym, fwd]


def f_spatial(neighbors):
    def dual(index, name, entry):
        if entry is None:
            return Candidate(index, name, [(0, 0), (0, 1)], [(ZERO, ZERO)])
        return Candidate(index, name, [(0, entry.ref0), (0, entry.ref1)], [(entry.mv0, entry.mv1)])

    def single(index, name, entry):
        if entry is None:
            return Candidate(index, name, [(0, 0)], [(ZERO, ZERO)])
        return Candidate(index, name, [(0, entry.ref0)], [(entry.mv0, ZERO)])

    first3 = find(neighbors, {3})
    first1 = find(neighbors, {1})
    return [dual(1, 'DUAL_1ST', first3),
            dual(2, 'DUAL_2ND', find(neighbors, {3}, 2) or first3),
            single(3, 'SINGLE_1ST', first1),
            single(4, 'SINGLE_2ND', find(neighbors, {1}, 2) or first1)]


def collocated_entries(window, ctu_slot, x, y, size):
    bx, by = (x & 63) >> 4, (y & 63) >> 4
    if size == 16:
        blocks = [(bx, by)]
    else:
        step = size // 32
        blocks = [(bx + dx * step, by + dy * step) for dy in (0, 1) for dx in (0, 1)]
    return [window[16 * ctu_slot + 4 * b_y + b_x] for (b_x, b_y) in blocks]


def candidate_list(settings, col_entries, neighbors):
    return [temporal_candidate(settings, col_entries, neighbors)] + spatial_candidates(settings, neighbors)


# PREDICTION AND COST

def tiles(x, y, size):
    n = size // 16
    return [(i, j, x + 16 * i, y + 16 * j) for j in range(n) for i in range(n)]


def predict_tile(candidate, tx, ty, vectors, width, height, requests=None):
    predictions = []
    for h, (lst, ref) in enumerate(candidate.hyps):
        mv = vectors[h]
        ox, oy = request_origin(tx, ty, mv, width, height)
        if requests is not None:
            requests.append((h, ox, oy, ref, lst))
        # a clipped origin yields the same pixels because the cache replicates the edges
        patch = fetch_patch(lst, ref, ox, oy, width, height)
        predictions.append(interpolate_tile(patch, mv[0] & 3, mv[1] & 3))
    if len(predictions) == 1:
        return predictions[0]
    return average(predictions[0], predictions[1])


def candidate_block_satds(candidate, x, y, size, source, width, height, requests=None):
    satds = []
    for (i, j, tx, ty) in tiles(x, y, size):
        prediction = predict_tile(candidate, tx, ty, candidate.vectors_for_tile(i, j, size), width, height, requests)
        ox, oy = tx & 63, ty & 63
        satds.extend(tile_satds(source[oy:oy + 16, ox:ox + 16], prediction))
    return satds


def accumulate(start, satds, best):
    """Running 20-bit saturated sum; returns (final sum, block index of the cancel or None)."""
    total = start
    cancel = None
    for n, value in enumerate(satds):
        total = min(total + value, COST_MAX)
        if cancel is None and best is not None and total >= best:
            cancel = n
    return total, cancel


@dataclass
class CuResult:
    k: int
    desc: Descriptor
    settings: Settings
    candidates: list
    sums: list
    cancels: list             # (tile, block) of the cancel, or None, per candidate
    winner: int
    cost: int
    beats: list
    neighbors: dict
    col_entries: list
    fence: int


def decide(candidates, x, y, size, source, settings, et_off):
    best = None
    winner = None
    sums, cancels = [], []
    for c in candidates:
        start = min(settings.lam * c.bits, COST_MAX)
        satds = candidate_block_satds(c, x, y, size, source, settings.width, settings.height)
        total, cancel = accumulate(start, satds, best)
        sums.append(total)
        cancels.append(None if et_off or cancel is None else divmod(cancel, 16))

        # a candidate that reaches the best can never win, so et_off changes only the cancel record
        if cancel is None and (best is None or total < best):
            best, winner = total, c.index
    return winner, best, sums, cancels


def decision_beats(desc, candidate, cost):
    header = (desc.cu_id | candidate.index << 8 | cost << 11 | int(candidate.dual) << 31
              | candidate.hyps[0][1] << 32 | (candidate.hyps[1][1] if candidate.dual else 0) << 34
              | len(candidate.vectors) << 36 | int(cost == COST_MAX) << 40 | desc.pic_tag << 41)
    beats = [header]
    for mv0, mv1 in candidate.vectors:
        if not candidate.dual:
            mv1 = ZERO
        beats.append((mv0[0] & 0xFFFF) | (mv0[1] & 0xFFFF) << 16 | (mv1[0] & 0xFFFF) << 32 | (mv1[1] & 0xFFFF) << 48)
    return beats


# CASE FILES

@dataclass
class Case:
    ring: list
    descriptors: list
    source: list              # 64x64 uint8 arrays, one per CTU in stream order
    windows: list             # 256 motion entries (as Motion) per window
    write_backs: list
    width: int
    height: int
    pictures: int
    decisions: list = None


FILES = (('counts.hex', 32), ('ring.hex', 32), ('desc.hex', 128), ('src.hex', 128),
         ('mvf.hex', 64), ('nwb.hex', 192), ('dec.hex', 64))


def source_words(ctu):
    blocks = np.asarray(ctu, dtype=np.uint8).reshape(16, 4, 16, 4).transpose(0, 2, 1, 3).reshape(256, 16)
    return [bytes(b[::-1]).hex() for b in blocks]


def source_ctu(lines):
    # a word's text runs from pixel 15 down to pixel 0
    blocks = np.stack([np.frombuffer(bytes.fromhex(h)[::-1], dtype=np.uint8) for h in lines])
    return blocks.reshape(16, 16, 4, 4).transpose(0, 2, 1, 3).reshape(64, 64)


def case_lines(case, decisions):
    mvf = [pack_entry(m) for w in case.windows for m in w]
    src = [h for ctu in case.source for h in source_words(ctu)]
    counts = [len(case.ring), len(case.descriptors), len(src), len(mvf), len(case.write_backs),
              len(decisions), case.width, case.height, case.pictures]
    return {
        'counts.hex': ['%08x' % v for v in counts],
        'ring.hex': ['%08x' % v for v in case.ring],
        'desc.hex': ['%032x' % d.word() for d in case.descriptors],
        'src.hex': src,
        'mvf.hex': ['%016x' % v for v in mvf],
        'nwb.hex': ['%048x' % w.word() for w in case.write_backs],
        'dec.hex': ['%016x' % v for v in decisions],
    }


def write_case(folder, case, decisions):
    os.makedirs(folder, exist_ok=True)
    for name, lines in case_lines(case, decisions).items():
        with open(os.path.join(folder, name), 'w') as f:
            f.write(''.join(line + '\n' for line in lines))


def read_lines(folder, name):
    with open(os.path.join(folder, name)) as f:
        return [line.strip() for line in f if line.strip()]


def load_case(folder):
    counts = [int(v, 16) for v in read_lines(folder, 'counts.hex')]
    src = read_lines(folder, 'src.hex')
    mvf = [unpack_entry(int(v, 16)) for v in read_lines(folder, 'mvf.hex')]
    case = Case(ring=[int(v, 16) for v in read_lines(folder, 'ring.hex')],
                descriptors=[unpack_descriptor(int(v, 16)) for v in read_lines(folder, 'desc.hex')],
                source=[source_ctu(src[n:n + 256]) for n in range(0, len(src), 256)],
                windows=[mvf[n:n + 256] for n in range(0, len(mvf), 256)],
                write_backs=[unpack_write_back(int(v, 16)) for v in read_lines(folder, 'nwb.hex')],
                width=counts[6], height=counts[7], pictures=counts[8])
    lengths = [len(case.ring), len(case.descriptors), len(src), len(mvf), len(case.write_backs)]
    assert lengths == counts[:5], 'counts.hex does not match the files'
    if os.path.exists(os.path.join(folder, 'dec.hex')):
        case.decisions = [int(v, 16) for v in read_lines(folder, 'dec.hex')]
        assert len(case.decisions) == counts[5]
    return case


# UNIT

def unwrap_fence(fence, previous):
    diff = (fence - previous) & 255
    return previous + diff if diff < 128 else previous - (256 - diff)


def sendable_before(write_backs, k):
    """Write-backs the testbench may send before decision k arrives (they go in order)."""
    for j, wb in enumerate(write_backs):
        if wb.after_dec > k:
            return j
    return len(write_backs)


def run(case, candidates_only=False):
    """Run every CU of a case; returns (results, decision beats, stimulus problems)."""
    held = settings_from_ring(case.ring)
    store = NeighborStore()
    applied = 0
    fence = 0
    ctu_seq = win_seq = -1
    ctu_x = ctu_y = window_start = None
    window_ctus = 0
    tag = None
    results, decisions, problems = [], [], []
    ctu_origins = [(d.x & ~63, d.y & ~63) for d in case.descriptors if d.ctu_first]
    closes = 0
    for j, wb in enumerate(case.write_backs):
        corners = {((wb.x8 << 3) & ~63, (wb.y8 << 3) & ~63),
                   (((wb.x8 + wb.w8 - 1) << 3) & ~63, ((wb.y8 + wb.h8 - 1) << 3) & ~63)}
        if len(corners) != 1 or closes >= len(ctu_origins) or corners != {ctu_origins[closes]}:
            problems.append('write-back %d does not lie in CTU %d of the stream' % (j, closes))
        closes += wb.close
    for k, desc in enumerate(case.descriptors):
        settings = held[desc.pic_tag]
        width, height = settings.width, settings.height
        assert (width, height) == (case.width, case.height), 'picture size differs from counts.hex'
        size = desc.pixels
        ctus_per_row = (width + 63) // 64
        if desc.pic_tag != tag and not (desc.ctu_first and desc.win_first):
            problems.append('cu %d: new picture without ctu_first and win_first' % k)
        tag = desc.pic_tag

        # CTU, window and source
        if desc.ctu_first:
            ctu_seq += 1
            ctu_x, ctu_y = desc.x & ~63, desc.y & ~63
        if (desc.x & ~63, desc.y & ~63) != (ctu_x, ctu_y):
            problems.append('cu %d lies outside its CTU' % k)
        raster = (ctu_y // 64) * ctus_per_row + ctu_x // 64
        if desc.win_first:
            win_seq += 1
            window_start = raster
            window_ctus = 0
            if raster % 16:
                problems.append('cu %d: win_first at CTU %d of its picture' % (k, raster))
        if desc.ctu_first:
            window_ctus += 1

        # The slot is taken from the raster index. A stream that skips a CTU would make it
        # differ from a count of CTUs since win_first, so such a stream is refused.
        slot = raster - window_start
        if slot != window_ctus - 1:
            problems.append('cu %d: CTU %d is not the next CTU of its window' % (k, raster))
        if desc.x + size > width or desc.y + size > height:
            problems.append('cu %d extends past the picture' % k)

        # neighbor store at the fence
        fence = unwrap_fence(desc.fence, fence)
        if fence < applied:
            problems.append('cu %d: fence %d moves back from %d' % (k, fence, applied))
        while applied < fence:
            store.apply(case.write_backs[applied])
            applied += 1
        if store.closes != ctu_seq:
            problems.append('cu %d: %d CTU closes counted by its fence, %d expected' % (k, store.closes, ctu_seq))
        reach = sendable_before(case.write_backs, k)
        if fence > reach:
            problems.append('cu %d: fence %d waits for a write-back held behind its own decision' % (k, fence))
        reads = {(px >> 3, py >> 3) for (px, py) in neighbor_positions(desc.x, desc.y, size).values()}
        for j in range(fence, reach):
            wb = case.write_backs[j]
            if wb.close or wb.positions() & reads:
                problems.append('cu %d: write-back %d may race its neighbor reads' % (k, j))
        if desc.hold_wb and fence == 0:
            problems.append('cu %d: hold_wb without a counted write-back' % k)

        neighbors = read_neighbors(store, desc.x, desc.y, size, width, height)
        col_entries = collocated_entries(case.windows[win_seq], slot, desc.x, desc.y, size)
        candidates = candidate_list(settings, col_entries, neighbors)
        if candidates_only:
            results.append(CuResult(k, desc, settings, candidates, None, None, None, None, None,
                                    neighbors, col_entries, fence))
            continue

        winner, cost, sums, cancels = decide(candidates, desc.x, desc.y, size, case.source[ctu_seq],
                                             settings, desc.et_off)
        beats = decision_beats(desc, candidates[winner], cost)
        decisions.extend(beats)
        results.append(CuResult(k, desc, settings, candidates, sums, cancels, winner, cost, beats,
                                neighbors, col_entries, fence))
    return results, decisions, problems


# COMMAND LINE

def describe_candidate(c):
    hyps = ' '.join('l%d/r%d' % h for h in c.hyps)
    vecs = ' '.join('(%d,%d)' % v[0] + ('(%d,%d)' % v[1] if c.dual else '') for v in c.vectors)
    return '%d %-10s %s %s' % (c.index, c.name, hyps, vecs)


def trace_cu(result, case):
    d = result.desc
    s = result.settings
    print('cu %d: id %d %s tag %d at (%d,%d) size %d fence %d et_off %d' % (
        result.k, d.cu_id, 'B' if s.bframe else 'F', d.pic_tag, d.x, d.y, d.pixels, result.fence, d.et_off))
    for name in NEIGHBOR_ORDER:
        n = result.neighbors[name]
        print('  %s dir %d mv0 %s r%d mv1 %s r%d' % (name, n.dir, n.mv0, n.ref0, n.mv1, n.ref1))
    for q, e in enumerate(result.col_entries):
        print('  col %d dir %d mv0 %s r%d mv1 %s r%d' % (q, e.dir, e.mv0, e.ref0, e.mv1, e.ref1))
    ctu_index = sum(1 for r in case.descriptors[:result.k + 1] if r.ctu_first) - 1
    for c, total, cancel in zip(result.candidates, result.sums, result.cancels):
        requests = []
        satds = candidate_block_satds(c, d.x, d.y, d.pixels, case.source[ctu_index], s.width, s.height, requests)
        print('  ' + describe_candidate(c))
        print('    start %d sum %d cancel %s' % (min(s.lam * c.bits, COST_MAX), total,
                                                 'tile %d block %d' % cancel if cancel else '-'))
        print('    tile sums %s' % [sum(satds[n:n + 16]) for n in range(0, len(satds), 16)])
        print('    requests %s' % requests)
    print('  winner %d cost %d beats %s' % (result.winner, result.cost, ' '.join('%016x' % b for b in result.beats)))


def main():
    parser = argparse.ArgumentParser(description='Decisions of a case folder, compared with its dec.hex.')
    parser.add_argument('case')
    parser.add_argument('--cu', type=int, action='append', default=[], help='trace this CU (descriptor order)')
    parser.add_argument('--quiet', action='store_true')
    args = parser.parse_args()

    case = load_case(args.case)
    results, decisions, problems = run(case)
    for p in problems:
        print('stimulus: ' + p)
    position = 0
    mismatches = 0
    for r in results:
        expected = case.decisions[position:position + len(r.beats)] if case.decisions else []
        position += len(r.beats)
        ok = expected == r.beats
        mismatches += not ok
        if not args.quiet or not ok:
            cancels = ''.join('x' if c else '.' for c in r.cancels)
            print('cu %3d id %3d %s (%4d,%4d) %2d  win %d %-10s cost %7d  cancels %s  %s' % (
                r.k, r.desc.cu_id, 'B' if r.settings.bframe else 'F', r.desc.x, r.desc.y, r.desc.pixels,
                r.winner, r.candidates[r.winner].name, r.cost, cancels, 'ok' if ok else 'MISMATCH'))
        if r.k in args.cu:
            trace_cu(r, case)
    if case.decisions is not None and len(case.decisions) != len(decisions):
        mismatches += 1
        print('dec.hex has %d beats, the model %d' % (len(case.decisions), len(decisions)))
    print('%d CUs, %d decision beats, %d mismatching CUs, %d stimulus problems' % (
        len(results), len(decisions), mismatches, len(problems)))
    return 1 if mismatches or problems else 0


if __name__ == '__main__':
    sys.exit(main())
