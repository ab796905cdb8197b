import json
import os
import sys

# The sign-off command reads design.json's paths from the project's root, so the patched copy's sources,
# bench and documents get the copy's folder in front. The flow's settings and constraints stay the
# project's own, which the ECO stage reads.
source, target = sys.argv[1:]
folder = os.path.relpath(os.path.dirname(source))
design = json.load(open(source))


def moved(path):
    return os.path.join(folder, path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc") or []]
bench = design.get("bench")
if bench:
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key) or []]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = moved(design[key])
json.dump(design, open(target, "w"), indent=2)
