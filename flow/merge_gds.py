"""GDS merge for KLayout."""

import os
import sys

import pya

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def fail(message):
    print(f"merge_gds: FAIL: {message}")
    sys.exit(1)


# Settings come from klayout -rd NAME=VALUE
def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"missing -rd {name}=...")
    return value


def main():
    def_file = setting("def_file")
    gds_file = setting("gds_file")
    kit_dir = setting("kit_dir", "build/kit")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    tech_dir = os.path.join(pdk_root, "sky130A", "libs.tech", "klayout", "tech")
    cell_gds = [
        os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds"),
        os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_sram_macros", "gds", f"{SRAM}.gds"),
    ]
    lef_files = [os.path.join(kit_dir, "lef", name) for name in (
        "sky130_fd_sc_hd.tlef", "sky130_fd_sc_hd_merged.lef", f"{SRAM}.lef")]
    for path in [def_file, os.path.join(tech_dir, "sky130A.map")] + cell_gds + lef_files:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    # Read the routed layout
    # Obstructions (the reserved met4 tracks among them) are kept out, since
    # only wires, vias and pins are metal.
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(tech_dir, "sky130A.map")
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    config.produce_blockages = False
    config.produce_obstructions = False
    layout = pya.Layout()
    print(f"merge_gds: reading {def_file}")
    layout.read(def_file, options)
    top = layout.top_cell()
    print(f"merge_gds: top cell {top.name}, {top.child_instances()} instances")

    # Replace the LEF views by the kit's layouts
    # Cells of the same name merge on reading, so each abstract is cleared
    # first and then filled from the library GDS.
    library_cells = set()
    for path in cell_gds:
        library = pya.Layout()
        library.read(path)
        library_cells.update(cell.name for cell in library.each_cell())
    cleared = 0
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in library_cells:
            cell.clear()
            cleared += 1
    for path in cell_gds:
        print(f"merge_gds: reading {path}")
        layout.read(path)
    print(f"merge_gds: {cleared} cell views replaced")

    # Check that every placed cell has a layout
    empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                    if layout.cell(instance.cell_index).is_empty()})
    if empty:
        fail(f"{len(empty)} cells without a layout, such as {', '.join(empty[:5])}")

    # Copy pin shapes to the drawing datatype
    # Pins come on datatype 16 only; a wire that ends on a pin must also see
    # the drawing layer (20), or the metal stops short of it.
    copied = 0
    for name, layer_number in METALS.items():
        pin_layer = layout.find_layer(layer_number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(layer_number, DRAWING_DATATYPE)
        for shape in top.shapes(pin_layer).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing_layer).insert(shape)
                copied += 1
    print(f"merge_gds: {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")

    # Without stream dates, so that the same database streams to the same bytes
    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(gds_file, options)
    print(f"merge_gds: wrote {gds_file} (no stream dates)")


main()
