"""Write release 1.3's design file: the grade's, pointed at the metal ECO's copy, with its directed run."""
import json
import sys

source, target, folder = sys.argv[1], sys.argv[2], sys.argv[3].rstrip("/")
with open(source) as handle:
    design = json.load(handle)

old = "build/eco/src/"


def moved(name):
    if not name.startswith(old):
        raise SystemExit(f"{source}: {name} is not in the patched copy")
    return f"{folder}/{name[len(old):]}"


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
# The directed read run of release 1.3 follows the core reset run, since the bench takes twelve runs
# at most
runs = design["bench"]["plusargs"]
if "+test=core_reset" not in runs:
    raise SystemExit(f"{source}: no core_reset run to follow")
runs[runs.index("+test=core_reset")] = "+test=core_reset +reset_read"

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
