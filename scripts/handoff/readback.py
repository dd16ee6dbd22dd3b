#!/usr/bin/env python3
# ============================================================================
# readback.py : hand-off views read back by the open tools
# ============================================================================

import argparse
import concurrent.futures
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

LEVELS = ("ssw_slice", "ssw_core", "ssw_top")
CHILDREN = {"ssw_slice": (), "ssw_core": (), "ssw_top": ("ssw_slice", "ssw_core")}
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = {"func": ("slow", "typical", "fast"), "shift": ("slow",)}

# Library conditions of each corner (Paisley-SSW Design Specification, section 2.3)
CORNER_VOLTAGE = {"slow": 0.63, "typical": 0.70, "fast": 0.77}

# Partitions route on M1 to M6 with their supply pins on M6. The top routes
# on M1 to M7 and carries its supply on M8 and M9, with pins on M9.
TOP_METAL = {"ssw_slice": 6, "ssw_core": 6, "ssw_top": 9}
SUPPLY_LAYER = {"ssw_slice": "M6", "ssw_core": "M6", "ssw_top": "M9"}

# The kit has no layout of its SRAM, so the GDS merge leaves that cell empty
EMPTY_CELLS = {"fakeregfile_32x46"}

# The kit's own Liberty gives these on every read
KIT_WARNINGS = ("STA-1212", "STA-1111")

CELL_GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"))


def view_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}.{mode}.sdc" for mode in MODES]
    return names


class Results:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, level, name, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"readback {level:9s} {name}: {'pass' if ok else 'FAIL'} ({text})", flush=True)

    def note(self, level, text):
        print(f"readback {level:9s} note: {text}", flush=True)


# ============================================================================
# Netlist
# ============================================================================

PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;")
INSTANCE_LINE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def read_netlist(path, level):
    ports = {}
    buses = {}
    instances = 0
    modules = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("module "):
                name = line.split()[1].split("(")[0]
                modules.append(name)
                inside = name == level
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            if not inside:
                continue
            match = PORT_LINE.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    buses[name] = (direction, int(high), int(low))
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
                continue
            match = INSTANCE_LINE.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances += 1
    return {"modules": modules, "ports": ports, "buses": buses, "instances": instances}


# ============================================================================
# LEF
# ============================================================================

def read_lef(path):
    macros = {}
    macro = pin = None
    section = None
    layer = None
    with open(path) as text:
        for raw in text:
            words = raw.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"size": None, "pins": {}, "obstructions": set()}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"use": "SIGNAL", "direction": None, "layers": set(), "rects": 0}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif key == "OBS":
                section = "obs"
            elif key == "END" and len(words) == 1 and section == "obs":
                section = None
            elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
                section = None
            elif key == "USE" and section == "pin":
                pin["use"] = words[1]
            elif key == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif key == "LAYER":
                layer = words[1]
                if section == "pin":
                    pin["layers"].add(layer)
                elif section == "obs":
                    macro["obstructions"].add(layer)
            elif key == "RECT" and section == "pin":
                pin["rects"] += 1
    return macros


# ============================================================================
# GDS
# ============================================================================

def layer_map(platform):
    """Names of the kit's GDS layers, from its KLayout technology."""
    text = (Path(platform) / "KLayout" / "asap7.lyt").read_text()
    names = {}
    for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(number), int(datatype))] = name
    if not names:
        raise RuntimeError("no layer map in the platform's KLayout technology")
    return names


def cell_signature(layout, cell):
    counts = {}
    for index in layout.layer_indices():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts, cell.child_instances()


