#!/usr/bin/env python3
"""Slack of one level at one stage against its open items in signoff/pending.

usage: check_slack.py LEVEL STAGE REPORT PENDING, with STAGE placed or routed
"""

import re
import sys

if len(sys.argv) != 5:
    sys.exit(__doc__.strip().splitlines()[-1])
level, stage, report, pending = sys.argv[1:5]

with open(report) as handle:
    text = handle.read()
figures = {}
for name, pattern in (("setup", r"^worst slack max\s+(-?[\d.]+)"), ("hold", r"^worst slack min\s+(-?[\d.]+)")):
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"FAIL {report}: no '{pattern}' line, so the slack can't be judged")
    figures[name] = float(match.group(1))

with open(pending) as handle:
    listed = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}

failed = 0
for name, slack in figures.items():
    key = f"{stage}/{level}/{name}"
    if slack >= 0:
        print(f"PASS {key}: {slack:.2f} ps")
    elif key in listed:
        print(f"OPEN {key}: {slack:.2f} ps (listed in {pending})")
    else:
        print(f"FAIL {key}: {slack:.2f} ps, not listed in {pending}")
        failed += 1
sys.exit(1 if failed else 0)
