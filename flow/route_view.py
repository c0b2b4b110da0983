import re
import sys

source, target, layer = sys.argv[1], sys.argv[2], sys.argv[3]
band, pin_trim = float(sys.argv[4]), float(sys.argv[5])
text = open(source).read()

size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if size is None:
    sys.exit(f"{source}: no SIZE statement")
width, height = float(size.group(1)), float(size.group(2))

# The top reaches an area pin with a via from the layer above, on whichever of
# its tracks crosses the pin. A via near the pin's end puts its pad past the
# pin and into the top's blockage over the block, so the copy shortens the
# pins inside the band by the pad's overhang and the floorplan opens the
# blockage over each one's whole length.
pin_rect = re.compile(rf"(^\s*LAYER {layer} ;\n)((?:\s*RECT\s+[\d.\s-]+;\n)+)", re.M)


def trim_pin(match):
    rects = []
    for line in match.group(2).splitlines(keepends=True):
        x0, y0, x1, y1 = (float(value) for value in line.split()[1:5])
        if x0 >= band and y0 >= band and x1 <= width - band and y1 <= height - band:
            if y1 - y0 >= x1 - x0:
                y0, y1 = y0 + pin_trim, y1 - pin_trim
            else:
                x0, x1 = x0 + pin_trim, x1 - pin_trim
            if x1 <= x0 or y1 <= y0:
                sys.exit(f"{source}: area pin at ({x0:.3f}, {y0:.3f}) too short to trim by {pin_trim}")
            line = f"        RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n"
        rects.append(line)
    return match.group(1) + "".join(rects)


obs_start = text.find("\n  OBS")
if obs_start < 0:
    sys.exit(f"{source}: no OBS section")
pins, trimmed = pin_rect.subn(trim_pin, text[:obs_start])
text = pins + text[obs_start:]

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
