#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# manifest.py : design.json of the patched BUS_ERROR copy
# ----------------------------------------------------------------------------

import json
import sys

# Run as: manifest.py SOURCE_MANIFEST PREFIX > OUT. Signoff reads the
# manifest's paths from the project root, so the patched RTL, bench and model
# are named under PREFIX. Vectors, specification and flow stay the release's.
source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
with open(source) as handle:
    design = json.load(handle)


def moved(path):
    return f"{prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])

# The patched bench's own runs
design["bench"]["plusargs"] += ["+test=bus_error", "+test=bus_error_resets"]
json.dump(design, sys.stdout, indent=2)
print()
