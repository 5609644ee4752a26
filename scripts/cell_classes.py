#!/usr/bin/env python3
# Cell classes of a level, stage by stage

import argparse
import os
import re
import sys

STAGES = ("1_floorplan", "2_grid", "3_scan", "4_place", "5_cts", "6_route", "7_eco", "final")
STAGE_NAMES = {
    "synth": "synthesis",
    "1_floorplan": "floorplan",
    "2_grid": "grid",
    "3_scan": "scan swap",
    "4_place": "placement",
    "5_cts": "clock tree",
    "6_route": "routing",
    "7_eco": "ECO",
    "final": "final",
}

# Stage whose global placement inserts buffers of its own
PLACEMENT_STAGE = "4_place"

# Classes in table order
# Rules are tried in order on the cells that a stage added. The placement
# buffers and the setup repair buffers share their name, and are told apart
# by number further down.
CLASSES = (
    ("synthesized", "Synthesized logic"),
    ("taps", "Taps and end caps"),
    ("port", "Port buffers"),
    ("tie", "Tie cells"),
    ("scan_gate", "Gated scan outputs"),
    ("placement", "Placement buffers"),
    ("slew", "Slew, load and wire repair"),
    ("setup", "Setup repair buffers"),
    ("rebuilt", "Setup repair, rebuilt logic"),
    ("clock", "Clock tree cells"),
    ("hold", "Hold buffers"),
)
RULES = (
    ("taps", lambda name, master: name.startswith(("TAP_", "PHY_EDGE_ROW")) or master.startswith("TAPCELL")),
    ("port", lambda name, master: re.fullmatch(r"(input|output)\d+|lane_buf_rx_\w+", name)),
    ("tie", lambda name, master: master.startswith(("TIEHI", "TIELO"))),
    ("scan_gate", lambda name, master: name.startswith("scan_out_gate_")),
    ("clock", lambda name, master: re.match(r"(clkbuf_|clkload\d|rx_capture_buf_|clock_repeater\d)|\w+_clk_(delay|track)\d*$", name)),
    ("hold", lambda name, master: re.fullmatch(r"hold\d+", name)),
    ("slew", lambda name, master: re.fullmatch(r"(load_slew|max_length|wire|frag_write_data)\d+", name)),
    ("setup", lambda name, master: re.fullmatch(r"rebuffer\d+", name)),
    ("rebuilt", lambda name, master: re.fullmatch(r"remap\d+", name)),
)

# Placed cells without taps and end caps, limit and the figures of releases 1.0 and 1.1
PLACED_LIMITS = {"urt_quad": (45_000, 57_611, 43_256)}

