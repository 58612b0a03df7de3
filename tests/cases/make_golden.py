#!/usr/bin/env python3
import argparse
import importlib.util
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
GENERATOR = "tests/cases/make_golden.py"

HEADS = 4
EQ_TAPS = 7
CYCLES = 7000
PREAMBLE = 640
DRAIN = 72

# expected.hex layout in 32-bit words
CONFIG_BASE = 0x10
SNAP_BASE = 0x100
DECISION_BASE = 0x200
DECISION_WORDS = 0x200

# channel registers
CTRL = 0x00
GAIN = 0x01
LOOP = 0x02
ADAPT = 0x03
STATUS = 0x06
EQ_COEF = 0x10
CANCEL_N = 0x20
CANCEL_S = 0x28
SNAP_GAIN = 0x40
SNAP_PHASE = 0x41
SNAP_EQ = 0x50


def load_model():
    spec = importlib.util.spec_from_file_location("rdc_model", os.path.join(ROOT, "model", "rdc_model.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# HEADS

class Head:
    def __init__(self, amplitude, phase, drift, echo, noise, crosstalk, gaps, asperities, alternating):
        self.amplitude = amplitude
        self.phase = phase              # sampling instant offset in samples
        self.drift = drift              # phase change per sample
        self.echo = echo                # (delay, weight) pairs on the EPR4 levels
        self.noise = noise              # rms in LSB
        self.crosstalk = crosstalk      # weights of the previous and next head's levels
        self.gaps = gaps                # (first row, rows) with sample_valid low
        self.asperities = asperities    # (first row, peak) of ringing spikes
        self.alternating = alternating  # (first row, bits) of weak alternating data


# Heads 0 and 2 sample late and heads 1 and 3 early, so neighbours settle
# on different integer delays. Head 2 drifts by most of a sample.
HEAD_SETTINGS = [
    Head(amplitude=0.82, phase=0.30, drift=0.0, echo=((2, 0.10),), noise=4.0,
         crosstalk=(0.0, 0.07), gaps=((3100, 1), (4700, 9)),
         asperities=((1500, -260), (3900, 260), (6200, -260)),
         alternating=tuple((first, 40) for first in (2250, 2500, 2800, 3300, 3550,
                                                     4200, 4450, 5000, 5300, 5700))),
    Head(amplitude=1.12, phase=-0.30, drift=0.0, echo=((1, 0.04), (2, 0.09)), noise=4.5,
         crosstalk=(0.06, 0.06), gaps=((2600, 3), (5300, 14)),
         asperities=((1800, -260), (4400, 260)),
         alternating=((2300, 48), (5600, 48))),
    Head(amplitude=0.90, phase=0.35, drift=1.1e-4, echo=((2, 0.12),), noise=4.0,
         crosstalk=(0.05, 0.07), gaps=((3500, 2),),
         asperities=((2100, -260), (4800, 260), (6500, -260)),
         alternating=((2800, 48), (4200, 48), (5700, 48))),
    Head(amplitude=0.76, phase=-0.25, drift=-4.0e-5, echo=((1, -0.03), (2, 0.10)), noise=3.5,
         crosstalk=(0.08, 0.0), gaps=((4100, 5), (6050, 1)),
         asperities=((1300, -260), (5600, 260)),
         alternating=((3600, 48), (6300, 48))),
]


def configuration(head):
    """Ring writes for one channel, every one away from its reset value."""
    gains = (300, 236, 270, 318)
    loops = (0x95, 0x94, 0xA3, 0x93)
    adapts = (0x0C3, 0x0C1, 0x0C9, 0x10B)
    writes = [(CTRL, 0x1F), (GAIN, gains[head]), (LOOP, loops[head]), (ADAPT, adapts[head])]

    # EQ_COEF[6] is -1, so a copy bit stuck at 0 shows
    coefficients = [1, -2, 2 + head % 2, 124 - head, -3, -12 + head, -1]
    writes += [(EQ_COEF + j, c & 0x3FF) for j, c in enumerate(coefficients)]

    # Channel 0 starts its canceller far from the crosstalk, so its residual
    # reaches the clip levels while the taps converge.
    scale = 4 if head == 0 else 1
    north = [scale * t for t in (15, -22, 25, -27 + head, 22, -17, 12, -7)]
    south = [scale * t for t in (-10, 17, -25 + head, 27, -22, 20, -15, 7)]

    # Channel 2 starts north tap 7 at the negative limit, where its first
    # step down must saturate.
    if head == 2:
        north[7] = -128
    writes += [(CANCEL_N + i, t & 0xFFFF) for i, t in enumerate(north)]
    writes += [(CANCEL_S + i, t & 0xFFFF) for i, t in enumerate(south)]
    return writes


# WAVEFORMS

def epr4_levels(bits):
    a = 2 * np.asarray(bits, dtype=float) - 1
    padded = np.concatenate([np.full(3, -1.0), a])
    return 16 * (padded[3:] + padded[2:-1] - padded[1:-2] - padded[:-3])


def band_limited(levels, times, half_width=16):
    centre = np.floor(times).astype(int)
    offsets = np.arange(-half_width, half_width + 1)
    index = centre[:, None] + offsets[None, :]
    x = times[:, None] - index
    inside = (index >= 0) & (index < len(levels))
    window = 0.5 + 0.5 * np.cos(np.pi * x / (half_width + 1))
    values = np.where(inside, levels[np.clip(index, 0, len(levels) - 1)], 0.0)
    return np.sum(values * np.sinc(x) * window, axis=1)


def asperity(cycles, start, peak):
    """A ringing spike. The large ones clip the converter and saturate the filters."""
    t = np.arange(cycles) - start
    ring = peak * np.exp(-np.maximum(t, 0) / 8.0) * np.cos(2 * np.pi * t / 3.7)
    return np.where((t >= 0) & (t < 40), ring, 0.0)


def make_stimulus(seed):
    rng = np.random.default_rng(seed)
    symbols = CYCLES + 64
    preamble = [1 if (i // 4) % 2 == 0 else 0 for i in range(PREAMBLE)]
    bits = [np.array(preamble + list(rng.integers(0, 2, symbols - PREAMBLE))) for _ in range(HEADS)]

    # Alternating data gives EPR4 level 0 like constant data, so the detector
    # cannot tell them apart until the run ends. Entered at low amplitude,
    # the competing paths stay close and the survivors do not merge.
    for head, settings in enumerate(HEAD_SETTINGS):
        for first, count in settings.alternating:
            bits[head][first + 8:first + 8 + count] = np.arange(count) % 2

    levels = []
    for head, settings in enumerate(HEAD_SETTINGS):
        own = epr4_levels(bits[head])
        echoed = own.copy()
        for delay, weight in settings.echo:
            echoed[delay:] += weight * own[:-delay]
        levels.append(echoed)

    samples = np.zeros((HEADS, CYCLES), dtype=int)
    valids = np.ones((HEADS, CYCLES), dtype=int)
    for head, settings in enumerate(HEAD_SETTINGS):
        track = levels[head].copy()
        for side, neighbour in enumerate((head - 1, head + 1)):
            if 0 <= neighbour < HEADS:
                track += settings.crosstalk[side] * levels[neighbour]
        times = 8.0 + settings.phase + np.arange(CYCLES) * (1.0 + settings.drift)
        envelope = np.full(CYCLES, settings.amplitude)
        for first, count in settings.alternating:
            envelope[first - 3:first + count] *= 0.15
        wave = envelope * band_limited(track, times) + settings.noise * rng.standard_normal(CYCLES)
        for start, peak in settings.asperities:
            wave += asperity(CYCLES, start, peak)
        samples[head] = np.clip(np.round(wave), -128, 127).astype(int)
        for first, count in settings.gaps:
            valids[head, first:first + count] = 0
    return samples, valids, bits


# MODEL RUN

class Saturation:
    """Counts of values that each unit clips, high and low, per head."""

    UNITS = ("gain", "interp", "equalizer", "canceller")

    def __init__(self):
        self.counts = {(unit, end): [0] * HEADS for unit in self.UNITS for end in ("high", "low")}

    def sample(self, model, four):
        for head, channel in enumerate(four.channels):
            own, _, _, correction = channel.canceller.stage1
            values = {
                "gain": model.round_shift(channel.input_register.data * channel.gain.gain, 8),
                "interp": model.round_shift(sum(channel.interp.products), 6),
                "equalizer": model.round_shift(channel.equalizer.total, 7),
                "canceller": own - correction if channel.config.cancel_en else own,
            }
            for unit, value in values.items():
                if value > 127:
                    self.counts[unit, "high"][head] += 1
                elif value < -128:
                    self.counts[unit, "low"][head] += 1


def run_model(model, samples, valids, idle, lead, tail, stagger=(0, 0, 0, 0), saturation=None):
    """Configuration lands while every gate is open, each partition then idles
    on zeros for its own number of cycles, and on_tape rises lead cycles ahead
    of the first row. Decisions are gathered to the end of the drain."""
    four = model.RdcChannels4(EQ_TAPS)
    for head in range(HEADS):
        for address, data in configuration(head):
            four.load(head, address, data)
    zeros = [0] * HEADS
    for cycle in range(idle + max(stagger)):
        four.clock(zeros, zeros, zeros, [cycle < idle + s for s in stagger])

    streams = [[] for _ in range(HEADS)]
    cycles = samples.shape[1]
    on = [1] * HEADS
    for cycle in range(lead + cycles + tail + DRAIN + 8):
        row = cycle - lead
        if 0 <= row < cycles:
            data = [int(samples[h, row]) for h in range(HEADS)]
            valid = [int(valids[h, row]) for h in range(HEADS)]
        else:
            data, valid = zeros, zeros
        if saturation is not None:
            saturation.sample(model, four)
        four.clock(data, valid, on if row < cycles + tail else zeros)
        for head, decision in enumerate(four.decisions()):
            if decision is not None:
                streams[head].append(decision)
    snapshots = [four.snapshot(head) for head in range(HEADS)]
    return streams, snapshots, four


# REPORT

def decision_errors(stream, valid, bits, skip, span=250):
    """Errors against the bits sent, with the best bit offset in each span."""
    rows = np.nonzero(valid)[0]
    got = np.array(stream)
    errors = 0
    checked = 0
    for start in range(skip, len(stream) - span, span):
        where = rows[start:start + span]
        errors += min(int(np.sum(got[start:start + span] != bits[where + shift]))
                      for shift in range(0, 16))
        checked += span
    return errors, checked


def report(streams, snapshots, valids, bits, saturation, four):
    for head in range(HEADS):
        errors, checked = decision_errors(streams[head], valids[head], bits[head], PREAMBLE + 400)
        snap = snapshots[head]
        eq = [snap[SNAP_EQ + j] - (0x10000 if snap[SNAP_EQ + j] & 0x8000 else 0) for j in range(EQ_TAPS)]
        print("head %d: %d decisions, %d errors in %d, gain %d, k %d f %d, phase_sat %d, eq %s"
              % (head, len(streams[head]), errors, checked, snap[SNAP_GAIN], snap[SNAP_PHASE] >> 5,
                 snap[SNAP_PHASE] & 31, snap[STATUS], eq))
        taps = [four.channels[head].canceller.tap(side, i) for side in "ns" for i in range(8)]
        print("        canceller n %s s %s" % (taps[:8], taps[8:]))
    for (unit, end), counts in saturation.counts.items():
        print("clipped %-4s in %-9s %s" % (end, unit, counts))


# FILES

def write_stimulus(path, samples, valids):
    with open(path, "w") as stream:
        stream.write("// generated by %s\n" % GENERATOR)
        stream.write("// per sclk cycle: sample_valid of heads 3 to 0, sample_data of heads 3 to 0\n")
        for row in range(samples.shape[1]):
            valid = sum(int(valids[h, row]) << h for h in range(HEADS))
            data = "".join("%02x" % (int(samples[h, row]) & 0xFF) for h in reversed(range(HEADS)))
            stream.write("%x%s\n" % (valid, data))


def write_expected(path, cycles, streams, snapshots):
    config = [(head, address, data) for head in range(HEADS) for address, data in configuration(head)]
    snap = [(head, address, value) for head in range(HEADS) for address, value in sorted(snapshots[head].items())]
    if CONFIG_BASE + len(config) > SNAP_BASE or SNAP_BASE + len(snap) > DECISION_BASE:
        raise SystemExit("make_golden: configuration or snapshot list does not fit its section")
    with open(path, "w") as stream:
        stream.write("// generated by %s\n" % GENERATOR)
        stream.write("// cycles, decisions of heads 0 to 3, EQ_TAPS, ring writes, snapshot registers\n")
        stream.write("@0\n")
        for value in [cycles] + [len(s) for s in streams] + [EQ_TAPS, len(config), len(snap)]:
            stream.write("%08x\n" % value)
        stream.write("// ring writes: node, address, data\n@%x\n" % CONFIG_BASE)
        for node, address, data in config:
            stream.write("%02x%02x%04x\n" % (node, address, data))
        stream.write("// snapshot registers and STATUS after the burst: node, address, value\n@%x\n" % SNAP_BASE)
        for node, address, value in snap:
            stream.write("%02x%02x%04x\n" % (node, address, value))
        for head in range(HEADS):
            bits = streams[head]
            if len(bits) > 32 * DECISION_WORDS:
                raise SystemExit("make_golden: head %d has too many decisions" % head)
            stream.write("// decisions of head %d, oldest in bit 0\n@%x\n" % (head, DECISION_BASE + head * DECISION_WORDS))
            for start in range(0, len(bits), 32):
                word = sum(bit << i for i, bit in enumerate(bits[start:start + 32]))
                stream.write("%08x\n" % word)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(HERE, "golden"))
    parser.add_argument("--seed", type=int, default=12)
    args = parser.parse_args()

    model = load_model()
    samples, valids, bits = make_stimulus(args.seed)
    for head in range(HEADS):
        if not valids[head, 0]:
            raise SystemExit("make_golden: the first row of head %d is not valid" % head)

    saturation = Saturation()
    streams, snapshots, four = run_model(model, samples, valids, idle=40, lead=48, tail=40,
                                         saturation=saturation)

    # The chip's partitions idle for numbers of cycles that the bench cannot
    # see, so the results must not depend on them.
    other = run_model(model, samples, valids, idle=90, lead=20, tail=0, stagger=(0, 7, 3, 12))
    if (streams, snapshots) != other[:2]:
        raise SystemExit("make_golden: the results depend on the idle cycles ahead of the burst")
    for head in range(HEADS):
        if len(streams[head]) != int(valids[head].sum()):
            raise SystemExit("make_golden: head %d gives %d decisions for %d accepted samples"
                             % (head, len(streams[head]), int(valids[head].sum())))

    report(streams, snapshots, valids, bits, saturation, four)
    os.makedirs(args.out, exist_ok=True)
    write_stimulus(os.path.join(args.out, "stimulus.hex"), samples, valids)
    write_expected(os.path.join(args.out, "expected.hex"), samples.shape[1], streams, snapshots)


if __name__ == "__main__":
    sys.exit(main())
