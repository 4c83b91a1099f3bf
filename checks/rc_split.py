#!/usr/bin/env python3
# ----------------------------------------------------------------------
# rc_split.py
# Extracted nets in pieces against their DEF routing
# ----------------------------------------------------------------------

import argparse
import re
import sys

# Wire widths of the SG13G2 routing layers (um), from the technology LEF
LAYER_WIDTHS = {
    "Metal1":    0.16,
    "Metal2":    0.20,
    "Metal3":    0.20,
    "Metal4":    0.20,
    "Metal5":    0.20,
    "TopMetal1": 1.64,
    "TopMetal2": 2.00,
}

VIA_NAME = re.compile(r"^Via(\d+)", re.IGNORECASE)
TOP_VIA_LAYERS = {
    "topvia1": ("Metal5", "TopMetal1"),
    "topvia2": ("TopMetal1", "TopMetal2"),
}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW", "R0", "R90", "R180", "R270",
           "MX", "MY", "MXR90", "MYR90"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class ParseError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def find(parent, node):
    root = node
    while parent[root] != root:
        root = parent[root]
    while parent[node] != root:
        parent[node], node = root, parent[node]
    return root


def join(parent, first, second):
    parent.setdefault(first, first)
    parent.setdefault(second, second)
    first = find(parent, first)
    second = find(parent, second)
    if first != second:
        parent[second] = first


# ======================================================================
# SPEF reader
# ======================================================================

class SplitNet:
    def __init__(self, name, groups):
        self.name = name
        self.groups = groups
        self.pieces = []
        self.error = None


def pin_groups(pins, resistors):
    parent = {}
    for first, second in resistors:
        join(parent, first, second)
    groups = {}
    for pin in pins:
        root = find(parent, pin) if pin in parent else pin
        groups.setdefault(root, []).append(pin)
    return list(groups.values())


def read_spef(path):
    """Count of nets and the nets whose pins fall in more than one resistor group."""
    name_map = {}
    delimiter = ":"
    split = []
    nets = 0
    section = "HEADER"
    net = None
    pins = []
    resistors = []

    def mapped(node):
        if not node.startswith("*"):
            return node
        key, separator, rest = node[1:].partition(delimiter)
        return name_map.get(key, key) + separator + rest

    with open(path, encoding="latin-1") as spef:
        for number, line in enumerate(spef, 1):
            if line[0] != "*":
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                if section == "CAP" or section == "INDUC":
                    continue
                if section == "RES":
                    if len(words) < 4:
                        raise ParseError(f"{path}:{number}: resistor line with {len(words)} fields")
                    resistors.append((words[1], words[2]))
                elif section == "NAME_MAP":
                    raise ParseError(f"{path}:{number}: name map entry without an index")
                elif section not in ("HEADER", "PORTS", "POWER_NETS", "GROUND_NETS"):
                    raise ParseError(f"{path}:{number}: unexpected line in {section}")
                continue

            words = line.split()
            keyword = words[0]

            # Name map and header
            if section == "NAME_MAP" and keyword[1:2].isdigit():
                if len(words) != 2:
                    raise ParseError(f"{path}:{number}: name map entry with {len(words)} fields")
                name_map[keyword[1:]] = words[1]
                continue
            if keyword == "*DELIMITER" and len(words) == 2:
                delimiter = words[1]
                continue
            if section == "HEADER" and keyword[1:2].isalpha() and keyword not in ("*D_NET", "*R_NET"):
                if keyword in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = keyword[1:]
                continue
            if keyword in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                section = keyword[1:]
                continue
            if section in ("PORTS", "POWER_NETS", "GROUND_NETS") and keyword[1:2].isdigit():
                continue

            # Detailed nets
            if keyword == "*D_NET":
                if net is not None:
                    raise ParseError(f"{path}:{number}: *D_NET inside net {net}")
                if len(words) < 2:
                    raise ParseError(f"{path}:{number}: *D_NET without a name")
                net = words[1]
                pins = []
                resistors = []
                section = "NET"
                continue
            if keyword in ("*R_NET", "*D_PNET", "*R_PNET"):
                raise ParseError(f"{path}:{number}: {keyword} nets are not read")
            if net is None:
                raise ParseError(f"{path}:{number}: {keyword} outside a *D_NET")
            if keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = keyword[1:]
            elif keyword in ("*I", "*P") and section == "CONN":
                if len(words) < 3:
                    raise ParseError(f"{path}:{number}: connection without a direction")
                pins.append(words[1])
            elif keyword == "*N" and section == "CONN":
                pass
            elif section in ("CAP", "INDUC") and keyword[1:2].isdigit():
                pass
            elif keyword == "*END":
                nets += 1
                if len(pins) > 1:
                    groups = pin_groups(pins, resistors)
                    if len(groups) > 1:
                        split.append(SplitNet(mapped(net), [[mapped(pin) for pin in group] for group in groups]))
                net = None
                section = "BETWEEN"
            else:
                raise ParseError(f"{path}:{number}: unexpected {keyword} in {section}")

    if net is not None:
        raise ParseError(f"{path}: file ends inside net {net}")
    if nets == 0:
        raise ParseError(f"{path}: no *D_NET found")
    return nets, split


