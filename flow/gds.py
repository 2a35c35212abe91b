"""Stream the routed DEF to GDS with the kit's cell layouts, using KLayout."""

import argparse
import os
import sys

import klayout.db as kdb


# GDS layer numbers of the routing metals, whose pin shapes (datatype 2) also
# need the drawing datatype 0, since DRC decks read metal from that alone
METAL_LAYERS = (8, 10, 30, 50, 67, 126)
# Via1 to Via4, which must all hold shapes once the routing is streamed
VIA_LAYERS = (19, 29, 49, 66)
PIN_DATATYPE = 2
DRAWING_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef-list", required=True, help="file of LEF paths, one a line")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Reader options from the technology, with absolute LEF and map paths
    # The technology gives its map file relative to its own folder, and LEF
    # paths would count from the DEF's folder, where vias then go missing.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    with open(args.lef_list) as listing:
        lef_files = [line.strip() for line in listing if line.strip()]
    lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
    lefdef.read_lef_with_def = False
    lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), lefdef.map_file)

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts in place of the LEF views
    library_cells = {}
    libraries = []
    for path in args.gds:
        library = kdb.Layout()
        library.read(path)
        libraries.append(library)
        for cell in library.each_cell():
            library_cells.setdefault(cell.name, cell)

    missing = []
    replaced = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        source = library_cells.get(cell.name)
        if source is None:
            if not cell.is_empty() or cell.child_cells() > 0:
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    if missing:
        sys.exit("no layout for cells: " + " ".join(sorted(missing)))

    # Pin shapes on the drawing datatype too
    copied = 0
    for number in METAL_LAYERS:
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(pin_layer).each():
            top.shapes(drawing_layer).insert(shape)
            copied += 1

    # Routing vias
    # Vias whose definition the reader misses are dropped with a warning only.
    for number in VIA_LAYERS:
        index = layout.find_layer(number, DRAWING_DATATYPE)
        if index is None or top.begin_shapes_rec(index).at_end():
            sys.exit(f"no via shapes on GDS layer {number}: the routing lost its vias")

    layout.write(args.output)
    print(f"gds: {args.output}, top {top.name}, {replaced} cell layouts, {copied} pin shapes copied to drawing")


if __name__ == "__main__":
    main()
