import argparse
import re
import sys
import tempfile
from pathlib import Path

import klayout.db as db

DRAWN, PIN = 0, 251  # datatypes of the platform's layer map


def tech_files(setup):
    """The LEF files that a technology set-up names, technology LEF first."""
    text = Path(setup).read_text()
    files = []
    for name in ("tech_lef", "tech_cell_lefs", "tech_macro_lefs"):
        found = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)", text, re.M)
        if not found:
            sys.exit(f"{setup} sets no {name}")
        files += found.group(1).strip("{}").split()
    return files


def macro_names(lefs):
    names = set()
    for lef in lefs:
        names.update(re.findall(r"^\s*MACRO\s+(\S+)", Path(lef).read_text(), re.M))
    return names


def read_def(def_file, lyt, lefs):
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    # The technology file names its LEF relative to the DEF's folder, so the
    # whole list is given here with full paths.
    options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(str(def_file), options)
    return layout


def block_layout(path, name, library, taken, scratch):
    """A copy of a block's GDS whose library cells are empty, so that they take
    the kit's layouts, and whose other cells have names of their own."""
    layout = db.Layout()
    layout.read(str(path))
    if not layout.has_cell(name):
        sys.exit(f"{path} has no cell {name}")
    for cell in list(layout.each_cell()):
        if cell.name == name:
            continue
        if cell.name in library:
            cell.clear()
        elif cell.name in taken:
            cell.name = f"{name}_{cell.name}"
    copy = Path(scratch) / f"{name}.gds"
    layout.write(str(copy))
    return copy


def draw_pins(cell):
    """Pin shapes are drawn on the pin purpose only. The deck reads drawn metal,
    so each pin is drawn there too, and a wire from the level above meets
    metal wherever it enters the pin."""
    layout = cell.layout()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == PIN:
            drawn = layout.layer(info.layer, DRAWN)
            cell.shapes(drawn).insert(cell.shapes(index))


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the layouts of its cells and blocks.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--tech-setup", required=True, help="the technology set-up of the level")
    parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell layouts")
    parser.add_argument("--block", nargs="*", default=[], metavar="NAME=LEF:GDS", help="hardened blocks")
    parser.add_argument("--allow-empty", default="fakeram.*", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    blocks = {}
    for entry in args.block:
        name, files = entry.split("=", 1)
        lef, gds = files.split(":", 1)
        blocks[name] = (lef, gds)
    lefs = tech_files(args.tech_setup) + [lef for lef, _ in blocks.values()]
    library = macro_names(lefs[1:])

    layout = read_def(args.def_file, args.lyt, lefs)
    top_name = re.search(r"^DESIGN\s+(\S+)", Path(args.def_file).read_text(errors="replace"), re.M).group(1)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"{args.def_file} has no design {top_name}")

    # CELL LAYOUTS
    # The reader draws each library cell from its LEF. Those drawings are
    # cleared and the GDS of the kit and of the blocks takes their place.
    for cell in layout.each_cell():
        if cell.name in library:
            cell.clear()
    for gds in args.gds:
        layout.read(gds)
    taken = {cell.name for cell in layout.each_cell()}
    with tempfile.TemporaryDirectory(dir=Path(args.out).parent) as scratch:
        for name, (_, gds) in blocks.items():
            layout.read(str(block_layout(gds, name, library, taken, scratch)))

    draw_pins(top)

    # TOP CELL ALONE
    # Only the design's own tree is kept, so cells of the kit that it does not
    # place are left out.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)
    allowed = re.compile(args.allow_empty)
    empty = sorted(cell.name for cell in result.each_cell()
                   if cell.name in library and cell.bbox().empty() and not allowed.fullmatch(cell.name))
    if empty:
        sys.exit(f"no layout for {', '.join(empty[:10])}")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    options.gds2_write_timestamps = False
    result.write(args.out, options)
    print(f"wrote {args.out}: {result.cells()} cells, top {top_name}")


if __name__ == "__main__":
    main()
