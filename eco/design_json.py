#!/usr/bin/env python3
"""Writes the design description of the patched copies: design.json with the
RTL and bench paths moved under the copy's folder."""
import json
import sys

source, copy, output = sys.argv[1:]
design = json.load(open(source))


def moved(path):
    return f"{copy}/{path}" if path.split("/")[0] in ("rtl", "tb") else path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
with open(output, "w") as channel:
    json.dump(design, channel, indent=2)
    channel.write("\n")
