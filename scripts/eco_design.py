import json
import sys

# The ECO's design takes the RTL and bench from the patched copy, and all
# else (macro models, the specification) from the project.
source, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
json.dump(design, sys.stdout, indent=2)
print()
