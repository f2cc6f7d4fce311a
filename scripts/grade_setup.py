#!/usr/bin/env python3
"""Long-life grade: run-time copies of the kit's Liberty and the grade's flow settings.

Writes build/grade/ from the installed ASAP7 kit. Every value written is the kit's or
tighter, and the script stops with an error before anything would loosen the kit.
"""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

# the grade
DATA_SLEW_PS = 60.0
CLOCK_SLEW_PS = 40.0
AGING_LATE = 0.04
CLOCK_LAYERS = ("M5", "M7")

CORNERS = ("SS", "TT", "FF")
VTS = ("LVT", "SLVT")
CELL_LIBS = (
    "asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
)
MACROS = ("fakeram7_2048x39", "fakeram_256x64", "fakeram_256x128")

ATTRIBUTE = re.compile(r"^(\s*)(default_max_transition|max_transition)\s*:\s*([0-9.eE+-]+)\s*;")
PIN_OPEN = re.compile(r"^\s*pin\s*\(")


def refuse(message):
    sys.exit(f"grade_setup: refused: {message}")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read().splitlines()


def time_scale_ps(lines, path):
    for line in lines:
        match = re.search(r'time_unit\s*:\s*"1(ps|ns)"', line)
        if match:
            return 1.0 if match.group(1) == "ps" else 1000.0
    refuse(f"{path.name} states no time unit")


def pin_groups(lines):
    """(first, last, is_clock) for every pin group, by brace depth."""
    groups = []
    depth = 0
    start = None
    start_depth = 0
    clock = False
    for index, line in enumerate(lines):
        if start is None and PIN_OPEN.match(line):
            start, start_depth, clock = index, depth, False
        if start is not None and depth == start_depth + 1 and re.match(r"^\s*clock\s*:\s*true\s*;", line):
            clock = True
        depth += line.count("{") - line.count("}")
        if start is not None and depth == start_depth and index > start:
            groups.append((start, index, clock))
            start = None
    return groups


def tighten(lines, scale):
    """Lower every transition limit to the grade, and give clock pins one."""
    limit_of_line = {}
    inserts = {}
    for first, last, clock in pin_groups(lines):
        limit = CLOCK_SLEW_PS if clock else DATA_SLEW_PS
        found = False
        for index in range(first + 1, last):
            if ATTRIBUTE.match(lines[index]):
                limit_of_line[index] = limit
                found = True
        if clock and not found:
            inserts[first] = CLOCK_SLEW_PS

    written = []
    for index, line in enumerate(lines):
        match = ATTRIBUTE.match(line)
        if match:
            indent, name, value = match.group(1), match.group(2), float(match.group(3))
            limit = limit_of_line.get(index, DATA_SLEW_PS) / scale
            line = f"{indent}{name} : {min(value, limit):.6g} ;"
        written.append(line)
        if index in inserts:
            written.append(f"      max_transition : {inserts[index] / scale:.6g} ;")
    return written


def limits(lines, scale):
    """Every transition limit by its place: (cell, pin or '') -> ps."""
    found = {}
    cell = ""
    pin = ""
    for line in lines:
        match = re.match(r"^\s*cell\s*\(\s*\"?([\w]+)", line)
        if match:
            cell, pin = match.group(1), ""
        match = re.match(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)", line)
        if match:
            pin = match.group(1)
        match = ATTRIBUTE.match(line)
        if match:
            found[(cell, pin, match.group(2))] = float(match.group(3)) * scale
    return found


def check_only_tighter(kit_lines, copy_lines, scale, name):
    kit = limits(kit_lines, scale)
    copy = limits(copy_lines, scale)
    for key, value in kit.items():
        if key not in copy:
            refuse(f"{name}: the copy drops the limit of {key}")
        if copy[key] > value + 1e-6:
            refuse(f"{name}: {key} would rise from {value} to {copy[key]} ps")
    for key, value in copy.items():
        if value > max(DATA_SLEW_PS, CLOCK_SLEW_PS) + 1e-6:
            refuse(f"{name}: {key} is {value} ps, above the grade")
    kit_rest = [line for line in kit_lines if not ATTRIBUTE.match(line)]
    copy_rest = [line for line in copy_lines if not ATTRIBUTE.match(line)]
    if kit_rest != copy_rest:
        refuse(f"{name}: the copy changes more than transition limits")


def write_library(source, target):
    kit_lines = read_text(source)
    scale = time_scale_ps(kit_lines, source)
    copy_lines = tighten(kit_lines, scale)
    check_only_tighter(kit_lines, copy_lines, scale, source.name)
    target.write_text("\n".join(copy_lines) + "\n")


def layer_number(name):
    return int(name.lstrip("M"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", default="build/grade")
    parser.add_argument("--max-routing-layer", default="M7")
    args = parser.parse_args()

    kit = Path(args.platform) / "lib" / "NLDM"
    out = Path(args.out)
    (out / "lib").mkdir(parents=True, exist_ok=True)

    if AGING_LATE < 0:
        refuse("a negative aging derate would speed cells up")
    if DATA_SLEW_PS <= 0 or CLOCK_SLEW_PS <= 0:
        refuse("transition limits must be positive")
    low, high = (layer_number(layer) for layer in CLOCK_LAYERS)
    if not 2 <= low <= high <= layer_number(args.max_routing_layer):
        refuse(f"clock layers {CLOCK_LAYERS} lie outside the signal layers M2 to {args.max_routing_layer}")

    written = {corner: [] for corner in CORNERS}
    for corner in CORNERS:
        for vt in VTS:
            for pattern in CELL_LIBS:
                source = kit / pattern.format(vt=vt, corner=corner)
                target = out / "lib" / source.name.removesuffix(".gz")
                write_library(source, target)
                written[corner].append(target)
    macros = []
    for macro in MACROS:
        target = out / "lib" / f"{macro}.lib"
        write_library(kit / f"{macro}.lib", target)
        macros.append(target)

    # flow settings of the grade
    settings = out / "grade.tcl"
    with settings.open("w") as handle:
        handle.write("# Long-life grade, written by scripts/grade_setup.py\n")
        for corner in CORNERS:
            names = " ".join(str(path) for path in written[corner])
            handle.write(f"set grade_libs({corner}) {{{names}}}\n")
        handle.write(f"set grade_macro_libs {{{' '.join(str(path) for path in macros)}}}\n")
        handle.write(f"set grade_aging_late {AGING_LATE}\n")
        handle.write(f"set grade_slew_ps {{data {DATA_SLEW_PS:g} clock {CLOCK_SLEW_PS:g}}}\n")
        handle.write(f"set grade_clock_layers {{{CLOCK_LAYERS[0]} {CLOCK_LAYERS[1]}}}\n")
    print(f"grade_setup: {sum(len(paths) for paths in written.values()) + len(macros)} libraries and {settings}")


if __name__ == "__main__":
    main()