# ======================================================================
# DEF reader
# ======================================================================

class Layout:
    def __init__(self):
        self.units = None
        self.via_layers = {}
        self.rules = {}
        self.nets = {}


def statements(lines):
    """Token lists of the '- name ... ;' statements of a section."""
    tokens = []
    for line in lines:
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []


def read_def(path, wanted, routing_layers):
    """Units, via layers, rule widths and the statements of the wanted nets."""
    layout = Layout()
    section = None
    block = []
    inside = False
    keep = False
    tokens = []
    with open(path, encoding="latin-1") as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue

            # Statements of the wanted nets only
            if section == "NETS":
                if not inside:
                    if words[0] == "END" and words[1:2] == ["NETS"]:
                        section = None
                        continue
                    if words[0] != "-" or len(words) < 2:
                        raise ParseError(f"{path}:{number}: expected a net statement")
                    inside = True
                    keep = unescape(words[1]) in wanted
                    tokens = [str(number)]
                if keep:
                    tokens.extend(words)
                if words[-1] == ";":
                    inside = False
                    if keep:
                        layout.nets[unescape(tokens[2])] = tokens
                        if len(layout.nets) == len(wanted):
                            break
                continue

            if section in ("VIAS", "NONDEFAULTRULES"):
                if words[0] == "END" and words[1:2] == [section]:
                    if section == "VIAS":
                        read_vias(statements(block), layout, routing_layers)
                    else:
                        read_rules(statements(block), layout)
                    section = None
                else:
                    block.append(line)
                continue

            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"] and len(words) >= 4:
                layout.units = int(words[3])
            elif words[0] in ("VIAS", "NONDEFAULTRULES", "NETS") and len(words) >= 2:
                section = words[0]
                block = []
    if layout.units is None:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS statement")
    return layout


def read_vias(via_statements, layout, routing_layers):
    for tokens in via_statements:
        name = tokens[1]
        layers = []
        for position, token in enumerate(tokens[:-1]):
            if token == "LAYERS" and tokens[position - 1] == "+":
                layers = [tokens[position + 1], tokens[position + 3]]
                break
            if token in ("RECT", "POLYGON") and tokens[position - 1] == "+":
                layers.append(tokens[position + 1])
        layout.via_layers[name] = [layer for layer in dict.fromkeys(layers) if layer in routing_layers]


def read_rules(rule_statements, layout):
    for tokens in rule_statements:
        widths = {}
        for position, token in enumerate(tokens[:-3]):
            if token == "LAYER" and tokens[position + 2] == "WIDTH":
                widths[tokens[position + 1]] = int(tokens[position + 3])
        layout.rules[tokens[1]] = widths


# ======================================================================
# Routing geometry
# ======================================================================

