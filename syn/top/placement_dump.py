import os

# TRELLIS_COMB carries MODE only when it is not plain logic
with open(os.environ["PLACEMENT_DUMP"], "w") as dump:
    for name, cell in ctx.cells:
        loc = ctx.getBelLocation(cell.bel)
        mode = "-"
        if cell.type == "TRELLIS_COMB":
            mode = str(cell.params["MODE"]) if "MODE" in cell.params else "LOGIC"
        dump.write(f"{loc.x}\t{loc.y}\t{cell.type}\t{mode}\t{name}\n")
