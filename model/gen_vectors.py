import argparse
import cmath
import math
import os
import random
import sys
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from chest_model import (  # noqa: E402
    LANE_OFFSET,
    PREAMBLE_TAPS,
    SYMBOL_SAMPLES,
    TAPS,
    UPDATE_CYCLES,
    BlockModel,
    Config,
    HoldSchedule,
    sat,
    update_samples,
)

SAMPLE_RATE = 10e6
SAMPLE_SPACING = 16
START = 200
NONE = 0xFFFF
SNR_DB = 25.0
REFERENCE_RMS = 0.3
ESTIMATION_NOISE = 0.01
SIGNIFICANT_TAPS = 6
DECAY_SAMPLES = 16.0
SINUSOIDS = 4
CONSTANT_LEVEL = 0.7


# CHANNEL

class Multipath:
    def __init__(self, rng, doppler):
        delays = rng.sample(range(1, PREAMBLE_TAPS), SIGNIFICANT_TAPS - 1)
        self.delays = sorted([0] + delays)
        powers = [math.exp(-d / DECAY_SAMPLES) for d in self.delays]
        total = sum(powers)
        self.powers = [p / total for p in powers]

        # sum of sinusoids for each antenna and tap
        self.paths = []
        for _ in range(2):
            antenna = []
            for power in self.powers:
                amplitude = math.sqrt(power / SINUSOIDS)
                tones = []
                for _ in range(SINUSOIDS):
                    frequency = doppler * math.cos(rng.uniform(0, 2 * math.pi))
                    tones.append((amplitude, frequency, rng.uniform(0, 2 * math.pi)))
                antenna.append(tones)
            self.paths.append(antenna)

    def gain(self, antenna, tap, n):
        t = n / SAMPLE_RATE
        return sum(a * cmath.exp(1j * (2 * math.pi * f * t + phase)) for a, f, phase in self.paths[antenna][tap])

    def response(self, antenna, n):
        taps = [0j] * PREAMBLE_TAPS
        for tap, delay in enumerate(self.delays):
            taps[delay] = self.gain(antenna, tap, n)
        return taps


class FixedPaths:
    def __init__(self, paths):
        self.delays = [delay for delay, _ in paths]
        self.gains = [gain for _, gain in paths]

    def gain(self, antenna, tap, n):
        return self.gains[tap]

    def response(self, antenna, n):
        taps = [0j] * PREAMBLE_TAPS
        for delay, gain in zip(self.delays, self.gains):
            taps[delay] = gain
        return taps


def quantize(value, fraction):
    scale = 1 << fraction
    return (sat(int(math.floor(value.real * scale + 0.5)), 16),
            sat(int(math.floor(value.imag * scale + 0.5)), 16))


def constellation(rng, modulation):
    if modulation == "constant":
        return complex(CONSTANT_LEVEL, CONSTANT_LEVEL)
    if modulation == "qpsk":
        level = REFERENCE_RMS / math.sqrt(2)
        return complex(rng.choice((-1, 1)) * level, rng.choice((-1, 1)) * level)
    level = REFERENCE_RMS / math.sqrt(10)
    return complex(rng.choice((-3, -1, 1, 3)) * level, rng.choice((-3, -1, 1, 3)) * level)


# PACKETS

@dataclass
class Packet:
    rx: int = None                  # received samples, None for no rx packet
    ref: int = None                 # reference samples, None for no reference packet
    preamble: int = 2 * PREAMBLE_TAPS
    modulation: str = "qpsk"
    zeros: tuple = None             # reference samples forced to zero, [start, stop)
    doppler: float = 1000.0
    paths: tuple = None             # fixed (delay, gain) pairs in place of a drawn channel
    words: tuple = None             # hand-made (received, preamble, reference) words in place of drawn signals


