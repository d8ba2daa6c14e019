#!/usr/bin/env python3
# ==============================================================================
# relocate.py
# Point a design description at a copied tree
# ==============================================================================

"""Usage: relocate.py IN_JSON OUT_JSON PREFIX

Every path of the RTL, the bench and the model that lies under rtl/ or tb/
gets PREFIX in front. Other paths (specification, flow, constraints) stay.
"""

import json
import sys

source, target, prefix = sys.argv[1:4]
prefix = prefix.rstrip("/") + "/"
design = json.load(open(source))


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return prefix + path
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])

with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
