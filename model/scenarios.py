#!/usr/bin/env python3
# ============================================================================
# scenarios.py  Stimulus and expected output of the test scenarios
# ============================================================================

import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cfr_model as model  # noqa: E402

FULL_SCALE = (1 << 23) - 1
FRAMES_PER_HOP = model.HOP // model.TAKE_SLOTS
SPARE_FRAMES = 8
TONE_SEED = 105
TONE_COUNT = 12
SWEEP_OCTAVES_PER_FRAME = 1.72


# ----------------------------------------------------------------------------
# Base stream
# ----------------------------------------------------------------------------

def am_stream(count):
    """1 kHz tone at 0.9 of full scale, 24-bit."""
    i = np.arange(count)
    return np.floor(0.9 * FULL_SCALE * np.sin(2 * np.pi * 1000.0 * i / 48000.0) + 0.5).astype(np.int64)


def drm_stream(count):
    """Sum of 12 complex tones inside +-4.5 kHz, 24-bit I and Q."""
    generator = np.random.RandomState(TONE_SEED)
    frequency = generator.uniform(-4500.0, 4500.0, TONE_COUNT)
    amplitude = generator.uniform(0.5, 1.0, TONE_COUNT)
    phase = generator.uniform(0.0, 2 * np.pi, TONE_COUNT)

    def signal(i):
        argument = 2 * np.pi * np.outer(i, frequency) / 48000.0 + phase
        return (np.exp(1j * argument) * amplitude).sum(axis=1)

    # Peak per component is set to 0.5 over a fixed 4096-frame window, so the
    # scale does not depend on the length written.
    window = signal(np.arange(4096))
    scale = 0.5 * FULL_SCALE / max(np.abs(window.real).max(), np.abs(window.imag).max())
    values = signal(np.arange(count)) * scale
    i_part = np.floor(values.real + 0.5).astype(np.int64)
    q_part = np.floor(values.imag + 0.5).astype(np.int64)
    return i_part, q_part


def sweep_stream(count):
    """Complex tone whose magnitude doubles every 0.58 frame up to full scale, 24-bit I and Q.

    The magnitude rises from 1 LSB of the 16-bit sample in frame 0 to the
    corner of the 16-bit square (46341) in frame 9 and stays there, while the
    phase turns by a sixteenth of a turn per frame. At CARRIER_LEVEL = 0 the
    AM gain is zero as well, so the composite follows this stream alone and
    the first iteration of the first block meets every leading-zero pair of
    the squared magnitude.
    """
    frame = np.arange(count)
    magnitude = np.minimum(2.0 ** (SWEEP_OCTAVES_PER_FRAME * frame), 46341.0) * 256.0
    angle = np.pi / 4.0 + 2.0 * np.pi * frame / 16.0
    limit = (1 << 23) - 1
    i_part = np.clip(np.floor(magnitude * np.cos(angle) + 0.5), -limit - 1, limit).astype(np.int64)
    q_part = np.clip(np.floor(magnitude * np.sin(angle) + 0.5), -limit - 1, limit).astype(np.int64)
    return i_part, q_part


def frames(first, count, drm="base"):
    am = am_stream(first + count)[first:]
    if drm == "sweep":
        i_part, q_part = sweep_stream(first + count)
    else:
        i_part, q_part = drm_stream(first + count)
    drm = ((i_part[first:] & 0xFFFFFF) << 24) | (q_part[first:] & 0xFFFFFF)
    return am & 0xFFFFFF, drm


# ----------------------------------------------------------------------------
# Scenario table
# ----------------------------------------------------------------------------

SCENARIOS = {
    "workload": {"hops": 6, "start": "rst_n release"},
    "delay_plus": {"hops": 3, "registers": {"delay": 512}, "start": "soft reset after DELAY = +512"},
    "delay_minus": {"hops": 3, "registers": {"delay": -512}, "start": "soft reset after DELAY = -512"},
    "mute": {"hops": 5, "mute_takes": range(40, 72), "start": "rst_n release"},
    "bypass": {"hops": 3, "registers": {"iterations": 0}, "start": "soft reset after ITERATIONS = 0"},
    "iter_change": {"hops": 5, "registers": {"iterations": 9}, "iterations_per_hop": [9, 9, 9, 3, 3],
                    "start": "soft reset after ITERATIONS = 9"},
    "drm_slip": {"hops": 4, "drm_missing": {40, 41}, "start": "rst_n release"},
    "odd_frames": {"hops": 3, "first_frame": 33, "frame_offset": 1200,
                   "start": "soft reset after 33 frames, inputs running"},
    "clip_limits": {"hops": 3, "drm": "sweep",
                    "registers": {"carrier_level": 0, "drm_level": 65535, "clip_peak": 9000,
                                  "clip_floor": 6000},
                    "start": "soft reset after the level and clip registers are written"},
}


def run_scenario(name):
    setup = SCENARIOS[name]
    hops = setup["hops"]
    am, drm = frames(setup.get("first_frame", 0), hops * FRAMES_PER_HOP + SPARE_FRAMES,
                     setup.get("drm", "base"))
    trace = []
    result = model.run_segment(
        am, drm, hops,
        regs=setup.get("registers"),
        iterations_per_hop=setup.get("iterations_per_hop"),
        mute_takes=set(setup.get("mute_takes", ())),
        drm_missing=setup.get("drm_missing", set()),
        frame_offset=setup.get("frame_offset", model.FRAME_OFFSET),
        trace=trace)
    result["trace"] = trace
    return am, drm, result


