"""Metal holes under the minimum area, for KLayout.

The detailed router does not check the minimum hole area, and in run 12 it
closed a loop of one net's met3 round a 0.096 um2 hole, which broke m3.7.
This reads a streamed layout and writes every hole in the routed metals that
is smaller than the kit's minimum, one line for each rectangle that fills it:
layer x0 y0 x1 y1, in microns. The bounds are those of the kit's rules m1.7,
m2.7, m3.7 and m4.7. The SRAM macros are black boxes to the sign-off and are
left out here too.
"""

import sys

import pya

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
# layer name, GDS layer and datatype, smallest hole area in um2
HOLE_RULES = [
    ("met1", 68, 20, 0.14),
    ("met2", 69, 20, 0.14),
    ("met3", 70, 20, 0.2),
    ("met4", 71, 20, 0.2),
]


def fail(message):
    print(f"find_holes: FAIL: {message}")
    sys.exit(1)


def main():
    gds_file = globals().get("gds_file")
    out_file = globals().get("out_file")
    top_name = globals().get("top")
    if not gds_file or not out_file or not top_name:
        fail("missing -rd gds_file=..., -rd out_file=... or -rd top=...")
    layout = pya.Layout()
    layout.read(gds_file)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {gds_file}")
    skipped = [cell.cell_index() for cell in layout.each_cell() if cell.name == SRAM]
    dbu = layout.dbu
    lines = []
    for name, number, datatype, smallest in HOLE_RULES:
        index = layout.find_layer(number, datatype)
        if index is None:
            fail(f"no {name} ({number}/{datatype}) in {gds_file}")
        shapes = top.begin_shapes_rec(index)
        if skipped:
            shapes.unselect_cells(skipped)
        region = pya.Region(shapes)
        holes = region.holes().with_area(0, int(round(smallest / dbu / dbu)), False)
        count = 0
        for hole in holes.each():
            count += 1
            area = hole.area() * dbu * dbu
            for part in hole.decompose_trapezoids(0):
                box = part.bbox()
                lines.append(f"{name} {box.left * dbu:.3f} {box.bottom * dbu:.3f} "
                             f"{box.right * dbu:.3f} {box.top * dbu:.3f} {area:.4f}")
        print(f"find_holes: {name}, {count} holes under {smallest} um2")
    with open(out_file, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    print(f"find_holes: wrote {out_file}, {len(lines)} rectangles")


main()
