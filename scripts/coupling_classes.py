#!/usr/bin/env python3
# Coupling of nets by class

import argparse
import json
import os
import re
import sys
from collections import defaultdict

# Classes in table order
# Rules are tried in this order on the pins that a net touches, so a net
# between a partition's read data pin and a spine stage is read data.
CLASSES = (
    ("clock", "Clock"),
    ("frag_write", "Fragment buffer write data"),
    ("rb_rdata", "Partition register read data"),
    ("sketch_read", "Sketch SRAM read data"),
    ("sketch_write", "Sketch SRAM data and address"),
    ("spine", "Spine"),
    ("sram", "Other SRAM pins"),
    ("other", "Other"),
)
ORDER = {name: index for index, (name, _) in enumerate(CLASSES)}

CLOCK_PIN = re.compile(r"CLK|clk|rclk|wclk|core_clk|axi_clk|rx_clk\d*")
CLOCK_PORT = re.compile(r"core_clk|axi_clk|rx_clk\d*")
MACRO = re.compile(r"fakeram|fakeregfile")
BUFFER = re.compile(r"(BUF|INV|HB)\w*_ASAP7_")
SKETCH_WRITE_PINS = ("wd_in", "addr_in", "we_in", "ce_in")
SPINE_PINS = ("po_", "sk_", "rb_")
PARTITION = "urt_port"
CAP_SCALE = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}


