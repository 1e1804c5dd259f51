"""Reads the report of scripts/antenna/run.sh and judges it.

Usage: report.py LYRDB RULES_JSON TOPCELL [INSTANCES_TSV]

Every marker of every rule is a fault. A gate that several cumulative rules mark (Ant.b on Metal3
and on every metal above it, say) is one fault, named by the lowest layer over the limit and its
ratio there. INSTANCES_TSV (scripts/antenna/instances.py) names the instance over each marker of
the top cell. Exit 0 with no marker, 1 with any, 2 when the report cannot be read whole.
"""
import json
import sys
import xml.etree.ElementTree as ET
from collections import defaultdict

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_KEYS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_KEYS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
# The rule of each category, its layer's place in the stack, and the value that holds its ratio.
CATEGORIES = {"Ant.a": ("Ant_a", -2, None), "Ant.c": ("Ant_c", -1, None), "Ant.g": ("Ant_g", 20, None),
              "Ant.h": (None, 21, None), "Ant.i": (None, 22, None)}
for i, (layer, key) in enumerate(zip(METALS, METAL_KEYS)):
    CATEGORIES[f"Ant.b_{layer}"] = ("Ant_b", i, key)
    CATEGORIES[f"Ant.e_{layer}"] = ("Ant_e", i, key)
for i, (layer, key) in enumerate(zip(VIAS, VIA_KEYS)):
    CATEGORIES[f"Ant.d_{layer}"] = ("Ant_d", 10 + i, key)
    CATEGORIES[f"Ant.f_{layer}"] = ("Ant_f", 10 + i, key)
SHOWN = 60
BIN = 20.0


def unreadable(message):
    print(f"antenna: FAIL: {message}")
    sys.exit(2)


def read_instances(path):
    grid = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                unreadable(f"{path}: a line that is not name, master and box: {line.strip()}")
            name, master = fields[0], fields[1]
            x1, y1, x2, y2 = (float(v) for v in fields[2:])
            entry = (name, master, x1, y1, x2, y2)
            for bx in range(int(x1 // BIN), int(x2 // BIN) + 1):
                for by in range(int(y1 // BIN), int(y2 // BIN) + 1):
                    grid[(bx, by)].append(entry)
    return grid


def instance_at(grid, x, y):
    inside = [e for e in grid.get((int(x // BIN), int(y // BIN)), []) if e[2] <= x <= e[4] and e[3] <= y <= e[5]]
    if not inside:
        return "no instance"
    name, master = min(inside, key=lambda e: (e[4] - e[2]) * (e[5] - e[3]))[:2]
    return f"{name} ({master})"


def main():
    if len(sys.argv) not in (4, 5):
        unreadable("usage: report.py LYRDB RULES_JSON TOPCELL [INSTANCES_TSV]")
    try:
        root = ET.parse(sys.argv[1]).getroot()
    except (OSError, ET.ParseError) as error:
        unreadable(f"the report cannot be read: {error}")
    try:
        rules = json.load(open(sys.argv[2]))["drc_rules"]
    except (OSError, ValueError, KeyError) as error:
        unreadable(f"the kit's rule values cannot be read: {error}")
    top = sys.argv[3]
    grid = read_instances(sys.argv[4]) if len(sys.argv) == 5 else None

    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        unreadable("the report has no categories or no items section")
    found = {c.findtext("name").strip("'") for c in root.find("categories")}
    missing = sorted(set(CATEGORIES) - found)
    if missing:
        unreadable(f"the report lacks the rules {', '.join(missing)}")
    unknown = sorted(found - set(CATEGORIES))
    if unknown:
        unreadable(f"the report has rules that this check does not know: {', '.join(unknown)}")

    faults = {}
    counts = defaultdict(int)
    markers = 0
    for item in root.find("items"):
        category = (item.findtext("category") or "").strip("'")
        if category not in CATEGORIES:
            unreadable(f"a marker of an unknown rule: {category}")
        cell = (item.findtext("cell") or "").strip()
        values = {}
        shape = None
        for value in item.find("values") if item.find("values") is not None else []:
            text = value.text or ""
            if text.startswith("polygon: ") or text.startswith("box: "):
                shape = text.split(": ", 1)[1]
            elif text.startswith("[#"):
                name, rest = text[2:].split("]", 1)
                try:
                    values[name] = float(rest.split(":", 1)[1])
                except (IndexError, ValueError):
                    unreadable(f"an unreadable value of a {category} marker: {text}")
        if shape is None:
            unreadable(f"a {category} marker without a shape")
        rule, order, key = CATEGORIES[category]
        ratio = None
        if key is not None:
            if key not in values:
                unreadable(f"a {category} marker without its ratio {key}")
            ratio = values[key]
        markers += 1
        counts[category] += 1
        gate = (cell, shape)
        if gate not in faults or order < faults[gate][0]:
            faults[gate] = (order, category, rule, ratio, values)

    if not faults:
        print(f"antenna: PASS: no marker of any of the {len(CATEGORIES)} rules in {top}")
        return 0
    print(f"antenna: FAIL: {len(faults)} gates over a limit in {top} ({markers} markers: "
          + ", ".join(f"{c} {n}" for c, n in sorted(counts.items())) + ")")
    rows = []
    for (cell, shape), (order, category, rule, ratio, values) in faults.items():
        points = [tuple(float(v) for v in p.split(",")) for p in shape.strip("()").split(";")]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        where = f"({x:.2f}, {y:.2f}) in {cell}"
        if grid is not None and cell == top:
            where += f", over {instance_at(grid, x, y)}"
        limit = rules.get(rule) if rule else None
        figure = f"{ratio:.0f} against {limit:g}" if ratio is not None else "marked"
        rows.append((-(ratio or 0), f"  {category}: {figure} at {where}"))
    rows.sort()
    for _, line in rows[:SHOWN]:
        print(line)
    if len(rows) > SHOWN:
        print(f"  ... and {len(rows) - SHOWN} more gates")
    return 1


if __name__ == "__main__":
    sys.exit(main())
