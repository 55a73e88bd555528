#!/usr/bin/env python3
"""Salp-PFB test case generator"""

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import pfb_model as model  # noqa: E402
from pfb_model import BEAMS, BINS, ROUND, SLOT, STATUS, CTRL, Read, Write  # noqa: E402

FORMAT_VERSION = 0x5A1B0001
COMPARE_BINS = 1
WRITE_EDGES = 20
DRAIN = 3 * ROUND
TONE_BINS = (5, 40, 63, 17)
TONE_AMPLITUDE = 100
FULL_SCALE = 127
SATURATION_BIN = 21
SATURATION_INCREMENT = 0x2000
SATURATION_PHASE = 0.0625


# Prototype filters

def prototype_filter(bins_wide):
    """Windowed-sinc lowpass of the full length, passband bins_wide bins, peak 2047."""
    cutoff = bins_wide / (2 * BINS)
    length = model.LENGTH
    centre = (length - 1) / 2
    values = []
    for m in range(length):
        offset = m - centre
        ideal = math.sin(2 * math.pi * cutoff * offset) / (math.pi * offset)
        phase = 2 * math.pi * (m + 0.5) / length
        window = 0.42 - 0.5 * math.cos(phase) + 0.08 * math.cos(2 * phase)
        values.append(ideal * window)
    peak = max(abs(value) for value in values)
    return [round(2047 * value / peak) for value in values]


# Each beam gets a slightly different passband so that a coefficient beam-address
# fault changes the output.
FILTERS = [prototype_filter(1.0 + 0.1 * beam) for beam in range(BEAMS)]

# A boxcar has the largest DC gain that 12-bit coefficients allow.
BOXCAR = [2047] * model.LENGTH


# Channel maps

def map_from_carriers(carriers, increments):
    """64 map entries from carriers given as lists of bins in frequency order."""
    entries = [(False, False, 0)] * BINS
    for carrier in carriers:
        for position, c in enumerate(carrier):
            entries[c] = (True, position == len(carrier) - 1, increments[c])
    return entries


def set_inactive_last(entries, bins):
    """Set the last bit of inactive bins, which must leave the carrier tag unchanged."""
    for c in bins:
        active, _, increment = entries[c]
        if active:
            raise ValueError(f"bin {c} is active")
        entries[c] = (False, True, increment)


def bins_at(positions):
    order = model.frequency_order()
    return [order[position] for position in positions]


def random_carriers(rng):
    """Cover all 64 bins with carriers of 1 to 16 bins, one across bin 63 to bin 0."""
    length = rng.randint(2, 16)
    first = rng.randint(33 - length, 31)
    runs = [list(range(first, first + length))]
    for low, high in ((0, first), (first + length, BINS)):
        position = low
        while position < high:
            size = min(rng.randint(1, 16), high - position)
            runs.append(list(range(position, position + size)))
            position += size
    runs.sort()
    return [bins_at(run) for run in runs]


def random_increments(rng):
    return [rng.randrange(1 << 16) for _ in range(BINS)]


def configuration(maps, beams=range(BEAMS), filters=FILTERS):
    writes = []
    for beam in beams:
        for table, base in enumerate(model.COEF_BASES):
            for branch in range(BINS):
                addr = base + 4 * (beam * BINS + branch)
                writes.append((addr, model.coefficient_word(filters[beam], table, branch)))
        for c in range(BINS):
            writes.append((map_address(beam, c), model.map_word(*maps[beam][c])))
    return writes


def map_address(beam, c):
    return model.MAP_BASE + 4 * (beam * BINS + c)


def coef_address(table, beam, branch):
    return model.COEF_BASES[table] + 4 * (beam * BINS + branch)


