#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_gds.py   Two GDS streams compared by record or by layer
# ----------------------------------------------------------------------------
# A GDS stream carries the time at which it was written in the header of the
# library (BGNLIB) and of every structure (BGNSTR), so a layout streamed
# again gives another sha256 digest. This compares every record of the two
# streams, type and content, except those two records' dates, and exits 1 at
# the first difference or a stream that cannot be read.
#
# With --layers or --allowed the streams are compared layer by layer instead,
# each layer's shapes as a multiset, so that the order of the records does
# not matter.

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

DATED = (0x01, 0x05)  # BGNLIB, BGNSTR: twelve 2-byte date fields and nothing else
ENDLIB = 0x04

PLATFORM_DIR = os.environ.get("PLATFORM_DIR") or os.path.join(
    os.environ.get("FLOW_HOME") or "/opt/orfs/flow", "platforms", "asap7")
DEFAULT_LYT = os.path.join(PLATFORM_DIR, "KLayout", "asap7.lyt")
MAP_ENTRY = re.compile(r"'\s*([^':;]+?)\s*:\s*(\d+)/(\d+)\s*'")
ROUTING_NAME = re.compile(r"[MV]\d+")
RANGE = re.compile(r"([A-Za-z]+)(\d+)\s*(?:-|\.\.)\s*(?:\1)?(\d+)")
NUMBERED = re.compile(r"(\d+)/(\d+)")
EXAMPLES = 5


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Record by record
# ----------------------------------------------------------------------------

def records(path):
    """Offset, record type and content of each record, up to ENDLIB."""
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError("%s: a record header is cut at byte %d" % (path, offset))
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4 or offset + length > len(data):
            raise ValueError("%s: record of length %d at byte %d" % (path, length, offset))
        if kind in DATED and length != 28:
            raise ValueError("%s: dated record of length %d at byte %d" % (path, length, offset))
        yield offset, kind, b"" if kind in DATED else data[offset + 4:offset + length]
        offset += length
        if kind == ENDLIB:
            return
    raise ValueError("%s: no ENDLIB record" % path)


def compare_records(first_path, second_path):
    count = 0
    try:
        first = records(first_path)
        second = records(second_path)
        for one, other in zip(first, second):
            count += 1
            if one[1:] != other[1:]:
                print("compare_gds: FAIL record %d differs (byte %d, type 0x%02x, against byte %d, type 0x%02x)"
                      % (count, one[0], one[1], other[0], other[1]))
                return 1
        if next(first, None) is not None or next(second, None) is not None:
            print("compare_gds: FAIL the streams hold different numbers of records")
            return 1
    except (OSError, ValueError) as fault:
        print("compare_gds: FAIL %s" % fault)
        return 1
    print("compare_gds: PASS %d records equal, the dates of the library and structure headers left out" % count)
    return 0


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------

