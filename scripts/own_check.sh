#!/usr/bin/env bash
# Runs one of the project's own checks: own_check.sh KEY COMMAND...
# A failure listed under KEY in tb/pending is open work and ends with 0; a listed key whose
# check passes is a stale row and fails, as does any failure that is not listed.
set -uo pipefail

key=$1
shift
row=$(grep -E "^${key}[[:space:]]" tb/pending 2>/dev/null || true)

"$@"
status=$?

if [ "$status" -eq 0 ] && [ -n "$row" ]; then
  echo "own check $key: passes, so its row in tb/pending must go"
  exit 1
fi
if [ "$status" -ne 0 ] && [ -n "$row" ]; then
  echo "own check $key: OPEN, as tb/pending lists it: ${row#"$key"}"
  exit 0
fi
if [ "$status" -ne 0 ]; then
  echo "own check $key: FAIL"
fi
exit "$status"
