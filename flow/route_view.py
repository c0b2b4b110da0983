import re
import sys

source, target, layer, band = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()

size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if size is None:
    sys.exit(f"{source}: no SIZE statement")
width, height = float(size.group(1)), float(size.group(2))

# the obstruction must cover the whole block, or the copy would open the layer inside it
obstruction = re.search(rf"(^\s*LAYER {layer} ;\n)\s*RECT\s+0 0 ([\d.]+) ([\d.]+) ;\n", text, re.M)
if obstruction is None or float(obstruction.group(2)) != width or float(obstruction.group(3)) != height:
    sys.exit(f"{source}: no {layer} obstruction over the whole block")

strips = [
    (0, 0, width, band),
    (0, height - band, width, height),
    (0, 0, band, height),
    (width - band, 0, width, height),
]
rects = "".join(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n" for x0, y0, x1, y1 in strips)
text = text[:obstruction.start()] + obstruction.group(1) + rects + text[obstruction.end():]
with open(target, "w") as out:
    out.write(text)
