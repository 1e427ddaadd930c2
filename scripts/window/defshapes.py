"""Routed shapes of a DEF as rectangles: every wire, patch and via of the regular and special nets.

Used by the window's counts, the window check and the scratch top's short check. Regular wires take
the width of their non-default rule, or else the layer's default width from the technology LEF, and
extend half a width past each end point unless the point gives another extension.
Special wires take their own width and end flush with their points unless a point gives an
extension, as the database and the GDS writer of the flow draw them. Vias come from the technology
LEF's fixed vias and the DEF's VIAS section (explicit rectangles or a via rule's cut array).
Distances are in database units; shapes() yields (net, use, special, layer, x0, y0, x1, y1).
"""
import re
import sys

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def read_tech_lef(path):
    """Layer widths, types and order, and the fixed vias of a technology LEF, in microns."""
    widths, types, order, vias = {}, {}, [], {}
    layer = via = None
    via_layer = None
    with open(path) as handle:
        for raw in handle:
            words = raw.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and layer is None and len(words) == 2:
                layer = words[1]
                order.append(layer)
                continue
            if layer is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                elif words[0] == "TYPE":
                    types[layer] = words[1]
                elif words[0] == "WIDTH" and layer not in widths:
                    widths[layer] = float(words[1])
                continue
            if words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
                continue
            if via is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif words[0] == "LAYER":
                    via_layer = words[1]
                elif words[0] == "RECT":
                    values = words[3:7] if words[1] == "MASK" else words[1:5]
                    x0, y0, x1, y1 = (float(value) for value in values)
                    vias[via].append((via_layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return widths, types, order, vias


class Def:
    def __init__(self, def_path, tech_lef):
        self.widths_um, self.types, self.order, lef_vias = read_tech_lef(tech_lef)
        self.dbu = None
        self.die = None
        self.vias = {}
        self.rules = {}
        self.lef_vias_um = lef_vias
        self.path = def_path
        self.sections_seen = set()
        self._read_header()

    def _read_header(self):
        with open(self.path) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.dbu = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    self.die = tuple(numbers[:4])
                elif line.startswith("VIAS"):
                    self._read_vias(handle)
                elif line.startswith("NONDEFAULTRULES"):
                    self._read_rules(handle)
                elif line.startswith("COMPONENTS"):
                    break
        if self.dbu is None:
            raise ValueError(f"{self.path}: no UNITS DISTANCE MICRONS line")
        for name, rects in self.lef_vias_um.items():
            if not rects:
                continue
            self.vias.setdefault(name, [(layer, round(x0 * self.dbu), round(y0 * self.dbu), round(x1 * self.dbu),
                                         round(y1 * self.dbu)) for layer, x0, y0, x1, y1 in rects])

    def _statements(self, handle, end):
        text = ""
        for line in handle:
            if line.startswith(end):
                break
            text += line
        for statement in text.split(";"):
            words = statement.replace("(", " ").replace(")", " ").split()
            if words and words[0] == "-":
                yield words

    def _read_rules(self, handle):
        for words in self._statements(handle, "END NONDEFAULTRULES"):
            layers = {}
            index = 2
            while index < len(words):
                if words[index] == "+" and words[index + 1] == "LAYER":
                    layer = words[index + 2]
                    index += 3
                    values = {}
                    while index + 1 < len(words) and words[index] != "+":
                        values[words[index]] = words[index + 1]
                        index += 2
                    # a WIREEXT is not applied, as the flow's GDS writer draws half a width
                    layers[layer] = int(values["WIDTH"])
                else:
                    index += 1
            self.rules[words[1]] = layers

    def _read_vias(self, handle):
        for words in self._statements(handle, "END VIAS"):
            name = words[1]
            rects = []
            if "VIARULE" in words:
                value = {}
                index = 2
                while index < len(words):
                    if words[index] == "+":
                        key = words[index + 1]
                        args = []
                        index += 2
                        while index < len(words) and words[index] != "+":
                            args.append(words[index])
                            index += 1
                        value[key] = args
                    else:
                        index += 1
                if "PATTERN" in value:
                    raise ValueError(f"{self.path}: via {name} has a cut pattern, which is not read")
                cut_w, cut_h = (int(v) for v in value["CUTSIZE"])
                bottom, cut, top = value["LAYERS"]
                space_x, space_y = (int(v) for v in value["CUTSPACING"])
                bx, by, tx, ty = (int(v) for v in value["ENCLOSURE"])
                rows, cols = (int(v) for v in value.get("ROWCOL", ["1", "1"]))
                ox, oy = (int(v) for v in value.get("ORIGIN", ["0", "0"]))
                bottom_dx, bottom_dy, top_dx, top_dy = (int(v) for v in value.get("OFFSET", ["0"] * 4))
                width = cols * cut_w + (cols - 1) * space_x
                height = rows * cut_h + (rows - 1) * space_y
                x0, y0 = ox - width // 2, oy - height // 2
                for row in range(rows):
                    for col in range(cols):
                        cx = x0 + col * (cut_w + space_x)
                        cy = y0 + row * (cut_h + space_y)
                        rects.append((cut, cx, cy, cx + cut_w, cy + cut_h))
                rects.append((bottom, x0 - bx + bottom_dx, y0 - by + bottom_dy,
                              x0 + width + bx + bottom_dx, y0 + height + by + bottom_dy))
                rects.append((top, x0 - tx + top_dx, y0 - ty + top_dy, x0 + width + tx + top_dx, y0 + height + ty + top_dy))
            else:
                index = 2
                while index < len(words):
                    if words[index] == "POLYGON":
                        raise ValueError(f"{self.path}: via {name} has a polygon, which is not read")
                    if words[index] == "RECT":
                        layer = words[index + 1]
                        index += 2
                        if words[index] == "+" and words[index + 1] == "MASK":
                            index += 3
                        x0, y0, x1, y1 = (int(v) for v in words[index:index + 4])
                        rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                        index += 4
                    else:
                        index += 1
            if not rects:
                raise ValueError(f"{self.path}: via {name} has no shapes")
            self.vias[name] = rects

    def half_width(self, layer):
        if layer not in self.widths_um:
            raise ValueError(f"{self.path}: layer {layer} has no width in the technology LEF")
        return round(self.widths_um[layer] * self.dbu) // 2

    def rule_half_width(self, layer, rule, net):
        if rule is None:
            return self.half_width(layer)
        if rule not in self.rules:
            raise ValueError(f"{self.path}: net {net} names the undefined rule {rule}")
        if layer in self.rules[rule]:
            return self.rules[rule][layer] // 2
        return self.half_width(layer)

    def shapes(self, sections=("SPECIALNETS", "NETS")):
        """Every routed shape of the chosen sections."""
        with open(self.path) as handle:
            section = None
            statement = []
            for line in handle:
                if section is None:
                    for name in sections:
                        if line.startswith(name + " "):
                            section = name
                            self.sections_seen.add(name)
                    continue
                if line.startswith("END " + section):
                    section = None
                    continue
                statement.append(line)
                if line.rstrip().endswith(";"):
                    yield from self._net_shapes(" ".join(statement), section == "SPECIALNETS")
                    statement = []

    def _net_shapes(self, text, special):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            return
        net = words[1]
        use = "SIGNAL"
        rule = None
        for index in range(2, len(words) - 1):
            if words[index] == "+" and words[index + 1] == "USE":
                use = words[index + 2].rstrip(";")
            elif words[index] == "+" and words[index + 1] == "NONDEFAULTRULE":
                rule = words[index + 2]
        index = 2
        while index < len(words):
            if words[index] == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 2
                if words[index - 1] == "SHIELD":
                    index += 1
                index = yield from self._path(net, use, special, rule, words, index)
            elif words[index] == "NEW":
                index = yield from self._path(net, use, special, rule, words, index + 1)
            elif words[index] == "+" and index + 1 < len(words) and special and words[index + 1] == "RECT":
                layer = words[index + 2]
                index += 3
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                xa, ya, xb, yb = (int(v) for v in (words[index + 1], words[index + 2], words[index + 5], words[index + 6]))
                yield (net, use, special, layer, min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb))
                index += 8
            elif words[index] == "+" and index + 1 < len(words) and special and words[index + 1] in ("POLYGON", "VIA"):
                raise ValueError(f"{self.path}: special net {net} has a {words[index + 1]} statement, which is not read")
            else:
                index += 1

    def _path(self, net, use, special, rule, words, index):
        layer = words[index]
        index += 1
        width = None
        if special and index < len(words) and NUMBER.match(words[index]):
            width = int(words[index])
            index += 1
        while index < len(words) and words[index] in ("+", "SHAPE", "MASK", "STYLE") or \
                (index < len(words) and words[index - 1] in ("SHAPE", "MASK", "STYLE")):
            index += 1
        taper = False
        taper_rule = None
        last = None
        chained = False
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = values[0]
                y = values[1]
                ext = int(values[2]) if len(values) > 2 else None
                origin = last if last is not None else (0, 0, None)
                point = (origin[0] if x == "*" else int(x), origin[1] if y == "*" else int(y), ext)
                if chained:
                    yield self._segment(net, use, special, layer, last, point, width,
                                        None if taper else taper_rule or rule)
                last = point
                chained = True
                index = end + 1
            elif word == "RECT":
                dx0, dy0, dx1, dy1 = (int(v) for v in words[index + 2:index + 6])
                x, y, _ = last
                yield (net, use, special, layer, x + dx0, y + dy0, x + dx1, y + dy1)
                index += 7
            elif word in ("NEW", ";") or word == "+":
                break
            elif word == "MASK":
                index += 2
            elif word == "VIRTUAL":
                # no wire up to a virtual point
                chained = False
                index += 1
            elif word == "TAPERRULE":
                taper_rule = words[index + 1]
                index += 2
            elif word == "TAPER":
                taper = True
                index += 1
            elif word in self.vias:
                x, y, _ = last
                index += 1
                if index < len(words) and words[index] in ORIENTS:
                    if words[index] != "N":
                        raise ValueError(f"{self.path}: via {word} turned {words[index]} in net {net} is not read")
                    index += 1
                if index < len(words) and words[index] == "DO":
                    raise ValueError(f"{self.path}: via arrays with DO are not read (net {net})")
                metals = []
                for via_layer, x0, y0, x1, y1 in self.vias[word]:
                    yield (net, use, special, via_layer, x + x0, y + y0, x + x1, y + y1)
                    if self.types.get(via_layer) == "ROUTING" and via_layer not in metals:
                        metals.append(via_layer)
                if index < len(words) and words[index] == "(":
                    # the route goes on from the via on its other metal
                    others = [metal for metal in metals if metal != layer]
                    if layer not in metals or len(others) != 1:
                        raise ValueError(f"{self.path}: via {word} does not lead off {layer} in net {net}")
                    layer = others[0]
            elif NUMBER.match(word):
                index += 1
            else:
                raise ValueError(f"{self.path}: cannot read '{word}' in the wiring of net {net}")
        return index

    def _segment(self, net, use, special, layer, start, end, width, rule):
        if width is not None:
            # special wires end flush with their points
            half, extension = width // 2, 0
        else:
            half = extension = self.rule_half_width(layer, rule, net)
        (xa, ya, ea), (xb, yb, eb) = start, end
        ea = extension if ea is None else ea
        eb = extension if eb is None else eb
        x0, x1 = min(xa, xb), max(xa, xb)
        y0, y1 = min(ya, yb), max(ya, yb)
        if xa == xb:
            low, high = (ea, eb) if ya <= yb else (eb, ea)
            return (net, use, special, layer, x0 - half, y0 - low, x1 + half, y1 + high)
        if ya == yb:
            low, high = (ea, eb) if xa <= xb else (eb, ea)
            return (net, use, special, layer, x0 - low, y0 - half, x1 + high, y1 + half)
        raise ValueError(f"{self.path}: diagonal wire in net {net}")


if __name__ == "__main__":
    design = Def(sys.argv[1], sys.argv[2])
    count = 0
    for shape in design.shapes():
        count += 1
    print(f"{count} shapes")
