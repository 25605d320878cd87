#!/usr/bin/env python3
"""Streams a routed DEF to GDS, with the cells' and blocks' own layouts in place of their LEF views."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def lefdef_options(lyt):
    # The reader settings and layer map of the platform's technology file.
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    tree = ElementTree.parse(lyt)
    dbu = float(tree.findtext("dbu"))
    return options, dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of cells and blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    options, dbu = lefdef_options(args.lyt)
    config = options.lefdef_config
    # The reader takes relative LEF paths from the DEF's folder, so every path is made absolute.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = dbu
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"def2gds: expected one top cell, found {[cell.name for cell in tops]}")
    top = tops[0]

    # A cell that stays empty has no layout in any of the given files.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if not (allowed and allowed.fullmatch(cell.name)):
                empty.append(cell.name)
    if empty:
        sys.exit(f"def2gds: {len(empty)} cells have no layout, first {sorted(empty)[:5]}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"def2gds: wrote {args.out}, top {top.name}, {len(list(top.each_child_cell()))} cells under it")


if __name__ == "__main__":
    main()
