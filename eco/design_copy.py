"""design_copy.py -- design.json of a patched copy of the sources.

Usage: design_copy.py DESIGN_JSON COPY_FOLDER OUT_JSON [PLUSARGS ...]

The copy's design.json names rtl/, model/ and tb/ files; the written file
leads those paths into COPY_FOLDER, so that the sign-off command reads the
patched sources. Other paths (tests/cases, flow/) stay as they are. Each
PLUSARGS entry is one more bench run, added after the design's own runs.
"""

import json
import sys

MOVED = ("rtl", "model", "tb")


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, folder, out = sys.argv[1:4]
    runs = sys.argv[4:]
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        return f"{folder}/{path}" if path.split("/")[0] in MOVED else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    for run in runs:
        if run in design["bench"]["plusargs"]:
            sys.exit(f"design_copy.py: the bench already has the run {run}")
        design["bench"]["plusargs"].append(run)
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)


if __name__ == "__main__":
    main()
