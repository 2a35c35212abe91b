"""Check that the block's GDS leaves TopMetal2 to the chip and keeps signals at Metal5."""

import argparse
import sys

import klayout.db as kdb


# IHP SG13G2 GDS layer numbers above Metal5
TOP_VIA1 = 125
TOP_METAL1 = 126
TOP_VIA2 = 133
TOP_METAL2 = 134
DRAWING = 0


def shapes_on(layout, cell, number):
    """Count the shapes on every datatype of a GDS layer, in the cell and below it."""
    count = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == number:
            count += sum(1 for _ in cell.begin_shapes_rec(index))
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--strap-width", type=float, required=True, help="TopMetal1 strap width in um")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    failures = []

    # Nothing of TopMetal2 or its via
    for name, number in (("TopMetal2", TOP_METAL2), ("TopVia2", TOP_VIA2)):
        count = shapes_on(layout, top, number)
        print(f"{name} ({number}/*): {count} shapes")
        if count:
            failures.append(f"{count} shapes on {name}")

    # TopVia1 and TopMetal1 belong to the grid, which is drawn in the top cell
    # and its via cells (named VIA_ by the DEF reader), never in a cell's layout
    for name, number in (("TopVia1", TOP_VIA1), ("TopMetal1", TOP_METAL1)):
        inside = 0
        for index in top.each_child_cell():
            cell = layout.cell(index)
            if not cell.name.startswith("VIA_"):
                inside += shapes_on(layout, cell, number)
        print(f"{name} ({number}/*) in cell layouts: {inside} shapes")
        if inside:
            failures.append(f"{inside} shapes on {name} inside cells")

    # Each TopMetal1 shape is a strap of the grid's width
    index = layout.find_layer(TOP_METAL1, DRAWING)
    if index is None:
        failures.append("no TopMetal1 grid")
    else:
        region = kdb.Region(top.begin_shapes_rec(index)).merged()
        width = round(args.strap_width / layout.dbu)
        odd = [polygon for polygon in region.each()
               if not polygon.is_box() or min(polygon.bbox().width(), polygon.bbox().height()) != width]
        print(f"TopMetal1 straps: {region.count()}, {len(odd)} of another shape or width")
        for polygon in odd[:10]:
            print(f"  {polygon.bbox().transformed(kdb.CplxTrans(layout.dbu))}")
        if odd:
            failures.append(f"{len(odd)} TopMetal1 shapes that are no {args.strap_width} um strap")
        if region.count() == 0:
            failures.append("no TopMetal1 strap")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("check_gds: " + ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
