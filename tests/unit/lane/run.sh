#!/usr/bin/env bash
# usage: tests/unit/lane/run.sh [BUILD_DIR]
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
exec python3 "$root/tests/unit/lane/run.py" "${1:-$root/build/lane/unit}"
