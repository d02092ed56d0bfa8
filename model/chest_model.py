from bisect import bisect_right
from dataclasses import dataclass, field, replace

TAPS = 8
PREAMBLE_TAPS = 64
SYMBOL_SAMPLES = 80
LAM_MIN = 0x4000
LAM_MAX = 0x8000
DIAG_LOADING = 6
BASE_LAYER_REVISION = 0x01
METAL_REVISION = 0x00


class ModelRangeError(Exception):
    pass


# HELPERS

def rshr(v, s):
    if s == 0:
        return v
    return (v + (1 << (s - 1))) >> s


def shift(v, s):
    if s >= 0:
        return v << s
    return rshr(v, -s)


def sat(v, b):
    low = -(1 << (b - 1))
    high = (1 << (b - 1)) - 1
    return min(max(v, low), high)


def satm(v):
    return min(max(v, -32767), 32767)


def bits(v):
    if v <= 0:
        raise ModelRangeError("bits() of a value that is not positive")
    return v.bit_length()


def fits(v, b):
    return -(1 << (b - 1)) <= v < (1 << (b - 1))


def check_width(name, v, b):
    if not fits(v, b):
        raise ModelRangeError("%s = %d does not fit %d bits" % (name, v, b))


# COMPLEX INTEGERS AS (RE, IM) PAIRS

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cscale(a, k):
    return (a[0] * k, a[1] * k)


def capply(function, a, *args):
    return (function(a[0], *args), function(a[1], *args))


def csat(a, b):
    result = (sat(a[0], b), sat(a[1], b))
    return result, result != a


def to_signed(v, b):
    v &= (1 << b) - 1
    return v - (1 << b) if v >> (b - 1) else v


