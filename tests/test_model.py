import math
import random
import re
import sys
from decimal import Decimal, getcontext
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import bpp_model as bm  # noqa: E402
from model import sincos  # noqa: E402

FREQ = list(bm.FREQUENCIES_RESET)
AMPLITUDE = 120

# Bounds that the specification derives, next to the widths that it gives.
SPEC_BOUNDS = {
    "derotated": 182,
    "correlation": 65_890,
    "m12": 1_030,
    "predictor": 130,
    "predicted": 516,
    "e": 375_648,
    "c": 270_848,
    "t_e": 34_157_760,
    "t_c": 17_611_891_200,
    "G_f": 3.51e10,
    "G_s": 5.27e11,
    "H_ff": 1.21e13,
    "H_fs": 1.82e14,
    "H_ss": 2.73e15,
}

# Input rounding to 8 bits leaves a residual of a few LSB even for an exact solver.
ROUNDING_ALLOWANCE = 5

# The integer predictor (about 48 sample units here) and the small-angle approximation
# leave a one-step gain error of about 1.5%.
STEP_GAIN_ERROR = 0.015


# HELPERS
def offset_errors(result, cfo_true, sco_true):
    pairs = [(u["cfo_in"], u["sco_in"]) for u in result.updates[:1]]
    pairs += [(u["cfo"], u["sco"]) for u in result.updates]
    return [(cfo_true - cfo, sco_true - sco) for cfo, sco in pairs]


def step_quantum(update):
    """Largest step error from flooring g and h to whole mantissa units, in offset LSB."""
    a, b, d, _, _ = update["mantissas"]
    det = update["det"]
    return (
        bm.STEP_SCALE * (abs(d) + abs(b)) / det + 1,
        bm.STEP_SCALE * (abs(a) + abs(b)) / det + 1,
    )


def check_convergence(result, cfo_true, sco_true, first_factor=20):
    """Each update must shrink both errors, unless the error is already within the solver's quantum."""
    errors = offset_errors(result, cfo_true, sco_true)
    for index, update in enumerate(result.updates):
        quantum_f, quantum_s = step_quantum(update)
        before_f, before_s = errors[index]
        after_f, after_s = errors[index + 1]
        assert abs(after_f) < abs(before_f) or abs(after_f) <= quantum_f + ROUNDING_ALLOWANCE, errors
        assert abs(after_s) < abs(before_s) or abs(after_s) <= quantum_s + ROUNDING_ALLOWANCE, errors
    first_f, first_s = errors[1]
    initial_f, initial_s = errors[0]
    assert abs(first_f) <= max(abs(initial_f) / first_factor, step_quantum(result.updates[0])[0] + ROUNDING_ALLOWANCE)
    assert abs(first_s) <= max(abs(initial_s) / first_factor, step_quantum(result.updates[0])[1] + ROUNDING_ALLOWANCE)
    return errors


def negated_solver(original):
    def solve(sums, cfo, sco):
        update = original(sums, cfo, sco)
        if not update["singular"]:
            update["cfo"] = bm.clamp(cfo - update["step_f"], bm.OFFSET_MIN, bm.OFFSET_MAX)
            update["sco"] = bm.clamp(sco - update["step_s"], bm.OFFSET_MIN, bm.OFFSET_MAX)
        return update
    return solve


def unscaled_solver(original):
    def solve(sums, cfo, sco):
        update = original(sums, cfo, sco)
        if not update["singular"]:
            update["cfo"] = cfo + bm.trunc_div(update["n_f"], update["det"])
            update["sco"] = sco + bm.trunc_div(update["n_s"], update["det"])
        return update
    return solve


def decimal_sin(x):
    term = x
    total = x
    n = 1
    while abs(term) > Decimal(10) ** -40:
        term = -term * x * x / ((2 * n) * (2 * n + 1))
        total += term
        n += 1
    return total


def decimal_pi():
    def arctan_inverse(n):
        x = Decimal(1) / n
        total = x
        power = x
        k = 1
        while True:
            power = power * x * x
            term = power / (2 * k + 1)
            if term < Decimal(10) ** -55:
                break
            total += -term if k % 2 else term
            k += 1
        return total
    # Machin's formula
    return 4 * (4 * arctan_inverse(5) - arctan_inverse(239))


