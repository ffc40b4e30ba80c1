import collections
import re

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
PATH_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PATH_KEYWORDS = {"SHAPE", "MASK", "STYLE"}
PATH_WORDS = {"(", ")", "*", "RECT", "VIRTUAL", "MASK", "TAPER", "DO", "BY", "STEP",
              "N", "S", "E", "W", "FN", "FS", "FE", "FW",
              "RING", "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE",
              "BLOCKAGEWIRE", "FILLWIRE", "FILLWIREOPC", "DRCFILL"}
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


class DefError(Exception):
    pass


def read_lef(paths):
    """Layer names in order, the layers of each fixed via, and the size of each cell in um."""
    layers, vias, sizes = [], {}, {}
    for path in paths:
        block, name = None, None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if block is None and words[0] == "PROPERTYDEFINITIONS":
                    block, name = words[0], words[0]
                elif block is None and words[0] in ("LAYER", "VIA", "MACRO") and len(words) in (2, 3) and words[-1] != ";":
                    block, name = words[0], words[1]
                    if block == "LAYER" and name not in layers:
                        layers.append(name)
                    if block == "VIA":
                        vias[name] = []
                elif block and words[0] == "END" and len(words) > 1 and words[1] == name:
                    block, name = None, None
                elif block == "VIA" and words[0] == "LAYER":
                    vias[name].append(words[1])
                elif block == "MACRO" and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return layers, vias, sizes


def read_def(path):
    """Units, header lines and one text a statement for each section that carries cells or wires."""
    design = {"units": None, "header": [], "sections": {name: {} for name in SECTIONS}, "counts": {}, "other": {}}
    section, statement, name = None, [], None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                if words[0] in SECTIONS and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    design["counts"][section] = int(words[1])
                elif words[0] in ("FILLS", "BLOCKAGES", "REGIONS", "GROUPS", "SLOTS") and len(words) == 3:
                    section = words[0]
                    design["other"][section] = []
                elif words[0] not in ("END",):
                    design["header"].append(line.strip())
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if statement:
                    raise DefError(f"{path}: {section} ends inside the statement of {name}")
                if section in SECTIONS and len(design["sections"][section]) != design["counts"][section]:
                    raise DefError(f"{path}: {section} counts {design['counts'][section]} and holds "
                                   f"{len(design['sections'][section])}")
                section = None
                continue
            if section not in SECTIONS:
                design["other"][section].append(line.strip())
                continue
            if not statement:
                if words[0] != "-" or len(words) < 2:
                    raise DefError(f"{path}: unparsed line in {section}: {line.strip()}")
                name = words[1]
            statement.append(line.strip())
            if words[-1] == ";":
                design["sections"][section][name] = " ".join(statement)
                statement = []
    if section is not None:
        raise DefError(f"{path}: {section} has no end")
    if design["units"] is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    if "COMPONENTS" not in design["counts"] or "NETS" not in design["counts"]:
        raise DefError(f"{path}: no COMPONENTS or NETS section")
    return design


def via_table(design, lef_vias):
    """Layers and a signature of every via that the DEF may name, its own VIAS first."""
    table = {name: (tuple(layers), f"lef {name}") for name, layers in lef_vias.items()}
    for name, text in design["sections"]["VIAS"].items():
        words = text.split()
        layers = []
        if "LAYERS" in words:
            start = words.index("LAYERS")
            layers = words[start + 1:start + 4]
        for index, word in enumerate(words):
            if word == "RECT" or word == "POLYGON":
                if words[index + 1] not in layers:
                    layers.append(words[index + 1])
        if not layers:
            raise DefError(f"via {name} names no layer")
        table[name] = (tuple(layers), " ".join(words[2:]))
    return table


def wiring(text, vias, layers):
    """Connections, and each path of a net's wiring as a signature with its layers. A path is one
    element of the wire as the DEF writes it, from ROUTED or NEW to the next."""
    words = text.split()
    if words[:1] != ["-"] or words[-1:] != [";"]:
        raise DefError(f"unparsed statement: {text[:80]}")
    connections, paths = [], []
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        connections.append(tuple(words[index + 1:end]))
        index = end + 1
    current = None

    def close():
        if current:
            layer = current[0]
            if layer not in layers:
                raise DefError(f"path on unknown layer {layer} in {words[1]}")
            via_layers = set()
            signature = []
            for word in current[1:]:
                if word in vias:
                    via_layers.update(vias[word][0])
                    signature.append(f"[{vias[word][1]}]")
                elif NUMBER.match(word) or word in PATH_WORDS or word in PATH_KEYWORDS or word == "+":
                    signature.append(word)
                else:
                    raise DefError(f"unparsed word {word} in a path of {words[1]}")
            wire = current.count("(") > 1 or "RECT" in current or "POLYGON" in current
            paths.append((layer + " " + " ".join(signature), frozenset({layer} if wire else ()), frozenset(via_layers)))

    while index < len(words) - 1:
        word = words[index]
        if word == "NEW":
            close()
            current = []
        elif word == "+" and words[index + 1] in PATH_STARTS | {"SHIELD"}:
            close()
            current = []
            index += 2 if words[index + 1] == "SHIELD" else 1
        elif word == "+" and words[index + 1] in ("RECT", "POLYGON"):
            close()
            current = [words[index + 2], words[index + 1]]
            index += 2
        elif word == "+" and words[index + 1] in PATH_KEYWORDS and current is not None:
            current += [word, words[index + 1]]
            index += 1
        elif word == "+":
            close()
            current = None
            index += 1
        elif current is not None:
            if word == "TAPERRULE":
                index += 1
            else:
                current.append(word)
        index += 1
    close()
    return connections, paths


def net_layers(text, vias, layers):
    """Every layer that a net's wiring is drawn on."""
    drawn = set()
    for _, wire_layers, via_layers in wiring(text, vias, layers)[1]:
        drawn |= wire_layers | via_layers
    return drawn


def wiring_difference(before, after, vias_before, vias_after, layers):
    """Wires and vias that one text has and the other lacks, counted on each layer that they are drawn on."""
    old = collections.Counter(wiring(before, vias_before, layers)[1]) if before else collections.Counter()
    new = collections.Counter(wiring(after, vias_after, layers)[1]) if after else collections.Counter()
    wires, vias = collections.Counter(), collections.Counter()
    for (_, wire_layers, via_layers), count in ((old - new) + (new - old)).items():
        for layer in wire_layers:
            wires[layer] += count
        for layer in via_layers:
            vias[layer] += count
    return wires, vias


def placement(text):
    """Cell, status, place and orientation of a COMPONENTS statement."""
    words = text.split()
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            return words[2], word, int(words[index + 2]), int(words[index + 3]), words[index + 5]
        if word == "UNPLACED":
            return words[2], word, None, None, None
    raise DefError(f"no placement in component {words[1]}")


def pin_layers(text):
    words = text.split()
    return {words[index + 1] for index, word in enumerate(words[:-1]) if word == "LAYER" and words[index - 1] == "+"}
