#!/usr/bin/env python3
# Power by part of the clock network and the registers

import argparse
import collections
import re
import sys
from pathlib import Path

CLOCK_PORTS = ("clk_core", "clk_reg")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antennanp)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


class Fail(Exception):
    pass


def kind(cell):
    if cell.startswith("RM_IHP"):
        return "sram"
    if "lgcp" in cell:
        return "gate"
    if cell.startswith(("sg13g2_sdf", "sg13g2_dfr", "sg13g2_dll", "sg13g2_dlh")):
        return "register"
    if cell.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
        return "buffer"
    return "logic"


def read_netlist(path):
    text = path.read_text()
    body = text[text.find(");") + 2:]
    cells = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        name = name.lstrip("\\").strip()
        cells[name] = (cell, {pin: net.strip() for pin, net in PIN.findall(pins) if net.strip()})
    if not cells:
        raise Fail(f"no cell instances read from {path}")
    return cells


def read_power(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Fail(f"{path} does not start with the instance power header")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Fail(f"{path}:{number}: cannot read '{line}'")
        try:
            values = [float(value) for value in fields[2:]]
            power[fields[0]] = (fields[1], values[3])
        except ValueError:
            raise Fail(f"{path}:{number}: cannot read '{line}'")
    if not power:
        raise Fail(f"{path} holds no instances")
    return power


def trace_clocks(cells):
    # Walk from the clock ports through buffers and gates to the registers
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name, pin))
    network = {}
    registers = {}
    srams = {}
    frontier = [(port, False) for port in CLOCK_PORTS]
    if not any(loads[port] for port in CLOCK_PORTS):
        raise Fail("no load on clk_core or clk_reg")
    seen = set()
    while frontier:
        net, gated = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            cell, pins = cells[name]
            role = kind(cell)
            if role == "register" and pin in ("CLK", "GATE_N", "GATE"):
                registers[name] = gated
            elif role == "sram":
                srams[name] = gated
            elif role == "gate" and pin == "CLK":
                network[name] = ("gate", gated)
                frontier.append((pins["GCLK"], True))
            elif PHYSICAL.match(cell) and not any(pin in OUTPUTS for pin in pins):
                # An antenna diode that the router's repair put on a clock
                # net drives nothing; it stays with all other logic
                continue
            elif role == "buffer":
                network[name] = ("buffer", gated)
                output = pins.get("X") or pins.get("Y")
                if output:
                    frontier.append((output, gated))
            else:
                raise Fail(f"clock net {net} reaches {name} ({cell}) pin {pin}")
    return network, registers, srams


def unit(name):
    return name.split(".")[0] if "." in name else "flattened names"


def main():
    parser = argparse.ArgumentParser(description="Group a sign-off power report by part of the clock network "
                                                 "and by whether a clock gate lies ahead of each register.")
    parser.add_argument("netlist", type=Path, help="the netlist that the power report was made on")
    parser.add_argument("instances", type=Path, help="instances.tsv of the power report")
    parser.add_argument("--out", type=Path, help="also write the tables here")
    args = parser.parse_args()

    for path in (args.netlist, args.instances):
        if not path.is_file():
            print(f"power_table: FAIL {path} is missing", file=sys.stderr)
            return 1
    try:
        print(f"power_table: reading {args.netlist}")
        cells = read_netlist(args.netlist)
        print(f"power_table: reading {args.instances}")
        power = read_power(args.instances)

        # Every logic instance needs its power, and every reported one its cell
        missing = [name for name in cells if name not in power]
        if missing:
            raise Fail(f"{len(missing)} netlist instances have no power, first {missing[0]}")
        extra = [name for name, (cell, _) in power.items() if name not in cells and not PHYSICAL.match(cell)]
        if extra:
            raise Fail(f"{len(extra)} reported instances are not in the netlist, first {extra[0]}")
        network, registers, srams = trace_clocks(cells)
        unclocked = [name for name, (cell, _) in cells.items() if kind(cell) == "register" and name not in registers]
        if unclocked:
            raise Fail(f"{len(unclocked)} registers are not reached from a clock port, first {unclocked[0]}")
        print(f"power_table: {len(network)} clock network cells, {len(registers)} registers, {len(srams)} SRAMs")

        rows = collections.OrderedDict()

        def add(row, name):
            count, watts = rows[row]
            rows[row] = (count + 1, watts + power[name][1])

        for row in ("clock delay buffers delaybuf_* ahead of the gates", "other clock buffers ahead of the gates",
                    "clock gates", "clock buffers behind the gates", "leaf delay buffers clock_lift*",
                    "registers with no clock gate", "registers behind clock gates", "hold delay cells", "SRAMs",
                    "all other logic"):
            rows[row] = (0, 0.0)
        ungated = collections.Counter()
        masters = collections.Counter()
        for name, (role, gated) in network.items():
            masters[cells[name][0]] += 1
            if role == "gate":
                add("clock gates", name)
            elif name.startswith("clock_lift"):
                add("leaf delay buffers clock_lift*", name)
            elif gated:
                add("clock buffers behind the gates", name)
            elif name.startswith("delaybuf_"):
                add("clock delay buffers delaybuf_* ahead of the gates", name)
            else:
                add("other clock buffers ahead of the gates", name)
        for name, gated in registers.items():
            add("registers behind clock gates" if gated else "registers with no clock gate", name)
            if not gated:
                ungated[unit(name)] += 1
        for name in srams:
            add("SRAMs", name)
        for name, (cell, _) in cells.items():
            if name in network or name in registers or name in srams:
                continue
            add("hold delay cells" if cell.startswith("sg13g2_dlygate") else "all other logic", name)

        total = sum(watts for _, watts in power.values())
        clock = sum(watts for row, (_, watts) in list(rows.items())[:5])
        clock_cells = sum(count for row, (count, _) in list(rows.items())[:5])

        lines = ["| Part | Cells | Power (mW) |", "| --- | ---: | ---: |"]
        for index, (row, (count, watts)) in enumerate(rows.items()):
            lines.append(f"| {row} | {count:,} | {watts * 1e3:.2f} |")
            if index == 4:
                lines.append(f"| the clock network | {clock_cells:,} | {clock * 1e3:.2f} |")
        lines.append(f"| block | {len(cells):,} | {total * 1e3:.2f} |")
        lines.append("")
        lines.append("Registers with no clock gate by unit: " +
                     ", ".join(f"{name} {count}" for name, count in ungated.most_common()))
        lines.append("")
        lines.append("| Clock network cell | Count |")
        lines.append("| --- | ---: |")
        for master, count in sorted(masters.items()):
            lines.append(f"| {master} | {count:,} |")
        table = "\n".join(lines) + "\n"
    except Fail as problem:
        print(f"power_table: FAIL {problem}", file=sys.stderr)
        return 1

    print(table, end="")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(table)
        print(f"power_table: wrote {args.out}")
    print(f"power_table: PASS {total * 1e3:.3f} mW over {len(cells):,} cells, clock network {clock * 1e3:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
