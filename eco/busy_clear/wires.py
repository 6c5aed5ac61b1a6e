#!/usr/bin/env python3
"""Wire surgery on a DEF for a change of the metal layers alone."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"wires: {message}")


def read_tech(lef_path):
    """Default wire widths, directions and least areas by layer, and each via's shapes by layer, in microns."""
    widths = {}
    directions = {}
    areas = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) >= 2:
            layer = words[1]
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via is not None and words[0] == "LAYER":
            via_layer = words[1]
        elif via is not None and words[0] == "RECT":
            vias[via].append((via_layer, *(float(value) for value in words[1:5])))
        elif words[0] == "END" and len(words) >= 2 and words[1] == via:
            via = None
        elif layer and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
        elif layer and words[0] == "DIRECTION":
            directions[layer] = words[1]
        elif layer and words[0] == "AREA":
            areas[layer] = float(words[1])
        elif layer and words[0] == "END" and len(words) >= 2 and words[1] == layer:
            layer = None
    return widths, vias, directions, areas


def split_def(text):
    """The DEF as text before NETS, the net entries by name in order, and the text after."""
    start = re.search(r"^NETS \d+ ;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        fail("no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.M | re.S):
        entries[match.group(1)] = match.group(0).strip("\n")
        order.append(match.group(1))
    count = int(text[start.start():start.end()].split()[1])
    if count != len(order):
        fail(f"NETS says {count} nets, {len(order)} read")
    return text[:start.start()], order, entries, text[end.start():]


def join_def(head, order, entries, tail):
    lines = [head.rstrip("\n"), f"NETS {len(order)} ;"]
    lines += [entries[name] for name in order]
    return "\n".join(lines) + "\n" + tail


def split_entry(entry):
    """Net header and its routing statements, each a layer and what follows it."""
    match = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\s", entry)
    if not match:
        return entry.rstrip(" ;\n"), []
    if match.group(1) != "ROUTED":
        fail(f"{match.group(1)} wiring is not handled")
    header = entry[:match.start()].rstrip()
    wiring = entry[match.end():].rstrip().rstrip(";")
    tail = ""
    after = re.search(r"\s\+\s", wiring)
    if after:
        tail = wiring[after.start():]
        wiring = wiring[:after.start()]
    statements = [" ".join(part.split()) for part in re.split(r"\bNEW\b", wiring)]
    if tail.strip():
        fail(f"properties after the wiring are not handled: {tail.strip()}")
    return header, [statement for statement in statements if statement]


def join_entry(header, statements):
    if not statements:
        return header + " ;"
    lines = [header, "      + ROUTED " + statements[0]]
    lines += ["      NEW " + statement for statement in statements[1:]]
    return "\n".join(lines) + " ;"


VIA_LAYERS = re.compile(r"^VIA(\d)(\d)$")


class Element:
    """One routing statement: a segment, a via or a patch, with its shapes by layer."""

    def __init__(self, text, tech, units):
        widths, vias = tech[:2]
        self.text = text
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        self.layer = words[0]
        points = []
        position = 1
        while position < len(words) and words[position] == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            x = values[0]
            y = values[1]
            if x == "*":
                x = points[-1][0]
            if y == "*":
                y = points[-1][1]
            points.append((int(x), int(y)))
            position = close + 1
        rest = words[position:]
        self.shapes = []
        self.kind = None
        if len(points) == 2 and not rest:
            self.kind = "segment"
            half = round(widths[self.layer] * units / 2)
            (x1, y1), (x2, y2) = points
            self.shapes.append((self.layer, min(x1, x2) - half, min(y1, y2) - half,
                                max(x1, x2) + half, max(y1, y2) + half))
        elif len(points) == 1 and len(rest) == 1 and VIA_LAYERS.match(rest[0]) and rest[0] in vias:
            self.kind = "via"
            low, high = VIA_LAYERS.match(rest[0]).groups()
            x, y = points[0]
            for layer, x1, y1, x2, y2 in vias[rest[0]]:
                if layer in (f"M{low}", f"M{high}"):
                    self.shapes.append((layer, x + round(x1 * units), y + round(y1 * units),
                                        x + round(x2 * units), y + round(y2 * units)))
            self.via = f"V{low}"
        elif len(points) == 1 and rest[:2] == ["RECT", "("] and rest[-1] == ")":
            self.kind = "patch"
            dx1, dy1, dx2, dy2 = (int(value) for value in rest[2:6])
            x, y = points[0]
            self.shapes.append((self.layer, x + dx1, y + dy1, x + dx2, y + dy2))
        else:
            fail(f"routing statement not handled: {text}")

    def masks(self):
        if self.kind == "via":
            return {shape[0] for shape in self.shapes} | {self.via}
        return {self.layer}

    def touches(self, shapes):
        for layer, x1, y1, x2, y2 in self.shapes:
            for other_layer, u1, v1, u2, v2 in shapes:
                if layer == other_layer and x1 <= u2 and u1 <= x2 and y1 <= v2 and v1 <= y2:
                    return True
        return False


