#!/usr/bin/env bash
set -u

report=()
failed=0
skipping=0

# Arguments come in pairs of label and command, in groups parted by --. A
# failure skips the rest of its group.
while (($#)); do
  if [[ $1 == -- ]]; then
    skipping=0
    shift
    continue
  fi
  label=$1
  command=$2
  shift 2

  if ((skipping)); then
    report+=("$(printf '%-32s %8s  %s' "$label" - skipped)")
    continue
  fi

  echo "=== $label: $command"
  start=$SECONDS
  if bash -c "$command"; then
    result=passed
  else
    result=FAILED
    failed=1
    skipping=1
  fi
  report+=("$(printf '%-32s %7ds  %s' "$label" $((SECONDS - start)) "$result")")
done

echo
printf '%-32s %8s  %s\n' step time result
printf '%s\n' "${report[@]}"
exit $failed
