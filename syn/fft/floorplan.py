# one engine in the right half between DSP row 58 and EBR row 70
ctx.createRectangularRegion("engine", 64, 56, 125, 72)
ctx.createRectangularRegion("multipliers", 64, 58, 125, 58)

# The multipliers hold their own input and output registers, so only the
# MULT18X18D cells are placed on the DSP row and every fabric register is free.
multipliers = 0
for name, cell in ctx.cells:
    if cell.type == "MULT18X18D":
        ctx.constrainCellToRegion(name, "multipliers")
        multipliers += 1
    else:
        ctx.constrainCellToRegion(name, "engine")

# a renamed or lost multiplier must not silently drop out of the floorplan
if multipliers != 12:
    raise RuntimeError(f"floorplan found {multipliers} multipliers, not 12")
print(f"floorplan: {multipliers} multipliers on DSP row 58")