def fail(message):
    print(f"coupling_classes: {message}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def bus(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def read_spef(path):
    """Nets of one SPEF with their ground and coupling capacitance in fF and their pins"""
    if not os.access(path, os.R_OK):
        fail(f"no file {path}")
    names = {}
    nets = {}
    net = None
    part = None
    scale = None
    couplings = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                scale = float(words[1]) * CAP_SCALE[words[2].upper()]
                continue
            if key == "*NAME_MAP":
                part = "map"
                continue
            if part == "map":
                if len(words) == 2 and key.startswith("*") and key[1:].isdigit():
                    names[key] = plain(words[1])
                    continue
                part = None
            if key == "*D_NET":
                if scale is None:
                    fail(f"{path}:{number}: no *C_UNIT before the first net")
                net = {"ground": 0.0, "coupling": 0.0, "pins": [], "ports": []}
                nets[names.get(words[1], plain(words[1]))] = net
                part = None
            elif key == "*CONN":
                part = "conn"
            elif key == "*CAP":
                part = "cap"
            elif key == "*RES":
                part = "res"
            elif key == "*END":
                net = None
                part = None
            elif net is None or part == "res":
                continue
            elif part == "conn":
                if key == "*P":
                    net["ports"].append(plain(words[1]))
                elif key == "*I":
                    instance, pin = words[1].rsplit(":", 1)
                    cell = words[words.index("*D") + 1] if "*D" in words else ""
                    net["pins"].append((names.get(instance, plain(instance)), plain(pin), cell))
                elif key not in ("*C", "*L", "*S", "*D"):
                    fail(f"{path}:{number}: unparsed connection: {line.strip()}")
            elif part == "cap":
                if len(words) == 3:
                    net["ground"] += float(words[2]) * scale
                elif len(words) == 4:
                    net["coupling"] += float(words[3]) * scale
                    couplings += 1
                else:
                    fail(f"{path}:{number}: unparsed capacitance: {line.strip()}")
    if not nets:
        fail(f"no nets in {path}")
    return nets, couplings


def direct_class(name, net):
    """Class of a net from the pins and ports that it touches, or None"""
    pins = net["pins"]
    ports = net["ports"]
    if name.startswith("clknet_") or any(CLOCK_PORT.fullmatch(port) for port in ports):
        return "clock"
    if any(CLOCK_PIN.fullmatch(pin) for instance, pin, cell in pins):
        return "clock"
    found = set()
    for instance, pin, cell in pins:
        base = bus(pin)
        if MACRO.match(cell):
            if instance.startswith("u_frag_buffer") and base == "wd_in":
                found.add("frag_write")
            elif instance.startswith("u_flow_sketch") and base == "rd_out":
                found.add("sketch_read")
            elif instance.startswith("u_flow_sketch") and base in SKETCH_WRITE_PINS:
                found.add("sketch_write")
            else:
                found.add("sram")
        elif cell == PARTITION:
            if base == "rb_rdata":
                found.add("rb_rdata")
            elif base.startswith(SPINE_PINS):
                found.add("spine")
        elif instance.startswith("g_spine"):
            found.add("spine")
    for port in ports:
        base = bus(port)
        if base == "rb_rdata":
            found.add("rb_rdata")
        elif base.startswith(SPINE_PINS):
            found.add("spine")
    if not found:
        return None
    return min(found, key=ORDER.get)


def classify(nets):
    """Class of every net, carried through the buffers and inverters of repair and clock trees"""
    kinds = {}
    through = defaultdict(list)
    for name, net in nets.items():
        kind = direct_class(name, net)
        if kind:
            kinds[name] = kind
        for instance, pin, cell in net["pins"]:
            if BUFFER.match(cell):
                through[instance].append(name)
    changed = True
    while changed:
        changed = False
        for joined in through.values():
            known = [kinds[name] for name in joined if name in kinds]
            if not known or len(known) == len(joined):
                continue
            best = min(known, key=ORDER.get)
            for name in joined:
                if name not in kinds:
                    kinds[name] = best
                    changed = True
    return {name: kinds.get(name, "other") for name in nets}


def command_nets(args):
    rows = []
    for item in args.spef:
        path, _, prefixes = item.partition("@")
        print(f"reading {path}", flush=True)
        nets, couplings = read_spef(path)
        coupling = sum(net["coupling"] for net in nets.values())
        ground = sum(net["ground"] for net in nets.values())
        if couplings == 0 or coupling <= 0.0:
            fail(f"{path} has no coupling capacitance ({len(nets)} nets, 0 coupling entries)")
        print(f"{path}: {len(nets)} nets, {couplings} coupling entries, ground {ground:.1f} fF,"
              f" coupling {coupling:.1f} fF ({coupling / (ground + coupling):.3f} of the total)", flush=True)
        kinds = classify(nets)
        for prefix in prefixes.split(",") if prefixes else [""]:
            lead = f"{prefix}/" if prefix else ""
            for name, net in nets.items():
                rows.append((lead + name, kinds[name], net["ground"], net["coupling"]))
    with open(args.out, "w") as handle:
        for name, kind, ground, coupling in rows:
            handle.write(f"{name}\t{kind}\t{ground:.4f}\t{coupling:.4f}\n")
    print(f"wrote {len(rows)} nets to {args.out}")


def read_nets(path):
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != 4 or words[1] not in ORDER:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            nets[words[0]] = (words[1], float(words[2]), float(words[3]))
    if not nets:
        fail(f"no nets in {path}")
    return nets


def ratio(ground, coupling):
    total = ground + coupling
    return coupling / total if total > 0 else 0.0


def read_checks(path):
    """Paths of a JSON timing report, or of several written one after another"""
    if not os.access(path, os.R_OK):
        fail(f"no file {path}")
    with open(path) as handle:
        text = handle.read()
    decoder = json.JSONDecoder()
    checks = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            return checks
        try:
            report, position = decoder.raw_decode(text, position)
            checks.extend(report["checks"])
        except (json.JSONDecodeError, KeyError, TypeError) as error:
            fail(f"{path}: unparsed report at character {position}: {error}")


def read_paths(path, nets):
    """Endpoint, slack, points and nets of each path of a JSON timing report

    Nets that the launch and capture clock paths share are left out of the
    nets, because a factor on their coupling moves both edges alike.
    """
    paths = []
    for check in read_checks(path):
        try:
            endpoint = check["endpoint"]
            slack = float(check["slack"]) * 1e12
            launch = check.get("source_clock_path", []) + check["source_path"]
            capture = check.get("target_clock_path", [])
            points = [(point["pin"], point.get("net"), float(point["arrival"])) for point in launch + capture]
        except (AttributeError, KeyError, TypeError, ValueError):
            fail(f"{path}: unparsed path: {json.dumps(check)[:200]}")
        for pin, name, arrival in points:
            if name is not None and name not in nets:
                fail(f"{path}: net {name} of the path to {endpoint} is in no SPEF")
        shared = {point.get("net") for point in check.get("source_clock_path", [])} & \
                 {point.get("net") for point in capture}
        names = []
        for pin, name, arrival in points:
            if name is not None and name not in shared and name not in names:
                names.append(name)
        paths.append({"endpoint": endpoint, "slack": slack, "nets": names,
                      "launch": points[:len(launch)], "capture": points[len(launch):]})
    return paths


def stage_cost(bound, plain, nets, check):
    """Slack that each class of net costs on one path, from its stages at both factors

    Each stage's change in delay goes to the net at its end, so a cell's
    delay goes to the net that it drives. Changes in setup or hold time, in
    the reconvergence credit and at the reference pin of a port budget are
    left as the rest.
    """
    sign = 1.0 if check == "setup" else -1.0
    cost = defaultdict(float)
    for side, weight in (("launch", sign), ("capture", -sign)):
        if [point[0] for point in bound[side]] != [point[0] for point in plain[side]]:
            return None
        previous = None
        for (pin, name, arrival), (_, _, arrival_one) in zip(bound[side], plain[side]):
            step = arrival - arrival_one if previous is None else (arrival - previous[0]) - (arrival_one - previous[1])
            cost[nets[name][0] if name else "rest"] += weight * step * 1e12
            previous = (arrival, arrival_one)
    total = plain["slack"] - bound["slack"]
    cost["rest"] += total - sum(cost.values())
    return total, cost


def command_paths(args):
    nets = read_nets(args.nets)
    worst = read_paths(args.worst, nets)
    worst_one = read_paths(args.worst_at_1, nets)
    failing = read_paths(args.failing, nets)
    if len(worst) != len(worst_one) or any(a["endpoint"] != b["endpoint"] for a, b in zip(worst, worst_one)):
        fail(f"{args.worst} and {args.worst_at_1} hold different endpoints")
    reference = {}
    with open(args.reference) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2:
                fail(f"{args.reference}:{number}: unparsed line: {line.strip()}")
            reference[words[0]] = float(words[1])

    # List the worst endpoints with the classes that cost their slack
    print(f"{len(worst)} worst endpoints: slack at the factor and at factor 1, the cost split by the class"
          " of each stage's net on the same pins, and the nets that carry most coupling"
          " (clock paths included, their shared part left out)")
    print(f"{'slack_ps':>9} {'at_1_ps':>9} {'cost_ps':>8}  endpoint")
    leads = defaultdict(int)
    totals = defaultdict(float)
    unsplit = 0
    for path, path_one in zip(worst, worst_one):
        if path["endpoint"] not in reference:
            fail(f"no slack at factor 1 for {path['endpoint']} in {args.reference}")
        at_one = reference[path["endpoint"]]
        print(f"{path['slack']:>9.1f} {at_one:>9.1f} {at_one - path['slack']:>8.1f}  {path['endpoint']}")
        split = stage_cost(path, path_one, nets, args.check)
        if split is None:
            unsplit += 1
            print("          cost not split: the path at factor 1 takes other clock pins")
        else:
            total, cost = split
            named = [kind for kind, _ in CLASSES if abs(cost.get(kind, 0.0)) >= 0.05]
            lead = max(named, key=lambda kind: cost[kind]) if named else "none"
            leads[lead] += 1
            for kind, value in cost.items():
                totals[kind] += value
            parts = ", ".join(f"{kind} {cost[kind]:.1f}" for kind in sorted(named, key=lambda kind: -cost[kind]))
            print(f"          same pins {total:.1f} ps: {parts or 'none'}; rest {cost['rest']:.1f}")
        ranked = sorted(path["nets"], key=lambda name: -nets[name][2])[:3]
        print("          worst-coupled: " + ", ".join(f"{name} ({nets[name][0]}, {nets[name][2]:.2f} fF)"
                                                    for name in ranked))
    tally = ", ".join(f"{kind} {leads[kind]}" for kind, _ in CLASSES if leads[kind])
    print(f"lead class of the {len(worst)} worst endpoints: {tally or 'none'}"
          + (f", {unsplit} not split" if unsplit else ""))
    spent = ", ".join(f"{kind} {totals[kind]:.1f}" for kind, _ in CLASSES if abs(totals.get(kind, 0.0)) >= 0.05)
    print(f"cost of the {len(worst)} worst paths by class (ps): {spent or 'none'}; rest {totals['rest']:.1f}")
    print()

    # Tabulate the classes over the view and over the failing paths
    on_failing = set()
    for path in failing:
        if path["slack"] < 0:
            on_failing.update(path["nets"])
    every = defaultdict(list)
    failing_ratios = defaultdict(list)
    for name, (kind, ground, coupling) in nets.items():
        every[kind].append(ratio(ground, coupling))
        if name in on_failing:
            failing_ratios[kind].append(ratio(ground, coupling))
    print(f"coupling ratio Cc/(Cg+Cc) by class, over every net and over the nets of"
          f" {sum(path['slack'] < 0 for path in failing)} failing paths")
    print(f"{'class':<14} {'nets':>8} {'mean_ratio':>10} {'failing_nets':>12} {'mean_ratio':>10}  nets")
    for kind, title in CLASSES:
        values = every.get(kind, [])
        hits = failing_ratios.get(kind, [])
        mean = f"{sum(values) / len(values):.3f}" if values else "-"
        hit_mean = f"{sum(hits) / len(hits):.3f}" if hits else "-"
        print(f"{kind:<14} {len(values):>8} {mean:>10} {len(hits):>12} {hit_mean:>10}  {title}")


SUMMARY_ROW = re.compile(r"^all\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)\s*$")


def command_table(args):
    rows = []
    missing = []
    for view in args.views.split():
        for mode in args.modes.split():
            for corner, factor in (item.split(":") for item in args.corners.split()):
                tag = f"crosstalk_{view}_{mode}_{corner}"
                path = os.path.join(args.reports, f"{tag}_summary.txt")
                if not os.access(path, os.R_OK):
                    missing.append(f"{tag}: no summary")
                    continue
                with open(path) as handle:
                    lines = handle.read().splitlines()
                found = [SUMMARY_ROW.match(line) for line in lines]
                found = [match for match in found if match]
                seconds = [line.split()[-2] for line in lines if line.startswith("session time")]
                if "crosstalk bound: done" not in lines or len(found) != 1 or len(seconds) != 1:
                    missing.append(f"{tag}: the session did not finish its summary")
                    continue
                rows.append((view, mode, corner, factor, *found[0].groups(), seconds[0]))
    with open(args.out, "w") as handle:
        def write(line):
            print(line)
            handle.write(line + "\n")
        write(f"crosstalk bound by view, mode and corner: an estimate, not a sign-off check ({args.label})")
        write(f"{'view':<9} {'mode':<6} {'corner':<6} {'factor':>6} {'wns_ps':>8} {'tns_ps':>10} {'failing':>8}"
              f" {'wns_1_ps':>9} {'tns_1_ps':>10} {'failing_1':>9} {'time_s':>7}")
        for view, mode, corner, factor, wns, tns, count, wns_one, tns_one, count_one, seconds in rows:
            write(f"{view:<9} {mode:<6} {corner:<6} {factor:>6} {float(wns):>8.1f} {float(tns):>10.1f} {int(count):>8}"
                  f" {float(wns_one):>9.1f} {float(tns_one):>10.1f} {int(count_one):>9} {seconds:>7}")
        for line in missing:
            write(f"{line}: FAIL")
        write(f"{len(rows)} of {len(rows) + len(missing)} sessions ran")
    if missing:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Coupling capacitance of nets by class")
    commands = parser.add_subparsers(dest="command", required=True)
    nets = commands.add_parser("nets", help="class and capacitance of every net of a view")
    nets.add_argument("spef", nargs="+", help="SPEF file, with @INSTANCE,... for copies of a lower level")
    nets.add_argument("--out", required=True)
    paths = commands.add_parser("paths", help="classes of the worst endpoints and of the failing paths")
    paths.add_argument("--nets", required=True)
    paths.add_argument("--check", choices=("setup", "hold"), required=True)
    paths.add_argument("--worst", required=True, help="JSON timing report of the worst paths at the factor")
    paths.add_argument("--worst-at-1", required=True, help="the same paths, pin for pin, at factor 1")
    paths.add_argument("--failing", required=True, help="JSON timing report of the failing endpoints")
    paths.add_argument("--reference", required=True, help="endpoint and slack at factor 1, one a line")
    table = commands.add_parser("table", help="one line a session")
    table.add_argument("--reports", required=True)
    table.add_argument("--views", required=True)
    table.add_argument("--modes", required=True)
    table.add_argument("--corners", required=True, help="CORNER:FACTOR pairs")
    table.add_argument("--label", default="")
    table.add_argument("--out", required=True)
    args = parser.parse_args()
    {"nets": command_nets, "paths": command_paths, "table": command_table}[args.command](args)


if __name__ == "__main__":
    main()
