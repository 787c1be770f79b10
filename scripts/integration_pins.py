#!/usr/bin/env python3
# ==============================================================================
# integration_pins.py
# Cluster pin order by edge, from the pin scripts
# ==============================================================================

import argparse
import fnmatch
import functools
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"integration_pins: {message}")


def require(pattern, text, what):
    match = re.search(pattern, text, re.S)
    if not match:
        fail(f"{what} not found")
    return match


# ------------------------------------------------------------------------------
# Ports from the RTL
# ------------------------------------------------------------------------------

def read_parameters(path):
    text = path.read_text()
    return {name: int(value) for name, value in
            re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}


def read_ports(path, parameters):
    text = path.read_text()
    header = require(r"module\s+\w+.*?\((.*?)\);", text, f"port list of {path}").group(1)
    ports = []
    for direction, msb, name in re.findall(
            r"\b(input|output)\s+logic\s*(?:\[([^\]:]+):0\])?\s*(\w+)", header):
        width = 1
        if msb:
            for word in re.findall(r"[A-Za-z_]\w*", msb):
                if word not in parameters:
                    fail(f"width of {name} uses an unknown parameter {word}")
            expression = re.sub(r"[A-Za-z_]\w*",
                                lambda word: str(parameters[word.group(0)]), msb)
            if not re.fullmatch(r"\d+(\s*[+-]\s*\d+)*", expression.strip()):
                fail(f"width of {name} is not a sum: {msb}")
            terms = re.findall(r"([+-]?)\s*(\d+)", expression)
            width = sum(-int(value) if sign == "-" else int(value) for sign, value in terms) + 1
        ports.append((name, direction, width))
    if not ports:
        fail(f"no ports in {path}")
    return ports


def bit_names(ports):
    names = {}
    for name, direction, width in ports:
        if width == 1:
            names[name] = direction
        else:
            for bit in range(width):
                names[f"{name}[{bit}]"] = direction
    return names


# ------------------------------------------------------------------------------
# Tcl lsort -dictionary
# ------------------------------------------------------------------------------

# DictionaryCompare of the Tcl sources, for ASCII names
def dictionary_compare(left, right):
    left += "\0"
    right += "\0"
    i = j = 0
    secondary = 0
    while True:
        if left[i].isdigit() and right[j].isdigit():
            zeros = 0
            while right[j] == "0" and right[j + 1].isdigit():
                j += 1
                zeros -= 1
            while left[i] == "0" and left[i + 1].isdigit():
                i += 1
                zeros += 1
            if secondary == 0:
                secondary = zeros
            diff = 0
            while True:
                if diff == 0:
                    diff = ord(left[i]) - ord(right[j])
                i += 1
                j += 1
                if not right[j].isdigit():
                    if left[i].isdigit():
                        return 1
                    if diff != 0:
                        return diff
                    break
                if not left[i].isdigit():
                    return -1
            continue
        if left[i] == "\0" or right[j] == "\0":
            diff = ord(left[i]) - ord(right[j])
            break
        a, b = left[i], right[j]
        i += 1
        j += 1
        diff = ord(a.lower()) - ord(b.lower())
        if diff:
            return diff
        if secondary == 0:
            if a.isupper() and b.islower():
                secondary = -1
            elif b.isupper() and a.islower():
                secondary = 1
    return diff if diff else secondary


