#!/usr/bin/env python3
# =============================================================================
# cae_model.py
# Bit-exact reference model of the aggregation engine
# =============================================================================

import argparse
import math
import sys

STREAMS = 8
PORTS = 4
PAIRS = 32
SLICES = 4
SRAM_WORDS = 256
STEP_WORDS = 32
STEPS = 8
DELAY_MAX = (1 << 24) - 1
FRACTION_BITS = 14
LATENCY = 26
LANE_LOAD = 22
COMMIT_OFFSET = 36
FRAME_SPACING = 8
MIN_STEP_FRAMES = 8

IDLE = 0
PLAYING = 1
HOLDING = 2


# Number formats

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_sample(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def unpack_sample(word):
    return signed(word >> 12, 12), signed(word, 12)


def pack_profile(delay, rate, phase_inc, gain):
    assert 0 <= delay <= DELAY_MAX
    assert -(1 << 13) <= rate < (1 << 13)
    assert 0 <= phase_inc < (1 << 16)
    assert 0 <= gain < (1 << 10)
    return (delay << 40) | ((rate & 0x3FFF) << 26) | (phase_inc << 10) | gain


def unpack_profile(word):
    delay = (word >> 40) & DELAY_MAX
    rate = signed(word >> 26, 14)
    phase_inc = (word >> 10) & 0xFFFF
    gain = word & 0x3FF
    return delay, rate, phase_inc, gain


def delay_code(samples):
    return int(round(samples * (1 << FRACTION_BITS)))


# Signal chain

def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def phasor_table(entries):
    assert entries in (128, 256, 512)
    return [round_half_away(2047.0 * math.sin(math.pi / 2.0 * (j + 0.5) / entries))
            for j in range(entries)]


def phasor(phase, table):
    entries = len(table)
    index_bits = entries.bit_length() - 1
    quadrant = (phase >> 14) & 3
    index = (phase >> (14 - index_bits)) & (entries - 1)
    near = table[index]
    far = table[entries - 1 - index]
    if quadrant == 0:
        return far, near
    if quadrant == 1:
        return -near, far
    if quadrant == 2:
        return -far, -near
    return near, -far


def interpolate(a, b, f):
    value = (a * (256 - f) + b * f + 32) >> 6
    assert -(1 << 13) <= value < (1 << 13)
    return value


def rotate(vi, vq, c, s):
    ri = (vi * c - vq * s + 1024) >> 11
    rq = (vi * s + vq * c + 1024) >> 11
    assert -(1 << 15) <= ri < (1 << 15) and -(1 << 15) <= rq < (1 << 15)
    return ri, rq


def apply_gain(r, gain):
    value = (r * gain + 256) >> 9
    assert -(1 << 15) <= value < (1 << 15)
    return value


def scale(total, shift):
    assert -(1 << 18) <= total < (1 << 18)
    half = 0 if shift == 0 else 1 << (shift - 1)
    value = (total + half) >> shift
    return max(-32768, min(32767, value))


def saturates(total, shift):
    """True when scale() limits the sum because its shifted and rounded value lies outside 16 bits."""
    half = 0 if shift == 0 else 1 << (shift - 1)
    value = (total + half) >> shift
    return not -32768 <= value <= 32767


def contribution(history, n, delay, phase, gain, table):
    whole = delay >> FRACTION_BITS
    f = (delay >> 6) & 0xFF
    a_index = n - whole
    b_index = a_index - 1
    a = history[a_index] if a_index >= 0 else (0, 0)
    b = history[b_index] if b_index >= 0 else (0, 0)
    vi = interpolate(a[0], b[0], f)
    vq = interpolate(a[1], b[1], f)
    c, s = phasor(phase, table)
    ri, rq = rotate(vi, vq, c, s)
    return apply_gain(ri, gain), apply_gain(rq, gain)


def pack_output(ports):
    word = 0
    for p, (yi, yq) in enumerate(ports):
        word |= (((yi & 0xFFFF) << 16) | (yq & 0xFFFF)) << (32 * p)
    return word


# Pair parameters

class Pair:
    def __init__(self):
        self.shadow = 0
        self.delay = 0
        self.rate = 0
        self.phase_inc = 0
        self.gain = 0
        self.phase = 0


# Engine

class Engine:
    """Core domain of the engine, driven one clk edge at a time.

    The caller numbers the edges, and the edge given with a sample is the one
    that puts it on in_*, so the hub input register captures it one edge later.
    The latency of 26 and the commit timing count from that edge. An edge is
    given to clock() only once the core is out of reset. Loaded flags and
    register values are set between edges, as the core sees them.
    """

    def __init__(self, entries=256):
        self.table = phasor_table(entries)
        self.sram = [[0] * SRAM_WORDS for _ in range(2)]
        self.loaded = [False, False]
        self.reset()

    def reset(self):
        self.seq_enable = False
        self.out_shift = 0
        self.step_frames = 8
        self.synced = False
        self.last_end = None
        self.newest = [None] * STREAMS
        self.history = [[] for _ in range(STREAMS)]
        self.window = 0
        self.pairs = [Pair() for _ in range(PAIRS)]
        self.mode = IDLE
        self.seq_sram = 0
        self.step = 0
        self.count = 0
        self.load = None
        self.commit_edge = None
        self.load_aborted = False
        self.frame_dropped = False
        self.out_saturated = False
        self.port_saturated = [False] * PORTS
        self.saturations = []
        self.slice_status = [0] * SLICES
        self.outputs = []
        self.windows = []
        self.releases = []

    # Registers and flags

    def set_loaded(self, sram, value):
        if not value and self.loaded[sram] and self.mode == PLAYING and self.seq_sram == sram:
            self.abort()
        self.loaded[sram] = value

    def abort(self):
        if self.load is not None:
            self.load = None
            self.commit_edge = None
        self.load_aborted = True
        self.mode = IDLE
        self.seq_sram = 0
        self.step = 0
        self.count = 0

    def seq_status(self):
        value = self.seq_sram << 1
        if self.mode == PLAYING:
            value |= 1 | (self.step << 2)
        if self.mode == HOLDING:
            value |= 1 << 5
        return value

    def top_status(self):
        value = int(self.load_aborted) | (int(self.frame_dropped) << 1) | (int(self.out_saturated) << 2)
        for p in range(PORTS):
            value |= int(self.port_saturated[p]) << (3 + p)
        return value

    # One clk edge

    def clock(self, edge, valid, tag, data):
        if self.load is not None and edge >= self.commit_edge:
            self.load = None
        if not valid:
            return
        if not self.synced:
            if tag != 0:
                return
            self.synced = True
        self.newest[tag] = unpack_sample(data)
        if tag != 7:
            return
        if self.last_end is not None and edge - self.last_end < FRAME_SPACING:
            self.frame_dropped = True
            for k in range(SLICES):
                self.slice_status[k] |= 1
            return
        self.last_end = edge
        self.frame_end(edge)

    def frame_end(self, edge):
        commit = None
        if self.commit_edge is not None and self.commit_edge <= edge:
            commit = self.commit_words
            self.commit_edge = None
        self.sequence(edge)
        self.start_window(edge, commit)

    # Sequencer

    def start_load(self, edge):
        base = self.step * STEP_WORDS
        self.commit_words = list(self.sram[self.seq_sram][base:base + STEP_WORDS])
        self.load = edge
        self.commit_edge = edge + COMMIT_OFFSET
        self.count = 0
        self.mode = PLAYING

    def sequence(self, edge):
        frames = max(self.step_frames, MIN_STEP_FRAMES)
        if self.mode == PLAYING:
            self.count += 1
            if self.count < frames:
                return
            if self.step < STEPS - 1:
                if self.seq_enable:
                    self.step += 1
                    self.start_load(edge)
                else:
                    self.mode = IDLE
                    self.step = 0
                return
            if not self.seq_enable:
                self.mode = IDLE
                self.step = 0
                return
            self.loaded[self.seq_sram] = False
            self.releases.append((edge, self.seq_sram))
            self.seq_sram ^= 1
            self.step = 0
            self.mode = HOLDING
        if self.seq_enable and self.loaded[self.seq_sram]:
            self.step = 0
            self.start_load(edge)

    # Window

    def start_window(self, edge, commit):
        n = self.window
        self.window += 1
        for k, pair in enumerate(self.pairs):
            pair.phase = (pair.phase + pair.phase_inc) & 0xFFFF
            if commit is not None:
                pair.delay, pair.rate, pair.phase_inc, pair.gain = unpack_profile(commit[k])
                continue
            target = pair.delay + pair.rate
            clamped = min(max(target, 0), DELAY_MAX)
            if clamped != target:
                self.slice_status[k // 8] |= 8
            pair.delay = clamped
        for s in range(STREAMS):
            if self.newest[s] is None:
                self.history[s].append((0, 0))
                self.slice_status[s // 2] |= 2
            else:
                self.history[s].append(self.newest[s])
            self.newest[s] = None
        sums = [[0, 0] for _ in range(PORTS)]
        contributions = []
        for k, pair in enumerate(self.pairs):
            s, p = divmod(k, PORTS)
            gi, gq = contribution(self.history[s], n, pair.delay, pair.phase, pair.gain, self.table)
            contributions.append((gi, gq))
            sums[p][0] += gi
            sums[p][1] += gq
        ports = [(scale(i, self.out_shift), scale(q, self.out_shift)) for i, q in sums]

        # OUT_SATURATED and the port's own PORT_SATURATED bit are set at the edge at which the
        # clipped port's lane result loads
        for p, (i, q) in enumerate(sums):
            if saturates(i, self.out_shift) or saturates(q, self.out_shift):
                self.out_saturated = True
                self.port_saturated[p] = True
                self.saturations.append((edge + LANE_LOAD + p, p))
        self.windows.append({"edge": edge, "window": n, "contributions": contributions,
                             "commit": commit is not None})
        self.outputs.append((edge + LATENCY, pack_output(ports)))


# Self-test

def selftest():
    checks = []

    def expect(name, got, want):
        checks.append((name, got == want, got, want))

    for entries, first in ((128, 13), (256, 6), (512, 3)):
        table = phasor_table(entries)
        expect("T[0] N=%d" % entries, table[0], first)
        expect("T[N-1] N=%d" % entries, table[-1], 2047)
        expect("T monotonic N=%d" % entries, all(b >= a for a, b in zip(table, table[1:])), True)

    table = phasor_table(256)
    expect("T[127] N=256", table[127], round_half_away(2047 * math.sin(math.pi / 2 * 127.5 / 256)))
    expect("phasor q0 i0", phasor(0x0000, table), (2047, 6))
    expect("phasor q1 i0", phasor(0x4000, table), (-6, 2047))
    expect("phasor q2 i1", phasor(0x8040, table), (-table[254], -table[1]))
    expect("phasor q3 i255", phasor(0xFFC0, table), (2047, -6))

    expect("interpolate 1000 -500 f64", interpolate(1000, -500, 64), 2500)
    expect("interpolate -1 -1 f0", interpolate(-1, -1, 0), -4)
    expect("interpolate 2047 2047 f255", interpolate(2047, 2047, 255), 8188)
    expect("interpolate -2048 -2048 f0", interpolate(-2048, -2048, 0), -8192)

    expect("rotate q1", rotate(2500, -100, -6, 2047), (93, 2499))
    expect("gain 512", apply_gain(2499, 512), 2499)
    expect("gain 300", apply_gain(2499, 300), 1464)
    expect("gain -1000 by 1", apply_gain(-1000, 1), -2)

    expect("scale sat", scale(40000, 0), 32767)
    expect("scale sat low", scale(-40000, 0), -32768)
    expect("scale k1", scale(40000, 1), 20000)
    expect("scale -3 k1", scale(-3, 1), -1)
    expect("scale -3 k2", scale(-3, 2), -1)
    expect("scale 6 k2", scale(6, 2), 2)
    expect("saturates at the limits",
           [saturates(32767, 0), saturates(-32768, 0), saturates(65534, 1), saturates(-65537, 1),
            saturates(131069, 2), saturates(-131074, 2)], [False] * 6)
    expect("saturates past the limits",
           [saturates(32768, 0), saturates(-32769, 0), saturates(65535, 1), saturates(-65538, 1),
            saturates(131070, 2), saturates(-131075, 2)], [True] * 6)

    word = pack_profile(delay_code(1.5), -2048, 0x1234, 513)
    expect("profile fields", unpack_profile(word), (delay_code(1.5), -2048, 0x1234, 513))
    expect("profile rate bits", (word >> 26) & 0x3FFF, 0x3800)

    # Impulse through one pair at delay 2, gain 1.0 and phase 0. Interpolation
    # at f = 0 scales by 4, and the phasor (2047, 6) adds a small cross term.
    engine = Engine()
    engine.sram[0][0] = pack_profile(delay_code(2), 0, 0, 512)
    engine.loaded[0] = True
    engine.seq_enable = True
    edge = 0
    for n in range(12):
        for tag in range(8):
            edge += 1
            sample = pack_sample(1000, -1000) if (n == 6 and tag == 0) else 0
            engine.clock(edge, True, tag, sample)
    port0 = [(signed(w >> 16, 16), signed(w, 16)) for _, w in engine.outputs]
    expect("impulse appears at frame 8", port0[8], (4010, -3986))
    expect("impulse absent at frame 7", port0[7], (0, 0))
    expect("impulse latency", engine.outputs[8][0] - engine.windows[8]["edge"], LATENCY)
    expect("commit at fifth window", [w["commit"] for w in engine.windows].index(True), 5)

    # Frame rules: a short frame is dropped and its samples kept, a missing tag reads as zero
    engine = Engine()
    edge = 0
    for tag in range(8):
        edge += 1
        engine.clock(edge, True, tag, pack_sample(tag, -tag))
    for tag in (0, 1, 2, 7):
        edge += 1
        engine.clock(edge, True, tag, pack_sample(10 + tag, 0))
    expect("short frame dropped", (len(engine.windows), engine.frame_dropped), (1, True))
    for tag in (4, 5, 6, 7):
        edge += 2
        engine.clock(edge, True, tag, pack_sample(20 + tag, 0))
    expect("dropped samples kept", [engine.history[s][1][0] for s in range(8)],
           [10, 11, 12, 0, 24, 25, 26, 27])
    expect("missing tag flagged", engine.slice_status, [1, 3, 1, 1])

    # Ramp at the bottom: 0.25 - 0.125 per frame reaches 0 and then clamps
    engine = Engine()
    engine.sram[0][20] = pack_profile(delay_code(0.25), -2048, 0, 512)
    engine.loaded[0] = True
    engine.seq_enable = True
    engine.step_frames = 1000
    edge = 0
    delays = []
    for n in range(10):
        for tag in range(8):
            edge += 1
            engine.clock(edge, True, tag, 0)
        delays.append(engine.pairs[20].delay)
    expect("ramp to zero", delays[5:], [4096, 2048, 0, 0, 0])
    expect("ramp clamp flagged", engine.slice_status, [0, 0, 8, 0])

    # Port 1's Q sum at the top limit: two full-gain streams at 2047 give 16352 each, and a
    # third at gain 4 adds 63 at level 2001 (32767, fits) or 64 at level 2047 (32768, clips)
    for level, clipped in ((2001, False), (2047, True)):
        engine = Engine(512)
        for stream, gain in ((0, 1023), (1, 1023), (2, 4)):
            engine.sram[0][stream * PORTS + 1] = pack_profile(0, 0, 0, gain)
        engine.loaded[0] = True
        engine.seq_enable = True
        engine.step_frames = 1000
        edge = 0
        for n in range(7):
            for tag in range(8):
                edge += 1
                q = (2047 if tag < 2 else level if tag == 2 else 0) if n == 6 else 0
                engine.clock(edge, True, tag, pack_sample(0, q))
        word = engine.outputs[6][1]
        expect("port 1 Q at the limit, level %d" % level, signed(word >> 32, 16), 32767)
        expect("OUT_SATURATED, level %d" % level, (engine.top_status() >> 2) & 1, int(clipped))
        expect("PORT_SATURATED, level %d" % level, engine.top_status() >> 3, 0x2 if clipped else 0)
        expect("OUT_SATURATED edge, level %d" % level, engine.saturations,
               [(engine.windows[6]["edge"] + LANE_LOAD + 1, 1)] if clipped else [])

    # Port 3's I sum below the range at shift 1: five full-gain streams at -2048 give -16360
    # each, -81800 in all, which rounds to -40900 and clips. Port 2 takes the same streams at
    # gain 511, -40860 in all, which halves to -20430 and fits.
    engine = Engine(512)
    for stream in range(5):
        engine.sram[0][stream * PORTS + 3] = pack_profile(0, 0, 0, 1023)
        engine.sram[0][stream * PORTS + 2] = pack_profile(0, 0, 0, 511)
    engine.loaded[0] = True
    engine.seq_enable = True
    engine.out_shift = 1
    engine.step_frames = 1000
    edge = 0
    for n in range(7):
        for tag in range(8):
            edge += 1
            i = -2048 if (n == 6 and tag < 5) else 0
            engine.clock(edge, True, tag, pack_sample(i, 0))
    word = engine.outputs[6][1]
    expect("port 3 I below the range", (signed(word >> 112, 16), signed(word >> 80, 16)), (-32768, -20430))
    expect("PORT_SATURATED of port 3 alone", engine.top_status(), 0x44)
    expect("PORT_SATURATED edge of port 3", engine.saturations, [(engine.windows[6]["edge"] + LANE_LOAD + 3, 3)])

    failed = [c for c in checks if not c[1]]
    for name, ok, got, want in checks:
        if not ok:
            print("FAIL %s: got %r, want %r" % (name, got, want))
    print("%d passed, %d failed" % (len(checks) - len(failed), len(failed)))
    return not failed


def main():
    parser = argparse.ArgumentParser(description="Reference model of the aggregation engine")
    parser.add_argument("--selftest", action="store_true", help="run the hand-worked checks")
    parser.add_argument("--table", type=int, choices=(128, 256, 512), help="print the phasor table")
    args = parser.parse_args()
    if args.table:
        for j, value in enumerate(phasor_table(args.table)):
            print("%3d %4d" % (j, value))
    if args.selftest:
        return 0 if selftest() else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
