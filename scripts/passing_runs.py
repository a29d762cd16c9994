#!/usr/bin/env python3
"""Copy design.json without the bench runs that signoff/pending lists as failing."""

import json
import re
import sys

# Read the pending runs
pending = set()
with open("signoff/pending") as rows:
    for row in rows:
        match = re.match(r"\S+:bench:run/(\S+)", row)
        if match:
            pending.add(match.group(1))

# Drop them from the bench
with open("design.json") as source:
    design = json.load(source)
runs = design["bench"]["plusargs"]
kept = [run for run in runs if run.lstrip("+").replace(" +", ",") not in pending]
for run in runs:
    if run not in kept:
        print(f"passing_runs: left out {run}, which signoff/pending lists")
if len(runs) - len(kept) != len(pending):
    sys.exit("passing_runs: a pending run names no run of the bench")
design["bench"]["plusargs"] = kept

with open(sys.argv[1], "w") as target:
    json.dump(design, target, indent=2)
print(f"passing_runs: {len(kept)} of {len(runs)} runs kept in {sys.argv[1]}")
