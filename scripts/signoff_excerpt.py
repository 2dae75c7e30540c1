#!/usr/bin/env python3
"""Excerpt of signoff console logs for a runs/ record."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--title", required=True, help="heading lines, separated by |")
parser.add_argument("--keep", type=int, default=4, help="failing items kept a check")
parser.add_argument("logs", nargs="+", help="LABEL=console log")
args = parser.parse_args()

lines = args.title.split("|")
lines.append("Written by scripts/signoff_excerpt.py from the console logs; pending reasons left out.")
lines.append("")
for entry in args.logs:
    label, path = entry.split("=", 1)
    lines.append(f"# {label}")
    kept = 0
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if re.match(r"^(PASS|FAIL|OPEN|N/A|SIGNOFF) ", line):
                lines.append(line)
                kept = 0
            elif line.startswith("        fail "):
                kept += 1
                if kept <= args.keep:
                    lines.append(re.sub(r" \[open: .*$", "", line))
            elif line.startswith("        note:") or line.startswith("figures:"):
                lines.append(line)
    lines.append("")
print("\n".join(lines))