def check_sine_table(table):
    getcontext().prec = 60
    pi = decimal_pi()
    assert len(table) == 1024
    for i, entry in enumerate(table):
        exact = 511 * decimal_sin(2 * pi * (Decimal(i) + Decimal("0.5")) / 4096)
        nearest = int(exact.to_integral_value(rounding="ROUND_HALF_EVEN"))
        assert 0 <= entry <= 511
        assert entry == nearest, (i, entry, exact)


def check_quarter_wave(function):
    for address in range(4096):
        phase = address << 12
        sin, cos = function(phase)
        assert -511 <= sin <= 511 and -511 <= cos <= 511
        sin_90, cos_90 = function(((address + 1024) % 4096) << 12)
        assert (sin_90, cos_90) == (cos, -sin), address
        sin_180, cos_180 = function(((address + 2048) % 4096) << 12)
        assert (sin_180, cos_180) == (-sin, -cos), address
        sin_mirror, cos_mirror = function((4095 - address) << 12)
        assert (sin_mirror, cos_mirror) == (-sin, cos), address
        assert function(phase | 0xFFF) == (sin, cos)
        if address < 1024:
            assert sin == bm.SINE_TABLE[address]


def rom_entries(text):
    entries = {}
    for line in text.splitlines():
        match = re.fullmatch(r"\s*10'd(\d+): value = 9'd(\d+);", line)
        if match:
            entries[int(match.group(1))] = int(match.group(2))
            continue
        match = re.fullmatch(r"\s*default: value = 9'd(\d+);\s*// entry 1023", line)
        if match:
            entries[1023] = int(match.group(1))
    return [entries.get(i) for i in range(1024)]


# ROUNDING, SINE AND COSINE
def test_rhe_shift_matches_exact_rounding():
    for shift in (1, 3, 6, 9):
        for value in range(-5000, 5000):
            assert bm.rhe_shift(value, shift) == round(Fraction(value, 1 << shift))
    assert [bm.rhe_shift(v, 1) for v in (-3, -1, 1, 3, 5)] == [-2, 0, 0, 2, 2]


def test_step_scale():
    assert bm.STEP_SCALE == round(Fraction(2**25) / (2 * Fraction(math.pi)))


def test_sine_table_exact():
    check_sine_table(bm.SINE_TABLE)


def test_sine_table_check_rejects_bad_entry():
    table = list(bm.SINE_TABLE)
    table[300] += 1
    with pytest.raises(AssertionError):
        check_sine_table(table)


def test_quarter_wave_symmetry():
    check_quarter_wave(bm.sincos)


def test_quarter_wave_check_rejects_bad_quadrant():
    original = bm.sincos

    def broken(phase):
        sin, cos = original(phase)
        return (sin, -cos) if (phase >> 22) == 1 else (sin, cos)

    with pytest.raises(AssertionError):
        check_quarter_wave(broken)


def test_rom_matches_table():
    text = (ROOT / "rtl" / "bpp_sincos_rom.sv").read_text()
    assert text == sincos.rom_source()
    assert rom_entries(text) == list(bm.SINE_TABLE)
    assert text.splitlines()[0].startswith("// Generated by model/sincos.py")
    assert text.count("module bpp_sincos_rom") == 1


def test_rom_check_rejects_bad_entry():
    text = sincos.rom_source().replace("10'd500: value = 9'd", "10'd500: value = 9'd1", 1)
    assert rom_entries(text) != list(bm.SINE_TABLE)


def test_derotator_bound_at_full_scale():
    largest = 0
    for a in (127, -128):
        for b in (127, -128):
            for address in range(4096):
                sin, cos = bm.sincos(address << 12)
                i, q = bm.derotate(a, b, sin, cos)
                assert i == round(Fraction(a * cos + b * sin, 512))
                assert q == round(Fraction(b * cos - a * sin, 512))
                largest = max(largest, abs(i), abs(q))
    assert largest <= SPEC_BOUNDS["derotated"]


