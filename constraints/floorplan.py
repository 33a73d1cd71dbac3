# nextpnr-ecp5 pre-place script: one horizontal band of the device per CFR pass
#
# The LFE5U-85F has three rows of 52 multipliers (Y 10, 34 and 58) and four
# rows of 52 EBRs (Y 22, 46, 70 and 82). Each pass needs 37 multipliers and 10
# EBRs, so each gets the band around one multiplier row. Pass 1 and the
# composite front share the band nearest the link pins, and the output stage
# and DAC transmitter stay free to follow the DAC pins on the lower right.

BANDS = [
    ("band_pass1", 44, 73, ("g_pass[0].", "front.")),
    ("band_pass2", 20, 49, ("g_pass[1].",)),
    ("band_pass3", 0, 25, ("g_pass[2].",)),
]

placed = {}
for region, y0, y1, prefixes in BANDS:
    ctx.createRectangularRegion(region, 0, y0, 126, y1)
    placed[region] = 0

for name, cell in ctx.cells:
    for region, y0, y1, prefixes in BANDS:
        if name.startswith(prefixes):
            ctx.constrainCellToRegion(name, region)
            placed[region] += 1
            break

for region, count in placed.items():
    print(f"floorplan: {count} cells constrained to {region}")
    if count == 0:
        raise RuntimeError(f"floorplan: no cell matched {region}")
