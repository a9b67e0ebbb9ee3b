"""Copy of a hardened block's GDS for merging into the level above.

ORFS merges a block's GDS into the level above by cell name, adding the
block's copy of a cell to the one already there. The block's GDS carries
its own copies of the standard cells and its own vias, so each standard
cell got its shapes twice (run top-route-3: INVx1 with 102 shapes for 51),
and a via that both levels name alike but draw differently got both
drawings (VIA_VIA45_1_2_58_58). In this copy every cell that a library
defines is left empty, to be filled by the library when merged, and every
other cell below the block is renamed with the block's name in front, so
that nothing of the level above can meet it.

Usage: macro_gds.py BLOCK_GDS BLOCK_CELL OUT_GDS LIBRARY_GDS...
"""

import sys

import klayout.db as db


def main(argv):
    if len(argv) < 5:
        print(__doc__.strip().splitlines()[-1])
        return 2
    block_gds, block_name, out_gds, libraries = argv[1], argv[2], argv[3], argv[4:]

    library_cells = {}
    for path in libraries:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            library_cells[cell.name] = path
    if not library_cells:
        print("macro_gds: the libraries hold no cell")
        return 1

    layout = db.Layout()
    layout.read(block_gds)
    block = layout.cell(block_name)
    if block is None:
        print(f"macro_gds: no cell {block_name} in {block_gds}")
        return 1
    if block_name in library_cells:
        print(f"macro_gds: the block {block_name} is a cell of {library_cells[block_name]}")
        return 1

    emptied = 0
    renamed = 0
    for cell_index in block.called_cells():
        cell = layout.cell(cell_index)
        if cell.name in library_cells:
            cell.clear()
            emptied += 1
        else:
            cell.name = f"{block_name}_{cell.name}"
            renamed += 1
    if emptied == 0:
        print(f"macro_gds: no cell below {block_name} is a library cell")
        return 1

    layout.write(out_gds)
    print(f"macro_gds: {block_name}: {emptied} library cells left empty, {renamed} own cells renamed, written to {out_gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
