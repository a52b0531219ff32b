#!/usr/bin/env bash
# usage: tests/known_miss.sh NAME
# Succeeds when NAME is listed in tests/known_misses.txt, and prints its reason.
root=$(cd "$(dirname "$0")/.." && pwd)
line=$(grep -E "^$1( |$)" "$root/tests/known_misses.txt" 2>/dev/null)
if [[ -n "$line" ]]; then
  echo "known miss: $line"
  exit 0
fi
echo "$1 failed and is not a listed known miss" >&2
exit 1
