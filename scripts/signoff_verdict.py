#!/usr/bin/env python3
"""Fails unless every sign-off report given has the verdict PASS."""

import json
import sys

failed = False
for path in sys.argv[1:]:
    try:
        with open(path) as handle:
            verdict = json.load(handle)["verdict"]
    except (OSError, KeyError, ValueError) as error:
        print(f"{path}: no verdict ({error})")
        failed = True
        continue
    print(f"{path}: {verdict}")
    if verdict != "PASS":
        failed = True
sys.exit(1 if failed else 0)
