#!/usr/bin/env python3
"""Tables of the integration notes, written between their markers in the document."""
import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path


def table(header, rows, aligns=None):
    columns = len(header)
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(columns)]
    aligns = aligns or ["<"] * columns
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [f"{str(cell):{align}{width}}" for cell, align, width in zip(row, aligns, widths)]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def read_tsv(path):
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]


def outline_section(pins_rows, layout_run):
    die = next(row for row in pins_rows if row[:2] == ["outline", "die"])
    core = next(row for row in pins_rows if row[:2] == ["outline", "core"])
    macros = [row for row in pins_rows if row[0] == "macro"]
    tiles = sorted(row for row in macros if row[2] == "swm_tile")
    srams = [row for row in macros if row[2] != "swm_tile"]
    if len(tiles) != 4 or len(srams) != 16:
        sys.exit(f"the top holds {len(tiles)} tiles and {len(srams)} SRAMs, not 4 and 16")
    width, height = float(die[2]), float(die[3])
    lines = [
        f"The die is {width:,.2f} x {height:,.2f} um ({width * height / 1e6:.2f} mm2) and the core",
        f"runs from ({core[2]}, {core[3]}) to ({core[4]}, {core[5]}) um (layout of {layout_run}).",
        "The tiles and SRAMs are placed as follows, with corners in um from the die's",
        "lower left:",
        "",
    ]
    rows = [[f"``{row[1]}``", row[3], f"({row[4]}, {row[5]})", f"({row[6]}, {row[7]})"] for row in tiles]
    orients = Counter(row[3] for row in srams)
    xs = [float(row[4]) for row in srams] + [float(row[6]) for row in srams]
    ys = [float(row[5]) for row in srams] + [float(row[7]) for row in srams]
    rows.append([f"16 SRAMs ({', '.join(f'{count} {orient}' for orient, count in sorted(orients.items()))})", "",
                 f"({min(xs):.2f}, {min(ys):.2f})", f"({max(xs):.2f}, {max(ys):.2f})"])
    lines += table(["block", "orientation", "lower left", "upper right"], rows)
    return lines


def layers_section(top_report, tile_report, signoff_run, tile_run):
    layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    rows = []
    for layer in layers:
        key = f"wire_length_{layer}_um"
        if key not in top_report["figures"] or key not in tile_report["figures"]:
            sys.exit(f"the sign-off reports have no {key}")
        rows.append([layer, f"{top_report['figures'][key] / 1e3:,.1f}", f"{tile_report['figures'][key] / 1e3:,.1f}"])
    lines = [f"Signal wire length by layer in mm, from sign-off's routing check in {signoff_run} and {tile_run}:", ""]
    lines += table(["layer", "top", "each tile"], rows, ["<", ">", ">"])
    return lines


def pins_section(pins_rows):
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    pins = [row for row in pins_rows if row[0] == "pins"]
    pins.sort(key=lambda row: (order[row[1]], float(row[6]), row[2]))
    rows = [[row[1], f"``{row[2]}``", row[3], row[5], row[4], row[6], row[7]] for row in pins]
    edges = Counter()
    for row in pins:
        edges[row[1]] += int(row[3])
    empty = [edge for edge in order if edge not in edges]
    lines = [
        "Positions are the pin centres along the edge in um, counted in y from the",
        "die's bottom on the west and east edges and in x from its left on the",
        "south and north edges. A bus spans the range given, with its bits",
        "interleaved with those of the other buses in the same range.",
        f"There are {sum(edges.values()):,} signal pins: "
        + ", ".join(f"{edges[edge]} on the {edge} edge" for edge in sorted(edges, key=order.get))
        + (f", and none on the {' or '.join(empty)} edge." if empty else "."),
        "",
    ]
    lines += table(["edge", "ports", "pins", "direction", "layer", "from (um)", "to (um)"], rows,
                   ["<", "<", ">", "<", "<", ">", ">"])
    return lines


def references_section(reference_logs):
    rows = []
    for log in reference_logs:
        found = defaultdict(dict)
        for line in Path(log).read_text().splitlines():
            match = re.match(r"^REFERENCE (\S+) (\S+) (\S+) (\S+) mean (\S+)$", line)
            if match:
                mode, clock, corner, pin, mean = match.groups()
                found[(mode, clock, pin)][corner] = mean
        if not found:
            sys.exit(f"{log} names no reference register")
        for (mode, clock, pin), means in sorted(found.items()):
            rows.append([mode, f"``{clock}``", f"``{pin}``"] + [means.get(corner, "none") for corner in ("slow", "typ", "fast")])
    lines = table(["mode", "clock", "reference register clock pin", "slow", "typ", "fast"], rows,
                  ["<", "<", "<", ">", ">", ">"])
    return lines


def insertion_section(clock_files, layout_run):
    rows = []
    names = {"top": "top registers", "tiles": "tile registers", "srams": "SRAM clock pins"}
    for path in clock_files:
        for clock, group, corner, count, low, mean, high in read_tsv(path):
            rows.append([f"``{clock}``", corner, names[group], count, low, mean, high])
    rows.sort(key=lambda row: (row[0], row[1] != "slow", list(names.values()).index(row[2])))
    lines = [
        "The arrival of the rising edge at each clock pin, midway between its early",
        f"and late times, from flat timing of the final netlists with sign-off's",
        f"parasitics of {layout_run}, in ns from the clock port:",
        "",
    ]
    lines += table(["clock", "corner", "sinks", "pins", "earliest", "mean", "latest"], rows,
                   ["<", "<", "<", ">", ">", ">", ">"])
    return lines


