#!/usr/bin/env python3
# Held wiring for ECO routing

import argparse
import re
import sys

ORIENTATIONS = {"N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FW": (0, 1, 1, 0), "FS": (1, 0, 0, -1), "FE": (0, -1, -1, 0)}
QUOTED = re.compile(r'"[^"]*"|\S+')


class HoldError(Exception):
    pass


class Section:

    def __init__(self, start, end, count, body):
        self.start = start
        self.end = end
        self.count = count
        self.body = body


def turn(box, orientation):
    a, b, c, d = ORIENTATIONS[orientation]
    x0, y0, x1, y1 = box
    xs = (a * x0 + b * y0, a * x1 + b * y1)
    ys = (c * x0 + d * y0, c * x1 + d * y1)
    return min(xs), min(ys), max(xs), max(ys)


def read_text(path):
    with open(path) as handle:
        return handle.read()


def section(text, name):

    # Find the section's header and body
    start = text.find("\n%s " % name) + 1
    header = re.compile(r"%s (\d+) ;\n" % name).match(text, start) if start > 0 else None
    if header is None:
        return None
    end = text.find("\nEND %s\n" % name, header.end() - 1)
    if end < 0:
        raise HoldError("section %s has no end" % name)
    return Section(header.start(), end + len(name) + 6, int(header.group(1)), text[header.end():end + 1])


def statements(body, name):

    # Split the section into statements
    starts = [match.start() for match in re.finditer(r"^[ \t]*-[ \t]", body, re.M)]
    if body[:starts[0] if starts else len(body)].strip():
        raise HoldError("%s: text outside a statement near %r" % (name, body[:60]))
    found = []
    for start, end in zip(starts, starts[1:] + [len(body)]):
        text = body[start:end]
        if not text.rstrip().endswith(";"):
            raise HoldError("%s: statement without ';' near %r" % (name, text[:60]))
        found.append((text.split(None, 2)[1], text))
    return found


def tokens_of(statement):
    return QUOTED.findall(statement) if '"' in statement else statement.split()


def net_key(name):
    return name.replace("\\", "")


def read_changed(path):

    # Read the changed nets
    names = []
    for line in read_text(path).splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            names.append(line)
    if not names:
        raise HoldError("%s lists no net" % path)
    return names


def match_changed(names, nets, source):

    # Match names with or without escapes
    by_key = {}
    for name in nets:
        by_key.setdefault(net_key(name), []).append(name)
    matched = set()
    for name in names:
        if name in nets:
            matched.add(name)
        elif len(by_key.get(net_key(name), [])) == 1:
            matched.add(by_key[net_key(name)][0])
        else:
            raise HoldError("the changed net %s is not among the nets of %s" % (name, source))
    return matched


