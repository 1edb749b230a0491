import cmath
import math
import random
from dataclasses import dataclass, field

from .sincos import SINE_TABLE

# SIZES AND CONSTANTS
SAMPLES = 256
SUBCARRIERS = 8
MIDDLE_SAMPLE = 127
PHASE_MODULUS = 1 << 24
OFFSET_MIN = -(1 << 23)
OFFSET_MAX = (1 << 23) - 1
MANTISSA_MIN = -(1 << 23)
MANTISSA_MAX = (1 << 23) - 1
STEP_SCALE = 5_340_354  # rhe(2^25 / (2 pi))
REPORT_BEATS = 13
ITERATIONS_RESET = 3
FREQUENCIES_RESET = (-7, -5, -3, -1, 1, 3, 5, 7)

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

FLAG_SINGULAR = 1
FLAG_SATURATED = 2

ACCUMULATORS = ("G_f", "G_s", "H_ff", "H_fs", "H_ss")

# Register widths of the specification, signed unless listed in UNSIGNED.
WIDTH = {
    "sample": 8,
    "trig": 10,
    "derotated": 9,
    "correlation": 18,
    "m12": 12,
    "predictor": 9,
    "predicted": 11,
    "e": 20,
    "c": 20,
    "t_e": 27,
    "t_c": 36,
    "G_f": 40,
    "G_s": 40,
    "H_ff": 53,
    "H_fs": 53,
    "H_ss": 53,
    "mantissa": 24,
    "product": 49,
    "quotient": 24,
    "offset": 24,
}
UNSIGNED = {"c", "t_c"}

# PACKETS AND MESSAGES
TYPE_GRANT = 1
TYPE_REFLOAD = 2
TYPE_CONFIG = 3
TYPE_STATUS = 8
TYPE_ERROR = 9

ERROR_BUSY = 1
ERROR_LATE = 2
ERROR_EARLY = 3
ERROR_OVERRUN = 4
ERROR_TYPE = 5
ERROR_LENGTH = 6
ERROR_RANGE = 7


class WidthError(ArithmeticError):
    pass


def check_width(name, value, peaks=None):
    bits = WIDTH[name]
    if name in UNSIGNED:
        low, high = 0, (1 << bits) - 1
    else:
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    if not low <= value <= high:
        raise WidthError(f"{name} = {value} does not fit {bits} bits")
    if peaks is not None and abs(value) > peaks.get(name, 0):
        peaks[name] = abs(value)
    return value


# ROUNDING
def rhe_shift(value, shift):
    """rhe(value / 2^shift) for an integer value."""
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def clamp(value, low, high):
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# NCO, SINE AND COSINE
def nco_step(cfo, sco, frequency):
    return (cfo + frequency * sco) % PHASE_MODULUS


def nco_phase(step, n):
    return (step * (n - MIDDLE_SAMPLE)) % PHASE_MODULUS


def sincos(phase):
    """Return (sin, cos) at 1/512 scale for a 24-bit unsigned phase."""
    address = (phase >> 12) & 0xFFF
    quadrant = address >> 10
    index = address & 0x3FF
    low = SINE_TABLE[index]
    high = SINE_TABLE[1023 - index]
    if quadrant == 0:
        return low, high
    if quadrant == 1:
        return high, -low
    if quadrant == 2:
        return -low, -high
    return -high, low


# DEROTATOR
def derotate(real, imag, sin, cos):
    """Multiply real + j imag by cos - j sin and round half to even back to sample scale."""
    return rhe_shift(real * cos + imag * sin, 9), rhe_shift(imag * cos - real * sin, 9)


# CORRELATOR AND MATRIX STORE
def correlate(sums, derotated, reference, peaks=None):
    """Add one sample to the eight sums S, index 2(2p + q) + i.

    derotated is ((XI, XQ), (YI, YQ)) and reference is (rXI, rXQ, rYI, rYQ) in +-1."""
    for p in range(2):
        y_i, y_q = derotated[p]
        for q in range(2):
            r_i = reference[2 * q]
            r_q = reference[2 * q + 1]
            index = 2 * (2 * p + q)
            sums[index] = check_width("correlation", sums[index] + y_i * r_i + y_q * r_q, peaks)
            sums[index + 1] = check_width("correlation", sums[index + 1] + y_q * r_i - y_i * r_q, peaks)