def test_nco_phase_reference():
    for step in (0, 1, 1000, 32_844, bm.PHASE_MODULUS - 5):
        phase = (-127 * step) % bm.PHASE_MODULUS
        for n in range(256):
            assert bm.nco_phase(step, n) == phase
            phase = (phase + step) % bm.PHASE_MODULUS
        assert bm.nco_phase(step, 127) == 0


# O1 AND O2: KNOWN OFFSET ERRORS SHRINK
@pytest.mark.parametrize("noise", [0.0, 1.0])
@pytest.mark.parametrize("sign", [1, -1])
def test_offset_errors_shrink(noise, sign):
    cfo_true = 40_000
    sco_true = -600
    samples, refs = bm.synth_channel(11, cfo_true, sco_true, FREQ, AMPLITUDE, noise)
    result = bm.process_burst(samples, refs, FREQ, 3, cfo_true - sign * 1000, sco_true - sign * 30)
    errors = check_convergence(result, cfo_true, sco_true)
    print(f"noise {noise} sign {sign}: errors {errors}")


def test_reversed_solver_sign_fails(monkeypatch):
    monkeypatch.setattr(bm, "solve", negated_solver(bm.solve))
    samples, refs = bm.synth_channel(11, 40_000, -600, FREQ, AMPLITUDE, 0.0)
    result = bm.process_burst(samples, refs, FREQ, 3, 39_000, -630)
    errors = offset_errors(result, 40_000, -600)
    assert abs(errors[-1][0]) > 1000
    with pytest.raises(AssertionError):
        check_convergence(result, 40_000, -600)


def test_unscaled_step_fails(monkeypatch):
    monkeypatch.setattr(bm, "solve", unscaled_solver(bm.solve))
    samples, refs = bm.synth_channel(11, 40_000, -600, FREQ, AMPLITUDE, 0.0)
    result = bm.process_burst(samples, refs, FREQ, 3, 39_000, -630)
    with pytest.raises(AssertionError):
        check_convergence(result, 40_000, -600)


# O3: ONE ITERATION REMOVES A PURE CFO ERROR
def pure_cfo_residuals(seeds=(3, 4, 5), errors=(1000, -1000, 3000)):
    residuals = []
    for seed in seeds:
        for error in errors:
            samples, refs = bm.synth_channel(seed, 20_000, 100, FREQ, AMPLITUDE, 0.0)
            result = bm.process_burst(samples, refs, FREQ, 1, 20_000 - error, 100)
            update = result.updates[0]
            residuals.append((error, 20_000 - result.cfo, 100 - result.sco, step_quantum(update)))
    return residuals


def check_one_iteration(residuals):
    for initial, cfo_error, sco_error, (quantum_f, quantum_s) in residuals:
        assert abs(cfo_error) <= STEP_GAIN_ERROR * abs(initial) + quantum_f + ROUNDING_ALLOWANCE, residuals
        assert abs(sco_error) <= quantum_s + ROUNDING_ALLOWANCE, residuals


def test_one_iteration_removes_cfo_error():
    residuals = pure_cfo_residuals()
    check_one_iteration(residuals)
    print("pure CFO residuals (initial, CFO, SCO, quantum):", residuals)


def test_uncentred_weights_fail(monkeypatch):
    monkeypatch.setattr(bm, "centred_index", lambda n: n)
    with pytest.raises(AssertionError):
        check_one_iteration(pure_cfo_residuals(seeds=(3,), errors=(1000,)))


# PASS-TO-PASS ROTATION
ROTATION_CFO = bm.offset_from_radians(0.0123)
# The last pass runs about 4,000 LSB off, which spreads the phase by +-0.19 rad over the
# preamble and shrinks the entries by about 0.6%; M12 adds 1/16 and the input rounding a little.
MATRIX_TOLERANCE = 0.75  # sample units, against entries up to 56


