# Region of the two constant drivers, run by nextpnr-ecp5 --pre-place.
# The packer feeds every constant input that it cannot fold into a LUT (the
# multipliers' RST0, CE0, SOURCE and SIGNED pins, the carry chains' first inputs)
# from one GND and one VCC cell. Their nets span the device, so the placer leaves
# them wherever they first land, which for GND was the top left corner on all
# four seeds of release 2.0, and Router1 spent two hours of seed 4 on GND arcs
# from there into the multipliers' reset pins. Both drivers now stay in a small
# region in the middle of the device, between the multiplier rows.
#
# A region and not a fixed site: with BEL set on these cells, or with bindBel,
# nextpnr 0.11 stops in its global router (assertion bel != BelId()).

REGION = ("constant_drivers", 58, 44, 64, 48)

name, x0, y0, x1, y1 = REGION
ctx.createRectangularRegion(name, x0, y0, x1, y1)
for cell in ("$PACKER_GND", "$PACKER_VCC"):
    if cell not in ctx.cells:
        raise RuntimeError(f"constant_drivers: no cell {cell} after packing")
    ctx.constrainCellToRegion(cell, name)
    print(f"constant_drivers: {cell} in X{x0}-{x1}/Y{y0}-{y1}")