def read_tech(path):

    # Read the session's layers and vias
    tech = {"width": {}, "spacing": {}, "order": [], "vias": {}, "boxes": {}, "rules": {}, "turned": {}}
    for line in read_text(path).splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "layer":
            tech["width"][fields[1]] = int(fields[2])
            tech["spacing"][fields[1]] = int(fields[3])
            tech["order"].append(fields[1])
        elif fields[0] == "via":
            tech["vias"][fields[1]] = (fields[2], fields[3])
        elif fields[0] == "box":
            tech["boxes"].setdefault(fields[1], []).append((fields[2], *(int(value) for value in fields[3:7])))
        elif fields[0] == "rule":
            width = int(fields[3])
            tech["rules"].setdefault(fields[1], {})[fields[2]] = (width, max(int(fields[4]), width // 2),
                                                                    int(fields[5]))
    return tech


def read_def_vias(text, tech):

    # Take the DEF's own vias
    vias = section(text, "VIAS")
    if vias is None:
        return
    for name, statement in statements(vias.body, "VIAS"):
        layers = []
        boxes = []
        for part in " ".join(statement.split()).split(" + ")[1:]:
            fields = part.rstrip(" ;").split()
            if fields[0] == "LAYERS":
                layers = [fields[1], fields[3]]
                boxes = None
                break
            if fields[0] == "POLYGON":
                boxes = None
            if fields[0] == "RECT" and boxes is not None:
                values = [int(value) for value in fields[2:] if value.lstrip("-").isdigit()]
                if len(values) == 4:
                    boxes.append((fields[1], *values))
                else:
                    boxes = None
            if fields[0] in ("RECT", "POLYGON") and fields[1] in tech["width"] and fields[1] not in layers:
                layers.append(fields[1])
        if boxes:
            tech["boxes"][name] = boxes
        if len(layers) != 2 or any(layer not in tech["width"] for layer in layers):
            raise HoldError("via %s: no two metal layers found" % name)
        layers.sort(key=tech["order"].index)
        tech["vias"][name] = tuple(layers)


def read_def_rules(text, tech):

    # Take the DEF's non-default rules
    rules = section(text, "NONDEFAULTRULES")
    if rules is None:
        return
    for name, statement in statements(rules.body, "NONDEFAULTRULES"):
        rule = tech["rules"].setdefault(name, {})
        for part in " ".join(statement.split()).split(" + ")[1:]:
            fields = part.rstrip(" ;").split()
            if fields[0] != "LAYER":
                continue
            width = int(fields[fields.index("WIDTH") + 1])
            extension = int(fields[fields.index("WIREEXT") + 1]) if "WIREEXT" in fields else 0
            spacing = int(fields[fields.index("SPACING") + 1]) if "SPACING" in fields else 0
            rule[fields[1]] = (width, max(extension, width // 2), spacing)


def positions(tokens, token, start):
    found = []
    try:
        while True:
            start = tokens.index(token, start) + 1
            found.append(start - 1)
    except ValueError:
        return found


def split_net(tokens):

    # Part the net statement
    name = tokens[1]
    if tokens[-1] != ";":
        raise HoldError("net %s: statement does not end with ';'" % name)
    connections = []
    index = 2
    while tokens[index] == "(":
        end = tokens.index(")", index)
        connections.append(tokens[index:end + 1])
        index = end + 1
    if tokens[index] not in ("+", ";"):
        raise HoldError("net %s: %s among the connections is not supported" % (name, tokens[index]))
    pluses = positions(tokens, "+", index) + [len(tokens) - 1]
    options = []
    wiring = []
    for start, end in zip(pluses, pluses[1:]):
        keyword = tokens[start + 1]
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            wiring.append(tokens[start + 1:end])
        elif keyword in ("SUBNET", "VPIN", "SHIELDNET"):
            raise HoldError("net %s: %s is not supported" % (name, keyword))
        else:
            options.append(tokens[start:end])
    return connections, options, wiring


class Shapes:

    def __init__(self, tech, net, rule):
        self.tech = tech
        self.net = net
        self.rule = rule
        self.paths = []
        self.rects = []
        self.keep_outs = []
        self.pieces = []

    def width(self, layer, taper):

        # Look up the wire's rule
        rule = self.rule if taper is None else taper
        if rule and layer in self.tech["rules"].get(rule, {}):
            return self.tech["rules"][rule][layer]
        if layer not in self.tech["width"]:
            raise HoldError("net %s: unknown layer %s" % (self.net, layer))
        width = self.tech["width"][layer]
        return width, width // 2, self.tech["spacing"][layer]

    def keep_out(self, layer, spacing, box):

        # The router applies no non-default rule to special nets, so a ring of
        # blockages as deep as the rule's extra spacing stands in for it.
        depth = spacing - self.tech["spacing"][layer]
        if depth <= 0:
            return
        x0, y0, x1, y1 = box
        self.keep_outs.append((layer, (x0 - depth, y1, x1 + depth, y1 + depth)))
        self.keep_outs.append((layer, (x0 - depth, y0 - depth, x1 + depth, y0)))
        self.keep_outs.append((layer, (x0 - depth, y0, x0, y1)))
        self.keep_outs.append((layer, (x1, y0, x1 + depth, y1)))

    def add_wiring(self, tokens):

        # Take the two usual forms first
        starts = positions(tokens, "NEW", 0)
        for start, end in zip([0] + starts, starts + [len(tokens)]):
            path = tokens[start + 1:end]
            if len(path) == 9 and path[1] == "(" and path[4] == ")" and path[5] == "(" and path[8] == ")":
                x = int(path[2])
                y = int(path[3])
                self.add_segment(path[0], None, (x, y, None),
                                 (x if path[6] == "*" else int(path[6]), y if path[7] == "*" else int(path[7]), None),
                                 None)
            elif len(path) == 6 and path[1] == "(" and path[4] == ")" and path[5] in self.tech["vias"]:
                self.add_via(path[0], int(path[2]), int(path[3]), path[5], None, None)
            else:
                self.add_path(path)

    def add_path(self, path):

        # Walk the path's points and vias
        layer = path[0]
        index = 1
        taper = None
        if index < len(path) and path[index] == "TAPER":
            taper = ""
            index += 1
        elif index < len(path) and path[index] == "TAPERRULE":
            taper = path[index + 1]
            if taper not in self.tech["rules"]:
                raise HoldError("net %s: unknown taper rule %s" % (self.net, taper))
            index += 2
        if index < len(path) and path[index] == "STYLE":
            raise HoldError("net %s: wire styles are not supported" % self.net)
        point = None
        mask = None
        while index < len(path):
            token = path[index]
            if token == "MASK":
                mask = path[index + 1]
                index += 2
                continue
            if token == "(":
                end = path.index(")", index)
                values = path[index + 1:end]
                index = end + 1
                if point is None and "*" in values[:2]:
                    raise HoldError("net %s: '*' in a path's first point" % self.net)
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                new_point = (x, y, int(values[2]) if len(values) > 2 else None)
                if point is not None:
                    self.add_segment(layer, taper, point, new_point, mask)
                point = new_point
                mask = None
                continue
            if point is None:
                raise HoldError("net %s: %s before any point" % (self.net, token))
            if token == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in path[index + 2:index + 6])
                box = (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
                self.rects.append((layer, box, mask))
                self.pieces.append([(layer, box)])
                mask = None
                index += 7
                continue
            if token == "VIRTUAL":
                values = path[index + 2:index + 4]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                point = (x, y, None)
                index += 5
                continue
            orient = path[index + 1] if index + 1 < len(path) and path[index + 1] in ORIENTATIONS else None
            layer = self.add_via(layer, point[0], point[1], token, orient, mask)
            point = (point[0], point[1], None)
            mask = None
            index += 2 if orient else 1

    def add_via(self, layer, x, y, via, orient, mask):

        # Place the via, then change layer
        if via not in self.tech["vias"]:
            raise HoldError("net %s: unknown via %s" % (self.net, via))
        bottom, top = self.tech["vias"][via]
        name = via
        if orient not in (None, "N"):
            name = self.turned_via(via, orient)
        self.paths.append("%s 0 ( %d %d ) %s%s" % (layer, x, y, "MASK %s " % mask if mask else "", name))
        if via in self.tech["boxes"]:
            self.pieces.append([(box[0], tuple(value + offset for value, offset in zip(turn(box[1:], orient or "N"),
                                                                                      (x, y, x, y))))
                                for box in self.tech["boxes"][via] if box[0] in self.tech["width"]])
        else:
            self.pieces.append([(bottom, (x, y, x, y)), (top, (x, y, x, y))])
        return top if layer == bottom else bottom

    def turned_via(self, via, orient):

        # The DEF reader takes no turned via in special wiring, so a turned
        # copy of the via is defined.
        key = (via, orient)
        if key not in self.tech["turned"]:
            if via not in self.tech["boxes"]:
                raise HoldError("net %s: via %s is turned and its shapes are not known" % (self.net, via))
            name = "%s_held_%s" % (via, orient)
            if name in self.tech["vias"]:
                raise HoldError("the via name %s is taken" % name)
            rects = [" + RECT %s ( %d %d ) ( %d %d )" % (box[0], *turn(box[1:], orient))
                     for box in self.tech["boxes"][via]]
            self.tech["turned"][key] = (name, "    - %s%s ;\n" % (name, "".join(rects)))
        return self.tech["turned"][key][0]

    def add_segment(self, layer, taper, start, end, mask):

        # Take each end's extension
        width, default, spacing = self.width(layer, taper)
        start_extension = default if start[2] is None else start[2]
        end_extension = default if end[2] is None else end[2]
        if start[0] != end[0] and start[1] != end[1]:
            raise HoldError("net %s: diagonal wire on %s" % (self.net, layer))

        # A wire of no length is held as a square at least as large as its
        # ends, because readers draw it in different ways.
        if start[:2] == end[:2]:
            half = max(start_extension, end_extension, width // 2)
            box = (start[0] - half, start[1] - half, start[0] + half, start[1] + half)
            self.rects.append((layer, box, mask))
            self.pieces.append([(layer, box)])
            self.keep_out(layer, spacing, box)
            return
        if width % 2:
            raise HoldError("net %s: odd wire width %d on %s" % (self.net, width, layer))
        axis = 0 if start[1] == end[1] else 1
        (low, low_extension), (high, high_extension) = sorted(
            ((start[axis], start_extension), (end[axis], end_extension)))
        across = start[1 - axis]
        if axis == 0:
            box = (low - low_extension, across - width // 2, high + high_extension, across + width // 2)
        else:
            box = (across - width // 2, low - low_extension, across + width // 2, high + high_extension)
        self.pieces.append([(layer, box)])
        self.keep_out(layer, spacing, box)
        self.paths.append("%s %d ( %d %d %d ) %s( %d %d %d )" % (
            layer, width, start[0], start[1], start_extension, "MASK %s " % mask if mask else "",
            end[0], end[1], end_extension))

    def text(self):
        lines = []
        for index, path in enumerate(self.paths):
            lines.append("      %s %s" % ("+ FIXED" if index == 0 else "NEW", path))
        for layer, box, mask in self.rects:
            lines.append("      + RECT %s %s( %d %d ) ( %d %d )" % (layer, "+ MASK %s " % mask if mask else "", *box))
        return lines


def hold(arguments):
    text = read_text(arguments.patched_def)
    tech = read_tech(arguments.tech)
    read_def_vias(text, tech)
    read_def_rules(text, tech)
    nets_section = section(text, "NETS")
    special_section = section(text, "SPECIALNETS")
    if nets_section is None or special_section is None or special_section.start > nets_section.start:
        raise HoldError("%s has no SPECIALNETS section ahead of its NETS" % arguments.patched_def)
    nets = statements(nets_section.body, "NETS")
    if len(nets) != nets_section.count:
        raise HoldError("NETS gives %d nets, and %d are found" % (nets_section.count, len(nets)))
    changed = match_changed(read_changed(arguments.nets), {name for name, _ in nets}, arguments.patched_def)

    # Turn held nets into special nets
    held = []
    routed = []
    keep_outs = []
    stripped = 0
    for name, statement in nets:
        connections, options, wiring = split_net(tokens_of(statement))
        if name in changed:
            stripped += bool(wiring)
            routed.append(" ".join(["    -", name] + [" ".join(item) for item in connections + options]) + " ;\n")
            continue
        rule = None
        use = None
        for option in options:
            if option[1] == "NONDEFAULTRULE":
                rule = option[2]
                if rule not in tech["rules"]:
                    raise HoldError("net %s: unknown rule %s" % (name, rule))
            elif option[1] == "USE":
                use = option[2]
        shapes = Shapes(tech, name, rule)
        for item in wiring:
            shapes.add_wiring(item)
        keep_outs.extend(shapes.keep_outs)
        head = "    - %s %s" % (name, " ".join(" ".join(item) for item in connections))
        if use:
            head += " + USE %s" % use
        held.append("\n".join([head.rstrip()] + shapes.text()) + " ;\n")

    # Write the scratch DEF
    turned = [definition for _, definition in tech["turned"].values()]
    edits = [(special_section, "SPECIALNETS", held, False), (nets_section, "NETS", routed, True)]
    if turned:
        edits.append((section(text, "VIAS") or empty_section(text, ("NONDEFAULTRULES", "COMPONENTS")), "VIAS",
                      turned, False))
    if keep_outs:
        edits.append((section(text, "BLOCKAGES") or empty_section(text, ("SPECIALNETS",)), "BLOCKAGES",
                      ["    - LAYER %s RECT ( %d %d ) ( %d %d ) ;\n" % (layer, *box) for layer, box in keep_outs],
                      False))
    write_edited(arguments.scratch_def, text, edits)
    print("eco_hold: %d nets held as special wiring, %d keep-outs for non-default spacing, %d turned vias" % (
        len(held), len(keep_outs), len(turned)))
    print("eco_hold: %d changed nets to route, %d of them had wiring, which is dropped" % (len(routed), stripped))


def empty_section(text, following):

    # Place a missing section
    for name in following:
        found = section(text, name)
        if found is not None:
            return Section(found.start, found.start, 0, "")
    raise HoldError("no place for a new section ahead of %s" % following[0])


def write_edited(path, text, edits):

    # Write the edited sections
    position = 0
    with open(path, "w") as handle:
        for found, name, entries, replace in sorted(edits, key=lambda edit: (edit[0].start, edit[0].end)):
            count = len(entries) if replace else found.count + len(entries)
            body = "".join(entries) if replace else found.body + "".join(entries)
            handle.write(text[position:found.start])
            handle.write("%s %d ;\n%sEND %s\n" % (name, count, body, name))
            position = found.end
        handle.write(text[position:])


def used_vias(tokens):
    return {tokens[index] for index in range(1, len(tokens))
            if tokens[index - 1] == ")" and tokens[index] not in ("NEW", "RECT", "VIRTUAL", "MASK", "(", ";", "+")}


def read_pins(path):

    # Read the changed nets' pin shapes
    pins = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if fields[0] == "net":
            pins[fields[1]] = [[] for _ in range(int(fields[2]))]
        elif fields[0] == "pin":
            pins[fields[1]][int(fields[2])].append((fields[3], tuple(int(value) for value in fields[4:8])))
    return pins


def pin_groups(pins, pieces):

    # Join shapes that touch on one layer
    parent = list(range(len(pins) + len(pieces)))

    def root(group):
        while parent[group] != group:
            parent[group] = parent[parent[group]]
            group = parent[group]
        return group

    shapes = sorted((box[0], box, layer, group) for group, piece in enumerate(pins + pieces) for layer, box in piece)
    for index, (_, box, layer, group) in enumerate(shapes):
        for _, other, other_layer, other_group in shapes[index + 1:]:
            if other[0] > box[2]:
                break
            if other_layer == layer and other[1] <= box[3] and box[1] <= other[3]:
                parent[root(other_group)] = root(group)

    # Count the groups that hold pins
    return len({root(group) for group in range(len(pins))})


def splice(arguments):
    text = read_text(arguments.patched_def)
    scratch = read_text(arguments.routed_def)
    nets_section = section(text, "NETS")
    nets = statements(nets_section.body, "NETS")
    changed = match_changed(read_changed(arguments.nets), {name for name, _ in nets}, arguments.patched_def)
    routed = dict(statements(section(scratch, "NETS").body, "NETS"))
    tech = read_tech(arguments.tech)
    read_def_vias(scratch, tech)
    read_def_rules(scratch, tech)
    pins = read_pins(arguments.pins)

    # Check that each changed net joins its pins
    replacement = {}
    open_nets = []
    single_count = 0
    for name, statement in nets:
        if name not in changed:
            continue
        if name not in routed or name not in pins:
            raise HoldError("changed net %s is missing from %s" % (name, arguments.routed_def))
        before = split_net(tokens_of(statement))[0]
        connections, options, wiring = split_net(tokens_of(routed[name]))
        if sorted(map(tuple, before)) != sorted(map(tuple, connections)):
            raise HoldError("changed net %s has other connections after routing" % name)
        replacement[name] = routed[name]
        if len(pins[name]) < 2:
            single_count += 1
            continue
        rule = next((option[2] for option in options if option[1] == "NONDEFAULTRULE"), None)
        shapes = Shapes(tech, name, rule)
        for item in wiring:
            shapes.add_wiring(item)
        if pin_groups(pins[name], shapes.pieces) > 1:
            open_nets.append(name)
    print("eco_hold: %d changed nets routed and connected, %d with fewer than two pins, %d open" % (
        len(replacement) - single_count - len(open_nets), single_count, len(open_nets)))
    if open_nets:
        raise HoldError("%d changed net(s) left open, such as %s" % (len(open_nets), open_nets[0]))

    # Add vias that the router defined
    vias_section = section(text, "VIAS")
    known = {name for name, _ in statements(vias_section.body, "VIAS")} if vias_section else set()
    scratch_vias = section(scratch, "VIAS")
    scratch_defined = dict(statements(scratch_vias.body, "VIAS")) if scratch_vias else {}
    new_vias = []
    for statement in replacement.values():
        for via in sorted(used_vias(tokens_of(statement))):
            if via not in known and via in scratch_defined:
                new_vias.append(scratch_defined[via])
                known.add(via)
    if new_vias and vias_section is None:
        raise HoldError("the router defined vias and %s has no VIAS section" % arguments.patched_def)

    # Write the patched DEF
    edits = [(nets_section, "NETS", [replacement.get(name, statement) for name, statement in nets], True)]
    if new_vias:
        edits.append((vias_section, "VIAS", new_vias, False))
    write_edited(arguments.output_def, text, edits)

    # Compare the written DEF with the input
    written = read_text(arguments.output_def)
    written_section = section(written, "NETS")
    written_nets = statements(written_section.body, "NETS")
    before = [text[:nets_section.start], text[nets_section.end:]]
    after = [written[:written_section.start], written[written_section.end:]]
    if new_vias:
        written_vias = section(written, "VIAS")
        before[0] = text[:vias_section.start] + vias_section.body + text[vias_section.end:nets_section.start]
        after[0] = (written[:written_vias.start] + written_vias.body[:len(vias_section.body)]
                    + written[written_vias.end:written_section.start])
    if before != after:
        raise HoldError("%s differs from %s outside the nets" % (arguments.output_def, arguments.patched_def))
    if [name for name, _ in written_nets] != [name for name, _ in nets]:
        raise HoldError("%s lists other nets or another order" % arguments.output_def)
    differing = [name for (name, old), (_, new) in zip(nets, written_nets) if name not in changed and old != new]
    if differing:
        raise HoldError("%d held net(s) differ, such as %s" % (len(differing), differing[0]))
    print("eco_hold: %d held nets identical, %d changed nets spliced, %d vias added" % (
        len(nets) - len(changed), len(changed), len(new_vias)))


def main():
    parser = argparse.ArgumentParser(description="Hold the wiring of every net but the changed ones for ECO routing")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold", help="write a DEF in which every other net is special wiring")
    command.add_argument("patched_def")
    command.add_argument("nets", help="changed nets, one a line")
    command.add_argument("tech", help="layers, vias and rules from the layout session")
    command.add_argument("scratch_def")
    command = commands.add_parser("splice", help="put the changed nets' new wiring into the patched DEF")
    command.add_argument("patched_def")
    command.add_argument("nets", help="changed nets, one a line")
    command.add_argument("tech", help="layers, vias and rules from the layout session")
    command.add_argument("pins", help="pin shapes of the changed nets from the layout session")
    command.add_argument("routed_def")
    command.add_argument("output_def")
    arguments = parser.parse_args()
    try:
        if arguments.command == "hold":
            hold(arguments)
        else:
            splice(arguments)
    except HoldError as error:
        print("FAIL: %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
