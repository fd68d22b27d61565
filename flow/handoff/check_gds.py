"""Read-back of the hand-off GDS in KLayout against the abstract and the netlist."""

import re
import sys

import klayout.db as kdb

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"


def main():
    gds, lef, netlist = sys.argv[1:4]
    errors = []

    layout = kdb.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["sapote_nfe"]:
        print(f"ERROR gds: top cells {tops}, expected sapote_nfe alone")
        print("CHECK FAIL gds")
        sys.exit(1)
    top = layout.cell("sapote_nfe")

    # Every cell drawn, so that no merge left a view out
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    if empty:
        errors.append(f"{len(empty)} empty cells, first {sorted(empty)[:5]}")

    # SRAMs against the netlist
    with open(netlist) as file:
        expected = len(re.findall(rf"^\s*{SRAM}\s", file.read(), re.M))
    sram = layout.cell(SRAM)
    placed = 0
    if sram is None:
        errors.append(f"no cell {SRAM}")
    else:
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == sram.cell_index())
        if placed != expected:
            errors.append(f"{placed} instances of {SRAM}, the netlist has {expected}")
        print(f"{SRAM}: {placed} instances, {sram.dbbox().width():.1f} x {sram.dbbox().height():.1f} um")

    # Outline within the abstract's size
    with open(lef) as file:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", file.read(), re.M)
    box = top.dbbox()
    print(f"sapote_nfe: {layout.cells()} cells, bounding box {box}")
    if not size:
        errors.append("no SIZE in the abstract")
    else:
        width, height = float(size.group(1)), float(size.group(2))
        if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
            errors.append(f"bounding box {box} outside the abstract's {width} x {height} um")

    for error in errors:
        print(f"ERROR gds: {error}")
    print("CHECK FAIL gds" if errors else "CHECK PASS gds")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
