#!/usr/bin/env python3
"""Print the RTL file list of design.json, one path a line."""

import json
import sys

with open(sys.argv[1]) as handle:
    print("\n".join(json.load(handle)["files"]))
