#!/usr/bin/env python3
import argparse
import heapq
import re
import sys
from pathlib import Path

PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
ORIENTATIONS = ("N", "S", "FN", "FS", "E", "W", "FE", "FW")
OTHER_OPTIONS = ("SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION", "EEQMASTER", "PROPERTY", "GENERATE", "FOREIGN")
SPARE_NAME = re.compile(r"spare_(c\d{2,})_(.+)")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"read: cannot read {what} {path}: {error.strerror if isinstance(error, OSError) else error}")


def read_lefs(paths):
    """Size in um and class of every macro."""
    macros = {}
    for path in paths:
        found = 0
        macro = None
        block = None
        for number, line in enumerate(read_text(path, "LEF").splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if block:
                if words == block:
                    block = None
                continue
            if macro is None:
                if words[0] == "PROPERTYDEFINITIONS":
                    block = ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    macros[macro] = {"size": None, "class": None}
                    found += 1
                continue
            if words == ["END", macro]:
                macro = None
            elif words[0] == "PIN" and len(words) == 2:
                block = ["END", words[1]]
            elif words == ["OBS"]:
                block = ["END"]
            elif words[0] == "SIZE":
                try:
                    if len(words) < 4 or words[2] != "BY":
                        raise ValueError
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                except ValueError:
                    fail(f"unparsed: {path}:{number}: SIZE of {macro}: {line.strip()}")
            elif words[0] == "CLASS" and len(words) > 1:
                macros[macro]["class"] = words[1]
        if macro is not None:
            fail(f"unparsed: {path}: MACRO {macro} has no END")
        if not found:
            fail(f"read: {path} holds no MACRO")
    return macros


def parse_component(words, path, number):
    """Name, master and placement (x, y, orientation, or None) of one statement."""
    groups = [[]]
    for word in words[:-1]:
        if word == "+":
            groups.append([])
        else:
            groups[-1].append(word)
    if len(groups[0]) != 3 or groups[0][0] != "-":
        fail(f"unparsed: {path}:{number}: {' '.join(words)}")
    name = groups[0][1].replace("\\", "")
    master = groups[0][2]
    place = None
    for group in groups[1:]:
        if not group:
            fail(f"unparsed: {path}:{number}: {' '.join(words)}")
        if group[0] in PLACEMENTS:
            if len(group) != 6 or group[1] != "(" or group[4] != ")" or group[5] not in ORIENTATIONS:
                fail(f"unparsed: {path}:{number}: {' '.join(words)}")
            try:
                place = (int(group[2]), int(group[3]), group[5])
            except ValueError:
                fail(f"unparsed: {path}:{number}: {' '.join(words)}")
        elif group[0] == "UNPLACED" and len(group) == 1:
            place = None
        elif group[0] not in OTHER_OPTIONS or len(group) < 2:
            fail(f"unparsed: {path}:{number}: {' '.join(words)}")
    return name, master, place


def read_def(path):
    """Database units per um and the components, as (name, master, placement, line)."""
    units = None
    declared = None
    components = []
    statement = []
    start = 0
    with_section = False
    try:
        stream = open(path)
    except OSError as error:
        fail(f"read: cannot read DEF {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            words = re.sub(r"(^|\s)#.*", "", line).split()
            if not words:
                continue
            if not with_section:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    if len(words) != 5 or not words[3].isdigit():
                        fail(f"unparsed: {path}:{number}: {line.strip()}")
                    units = int(words[3])
                elif words[0] == "COMPONENTS":
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        fail(f"unparsed: {path}:{number}: {line.strip()}")
                    declared = int(words[1])
                    with_section = True
                continue
            if words == ["END", "COMPONENTS"]:
                if statement:
                    fail(f"unparsed: {path}:{start}: statement without its ';'")
                break
            if statement and words[0] == "-":
                fail(f"unparsed: {path}:{start}: statement without its ';'")
            if not statement:
                if words[0] != "-":
                    fail(f"unparsed: {path}:{number}: {line.strip()}")
                start = number
            statement.extend(words)
            if statement[-1] == ";":
                components.append((*parse_component(statement, path, start), start))
                statement = []
        else:
            if with_section:
                fail(f"unparsed: {path}: COMPONENTS has no END COMPONENTS")
    if units is None:
        fail(f"read: {path} has no UNITS DISTANCE MICRONS ahead of COMPONENTS")
    if declared is None:
        fail(f"read: {path} has no COMPONENTS section")
    if declared != len(components):
        fail(f"unparsed: {path}: COMPONENTS declares {declared} components and holds {len(components)}")
    return units, components


def centre(place, size, units):
    x, y, orientation = place
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def cluster_order(name):
    return int(name[1:])


def main():
    parser = argparse.ArgumentParser(description="distance of logic cells to complete spare-cell clusters")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-distance", type=float, required=True)
    parser.add_argument("--max-extent", type=float, required=True)
    parser.add_argument("--kinds", required=True)
    parser.add_argument("--used", default="", help="spares wired into the logic by a metal change, which count as logic cells")
    parser.add_argument("--out")
    args = parser.parse_args()

    kinds = args.kinds.split(",")
    if any(not kind for kind in kinds) or len(set(kinds)) != len(kinds):
        fail(f"kinds: empty or repeated kind in '{args.kinds}'")

    used = {name for name in args.used.split(",") if name}
    macros = read_lefs(args.lef)
    units, components = read_def(args.def_path)

    # sort the components
    failures = []
    clusters = {}
    logic = []
    unsized = {}
    unplaced = []
    bad_names = []
    in_use = {}
    blocks = physical = 0
    for name, master, place, _ in components:
        size = macros.get(master, {}).get("size")
        if size is None:
            unsized.setdefault(master, []).append(name)
            continue
        if place is None:
            unplaced.append(name)
            continue
        if name in used:
            match = SPARE_NAME.fullmatch(name)
            if not match:
                bad_names.append(name)
                continue
            in_use.setdefault(match.group(1), []).append(match.group(2))
            logic.append((name, *centre(place, size, units)))
        elif name.startswith("spare_"):
            match = SPARE_NAME.fullmatch(name)
            if not match or match.group(2) not in kinds:
                bad_names.append(name)
                continue
            cluster = clusters.setdefault(match.group(1), {})
            cluster.setdefault(match.group(2), []).append(centre(place, size, units))
        elif macros[master]["class"] == "BLOCK":
            blocks += 1
        elif master.startswith(PHYSICAL_ONLY):
            physical += 1
        else:
            logic.append((name, *centre(place, size, units)))

    for master, names in sorted(unsized.items()):
        failures.append(f"master: {master} of {len(names)} components (first {names[0]}) has no LEF size")
    if unplaced:
        failures.append(f"unplaced: {len(unplaced)} components are not placed, the first {unplaced[0]}")
    for name in bad_names:
        failures.append(f"name: {name} does not parse as spare_<cluster>_<kind> with a kind of --kinds")
    if not clusters and not bad_names:
        failures.append(f"no spare: {args.def_path} holds no spare_<cluster>_<kind> component")
    found = {f"spare_{cluster}_{kind}" for cluster, names in in_use.items() for kind in names}
    for name in sorted(used - found):
        failures.append(f"name: {name} is listed as used but is no placed spare")
    if failures:
        for line in failures:
            print(f"FAIL {line}")
        sys.exit(1)

    # clusters, their centres and extents
    table = []
    for name in sorted(clusters, key=cluster_order):
        cells = clusters[name]
        points = [point for kind in cells for point in cells[kind]]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        extent = max(abs(px - x) + abs(py - y) for px, py in points)
        missing = [kind for kind in kinds if kind not in cells]
        doubled = [kind for kind in kinds if len(cells.get(kind, ())) > 1]
        for kind in missing:
            if kind not in in_use.get(name, ()):
                failures.append(f"cluster {name} lacks kind {kind}")
        for kind in doubled:
            failures.append(f"cluster {name} holds {len(cells[kind])} cells of kind {kind}")
        if extent > args.max_extent + 1e-9:
            failures.append(f"extent: cluster {name} reaches {extent:.2f} um from its centre, limit {args.max_extent:g} um")
        table.append({"name": name, "x": x, "y": y, "extent": extent, "cells": len(points),
                      "complete": not missing and not doubled, "served": 0})

    # nearest complete cluster of every logic cell
    complete = [row for row in table if row["complete"]]
    distances = []
    for name, x, y in logic:
        best = None
        for row in complete:
            distance = abs(x - row["x"]) + abs(y - row["y"])
            if best is None or distance < best[0]:
                best = (distance, row)
        if best is None:
            continue
        best[1]["served"] += 1
        distances.append((best[0], name, best[1]["name"]))
    if logic and not complete:
        failures.append(f"distance: {len(logic)} logic cells and no complete cluster")
    far = [entry for entry in distances if entry[0] > args.max_distance + 1e-9]
    if far:
        worst = max(far)
        failures.append(f"distance: {len(far)} of {len(logic)} logic cells are farther than {args.max_distance:g} um from a complete cluster, "
                        f"the worst {worst[1]} at {worst[0]:.2f} um from {worst[2]}")

    # report
    spares = sum(row["cells"] for row in table)
    worst_distance = max(distances) if distances else None
    worst_extent = max(table, key=lambda row: row["extent"])
    distance_text = (f"worst distance {worst_distance[0]:.2f} um ({worst_distance[1]} to {worst_distance[2]})"
                     if worst_distance else "worst distance none")
    print(f"spare_distance: {len(table)} clusters ({len(complete)} complete), {spares} spare cells, {len(logic)} logic cells "
          f"({blocks} macros and {physical} physical-only cells left out), "
          f"{distance_text}, limit {args.max_distance:g} um, worst extent {worst_extent['extent']:.2f} um "
          f"({worst_extent['name']}), limit {args.max_extent:g} um")
    for distance, name, cluster in heapq.nlargest(5, distances):
        print(f"  {distance:8.2f} um  {cluster:<5} {name}")
    for cluster, names in sorted(in_use.items()):
        print(f"  cluster {cluster}: {', '.join(sorted(names))} in use, so the cluster no longer counts as complete")

    if args.out:
        with open(args.out, "w") as stream:
            stream.write("cluster\tx_um\ty_um\textent_um\tcells\tcomplete\tlogic_nearest\n")
            for row in table:
                stream.write(f"{row['name']}\t{row['x']:.3f}\t{row['y']:.3f}\t{row['extent']:.3f}\t{row['cells']}\t"
                             f"{'yes' if row['complete'] else 'no'}\t{row['served']}\n")

    for line in failures:
        print(f"FAIL {line}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
