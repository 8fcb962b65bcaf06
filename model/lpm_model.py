"""Bit-accurate reference model of the monitor, from frame to published grid,
and the register-level rules of STATUS's sticky bits and of ID.

Every value is an exact integer. Widths that the design relies on are checked
on every call, so a wrong width claim raises instead of wrapping silently.
"""

import math

import numpy as np

NUM_BANDS = 8
BINS_PER_BAND = 256
BEATS_PER_FRAME = 256
BINS_PER_BEAT = 8
NUM_OFFSETS = 16
NUM_ROUNDS = 8
GRID_POINTS = 32
TABLE_SIZE = 1024
TRIG_AMPLITUDE = 2047

POLARIZATIONS = ("X", "Y")
FIELD_BITS = 8
BIN_BITS = 32
BEAT_BITS = 256

PRODUCT_BITS = 17
QUAD_BITS = 33
ROUNDED_BITS = 24
SUM_BITS = 32
FOLD_BITS = 36
TRIG_BITS = 12
TERM_BITS = 49
GRID_ACCUMULATOR_BITS = 64
GRID_BITS = 32

ROUND_SHIFT = 9
ROUND_BIAS = 1 << (ROUND_SHIFT - 1)
PHASE_BITS = 16
INDEX_SHIFT = PHASE_BITS - 10
MAX_WINDOW_LOG2 = 8


