# ============================================================================
# write_gds.py : GDS of a routed level, cells merged in
# ============================================================================

import os
import re
import sys
import tempfile

import klayout.db as db


def environment_list(name):
    return os.environ.get(name, "").split()


def read_routed_def(def_path, lyt_path, lef_paths):
    technology = db.Technology()
    technology.load(lyt_path)
    options = technology.load_layout_options

    # The technology file names its LEF relative to the DEF, which breaks
    # every via once the DEF lives elsewhere, so all LEFs are given whole
    options.lefdef_config.lef_files = lef_paths
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    return layout, technology


def rename_private_cells(path, keep_names, keep_pattern, prefix):
    """Copies a block's GDS with its own via cells renamed."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name in keep_names:
            continue
        if keep_pattern.search(cell.name):
            continue
        cell.name = prefix + cell.name
    handle, copy_path = tempfile.mkstemp(suffix=".gds")
    os.close(handle)
    layout.write(copy_path)
    return copy_path


def main():
    def_path, gds_path = sys.argv[1], sys.argv[2]
    lyt_path = os.environ["KLAYOUT_TECH"]
    lef_paths = environment_list("GDS_LEFS")
    cell_gds = environment_list("GDS_CELLS")
    block_gds = environment_list("GDS_BLOCKS")
    allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

    layout, technology = read_routed_def(def_path, lyt_path, lef_paths)
    top = layout.top_cell()

    # Cells from the LEFs are outlines only: empty them for their GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.upper().startswith("VIA"):
            cell.clear()

    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in cell_gds:
        layout.read(path, options)

    # Hardened blocks bring copies of the standard cells, which replace the
    # same cells unchanged. Their vias can share names with the top's and
    # differ, so each block's own cells get its name as a prefix.
    cell_names = set()
    for path in cell_gds:
        library = db.Layout()
        library.read(path)
        cell_names.update(cell.name for cell in library.each_cell())
    copies = []
    for path in block_gds:
        block_name = os.path.basename(os.path.dirname(os.path.abspath(path)))
        copy_path = rename_private_cells(path, cell_names, allow_empty, block_name + "_")
        copies.append(copy_path)
        layout.read(copy_path, options)
    for copy_path in copies:
        os.remove(copy_path)

    # Only the top's tree is written, and every cell in it must have a layout
    used = set(top.called_cells())
    unused = [cell.cell_index() for cell in layout.each_cell()
              if cell.cell_index() != top.cell_index() and cell.cell_index() not in used]
    layout.delete_cells(unused)

    missing = []
    for index in used:
        cell = layout.cell(index)
        if cell.is_empty() and not allow_empty.search(cell.name):
            missing.append(cell.name)
    if missing:
        sys.exit("no layout for cells: " + " ".join(sorted(missing)))

    write_options = technology.save_layout_options
    layout.write(gds_path, write_options)
    print(f"wrote {gds_path}: top {top.name}, {len(used)} cells")


if __name__ == "__main__":
    main()
