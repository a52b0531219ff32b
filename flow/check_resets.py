#!/usr/bin/env python3
"""Check that only the power-on reset is ever used asynchronously."""
import re
import sys
from pathlib import Path

# A domain reset taken asynchronously can land inside the setup window of a FIFO
# pointer flop, so every asynchronous clear must be a power-on reset.
ALLOWED = re.compile(r"^(por|por_\w+|por_request)$")
SENSITIVITY = re.compile(r"always_ff\s*@\s*\(([^)]*)\)")

files = [Path(p) for p in sys.argv[1:]]
if not files:
    raise SystemExit("check_resets: no files given")
failures = checks = 0
for path in files:
    text = path.read_text()
    for match in SENSITIVITY.finditer(text):
        line = text.count("\n", 0, match.start()) + 1
        terms = [t.strip() for t in re.split(r"\bor\b|,", match.group(1))]
        edges = [re.fullmatch(r"(posedge|negedge)\s+(\w+)", t) for t in terms]
        if not all(edges):
            print(f"FAIL {path}:{line}: sensitivity list not understood: {match.group(1)}")
            failures += 1
            continue
        for edge in edges[1:]:
            checks += 1
            if not ALLOWED.match(edge.group(2)):
                print(f"FAIL {path}:{line}: asynchronous {edge.group(1)} {edge.group(2)}")
                failures += 1
        checks += 1
print(f"{checks - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