def unpack_complex(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def pack_complex(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


# RECIPROCAL

def seed_table():
    table = []
    for index in range(256):
        q = 2 * index + 513
        table.append(((1 << 22) + q) // (2 * q))
    return table


SEED = seed_table()


def float_d(lam, z, expn):
    a = lam << (32 - bits(lam))
    ea = bits(lam) - 32
    if z == 0:
        total = a
        e = ea
    else:
        nz = bits(z)
        b = z << (32 - nz) if nz <= 32 else z >> (nz - 32)
        eb = expn - 15 + nz - 32
        if ea >= eb:
            greater, eg, lesser, el = a, ea, b, eb
        else:
            greater, eg, lesser, el = b, eb, a, ea
        difference = eg - el
        total = greater + (lesser >> difference if difference <= 32 else 0)
        e = eg
    if total >= 1 << 32:
        total >>= 1
        e += 1
    return total >> 8, e + 8


def recip(dm):
    if not (1 << 23) <= dm < (1 << 24):
        raise ModelRangeError("DM = %d outside [2^23, 2^24)" % dm)
    r0 = SEED[(dm >> 15) - 256]
    t = (1 << 36) - dm * r0
    t20 = t >> 15
    return (r0 * t20) >> 9


def linv(lam):
    dm, _ = float_d(lam, 0, 0)
    return recip(dm) >> (bits(lam) - 9)


def clamp_lambda(value):
    lam = value & 0xFFFF
    clamped = min(max(lam, LAM_MIN), LAM_MAX)
    return clamped, clamped != lam


# LANE STATE

@dataclass
class LaneState:
    H: list
    D: list
    M: list
    EXP: int
    MAXM: int
    LAM: int
    LINV: int


def seed_lane(taps, lam, diag_mantissa, diag_exponent):
    order = sorted(range(PREAMBLE_TAPS), key=lambda d: (-(taps[d][0] ** 2 + taps[d][1] ** 2), d))
    delays = sorted(order[:TAPS])
    zero = (0, 0)
    M = [[(diag_mantissa, 0) if i == j else zero for j in range(TAPS)] for i in range(TAPS)]
    return LaneState(
        H=[(taps[d][0] << 8, taps[d][1] << 8) for d in delays],
        D=delays,
        M=M,
        EXP=diag_exponent,
        MAXM=diag_mantissa,
        LAM=lam,
        LINV=linv(lam),
    )


# UPDATE

def normalize(M, maxm, exp, loading=True):
    if maxm == 0:
        s = 0
    else:
        s = 14 - bits(maxm)

    # The exponent range is kept both ways, because s = -1 at EXP = 127 leaves it upwards.
    s = min(max(s, exp - 127), exp + 128)

    if s >= 0:
        N = [[(m[0] << s, m[1] << s) for m in row] for row in M]
    else:
        N = [[capply(rshr, m, 1) for m in row] for row in M]
        if loading:
            for i in range(TAPS):
                N[i][i] = (N[i][i][0] + DIAG_LOADING, N[i][i][1])
    return N, exp - s, s


def lane_update(state, X, Y, loading=True):
    saturated = False

    # step 1, normalization
    N, expn, s = normalize(state.M, state.MAXM, state.EXP, loading)

    # step 2, pi = P x
    # PI, KF and the sum of x^H pi are plain 21-bit, 25-bit and 40-bit registers, so a wider value is a fault
    # of the model.
    PI = []
    for i in range(TAPS):
        accumulator = (0, 0)
        for j in range(TAPS):
            accumulator = cadd(accumulator, cmul(N[i][j], X[j]))
        value = capply(rshr, accumulator, 14)
        check_width("PI", value[0], 21)
        check_width("PI", value[1], 21)
        PI.append(value)

    # step 3, a priori error
    A = (0, 0)
    for j in range(TAPS):
        A = cadd(A, cmul(state.H[j], X[j]))
    ERR, hit = csat(capply(rshr, csub(cscale(Y, 1 << 20), A), 20), 18)
    saturated |= hit

    # step 4, x^H pi
    Z = 0
    for i in range(TAPS):
        Z += X[i][0] * PI[i][0] + X[i][1] * PI[i][1]
    Z_raw = Z
    check_width("Z", Z_raw, 40)
    Z = max(0, Z)

    # steps 5 and 6, denominator and reciprocal
    DM, DE = float_d(state.LAM, Z, expn)
    RM = recip(DM)

    # step 7, gain vector
    KF = []
    for i in range(TAPS):
        value = capply(rshr, cscale(PI[i], RM), 19)
        check_width("KF", value[0], 25)
        check_width("KF", value[1], 25)
        KF.append(value)
    KE = expn - 27 - DE

    # step 8, taps
    H = []
    for j in range(TAPS):
        increment = capply(shift, cmul(conj(KF[j]), ERR), KE + 5)
        value, hit = csat(cadd(state.H[j], increment), 24)
        saturated |= hit
        H.append(value)

    # step 9, covariance
    M = [[None] * TAPS for _ in range(TAPS)]
    maxm = 0
    loading_step = DIAG_LOADING if loading else 0
    for i in range(TAPS):
        for j in range(i, TAPS):
            product = capply(shift, cmul(KF[i], conj(PI[j])), KE + 7)
            if i == j:
                # The imaginary part of T is discarded on the diagonal, so it marks nothing.
                t_re = sat(product[0], 32)
                saturated |= t_re != product[0]
                v_re = N[i][i][0] * 256 - t_re
                unclamped = rshr(v_re * state.LINV, 24) + loading_step
                value = (satm(unclamped), 0)
                saturated |= value[0] != unclamped
                M[i][i] = value
            else:
                T, hit = csat(product, 32)
                saturated |= hit
                V = csub(cscale(N[i][j], 256), T)
                unclamped = capply(rshr, cscale(V, state.LINV), 24)
                value = (satm(unclamped[0]), satm(unclamped[1]))
                saturated |= value != unclamped
                M[i][j] = value
                M[j][i] = conj(value)
            maxm = max(maxm, abs(value[0]), abs(value[1]))

    new_state = replace(
        state,
        H=H,
        M=M,
        EXP=expn,
        MAXM=maxm,
    )
    record = {
        "s": s,
        "N": N,
        "EXPN": expn,
        "PI": PI,
        "ERR": ERR,
        "Z": Z,
        "Z_raw": Z_raw,
        "DM": DM,
        "DE": DE,
        "RM": RM,
        "KF": KF,
        "KE": KE,
        "H": H,
        "M": M,
        "MAXM": maxm,
        "saturated": saturated,
    }
    return new_state, record


def tap_gain(h):
    return (sat(rshr(h[0], 8), 16), sat(rshr(h[1], 8), 16))


# BLOCK LEVEL

UPDATE_CYCLES = {1: 181, 2: 104}
LANE_OFFSET = 9
PAIRING_LIMIT = 200
LATE_LIMIT = 200


class TimingError(Exception):
    pass


class UnsupportedOrder(Exception):
    pass


# LANE HOLD

@dataclass
class HoldSchedule:
    writes: list = field(default_factory=list)    # (time, HOLD) as the core takes it, a fabric reset as a write of 0
    symbols: dict = field(default_factory=dict)   # (channel, packet, symbol): HOLD, for symbols whose start no time decides
    margin: int = 0                               # the least distance of a write from a symbol start

    def value(self, channel, packet, symbol, start):
        if (channel, packet, symbol) in self.symbols:
            return self.symbols[channel, packet, symbol]
        value = 0
        for time, written in sorted(self.writes):
            if abs(time - start) < self.margin:
                raise TimingError("a HOLD write at cycle %d is within %d cycles of the start of symbol %d of packet %d"
                                  " on channel %d" % (time, self.margin, symbol, packet, channel))
            if time < start:
                value = written
        return value

    def lanes(self, channel, packet, symbol, start):
        value = self.value(channel, packet, symbol, start)
        return [bool(value >> (2 * channel + antenna) & 1) for antenna in range(2)]


def update_samples(columns):
    if columns == 2:
        return [4 + 6 * u for u in range(12)]
    if columns == 1:
        return [4 + 11 * u for u in range(7)]
    raise ValueError("COLUMNS must be 1 or 2")


@dataclass
class Config:
    lambda_write: int = 0x7D71
    diag_write: int = 0x00004000

    @property
    def lam(self):
        return clamp_lambda(self.lambda_write)[0]

    @property
    def clamped(self):
        return clamp_lambda(self.lambda_write)[1]

    @property
    def diag_mantissa(self):
        return self.diag_write & 0x7FFF

    @property
    def diag_exponent(self):
        return to_signed(self.diag_write >> 16, 8)


def tap_word(antenna, last, delay, gain):
    return (antenna << 39) | (last << 38) | (delay << 32) | pack_complex(gain)


@dataclass
class RxPacket:
    start: int
    count: int = 0
    ended: bool = False
    samples: list = field(default_factory=list)


@dataclass
class RefPacket:
    index: int
    state: str = "preamble"
    preamble: list = field(default_factory=list)
    samples: list = field(default_factory=list)
    paired: int = None
    next_symbol: int = 0


class ChannelModel:
    def __init__(self, channel, columns=2, loading=True, hold=None):
        self.channel = channel
        self.hold = hold
        self.columns = columns
        self.loading = loading
        self.offsets = update_samples(columns)
        self.lanes = [None, None]
        self.rx_packets = []
        self.rx_written = 0
        self.ref = None
        self.partial = 0
        self.late = 0
        self.unpaired = 0
        self.symbols = 0
        self.taps = []
        self.packet_taps = {}
        self.first_tap_time = {}
        self.lanes_free = 0
        self.saturation = [0, 0]
        self.records = []
        self.keep_records = False
        self.symbol_log = []

    # rx stream

    def rx_word(self, time, first, data):
        current = self.rx_packets[-1] if self.rx_packets else None
        if first:
            if current is not None:
                if current.count % SYMBOL_SAMPLES:
                    self.partial += 1
                current.ended = True
                self.advance(time)
            current = RxPacket(start=self.rx_written)
            self.rx_packets.append(current)
        elif current is None:
            return
        current.samples.append((unpack_complex(data), unpack_complex(data >> 32)))
        current.count += 1
        self.rx_written += 1
        self.advance(time)

    # reference stream

    def ref_word(self, time, first, data, index, configs, stall_window=64):
        ref = self.ref
        if first:
            if ref is not None:
                if ref.state == "preamble":
                    self.partial += 1
                elif ref.state == "samples":
                    if len(ref.samples) % SYMBOL_SAMPLES:
                        self.partial += 1
                    if ref.paired is not None and ref.next_symbol < len(ref.samples) // SYMBOL_SAMPLES:
                        raise UnsupportedOrder("reference packet ended with a symbol waiting for its samples")
            self.ref = ref = RefPacket(index=index)
            ref.preamble.append(unpack_complex(data))
            return
        if ref is None or ref.state == "drop":
            return
        if ref.state == "preamble":
            ref.preamble.append(unpack_complex(data))
            if len(ref.preamble) == 2 * PREAMBLE_TAPS:
                ref.state = "samples"
            return

        if not ref.samples:
            self.pair(time, ref, configs, stall_window)
            if ref.state == "drop":
                return
        ref.samples.append(unpack_complex(data))
        self.advance(time)

    def plan(self, rx_events):
        self.plan_times = []
        self.plan_starts = []
        for time, first in rx_events:
            if first:
                self.plan_starts.append(len(self.plan_times))
            if self.plan_starts:
                self.plan_times.append(time)

    def pairing_candidate(self, time):
        written = bisect_right(self.plan_times, time)
        starts = [start for start in self.plan_starts if start < written]
        if not starts:
            return None, 0
        count = written - starts[-1]
        if 1 <= count <= PAIRING_LIMIT:
            return len(starts) - 1, count
        return None, count

    def pair(self, time, ref, configs, stall_window):
        packet, count = self.pairing_candidate(time)
        later, _ = self.pairing_candidate(time + stall_window)
        if packet != later:
            raise TimingError("pairing at cycle %d depends on reference stalls" % time)
        if packet is None:
            self.unpaired += 1
            ref.state = "drop"
            return
        ref.paired = packet
        config = configs[ref.index]
        for antenna in range(2):
            taps = ref.preamble[antenna * PREAMBLE_TAPS:(antenna + 1) * PREAMBLE_TAPS]
            self.lanes[antenna] = seed_lane(taps, config.lam, config.diag_mantissa, config.diag_exponent)
        self.packet_taps.setdefault(ref.index, [len(self.taps), 0])

    # symbols

    def advance(self, time):
        ref = self.ref
        while ref is not None and ref.state == "samples" and ref.paired is not None:
            k = ref.next_symbol
            need = SYMBOL_SAMPLES * (k + 1)
            if len(ref.samples) < need:
                return
            rx = self.rx_packets[ref.paired]
            if rx.count < need:
                if rx.ended:
                    self.late += 1
                    ref.state = "drop"
                return
            ref.next_symbol += 1
            self.symbol(time, ref, rx, k)

    def written_since(self, rx, time):
        return bisect_right(self.plan_times, time) - rx.start

    def symbol(self, time, ref, rx, k):
        start = max(time, self.lanes_free)
        written = self.written_since(rx, start)
        limit = SYMBOL_SAMPLES * k + LATE_LIMIT
        if abs(written - limit) <= 8:
            raise TimingError("symbol %d of packet %d is within 8 samples of the late limit" % (k, ref.index))
        if written > limit:
            self.late += 1
            return
        self.lanes_free = start + len(self.offsets) * UPDATE_CYCLES[self.columns] + LANE_OFFSET

        # A held lane runs its slots but keeps its taps, covariance, EXP, MAXM and saturation count.
        held = self.hold.lanes(self.channel, ref.index, k, start) if self.hold else [False, False]
        self.symbol_log.append((ref.index, k, start, held))
        for antenna in range(2):
            if held[antenna]:
                continue
            state = self.lanes[antenna]
            for offset in self.offsets:
                n = SYMBOL_SAMPLES * k + offset
                X = [ref.samples[n - d] if n - d >= 0 else (0, 0) for d in state.D]
                Y = rx.samples[n][antenna]
                state, record = lane_update(state, X, Y, self.loading)
                self.saturation[antenna] += 1 if record["saturated"] else 0
                if self.keep_records:
                    self.records.append((2 * self.channel + antenna, ref.index, k, n, record))
            self.lanes[antenna] = state

        self.first_tap_time.setdefault(ref.index, self.lanes_free)
        for antenna in range(2):
            state = self.lanes[antenna]
            for j in range(TAPS):
                last = 1 if antenna == 1 and j == TAPS - 1 else 0
                self.taps.append(tap_word(antenna, last, state.D[j], tap_gain(state.H[j])))
        self.packet_taps[ref.index][1] += 2 * TAPS
        self.symbols += 1

    def count_register(self):
        return ((self.partial & 0xFF)
                | (self.late & 0xFF) << 8
                | (self.unpaired & 0xFF) << 16
                | (self.symbols & 0xFF) << 24)


class BlockModel:
    def __init__(self, configs, columns=2, loading=True, hold=None):
        self.configs = configs
        self.channels = [ChannelModel(c, columns, loading, hold) for c in range(2)]

    def run(self, events):
        order = {"rx": 0, "ref": 1}
        for c, model in enumerate(self.channels):
            model.plan(sorted((e[0], e[3]) for e in events if e[1] == c and e[2] == "rx"))
        for time, channel, stream, first, data, index in sorted(events, key=lambda e: (e[0], e[1], order[e[2]])):
            model = self.channels[channel]
            if stream == "rx":
                model.rx_word(time, first, data)
            else:
                model.ref_word(time, first, data, index, self.configs)
        return self

    def status(self):
        value = 1 if any(config.clamped for config in self.configs) else 0
        for c, model in enumerate(self.channels):
            value |= (1 if model.partial else 0) << (1 + c)
            value |= (1 if model.late else 0) << (3 + c)
            value |= (1 if model.unpaired else 0) << (5 + c)
        for lane in range(4):
            value |= (1 if self.channels[lane // 2].saturation[lane % 2] else 0) << (7 + lane)
        return value

    def revision(self):
        # REVISION is read-only and holds no state, so writes leave it as it is.
        return BASE_LAYER_REVISION << 8 | METAL_REVISION