def start_round(config):
    return -(-len(config) * WRITE_EDGES // ROUND) + 2


# Sample sources

class NoiseSource:
    def __init__(self, seed):
        self.rng = random.Random(seed)

    def __call__(self, beam):
        return self.rng.randint(-128, 127), self.rng.randint(-128, 127)


class ToneSource:
    def __init__(self, bins, amplitude, start_phase=0.0):
        self.bins = bins
        self.amplitude = amplitude
        self.start_phase = start_phase
        self.count = [0] * BEAMS

    def __call__(self, beam):
        angle = 2 * math.pi * ((self.bins[beam] + 0.5) * self.count[beam] / BINS + self.start_phase)
        self.count[beam] += 1
        return round(self.amplitude * math.cos(angle)), round(self.amplitude * math.sin(angle))


class ToneOnOneBeam:
    """Noise on every beam but one, which gets the tone instead."""

    def __init__(self, noise, tone, beam):
        self.noise = noise
        self.tone = tone
        self.beam = beam

    def __call__(self, beam):
        # draw the noise of every beam, so the other beams keep their samples
        sample = self.noise(beam)
        return self.tone(beam) if beam == self.beam else sample


IDLE = (0, 0, 0, 0)


def round_robin(rounds, source):
    stream = []
    for edge in range(rounds * ROUND):
        if edge % 2:
            stream.append(IDLE)
            continue
        beam = (edge // 2) % BEAMS
        stream.append((1, beam, *source(beam)))
    return stream


def burst(rounds, order_of_round, offset, source):
    """Each beam's 32 samples at full rate in one block, blocks in the round's order."""
    samples = {}
    for number in range(rounds):
        for position, beam in enumerate(order_of_round(number)):
            first = number * ROUND + offset + SLOT * position
            for count in range(model.HOP):
                samples[first + 2 * count] = beam
    stream = []
    for edge in range(rounds * ROUND):
        beam = samples.get(edge)
        stream.append(IDLE if beam is None else (1, beam, *source(beam)))
    return stream


def move_sample(stream, old, new):
    if stream[new] != IDLE:
        raise ValueError(f"edge {new} already holds a sample")
    stream[new], stream[old] = stream[old], IDLE


def status_read(edge, running, rate_error):
    return Read(edge, STATUS, 0xFF, running | rate_error << 4)


def final_read(disable_round):
    """First read edge after running has fallen for a disable at disable_round."""
    return (disable_round + 4) * ROUND + 32


def active_bins(schedule, beam):
    return sum(1 for entry in schedule.beams[beam].map if entry[0])


# Cases

class Case:
    def __init__(self, name, seed, compare=True, keep_bins=True):
        self.name = name
        self.rng = random.Random(seed)
        self.compare = compare
        self.keep_bins = keep_bins
        self.config = []
        self.stream = []
        self.actions = []
        self.drain = DRAIN
        self.notes = []


def workload_case():
    case = Case("workload", 1)
    maps = [map_from_carriers(random_carriers(case.rng), random_increments(case.rng)) for _ in range(BEAMS)]
    case.config = configuration(maps)

    # full-rate round robin, 13 emitted frames of every beam
    case.stream = round_robin(28, NoiseSource(101))
    case.actions = [
        Write(24, CTRL, 0xF, False),
        status_read(6 * ROUND + 96, 0xF, 0),
        status_read(20 * ROUND + 96, 0xF, 0),
        Write(25 * ROUND + 24, CTRL, 0x0, False),
        status_read(final_read(25), 0x0, 0),
    ]
    case.notes = ["all bins active, carriers of 1 to 16 bins, one across bin 63 to bin 0"]
    return case


def tone_case():
    case = Case("tone", 2, compare=False)
    maps = [[(True, True, 0)] * BINS for _ in range(BEAMS)]
    case.config = configuration(maps)
    case.stream = round_robin(23, ToneSource(TONE_BINS, TONE_AMPLITUDE))
    case.actions = [
        Write(24, CTRL, 0xF, False),
        Write(21 * ROUND + 24, CTRL, 0x0, False),
        status_read(final_read(21), 0x0, 0),
    ]
    return case


def burst_case():
    case = Case("burst", 3)
    increments = [random_increments(case.rng) for _ in range(BEAMS)]
    edges = [[32], bins_at(range(48, 64)), [63], bins_at(range(32, 48))]
    across = bins_at(range(24, 40))
    low_edge = [bins_at(range(0, 16)), [31], across, [30]]
    every = [bins_at(range(0, 8)), bins_at(range(8, 24)), across, bins_at(range(40, 56)), bins_at(range(56, 63)), [31]]
    maps = [
        map_from_carriers(edges, increments[0]),
        map_from_carriers([], increments[1]),
        map_from_carriers(low_edge, increments[2]),
        map_from_carriers(every, increments[3]),
    ]

    # inactive bins with the last bit set, between carriers and at bins 31 and 63
    set_inactive_last(maps[0], [33, 40, 47, 62])
    set_inactive_last(maps[1], [0, 31, 32, 63])
    set_inactive_last(maps[2], [48, 55, 8, 20, 29])
    case.config = configuration(maps)

    # blocks in order 1, 2, 3, 0 from edge 32, so each beam has a sample at its own cut
    case.stream = burst(21, lambda number: (1, 2, 3, 0), 32, NoiseSource(103))

    # In round 12 beam 1's first sample follows beam 0's sample at beam 0's
    # cut by one edge, while that sample's write is deferred. Beam 0's later
    # samples of the block move one edge on to keep two edges from beam 1's.
    cut = 12 * ROUND
    for edge in range(cut + 30, cut, -2):
        move_sample(case.stream, edge, edge + 1)
    move_sample(case.stream, cut + SLOT // 2, cut + 1)

    case.actions = [
        Write(24, CTRL, 0xF, False),
        status_read(10 * ROUND + 24, 0xF, 0),
        status_read(cut + 96, 0xF, 0x2),
        Write(cut + 160, STATUS, 0x20, False),
        status_read(13 * ROUND + 96, 0xF, 0),
        Write(19 * ROUND + 24, CTRL, 0x0, False),
        status_read(final_read(19), 0x0, 0),
    ]
    return case


def enable_case():
    case = Case("enable", 4)
    maps = [map_from_carriers(random_carriers(case.rng), random_increments(case.rng)) for _ in range(BEAMS)]
    case.config = configuration(maps)
    case.stream = round_robin(19, NoiseSource(104))

    # enables at several offsets from each beam's own next cut
    case.actions = [
        Write(32, CTRL, 0x4, False),
        Write(72, CTRL, 0x6, False),
        status_read(136, 0x4, 0),
        Write(216, CTRL, 0x7, False),
        Write(248, CTRL, 0xF, False),
        Write(280, map_address(3, 7), model.map_word(True, True, 0x1234), True),
        status_read(344, 0x7, 0),
        status_read(480, 0xF, 0),

        # write the same enables again, right at cuts of beams 1 and 0
        Write(6 * ROUND + SLOT - model.APPLY_DELAY, CTRL, 0xF, False),
        Write(7 * ROUND - model.APPLY_DELAY, CTRL, 0xF, False),
        status_read(12 * ROUND + 96, 0xF, 0),
        Write(17 * ROUND + 24, CTRL, 0x0, False),
        status_read(final_read(17), 0x0, 0),
    ]
    return case


def disable_case():
    case = Case("disable", 5)
    maps = [map_from_carriers(random_carriers(case.rng), random_increments(case.rng)) for _ in range(BEAMS)]

    # beam 2 starts with bins 8 to 19 inactive
    carriers = [run for run in random_carriers(case.rng) if not set(run) & set(range(8, 20))]
    maps[2] = map_from_carriers(carriers, random_increments(case.rng))

    # Beam 3 takes a full-scale tone through a boxcar, about 40,660 at the FFT
    # output. Its first 32 samples fall before its first live cut, and a start
    # phase 5/16 turn past the other cases' puts that bin 45 degrees off the
    # axes, so its I and Q stay inside 16 bits. Its increment of 1/8 turn
    # brings it onto an axis in every other frame, where the rotator saturates.
    active, last, _ = maps[3][SATURATION_BIN]
    maps[3][SATURATION_BIN] = (active, last, SATURATION_INCREMENT)
    case.config = configuration(maps, filters=FILTERS[:3] + [BOXCAR])
    tone = ToneSource([SATURATION_BIN] * BEAMS, FULL_SCALE, SATURATION_PHASE + 0.3125)

    # Each beam's 32 samples come in one block that ends at its own cut. While
    # beam 2 is disabled no sample is written in beam 1's slot, and beam 3's
    # first sample meets the FIR's read of the word that was written last.
    case.stream = burst(37, lambda number: (1, 2, 3, 0), 0, ToneOnOneBeam(NoiseSource(105), tone, 3))

    actions = [Write(24, CTRL, 0xF, False)]

    # beam 1 disabled and enabled again between two of its cuts
    cut = 12 * ROUND + SLOT
    actions += [
        Write(cut + 40, CTRL, 0xD, False),
        Write(cut + 72, map_address(1, 20), model.map_word(True, True, 0x4000), True),
        status_read(cut + 104, 0xF, 0),
        Write(cut + 136, CTRL, 0xF, False),
    ]

    # beam 2 disabled while its last live frame is in flight
    cut = 13 * ROUND + 2 * SLOT
    kept = next(c for c in (50, 51, 40, 45, 60, 30) if maps[2][c][0])
    actions += [
        Write(cut + 40, CTRL, 0xB, False),
        Write(cut + 72, map_address(2, kept), model.map_word(True, True, 0x2468), True),
        Write(cut + 104, coef_address(0, 2, 5), 0x00100100, True),
        status_read(cut + 136, 0xF, 0),
    ]

    # new carriers once running has fallen
    disable_cut = cut + ROUND
    edge = disable_cut + model.RUNNING_FALL + 20
    actions.append(status_read(edge, 0xB, 0))
    new_carriers = [list(range(8, 14)), list(range(14, 20))]
    new_map = map_from_carriers(new_carriers, random_increments(case.rng))
    for c in range(8, 20):
        edge += 32
        actions.append(Write(edge, map_address(2, c), model.map_word(*new_map[c]), False))
    edge += 32
    actions.append(Write(edge, coef_address(1, 2, 10), model.coefficient_word(FILTERS[2], 1, 10) ^ 0x00300003, False))

    # enable beam 2 again, then end
    enable = 19 * ROUND + 2 * SLOT + 40
    if enable - edge < 32:
        raise ValueError("disable case: map writes run into the enable")
    actions += [
        Write(enable, CTRL, 0xF, False),
        status_read(21 * ROUND + 24, 0xF, 0),
        Write(35 * ROUND + 24, CTRL, 0x0, False),
        status_read(final_read(35), 0x0, 0),
    ]
    case.actions = actions
    return case


def rate_case():
    case = Case("rate", 6, compare=False, keep_bins=False)
    maps = [map_from_carriers(random_carriers(case.rng), random_increments(case.rng)) for _ in range(BEAMS)]
    case.config = configuration(maps)

    # legal blocks 0, 1, 2, 3, with beams 2 and 3 swapped in rounds 5 and 7 and
    # the order reversed in round 11
    orders = {5: (0, 1, 3, 2), 7: (0, 1, 3, 2), 11: (3, 2, 1, 0)}
    case.stream = burst(19, lambda number: orders.get(number, (0, 1, 2, 3)), 0, NoiseSource(106))

    # beam 0's last sample of round 15 moved next to beam 1's first
    move_sample(case.stream, 15 * ROUND + 62, 15 * ROUND + 63)

    case.actions = [
        Write(24, CTRL, 0xF, False),
        status_read(3 * ROUND + 96, 0xF, 0),
        status_read(9 * ROUND + 96, 0xF, 0x8),
        Write(9 * ROUND + 160, STATUS, 0xFF, False),
        status_read(9 * ROUND + 224, 0xF, 0),
        status_read(13 * ROUND + 96, 0xF, 0xC),
        Write(13 * ROUND + 160, STATUS, 0xF0, False),
        status_read(14 * ROUND + 96, 0xF, 0),
        status_read(15 * ROUND + 160, 0xF, 0x2),
        Write(15 * ROUND + 224, STATUS, 0x20, False),
        status_read(16 * ROUND + 96, 0xF, 0),
        Write(17 * ROUND + 24, CTRL, 0x0, False),
        status_read(final_read(17), 0x0, 0),
    ]
    return case


# Tone judging rule, applied here to the model's own bins

def check_tone(bins):
    frames = {}
    for item in bins:
        frames.setdefault(item.beam, [[]])
        if frames[item.beam][-1] and item.index == 32:
            frames[item.beam].append([])
        frames[item.beam][-1].append(item)
    lines = []
    for beam in range(BEAMS):
        previous = None
        for frame in frames.get(beam, []):
            power = {item.index: item.i * item.i + item.q * item.q for item in frame}
            tone = frame[[item.index for item in frame].index(TONE_BINS[beam])]
            if not 4000 ** 2 <= power[tone.index] <= 8000 ** 2:
                raise ValueError(f"tone: beam {beam} tone magnitude out of range")
            if any(1024 * value >= power[tone.index] for index, value in power.items() if index != tone.index):
                raise ValueError(f"tone: beam {beam} tone does not dominate")
            if previous is not None:
                change = (tone.i - previous.i) ** 2 + (tone.q - previous.q) ** 2
                if 4096 * change >= power[tone.index]:
                    raise ValueError(f"tone: beam {beam} phase moves from frame to frame")
            previous = tone
        lines.append(f"beam {beam}: bin {TONE_BINS[beam]} = ({previous.i}, {previous.q}) in {len(frames[beam])} frames")
    return lines


# Saturation of the rotator, checked on the model's own bins

def check_saturation(bins, beam):
    limits = {"I high": 0, "I low": 0, "Q high": 0, "Q low": 0}
    for item in bins:
        if item.beam != beam or item.index != SATURATION_BIN:
            continue
        limits["I high"] += item.i == 32767
        limits["I low"] += item.i == -32768
        limits["Q high"] += item.q == 32767
        limits["Q low"] += item.q == -32768
    missing = [name for name, count in limits.items() if not count]
    if missing:
        raise ValueError(f"saturation: beam {beam} bin {SATURATION_BIN} never reaches {', '.join(missing)}")
    return f"beam {beam} bin {SATURATION_BIN} saturates in {sum(limits.values())} frames"


# Case files

def encode_stream(word):
    valid, beam, sample_i, sample_q = word
    return valid << 18 | beam << 16 | (sample_i & 0xFF) << 8 | (sample_q & 0xFF)


def encode_bin(item):
    return (item.beam << 45 | item.index << 39 | item.carrier << 33 | item.last << 32
            | (item.i & 0xFFFF) << 16 | (item.q & 0xFFFF))


def write_case(path, case, start, result):
    flags = COMPARE_BINS if case.compare else 0
    bins = result.bins if case.keep_bins else []
    header = [FORMAT_VERSION, start, len(case.stream), len(case.config), len(result.events), len(bins), flags, case.drain]
    words = list(header)
    words += [addr << 32 | data for addr, data in case.config]
    words += [encode_stream(word) for word in case.stream]
    for event in result.events:
        words.append(event.kind << 56 | event.edge << 24 | event.addr << 8)
        words.append(event.mask << 32 | event.data)
    words += [encode_bin(item) for item in bins]
    lines = [
        "// Generated by model/gen_cases.py; do not edit.",
        f"// Case {case.name}: R0 {start}, N {len(case.stream)}, Nc {len(case.config)}, Ne {len(result.events)}, Nb {len(bins)}",
    ]
    lines += [f"{word:016x}" for word in words]
    path.write_text("\n".join(lines) + "\n")
    return len(words)


BUILDERS = {
    "workload": workload_case,
    "tone": tone_case,
    "burst": burst_case,
    "enable": enable_case,
    "disable": disable_case,
    "rate": rate_case,
}


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(BUILDERS))
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--revision", choices=model.REVISIONS, default="base")
    args = parser.parse_args(argv)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    summary = []
    for name in args.names:
        print(f"gen_cases: {name}: building")
        case = BUILDERS[name]()
        start = start_round(case.config)

        # run the model
        print(f"gen_cases: {name}: running the model over {len(case.stream) // ROUND} rounds from R0 = {start}")
        schedule = model.ScheduleModel(args.revision)
        schedule.configure(case.config)
        result = schedule.run(start, case.stream, case.actions, case.drain)
        if result.wrapped_frames:
            raise ValueError(f"{name}: {result.wrapped_frames} frames wrap in the truncation")
        # a beam without active bins delivers nothing, so its frames may be unspecified
        unspecified = sum(1 for frame in result.frames if frame.emitted and not frame.specified and active_bins(schedule, frame.beam))
        if unspecified and case.compare:
            raise ValueError(f"{name}: {unspecified} emitted frames are unspecified, bins cannot be compared")

        # report the frames per beam
        for beam in range(BEAMS):
            emitted = [frame.number for frame in result.frames if frame.beam == beam and frame.emitted and frame.specified]
            first = emitted[0] if emitted else None
            print(f"gen_cases: {name}: beam {beam}: {len(emitted)} emitted frames, first f = {first}")
        if name == "tone":
            for line in check_tone(result.bins):
                print(f"gen_cases: tone: {line}")
        if name == "disable":
            print(f"gen_cases: disable: {check_saturation(result.bins, 3)}")

        count = write_case(out / f"{name}.hex", case, start, result)
        print(f"gen_cases: {name}: wrote {out / (name + '.hex')}, {count} words")
        bins = len(result.bins) if case.keep_bins else 0
        summary.append((name, start, len(case.stream), len(case.config), len(result.events), bins))

    print("gen_cases: case     R0   N       Nc    Ne   Nb")
    for name, start, stream, config, events, bins in summary:
        print(f"gen_cases: {name:8} {start:<4} {stream:<7} {config:<5} {events:<4} {bins}")


if __name__ == "__main__":
    main()