def packet_signals(rng, packet):
    if packet.words:
        received, preamble, reference = packet.words
        return list(received), list(preamble), list(reference), None

    length = max(packet.rx or 0, packet.ref or 0)
    channel = FixedPaths(packet.paths) if packet.paths else Multipath(rng, packet.doppler)
    transmitted = []
    for m in range(length):
        if packet.zeros and packet.zeros[0] <= m < packet.zeros[1]:
            transmitted.append(0j)
        else:
            transmitted.append(constellation(rng, packet.modulation))
    reference = [quantize(x, 15) for x in transmitted]
    exact = [complex(x[0], x[1]) / 32768 for x in reference]

    noise_sigma = REFERENCE_RMS * 10 ** (-SNR_DB / 20) / math.sqrt(2)
    received = []
    for n in range(packet.rx or 0):
        word = 0
        for antenna in range(2):
            y = 0j
            for tap, delay in enumerate(channel.delays):
                if n - delay >= 0:
                    y += channel.gain(antenna, tap, n) * exact[n - delay]
            y += complex(rng.gauss(0, noise_sigma), rng.gauss(0, noise_sigma))
            i, q = quantize(y, 15)
            word |= ((q & 0xFFFF) << 16 | (i & 0xFFFF)) << (32 * antenna)
        received.append(word)

    preamble = []
    for antenna in range(2):
        for tap in channel.response(antenna, 0):
            estimate = tap + complex(rng.gauss(0, ESTIMATION_NOISE), rng.gauss(0, ESTIMATION_NOISE))
            i, q = quantize(estimate, 12)
            preamble.append((q & 0xFFFF) << 16 | (i & 0xFFFF))
    preamble = preamble[:packet.preamble]

    reference_words = [(q & 0xFFFF) << 16 | (i & 0xFFFF) for i, q in reference[:packet.ref or 0]]
    return received, preamble, reference_words, channel


def schedule(rng, packets, channel, lag, gap):
    rx_words, ref_words, events, lines = [], [], [], []
    time = START
    last_ref = -1
    for index, packet in enumerate(packets):
        received, preamble, reference, _ = packet_signals(rng, packet)
        rx_index = NONE
        ref_index = NONE
        first_ref = None

        if packet.rx is not None:
            rx_index = len(rx_words)
            for i, word in enumerate(received):
                rx_words.append((i == 0, word))
                events.append((time + SAMPLE_SPACING * i, channel, "rx", i == 0, word, index))

        if packet.ref is not None:
            ref_index = len(ref_words)
            words = [(time + lag - 2 * PREAMBLE_TAPS + i, w) for i, w in enumerate(preamble)]
            words += [(time + SAMPLE_SPACING * m + lag, w) for m, w in enumerate(reference)]
            first_ref = words[0][0]
            for i, (when, word) in enumerate(words):
                if when <= last_ref:
                    raise ValueError("reference words of packet %d overlap the previous packet" % index)
                last_ref = when
                ref_words.append((i == 0, word))
                events.append((when, channel, "ref", i == 0, word, index))

        lines.append((rx_index, ref_index, time, first_ref))
        slot = packet.rx if packet.rx is not None else packet.ref
        time += SAMPLE_SPACING * (slot - 1) + 1 + gap
    return rx_words, ref_words, events, lines, last_ref


# CASES

def symbols(count, **options):
    return Packet(rx=SYMBOL_SAMPLES * count, ref=SYMBOL_SAMPLES * count, **options)


CASES = {
    "workload": dict(
        seed=11, lag=700, gap=200,
        channels=[[symbols(6), symbols(4, modulation="qam16"), symbols(8)],
                  [symbols(5, modulation="qam16"), symbols(8), symbols(5)]],
        configs=[(0x7D71, 0x4000)] * 3),
    "lengths": dict(
        seed=12, lag=300, gap=200,
        channels=[[symbols(2), symbols(7), symbols(4)],
                  [symbols(4), symbols(2, modulation="qam16"), symbols(7)]],
        configs=[(0x7D71, 0x4000)] * 3),
    "lag": dict(
        seed=13, lag=1500, gap=200,
        channels=[[symbols(5), symbols(4)],
                  [symbols(4), symbols(5, modulation="qam16")]],
        configs=[(0x7D71, 0x4000)] * 2),
    # The last packet starts at exponent 127 with a mantissa of 2^14, where the normalization is held at s = 0
    # by the exponent's upper limit.
    "lambda": dict(
        seed=14, lag=400, gap=200,
        channels=[[symbols(3), symbols(3), symbols(3, modulation="qam16"), symbols(3), symbols(2)],
                  [symbols(3, modulation="qam16"), symbols(3), symbols(3), symbols(3), symbols(2, modulation="qam16")]],
        configs=[(0x4000, 0x00004000), (0x8000, 0x00022000), (0x0000, 0x00FE7FFF), (0xFFFF, 0x00001000),
                 (0x7D71, 0x007F4000)]),
    "zeros": dict(
        seed=15, lag=500, gap=200,
        channels=[[symbols(6, zeros=(160, 320)), symbols(5, zeros=(80, 240))],
                  [symbols(5, zeros=(240, 400)), symbols(6, modulation="qam16", zeros=(160, 320))]],
        configs=[(0x7D71, 0x4000), (0x4000, 0x4000)]),
    "partial": dict(
        seed=16, lag=400, gap=200,
        channels=[[Packet(rx=200, ref=160), Packet(rx=240, ref=200), Packet(rx=160, ref=320), Packet(rx=80)],
                  [Packet(rx=160, ref=0, preamble=100), symbols(3), Packet(rx=160, ref=320), Packet(rx=80)]],
        configs=[(0x7D71, 0x4000)] * 4),
    "unpaired": dict(
        seed=17, lag=400, gap=200,
        channels=[[symbols(3), Packet(ref=160), symbols(3)],
                  [Packet(ref=160), symbols(4), symbols(2)]],
        configs=[(0x7D71, 0x4000)] * 3),
    "cancel": dict(
        seed=19, lag=400, gap=200,
        channels=[[symbols(3, modulation="constant", paths=((0, 7.5), (2, -7.5)))],
                  [symbols(3, modulation="constant", paths=((1, -7.5), (3, 7.5)))]],
        configs=[(0x7D71, 0x4000)]),
    "longpacket": dict(
        seed=18, lag=600, gap=200,
        channels=[[symbols(30)],
                  [symbols(8), symbols(12, modulation="qam16"), symbols(9)]],
        configs=[(0x7D71, 0x4000)] * 3),
}

