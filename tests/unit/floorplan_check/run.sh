#!/usr/bin/env bash
# usage: tests/unit/floorplan_check/run.sh BUILD_DIR
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
python3 "$root/tests/unit/floorplan_check/check_cases.py"