def read_pins(path):
    pins = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["net", "pin", "role", "shapes"]:
            fail(f"{path} has no header of net, pin, role and shapes")
        for line in file:
            net, pin, role, shapes = line.rstrip("\n").split("\t")
            boxes = []
            for shape in shapes.split(";"):
                layer, *values = shape.split()
                boxes.append((layer, *(int(value) for value in values)))
            pins.setdefault(net, []).append((pin, role, boxes))
    return pins


def pieces(neighbours, members):
    """Connected pieces of the statements in members."""
    left = set(members)
    while left:
        piece = {left.pop()}
        stack = list(piece)
        while stack:
            for other in neighbours[stack.pop()] & left:
                left.discard(other)
                piece.add(other)
                stack.append(other)
        yield piece


def path(neighbours, members, sources, targets):
    """The statements on a shortest path through members from sources to targets."""
    parent = {index: None for index in sources}
    queue = list(sources)
    for index in queue:
        if index in targets:
            found = set()
            while index is not None:
                found.add(index)
                index = parent[index]
            return found
        for other in neighbours[index] & members:
            if other not in parent:
                parent[other] = index
                queue.append(other)
    return None


def loose(neighbours, alive, index):
    """Whether the statement can go without splitting the wires that remain."""
    around = neighbours[index] & alive
    if len(around) <= 1:
        return True
    members = alive - {index}
    first = next(iter(around))
    reached = {first}
    stack = [first]
    while stack and not around <= reached:
        for other in neighbours[stack.pop()] & members:
            if other not in reached:
                reached.add(other)
                stack.append(other)
    return around <= reached


