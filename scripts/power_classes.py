#!/usr/bin/env python3
# Power of a level by cell class

import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_classes import CLASSES, Failure, is_filler, list_table, read_level, sort_cells  # noqa: E402

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SEQUENTIAL = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
SRAM = re.compile(r"fake(ram|regfile)_\w+$")
PARTITION = re.compile(r"urt_port$")

# Rows in table order
# Synthesized cells are split into sequential and combinational by the cell
# name. The repair rows are those of the cell accounting.
TITLES = dict(CLASSES)
ROWS = (
    ("clock", TITLES["clock"]),
    ("sequential", "Synthesized flops and clock gates"),
    ("combinational", "Synthesized logic"),
    ("port", TITLES["port"]),
    ("tie", TITLES["tie"]),
    ("scan_gate", TITLES["scan_gate"]),
    ("placement", TITLES["placement"]),
    ("slew", TITLES["slew"]),
    ("setup", TITLES["setup"]),
    ("rebuilt", TITLES["rebuilt"]),
    ("hold", TITLES["hold"]),
    ("taps", "Taps, end caps and fillers"),
    ("sram", "SRAM macros, Liberty"),
    ("sram_estimate", "SRAM estimates"),
    ("partition", "Partitions, their own runs"),
)
GROUPS = (
    ("Clock tree", ("clock",)),
    ("Registers and logic", ("sequential", "combinational", "port", "tie", "scan_gate")),
    ("Repair cells", ("placement", "slew", "setup", "rebuilt", "hold")),
    ("SRAMs, Liberty and estimates", ("sram", "sram_estimate")),
    ("Taps, end caps and fillers", ("taps",)),
)
OWN = tuple(key for _, keys in GROUPS for key in keys)


def row_of(name, master, cells, final):
    """Return the row of one instance of the power table, or None."""
    if is_filler(master):
        return "taps"
    if name not in final:
        return None
    if final[name] != master:
        raise Failure(f"{name} is {master} in the power table and {final[name]} in the layout")
    if name in cells:
        key = cells[name][0]
        if key == "synthesized":
            return "sequential" if SEQUENTIAL.match(master) else "combinational"
        return key
    if SRAM.match(master):
        return "sram"
    if PARTITION.match(master):
        return "partition"
    return None


def read_power(path, cells, final, fillers):
    """Sum the power table into rows, in W, with the instances of each row."""
    if not os.path.isfile(path):
        raise Failure(f"{path}: no power table")
    power = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _ in ROWS}
    instances = {}
    seen = set()
    filler_rows = 0
    unclassed = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}:1: unexpected header: {' '.join(header)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
            name, master = fields[0], fields[1]
            try:
                figures = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}") from None
            key = row_of(name, master, cells, final)
            if key is None:
                unclassed.append(f"{name} ({master})")
                continue
            if key == "taps" and is_filler(master):
                filler_rows += 1
            elif name in seen:
                raise Failure(f"{path}:{number}: {name} listed twice")
            else:
                seen.add(name)
            power[key][0] += 1
            for index, figure in enumerate(figures, 1):
                power[key][index] += figure
            instances.setdefault(key, {}).setdefault(master, 0)
            instances[key][master] += 1
    if unclassed:
        raise Failure(f"{len(unclassed)} instances of {path} fall in no class: {', '.join(unclassed[:10])}")

    # Check the table against the layout
    missing = [name for name in final if name not in seen]
    if missing:
        raise Failure(f"{len(missing)} cells of the final layout are not in {path}: {', '.join(missing[:10])}")
    if filler_rows != fillers:
        raise Failure(f"{path}: {filler_rows:,} fillers, the final layout holds {fillers:,}")
    return power, instances


