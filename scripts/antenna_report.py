#!/usr/bin/env python3
"""Summarize a KLayout report of the stricter antenna deck (scripts/antenna.mk).

Each item of the report is a gate polygon that one rule flags, with the ratios that the deck
computed for it. A gate's cumulative metal ratio (Ant.b or Ant.e) is given once for each
layer from the first at which it breaks the limit; the summary gives each gate once, with
that first layer and its ratio, and lists every other rule's items as they are. With
--instances, a file of 'x y instance' lines (um) names the instance whose gate it is.

Exit 0 only for a report that was read in full and holds no item. A missing or unreadable
report, an item of a rule that this script does not know, or one whose ratio it cannot find
exits 2; a report with items exits 1.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

METAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2"}
VIA_SUMS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
            "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
OTHER_RULES = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}
POLYGON = re.compile(r"^polygon: \((.*)\)$")
PROPERTY = re.compile(r"^\[#(\w+)\] float: (\S+)$")


class ReportError(Exception):
    pass


def read_items(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        raise ReportError(f"{path}: cannot read the report: {error}")
    items = root.find("items")
    if items is None:
        raise ReportError(f"{path}: the report has no items section")
    result = []
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        values = item.find("values")
        polygon = None
        props = {}
        for value in [] if values is None else values:
            text = (value.text or "").strip()
            match = POLYGON.match(text)
            if match:
                points = [tuple(float(c) for c in p.split(",")) for p in match.group(1).split(";")]
                polygon = points
                continue
            match = PROPERTY.match(text)
            if match:
                props[match.group(1)] = float(match.group(2))
                continue
            raise ReportError(f"{path}: unparsed value {text!r} in an item of {category}")
        if polygon is None:
            raise ReportError(f"{path}: an item of {category} has no polygon")
        result.append((category, polygon, props))
    return result


def center(polygon):
    xs = [p[0] for p in polygon]
    ys = [p[1] for p in polygon]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_instances(path):
    places = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                raise ReportError(f"{path}: unparsed line {line.rstrip()!r}")
            x0, y0, x1, y1 = (float(f) for f in fields[:4])
            places.append((x0, y0, x1, y1, fields[4]))
    return places


def instance_at(places, x, y):
    names = [p[4] for p in places if p[0] <= x <= p[2] and p[1] <= y <= p[3]]
    return ",".join(names) if names else "-"


def summarize(items, places):
    gates = {}
    others = []
    for category, polygon, props in items:
        rule, _, layer = category.partition("_")
        key = tuple(polygon)
        if rule in ("Ant.b", "Ant.e") and layer in METAL_SUMS:
            name = METAL_SUMS[layer]
            if name not in props:
                raise ReportError(f"{category}: item without its ratio {name}")
            order = METAL_LAYERS.index(layer)
            if key not in gates or order < gates[key][0]:
                gates[key] = (order, layer, props[name], rule)
        elif rule in ("Ant.d", "Ant.f") and layer in VIA_SUMS:
            name = VIA_SUMS[layer]
            if name not in props:
                raise ReportError(f"{category}: item without its ratio {name}")
            others.append((category, polygon, props[name]))
        elif category in OTHER_RULES:
            others.append((category, polygon, None))
        else:
            raise ReportError(f"unknown rule {category!r}")
    lines = []
    for key, (_, layer, ratio, rule) in sorted(gates.items(), key=lambda g: -g[1][2]):
        x, y = center(key)
        where = f" {instance_at(places, x, y)}" if places else ""
        lines.append(f"{rule} gate at ({x:.3f}, {y:.3f}){where}: ratio {ratio:.1f} from {layer}")
    for category, polygon, ratio in others:
        x, y = center(polygon)
        where = f" {instance_at(places, x, y)}" if places else ""
        figure = f": ratio {ratio:.2f}" if ratio is not None else ""
        lines.append(f"{category} at ({x:.3f}, {y:.3f}){where}{figure}")
    return gates, others, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="the deck's .lyrdb")
    parser.add_argument("--instances", help="file of 'x0 y0 x1 y1 instance' lines in um")
    parser.add_argument("--name", default="", help="the layout's name, for the summary line")
    args = parser.parse_args()
    try:
        items = read_items(args.report)
        places = read_instances(args.instances) if args.instances else []
        gates, others, lines = summarize(items, places)
    except ReportError as error:
        print(f"antenna report: FAIL: {error}")
        return 2
    for line in lines:
        print(line)
    worst = max((g[2] for g in gates.values()), default=0.0)
    verdict = "PASS" if not items else "FAIL"
    print(f"antenna report {args.name}: {verdict}: {len(gates)} gates over a cumulative metal ratio"
          f" (worst {worst:.1f}), {len(others)} other items, {len(items)} items in all")
    return 0 if not items else 1


if __name__ == "__main__":
    sys.exit(main())
