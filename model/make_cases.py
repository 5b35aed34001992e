#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py   Testbench cases and workload line checksums
# ----------------------------------------------------------------------------

import argparse
import os
import sys
import time
import zlib

# The model uses no BLAS, so its thread pool is kept to one thread.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import gummite_model as gm

HEADER = "// written by model/make_cases.py"


# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------

def hashed_noise(x, y, f):
    mask = np.uint64(0xFFFF_FFFF)
    h0 = (x * np.uint64(0x9E3779B1) + y * np.uint64(0x85EBCA77)
          + np.uint64(f) * np.uint64(0xC2B2AE3D)) & mask
    h1 = ((h0 ^ (h0 >> np.uint64(15))) * np.uint64(0x2C1B3C6D)) & mask
    h2 = h1 ^ (h1 >> np.uint64(12))
    return (h2 & np.uint64(511)).astype(np.int64) - 256


def _coordinates(width, height):
    x = np.arange(width, dtype=np.uint64)[None, :]
    y = np.arange(height, dtype=np.uint64)[:, None]
    return x, y, x.astype(np.int64), y.astype(np.int64)


def workload_scene(f, width=1920, height=1536):
    x, y, xi, yi = _coordinates(width, height)
    noise = hashed_noise(x, y, f)
    level = 6000 + 5 * xi + 3 * yi
    first = (xi - 620 - 40 * f) ** 2 + (yi - 520) ** 2 < 150 ** 2
    second = (xi - 1400) ** 2 + (yi - 1100) ** 2 < 90 ** 2
    hot = np.where(first, 22000, np.where(second, 36000, 0))
    return np.clip(level + hot + noise, 0, 65535)