def m12_from_sums(sums, peaks=None):
    return [check_width("m12", rhe_shift(s, 6), peaks) for s in sums]


def predictor_from_m12(m12, peaks=None):
    return [check_width("predictor", rhe_shift(v, 3), peaks) for v in m12]


# TERMS
def centred_index(n):
    return 2 * n - 255


def predict(matrix, reference, peaks=None):
    """Return ((I, Q) of y^_X, (I, Q) of y^_Y) from the predictor entries and reference signs."""
    result = []
    for p in range(2):
        real = 0
        imag = 0
        for q in range(2):
            m_i = matrix[2 * (2 * p + q)]
            m_q = matrix[2 * (2 * p + q) + 1]
            r_i = reference[2 * q]
            r_q = reference[2 * q + 1]
            real += m_i * r_i - m_q * r_q
            imag += m_i * r_q + m_q * r_i
        result.append((check_width("predicted", real, peaks), check_width("predicted", imag, peaks)))
    return result


def lane_terms(predicted, derotated, n, peaks=None):
    """Return (e, c, t_e, t_c) of one sample."""
    e = 0
    c = 0
    for p in range(2):
        p_i, p_q = predicted[p]
        y_i, y_q = derotated[p]
        e = check_width("e", e + p_i * y_q, peaks)
        e = check_width("e", e - p_q * y_i, peaks)
        c = check_width("c", c + p_i * p_i, peaks)
        c = check_width("c", c + p_q * p_q, peaks)
    m = centred_index(n)
    t_e = check_width("t_e", m * e, peaks)
    t_c = check_width("t_c", m * m * c, peaks)
    return e, c, t_e, t_c


# REDUCTION
@dataclass
class LaneOutput:
    valid: bool = False
    frequency: int = 0
    t_e: int = 0
    t_c: int = 0


def reduce_terms(outputs):
    """Sum the five weighted terms over the lanes; a term without its valid bit counts as zero."""
    sums = dict.fromkeys(ACCUMULATORS, 0)
    for lane in outputs:
        if not lane.valid:
            continue
        f = lane.frequency
        sums["G_f"] += lane.t_e
        sums["G_s"] += f * lane.t_e
        sums["H_ff"] += lane.t_c
        sums["H_fs"] += f * lane.t_c
        sums["H_ss"] += f * f * lane.t_c
    return sums


# NEWTON SOLVER
def normalize(sums):
    """Return the shared exponent s and the mantissas (a, b, d, g, h)."""
    values = (sums["H_ff"], sums["H_fs"], sums["H_ss"], sums["G_f"], sums["G_s"])
    shift = 0
    while any(not MANTISSA_MIN <= v >> shift <= MANTISSA_MAX for v in values):
        shift += 1
    return shift, tuple(v >> shift for v in values)


def det_floor(a, b, d):
    """Largest error that flooring the mantissas can leave in det."""
    return a + d + 2 * abs(b)


def solve(sums, cfo, sco):
    """One Newton update. Returns a dict with the internals and the new offsets."""
    shift, (a, b, d, g, h) = normalize(sums)
    for v in (a, b, d, g, h):
        check_width("mantissa", v)
    det = check_width("product", a * d - b * b)
    n_f = check_width("product", d * g - b * h)
    n_s = check_width("product", a * h - b * g)
    update = {
        "sums": dict(sums),
        "s": shift,
        "mantissas": (a, b, d, g, h),
        "det": det,
        "n_f": n_f,
        "n_s": n_s,
        "cfo_in": cfo,
        "sco_in": sco,
        "singular": det <= det_floor(a, b, d),
        "saturated": False,
        "q_f": 0,
        "q_s": 0,
        "step_f": 0,
        "step_s": 0,
        "cfo": cfo,
        "sco": sco,
    }
    if update["singular"]:
        return update

    q_f = clamp(trunc_div(n_f << 24, det), MANTISSA_MIN, MANTISSA_MAX)
    q_s = clamp(trunc_div(n_s << 24, det), MANTISSA_MIN, MANTISSA_MAX)
    step_f = (q_f * STEP_SCALE + (1 << 23)) >> 24
    step_s = (q_s * STEP_SCALE + (1 << 23)) >> 24
    new_cfo = cfo + step_f
    new_sco = sco + step_s
    update.update(
        q_f=q_f,
        q_s=q_s,
        step_f=step_f,
        step_s=step_s,
        cfo=clamp(new_cfo, OFFSET_MIN, OFFSET_MAX),
        sco=clamp(new_sco, OFFSET_MIN, OFFSET_MAX),
        saturated=not (OFFSET_MIN <= new_cfo <= OFFSET_MAX and OFFSET_MIN <= new_sco <= OFFSET_MAX),
    )
    return update


