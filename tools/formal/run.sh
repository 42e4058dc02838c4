#!/bin/bash
# Run the write-queue proofs
# Each prove and cover task must pass. The kv proof without one of its two pattern
# assumptions must fail, which shows that the bound rests on them.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
out=${1:-build/formal}
mkdir -p "$out"
cd "$out"
failed=0
for proof in kv seq router; do
  echo "formal: $proof"
  sed -e "s#\.\./\.\./rtl#$repo/rtl#" -e "s#^\([a-z_]*formal\.s*v\)\$#\1 $here/\1#" \
    "$here/$proof.sby" > "$proof.sby"
  rm -rf "${proof}"_*
  sby -f "$proof.sby" > "$proof.log" 2>&1 || echo "formal: sby exit status $? for $proof"
  for status in ${proof}_*/status; do
    task=$(dirname "$status")
    result=$(cut -d' ' -f1 "$status")
    expected=PASS
    case $task in *_drop_*) expected=FAIL ;; esac
    echo "formal: $task $result (expected $expected)"
    [ "$result" = "$expected" ] || failed=1
  done
  for task in $(sed -n '/^\[tasks\]/,/^$/{/^\[/d;/^$/d;p}' "$here/$proof.sby"); do
    [ -f "${proof}_$task/status" ] || { echo "formal: ${proof}_$task left no status"; failed=1; }
  done
done
exit $failed
