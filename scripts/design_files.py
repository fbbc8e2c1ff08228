#!/usr/bin/env python3

import json
import sys

# Prints the RTL files ("files") or include folders ("inc") of design.json, space-separated.
with open("design.json") as handle:
    design = json.load(handle)
print(" ".join(design[sys.argv[1]] or []))
