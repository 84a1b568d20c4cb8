#!/usr/bin/env python3
"""Strict antenna deck

Usage: antenna_deck.py KIT_DECK_DIR OUTPUT
"""
import re
import sys

if len(sys.argv) != 3:
    sys.exit("antenna_deck: usage: antenna_deck.py KIT_DECK_DIR OUTPUT")
deck_dir, output = sys.argv[1], sys.argv[2]
with open(f"{deck_dir}/antenna.drc") as handle:
    text = handle.read()

# Count each diode or driver from the layer that joins it
# The kit's deck lifts a net to the loose limit as soon as any diffusion lies
# on it, however high the metal that reaches it. Here a layer's area counts
# unless a diffusion is joined to the gate by that layer or those below, and
# the net-wide flag is dropped. Each edit must match exactly once, or the
# kit's deck has changed under this script.
edits = [
    ("drop the net-wide diode flag", r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    ("join diodes at each layer", r"\{ var =>", '{ "d" => diode, var =>'),
    ("clear a layer joined to a diode", r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
    ("read the rule values beside the kit's deck", r"(?m)^ *script_dir = .*$", f"  script_dir = '{deck_dir}'"),
]
for name, pattern, replacement in edits:
    text, count = re.subn(pattern, lambda match: match.expand(replacement), text)
    if count != 1:
        sys.exit(f"antenna_deck: '{name}' matched {count} times in {deck_dir}/antenna.drc, expected once")
    print(f"antenna_deck: {name}")

with open(output, "w") as handle:
    handle.write(text)
print(f"antenna_deck: wrote {output}")
