#!/usr/bin/env python3
"""Check lines of a sign-off report, for a run record."""
import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: report_excerpt.py REPORT_JSON RUN_NAME")

report = json.load(open(sys.argv[1]))
print(f"# check lines of sign-off run {sys.argv[2]}, written by scripts/report_excerpt.py")
for name, check in report["checks"].items():
    print(f"{check['status'].upper():5} {name}")
    if check["status"] == "pass":
        continue
    for item in [item for item in check["items"] if item["status"] != "pass"][:2]:
        print(f"        {item['name']}: {item['text'][:200]}")
print("verdict:", report["verdict"])
