import argparse
import fnmatch
import re
import sys

import klayout.db as db


def die_and_macros(def_file, macros):
    """The die area in microns and the number of components of each macro, from the DEF."""
    die = None
    counts = {name: 0 for name in macros}
    units = 1000
    in_components = False
    with open(def_file) as lines:
        for line in lines:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                x0, y0, x1, y1 = (int(value) for value in re.findall(r"-?\d+", line))
                die = (x0 / units, y0 / units, x1 / units, y1 / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.startswith("- "):
                master = line.split()[2]
                if master in counts:
                    counts[master] += 1
    return die, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--allow-empty", default=None)
    args = parser.parse_args()
    failures = 0

    def result(passed, message):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} handoff_gds: {message}")
        failures += 0 if passed else 1

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    result(tops == [args.design], f"top cells {' '.join(tops)} in {args.gds}")
    top = layout.cell(args.design)
    if top is None:
        return 1

    # OUTLINE
    # The DEF is the one the GDS was streamed from, and pins reach the die's edges.
    die, counts = die_and_macros(args.def_file, args.macro)
    box = top.dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    grid = layout.dbu
    matches = die is not None and all(abs(a - b) <= grid for a, b in zip(outline, die))
    result(matches, f"top cell spans {outline} um, the DEF's die {die} um")

    # MACROS
    for name in args.macro:
        cell = layout.cell(name)
        placed = 0
        empty = True
        if cell is not None:
            placed = sum(instance.cell_inst.size() for instance in top.each_inst()
                         if instance.cell_index == cell.cell_index())
            empty = cell.is_empty() or cell.bbox().empty()
        allowed = args.allow_empty is not None and fnmatch.fnmatch(name, args.allow_empty)
        layout_state = "no layout, allowed" if empty and allowed else ("no layout" if empty else "a layout")
        result(placed == counts[name] and (allowed or not empty),
               f"{name} placed {placed} times against {counts[name]} in the DEF, with {layout_state}")

    print(f"{layout.cells()} cells read")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
