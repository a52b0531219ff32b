#!/usr/bin/env bash
# usage: flow/stage.sh STAMP "INPUT FILES" COMMAND...
# Runs COMMAND unless the inputs and the command hash to the stamp of the last good run.
set -euo pipefail
stamp=$1; inputs=$2; shift 2
digest=$( (printf '%s\n' "$*"; sha256sum $inputs) | sha256sum | cut -d' ' -f1)
if [[ -f "$stamp" && "$(cat "$stamp")" == "$digest" ]]; then
  echo "stage: $(basename "$stamp") is up to date"
  exit 0
fi
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"$@"
echo "$digest" > "$stamp"
