#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter

WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
REGULAR_ATTRIBUTES = ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
                      "NONDEFAULTRULE", "XTALK", "FREQUENCY", "SHIELDNET", "PROPERTY")
SPECIAL_ATTRIBUTES = ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
                      "VOLTAGE", "PROPERTY")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SECTIONS = ("NETS", "SPECIALNETS")
SEGMENT = re.compile(r"^(\s*(?:NEW|\+ ROUTED) (M\d+) )\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)\s*$")


class ParseError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# TECHNOLOGY
def read_tech(path):
    layers = []
    routing = set()
    vias = {}
    block = None
    name = None
    for line in open(path, errors="replace"):
        words = line.split()
        if not words:
            continue
        if block is None:
            if words[0] == "LAYER" and len(words) == 2:
                block, name = "LAYER", words[1]
                layers.append(name)
            elif words[0] == "VIA" and len(words) >= 2:
                block, name = "VIA", words[1]
                vias[name] = set()
            elif words[0] in ("VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
                block, name = words[0], words[1]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            block = None
        elif block == "LAYER" and words[0] == "TYPE" and words[1:2] == ["ROUTING"]:
            routing.add(name)
        elif block == "VIA" and words[0] == "LAYER":
            vias[name].add(words[1])
    if not routing:
        raise SystemExit(f"{path}: no routing layers")
    order = {layer: index for index, layer in enumerate(layers)}
    return order, routing, vias


def read_def_vias(text, path):
    vias = {}
    texts = {}
    for body in statements(text, "VIAS", path):
        words = body.split()
        layers = set()
        if "LAYERS" in words:
            index = words.index("LAYERS")
            layers.update(words[index + 1:index + 4])
        for index, word in enumerate(words):
            if word == "RECT" and index + 1 < len(words) and words[index - 1] == "+":
                layers.add(words[index + 1])
            elif word == "POLYGON" and words[index - 1] == "+":
                layers.add(words[index + 1])
        if not layers:
            raise SystemExit(f"{path}: via {words[1]} has no layers")
        vias[words[1]] = layers
        texts[words[1]] = " ".join(words)
    return vias, texts


# SECTIONS AND STATEMENTS
def section_text(text, section, path, required=True):
    match = re.search(rf"^{section} (\d+) ;\s*$", text, re.M)
    if not match:
        if required:
            raise SystemExit(f"{path}: no {section} section")
        return "", 0
    end = re.compile(rf"^END {section}\s*$", re.M).search(text, match.end())
    if not end:
        raise SystemExit(f"{path}: {section} section has no end")
    return text[match.end():end.start()], int(match.group(1))


def statements(text, section, path, required=False):
    body, count = section_text(text, section, path, required)
    found = []
    current = None
    for line in body.splitlines():
        stripped = line.strip()
        if not stripped:
            continue
        if current is None:
            if not stripped.startswith("- "):
                raise SystemExit(f"{path}: {section}: cannot read line '{stripped[:80]}'")
            current = [stripped]
        else:
            current.append(stripped)
        if stripped.endswith(";"):
            found.append(" ".join(current))
            current = None
    if current is not None:
        raise SystemExit(f"{path}: {section}: last statement has no ';'")
    if len(found) != count:
        raise SystemExit(f"{path}: {section} declares {count} statements and holds {len(found)}")
    return found


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise SystemExit(f"{path}: no UNITS DISTANCE MICRONS")
    vias, via_texts = read_def_vias(text, path)
    nets = {}
    for section in SECTIONS:
        for body in statements(text, section, path, required=True):
            name = body.split(None, 2)[1]
            if (section, name) in nets:
                raise SystemExit(f"{path}: {section} holds {name} twice")
            nets[(section, name)] = body
    return {"path": path, "units": int(units.group(1)), "vias": vias, "via_texts": via_texts, "nets": nets}


# NET PARSER
class Net:
    def __init__(self):
        self.connections = Counter()
        self.attributes = Counter()
        self.shapes = Counter()
        self.lengths = Counter()
        self.vias = Counter()
        self.layers = set()


def tokenize(body):
    if '"' in body:
        return re.findall(r'"[^"]*"|\S+', body)
    return body.split()


def coordinate(token, previous):
    if token == "*":
        if previous is None:
            raise ParseError("'*' with no previous point")
        return previous
    try:
        return int(token)
    except ValueError:
        raise ParseError(f"'{token}' is no coordinate")


class Reader:
    def __init__(self, tokens, vias, routing):
        self.tokens = tokens
        self.index = 0
        self.vias = vias
        self.routing = routing

    def peek(self):
        if self.index >= len(self.tokens):
            raise ParseError("statement ends early")
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise ParseError(f"'{expected}' expected, found '{token}'")
        self.index += 1
        return token

    def number(self):
        token = self.take()
        try:
            return int(token)
        except ValueError:
            raise ParseError(f"'{token}' is no number")

    def point(self, previous):
        self.take("(")
        x = coordinate(self.take(), previous[0] if previous else None)
        y = coordinate(self.take(), previous[1] if previous else None)
        extension = None
        if self.peek() != ")":
            extension = self.number()
        self.take(")")
        return (x, y, extension)

    def via_layers(self, name):
        if name not in self.vias:
            raise ParseError(f"via {name} is defined neither in the DEF nor in the LEF")
        return self.vias[name] & self.routing

    # Shared by regular and special wiring, from the first point to the end of the path.
    def path(self, net, status, layer, style, special):
        current = self.point(None)
        drawn = False
        while True:
            token = self.peek()
            mask = None
            if token == "MASK":
                self.take()
                mask = self.take()
                token = self.peek()
            if token == "(":
                point = self.point(current)
                ends = tuple(sorted((current, point)))
                net.shapes[("wire", status, layer, style, mask) + ends] += 1
                net.lengths[layer] += math.hypot(point[0] - current[0], point[1] - current[1])
                net.layers.add(layer)
                current = point
            elif token == "RECT" and not special:
                self.take()
                self.take("(")
                dx1, dy1, dx2, dy2 = (self.number() for _ in range(4))
                self.take(")")
                x, y = current[0], current[1]
                box = (min(x + dx1, x + dx2), min(y + dy1, y + dy2), max(x + dx1, x + dx2), max(y + dy1, y + dy2))
                net.shapes[("rect", status, layer, style, mask) + box] += 1
                net.layers.add(layer)
            elif token == "VIRTUAL" and not special:
                self.take()
                point = self.point(current)
                net.shapes[("virtual", status, layer) + tuple(sorted((current, point)))] += 1
                current = point
            elif token in ("NEW", "+", ";"):
                if not drawn:
                    net.shapes[("point", status, layer, style) + current] += 1
                return
            elif token in ("MASK", "RECT", "VIRTUAL", ")") or token in ORIENTATIONS:
                raise ParseError(f"unexpected '{token}' in the wiring")
            else:
                name = self.take()
                orient = self.take() if self.peek() in ORIENTATIONS else "N"
                array = None
                if special and self.peek() == "DO":
                    self.take()
                    columns = self.number()
                    self.take("BY")
                    rows = self.number()
                    self.take("STEP")
                    array = (columns, rows, self.number(), self.number())
                layers = self.via_layers(name)
                net.shapes[("via", status, style if special else None, name, orient, mask, array,
                            current[0], current[1])] += 1
                net.vias[name] += 1
                net.layers.update(layers)
                if layer not in layers:
                    raise ParseError(f"via {name} does not touch {layer}")
                if len(layers) == 2:
                    layer = (layers - {layer}).pop()
            drawn = True

    def regular_wiring(self, net, status):
        while True:
            layer = self.take()
            if layer not in self.routing:
                raise ParseError(f"'{layer}' is no routing layer")
            style = []
            while self.peek() in ("TAPER", "TAPERRULE", "STYLE"):
                keyword = self.take()
                style.append(keyword if keyword == "TAPER" else f"{keyword} {self.take()}")
            self.path(net, status, layer, " ".join(style), special=False)
            if self.peek() != "NEW":
                return
            self.take()

    def special_wiring(self, net, status):
        while True:
            layer = self.take()
            if layer not in self.routing:
                raise ParseError(f"'{layer}' is no routing layer")
            style = [f"WIDTH {self.number()}"]
            while self.peek() == "+" and self.tokens[self.index + 1] in ("SHAPE", "MASK", "STYLE"):
                self.take()
                style.append(f"{self.take()} {self.take()}")
            self.path(net, status, layer, " ".join(style), special=True)
            if self.peek() != "NEW":
                return
            self.take()

    def attribute(self, net, keyword):
        values = []
        while self.peek() not in ("+", ";"):
            if self.peek() in ("(", ")"):
                raise ParseError(f"+ {keyword} with coordinates is not read")
            values.append(self.take())
        net.attributes[" ".join([keyword] + values)] += 1


def parse_net(body, special, vias, routing):
    reader = Reader(tokenize(body), vias, routing)
    net = Net()
    reader.take("-")
    reader.take()

    # CONNECTIONS
    while reader.peek() in ("(", "MUSTJOIN"):
        tag = reader.take() if reader.peek() == "MUSTJOIN" else ""
        reader.take("(")
        component, pin = reader.take(), reader.take()
        if reader.peek() == "+":
            reader.take()
            tag += " " + reader.take("SYNTHESIZED")
        reader.take(")")
        net.connections[(component, pin, tag.strip())] += 1

    # ATTRIBUTES AND WIRING
    while reader.peek() != ";":
        reader.take("+")
        keyword = reader.take()
        if keyword in WIRING:
            if special:
                reader.special_wiring(net, keyword)
            else:
                reader.regular_wiring(net, keyword)
        elif special and keyword == "SHIELD":
            reader.special_wiring(net, f"SHIELD {reader.take()}")
        elif special and keyword in ("RECT", "POLYGON"):
            layer = reader.take()
            mask = None
            if reader.peek() == "+" and reader.tokens[reader.index + 1] == "MASK":
                reader.take()
                reader.take()
                mask = reader.take()
            points = []
            while reader.peek() == "(":
                points.append(reader.point(points[-1] if points else None)[:2])
            if keyword == "RECT" and len(points) != 2:
                raise ParseError("+ RECT needs two points")
            if keyword == "RECT":
                (x1, y1), (x2, y2) = points
                points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
            net.shapes[(keyword.lower(), layer, mask) + tuple(points)] += 1
            net.layers.add(layer)
        elif special and keyword == "VIA":
            name = reader.take()
            orient = reader.take() if reader.peek() in ORIENTATIONS else "N"
            while reader.peek() == "(":
                x, y, _ = reader.point(None)
                net.shapes[("via", "VIA", None, name, orient, None, None, x, y)] += 1
                net.vias[name] += 1
            net.layers.update(reader.via_layers(name))
        elif keyword in (SPECIAL_ATTRIBUTES if special else REGULAR_ATTRIBUTES):
            reader.attribute(net, keyword)
        else:
            raise ParseError(f"+ {keyword} is not read")
    if reader.index != len(reader.tokens) - 1:
        raise ParseError("text after ';'")
    return net


# NET LIST
def read_list(path):
    names = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        names.setdefault(unescape(words[0]), " ".join(words[1:]))
    return names


def differences(base, eco):
    kinds = []
    if base.connections != eco.connections:
        kinds.append("connections")
    if base.shapes != eco.shapes:
        only_base = sum((base.shapes - eco.shapes).values())
        only_eco = sum((eco.shapes - base.shapes).values())
        kinds.append(f"wiring, {only_base} shapes only in the base, {only_eco} only in the ECO")
    if base.attributes != eco.attributes:
        kinds.append("attributes")
    return kinds


def net_summary(net, order, units):
    layers = sorted(net.layers, key=order.get)
    lengths = ", ".join(f"{layer} {net.lengths[layer] / units:.3f}" for layer in sorted(net.lengths, key=order.get))
    vias = ", ".join(f"{name} {count}" for name, count in sorted(net.vias.items()))
    return f"layers {' '.join(layers) or 'none'}; wire um {lengths or 'none'}; vias {vias or 'none'}"


# MUST-FAIL COPY
# The first segment of the first unlisted regular net that has one is shifted to the next track
# of its layer, across the segment.
def next_track(tracks, value):
    candidates = []
    for start, count, step in tracks:
        index = (value - start) // step + 1
        if 0 <= index < count:
            candidates.append(start + index * step)
    return min(candidates) if candidates else None


def move_one(source, copy, listed):
    tracks = {}
    inside = False
    net = None
    moved = None
    with open(source) as read, open(copy, "w") as out:
        for line in read:
            if moved is None:
                words = line.split()
                if words and words[0] == "TRACKS":
                    tracks.setdefault((words[-2], words[1]), []).append((int(words[2]), int(words[4]), int(words[6])))
                elif words[:1] == ["NETS"]:
                    inside = True
                elif words[:2] == ["END", "NETS"]:
                    inside = False
                elif inside and words[:1] == ["-"]:
                    net = unescape(words[1])
                elif inside and net not in listed:
                    match = SEGMENT.match(line.rstrip("\n"))
                    if match:
                        prefix, layer, x, y, x2, y2 = match.groups()
                        x, y = int(x), int(y)
                        if x2 == "*" and y2 != "*":
                            shifted = next_track(tracks.get((layer, "X"), []), x)
                            if shifted is not None:
                                line = f"{prefix}( {shifted} {y} ) ( * {y2} )\n"
                                moved = (net, layer, f"x {x} to {shifted}")
                        elif y2 == "*" and x2 != "*":
                            shifted = next_track(tracks.get((layer, "Y"), []), y)
                            if shifted is not None:
                                line = f"{prefix}( {x} {shifted} ) ( {x2} * )\n"
                                moved = (net, layer, f"y {y} to {shifted}")
            out.write(line)
    if moved is None:
        raise SystemExit(f"{source}: no unlisted net with a segment that can be moved")
    open(copy + ".net", "w").write(moved[0] + "\n")
    print(f"moved one {moved[1]} segment of {moved[0]} by one track ({moved[2]}) in {copy}")


def main():
    parser = argparse.ArgumentParser(description="Compare every net's wiring between a base DEF and an ECO DEF.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", help="DEF after the ECO")
    parser.add_argument("--list", required=True, help="changed nets, one name a line, a reason may follow")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top-layer", default="M5", help="highest layer that a listed net may use")
    parser.add_argument("--out", help="copy of the report")
    parser.add_argument("--move-one", metavar="DEF",
                        help="write a copy of --eco (or --base) with one unlisted net moved, and stop")
    args = parser.parse_args()

    listed = read_list(args.list)
    if args.move_one:
        move_one(args.eco or args.base, args.move_one, listed)
        return
    if not args.eco:
        raise SystemExit("--eco is needed unless --move-one is given")

    order, routing, tech_vias = read_tech(args.tech_lef)
    if args.top_layer not in routing:
        raise SystemExit(f"{args.top_layer} is no routing layer of {args.tech_lef}")
    base = read_def(args.base)
    eco = read_def(args.eco)
    if base["units"] != eco["units"]:
        raise SystemExit(f"database units differ: {base['units']} and {eco['units']}")
    units = eco["units"]

    # Unescaped names must stay unique, since the list gives them so.
    plain = {}
    for key in set(base["nets"]) | set(eco["nets"]):
        plain.setdefault((key[0], unescape(key[1])), set()).add(key[1])
    clashes = [name for (_, name), spellings in plain.items() if len(spellings) > 1]
    if clashes:
        raise SystemExit(f"nets differ only by escapes: {' '.join(sorted(clashes)[:10])}")

    # A via whose definition changed changes every net that uses it.
    changed_vias = {name for name in set(base["via_texts"]) & set(eco["via_texts"])
                    if base["via_texts"][name] != eco["via_texts"][name]}
    for design in (base, eco):
        design["vias"] = {**tech_vias, **design["vias"]}

    # PARSE AND COMPARE
    errors = []
    parsed = {}

    def parse(design, key):
        try:
            return parse_net(design["nets"][key], key[0] == "SPECIALNETS", design["vias"], routing)
        except ParseError as error:
            errors.append(f"{design['path']}: {key[0]} {unescape(key[1])}: {error}")
            return None

    changed = {}
    for key, body in base["nets"].items():
        base_net = parse(base, key)
        other = eco["nets"].get(key)
        if other is None:
            continue
        if other == body:
            eco_net = base_net
            if base_net and changed_vias & set(base_net.vias):
                changed[key] = ["via definitions"]
        else:
            eco_net = parse(eco, key)
            if base_net and eco_net:
                kinds = differences(base_net, eco_net)
                if changed_vias & (set(base_net.vias) | set(eco_net.vias)):
                    kinds.append("via definitions")
                if kinds:
                    changed[key] = kinds
        if key in changed or unescape(key[1]) in listed:
            parsed[key] = eco_net
    added = sorted(set(eco["nets"]) - set(base["nets"]))
    removed = sorted(set(base["nets"]) - set(eco["nets"]))
    for key in added:
        parsed[key] = parse(eco, key)
        changed[key] = ["added"]
    if errors:
        print("\n".join(errors[:50]))
        raise SystemExit(f"{len(errors)} net statements could not be read")

    # REPORT
    eco_names = {unescape(name) for _, name in eco["nets"]}
    counts = Counter(section for section, _ in base["nets"])
    lines = [f"base {args.base}", f"eco {args.eco}", f"list {args.list}: {len(listed)} nets",
             f"nets compared {len(base['nets'])} ({counts['NETS']} regular, {counts['SPECIALNETS']} special), "
             f"changed {len(changed) - len(added)}, added {len(added)}, removed {len(removed)}"]
    if changed_vias:
        lines.append(f"via definitions changed: {' '.join(sorted(changed_vias))}")
    failures = []
    for key in sorted(changed, key=lambda item: unescape(item[1])):
        name = unescape(key[1])
        if name not in listed:
            failures.append(f"changed, not listed: {name} ({'; '.join(changed[key])})")
    for key in removed:
        if unescape(key[1]) not in listed:
            failures.append(f"removed, not listed: {unescape(key[1])}")
    for name in sorted(listed):
        if name not in eco_names:
            failures.append(f"listed, missing from the ECO DEF: {name}")
    unchanged = sorted(name for name in listed if name in eco_names
                       and not any(unescape(key[1]) == name for key in changed))
    lines += [f"listed, unchanged (warning): {name}" for name in unchanged]

    # CHANGED AND LISTED NETS
    top = order[args.top_layer]
    lines.append("changed nets (layers, wire length and vias in the ECO DEF)")
    for key in sorted(parsed, key=lambda item: unescape(item[1])):
        name = unescape(key[1])
        if name not in listed and key not in changed:
            continue
        net = parsed[key]
        if key in changed:
            reason = f" ({listed[name]})" if listed.get(name) else ""
            lines.append(f"  {key[0]} {name}{reason}: {'; '.join(changed[key])}")
            lines.append(f"    {net_summary(net, order, units)}")
        if name in listed:
            above = sorted((layer for layer in net.layers if order[layer] > top), key=order.get)
            if above:
                failures.append(f"listed, above {args.top_layer}: {name} uses {' '.join(above)}")
    lines += [f"FAIL {failure}" for failure in failures]
    if not failures:
        lines.append(f"changed nets all on the list, none above {args.top_layer}")
    lines.append("FAIL" if failures else "PASS")
    if args.out:
        open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
