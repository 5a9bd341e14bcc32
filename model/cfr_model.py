# ============================================================================
# cfr_model.py  Bit-exact reference model of the datapath
# ============================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tables  # noqa: E402

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

POINTS = 2048
HOP = 1024
SLOT_CYCLES = 75
TAKE_SLOTS = 32
TAKE_CYCLES = SLOT_CYCLES * TAKE_SLOTS
FRAME_OFFSET = 3600
FIFO_DEPTH = 4
FADE = 32
# Built iteration limit: one clip lane, 8,427 cycles an iteration
NMAX = 9

DEFAULTS = {
    "iterations": NMAX,
    "carrier_level": 12000,
    "am_depth": 52429,
    "drm_level": 16384,
    "clip_peak": 20000,
    "clip_floor": 1200,
    "mask_low": -10,
    "mask_high": 24,
    "delay": 0,
}

H = np.array(tables.H, dtype=np.int64)
QT = np.array(tables.QT, dtype=np.int64)
WT = np.array(tables.WT, dtype=np.int64)
RSQRT = np.array(tables.R, dtype=np.int64)
ATAN = np.array(tables.A, dtype=np.int64)
KS = tables.KS


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def rnd(x, r):
    """Round half up by r bits: (x + 2^(r-1)) >> r, x for r = 0."""
    if r == 0:
        return x
    return (x + (1 << (r - 1))) >> r


def sat16(x):
    return np.clip(x, -32768, 32767)


def clz32(s):
    s = np.asarray(s, dtype=np.int64)
    n = np.full(s.shape, 32, dtype=np.int64)
    for bit in range(32):
        n = np.where(s >= (np.int64(1) << bit), 31 - bit, n)
    return n


def headroom(*components):
    """Leading zeros of the OR of v ^ (v >> 15) in 15 bits."""
    union = 0
    for values in components:
        values = np.asarray(values, dtype=np.int64)
        if values.size:
            union |= int(np.bitwise_or.reduce((values ^ (values >> 15)) & 0x7FFF, axis=None))
    return 15 - union.bit_length()


# ----------------------------------------------------------------------------
# Trigonometric tables by quadrant
# ----------------------------------------------------------------------------

def _twiddles():
    e = np.arange(POINTS)
    q, r = e >> 9, e & 511
    cos = np.select([q == 0, q == 1, q == 2, q == 3],
                    [QT[r], -QT[512 - r], -QT[r], QT[512 - r]])
    sin = np.select([q == 0, q == 1, q == 2, q == 3],
                    [QT[512 - r], QT[r], -QT[512 - r], -QT[r]])
    return cos.astype(np.int64), sin.astype(np.int64)


def _nco():
    qn = np.array(tables.QN, dtype=np.int64)
    m = np.arange(768)
    q, r = m // 192, m % 192
    sin = np.select([q == 0, q == 1, q == 2, q == 3],
                    [qn[r], qn[192 - r], -qn[r], -qn[192 - r]])
    cos = np.select([q == 0, q == 1, q == 2, q == 3],
                    [qn[192 - r], -qn[r], -qn[192 - r], qn[r]])
    return sin.astype(np.int64), cos.astype(np.int64)


COS_T, SIN_T = _twiddles()
SIN_N, COS_N = _nco()


# ----------------------------------------------------------------------------
# Source path
# ----------------------------------------------------------------------------

def sample16(value24):
    """Top 16 of a signed 24-bit I2S word."""
    value24 = int(value24) & 0xFFFFFF
    if value24 & 0x800000:
        value24 -= 1 << 24
    return value24 >> 8


