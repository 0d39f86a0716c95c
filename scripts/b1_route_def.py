# DEF work for flow/b1_route.tcl: held nets as special wiring, routed wires for the encoder, and the
# connectivity check of the changed nets
#   python3 scripts/b1_route_def.py hold ECO_DEF NETS LAYERS ALL_GUIDES HELD_DEF GUIDES
#   python3 scripts/b1_route_def.py wires ROUTED_DEF NETS LAYERS WIRES_TCL
#   python3 scripts/b1_route_def.py check FINAL_DEF NETS LAYERS ROUTED_DEF LEF...

import collections
import sys


def fail(message):
    print(f"b1_route_def: {message}", file=sys.stderr)
    sys.exit(1)


def read_nets(path):
    with open(path) as file:
        return [line.strip() for line in file if line.strip()]


def read_layers(path, spacings=None, via_boxes=None):
    # Lines from the export step: "layer NAME WIDTH SPACING", "via NAME BOTTOM TOP" and
    # "viabox NAME LAYER X1 Y1 X2 Y2"
    widths = {}
    vias = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields[0] == "layer" and len(fields) == 4:
                widths[fields[1]] = int(fields[2])
                if spacings is not None:
                    spacings[fields[1]] = int(fields[3])
            elif fields[0] == "via" and len(fields) == 4:
                vias[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "viabox" and len(fields) == 7:
                if via_boxes is not None:
                    via_boxes.setdefault(fields[1], []).append((fields[2],) + tuple(map(int, fields[3:])))
            else:
                fail(f"{path}: unparsed line {line.strip()}")
    return widths, vias


def read_sections(path):
    # Line ranges of each top-level section, from its header to its END line
    with open(path) as file:
        lines = file.read().split("\n")
    sections = {}
    start = {}
    for number, line in enumerate(lines):
        words = line.split()
        if not words or line[0] == " ":
            continue
        if words[0] == "END" and len(words) == 2 and words[1] in start:
            sections[words[1]] = (start.pop(words[1]), number)
        elif words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            start[words[0]] = number
    return lines, sections


def statements(lines, section):
    # Each "- NAME ... ;" statement of a section as a list of tokens
    first, last = section
    tokens = []
    for line in lines[first + 1:last]:
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            if tokens[0] != "-":
                fail(f"statement does not start with '-': {' '.join(tokens[:6])}")
            yield tokens
            tokens = []
    if tokens:
        fail(f"statement without ';' at the end of a section: {' '.join(tokens[:6])}")


def read_rules(lines, sections):
    # Non-default rules: name -> {layer: (width, spacing)}
    rules = {}
    if "NONDEFAULTRULES" not in sections:
        return rules
    for tokens in statements(lines, sections["NONDEFAULTRULES"]):
        layers = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index - 1] == "+":
                fields = dict(zip(tokens[index + 2:index + 7:2], tokens[index + 3:index + 8:2]))
                layers[tokens[index + 1]] = (int(fields["WIDTH"]), int(fields.get("SPACING", 0)))
        rules[tokens[1]] = layers
    return rules


class Net:
    def __init__(self, tokens):
        self.name = tokens[1]
        self.connections = []
        self.use = None
        self.rule = None
        self.routing = []
        index = 2
        while tokens[index] == "(":
            self.connections.append((tokens[index + 1], tokens[index + 2]))
            if tokens[index + 3] != ")":
                fail(f"net {self.name}: unparsed connection")
            index += 4
        while tokens[index] != ";":
            if tokens[index] != "+":
                fail(f"net {self.name}: unparsed token {tokens[index]}")
            keyword = tokens[index + 1]
            if keyword == "USE":
                self.use = tokens[index + 2]
                index += 3
            elif keyword == "NONDEFAULTRULE":
                self.rule = tokens[index + 2]
                index += 3
            elif keyword in ("ROUTED", "FIXED", "COVER"):
                end = index + 2
                while tokens[end] not in ("+", ";"):
                    end += 1
                self.routing.append(tokens[index + 2:end])
                index = end
            else:
                fail(f"net {self.name}: attribute + {keyword} is not handled")


