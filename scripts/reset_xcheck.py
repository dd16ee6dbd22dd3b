#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py : reset testbench of one level from its port list
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# The shared reader must leave no compiled cache beside the sources
sys.dont_write_bytecode = True
from scan_shift import write_simulation_netlists  # noqa: E402

# Control outputs of each level: (port, clock domain, low while the reset acts)
CONTROL_OUTPUTS = {
    "ssw_slice": [
        ("s_axis_tready",   "main", True),
        ("ing_valid",       "main", False),
        ("ing_last",        "main", False),
        ("ing_header",      "main", False),
        ("ing_packet_mode", "main", False),
        ("ring_out_frame",  "ring", True),
    ],
    "ssw_core": [
        ("ing_credit",      "main", False),
        ("egr_valid",       "main", False),
        ("egr_last",        "main", False),
        ("ring_out_frame",  "ring", True),
    ],
    "ssw_top": [
        ("s_axis_tready",   "main", True),
        ("m_axis_tvalid",   "main", True),
        ("m_axis_tlast",    "main", False),
        ("ring_out_frame",  "ring", True),
    ],
}

# Rising edges from the first one that samples the reset pin low to the one
# at which the local reset acts: the top's pins pass two synchronizer flops,
# the root register and the boundary register, a partition's only the last.
# Outputs gated by the local reset register are low from that edge on, and
# every other register is reset one edge later.
ACT_EDGE = {"ssw_slice": 1, "ssw_core": 1, "ssw_top": 4}

# Inputs that the sequence drives. Every other input is held at 0, which is
# also the functional value of test_mode, scan_en, scan_in and scan_clk.
DRIVEN = {
    "clk": "clk",
    "ring_clk": "ring_clk",
    "rst_n": "rst_n",
    "ring_rst_n": "ring_rst_n",
}
TIED_LOW = "'0"


def fail(message):
    print(f"xcheck: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_ports(path, level):
    # Declarations follow the module header, one a line, in both netlist writers
    text = Path(path).read_text()
    start = re.search(rf"\bmodule\s+{level}\s*\(", text)
    if start is None:
        fail(f"{path} holds no module {level}")
    declaration = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;\s*$")
    ports = []
    for line in text[text.index(";", start.end()) + 1:].splitlines():
        match = declaration.match(line)
        if match:
            ports.append((match.group(1), match.group(2) or "", match.group(3)))
        elif line.strip() or ports:
            break
    if not ports:
        fail(f"no ports found for {level} in {path}")
    return ports


def write_testbench(path, level, ports, run_cycles):
    widths = {name: width for _, width, name in ports}
    controls = CONTROL_OUTPUTS[level]
    for name, _, _ in controls:
        if name not in widths:
            fail(f"{level} has no output {name}")

    lines = [
        "`timescale 1ns/1ps",
        "",
        "module ssw_gate_xcheck_tb;",
        "",
        "  logic clk;",
        "  logic ring_clk;",
        "  logic rst_n;",
        "  logic ring_rst_n;",
        "  logic main_reset_acts;",
        "  logic ring_reset_acts;",
        "  logic main_gated_checked;",
        "  logic ring_gated_checked;",
        "  logic main_checked;",
        "  logic ring_checked;",
        "  logic done;",
        "",
    ]
    for kind, width, name in ports:
        if kind == "output":
            lines.append(f"  wire {width + ' ' if width else ''}{name};")
    lines += [
        "",
        "  ssw_gate_reset_sequence #(",
        f"    .ACT_EDGE   ({ACT_EDGE[level]}),",
        f"    .RUN_CYCLES ({run_cycles})",
        "  ) u_sequence (",
        "    .clk                (clk),",
        "    .ring_clk           (ring_clk),",
        "    .rst_n              (rst_n),",
        "    .ring_rst_n         (ring_rst_n),",
        "    .main_reset_acts    (main_reset_acts),",
        "    .ring_reset_acts    (ring_reset_acts),",
        "    .main_gated_checked (main_gated_checked),",
        "    .ring_gated_checked (ring_gated_checked),",
        "    .main_checked       (main_checked),",
        "    .ring_checked       (ring_checked),",
        "    .done               (done)",
        "  );",
        "",
    ]
    connections = []
    for kind, width, name in ports:
        if kind == "input":
            connections.append(f"    .{name} ({DRIVEN.get(name, TIED_LOW)})")
        else:
            connections.append(f"    .{name} ({name})")
    lines.append(f"  {level} u_dut (")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]

    lines.append(f"  int failures [{len(controls)}];")
    lines.append("")
    for number, (name, domain, low_in_reset) in enumerate(controls):
        high, low = (int(bound) for bound in widths[name][1:-1].split(":")) if widths[name] else (0, 0)
        bits = abs(high - low) + 1
        lines += [
            "  ssw_gate_xcheck_monitor #(",
            f"    .NAME         (\"{name}\"),",
            f"    .WIDTH        ({bits}),",
            f"    .LOW_IN_RESET (1'b{int(low_in_reset)})",
            f"  ) u_check_{name} (",
            f"    .clock      ({'clk' if domain == 'main' else 'ring_clk'}),",
            f"    .checked    ({domain}_{'gated_' if low_in_reset else ''}checked),",
            f"    .reset_acts ({domain}_reset_acts),",
            "    .report     (done),",
            f"    .value      ({name}),",
            f"    .failures   (failures[{number}])",
            "  );",
            "",
        ]
    lines += [
        "  int total;",
        "",
        "  initial begin",
        "    wait (done === 1'b1);",
        "    #1;",
        "    total = 0;",
        f"    for (int output_index = 0; output_index < {len(controls)}; output_index++) begin",
        "      total += failures[output_index];",
        "    end",
        "    if (total == 0) begin",
        f"      $display(\"XCHECK PASS: {len(controls)} control outputs of {level} known from the reset on\");",
        "    end",
        "    else begin",
        "      $display(\"XCHECK FAIL: %0d sampled output bits unknown or high in reset\", total);",
        "      $error(\"%0d sampled output bits failed\", total);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the reset and unknown-output testbench of one level.")
    parser.add_argument("--level", required=True, choices=sorted(CONTROL_OUTPUTS))
    parser.add_argument("--netlist", required=True, help="netlist of the level, which also gives the port list")
    parser.add_argument("--partition", action="append", default=[], help="netlist of a partition the level holds")
    parser.add_argument("--run-cycles", type=int, default=100, help="ring cycles after the reset")
    parser.add_argument("--out", required=True, help="folder for the testbench and netlist copies")
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    ports = read_ports(options.netlist, options.level)
    write_testbench(out / "ssw_gate_xcheck_tb.sv", options.level, ports, options.run_cycles)

    write_simulation_netlists([options.netlist] + options.partition, out)

    for name, domain, low_in_reset in CONTROL_OUTPUTS[options.level]:
        rule = "low while the reset acts, then known" if low_in_reset else "known one edge after the reset acts"
        print(f"xcheck: {options.level} {name:<16} {domain:<5} {rule}")


if __name__ == "__main__":
    main()