def check_gds(results, level, path, names, lef_size, signatures):
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    results.item(level, "gds/top", tops == [level], f"top cells {', '.join(tops) or 'none'}")
    top = layout.cell(level)
    if top is None:
        return

    box = top.dbbox()
    size = (round(box.width(), 3), round(box.height(), 3))
    results.item(level, "gds/outline", lef_size is not None and size == lef_size and box.left == 0 and box.bottom == 0,
                 f"{size[0]} x {size[1]} um at ({box.left}, {box.bottom}), LEF {lef_size}")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if name not in EMPTY_CELLS]
    results.item(level, "gds/cells", not unexpected,
                 f"{layout.cells()} cells, empty: {', '.join(empty) or 'none'}")
    for name in empty:
        if name in EMPTY_CELLS:
            results.note(level, f"{name} is an empty cell, since the kit has no layout for it")

    drawn = set()
    for index in layout.layer_indices():
        info = layout.get_info(index)
        if not top.bbox_per_layer(index).empty():
            drawn.add((info.layer, info.datatype))
    named = sorted({names[key] for key in drawn if key in names})
    metals = [int(name[1:]) for name in named if re.fullmatch(r"M\d", name)]
    highest = max(metals, default=0)
    results.item(level, "gds/layers", highest == TOP_METAL[level],
                 f"{len(drawn)} layers drawn, up to M{highest} (expected M{TOP_METAL[level]}): {' '.join(named)}")

    signatures[level] = cell_signature(layout, top)
    for child in CHILDREN[level]:
        cell = layout.cell(child)
        if cell is None or cell.is_empty():
            results.item(level, f"gds/{child}", False, "not merged into the top")
        elif child not in signatures:
            results.item(level, f"gds/{child}", False, f"the hand-off GDS of {child} was not read")
        else:
            same = cell_signature(layout, cell) == signatures[child]
            results.item(level, f"gds/{child}", same,
                         "merged copy equals the partition's own GDS" if same
                         else "merged copy differs from the partition's own GDS, so the top is stale")


def check_lef(results, level, macros, netlist):
    names = sorted(macros)
    results.item(level, "lef/macro", names == [level], f"macros {', '.join(names) or 'none'}")
    macro = macros.get(level)
    if macro is None:
        return None
    pins = macro["pins"]
    supply = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    uses = sorted(f"{name} {pin['use']} {'/'.join(sorted(pin['layers']))}" for name, pin in supply.items())
    expected = {"VDD": "POWER", "VSS": "GROUND"}
    supply_ok = all(name in supply and supply[name]["use"] == use
                    and supply[name]["layers"] == {SUPPLY_LAYER[level]} for name, use in expected.items())
    results.item(level, "lef/supply", supply_ok, "; ".join(uses) or "no supply pins")

    signals = {name for name in pins if name not in supply}
    shapeless = sorted(name for name in signals if pins[name]["rects"] == 0)
    missing = sorted(set(netlist["ports"]) - signals)
    extra = sorted(signals - set(netlist["ports"]))
    results.item(level, "lef/pins", not (missing or extra or shapeless),
                 f"{len(signals)} signal pins; {len(missing)} netlist ports missing {missing[:3]}, "
                 f"{len(extra)} extra {extra[:3]}, {len(shapeless)} without shapes {shapeless[:3]}")
    layers = sorted(macro["obstructions"])
    results.note(level, f"LEF obstructions on {' '.join(layers) or 'no layer'}")
    return macro["size"]


def check_liberty_headers(results, level, folder):
    for corner, voltage in CORNER_VOLTAGE.items():
        path = folder / f"{level}_{corner}.lib"
        head = path.read_text(errors="replace")[:4000]
        library = re.search(r"^library \((\S+)\)", head, re.M)
        nominal = re.search(r"nom_voltage : ([\d.]+)", head)
        ok = bool(library and nominal) and library.group(1) == f"{level}_{corner}" \
            and abs(float(nominal.group(1)) - voltage) < 1e-6
        results.item(level, f"liberty/{corner}", ok,
                     f"library {library.group(1) if library else 'unnamed'}, "
                     f"{nominal.group(1) if nominal else 'no'} V nominal, {voltage} V expected")


# ============================================================================
# Timer sessions
# ============================================================================

def cell_libraries(platform, corner, work):
    lib_dir = Path(platform) / "lib" / "NLDM"
    tag = CORNERS[corner]
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        files += [lib_dir / f"asap7sc7p5t_{group}_{flavour}_{tag}_nldm_{release}.lib.gz" for group, release in CELL_GROUPS]
        files.append(lib_dir / f"asap7sc7p5t_SEQ_{flavour}_{tag}_nldm_220123.lib")
    files.append(sram_library(lib_dir, corner, work))
    return files


