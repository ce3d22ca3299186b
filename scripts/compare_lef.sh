#!/usr/bin/env bash
# ============================================================================
# compare_lef.sh: LEF view against the recorded reference
# ============================================================================

# Usage: scripts/compare_lef.sh LEF RECORD
# Passes when the LEF's sha256 is the one that RECORD lists for its file
# name, and fails on another sum, a missing file or no line for the name.
set -u
lef=$1
record=$2
name=$(basename "$lef")

if [ ! -s "$lef" ] || [ ! -s "$record" ]; then
  echo "FAIL    lef_equal: missing $lef or $record"
  exit 1
fi
expected=$(awk -v name="$name" '$1 !~ /^#/ && $2 == name { print $1 }' "$record")
if [ -z "$expected" ]; then
  echo "FAIL    lef_equal: $record lists no sum for $name"
  exit 1
fi
actual=$(sha256sum "$lef" | cut -d' ' -f1)
if [ "$actual" != "$expected" ]; then
  echo "FAIL    lef_equal: $name has sha256 $actual, the reference $expected"
  exit 1
fi
echo "PASS    lef_equal: $name byte for byte the reference ($expected)"