# HAND-MADE PACKETS
FULL_SCALE = 32767
PI_RANGE_SYMBOLS = 22
PI_RANGE_FIRST = 1604

# Each pattern turns the regressor's phase by k eighths of a turn from tap to tap, and None puts a corner of
# the complex plane on every tap. With two columns the patterns are six samples apart, so they overlap and the
# later one holds the shared samples.
PI_RANGE_STEPS = {
    1: (5, 3, 3, 2, 3, 3, 3, 1, 1, 4, 2, 2, 7, None),
    2: (7, 1, 4, 5, 6, 3, 5, 2, 4, 1, 1, 6, 6, 7, 1, 3, 4, 1, 6, 2, 2, 3, 7, 7),
}


def complex_word(i, q):
    return (q & 0xFFFF) << 16 | (i & 0xFFFF)


def hand_made(received, preamble, reference):
    return Packet(rx=len(received), ref=len(reference), words=(tuple(received), tuple(preamble), tuple(reference)))


def preamble_on_first_taps(word):
    return [word if delay < TAPS else 0 for _ in range(2) for delay in range(PREAMBLE_TAPS)]


def tap_sum_packet():
    # Full-scale taps and regressors take the imaginary part of H x to 16 x 8,388,352 x 32,767, above 2^41.
    corner = complex_word(FULL_SCALE, FULL_SCALE)
    return hand_made([0] * SYMBOL_SAMPLES, preamble_on_first_taps(corner), [corner] * SYMBOL_SAMPLES)


def pi_range_packet(columns):
    # Zero regressors double P in every update up to EXP = 127, where the diagonal saturates with s held at 0.
    length = PI_RANGE_SYMBOLS * SYMBOL_SAMPLES
    reference = [0] * length
    spacing = update_samples(columns)[1] - update_samples(columns)[0]
    for u, step in enumerate(PI_RANGE_STEPS[columns]):
        n = PI_RANGE_FIRST + spacing * u
        for j in range(TAPS):
            if step is None:
                reference[n - j] = complex_word(FULL_SCALE, FULL_SCALE)
            else:
                value = FULL_SCALE * cmath.exp(2j * math.pi * j * step / 8)
                reference[n - j] = complex_word(int(math.floor(value.real + 0.5)), int(math.floor(value.imag + 0.5)))
    return hand_made([0] * length, preamble_on_first_taps(complex_word(30000, 0)), reference)


def pi_range_case(columns):
    return dict(seed=23, lag=40, gap=200, channels=[[pi_range_packet(columns)]] * 2, configs=[(0x4000, 0x00004000)])


CASES.update({
    "tap_sum": dict(seed=22, lag=30, gap=200, channels=[[tap_sum_packet()]] * 2, configs=[(0x7D71, 0x00004000)]),
    "pi_range": pi_range_case,
})

