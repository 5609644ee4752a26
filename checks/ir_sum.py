#!/usr/bin/env python3
# Static IR drop over both levels

import argparse
import json
import math
import re
import sys

RAILS = ("VDD", "VSS")
LIMIT_PCT = 3.0

# Item text of the sign-off command, such as "0.81 % (at most 5), 5.7 mV at u_a (10, 20)"
ITEM_TEXT = re.compile(r"^\s*([-+0-9.eE]+) % \(at most [-+0-9.eE]+\)(?:, ([-+0-9.eE]+) mV at (.*))?$")


class Missing(Exception):
    pass


def read_level(path):
    """Return the level's name and {rail: (percent, millivolts, place)}."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except FileNotFoundError:
        raise Missing(f"{path}: no report")
    except (OSError, json.JSONDecodeError) as error:
        raise Missing(f"{path}: unreadable ({error})")

    name = report.get("name", path)
    if "ir" in report.get("not_run", []):
        raise Missing(f"{name}: the ir check was not run")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Missing(f"{name}: the report has no ir check")
    if check.get("status") not in ("pass", "fail", "open"):
        reasons = [item.get("text", "") for item in check.get("items", []) if item.get("status") == "error"]
        reasons += check.get("notes", [])
        raise Missing(f"{name}: the ir check ended {check.get('status')!r}: {'; '.join(reasons) or 'no reason given'}")

    items = {item.get("name"): item for item in check.get("items", [])}
    rails = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Missing(f"{name}: no figure for {rail} (item drop/{rail})")
        if item.get("status") == "error":
            raise Missing(f"{name}: drop/{rail} was not measured: {item.get('text')}")
        match = ITEM_TEXT.match(item.get("text", ""))
        if not match:
            raise Missing(f"{name}: drop/{rail} reads {item.get('text')!r}, which is not a figure")
        percent = float(match.group(1))
        millivolts = float(match.group(2)) if match.group(2) else math.nan
        if not math.isfinite(percent) or percent < 0:
            raise Missing(f"{name}: drop/{rail} is {percent}, which is not a drop")
        rails[rail] = (percent, millivolts, match.group(3) or "")

    # Hold the rails to the level's own figure, the worse rail
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None:
        figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise Missing(f"{name}: the figure ir_drop_pct is missing")
    worst = max(percent for percent, _, _ in rails.values())
    if not math.isclose(worst, figure, rel_tol=1e-3, abs_tol=1e-6):
        raise Missing(f"{name}: the rails give {worst:.5g} %, but ir_drop_pct is {figure:.5g} %")
    return name, rails


def main():
    parser = argparse.ArgumentParser(description="Add the static IR drop of the partition and the top per rail.")
    parser.add_argument("partition", help="report.json of the partition's sign-off run")
    parser.add_argument("top", help="report.json of the top's sign-off run")
    arguments = parser.parse_args()

    levels = []
    for path in (arguments.partition, arguments.top):
        print(f"reading {path}")
        try:
            levels.append(read_level(path))
        except Missing as error:
            print(f"FAIL {error}")
            print("ir_sum: FAIL, the drop over both levels is not known")
            return 1
    if levels[0][0] == levels[1][0]:
        print(f"FAIL both reports are of {levels[0][0]}")
        print("ir_sum: FAIL, the drop over both levels is not known")
        return 1

    # Add the levels rail by rail
    names = [name for name, _ in levels]
    print(f"{'rail':<6}{names[0]:>12}{names[1]:>12}{'sum':>10}{'limit':>10}  verdict")
    missed = 0
    for rail in RAILS:
        shares = [rails[rail][0] for _, rails in levels]
        total = sum(shares)
        ok = total <= LIMIT_PCT
        missed += not ok
        print(f"{rail:<6}{shares[0]:>11.3f}%{shares[1]:>11.3f}%{total:>9.3f}%{LIMIT_PCT:>9.1f}%  {'pass' if ok else 'FAIL'}")
    for name, rails in levels:
        for rail in RAILS:
            percent, millivolts, place = rails[rail]
            if place:
                print(f"  {name} {rail}: {millivolts:g} mV at {place}")

    if missed:
        print(f"ir_sum: FAIL, {missed} of {len(RAILS)} rails over {LIMIT_PCT:g}% of the supply")
        return 1
    print(f"ir_sum: pass, both rails within {LIMIT_PCT:g}% of the supply")
    return 0


if __name__ == "__main__":
    sys.exit(main())