def add_estimates(power, instances, path):
    """Add the SRAM estimates of the sign-off settings, in W."""
    print(f"reading {path} ...", flush=True)
    if not os.path.isfile(path):
        raise Failure(f"{path}: no sign-off settings")
    with open(path, "rb") as stream:
        estimates = tomllib.load(stream).get("power", {}).get("macro_mw", {})
    for master, count in instances.get("sram", {}).items():
        if master not in estimates:
            raise Failure(f"{path}: no power.macro_mw for {master}")
        power["sram_estimate"][0] += count
        power["sram_estimate"][4] += count * estimates[master] / 1000
    return estimates


def add_partitions(power, path):
    """Give each partition instance the power of the partition's own run, in W."""
    print(f"reading {path} ...", flush=True)
    if not os.path.isfile(path):
        raise Failure(f"{path}: no partition report")
    with open(path) as stream:
        figure = json.load(stream).get("figures", {}).get("power_mw")
    if not isinstance(figure, (int, float)):
        raise Failure(f"{path}: no figures.power_mw")
    power["partition"][4] = power["partition"][0] * figure / 1000
    return figure


def milliwatts(value):
    return f"{1000 * value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Sum a level's power table by the cell classes of its layouts.")
    parser.add_argument("level_dir", help="build folder of the level, with synth.v and the stage DEFs")
    parser.add_argument("table", help="per-instance power table (instances.tsv)")
    parser.add_argument("--estimates", help="sign-off settings whose power.macro_mw is added per SRAM")
    parser.add_argument("--partition-report", help="report.json of the partition's own sign-off run")
    parser.add_argument("--rst", action="store_true", help="print the tables as reStructuredText")
    arguments = parser.parse_args()
    level = os.path.basename(os.path.normpath(arguments.level_dir))

    try:
        layouts, fillers = read_level(arguments.level_dir)
        cells = sort_cells(layouts)
        print(f"reading {arguments.table} ...", flush=True)
        power, instances = read_power(arguments.table, cells, layouts["final"], fillers["final"])
        if arguments.estimates:
            add_estimates(power, instances, arguments.estimates)
        partition_mw = add_partitions(power, arguments.partition_report) if arguments.partition_report else None
    except Failure as failure:
        print(f"power classes: FAIL ({failure})")
        return 1
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"power classes: FAIL (could not run: {error})")
        return 1

    # Build the tables in mW
    own = sum(power[key][4] for key in OWN)
    total = own + power["partition"][4]
    class_rows = []
    for key, title in ROWS:
        count, internal, switching, leakage, sum_w = power[key]
        if key in ("sram_estimate", "partition"):
            figures = ["", "", "", milliwatts(sum_w)]
        else:
            figures = [milliwatts(internal), milliwatts(switching), milliwatts(leakage), milliwatts(sum_w)]
        class_rows.append([title, f"{count:,}"] + figures)
    class_rows.append(["Total", "", "", "", "", milliwatts(total)])
    class_header = ["Class", "Instances", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"]

    group_rows = []
    for title, keys in GROUPS:
        value = sum(power[key][4] for key in keys)
        group_rows.append([title, milliwatts(value), f"{100 * value / own:.1f} %" if own else ""])
    group_rows.append(["Top's own", milliwatts(own), "100.0 %"])
    group_rows.append(["Partitions", milliwatts(power["partition"][4]), ""])
    group_rows.append(["Total", milliwatts(total), ""])
    group_header = ["Group", "Power (mW)", "Share of the top's own"]

    # Print them
    if arguments.rst:
        print()
        print(list_table(class_rows, class_header))
        print()
        print(list_table(group_rows, group_header))
    else:
        for header, rows in ((class_header, class_rows), (group_header, group_rows)):
            widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
            print()
            for row in [header] + rows:
                print("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                                for index, (cell, width) in enumerate(zip(row, widths))))
    print()
    partitions = f", partitions at {partition_mw:.3f} mW each" if partition_mw is not None else ", partitions left out"
    estimates = "with SRAM estimates" if arguments.estimates else "without SRAM estimates"
    print(f"{level}: {1000 * total:.3f} mW, of which {1000 * own:.3f} mW in the level's own cells and SRAMs "
          f"({estimates}{partitions})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