def compared_clip_scaling(trace, hops):
    """Clip scaling counts of the blocks whose result is played within the segment.

    The block loaded in hop h is played in hop h + 1, so blocks 1..hops-2
    count. Returns the first iteration's counts and the counts of all
    iterations, each as (floor per k, peak per k, zero-magnitude floor points).
    """
    first = [np.zeros(16, dtype=np.int64), np.zeros(16, dtype=np.int64), 0]
    every = [np.zeros(16, dtype=np.int64), np.zeros(16, dtype=np.int64), 0]
    hop, number = 0, 0
    for entry in trace:
        if entry[0] == "iteration":
            hop, number = entry[1], entry[2]
        elif entry[0] == "clip" and hop <= hops - 2:
            for totals in ([first, every] if number == 0 else [every]):
                for index in range(3):
                    totals[index] = totals[index] + entry[1 + index]
    return first, every


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_hex(path, values, digits):
    with open(path, "w", newline="\n") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, int(value)))


def describe(name, setup, am, drm, result):
    regs = result["registers"]
    events = result["events"]
    words = result["words"]
    hops = setup["hops"]
    lines = [
        "Scenario %s" % name,
        "",
        "Segment start     %s" % setup["start"],
        "Hops compared     %d (%d slots, expected.hex)" % (hops, hops * model.HOP),
        "Frames            %d (am.hex, drm.hex)" % len(am),
        "First frame       %d of the %s stream, completes at T0 + %d"
        % (setup.get("first_frame", 0), "sweep" if setup.get("drm") == "sweep" else "base",
           setup.get("frame_offset", model.FRAME_OFFSET)),
        "",
        "Registers",
    ]
    for key in ("iterations", "carrier_level", "am_depth", "drm_level", "clip_peak",
                "clip_floor", "mask_low", "mask_high", "delay"):
        lines.append("  %-15s %d" % (key, regs[key]))
    if "iterations_per_hop" in setup:
        lines.append("  iterations per load, hop 0..%d: %s (hop 0 has no load)"
                     % (hops - 1, " ".join(str(value) for value in setup["iterations_per_hop"])))
    lines += ["", "Events"]
    if "mute_takes" in setup:
        takes = list(setup["mute_takes"])
        lines.append("  mute high for takes %d..%d (raised at T0 + %d, lowered at T0 + %d)"
                     % (takes[0], takes[-1], model.TAKE_CYCLES * takes[0] - model.TAKE_CYCLES // 2,
                        model.TAKE_CYCLES * (takes[-1] + 1) - model.TAKE_CYCLES // 2))
    if "drm_missing" in setup:
        lines.append("  DRM frames %s not sent (their lines in drm.hex are skipped)"
                     % ", ".join(str(value) for value in sorted(setup["drm_missing"])))
    for key in ("slip_am", "slip_drm"):
        if events[key]:
            lines.append("  %s at takes %s" % (key.upper(), " ".join(str(value) for value in events[key])))
    for key in ("fifo_am", "fifo_drm"):
        for cycle, text in events[key]:
            lines.append("  %s at T0 + %d: %s" % (key.replace("fifo_", "").upper(), cycle, text))
    lines.append("  composite overload in %d slots" % len(events["overload_slots"]))
    lines.append("  envelope saturation in %d played samples" % len(events["envelope_saturated_slots"]))
    if "drm" in setup:
        first, every = compared_clip_scaling(result["trace"], hops)
        lines += [
            "",
            "Clip scaling in the played blocks, points per k = clz32(s) >> 1",
            "  k                 " + " ".join("%5d" % k for k in range(16)),
            "  floor, first      " + " ".join("%5d" % value for value in first[0]),
            "  peak, first       " + " ".join("%5d" % value for value in first[1]),
            "  floor, all        " + " ".join("%5d" % value for value in every[0]),
            "  peak, all         " + " ".join("%5d" % value for value in every[1]),
            "  zero magnitude    %d in the first iteration, %d in all" % (first[2], every[2]),
        ]
    envelope = words >> 14
    lines += [
        "",
        "Output",
        "  first nonzero word at slot %d" % (int(np.nonzero(words)[0][0]) if words.any() else -1),
        "  envelope range    %d..%d" % (envelope.min(), envelope.max()),
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Generate the scenario files.")
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases"))
    parser.add_argument("names", nargs="*", default=list(SCENARIOS))
    arguments = parser.parse_args()

    for name in arguments.names:
        started = time.time()
        setup = SCENARIOS[name]
        am, drm, result = run_scenario(name)
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        write_hex(os.path.join(folder, "am.hex"), am, 6)
        write_hex(os.path.join(folder, "drm.hex"), drm, 12)
        write_hex(os.path.join(folder, "expected.hex"), result["words"], 7)
        with open(os.path.join(folder, "info.txt"), "w", newline="\n") as handle:
            handle.write(describe(name, setup, am, drm, result))
        print("%-12s %5d words  %.1f s" % (name, len(result["words"]), time.time() - started))


if __name__ == "__main__":
    main()
