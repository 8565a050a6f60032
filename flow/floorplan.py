# Floorplan of the radio link units, run by nextpnr before placement

# Keep each radio's receive and transmit logic beside its bank, so that the
# 150 MHz paths from the gearing stay short. Radios 0 and 1 sit on the left
# edge at rows 38 to 53, radios 2 and 3 on the right edge.
regions = {
    0: (1, 26, 30, 46),
    1: (1, 45, 30, 66),
    2: (96, 26, 125, 46),
    3: (96, 45, 125, 66),
}

for radio, (x0, y0, x1, y1) in regions.items():
    name = f"radio{radio}_links"
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    prefixes = (f"gen_radio[{radio}].u_link_rx.", f"gen_radio[{radio}].u_link_tx.")
    count = 0
    for cell_name, cell in ctx.cells:
        if cell_name.startswith(prefixes) and cell.type != "DP16KD":
            ctx.constrainCellToRegion(cell_name, name)
            count += 1
    print(f"floorplan: {count} cells of radio {radio} in x {x0}-{x1}, y {y0}-{y1}")
