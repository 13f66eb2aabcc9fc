#!/usr/bin/env python3
"""Design description of the patched top: the released one, with every file that the ECO's
patches changed taken from the patched copy, and the mapsets run given the reset points."""

import filecmp
import json
import os
import sys

source, copy, output = sys.argv[1:4]
design = json.load(open(source))


def patched(path):
    candidate = os.path.join(copy, path)
    if os.path.exists(candidate) and not filecmp.cmp(path, candidate, shallow=False):
        return candidate
    return path


design["files"] = [patched(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [patched(path) for path in bench["files"]]
design["model"] = patched(design["model"])
bench["plusargs"] = [entry + " +npu_reset_points" if entry.startswith("+test=mapsets ") else entry
                     for entry in bench["plusargs"]]
json.dump(design, open(output, "w"), indent=2)
print("patched files:", *[path for path in design["files"] + bench["files"] if path.startswith(copy)])