def fifo_takes(arrivals, takes, zero=0, depth=FIFO_DEPTH):
    """Run one input FIFO.

    arrivals: (cycle, value) per frame that completes, takes: take cycles.
    Returns per take (value, slip) and the list of (cycle, event) records.
    """
    events = [(cycle, 0, value) for cycle, value in arrivals]
    events += [(cycle, 1, None) for cycle in takes]
    events.sort(key=lambda item: (item[0], item[1]))
    queue, primed, last = [], False, zero
    results, log = [], []
    for cycle, kind, value in events:
        if kind == 0:
            if len(queue) == depth:
                log.append((cycle, "overrun, frame dropped"))
                continue
            queue.append(value)
            primed = primed or len(queue) >= 2
            continue
        if not primed:
            results.append((zero, False))
        elif queue:
            last = queue.pop(0)
            results.append((last, False))
        else:
            log.append((cycle, "underrun, sample repeated"))
            results.append((last, True))
    return results, log


def level_scale(a, i, q, regs):
    """Scaled AM and DRM samples of one take."""
    g_am = (regs["carrier_level"] * regs["am_depth"]) >> 16
    return (a * g_am) >> 15, (i * regs["drm_level"]) >> 16, (q * regs["drm_level"]) >> 16


def interpolate(f, history):
    """One interpolator output, history[t] = take j - t, f = slot mod 32."""
    total = sum(int(H[32 * t + f]) * int(history[t]) for t in range(8))
    return int(sat16(rnd(total, 15)))


def nco(n):
    m = (5 * n) % 768
    return int(SIN_N[m]), int(COS_N[m])


def source_sample(n, history_am, history_i, history_q, carrier_level):
    """Composite (I, Q, overload) of slot n from the 8-deep histories."""
    f = n % TAKE_SLOTS
    y_am = interpolate(f, history_am)
    y_i = interpolate(f, history_i)
    y_q = interpolate(f, history_q)
    sin, cos = nco(n)
    re = rnd(y_i * cos - y_q * sin, 15)
    im = rnd(y_i * sin + y_q * cos, 15)
    total = carrier_level + y_am + int(sat16(re))
    i = int(sat16(total))
    overload = i != total or re != sat16(re) or im != sat16(im)
    return i, int(sat16(im)), overload


def source_path(am_frames, drm_frames, slots, regs, mute_takes=(), drm_missing=(), am_missing=(),
                frame_offset=FRAME_OFFSET):
    """Composite I, Q arrays for slots 0..slots-1 of a segment, plus events.

    Frame i completes at cycle frame_offset + 2400 i of the segment.
    """
    takes = (slots + TAKE_SLOTS - 1) // TAKE_SLOTS
    take_cycles = [TAKE_CYCLES * j for j in range(takes)]

    # Frames completing after the last take of the segment are left out.
    def arrivals(frames, missing):
        return [(frame_offset + TAKE_CYCLES * i, value) for i, value in enumerate(frames)
                if i not in missing and frame_offset + TAKE_CYCLES * i < TAKE_CYCLES * takes]

    am_taken, am_log = fifo_takes(arrivals([sample16(v) for v in am_frames], am_missing), take_cycles)
    drm_taken, drm_log = fifo_takes(
        arrivals([(sample16(v >> 24), sample16(v)) for v in drm_frames], drm_missing),
        take_cycles, zero=(0, 0))

    x_am = np.zeros(takes, dtype=np.int64)
    x_i = np.zeros(takes, dtype=np.int64)
    x_q = np.zeros(takes, dtype=np.int64)
    for j in range(takes):
        a = am_taken[j][0]
        i, q = drm_taken[j][0]
        if j in mute_takes:
            a, i, q = 0, 0, 0
        x_am[j], x_i[j], x_q[j] = level_scale(a, i, q, regs)

    n = np.arange(slots)
    f = n % TAKE_SLOTS
    j = n // TAKE_SLOTS

    def filtered(x):
        total = np.zeros(slots, dtype=np.int64)
        for t in range(8):
            source = j - t
            taken = np.where(source >= 0, x[np.maximum(source, 0)], 0)
            total += H[32 * t + f] * taken
        return sat16(rnd(total, 15))

    y_am, y_i, y_q = filtered(x_am), filtered(x_i), filtered(x_q)
    m = (5 * n) % 768
    re = rnd(y_i * COS_N[m] - y_q * SIN_N[m], 15)
    im = rnd(y_i * SIN_N[m] + y_q * COS_N[m], 15)
    total = regs["carrier_level"] + y_am + sat16(re)
    comp_i, comp_q = sat16(total), sat16(im)
    overload = (comp_i != total) | (sat16(re) != re) | (comp_q != im)

    events = {
        "slip_am": [j for j, item in enumerate(am_taken) if item[1]],
        "slip_drm": [j for j, item in enumerate(drm_taken) if item[1]],
        "fifo_am": am_log,
        "fifo_drm": drm_log,
        "overload_slots": np.nonzero(overload)[0].tolist(),
    }
    return comp_i, comp_q, events