def ports_matching(patterns, names):
    found = [name for name in names
             if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    return sorted(found, key=functools.cmp_to_key(dictionary_compare))


def pattern_groups(block):
    return [group.split() for group in re.findall(r"ports_matching\s+\{([^}]*)\}", block)]


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


# Runs of one bus, as [base, first position, last position, first bit, last bit]
def runs(names):
    result = []
    for position, name in enumerate(names, start=1):
        base = base_name(name)
        bit = name[len(base):]
        if result and result[-1][0] == base:
            result[-1][2] = position
            result[-1][4] = bit
        else:
            result.append([base, position, position, bit, bit])
    return result


def bit_range(first, last):
    if not first:
        return "--"
    if first == last:
        return first[1:-1]
    return f"{first[1:-1]} to {last[1:-1]}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def read_config(path):
    settings = {}
    for key, value in re.findall(r"^export\s+(\w+)\s*=\s*(.*?)\s*$", path.read_text(), re.M):
        settings[key] = value
    return settings


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=Path(__file__).resolve().parent.parent, type=Path)
    parser.add_argument("--list", action="store_true", help="print every pin in order")
    args = parser.parse_args()
    root = args.root

    parameters = read_parameters(root / "rtl/cta_pkg.sv")
    cluster = bit_names(read_ports(root / "rtl/cta_cluster.sv", parameters))
    tile = bit_names(read_ports(root / "rtl/cta_tile.sv", parameters))
    cluster_script = (root / "flow/cta_cluster/floorplan.tcl").read_text()
    tile_script = (root / "flow/cta_tile/floorplan.tcl").read_text()
    config = read_config(root / "flow/cta_cluster/config.mk")

    # West edge
    block = require(r"set west_names \[concat(.*?)\]\]\n", cluster_script, "west pin list").group(1)
    west = []
    for patterns in pattern_groups(block):
        west += ports_matching(patterns, cluster)
    require(r"set west_names \[linsert \$west_names \[expr \{\[llength \$west_names\] / 2\}\] clk\]",
            cluster_script, "clock pin in the middle of the west edge")
    west.insert(len(west) // 2, "clk")
    require(r"place_pin -pin_name \$name -layer M4", cluster_script, "west pins on M4")
    low = float(require(r"set west_lo\s+\[expr \{\$origin_y \+ ([0-9.]+)\}\]",
                        cluster_script, "west pin span").group(1))
    high = float(require(r"set west_hi\s+\[expr \{\$core_uy - ([0-9.]+)\}\]",
                         cluster_script, "west pin span").group(1))
    origin_x, origin_y = (float(value) for value in config["TILE_ORIGIN"].split())
    pitch_x, _ = (float(value) for value in config["TILE_PITCH"].split())
    core_uy = float(config["CORE_AREA"].split()[3])
    west_lo = origin_y + low
    west_hi = core_uy - high
    step = (west_hi - west_lo) / len(west)

    # South edge
    tile_patterns = pattern_groups(require(r"set south_pins \[(ports_matching \{[^}]*\})\]",
                                           tile_script, "tile south pins").group(1))
    tile_south = []
    for patterns in tile_patterns:
        tile_south += ports_matching(patterns, tile)
    require(r"lappend names \[regsub \{\^ms_\} \$name \"ms\$\{column\}_\"\]\s*\n\s*"
            r"lappend names \[regsub \{\^ms_\} \$name \"ms\[expr \{\$column \+ 4\}\]_\"\]",
            cluster_script, "alternation of the two tiles of a column")
    require(r"place_edge_pins \$names south M5", cluster_script, "south pins on M5")
    columns = {}
    for column in range(4):
        names = []
        for name in tile_south:
            names.append(name.replace("ms_", f"ms{column}_", 1))
            names.append(name.replace("ms_", f"ms{column + 4}_", 1))
        columns[column] = names

    placed = set(west) | {name for names in columns.values() for name in names}
    missing = sorted(set(cluster) - placed)
    extra = sorted(placed - set(cluster))
    if missing or extra:
        fail(f"pins not placed {missing[:5]}, placed but not ports {extra[:5]}")

    if args.list:
        for index, name in enumerate(west):
            print(f"west {index + 1} {name}")
        for column, names in columns.items():
            for index, name in enumerate(names):
                print(f"south {column} {index + 1} {name}")
        return

    # West table
    rows = []
    for base, first, last, first_bit, last_bit in runs(west):
        direction = "in" if cluster[west[first - 1]] == "input" else "out"
        rows.append([f"{first} to {last}" if last > first else str(first),
                     f"``{base}``", bit_range(first_bit, last_bit), direction, last - first + 1])
    print(f".. west edge: {len(west)} pins on M4, {step:.3f} um apart from y = {west_lo:.2f}"
          f" to {west_hi:.2f} um, position 1 at the south end")
    print(rst_table(["position", "port", "bits", "dir", "pins"], rows))
    print()

    # South table, one column's pattern
    rows = []
    tile_runs = runs(tile_south)
    for base, first, last, first_bit, last_bit in tile_runs:
        direction = "in" if tile[tile_south[first - 1]] == "input" else "out"
        name = base.replace("ms_", "ms<c>_", 1)
        rows.append([f"{2 * first - 1} to {2 * last}", f"``{name}``",
                     bit_range(first_bit, last_bit), direction, 2 * (last - first + 1)])
    print(f".. south edge, each column: {len(columns[0])} pins on M5, position 1 at the west end;"
          f" ms<c> at odd and ms<c+4> at even positions")
    print(rst_table(["position", "port (tiles c and c + 4)", "bits", "dir", "pins"], rows))
    print()

    origins = ", ".join(f"{origin_x + column * pitch_x:.3f}" for column in range(4))
    print(f".. tile x of columns 0 to 3: {origins} um")


if __name__ == "__main__":
    main()
