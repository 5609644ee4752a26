#!/usr/bin/env python3
# SPEF with its couplings removed

import sys


def main():
    if len(sys.argv) != 3:
        print("usage: crosstalk_no_couplings.py ROUTED.spef OUT.spef")
        sys.exit(2)
    source, target = sys.argv[1:]
    print(f"removing the coupling capacitance of {source} ...", flush=True)

    # Copy every net, its ground capacitance renumbered and its total lowered
    removed = 0
    nets = 0
    with open(source) as handle, open(target, "w") as out:
        net_lines = None
        for line in handle:
            words = line.split()
            if words and words[0] == "*D_NET":
                net_lines = [line]
                total = float(words[2])
                part = None
                index = 0
                continue
            if net_lines is None:
                out.write(line)
                continue
            if words and words[0] in ("*CONN", "*CAP", "*RES"):
                part = words[0]
            elif words and words[0] == "*END":
                part = None
            elif part == "*CAP" and len(words) == 4:
                total -= float(words[3])
                removed += 1
                continue
            elif part == "*CAP" and len(words) == 3:
                index += 1
                line = f"{index} {words[1]} {words[2]}\n"
            net_lines.append(line)
            if words and words[0] == "*END":
                head = net_lines[0].split()
                net_lines[0] = f"{head[0]} {head[1]} {max(total, 0.0):g}\n"
                out.writelines(net_lines)
                nets += 1
                net_lines = None

    if removed == 0:
        print(f"{source} holds no coupling capacitance, so the case changes nothing")
        sys.exit(1)
    print(f"wrote {target}: {nets} nets, {removed} coupling entries removed")


if __name__ == "__main__":
    main()