def rotation_case():
    cfo_true = 50_000
    samples, refs = bm.synth_channel(21, cfo_true, 0, FREQ, AMPLITUDE, 0.0, orthogonal=True)
    result = bm.process_burst(samples, refs, FREQ, 3, cfo_true - ROTATION_CFO, 0)
    expected = bm.expected_matrices(bm.random_matrices(21), AMPLITUDE, cfo_true, 0, FREQ)
    return cfo_true, result, expected


def check_rotation_case(cfo_true, result, expected):
    errors = [abs(e[0]) for e in offset_errors(result, cfo_true, 0)]
    assert all(after < before for before, after in zip(errors, errors[1:])), errors
    worst = 0.0
    for k in range(bm.SUBCARRIERS):
        measured = bm.m12_to_complex(result.m12[k])
        for p in range(2):
            for q in range(2):
                worst = max(worst, abs(measured[p][q] - expected[k][p][q]))
    assert worst <= MATRIX_TOLERANCE, worst
    return errors, worst


def test_pass_to_pass_rotation():
    assert ROTATION_CFO == 32_843
    errors, worst = check_rotation_case(*rotation_case())
    print(f"rotation case: CFO errors {errors}, worst matrix error {worst:.3f}")


def test_phase_reference_at_sample_zero_fails(monkeypatch):
    monkeypatch.setattr(bm, "MIDDLE_SAMPLE", 0)
    with pytest.raises(AssertionError):
        check_rotation_case(*rotation_case())


# O4: FULL SCALE
def constant_burst(first, second):
    samples = []
    for n in range(256):
        components = first if n < 128 else second
        samples.append(bm.pack_chan_word([components] * 8))
    return samples


def aligned_burst(seed, scale):
    rng = random.Random(seed)
    samples = []
    refs = []
    for _ in range(256):
        symbols = []
        for _ in range(8):
            r_i = rng.choice((1, -1))
            r_q = rng.choice((1, -1))
            symbols.append((r_i, r_q, r_i, r_q))
        refs.append(bm.pack_reference(symbols))
        samples.append(bm.pack_chan_word([(scale * s[0], scale * s[1], scale * s[2], scale * s[3]) for s in symbols]))
    return samples, refs


def full_scale_cases():
    zero_refs = [0] * 256
    hessian = constant_burst((-128, -128, -128, -128), (-128, -128, -128, -128))
    gradient_up = constant_burst((-128, -128, -128, -128), (127, -128, 127, -128))
    gradient_down = constant_burst((-128, -128, -128, -128), (-128, 127, -128, 127))
    aligned_samples, aligned_refs = aligned_burst(5, 127)
    wide_samples, wide_refs = bm.synth_channel(6, 3_000_000, -40_000, [15] * 8, 400, 20.0)
    return [
        ("hessian, f 15", hessian, zero_refs, [15] * 8, 0, 0, 1),
        ("hessian, f -15", hessian, zero_refs, [-15] * 8, 0, 0, 1),
        ("gradient up, f 15", gradient_up, zero_refs, [15] * 8, 0, 0, 1),
        ("gradient down, f -15", gradient_down, zero_refs, [-15] * 8, 0, 0, 1),
        ("gradient up, f +-15", gradient_up, zero_refs, [15, -15] * 4, 0, 0, 2),
        ("aligned, f 15", aligned_samples, aligned_refs, [15] * 8, 0, 0, 1),
        ("clipped, large offsets", wide_samples, wide_refs, [15, -15, 14, -14, 13, -13, 12, -12], 2_990_000, -39_000, 7),
    ]


def run_full_scale():
    peaks = {}
    for _, samples, refs, freq, cfo, sco, iters in full_scale_cases():
        for lanes in (3, 4):
            result = bm.process_burst(samples, refs, freq, iters, cfo, sco, lanes=lanes)
            for name, value in result.peaks.items():
                peaks[name] = max(peaks.get(name, 0), value)
    return peaks