# SAMPLE, REFERENCE AND REPORT WORDS
def pack_subcarrier(x_i, x_q, y_i, y_q):
    word = 0
    for position, component in enumerate((x_i, x_q, y_i, y_q)):
        check_width("sample", component)
        word |= (component & 0xFF) << (8 * position)
    return word


def unpack_subcarrier(word):
    return tuple(to_signed(word >> (8 * position), 8) for position in range(4))


def pack_chan_word(subcarriers):
    """Pack eight (XI, XQ, YI, YQ) tuples into one 256-bit chan_data word."""
    word = 0
    for k, components in enumerate(subcarriers):
        word |= pack_subcarrier(*components) << (32 * k)
    return word


def unpack_chan_word(word):
    return [unpack_subcarrier(word >> (32 * k)) for k in range(SUBCARRIERS)]


def pack_reference(symbols):
    """Pack eight (rXI, rXQ, rYI, rYQ) tuples of +-1 into one 32-bit reference word."""
    word = 0
    for k, signs in enumerate(symbols):
        for position, sign in enumerate(signs):
            if sign not in (1, -1):
                raise ValueError(f"reference component {sign} is not +-1")
            if sign < 0:
                word |= 1 << (4 * k + position)
    return word


def unpack_reference(word):
    return [tuple(1 - 2 * ((word >> (4 * k + position)) & 1) for position in range(4)) for k in range(SUBCARRIERS)]


def pack_report(tag, flags, iterations, cfo, sco, m12):
    beat0 = (
        (tag & 0xFF) << 56
        | (flags & 0x3) << 52
        | (iterations & 0xF) << 48
        | (cfo & MASK24) << 24
        | (sco & MASK24)
    )
    packed = 0
    for k in range(SUBCARRIERS):
        for index in range(8):
            packed |= (m12[k][index] & 0xFFF) << (12 * (8 * k + index))
    return [beat0] + [(packed >> (64 * b)) & MASK64 for b in range(REPORT_BEATS - 1)]


def unpack_report(beats):
    if len(beats) != REPORT_BEATS:
        raise ValueError(f"a report has {REPORT_BEATS} beats, not {len(beats)}")
    beat0 = beats[0]
    packed = 0
    for b, beat in enumerate(beats[1:]):
        packed |= (beat & MASK64) << (64 * b)
    m12 = [[to_signed(packed >> (12 * (8 * k + index)), 12) for index in range(8)] for k in range(SUBCARRIERS)]
    return {
        "tag": (beat0 >> 56) & 0xFF,
        "flags": (beat0 >> 52) & 0xF,
        "iterations": (beat0 >> 48) & 0xF,
        "cfo": to_signed(beat0 >> 24, 24),
        "sco": to_signed(beat0, 24),
        "m12": m12,
    }


# BURST
@dataclass
class BurstResult:
    beats: list
    tag: int
    iterations: int
    cfo: int
    sco: int
    flags: int
    m12: list
    updates: list = field(default_factory=list)
    peaks: dict = field(default_factory=dict)
    pass_offsets: list = field(default_factory=list)


