#!/usr/bin/env python3
# ============================================================================
# checks.py  Block framing, mask echo and bank map checks
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cfr_model as model  # noqa: E402

FULL_SCALE = (1 << 23) - 1
HOP = model.HOP
LATENCY = 2560

# Limits of the checks, in 16-bit composite LSB unless stated
ARITHMETIC_ALLOWANCE = 64
TONE_END_RATIO = 2.0
ECHO_LIMIT = 2
PEAK_MIN_CLIP = 1000


def stream(hops, drm_value=0, pulse=None):
    """AM and DRM frame lists, DRM constant with an optional one-frame pulse."""
    count = hops * 32 + 8
    am = np.zeros(count, dtype=np.int64)
    i_part = np.full(count, drm_value, dtype=np.int64)
    q_part = np.zeros(count, dtype=np.int64)
    if pulse is not None:
        frame, value = pulse
        i_part[frame], q_part[frame] = int(round(value.real)), int(round(value.imag))
    drm = ((i_part & 0xFFFFFF) << 24) | (q_part & 0xFFFFFF)
    return am, drm


def in_band_reference(comp_i, comp_q, start, period, low_hz, high_hz):
    """Periodic in-band part of a composite that repeats every period slots."""
    z = (comp_i + 1j * comp_q).astype(complex)
    spectrum = np.fft.fft(z[start:start + period])
    frequency = np.fft.fftfreq(period) * 1.536e6
    spectrum[(frequency < low_hz) | (frequency > high_hz)] = 0
    one = np.fft.ifft(spectrum)
    return one[(np.arange(len(z)) - start) % period]


def float_framing(z, hops):
    """Played samples of the block framing in floating point, one iteration."""
    weight = np.ones(model.POINTS)
    taper = model.WT / 32767.0
    weight[:256], weight[1792:] = taper, taper[::-1]
    bins = np.fft.fftfreq(model.POINTS) * model.POINTS
    played = np.zeros(hops * HOP, dtype=complex)
    store = np.zeros(model.FADE, dtype=complex)
    result = None
    for hop in range(1, hops):
        if hop >= 2:
            out = result[512:1536].copy()
            i = np.arange(model.FADE)
            out[:model.FADE] = (out[:model.FADE] * (2 * i + 1) + store * (63 - 2 * i)) / 64
            store = result[1536:1536 + model.FADE]
            played[hop * HOP:(hop + 1) * HOP] = out
        previous = z[(hop - 2) * HOP:(hop - 1) * HOP] if hop >= 2 else np.zeros(HOP)
        block = np.concatenate([previous, z[(hop - 1) * HOP:hop * HOP]]) * weight
        spectrum = np.fft.fft(block)
        spectrum[(bins < model.DEFAULTS["mask_low"]) | (bins > model.DEFAULTS["mask_high"])] = 0
        result = np.fft.ifft(spectrum)
    return played


# ----------------------------------------------------------------------------
# Steady tone without clipping
# ----------------------------------------------------------------------------

def check_tone(framing):
    hops = 9
    regs = dict(model.DEFAULTS, clip_peak=32767, clip_floor=0)
    am, drm = stream(hops, drm_value=int(0.5 * FULL_SCALE))
    comp_i, comp_q, _ = model.source_path(am, drm, hops * HOP, regs)

    # The composite repeats every 768 slots once the interpolator has settled.
    reference = in_band_reference(comp_i, comp_q, 1536, 768, -4500.0, 15000.0)
    images = np.abs((comp_i + 1j * comp_q) - reference)[1536:].max()

    play_i, play_q = model.run_blocks(comp_i, comp_q, hops, regs, framing=framing)
    words, _ = model.polar_output(play_i, play_q, 0)

    # Hops 2 and 3 still carry the start-up of the stream.
    slots = np.arange(4 * HOP, hops * HOP)
    target = reference[slots - LATENCY]
    error = np.abs((play_i[slots] + 1j * play_q[slots]) - target)
    windows = error.reshape(-1, HOP).max(axis=0).reshape(16, 64).max(axis=1)

    ideal = float_framing((comp_i + 1j * comp_q).astype(complex), hops)
    ideal_error = np.abs(ideal[slots] - target).max()

    emitted = slots + 2
    emitted = emitted[emitted < hops * HOP]
    envelope = words[emitted] >> 14
    phase = words[emitted] & 16383
    source = reference[emitted - 2 - LATENCY]
    envelope_error = np.abs(envelope - np.abs(source) / 2).max()
    phase_ref = np.angle(source) / (2 * np.pi) * 16384
    phase_error = np.abs(((phase - phase_ref + 8192) % 16384) - 8192).max()

    ratio = windows.max() / np.median(windows)
    print("tone check, %s framing" % framing)
    print("  composite          carrier 12000, DRM tone at +10 kHz of amplitude %.0f"
          % np.abs(reference - 12000).max())
    print("  interpolator images outside the mask  %.1f LSB" % images)
    print("  played vs in-band input, hops 4..%d   max %.1f  rms %.1f LSB"
          % (hops - 1, error.max(), np.sqrt(np.mean(error ** 2))))
    print("  same framing in floating point        max %.1f LSB" % ideal_error)
    print("  worst 64-slot window / median window  %.2f (window maxima %s)"
          % (ratio, " ".join("%.0f" % value for value in windows)))
    print("  envelope error max %.1f LSB of 14 bits, phase error max %.1f LSB of 14 bits"
          % (envelope_error, phase_error))
    limit = ideal_error + ARITHMETIC_ALLOWANCE
    passed = error.max() <= limit and ratio <= TONE_END_RATIO
    print("  %s (limits: max %.1f LSB = floating point + %d, window ratio %.1f)"
          % ("PASS" if passed else "FAIL", limit, ARITHMETIC_ALLOWANCE, TONE_END_RATIO))
    return passed


