import json
import sys

# A JSON file as one Tcl value (objects as dicts, arrays as lists), for Tcl without a JSON reader.
def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if text and all(c not in text for c in "{}\\ \t\n\"[]$;"):
        return text
    return "{" + text.replace("\\", "\\\\").replace("{", "\\{").replace("}", "\\}") + "}" if ("{" in text or "}" in text) else "{" + text + "}"

print(tcl(json.load(open(sys.argv[1]))))
