#!/usr/bin/env python3
# Angelfish-CROP model self-check

import random
import sys
import tempfile
from pathlib import Path

import crop_model as model

SRC = 0x60C08040
DST = 0xE0302010
CONST = 0x44332211
ADD_ONE_ONE = 0x1111
A, B, C = 0x11223344, 0x55667788, 0x99AABBCC


class CheckFailed(Exception):
    pass


class Checker:
    def __init__(self):
        self.count = 0

    def expect(self, name, got, want):
        if got != want:
            raise CheckFailed(f"{name}: got {show(got)}, expected {show(want)}")
        self.count += 1

    def raises(self, name, error, call):
        try:
            call()
        except error:
            self.count += 1
            return
        raise CheckFailed(f"{name}: no {error.__name__} raised")


def show(value):
    if isinstance(value, int) and not isinstance(value, bool):
        return hex(value)
    if isinstance(value, list):
        return "[" + ", ".join(show(item) for item in value) + "]"
    if isinstance(value, tuple):
        return "(" + ", ".join(show(item) for item in value) + ")"
    return repr(value)


def blank_quads():
    pointers = [model.POINTER_RESET] * model.QUADS
    colors = [[[0] * 4 for _ in range(4)] for _ in range(model.QUADS)]
    return pointers, colors


def tile_with(address, fields, rows):
    pointers, colors = blank_quads()
    pointers[address] = model.join_fields(fields)
    colors[address] = [list(row) for row in rows]
    tile = model.Tile()
    illegal = tile.load(model.pack_beats(pointers, colors))
    return tile, illegal


def quad_fields(tile, address):
    return model.pointer_fields(tile.pointers[address])


def random_field(rng):
    count = rng.randint(1, 4)
    while True:
        indices = [rng.randrange(count) for _ in range(4)]
        if set(indices) == set(range(count)):
            return model.make_field(count, indices)


# Lane count

def check_lanes(check):
    check.expect("LANES in architecture range", model.lanes() in range(4, 7), True)
    with tempfile.TemporaryDirectory() as folder:
        good = Path(folder) / "good.sv"
        good.write_text("package p;\n  localparam int LANES = 5;\nendpackage\n")
        check.expect("LANES parsed", model.lanes(good), 5)
        missing = Path(folder) / "missing.sv"
        missing.write_text("package p;\n  // localparam int LANES = 5;\nendpackage\n")
        check.raises("LANES absent", RuntimeError, lambda: model.lanes(missing))
        check.raises("package absent", RuntimeError, lambda: model.lanes(Path(folder) / "none.sv"))


# Multiply and factors

