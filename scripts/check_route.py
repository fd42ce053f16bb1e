#!/usr/bin/env python3
"""Router violations of one level against its open items in signoff/pending.

usage: check_route.py LEVEL REPORT PENDING
"""

import os
import re
import sys

if len(sys.argv) != 4:
    sys.exit(__doc__.strip().splitlines()[-1])
level, report, pending = sys.argv[1:4]
if not os.path.exists(report):
    sys.exit(f"FAIL {report}: no router report, so the routing can't be judged")

with open(report) as handle:
    text = handle.read()
violations = re.findall(r"^violation type: (.*)$", text, re.M)
if text.strip() and not violations:
    sys.exit(f"FAIL {report}: text that is not a list of violations")

with open(pending) as handle:
    listed = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}

key = f"routed/{level}/drc"
kinds = sorted(set(violations))
if not violations:
    print(f"PASS {key}: no router violation")
elif key in listed:
    print(f"OPEN {key}: {len(violations)} violations ({', '.join(kinds[:4])}), listed in {pending}")
else:
    print(f"FAIL {key}: {len(violations)} violations ({', '.join(kinds[:4])}), not listed in {pending}")
    sys.exit(1)