# Integer helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def require_width(values, bits, name):
    """Raise AssertionError unless every value fits in a signed field of bits."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    array = np.asarray(values, dtype=object if bits > 63 else np.int64)
    if array.size == 0:
        return
    smallest = array.min()
    largest = array.max()
    if smallest < low or largest > high:
        raise AssertionError(
            f"{name} does not fit in {bits} signed bits: range {smallest} .. {largest}")


def sat32(value):
    low = -(1 << (GRID_BITS - 1))
    high = (1 << (GRID_BITS - 1)) - 1
    return max(low, min(high, value))


# Data formats

def bin_fields(word):
    """Return ((X_I, X_Q), (Y_I, Y_Q)) of one 32-bit bin word."""
    fields = [to_signed(word >> (FIELD_BITS * f), FIELD_BITS) for f in range(4)]
    return (fields[0], fields[1]), (fields[2], fields[3])


def bin_word(x_i, x_q, y_i, y_q):
    word = 0
    for f, field in enumerate((x_i, x_q, y_i, y_q)):
        require_width([field], FIELD_BITS, "bin field")
        word |= to_unsigned(field, FIELD_BITS) << (FIELD_BITS * f)
    return word


def frame_words(beats):
    """Split 256 beats into the 2048 bin words of the frame, bin 8t+i from beat t."""
    if len(beats) != BEATS_PER_FRAME:
        raise ValueError(f"a frame has {BEATS_PER_FRAME} beats, got {len(beats)}")
    words = []
    mask = (1 << BIN_BITS) - 1
    for beat in beats:
        if beat < 0 or beat >> BEAT_BITS:
            raise ValueError("a beat is a 256-bit unsigned value")
        for i in range(BINS_PER_BEAT):
            words.append((beat >> (BIN_BITS * i)) & mask)
    return words


def pack_frame(words):
    """Join 2048 bin words into 256 beats, the inverse of frame_words."""
    if len(words) != BEATS_PER_FRAME * BINS_PER_BEAT:
        raise ValueError("a frame has 2048 bins")
    beats = []
    for t in range(BEATS_PER_FRAME):
        beat = 0
        for i in range(BINS_PER_BEAT):
            word = int(words[BINS_PER_BEAT * t + i])
            beat |= to_unsigned(word, BIN_BITS) << (BIN_BITS * i)
        beats.append(beat)
    return beats


def words_to_bins(words):
    """Decode bin words into an int64 array [..., polarization (X, Y), part (I, Q)]."""
    unsigned = np.asarray(words, dtype=np.int64) & 0xFFFFFFFF
    shifts = np.arange(4, dtype=np.int64) * FIELD_BITS
    fields = (unsigned[..., None] >> shifts) & 0xFF
    fields = np.where(fields >= 128, fields - 256, fields)
    return fields.reshape(unsigned.shape + (2, 2))


def unpack_frame(beats):
    """Return the frame as int64 [band 8][bin 256][polarization (X, Y)][part (I, Q)]."""
    bins = words_to_bins(frame_words(beats))
    return bins.reshape(NUM_BANDS, BINS_PER_BAND, 2, 2)


def capture_words(band_words):
    """Pack one band's 256 bin words into its 32 capture words (bin n in word n[7:3])."""
    if len(band_words) != BINS_PER_BAND:
        raise ValueError("a band has 256 bins")
    words = []
    for w in range(BINS_PER_BAND // BINS_PER_BEAT):
        word = 0
        for i in range(BINS_PER_BEAT):
            word |= to_unsigned(int(band_words[BINS_PER_BEAT * w + i]), BIN_BITS) << (BIN_BITS * i)
        words.append(word)
    return words


# Partition sums

def round_product(x):
    """Round a quad product part to 24 bits, half up: (x + 256) >>> 9."""
    return (x + ROUND_BIAS) >> ROUND_SHIFT


def partition_sums(own, partner):
    """Sums C(k) for k = 1 .. 16 of one polarization.

    own and partner are int arrays [..., bin 256, part (I, Q)]. The result is
    int64 [..., entry k-1, part (I, Q)].
    """
    own = np.asarray(own, dtype=np.int64)
    partner = np.asarray(partner, dtype=np.int64)
    if own.shape[-2:] != (BINS_PER_BAND, 2) or partner.shape != own.shape:
        raise ValueError("own and partner must both be [..., 256, 2]")
    require_width(own, FIELD_BITS, "own bin")
    require_width(partner, FIELD_BITS, "partner bin")

    sums = np.zeros(own.shape[:-2] + (NUM_OFFSETS, 2), dtype=np.int64)
    for k in range(1, NUM_OFFSETS + 1):
        count = BINS_PER_BAND - k
        a_re = own[..., :count, 0]
        a_im = own[..., :count, 1]
        c_re = own[..., k:, 0]
        c_im = own[..., k:, 1]
        b_re = partner[..., :count, 0]
        b_im = partner[..., :count, 1]
        e_re = partner[..., k:, 0]
        e_im = partner[..., k:, 1]

        p1_re = a_re * c_re + a_im * c_im
        p1_im = a_im * c_re - a_re * c_im
        p2_re = b_re * e_re + b_im * e_im
        p2_im = b_re * e_im - b_im * e_re
        require_width([p1_re, p1_im], PRODUCT_BITS, "P1")
        require_width([p2_re, p2_im], PRODUCT_BITS, "P2")

        q_re = p1_re * p2_re - p1_im * p2_im
        q_im = p1_re * p2_im + p1_im * p2_re
        require_width([q_re, q_im], QUAD_BITS, "Q")

        r_re = round_product(q_re)
        r_im = round_product(q_im)
        require_width([r_re, r_im], ROUNDED_BITS, "round(Q)")

        sums[..., k - 1, 0] = r_re.sum(axis=-1)
        sums[..., k - 1, 1] = r_im.sum(axis=-1)

    require_width(sums, SUM_BITS, "C")
    return sums


# Rounds and separations

def partner_band(p, d):
    return (p + d) % NUM_BANDS


def separation(p, d):
    if p + d < NUM_BANDS:
        return d
    return d - NUM_BANDS


def group_partitions(d, s):
    """Partitions whose round d runs at separation s."""
    return [p for p in range(NUM_BANDS) if separation(p, d) == s]


def round_sums(bands, d):
    """C(p, d, k) of every partition: int64 [partition][polarization][entry k-1][part]."""
    own = np.transpose(np.asarray(bands, dtype=np.int64), (0, 2, 1, 3))
    partner = np.roll(own, -d, axis=0)
    return partition_sums(own, partner)


def snapshot_sums(bands):
    """C of all rounds: int64 [round d][partition][polarization][entry k-1][part]."""
    return np.stack([round_sums(bands, d) for d in range(NUM_ROUNDS)])


# Fold

def fold(round_sum, d):
    """F(s, k) of round d >= 1 for its two groups: {s: int64 [entry k-1][part]}."""
    if not 1 <= d < NUM_ROUNDS:
        raise ValueError("only rounds 1 to 7 are folded")
    folds = {}
    for s in (d, d - NUM_BANDS):
        members = group_partitions(d, s)
        total = np.zeros((NUM_OFFSETS, 2), dtype=np.int64)
        for p in members:
            total += round_sum[p, 0] + round_sum[p, 1]
        require_width(total, FOLD_BITS, "F")
        folds[s] = total
    return folds


def snapshot_folds(sums):
    """F(s, k) of rounds 1 to 7; round 0 (s = 0) is not mapped."""
    folds = {}
    for d in range(1, NUM_ROUNDS):
        folds.update(fold(sums[d], d))
    return folds


# Map

def trig_tables():
    """COS and SIN tables, floor(2047 * f(2*pi*i/1024) + 0.5)."""
    cosine = []
    sine = []
    for i in range(TABLE_SIZE):
        angle = 2.0 * math.pi * i / TABLE_SIZE
        cosine.append(math.floor(TRIG_AMPLITUDE * math.cos(angle) + 0.5))
        sine.append(math.floor(TRIG_AMPLITUDE * math.sin(angle) + 0.5))
    require_width(cosine, TRIG_BITS, "COS")
    require_width(sine, TRIG_BITS, "SIN")
    return np.array(cosine, dtype=np.int64), np.array(sine, dtype=np.int64)


COS, SIN = trig_tables()


def phase_step(disp_step, s, k):
    """Step of the phase generator for one (s, k), modulo 2^16."""
    return (disp_step * s * k) % (1 << PHASE_BITS)


def phase(disp_step, s, k, j):
    return (disp_step * s * k * j) % (1 << PHASE_BITS)


def table_index(phi):
    return phi >> INDEX_SHIFT


def map_folds(folds, disp_step):
    """Grid contributions P(j), j = 0 .. 31, of the given folds {s: [entry k-1][part]}."""
    if not 0 <= disp_step < (1 << PHASE_BITS):
        raise ValueError("DISP_STEP is 16 bits")
    separations = []
    offsets = []
    parts_i = []
    parts_q = []
    for s in sorted(folds):
        for k in range(1, NUM_OFFSETS + 1):
            separations.append(s)
            offsets.append(k)
            parts_i.append(folds[s][k - 1, 0])
            parts_q.append(folds[s][k - 1, 1])
    s_column = np.array(separations, dtype=np.int64)[:, None]
    k_column = np.array(offsets, dtype=np.int64)[:, None]
    j_row = np.arange(GRID_POINTS, dtype=np.int64)[None, :]

    phi = (disp_step * s_column * k_column * j_row) % (1 << PHASE_BITS)
    index = phi >> INDEX_SHIFT
    f_i = np.array(parts_i, dtype=np.int64)[:, None]
    f_q = np.array(parts_q, dtype=np.int64)[:, None]
    terms = f_i * COS[index] + f_q * SIN[index]
    require_width(terms, TERM_BITS, "map term")

    # Terms are below 2^48 and there are 224 of them, so int64 holds the sum.
    contributions = [int(value) for value in terms.sum(axis=0)]
    require_width(contributions, GRID_ACCUMULATOR_BITS, "P")
    return contributions


def snapshot_contributions(beats, disp_step):
    """P(j) of one snapshot: frame, partition sums, fold, map."""
    sums = snapshot_sums(unpack_frame(beats))
    return map_folds(snapshot_folds(sums), disp_step)


# Publish

def accumulate(snapshots):
    """Grid accumulators after a window; the snapshots are lists of P(j)."""
    if not 1 <= len(snapshots) <= (1 << MAX_WINDOW_LOG2):
        raise ValueError("a window holds 1 to 256 snapshots")
    totals = [0] * GRID_POINTS
    for contributions in snapshots:
        totals = [total + value for total, value in zip(totals, contributions)]
        require_width(totals, GRID_ACCUMULATOR_BITS, "grid accumulator")
    return totals


def publish(accumulators, result_shift):
    """GRID[j] = sat32(P(j) >>> RESULT_SHIFT)."""
    if not 0 <= result_shift < 64:
        raise ValueError("RESULT_SHIFT is 6 bits")
    require_width(accumulators, GRID_ACCUMULATOR_BITS, "grid accumulator")
    return [sat32(value >> result_shift) for value in accumulators]


# Registers: ID and the sticky bits of STATUS, one core cycle at a time

LPM_ID = 0x4C504D02
LPM_ID_BASE = 0x4C504D00
REVISION_MASK = 0xFF
ADDR_STATUS = 0x0008
ADDR_WORD_MASK = 0xFFFC

STATUS_BUSY = 1 << 0
STATUS_RESULT_VALID = 1 << 1
STATUS_FRAME_ERROR = 1 << 2
STATUS_BAND_ERROR = 1 << 3
STATUS_RESULT_OVERRUN = 1 << 4
STATUS_STICKY = STATUS_RESULT_VALID | STATUS_FRAME_ERROR | STATUS_BAND_ERROR | STATUS_RESULT_OVERRUN
STATUS_RESET = 0


def id_revision(id_value):
    """Revision byte of an ID value: 0x01 up to release 1.2, 0x02 from 1.3."""
    if id_value & ~REVISION_MASK != LPM_ID_BASE:
        raise ValueError(f"{id_value:#010x} is not a Cessnock-LPM identifier")
    return id_value & REVISION_MASK


def w1c_mask(address, wdata):
    """Sticky bits that a register write clears: bits 4:1 of a STATUS write."""
    if address & ADDR_WORD_MASK != ADDR_STATUS:
        return 0
    return wdata & STATUS_STICKY


def status_next(sticky, w1c=0, publish=False, drop=False, sq_err=False):
    """Sticky bits at the edge that ends a core cycle.

    sticky holds the bits at the start of the cycle, w1c the bits written 1
    to STATUS in the cycle, and publish, drop and sq_err the set events of
    the cycle. An event wins over a clear of its own bit. A clear of
    result_valid in the cycle of a publish counts as read in time, so that
    publish sets no overrun.
    """
    if sticky & ~STATUS_STICKY:
        raise ValueError(f"STATUS {sticky:#x} has bits that are not sticky")
    kept = sticky & ~(w1c & STATUS_STICKY)
    result = kept
    if publish:
        result |= STATUS_RESULT_VALID
        if kept & STATUS_RESULT_VALID:
            result |= STATUS_RESULT_OVERRUN
    if drop:
        result |= STATUS_FRAME_ERROR
    if sq_err:
        result |= STATUS_BAND_ERROR
    return result
