#!/usr/bin/env python3
"""Flow against sign-off: worst setup at SS and hold at FF, and the repair margins."""
import argparse
import os
import re
import sys

GAP_PS = 2.0
MARGIN_PS = 5.0


def fail(message):
    print(f"flow gap: FAIL ({message})")
    sys.exit(1)


def read_flow(log):
    """Give {side: (slack_ps, endpoint)} from the final stage's log."""
    if not os.path.isfile(log):
        fail(f"no file {log}")
    found = {}
    for line in open(log):
        match = re.match(r"worst (setup|hold) at (SS|FF): (-?[0-9.]+) ps at (\S+)$", line.strip())
        if match:
            found[match.group(1)] = (float(match.group(3)), match.group(4))
    for side in ("setup", "hold"):
        if side not in found:
            fail(f"{log} gives no worst {side} line")
    return found


def read_signoff(folder, corner, delay):
    """Give {endpoint: worst slack in ps} from the sign-off's timing table of one corner."""
    table = os.path.join(folder, "timing", "func", corner, "sta.tsv")
    if not os.path.isfile(table):
        fail(f"no file {table}")
    slacks = {}
    for number, line in enumerate(open(table), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != delay:
            continue
        if len(fields) < 6:
            fail(f"{table} line {number} has {len(fields)} fields")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            fail(f"{table} line {number}: slack {fields[4]!r} is no number")
        slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        fail(f"{table} holds no {delay} slack")
    return slacks


def read_margins(log):
    """Give the routed repair's setup and hold margins in ps from its log."""
    if not os.path.isfile(log):
        fail(f"no file {log}")
    for line in open(log):
        match = re.match(r"routed repair margins: setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps", line.strip())
        if match:
            return float(match.group(1)), float(match.group(2))
    fail(f"{log} gives no line of the routed repair's margins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("build", help="the level's build folder, with final.log and 7_eco.log")
    parser.add_argument("signoff", help="the level's sign-off folder, with timing/func/CORNER/sta.tsv")
    parser.add_argument("--margin-limit", type=float, help="largest repair margin allowed, in ps")
    args = parser.parse_args()

    print(f"flow gap of {args.level}: the flow's final report against the sign-off, func mode")
    flow = read_flow(os.path.join(args.build, "final.log"))
    signoff = {"setup": read_signoff(args.signoff, "SS", "max"), "hold": read_signoff(args.signoff, "FF", "min")}
    failures = 0
    print(f"{'check':14s} {'flow ps':>9s} {'sign-off ps':>12s} {'gap ps':>8s}  endpoint")
    for side, corner in (("setup", "SS"), ("hold", "FF")):
        flow_slack, flow_end = flow[side]
        slacks = signoff[side]
        worst_end = min(slacks, key=slacks.get)
        if flow_end not in slacks:
            fail(f"the sign-off times no {side} check at the flow's worst endpoint {flow_end}")
        # Compare the worst slacks, and both readings of the flow's worst endpoint
        rows = [("worst", flow_slack, slacks[worst_end], worst_end), ("same end", flow_slack, slacks[flow_end], flow_end)]
        for label, flow_value, signoff_value, end in rows:
            gap = flow_value - signoff_value
            ok = abs(gap) <= GAP_PS
            failures += not ok
            print(f"{side + ' ' + label:14s} {flow_value:9.2f} {signoff_value:12.2f} {gap:8.2f}  {end}  "
                  f"{'pass' if ok else 'FAIL'}")
    if args.margin_limit is not None:
        setup_margin, hold_margin = read_margins(os.path.join(args.build, "7_eco.log"))
        ok = setup_margin <= args.margin_limit and hold_margin <= args.margin_limit
        failures += not ok
        print(f"repair margins: setup {setup_margin:.1f} ps, hold {hold_margin:.1f} ps, "
              f"limit {args.margin_limit:.1f} ps  {'pass' if ok else 'FAIL'}")
    if failures:
        fail(f"{failures} of the figures miss: a gap of at most {GAP_PS} ps, on the worst slack and at the flow's worst endpoint")
    print(f"flow gap of {args.level}: pass")


if __name__ == "__main__":
    main()
