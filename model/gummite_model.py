#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gummite_model.py   Bit-exact reference model of gummite_dde
# ----------------------------------------------------------------------------

import argparse
import dataclasses
import os
import sys

# The model uses no BLAS, so its thread pool is kept to one thread.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

PITCH           = 96
KEY             = 0x4744_4445_434F_4E46
SLICE_FACTOR    = 58255
SPATIAL_FACTOR  = 7282

CONTROL_BEAT    = 0
CONTROL_END     = 2
CONTROL_RESET   = 3

REVISIONS       = ("1.0", "edgefix", "codeclip")
EDGE_FILL       = ("edgefix", "codeclip")
RESERVED_CODES  = (0x0000, 0xFFFF)

REGISTER_NAMES  = ("width", "height", "low", "span", "gate", "gain", "plateau")
RESET_REGISTERS = (1920, 1536, 0, 65535, 64, 24, 131072)

LANE_SHIFTS     = np.array([0, 16, 32, 48], dtype=np.uint64)


def clamp_register(index, value):
    value &= 0xFFFF_FFFF
    if index == 0:
        return min(max(value & ~3, 8), 1920)
    if index == 1:
        return min(max(value, 2), 1536)
    if index == 2:
        return min(value, 65534)
    if index == 3:
        return min(max(value, 1), 65535)
    if index == 4:
        return min(value, 65535)
    if index == 5:
        return min(value, 255)
    return min(value, 4194303)


def grid_columns(width):
    return (width - 1) // PITCH + 2


def grid_rows(height):
    return (height - 1) // PITCH + 2


def narrow_edges(width, height):
    return width % PITCH != 0, height % PITCH != 0


# ----------------------------------------------------------------------------
# Range mapping
# ----------------------------------------------------------------------------