# ----------------------------------------------------------------------------
# Clip lane
# ----------------------------------------------------------------------------

def clip_lane(p, i, q, peak, floor, first):
    """Clip pass output for points p with values (i, q)."""
    p = np.asarray(p, dtype=np.int64)
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    out_i, out_q = i.copy(), q.copy()

    taper = (p < 256) | (p >= 1792)
    if first:
        t = np.where(p < 256, p, 2047 - p)
        w = WT[np.clip(t, 0, 255)]
        out_i = np.where(taper, rnd(i * w, 15), out_i)
        out_q = np.where(taper, rnd(q * w, 15), out_q)

    region = (p >= 512) & (p <= 1567)
    s = i * i + q * q
    over = s > peak * peak
    under = (~over) & (s < floor * floor)
    limit = np.where(over, peak, floor)
    n = clz32(np.maximum(s, 1))
    k = n >> 1
    index = ((np.maximum(s, 1) << (2 * k)) >> 24) & 0xFF
    mh = rnd(limit * RSQRT[index], 15)
    shift = 16 - k
    scaled_i = sat16((i * mh + (np.int64(1) << (shift - 1))) >> shift)
    scaled_q = sat16((q * mh + (np.int64(1) << (shift - 1))) >> shift)
    zero = under & (s == 0)
    scaled_i = np.where(zero, floor, scaled_i)
    scaled_q = np.where(zero, 0, scaled_q)
    change = region & (over | under)
    out_i = np.where(change, scaled_i, out_i)
    out_q = np.where(change, scaled_q, out_q)
    return out_i, out_q


def clip_pass(re, im, regs, first):
    p = np.arange(POINTS)
    return clip_lane(p, re, im, regs["clip_peak"], regs["clip_floor"], first)


def clip_scaling(re, im, regs):
    """Scaled clip-region points per k = clz32(s) >> 1, to the floor and to the peak."""
    p = np.arange(POINTS)
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    s = re * re + im * im
    region = (p >= 512) & (p <= 1567)
    over = region & (s > regs["clip_peak"] ** 2)
    under = region & ~over & (s < regs["clip_floor"] ** 2)
    k = clz32(np.maximum(s, 1)) >> 1
    floor_counts = np.bincount(k[under & (s > 0)], minlength=16)
    peak_counts = np.bincount(k[over], minlength=16)
    return floor_counts, peak_counts, int((under & (s == 0)).sum())


# ----------------------------------------------------------------------------
# Transform passes
# ----------------------------------------------------------------------------

def complex_multiply(a, b, wr, wi):
    return rnd(a * wr - b * wi, 14), rnd(a * wi + b * wr, 14)


