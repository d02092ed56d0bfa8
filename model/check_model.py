import filecmp
import importlib.util
import math
import os
import random
import shutil
import subprocess
import sys
from dataclasses import replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import chest_model  # noqa: E402
import gen_vectors  # noqa: E402
from chest_model import (  # noqa: E402
    PREAMBLE_TAPS,
    TAPS,
    BlockModel,
    Config,
    HoldSchedule,
    capply,
    clamp_lambda,
    cmul,
    conj,
    cscale,
    csub,
    lane_update,
    linv,
    recip,
    rshr,
    sat,
    satm,
    seed_lane,
    shift,
    tap_word,
    unpack_complex,
    update_samples,
)

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SCRATCH = os.path.join(ROOT, "build", "model", "check")

LONG_UPDATES = 2000
LAMBDA_098 = 0x7D71
TRACKING_DOPPLER = 1000.0
TRACKING_SETTLE = 250

# An exponential window of 50 updates lags a 1 kHz Doppler by about 0.02 of the channel power, so 0.05 leaves room
# for noise, the untracked taps and rounding.
TRACKING_BOUND = 0.05


# VARIANTS THAT MUST BE REJECTED

def update_entry_by_entry(state, X, Y, loading=True):
    # Rounds the lower triangle and the imaginary diagonal on their own, as the plan did before the Hermitian fix.
    new, record = lane_update(state, X, Y, loading)
    N, PI, KF, KE = record["N"], record["PI"], record["KF"], record["KE"]
    M = [row[:] for row in new.M]
    for i in range(TAPS):
        for j in range(i + 1):
            product = capply(shift, cmul(KF[i], conj(PI[j])), KE + 7)
            V = csub(cscale(N[i][j], 256), (sat(product[0], 32), sat(product[1], 32)))
            value = capply(rshr, cscale(V, state.LINV), 24)
            if i == j:
                M[i][i] = (M[i][i][0], satm(value[1]))
            else:
                M[i][j] = (satm(value[0]), satm(value[1]))
    maxm = max(max(abs(m[0]), abs(m[1])) for row in M for m in row)
    return replace(new, M=M, MAXM=maxm), record


def seed_larger_delay(taps, lam, mantissa, exponent):
    order = sorted(range(PREAMBLE_TAPS), key=lambda d: (-(taps[d][0] ** 2 + taps[d][1] ** 2), -d))
    state = seed_lane(taps, lam, mantissa, exponent)
    delays = sorted(order[:TAPS])
    return replace(state, D=delays, H=[(taps[d][0] << 8, taps[d][1] << 8) for d in delays])


def clamp_none(value):
    return value & 0xFFFF, False


def recip_whole_step(dm):
    r0 = round((1 << 20) / ((dm >> 15)))
    t = (1 << 36) - dm * r0
    return (r0 * (t >> 15)) >> 9


