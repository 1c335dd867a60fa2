#!/usr/bin/env bash
# passes when every FAIL item of an own check's log is listed in signoff/pending as PREFIX_ITEM
set -u
log=$1
prefix=$2
status=0
[ -s "$log" ] || { echo "no log $log"; exit 1; }
grep -q "passed" "$log" || { echo "$log has no summary line"; exit 1; }
while read -r item; do
  if grep -q "^${prefix}_${item}[[:space:]]" signoff/pending; then
    echo "open: ${prefix}_${item} is listed in signoff/pending"
  else
    echo "fail: ${prefix}_${item} is not listed in signoff/pending"
    status=1
  fi
done < <(sed -n 's/^FAIL \([a-z_0-9]*\):.*/\1/p' "$log")
exit $status
