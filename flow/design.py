# Design description reader for make

import json
import sys

path, key = sys.argv[1], sys.argv[2]
with open(path) as source:
    design = json.load(source)
value = design.get(key)
if value is None or value == []:
    sys.exit(f"{path}: no {key}")
print(" ".join(value) if isinstance(value, list) else value)
