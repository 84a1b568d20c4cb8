"""Antenna test layouts

Usage: make_cases.py OUTPUT_DIR
"""
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)


def box(cell, layout, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def transistor(cell, layout):
    # Gate of 0.13 by 0.5 um, poly pad and contact above the active area
    box(cell, layout, ACTIV, 0.0, 0.0, 1.0, 0.5)
    box(cell, layout, GATPOLY, 0.435, -0.2, 0.565, 1.0)
    box(cell, layout, GATPOLY, 0.3, 1.0, 0.7, 1.5)
    box(cell, layout, CONT, 0.43, 1.18, 0.59, 1.34)


def diode(cell, layout, x):
    # N diffusion of 0.5 um2 with one contact
    box(cell, layout, ACTIV, x, 1.0, x + 1.0, 1.5)
    box(cell, layout, CONT, x + 0.42, 1.17, x + 0.58, 1.33)


def plate(cell, layout, width):
    # Metal1 from the gate's contact eastwards, 1 um tall
    box(cell, layout, METAL1, 0.3, 1.0, 0.3 + width, 2.0)


def write(name, build, directory):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("TOP")
    build(cell, layout)
    path = f"{directory}/{name}.gds"
    layout.write(path)
    print(f"make_cases: wrote {path}")


def small_plate(cell, layout):
    transistor(cell, layout)
    plate(cell, layout, 5.0)


def large_plate(cell, layout):
    transistor(cell, layout)
    plate(cell, layout, 20.0)


def diode_on_metal1(cell, layout):
    large_plate(cell, layout)
    diode(cell, layout, 10.0)


def diode_on_metal2(cell, layout):
    # The diode has its own Metal1 and meets the plate on Metal2 only
    large_plate(cell, layout)
    diode(cell, layout, 24.0)
    box(cell, layout, METAL1, 24.2, 1.0, 25.0, 2.0)
    box(cell, layout, VIA1, 24.5, 1.6, 24.69, 1.79)
    box(cell, layout, VIA1, 19.5, 1.6, 19.69, 1.79)
    box(cell, layout, METAL2, 19.3, 1.5, 25.0, 1.9)


if len(sys.argv) != 2:
    sys.exit("make_cases: usage: make_cases.py OUTPUT_DIR")
for name, build in [
    ("small_plate", small_plate),
    ("large_plate", large_plate),
    ("diode_on_metal1", diode_on_metal1),
    ("diode_on_metal2", diode_on_metal2),
]:
    write(name, build, sys.argv[1])
