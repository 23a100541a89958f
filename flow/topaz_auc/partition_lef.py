import re
import sys

# The global router halves the capacity of M6 over every macro obstruction on
# M5, to leave room for the wide M5-M6 vias that it expects there. No via lands
# on M5 inside a partition, and M6 is the only horizontal layer over it, so the
# halving cut the top's horizontal capacity by 44% and global routing failed.
# The top reads each partition with M5 obstructed only along its north and south
# edges, where all its M5 pins are, and pre_pdn.tcl puts a routing blockage on
# the rest of the partition's M5.
source, target, strip = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()
size = re.search(r"\n  SIZE ([\d.]+) BY ([\d.]+) ;", text)
if not size:
    sys.exit(f"{source}: no SIZE line")
height = float(size.group(2))

# PINS
# Every M5 signal pin must lie inside the edge strips, clear by a spacing.
clearance = 0.1
for pin in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1\n", text, re.S):
    name, body = pin.groups()
    if name in ("VDD", "VSS"):
        continue
    layer = None
    for line in body.split("\n"):
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
        if match and layer == "M5":
            y0, y1 = float(match.group(2)), float(match.group(4))
            if y1 > strip - clearance and y0 < height - strip + clearance:
                sys.exit(f"{source}: M5 pin {name} at y {y0} to {y1} is outside the {strip} um edge strips")

# OBSTRUCTION
obs = text.find("\n  OBS\n")
if obs < 0:
    sys.exit(f"{source}: no OBS section")
pattern = r"(\n\s*LAYER M5 ;)\n\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;"
rects = re.findall(pattern, text[obs:])
if len(rects) != 1:
    sys.exit(f"{source}: {len(rects)} M5 obstructions, one expected")
x0, y0, x1, y1 = map(float, rects[0][1:])
if (y0, y1) != (0.0, height):
    sys.exit(f"{source}: the M5 obstruction does not span the partition's height")
strips = (f"\n     RECT  {x0:g} {y0:g} {x1:g} {y0 + strip:g} ;"
          f"\n     RECT  {x0:g} {y1 - strip:g} {x1:g} {y1:g} ;")
body = re.sub(pattern, lambda match: match.group(1) + strips, text[obs:], count=1)
open(target, "w").write(text[:obs] + body)