STANDARD_CELL = re.compile(r".+_ASAP7_75t_(R|L|SL)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
INSTANCE = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")


class Failure(Exception):
    pass


def read_netlist(path):
    """Return {instance: master} of a structural netlist."""
    if not os.path.isfile(path):
        raise Failure(f"{path}: no netlist")
    cells = {}
    with open(path) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if match and match.group(1) != "module":
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise Failure(f"{path}: no instance found")
    return cells


def read_def(path):
    """Return {instance: master} of the COMPONENTS section of a DEF, and its fillers."""
    if not os.path.isfile(path):
        raise Failure(f"{path}: no layout")
    cells = {}
    fillers = 0
    declared = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if declared is None:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not line.lstrip().startswith("-"):
                if line.strip() and not line.lstrip().startswith("+"):
                    raise Failure(f"{path}:{number}: unparsed line in COMPONENTS: {line.strip()}")
                continue
            match = COMPONENT.match(line)
            if not match:
                raise Failure(f"{path}:{number}: unparsed component: {line.strip()}")
            if is_filler(match.group(2)):
                fillers += 1
            else:
                cells[match.group(1).replace("\\", "")] = match.group(2)
        else:
            raise Failure(f"{path}: no complete COMPONENTS section")
    if len(cells) + fillers != declared:
        raise Failure(f"{path}: {len(cells) + fillers} components read, {declared} declared")
    return cells, fillers


def is_filler(master):
    return master.startswith(("FILLER", "DECAP"))


def number_of(name):
    match = re.search(r"(\d+)_?$", name)
    return int(match.group(1)) if match else None


def read_level(level_dir):
    """Return the netlist and every stage layout of a level, with their fillers."""
    synth_path = os.path.join(level_dir, "synth.v")
    print(f"reading {synth_path} ...", flush=True)
    layouts = {"synth": read_netlist(synth_path)}
    fillers = {"synth": 0}
    results = os.path.join(level_dir, "synth", "results.txt")
    if os.path.isfile(results):
        with open(results) as stream:
            counted = [int(line.split()[1]) for line in stream if re.match(r"^cells\s+\d+\s*$", line)]
        if counted and counted[0] != len(layouts["synth"]):
            raise Failure(f"{synth_path}: {len(layouts['synth'])} instances read, {counted[0]} in {results}")
    for stage in STAGES:
        path = os.path.join(level_dir, f"{stage}.def")
        print(f"reading {path} ...", flush=True)
        layouts[stage], fillers[stage] = read_def(path)
    return layouts, fillers


def sort_cells(layouts):
    """Return {cell: (class, stage)} for every standard cell of the final layout."""
    order = ("synth",) + STAGES
    final = layouts["final"]

    # Find the stage that added each final cell
    # A cell belongs to the earliest stage from which it is present in every
    # later layout, so that a name taken out and used again counts where it
    # came back.
    origin = {}
    for name, master in final.items():
        if not STANDARD_CELL.match(master):
            continue
        index = len(order) - 1
        while index > 0 and name in layouts[order[index - 1]]:
            index -= 1
        origin[name] = order[index]

    # Find where placement repair starts numbering
    # The router numbers every cell that it adds in one session from one
    # counter. Buffers that the global placement inserts are therefore
    # numbered below the first cell of the slew repair and the tie cells that
    # follow it in the same stage.
    repair_numbers = [
        number_of(name) for name, stage in origin.items()
        if stage == PLACEMENT_STAGE and number_of(name) is not None
        and (re.fullmatch(r"(load_slew|max_length|wire)\d+", name) or final[name].startswith(("TIEHI", "TIELO")))
    ]
    placement_limit = min(repair_numbers) if repair_numbers else None

    # Sort the cells
    sorted_cells = {}
    unclassified = []
    for name, stage in origin.items():
        master = final[name]
        if stage == "synth":
            key = "synthesized"
        else:
            key = next((key for key, rule in RULES if rule(name, master)), None)
        if key == "setup" and stage == PLACEMENT_STAGE and placement_limit is not None and number_of(name) < placement_limit:
            key = "placement"
        if key is None:
            unclassified.append(f"{name} ({master}, {STAGE_NAMES[stage]})")
            continue
        sorted_cells[name] = (key, stage)
    if unclassified:
        shown = ", ".join(unclassified[:10])
        raise Failure(f"{len(unclassified)} cells fall in no class: {shown}")
    return sorted_cells


def classify(level_dir):
    """Sort every cell of the final layout into one class and one stage."""
    layouts, fillers = read_level(level_dir)
    order = ("synth",) + STAGES
    final = layouts["final"]
    table = {key: {stage: 0 for stage in order} for key, _ in CLASSES}
    for key, stage in sort_cells(layouts).values():
        table[key][stage] += 1

    # Compare each stage with the one before
    steps = []
    for before, after in zip(order, order[1:]):
        old = layouts[before]
        new = layouts[after]
        added = sum(1 for name in new if name not in old)
        removed = sum(1 for name in old if name not in new)
        changed = [(old[name], master) for name, master in new.items() if name in old and old[name] != master]
        scan = sum(1 for was, now in changed if re.match(r"DFF[HL]QN", was) and now.startswith("SDF"))
        gates = sum(1 for was, now in changed if was.startswith("ICG") and now.startswith("ICG"))
        cells = sum(1 for master in new.values() if STANDARD_CELL.match(master))
        steps.append((after, cells, added, removed, len(changed) - scan - gates, scan, gates, fillers[after]))

    blocks = sum(1 for master in final.values() if not STANDARD_CELL.match(master))
    synthesized = sum(1 for master in layouts["synth"].values() if STANDARD_CELL.match(master))
    return table, steps, blocks, synthesized


def number(value):
    return f"{value:,}" if value else ""


def list_table(rows, header):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines)