# ----------------------------------------------------------------------------
# Isolated peak near a block start
# ----------------------------------------------------------------------------

def check_echo(framing):
    hops = 10
    frame = 32 * 4 - 5

    # The pulse is rotated so that the shifted peak adds to the carrier, and
    # frame j is taken at take j + 3.
    centre_slot = 32 * (frame + 3) + 128
    angle = 2 * np.pi * ((5 * centre_slot) % 768) / 768
    am, drm = stream(hops, pulse=(frame, 0.9 * FULL_SCALE * np.exp(-1j * angle)))
    clipped = dict(model.DEFAULTS, clip_peak=14000, clip_floor=0)
    open_regs = dict(model.DEFAULTS, clip_peak=32767, clip_floor=0)
    comp_i, comp_q, _ = model.source_path(am, drm, hops * HOP, clipped)

    magnitude = np.abs(comp_i + 1j * comp_q)
    centre = int(np.argmax(magnitude))
    with_clip = model.run_blocks(comp_i, comp_q, hops, clipped, framing=framing)
    without = model.run_blocks(comp_i, comp_q, hops, open_regs, framing=framing)
    change = np.abs((with_clip[0] - without[0]) + 1j * (with_clip[1] - without[1]))

    local = change[centre + LATENCY - 300:centre + LATENCY + 300].max()
    echo_slot = centre + LATENCY + 2048
    echo = change[echo_slot - 300:echo_slot + 300].max()
    later = change[centre + LATENCY + 600:].max()
    print("isolated peak check, %s framing" % framing)
    print("  peak |z| %.0f at composite slot %d (hop %d, offset %d), PEAK 14000"
          % (magnitude[centre], centre, centre // HOP, centre % HOP))
    print("  clip correction at the played peak      %.0f LSB" % local)
    print("  change 1.33 ms later (slot %d +-300)   %.1f LSB" % (echo_slot, echo))
    print("  change anywhere from 600 slots after    %.1f LSB" % later)
    passed = local >= PEAK_MIN_CLIP and echo <= ECHO_LIMIT
    print("  %s (limits: correction >= %d, echo <= %d LSB)"
          % ("PASS" if passed else "FAIL", PEAK_MIN_CLIP, ECHO_LIMIT))
    return passed


# ----------------------------------------------------------------------------
# Bank map
# ----------------------------------------------------------------------------

def bank_map(point, variant):
    point = np.asarray(point)
    digits = sum((point >> shift) & 3 for shift in (1, 3, 5, 7, 9))
    if variant == "no-bit0":
        return digits % 4
    if variant == "no-bit10":
        return ((point & 1) + sum((point >> shift) & 3 for shift in (1, 3, 5, 7)) + ((point >> 9) & 1)) % 4
    return ((point & 1) + digits) % 4


def pass_groupings():
    groups = {}
    for stage in range(5):
        base, span, _ = model.radix4_groups(stage)
        groups["radix-4 span %d" % span] = np.stack([base + j * span for j in range(4)], axis=1)
    c = np.arange(512)
    groups["radix-2 (FFT5, IFFT0, load, 4-lane clip)"] = np.stack([2 * c, 2 * c + 1, 2 * c + 1024, 2 * c + 1025], axis=1)
    c = np.arange(1024)
    groups["2-lane clip"] = np.stack([2 * c, 2 * c + 1], axis=1)
    groups["1-lane clip"] = np.arange(2048).reshape(-1, 1)
    c = np.arange(512)
    groups["unload pairs"] = np.stack([512 + 2 * c, 513 + 2 * c], axis=1)
    c = np.arange(16)
    groups["unload with fade"] = np.stack([512 + 2 * c, 513 + 2 * c, 1536 + 2 * c, 1537 + 2 * c], axis=1)
    return groups


def check_banks(variant):
    print("bank map check, %s map" % variant)
    passed = True
    point = np.arange(model.POINTS)
    bank = bank_map(point, variant)
    slots = bank * 512 + (point & 511)
    unique = len(np.unique(slots))
    print("  distinct (bank, word) over 2048 points  %d" % unique)
    passed &= unique == model.POINTS
    for name, groups in pass_groupings().items():
        banks = bank_map(groups, variant)
        sorted_banks = np.sort(banks, axis=1)
        conflicts = int(np.sum(np.any(sorted_banks[:, 1:] == sorted_banks[:, :-1], axis=1)))
        covered = np.unique(groups)
        whole = name.startswith("radix") or name.endswith("clip")
        complete = (not whole) or (len(covered) == model.POINTS and groups.size == model.POINTS)
        print("  %-42s %4d groups  %4d with a conflict%s"
              % (name, len(groups), conflicts, "" if complete else "  (not a partition)"))
        passed &= conflicts == 0 and complete
    print("  %s" % ("PASS" if passed else "FAIL"))
    return passed


def main():
    parser = argparse.ArgumentParser(description="Block framing and bank map checks.")
    parser.add_argument("--carried-framing", action="store_true",
                        help="run the tone and peak checks on the earlier block framing")
    parser.add_argument("--wrong-map", choices=["no-bit0", "no-bit10"],
                        help="run the bank check on a faulty map")
    arguments = parser.parse_args()

    framing = "carried" if arguments.carried_framing else "raw"
    results = [
        check_tone(framing),
        check_echo(framing),
        check_banks(arguments.wrong_map or "digit-sum"),
    ]
    print("%d of %d checks passed" % (sum(results), len(results)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