@dataclasses.dataclass(frozen=True)
class RangeMapping:
    low: int
    span: int
    scale: int
    vertices: int

    @classmethod
    def from_registers(cls, low, span, vertices):
        effective = min(span, 65535 - low)
        return cls(low, effective, ((vertices - 1) << 24) // effective, vertices)

    def coordinate(self, pixels):
        q = np.clip(pixels, self.low, self.low + self.span) - self.low
        r8 = np.minimum((q * self.scale) >> 16, 256 * (self.vertices - 1) - 1)
        return r8 >> 8, r8 & 255

    def levels(self):
        r = np.arange(self.vertices, dtype=np.int64)
        return self.low + (r * self.span) // (self.vertices - 1)


# ----------------------------------------------------------------------------
# Splat
# ----------------------------------------------------------------------------

def splat(image, mapping):
    height, width = image.shape
    vertices = mapping.vertices
    columns = grid_columns(width)
    rows = grid_rows(height)
    pixels = image.astype(np.int64)

    cx, fx = np.divmod(np.arange(width, dtype=np.int64), PITCH)
    cy, fy = np.divmod(np.arange(height, dtype=np.int64), PITCH)
    ax = (PITCH - fx, fx)
    ay = (PITCH - fy, fy)
    ri, fr = mapping.coordinate(pixels)
    ar = (256 - fr, fr)

    weight = np.zeros(rows * columns * vertices, dtype=np.int64)
    total = np.zeros(rows * columns * vertices, dtype=np.int64)
    for j in (0, 1):
        for i in (0, 1):
            spatial = (np.outer(ay[j], ax[i]) * SPATIAL_FACTOR) >> 16
            cell = ((cy[:, None] + j) * columns + (cx[None, :] + i)) * vertices
            for k in (0, 1):
                corner = (spatial * ar[k]) >> 8
                index = (cell + ri + k).ravel()
                np.add.at(weight, index, corner.ravel())
                np.add.at(total, index, (corner * pixels).ravel())

    shape = (rows, columns, vertices)
    return weight.reshape(shape), total.reshape(shape)


# ----------------------------------------------------------------------------
# Grid finisher
# ----------------------------------------------------------------------------

def _outer_taps(values, empty, axis):
    # An empty or missing neighbour is replaced by the centre value.
    count = values.shape[axis]
    low = [slice(None)] * values.ndim
    high = [slice(None)] * values.ndim
    low[axis] = slice(0, count - 1)
    high[axis] = slice(1, count)
    low = tuple(low)
    high = tuple(high)

    before = values.copy()
    after = values.copy()
    before[high] = np.where(empty[low], values[high], values[low])
    after[low] = np.where(empty[high], values[low], values[high])
    return before + after


def _neighbour(values, usable, axis, step):
    # value at index + step along axis, and whether it is inside and usable
    count = values.shape[axis]
    source = [slice(None)] * values.ndim
    target = [slice(None)] * values.ndim
    source[axis] = slice(max(step, 0), count + min(step, 0))
    target[axis] = slice(max(-step, 0), count + min(-step, 0))
    moved = np.zeros_like(values)
    ok = np.zeros(values.shape, dtype=bool)
    moved[tuple(target)] = values[tuple(source)]
    ok[tuple(target)] = usable[tuple(source)]
    return moved, ok


def finish_row(weight, total, levels, fill_x=None, fill_range=None):
    empty = weight == 0
    value = np.where(empty, levels, total // np.maximum(weight, 1))

    along_x = (_outer_taps(value, empty, 0) + 2 * value + 2) >> 2
    along_x = np.where(empty, levels, along_x)

    # Edge fill along x, in the last vertex column of a narrow last cell
    # column: an empty vertex takes its left neighbour's value when that one
    # is not empty. It still counts as empty for the range blur, so it keeps
    # that value.
    filled = np.zeros_like(empty)
    if fill_x is not None:
        left, left_ok = _neighbour(value, ~empty, 0, -1)
        filled = empty & fill_x[:, None] & left_ok
        along_x = np.where(filled, left, along_x)

    blurred = (_outer_taps(along_x, empty, 1) + 2 * along_x + 2) >> 2
    blurred = np.where(empty, along_x, blurred)

    # Edge fill along range: an empty fill vertex that the x step did not
    # fill takes the x result of the range neighbour below, else above, that
    # is not empty or was filled along x
    if fill_range is not None:
        valued = ~empty | filled
        below, below_ok = _neighbour(along_x, valued, 1, -1)
        above, above_ok = _neighbour(along_x, valued, 1, 1)
        open_range = empty & ~filled & fill_range[:, None]
        blurred = np.where(open_range & below_ok, below,
                           np.where(open_range & above_ok, above, blurred))

    histogram = np.zeros(64, dtype=np.int64)
    np.add.at(histogram, (blurred >> 10).ravel(), (weight >> 10).ravel())
    return blurred, histogram


def finish_grid(weight, total, mapping, narrow=(False, False)):
    levels = mapping.levels()
    rows, columns = weight.shape[:2]
    last_column = np.arange(columns) == columns - 1
    values = np.empty_like(weight)
    histogram = np.zeros(64, dtype=np.int64)
    for row in range(rows):
        fill_x = last_column & narrow[0]
        fill_range = fill_x | (narrow[1] and row == rows - 1)
        if not fill_range.any():
            fill_x = fill_range = None
        values[row], row_histogram = finish_row(weight[row], total[row], levels, fill_x, fill_range)
        histogram += row_histogram
    return values, histogram


# ----------------------------------------------------------------------------
# Tone builder
# ----------------------------------------------------------------------------

def build_curve(histogram, plateau):
    clipped = np.minimum(histogram, plateau)
    clipped_total = int(clipped.sum())
    if clipped_total == 0:
        return None
    return (np.cumsum(clipped) * 65535) // clipped_total


def apply_curve(levels, knots):
    if knots is None:
        return levels
    k = levels >> 10
    fraction = levels & 1023
    below = np.concatenate(([0], knots))[k]
    return below + (((knots[k] - below) * fraction) >> 10)


# ----------------------------------------------------------------------------
# Slice and enhance
# ----------------------------------------------------------------------------

@dataclasses.dataclass(frozen=True)
class Grid:
    width: int
    height: int
    mapping: RangeMapping
    values: np.ndarray


def build_grid(image, mapping, revision="1.0"):
    height, width = image.shape
    weight, total = splat(image, mapping)
    narrow = narrow_edges(width, height) if revision in EDGE_FILL else (False, False)
    values, histogram = finish_grid(weight, total, mapping, narrow)
    return Grid(width, height, mapping, values), histogram


def slice_base(pixels, column, line, grid):
    xs = np.minimum(column, grid.width - 1)
    cx, fx = np.divmod(xs, PITCH)
    cy, fy = np.divmod(line, PITCH)
    ax = (PITCH - fx, fx)
    ay = (PITCH - fy, fy)
    ri, fr = grid.mapping.coordinate(pixels)
    ar = (256 - fr, fr)

    values = grid.values
    z = []
    for k in (0, 1):
        x0 = values[cy, cx, ri + k] * ax[0] + values[cy, cx + 1, ri + k] * ax[1]
        x1 = values[cy + 1, cx, ri + k] * ax[0] + values[cy + 1, cx + 1, ri + k] * ax[1]
        y = x0 * ay[0] + x1 * ay[1]
        z.append((y * SLICE_FACTOR) >> 29)
    return (z[0] * ar[0] + z[1] * ar[1]) >> 8


def enhance(pixels, base, gate, gain, knots, code_clip=False):
    detail = pixels - base
    scaled = np.where(np.abs(detail) < gate, 0, (detail * gain) >> 4)
    out = np.clip(apply_curve(base, knots) + scaled, 0, 65535)
    if code_clip:
        out = clip_codes(out)
    return out


def clip_codes(pixels):
    # The video mux reads 0x0000 and 0xFFFF as timing codes, so the code-clip
    # revision sends either with bit 0 inverted, after the clamp.
    reserved = np.isin(pixels, RESERVED_CODES)
    return np.where(reserved, pixels ^ 1, pixels)


# ----------------------------------------------------------------------------
# Beat words
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Words:
    control: np.ndarray
    tuser: np.ndarray
    tlast: np.ndarray
    data: np.ndarray

    @classmethod
    def from_lists(cls, control, tuser, tlast, data):
        return cls(np.asarray(control, dtype=np.uint8),
                   np.asarray(tuser, dtype=bool),
                   np.asarray(tlast, dtype=bool),
                   np.asarray(data, dtype=np.uint64))

    @classmethod
    def concatenate(cls, parts):
        return cls(*(np.concatenate([getattr(p, f) for p in parts])
                     for f in ("control", "tuser", "tlast", "data")))

    def __len__(self):
        return len(self.control)

    def select(self, mask):
        return Words(self.control[mask], self.tuser[mask], self.tlast[mask],
                     self.data[mask])

    def lines(self):
        top = (self.control.astype(np.int64) << 2) | (self.tuser.astype(np.int64) << 1) \
              | self.tlast.astype(np.int64)
        return [f"{t:x}{d:016x}" for t, d in zip(top.tolist(), self.data.tolist())]


def read_words(path):
    control, tuser, tlast, data = [], [], [], []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if not text:
                continue
            word = int(text, 16)
            control.append((word >> 66) & 3)
            tuser.append((word >> 65) & 1)
            tlast.append((word >> 64) & 1)
            data.append(word & 0xFFFF_FFFF_FFFF_FFFF)
    return Words.from_lists(control, tuser, tlast, data)


def unpack_pixels(data):
    return ((data[:, None] >> LANE_SHIFTS) & np.uint64(0xFFFF)).astype(np.int64)


def pack_pixels(pixels):
    return (pixels.astype(np.uint64) << LANE_SHIFTS).sum(axis=1, dtype=np.uint64)


# ----------------------------------------------------------------------------
# Stream model
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Frame:
    registers: tuple
    mapping: RangeMapping
    grid: Grid
    knots: np.ndarray
    runs: list = dataclasses.field(default_factory=list)
    line: int = 0
    column: int = 0
    damaged: bool = False

    @property
    def width(self):
        return self.registers[0]

    @property
    def height(self):
        return self.registers[1]


@dataclasses.dataclass
class Result:
    words: Words
    input_beats: int
    output_beats: int
    frame_errors: int
    normal_closes: int
    frames: list


class StreamModel:
    def __init__(self, range_vertices=8, revision="1.0"):
        if not 6 <= range_vertices <= 8:
            raise ValueError("RANGE_VERTICES must be 6 to 8")
        if revision not in REVISIONS:
            raise ValueError(f"revision must be one of {', '.join(REVISIONS)}")
        self.vertices = range_vertices
        self.revision = revision
        self.reset()

    def reset(self):
        self.written = list(RESET_REGISTERS)
        self.packet_open = False
        self.frame = None
        self.grid = None
        self.knots = None

    # ------------------------------------------------------------------------
    # Frame open and close
    # ------------------------------------------------------------------------

    def _open_frame(self, start):
        registers = tuple(self.written)
        mapping = RangeMapping.from_registers(registers[2], registers[3], self.vertices)
        self.frame = Frame(registers, mapping, self.grid, self.knots)
        self._pixels(start, 1, False)

    def _close_frame(self, normal):
        frame = self.frame
        self.frame = None
        index = self._slice_frame(frame)
        self.frames.append((frame.width, frame.height, len(index), normal))
        if normal:
            self._finish_frame(frame, index)
            self.normal_closes += 1
        else:
            self.frame_errors += 1

    def _discard_frame(self):
        frame = self.frame
        self.frame = None
        index = self._slice_frame(frame)
        self.frames.append((frame.width, frame.height, len(index), False))

    def _pixels(self, start, count, line_end):
        frame = self.frame
        frame.runs.append((start, count, frame.line, frame.column))
        frame.column += 4 * count
        if not line_end:
            return
        if frame.column != frame.width:
            frame.damaged = True
        if frame.line == frame.height - 1:
            self._close_frame(not frame.damaged)
            return
        frame.line += 1
        frame.column = 0

    def _slice_frame(self, frame):
        index = np.concatenate([np.arange(s, s + c) for s, c, _, _ in frame.runs])
        column = np.concatenate([x + 4 * np.arange(c) for _, c, _, x in frame.runs])
        line = np.concatenate([np.full(c, y) for _, c, y, _ in frame.runs])

        pixels = unpack_pixels(self.data[index])
        column = (column[:, None] + np.arange(4)).astype(np.int64)
        line = np.broadcast_to(line[:, None], pixels.shape).astype(np.int64)

        grid = frame.grid
        if grid is None or grid.width != frame.width or grid.height != frame.height:
            base = pixels
        else:
            base = slice_base(pixels, column, line, grid)
        gate, gain = frame.registers[4], frame.registers[5]
        out = enhance(pixels, base, gate, gain, frame.knots, self.revision == "codeclip")
        self.output[index] = pack_pixels(out)
        return index

    def _finish_frame(self, frame, index):
        pixels = unpack_pixels(self.data[index])
        image = pixels.reshape(frame.height, frame.width)
        self.grid, histogram = build_grid(image, frame.mapping, self.revision)
        self.knots = build_curve(histogram, frame.registers[6])

    # ------------------------------------------------------------------------
    # Beat walk
    # ------------------------------------------------------------------------

    def run(self, words):
        control, tuser, tlast, data = words.control, words.tuser, words.tlast, words.data
        self.data = data
        self.output = np.zeros(len(words), dtype=np.uint64)
        self.frame_errors = 0
        self.normal_closes = 0
        self.frames = []
        pixel = np.zeros(len(words), dtype=bool)

        # Runs of plain beats are taken whole, up to the next beat with a flag.
        count = len(words)
        flagged = np.append(np.flatnonzero(tuser | tlast | (control != CONTROL_BEAT)), count)
        framing = np.append(np.flatnonzero(tuser | (control != CONTROL_BEAT)), count)

        i = 0
        while i < count:
            kind = control[i]
            if kind == CONTROL_END:
                break
            if kind == CONTROL_RESET:
                if self.frame is not None:
                    self._discard_frame()
                self.reset()
                i += 1
                continue
            if kind != CONTROL_BEAT:
                raise ValueError(f"word {i}: unknown control {kind}")

            if tuser[i]:
                closing = self.frame is not None
                if closing:
                    self._close_frame(False)
                self.packet_open = False
                if tlast[i]:
                    if int(data[i]) == KEY:
                        self.packet_open = True
                    elif not closing:
                        self.frame_errors += 1
                else:
                    pixel[i] = True
                    self._open_frame(i)
                i += 1
                continue

            if self.packet_open:
                value = int(data[i])
                index = value >> 56
                if index < len(REGISTER_NAMES):
                    self.written[index] = clamp_register(index, value)
                self.packet_open = not tlast[i]
                i += 1
                continue

            if self.frame is not None:
                stop = flagged[np.searchsorted(flagged, i)]
                line_end = stop < count and control[stop] == CONTROL_BEAT \
                    and tlast[stop] and not tuser[stop]
                end = stop + 1 if line_end else stop
                pixel[i:end] = True
                self._pixels(i, end - i, line_end)
                i = end
                continue

            stop = framing[np.searchsorted(framing, i)]
            self.frame_errors += int(stop - i)
            i = stop
        else:
            raise ValueError("no end word")

        if self.frame is not None:
            self._discard_frame()

        keep = pixel | (control == CONTROL_RESET)
        keep[i] = True
        out = Words(control.copy(), tuser.copy(), tlast.copy(), self.output)
        out.data[control != CONTROL_BEAT] = data[control != CONTROL_BEAT]
        return Result(out.select(keep), int((control == CONTROL_BEAT).sum()),
                      int(pixel.sum()), self.frame_errors, self.normal_closes,
                      self.frames)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Run the model on an input case file.")
    parser.add_argument("input", help="NAME_in.hex")
    parser.add_argument("output", help="expected output file to write")
    parser.add_argument("info", help="info file to write")
    parser.add_argument("--range-vertices", type=int, default=8)
    parser.add_argument("--revision", choices=REVISIONS, default="1.0")
    args = parser.parse_args()

    result = StreamModel(args.range_vertices, args.revision).run(read_words(args.input))
    header = "// written by model/gummite_model.py"
    if args.revision != "1.0":
        header += f" --revision {args.revision}"
    with open(args.output, "w") as handle:
        handle.write("\n".join([header] + result.words.lines()) + "\n")
    counts = (result.input_beats, result.output_beats, result.frame_errors,
              result.normal_closes)
    with open(args.info, "w") as handle:
        handle.write("\n".join([header] + [f"{c:08x}" for c in counts]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
