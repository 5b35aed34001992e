# ----------------------------------------------------------------------------
# sweep_flat.py   Flat frames over every last cell size, both revisions
# ----------------------------------------------------------------------------
# A flat frame depends on its size only through the width of the last cell
# column (4 to 96 in steps of 4, as widths step by 4), the height of the last
# cell row (1 to 96) and whether there are one or more cells each way. Each
# size is sliced against the grid of the same flat frame at values that put
# the range fraction where an outer vertex can stay empty, and at values
# below and above the range. The edge-fix revision must give base = V at
# every pixel; release 1.0's worst error is reported.

import argparse
import multiprocessing
import sys

import numpy as np

import gummite_model as gm

PITCH = 96
FRACTIONS = [0, 1, 2, 3, 4, 7, 8, 9, 24, 25, 26, 27, 128, 229, 230, 231, 247, 248, 249, 252, 253, 254, 255]


def values():
    full = gm.RangeMapping.from_registers(0, 65535, 8)
    r8 = (np.arange(65536) * full.scale) >> 16
    chosen = [(0, 65535, int(np.flatnonzero(r8 == 256 + f)[0])) for f in FRACTIONS]
    return chosen + [(60000, 5000, 0), (1000, 5000, 65535), (65534, 1, 0), (0, 1, 65535)]


def sizes():
    return [(PITCH * (columns - 1) + last_width, PITCH * (rows - 1) + last_height)
            for columns in (1, 2) for rows in (1, 2)
            for last_width in range(4, PITCH + 1, 4) for last_height in range(1, PITCH + 1)
            if PITCH * (rows - 1) + last_height >= 2 and PITCH * (columns - 1) + last_width >= 8]


def sweep(part):
    index, parts = part
    failures, worst = 0, (0, None)
    for width, height in sizes()[index::parts]:
        column = np.broadcast_to(np.arange(width), (height, width))
        line = np.broadcast_to(np.arange(height)[:, None], (height, width))
        for low, span, value in values():
            mapping = gm.RangeMapping.from_registers(low, span, 8)
            image = np.full((height, width), value, dtype=np.int64)
            for revision in ("1.0", "edgefix"):
                grid, _ = gm.build_grid(image, mapping, revision)
                error = int(np.abs(gm.slice_base(image, column, line, grid) - value).max())
                if revision == "edgefix" and error:
                    failures += 1
                if revision == "1.0" and error > worst[0]:
                    worst = (error, (width, height, low, span, value))
    return failures, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--processes", type=int, default=4)
    args = parser.parse_args()
    with multiprocessing.Pool(args.processes) as pool:
        results = pool.map(sweep, [(index, args.processes) for index in range(args.processes)])
    failures = sum(result[0] for result in results)
    worst = max((result[1] for result in results), key=lambda item: item[0])
    print(f"{len(sizes())} sizes x {len(values())} values: edge-fix frames with base != V: {failures}; "
          f"release 1.0 worst base error {worst[0]} at width, height, low, span, value {worst[1]}")
    print(f"sweep_flat: {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
