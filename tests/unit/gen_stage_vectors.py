#!/usr/bin/env python3
# Refinement stage test vectors

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'model'))
import hdr_model as model  # noqa: E402

TAIL_SLOTS = 32
FLUSH_LINES = 4
KIND_IDLE, KIND_GROUP, KIND_TAIL, KIND_RESET = 0, 1, 2, 3

# Frames of the run: width, height, EPSILON, image, and how a frame ends early
# ('cut', k): an early start of frame after k lines; ('reset', k): a compute reset after k lines
FRAMES = [
    (128, 8, 0x0010, 'scene', None),
    (132, 10, 0x0000, 'flat', None),
    (256, 8, 0xFFFF, 'extreme', None),
    (128, 10, 0x0040, 'scene', ('cut', 7)),
    (132, 8, 0x0001, 'noise', None),
    (256, 10, 0x0020, 'scene', ('reset', 6)),
    (128, 8, 0x0100, 'noise', None),
]


def make_raw(rng, width, height, image):
    """Return 12-bit raw rows, exposure tags and RATIO for one frame."""
    short_flags = [(y // 2) % 2 for y in range(height)]
    if image == 'flat':
        level = rng.randint(100, 3000)
        rows = [[level] * width for _ in range(height)]
        for y in range(height):
            for x in range(width // 2, width):
                rows[y][x] = level // 2 + (x % 3)
        return rows, short_flags, 0x080
    if image == 'extreme':
        rows = [[rng.choice([0, 4095, 4095, rng.randint(0, 4095)]) for _ in range(width)]
                for _ in range(height)]
        return rows, short_flags, 0xFFF
    if image == 'noise':
        short_flags = [rng.randint(0, 1) for _ in range(height)]
        rows = [[rng.randint(0, 4095) for _ in range(width)] for _ in range(height)]
        return rows, short_flags, rng.randint(0, 0xFFF)
    rows = []
    for y in range(height):
        row = []
        for x in range(width):
            value = 200 + 12 * x + 90 * y + rng.randint(-60, 60)
            if (x // 16) % 3 == 1:
                value += 1500
            if 40 <= x < 70 and 2 <= y < 6:
                value = 4050
            row.append(max(0, min(4095, value)))
        rows.append(row)
    return rows, short_flags, 0x400


def pack(fields):
    """Pack (value, width) pairs, first pair at bit 0."""
    word, position = 0, 0
    for value, width in fields:
        word |= (value & ((1 << width) - 1)) << position
        position += width
    return word


def channel_fields(channel, out_rows, y, x):
    return [(channel.a[y][x], 16), (channel.b[y][x], 16), (channel.S_a[y][x], 16),
            (channel.S_b[y][x], 16), (channel.q[y][x], 16), (out_rows[y][x], 16)]


class Run:
    def __init__(self, lanes, rng):
        self.lanes = lanes
        self.rng = rng
        self.slots = []
        self.green = []
        self.outputs = []

    def junk(self):
        return self.rng.randint(0, 0xFFFF)

    def bubble(self, kind, epsilon):
        rows = [self.junk() for _ in range(5 * self.lanes)]
        self.add_slot(kind, self.rng.randint(0, 1023), 0, 0, 0, 0, rows, epsilon)

    def add_slot(self, kind, group, first, last, sof, row_valid, rows, epsilon):
        fields = [(value, 16) for value in rows]
        fields += [(0, 16)] * (10 - len(rows))
        fields += [(epsilon, 16), (kind, 2), (group, 10), (first, 1), (last, 1), (sof, 1),
                   (row_valid, 7)]
        self.slots.append(pack(fields))

    def add_frame(self, index, width, height, epsilon, image, ending):
        raw, short_flags, ratio = make_raw(self.rng, width, height, image)
        lines = height + FLUSH_LINES if ending is None else ending[1]
        modelled = model.process_frame(raw[:lines], short_flags[:lines], ratio, epsilon)
        F = modelled.F
        groups = width // self.lanes
        note = '' if ending is None else f' ({"early start of frame" if ending[0] == "cut" else "compute reset"} after them)'
        print(f'frame {index}: width {width}, height {height}, EPSILON {epsilon:#06x}, '
              f'{image} image, {lines} line slots{note}')

        for r in range(lines):
            for _ in range(self.rng.choice([0, 0, 0, 1, 3])):
                self.bubble(KIND_IDLE, epsilon)
            row_valid = sum(1 << k for k in range(7) if 0 <= r - k < height)
            for group in range(groups):
                slot_index = len(self.slots)
                rows = []
                for lane in range(self.lanes):
                    x = group * self.lanes + lane
                    for k in range(5):
                        y = r - k
                        inside = 0 <= y < len(F)
                        rows.append(F[y][x] if inside else self.junk())
                self.add_slot(KIND_GROUP, group, int(group == 0), int(group == groups - 1),
                              int(r == 0 and group == 0), row_valid, rows, epsilon)
                x0 = group * self.lanes

                # green of row c = r - 2
                c = r - 2
                if 0 <= c < height:
                    fields = [(slot_index, 24), (index, 16), (c, 16), (x0, 16)]
                    for lane in range(self.lanes):
                        fields += channel_fields(modelled.green, modelled.G, c, x0 + lane)
                    self.green.append(pack(fields))

                # colour output of row r - 4
                y = r - 4
                if 0 <= y < height:
                    flags = int(group == 0) | int(group == groups - 1) << 1 \
                        | int(group == 0 and y == 0) << 2
                    fields = [(slot_index, 24), (index, 16), (y, 16), (x0, 16), (flags, 8)]
                    for lane in range(self.lanes):
                        x = x0 + lane
                        fields += [(modelled.G[y][x], 16)]
                        fields += channel_fields(modelled.red, modelled.R, y, x)
                        fields += channel_fields(modelled.blue, modelled.B, y, x)
                        fields += [(0, 16)]
                    self.outputs.append(pack(fields))
            for _ in range(TAIL_SLOTS):
                self.bubble(KIND_TAIL, epsilon)

        # Mark the reset, which drops what is left of this frame
        if ending is not None and ending[0] == 'reset':
            self.add_slot(KIND_RESET, index, 0, 0, 0, 0, [0] * (5 * self.lanes), epsilon)


def write_hex(path, words, digits):
    with open(path, 'w') as handle:
        for word in words:
            handle.write(f'{word:0{digits}x}\n')


def main():
    parser = argparse.ArgumentParser(description='Write refinement stage test vectors.')
    parser.add_argument('--lanes', type=int, default=1, choices=(1, 2))
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    run = Run(args.lanes, rng)
    for index, (width, height, epsilon, image, ending) in enumerate(FRAMES):
        run.add_frame(index, width, height, epsilon, image, ending)
    for _ in range(16):
        run.bubble(KIND_IDLE, 0)

    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, 'slots.hex'), run.slots, 64)
    write_hex(os.path.join(args.out, 'green.hex'), run.green, 80)
    write_hex(os.path.join(args.out, 'outputs.hex'), run.outputs, 144)
    write_hex(os.path.join(args.out, 'params.hex'),
              [len(run.slots), len(run.green), len(run.outputs)], 8)
    print(f'wrote {len(run.slots)} slots, {len(run.green)} green groups and '
          f'{len(run.outputs)} output groups to {args.out}')


if __name__ == '__main__':
    main()
