#!/usr/bin/env bash
# ============================================================================
# record_check.sh: run one own check and keep its pending row
# ============================================================================

set -u
cd "$(dirname "$0")/.."

key=$1
log=$2
shift 2
pending=${PENDING_FILE:-signoff/pending}

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?

# Verdict lines read "PASS    key: figure" or "FAIL    key: figure".
verdict=$(grep -E "^(PASS|FAIL) +$key: " "$log" | tail -n 1)
if [ $status -eq 0 ] && [[ $verdict == PASS* ]]; then
  row=""
  echo "$verdict"
elif [ $status -ne 0 ] && [[ $verdict == FAIL* ]]; then
  row="$key  ${verdict#*: }"
  echo "$verdict"
else
  row="$key  did not run to a verdict (exit $status), see $log"
  echo "FAIL    $key: did not run to a verdict (exit $status), see $log"
fi

# A miss replaces the key's row in the pending list, and a pass removes
# it. Rows of other keys stay as they are.
touch "$pending"
grep -v -E "^$key( |$)" "$pending" > "$pending.new"
[ -n "$row" ] && echo "$row" >> "$pending.new"
mv "$pending.new" "$pending"
[ -s "$pending" ] || rm -f "$pending"

[ -z "$row" ]
