#!/usr/bin/env python3
# ============================================================================
# break_chain.py : netlist copy with one scan chain broken
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SCAN_CELL = re.compile(r"^\s*(SDF[HL]x\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)")


def scan_cells(text):
    cells = []
    for match in SCAN_CELL.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        cells.append((match, pins))
    return cells


def replace_pin(statement, pin, net):
    edited, count = re.subn(rf"\.{pin}\((.*?)\)", f".{pin}({net})", statement, count=1)
    if count != 1:
        sys.exit(f"error: no pin {pin} in {statement.split('(')[0].strip()}")
    return edited


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit", choices=["swap", "se_low"])
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    cells = scan_cells(text)
    if not cells:
        sys.exit(f"error: no scan cells in {args.netlist}")
    edits = {}

    # Two neighbours of a chain, the second fed straight from the first.
    # Their SI nets are exchanged, so the first loads its own output.
    if args.edit == "swap":
        by_output = {pins[pin]: (match, pins) for match, pins in cells for pin in ("QN", "Q") if pin in pins}
        for match, pins in cells:
            source = by_output.get(pins.get("SI"))
            if source is None or source[0] is match:
                continue
            first, first_pins = source
            edits[first] = replace_pin(first.group(0), "SI", pins["SI"])
            edits[match] = replace_pin(match.group(0), "SI", first_pins["SI"])
            print(f"SI of {first.group(2)} and {match.group(2)} exchanged")
            break
        else:
            sys.exit("error: no scan cell is fed straight from another")

    # The first scan cell captures its functional input while its chain shifts
    if args.edit == "se_low":
        match, pins = cells[0]
        edits[match] = replace_pin(match.group(0), "SE", "1'b0")
        print(f"SE of {match.group(2)} tied to 0")

    pieces = []
    position = 0
    for match in sorted(edits, key=lambda item: item.start()):
        pieces.append(text[position:match.start()])
        pieces.append(edits[match])
        position = match.end()
    pieces.append(text[position:])
    Path(args.out).write_text("".join(pieces))


if __name__ == "__main__":
    main()
