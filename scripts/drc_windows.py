#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_windows.py   DRC windows that given nets cross, and their runs
# ----------------------------------------------------------------------------

import argparse
import glob
import hashlib
import json
import math
import os
import re
import statistics
import sys
import xml.etree.ElementTree as ElementTree

from compare_gds import DEFAULT_LYT, Unreadable, layer_names

WINDOW_UM = 10.0
FIT_UM = 0.01
WIRING_NAME = re.compile(r"M[2-9]|V[1-8]")
DRAW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
SEED_NOTE = re.compile(r"seed (\d+)")
SEED_FOLDER = re.compile(r"_(\d+)$")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# LEF: wire widths and via shapes
# ----------------------------------------------------------------------------

def read_lef(paths):
    """Default width of each routing layer and the layers and box of each via, in um."""
    widths, vias = {}, {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as fault:
            raise Unreadable("LEF %s: %s" % (path, fault))
        text = re.sub(r'"[^"]*"', '""', text)
        block = None
        for line in text.splitlines():
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if block is None:
                if words[0] == "LAYER" and len(words) == 2:
                    block = {"kind": "layer", "name": words[1], "type": None, "width": None}
                elif words[0] == "VIA" and len(words) >= 2 and ";" not in words:
                    block = {"kind": "via", "name": words[1], "layers": set(), "rects": []}
                elif words[0] in ("VIARULE", "MACRO", "SITE", "NONDEFAULTRULE", "UNITS", "SPACING",
                                  "PROPERTYDEFINITIONS") and ";" not in words:
                    block = {"kind": "skip", "name": words[1] if len(words) > 1 and words[0] != "UNITS" else words[0]}
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == block["name"]:
                if block["kind"] == "layer" and block["type"] == "ROUTING" and block["width"]:
                    widths[block["name"]] = block["width"]
                elif block["kind"] == "via" and block["rects"]:
                    vias[block["name"]] = {"layers": block["layers"], "rects": block["rects"]}
                block = None
            elif block["kind"] == "layer" and words[0] == "TYPE":
                block["type"] = words[1]
            elif block["kind"] == "layer" and words[0] == "WIDTH" and words[2:] == [";"] and block["width"] is None:
                block["width"] = float(words[1])
            elif block["kind"] == "via" and words[0] == "LAYER":
                block["layers"].add(words[1])
            elif block["kind"] == "via" and words[0] == "RECT":
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)][-4:]
                block["rects"].append(tuple(numbers))
    if not widths or not vias:
        raise Unreadable("LEF %s: no routing layer width or no via" % " ".join(paths))
    return widths, vias


# ----------------------------------------------------------------------------
# DEF: die, vias, rules and the listed nets' routing
# ----------------------------------------------------------------------------

def statements(handle):
    """Each statement of a DEF section joined into one line, up to its END."""
    text = []
    for line in handle:
        stripped = line.strip()
        if not text and stripped.startswith("END "):
            return
        if not stripped:
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []


def tokens_of(statement):
    return statement.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def def_via(words, units):
    """Layers and rectangles (um) of a via defined in the DEF."""
    layers, rects = set(), []
    values = {}
    index = 2
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        keyword = words[index + 1]
        if keyword == "RECT":
            layer = words[index + 2]
            numbers = [float(word) / units for word in words[index + 3:index + 11] if word not in ("(", ")")]
            layers.add(layer)
            rects.append(tuple(numbers[:4]))
            index += 11
            continue
        end = index + 2
        while end < len(words) and words[end] not in ("+", ";"):
            end += 1
        values[keyword] = words[index + 2:end]
        index = end
    if "VIARULE" in values:
        cut_width, cut_height = (float(value) / units for value in values["CUTSIZE"])
        spacing_x, spacing_y = (float(value) / units for value in values["CUTSPACING"])
        rows, columns = (int(value) for value in values["ROWCOL"])
        bottom_x, bottom_y, top_x, top_y = (float(value) / units for value in values["ENCLOSURE"])
        origin_x, origin_y = (float(value) / units for value in values.get("ORIGIN", ["0", "0"]))
        offsets = [float(value) / units for value in values.get("OFFSET", ["0"] * 4)]
        half_width = (columns * cut_width + (columns - 1) * spacing_x) / 2
        half_height = (rows * cut_height + (rows - 1) * spacing_y) / 2
        bottom, cut, top = values["LAYERS"]
        layers = {bottom, cut, top}
        for grow_x, grow_y, shift_x, shift_y in ((bottom_x, bottom_y, offsets[0], offsets[1]),
                                                  (0, 0, 0, 0),
                                                  (top_x, top_y, offsets[2], offsets[3])):
            rects.append((origin_x + shift_x - half_width - grow_x, origin_y + shift_y - half_height - grow_y,
                          origin_x + shift_x + half_width + grow_x, origin_y + shift_y + half_height + grow_y))
    if not rects:
        raise Unreadable("DEF via %s: no shapes" % words[1])
    return {"layers": layers, "rects": rects}


