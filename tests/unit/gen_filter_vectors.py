#!/usr/bin/env python3
# Guided filter unit test vectors

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'model'))
import hdr_model as model  # noqa: E402

EPSILON_GAP = 24
EPSILON_CHOICES = [0, 0, 0xFFFF, 0x0010, 0x0001, None]
LINE_KINDS = ['random', 'extreme', 'mixed', 'flat_guide', 'flat', 'correlated', 'anticorrelated',
              'small_variance', 'step']


def clip12(value):
    return max(0, min(4095, value))


def make_column_values(rng, kind, width):
    """Return guide and input columns, each a list of width columns of five rows."""
    def random_value():
        return rng.randint(0, 4095)

    def extreme_value():
        return rng.choice([0, 4095])

    guide = [[0] * 5 for _ in range(width)]
    inputs = [[0] * 5 for _ in range(width)]
    level = rng.randint(0, 4095)
    slope = rng.uniform(-2.0, 2.0)
    offset = rng.randint(-2000, 2000)
    for x in range(width):
        for row in range(5):
            if kind == 'random':
                guide[x][row], inputs[x][row] = random_value(), random_value()
            elif kind == 'extreme':
                guide[x][row], inputs[x][row] = extreme_value(), extreme_value()
            elif kind == 'mixed':
                guide[x][row] = extreme_value() if rng.random() < 0.4 else random_value()
                inputs[x][row] = extreme_value() if rng.random() < 0.4 else random_value()
            elif kind == 'flat_guide':
                guide[x][row], inputs[x][row] = level, random_value()
            elif kind == 'flat':
                guide[x][row], inputs[x][row] = level, level
            elif kind in ('correlated', 'anticorrelated'):
                value = random_value()
                sign = 1 if kind == 'correlated' else -1
                guide[x][row] = value
                inputs[x][row] = clip12(int(sign * slope * value) + offset + rng.randint(-40, 40))
            elif kind == 'small_variance':
                guide[x][row] = clip12(level + rng.randint(-2, 2))
                inputs[x][row] = clip12(level + rng.randint(-300, 300))
            elif kind == 'step':
                guide[x][row] = 4095 if x >= width // 2 else 0
                inputs[x][row] = 0 if x >= width // 2 else 4095
    return guide, inputs


def site_pattern(rng, width):
    """sample_site and corrected_site per column for one channel row."""
    pattern = rng.choice(['green_even', 'green_odd', 'colour_samples_even', 'colour_samples_odd',
                          'colour_none', 'random'])
    sample_site, corrected_site = [], []
    for x in range(width):
        if pattern == 'green_even':
            sample, corrected = x % 2 == 1, x % 2 == 0
        elif pattern == 'green_odd':
            sample, corrected = x % 2 == 0, x % 2 == 1
        elif pattern == 'colour_samples_even':
            sample, corrected = x % 2 == 0, x % 2 == 1
        elif pattern == 'colour_samples_odd':
            sample, corrected = x % 2 == 1, x % 2 == 0
        elif pattern == 'colour_none':
            sample, corrected = False, False
        else:
            sample, corrected = rng.random() < 0.3, rng.random() < 0.5
        sample_site.append(int(sample))
        corrected_site.append(int(corrected))
    return sample_site, corrected_site


def value16(rng):
    return rng.choice([0, 65535, rng.randint(0, 65535), rng.randint(0, 65535), rng.randint(0, 4095) << 4])


