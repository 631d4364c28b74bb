#!/usr/bin/env python3
# ============================================================================
# ci_pending_gate.py
# Fails on slack or router markers not listed as pending
# ============================================================================

import re
import sys
from pathlib import Path

log_path, drc_path, pending_path = (Path(name) for name in sys.argv[1:4])

if not log_path.is_file() or not drc_path.is_file():
    sys.exit(f"pending gate: missing {log_path if not log_path.is_file() else drc_path}")

pending = pending_path.read_text() if pending_path.is_file() else ""
listed = {line.split()[0] for line in pending.splitlines() if line.strip() and not line.startswith("#")}

# Last stage timing line written by the flow
timing = re.findall(r"^timing (\S+): wns (\S+) tns (\S+) hold (\S+)", log_path.read_text(), re.M)
if not timing:
    sys.exit(f"pending gate: no timing line in {log_path}")
stage, wns, tns, hold = timing[-1]
markers = len(re.findall(r"^violation type:", drc_path.read_text(), re.M))

failures = []
if float(wns) < 0 or float(hold) < 0:
    if "lebrija_mcr:slack" not in listed:
        failures.append(f"negative slack (setup {wns} ps, hold {hold} ps) is not listed as pending")
if markers > 0 and "lebrija_mcr:routing" not in listed:
    failures.append(f"{markers} router markers are not listed as pending")

print(f"pending gate: {stage} setup {wns} ps, TNS {tns} ps, hold {hold} ps, {markers} router markers")
for failure in failures:
    print(f"pending gate: FAIL {failure}")
sys.exit(1 if failures else 0)
