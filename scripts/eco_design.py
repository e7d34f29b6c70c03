"""Point a copied design file at the copied sources beside it."""
import json
import sys

path, folder = sys.argv[1], sys.argv[2].rstrip("/")
with open(path) as handle:
    design = json.load(handle)


def moved(name):
    if name.split("/")[0] in ("rtl", "model", "tb"):
        return f"{folder}/{name}"
    return name


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