def trunk(elements, neighbours, members, pin_shapes):
    """The statements on the paths that join the pins, with those that touch a pin."""
    touching = [{index for index in members if elements[index].touches(boxes)} for boxes in pin_shapes]
    touching = [found for found in touching if found]
    if not touching:
        return set()
    core = set().union(*touching)
    for found in touching[1:]:
        joined = path(neighbours, members, touching[0], found)
        if joined:
            core |= joined
    return core


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    ys = sorted({y for rect in rects for y in (rect[1], rect[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(x1 <= left and right <= x2 and y1 <= bottom and top <= y2 for x1, y1, x2, y2 in rects):
                area += (right - left) * (top - bottom)
    return area


def area_patches(elements, alive, neighbours, pin_shapes, tech, units, layers):
    """Patches for pieces of metal that the cut left under the least area."""
    directions, areas = tech[2], tech[3]
    touched = {index for index in alive if neighbours[index] - alive}
    patches = []
    for layer in layers:
        if layer not in areas:
            continue
        least = round(areas[layer] * units * units)
        shapes = [(index, shape[1:]) for index in alive for shape in elements[index].shapes if shape[0] == layer]
        shapes += [(None, box[1:]) for boxes in pin_shapes for box in boxes if box[0] == layer]
        links = {number: set() for number in range(len(shapes))}
        for first in range(len(shapes)):
            for second in range(first + 1, len(shapes)):
                a, b = shapes[first][1], shapes[second][1]
                if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                    links[first].add(second)
                    links[second].add(first)
        for piece in pieces(links, set(range(len(shapes)))):
            if not any(shapes[number][0] in touched for number in piece):
                continue
            rects = [shapes[number][1] for number in piece]
            if union_area(rects) >= least:
                continue
            x1 = min(rect[0] for rect in rects)
            y1 = min(rect[1] for rect in rects)
            x2 = max(rect[2] for rect in rects)
            y2 = max(rect[3] for rect in rects)
            x = (x1 + x2) // 2
            y = (y1 + y2) // 2
            if directions.get(layer) == "HORIZONTAL":
                width = y2 - y1
                half = max(x2 - x1, -(-least // width) + 2) // 2 + 1
                patch = (x - half, y1, x + half, y2)
            else:
                width = x2 - x1
                half = max(y2 - y1, -(-least // width) + 2) // 2 + 1
                patch = (x1, y - half, x2, y + half)
            patches.append(f"{layer} ( {x} {y} ) RECT ( {patch[0] - x} {patch[1] - y} {patch[2] - x} {patch[3] - y} )")
    return patches


def prune(arguments):
    tech = read_tech(arguments.lef)
    text = open(arguments.input).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    head, order, entries, tail = split_def(text)
    pins = read_pins(arguments.pins)
    allowed = set(arguments.layers.split(","))
    report = open(arguments.report, "w")
    report.write("net\tstatements\tremoved\tkept\tstub\tremoved_masks\n")
    changed_masks = set()
    for net, net_pins in pins.items():
        if net not in entries:
            fail(f"{net} of {arguments.pins} is not in the DEF")
        header, statements = split_entry(entries[net])
        elements = [Element(statement, tech, units) for statement in statements]
        kept_pins = [boxes for pin, role, boxes in net_pins if role == "kept"]
        old_pins = [boxes for pin, role, boxes in net_pins if role != "added"]
        removed_pins = [boxes for pin, role, boxes in net_pins if role == "removed"]
        pin_count = sum(1 for pin, role, boxes in net_pins if role != "removed")
        if pin_count < 2:
            kept_pins = []

        neighbours = {index: set() for index in range(len(elements))}
        for first in range(len(elements)):
            for second in range(first + 1, len(elements)):
                if elements[first].touches(elements[second].shapes):
                    neighbours[first].add(second)
                    neighbours[second].add(first)
        everything = set(range(len(elements)))
        served = trunk(elements, neighbours, everything, old_pins)

        # what touches a pin taken off goes first
        alive = set(everything)
        for index in everything:
            if any(elements[index].touches(boxes) for boxes in removed_pins):
                if not elements[index].masks() <= allowed:
                    fail(f"{net}: '{elements[index].text}' touches a pin taken off but is not on an allowed layer")
                alive.discard(index)

        # then what served only those pins, cut back from the pins taken off: a statement
        # goes when it lies on an allowed layer, touches no kept pin, and is a loose end or
        # joins nothing that its neighbours do not join without it
        core = trunk(elements, neighbours, alive, kept_pins)
        branch = set()
        for piece in pieces(neighbours, alive - core):
            if piece & served:
                branch |= piece
        anchored = {index for index in alive if any(elements[index].touches(boxes) for boxes in kept_pins)}
        queue = [other for index in everything - alive for other in neighbours[index] & alive]
        while queue:
            index = queue.pop()
            if index not in alive or index not in branch or index in anchored:
                continue
            if not elements[index].masks() <= allowed:
                continue
            if not loose(neighbours, alive, index):
                continue
            alive.discard(index)
            queue.extend(neighbours[index] & alive)
        stay = branch & alive
        for index in alive:
            if any(elements[index].touches(boxes) for boxes in removed_pins):
                fail(f"{net}: '{elements[index].text}' still touches a pin taken off")

        # the kept wires join every kept pin in one piece
        if alive:
            reached = {min(alive)}
            stack = list(reached)
            while stack:
                for other in neighbours[stack.pop()] & alive:
                    if other not in reached:
                        reached.add(other)
                        stack.append(other)
            if reached != alive:
                fail(f"{net}: the kept wires fall into pieces")
            for boxes in kept_pins:
                if not any(elements[index].touches(boxes) for index in alive):
                    fail(f"{net}: a kept pin lost its wires")
        elif len(kept_pins) >= 2:
            fail(f"{net}: every wire was removed, but {len(kept_pins)} pins remain")

        # wires left on other layers that now serve no pin
        stub = 0
        if kept_pins:
            stub = len(stay - anchored)
        elif alive:
            fail(f"{net}: wires on layers outside {sorted(allowed)} remain on a net with one pin")

        patches = area_patches(elements, alive, neighbours, kept_pins, tech, units,
                               sorted(layer for layer in allowed if layer.startswith("M") and layer != "M1"))
        removed = [elements[index] for index in range(len(elements)) if index not in alive]
        masks = set().union(*(element.masks() for element in removed)) if removed else set()
        changed_masks |= masks
        entries[net] = join_entry(header, [elements[index].text for index in sorted(alive)] + patches)
        report.write(f"{net}\t{len(elements)}\t{len(removed)}\t{len(alive)}\t{stub}\t"
                     f"{','.join(sorted(masks)) or '-'}\n")
        print(f"prune: {net}: {len(removed)} of {len(elements)} statements removed"
              f"{', ' + str(stub) + ' left as a stub' if stub else ''}"
              f"{', ' + str(len(patches)) + ' patches for least area' if patches else ''}"
              f"{' on ' + ','.join(sorted(masks)) if masks else ''}")
    report.close()
    open(arguments.output, "w").write(join_def(head, order, entries, tail))
    print(f"prune: {len(pins)} nets, masks changed by removal: {','.join(sorted(changed_masks)) or 'none'}")


def splice(arguments):
    text = open(arguments.input).read()
    head, order, entries, tail = split_def(text)
    routed_head, routed_order, routed, routed_tail = split_def(open(arguments.routed).read())
    targets = {}
    for line in open(arguments.map):
        route_net, net = line.split()
        targets[route_net] = net
    added = 0
    for route_net, net in targets.items():
        if route_net not in routed:
            fail(f"the routed DEF has no net {route_net}")
        if net not in entries:
            fail(f"the pruned DEF has no net {net}")
        statements = split_entry(routed[route_net])[1]
        if not statements:
            fail(f"{route_net} has no wires")
        header, old = split_entry(entries[net])
        entries[net] = join_entry(header, old + statements)
        added += len(statements)
        print(f"splice: {net}: {len(statements)} statements from {route_net}")
    open(arguments.output, "w").write(join_def(head, order, entries, tail))
    print(f"splice: {len(targets)} nets, {added} statements added")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def masks(arguments):
    """Per mask, the wiring statements that one layout has and the other has not."""
    before = open(arguments.before).read()
    after = open(arguments.after).read()
    for name in ("COMPONENTS", "SPECIALNETS", "PINS"):
        same = section(before, name) == section(after, name)
        print(f"masks: {name} {'unchanged' if same else 'CHANGED'}")
        if not same and name != "PINS":
            fail(f"the {name} section differs, so the change is not metal only")
    tech = read_tech(arguments.lef)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", before, re.M).group(1))
    counts = {}
    nets = {}
    for label, text in (("removed", before), ("added", after)):
        entries = split_def(text)[2]
        nets[label] = entries
    changed_nets = 0
    for net in sorted(set(nets["removed"]) | set(nets["added"])):
        old = nets["removed"].get(net)
        new = nets["added"].get(net)
        if old == new:
            continue
        changed_nets += 1
        old_statements = set(split_entry(old)[1]) if old else set()
        new_statements = set(split_entry(new)[1]) if new else set()
        for label, statements in (("removed", old_statements - new_statements),
                                  ("added", new_statements - old_statements)):
            for statement in statements:
                for mask in Element(statement, tech, units).masks():
                    counts.setdefault(mask, {"removed": 0, "added": 0})[label] += 1
    with open(arguments.report, "w") as report:
        report.write("mask\tremoved\tadded\n")
        for mask in sorted(counts, key=lambda name: (int(name[1:]), name[0] == "V")):
            report.write(f"{mask}\t{counts[mask]['removed']}\t{counts[mask]['added']}\n")
    print(f"masks: {changed_nets} nets differ; masks changed: {','.join(sorted(counts)) or 'none'}")
    allowed = set(arguments.layers.split(","))
    outside = sorted(set(counts) - allowed)
    if outside:
        fail(f"wiring changed on {','.join(outside)}, outside {','.join(sorted(allowed))}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prune")
    command.add_argument("--input", required=True)
    command.add_argument("--pins", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--layers", required=True, help="masks that may change, such as M1,V1,M2,V2,M3")
    command.add_argument("--output", required=True)
    command.add_argument("--report", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--input", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--map", required=True, help="lines of routed net and target net")
    command.add_argument("--output", required=True)
    command = commands.add_parser("masks")
    command.add_argument("--before", required=True)
    command.add_argument("--after", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--layers", required=True, help="masks that may change")
    command.add_argument("--report", required=True)
    arguments = parser.parse_args()
    {"prune": prune, "splice": splice, "masks": masks}[arguments.command](arguments)


if __name__ == "__main__":
    main()