def test_scene(f, width, height):
    x, y, xi, yi = _coordinates(width, height)
    noise = hashed_noise(x, y, f + 1000)
    level = 3000 + (40000 * xi) // width + (12000 * yi) // height
    texture = 900 * (((xi // 3) + (yi // 5)) & 1)
    radius = max(min(width, height) // 3, 1)
    first = (xi - width // 3 - 5 * f) ** 2 + (yi - height // 2) ** 2 < radius ** 2
    second = (xi - 3 * width // 4) ** 2 + (yi - height // 4) ** 2 < (radius // 2) ** 2
    hot = np.where(first, 18000, np.where(second, 30000, 0))
    return np.clip(level + texture + hot + 4 * noise, 0, 65535)


def flat_scene(width, height, value):
    return np.full((height, width), value, dtype=np.int64)


# ----------------------------------------------------------------------------
# Stream builder
# ----------------------------------------------------------------------------

class Stream:
    def __init__(self):
        self.parts = []

    def words(self, control, tuser, tlast, data):
        self.parts.append(gm.Words.from_lists(control, tuser, tlast, data))

    def beat(self, data, tuser=0, tlast=0):
        self.words([0], [tuser], [tlast], [data])

    def packet(self, *writes, **registers):
        entries = list(writes)
        entries += [(gm.REGISTER_NAMES.index(name), value) for name, value in registers.items()]
        self.beat(gm.KEY, tuser=1, tlast=1)
        for number, (index, value) in enumerate(entries):
            self.beat((index << 56) | value, tlast=int(number == len(entries) - 1))

    def frame(self, image, short=(), long=(), lost_tlast=(), lines=None, stop=None):
        height, width = image.shape
        rows = [image[y] for y in range(height if lines is None else lines)]
        data, tlast = [], []
        for y, row in enumerate(rows):
            beats = gm.pack_pixels(row.reshape(-1, 4))
            if y in short:
                beats = beats[:-1]
            if y in long:
                beats = np.append(beats, beats[-1] ^ np.uint64(0x0101_0101_0101_0101))
            ends = np.zeros(len(beats), dtype=bool)
            ends[-1] = y not in lost_tlast
            data.append(beats)
            tlast.append(ends)
        data = np.concatenate(data)
        tlast = np.concatenate(tlast)
        if stop is not None:
            data, tlast = data[:stop], tlast[:stop]
        tuser = np.zeros(len(data), dtype=bool)
        tuser[0] = True
        self.words(np.zeros(len(data)), tuser, tlast, data)

    def reset(self, wait):
        self.words([gm.CONTROL_RESET], [0], [0], [wait])

    def build(self):
        self.words([gm.CONTROL_END], [0], [0], [0])
        return gm.Words.concatenate(self.parts)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_config():
    s = Stream()
    w, h = 200, 120
    s.packet(width=w, height=h, low=2000, span=40000, gate=100, gain=40, plateau=3000)
    s.frame(test_scene(0, w, h))
    s.frame(test_scene(1, w, h))

    # range and gain change, unknown indices, value bits 55:32 ignored
    s.packet((0, (0xAB_CDEF << 32) | w), (9, 1234), (0x7F, 0xFFFF_FFFF),
             low=10000, span=30000, gain=8, gate=0)
    s.frame(test_scene(2, w, h))

    # an open packet ended by a second key, then clamping at every limit
    s.beat(gm.KEY, tuser=1, tlast=1)
    s.beat((5 << 56) | 100)
    s.packet((0, 203), (2, 0x0001_2345), (3, 0), (5, 0x1FF), (6, 0xFFFF_FFFF),
             (4, (0x55 << 32) | 32))
    s.frame(test_scene(3, w, h))

    s.packet(low=1000, span=60000, gate=0x0001_0000, gain=100)
    s.packet(gain=16)
    s.frame(test_scene(4, w, h))
    s.frame(test_scene(5, w, h))

    # low written alone, shrinking the effective span from 60,000 to 44,535
    s.packet(gate=40, gain=24)
    s.packet(low=21000)
    s.frame(test_scene(6, w, h))
    s.frame(test_scene(7, w, h))
    return s.build()


def case_surplus():
    s = Stream()
    w, h = 200, 100
    s.packet(width=w, height=h, low=0, span=65535, gate=48, gain=32, plateau=4000)
    s.frame(test_scene(0, w, h + 12))

    # keyless register beats between frames
    s.beat((0 << 56) | 64, tlast=1)
    s.beat((1 << 56) | 50)
    s.frame(test_scene(1, w, h + 3))

    s.packet(height=90)
    s.beat((1 << 56) | 60, tlast=1)
    s.frame(test_scene(2, w, 90))
    s.frame(test_scene(3, w, 90))
    return s.build()


def case_abort():
    s = Stream()
    w, h = 136, 300
    s.packet(width=w, height=h, low=1000, span=50000, gate=64, gain=40, plateau=6000)
    s.frame(test_scene(0, w, h))
    s.frame(test_scene(1, w, h), stop=230 * (w // 4) + 10)
    s.frame(test_scene(2, w, h))
    s.frame(test_scene(3, w, h))
    return s.build()


def case_flat():
    s = Stream()
    w, h = 296, 48
    s.packet(width=w, height=h, low=4000, span=20000, gate=0, gain=255)
    s.frame(flat_scene(w, h, 9000))
    s.packet(low=0, span=65535)
    s.frame(flat_scene(w, h, 9000))
    s.packet(low=20000, span=5000)
    s.frame(flat_scene(w, h, 9000))

    # range positions 3.1 and 3.9 of the full range
    s.packet(low=0, span=65535)
    s.frame(flat_scene(w, h, 29022))
    s.frame(flat_scene(w, h, 29022))
    s.frame(flat_scene(w, h, 36512))
    s.frame(flat_scene(w, h, 36512))

    # both levels side by side, far enough apart for cells 0 and 5 up to stay pure
    s.packet(width=584, height=32)
    split = np.where(np.arange(584) < 288, 29022, 36512)
    split = np.broadcast_to(split, (32, 584))
    s.frame(split)
    s.frame(split)
    return s.build()


def case_plateau0():
    s = Stream()
    w, h = 200, 120
    s.packet(width=w, height=h, low=2000, span=45000, gate=32, gain=40, plateau=0)
    s.frame(test_scene(0, w, h))
    s.packet(plateau=300)
    s.frame(test_scene(1, w, h))
    s.frame(test_scene(2, w, h))
    return s.build()


def case_geometry():
    s = Stream()
    s.packet(width=200, height=120, low=0, span=65535, gate=32, gain=32, plateau=5000)
    s.frame(test_scene(0, 200, 120))
    s.frame(test_scene(1, 200, 120))
    s.packet(height=116)
    s.frame(test_scene(2, 200, 116))
    s.frame(test_scene(3, 200, 116))
    s.packet(width=204)
    s.frame(test_scene(4, 204, 116))

    # smallest legal frame, from values below the limits
    s.packet(width=5, height=0)
    for f in range(5, 8):
        s.frame(test_scene(f, 8, 2))

    s.packet(width=1920, height=8)
    s.frame(test_scene(8, 1920, 8))
    s.frame(test_scene(9, 1920, 8))
    s.packet(width=8, height=1536)
    s.frame(test_scene(10, 8, 1536))
    s.frame(test_scene(11, 8, 1536))

    # Last bands of one or two lines end while the finisher still works on
    # the row before, so both last rows wait in its queue.
    f = 12
    for width, height in ((8, 97), (8, 98), (8, 193), (104, 97)):
        s.packet(width=width, height=height)
        s.frame(test_scene(f, width, height))
        s.frame(test_scene(f + 1, width, height))
        f += 2
    return s.build()


def case_lines():
    s = Stream()
    w, h = 160, 120
    s.packet(width=w, height=h, low=500, span=55000, gate=64, gain=36, plateau=3000)
    s.frame(test_scene(0, w, h))
    s.frame(test_scene(1, w, h), short=(10, h - 1))
    s.frame(test_scene(2, w, h))
    s.frame(test_scene(3, w, h), long=(50,))
    s.frame(test_scene(4, w, h), lost_tlast=(30,))
    s.frame(test_scene(5, w, h))

    # lost lines, closed by the key of a packet that shortens the frame
    s.frame(test_scene(6, w, h), lines=90)
    s.packet(height=90)
    s.frame(test_scene(7, w, 90))
    s.frame(test_scene(8, w, 90))
    return s.build()


def case_reset():
    s = Stream()
    w, h = 200, 120
    s.packet(width=w, height=h, low=1000, span=50000, gate=40, gain=48, plateau=2000)
    s.frame(test_scene(0, w, h))
    s.frame(test_scene(1, w, h), stop=60 * (w // 4) + 7)
    s.reset(3)

    # reset geometry, then only the height shortened
    s.frame(test_scene(2, 1920, 2))
    s.packet(height=16)
    s.frame(test_scene(3, 1920, 16))
    s.frame(test_scene(4, 1920, 16))

    s.reset(2000)
    s.packet(width=w, height=h)
    s.frame(test_scene(5, w, h))
    return s.build()


def case_backpressure():
    s = Stream()
    w, h = 232, 104
    s.packet(width=w, height=h, low=1500, span=48000, gate=50, gain=28, plateau=2500)
    s.frame(test_scene(0, w, h))
    s.packet(gain=64)
    s.frame(test_scene(1, w, h))
    s.packet(gate=10, gain=20)
    s.frame(test_scene(2, w, h))
    return s.build()


def case_flatedge():
    # Each geometry leaves an outer vertex empty in revision 1.0 at its value.
    # The second and later frames of a geometry must give curve(value).
    s = Stream()
    s.packet(width=8, height=2, low=0, span=65535, gate=0, gain=255, plateau=131072)
    for _ in range(3):
        s.frame(flat_scene(8, 2, 9436))

    # below and above the range, the second with the identity curve
    s.packet(low=60000, span=5000)
    s.frame(flat_scene(8, 2, 0))
    s.frame(flat_scene(8, 2, 0))
    s.packet(low=1000, span=5000, plateau=0)
    s.frame(flat_scene(8, 2, 40000))
    s.frame(flat_scene(8, 2, 40000))

    # last cells of 8 and 4 columns, last rows of 2 lines
    s.packet(low=0, span=65535, plateau=131072)
    for width, height, value in ((104, 96, 9472), (104, 96, 28014), (100, 96, 9619),
                                 (96, 98, 10277), (1920, 2, 10263)):
        s.packet(width=width, height=height)
        s.frame(flat_scene(width, height, value))
        s.frame(flat_scene(width, height, value))

    s.packet(width=100, height=98, low=60000, span=5000)
    s.frame(flat_scene(100, 98, 100))
    s.frame(flat_scene(100, 98, 100))
    s.packet(width=8, height=1536, low=10000, span=20000)
    s.frame(flat_scene(8, 1536, 40000))
    s.frame(flat_scene(8, 1536, 40000))
    s.packet(width=200, height=120, low=0, span=65535)
    s.frame(flat_scene(200, 120, 9362))
    s.frame(flat_scene(200, 120, 9362))

    # last rows of 2 lines at every range index: a fraction of 254 leaves the
    # row empty at ri, which takes the range vertex above, and one of 24
    # leaves it empty at ri + 1, which takes the one below
    s.packet(width=96, height=98)
    for value in (9290, 18652, 28014, 37376, 46739, 56101, 65463, 19603, 28965, 38327, 47690):
        s.frame(flat_scene(96, 98, value))
        s.frame(flat_scene(96, 98, value))

    # the second frame is sliced with the first frame's mapping
    s.packet(width=104, height=98)
    s.frame(flat_scene(104, 98, 9436))
    s.packet(low=9000, span=2000)
    s.frame(flat_scene(104, 98, 9436))
    return s.build()


def code_scene():
    # the reserved codes in every lane, the codes one step inside them, and
    # every code one bit away from 0x0000 or 0xFFFF, which 0x7FFF and 0x8000 are
    ends = [0x0000] * 4 + [0xFFFF] * 4 + [0x0001, 0xFFFE, 0x7FFF, 0x8000, 0xFFFF, 0x0000, 0xFFFF, 0x0000]
    single = [1 << bit for bit in range(16)]
    return np.array([ends, single, [0xFFFF ^ code for code in single], ends[::-1]], dtype=np.int64)


def case_codes():
    # identity frame after reset
    s = Stream()
    w, h = 16, 4
    s.packet(width=w, height=h, low=0, span=65535, gate=0, gain=255, plateau=131072)
    s.frame(code_scene())

    # Pixels outside the range of a flat grid take an empty vertex's level as
    # base, so a gain of 255 drives them past both ends of the clamp.
    s.packet(low=20000, span=20000)
    s.frame(flat_scene(w, h, 30000))
    clamped = np.array([0, 65535, 30000, 29000] * 4)
    s.frame(np.stack([clamped, clamped[::-1], np.roll(clamped, 1), np.roll(clamped, 2)]))

    # flat frames whose curve value is 0
    s.packet(low=0, span=65535)
    for value in (9216, 0):
        s.frame(flat_scene(w, h, value))
        s.frame(flat_scene(w, h, value))

    # the identity curve of plateau 0 gives 65,535 and the codes next to the ends
    s.packet(plateau=0)
    for value in (65535, 0x0001, 0xFFFE, 0x7FFF, 0x8000, 0):
        s.frame(flat_scene(w, h, value))
        s.frame(flat_scene(w, h, value))

    # a second identity frame, after a reset between frames
    s.reset(2000)
    s.packet(width=w, height=h, gate=0, gain=255)
    s.frame(np.roll(code_scene(), 1, axis=1))
    return s.build()


CASES = {
    "config":       case_config,
    "surplus":      case_surplus,
    "abort":        case_abort,
    "flat":         case_flat,
    "plateau0":     case_plateau0,
    "geometry":     case_geometry,
    "lines":        case_lines,
    "reset":        case_reset,
    "backpressure": case_backpressure,
}

# Cases of the edge-fix revision alone. Revision 1.0 fails them by design.
EDGEFIX_CASES = {
    "flatedge":     case_flatedge,
}

# Cases of the code-clip revision alone. Earlier revisions send the reserved codes.
CODECLIP_CASES = {
    "codes":        case_codes,
}


# ----------------------------------------------------------------------------
# Workload
# ----------------------------------------------------------------------------

def workload_words(frames=2):
    parts = []
    for f in range(frames):
        image = workload_scene(f)
        data = gm.pack_pixels(image.reshape(-1, 4))
        tuser = np.zeros(len(data), dtype=bool)
        tuser[0] = True
        tlast = np.zeros(len(data), dtype=bool)
        tlast[image.shape[1] // 4 - 1::image.shape[1] // 4] = True
        parts.append(gm.Words(np.zeros(len(data), dtype=np.uint8), tuser, tlast, data))
    parts.append(gm.Words.from_lists([gm.CONTROL_END], [0], [0], [0]))
    return gm.Words.concatenate(parts)


def workload_crc(result, width=1920):
    beats = result.words.select(result.words.control == gm.CONTROL_BEAT)
    pixels = gm.unpack_pixels(beats.data).astype("<u2").reshape(-1, width)
    return [zlib.crc32(line.tobytes()) for line in pixels]


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_lines(path, lines, header):
    with open(path, "w") as handle:
        handle.write("\n".join([header] + lines) + "\n")


def moved_pixels(path, words):
    # output pixels that differ from those of another case folder
    if not os.path.exists(path):
        return "no file to compare"
    other = gm.read_words(path)
    if len(other) != len(words) or (other.control != words.control).any():
        return "other beats"
    beats = words.control == gm.CONTROL_BEAT
    moved = gm.unpack_pixels(other.data[beats]) != gm.unpack_pixels(words.data[beats])
    return f"{int(moved.sum())} pixels in {int(moved.any(axis=1).sum())} beats moved"


def moved_lines(path, crc):
    if not os.path.exists(path):
        return "no file to compare"
    other = gm.read_words(path).data.tolist()
    return f"{sum(a != b for a, b in zip(other, crc))} line checksums moved"


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--out", help="case folder, tests/cases or tests/cases_REVISION by revision")
    parser.add_argument("--range-vertices", type=int, default=8)
    parser.add_argument("--revision", choices=gm.REVISIONS, default="1.0")
    parser.add_argument("--only", nargs="*", help="case names, workload included")
    parser.add_argument("--compare", metavar="DIR",
                        help="count the output pixels that differ from the cases in DIR")
    args = parser.parse_args()

    header = HEADER
    out = args.out or "tests/cases"
    cases = dict(CASES)
    if args.revision != "1.0":
        header += f" --revision {args.revision}"
        out = args.out or f"tests/cases_{args.revision}"
        cases.update(EDGEFIX_CASES)
    if args.revision == "codeclip":
        cases.update(CODECLIP_CASES)
    os.makedirs(out, exist_ok=True)
    names = args.only or list(cases) + ["workload"]

    for name in names:
        start = time.perf_counter()
        model = gm.StreamModel(args.range_vertices, args.revision)
        if name == "workload":
            result = model.run(workload_words())
            crc = workload_crc(result)
            write_lines(os.path.join(out, "workload_crc.hex"), [f"{c:08x}" for c in crc], header)
            summary = f"{len(crc)} line checksums, {result.normal_closes} frames"
            if args.compare:
                summary += ", " + moved_lines(os.path.join(args.compare, "workload_crc.hex"), crc)
        else:
            words = {**CASES, **EDGEFIX_CASES, **CODECLIP_CASES}[name]()
            result = model.run(words)
            counts = (result.input_beats, result.output_beats, result.frame_errors,
                      result.normal_closes)
            write_lines(os.path.join(out, f"{name}_in.hex"), words.lines(), header)
            write_lines(os.path.join(out, f"{name}_out.hex"), result.words.lines(), header)
            write_lines(os.path.join(out, f"{name}_info.hex"), [f"{c:08x}" for c in counts], header)
            summary = "beats {} in, {} out, {} frame errors, {} normal closes".format(*counts)
            if args.compare:
                summary += ", " + moved_pixels(os.path.join(args.compare, f"{name}_out.hex"),
                                               result.words)
        print(f"{name:<13} {summary}  ({time.perf_counter() - start:.2f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
