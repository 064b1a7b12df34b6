#!/usr/bin/env python3
"""Sign-off power of one level, summed by unit."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE = 0.005

# units by instance name prefix, in the order of the table
UNITS = {
    "hpxl_part": [
        (r"g_lane\[(\d+)\]\.u_lane/", "lane {0}"),
        (r"u_launch/", "launch"),
        (r"u_planes/", "planes"),
        (r"u_sb/", "scoreboard"),
        (r"u_inq/", "queue"),
        (r"u_expand/", "expander"),
    ],
    "hpxl_top": [
        (r"u_align/", "align"),
        (r"u_ring/", "ring"),
        (r"u_steer/", "steer"),
        (r"u_spine/", "spine"),
        (r"u_apb/", "APB"),
        (r"u_part(\d+)$", "partition u_part{0}"),
    ],
}

# Cells that the flow added outside the units. The H-tree buffers are named
# htree_* by the top's clock tree step.
ADDED = [
    (r"htree_", "H-tree"),
    (r"(clkbuf|clkload|clkinv|delaybuf|cts)", "clock tree"),
    (r"hold\d+$", "hold buffers"),
    (r"((place|rebuffer|load_slew|wire|clone|split|max_cap|max_length|fanout)\d+|eco_[a-z]+_\d+)$", "repair buffers"),
    (r"((input|output)\d+|scan_(in|out)_buffer_\d+)$", "port buffers"),
]


PHYSICAL = r"(FILLER|DECAP|TAPCELL)"


def fail(message):
    print(f"power_units: FAIL {message}")
    sys.exit(1)


def config_tables(path, seen=()):
    """The configuration and every file that it includes, as one list of tables."""
    if not path.is_file():
        fail(f"no configuration {path}")
    if path in seen:
        fail(f"{path} includes itself")
    table = tomllib.loads(path.read_text())
    included = table.get("include", [])
    tables = [table]
    for name in [included] if isinstance(included, str) else included:
        tables += config_tables(Path(name), seen + (path,))
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("--config", type=Path)
    arguments = parser.parse_args()

    report_path = arguments.signoff_dir / "report.json"
    table_path = arguments.signoff_dir / "power" / "instances.tsv"
    for path in (report_path, table_path):
        if not path.is_file():
            fail(f"no {path}")
    report = json.loads(report_path.read_text())
    level = report.get("top")
    if level not in UNITS:
        fail(f"{report_path} is of {level}, which has no unit list")
    config_path = arguments.config or Path(f"signoff/{report.get('name')}.toml")
    print(f"power_units: {level} from {table_path}, {report_path} and {config_path}")

    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        fail(f"the power check in {report_path} did not pass")
    figures = {name: figure["value"] for name, figure in power.get("figures", {}).items()}
    if "power_mw" not in figures:
        fail(f"{report_path} has no power_mw")
    for item in power.get("items", []):
        if item.get("name") == "total":
            print(f"power_units: {item.get('text')}")

    # power that sign-off adds to a macro's own: the configuration's
    # macro_mw, else a hardened block's power from its own run
    added_by_cell = {}
    for note in power.get("notes", []):
        match = re.match(r"each (\S+) counts with the ([\d.eE+-]+) mW of its own run", note)
        if match:
            added_by_cell[match.group(1)] = float(match.group(2))
    for table in config_tables(config_path):
        added_by_cell |= table.get("power", {}).get("macro_mw", {})

    # instances
    lines = table_path.read_text().splitlines()
    if not lines:
        fail(f"{table_path} is empty")
    header = lines[0].split("\t")
    if header[:2] != ["instance", "cell"] or header[-1] != "total_w" or len(header) < 4:
        fail(f"{table_path} has an unknown header: {lines[0]}")
    parts = [name.removesuffix("_w") for name in header[2:-1]]
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            values = [float(field) * 1e3 for field in fields[2:]]
        except ValueError:
            fail(f"{table_path} line {number} can't be parsed: {line}")
        total = values[-1]
        if abs(sum(values[:-1]) - total) > 1e-6 + 1e-4 * abs(total):
            fail(f"{table_path} line {number}: the parts add up to {sum(values[:-1]):.6g} mW, not {total:.6g}")
        rows.append((fields[0], fields[1], values[:-1], added_by_cell.get(fields[1], 0.0)))
    if not rows:
        fail(f"{table_path} has no instance")
    for cell in added_by_cell:
        if not any(row[1] == cell for row in rows):
            fail(f"{cell} has power added by sign-off, but no instance in {table_path}")

    # Each register file goes with its wrapper, gates included, named after
    # the wrapper module.
    wrappers = {}
    for name, cell, _, _ in rows:
        if cell.startswith("fakeregfile_"):
            wrappers[name.rsplit("/", 1)[0] + "/"] = "register files hpxl_rf_" + cell.removeprefix("fakeregfile_")

    def unit_of(name, cell):
        if re.match(PHYSICAL, cell):
            return "fill, decap and tap cells"
        for path, unit in wrappers.items():
            if name.startswith(path):
                return unit
        for pattern, unit in UNITS[level] + ADDED:
            match = re.match(pattern, name)
            if match:
                return unit.format(*match.groups())
        return "other"

    units = {}
    others = {}
    for name, cell, values, added in rows:
        unit = unit_of(name, cell)
        entry = units.setdefault(unit, {"cells": 0, "parts": [0.0] * len(parts), "added": 0.0})
        entry["cells"] += 1
        entry["parts"] = [a + b for a, b in zip(entry["parts"], values)]
        entry["added"] += added
        if unit == "other":
            key = name.split("/", 1)[0] + "/" if "/" in name else re.sub(r"\d+$", "*", name)
            others[key] = others.get(key, 0) + 1

    order = [unit.split("{")[0] for _, unit in UNITS[level]]
    wrapper_units = sorted(set(wrappers.values()))
    added_units = [unit for _, unit in ADDED] + ["fill, decap and tap cells"]

    def rank(unit):
        for index, start in enumerate(order):
            if unit.startswith(start):
                return (0, index, unit)
        if unit in wrapper_units:
            return (1, 0, unit)
        if unit in added_units:
            return (2, added_units.index(unit), unit)
        return (3, 0, unit)

    total = sum(sum(entry["parts"]) + entry["added"] for entry in units.values())
    columns = parts + ["added"]
    print(f"{'unit':<32} {'cells':>6} " + " ".join(f"{column:>10}" for column in columns) + f" {'mW':>9} {'share %':>8}")
    for unit in sorted(units, key=rank):
        entry = units[unit]
        milliwatts = sum(entry["parts"]) + entry["added"]
        values = entry["parts"] + [entry["added"]]
        print(f"{unit:<32} {entry['cells']:>6} " + " ".join(f"{value:>10.3f}" for value in values)
              + f" {milliwatts:>9.3f} {100 * milliwatts / total:>8.1f}")
    sums = [sum(entry["parts"][index] for entry in units.values()) for index in range(len(parts))]
    sums.append(sum(entry["added"] for entry in units.values()))
    print(f"{'total':<32} {len(rows):>6} " + " ".join(f"{value:>10.3f}" for value in sums) + f" {total:>9.3f} {100.0:>8.1f}")
    if others:
        listed = sorted(others.items(), key=lambda item: -item[1])
        print("other: " + ", ".join(f"{key} {count}" for key, count in listed[:8]) + (", ..." if len(listed) > 8 else ""))
    for cell, milliwatts in sorted(added_by_cell.items()):
        print(f"added: {milliwatts:g} mW to each {cell}")

    # against the report's figures
    macros = sum(sum(values) + added for _, cell, values, added in rows
                 if cell.startswith("fakeregfile_") or cell in added_by_cell)
    checks = [("power_mw", total)]
    checks += [(f"{part}_power_mw", value) for part, value in zip(parts, sums)]
    checks += [("macro_power_mw", macros)]
    print()
    print(f"{'figure':<26} {'report':>10} {'table':>10} {'diff %':>8}")
    faults = []
    for figure, value in checks:
        if figure not in figures:
            faults.append(f"{report_path} has no {figure}")
            continue
        stated = figures[figure]
        difference = 100 * (value - stated) / stated if stated else (0.0 if value == 0 else float("inf"))
        print(f"{figure:<26} {stated:>10.3f} {value:>10.3f} {difference:>8.2f}")
        if abs(difference) > 100 * TOLERANCE:
            faults.append(f"{figure} is {stated:.4g} in the report and {value:.4g} in the table")
    # every placed cell has its row, where a full run has counted them
    placed = report.get("figures", {}).get("placed_cells")
    if placed is not None:
        cells = sum(1 for _, cell, _, _ in rows if not re.match(PHYSICAL, cell)
                    and not cell.startswith("fakeregfile_") and cell not in added_by_cell)
        print(f"{'placed_cells':<26} {placed:>10.0f} {cells:>10d}")
        if cells != placed:
            faults.append(f"{table_path} has {cells} placed cells, and the report counts {placed:.0f}")
    for figure in sorted(set(figures) - {name for name, _ in checks}):
        if figure.endswith("_power_mw"):
            print(f"{figure:<26} {figures[figure]:>10.3f}")
    for fault in faults:
        print(f"power_units: FAIL {fault}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
