import argparse
import subprocess

# MARKS
# Each spare cluster gets an outline, and each spare that a fix has taken a filled square, drawn onto the
# full-size picture, whose edges are the die's.
parser = argparse.ArgumentParser()
parser.add_argument("--inventory", required=True)
parser.add_argument("--image", required=True)
parser.add_argument("--def", dest="layout", required=True)
arguments = parser.parse_args()

# DIE
# The bounding box of the die polygon, in microns.
units = None
points = []
with open(arguments.layout) as layout:
    for line in layout:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
            points = list(zip(numbers[0::2], numbers[1::2]))
            break
if units is None or not points:
    raise SystemExit("mark_spares: no die area in " + arguments.layout)
die_width = max(point[0] for point in points) / units
die_height = max(point[1] for point in points) / units

size = subprocess.run(["identify", "-format", "%w %h", arguments.image], capture_output=True, text=True, check=True)
width, height = (int(value) for value in size.stdout.split())
scale_x = width / die_width
scale_y = height / die_height

clusters = {}
taken = []
with open(arguments.inventory) as inventory:
    next(inventory)
    for line in inventory:
        name, cell, x, y, state = line.split()
        cluster = "_".join(name.split("_")[:3])
        point = (float(x) * scale_x, height - float(y) * scale_y)
        clusters.setdefault(cluster, []).append(point)
        if state == "taken":
            taken.append(point)
if not clusters:
    raise SystemExit("mark_spares: no spare cells in " + arguments.inventory)

draws = ["-fill", "none", "-stroke", "yellow", "-strokewidth", "4"]
for points in clusters.values():
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    draws += ["-draw", "rectangle %d,%d %d,%d" % (min(xs) - 6, min(ys) - 10, max(xs) + 10, max(ys) + 6)]
draws += ["-fill", "red", "-stroke", "red", "-strokewidth", "1"]
for x, y in taken:
    draws += ["-draw", "rectangle %d,%d %d,%d" % (x - 9, y - 9, x + 9, y + 9)]
subprocess.run(["convert", arguments.image] + draws + [arguments.image], check=True)
print("mark_spares: %d clusters, %d taken spares marked" % (len(clusters), len(taken)))
