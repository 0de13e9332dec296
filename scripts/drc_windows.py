#!/usr/bin/env python3
# DRC window map

import argparse
import json
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db


class MapError(Exception):
    pass


def read_window(path, columns, rows):

    # Read the clipped file
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise MapError("%s: cannot read the GDS file (%s)" % (path, str(error).splitlines()[0]))
    if len(layout.top_cells()) != 1:
        raise MapError("%s: expected one top cell, found %d" % (path, len(layout.top_cells())))
    top = layout.top_cell()
    die = top.dbbox()
    if die.empty() or die.width() <= 0 or die.height() <= 0:
        raise MapError("%s: the file holds no shapes" % path)

    # Collect shape edges, leaving out the die boundary
    top.flatten(True)
    unit = layout.dbu
    rights, tops, lefts, bottoms = [], [], [], []
    full_width = round(die.width() / unit)
    full_height = round(die.height() / unit)
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.bbox()
            if box.width() >= full_width and box.height() >= full_height:
                continue
            rights.append(box.right)
            tops.append(box.top)
            lefts.append(box.left)
            bottoms.append(box.bottom)
    if not rights:
        raise MapError("%s: the file holds no shapes inside the die" % path)

    # Find the box that nearly every shape touches
    # Whole cells that reach past the window's halo are kept in the file, so
    # one shape in 200 may lie outside the box without moving it.
    for edges in (rights, tops, lefts, bottoms):
        edges.sort()
    trim = len(rights) // 200
    box_left = rights[trim] * unit
    box_bottom = tops[trim] * unit
    box_right = lefts[-1 - trim] * unit
    box_top = bottoms[-1 - trim] * unit

    # Place the box centre on the grid
    width = die.width() / columns
    height = die.height() / rows
    centre_x = (box_left + box_right) / 2 - die.left
    centre_y = (box_bottom + box_top) / 2 - die.bottom
    column = int(centre_x // width)
    row = int(centre_y // height)
    offset_x = centre_x - (column + 0.5) * width
    offset_y = centre_y - (row + 0.5) * height
    box_text = "(%.3f %.3f %.3f %.3f)" % (box_left, box_bottom, box_right, box_top)
    if not (0 <= column < columns and 0 <= row < rows):
        raise MapError("%s: the box %s lies outside the die" % (path, box_text))
    if abs(offset_x) > width / 4 or abs(offset_y) > height / 4:
        raise MapError("%s: the box %s does not fall on the grid (centre %.3f, %.3f um from window %d,%d)"
                       % (path, box_text, offset_x, offset_y, column, row))
    if abs(box_right - box_left) > 1.5 * width or abs(box_top - box_bottom) > 1.5 * height:
        raise MapError("%s: the box %s spans more than one window" % (path, box_text))

    die_text = "%.3f %.3f %.3f %.3f" % (die.left, die.bottom, die.right, die.top)
    return column, row, die_text


def read_report(folder):

    # Read the drc check of the report
    report_path = os.path.join(folder, "report.json")
    try:
        with open(report_path) as stream:
            report = json.load(stream)
        check = report["checks"]["drc"]
        status = check["status"]
        items = check["items"]
        figures = report["figures"]
        failures = int(figures["drc_violations"])
        stock = int(figures["drc_stock_markers"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise MapError("%s: cannot read the drc check (%s: %s)" % (report_path, type(error).__name__, error))
    if status not in ("pass", "fail"):
        raise MapError("%s: the drc check ended with status '%s'" % (report_path, status))

    # Sort failed items into rules and others
    failed_rules = set()
    other_failures = []
    for item in items:
        if item.get("status") == "pass":
            continue
        name = item.get("name", "")
        if name.startswith("rule/"):
            failed_rules.add(name[len("rule/"):])
        else:
            other_failures.append("%s: %s" % (name, item.get("text", "")))
    if status == "pass" and (failed_rules or other_failures or failures):
        raise MapError("%s: the drc check passed but lists failures" % report_path)
    if status == "fail" and not (failed_rules or other_failures):
        raise MapError("%s: the drc check failed without a failed item" % report_path)

    # Parse every marker line
    markers_path = os.path.join(folder, "drc", "violations.txt")
    markers = []
    stock_count = 0
    try:
        with open(markers_path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if not fields:
                    continue
                try:
                    if len(fields) != 5:
                        raise ValueError
                    rule = fields[0]
                    box = tuple(float(value) for value in fields[1:])
                except ValueError:
                    raise MapError("%s:%d: cannot parse '%s'" % (markers_path, number, line.rstrip()))
                if rule in failed_rules:
                    markers.append((rule, box))
                else:
                    stock_count += 1
    except OSError as error:
        raise MapError("%s: cannot read the markers (%s)" % (markers_path, error.strerror))

    # Hold the marker file to the report's figures
    if len(markers) != failures or stock_count != stock:
        raise MapError("%s: %d markers outside and %d inside the stock classes, but the report gives %d and %d"
                       % (markers_path, len(markers), stock_count, failures, stock))
    missing = sorted(failed_rules - set(rule for rule, box in markers))
    if missing:
        raise MapError("%s: failed rules without markers: %s" % (markers_path, " ".join(missing)))
    return markers, stock, other_failures


def read_wanted(path, columns, rows):
    wanted = set()
    try:
        with open(path) as text:
            for number, line in enumerate(text, 1):
                match = re.match(r"^(\d+),(\d+)(\s+\d+)?\s*$", line)
                if not match:
                    raise MapError("%s line %d: cannot read the window '%s'" % (path, number, line.rstrip()))
                window = (int(match.group(1)), int(match.group(2)))
                if not (window[0] < columns and window[1] < rows):
                    raise MapError("%s line %d: the window %d,%d lies off the grid" % ((path, number) + window))
                wanted.add(window)
    except OSError as error:
        raise MapError("%s: cannot read the windows (%s)" % (path, error.strerror))
    if not wanted:
        raise MapError("%s: no windows" % path)
    return wanted


def window_of(box, die_text, columns, rows):
    left, bottom, right, top = (float(value) for value in die_text.split())
    centre_x = (box[0] + box[2]) / 2 - left
    centre_y = (box[1] + box[3]) / 2 - bottom
    column = min(columns - 1, max(0, int(centre_x // ((right - left) / columns))))
    row = min(rows - 1, max(0, int(centre_y // ((top - bottom) / rows))))
    return column, row


def window_order(name):
    match = re.search(r"(\d+)\.gds$", name)
    return int(match.group(1)) if match else -1


def print_map(windows, columns, rows):
    for row in range(rows - 1, -1, -1):
        line = "".join("#" if (column, row) in windows else "." for column in range(columns))
        print("    %d  %s" % (row, line))
    print("       " + "".join(str(column % 10) for column in range(columns)))


def main():
    parser = argparse.ArgumentParser(description="Map the windows and markers of DRC draws.")
    parser.add_argument("folders", nargs="+", help="draw folders, each with report.json and drc/window*.gds")
    parser.add_argument("--columns", type=int, default=17)
    parser.add_argument("--rows", type=int, default=9)
    parser.add_argument("-j", "--jobs", type=int, default=1, help="files read at once")
    parser.add_argument("--windows", help="file of windows that the draws must reach, one 'column,row' a line")
    options = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    drawn = set()
    marker_total = 0
    try:
        wanted = read_wanted(options.windows, options.columns, options.rows) if options.windows else None
        with ProcessPoolExecutor(max_workers=max(1, options.jobs)) as pool:
            for folder in options.folders:
                name = os.path.basename(os.path.normpath(folder))

                # List the clipped files
                drc_folder = os.path.join(folder, "drc")
                try:
                    files = sorted((entry for entry in os.listdir(drc_folder) if entry.endswith(".gds")),
                                   key=window_order)
                except OSError as error:
                    raise MapError("%s: cannot list the clipped files (%s)" % (drc_folder, error.strerror))
                if not files:
                    raise MapError("%s: no clipped GDS file" % drc_folder)
                print("reading %s: %d files" % (name, len(files)), file=sys.stderr, flush=True)

                # Map each file to its window
                paths = [os.path.join(drc_folder, entry) for entry in files]
                results = list(pool.map(read_window, paths, [options.columns] * len(paths),
                                        [options.rows] * len(paths)))
                dies = set(die for column, row, die in results)
                if len(dies) != 1:
                    raise MapError("%s: the files give different dies: %s" % (drc_folder, "; ".join(sorted(dies))))
                windows = [(column, row) for column, row, die in results]
                if len(set(windows)) != len(windows):
                    raise MapError("%s: two files map to one window" % drc_folder)

                # Report the draw
                markers, stock, other_failures = read_report(folder)
                new = set(windows) - drawn
                drawn |= set(windows)
                marker_total += len(markers) + len(other_failures)
                print("%s: %d windows, %d new, %d markers outside the stock classes, %d stock markers"
                      % (name, len(windows), len(new), len(markers), stock))
                print("  windows: " + " ".join("%d,%d" % window for window in sorted(windows)))
                die = next(iter(dies))
                for rule, box in markers:
                    window = window_of(box, die, options.columns, options.rows)
                    print("  outside the stock classes: %s at (%.3f %.3f %.3f %.3f) in window %d,%d"
                          % ((rule,) + box + window))
                for text in other_failures:
                    print("  failed item: " + text)
    except MapError as error:
        print("error: %s" % error, file=sys.stderr)
        return 1

    # Print coverage of all draws
    total = options.columns * options.rows
    print("coverage of %d draws: %d of %d windows" % (len(options.folders), len(drawn), total))
    print_map(drawn, options.columns, options.rows)
    undrawn = [(column, row) for row in range(options.rows) for column in range(options.columns)
               if (column, row) not in drawn]
    print("never drawn (%d): %s" % (len(undrawn), " ".join("%d,%d" % window for window in undrawn)))
    if wanted is not None:
        missing = sorted(wanted - drawn, key=lambda window: (window[1], window[0]))
        print("listed windows drawn: %d of %d" % (len(wanted) - len(missing), len(wanted)))
        print("listed windows never drawn (%d): %s" % (len(missing), " ".join("%d,%d" % window for window in missing)))
    return 3 if marker_total else 0


if __name__ == "__main__":
    sys.exit(main())
