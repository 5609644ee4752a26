#!/usr/bin/env python3
# Parasitics comparison by layer and net class

import argparse
import re
import sys
from collections import defaultdict

import numpy

CUT_OF_VIA = re.compile(r"^VIA(\d)(\d)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    print(f"compare_parasitics: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    masters = {}
    nets = {}
    section = None
    net = None
    layer = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[plain(words[1])] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = {"pins": [], "clock": False, "wide": False, "length": defaultdict(float),
                           "vias": defaultdict(int)}
                    nets[plain(words[1])] = net
                    layer = None
                    in_pins = True
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if net is None:
                    fail(f"routing outside a net: {line.strip()}")
                if in_pins:
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0]):
                        net["pins"].append(plain(instance))
                    in_pins = "+" not in line and ";" not in line
                if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
                    net["clock"] = True
                if "NONDEFAULTRULE" in words:
                    net["wide"] = True
                for key in ("ROUTED", "NEW", "FIXED", "COVER"):
                    if key in words:
                        layer = words[words.index(key) + 1]
                        body = line.split(key, 1)[1].split(None, 1)[1]
                        read_wire(net, layer, body)
                        break
                else:
                    if layer and words[0] == "(":
                        read_wire(net, layer, line)
    if not nets:
        fail(f"no routed nets in {path}")
    return masters, nets


def read_wire(net, layer, body):
    if "RECT" in body:
        return
    x = y = None
    for match in POINT.finditer(body):
        new_x = x if match.group(1) == "*" else int(match.group(1))
        new_y = y if match.group(2) == "*" else int(match.group(2))
        if x is not None:
            net["length"][layer] += (abs(new_x - x) + abs(new_y - y)) / 1000.0
        x, y = new_x, new_y
    tail = body[body.rfind(")") + 1:].split()
    if tail and CUT_OF_VIA.match(tail[0]):
        net["vias"]["V" + CUT_OF_VIA.match(tail[0]).group(1)] += 1


def read_spef(path):
    names = {}
    nets = {}
    net = None
    part = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                part = "map"
                continue
            if part == "map":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = plain(words[1])
                    continue
                if words:
                    part = None
            if line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], plain(words[1]))
                net = {"total": float(words[2]), "ground": 0.0, "coupling": 0.0, "res": 0.0}
                nets[name] = net
                part = None
            elif line.startswith("*CAP"):
                part = "cap"
            elif line.startswith("*RES"):
                part = "res"
            elif line.startswith("*END"):
                net = None
                part = None
            elif net is not None and part in ("cap", "res"):
                words = line.split()
                if not words:
                    continue
                if part == "res":
                    net["res"] += float(words[3])
                elif len(words) == 3:
                    net["ground"] += float(words[2])
                elif len(words) == 4:
                    net["coupling"] += float(words[3])
                else:
                    fail(f"unparsed line in {path}: {line.strip()}")
    if not nets:
        fail(f"no nets in {path}")
    return nets


def classify(masters, nets):
    kinds = {}
    for name, net in nets.items():
        if net["clock"]:
            kinds[name] = "clock"
        elif any(pin.startswith("g_spine") for pin in net["pins"]):
            kinds[name] = "spine"
        elif any(pin.startswith("u_flow_sketch") for pin in net["pins"]):
            kinds[name] = "sketch"

    # Carry a class through the repair buffers between its cells
    nets_of = defaultdict(list)
    for name, net in nets.items():
        for pin in net["pins"]:
            if masters.get(pin, "").startswith(("BUF", "INV", "HB")):
                nets_of[pin].append(name)
    changed = True
    while changed:
        changed = False
        for joined in nets_of.values():
            known = [kinds[name] for name in joined if name in kinds and kinds[name] != "clock"]
            if not known:
                continue
            for name in joined:
                if name not in kinds:
                    kinds[name] = known[0]
                    changed = True
    return {name: kinds.get(name, "other") for name in nets}


def main():
    parser = argparse.ArgumentParser(description="Compare two SPEFs of one routed layout")
    parser.add_argument("def_file")
    parser.add_argument("reference", help="SPEF that the other is measured against")
    parser.add_argument("other")
    parser.add_argument("--labels", default="reference,other")
    args = parser.parse_args()
    first, second = args.labels.split(",")

    print(f"reading {args.def_file}", flush=True)
    masters, layout = read_def(args.def_file)
    print(f"reading {args.reference}", flush=True)
    reference = read_spef(args.reference)
    print(f"reading {args.other}", flush=True)
    other = read_spef(args.other)

    missing = [name for name in reference if name not in other or name not in layout]
    if len(missing) > len(reference) // 100:
        fail(f"{len(missing)} nets of {args.reference} are missing elsewhere, e.g. {missing[:3]}")
    kinds = classify(masters, layout)
    names = [name for name in reference if name not in missing and sum(layout[name]["length"].values()) > 0]
    layers = sorted({layer for name in names for layer in layout[name]["length"]})
    print(f"{len(names)} routed nets compared, {len(missing)} left out\n")

    # Totals by class and by dominant layer
    def table(title, key_of):
        groups = defaultdict(lambda: numpy.zeros(6))
        for name in names:
            length = layout[name]["length"]
            row = [1, sum(length.values()), reference[name]["total"], other[name]["total"],
                   reference[name]["res"], other[name]["res"]]
            for key in key_of(name):
                groups[key] += row
        print(f"{title:<16} {'nets':>6} {'um':>10} {'C ' + first:>12} {'C ' + second:>12} {'ratio':>7}"
              f" {'R ' + first:>12} {'R ' + second:>12} {'ratio':>7}")
        for key in sorted(groups):
            count, microns, c_ref, c_other, r_ref, r_other = groups[key]
            print(f"{key:<16} {int(count):>6} {microns:>10.0f} {c_ref * 1e3:>12.1f} {c_other * 1e3:>12.1f}"
                  f" {c_other / c_ref:>7.3f} {r_ref / 1e3:>12.1f} {r_other / 1e3:>12.1f} {r_other / r_ref:>7.3f}")
        print()

    def dominant(name):
        length = layout[name]["length"]
        return max(length, key=length.get)

    print("capacitance in fF, resistance in kOhm\n")
    table("class", lambda name: [kinds[name], "all"] + (["clock trunk"] if layout[name]["wide"] else []))
    table("dominant layer", lambda name: [dominant(name)])
    table("class/layer", lambda name: [f"{kinds[name]}/{dominant(name)}"])

    # Fit capacitance per micron of each layer
    cuts = sorted({cut for name in names for cut in layout[name]["vias"]})
    columns = layers + cuts + ["pins"]
    matrix = numpy.array([[layout[name]["length"].get(layer, 0.0) for layer in layers]
                          + [layout[name]["vias"].get(cut, 0) for cut in cuts]
                          + [len(layout[name]["pins"])] for name in names])
    for label, spef, part in ((first, reference, "total"), (second, other, "total"),
                              (first, reference, "res"), (second, other, "res")):
        values = numpy.array([spef[name][part] for name in names])
        fit = numpy.linalg.lstsq(matrix, values, rcond=None)[0]
        unit = 1e3 if part == "total" else 1.0
        text = "  ".join(f"{column} {value * unit:.4g}" for column, value in zip(columns, fit))
        print(f"fit {part:<5} {label:<10} {text}")
    print("\nfit: capacitance in fF per um, per via and per pin; resistance in ohm per um, per via and per pin")


if __name__ == "__main__":
    main()