def oriented(rect, orient):
    corners = [(rect[0], rect[1]), (rect[2], rect[3])]
    turn = {"N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FW": lambda x, y: (y, x),
            "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x)}[orient]
    points = [turn(x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


def net_boxes(name, words, units, widths, vias, rules):
    """Boxes (layer, x1, y1, x2, y2 in um) of one net's wires, patches and vias."""
    boxes = []
    rule = None
    for index, word in enumerate(words[:-1]):
        if word == "+" and words[index + 1] == "NONDEFAULTRULE":
            rule = rules.get(words[index + 2])
            if rule is None:
                raise Unreadable("net %s: no non-default rule %s" % (name, words[index + 2]))

    index = 0
    routing = False
    layer = None
    width = 0.0
    last = None
    while index < len(words):
        word = words[index]
        if word == ";":
            break
        if word == "+":
            routing = words[index + 1] in ROUTING_STARTS
            layer, last = None, None
            index += 2
            continue
        if not routing:
            index += 1
            continue
        if word == "NEW" or layer is None:
            if word == "NEW":
                index += 1
            layer = words[index]
            if layer not in widths:
                raise Unreadable("net %s: no width for layer %s" % (name, layer))
            width = (rule or {}).get(layer, widths[layer])
            last = None
            index += 1
            continue
        if word == "TAPER":
            width = widths[layer]
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            if word == "TAPERRULE":
                width = widths[layer]
            index += 2
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else float(values[0]) / units
            y = last[1] if values[1] == "*" else float(values[1]) / units
            extension = float(values[2]) / units if len(values) > 2 else width / 2
            grow = max(width / 2, extension)
            if last is not None:
                boxes.append((layer, min(last[0], x) - grow, min(last[1], y) - grow,
                              max(last[0], x) + grow, max(last[1], y) + grow))
            last = (x, y)
            index = close + 1
        elif word == "RECT":
            close = words.index(")", index)
            delta = [float(value) / units for value in words[index + 2:close]]
            boxes.append((layer, last[0] + delta[0], last[1] + delta[1], last[0] + delta[2], last[1] + delta[3]))
            index = close + 1
        elif word == "VIRTUAL":
            close = words.index(")", index)
            values = words[index + 2:close]
            last = (float(values[0]) / units, float(values[1]) / units)
            index = close + 1
        else:
            via = vias.get(word)
            if via is None or last is None:
                raise Unreadable("net %s: via %s unknown or without a point" % (name, word))
            orient = "N"
            if index + 1 < len(words) and words[index + 1] in ORIENTS:
                orient = words[index + 1]
                index += 1
            for rect in via["rects"]:
                low_x, low_y, high_x, high_y = oriented(rect, orient)
                boxes.append((word, last[0] + low_x, last[1] + low_y, last[0] + high_x, last[1] + high_y))

            # Routing after a via goes on in the via's other metal layer
            others = sorted((via["layers"] & set(widths)) - {layer})
            if len(others) == 1:
                layer = others[0]
                width = (rule or {}).get(layer, widths[layer])
            index += 1
    return boxes


def read_def(path, wanted, widths, lef_vias):
    units, die = None, None
    vias = dict(lef_vias)
    rules = {}
    boxes = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise Unreadable("DEF %s: the die area is not a rectangle" % path)
                    die = tuple(value / units for value in numbers)
                elif words[0] == "VIAS":
                    for statement in statements(handle):
                        via_words = tokens_of(statement)
                        vias[via_words[1]] = def_via(via_words, units)
                elif words[0] == "NONDEFAULTRULES":
                    for statement in statements(handle):
                        rule_words = tokens_of(statement)
                        layers = {}
                        for index, word in enumerate(rule_words[:-3]):
                            if word == "LAYER" and rule_words[index + 2] == "WIDTH":
                                layers[rule_words[index + 1]] = float(rule_words[index + 3]) / units
                        rules[rule_words[1]] = layers
                elif words[0] == "NETS":
                    for statement in net_statements(handle, wanted):
                        net_words = tokens_of(statement)
                        name = plain(net_words[1])
                        boxes[name] = net_boxes(name, net_words, units, widths, vias, rules)
    except OSError as fault:
        raise Unreadable("DEF %s: %s" % (path, fault))
    except (ValueError, IndexError, TypeError) as fault:
        raise Unreadable("DEF %s: a statement could not be parsed (%s)" % (path, fault))
    if units is None or die is None:
        raise Unreadable("DEF %s: no units or no die area" % path)
    return die, boxes


def net_statements(handle, wanted):
    """Statements of the NETS section for the listed nets alone."""
    text = None
    for line in handle:
        stripped = line.strip()
        if text is None:
            if stripped.startswith("END NETS"):
                return
            if not stripped.startswith("- "):
                continue
            name = plain(stripped.split()[1])
            text = [stripped] if name in wanted else False
        elif text is not False:
            text.append(stripped)
        if stripped.endswith(";"):
            if text:
                yield " ".join(text)
            text = None


# ----------------------------------------------------------------------------
# Run folders and the window grid
# ----------------------------------------------------------------------------

def window_number(path):
    return int(re.search(r"window(\d+)\.gds$", path).group(1))


def read_run(folder):
    """Report, drc check, window draw and seed of one run folder."""
    run = {"folder": folder}
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as fault:
        raise Unreadable("run %s: report.json unreadable (%s)" % (folder, fault))
    check = report.get("checks", {}).get("drc")
    if not isinstance(check, dict):
        raise Unreadable("run %s: report.json has no drc check" % folder)
    run["status"] = check.get("status")
    notes = " ".join(check.get("notes", []))
    draw = DRAW_NOTE.search(notes)
    if draw is None:
        raise Unreadable("run %s: the drc check notes no window draw" % folder)
    run["drawn"], run["windows_on_die"] = int(draw.group(1)), int(draw.group(2))
    seed = SEED_NOTE.search(notes) or SEED_FOLDER.search(os.path.basename(os.path.normpath(folder)))
    run["seed"] = "seed %s" % seed.group(1) if seed else "default draw"
    run["failed_rules"] = {item["name"].split("/", 1)[1] for item in check.get("items", [])
                           if item.get("name", "").startswith("rule/") and item.get("status") != "pass"}
    streams = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".gds")}
    if len(streams) != 1:
        raise Unreadable("run %s: report.json names %d GDS inputs" % (folder, len(streams)))
    run["gds"], run["gds_digest"] = streams.popitem()
    figures = report.get("figures", {})
    run["die_size"] = (figures.get("die_width_um"), figures.get("die_height_um"))

    run["windows"] = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")), key=window_number)
    if len(run["windows"]) != run["drawn"]:
        raise Unreadable("run %s: %d window streams for the %d windows drawn"
                         % (folder, len(run["windows"]), run["drawn"]))
    return run


def window_extent(path, wiring, die_layer):
    """Inner extent of a window stream's wiring: (lowest right, highest left, lowest top, highest bottom) in um."""
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as fault:
        raise Unreadable("window %s: %s" % (path, str(fault).splitlines()[0]))
    top = layout.top_cell()
    extent = [math.inf, -math.inf, math.inf, -math.inf]
    die = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key == die_layer:
            die = top.bbox_per_layer(index).to_dtype(layout.dbu)
        if key not in wiring:
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox()
            extent[0] = min(extent[0], box.right)
            extent[1] = max(extent[1], box.left)
            extent[2] = min(extent[2], box.top)
            extent[3] = max(extent[3], box.bottom)
    if math.isinf(extent[0]):
        raise Unreadable("window %s: no wiring shapes" % path)
    return [value * layout.dbu for value in extent], die


class Grid:
    def __init__(self, die, columns, rows):
        self.left, self.bottom, self.right, self.top = die
        self.columns, self.rows = columns, rows
        self.pitch_x = (self.right - self.left) / columns
        self.pitch_y = (self.top - self.bottom) / rows

    def cell(self, column, row):
        return (self.left + column * self.pitch_x, self.bottom + row * self.pitch_y,
                self.left + (column + 1) * self.pitch_x, self.bottom + (row + 1) * self.pitch_y)

    def place(self, extent):
        """Cell of a window extent and its margins on the sides that face other cells."""
        column = min(max(int(((extent[0] + extent[1]) / 2 - self.left) // self.pitch_x), 0), self.columns - 1)
        row = min(max(int(((extent[2] + extent[3]) / 2 - self.bottom) // self.pitch_y), 0), self.rows - 1)
        low_x, low_y, high_x, high_y = self.cell(column, row)
        margins = []
        if column > 0:
            margins.append(low_x - extent[0])
        if column < self.columns - 1:
            margins.append(extent[1] - high_x)
        if row > 0:
            margins.append(low_y - extent[2])
        if row < self.rows - 1:
            margins.append(extent[3] - high_y)
        return (column, row), margins

    def crossed(self, box):
        """Cells that a box overlaps with some area."""
        _, low_x, low_y, high_x, high_y = box
        first_column = max(int((low_x - self.left) // self.pitch_x), 0)
        last_column = min(int(math.ceil((high_x - self.left) / self.pitch_x)) - 1, self.columns - 1)
        first_row = max(int((low_y - self.bottom) // self.pitch_y), 0)
        last_row = min(int(math.ceil((high_y - self.bottom) / self.pitch_y)) - 1, self.rows - 1)
        return {(column, row) for column in range(first_column, last_column + 1)
                for row in range(first_row, last_row + 1)}


def derive_grid(die, runs, names):
    """The grid from the die and the runs' window count, held to every window stream's extent."""
    counts = {run["windows_on_die"] for run in runs}
    width, height = die[2] - die[0], die[3] - die[1]
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    if counts != {columns * rows}:
        raise Unreadable("the runs count %s windows on the die, and %d x %d cells of at most %g um make %d"
                         % (", ".join(str(count) for count in sorted(counts)), columns, rows, WINDOW_UM,
                            columns * rows))
    grid = Grid(die, columns, rows)
    ten = Grid((die[0], die[1], die[0] + WINDOW_UM * columns, die[1] + WINDOW_UM * rows), columns, rows)

    wiring = {key for key, name in names.items() if WIRING_NAME.fullmatch(name)}
    die_layers = [key for key, name in names.items() if name == "DIEAREA"]
    if not wiring or len(die_layers) != 1:
        raise Unreadable("the layer map names no wiring layers or no single DIEAREA layer")
    placed = []
    for run in runs:
        cells = {}
        for path in run["windows"]:
            extent, window_die = window_extent(path, wiring, die_layers[0])
            if window_die is None or any(abs(a - b) > FIT_UM for a, b in zip(
                    (window_die.left, window_die.bottom, window_die.right, window_die.top), die)):
                raise Unreadable("window %s: its die area differs from the DEF's" % path)
            cell, margins = grid.place(extent)
            if cell in cells:
                raise Unreadable("run %s: windows %s and %s share cell %d,%d"
                                 % (run["folder"], os.path.basename(cells[cell]), os.path.basename(path), *cell))
            cells[cell] = path
            placed.append((run, path, cell, margins, ten.place(extent)[1]))
        run["cells"] = cells

    # Every window is its cell grown by one halo, the median margin
    margins = [margin for _, _, _, window_margins, _ in placed for margin in window_margins]
    halo = round(statistics.median(margins), 2)
    if not 0 <= halo < min(grid.pitch_x, grid.pitch_y) / 4:
        raise Unreadable("the window margins give a halo of %.3f um" % halo)
    misfits = [(path, max(window_margins)) for _, path, _, window_margins, _ in placed
               if window_margins and max(window_margins) > halo + FIT_UM]
    ten_fits = sum(1 for *_, ten_margins in placed if not ten_margins or max(ten_margins) <= halo + FIT_UM)
    grid.halo = halo
    grid.text = [
        "die (%.3f, %.3f) to (%.3f, %.3f) um from the DEF, the same in every window stream" % die,
        "grid %d x %d = %d cells of %.3f x %.3f um: the die split evenly into ceil(%.3f / %g) columns and "
        "ceil(%.3f / %g) rows, as many as the runs' %d windows"
        % (columns, rows, columns * rows, grid.pitch_x, grid.pitch_y, width, WINDOW_UM, height, WINDOW_UM,
           columns * rows),
        "a window stream holds the shapes that touch its cell grown by %.2f um, the median margin of its M2 to M9 "
        "and V1 to V8 shapes over %d inner cell sides (largest %.3f um)" % (halo, len(margins), max(margins)),
        "%d of %d window streams fit their cells within %.2f um; a %g um pitch from the die corner would fit %d"
        % (len(placed) - len(misfits), len(placed), FIT_UM, WINDOW_UM, ten_fits),
    ]
    for path, margin in misfits:
        grid.text.append("window %s does not fit: a margin of %.3f um" % (path, margin))

    # A window that does not fit checked no known cell
    misfit_paths = {path for path, _ in misfits}
    for run, path, cell, _, _ in placed:
        if path in misfit_paths:
            del run["cells"][cell]
    grid.misfits = misfits
    return grid


# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------

def markers(path, failed_rules):
    """Markers of a window's report: all, and those of rules that the run judged broken."""
    try:
        report = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as fault:
        raise Unreadable("window report %s: %s" % (path, fault))
    total = outside = 0
    items = report.find("items")
    if items is None:
        raise Unreadable("window report %s: no items" % path)
    for item in items.iter("item"):
        total += 1
        if (item.findtext("category") or "").strip("'") in failed_rules:
            outside += 1
    return total, outside


def stand_in_verdict(folder, name, box):
    """None when the stand-in comparison of a window passed on its box, else the fault."""
    path = os.path.join(folder, "verdict.txt")
    try:
        lines = open(path).read().splitlines()
    except OSError as fault:
        return "window %s: its stand-in verdict cannot be read (%s)" % (name, fault)
    header = re.search(r"window (\S+), box (\S+) (\S+) (\S+) (\S+) um", lines[0] if lines else "")
    if not header or header.group(1) != name:
        return "window %s: %s names another window or no box" % (name, path)
    if any(abs(float(header.group(index + 2)) - box[index]) > FIT_UM for index in range(4)):
        return "window %s: the stand-in checked another box than %s" % (name, " ".join("%.3f" % v for v in box))
    if lines[-1] != "drc_window_compare: PASS window %s" % name:
        return "window %s: its stand-in did not pass (%s)" % (name, lines[-1][:80])
    return None


def table(rows, headings):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    return "\n".join("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
                     for row in [headings] + rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF: wire widths and vias")
    parser.add_argument("--runs", nargs="+", required=True, help="sign-off run folders with a drc check")
    parser.add_argument("--gds", help="the stream that every run must have checked")
    parser.add_argument("--lyt", default=DEFAULT_LYT, help="KLayout technology file whose layer map names the layers")
    parser.add_argument("--stand-in", action="append", default=[], metavar="COLUMN,ROW=FOLDER",
                        help="a window that no run checked, with the folder of its own stand-in comparison "
                             "(scripts/drc_window_compare.py)")
    parser.add_argument("--print-box", metavar="COLUMN,ROW",
                        help="print the window's box, its cell grown by the halo, in um, and stop")
    args = parser.parse_args()

    failures = []
    try:
        names = layer_names(args.lyt)
        with open(args.nets) as handle:
            wanted = [plain(line.split("#", 1)[0].strip()) for line in handle]
        wanted = list(dict.fromkeys(name for name in wanted if name))
        if not wanted:
            raise Unreadable("%s lists no net" % args.nets)
        widths, vias = read_lef(args.lef)
        die, boxes = read_def(args.def_file, set(wanted), widths, vias)
        runs = [read_run(folder) for folder in args.runs]
        grid = derive_grid(die, runs, names)
    except (OSError, Unreadable) as fault:
        print("drc_windows: FAIL %s" % fault)
        return 1
    if args.print_box:
        try:
            column, row = (int(value) for value in args.print_box.split(","))
        except ValueError:
            print("drc_windows: FAIL window %s is not COLUMN,ROW" % args.print_box)
            return 1
        low_x, low_y, high_x, high_y = grid.cell(column, row)
        print("%.3f %.3f %.3f %.3f" % (low_x - grid.halo, low_y - grid.halo, high_x + grid.halo, high_y + grid.halo))
        return 0
    stand_ins = {}
    for item in args.stand_in:
        name, _, folder = item.partition("=")
        stand_ins[name] = folder
    for line in grid.text:
        print("drc_windows: %s" % line)
    if grid.misfits:
        failures.append("%d window streams do not fit the grid" % len(grid.misfits))

    # Windows that the nets cross
    crossed = {}
    for name in wanted:
        if name not in boxes:
            failures.append("net %s is not in %s" % (name, args.def_file))
        elif not boxes[name]:
            failures.append("net %s has no routing in %s" % (name, args.def_file))
        for box in boxes.get(name, []):
            for cell in grid.crossed(box):
                crossed.setdefault(cell, set()).add(name)
    print("drc_windows: the %d nets of %s cross %d of the %d windows in %s"
          % (len(wanted), args.nets, len(crossed), grid.columns * grid.rows, args.def_file))

    # Runs: the same stream, a passed drc check
    digests = {run["gds_digest"] for run in runs}
    if len(digests) > 1:
        failures.append("the runs checked %d different streams" % len(digests))
    if args.gds:
        with open(args.gds, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        for run in runs:
            if run["gds_digest"] != digest:
                failures.append("run %s checked another stream than %s" % (run["folder"], args.gds))
    for run in runs:
        print("drc_windows: run %s, %s, drc %s, %d of %d windows, %s"
              % (run["folder"], run["seed"], run["status"], run["drawn"], run["windows_on_die"], run["gds"]))
        if run["status"] != "pass":
            failures.append("run %s: its drc check did not pass (%s)" % (run["folder"], run["status"]))
        width, height = run["die_size"]
        if width is not None and max(abs(width - die[2] + die[0]), abs(height - die[3] + die[1])) > FIT_UM:
            failures.append("run %s: a die of %.3f x %.3f um, not the DEF's" % (run["folder"], width, height))

    # Each crossed window, the runs that checked it
    rows = []
    unchecked = []
    stand_in_cells = []
    for cell in sorted(crossed, key=lambda cell: (cell[1], cell[0])):
        low_x, low_y, high_x, high_y = grid.cell(*cell)
        checks = []
        for run in runs:
            path = run["cells"].get(cell)
            if path is None:
                continue
            try:
                total, outside = markers(path[:-len(".gds")] + ".lyrdb", run["failed_rules"])
            except Unreadable as fault:
                failures.append(str(fault))
                continue
            checks.append((run, os.path.basename(path), total, outside))
        net_list = sorted(crossed[cell])
        nets = ", ".join(net_list[:2]) + (" and %d more" % (len(net_list) - 2) if len(net_list) > 2 else "")
        name = "%d,%d" % cell
        if not checks and name in stand_ins:
            box = (low_x - grid.halo, low_y - grid.halo, high_x + grid.halo, high_y + grid.halo)
            folder = stand_ins.pop(name)
            verdict = stand_in_verdict(folder, name, box)
            if verdict is None:
                stand_in_cells.append(cell)
                rows.append([name, "%.3f-%.3f" % (low_x, high_x), "%.3f-%.3f" % (low_y, high_y), nets,
                             "own stand-in", "%s/verdict.txt" % folder, "", ""])
                continue
            failures.append(verdict)
        if not checks:
            unchecked.append(cell)
            rows.append(["%d,%d" % cell, "%.3f-%.3f" % (low_x, high_x), "%.3f-%.3f" % (low_y, high_y), nets,
                         "unchecked", "", "", ""])
        for number, (run, window, total, outside) in enumerate(checks):
            rows.append(["%d,%d" % cell if number == 0 else "", "%.3f-%.3f" % (low_x, high_x) if number == 0 else "",
                         "%.3f-%.3f" % (low_y, high_y) if number == 0 else "", nets if number == 0 else "",
                         run["seed"], "%s/drc/%s" % (run["folder"], window), total, outside])
    print(table(rows, ["window", "x um", "y um", "nets", "checked by", "window stream", "markers",
                       "outside stock"]))
    print("drc_windows: markers are those of each window's report, its halo included; outside stock are those of "
          "rules that the run's drc check failed")

    if unchecked:
        failures.append("%d of %d windows unchecked: %s" % (len(unchecked), len(crossed),
                                                            " ".join("%d,%d" % cell for cell in unchecked)))
    for name in sorted(stand_ins):
        failures.append("the stand-in of window %s is not needed: a run checked it, or the nets do not cross it"
                        % name)
    if stand_in_cells:
        print("drc_windows: %d windows were checked by no run and only by the own stand-in, which compares the "
              "flow's deck on the window with the released layout's: %s"
              % (len(stand_in_cells), " ".join("%d,%d" % cell for cell in stand_in_cells)))
    for failure in failures:
        print("drc_windows: FAIL %s" % failure)
    if failures:
        return 1
    print("drc_windows: PASS every window that the nets cross (%d) was checked, by %s%s"
          % (len(crossed), ", ".join(sorted({row[4] for row in rows if row[4] and row[4] != "own stand-in"})),
             " and the own stand-in (%d)" % len(stand_in_cells) if stand_in_cells else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