class Routing:
    def __init__(self, layout, default_widths, rule):
        self.layout = layout
        self.default_widths = default_widths
        self.rule = layout.rules.get(rule, {}) if rule else {}
        self.rects = []
        self.owners = 0

    def width(self, layer, explicit, taper, taper_rule):
        if explicit is not None:
            return explicit
        if taper:
            return self.default_widths[layer]
        if taper_rule is not None:
            return self.layout.rules.get(taper_rule, {}).get(layer, self.default_widths[layer])
        return self.rule.get(layer, self.default_widths[layer])

    def add(self, layer, x1, y1, x2, y2, owner=None):
        if owner is None:
            owner = self.owners
            self.owners += 1
        self.rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), owner))

    def segment(self, layer, width, start, end):
        half = width / 2
        (x1, y1, extension1), (x2, y2, extension2) = start, end
        extension1 = half if extension1 is None else extension1
        extension2 = half if extension2 is None else extension2
        if y1 == y2:
            if x1 > x2:
                (x1, extension1), (x2, extension2) = (x2, extension2), (x1, extension1)
            self.add(layer, x1 - extension1, y1 - half, x2 + extension2, y1 + half)
        elif x1 == x2:
            if y1 > y2:
                (y1, extension1), (y2, extension2) = (y2, extension2), (y1, extension1)
            self.add(layer, x1 - half, y1 - extension1, x1 + half, y2 + extension2)
        else:
            raise ParseError(f"diagonal {layer} segment ({x1} {y1}) ({x2} {y2})")

    def via(self, name, point):
        layers = self.layout.via_layers.get(name) or via_layers_by_name(name)
        if len(layers) < 2:
            raise ParseError(f"via {name} with unknown layers")
        owner = self.owners
        self.owners += 1
        for layer in layers:
            self.add(layer, point[0], point[1], point[0], point[1], owner)
        return layers

    # Cell pins and via pads are not in the DEF, so routing joined only
    # through a pin or a via pad counts as more than one piece and fails.
    def pieces(self):
        """Connected pieces, each as its owners' first rectangle."""
        parent = {owner: owner for owner in range(self.owners)}
        by_layer = {}
        for rect in self.rects:
            by_layer.setdefault(rect[0], []).append(rect)
        for rects in by_layer.values():
            rects.sort(key=lambda rect: rect[1])
            active = []
            for rect in rects:
                active = [other for other in active if other[3] >= rect[1]]
                for other in active:
                    if other[2] <= rect[4] and rect[2] <= other[4]:
                        join(parent, other[5], rect[5])
                active.append(rect)
        pieces = {}
        for rect in self.rects:
            pieces.setdefault(find(parent, rect[5]), rect)
        return list(pieces.values())


def via_layers_by_name(name):
    if name.lower() in TOP_VIA_LAYERS:
        return list(TOP_VIA_LAYERS[name.lower()])
    match = VIA_NAME.match(name)
    if match:
        level = int(match.group(1))
        return [f"Metal{level}", f"Metal{level + 1}"]
    return []


def read_point(tokens, position, last):
    """A '( x y [ext] )' point with '*' for the last coordinate."""
    end = tokens.index(")", position)
    values = tokens[position + 1:end]
    if len(values) not in (2, 3):
        raise ParseError(f"point with {len(values)} values")
    if last is None and "*" in values[:2]:
        raise ParseError("'*' in the first point of a path")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y, extension), end + 1


def net_routing(tokens, layout, default_widths):
    """Routing rectangles of one net statement."""
    rule = None
    for position in range(len(tokens) - 2):
        if tokens[position] == "+" and tokens[position + 1] == "NONDEFAULTRULE":
            rule = tokens[position + 2]
            if rule not in layout.rules:
                raise ParseError(f"non-default rule {rule} not in the DEF")
    routing = Routing(layout, default_widths, rule)

    position = 0
    while position < len(tokens) - 1:
        if tokens[position] != "+":
            position += 1
            continue
        keyword = tokens[position + 1]
        if keyword in ("SUBNET", "VPIN"):
            raise ParseError(f"+ {keyword} is not read")
        if keyword not in WIRING:
            position += 2
            continue
        position = read_wiring(tokens, position + 2, routing)
    return routing