def layer_names(lyt_path):
    """Name of each (layer, datatype): the LEF/DEF map's, else the layer properties'."""
    try:
        technology = ElementTree.parse(lyt_path).getroot()
    except (OSError, ElementTree.ParseError) as fault:
        raise Unreadable("layer map %s: %s" % (lyt_path, fault))
    names = {}
    for mapping in technology.iter("layer-map"):
        for name, layer, datatype in MAP_ENTRY.findall(mapping.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise Unreadable("layer map %s: no LEF/DEF layer map" % lyt_path)

    properties_file = technology.findtext("layer-properties_file")
    if properties_file:
        path = os.path.join(os.path.dirname(lyt_path), properties_file)
        try:
            properties = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as fault:
            raise Unreadable("layer properties %s: %s" % (path, fault))
        for entry in properties.iter("properties"):
            source = NUMBERED.match(entry.findtext("source") or "")
            title = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            if source and title:
                names.setdefault((int(source.group(1)), int(source.group(2))), title)
    return names


def allowed_layers(text, names):
    by_name = {}
    for key, name in names.items():
        by_name.setdefault(name, key)
    wanted = set()
    for item in (part.strip() for part in text.split(",")):
        if not item:
            continue
        numbered = NUMBERED.fullmatch(item)
        if numbered:
            wanted.add((int(numbered.group(1)), int(numbered.group(2))))
            continue
        span = RANGE.fullmatch(item)
        if span:
            prefix, low, high = span.group(1), int(span.group(2)), int(span.group(3))
            if low > high:
                raise Unreadable("allowed layers: %s runs backwards" % item)
            listed = ["%s%d" % (prefix, number) for number in range(low, high + 1)]
        else:
            listed = [item]
        for name in listed:
            if name not in by_name:
                raise Unreadable("allowed layers: the layer map names no layer %s" % name)
            wanted.add(by_name[name])
    if not wanted:
        raise Unreadable("allowed layers: the list is empty")
    return wanted


def layer_text(key, names):
    return names.get(key) or "%d/%d" % key


# ----------------------------------------------------------------------------
# Shapes and placements
# ----------------------------------------------------------------------------

# Geometry and label text only: the stream's properties (net names) are left out
def shape_key(shape, trans=None):
    if shape.is_text():
        text = shape.text if trans is None else shape.text.transformed(trans)
        place = text.trans
        return ("text", text.string, place.disp.x, place.disp.y, place.rot, place.is_mirror(), text.size)
    if shape.is_path():
        path = shape.path if trans is None else shape.path.transformed(trans)
        return ("path", path.width, path.bgn_ext, path.end_ext, path.round,
                tuple((point.x, point.y) for point in path.each_point()))
    if shape.is_box():
        box = shape.box if trans is None else shape.box.transformed(trans)
        return ("box", box.left, box.bottom, box.right, box.top)
    polygon = shape.polygon if trans is None else shape.polygon.transformed(trans)
    if polygon.is_box():
        box = polygon.bbox()
        return ("box", box.left, box.bottom, box.right, box.top)
    return ("polygon", str(polygon))


def placement_key(instance):
    trans = instance.cplx_trans
    key = (instance.cell.name, trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror(), trans.mag)
    if instance.is_regular_array():
        key += (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
    return key


def placement_text(key):
    name, x, y, angle, mirror, magnification = key[:6]
    text = "%s at (%d, %d) dbu, R%g%s" % (name, x, y, angle, " mirrored" if mirror else "")
    if magnification != 1:
        text += " x%g" % magnification
    if len(key) > 6:
        text += ", array %d x %d" % key[10:12]
    return text


class Stream:
    """Shapes of a stream by layer: the top cell with its vias flattened, and every other cell."""

    def __init__(self, path, top_name, names):
        import klayout.db as db

        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as fault:
            raise Unreadable("%s: %s" % (path, str(fault).splitlines()[0]))
        if top_name:
            top = layout.cell(top_name)
            if top is None:
                raise Unreadable("%s: no cell %s" % (path, top_name))
        else:
            tops = layout.top_cells()
            if len(tops) != 1:
                raise Unreadable("%s: %d top cells, name one with --top" % (path, len(tops)))
            top = tops[0]
        self.top_name = top.name
        self.dbu = layout.dbu
        indexes = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
                   for index in layout.layer_indexes()}
        self.keys = set(indexes.values())
        routing = {key for key in self.keys if ROUTING_NAME.fullmatch(names.get(key, ""))}

        # A via cell holds metal and cut shapes alone. Its placements are
        # wiring, so they are counted on their layers, not as placements.
        self.via_shapes = {}
        for cell in layout.each_cell():
            if cell.cell_index() == top.cell_index() or cell.child_cells() > 0:
                continue
            used = [index for index in indexes if not cell.shapes(index).is_empty()]
            if used and all(indexes[index] in routing for index in used):
                self.via_shapes[cell.cell_index()] = [(indexes[index], shape, shape_key(shape)) for index in used
                                                      for shape in cell.shapes(index).each()]

        self.top = collections.defaultdict(collections.Counter)
        for index, key in indexes.items():
            counter = self.top[key]
            for shape in top.shapes(index).each():
                counter[shape_key(shape)] += 1
        self.placements = collections.Counter()
        self.vias = 0
        for instance in top.each_inst():
            shapes = self.via_shapes.get(instance.cell_index)
            if shapes is None:
                self.placements[placement_key(instance)] += 1
                continue
            for trans in instance.cell_inst.each_cplx_trans():
                self.vias += 1
                shift = trans.disp
                plain = trans.is_unity() or (trans.angle == 0 and not trans.is_mirror() and trans.mag == 1)
                for key, shape, local in shapes:
                    if plain and local[0] == "box":
                        self.top[key][("box", local[1] + shift.x, local[2] + shift.y,
                                       local[3] + shift.x, local[4] + shift.y)] += 1
                    else:
                        self.top[key][shape_key(shape, trans)] += 1

        # Every other cell by name, with the layers of its whole tree
        self.cells = {}
        self.cell_layers = {}
        for cell in layout.each_cell():
            if cell.cell_index() == top.cell_index():
                continue
            content = {}
            for index, key in indexes.items():
                shapes = collections.Counter(shape_key(shape) for shape in cell.shapes(index).each())
                if shapes:
                    content[key] = shapes
            children = collections.Counter(placement_key(instance) for instance in cell.each_inst())
            self.cells[cell.name] = (content, children)
            self.cell_layers[cell.name] = {key for index, key in indexes.items()
                                           if not cell.bbox_per_layer(index).empty()}


def counter_total(counter):
    return sum(counter.values())


def table(rows, headings):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    lines = []
    for row in [headings] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def compare_layers(first_path, second_path, names, allowed, top_name):
    try:
        first = Stream(first_path, top_name, names)
        second = Stream(second_path, top_name, names)
    except Unreadable as fault:
        print("compare_gds: FAIL %s" % fault)
        return 1
    failures = []
    if first.top_name != second.top_name:
        failures.append("the top cells differ (%s against %s)" % (first.top_name, second.top_name))
    if first.dbu != second.dbu:
        failures.append("the database units differ (%g against %g um)" % (first.dbu, second.dbu))

    # Placements in the top cell, vias left out
    only_first = first.placements - second.placements
    only_second = second.placements - first.placements
    moved_cells = {key[0] for key in only_first} | {key[0] for key in only_second}

    # Cells compared by name, layer by layer
    empty = ({}, collections.Counter())
    cell_names = sorted(set(first.cells) | set(second.cells))
    differing = collections.defaultdict(set)
    changed_cells = set()
    for name in cell_names:
        one, other = first.cells.get(name, empty), second.cells.get(name, empty)
        for key in set(one[0]) | set(other[0]):
            if one[0].get(key) != other[0].get(key):
                differing[key].add(name)
                changed_cells.add(name)
        if one[1] != other[1]:
            changed_cells.add(name)
            moved_cells |= {key[0] for key in (one[1] - other[1]) + (other[1] - one[1])}

    keys = sorted(first.keys | second.keys | set(differing))
    rows = []
    changed = []
    for key in keys:
        top_one, top_other = first.top.get(key, collections.Counter()), second.top.get(key, collections.Counter())
        cells_one = sum(counter_total(content[0].get(key, {})) for content in first.cells.values())
        cells_other = sum(counter_total(content[0].get(key, {})) for content in second.cells.values())
        if not (top_one or top_other or cells_one or cells_other):
            continue
        placed = sorted(name for name in moved_cells
                        if key in first.cell_layers.get(name, set()) | second.cell_layers.get(name, set()))
        top_equal = top_one == top_other
        reasons = []
        if not top_equal:
            reasons.append("top")
        if differing.get(key):
            reasons.append("cells")
        if placed:
            reasons.append("placements")
        if reasons:
            changed.append(key)
        rows.append(["%d/%d" % key, names.get(key, ""), counter_total(top_one), counter_total(top_other),
                     "equal" if top_equal else "differs", cells_one, cells_other,
                     "%d differ" % len(differing[key]) if differing.get(key) else "equal",
                     "%d kinds" % len(placed) if placed else "equal",
                     ", ".join(reasons) if reasons else "no"])

    print("compare_gds: layers of %s (first) and %s (second), top cell %s"
          % (first_path, second_path, first.top_name))
    print("compare_gds: top counts the top cell's shapes with its via cells flattened into it (%d and %d vias);"
          % (first.vias, second.vias))
    print("compare_gds: cells counts the shapes of every other cell, each once, compared cell by cell")
    print(table(rows, ["layer", "name", "top first", "top second", "top", "cells first", "cells second",
                       "cells", "placements", "changed"]))
    print()
    print("placements in %s: %d and %d, %d only in the first, %d only in the second (vias counted on their layers)"
          % (first.top_name, counter_total(first.placements), counter_total(second.placements),
             counter_total(only_first), counter_total(only_second)))
    for title, difference in (("only in the first", only_first), ("only in the second", only_second)):
        for key in sorted(difference)[:EXAMPLES]:
            print("  %s: %s" % (title, placement_text(key)))
    cells_first, cells_second = set(first.cells) - set(second.cells), set(second.cells) - set(first.cells)
    cells_both = changed_cells - cells_first - cells_second
    print("cells: %d and %d, %d only in the first, %d only in the second, %d in both that differ"
          % (len(first.cells), len(second.cells), len(cells_first), len(cells_second), len(cells_both)))
    for title, group in (("only in the first", cells_first), ("only in the second", cells_second),
                         ("differs", cells_both)):
        for name in sorted(group)[:EXAMPLES]:
            print("  %s: %s" % (title, name))
    print("changed layers: %s" % (", ".join(layer_text(key, names) for key in changed) or "none"))

    if allowed is not None:
        outside = [key for key in changed if key not in allowed]
        if outside:
            failures.append("layers outside the allowed list changed: %s"
                            % ", ".join(layer_text(key, names) for key in outside))
        if only_first or only_second:
            failures.append("the top cell's placements differ (%d only in the first, %d only in the second)"
                            % (counter_total(only_first), counter_total(only_second)))
    for failure in failures:
        print("compare_gds: FAIL %s" % failure)
    if failures:
        return 1
    if allowed is not None:
        print("compare_gds: PASS %d changed layers, all allowed (%s), and the top cell's %d placements equal"
              % (len(changed), ", ".join(layer_text(key, names) for key in sorted(allowed)),
                 counter_total(first.placements)))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--layers", action="store_true", help="compare layer by layer instead of record by record")
    parser.add_argument("--allowed", help="layers that may change, by the layer map's names or as L/D, "
                                          "ranges such as M1-M5; fails on any other change and on moved placements")
    parser.add_argument("--lyt", default=DEFAULT_LYT, help="KLayout technology file whose layer map names the layers")
    parser.add_argument("--top", help="top cell, when a stream has more than one")
    args = parser.parse_args()

    if not (args.layers or args.allowed is not None):
        return compare_records(args.first, args.second)
    try:
        names = layer_names(args.lyt)
        allowed = allowed_layers(args.allowed, names) if args.allowed is not None else None
    except Unreadable as fault:
        print("compare_gds: FAIL %s" % fault)
        return 1
    return compare_layers(args.first, args.second, names, allowed, args.top)


if __name__ == "__main__":
    sys.exit(main())
