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


def grid_of(image, low, span, vertices=8):
    mapping = gm.RangeMapping.from_registers(low, span, vertices)
    weight, total = gm.splat(image, mapping)
    values, histogram = gm.finish_grid(weight, total, mapping)
    height, width = image.shape
    return gm.Grid(width, height, mapping, values), histogram


def base_of(image, grid):
    height, width = image.shape
    column = np.broadcast_to(np.arange(width, dtype=np.int64), image.shape)
    line = np.broadcast_to(np.arange(height, dtype=np.int64)[:, None], image.shape)
    return gm.slice_base(image.astype(np.int64), column, line, grid)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_coordinates(vertices):
    mapping = gm.RangeMapping.from_registers(0, 65535, vertices)
    ri, fr = mapping.coordinate(np.array([29022, 36512, 65535]))
    got = (mapping.scale, ri.tolist(), fr.tolist(), mapping.levels()[3:5].tolist())
    want = (1792, [3, 3, 6], [25, 230, 255], [28086, 37448])
    return got == want, f"scale, ri, fr, levels 3 and 4 = {got}"


def check_slice_factor(factor):
    levels = np.arange(65536, dtype=np.int64)
    z = (levels * 9216 * factor) >> 29
    wrong = int((z != levels).sum())
    return wrong == 0, f"Z differs from V for {wrong} of 65,536 levels"


def check_flat(change):
    # grid under one mapping, slice under the next frame's mapping
    width, height = 296, 48
    grid, _ = grid_of(mc.flat_scene(width, height, 9000), 4000, 20000)
    image = mc.flat_scene(width, height, 9000)
    image[20, 150] += change
    base = base_of(image, grid)
    detail = image - base
    out = gm.enhance(image, base, 0, 255, None)
    moved = int((detail != 0).sum())
    return moved == 0 and bool((out == image).all()), f"{moved} pixels with detail"


def check_review_levels(offset):
    results = []
    for level in (29022, 36512):
        grid, _ = grid_of(mc.flat_scene(200, 120, level), 0, 65535)
        image = mc.flat_scene(200, 120, level + offset)
        base = base_of(image, grid)
        results.append(int((base != image).sum()))

    split = np.broadcast_to(np.where(np.arange(584) < 288, 29022, 36512), (32, 584))
    grid, _ = grid_of(split, 0, 65535)
    image = split + offset
    base = base_of(image, grid)
    pure = np.r_[0:96, 480:584]
    results.append(int((base[:, pure] != image[:, pure]).sum()))
    return results == [0, 0, 0], f"pixels with base != pixel: {results}"


def check_identity(plateau):
    width, height = 200, 120
    grid, histogram = grid_of(mc.test_scene(0, width, height), 2000, 45000)
    knots = gm.build_curve(histogram, plateau)
    image = mc.test_scene(1, width, height)
    base = base_of(image, grid)
    out = gm.enhance(image, base, 32, 40, knots)
    detail = image - base
    scaled = np.where(np.abs(detail) < 32, 0, (detail * 40) >> 4)
    identity = knots is None and bool((out == np.clip(base + scaled, 0, 65535)).all())
    return identity, f"curve {'identity' if knots is None else 'built'}, histogram total {histogram.sum()}"


def check_stream(extra_lines):
    stream = mc.Stream()
    stream.packet(width=16, height=4)
    stream.frame(mc.test_scene(0, 16, 4 + extra_lines))
    stream.beat((0 << 56) | 8, tlast=1)
    stream.frame(mc.test_scene(1, 16, 4), short=(2,))
    stream.beat(0x1234, tuser=1, tlast=1)
    stream.frame(mc.test_scene(2, 16, 4))
    result = gm.StreamModel().run(stream.build())
    got = (result.frame_errors, result.normal_closes, result.output_beats)
    return got == (3, 2, 47), f"frame errors, normal closes, output beats = {got}"


CHECKS = (
    ("range coordinate of levels 3.1, 3.9, top",  check_coordinates,   8,     7),
    ("slice factor keeps Z = V",                  check_slice_factor,  58255, 58254),
    ("flat field after a mapping change",         check_flat,          0,     500),
    ("flat areas at 29,022 and 36,512",           check_review_levels,  0,     1),
    ("plateau 0 gives the identity curve",        check_identity,      0,     1),
    ("stream faults and closes",                  check_stream,        0,     1),
)


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the reference model.")
    parser.add_argument("--wrong", action="store_true",
                        help="feed every check its deliberately wrong input; each must fail")
    args = parser.parse_args()

    unexpected = 0
    for title, check, good, bad in CHECKS:
        passed, detail = check(bad if args.wrong else good)
        unexpected += passed == args.wrong
        print(f"{'PASS' if passed else 'FAIL'}  {title:<42} {detail}")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
