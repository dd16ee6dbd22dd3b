#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : take output ports off a netlist's top module
# ============================================================================

import re
import sys


def drop_ports(text, top, ports):
    header = re.compile(r"(module\s+\\?" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_ports: module {top} not found")

    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    new_header = match.group(1) + ", ".join(kept) + match.group(3)

    end = text.find("endmodule", match.end())
    body = text[match.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port.replace("\\", "\\\\") + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {port} in {top}")

    return text[:match.start()] + new_header + body + text[end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py TOP IN.v OUT.v PORT...")
    top, source, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, top, sys.argv[4:]))


if __name__ == "__main__":
    main()