# LANE HOLD
# Actions of hold.hex, which the testbench carries out at their times on the case's schedule
HOLD_WRITE = 0         # write HOLD and read it back
HOLD_MERGED = 1        # LAMBDA, HOLD, DIAG and CLEAR back to back, the configuration line of the next packet
HOLD_STATISTICS = 2    # read LANE0 to LANE3: the lanes in the value have a counted symbol since the last CLEAR
HOLD_FABRIC_RESET = 3
HOLD_CORE_RESET = 4    # in mid-packet, the tap streams go on at the packet in line

# A write reaches the core about 40 ns after its bus transfer, and a symbol starts a few cycles after the word
# that completes it, so a write this far from every symbol start of the model falls on a known side of it.
HOLD_MARGIN = 60

# The RTL's update takes 176 cycles with one column, so the lanes leave a symbol 7 * 176 + 9 cycles after its
# start, and seeding starts then. The model's lanes_free rests on the bound of 181 cycles instead.
RTL_UPDATE = 176
SEEDING_WRITES = (0, 30, 60, 90)
STATISTICS_AFTER = 1350


class HoldPlan:
    """Symbol starts of a first model run, and the hold actions placed by them."""

    def __init__(self, model, lines, columns):
        self.starts = {}
        for c, channel in enumerate(model.channels):
            for packet, symbol, start, _ in channel.symbol_log:
                self.starts[c, packet, symbol] = start
        self.lines = lines
        self.busy = len(update_samples(columns)) * RTL_UPDATE + LANE_OFFSET
        self.actions = []

    def start(self, packet, symbol, channel=0):
        return self.starts[channel, packet, symbol]

    def middle(self, packet, symbol, channel=0):
        return (self.start(packet, symbol - 1, channel) + self.start(packet, symbol, channel)) // 2

    def seeding(self, packet, channel=0):
        pairing = self.lines[channel][packet][3] + 2 * PREAMBLE_TAPS
        if packet == 0:
            return pairing
        last = max(symbol for c, p, symbol in self.starts if c == channel and p == packet - 1)
        return max(pairing, self.start(packet - 1, last, channel) + self.busy + 5)

    def add(self, time, action, value=0, line=0):
        self.actions.append((time, action, value, line))

    def schedule(self):
        writes = [(t, v) for t, a, v, _ in self.actions if a in (HOLD_WRITE, HOLD_MERGED)]
        writes += [(t, 0) for t, a, _, _ in self.actions if a == HOLD_FABRIC_RESET]
        return HoldSchedule(writes=writes, margin=HOLD_MARGIN)


def plan_hold(plan):
    # Packet 0 seeds with HOLD written four times meanwhile, so that its symbol 0 holds lane 2 in its seeded state.
    for offset, value in zip(SEEDING_WRITES, (0xF, 0x0, 0x3, 0x4)):
        plan.add(plan.seeding(0) + offset, HOLD_WRITE, value)

    # Lane 2c held with 2c + 1 running, the reverse and both, then lane 1 held across the next seeding.
    for symbol, value in ((1, 0x5), (2, 0xA), (3, 0xF), (4, 0x2)):
        plan.add(plan.middle(0, symbol), HOLD_WRITE, value)

    # A fabric reset clears HOLD. Then the configuration of packet 2 goes with HOLD and CLEAR, so that lanes 0 and 2
    # have no counted symbol when the statistics are read.
    plan.add(plan.middle(1, 2), HOLD_FABRIC_RESET)
    plan.add(plan.middle(1, 3), HOLD_MERGED, 0x5, 2)
    plan.add(plan.start(1, 3) + 600, HOLD_WRITE, 0x9)
    plan.add(plan.start(1, 3) + STATISTICS_AFTER, HOLD_STATISTICS, 0xA)

    # Packet 2 saturates every running lane, and lanes 0 and 3 are held for all of it.
    for offset, value in zip(SEEDING_WRITES, (0x8, 0x6, 0xF, 0x1)):
        plan.add(plan.seeding(3) + offset, HOLD_WRITE, value)
    plan.add(plan.middle(3, 1), HOLD_WRITE, 0x6)

    # A core reset in symbol 2 of packet 3 keeps HOLD, so packet 4 starts with lanes 1 and 2 held.
    plan.add(plan.middle(3, 3), HOLD_CORE_RESET, 0, 4)
    plan.add(plan.middle(4, 2), HOLD_WRITE, 0x0)