def radix4_groups(stage):
    """Group bases and twiddle exponents of forward pass stage 0..4."""
    span = 512 >> (2 * stage)
    p = np.arange(POINTS)
    base = p[((p // span) % 4) == 0]
    exponent = (base % span) * (4 ** stage)
    return base, span, exponent


def bin_of_point(p):
    p = np.asarray(p, dtype=np.int64)
    k = ((p >> 9) & 3) | (((p >> 7) & 3) << 2) | (((p >> 5) & 3) << 4) \
        | (((p >> 3) & 3) << 6) | (((p >> 1) & 3) << 8) | ((p & 1) << 10)
    return np.where(k >= 1024, k - 2048, k)


def fft_pass(re, im, stage, r, mask_low=None, mask_high=None):
    """Forward pass stage 0..5 with input shift r; stage 5 applies the mask."""
    re, im = rnd(re, r), rnd(im, r)
    out_re, out_im = np.empty_like(re), np.empty_like(im)
    if stage == 5:
        a = np.arange(0, POINTS, 2)
        out_re[a], out_im[a] = sat16(re[a] + re[a + 1]), sat16(im[a] + im[a + 1])
        out_re[a + 1], out_im[a + 1] = sat16(re[a] - re[a + 1]), sat16(im[a] - im[a + 1])
        if mask_low is not None:
            k = bin_of_point(np.arange(POINTS))
            keep = (k >= mask_low) & (k <= mask_high)
            out_re, out_im = np.where(keep, out_re, 0), np.where(keep, out_im, 0)
        return out_re, out_im

    base, span, exponent = radix4_groups(stage)
    x = [(re[base + j * span], im[base + j * span]) for j in range(4)]
    y = [
        (x[0][0] + x[1][0] + x[2][0] + x[3][0], x[0][1] + x[1][1] + x[2][1] + x[3][1]),
        (x[0][0] + x[1][1] - x[2][0] - x[3][1], x[0][1] - x[1][0] - x[2][1] + x[3][0]),
        (x[0][0] - x[1][0] + x[2][0] - x[3][0], x[0][1] - x[1][1] + x[2][1] - x[3][1]),
        (x[0][0] - x[1][1] - x[2][0] + x[3][1], x[0][1] + x[1][0] - x[2][1] - x[3][0]),
    ]
    for j in range(4):
        if j == 0:
            z = y[0]
        else:
            e = exponent * j
            z = complex_multiply(y[j][0], y[j][1], COS_T[e], -SIN_T[e])
        out_re[base + j * span] = sat16(z[0])
        out_im[base + j * span] = sat16(z[1])
    return out_re, out_im


def ifft_pass(re, im, stage, r, exponent_sum=None):
    """Inverse pass stage 0..5 with input shift r; stage 5 needs E."""
    re, im = rnd(re, r), rnd(im, r)
    out_re, out_im = np.empty_like(re), np.empty_like(im)
    if stage == 0:
        a = np.arange(0, POINTS, 2)
        out_re[a], out_im[a] = sat16(re[a] + re[a + 1]), sat16(im[a] + im[a + 1])
        out_re[a + 1], out_im[a + 1] = sat16(re[a] - re[a + 1]), sat16(im[a] - im[a + 1])
        return out_re, out_im

    base, span, exponent = radix4_groups(5 - stage)
    v = []
    for j in range(4):
        x_re, x_im = re[base + j * span], im[base + j * span]
        if j == 0:
            v.append((x_re, x_im))
        else:
            e = exponent * j
            v.append(complex_multiply(x_re, x_im, COS_T[e], SIN_T[e]))
    y = [
        (v[0][0] + v[1][0] + v[2][0] + v[3][0], v[0][1] + v[1][1] + v[2][1] + v[3][1]),
        (v[0][0] - v[1][1] - v[2][0] + v[3][1], v[0][1] + v[1][0] - v[2][1] - v[3][0]),
        (v[0][0] - v[1][0] + v[2][0] - v[3][0], v[0][1] - v[1][1] + v[2][1] - v[3][1]),
        (v[0][0] + v[1][1] - v[2][0] - v[3][1], v[0][1] - v[1][0] - v[2][1] + v[3][0]),
    ]
    for j in range(4):
        y_re, y_im = y[j]
        if stage == 5:
            a = exponent_sum - 11
            if a >= 0:
                y_re, y_im = y_re << a, y_im << a
            else:
                y_re, y_im = rnd(y_re, -a), rnd(y_im, -a)
        out_re[base + j * span] = sat16(y_re)
        out_im[base + j * span] = sat16(y_im)
    return out_re, out_im


def transform(re, im, regs, trace=None):
    """FFT, mask and IFFT of a block with block floating point."""
    h = headroom(re, im)
    total = 0
    for stage in range(6):
        r = max(0, (1 if stage == 5 else 3) - h)
        total += r
        if stage == 5:
            re, im = fft_pass(re, im, stage, r, regs["mask_low"], regs["mask_high"])
        else:
            re, im = fft_pass(re, im, stage, r)
        h = headroom(re, im)
        if trace is not None:
            trace.append(("fft", stage, r, h))
    for stage in range(6):
        r = max(0, (1 if stage == 0 else 3) - h)
        total += r
        re, im = ifft_pass(re, im, stage, r, total)
        h = headroom(re, im)
        if trace is not None:
            trace.append(("ifft", stage, r, h))
    if trace is not None:
        trace.append(("exponent", total))
    return re, im


def iteration(re, im, regs, first, trace=None):
    """One clip, FFT, mask and IFFT iteration on a block."""
    if trace is not None:
        trace.append(("clip",) + clip_scaling(re, im, regs))
    re, im = clip_pass(re, im, regs, first)
    return transform(re, im, regs, trace)


# ----------------------------------------------------------------------------
# Unload
# ----------------------------------------------------------------------------

def unload(re, im, store_re, store_im):
    """Outgoing hop and new cross-fade store from a result block."""
    out_re, out_im = re[512:1536].copy(), im[512:1536].copy()
    i = np.arange(FADE)
    new_weight, old_weight = 2 * i + 1, 63 - 2 * i
    out_re[:FADE] = (out_re[:FADE] * new_weight + store_re * old_weight + 32) >> 6
    out_im[:FADE] = (out_im[:FADE] * new_weight + store_im * old_weight + 32) >> 6
    return out_re, out_im, re[1536:1536 + FADE].copy(), im[1536:1536 + FADE].copy()


# ----------------------------------------------------------------------------
# Polar output
# ----------------------------------------------------------------------------

def cordic(i, q):
    """Envelope (14 bits), phase (14 bits) and envelope saturation."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    negative = i < 0
    x = np.where(negative, -i, i)
    y = np.where(negative, -q, q)
    ph = np.where(negative, 32768, 0).astype(np.int64)
    for step in range(16):
        up = y >= 0
        x, y, ph = (np.where(up, x + (y >> step), x - (y >> step)),
                    np.where(up, y - (x >> step), y + (x >> step)),
                    np.where(up, ph + ATAN[step], ph - ATAN[step]))
        if np.any(np.abs(x) >= 1 << 17) or np.any(np.abs(y) >= 1 << 17):
            raise OverflowError("CORDIC leaves 18 bits")
    level = rnd(x * KS, 16)
    env = np.minimum(16383, level)
    phase = rnd(ph % 65536, 2) % 16384
    zero = (i == 0) & (q == 0)
    env = np.where(zero, 0, env)
    phase = np.where(zero, 0, phase)
    saturated = (~zero) & (level > 16383)
    return env, phase, saturated


def delay_line(stream, delay, wrap):
    """Fractional delay by delay/64 samples, phase streams wrap modulo 2^14."""
    stream = np.asarray(stream, dtype=np.int64)
    whole, fraction = delay >> 6, delay & 63
    padded = np.concatenate([np.zeros(whole + 1, dtype=np.int64), stream])
    current = padded[1:1 + len(stream)]
    older = padded[:len(stream)]
    difference = older - current
    if wrap:
        difference = ((difference + 8192) % 16384) - 8192
        return (current + rnd(difference * fraction, 6)) % 16384
    return np.clip(current + rnd(difference * fraction, 6), 0, 16383)


def polar_output(play_i, play_q, delay):
    """Expected output words per slot, {envelope, phase} emitted two slots later."""
    env, phase, saturated = cordic(play_i, play_q)
    env = delay_line(env, max(delay, 0), wrap=False)
    phase = delay_line(phase, max(-delay, 0), wrap=True)
    words = np.zeros(len(env), dtype=np.int64)
    words[2:] = (env[:-2] << 14) | phase[:-2]
    return words, np.nonzero(saturated)[0].tolist()


# ----------------------------------------------------------------------------
# Segment
# ----------------------------------------------------------------------------

def run_blocks(comp_i, comp_q, hops, regs, iterations_per_hop=None, framing="raw", trace=None):
    """Played I, Q per slot for hops 0..hops-1 from the composite.

    framing "raw" is the block framing in use; "carried" is the earlier one,
    which carries the processed second half of the previous block, has no
    taper and clips every point.
    """
    play_i = np.zeros(hops * HOP, dtype=np.int64)
    play_q = np.zeros(hops * HOP, dtype=np.int64)
    store_re = np.zeros(FADE, dtype=np.int64)
    store_im = np.zeros(FADE, dtype=np.int64)
    result = None
    for hop in range(1, hops):
        newest = slice((hop - 1) * HOP, hop * HOP)
        if hop >= 2:
            out_re, out_im, store_re, store_im = unload(result[0], result[1], store_re, store_im)
            play_i[hop * HOP:(hop + 1) * HOP] = out_re
            play_q[hop * HOP:(hop + 1) * HOP] = out_im
        if framing == "carried":
            prev_re = result[0][HOP:] if hop >= 2 else np.zeros(HOP, dtype=np.int64)
            prev_im = result[1][HOP:] if hop >= 2 else np.zeros(HOP, dtype=np.int64)
        else:
            previous = slice((hop - 2) * HOP, (hop - 1) * HOP)
            prev_re = comp_i[previous] if hop >= 2 else np.zeros(HOP, dtype=np.int64)
            prev_im = comp_q[previous] if hop >= 2 else np.zeros(HOP, dtype=np.int64)
        re = np.concatenate([prev_re, comp_i[newest]]).astype(np.int64)
        im = np.concatenate([prev_im, comp_q[newest]]).astype(np.int64)
        count = iterations_per_hop[hop] if iterations_per_hop is not None else regs["iterations"]
        for number in range(count):
            if trace is not None:
                trace.append(("iteration", hop, number))
            if framing == "carried":
                re, im = carried_iteration(re, im, regs, trace)
            else:
                re, im = iteration(re, im, regs, number == 0, trace)
        result = (re, im)
    return play_i, play_q


def carried_iteration(re, im, regs, trace=None):
    """Iteration of the earlier framing (no taper, every point clipped)."""
    everywhere = np.full(POINTS, 1024, dtype=np.int64)
    re, im = clip_lane(everywhere, re, im, regs["clip_peak"], regs["clip_floor"], first=False)
    return transform(re, im, regs, trace)


def run_segment(am_frames, drm_frames, hops, regs=None, iterations_per_hop=None,
                mute_takes=(), drm_missing=(), am_missing=(), framing="raw",
                frame_offset=FRAME_OFFSET, trace=None):
    """Expected output words per slot of a segment and a summary of events."""
    settings = dict(DEFAULTS)
    settings.update(regs or {})
    slots = hops * HOP
    comp_i, comp_q, events = source_path(am_frames, drm_frames, slots, settings,
                                         mute_takes, drm_missing, am_missing, frame_offset)
    play_i, play_q = run_blocks(comp_i, comp_q, hops, settings, iterations_per_hop, framing, trace)
    words, saturated = polar_output(play_i, play_q, settings["delay"])
    events["envelope_saturated_slots"] = saturated
    return {
        "words": words,
        "composite": (comp_i, comp_q),
        "played": (play_i, play_q),
        "events": events,
        "registers": settings,
    }
