"""The design description of the patched copy: rtl/ and tb/ paths moved into the copy's folder."""
import json
import sys

source, folder, out = sys.argv[1], sys.argv[2].rstrip("/"), sys.argv[3]


def moved(value):
    if isinstance(value, dict):
        return {key: moved(item) for key, item in value.items()}
    if isinstance(value, list):
        return [moved(item) for item in value]
    if isinstance(value, str):
        for top in ("rtl", "tb"):
            if value == top or value.startswith(top + "/"):
                return f"{folder}/{value}"
    return value


with open(source) as handle:
    design = json.load(handle)
with open(out, "w") as handle:
    json.dump(moved(design), handle, indent=2)
    handle.write("\n")
