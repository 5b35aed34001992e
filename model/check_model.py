#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_model.py   Self-checks of the reference model
# ----------------------------------------------------------------------------

import argparse
import os
import sys

# The model uses no BLAS, so its thread pool is kept to one thread.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import gummite_model as gm
import make_cases as mc


def grid_of(image, low, span, revision, vertices=8):
    mapping = gm.RangeMapping.from_registers(low, span, vertices)
    return gm.build_grid(image, mapping, revision)


def base_of(image, grid):
    height, width = image.shape
    column = np.broadcast_to(np.arange(width, dtype=np.int64), image.shape)
    line = np.broadcast_to(np.arange(height, dtype=np.int64)[:, None], image.shape)
    return gm.slice_base(image.astype(np.int64), column, line, grid)


def sent_code(pixels, revision):
    # Only the code-clip revision inverts bit 0 of the reserved codes.
    reserved = gm.RESERVED_CODES if revision == "codeclip" else ()
    return np.where(np.isin(pixels, reserved), pixels ^ 1, pixels)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_coordinates(vertices, revision):
    mapping = gm.RangeMapping.from_registers(0, 65535, vertices)
    ri, fr = mapping.coordinate(np.array([29022, 36512, 65535]))
    got = (mapping.scale, ri.tolist(), fr.tolist(), mapping.levels()[3:5].tolist())
    want = (1792, [3, 3, 6], [25, 230, 255], [28086, 37448])
    return got == want, f"scale, ri, fr, levels 3 and 4 = {got}"


def check_slice_factor(factor, revision):
    levels = np.arange(65536, dtype=np.int64)
    z = (levels * 9216 * factor) >> 29
    wrong = int((z != levels).sum())
    return wrong == 0, f"Z differs from V for {wrong} of 65,536 levels"


def check_flat(change, revision):
    # grid under one mapping, slice under the next frame's mapping
    width, height = 296, 48
    grid, _ = grid_of(mc.flat_scene(width, height, 9000), 4000, 20000, revision)
    image = mc.flat_scene(width, height, 9000)
    image[20, 150] += change
    base = base_of(image, grid)
    detail = image - base
    out = gm.enhance(image, base, 0, 255, None)
    moved = int((detail != 0).sum())
    return moved == 0 and bool((out == image).all()), f"{moved} pixels with detail"


def check_review_levels(offset, revision):
    results = []
    for level in (29022, 36512):
        grid, _ = grid_of(mc.flat_scene(200, 120, level), 0, 65535, revision)
        image = mc.flat_scene(200, 120, level + offset)
        base = base_of(image, grid)
        results.append(int((base != image).sum()))

    split = np.broadcast_to(np.where(np.arange(584) < 288, 29022, 36512), (32, 584))
    grid, _ = grid_of(split, 0, 65535, revision)
    image = split + offset
    base = base_of(image, grid)
    pure = np.r_[0:96, 480:584]
    results.append(int((base[:, pure] != image[:, pure]).sum()))
    return results == [0, 0, 0], f"pixels with base != pixel: {results}"


def check_identity(plateau, revision):
    width, height = 200, 120
    grid, histogram = grid_of(mc.test_scene(0, width, height), 2000, 45000, revision)
    knots = gm.build_curve(histogram, plateau)
    image = mc.test_scene(1, width, height)
    base = base_of(image, grid)
    out = gm.enhance(image, base, 32, 40, knots)
    detail = image - base
    scaled = np.where(np.abs(detail) < 32, 0, (detail * 40) >> 4)
    identity = knots is None and bool((out == np.clip(base + scaled, 0, 65535)).all())
    return identity, f"curve {'identity' if knots is None else 'built'}, histogram total {histogram.sum()}"


def check_stream(extra_lines, revision):
    stream = mc.Stream()
    stream.packet(width=16, height=4)
    stream.frame(mc.test_scene(0, 16, 4 + extra_lines))
    stream.beat((0 << 56) | 8, tlast=1)
    stream.frame(mc.test_scene(1, 16, 4), short=(2,))
    stream.beat(0x1234, tuser=1, tlast=1)
    stream.frame(mc.test_scene(2, 16, 4))
    result = gm.StreamModel(revision=revision).run(stream.build())
    got = (result.frame_errors, result.normal_closes, result.output_beats)
    return got == (3, 2, 47), f"frame errors, normal closes, output beats = {got}"


# Flat frames whose narrow last cell column or row leaves an outer vertex
# empty in revision 1.0. In the notes, n is the largest spatial weight
# (ax * ay * 7282) >> 16 that the outer vertex gets and ar its range weight,
# and the vertex is empty when n * ar < 256.
FLAT_EDGES = (
    # width height  low    span   value  plateau
    (8,     2,      0,     65535, 9436,  131072),  # fr 2, corner n = (7 * 1 * 7282) >> 16 = 0
    (8,     2,      60000, 5000,  0,     131072),  # below the range, fr 0, corner level 60,000
    (8,     2,      1000,  5000,  40000, 0),       # above the range, fr 255, identity curve
    (104,   96,     0,     65535, 9472,  131072),  # last cell 8, fr 3, n = 74, 74 * 3 = 222
    (104,   96,     0,     65535, 28014, 131072),  # fr 254, ar 2 at ri, 74 * 2 = 148
    (100,   96,     0,     65535, 9619,  131072),  # last cell 4, fr 7, n = 32, 32 * 7 = 224
    (96,    98,     0,     65535, 10277, 131072),  # last row of 2 lines, fr 25, n = 10, 10 * 25 = 250
    (100,   98,     60000, 5000,  100,   131072),  # below the range, corner n = (3 * 1 * 7282) >> 16 = 0
    (8,     1536,   10000, 20000, 40000, 131072),  # above the range, fr 255, n = 74, ar 1
    (200,   120,    0,     65535, 9362,  131072),  # fr 255, n = 74 and 245, ar 1
    (1920,  98,     0,     65535, 10263, 131072),  # last row of 2 lines, fr 24, 10 * 24 = 240
    (1920,  1536,   0,     65535, 9399,  131072),  # full cells, n = (95 * 96 * 7282) >> 16 = 1013
)