def plan_banks(plan):
    plan.add(plan.middle(0, 2), HOLD_WRITE, 0x1)


# Lanes held in whole symbols, for the cases whose holds the testbench sets by events.
ALL_HELD = 0xF
BANK_HOLDS = {(0, 0, 2): 0x1, (0, 0, 3): 0x8, (1, 0, 2): 0x1, (1, 0, 3): 0x8}
ALIGN_EARLY = {(c, p, k): ALL_HELD for c in range(2) for p, k in ((0, 0), (0, 1), (1, 0))}
ALIGN_LATE = {(c, p, k): ALL_HELD for c in range(2) for p, k in ((0, 1), (1, 0), (1, 1))}

HOLD_CASES = {
    "hold": dict(
        seed=20, lag=400, gap=200,
        channels=[[symbols(5), symbols(4, modulation="qam16"), symbols(3), symbols(4), symbols(3, modulation="qam16")],
                  [symbols(5, modulation="qam16"), symbols(4), symbols(3, modulation="qam16"), symbols(4), symbols(3)]],
        configs=[(0x7D71, 0x4000), (0x7D71, 0x4000), (0x4000, 0x00FE7FFF), (0x7D71, 0x4000), (0x7D71, 0x4000)],
        plan=plan_hold),
    "hold_align": dict(
        seed=21, lag=400, gap=200,
        channels=[[symbols(2), symbols(2, modulation="qam16")],
                  [symbols(2, modulation="qam16"), symbols(2)]],
        configs=[(0x7D71, 0x4000)] * 2,
        symbols=ALIGN_EARLY, alternate=ALIGN_LATE),
    "hold_banks": dict(CASES["longpacket"], plan=plan_banks, symbols=BANK_HOLDS),
}
CASES.update(HOLD_CASES)

CONFIG_MARGIN = 200


def check_config_window(name, configs, lines, channels):
    for p in range(len(configs) - 1):
        if configs[p] == configs[p + 1]:
            continue
        tapped = [channels[c].first_tap_time.get(p) for c in range(2) if p < len(lines[c])]
        if None in tapped:
            raise ValueError("%s: packet %d sends no taps but the next configuration differs" % (name, p))
        starts = [lines[c][p + 1][3] for c in range(2) if p + 1 < len(lines[c]) and lines[c][p + 1][3] is not None]
        if starts and max(tapped) + CONFIG_MARGIN > min(starts):
            raise ValueError("%s: no room to write configuration %d" % (name, p + 1))


def hexfile(path, width, values):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (width, value))


def counted_lanes(model, clear, read):
    """The lanes with a symbol counted in the statistics between a CLEAR and a read of them."""
    mask = 0
    for c, channel in enumerate(model.channels):
        for _, _, start, held in channel.symbol_log:
            end = start + len(channel.offsets) * UPDATE_CYCLES[channel.columns] + LANE_OFFSET
            if start < read < end + 40:
                raise ValueError("the statistics are read at cycle %d while a symbol of channel %d runs" % (read, c))
            if clear + HOLD_MARGIN < start and end < read:
                mask |= sum(1 << (2 * c + a) for a in range(2) if not held[a])
    return mask


def check_hold_plan(name, plan, model, lines, configs):
    actions = sorted(plan.actions)
    clears = [t for t, a, _, _ in actions if a == HOLD_MERGED]
    for time, action, value, line in actions:
        if action == HOLD_STATISTICS:
            expected = counted_lanes(model, max(t for t in clears if t < time), time)
            if expected != value:
                raise ValueError("%s: lanes %x have counted symbols at cycle %d, the plan says %x" % (name, expected, time, value))
        if action == HOLD_MERGED:
            tapped = max(model.channels[c].first_tap_time[line - 1] for c in range(2))
            seeded = min(lines[c][line][3] for c in range(2))
            if not tapped + CONFIG_MARGIN < time < seeded - CONFIG_MARGIN:
                raise ValueError("%s: the merged write of line %d at cycle %d is outside its window" % (name, line, time))
        if action == HOLD_CORE_RESET and configs[line] != configs[line - 1]:
            raise ValueError("%s: the packet after the core reset needs a configuration line of its own" % name)


def build_model(case, configs, events, columns, hold):
    return BlockModel(configs, columns=columns, hold=hold).run(events)


