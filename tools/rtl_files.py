import json
import sys

# The synthesis sources: the design's files, without the macros' simulation models.
with open(sys.argv[1]) as handle:
    design = json.load(handle)
print(" ".join(name for name in design["files"] if "/models/" not in name))