def process_burst(samples, refs, freq, iters, cfo, sco, lanes=4, tag=0):
    """Run the correlation pass and iters Newton passes on one captured burst.

    samples: 256 chan_data words, refs: 256 reference words, freq: 8 frequency indices."""
    if len(samples) != SAMPLES or len(refs) != SAMPLES:
        raise ValueError("a burst has 256 samples and 256 reference words")
    if len(freq) != SUBCARRIERS or any(not -15 <= f <= 15 for f in freq):
        raise ValueError(f"frequency indices {freq} are outside -15 to 15")
    if not 1 <= iters <= 7:
        raise ValueError(f"iteration count {iters} is outside 1 to 7")
    if not 1 <= lanes <= SUBCARRIERS:
        raise ValueError(f"lane count {lanes} is outside 1 to 8")
    check_width("offset", cfo)
    check_width("offset", sco)

    words = [unpack_chan_word(word) for word in samples]
    signs = [unpack_reference(word) for word in refs]
    rounds = -(-SUBCARRIERS // lanes)
    peaks = {}
    m12 = [[0] * 8 for _ in range(SUBCARRIERS)]
    outputs = [LaneOutput() for _ in range(lanes)]
    updates = []
    pass_offsets = []
    flags = 0

    for pass_index in range(iters + 1):
        pass_offsets.append((cfo, sco))
        predictors = [predictor_from_m12(entry, peaks) for entry in m12]
        accumulators = dict.fromkeys(ACCUMULATORS, 0)

        for round_index in range(rounds):
            subcarriers = [round_index * lanes + j for j in range(lanes)]
            steps = [nco_step(cfo, sco, freq[k]) if k < SUBCARRIERS else 0 for k in subcarriers]
            sums = [[0] * 8 for _ in range(lanes)]

            for n in range(SAMPLES):
                for j, k in enumerate(subcarriers):
                    lane = outputs[j]
                    if k >= SUBCARRIERS:
                        lane.valid = False
                        continue
                    sin, cos = sincos(nco_phase(steps[j], n))
                    check_width("trig", sin)
                    check_width("trig", cos)
                    x_i, x_q, y_i, y_q = words[n][k]
                    derotated = (derotate(x_i, x_q, sin, cos), derotate(y_i, y_q, sin, cos))
                    for pair in derotated:
                        check_width("derotated", pair[0], peaks)
                        check_width("derotated", pair[1], peaks)
                    reference = signs[n][k]
                    correlate(sums[j], derotated, reference, peaks)
                    if pass_index == 0:
                        lane.valid = False
                        continue
                    predicted = predict(predictors[k], reference, peaks)
                    _, _, t_e, t_c = lane_terms(predicted, derotated, n, peaks)
                    lane.valid = True
                    lane.frequency = freq[k]
                    lane.t_e = t_e
                    lane.t_c = t_c

                reduced = reduce_terms(outputs)
                for name in ACCUMULATORS:
                    accumulators[name] = check_width(name, accumulators[name] + reduced[name], peaks)

            for j, k in enumerate(subcarriers):
                if k < SUBCARRIERS:
                    m12[k] = m12_from_sums(sums[j], peaks)

        if pass_index == 0:
            continue
        update = solve(accumulators, cfo, sco)
        update["pass"] = pass_index
        updates.append(update)
        if update["singular"]:
            flags |= FLAG_SINGULAR
        if update["saturated"]:
            flags |= FLAG_SATURATED
        cfo = update["cfo"]
        sco = update["sco"]

    beats = pack_report(tag, flags, iters, cfo, sco, m12)
    return BurstResult(
        beats=beats,
        tag=tag,
        iterations=iters,
        cfo=cfo,
        sco=sco,
        flags=flags,
        m12=m12,
        updates=updates,
        peaks=peaks,
        pass_offsets=pass_offsets,
    )


# CHANNEL
def _draw_matrices(rng):
    matrices = []
    for _ in range(SUBCARRIERS):
        theta = rng.uniform(0, math.pi / 2)
        phi = rng.uniform(-math.pi, math.pi)
        chi = rng.uniform(-math.pi, math.pi)
        common = cmath.exp(1j * rng.uniform(-math.pi, math.pi)) * rng.uniform(0.7, 1.0)
        matrices.append([
            [common * math.cos(theta) * cmath.exp(1j * phi), -common * math.sin(theta) * cmath.exp(-1j * chi)],
            [common * math.sin(theta) * cmath.exp(1j * chi), common * math.cos(theta) * cmath.exp(-1j * phi)],
        ])
    return matrices


def random_matrices(seed):
    """The matrices that synth_channel draws for this seed when none are given."""
    return _draw_matrices(random.Random(seed))


def _sample_component(value):
    return clamp(round(value), -128, 127)


def _alternate_y(word, n):
    symbols = []
    for r_xi, r_xq, _, _ in unpack_reference(word):
        sign = -1 if n & 1 else 1
        symbols.append((r_xi, r_xq, sign * r_xi, sign * r_xq))
    return pack_reference(symbols)


def synth_channel(seed, cfo_true, sco_true, freq, amplitude, noise, matrices=None, orthogonal=False):
    """Synthesize one burst.

    Subcarrier k receives y[n] = amplitude / 2 * H_k r[n] * exp(j 2 pi / 2^24 (cfo_true + f_k sco_true) n)
    plus complex Gaussian noise of standard deviation noise per component, rounded and clipped
    to 8 bits. A unit-norm H_k keeps every component within amplitude. With orthogonal set, r_Y[n]
    is r_X[n] times (-1)^n, so the correlator sees no leakage between the polarizations.
    Returns (samples, refs)."""
    rng = random.Random(seed)
    drawn = _draw_matrices(rng)
    if matrices is None:
        matrices = drawn
    refs = [rng.getrandbits(32) for _ in range(SAMPLES)]
    if orthogonal:
        refs = [_alternate_y(word, n) for n, word in enumerate(refs)]
    samples = []
    for n in range(SAMPLES):
        symbols = unpack_reference(refs[n])
        subcarriers = []
        for k in range(SUBCARRIERS):
            rotation = cmath.exp(2j * math.pi * (cfo_true + freq[k] * sco_true) * n / PHASE_MODULUS)
            r_x = complex(symbols[k][0], symbols[k][1])
            r_y = complex(symbols[k][2], symbols[k][3])
            components = []
            for p in range(2):
                value = amplitude / 2 * (matrices[k][p][0] * r_x + matrices[k][p][1] * r_y) * rotation
                if noise:
                    value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
                components += [_sample_component(value.real), _sample_component(value.imag)]
            subcarriers.append(tuple(components))
        samples.append(pack_chan_word(subcarriers))
    return samples, refs


def expected_matrices(matrices, amplitude, cfo_true, sco_true, freq, n=MIDDLE_SAMPLE):
    """True matrices at sample scale rotated to sample n, as complex [k][p][q]."""
    result = []
    for k in range(SUBCARRIERS):
        rotation = cmath.exp(2j * math.pi * (cfo_true + freq[k] * sco_true) * n / PHASE_MODULUS)
        result.append([[amplitude / 2 * matrices[k][p][q] * rotation for q in range(2)] for p in range(2)])
    return result


def m12_to_complex(entries):
    """Eight M12 values of one subcarrier as a complex [p][q] matrix at sample scale."""
    return [[complex(entries[2 * (2 * p + q)], entries[2 * (2 * p + q) + 1]) / 8 for q in range(2)] for p in range(2)]


def offset_from_radians(radians_per_sample):
    return round(radians_per_sample * PHASE_MODULUS / (2 * math.pi))


# PACKETS
def grant_packet(tag, start, cfo, sco):
    return [
        ((TYPE_GRANT << 28) | (tag & 0xFF), False),
        (start & MASK32, False),
        (cfo & MASK24, False),
        (sco & MASK24, True),
    ]


def refload_packet(addr, words):
    """A REFLOAD header and its words. An empty list gives a header alone, which the block rejects."""
    header = (TYPE_REFLOAD << 28) | (addr & 0xFF)
    packet = [(header, not words)]
    packet += [(word & MASK32, index == len(words) - 1) for index, word in enumerate(words)]
    return packet


def config_packet(iters, freq):
    """A CONFIG packet. Values out of range are packed as given, so error cases can be built."""
    low = 0
    high = 0
    for position in range(4):
        low |= (freq[position] & 0xFF) << (8 * position)
        high |= (freq[position + 4] & 0xFF) << (8 * position)
    return [((TYPE_CONFIG << 28), False), (iters & MASK32, False), (low, False), (high, True)]


def status_word(tag, flags, dropped=0):
    return (TYPE_STATUS << 28) | (flags & 0x3) << 24 | min(dropped, 255) << 16 | (tag & 0xFF)


def status_message(tag, flags, dropped, timebase):
    return [status_word(tag, flags, dropped), timebase & MASK32]


def error_word(code, type_field, header_low):
    return (TYPE_ERROR << 28) | (code & 0xF) << 24 | (type_field & 0xF) << 8 | (header_low & 0xFF)
