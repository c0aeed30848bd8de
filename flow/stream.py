# Falcon-SISO GDS stream-out

import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: stream.py DEF GDS TOP")
    def_file, gds_file, top_name = sys.argv[1:]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    masters = [
        "RM_IHPSG13_1P_512x64_c2_bm_bist",
        "RM_IHPSG13_1P_512x32_c2_bm_bist",
        "RM_IHPSG13_2P_256x32_c2_bm_bist",
    ]

    # Read the DEF with absolute LEF paths
    # The LEF paths are given in full, because paths relative to the DEF's
    # folder lose every signal via with only a warning.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = [
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    ] + [os.path.join(kit, "sg13g2_sram", "lef", master + ".lef") for master in masters]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    layout = db.Layout()
    print(f"stream: reading {def_file}")
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"stream: no cell {top_name} in {def_file}")

    # Empty the cell abstracts and read the cells' own layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    layout.read(os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
    for master in masters:
        layout.read(os.path.join(kit, "sg13g2_sram", "gds", master + ".gds"))

    # Copy the top's tree alone
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(top_name).copy_tree(layout.cell(top_name))

    # Fail on a placed cell without a layout, or an orphan
    # Only the top's own children are judged, because the kit's SRAM layouts
    # hold empty marker cells of their own.
    errors = 0
    top_cell = output.cell(top_name)
    for index in top_cell.each_child_cell():
        cell = output.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA_"):
            print(f"stream: error: cell {cell.name} has no layout")
            errors += 1
    for cell in output.each_cell():
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"stream: error: orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"stream: {errors} errors, no GDS written")

    output.write(gds_file)
    print(f"stream: wrote {gds_file} with {output.cells()} cells")


if __name__ == "__main__":
    main()
