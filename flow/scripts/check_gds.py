# Opens a hand-off GDS in KLayout and checks its top cell and its slice cells
#
# klayout -zz -r check_gds.py -rd gds=FILE -rd top=CELL -rd size="W H" [-rd block=CELL
#   -rd block_count=N -rd block_filled=0|1] -rd report=FILE
import sys

import pya

block = globals().get("block", "")
failures = []
lines = []


def note(line):
    lines.append(line)
    print(line)


def fail(what):
    failures.append(what)
    note("FAIL " + what)


def finish():
    verdict = "FAIL" if failures else "PASS"
    note(f"check_gds: {verdict} {gds}" + (f", {len(failures)} failures" if failures else ""))
    with open(report, "w") as file:
        file.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


note(f"check_gds {gds}")
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"KLayout cannot read {gds}: {error}")
    finish()

tops = [cell.name for cell in layout.top_cells()]
note(f"top cells: {' '.join(tops)}, {layout.cells()} cells, dbu {layout.dbu} um")
if tops != [top]:
    fail(f"top cells {tops}, expected exactly [{top}]")
    finish()
top_cell = layout.cell(top)

# Every shape must lie inside the die, which starts at the origin.
width, height = (float(value) for value in size.split())
box = top_cell.dbbox()
note(f"{top}: bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, die {width:.3f} x {height:.3f} um")
if box.empty() or box.left < -1e-6 or box.bottom < -1e-6 or box.right > width + 1e-6 or box.top > height + 1e-6:
    fail(f"{top} reaches outside its die")

# A slice cell is either filled with the slice's own GDS or left as an empty cell that
# integration fills by name.
if block:
    block_cell = layout.cell(block)
    if block_cell is None:
        fail(f"no cell {block}")
        finish()
    placed = sum(instance.size() for instance in top_cell.each_inst() if instance.cell_index == block_cell.cell_index())
    filled = not block_cell.bbox().empty()
    note(f"{block}: {placed} placed in {top}, {'filled' if filled else 'empty'}")
    if placed != int(block_count):
        fail(f"{placed} {block} cells placed, expected {block_count}")
    if filled != (block_filled == "1"):
        fail(f"{block} is {'filled' if filled else 'empty'}, expected {'filled' if block_filled == '1' else 'empty'}")

finish()
