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
    """Give the worst slack in ps and its endpoint from the sign-off's timing table of one corner."""
    table = os.path.join(folder, "timing", "func", corner, "sta.tsv")
    if not os.path.isfile(table):
        fail(f"no file {table}")
    worst = None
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
        if worst is None or slack < worst[0]:
            worst = (slack, fields[5])
    if worst is None:
        fail(f"{table} holds no {delay} slack")
    return worst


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
    print(f"{'check':14s} {'flow ps':>9s} {'sign-off ps':>12s} {'gap ps':>8s}  endpoints")
    for side, corner in (("setup", "SS"), ("hold", "FF")):
        flow_slack, flow_end = flow[side]
        signoff_slack, signoff_end = signoff[side]
        gap = flow_slack - signoff_slack
        same = flow_end == signoff_end
        ok = abs(gap) <= GAP_PS and same
        failures += not ok
        ends = flow_end if same else f"{flow_end} (flow), {signoff_end} (sign-off)"
        print(f"{side + ' at ' + corner:14s} {flow_slack:9.2f} {signoff_slack:12.2f} {gap:8.2f}  {ends}  "
              f"{'pass' if ok else 'FAIL'}")
    if args.margin_limit is not None:
        setup_margin, hold_margin = read_margins(os.path.join(args.build, "7_eco.log"))
        ok = setup_margin <= args.margin_limit and hold_margin <= args.margin_limit
        failures += not ok
        print(f"repair margins: setup {setup_margin:.1f} ps, hold {hold_margin:.1f} ps, "
              f"limit {args.margin_limit:.1f} ps  {'pass' if ok else 'FAIL'}")
    if failures:
        fail(f"{failures} of the figures miss: gap at most {GAP_PS} ps at the same endpoint")
    print(f"flow gap of {args.level}: pass")


if __name__ == "__main__":
    main()
