#!/usr/bin/env python3
"""Antenna report check

Usage: check_antenna.py REPORT.lyrdb [--def DESIGN.def --lef LEF... [--gates GATES.txt]]
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
              + [f"Ant.{rule}_{layer}" for layer in METALS for rule in "be"]
              + [f"Ant.{rule}_{layer}" for layer in VIAS for rule in "df"])
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def fail(message):
    print(f"check_antenna: FAIL {message}")
    sys.exit(1)


def read_sizes(paths):
    # Cell sizes from the LEF files, in um
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path, sizes):
    # Placed cells from the DEF, as boxes in um
    boxes = []
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        fail(f"{path} has no units or no COMPONENTS section")
    scale = float(units.group(1))
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / scale, int(y) / scale
        boxes.append((width * height, name.replace("\\", ""), master, left, bottom, left + width, bottom + height))
    boxes.sort()
    return boxes


def locate(boxes, x, y):
    for area, name, master, left, bottom, right, top in boxes:
        if left <= x <= right and bottom <= y <= top:
            return name, master
    return None, None


parser = argparse.ArgumentParser(description="Antenna report check")
parser.add_argument("report")
parser.add_argument("--def", dest="design", help="DEF whose cells name the failing gates")
parser.add_argument("--lef", nargs="+", default=[], help="LEF files with the cells' sizes")
parser.add_argument("--gates", help="file to list the failing gates in, one 'x y cell' line each")
arguments = parser.parse_args()
if arguments.gates and not arguments.design:
    fail("--gates needs --def")
report = arguments.report
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read {report}: {error}")

# Every rule of the deck must have run
found = {category.findtext("name") for category in root.iter("category")}
missing = [name for name in CATEGORIES if name not in found]
if missing:
    fail(f"{report} lacks the categories {' '.join(missing)}, so the deck did not finish")
items = root.find("items")
if items is None:
    fail(f"{report} has no items section")

# Gather the worst ratio of each gate, with the first layer that it breaks
gates = {}
for item in items:
    category = item.findtext("category", "").strip("'")
    polygon = None
    values = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        shape = POLYGON.match(text)
        number = VALUE.match(text)
        if shape:
            polygon = shape.group(1)
        elif number:
            values[number.group(1)] = float(number.group(2))
        else:
            fail(f"unparsed value '{text}' in {category}")
    if polygon is None:
        fail(f"an item of {category} has no polygon")
    ratio = None
    if category.startswith(("Ant.b", "Ant.e", "Ant.d", "Ant.f")):
        first = "m1" if category.startswith(("Ant.b", "Ant.e")) else "v1"
        ratios = [value for name, value in values.items() if name == f"{first}_ratio" or name.startswith(f"sum_{first}")]
        if not ratios:
            fail(f"an item of {category} has no {first} ratio")
        ratio = max(ratios)
    gate = gates.setdefault(polygon, {"first": category, "ratio": ratio, "rules": []})
    gate["rules"].append(category)
    if ratio is not None and (gate["ratio"] is None or ratio > gate["ratio"]):
        gate["ratio"] = ratio

print(f"check_antenna: {report} has {len(CATEGORIES)} rules and {len(gates)} failing gates")

# Name the cell that holds each failing gate
boxes = []
if arguments.design:
    boxes = read_components(arguments.design, read_sizes(arguments.lef))
listed = []
for polygon, gate in sorted(gates.items(), key=lambda entry: -(entry[1]["ratio"] or 0)):
    points = [tuple(float(number) for number in point.split(",")) for point in polygon.split(";")]
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    name, master = locate(boxes, x, y)
    where = f"{name} ({master})" if name else "no cell" if boxes else "cells not given"
    ratio = "" if gate["ratio"] is None else f" ratio {gate['ratio']:.0f},"
    print(f"check_antenna: FAIL gate at ({x:.2f}, {y:.2f}) in {where},{ratio} first {gate['first']}, {len(gate['rules'])} rules")
    if arguments.gates and not name:
        fail(f"the gate at ({x:.2f}, {y:.2f}) lies in no cell of {arguments.design}")
    listed.append(f"{x:.3f} {y:.3f} {name}\n")
if arguments.gates:
    with open(arguments.gates, "w") as handle:
        handle.writelines(listed)
    print(f"check_antenna: listed {len(listed)} gates in {arguments.gates}")
if gates:
    fail(f"{len(gates)} gates break the antenna rules")
print("check_antenna: PASS")