def read_wiring(tokens, position, routing):
    layer = None
    last = None
    connected = False
    explicit = None
    taper = False
    taper_rule = None
    new_path = True
    while position < len(tokens):
        token = tokens[position]
        if token in ("+", ";"):
            return position

        # Path start
        if new_path:
            layer = token
            if layer not in routing.default_widths:
                raise ParseError(f"no width for layer {layer}")
            explicit = None
            taper = False
            taper_rule = None
            last = None
            connected = False
            new_path = False
            position += 1
            if position < len(tokens) and tokens[position].isdigit():
                explicit = int(tokens[position])
                position += 1
            continue
        if token == "NEW":
            new_path = True
            position += 1
        elif token == "TAPER":
            taper = True
            position += 1
        elif token in ("TAPERRULE", "MASK"):
            if token == "TAPERRULE":
                taper_rule = tokens[position + 1]
            position += 2
        elif token == "STYLE":
            raise ParseError("STYLE wiring is not read")
        elif token == "VIRTUAL":
            connected = False
            position += 1

        # Points, patches and vias
        elif token == "(":
            point, position = read_point(tokens, position, last)
            if connected:
                routing.segment(layer, routing.width(layer, explicit, taper, taper_rule), last, point)
            last = point
            connected = True
        elif token == "RECT":
            if last is None or tokens[position + 1] != "(" or tokens[position + 6] != ")":
                raise ParseError("RECT without a point or with a bad box")
            deltas = [int(value) for value in tokens[position + 2:position + 6]]
            routing.add(layer, last[0] + deltas[0], last[1] + deltas[1], last[0] + deltas[2], last[1] + deltas[3])
            position += 7
        elif token == "DO":
            raise ParseError("via arrays in regular wiring are not read")
        else:
            if last is None:
                raise ParseError(f"via {token} without a point")
            layers = routing.via(token, last)
            if layer in layers:
                layer = layers[-1] if layer == layers[0] else layers[0]
            position += 1
            if position < len(tokens) and tokens[position] in ORIENTS:
                position += 1
    return position


# ======================================================================
# Main
# ======================================================================

def describe(rect, units):
    return f"{rect[0]} at ({rect[1] / units:.3f} {rect[2] / units:.3f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--width", action="append", default=[], metavar="LAYER=UM",
                        help="default wire width of a layer, overrides the built-in value")
    args = parser.parse_args()

    widths_um = dict(LAYER_WIDTHS)
    for setting in args.width:
        layer, _, value = setting.partition("=")
        try:
            widths_um[layer] = float(value)
        except ValueError:
            print(f"FAIL  rc_split  bad --width {setting}")
            return 1

    # Resistor groups of every net
    try:
        nets, split = read_spef(args.spef)
    except OSError as error:
        print(f"FAIL  rc_split  cannot read the SPEF: {error}")
        return 1
    except ParseError as error:
        print(f"FAIL  rc_split  {error}")
        return 1
    if not split:
        print(f"PASS  rc_split  no net split by the extraction among {nets} nets")
        return 0

    # Routing of the split nets
    wanted = {unescape(net.name) for net in split}
    try:
        layout = read_def(args.def_file, wanted, set(widths_um))
    except OSError as error:
        print(f"FAIL  rc_split  cannot read the DEF: {error}")
        return 1
    except (ParseError, ValueError, IndexError) as error:
        print(f"FAIL  rc_split  {error}")
        return 1
    default_widths = {layer: width * layout.units for layer, width in widths_um.items()}

    missing = []
    unreadable = []
    for net in split:
        tokens = layout.nets.get(unescape(net.name))
        if tokens is None:
            missing.append(net.name)
            continue
        try:
            net.pieces = net_routing(tokens[1:], layout, default_widths).pieces()
        except (ParseError, ValueError, IndexError) as error:
            unreadable.append(net.name)
            net.error = f"routing not read ({error}, net at {args.def_file}:{tokens[0]})"

    # One line for each split net
    for net in split:
        groups = "  ".join("(" + " ".join(group) + ")" for group in net.groups)
        if net.name in missing:
            routing = "not in the DEF"
        elif net.error:
            routing = net.error
        elif not net.pieces:
            routing = "no routing"
        elif len(net.pieces) == 1:
            routing = "routing in one piece"
        else:
            routing = f"routing in {len(net.pieces)} pieces: " + ", ".join(
                describe(rect, layout.units) for rect in net.pieces)
        print(f"  {net.name}  {len(net.groups)} resistor groups  {groups}  {routing}")

    opens = [net.name for net in split
             if net.name not in missing and net.name not in unreadable and len(net.pieces) != 1]
    summary = f"{len(split)} of {nets} nets split by the extraction"
    if missing or unreadable or opens:
        problems = []
        if opens:
            problems.append(f"routing not in one piece: {' '.join(opens)}")
        if missing:
            problems.append(f"not in the DEF: {' '.join(missing)}")
        if unreadable:
            problems.append(f"routing not read: {' '.join(unreadable)}")
        print(f"FAIL  rc_split  {summary}, " + ", ".join(problems))
        return 1
    print(f"PASS  rc_split  {summary}, routing of each in one piece")
    return 0


if __name__ == "__main__":
    sys.exit(main())
