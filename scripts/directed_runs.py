"""Add the directed runs of releases 1.3 and 1.4 to a design file, each after the run it follows."""
import json
import sys

path = sys.argv[1]
with open(path) as handle:
    design = json.load(handle)

# The bench takes twelve runs at most, so each directed run follows an existing one.
FOLLOWERS = {"+test=core_reset": "+reset_read", "+test=restart": "+restart_keep"}

runs = design["bench"]["plusargs"]
for run, follower in FOLLOWERS.items():
    if run not in runs:
        raise SystemExit(f"{path}: no {run} run to follow")
    runs[runs.index(run)] = f"{run} {follower}"

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
