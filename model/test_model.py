# Reference model self-test

import math
import os
import random
import sys
from fractions import Fraction

# Keep the model folder free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hdr_model as model  # noqa: E402
from hdr_model import (CTRL, EPSILON, FRAME_HEIGHT, NO_BEAT, RATIO,  # noqa: E402
                       STRIPE_WIDTH, Beat, RegisterFile, RegisterWrite, StreamModel)

RECIPROCAL_BOUND = 2.0 ** -13
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect_failures(failures, what):
    assert failures, 'the check passed with %s' % what


def report(failures, limit=5):
    assert not failures, '%d problems, first: %s' % (len(failures), '; '.join(failures[:limit]))


# Stimulus helpers

def random_frame(rng, width, height, low=0, high=4095):
    return [[rng.randint(low, high) for _ in range(width)] for _ in range(height)]


def stream_frame(rows, short_flags, start=True):
    beats = []
    for y, row in enumerate(rows):
        for beat in range(len(row) // 2):
            user = (int(start and y == 0 and beat == 0)) | (short_flags[y] << 1 if beat == 0
                                                             else 0)
            beats.append(Beat(row[2 * beat] | row[2 * beat + 1] << 12, user,
                              int(beat == len(row) // 2 - 1)))
    return beats


def configuration(enable, ratio, epsilon, width, height, beat=0):
    return [RegisterWrite(beat, CTRL, enable), RegisterWrite(beat, RATIO, ratio),
            RegisterWrite(beat, EPSILON, epsilon), RegisterWrite(beat, STRIPE_WIDTH, width),
            RegisterWrite(beat, FRAME_HEIGHT, height)]


def frame_beats(result, rows_out, width):
    return [model.pack_pixels(result.R[y], result.G[y], result.B[y], 2 * beat)
            for y in range(rows_out) for beat in range(width // 2)]


SAMPLE_RNG = random.Random(7)
SAMPLE_FLAGS = [0, 0, 1, 1, 0, 0, 1, 1, 0, 0]
SAMPLE_ROWS = random_frame(SAMPLE_RNG, 136, 10)
SAMPLE_FRAME = model.process_frame(SAMPLE_ROWS, SAMPLE_FLAGS, 0x400, 16)


# Column sums

def closed_form(values, c):
    """2 a(0) / 2^c plus the sum over k = 1..c of a(k) / 2^(c-k)."""
    total = Fraction(2 * values[0], 2 ** c)
    for k in range(1, c + 1):
        total += Fraction(values[k], 2 ** (c - k))
    return total


def check_column_sums(update=model.column_sum):
    """Each step rounds up by half a unit at most, so 0 <= S - closed form < 1. The clamp
    never acts on these columns, because values within +-16384 keep S within +-32768."""
    columns = []
    for channel in (SAMPLE_FRAME.green, SAMPLE_FRAME.red, SAMPLE_FRAME.blue):
        for values in (channel.a, channel.b):
            columns += [[row[x] for row in values] for x in range(len(values[0]))]
    rng = random.Random(11)
    columns += [[16383] * 40, [-16384] * 40, [16383, -16384] * 20,
                [rng.randint(-16384, 16383) for _ in range(40)]]

    failures = []
    for number, values in enumerate(columns):
        previous = 0
        for c, value in enumerate(values):
            previous = update(value, previous, c == 0)
            error = previous - closed_form(values, c)
            if not 0 <= error < 1:
                failures.append('column %d row %d: S %d, closed form %s'
                                % (number, c, previous, float(closed_form(values, c))))
    return failures


@test
def column_sum_matches_closed_form():
    report(check_column_sums())


@test
def column_sum_check_fails_on_truncating_update():
    def truncating(value, previous, first_row):
        return 2 * value if first_row else value + (previous >> 1)
    expect_failures(check_column_sums(truncating), 'S(c-1) >> 1 in place of (S(c-1) + 1) >> 1')


@test
def column_sum_in_frame_matches_update():
    failures = []
    for name in ('green', 'red', 'blue'):
        channel = getattr(SAMPLE_FRAME, name)
        for values, sums in ((channel.a, channel.S_a), (channel.b, channel.S_b)):
            for c in range(len(values)):
                for x in range(len(values[0])):
                    previous = sums[c - 1][x] if c else 0
                    if sums[c][x] != model.column_sum(values[c][x], previous, c == 0):
                        failures.append('%s row %d column %d' % (name, c, x))
    report(failures)


# Reciprocal

def check_reciprocal_mantissas(function=model.reciprocal):
    failures, worst = [], 0.0
    for m16 in range(32768, 65536):
        y1, e = function(m16)
        error = abs(y1 / 2 ** 16 - 2 ** 15 / m16) / (2 ** 15 / m16)
        worst = max(worst, error)
        if e != 15 or error >= RECIPROCAL_BOUND:
            failures.append('m16 %d: y1 %d e %d, relative error %.3g' % (m16, y1, e, error))
    return failures, worst


def check_reciprocal_exponents(function=model.reciprocal):
    rng = random.Random(3)
    failures, worst = [], 0.0
    for e in range(34):
        if e < 12:
            dens = range(2 ** e, 2 ** (e + 1))
        else:
            dens = [2 ** e, 2 ** (e + 1) - 1] + [rng.randrange(2 ** e, 2 ** (e + 1))
                                                 for _ in range(2000)]
        for den in dens:
            y1, exponent = function(den)
            exact = 2 ** e / den
            error = abs(y1 / 2 ** 16 - exact) / exact
            worst = max(worst, error)
            if exponent != e or error >= RECIPROCAL_BOUND:
                failures.append('den %d: y1 %d e %d, relative error %.3g'
                                % (den, y1, exponent, error))
    if function(0) != (65535, 0):
        failures.append('den 0 gives %s' % (function(0),))
    return failures, worst


@test
def reciprocal_over_all_mantissas():
    failures, worst = check_reciprocal_mantissas()
    print('    worst relative error at e = 15: %.3g (2^%.2f), bound 2^-13'
          % (worst, math.log2(worst)))
    report(failures)


@test
def reciprocal_over_all_exponents():
    failures, worst = check_reciprocal_exponents()
    print('    worst relative error for e = 0..33: %.3g (2^%.2f), bound 2^-13'
          % (worst, math.log2(worst)))
    report(failures)


@test
def reciprocal_check_fails_without_newton_step():
    def seed_only(den):
        if den == 0:
            return 65535, 0
        e = den.bit_length() - 1
        m16 = den >> (e - 15) if e >= 15 else den << (15 - e)
        return min(65535, 2 * model.SEED[(m16 >> 9) & 63]), e
    expect_failures(check_reciprocal_mantissas(seed_only)[0], 'the seed alone')
    expect_failures(check_reciprocal_exponents(seed_only)[0], 'the seed alone')


def check_seed_table(table=model.SEED):
    failures = []
    if len(table) != 64:
        failures.append('%d entries' % len(table))
    if table[0] != 65028 or table[-1] != 32897:
        failures.append('endpoints %d and %d' % (table[0], table[-1]))
    for t in range(min(64, len(table))):
        want = Fraction(2 ** 23, 129 + 2 * t) + Fraction(1, 2)
        if table[t] != want.numerator // want.denominator:
            failures.append('SEED[%d] = %d' % (t, table[t]))
    return failures


@test
def seed_table_endpoints():
    report(check_seed_table())


@test
def seed_table_check_fails_on_truncated_seeds():
    truncated = [2 ** 23 // (129 + 2 * t) for t in range(64)]
    expect_failures(check_seed_table(truncated), 'truncated seeds')


# Scaling, fusion and mirroring

def check_scaling(function=model.scale):
    failures = []
    cases = [(4095, 0, 0xFFF, 4095), (4095, 1, 0, 0), (1, 1, 0, 0), (4095, 1, 0xFFF, 65535),
             (2049, 1, 0xFFF, 65535), (2048, 1, 0xFFF, 65520), (1, 1, 64, 1), (3, 1, 64, 2),
             (1000, 1, 0x080, 1000), (1000, 1, 0x400, 8000), (4095, 1, 0x1FFF, 65535)]
    for u, short, ratio, want in cases:
        got = function(u, short, ratio)
        if got != want:
            failures.append('u %d short %d RATIO 0x%x: %d, want %d' % (u, short, ratio, got, want))
    for u in range(4096):
        if function(u, 1, 0) != 0 or function(u, 1, 0xFFF) != min(65535, (u * 4095 + 64) >> 7):
            failures.append('u %d at RATIO 0 or 0xFFF' % u)
    return failures


@test
def scaling_saturates_at_ratio_limits():
    report(check_scaling())


@test
def scaling_check_fails_without_saturation():
    expect_failures(check_scaling(lambda u, short, ratio: (u * ratio + 64) >> 7 if short else u),
                    'no saturation')


def check_fusion(function=model.fuse):
    failures = []
    cases = [
        # u, v, short, row, v two rows up, short two rows up, F
        (4032, 4032, 0, 2, 30000, 1, 30000),
        (4095, 4095, 0, 9, 12, 1, 12),
        (4031, 4031, 0, 2, 30000, 1, 4031),
        (4095, 4095, 0, 2, 30000, 0, 4095),
        (4095, 4095, 0, 1, 30000, 1, 4095),
        (4095, 4095, 0, 0, 30000, 1, 4095),
        (4095, 32760, 1, 4, 30000, 1, 32760),
    ]
    for u, v, short, row, v_above, short_above, want in cases:
        got = function(u, v, short, row, v_above, short_above)
        if got != want:
            failures.append('u %d row %d short %d above %d: %d, want %d'
                            % (u, row, short, short_above, got, want))

    # Rows 4 and 5 are long under short rows 2 and 3, so their clipped pixels take row y - 2.
    flags = [0, 0, 1, 1, 0, 0, 0, 0]
    rows = [[4095 if (y + x) % 3 == 0 else 2000 for x in range(128)] for y in range(8)]
    frame = model.process_frame(rows, flags, 0x200, 16)
    for y in range(8):
        for x in range(128):
            fused = y in (4, 5) and rows[y][x] >= 4032
            want = frame.V[y - 2][x] if fused else frame.V[y][x]
            if frame.F[y][x] != want:
                failures.append('frame row %d column %d: F %d, want %d'
                                % (y, x, frame.F[y][x], want))
    return failures


@test
def fusion_replaces_clipped_long_pixels():
    report(check_fusion())


@test
def fusion_check_fails_when_first_rows_fuse():
    def early(u, v, short, row, v_above, short_above):
        return v_above if not short and u >= 4032 and short_above else v
    expect_failures(check_fusion(early), 'fusion in rows 0 and 1')


def check_mirroring(function=model.mirror):
    failures = []
    for size in (8, 10, 128, 1024):
        cases = [(-2, 2), (-1, 1), (0, 0), (size - 1, size - 1), (size, size - 2),
                 (size + 1, size - 3)]
        for index, want in cases:
            if function(index, size) != want:
                failures.append('mirror(%d, %d) = %d, want %d'
                                % (index, size, function(index, size), want))
        for index in range(-2, size + 2):
            if (function(index, size) - index) % 2:
                failures.append('mirror(%d, %d) changes the Bayer phase' % (index, size))
    return failures


@test
def mirroring_at_both_edges():
    report(check_mirroring())
    row = SAMPLE_FRAME.F[3]
    width = len(row)
    assert SAMPLE_FRAME.I1[3][0] == (2 * row[1] + 2 * row[0] + 2) >> 2
    assert SAMPLE_FRAME.I1[3][-1] == (2 * row[-2] + 2 * row[-1] + 2) >> 2
    assert SAMPLE_FRAME.T_G[3][width - 1] == row[width - 2]


@test
def mirroring_check_fails_on_repeated_edge():
    expect_failures(check_mirroring(lambda index, size: min(max(index, 0), size - 1)),
                    'edge repetition')


# Coefficients

def check_flat_window(function=model.window_coefficients):
    failures = []
    for i, q in ((0, 0), (100, 37), (4095, 4095), (2000, 0)):
        guide = [[i] * 5 for _ in range(5)]
        inputs = [[q] * 5 for _ in range(5)]
        a, b = function(guide, inputs, 0)
        want = (25 * q * 4096 + 2 ** 16) >> 17
        if a != 0 or b != want:
            failures.append('i %d q %d: a %d b %d, want 0 and %d' % (i, q, a, b, want))
    return failures


@test
def flat_window_with_epsilon_zero():
    assert model.denominator(25 * 100, 25 * 100 * 100, 0) == 0
    assert model.reciprocal(0) == (65535, 0)
    report(check_flat_window())

    # A flat frame keeps its level within one 12-bit step.
    frame = model.process_frame([[600] * 128 for _ in range(8)], [0] * 8, 0x80, 0)
    assert frame.green.zero_denominators == 128 * 8
    for plane in (frame.R, frame.G, frame.B):
        for row in plane:
            assert all(abs(value - 600) <= 16 for value in row), row[:8]
    for channel in (frame.green, frame.red, frame.blue):
        assert all(value == 0 for row in channel.a for value in row)


@test
def flat_window_check_fails_when_den_zero_is_not_saturated():
    def unsaturated(guide, inputs, epsilon):
        s_i, s_p, s_ii, s_ip = model.window_statistics(guide, inputs)
        cov = 25 * s_ip - s_i * s_p
        den = model.denominator(s_i, s_ii, epsilon)
        a = 16383 if den == 0 and s_p else 0 if den == 0 else cov * 4096 // den
        b = model.clamp((s_p * 4096 - a * s_i + 2 ** 16) >> 17, -32768, 32767)
        return a, b
    expect_failures(check_flat_window(unsaturated), 'a pegged at full scale for den = 0')


def check_window_path(refined_above=True, samples=400):
    """Assemble windows pixel by pixel and compare with the frame's a and b."""
    frame = SAMPLE_FRAME
    height, width = len(frame.F), len(frame.F[0])
    rng = random.Random(5)
    positions = [(c, x) for c in (0, 1, 2, height - 2, height - 1) for x in (0, 1, width - 1)]
    positions += [(rng.randrange(height), rng.randrange(width)) for _ in range(samples)]
    stages = [('green', frame.I1, frame.T_G, frame.G), ('red', frame.G, frame.T_R, frame.R),
              ('blue', frame.G, frame.T_B, frame.B)]

    failures = []
    for name, guide, tentative, refined in stages:
        channel = getattr(frame, name)
        for c, x in positions:
            guide_window, input_window = [], []
            for dy in range(-2, 3):
                y = model.mirror(c + dy, height)
                source = refined if refined_above and y < c else tentative
                columns = [model.mirror(x + dx, width) for dx in range(-2, 3)]
                guide_window.append([guide[y][k] >> 4 for k in columns])
                input_window.append([source[y][k] >> 4 for k in columns])
            a, b = model.window_coefficients(guide_window, input_window, 16)
            if (a, b) != (channel.a[c][x], channel.b[c][x]):
                failures.append('%s (%d, %d): window %d %d, frame %d %d'
                                % (name, c, x, a, b, channel.a[c][x], channel.b[c][x]))
    return failures


@test
def window_coefficients_match_frame():
    report(check_window_path())


@test
def window_check_fails_with_tentative_rows_above():
    expect_failures(check_window_path(refined_above=False), 'tentative rows above the centre')


# Stream model

def check_stream_matches_frames(stream=model.run_stream):
    rng = random.Random(17)
    first_flags = [0, 0, 1, 1, 0, 0, 1, 1]
    second_flags = [1, 0, 0, 1, 1, 0, 1, 0, 0, 1]
    first = random_frame(rng, 256, 8)
    second = random_frame(rng, 128, 10, 3000)
    beats = stream_frame(first, first_flags) + stream_frame(second, second_flags)
    writes = configuration(1, 0x300, 16, 256, 8)
    writes += [RegisterWrite(300, RATIO, 0x0A0), RegisterWrite(300, EPSILON, 0),
               RegisterWrite(300, STRIPE_WIDTH, 128), RegisterWrite(300, FRAME_HEIGHT, 10)]
    outputs = stream(beats, writes, 1)

    expected = frame_beats(model.process_frame(first, first_flags, 0x300, 16), 8, 256)
    expected += frame_beats(model.process_frame(second, second_flags, 0x0A0, 0), 10, 128)
    failures = []
    if len(outputs) != len(expected):
        failures.append('%d beats, want %d' % (len(outputs), len(expected)))
    for number, (got, want) in enumerate(zip(outputs, expected)):
        first_of_frame = number in (0, 1024)
        last_of_row = number % (128 if number < 1024 else 64) == (127 if number < 1024 else 63)
        if (got.data != want or got.user != first_of_frame or got.last != last_of_row
                or got.index != number):
            failures.append('beat %d' % number)
    return failures


@test
def stream_matches_process_frame():
    report(check_stream_matches_frames())


@test
def stream_check_fails_on_late_capture():
    def late_capture(beats, writes, lanes):
        return model.run_stream(beats, [write._replace(beat=0) for write in writes], lanes)
    expect_failures(check_stream_matches_frames(late_capture),
                    'frame 2 settings applied to frame 1')


def check_stream_errors(model_class=StreamModel):
    rng = random.Random(23)
    width, height = 128, 10
    flags = [0, 0, 1, 1] * 3
    frames = [random_frame(rng, width, height) for _ in range(4)]
    failures = []

    # Short line 2 and long line 4 in frame A
    beats = stream_frame(frames[0], flags)
    line_two, line_four = 2 * 64, 4 * 64
    beats[line_two + 20] = beats[line_two + 20]._replace(last=1)
    del beats[line_two + 21:line_two + 64]
    line_four -= 43
    beats[line_four + 63] = beats[line_four + 63]._replace(last=0)
    beats[line_four + 64:line_four + 64] = [Beat(0xFFFFFF, 1, 0), Beat(0, 0, 0), Beat(5, 2, 1)]
    padded = [row[:] for row in frames[0]]
    padded[2][42:] = [0] * (width - 42)
    first_b = len(beats)

    # Frame B is cut after 6 lines, then frame C runs three lines long
    beats += stream_frame(frames[1][:6], flags)
    beats += stream_frame(frames[2], flags)
    beats += stream_frame(frames[3][:3], flags, start=False)
    model_run = model_class()
    outputs = model_run.run(beats, configuration(1, 0x200, 16, width, height))

    expected = frame_beats(model.process_frame(padded, flags[:height], 0x200, 16), 10, width)
    cut = frames[1][:6] + [[0] * width] * 4
    expected += frame_beats(model.process_frame(cut, flags[:6] + [0] * 4, 0x200, 16), 2, width)
    expected += frame_beats(model.process_frame(frames[2], flags[:height], 0x200, 16), 10, width)
    if [beat.data for beat in outputs] != expected:
        failures.append('%d beats, want %d, or data differs' % (len(outputs), len(expected)))
    if outputs and [beat.index for beat in outputs[2 * 64 + 21:3 * 64]] != [NO_BEAT] * 43:
        failures.append('padded beats do not carry the no-beat index')
    if model_run.line_errors != 2 or model_run.frame_errors != 1 + 3 * 64:
        failures.append('line errors %d, frame errors %d'
                        % (model_run.line_errors, model_run.frame_errors))

    # A disabled frame is dropped and the next start of frame is examined again
    beats = stream_frame(frames[0], flags) + stream_frame(frames[1], flags)
    writes = configuration(0, 0x200, 16, width, height) + [RegisterWrite(300, CTRL, 1)]
    outputs = model_class().run(beats, writes)
    want = frame_beats(model.process_frame(frames[1], flags[:height], 0x200, 16), 10, width)
    if [beat.data for beat in outputs] != want or outputs[0].index != 640:
        failures.append('disabled frame not dropped')
    return failures


@test
def stream_error_rules():
    report(check_stream_errors())


@test
def stream_error_check_fails_when_cut_frame_is_flushed():
    class FlushingModel(StreamModel):
        @staticmethod
        def rows_output(complete, received, height):
            return height if complete else received
    expect_failures(check_stream_errors(FlushingModel), 'every received row of a cut frame')


def check_registers(register_class=RegisterFile):
    failures = []
    cases = [(STRIPE_WIDTH, 0x800, 1024), (STRIPE_WIDTH, 5, 128), (STRIPE_WIDTH, 131, 128),
             (STRIPE_WIDTH, 1023, 1020), (STRIPE_WIDTH, 0x10000200, 1024),
             (FRAME_HEIGHT, 9, 8), (FRAME_HEIGHT, 3, 8), (FRAME_HEIGHT, 0x10009, 8),
             (FRAME_HEIGHT, 1081, 1080), (RATIO, 0x1FFF, 0xFFF), (EPSILON, 0x12345, 0x2345),
             (CTRL, 0xFFFFFFFF, 1)]
    for address, data, want in cases:
        registers = register_class()
        registers.write(address, data)
        if registers.read(address) != want:
            failures.append('write 0x%x to 0x%02x reads 0x%x, want 0x%x'
                            % (data, address, registers.read(address), want))

    # Strobes merge bytes before the register's own rule
    registers = register_class()
    registers.write(STRIPE_WIDTH, 0x0000_00FF, 0b0001)
    if registers.read(STRIPE_WIDTH) != 1024:
        failures.append('strobed STRIPE_WIDTH reads %d' % registers.read(STRIPE_WIDTH))
    registers.write(RATIO, 0x0000_0123, 0b0010)
    if registers.read(RATIO) != 0x180:
        failures.append('strobed RATIO reads 0x%x' % registers.read(RATIO))
    if registers.write(0x1C, 1) or not registers.write(0x05, 1):
        failures.append('wrong response for offsets 0x1C and 0x05')
    registers.reset()
    if registers.read(RATIO) != 0x080 or registers.read(0x18) != 0x101:
        failures.append('reset or CONFIG value wrong')
    return failures


@test
def register_write_rules():
    report(check_registers())


@test
def register_check_fails_without_clamps():
    class Unclamped(RegisterFile):
        def write(self, address, data, strobe=0xF):
            if address in (STRIPE_WIDTH, FRAME_HEIGHT):
                self.values[address] = data & 0xFFFF
                return True
            return super().write(address, data, strobe)
    expect_failures(check_registers(Unclamped), 'no clamps')


def main():
    passed = failed = 0
    for function in TESTS:
        name = function.__name__.replace('_', ' ')
        print('%s ...' % name, flush=True)
        try:
            function()
        except Exception as error:
            failed += 1
            print('  FAIL %s: %s' % (type(error).__name__, error), flush=True)
        else:
            passed += 1
            print('  pass', flush=True)
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
