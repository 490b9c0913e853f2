#!/usr/bin/env python3
# =============================================================================
# gen_cases.py
# Writes the model's test vectors into tests/cases
# =============================================================================

import argparse
import math
import os
import random
import sys

import cae_model as cae

STEP_FRAMES = 128
OUT_SHIFT = 0
TOTAL_FRAMES = 1160
PROBE_FIRST_FRAME = 10
PROBE_SPACING = 12
PROBE_SAMPLE = (1500, -900)
RANDOM_FROM_FRAME = PROBE_FIRST_FRAME + PROBE_SPACING * cae.STREAMS

CHECK_ONLY = False
STALE = []


# Profile of SRAM 0

def probe_delay(stream, port):
    return (3 * stream + port) % 8


def build_profile(rng):
    words = []

    # Step 0: integer delays for the latency probe
    for pair in range(cae.PAIRS):
        stream, port = divmod(pair, cae.PORTS)
        gain = 300 + 23 * pair
        words.append(cae.pack_profile(cae.delay_code(probe_delay(stream, port)), 0, 0, gain))

    # Steps 1 to 6: short, fractional and long delays with ramps and Doppler
    short_delays = [0.0, 0.25, 0.5, 1.5, 5.9, 2.75, 0.125, 3.0]
    long_delays = [37.75, 200.3, 511.5, 700.125, 900.9, 1000.0, 128.0, 640.4]
    for step in range(1, 7):
        for pair in range(cae.PAIRS):
            stream, port = divmod(pair, cae.PORTS)
            if (pair + step) % 2:
                delay = short_delays[(pair // 2 + step) % len(short_delays)]
            else:
                delay = long_delays[(pair // 2 + 3 * step) % len(long_delays)]
            rate = rng.choice([0, 0, 41, -41, 160, -160, 7, -3])
            if delay == 0.0 and rate < 0:
                rate = -rate
            phase_inc = rng.randrange(1 << 16)
            gain = rng.randrange(64, 1024)
            words.append(cae.pack_profile(cae.delay_code(delay), rate, phase_inc, gain))

    # Step 7: deepest delays, with the port 3 pairs ramping into the top clamp
    extremes = [1022.5, 1023.0, 1023.99]
    for pair in range(cae.PAIRS):
        stream, port = divmod(pair, cae.PORTS)
        phase_inc = rng.randrange(1 << 16)
        gain = rng.randrange(200, 1024)
        if port < 3:
            words.append(cae.pack_profile(cae.delay_code(extremes[port]), 0, phase_inc, gain))
        else:
            words.append(cae.pack_profile(cae.delay_code(1023.5), 82, phase_inc, gain))
    return words


# Streams

def build_streams(rng):
    frames = []
    tones = [(rng.uniform(0.002, 0.2), rng.uniform(0, 2 * math.pi)) for _ in range(cae.STREAMS)]
    for n in range(TOTAL_FRAMES):
        frame = []
        for s in range(cae.STREAMS):
            if n < RANDOM_FROM_FRAME:
                if n == PROBE_FIRST_FRAME + PROBE_SPACING * s:
                    frame.append(PROBE_SAMPLE)
                else:
                    frame.append((0, 0))
                continue
            frequency, phase = tones[s]
            angle = 2 * math.pi * frequency * n + phase
            amplitude = 1200 + (300 * s) % 700
            i = int(amplitude * math.cos(angle)) + rng.randrange(-600, 601)
            q = int(amplitude * math.sin(angle)) + rng.randrange(-600, 601)
            if rng.random() < 0.01:
                i, q = rng.choice([(2047, -2048), (-2048, 2047), (2047, 2047), (-2048, -2048)])
            frame.append((max(-2048, min(2047, i)), max(-2048, min(2047, q))))
        frames.append(frame)
    return frames


# Run the model

def run_workload(entries):
    rng = random.Random(11)
    profile = build_profile(rng)
    frames = build_streams(rng)

    engine = cae.Engine(entries)
    engine.sram[0] = list(profile)
    engine.loaded[0] = True
    engine.seq_enable = True
    engine.step_frames = STEP_FRAMES
    engine.out_shift = OUT_SHIFT

    stimulus = []
    for frame in frames:
        for tag in range(8):
            stimulus.append((1, tag, cae.pack_sample(*frame[tag])))
    for edge, (valid, tag, data) in enumerate(stimulus):
        engine.clock(edge, valid, tag, data)
    return profile, stimulus, engine


def probes():
    table = []
    for stream in range(cae.STREAMS):
        for port in range(cae.PORTS):
            frame = PROBE_FIRST_FRAME + PROBE_SPACING * stream
            table.append((frame << 16) | (stream << 12) | (port << 8) | probe_delay(stream, port))
    return table


# Irregular input: tags out of order, missing and repeated, short frames and gaps

IRREGULAR_STEP_FRAMES = 4000
IRREGULAR_OUT_SHIFT = 1
IRREGULAR_CYCLES = 2400


def irregular_stimulus(rng):
    stimulus = []

    def sample(tag):
        stimulus.append((1, tag, rng.randrange(1 << 24)))

    def idle(count):
        for _ in range(count):
            stimulus.append((0, rng.randrange(8), rng.randrange(1 << 24)))

    for _ in range(10):
        for tag in range(8):
            sample(tag)
    while len(stimulus) < IRREGULAR_CYCLES:
        kind = rng.randrange(6)
        tags = list(range(8))
        if kind == 0:
            rng.shuffle(tags)
        elif kind == 1:
            tags.remove(rng.randrange(7))
        elif kind == 2:
            tags = [0, 1, 2, 7] + tags[3:]
        elif kind == 3:
            extra = rng.randrange(7)
            tags.insert(tags.index(extra) + 1, extra)
        for tag in tags:
            if kind == 4 and rng.random() < 0.3:
                idle(rng.randrange(1, 4))
            sample(tag)
        if kind == 5:
            for _ in range(12):
                if rng.random() < 0.25:
                    idle(1)
                else:
                    sample(rng.randrange(8))
    return stimulus[:IRREGULAR_CYCLES]


def run_irregular(entries):
    rng = random.Random(12)
    profile = []
    for pair in range(cae.PAIRS):
        delay = cae.delay_code(rng.choice([0.0, 0.25, 0.5, 1.0, 1.5, 2.75, 4.0, 6.5]))
        rate = rng.choice([0, 0, 0, 300, -300])
        if delay < 16384:
            rate = abs(rate)
        profile.append(cae.pack_profile(delay, rate, rng.randrange(1 << 16), rng.randrange(100, 1024)))
    profile[13] = cae.pack_profile(cae.delay_code(0.25), -2048, 0, 700)

    engine = cae.Engine(entries)
    engine.sram[0][:cae.STEP_WORDS] = profile
    engine.loaded[0] = True
    engine.seq_enable = True
    engine.step_frames = IRREGULAR_STEP_FRAMES
    engine.out_shift = IRREGULAR_OUT_SHIFT

    stimulus = irregular_stimulus(rng)
    for edge, (valid, tag, data) in enumerate(stimulus):
        engine.clock(edge, valid, tag, data)
    return profile, stimulus, engine


def write_hex(path, width, values):
    digits = (width + 3) // 4
    text = "".join("%0*x\n" % (digits, value) for value in values)
    if CHECK_ONLY:
        with open(path) as handle:
            if handle.read() != text:
                STALE.append(path)
        return
    with open(path, "w") as handle:
        handle.write(text)


def write_case(folder, name, profile, stimulus, engine, step_frames, out_shift, probe_table, entries):
    # Profile words, then one stimulus word per cycle: valid in bit 31, tag in 30:28, sample in 23:0
    write_hex(os.path.join(folder, name + "_profile.hex"), 64, profile)
    write_hex(os.path.join(folder, name + "_stimulus.hex"), 32,
              [(valid << 31) | (tag << 28) | data for valid, tag, data in stimulus])

    # Outputs: edge in bits 159:128 counted from the edge that puts stimulus word 0 on in_*
    write_hex(os.path.join(folder, "%s_expected_%d.hex" % (name, entries)), 160,
              [(edge << 128) | word for edge, word in engine.outputs])

    # Settings and the state expected after the last output. The config file keeps bits 1:0
    # of the top's status word, and the whole word goes to a file of its own.
    config = [
        len(stimulus),
        len(engine.outputs),
        step_frames,
        out_shift,
        engine.top_status() & 0x3,
        engine.slice_status[0],
        engine.slice_status[1],
        engine.slice_status[2],
        engine.slice_status[3],
        engine.seq_status(),
        len(profile),
        len(probe_table),
    ] + probe_table
    write_hex(os.path.join(folder, name + "_config.hex"), 32, config)
    write_hex(os.path.join(folder, "%s_status_%d.hex" % (name, entries)), 32, [engine.top_status()])


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors of the model")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    args = parser.parse_args()
    global CHECK_ONLY
    CHECK_ONLY = args.check
    os.makedirs(args.out, exist_ok=True)

    # Expected outputs for every legal table size, the rest is shared
    for entries in (128, 256, 512):
        profile, stimulus, engine = run_workload(entries)
        active = [w for w in engine.windows if w["window"] >= 1024]
        assert len(engine.outputs) == TOTAL_FRAMES
        assert [sram for _, sram in engine.releases] == [0]
        assert any(any(c != (0, 0) for c in w["contributions"]) for w in active)
        saturated = 0
        for _, word in engine.outputs:
            for p in range(cae.PORTS):
                for half in (16, 0):
                    saturated += cae.signed(word >> (32 * p + half), 16) in (32767, -32768)
        write_case(args.out, "workload", profile, stimulus, engine, STEP_FRAMES, OUT_SHIFT, probes(), entries)
        print("workload, %d entries: %d cycles, %d outputs, %d saturated components, status %x %s %x"
              % (entries, len(stimulus), len(engine.outputs), saturated, engine.top_status(),
                 engine.slice_status, engine.seq_status()))

        profile, stimulus, engine = run_irregular(entries)
        write_case(args.out, "irregular", profile, stimulus, engine, IRREGULAR_STEP_FRAMES, IRREGULAR_OUT_SHIFT, [],
                   entries)
        print("irregular, %d entries: %d cycles, %d windows, status %x %s"
              % (entries, len(stimulus), len(engine.windows), engine.top_status(), engine.slice_status))

    for path in STALE:
        print("stale: %s" % path)
    return 1 if STALE else 0


if __name__ == "__main__":
    sys.exit(main())
