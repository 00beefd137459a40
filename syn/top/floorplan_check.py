# the pre-place hook does not run without placement, so pack here and
# apply the floorplan to find renamed cells and split clusters in seconds
ctx.pack()
exec(open("syn/top/floorplan.py").read())
