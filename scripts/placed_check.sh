#!/usr/bin/env bash
set -u

# The placed checks and their faults print PASS and FAIL lines of their own.
# This gives them one verdict, as the other own checks have.
output=$("$@" 2>&1)
status=$?
echo "$output"
passed=$(grep -c '^PASS ' <<< "$output")
failed=$(grep -c '^FAIL ' <<< "$output")
caught=$(grep -c '^fault .* caught' <<< "$output")
if ((status == 0 && failed == 0 && passed > 0)); then
  echo "PASS placed: $passed items passed, $caught faults caught"
else
  echo "FAIL placed: $failed items failed, $passed passed, $caught faults caught, exit $status"
  status=1
fi
exit $status