def planted_copy(name, edits):
    # A copy of the model with text edits, each of which must match exactly once.
    with open(chest_model.__file__) as handle:
        text = handle.read()
    for old, new in edits:
        if text.count(old) != 1:
            raise ValueError("%s: the model holds %d copies of %r" % (name, text.count(old), old.strip()))
        text = text.replace(old, new)
    folder = os.path.join(SCRATCH, name)
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "chest_model.py")
    with open(path, "w") as handle:
        handle.write(text)
    spec = importlib.util.spec_from_file_location("chest_model_" + name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def specified_model():
    return chest_model


def sum_wrapped_copy():
    error = "    ERR, hit = csat(capply(rshr, csub(cscale(Y, 1 << 20), A), 20), 18)\n"
    return planted_copy("sum_wrapped", [(error, "    A = capply(to_signed, A, 42)\n" + error)])


def pi_wrapped_copy():
    pi = "        value = capply(rshr, accumulator, 14)\n"
    return planted_copy("pi_wrapped", [(pi, "        value = capply(to_signed, capply(rshr, accumulator, 14), 20)\n")])


class HoldNextSymbol(HoldSchedule):
    # Takes each lane's bit one symbol late, as a capture at the end of a symbol would.
    def value(self, channel, packet, symbol, start):
        return super().value(channel, packet, symbol - 1, start - 1280) if symbol > 0 else 0


# LONG PACKET ON ONE LANE

def long_run(update):
    rng = random.Random(2024)
    channel = gen_vectors.Multipath(rng, TRACKING_DOPPLER)
    offsets = update_samples(2)
    symbols = (LONG_UPDATES + len(offsets) - 1) // len(offsets)
    reference = [gen_vectors.quantize(gen_vectors.constellation(rng, "qpsk"), 15) for _ in range(80 * symbols)]
    exact = [complex(*x) / 32768 for x in reference]
    noise = gen_vectors.REFERENCE_RMS * 10 ** (-gen_vectors.SNR_DB / 20) / math.sqrt(2)

    taps = []
    for tap in channel.response(0, 0):
        estimate = tap + complex(rng.gauss(0, gen_vectors.ESTIMATION_NOISE), rng.gauss(0, gen_vectors.ESTIMATION_NOISE))
        taps.append(gen_vectors.quantize(estimate, 12))
    state = seed_lane(taps, LAMBDA_098, 0x4000, 0)

    hermitian = None
    errors = []
    for k in range(symbols):
        for offset in offsets:
            if len(errors) == LONG_UPDATES:
                break
            n = 80 * k + offset
            y = sum(channel.gain(0, t, n) * exact[n - d] for t, d in enumerate(channel.delays) if n >= d)
            y += complex(rng.gauss(0, noise), rng.gauss(0, noise))
            X = [reference[n - d] if n >= d else (0, 0) for d in state.D]
            state, _ = update(state, X, gen_vectors.quantize(y, 15))

            if hermitian is None:
                for i in range(TAPS):
                    if state.M[i][i][1] != 0 or any(state.M[j][i] != conj(state.M[i][j]) for j in range(TAPS)):
                        hermitian = len(errors)
                        break

            truth = channel.response(0, n)
            estimate = [0j] * PREAMBLE_TAPS
            for j, d in enumerate(state.D):
                estimate[d] = complex(*state.H[j]) / (1 << 20)
            power = sum(abs(h) ** 2 for h in truth)
            errors.append(sum(abs(estimate[d] - truth[d]) ** 2 for d in range(PREAMBLE_TAPS)) / power)
    return hermitian, errors


RUNS = {}


def cached_run(update):
    if update not in RUNS:
        RUNS[update] = long_run(update)
    return RUNS[update]


# CHECKS

def check_hermitian(update):
    broken, errors = cached_run(update)
    if broken is not None:
        return False, "P not Hermitian after update %d" % (broken + 1)
    return True, "P exactly Hermitian over %d updates at lambda 0x%04X" % (len(errors), LAMBDA_098)


def check_tracking(update):
    _, errors = cached_run(update)
    tail = errors[TRACKING_SETTLE:]
    mean = sum(tail) / len(tail)
    worst = max(tail)
    text = "mean squared gain error %.4f of the channel power (bound %.2f), worst %.4f, at %.0f Hz Doppler" % (
        mean, TRACKING_BOUND, worst, TRACKING_DOPPLER)
    return mean < TRACKING_BOUND and worst < 4 * TRACKING_BOUND, text


def check_loading(loading):
    # The diagonal is 9,607 steps at exponent 13 (4803.5), lambda is 1 and all eight regressor samples are 0.5.
    taps = [(0, 0)] * PREAMBLE_TAPS
    for d in range(TAPS):
        taps[d] = (256 - d, 0)
    state = seed_lane(taps, 0x8000, 9607, 13)
    X = [(16384, 0)] * TAPS
    excess = []
    for _ in range(2):
        state, record = lane_update(state, X, (0, 0), loading)
        excess.append(record["Z_raw"])
    text = "x^H P x of the second update is %d units" % excess[1]
    return excess[1] > 0, text


def check_seed_tie(seed):
    taps = [(0, 0)] * PREAMBLE_TAPS
    for d, value in zip((2, 8, 17, 23, 35, 44, 58), (900, 800, 700, 600, 500, 400, 300)):
        taps[d] = (value, -value // 3)
    for d, value in ((40, (3, 4)), (12, (5, 0)), (27, (0, -5)), (61, (-4, 3))):
        taps[d] = value
    expected = [2, 8, 12, 17, 23, 35, 44, 58]
    state = seed(taps, LAMBDA_098, 0x4000, 0)
    gains = [(taps[d][0] << 8, taps[d][1] << 8) for d in expected]
    ok = state.D == expected and state.H == gains
    return ok, "delays %s, expected %s" % (state.D, expected)


def check_clamp(clamp):
    cases = [(0x0000, 0x4000, True), (0x3FFF, 0x4000, True), (0x4000, 0x4000, False), (0x7D71, 0x7D71, False),
             (0x8000, 0x8000, False), (0x8001, 0x8000, True), (0xFFFF, 0x8000, True)]
    wrong = [hex(v) for v, lam, flag in cases if clamp(v) != (lam, flag)]
    if wrong:
        return False, "wrong clamp of %s" % ", ".join(wrong)
    ends = (linv(0x4000), linv(0x8000))
    if ends != (131071, 65535):
        return False, "LINV at the ends is %d, %d" % ends
    block = BlockModel([Config(0x0000), Config(0x7D71)])
    if block.status() & 1 != 1:
        return False, "LAMBDA_CLAMPED not set in STATUS"
    return True, "writes clamped to [0x4000, 0x8000], LINV 131071 and 65535 at the ends"


def check_reciprocal(function):
    worst = 0.0
    for index in range(256):
        for low in (0, 1, 0x3FFF, 0x4000, 0x7FFE, 0x7FFF):
            dm = ((256 + index) << 15) + low
            exact = 2.0 ** 46 / dm
            rm = function(dm)
            if rm > exact:
                return False, "RM above 2^46 / DM at DM = %d" % dm
            worst = max(worst, (exact - rm) / exact)
    return worst < 2.0 ** -17, "largest relative error %.2e (bound 2^-17)" % worst


def check_hold(schedule):
    # The hold case, with the lanes held at each symbol taken from its HOLD writes here and not from the model.
    case = gen_vectors.CASES["hold"]
    configs, _, events, lines, _ = gen_vectors.case_events(case)
    plan = gen_vectors.hold_plan(case, configs, events, lines, 1)
    writes = plan.schedule().writes
    held = BlockModel(configs, columns=1, hold=schedule(writes=writes, margin=gen_vectors.HOLD_MARGIN)).run(events)
    free = BlockModel(configs, columns=1).run(events)
    symbols = 0
    for c in range(2):
        words, free_words = held.channels[c].taps, free.channels[c].taps
        for number, (packet, symbol, start, _) in enumerate(free.channels[c].symbol_log):
            value = max(((t, v) for t, v in writes if t < start), default=(0, 0))[1]
            for antenna in range(2):
                lane = 2 * c + antenna
                now = words[16 * number + 8 * antenna:16 * number + 8 * antenna + 8]
                before = None
                if symbol > 0:
                    before = words[16 * (number - 1) + 8 * antenna:16 * (number - 1) + 8 * antenna + 8]
                if value >> lane & 1:
                    symbols += 1
                    if before is not None and now != before:
                        return False, "lane %d sends new gains in held symbol %d of packet %d" % (lane, symbol, packet)
                elif before is not None and now == before:
                    return False, "lane %d sends the gains of symbol %d again in packet %d" % (lane, symbol - 1, packet)
        # Lanes that no HOLD touches in a packet send what they send without holds.
        for packet, (first, count) in free.channels[c].packet_taps.items():
            for antenna in range(2):
                lane = 2 * c + antenna
                touched = any(p == packet and max(((t, v) for t, v in writes if t < s), default=(0, 0))[1] >> lane & 1
                              for p, _, s, _ in free.channels[c].symbol_log)
                span = [first + 16 * k + 8 * antenna + j for k in range(count // 16) for j in range(8)]
                if not touched and [words[i] for i in span] != [free_words[i] for i in span]:
                    return False, "lane %d of packet %d changed with no hold on it" % (lane, packet)
    saturated = [held.channels[l // 2].saturation[l % 2] for l in range(4)]
    unheld = [free.channels[l // 2].saturation[l % 2] for l in range(4)]
    if saturated[0] or saturated[3] or not unheld[0] or not unheld[3]:
        return False, "lanes 0 and 3 count %d and %d saturated updates held, %d and %d free" % (
            saturated[0], saturated[3], unheld[0], unheld[3])
    return True, "%d held lane symbols send their previous gains, held lanes 0 and 3 count no saturation (%d and %d free)" % (
        symbols, unheld[0], unheld[3])


# FULL-SCALE SUMS
# The gain (I, Q) of each case's first tap word, as the specification's arithmetic gives it and as a lane whose
# sum wraps at the narrower width sends it. A word that is neither means that the case no longer reaches the range.
TAP_SUM_WORDS = {"specified": (30739, 30739), "wrapped": (32767, 32767)}
PI_RANGE_WORDS = {1: {"specified": (-32768, 32767), "wrapped": (32767, -32768)},
                  2: {"specified": (32767, -32768), "wrapped": (-32768, -32768)}}
PI_RANGE_SYMBOL = 21
TAP_SUM_GAIN = 8388352


def block_words(model, case, columns, symbol):
    configs, streams, events, _, _ = gen_vectors.case_events(case)
    block = model.BlockModel(configs, columns=columns).run(events)
    return [word for c in range(2) for word in block.channels[c].taps[16 * symbol:16 * symbol + 16]], streams


def judge_word(words, expected, where):
    sent = words[0]
    gain = unpack_complex(sent)
    text = "%s sends Q %d, I %d" % (where, gain[1], gain[0])
    if gain not in expected.values():
        raise ValueError(text + ", neither the specified nor the wrapped word")
    specified = tap_word(0, 0, 0, expected["specified"])
    return sent == specified and words[16] == specified, text


def check_tap_sum(source):
    model = source()
    case = gen_vectors.CASES["tap_sum"]
    words, streams = block_words(model, case, 1, 0)
    preamble = [unpack_complex(word) for _, word in streams[0][1][:PREAMBLE_TAPS]]
    seeded = model.seed_lane(preamble, LAMBDA_098, 0x4000, 0)
    if seeded.D != list(range(TAPS)) or seeded.H != [(TAP_SUM_GAIN, TAP_SUM_GAIN)] * TAPS:
        return False, "seeding gives delays %s and gains %s" % (seeded.D, seeded.H)
    return judge_word(words, TAP_SUM_WORDS, "tap_sum, symbol 0 on tap0,")


def check_pi_range(source):
    model = source()
    texts = []
    ok = True
    for columns in (1, 2):
        words, _ = block_words(model, gen_vectors.CASES["pi_range"](columns), columns, PI_RANGE_SYMBOL)
        good, text = judge_word(words, PI_RANGE_WORDS[columns], "pi_range with %d column%s, symbol %d on tap0," % (
            columns, "s" if columns == 2 else "", PI_RANGE_SYMBOL))
        ok &= good
        texts.append(text)
    return ok, "; ".join(texts)


# LARGEST x^H pi

def z_narrow_copy():
    z = '    check_width("Z", Z_raw, 40)\n'
    return planted_copy("z_narrow", [(z, '    check_width("Z", Z_raw, 38)\n')])


def check_z_bound(source):
    # Mantissas of 32767 at EXP = 127, where s is held at 0, and regressors at full scale give about the
    # largest x^H pi that any input reaches.
    model = source()
    state = model.seed_lane([(0, 0)] * PREAMBLE_TAPS, 0x4000, 0x7FFF, 127)
    state = replace(state, M=[[(-32767, 32767)] * TAPS for _ in range(TAPS)], MAXM=32767)
    try:
        _, record = model.lane_update(state, [(-32768, -32768)] * TAPS, (0, 0))
    except model.ModelRangeError as error:
        return False, str(error)
    return abs(record["Z_raw"]) >= 1 << 37, "x^H pi = %d" % record["Z_raw"]


def fresh_vectors():
    fresh = os.path.join(SCRATCH, "fresh")
    if "fresh" not in RUNS:
        shutil.rmtree(fresh, ignore_errors=True)
        subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_vectors.py"), "--output", fresh],
                       check=True, stdout=subprocess.DEVNULL)
        RUNS["fresh"] = fresh
    return fresh


def committed_vectors():
    return os.path.join(ROOT, "tests", "cases")


def generated_matches(source):
    directory = source()
    fresh = fresh_vectors()
    differing = []
    if not os.path.isdir(directory):
        return False, "%s is missing" % directory
    # Other generators keep their own folders beside these (lane vectors, floorplan inputs).
    expected = sorted(os.listdir(fresh))
    cases = sorted(name for name in expected if os.path.isdir(os.path.join(directory, name)))
    if cases != expected:
        return False, "case folders %s, expected %s" % (cases, expected)
    for name in sorted(os.listdir(fresh)):
        files = sorted(os.listdir(os.path.join(fresh, name)))
        other = os.path.join(directory, name)
        if not os.path.isdir(other) or sorted(f for f in os.listdir(other) if f.endswith(".hex")) != files:
            differing.append(name)
            continue
        _, mismatch, errors = filecmp.cmpfiles(os.path.join(fresh, name), other, files, shallow=False)
        differing += [name + "/" + f for f in mismatch + errors]
    if differing:
        return False, "differ from a fresh generation: %s" % ", ".join(differing)
    return True, "tests/cases equal a fresh generation"


def altered_copy():
    copy = os.path.join(SCRATCH, "altered")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "tests", "cases"), copy)
    path = os.path.join(copy, "workload", "tap0.hex")
    with open(path) as handle:
        lines = handle.readlines()
    lines[5] = "%010x\n" % (int(lines[5], 16) ^ 1)
    with open(path, "w") as handle:
        handle.writelines(lines)
    return copy


CHECKS = [
    ("hermitian", check_hermitian, lane_update, update_entry_by_entry, "entry-by-entry rounding"),
    ("tracking", check_tracking, lane_update, update_entry_by_entry, "entry-by-entry rounding"),
    ("diagonal loading", check_loading, True, False, "no loading"),
    ("seed tie", check_seed_tie, seed_lane, seed_larger_delay, "ties to the larger delay"),
    ("lambda clamp", check_clamp, clamp_lambda, clamp_none, "no clamp"),
    ("reciprocal", check_reciprocal, recip, recip_whole_step, "seed table without the half step"),
    ("lane hold", check_hold, HoldSchedule, HoldNextSymbol, "the bit taken one symbol late"),
    ("tap sum", check_tap_sum, specified_model, sum_wrapped_copy, "H x wrapped at 42 bits"),
    ("pi range", check_pi_range, specified_model, pi_wrapped_copy, "PI wrapped at 20 bits"),
    ("z bound", check_z_bound, specified_model, z_narrow_copy, "x^H pi held to 38 bits"),
    ("vectors", generated_matches, committed_vectors, altered_copy, "one tap word altered"),
]


def main():
    os.makedirs(SCRATCH, exist_ok=True)
    passed = failed = 0
    for name, check, good, bad, fault in CHECKS:
        for subject, expected, label in ((good, True, name), (bad, False, "%s rejects %s" % (name, fault))):
            try:
                ok, text = check(subject)
            except Exception as error:
                ok, text = None, "%s: %s" % (type(error).__name__, error)
            if ok is expected:
                passed += 1
                print("PASS  %-40s %s" % (label, text))
            else:
                failed += 1
                print("FAIL  %-40s %s" % (label, text))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