def flat_curve(value, plateau):
    # A flat frame puts its whole histogram into bin value >> 10, so the
    # curve steps from 0 to 65,535 across that bin.
    if plateau == 0:
        return value
    return (65535 * (value & 1023)) >> 10


def check_flat_edges(flip, revision):
    worst, where, wrong = 0, "", 0
    for width, height, low, span, value, plateau in FLAT_EDGES:
        stream = mc.Stream()
        stream.packet(width=width, height=height, low=low, span=span, gate=0, gain=255,
                      plateau=plateau)
        stream.frame(mc.flat_scene(width, height, value))
        stream.frame(mc.flat_scene(width, height, value ^ flip))
        result = gm.StreamModel(revision=revision).run(stream.build())

        beats = result.words.select(result.words.control == gm.CONTROL_BEAT)
        second = gm.unpack_pixels(beats.data).reshape(2, height, width)[1]
        error = np.abs(second - sent_code(flat_curve(value ^ flip, plateau), revision))
        wrong += int((error != 0).sum())
        if error.max() > worst:
            line, column = np.unravel_index(np.argmax(error), error.shape)
            worst = int(error.max())
            where = f" at {width}x{height}, value {value}, pixel ({column}, {line})"
    return wrong == 0, f"{wrong} pixels off the curve, worst {worst}{where}"


# Flat frames whose output is the code given, with the plateau of the frame
# that builds the curve. A step curve is 0 where value & 1023 is 0, and the
# identity curve of plateau 0 passes the value.
CODE_FLATS = (
    # value  plateau  curve value
    (9216,   131072,  0x0000),
    (0,      131072,  0x0000),
    (65535,  0,       0xFFFF),
    (0x0001, 0,       0x0001),
    (0xFFFE, 0,       0xFFFE),
    (0x7FFF, 0,       0x7FFF),
    (0x8000, 0,       0x8000),
)


def check_codes(flip, revision):
    # Frames of 96x96 have no narrow last cell, so the flat frames are exact
    # in every revision.
    width, height = 96, 96
    codes = np.tile(mc.code_scene(), (height // 4, width // 16))
    stream = mc.Stream()
    stream.packet(width=width, height=height, low=0, span=65535, gate=0, gain=255, plateau=131072)
    stream.frame(codes ^ flip)
    for value, plateau, _ in CODE_FLATS:
        stream.packet(plateau=plateau)
        stream.frame(mc.flat_scene(width, height, value ^ flip))
        stream.frame(mc.flat_scene(width, height, value ^ flip))
    result = gm.StreamModel(revision=revision).run(stream.build())
    beats = result.words.select(result.words.control == gm.CONTROL_BEAT)
    frames = gm.unpack_pixels(beats.data).reshape(-1, height, width)

    # identity frame after reset, and the second frame of each flat pair
    got = [frames[0]] + [frames[2 + 2 * number] for number in range(len(CODE_FLATS))]
    want = [codes] + [np.full((height, width), curve) for _, _, curve in CODE_FLATS]

    # sums past both ends of the clamp, and sums of exactly 1 and 65,534
    pixels = np.array([0, 65535, 1, 65534]) ^ flip
    base = np.array([30000, 30000, 1, 65534])
    got.append(gm.enhance(pixels, base, 0, 255, None, revision == "codeclip"))
    want.append(np.array([0x0000, 0xFFFF, 0x0001, 0xFFFE]))

    wrong = sum(int((g != sent_code(w, revision)).sum()) for g, w in zip(got, want))
    total = sum(w.size for w in want)
    reserved = sum(int(np.isin(g, gm.RESERVED_CODES).sum()) for g in got)
    return wrong == 0, f"{wrong} of {total} pixels off the code rule, {reserved} reserved codes sent"


# The last field names the revisions in which the check shows a known defect
# and is expected to fail on its good input.
CHECKS = (
    ("range coordinate of levels 3.1, 3.9, top",  check_coordinates,   8,     7,     ()),
    ("slice factor keeps Z = V",                  check_slice_factor,  58255, 58254, ()),
    ("flat field after a mapping change",         check_flat,          0,     500,   ()),
    ("flat areas at 29,022 and 36,512",           check_review_levels,  0,     1,     ()),
    ("plateau 0 gives the identity curve",        check_identity,      0,     1,     ()),
    ("stream faults and closes",                  check_stream,        0,     1,     ()),
    ("flat frames with narrow last cells",        check_flat_edges,    0,     1,     ("1.0",)),
    ("output codes of the revision",              check_codes,         0,     2,     ()),
)


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the reference model.")
    parser.add_argument("--wrong", action="store_true",
                        help="feed every check its deliberately wrong input; each must fail")
    parser.add_argument("--revision", choices=gm.REVISIONS, default="1.0")
    args = parser.parse_args()

    unexpected = 0
    for title, check, good, bad, defect in CHECKS:
        passed, detail = check(bad if args.wrong else good, args.revision)
        known = not args.wrong and args.revision in defect
        unexpected += passed == (args.wrong or known)
        note = f"  (known defect of revision {args.revision})" if known else ""
        print(f"{'PASS' if passed else 'FAIL'}  {title:<42} {detail}{note}")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