def check_multiply(check):
    wrong = [(x, f) for x in range(256) for f in range(256)
             if model.mul255(x, f) != (2 * x * f + 255) // 510]
    check.expect("mul255 rounds x*f/255 to nearest, first misses", wrong[:4], [])
    check.expect("mul255 full scale", model.mul255(255, 255), 255)
    check.expect("mul255 half", model.mul255(128, 128), 64)
    check.expect("mul255 round up", model.mul255(64, 0xBF), 48)


FACTORS_R = [0x00, 0xFF, 0x40, 0xBF, 0x60, 0x9F, 0x10, 0xEF,
             0xE0, 0x1F, 0x11, 0xEE, 0x44, 0xBB, 0x1F, 0x00]
FACTORS_G = {2: 0x80, 3: 0x7F, 6: 0x20, 7: 0xDF, 10: 0x22, 11: 0xDD, 14: 0x1F}
FACTORS_A = [0x00, 0xFF, 0x60, 0x9F, 0x60, 0x9F, 0xE0, 0x1F,
             0xE0, 0x1F, 0x44, 0xBB, 0x44, 0xBB, 0xFF, 0x00]
# Source channel times each factor: R is 0x40, A is 0x60
PRODUCTS_R = [0, 64, 16, 48, 24, 40, 4, 60, 56, 8, 4, 60, 17, 47, 8, 0]
PRODUCTS_A = [0, 96, 36, 60, 36, 60, 84, 12, 84, 12, 26, 70, 26, 70, 96, 0]


def check_factors(check):
    for code in range(16):
        check.expect(f"factor {code} R", model.factor_value(code, 0, SRC, DST, CONST), FACTORS_R[code])
        check.expect(f"factor {code} A", model.factor_value(code, 3, SRC, DST, CONST), FACTORS_A[code])
        control = code | code << 8
        result = model.blend_color(SRC, DST, control, CONST)
        check.expect(f"factor {code} blend R", result & 0xFF, PRODUCTS_R[code])
        check.expect(f"factor {code} blend A", result >> 24, PRODUCTS_A[code])
    for code, value in FACTORS_G.items():
        check.expect(f"factor {code} G", model.factor_value(code, 1, SRC, DST, CONST), value)


# Operations

def check_operations(check):
    check.expect("add", model.blend_channel(0, 0x40, 0x10, 255, 255), 0x50)
    check.expect("add saturates", model.blend_channel(0, 200, 100, 255, 255), 255)
    check.expect("subtract", model.blend_channel(1, 0x40, 0x10, 255, 255), 0x30)
    check.expect("subtract clamps", model.blend_channel(1, 0x10, 0x40, 255, 255), 0)
    check.expect("subtract with factors", model.blend_channel(1, 0x40, 0x10, 0x60, 0xEF), 9)
    check.expect("min ignores factors", model.blend_channel(2, 0x40, 0x10, 0, 0), 0x10)
    check.expect("max ignores factors", model.blend_channel(3, 0x40, 0x10, 0, 0), 0x40)

    over = 0x4 | 0x5 << 4 | 0x4 << 8 | 0x5 << 12
    result = model.blend_color(SRC, DST, over, CONST)
    check.expect("over R", result & 0xFF, 0x22)
    check.expect("over A", result >> 24, 0xB0)
    mixed = 0xE0309010
    check.expect("color min, alpha max", model.blend_color(SRC, mixed, 0xE0000, CONST), 0xE0308010)
    check.expect("color max, alpha min", model.blend_color(SRC, mixed, 0xB0000, CONST), 0x60C09040)
    check.expect("alpha factors apart", model.blend_color(SRC, DST, 0x1001, CONST), 0xE0C08040)
    check.expect("reserved factor", model.blend_color(SRC, DST, 0x1F1F, CONST), DST)
    check.expect("reset state", model.blend_color(SRC, DST, model.STATE_RESET[0], 0), SRC)


# Pointer fields and load repair

def check_fields(check):
    check.expect("R5 count 4, indices 0 0 1 1", model.field_legal(0x0450), False)
    check.expect("count 0", model.field_legal(0x0000), False)
    check.expect("count 5", model.field_legal(0x0500), False)
    check.expect("index beyond count", model.field_legal(0x0224), False)
    check.expect("count 4 legal", model.field_legal(0x041B), True)
    check.expect("repair illegal", model.repair_field(0x0450), (0x0100, True))
    check.expect("reserved bits cleared", model.repair_field(0xFC1B), (0x041B, False))
    check.expect("canonical pointer", model.canonical_pointer(0x0224_0100_FC1B_0450),
                 0x0100_0100_041B_0100)

    rows = [[0xAAAAAAAA, 0x55555555, 0xAAAAAAAA, 0x55555555], [A, B, C, 0], [A, B, 0, 0], [C, 0, 0, 0]]
    tile, illegal = tile_with(0x21, [0x0450, 0x0224, 0x0000, 0x0100], rows)
    check.expect("R5 load flags error", illegal, True)
    check.expect("R5 load repairs fields", quad_fields(tile, 0x21), [0x0100] * 4)
    check.expect("R5 load zeroes slots", tile.colors[0x21],
                 [[0xAAAAAAAA, 0, 0, 0], [A, 0, 0, 0], [A, 0, 0, 0], [C, 0, 0, 0]])
    result = tile.apply_quad(model.pack_quad([B, 0, 0, 0], [0x1, 0, 0, 0], 0x21, 0), *model.STATE_RESET)
    check.expect("R5 quad after repair", (result["blends"], quad_fields(tile, 0x21)[0], tile.colors[0x21][0]),
                 (1, 0x0201, [0xAAAAAAAA, B, 0, 0]))

    rows = [[A, B, C, A], [A, B, C, B], [A, B, C, C], [A, B, 0, 0]]
    tile, illegal = tile_with(0x80, [0xFCE4, 0x03A4, 0x8250, 0x0100], rows)
    check.expect("reserved bits are no error", illegal, False)
    check.expect("stored fields", quad_fields(tile, 0x80), [0x04E4, 0x03A4, 0x0250, 0x0100])
    check.expect("unused slots zeroed", tile.colors[0x80],
                 [[A, B, C, A], [A, B, C, 0], [A, B, 0, 0], [A, 0, 0, 0]])


# Load and flush

def check_round_trip(check):
    rng = random.Random(5)
    tile = model.Tile()
    for name, pattern in (("random", None), ("0x55 first", 0), ("0xAA first", 1)):
        pointers, colors = blank_quads()
        for address in range(model.QUADS):
            fields = [random_field(rng) for _ in range(4)]
            pointers[address] = model.join_fields(fields)
            for pixel, field in enumerate(fields):
                for fragment in range(model.field_count(field)):
                    if pattern is None:
                        color = rng.getrandbits(32)
                    else:
                        color = (0x55555555, 0xAAAAAAAA)[(address + pixel + fragment + pattern) % 2]
                    colors[address][pixel][fragment] = color
        beats = model.pack_beats(pointers, colors)
        check.expect(f"{name} tile loads clean", tile.load(beats), False)
        check.expect(f"{name} tile round trip", tile.flush() == beats, True)
    check.raises("short tile", ValueError, lambda: tile.load(beats[:-1]))


# Quads, split and merge

def check_quads(check):
    quad = model.pack_quad([0x11111111, 0x22222222, 0x33333333, 0x44444444], [0x1, 0x3, 0x7, 0xF], 0xA5, 0x9)
    check.expect("quad layout", quad,
                 0x9 << 152 | 0xA5 << 144 | 0xF731 << 128 | 0x44444444_33333333_22222222_11111111)
    check.expect("quad unpack", model.unpack_quad(quad),
                 ([0x11111111, 0x22222222, 0x33333333, 0x44444444], [0x1, 0x3, 0x7, 0xF], 0xA5, 0x9))

    # R12: fragments A {s0}, B {s1}, C {s2, s3}
    tile, _ = tile_with(0x37, [0x0100, 0x0100, 0x03A4, 0x0100], [[0] * 4, [0] * 4, [A, B, C, 0], [0] * 4])
    result = tile.apply_quad(model.pack_quad([0, 0, A, 0], [0, 0, 0x2, 0], 0x37, 3), *model.STATE_RESET)
    check.expect("R12 result", (result["blends"], result["heavy"], result["address"], result["state"]),
                 (1, False, 0x37, 3))
    check.expect("R12 field", quad_fields(tile, 0x37)[2], 0x0250)
    check.expect("R12 colors move", tile.colors[0x37][2], [A, C, 0, 0])
    word = tile.store_word(0x37)
    check.expect("R12 store word slot 1", word >> 128 * 2 + 32 & model.MASK32, C)
    check.expect("R12 store word pointer", word >> 512, 0x0100_0250_0100_0100)
    check.expect("R12 result word", result["word"], word)

    # full cover, kept apart and folded
    rows = [[0x10101010, 0x20202020, 0, 0]] + [[0] * 4] * 3
    tile, _ = tile_with(0x00, [0x0250, 0x0100, 0x0100, 0x0100], rows)
    result = tile.apply_quad(model.pack_quad([0x01010101, 0, 0, 0], [0xF, 0, 0, 0], 0x00, 0), ADD_ONE_ONE, 0)
    check.expect("full cover in place", (result["blends"], quad_fields(tile, 0)[0], tile.colors[0][0]),
                 (2, 0x0250, [0x11111111, 0x21212121, 0, 0]))
    tile.apply_quad(model.pack_quad([0x01010101, 0, 0, 0], [0xF, 0, 0, 0], 0x00, 0), *model.STATE_RESET)
    check.expect("full cover folds", (quad_fields(tile, 0)[0], tile.colors[0][0]),
                 (0x0100, [0x01010101, 0, 0, 0]))

    # partial cover splits
    rows = [[0x80402010, 0, 0, 0]] + [[0] * 4] * 3
    tile, _ = tile_with(0xFF, [0x0100] * 4, rows)
    result = tile.apply_quad(model.pack_quad([0x01020304, 0, 0, 0], [0x6, 0, 0, 0], 0xFF, 0), ADD_ONE_ONE, 0)
    check.expect("split one", (result["blends"], quad_fields(tile, 0xFF)[0], tile.colors[0xFF][0]),
                 (1, 0x0214, [0x80402010, 0x81422314, 0, 0]))

    rows = [[0x10101010, 0x20202020, 0, 0]] + [[0] * 4] * 3
    tile, _ = tile_with(0x12, [0x0250, 0x0100, 0x0100, 0x0100], rows)
    result = tile.apply_quad(model.pack_quad([0x01010101, 0, 0, 0], [0x6, 0, 0, 0], 0x12, 0), ADD_ONE_ONE, 0)
    check.expect("split two in order", (result["blends"], quad_fields(tile, 0x12)[0], tile.colors[0x12][0]),
                 (2, 0x0478, [0x10101010, 0x20202020, 0x11111111, 0x21212121]))

    tile, _ = tile_with(0x12, [0x0250, 0x0100, 0x0100, 0x0100], rows)
    tile.apply_quad(model.pack_quad([0x20202020, 0, 0, 0], [0x1, 0, 0, 0], 0x12, 0), *model.STATE_RESET)
    check.expect("split folds into older", (quad_fields(tile, 0x12)[0], tile.colors[0x12][0]),
                 (0x0251, [0x10101010, 0x20202020, 0, 0]))

    # untouched pixel folds
    rows = [[0] * 4, [0x12345678, 0x12345678, 0, 0], [0] * 4, [0] * 4]
    tile, illegal = tile_with(0x44, [0x0100, 0x0250, 0x0100, 0x0100], rows)
    check.expect("equal colors load clean", illegal, False)
    result = tile.apply_quad(model.pack_quad([0] * 4, [0] * 4, 0x44, 0), *model.STATE_RESET)
    check.expect("untouched pixel folds", (result["blends"], quad_fields(tile, 0x44)[1], tile.colors[0x44][1]),
                 (0, 0x0100, [0x12345678, 0, 0, 0]))


# Blend count and heavy quads

def check_heavy(check):
    lanes = model.lanes()
    full = 0x04E4_04E4_04E4_04E4
    for blends in range(17):
        check.expect(f"{blends} blends counted", model.blend_count(full, (1 << blends) - 1), blends)
    check.expect("R12 pointer count", model.blend_count(0x03A4, 0xF), 3)
    check.expect(f"{2 * lanes} blends light", model.is_heavy(2 * lanes), False)
    check.expect(f"{2 * lanes + 1} blends heavy", model.is_heavy(2 * lanes + 1), True)

    pointers, colors = blank_quads()
    pointers[0x09] = full
    colors[0x09] = [[1, 2, 3, 4] for _ in range(4)]
    tile = model.Tile()
    tile.load(model.pack_beats(pointers, colors))
    for blends in (2 * lanes, 2 * lanes + 1):
        coverage = (1 << blends) - 1
        quad = model.pack_quad([0] * 4, [coverage >> 4 * pixel & 0xF for pixel in range(4)], 0x09, 0)
        result = tile.apply_quad(quad, ADD_ONE_ONE, 0)
        check.expect(f"quad of {blends} blends", (result["blends"], result["heavy"]),
                     (blends, blends > 2 * lanes))
        tile.load(model.pack_beats(pointers, colors))


# Canonical form under random quads

def check_canonical(check):
    rng = random.Random(12)
    tile = model.Tile()
    for address in range(0, model.QUADS, 16):
        for _ in range(40):
            colors = [rng.choice((A, B, C, rng.getrandbits(32))) for _ in range(4)]
            coverage = [rng.getrandbits(4) for _ in range(4)]
            control = rng.getrandbits(20)
            before = tile.pointers[address]
            quad = model.pack_quad(colors, coverage, address, rng.randrange(16))
            result = tile.apply_quad(quad, control, rng.choice((0, A, C)))
            check.expect("blend count matches", result["blends"],
                         model.blend_count(before, quad >> 128 & 0xFFFF))
    beats = tile.flush()
    check.expect("tile stays canonical", model.Tile().load(beats), False)
    reloaded = model.Tile()
    reloaded.load(beats)
    check.expect("canonical tile round trip", reloaded.flush() == beats, True)


SECTIONS = [
    ("lane count", check_lanes),
    ("multiply", check_multiply),
    ("factors", check_factors),
    ("operations", check_operations),
    ("pointer fields and load repair", check_fields),
    ("load and flush round trip", check_round_trip),
    ("quads, split and merge", check_quads),
    ("blend count and heavy quads", check_heavy),
    ("canonical form under random quads", check_canonical),
]


def main():
    check = Checker()
    for name, run in SECTIONS:
        before = check.count
        print(f"check {name} ...", flush=True)
        try:
            run(check)
        except CheckFailed as failure:
            print(f"FAIL {name}: {failure}", flush=True)
            return 1
        print(f"  ok, {check.count - before} checks", flush=True)
    print(f"PASS {check.count} checks, LANES = {model.lanes()}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
