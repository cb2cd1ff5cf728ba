#!/usr/bin/env python3
"""Prints one entry of a level's design JSON for the Makefile, with file patterns expanded."""

import glob
import json
import sys

design = json.load(open(f"designs/{sys.argv[1]}.json"))
value = design
for key in sys.argv[2].split("."):
    value = value[key]
if isinstance(value, list):
    value = [match for entry in value for match in sorted(glob.glob(entry)) or [entry]]
    value = list(dict.fromkeys(value))
print(" ".join(value) if isinstance(value, list) else value)
