#!/usr/bin/env python3
# Angelfish-CROP reference model

import argparse
import functools
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "crop_pkg.sv"

QUADS = 256
GROUPS = 128
BEATS = 1152
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
FIELD_RESET = 0x0100
POINTER_RESET = 0x0100_0100_0100_0100
STATE_RESET = (0x101, 0)


@functools.cache
def lanes(package=PACKAGE):
    try:
        text = Path(package).read_text()
    except OSError as error:
        raise RuntimeError(f"cannot read LANES from {package}: {error}") from error
    found = re.findall(r"^\s*localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text, re.MULTILINE)
    if len(found) != 1:
        raise RuntimeError(f"expected one 'localparam int LANES = N;' in {package}, found {len(found)}")
    return int(found[0])


def is_heavy(blends):
    return blends > 2 * lanes()


# Blend arithmetic

def mul255(x, f):
    t = x * f + 128
    return (t + (t >> 8)) >> 8


def channel_of(color, channel):
    return color >> 8 * channel & 0xFF


def factor_value(code, channel, src, dst, const):
    s, d, k = (channel_of(color, channel) for color in (src, dst, const))
    sa, da, ka = (channel_of(color, 3) for color in (src, dst, const))
    if code == 14:
        return 255 if channel == 3 else min(sa, 255 - da)
    table = (0, 255, s, 255 - s, sa, 255 - sa, d, 255 - d,
             da, 255 - da, k, 255 - k, ka, 255 - ka, None, 0)
    return table[code]


def blend_channel(operation, s, d, source_factor, destination_factor):
    if operation == 0:
        return min(mul255(s, source_factor) + mul255(d, destination_factor), 255)
    if operation == 1:
        return max(mul255(s, source_factor) - mul255(d, destination_factor), 0)
    if operation == 2:
        return min(s, d)
    return max(s, d)


def blend_color(src, dst, control, constant):
    result = 0
    for channel in range(4):
        alpha = channel == 3
        source_code = control >> (8 if alpha else 0) & 0xF
        destination_code = control >> (12 if alpha else 4) & 0xF
        operation = control >> (18 if alpha else 16) & 3
        value = blend_channel(operation, channel_of(src, channel), channel_of(dst, channel),
                              factor_value(source_code, channel, src, dst, constant),
                              factor_value(destination_code, channel, src, dst, constant))
        result |= value << 8 * channel
    return result


# Pointer fields

def field_count(field):
    return field >> 8 & 7


def field_indices(field):
    return [field >> 2 * sample & 3 for sample in range(4)]


def make_field(count, indices):
    field = count << 8
    for sample, index in enumerate(indices):
        field |= index << 2 * sample
    return field


def field_legal(field):
    count = field_count(field)
    return 1 <= count <= 4 and set(field_indices(field)) == set(range(count))


def repair_field(field):
    if field_legal(field):
        return field & 0x07FF, False
    return FIELD_RESET, True


def pointer_fields(word):
    return [word >> 16 * pixel & 0xFFFF for pixel in range(4)]


def join_fields(fields):
    return sum(field << 16 * pixel for pixel, field in enumerate(fields))


def canonical_pointer(word):
    return join_fields(repair_field(field)[0] for field in pointer_fields(word))


def blend_count(pointer_word, coverage16):
    total = 0
    for pixel, field in enumerate(pointer_fields(pointer_word)):
        coverage = coverage16 >> 4 * pixel & 0xF
        touched = {index for sample, index in enumerate(field_indices(field))
                   if coverage >> sample & 1 and index < field_count(field)}
        total += len(touched)
    return total


# Split and merge

def split_pixel(field, fragments, source, coverage, control, constant):
    count = field_count(field)
    indices = field_indices(field)
    fragments = list(fragments[:count])
    for fragment in range(count):
        owned = {sample for sample in range(4) if indices[sample] == fragment}
        covered = {sample for sample in owned if coverage >> sample & 1}
        if not covered:
            continue
        color = blend_color(source, fragments[fragment], control, constant)
        if covered == owned:
            fragments[fragment] = color
        else:
            for sample in covered:
                indices[sample] = len(fragments)
            fragments.append(color)
    return indices, fragments


def merge_pixel(indices, fragments):
    kept = []
    for color in fragments:
        if color not in kept:
            kept.append(color)
    indices = [kept.index(fragments[index]) for index in indices]
    return make_field(len(kept), indices), kept + [0] * (4 - len(kept))


# Quad format

def pack_quad(colors, coverage, address, state):
    if not (0 <= address < QUADS and 0 <= state < 16):
        raise ValueError(f"address {address} or state {state} out of range")
    quad = address << 144 | state << 152
    for pixel in range(4):
        if not (0 <= colors[pixel] <= MASK32 and 0 <= coverage[pixel] < 16):
            raise ValueError(f"pixel {pixel} color or coverage out of range")
        quad |= colors[pixel] << 32 * pixel | coverage[pixel] << 128 + 4 * pixel
    return quad


def unpack_quad(quad):
    if not 0 <= quad < 1 << 156:
        raise ValueError("quad is wider than 156 bits")
    colors = [quad >> 32 * pixel & MASK32 for pixel in range(4)]
    coverage = [quad >> 128 + 4 * pixel & 0xF for pixel in range(4)]
    return colors, coverage, quad >> 144 & 0xFF, quad >> 152 & 0xF


# Stored form

def pack_beats(pointers, colors):
    beats = []
    for group in range(GROUPS):
        first, second = 2 * group, 2 * group + 1
        beats.append(pointers[first] | pointers[second] << 64)
        for address in (first, second):
            for pixel in range(4):
                beats.append(sum(color << 32 * fragment
                                 for fragment, color in enumerate(colors[address][pixel])))
    return beats


def unpack_beats(beats):
    if len(beats) != BEATS or any(not 0 <= beat < 1 << 128 for beat in beats):
        raise ValueError(f"a tile is {BEATS} beats of 128 bits")
    pointers, colors = [], []
    for group in range(GROUPS):
        beat = beats[9 * group:9 * group + 9]
        for half in range(2):
            pointers.append(beat[0] >> 64 * half & MASK64)
            colors.append([[beat[1 + 4 * half + pixel] >> 32 * fragment & MASK32
                            for fragment in range(4)] for pixel in range(4)])
    return pointers, colors


class Tile:
    def __init__(self):
        self.pointers = [POINTER_RESET] * QUADS
        self.colors = [[[0] * 4 for _ in range(4)] for _ in range(QUADS)]

    def load(self, beats):
        pointers, colors = unpack_beats(beats)
        illegal = False
        for address in range(QUADS):
            fields = []
            for pixel, field in enumerate(pointer_fields(pointers[address])):
                field, bad = repair_field(field)
                illegal |= bad
                fields.append(field)
                count = field_count(field)
                row = colors[address][pixel]
                self.colors[address][pixel] = row[:count] + [0] * (4 - count)
            self.pointers[address] = join_fields(fields)
        return illegal

    def flush(self):
        return pack_beats(self.pointers, self.colors)

    def store_word(self, address):
        word = self.pointers[address] << 512
        for pixel in range(4):
            for fragment, color in enumerate(self.colors[address][pixel]):
                word |= color << 128 * pixel + 32 * fragment
        return word

    def apply_quad(self, quad, control, constant):
        sources, coverage, address, state = unpack_quad(quad)
        blends = blend_count(self.pointers[address], quad >> 128 & 0xFFFF)
        fields = []
        for pixel, field in enumerate(pointer_fields(self.pointers[address])):
            indices, fragments = split_pixel(field, self.colors[address][pixel], sources[pixel],
                                             coverage[pixel], control, constant)
            field, self.colors[address][pixel] = merge_pixel(indices, fragments)
            fields.append(field)
        self.pointers[address] = join_fields(fields)
        return {"blends": blends, "heavy": is_heavy(blends), "address": address,
                "state": state, "word": self.store_word(address)}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Angelfish-CROP reference model")
    parser.add_argument("--selftest", action="store_true", help="run the model self-check")
    arguments = parser.parse_args(argv)
    if not arguments.selftest:
        parser.print_help()
        return 2
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import check_model
    return check_model.main()


if __name__ == "__main__":
    sys.exit(main())
