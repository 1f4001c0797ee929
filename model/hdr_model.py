# Whitchurch-HDR reference model

import argparse
import os
import sys
from collections import namedtuple
from dataclasses import dataclass, field

MAX16 = 65535
CLIP_LEVEL = 4032
SEED = [(2 ** 24 + 129 + 2 * t) // (2 * (129 + 2 * t)) for t in range(64)]


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def mirror(index, size):
    """Reflect a row or column index about the edge pixel, without repeating it."""
    if index < 0:
        return -index
    if index >= size:
        return 2 * (size - 1) - index
    return index


# Bayer sites (RGGB)

def is_red(y, x):
    return y % 2 == 0 and x % 2 == 0


def is_blue(y, x):
    return y % 2 == 1 and x % 2 == 1


def is_green(y, x):
    return (y + x) % 2 == 1


# Scaling and fusion

def scale(u, short, ratio):
    """Bring a 12-bit pixel to long-exposure scale. ratio is RATIO, U5.7."""
    if not short:
        return u
    return min(MAX16, (u * (ratio & 0xFFF) + 64) >> 7)


def fuse(u, v, short, row, v_above, short_above):
    """F for one pixel. v_above and short_above belong to the same column two rows up."""
    if not short and u >= CLIP_LEVEL and row >= 2 and short_above:
        return v_above
    return v


# Window statistics and coefficients

def reciprocal(den):
    """Return (y1, e) with y1 / 2^16 close to 2^e / den."""
    if den <= 0:
        return MAX16, 0
    e = den.bit_length() - 1
    m16 = den >> (e - 15) if e >= 15 else den << (15 - e)
    y0 = SEED[(m16 >> 9) & 63]
    corr = 2 ** 32 - m16 * y0
    y1 = min(MAX16, (y0 * (corr >> 16)) >> 15)
    return y1, e


def window_statistics(guide, inputs):
    """Sums s_i, s_p, s_ii, s_ip of a 5x5 window of reduced 12-bit values."""
    s_i = s_p = s_ii = s_ip = 0
    for guide_row, input_row in zip(guide, inputs):
        for i, q in zip(guide_row, input_row):
            s_i += i
            s_p += q
            s_ii += i * i
            s_ip += i * q
    return s_i, s_p, s_ii, s_ip


def denominator(s_i, s_ii, epsilon):
    return 25 * s_ii - s_i * s_i + 625 * (epsilon & 0xFFFF)


def coefficients(s_i, s_p, s_ii, s_ip, epsilon):
    """Slope a (signed Q2.12) and offset b (units of 25/32 of a 12-bit step)."""
    cov = 25 * s_ip - s_i * s_p
    y1, e = reciprocal(denominator(s_i, s_ii, epsilon))
    c_s = cov >> (e - 15) if e >= 15 else cov << (15 - e)
    c_s = clamp(c_s, -2 ** 18, 2 ** 18 - 1)
    a = clamp((c_s * y1 + 2 ** 18) >> 19, -16384, 16383)
    b = clamp((s_p * 4096 - a * s_i + 2 ** 16) >> 17, -32768, 32767)
    return a, b


def window_coefficients(guide, inputs, epsilon):
    """a and b of one window. guide and inputs are 5x5 lists of i and q (rows dy, columns dx)."""
    return coefficients(*window_statistics(guide, inputs), epsilon)


# Column sums, filter output and residual correction

def column_sum(value, previous, first_row):
    if first_row:
        return clamp(2 * value, -32768, 32767)
    return clamp(value + ((previous + 1) >> 1), -32768, 32767)


def filter_result(sums_a, sums_b, guide_centre):
    """q from the five column sums at mx(x-2..x+2) and the 16-bit centre guide."""
    ma = (sum(sums_a) * 6554 + 2 ** 15) >> 16
    return clamp((ma * guide_centre + sum(sums_b) * 8389 + 2 ** 11) >> 12, 0, MAX16)


def residual_result(q_centre, q_left, q_right, sample_centre, sample_left, sample_right,
                    sample_site, corrected_site):
    """Left and right values are those at mx(x-1) and mx(x+1)."""
    if sample_site:
        return sample_centre
    if corrected_site:
        residual = (sample_left - q_left) + (sample_right - q_right)
        return clamp(q_centre + ((residual + 1) >> 1), 0, MAX16)
    return q_centre


# Frame model

@dataclass
class ChannelResult:
    a: list = field(default_factory=list)
    b: list = field(default_factory=list)
    S_a: list = field(default_factory=list)
    S_b: list = field(default_factory=list)
    q: list = field(default_factory=list)
    out: list = field(default_factory=list)
    zero_denominators: int = 0


@dataclass
class FrameResult:
    V: list
    F: list
    I1: list
    T_G: list
    G: list
    T_R: list
    T_B: list
    R: list
    B: list
    green: ChannelResult
    red: ChannelResult
    blue: ChannelResult
    fused: int = 0


def guide_row(row):
    width = len(row)
    return [(row[mirror(x - 1, width)] + 2 * row[x] + row[mirror(x + 1, width)] + 2) >> 2
            for x in range(width)]


def tentative_green_row(y, row):
    width = len(row)
    return [row[x] if is_green(y, x)
            else (row[mirror(x - 1, width)] + row[mirror(x + 1, width)] + 1) >> 1
            for x in range(width)]


def tentative_colour_row(y, samples, green, sample_site):
    """T_R or T_B: the sample, the green corrected by the mean difference, or green alone."""
    width = len(samples)
    row = []
    for x in range(width):
        if sample_site(y, x):
            row.append(samples[x])
        elif sample_site(y, x - 1):
            left, right = mirror(x - 1, width), mirror(x + 1, width)
            difference = (samples[left] - green[left]) + (samples[right] - green[right])
            row.append(clamp(green[x] + ((difference + 1) >> 1), 0, MAX16))
        else:
            row.append(green[x])
    return row


def run_stage(guide, tentative, samples, epsilon, sample_site, corrected_site):
    """One guided-filter channel over a frame, refining the rows top to bottom."""
    height, width = len(guide), len(guide[0])
    result = ChannelResult()
    offsets = range(-2, 3)
    column_windows = [[mirror(x + dx, width) for dx in offsets] for x in range(width)]

    for c in range(height):
        # sum the five window rows per column
        column_i = [0] * width
        column_q = [0] * width
        column_ii = [0] * width
        column_iq = [0] * width
        for dy in offsets:
            y = mirror(c + dy, height)
            inputs = result.out[y] if y < c else tentative[y]
            for x, (guide_value, input_value) in enumerate(zip(guide[y], inputs)):
                i = guide_value >> 4
                q = input_value >> 4
                column_i[x] += i
                column_q[x] += q
                column_ii[x] += i * i
                column_iq[x] += i * q

        # coefficients over five columns
        a_row, b_row = [], []
        for x in range(width):
            columns = column_windows[x]
            s_i = sum(column_i[k] for k in columns)
            s_p = sum(column_q[k] for k in columns)
            s_ii = sum(column_ii[k] for k in columns)
            s_ip = sum(column_iq[k] for k in columns)
            if denominator(s_i, s_ii, epsilon) == 0:
                result.zero_denominators += 1
            a, b = coefficients(s_i, s_p, s_ii, s_ip, epsilon)
            a_row.append(a)
            b_row.append(b)

        # recursive column sums
        first = c == 0
        previous_a = result.S_a[-1] if c else [0] * width
        previous_b = result.S_b[-1] if c else [0] * width
        sums_a = [column_sum(a_row[x], previous_a[x], first) for x in range(width)]
        sums_b = [column_sum(b_row[x], previous_b[x], first) for x in range(width)]

        # filter output and residual correction
        centre = guide[c]
        q_row = [filter_result([sums_a[k] for k in column_windows[x]],
                               [sums_b[k] for k in column_windows[x]], centre[x])
                 for x in range(width)]
        sample_row = samples[c]
        out_row = []
        for x in range(width):
            left, right = mirror(x - 1, width), mirror(x + 1, width)
            out_row.append(residual_result(q_row[x], q_row[left], q_row[right],
                                           sample_row[x], sample_row[left], sample_row[right],
                                           sample_site(c, x), corrected_site(c, x)))

        result.a.append(a_row)
        result.b.append(b_row)
        result.S_a.append(sums_a)
        result.S_b.append(sums_b)
        result.q.append(q_row)
        result.out.append(out_row)
    return result


def process_frame(raw_rows, short_flags, ratio, epsilon):
    """Run one whole frame of 12-bit raw rows through both stages."""
    height, width = len(raw_rows), len(raw_rows[0])
    short_flags = [1 if flag else 0 for flag in short_flags]

    # scale and fuse
    V = [[scale(u, short_flags[y], ratio) for u in raw_rows[y]] for y in range(height)]
    F = []
    fused = 0
    for y in range(height):
        above = V[y - 2] if y >= 2 else V[y]
        short_above = short_flags[y - 2] if y >= 2 else 0
        F.append([fuse(raw_rows[y][x], V[y][x], short_flags[y], y, above[x], short_above)
                  for x in range(width)])
        if y >= 2 and short_above and not short_flags[y]:
            fused += sum(1 for u in raw_rows[y] if u >= CLIP_LEVEL)

    # first stage
    I1 = [guide_row(row) for row in F]
    T_G = [tentative_green_row(y, F[y]) for y in range(height)]
    green = run_stage(I1, T_G, F, epsilon, is_green, lambda y, x: not is_green(y, x))
    G = green.out

    # second stage
    T_R = [tentative_colour_row(y, F[y], G[y], is_red) for y in range(height)]
    T_B = [tentative_colour_row(y, F[y], G[y], is_blue) for y in range(height)]
    red = run_stage(G, T_R, F, epsilon, is_red, lambda y, x: y % 2 == 0 and x % 2 == 1)
    blue = run_stage(G, T_B, F, epsilon, is_blue, lambda y, x: y % 2 == 1 and x % 2 == 0)

    return FrameResult(V=V, F=F, I1=I1, T_G=T_G, G=G, T_R=T_R, T_B=T_B, R=red.out,
                       B=blue.out, green=green, red=red, blue=blue, fused=fused)


def pack_pixels(red, green, blue, x):
    """m_axis_tdata for the beat whose even column is x."""
    return (red[x] | green[x] << 16 | blue[x] << 32 |
            red[x + 1] << 48 | green[x + 1] << 64 | blue[x + 1] << 80)


# Registers

CTRL, STATUS, RATIO, EPSILON, STRIPE_WIDTH, FRAME_HEIGHT, CONFIG = range(0, 0x1C, 4)
LITE_RESET = -1
RESET_VALUES = {CTRL: 0, STATUS: 0, RATIO: 0x080, EPSILON: 0x0010,
                STRIPE_WIDTH: 1024, FRAME_HEIGHT: 1080}

Config = namedtuple('Config', 'enable ratio epsilon width height')


class RegisterFile:
    def __init__(self, lanes=1):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.values = dict(RESET_VALUES)

    def write(self, address, data, strobe=0xF):
        """Return True for OKAY and False for SLVERR."""
        address &= 0xFC
        if address not in self.values and address != CONFIG:
            return False
        if address in (STATUS, CONFIG):
            return True
        mask = sum(0xFF << 8 * k for k in range(4) if strobe >> k & 1)
        value = (self.values[address] & ~mask) | (data & mask)
        if address == CTRL:
            value &= 1
        elif address == RATIO:
            value &= 0xFFF
        elif address == EPSILON:
            value &= 0xFFFF
        elif address == STRIPE_WIDTH:
            value = min(max(value, 128), 1024) & ~3
        elif address == FRAME_HEIGHT:
            value = max(value & 0xFFFF, 8) & ~1
        self.values[address] = value
        return True

    def read(self, address):
        address &= 0xFC
        if address == CONFIG:
            return self.lanes | 1 << 8
        return self.values.get(address, 0)

    def snapshot(self):
        return Config(self.values[CTRL], self.values[RATIO], self.values[EPSILON],
                      self.values[STRIPE_WIDTH], self.values[FRAME_HEIGHT])


# Stream model

Beat = namedtuple('Beat', 'data user last gap', defaults=(0,))
OutputBeat = namedtuple('OutputBeat', 'data user last index')
RegisterWrite = namedtuple('RegisterWrite', 'beat address data strobe', defaults=(0xF,))
NO_BEAT = 0xFFFFFF


class ActiveFrame:
    def __init__(self, config):
        self.config = config
        self.rows = []
        self.short_flags = []
        self.beat_indices = []
        self.pixels = []
        self.indices = []


@dataclass
class ProcessedFrame:
    config: Config
    result: FrameResult
    lines_received: int
    rows_out: int


class StreamModel:
    """Line and frame handling of the input stream, beat by beat, with the register file."""

    def __init__(self, lanes=1):
        if lanes not in (1, 2):
            raise ValueError('LANES must be 1 or 2')
        self.registers = RegisterFile(lanes)
        self.frame = None
        self.disabled = False
        self.surplus = False
        self.line_errors = 0
        self.frame_errors = 0
        self.outputs = []
        self.processed = []

    def run(self, beats, register_writes):
        writes = sorted((RegisterWrite(*write) for write in register_writes),
                        key=lambda write: write.beat)
        next_write = 0
        for index, beat in enumerate(beats):
            while next_write < len(writes) and writes[next_write].beat <= index:
                write = writes[next_write]
                if write.address == LITE_RESET:
                    self.registers.reset()
                else:
                    self.registers.write(write.address, write.data, write.strobe)
                next_write += 1
            self.accept(index, beat[0], beat[1], beat[2])
        if self.frame is not None:
            self.end_frame(complete=False)
        return self.outputs

    def accept(self, index, data, user, last):
        if self.surplus:
            self.surplus = not last
            return

        # wait for a start of frame
        frame = self.frame
        if frame is None:
            if user & 1:
                self.start_frame(index, data, user, last)
            elif not self.disabled:
                self.frame_errors += 1
            return

        if not frame.indices:
            if user & 1:
                self.frame_errors += 1
                self.end_frame(complete=False)
                self.start_frame(index, data, user, last)
                return
            frame.short_flags.append(user >> 1 & 1)
        elif user & 1:
            self.frame_errors += 1
        self.add_beat(index, data, last)

    def start_frame(self, index, data, user, last):
        config = self.registers.snapshot()
        self.disabled = not config.enable
        if self.disabled:
            self.frame = None
            return
        self.frame = ActiveFrame(config)
        self.frame.short_flags.append(user >> 1 & 1)
        self.add_beat(index, data, last)

    def add_beat(self, index, data, last):
        frame = self.frame
        frame.pixels += [data & 0xFFF, data >> 12 & 0xFFF]
        frame.indices.append(index)
        beats_per_line = frame.config.width // 2
        if len(frame.indices) == beats_per_line:
            if not last:
                self.line_errors += 1
                self.surplus = True
        elif last:
            self.line_errors += 1
            missing = beats_per_line - len(frame.indices)
            frame.pixels += [0] * (2 * missing)
            frame.indices += [NO_BEAT] * missing
        else:
            return

        # close the line
        frame.rows.append(frame.pixels)
        frame.beat_indices.append(frame.indices)
        frame.pixels, frame.indices = [], []
        if len(frame.rows) == frame.config.height:
            self.end_frame(complete=True)

    @staticmethod
    def rows_output(complete, received, height):
        return height if complete else max(0, received - 4)

    def end_frame(self, complete):
        """Process the lines received. A frame cut short loses the four rows still in flight."""
        frame = self.frame
        self.frame = None
        config = frame.config
        received = len(frame.rows)
        missing = config.height - received
        rows = frame.rows + [[0] * config.width] * missing
        short_flags = frame.short_flags[:received] + [0] * missing
        rows_out = self.rows_output(complete, received, config.height)
        if rows_out == 0:
            return
        result = process_frame(rows, short_flags, config.ratio, config.epsilon)
        self.processed.append(ProcessedFrame(config, result, received, rows_out))
        for y in range(rows_out):
            for beat in range(config.width // 2):
                self.outputs.append(OutputBeat(
                    pack_pixels(result.R[y], result.G[y], result.B[y], 2 * beat),
                    int(y == 0 and beat == 0), int(beat == config.width // 2 - 1),
                    frame.beat_indices[y][beat]))


def run_stream(beats, register_writes, lanes=1):
    """Output beats for a list of input beats (data, user, last[, gap]) and register writes
    (beat index, address, data[, strobe]). A write at beat k lands before beat k is taken.
    An address of LITE_RESET stands for a register-file reset."""
    return StreamModel(lanes).run(beats, register_writes)


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split('//')[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_case(folder):
    stimulus = [Beat(word & 0xFFFFFF, word >> 24 & 3, word >> 26 & 1, word >> 32 & 0xFFFF)
                for word in read_hex(os.path.join(folder, 'stimulus.hex'))]
    writes = [RegisterWrite(word >> 40, word >> 32 & 0xFF, word & 0xFFFFFFFF)
              for word in read_hex(os.path.join(folder, 'registers.hex'))]
    expected = [OutputBeat(word & (2 ** 96 - 1), word >> 96 & 1, word >> 97 & 1,
                           word >> 100 & 0xFFFFFF)
                for word in read_hex(os.path.join(folder, 'expect.hex'))]
    params = read_hex(os.path.join(folder, 'params.hex'))
    return stimulus, writes, expected, params


DUMP_CHANNELS = ('green', 'red', 'blue')
DUMP_CHANNEL_FIELDS = ('a', 'b', 'S_a', 'S_b', 'q')


def dump_frames(processed, folder):
    os.makedirs(folder, exist_ok=True)
    for number, frame in enumerate(processed):
        result = frame.result
        quantities = [('V', result.V), ('F', result.F), ('I1', result.I1), ('T_G', result.T_G)]
        quantities += [('green_' + name, getattr(result.green, name))
                       for name in DUMP_CHANNEL_FIELDS]
        quantities += [('G', result.G), ('T_R', result.T_R), ('T_B', result.T_B)]
        for channel in DUMP_CHANNELS[1:]:
            quantities += [(channel + '_' + name, getattr(getattr(result, channel), name))
                           for name in DUMP_CHANNEL_FIELDS]
        quantities += [('R', result.R), ('B', result.B)]
        for name, rows in quantities:
            path = os.path.join(folder, 'frame%d_%s.txt' % (number, name))
            with open(path, 'w') as handle:
                handle.write('# frame %d %s (%d rows of %d, %d rows output)\n'
                             % (number, name, len(rows), len(rows[0]), frame.rows_out))
                for row in rows:
                    handle.write(' '.join(str(value) for value in row) + '\n')


def main():
    parser = argparse.ArgumentParser(description='Whitchurch-HDR reference model')
    parser.add_argument('--case', required=True, help='case folder, e.g. tests/cases/workload')
    parser.add_argument('--dump', help='folder for the per-row dumps')
    parser.add_argument('--lanes', type=int, default=1)
    parser.add_argument('--lite-reset', type=int, metavar='BEAT',
                        help='reset the register file before this beat '
                             '(default for the lite_reset case: the first beat of its second part)')
    arguments = parser.parse_args()

    stimulus, writes, expected, params = read_case(arguments.case)
    lite_reset = arguments.lite_reset
    if lite_reset is None and os.path.basename(os.path.normpath(arguments.case)) == 'lite_reset':
        lite_reset = params[6]
    if lite_reset is not None:
        writes.append(RegisterWrite(lite_reset, LITE_RESET, 0))

    model = StreamModel(arguments.lanes)
    outputs = model.run(stimulus, writes)
    print('%d input beats, %d register writes, %d frames processed, %d output beats'
          % (len(stimulus), len(writes), len(model.processed), len(outputs)))
    print('line errors %d, frame errors %d' % (model.line_errors, model.frame_errors))

    # compare with the expected beats
    mismatches = [n for n, (got, want) in enumerate(zip(outputs, expected)) if got != want]
    if len(outputs) != len(expected) or mismatches:
        first = mismatches[0] if mismatches else min(len(outputs), len(expected))
        print('MISMATCH with expect.hex: %d beats against %d, first difference at beat %d'
              % (len(outputs), len(expected), first))
        status = 1
    else:
        print('matches expect.hex')
        status = 0

    if arguments.dump:
        dump_frames(model.processed, arguments.dump)
        print('dumps written to %s' % arguments.dump)
    return status


if __name__ == '__main__':
    sys.exit(main())
