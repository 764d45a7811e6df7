"""Markers of the stricter antenna deck from its report database, and the verdict."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_TAGS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIA_TAGS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]

# Cumulative ratio that each category compares
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_OF = {}
for metal, tag in zip(METALS, METAL_SUMS):
    RATIO_OF[f"Ant.b_{metal}"] = tag
    RATIO_OF[f"Ant.e_{metal}"] = tag
for via, tag in zip(VIAS, VIA_SUMS):
    RATIO_OF[f"Ant.d_{via}"] = tag
    RATIO_OF[f"Ant.f_{via}"] = tag
CATEGORIES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + list(RATIO_OF)

# Rotation codes of a KLayout transformation: (xx, xy, yx, yy)
ORIENTATIONS = {
    "r0": (1, 0, 0, 1), "r90": (0, -1, 1, 0), "r180": (-1, 0, 0, -1), "r270": (0, 1, -1, 0),
    "m0": (1, 0, 0, -1), "m45": (0, 1, 1, 0), "m90": (-1, 0, 0, 1), "m135": (0, -1, -1, 0),
}
NUMBER = r"-?[0-9.]+(?:e-?[0-9]+)?"


class ReportError(Exception):
    pass


def parse_transform(text):
    match = re.fullmatch(rf"(r0|r90|r180|r270|m0|m45|m90|m135)(?: \*({NUMBER}))? ({NUMBER}),({NUMBER})",
                         text.strip())
    if not match:
        raise ReportError(f"unparsed transformation '{text}'")
    xx, xy, yx, yy = ORIENTATIONS[match.group(1)]
    scale = float(match.group(2) or 1)
    dx, dy = float(match.group(3)), float(match.group(4))
    return lambda x, y: (scale * (xx * x + xy * y) + dx, scale * (yx * x + yy * y) + dy)


def parse_points(text):
    match = re.fullmatch(r"(polygon|box): \((.*)\)", text.strip())
    if not match:
        return None
    points = []
    for pair in re.split(r"[;]", match.group(2)):
        coordinates = pair.split(",")
        if len(coordinates) != 2:
            raise ReportError(f"unparsed shape '{text}'")
        points.append((float(coordinates[0]), float(coordinates[1])))
    return points


def read_report(path, top_cell):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    if root.tag != "report-database":
        raise ReportError(f"{path} is not a report database")
    report_top = root.findtext("top-cell")
    if report_top != top_cell:
        raise ReportError(f"the report's top cell is '{report_top}', not {top_cell}")

    # Categories, with nested ones as dotted paths
    categories = set()

    def collect(node, prefix):
        for category in node.findall("category"):
            name = prefix + (category.findtext("name") or "")
            categories.add(name)
            limit = re.search(rf"= ({NUMBER})\.$", category.findtext("description") or "")
            if name.startswith("Ant.b_") and (not limit or float(limit.group(1)) != 200):
                raise ReportError(f"{name} does not compare against the metal ratio of 200")
            nested = category.find("categories")
            if nested is not None:
                collect(nested, name + ".")

    section = root.find("categories")
    if section is None:
        raise ReportError("the report has no categories")
    collect(section, "")
    missing = [name for name in CATEGORIES if name not in categories]
    if missing:
        raise ReportError(f"the report lacks the rules {', '.join(missing)}")

    # Cells and their placements. A cell with several placements keeps its
    # first, and the marker line says how many there are.
    placements = {}
    section = root.find("cells")
    for cell in (section.findall("cell") if section is not None else []):
        name = cell.findtext("name")
        if cell.findtext("variant"):
            name += ":" + cell.findtext("variant")
        references = cell.find("references")
        placements[name] = [(reference.findtext("parent"), parse_transform(reference.findtext("trans") or ""))
                            for reference in (references.findall("reference") if references is not None else [])]

    def to_top(cell, x, y):
        count = 1
        seen = set()
        while cell != top_cell:
            if cell in seen or not placements.get(cell):
                raise ReportError(f"cell {cell} has no placement in {top_cell}")
            seen.add(cell)
            parent, transform = placements[cell][0]
            count *= len(placements[cell])
            x, y = transform(x, y)
            cell = parent
        return x, y, count

    # Items
    markers = []
    section = root.find("items")
    if section is None:
        raise ReportError("the report has no items")
    for item in section.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in categories:
            raise ReportError(f"a marker names the unknown rule '{category}'")
        cell = item.findtext("cell") or ""
        values = {}
        points = None
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.fullmatch(rf"\[#(\w+)\] float: ({NUMBER}|nan|inf)", text.strip())
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
                continue
            shape = parse_points(text)
            if shape is not None and points is None:
                points = shape
                continue
            raise ReportError(f"unparsed value '{text}' in a marker of {category}")
        if points is None:
            raise ReportError(f"a marker of {category} has no shape")
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        x, y, count = to_top(cell, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        markers.append({"category": category, "cell": cell, "x": x, "y": y, "placements": count,
                        "shape": (cell, tuple(points)), "values": values})
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--top-cell", required=True)
    parser.add_argument("--allowed-ratio", type=float, required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--markers", help="table of every gate over the rule")
    arguments = parser.parse_args()
    label = arguments.label
    allowed = arguments.allowed_ratio

    try:
        markers = read_report(arguments.report, arguments.top_cell)
    except ReportError as error:
        print(f"FAIL {label}: {error}")
        return 1

    # Cumulative metal ratios may stand up to the allowed ratio. Every other
    # marker fails: the diode flag is forced off, so Ant.e and Ant.f must stay
    # empty, and the via, poly and contact rules keep the kit's values.
    gates = {}
    others = []
    for marker in markers:
        category = marker["category"]
        if category.startswith("Ant.b_"):
            tag = RATIO_OF[category]
            if tag not in marker["values"]:
                print(f"FAIL {label}: a marker of {category} has no {tag}")
                return 1
            gate = gates.setdefault(marker["shape"], {"marker": marker, "layers": {}})
            gate["layers"][category[len("Ant.b_"):]] = marker["values"][tag]
            gate["marker"]["values"].update(marker["values"])
        else:
            others.append(marker)

    # Gates with the same ratio on every layer are taken as one net, since
    # each ratio is the net's metal area over its whole gate area.
    nets = {}
    for gate in gates.values():
        values = gate["marker"]["values"]
        key = tuple(round(values.get(tag, 0.0), 6) for tag in METAL_TAGS + VIA_TAGS)
        nets.setdefault(key, []).append(gate)

    # One line per net, from the first metal over the rule to the last
    over = 0
    lines = []
    rows = []
    for number, members in enumerate(nets.values(), 1):
        values = members[0]["marker"]["values"]
        layers = [metal for metal in METALS if any(metal in gate["layers"] for gate in members)]
        worst = max(max(gate["layers"].values()) for gate in members)
        parts = sorted(((values.get(tag, 0.0), metal) for metal, tag in zip(METALS, METAL_TAGS)), reverse=True)
        shares = ", ".join(f"{metal} {share:.0f}" for share, metal in parts if share >= 0.5)
        verdict = "OVER" if worst > allowed else "STANDS"
        over += worst > allowed
        places = []
        for gate in members:
            marker = gate["marker"]
            place = f"({marker['x']:.2f}, {marker['y']:.2f})"
            if marker["placements"] > 1:
                place += f" in {marker['cell']}, one of {marker['placements']} placements"
            places.append(place)
            rows.append(f"{number}\t{verdict}\t{worst:.1f}\t{layers[0]}\t{marker['x']:.3f}\t{marker['y']:.3f}")
        shown = ", ".join(places[:3]) + (f" and {len(places) - 3} more" if len(places) > 3 else "")
        count = f"{len(members)} gates" if len(members) > 1 else "1 gate"
        lines.append((worst, f"{verdict} Ant.b {layers[0]} to {layers[-1]}: ratio {worst:.1f} ({shares}), "
                             f"{count} at {shown}"))
    for worst, line in sorted(lines, key=lambda entry: -entry[0]):
        print(line)
    if arguments.markers:
        with open(arguments.markers, "w") as table:
            table.write("net\tverdict\tratio\tfirst_layer\tx\ty\n")
            table.write("".join(row + "\n" for row in rows))

    for marker in others:
        tag = RATIO_OF.get(marker["category"])
        ratio = f" ratio {marker['values'][tag]:.1f}," if tag in marker["values"] else ""
        print(f"OVER {marker['category']}:{ratio} {marker['cell']} at ({marker['x']:.2f}, {marker['y']:.2f})")

    print(f"INFO {label}: nets over the metal ratio of 200: {len(nets)} ({len(gates)} gates), "
          f"over {allowed:g}: {over}, markers of other rules: {len(others)}")
    if over or others:
        print(f"FAIL {label}: nets over an antenna ratio of {allowed:g}: {over}, other markers: {len(others)}")
        return 1
    print(f"PASS {label}: no net over an antenna ratio of {allowed:g}, no other marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
