import csv
import os
import subprocess
import sys

import numpy

# Static drop of both rails from the sign-off command's voltage reports, as
# one picture: VDD above VSS, each pixel the worst cell pin in a 1 um tile,
# from blue at no drop to red at the specification's 2% of 0.7 V and white
# beyond it.
folder, output = sys.argv[1], sys.argv[2]
supply = 0.7
limit = 0.02 * supply
scale = 4

# The map covers the cells' extent, read from both reports.
rows = {}
for rail in ("VDD", "VSS"):
    with open(os.path.join(folder, f"{rail}.voltage.csv")) as report:
        rows[rail] = list(csv.DictReader(report))
width = int(max(float(row["X location"]) for rail in rows for row in rows[rail])) + 1
height = int(max(float(row["Y location"]) for rail in rows for row in rows[rail])) + 1

maps = []
for rail in ("VDD", "VSS"):
    drop = numpy.zeros((height, width))
    for row in rows[rail]:
        x = min(int(float(row["X location"])), width - 1)
        y = min(int(float(row["Y location"])), height - 1)
        value = float(row["Voltage"])
        value = supply - value if rail == "VDD" else value
        drop[y, x] = max(drop[y, x], value)
    print(f"{rail}: worst {1000 * drop.max():.2f} mV, {100 * drop.max() / supply:.2f}%")
    maps.append(numpy.flipud(drop))

# COLOURS
level = numpy.clip(numpy.vstack([maps[0], numpy.full((4, width), -1.0), maps[1]]) / limit, -1.0, 1.0)
pixels = numpy.zeros(level.shape + (3,), dtype=numpy.uint8)
pixels[..., 0] = (255 * level.clip(0, 1)).astype(numpy.uint8)
pixels[..., 2] = (255 * (1 - level.clip(0, 1))).astype(numpy.uint8)
pixels[level < 0] = (255, 255, 255)
beyond = numpy.vstack([maps[0], numpy.zeros((4, width)), maps[1]]) > limit
pixels[beyond] = (255, 255, 255)
pixels = pixels.repeat(scale, axis=0).repeat(scale, axis=1)

picture = output + ".ppm"
with open(picture, "wb") as image:
    image.write(b"P6 %d %d 255\n" % (pixels.shape[1], pixels.shape[0]))
    image.write(pixels.tobytes())
subprocess.run(["convert", picture, "-colors", "32", "PNG8:" + output], check=True)
os.remove(picture)
