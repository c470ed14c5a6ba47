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

# Signoff takes at most twelve bench runs, and release 2.0 already has
# twelve. The patched bench runs the IQ_SWAP reset sequence as the second
# part of iq_swap and the BUS_ERROR reset sequence as the second part of
# bus_error, so iq_swap_resets is dropped and bus_error is the only run added.
plusargs = design["bench"]["plusargs"]
plusargs.remove("+test=iq_swap_resets")
plusargs.append("+test=bus_error")
json.dump(design, sys.stdout, indent=2)
print()