def report(level_dir, level, rst):
    table, steps, blocks, synthesized = classify(level_dir)
    order = ("synth",) + STAGES
    used = [stage for stage in order if any(table[key][stage] for key, _ in CLASSES)]
    total = sum(sum(counts.values()) for counts in table.values())
    placed = total - sum(table["taps"].values())

    class_rows = []
    for key, title in CLASSES:
        counts = table[key]
        class_rows.append([title] + [number(counts[stage]) for stage in used] + [f"{sum(counts.values()):,}"])
    class_rows.append(["Total"] + [f"{sum(table[key][stage] for key, _ in CLASSES):,}" for stage in used] + [f"{total:,}"])
    class_header = ["Class"] + [STAGE_NAMES[stage][0].upper() + STAGE_NAMES[stage][1:] for stage in used] + ["Final"]

    step_rows = []
    for stage, cells, added, removed, resized, scan, gates, fillers in steps:
        notes = []
        if scan:
            notes.append(f"{scan:,} flops to scan flops")
        if gates:
            notes.append(f"{gates:,} clock gates")
        step_rows.append([STAGE_NAMES[stage][0].upper() + STAGE_NAMES[stage][1:], f"{cells:,}", number(added), number(removed), number(resized),
                          ", ".join(notes), number(fillers)])
    step_header = ["Stage", "Cells after", "Added", "Removed", "Resized", "Swapped or sized", "Fillers"]

    if rst:
        print()
        print(f"{level}: cells of the final layout by class and by the stage that added them")
        print()
        print(list_table(class_rows, class_header))
        print()
        print(f"{level}: stage by stage")
        print()
        print(list_table(step_rows, step_header))
    else:
        widths = [max(len(str(row[index])) for row in [class_header] + class_rows) for index in range(len(class_header))]
        print()
        for row in [class_header] + class_rows:
            print("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                            for index, (cell, width) in enumerate(zip(row, widths))))
        print()
        widths = [max(len(str(row[index])) for row in [step_header] + step_rows) for index in range(len(step_header))]
        for row in [step_header] + step_rows:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print()
    print(f"{level}: {total:,} cells in {len(CLASSES)} classes, {placed:,} without taps and end caps, "
          f"from {synthesized:,} synthesized (macros, partitions and fillers left out)")
    return placed


def within_limit(level, placed):
    """Print the level's placed count against its limit, and tell whether it holds."""
    if level not in PLACED_LIMITS:
        return True
    limit, first, second = PLACED_LIMITS[level]
    verdict = "pass" if placed <= limit else "FAIL"
    print(f"{level}: {placed:,} cells without taps and end caps, limit {limit:,} (release 1.0: {first:,}, release 1.1: {second:,}): {verdict}")
    return placed <= limit


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a level's final layout by class and by stage.")
    parser.add_argument("level_dirs", nargs="+", help="build folder of a level, with synth.v and the stage DEFs")
    parser.add_argument("--rst", action="store_true", help="print the tables as reStructuredText")
    parser.add_argument("--limits", action="store_true", help="hold each level's placed cells to its limit too")
    arguments = parser.parse_args()
    missed = []
    try:
        for level_dir in arguments.level_dirs:
            level = os.path.basename(os.path.normpath(level_dir))
            placed = report(level_dir, level, arguments.rst)
            if arguments.limits and not within_limit(level, placed):
                missed.append(level)
    except Failure as failure:
        print(f"cell classes: FAIL ({failure})")
        return 1
    except (OSError, ValueError) as error:
        print(f"cell classes: FAIL (could not run: {error})")
        return 1
    if missed:
        print(f"cell classes: FAIL (placed cells over the limit in {', '.join(missed)})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
