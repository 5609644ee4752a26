#!/usr/bin/env python3
# Sections of a timing report
#
# Usage: flow/check_report.py REPORT
#
# Exits 1 when a section that flow/reports.tcl writes is missing or empty.

import re
import sys

SECTIONS = {
    "summary of": r"^\S+\s+(setup|hold|recovery|removal)\s+-?\d",
    "setup and recovery paths": r"^Startpoint:",
    "hold and removal paths": r"^Startpoint:",
    "slew, capacitance and fanout": r"^max fanout:",
    "end": None,
}

path = sys.argv[1]
try:
    text = open(path).read()
except OSError as error:
    sys.exit(f"{path}: {error}")

found = {}
current = None
for line in text.splitlines():
    if line.startswith("== "):
        title = line[3:]
        current = next((name for name in SECTIONS if title.startswith(name)), title)
        found[current] = []
    elif current is not None:
        found[current].append(line)

missing = []
for name, mark in SECTIONS.items():
    if name not in found:
        missing.append(f"no section '{name}'")
    elif mark and not any(re.search(mark, line) for line in found[name]):
        missing.append(f"section '{name}' has no line like '{mark}'")
for problem in missing:
    print(f"{path}: {problem}")
sys.exit(1 if missing else 0)
