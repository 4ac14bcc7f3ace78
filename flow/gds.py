"""GDS of the routed block: the final DEF with the kit's cell and SRAM layouts, through KLayout."""

import os
import re
import sys
from pathlib import Path

import klayout.db as db

PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
TOP = "trk_core"

# The SRAM layouts hold empty cells of their bit kit, which no DEF instance names
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?")


def kit_view(folder, name):
    local = PLATFORM / folder / name
    if local.exists():
        return local
    found = sorted(KIT.glob(f"*/{folder}/{name}"))
    if not found:
        raise SystemExit(f"no {folder} view {name} in the platform or the PDK")
    return found[0]


def main():
    def_file, gds_file = sys.argv[1:3]

    lefs = [kit_view("lef", "sg13g2_tech.lef"), kit_view("lef", "sg13g2_stdcell.lef")]
    lefs += [kit_view("lef", f"{name}.lef") for name in SRAMS]
    cell_layouts = [KIT / "sg13g2_stdcell" / "gds" / "sg13g2_stdcell.gds"]
    cell_layouts += [KIT / "sg13g2_sram" / "gds" / f"{name}.gds" for name in SRAMS]

    # Wires, vias and pins by the kit's stream map: pin shapes on datatype 2, their labels on 25
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = str(PLATFORM / "sg13g2.map")
    config.lef_files = [str(path) for path in lefs]
    config.read_lef_with_def = False
    config.macro_layout_files = [str(path) for path in cell_layouts]
    config.macro_resolution_mode = 2
    config.produce_pins = True
    config.produce_labels = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_cell_outlines = False
    config.produce_fills = True
    config.produce_lef_pins = False
    config.produce_lef_labels = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(TOP)
    if top is None:
        raise SystemExit(f"{def_file} gives no cell {TOP}")

    # Every placed master must have come with its layout
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or EMPTY_ALLOWED.fullmatch(cell.name):
            continue
        if cell.is_empty() and cell.child_cells() == 0:
            empty.append(cell.name)
    if empty:
        raise SystemExit(f"cells without a layout: {', '.join(sorted(empty)[:10])}")

    extra = [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for cell in extra:
        cell.prune_cell()

    # No dates in the stream's library and cell headers, so that one DEF gives one file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(gds_file, save)
    instances = sum(1 for _ in top.each_inst())
    labels = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 25:
            labels += top.shapes(index).size()
    print(f"{gds_file}: {len(list(layout.each_cell()))} cells, {instances} instances in {TOP}, {labels} pin labels")


if __name__ == "__main__":
    main()