def case_events(case):
    rng = random.Random(case["seed"])
    configs = [Config(l, d) for l, d in case["configs"]]
    streams, events, lines, last = [], [], [], 0
    for c, packets in enumerate(case["channels"]):
        rx_words, ref_words, channel_events, channel_lines, last_ref = schedule(
            rng, packets, c, case["lag"], case["gap"])
        streams.append((rx_words, ref_words))
        events += channel_events
        lines.append(channel_lines)
        last = max(last, last_ref, max(e[0] for e in channel_events))
    return configs, streams, events, lines, last


def hold_plan(case, configs, events, lines, columns):
    # Symbol starts do not depend on the holds, so a first run without them places the actions.
    plan = HoldPlan(build_model(case, configs, events, columns, None), lines, columns)
    if "plan" in case:
        case["plan"](plan)
    return plan


def generate(name, case, directory, columns):
    if callable(case):
        case = case(columns)
    configs, streams, events, lines, last = case_events(case)

    # HOLD PLAN
    plan = None
    alternate = None
    hold = None
    if "plan" in case or "symbols" in case:
        plan = hold_plan(case, configs, events, lines, columns)
        hold = plan.schedule()
        if "symbols" in case:
            hold = HoldSchedule(symbols=case["symbols"])
    model = build_model(case, configs, events, columns, hold)
    check_config_window(name, case["configs"], lines, model.channels)
    if "plan" in case and "symbols" not in case:
        check_hold_plan(name, plan, model, lines, configs)
    if "alternate" in case:
        alternate = build_model(case, configs, events, columns, HoldSchedule(symbols=case["alternate"]))

    os.makedirs(directory, exist_ok=True)
    flags = 0
    for c in range(2):
        rx_words, ref_words = streams[c]
        channel = model.channels[c]
        hexfile(os.path.join(directory, "rx%d.hex" % c), 17, [(f << 64) | w for f, w in rx_words])
        hexfile(os.path.join(directory, "ref%d.hex" % c), 9, [(f << 32) | w for f, w in ref_words])
        hexfile(os.path.join(directory, "tap%d.hex" % c), 10, channel.taps)
        if alternate:
            if alternate.channels[c].packet_taps != channel.packet_taps:
                raise ValueError("%s: the alternative holds change the tap words of a packet" % name)
            hexfile(os.path.join(directory, "alt%d.hex" % c), 10, alternate.channels[c].taps)
        rows = []
        next_tap = 0
        for index, (rx_index, ref_index, _, _) in enumerate(lines[c]):
            first, count = channel.packet_taps.get(index, [next_tap, 0])
            next_tap = first + count
            rows.append(rx_index << 48 | ref_index << 32 | first << 16 | count)
            if ref_index == NONE:
                flags |= 1
            if rx_index == NONE:
                flags |= 2
        hexfile(os.path.join(directory, "packets%d.hex" % c), 16, rows)

    if plan and plan.actions:
        flags |= 4
        hexfile(os.path.join(directory, "hold.hex"), 16,
                [time << 32 | action << 28 | line << 16 | value for time, action, value, line in sorted(plan.actions)])
    if alternate:
        flags |= 8
    hexfile(os.path.join(directory, "config.hex"), 16,
            [(config.lambda_write << 32) | config.diag_write for config in configs])
    hexfile(os.path.join(directory, "counts.hex"), 8,
            [model.channels[0].count_register(), model.channels[1].count_register(), model.status()])
    meta = [len(streams[0][0]), len(streams[1][0]), len(streams[0][1]), len(streams[1][1]),
            len(model.channels[0].taps), len(model.channels[1].taps),
            len(case["channels"][0]), len(case["channels"][1]),
            case["lag"], len(configs), case["gap"], flags]
    hexfile(os.path.join(directory, "meta.hex"), 8, meta)

    cycles = max(last, max(ch.lanes_free for ch in model.channels)) + 2 * 16 * 2
    return model, cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--columns", type=int, default=1)
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()

    for name in arguments.cases or CASES:
        model, cycles = generate(name, CASES[name], os.path.join(arguments.output, name), arguments.columns)
        counts = " ".join("ch%d partial %d late %d unpaired %d symbols %d" % (
            c, ch.partial, ch.late, ch.unpaired, ch.symbols) for c, ch in enumerate(model.channels))
        saturations = sum(sum(ch.saturation) for ch in model.channels)
        print("%-10s %6d cycles  %s  saturated updates %d" % (name, cycles, counts, saturations))


if __name__ == "__main__":
    main()