def sram_library(lib_dir, corner, work):
    """The SRAM's one typical view, under a library name of each corner.

    The timer refuses a second library of the same name, so each corner
    after the first reads a renamed run-time copy.
    """
    source = lib_dir / "fakeregfile_32x46.lib"
    if corner == "slow":
        return source
    copy = work / f"fakeregfile_32x46_{corner}.lib"
    text = source.read_text()
    renamed = text.replace("library(fakeregfile_32x46)", f"library(fakeregfile_32x46_{corner})", 1)
    if renamed == text:
        raise RuntimeError(f"{source} has no library header to rename")
    copy.write_text(renamed)
    return copy


def cell_lefs(platform):
    lef_dir = Path(platform) / "lef"
    return [lef_dir / "asap7_tech_1x_201209.lef"] + \
        [lef_dir / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")] + \
        [lef_dir / "fakeregfile_32x46.lef"]


REPORT_TCL = """
foreach corner $corners {
    report_checks -scenes $corner -path_delay min_max -group_path_count 1 -format end
    foreach delay {max min} {
        set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts "readback slack $corner $delay none"
        } else {
            set path [lindex $paths 0]
            puts "readback slack $corner $delay [get_property $path slack] [get_full_name [get_property $path endpoint]]"
        }
    }
}
"""

MASTERS_TCL = """
set block [ord::get_db_block]
puts "readback instances [llength [$block getInsts]]"
set count {}
foreach inst [$block getInsts] {
    dict incr count [[$inst getMaster] getName]
}
dict for {name number} $count {
    set signal_pins 0
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    foreach corner $corners {
        if {[llength [get_lib_cells -quiet */$name]] == 0} {
            puts "readback master $name $number $signal_pins none"
            break
        }
    }
}
proc list_lib_pins {cell corner} {
    set cells [get_lib_cells -quiet ${cell}_$corner/$cell]
    set channel [open $::pins_file a]
    foreach pin [get_lib_pins -quiet ${cell}_$corner/$cell/*] {
        puts $channel "$cell $corner [get_name $pin]"
    }
    close $channel
    puts "readback libcell $cell $corner [llength $cells]"
}
close [open $pins_file w]
foreach child $children {
    foreach corner $corners {
        list_lib_pins $child $corner
    }
}
"""


def tcl_list(paths):
    return "{" + " ".join(f"{{{path}}}" for path in paths) + "}"


def netlist_session(level, mode, folder_of, platform, pins_file, work):
    corners = MODES[mode]
    children = CHILDREN[level]
    lines = [f"set corners {{{' '.join(corners)}}}", f"set children {{{' '.join(children)}}}",
             f"set pins_file {{{pins_file}}}", "define_corners {*}$corners"]
    for corner in corners:
        for path in cell_libraries(platform, corner, work):
            lines.append(f"read_liberty -corner {corner} {{{path}}}")
        for child in children:
            lines.append(f"read_liberty -corner {corner} {{{folder_of(child) / f'{child}_{corner}.lib'}}}")
    lines += [f"read_lef {{{path}}}" for path in cell_lefs(platform)]
    lines += [f"read_lef {{{folder_of(child) / f'{child}.lef'}}}" for child in children]
    folder = folder_of(level)
    lines += [f"read_verilog {{{folder / f'{level}.v'}}}", f"link_design {level}", MASTERS_TCL,
              f"read_sdc {{{folder / f'{level}.{mode}.sdc'}}}", f"read_spef {{{folder / f'{level}.spef'}}}",
              "report_parasitic_annotation", REPORT_TCL, "puts \"readback done\""]
    return "\n".join(lines) + "\n"


def block_session(level, folder, platform, netlist, work, pins_file):
    """The level's own LEF and Liberty, on a netlist that instantiates it once."""
    wrapper = f"{level}_wrapper"
    scalars = {name: direction for name, direction in netlist["ports"].items() if "[" not in name}
    names = sorted(scalars) + sorted(netlist["buses"])
    verilog = [f"module {wrapper} (", ",\n".join(f"    {name}" for name in names), ");"]
    verilog += [f"  {direction} {name};" for name, direction in sorted(scalars.items())]
    verilog += [f"  {direction} [{high}:{low}] {name};" for name, (direction, high, low) in sorted(netlist["buses"].items())]
    verilog.append(f"  {level} u_block (")
    verilog.append(",\n".join(f"    .{name}({name})" for name in names))
    verilog += ["  );", "endmodule"]
    wrapper_file = work / f"{wrapper}.v"
    wrapper_file.write_text("\n".join(verilog) + "\n")

    corners = tuple(CORNERS)
    lines = [f"set corners {{{' '.join(corners)}}}", "set children {}", f"set pins_file {{{pins_file}}}",
             "define_corners {*}$corners"]
    lines += [f"read_liberty -corner {corner} {{{folder / f'{level}_{corner}.lib'}}}" for corner in corners]
    lines += [f"read_lef {{{cell_lefs(platform)[0]}}}", f"read_lef {{{folder / f'{level}.lef'}}}",
              f"read_verilog {{{wrapper_file}}}", f"link_design {wrapper}", MASTERS_TCL]
    lines.append(f"""
foreach corner $corners {{
    list_lib_pins {level} $corner
}}
create_clock -name clk -period 833.3 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
# The design bounds the paths between the two clocks by a maximum delay, not
# by their edges, and at 833.3 ps and 5 ns the clocks have no common period,
# which the timer warns of. The read-back leaves those paths out.
set_clock_groups -asynchronous -group clk -group ring_clk
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
""")
    lines += [REPORT_TCL, "puts \"readback done\""]
    return "\n".join(lines) + "\n"


def run_session(name, script, work, threads):
    script_file = work / f"{name}.tcl"
    log_file = work / f"{name}.log"
    script_file.write_text(script)
    with open(log_file, "w") as log:
        status = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(threads), str(script_file)],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    return status, log_file.read_text(errors="replace").splitlines(), log_file


