import argparse
import cmath
import math
import os
import random
import sys
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from chest_model import (  # noqa: E402
    PREAMBLE_TAPS,
    SYMBOL_SAMPLES,
    BlockModel,
    Config,
    sat,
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


def packet_signals(rng, packet):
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
    "lambda": dict(
        seed=14, lag=400, gap=200,
        channels=[[symbols(3), symbols(3), symbols(3, modulation="qam16"), symbols(3)],
                  [symbols(3, modulation="qam16"), symbols(3), symbols(3), symbols(3)]],
        configs=[(0x4000, 0x00004000), (0x8000, 0x00022000), (0x0000, 0x00FE7FFF), (0xFFFF, 0x00001000)]),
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


def generate(name, case, directory, columns):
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

    model = BlockModel(configs, columns=columns).run(events)
    check_config_window(name, case["configs"], lines, model.channels)

    os.makedirs(directory, exist_ok=True)
    flags = 0
    for c in range(2):
        rx_words, ref_words = streams[c]
        channel = model.channels[c]
        hexfile(os.path.join(directory, "rx%d.hex" % c), 17, [(f << 64) | w for f, w in rx_words])
        hexfile(os.path.join(directory, "ref%d.hex" % c), 9, [(f << 32) | w for f, w in ref_words])
        hexfile(os.path.join(directory, "tap%d.hex" % c), 10, channel.taps)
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