def ir_text(report, net):
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == f"drop/{net}":
            match = re.match(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV", item["text"])
            if match:
                return match.groups()
    sys.exit(f"the report has no IR drop of {net}")


def grid_section(sources_file, top_report, tile_report, signoff_run, tile_run):
    sources = tomllib.loads(Path(sources_file).read_text())["power"]["sources"]
    rows = []
    for net in sorted(sources):
        layers = Counter(point[0] for point in sources[net])
        for layer, count in sorted(layers.items()):
            rows.append([net, layer, count])
    lines = [
        "The sources are both ends of every TopMetal1 and TopMetal2 strap of the",
        "top's core grid, 1 um inside the die edge, where the processor's grid is",
        "to join the block's:",
        "",
    ]
    lines += table(["net", "layer", "source points"], rows, ["<", "<", ">"])
    lines += ["", "The 3% static drop per rail is shared out as 1.5% in each level, since",
              "the drops of the tile and the top add:", ""]
    rows = []
    for net in ("VDD", "VSS"):
        top_pct, top_limit, top_mv = ir_text(top_report, net)
        tile_pct, tile_limit, tile_mv = ir_text(tile_report, net)
        total = float(top_pct) + float(tile_pct)
        rows.append([net, f"{float(top_pct):.2f}% ({top_mv} mV)", f"{top_limit}%", f"{float(tile_pct):.2f}% ({tile_mv} mV)",
                     f"{tile_limit}%", f"{total:.2f}%"])
    lines += table(["net", f"top, {signoff_run}", "share", f"tile, {tile_run}", "share", "sum"], rows)
    return lines


def power_section(top_report, tile_report, instances_file, signoff_run, tile_run):
    total = top_report["figures"]["power_mw"]
    tile = tile_report["figures"]["power_mw"]
    sram = 0.0
    srams = 0
    for row in read_tsv(instances_file)[1:]:
        if row[1] == "RM_IHPSG13_2P_256x32_c2_bm_bist":
            sram += float(row[5]) * 1e3
            srams += 1
    if srams != 16:
        sys.exit(f"{instances_file} holds {srams} SRAMs, not 16")
    own = total - sram - 4 * tile
    item = next(item for item in top_report["checks"]["power"]["items"] if item["name"] == "total")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", item["text"])
    if not match:
        sys.exit(f"unread power line '{item['text']}'")
    workload, mode, corner = match.groups()
    lines = [
        f"Sign-off's power in {signoff_run}, from the testbench's sustained workload",
        f"(``{workload}``) in {mode} mode at the ``{corner}`` corner. Each tile is",
        f"counted at the power of its own run ({tile_run}):",
        "",
    ]
    rows = [
        ["top's own cells", f"{own:.1f}"],
        ["16 SRAMs", f"{sram:.1f}"],
        ["4 tiles", f"{4 * tile:.1f}"],
        [f"total, {signoff_run}", f"{total:.1f}"],
    ]
    lines += table(["part", "power (mW)"], rows, ["<", ">"])
    return lines


def model_section(model_logs, layout_run):
    rows = []
    for path in model_logs:
        text = Path(path).read_text()
        label = Path(path).stem.replace("_", ", ")
        tops = dict(re.findall(r"^top (setup|hold) +\S+ +\S+ +(\S+)$", text, re.M))
        boundary = [float(value) for value in re.findall(r"^u_tile\d +(?:in|out) +(?:setup|hold) +\S+ +\S+ +(\S+)", text, re.M)]
        if set(tops) != {"setup", "hold"} or len(boundary) != 16:
            sys.exit(f"{path} is not a complete comparison")
        worst = max(boundary, key=abs)
        verdict = "pass" if re.search(r"^PASS ", text, re.M) else "fail"
        rows.append([label, tops["setup"], tops["hold"], f"{worst:.3f}", verdict])
    lines = [f"From ``make model-timing`` on the views of {layout_run}:", ""]
    lines += table(["mode, corner", "top setup", "top hold", "worst boundary", "within margins"], rows,
                   ["<", ">", ">", ">", "<"])
    return lines


def replace(text, name, lines):
    pattern = re.compile(rf"(^\.\. generated {name}\n)(.*?)(^\.\. end of generated {name}\n)", re.M | re.S)
    if not pattern.search(text):
        sys.exit(f"the document has no markers for '{name}'")
    body = "\n".join(lines) + "\n"
    return pattern.sub(lambda match: match.group(1) + "\n" + body + "\n" + match.group(3), text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--references", nargs="+", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--model-logs", nargs="+", required=True)
    parser.add_argument("--layout-run", required=True)
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--tile-run", required=True)
    args = parser.parse_args()

    pins_rows = read_tsv(args.pins)
    top_report = json.loads(Path(args.top_report).read_text())
    tile_report = json.loads(Path(args.tile_report).read_text())
    text = Path(args.doc).read_text()
    text = replace(text, "outline", outline_section(pins_rows, args.layout_run))
    text = replace(text, "layers", layers_section(top_report, tile_report, args.signoff_run, args.tile_run))
    text = replace(text, "pins", pins_section(pins_rows))
    text = replace(text, "references", references_section(args.references))
    text = replace(text, "insertion", insertion_section(args.clocks, args.layout_run))
    text = replace(text, "grid", grid_section(args.sources, top_report, tile_report, args.signoff_run, args.tile_run))
    text = replace(text, "power", power_section(top_report, tile_report, args.instances, args.signoff_run, args.tile_run))
    text = replace(text, "model", model_section(args.model_logs, args.layout_run))
    Path(args.doc).write_text(text)
    print(f"INFO wrote the tables of {args.doc}")


if __name__ == "__main__":
    main()
