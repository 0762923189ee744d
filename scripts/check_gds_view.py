import re
import sys

import pya

failures = 0


def verdict(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures += 1


# OUTLINE FROM THE ABSTRACT
try:
    with open(lef) as source:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", source.read())
    outline = (float(size.group(1)), float(size.group(2)))
except (OSError, AttributeError) as error:
    verdict("gds/outline", False, f"no SIZE in {lef}: {error}")
    outline = None

# LAYOUT
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    verdict("gds/read", False, str(error).splitlines()[0])
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
verdict("gds/top", tops == [design], f"top cells {tops[:5]}")

# Every cell below the top must have its layout, which the stream merges in from the kit. The
# kit has no layout for its SRAMs, so they stay empty cells that the chip's own SRAMs replace.
sram_names = macros.split(",")
empty = [cell.name for cell in layout.each_cell() if cell.name != design and cell.bbox().empty()]
stray = [name for name in empty if name not in sram_names]
verdict("gds/cells", not stray, f"{layout.cells()} cells, {len(stray)} empty beside the SRAMs {stray[:5]}, "
        f"SRAMs left empty {sorted(set(empty) & set(sram_names))}")

# The drawn outline may not leave the abstract's box.
if outline and design in tops:
    box = layout.cell(design).dbbox()
    inside = box.left >= -0.001 and box.bottom >= -0.001 and \
        box.right <= outline[0] + 0.001 and box.top <= outline[1] + 0.001
    verdict("gds/outline", inside, f"drawn {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
            f"abstract {outline[0]} x {outline[1]} um")

sys.exit(1 if failures else 0)
