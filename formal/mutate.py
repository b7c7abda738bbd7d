#!/usr/bin/env python3
"""Writes the mutated copy of one RTL module, renamed with the suffix _mutant."""
import json
import re
import sys
from pathlib import Path

name, output = sys.argv[1], Path(sys.argv[2])
entry = json.loads((Path(__file__).parent / "mutants.json").read_text())[name]
text = (Path(__file__).parent.parent / entry["source"]).read_text()

found = text.count(entry["find"])
if found != 1:
    sys.exit(f"{name}: '{entry['find']}' occurs {found} times in {entry['source']}, not once")
text = text.replace(entry["find"], entry["replace"])

declaration = rf"\bmodule\s+{re.escape(entry['module'])}\b"
if len(re.findall(declaration, text)) != 1:
    sys.exit(f"{name}: {entry['source']} does not declare {entry['module']} once")
text = re.sub(declaration, f"module {entry['module']}_mutant", text)

output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(text)
