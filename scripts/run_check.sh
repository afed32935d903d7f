#!/usr/bin/env bash
set -u

key=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

# A check passes only with exit 0 and a PASS line as its last verdict. A
# time-out, a crash or a missing verdict is written to the log as a failure.
timeout "${CHECK_SECONDS:-3600}" "$@" > "$log" 2>&1
status=$?
verdict=$(grep -E "^(PASS|FAIL) $key:" "$log" | tail -1)
if ((status == 124)); then
  echo "FAIL $key: cannot run: no result after ${CHECK_SECONDS:-3600} s" >> "$log"
elif ((status != 0)) && [[ $verdict != FAIL* ]]; then
  echo "FAIL $key: cannot run: exit $status without a verdict, see $log" >> "$log"
elif ((status == 0)) && [[ $verdict != PASS* ]]; then
  echo "FAIL $key: no verdict printed, see $log" >> "$log"
  status=1
fi

grep -E "^($key|PASS $key:|FAIL $key:)" "$log"
exit $status