def judge_session(results, level, name, status, lines, log_file, platform, instances_expected, netlists):
    records = [line.split() for line in lines if line.startswith("readback ")]
    problems = []
    if status != 0:
        problems.append(f"exit {status}")
    if ["readback", "done"] not in records:
        problems.append("the script did not reach its end")
    errors = [line for line in lines if line.startswith(("[ERROR", "Error"))]
    physical = {record[2] for record in records if record[1] == "master" and record[4] == "0"}
    odd_warnings = []
    for line in lines:
        if not line.startswith("[WARNING"):
            continue
        words = line.split()
        code = words[1].rstrip("]") if len(words) > 1 else ""
        if code in KIT_WARNINGS and str(platform) in line:
            continue
        if code in KIT_WARNINGS and re.search(r"cell asap7sc7p5t_\w+/\S+ .* not found in cell asap7sc7p5t_", line):
            continue
        if code == "ORD-2011" and len(words) > 4 and words[4] in physical:
            continue
        odd_warnings.append(line)
    results.item(level, f"{name}/log", not (problems or errors or odd_warnings),
                 "; ".join(problems + errors[:2] + odd_warnings[:2]) or f"{log_file.name} read, no errors")
    if problems:
        return

    instances = [int(record[2]) for record in records if record[1] == "instances"]
    results.item(level, f"{name}/linked", instances == [instances_expected],
                 f"{instances[0] if instances else 'no'} instances linked, {instances_expected} in the netlist")
    unlinked = [record for record in records if record[1] == "master" and record[4] != "0"]
    physical_count = sum(int(record[3]) for record in records if record[1] == "master" and record[4] == "0")
    results.item(level, f"{name}/cells", not unlinked,
                 f"{len(unlinked)} cells with signal pins and no Liberty {[record[2] for record in unlinked][:3]}; "
                 f"{physical_count} fill, decap and tap instances have none, as expected")

    pin_lists = {}
    pins_file = log_file.with_suffix(".pins")
    if pins_file.is_file():
        for line in pins_file.read_text().splitlines():
            cell, corner, pin = line.split()
            pin_lists.setdefault((cell, corner), set()).add(pin)
    for record in (record for record in records if record[1] == "libcell"):
        child, corner, count = record[2], record[3], int(record[4])
        pins = pin_lists.get((child, corner), set())
        expected = netlists[child]
        bits = {pin for pin in pins if pin not in expected["buses"]}
        same = count == 1 and bits == set(expected["ports"])
        results.item(level, f"{name}/liberty/{child}/{corner}", same,
                     f"{count} cell {child}, {len(bits)} pins against {len(expected['ports'])} netlist ports")

    # The block session's constraints only make the timer find paths through
    # the view, so its slacks mean nothing and are not shown.
    slacks = [record for record in records if record[1] == "slack"]
    found = [record for record in slacks if record[4] != "none"]
    if name.endswith("_block"):
        text = f"paths through the view found for {len(found)} of {len(slacks)} corner and delay pairs"
    else:
        text = ", ".join(f"{record[2]} {record[3]} {float(record[4]):+.1f} ps" if record[4] != "none"
                         else f"{record[2]} {record[3]} no path" for record in slacks) or "no report"
    results.item(level, f"{name}/report_checks", len(slacks) > 0 and len(found) == len(slacks), text)
    annotation = [line for line in lines if re.match(r"Found \d+ (partially )?unannotated drivers", line)]
    if annotation:
        results.note(level, f"{name}: parasitics {'; '.join(annotation)}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    handoff = Path(args.handoff).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    results = Results()

    def folder_of(level):
        return handoff / level

    # Files
    complete = {}
    for level in LEVELS:
        missing = [name for name in view_files(level)
                   if not (folder_of(level) / name).is_file() or (folder_of(level) / name).stat().st_size == 0]
        complete[level] = not missing
        results.item(level, "files", not missing,
                     f"{len(view_files(level)) - len(missing)} of {len(view_files(level))} present"
                     + (f", missing or empty: {', '.join(missing)}" if missing else ""))

    # Netlists, LEF, Liberty headers and GDS
    names = layer_map(args.platform)
    netlists = {}
    signatures = {}
    for level in LEVELS:
        folder = folder_of(level)
        if (folder / f"{level}.v").is_file():
            netlists[level] = read_netlist(folder / f"{level}.v", level)
            results.item(level, "netlist", level in netlists[level]["modules"] and bool(netlists[level]["ports"]),
                         f"modules {', '.join(netlists[level]['modules'])}, {len(netlists[level]['ports'])} port bits, "
                         f"{netlists[level]['instances']} instances")
        lef_size = None
        if (folder / f"{level}.lef").is_file() and level in netlists:
            lef_size = check_lef(results, level, read_lef(folder / f"{level}.lef"), netlists[level])
        if all((folder / f"{level}_{corner}.lib").is_file() for corner in CORNERS):
            check_liberty_headers(results, level, folder)
        if (folder / f"{level}.gds").is_file():
            try:
                check_gds(results, level, folder / f"{level}.gds", names, lef_size, signatures)
            except RuntimeError as error:
                results.item(level, "gds/read", False, str(error))

    # Timer sessions, a few at a time
    sessions = []
    for level in LEVELS:
        ready = complete[level] and all(complete[child] for child in CHILDREN[level]) \
            and level in netlists and all(child in netlists for child in CHILDREN[level])
        if not ready:
            results.item(level, "timer", False, "not run, since a view it needs is missing")
            continue
        for mode in MODES:
            name = f"{level}_{mode}"
            sessions.append((level, name, netlist_session(level, mode, folder_of, args.platform, work / f"{name}.pins",
                                                             work)))
        if level == "ssw_top":
            name = f"{level}_block"
            sessions.append((level, name, block_session(level, folder_of(level), args.platform, netlists[level],
                                                        work, work / f"{name}.pins")))
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        futures = [(level, name, pool.submit(run_session, name, script, work, 1)) for level, name, script in sessions]
        for level, name, future in futures:
            status, lines, log_file = future.result()
            instances = 1 if name.endswith("_block") else netlists[level]["instances"]
            judge_session(results, level, name, status, lines, log_file, args.platform, instances, netlists)

    verdict = "pass" if results.failed == 0 else "FAIL"
    print(f"readback: {verdict} ({results.passed + results.failed} checks, {results.failed} failed; logs in {work})")
    return 0 if results.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