def test_full_scale_widths():
    peaks = run_full_scale()
    lines = []
    for name, bound in SPEC_BOUNDS.items():
        bits = bm.WIDTH[name]
        limit = (1 << bits) - 1 if name in bm.UNSIGNED else (1 << (bits - 1)) - 1
        assert peaks[name] <= bound <= limit, (name, peaks[name], bound, limit)
        lines.append(f"{name:12s} {peaks[name]:>20,d} {bound:>22,.0f} {limit:>22,d}  2^{math.log2(peaks[name]):.2f} of {bits} bits")
    print("\nlargest magnitude, bound of the specification, width limit")
    print("\n".join(lines))


def test_narrow_accumulator_is_caught(monkeypatch):
    monkeypatch.setitem(bm.WIDTH, "H_ss", 51)
    with pytest.raises(bm.WidthError):
        run_full_scale()


def test_narrow_gradient_is_caught(monkeypatch):
    monkeypatch.setitem(bm.WIDTH, "G_s", 37)
    with pytest.raises(bm.WidthError):
        run_full_scale()


# O5: LANE COUNT
def lane_case():
    samples, refs = bm.synth_channel(31, -70_000, 250, FREQ, AMPLITUDE, 1.5)
    return [bm.process_burst(samples, refs, FREQ, 3, -69_000, 230, lanes=lanes) for lanes in (3, 4)]


def check_lanes_agree(three, four):
    assert three.beats == four.beats
    assert three.updates == four.updates
    assert three.peaks["G_f"] == four.peaks["G_f"]


def test_lane_count_does_not_change_results():
    check_lanes_agree(*lane_case())


def test_idle_lane_term_is_caught(monkeypatch):
    def unqualified(outputs):
        sums = dict.fromkeys(bm.ACCUMULATORS, 0)
        for lane in outputs:
            f = lane.frequency
            sums["G_f"] += lane.t_e
            sums["G_s"] += f * lane.t_e
            sums["H_ff"] += lane.t_c
            sums["H_fs"] += f * lane.t_c
            sums["H_ss"] += f * f * lane.t_c
        return sums

    monkeypatch.setattr(bm, "reduce_terms", unqualified)
    with pytest.raises(AssertionError):
        check_lanes_agree(*lane_case())


# SINGULAR AND SATURATED
def test_zero_samples_are_singular():
    samples = [0] * 256
    refs = [0x5A5A5A5A] * 256
    result = bm.process_burst(samples, refs, FREQ, 3, 1234, -56, tag=0x3C)
    assert result.flags == bm.FLAG_SINGULAR
    assert (result.cfo, result.sco) == (1234, -56)
    assert all(u["det"] <= 0 and u["singular"] for u in result.updates)
    report = bm.unpack_report(result.beats)
    assert report["flags"] == 1 and report["cfo"] == 1234 and report["sco"] == -56
    assert report["tag"] == 0x3C and report["iterations"] == 3


def test_singular_check_rejects_missing_flag(monkeypatch):
    original = bm.solve

    def forgetful(sums, cfo, sco):
        update = original(sums, cfo, sco)
        update["singular"] = False
        return update

    monkeypatch.setattr(bm, "solve", forgetful)
    with pytest.raises(AssertionError):
        test_zero_samples_are_singular()


def equal_indices_case():
    freq = [3] * 8
    samples, refs = bm.synth_channel(53, 5000, 0, freq, 120, 0.0)
    return bm.process_burst(samples, refs, freq, 3, 4000, 0)


def test_equal_frequency_indices_are_singular():
    # Eight equal indices make the true det zero; the floored mantissas must not
    # turn that into a large step.
    result = equal_indices_case()
    assert result.flags & bm.FLAG_SINGULAR
    assert (result.cfo, result.sco) == (4000, 0)
    assert all(u["singular"] for u in result.updates)


def test_equal_indices_check_rejects_plain_sign_test(monkeypatch):
    monkeypatch.setattr(bm, "det_floor", lambda a, b, d: 0)
    result = equal_indices_case()
    assert not (result.cfo, result.sco) == (4000, 0)


def saturation_case():
    start = bm.OFFSET_MAX - 200
    samples, refs = bm.synth_channel(42, start + 1000, -300, FREQ, AMPLITUDE, 0.0)
    return bm.process_burst(samples, refs, FREQ, 2, start, -300)