def make_line(rng, width, epsilon):
    kind = rng.choice(LINE_KINDS)
    guide, inputs = make_column_values(rng, kind, width)

    # coefficients of every window centre
    a_row, b_row = [], []
    events = {'zero den': 0, 'a limited': 0}
    for x in range(width):
        columns = [model.mirror(x + dx, width) for dx in range(-2, 3)]
        guide_window = [[guide[k][row] for k in columns] for row in range(5)]
        input_window = [[inputs[k][row] for k in columns] for row in range(5)]
        a, b = model.window_coefficients(guide_window, input_window, epsilon)
        s_i, _, s_ii, _ = model.window_statistics(guide_window, input_window)
        events['zero den'] += model.denominator(s_i, s_ii, epsilon) == 0
        events['a limited'] += a in (-16384, 16383)
        a_row.append(a)
        b_row.append(b)

    # column sums, filter output and residual correction
    first_row = int(rng.random() < 0.25)
    previous_a = [rng.choice([-32768, 32767, rng.randint(-32768, 32767)]) for _ in range(width)]
    previous_b = [rng.choice([-32768, 32767, rng.randint(-32768, 32767)]) for _ in range(width)]
    guide_centre = [value16(rng) for _ in range(width)]
    sample = [value16(rng) for _ in range(width)]
    sample_site, corrected_site = site_pattern(rng, width)
    sums_a = [model.column_sum(a_row[x], previous_a[x], first_row) for x in range(width)]
    sums_b = [model.column_sum(b_row[x], previous_b[x], first_row) for x in range(width)]
    q_row = []
    for x in range(width):
        columns = [model.mirror(x + dx, width) for dx in range(-2, 3)]
        q_row.append(model.filter_result([sums_a[k] for k in columns], [sums_b[k] for k in columns],
                                         guide_centre[x]))
    result = []
    for x in range(width):
        left, right = model.mirror(x - 1, width), model.mirror(x + 1, width)
        result.append(model.residual_result(q_row[x], q_row[left], q_row[right], sample[x], sample[left],
                                            sample[right], sample_site[x], corrected_site[x]))

    records = []
    for x in range(width):
        fields = [x, int(x == 0), int(x == width - 1), epsilon]
        fields += guide[x] + inputs[x]
        fields += [a_row[x] & 0xFFFF, b_row[x] & 0xFFFF]
        fields += [first_row, previous_a[x] & 0xFFFF, previous_b[x] & 0xFFFF, guide_centre[x], sample[x],
                   sample_site[x], corrected_site[x]]
        fields += [sums_a[x] & 0xFFFF, sums_b[x] & 0xFFFF, result[x]]
        records.append(fields)
    return kind, events, records


def write_filter_vectors(path, lanes, lines, rng):
    epsilon = 0x0010
    kinds = {}
    with open(path, 'w') as handle:
        for number in range(lines):
            # change EPSILON only after a long gap, as between frames
            gap = 0
            if number % 8 == 0:
                choice = rng.choice(EPSILON_CHOICES)
                epsilon = rng.randint(0, 0xFFFF) if choice is None else choice
                gap = EPSILON_GAP
            width = rng.randint(7, 40)
            if lanes == 2:
                width = max(8, width & ~1)
            kind, events, records = make_line(rng, width, epsilon)
            kinds[kind] = kinds.get(kind, 0) + 1
            for event, count in events.items():
                kinds[event] = kinds.get(event, 0) + count
            for x, fields in enumerate(records):
                line_gap = gap if x == 0 else 0
                handle.write(' '.join('%x' % value for value in [number, line_gap] + fields) + '\n')
            if (number + 1) % 50 == 0:
                print('  %d of %d lines' % (number + 1, lines), flush=True)
    return kinds


def write_reciprocal_vectors(path, count, rng):
    # every 16-bit denominator, so every mantissa m16 appears once
    values = list(range(65536)) + [2 ** 32 - 1, 2 ** 31, 2 ** 31 - 1, 65536]
    for e in range(32):
        values += [1 << e, (1 << e) + 1, (2 << e) - 1]
    # every seed index and both ends of its mantissa range
    for t in range(64):
        low = 32768 + 512 * t
        for e in (15, 20, 31):
            values += [low << (e - 15), ((low + 511) << (e - 15)) | ((1 << (e - 15)) - 1)]
    while len(values) < count:
        e = rng.randint(0, 31)
        values.append(rng.randint(1 << e, (2 << e) - 1))
    with open(path, 'w') as handle:
        for den in values:
            y1, e = model.reciprocal(den)
            handle.write('%x %x %x\n' % (den, y1, e))
    return len(values)


def main():
    parser = argparse.ArgumentParser(description='Write the guided filter unit test vectors.')
    parser.add_argument('--out', required=True, help='output folder')
    parser.add_argument('--lanes', type=int, default=1, choices=(1, 2))
    parser.add_argument('--lines', type=int, default=400)
    parser.add_argument('--reciprocals', type=int, default=200000)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    path = os.path.join(args.out, 'filter_lanes%d.txt' % args.lanes)
    print('writing %s' % path, flush=True)
    kinds = write_filter_vectors(path, args.lanes, args.lines, rng)
    print('  line kinds and window events: ' + ', '.join('%s %d' % item for item in sorted(kinds.items())))

    if args.reciprocals:
        path = os.path.join(args.out, 'reciprocal.txt')
        print('writing %s' % path, flush=True)
        count = write_reciprocal_vectors(path, args.reciprocals, rng)
        print('  %d denominators' % count)


if __name__ == '__main__':
    main()