def paths(net, tokens):
    # Regular wiring as paths: (layer, taper rule or None, [items]), an item being
    # ("point", x, y, ext or None), ("via", name) or ("rect", dx1, dy1, dx2, dy2)
    result = []
    index = 0
    x = y = None
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW" or index == 0:
            if token == "NEW":
                index += 1
            layer = tokens[index]
            index += 1
            taper = net.rule
            if tokens[index] == "TAPER":
                taper = None
                index += 1
            elif tokens[index] == "TAPERRULE":
                taper = tokens[index + 1]
                index += 2
            if tokens[index] in ("STYLE", "MASK", "VIRTUAL"):
                fail(f"net {net.name}: {tokens[index]} in regular wiring is not handled")
            items = []
            result.append((layer, taper, items))
            continue
        if token == "(":
            close = tokens.index(")", index)
            fields = tokens[index + 1:close]
            x = x if fields[0] == "*" else int(fields[0])
            y = y if fields[1] == "*" else int(fields[1])
            ext = int(fields[2]) if len(fields) == 3 else None
            items.append(("point", x, y, ext))
            index = close + 1
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                fail(f"net {net.name}: unparsed RECT")
            items.append(("rect",) + tuple(int(value) for value in tokens[index + 2:index + 6]))
            index += 7
        elif token in ("MASK", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE"):
            fail(f"net {net.name}: {token} inside a path is not handled")
        else:
            items.append(("via", token))
            index += 1
    return result


def shapes(net, routing, widths, vias, rules):
    # Wire segments (layer, width, x1, y1, ext1, x2, y2, ext2), vias (name, x, y) and patches
    # (layer, x1, y1, x2, y2) as the database draws them: a point without an extension extends its
    # segment by half the wire width.
    segments = []
    placed_vias = []
    patches = []
    for tokens in routing:
        for layer, taper, items in paths(net, tokens):
            last = None
            for item in items:
                if item[0] == "point":
                    width = widths[layer]
                    if taper is not None:
                        if taper not in rules or layer not in rules[taper]:
                            fail(f"net {net.name}: rule {taper} has no width on {layer}")
                        width = rules[taper][layer][0]
                    point = (item[1], item[2], width // 2 if item[3] is None else item[3])
                    if last is not None and last[3] == layer:
                        if last[:2] == point[:2]:
                            fail(f"net {net.name}: zero-length segment at {point[:2]}")
                        if last[0] != point[0] and last[1] != point[1]:
                            fail(f"net {net.name}: diagonal segment at {point[:2]}")
                        segments.append((layer, width) + last[:3] + point)
                    last = point + (layer,)
                elif item[0] == "via":
                    if last is None:
                        fail(f"net {net.name}: via {item[1]} before any point")
                    if item[1] not in vias:
                        fail(f"net {net.name}: via {item[1]} is not in the layer list")
                    bottom, top = vias[item[1]]
                    if layer not in (bottom, top):
                        fail(f"net {net.name}: via {item[1]} does not touch {layer}")
                    placed_vias.append((item[1], last[0], last[1]))
                    layer = top if layer == bottom else bottom
                    # The next point continues from the via with the default extension.
                    last = (last[0], last[1], None, layer)
                else:
                    if last is None:
                        fail(f"net {net.name}: RECT before any point")
                    patches.append((layer, last[0] + item[1], last[1] + item[2], last[0] + item[3],
                                    last[1] + item[4]))
    # A segment that starts at a via takes the default extension there.
    fixed = []
    for layer, width, x1, y1, ext1, x2, y2, ext2 in segments:
        fixed.append((layer, width, x1, y1, width // 2 if ext1 is None else ext1, x2, y2, ext2))
    return fixed, placed_vias, patches


def connection_text(connections):
    return " ".join(f"( {inst} {pin} )" for inst, pin in connections)


def halos(net, segments, placed_vias, patches, rules, spacings, via_boxes, lowest):
    # Routing blockages around a non-default-rule net's shapes, wider than each shape by the rule's
    # extra spacing, so that the router's own spacing to them adds up to the rule's. Special wiring has
    # no such rule. The lowest layer is left out, since cell pins lie there.
    rule = rules[net.rule]
    rects = [segment_rect(*segment) for segment in segments] + list(patches)
    for name, x, y in placed_vias:
        rects.extend((layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in via_boxes[name])
    result = []
    for layer, x1, y1, x2, y2 in rects:
        if layer == lowest or layer not in rule or layer not in spacings:
            continue
        extra = rule[layer][1] - spacings[layer]
        if extra > 0:
            result.append((layer, x1 - extra, y1 - extra, x2 + extra, y2 + extra))
    return result


def read_guides(path):
    guides = collections.defaultdict(list)
    name = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in ("(", ")"):
                name = fields[0]
            elif len(fields) == 5:
                guides[name].append((fields[4],) + tuple(int(value) for value in fields[:4]))
            elif fields != ["("] and fields != [")"]:
                fail(f"{path}: unparsed line {line.strip()}")
    return guides


def hold(eco_def, nets_path, layers_path, all_guides, held_def, guides_path):
    to_route = set(read_nets(nets_path))
    guides = read_guides(all_guides)
    spacings = {}
    via_boxes = {}
    widths, vias = read_layers(layers_path, spacings, via_boxes)
    lowest = next(iter(widths))
    lines, sections = read_sections(eco_def)
    for name in ("SPECIALNETS", "NETS", "BLOCKAGES"):
        if name not in sections:
            fail(f"{eco_def}: no {name} section")
    rules = read_rules(lines, sections)

    held = []
    kept = []
    blockages = []
    found = set()
    counts = collections.Counter()
    for tokens in statements(lines, sections["NETS"]):
        net = Net(tokens)
        if net.name in to_route:
            if net.routing:
                fail(f"net {net.name} is to be routed but has wiring")
            found.add(net.name)
            kept.append("    " + " ".join(tokens))
            continue
        segments, placed_vias, patches = shapes(net, net.routing, widths, vias, rules)
        if net.rule is not None:
            rings = halos(net, segments, placed_vias, patches, rules, spacings, via_boxes, lowest)
            blockages.extend(rings)
            counts["rule nets"] += 1
        text = [f"    - {net.name} {connection_text(net.connections)} + USE {net.use or 'SIGNAL'}"]
        first = True
        for layer, width, x1, y1, ext1, x2, y2, ext2 in segments:
            text.append(f"      {'+ FIXED' if first else 'NEW'} {layer} {width} ( {x1} {y1} {ext1} ) "
                        f"( {x2} {y2} {ext2} )")
            first = False
        for name, x, y in placed_vias:
            text.append(f"      {'+ FIXED' if first else 'NEW'} {vias[name][0]} 0 ( {x} {y} ) {name}")
            first = False
        for layer, x1, y1, x2, y2 in patches:
            text.append(f"      + FIXED + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        text[-1] += " ;"
        held.append("\n".join(text))
        counts["held nets"] += 1
        counts["held nets with wiring"] += bool(net.routing)
        counts["segments"] += len(segments)
        counts["vias"] += len(placed_vias)
        counts["patches"] += len(patches)
    missing = to_route - found
    unguided = to_route - set(guides)
    if unguided:
        fail(f"nets to route without guides: {' '.join(sorted(unguided))}")
    if missing:
        fail(f"nets to route missing from {eco_def}: {' '.join(sorted(missing))}")

    blockages_first, blockages_last = sections["BLOCKAGES"]
    special_first, special_last = sections["SPECIALNETS"]
    nets_first, nets_last = sections["NETS"]
    if not blockages_last < special_first < nets_first:
        fail(f"{eco_def}: BLOCKAGES, SPECIALNETS and NETS are not in that order")
    blockage_count = int(lines[blockages_first].split()[1])
    special_count = int(lines[special_first].split()[1])
    output = lines[:blockages_first]
    output.append(f"BLOCKAGES {blockage_count + len(blockages)} ;")
    output.extend(lines[blockages_first + 1:blockages_last])
    output.extend(f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;"
                  for layer, x1, y1, x2, y2 in blockages)
    output.extend(lines[blockages_last:special_first])
    output.append(f"SPECIALNETS {special_count + len(held)} ;")
    output.extend(lines[special_first + 1:special_last])
    output.extend(held)
    output.extend(lines[special_last:nets_first])
    output.append(f"NETS {len(kept)} ;")
    output.extend(kept)
    output.extend(lines[nets_last:])
    with open(held_def, "w") as file:
        file.write("\n".join(output))
    with open(guides_path, "w") as file:
        for name in sorted(to_route):
            file.write(f"{name}\n(\n")
            file.writelines(f"{x1} {y1} {x2} {y2} {layer}\n" for layer, x1, y1, x2, y2 in guides[name])
            file.write(")\n")
    print(f"hold: {counts['held nets']} nets held ({counts['held nets with wiring']} with wiring), "
          f"{len(found)} to route; {counts['segments']} segments, {counts['vias']} vias, "
          f"{counts['patches']} patches; {len(blockages)} blockages around {counts['rule nets']} "
          f"non-default-rule nets")


def wires(routed_def, nets_path, layers_path, wires_tcl):
    to_route = read_nets(nets_path)
    widths, vias = read_layers(layers_path)
    lines, sections = read_sections(routed_def)
    routed = {}
    for tokens in statements(lines, sections["NETS"]):
        net = Net(tokens)
        if net.name in to_route:
            routed[net.name] = net
    output = []
    for name in to_route:
        if name not in routed or not routed[name].routing:
            fail(f"net {name} has no wiring in {routed_def}")
        net = routed[name]
        if net.rule is not None:
            fail(f"net {name} has a non-default rule, which the encoder step does not carry")
        encoded = []
        for tokens in net.routing:
            for layer, taper, items in paths(net, tokens):
                steps = []
                for item in items:
                    if item[0] == "point":
                        steps.append(f"p {item[1]} {item[2]}" if item[3] is None else
                                     f"e {item[1]} {item[2]} {item[3]}")
                    elif item[0] == "via":
                        if item[1] not in vias:
                            fail(f"net {name}: via {item[1]} is not in the layer list")
                        steps.append(f"v {item[1]}")
                    else:
                        steps.append("r " + " ".join(str(value) for value in item[1:]))
                encoded.append("  {" + layer + " {" + "} {".join(steps) + "}}")
        output.append("{" + name + "} {\n" + "\n".join(encoded) + "\n}")
    with open(wires_tcl, "w") as file:
        file.write("\n".join(output) + "\n")
    print(f"wires: {len(output)} nets written to {wires_tcl}")


def read_lef(paths, masters, routing, scale):
    # Pin rectangles of the named masters and metal rectangles of every via, in DEF units
    macros = {}
    vias = {}
    for path in paths:
        with open(path) as file:
            tokens = file.read().replace(";", " ; ").split()
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "VIA":
                name = tokens[index + 1]
                end = tokens.index("END", index)
                while tokens[end + 1] != name:
                    end = tokens.index("END", end + 1)
                vias[name] = layer_rects(tokens[index + 2:end], scale, routing)
                index = end + 2
                continue
            if token == "MACRO":
                name = tokens[index + 1]
                end = index + 2
                while not (tokens[end] == "END" and tokens[end + 1] == name):
                    end += 1
                if name in masters:
                    macros[name] = read_macro(tokens[index + 2:end], scale, routing)
                index = end + 2
                continue
            index += 1
    return macros, vias


def layer_rects(tokens, scale, routing):
    rects = []
    layer = None
    index = 0
    while index < len(tokens):
        if tokens[index] == "LAYER":
            layer = tokens[index + 1]
            index += 2
        elif tokens[index] == "RECT":
            values = [round(float(value) * scale) for value in tokens[index + 1:index + 5]]
            if layer in routing:
                rects.append((layer, min(values[0], values[2]), min(values[1], values[3]),
                              max(values[0], values[2]), max(values[1], values[3])))
            index += 5
        elif tokens[index] == "POLYGON":
            fail("a POLYGON in a LEF pin or via is not handled")
        else:
            index += 1
    return rects


def read_macro(tokens, scale, routing):
    size = origin = None
    pins = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "SIZE":
            size = (round(float(tokens[index + 1]) * scale), round(float(tokens[index + 3]) * scale))
        elif token == "ORIGIN":
            origin = (round(float(tokens[index + 1]) * scale), round(float(tokens[index + 2]) * scale))
        elif token == "PIN":
            name = tokens[index + 1]
            end = index + 2
            while not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            pins[name] = layer_rects(tokens[index + 2:end], scale, routing)
            index = end + 2
            continue
        elif token == "OBS":
            end = tokens.index("END", index)
            index = end + 1
            continue
        index += 1
    return size, origin or (0, 0), pins


def place(rect, location, orient, size, origin):
    # A master's rectangle in the die, for a placement whose lower-left corner is at location
    layer, x1, y1, x2, y2 = rect
    x1, x2 = x1 + origin[0], x2 + origin[0]
    y1, y2 = y1 + origin[1], y2 + origin[1]
    width, height = size
    x, y = location
    corners = {
        "N": lambda px, py: (x + px, y + py),
        "S": lambda px, py: (x + width - px, y + height - py),
        "FN": lambda px, py: (x + width - px, y + py),
        "FS": lambda px, py: (x + px, y + height - py),
        "W": lambda px, py: (x + height - py, y + px),
        "E": lambda px, py: (x + py, y + width - px),
    }
    if orient not in corners:
        fail(f"orientation {orient} is not handled")
    ax, ay = corners[orient](x1, y1)
    bx, by = corners[orient](x2, y2)
    return (layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def touch(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


def gap(first, second):
    dx = max(second[1] - first[3], first[1] - second[3], 0)
    dy = max(second[2] - first[4], first[2] - second[4], 0)
    return (dx * dx + dy * dy) ** 0.5


def segment_rect(layer, width, x1, y1, ext1, x2, y2, ext2):
    half = width // 2
    if x1 == x2:
        low, high = (y1 - ext1, y2 + ext2) if y1 < y2 else (y2 - ext2, y1 + ext1)
        return (layer, x1 - half, low, x1 + half, high)
    low, high = (x1 - ext1, x2 + ext2) if x1 < x2 else (x2 - ext2, x1 + ext1)
    return (layer, low, y1 - half, high, y1 + half)


def metal(net, widths, vias, rules, via_rects):
    segments, placed_vias, patches = shapes(net, net.routing, widths, vias, rules)
    rects = [segment_rect(*segment) for segment in segments]
    rects.extend(patches)
    links = []
    for name, x, y in placed_vias:
        if name not in via_rects:
            fail(f"net {net.name}: via {name} has no LEF definition")
        placed = [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in via_rects[name]]
        links.append((len(rects), len(rects) + len(placed)))
        rects.extend(placed)
    return rects, links


def check(final_def, nets_path, layers_path, routed_def, *lefs):
    changed = read_nets(nets_path)
    widths, vias = read_layers(layers_path)
    lines, sections = read_sections(final_def)
    rules = read_rules(lines, sections)
    nets = {}
    ruled = []
    for tokens in statements(lines, sections["NETS"]):
        net = Net(tokens)
        if net.name in changed:
            nets[net.name] = net
        elif net.rule is not None and net.routing:
            ruled.append(net)
    routed_lines, routed_sections = read_sections(routed_def)
    routed = {}
    for tokens in statements(routed_lines, routed_sections["NETS"]):
        net = Net(tokens)
        if net.name in changed:
            routed[net.name] = net.routing
    failures = 0

    # Wiring as routed in the scratch design
    same = sum(1 for name in changed if name in nets and nets[name].routing == routed.get(name))
    print(f"check: {same} of {len(changed)} changed nets wired exactly as routed")
    failures += len(changed) - same

    # Pins of the changed nets
    instances = {inst for name in changed if name in nets for inst, pin in nets[name].connections}
    placements = {}
    for tokens in statements(lines, sections["COMPONENTS"]):
        if tokens[1] in instances:
            index = next(i for i, token in enumerate(tokens) if token in ("PLACED", "FIXED"))
            placements[tokens[1]] = (tokens[2], (int(tokens[index + 2]), int(tokens[index + 3])),
                                     tokens[index + 5])
    units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
    macros, via_rects = read_lef(lefs, {master for master, _, _ in placements.values()}, widths, units)
    for tokens in statements(lines, sections["VIAS"]) if "VIAS" in sections else []:
        if "RECT" in tokens and tokens[1] not in via_rects:
            rects = []
            for index, token in enumerate(tokens):
                if token == "RECT" and tokens[index + 1] in widths:
                    values = [int(tokens[i]) for i in (index + 3, index + 4, index + 7, index + 8)]
                    rects.append((tokens[index + 1],) + tuple(values))
            via_rects[tokens[1]] = rects

    # Connectivity: pins and wires of each changed net in one group
    open_nets = 0
    for name in changed:
        if name not in nets:
            print(f"check: FAIL net {name} is missing")
            open_nets += 1
            continue
        net = nets[name]
        rects, links = metal(net, widths, vias, rules, via_rects)
        wire_count = len(rects)
        groups = []
        for inst, pin in net.connections:
            if inst == "PIN":
                fail(f"net {name}: a port connection is not handled")
            master, location, orient = placements[inst]
            size, origin, pins = macros[master]
            start = len(rects)
            rects.extend(place(rect, location, orient, size, origin) for rect in pins[pin])
            groups.append((start, len(rects), f"{inst}/{pin}"))
        parent = list(range(len(rects)))

        def root(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        def join(first, second):
            parent[root(first)] = root(second)

        for first, last in links:
            for item in range(first + 1, last):
                join(first, item)
        for start, end, _ in groups:
            for item in range(start + 1, end):
                join(start, item)
        for first in range(len(rects)):
            for second in range(first + 1, len(rects)):
                if touch(rects[first], rects[second]):
                    join(first, second)
        roots = {root(item) for item in range(len(rects))}
        if len(roots) != 1:
            loose = [label for start, end, label in groups if sum(
                1 for item in range(wire_count) if root(item) == root(start)) == 0]
            print(f"check: FAIL net {name} in {len(roots)} parts, {len(groups)} pins, "
                  f"pins without wire: {' '.join(loose) or 'none'}")
            open_nets += 1
    print(f"check: {len(changed) - open_nets} of {len(changed)} changed nets connected")
    failures += open_nets

    # Spacing to the non-default-rule nets, which the held special wiring no longer carries
    close = []
    for name in changed:
        if name not in nets:
            continue
        rects, _ = metal(nets[name], widths, vias, rules, via_rects)
        for other in ruled:
            spacing = rules[other.rule]
            for rect in metal(other, widths, vias, rules, via_rects)[0]:
                for mine in rects:
                    if mine[0] == rect[0] and gap(mine, rect) < spacing[rect[0]][1]:
                        close.append((name, other.name, rect[0], gap(mine, rect), spacing[rect[0]][1]))
    print(f"check: {len(close)} changed-net shapes closer to a non-default-rule net than its spacing")
    for name, other, layer, distance, spacing in close[:20]:
        print(f"  {name} to {other} on {layer}: {distance:.0f} < {spacing}")
    failures += len(close)
    return failures


if __name__ == "__main__":
    usage = "hold ECO_DEF NETS LAYERS ALL_GUIDES HELD_DEF GUIDES | wires ROUTED_DEF NETS LAYERS WIRES_TCL | " \
        "check FINAL_DEF NETS LAYERS ROUTED_DEF LEF..."
    if len(sys.argv) < 2:
        fail(usage)
    if sys.argv[1] == "hold" and len(sys.argv) == 8:
        hold(*sys.argv[2:])
    elif sys.argv[1] == "wires" and len(sys.argv) == 6:
        wires(*sys.argv[2:])
    elif sys.argv[1] == "check" and len(sys.argv) > 6:
        sys.exit(1 if check(*sys.argv[2:]) else 0)
    else:
        fail(usage)
