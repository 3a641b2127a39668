import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

# A block abstract against the reference one: macro header, outline obstructions, signal pins and
# supply pins. Every difference and every line inside MACRO that is not understood fails.
LIMIT = 20
SUPPLY_USES = ("POWER", "GROUND")
KINDS = ("macro", "outline", "missing signal pin", "signal pin", "supply pin")


class ParseError(Exception):
    pass


def nanometres(text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise ParseError(f"not a number: {text}")
    if not value.is_finite():
        raise ParseError(f"not a number: {text}")
    return int((value * 1000).to_integral_value())


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def shape(words):
    coordinates = [nanometres(word) for word in words[1:]]
    if words[0] == "RECT" and len(coordinates) == 4:
        x1, y1, x2, y2 = coordinates
        return ("RECT", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if words[0] == "POLYGON" and len(coordinates) >= 6 and len(coordinates) % 2 == 0:
        return ("POLYGON", tuple(coordinates))
    raise ParseError("not a RECT of four numbers or a POLYGON of three points or more")


# PARSER
# One statement a line, as the flow writes its abstracts. Outside MACRO only the header and
# units are accepted.
def read_lef(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")
    macro = None
    block = None
    for number, line in enumerate(lines, 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        ended = text.endswith(";")
        words = text.rstrip(";").split()
        if not words:
            raise ParseError(f"{path} line {number}: cannot parse: {line.strip()}")
        keyword = words[0]
        try:
            if block is None and ended and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                pass
            elif block is None and words == ["UNITS"]:
                block = "units"
            elif block == "units" and ended and words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                pass
            elif block == "units" and words == ["END", "UNITS"]:
                block = None
            elif block is None and words == ["END", "LIBRARY"]:
                block = "library end"
            elif block is None and keyword == "MACRO" and len(words) == 2 and not ended:
                if macro:
                    raise ParseError("a second MACRO")
                macro = {"name": words[1], "fields": {}, "pins": {}, "outline": {}}
                block = "macro"
            elif block == "macro" and ended and keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE"):
                if keyword in macro["fields"]:
                    raise ParseError(f"{keyword} given twice")
                if keyword == "CLASS":
                    key = tuple(words[1:])
                elif keyword == "FOREIGN" and len(words) in (2, 4, 5):
                    key = (words[1], *map(nanometres, words[2:4]), *words[4:])
                elif keyword == "ORIGIN" and len(words) == 3:
                    key = tuple(map(nanometres, words[1:]))
                elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                    key = (nanometres(words[1]), nanometres(words[3]))
                else:
                    raise ParseError(f"malformed {keyword}")
                macro["fields"][keyword] = (key, " ".join(words[1:]))
            elif block == "macro" and keyword == "PIN" and len(words) == 2 and not ended:
                if words[1] in macro["pins"]:
                    raise ParseError(f"pin {words[1]} given twice")
                pin = {"name": words[1], "DIRECTION": None, "USE": None, "shapes": []}
                macro["pins"][words[1]] = pin
                block = "pin"
            elif block == "pin" and ended and keyword in ("DIRECTION", "USE") and len(words) == 2:
                if pin[keyword]:
                    raise ParseError(f"{keyword} given twice")
                pin[keyword] = words[1]
            elif block == "pin" and words == ["PORT"]:
                block = "port"
                layer = None
            elif block == "pin" and words == ["END", pin["name"]]:
                block = "macro"
            elif block == "macro" and words == ["OBS"]:
                block = "obs"
                layer = None
            elif block in ("port", "obs") and ended and keyword == "LAYER" and len(words) == 2:
                layer = words[1]
            elif block in ("port", "obs") and ended and keyword in ("RECT", "POLYGON") and layer:
                if block == "port":
                    pin["shapes"].append((layer, *shape(words)))
                else:
                    macro["outline"].setdefault(layer, []).append(shape(words))
            elif block in ("port", "obs") and words == ["END"]:
                block = "pin" if block == "port" else "macro"
            elif block == "macro" and words == ["END", macro["name"]]:
                block = None
            else:
                raise ParseError("cannot parse")
        except ParseError as error:
            raise ParseError(f"{path} line {number}: {error}: {line.strip()}")
    if not macro:
        raise ParseError(f"{path}: no MACRO")
    if block not in (None, "library end"):
        raise ParseError(f"{path}: ends inside a {block} block")
    for name in macro["outline"]:
        macro["outline"][name].sort()
    for pin in macro["pins"].values():
        pin["shapes"].sort()
    return macro


# COMPARISON
def show_shape(item):
    if len(item) == 3:
        layer, kind, coordinates = item
        return f"{layer} {kind} {' '.join(map(microns, coordinates))}"
    kind, coordinates = item
    return f"{kind} {' '.join(map(microns, coordinates))}"


def shape_difference(reference, candidate):
    only_reference = list((Counter(reference) - Counter(candidate)).elements())
    only_candidate = list((Counter(candidate) - Counter(reference)).elements())

    def listing(shapes):
        text = ", ".join(show_shape(item) for item in shapes[:3]) or "nothing"
        return text + (f" and {len(shapes) - 3} more" if len(shapes) > 3 else "")

    return f"shapes differ, reference has {listing(only_reference)}, candidate has {listing(only_candidate)}"


def compare_pins(kind, missing_kind, reference, candidate, differ):
    for name in sorted(set(reference) - set(candidate)):
        differ(missing_kind, f"{kind} {name} is missing from the candidate")
    for name in sorted(set(candidate) - set(reference)):
        differ(missing_kind, f"{kind} {name} is not in the reference")
    for name in sorted(set(reference) & set(candidate)):
        for field in ("DIRECTION", "USE"):
            if reference[name][field] != candidate[name][field]:
                differ(kind, f"{kind} {name}: {field} {reference[name][field] or 'absent'} in the reference, "
                       f"{candidate[name][field] or 'absent'} in the candidate")
        if reference[name]["shapes"] != candidate[name]["shapes"]:
            differ(kind, f"{kind} {name}: {shape_difference(reference[name]['shapes'], candidate[name]['shapes'])}")


def compare(reference, candidate):
    found = {kind: [] for kind in KINDS}

    def differ(kind, text):
        found[kind].append(text)

    # MACRO HEADER
    if reference["name"] != candidate["name"]:
        differ("macro", f"MACRO {reference['name']} in the reference, {candidate['name']} in the candidate")
    for field in ("CLASS", "FOREIGN", "ORIGIN", "SIZE"):
        ours = reference["fields"].get(field, (None, "absent"))
        theirs = candidate["fields"].get(field, (None, "absent"))
        if ours[0] != theirs[0]:
            differ("macro", f"{field} {ours[1]} in the reference, {theirs[1]} in the candidate")

    # OUTLINE
    reference_layers = set(reference["outline"])
    candidate_layers = set(candidate["outline"])
    if reference_layers != candidate_layers:
        differ("outline", f"obstruction layers {' '.join(sorted(reference_layers)) or 'none'} in the reference, "
               f"{' '.join(sorted(candidate_layers)) or 'none'} in the candidate")
    for layer in sorted(reference_layers & candidate_layers):
        if reference["outline"][layer] != candidate["outline"][layer]:
            differ("outline", f"outline on {layer}: "
                   f"{shape_difference(reference['outline'][layer], candidate['outline'][layer])}")

    # PINS
    def split(pins):
        signal = {name: pin for name, pin in pins.items() if pin["USE"] not in SUPPLY_USES}
        supply = {name: pin for name, pin in pins.items() if pin["USE"] in SUPPLY_USES}
        return signal, supply

    reference_signal, reference_supply = split(reference["pins"])
    candidate_signal, candidate_supply = split(candidate["pins"])
    compare_pins("signal pin", "missing signal pin", reference_signal, candidate_signal, differ)
    compare_pins("supply pin", "supply pin", reference_supply, candidate_supply, differ)
    return found


def main():
    if len(sys.argv) != 3:
        print("LEF MATCH FAIL: usage: lef_match.py REFERENCE.lef CANDIDATE.lef")
        return 1
    try:
        reference = read_lef(sys.argv[1])
        candidate = read_lef(sys.argv[2])
    except ParseError as error:
        print(f"LEF MATCH FAIL: {error}")
        return 1

    found = compare(reference, candidate)
    total = sum(len(lines) for lines in found.values())
    if total == 0:
        pins = reference["pins"]
        supply = sum(pin["USE"] in SUPPLY_USES for pin in pins.values())
        print(f"LEF MATCH PASS: {len(pins)} pins ({len(pins) - supply} signal, {supply} supply), "
              f"outline and size equal to {sys.argv[1]}")
        return 0
    for kind in KINDS:
        for text in found[kind][:LIMIT]:
            print(f"LEF MATCH FAIL: {text}")
        if len(found[kind]) > LIMIT:
            print(f"LEF MATCH FAIL: {len(found[kind]) - LIMIT} more {kind} differences not shown")
    print(f"LEF MATCH FAIL: {total} differences from {sys.argv[1]}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
