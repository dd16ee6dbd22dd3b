#!/usr/bin/env python3
# ============================================================================
# force_x.py : netlist copy with an unknown driving one output
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*\w+\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("net", help="output bit, such as ing_valid[1]")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()

    # Every input of the cell that drives the bit is given 1'bx
    for match in INSTANCE.finditer(text):
        pins = PIN.findall(match.group(2))
        if not any(net == args.net for _, net in pins):
            continue
        statement = match.group(0)
        for pin, net in pins:
            if net != args.net:
                statement = statement.replace(f".{pin}({net})", f".{pin}(1'bx)")
        Path(args.out).write_text(text[:match.start()] + statement + text[match.end():])
        print(f"inputs of {match.group(1)}, which drives {args.net}, set to 1'bx")
        return
    sys.exit(f"error: no cell drives {args.net} in {args.netlist}")


if __name__ == "__main__":
    main()