def check_saturation(result):
    assert result.cfo == bm.OFFSET_MAX
    assert result.flags == bm.FLAG_SATURATED
    assert bm.unpack_report(result.beats)["flags"] == 2
    assert (result.beats[0] >> 52) & 0xF == 2


def test_saturation_sets_flag():
    check_saturation(saturation_case())


def test_saturation_check_rejects_wrapping(monkeypatch):
    original = bm.solve

    def wrapping(sums, cfo, sco):
        update = original(sums, cfo, sco)
        update["cfo"] = bm.to_signed(cfo + update["step_f"], 24)
        update["saturated"] = False
        return update

    monkeypatch.setattr(bm, "solve", wrapping)
    with pytest.raises(AssertionError):
        check_saturation(saturation_case())


def test_width_assertion_on_input():
    with pytest.raises(bm.WidthError):
        bm.process_burst([0] * 256, [0] * 256, FREQ, 3, 1 << 23, 0)
    with pytest.raises(ValueError):
        bm.process_burst([0] * 256, [0] * 256, [-16] + FREQ[1:], 3, 0, 0)
    with pytest.raises(ValueError):
        bm.process_burst([0] * 256, [0] * 256, FREQ, 0, 0, 0)


# WORDS, PACKETS AND MESSAGES
def test_chan_and_reference_words():
    subcarriers = [(k, -k - 1, 127 - k, -128 + k) for k in range(8)]
    word = bm.pack_chan_word(subcarriers)
    assert bm.unpack_chan_word(word) == subcarriers
    assert word & 0xFF == 0 and (word >> 8) & 0xFF == 0xFF and (word >> 24) & 0xFF == 0x80
    assert (word >> 32) & 0xFFFFFFFF == bm.pack_subcarrier(1, -2, 126, -127)

    symbols = [(1, -1, 1, 1)] + [(1, 1, 1, 1)] * 6 + [(-1, -1, -1, -1)]
    reference = bm.pack_reference(symbols)
    assert reference == 0xF000_0002
    assert bm.unpack_reference(reference) == symbols


def test_report_packing():
    m12 = [[(8 * k + index) * (1 if index % 2 else -1) for index in range(8)] for k in range(8)]
    m12[7][7] = -2048
    m12[0][0] = 2047
    beats = bm.pack_report(0xA5, 3, 7, -1, 0x123456, m12)
    assert beats[0] == 0xA5_3_7_FFFFFF_123456
    assert beats[1] & 0xFFF == 2047
    assert (beats[1] >> 12) & 0xFFF == 1
    assert beats[12] >> 52 == 0x800
    report = bm.unpack_report(beats)
    assert report["m12"] == m12
    assert (report["tag"], report["flags"], report["iterations"], report["cfo"], report["sco"]) == (0xA5, 3, 7, -1, 0x123456)


def test_packets_and_messages():
    assert bm.grant_packet(0xA5, 0x8000_0001, -2, 5) == [
        (0x1000_00A5, False), (0x8000_0001, False), (0x00FF_FFFE, False), (0x0000_0005, True)]
    assert bm.refload_packet(0xFE, [1, 2, 3]) == [(0x2000_00FE, False), (1, False), (2, False), (3, True)]
    assert bm.refload_packet(7, []) == [(0x2000_0007, True)]
    assert bm.config_packet(3, FREQ) == [
        (0x3000_0000, False), (3, False), (0xFFFD_FBF9, False), (0x0705_0301, True)]
    assert bm.status_word(0x42, 3, 300) == 0x83FF_0042
    assert bm.status_message(0x42, 1, 2, 0x1234_5678) == [0x8102_0042, 0x1234_5678]
    assert bm.error_word(bm.ERROR_LATE, bm.TYPE_GRANT, 0x99) == 0x9200_0199


def test_channel_is_deterministic():
    first = bm.synth_channel(7, 100, 3, FREQ, AMPLITUDE, 1.0)
    again = bm.synth_channel(7, 100, 3, FREQ, AMPLITUDE, 1.0)
    other = bm.synth_channel(8, 100, 3, FREQ, AMPLITUDE, 1.0)
    assert first == again
    assert first != other
