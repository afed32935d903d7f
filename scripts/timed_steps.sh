#!/usr/bin/env bash
set -u

# Arguments come in pairs of label and command, in groups parted by --. The
# groups run side by side, each step of a group after the one before it, and
# a failure skips the rest of its group. Each group writes its own log, which
# is printed when the group ends.
log_dir=${STEPS_LOG_DIR:-build/steps}
mkdir -p "$log_dir"
rm -f "$log_dir"/group_*

run_group() {
  local index=$1
  shift
  local skipping=0 label command start result
  while (($#)); do
    label=$1
    command=$2
    shift 2
    if ((skipping)); then
      printf '%-40s %8s  %s\n' "$label" - skipped >> "$log_dir/group_$index.report"
      continue
    fi
    echo "=== $label: $command"
    start=$SECONDS
    if bash -c "$command"; then
      result=passed
    else
      result=FAILED
      skipping=1
    fi
    printf '%-40s %7ds  %s\n' "$label" $((SECONDS - start)) "$result" >> "$log_dir/group_$index.report"
  done
  ! grep -q 'FAILED$' "$log_dir/group_$index.report"
}

groups=0
pids=()
steps=()
while (($#)); do
  if [[ $1 == -- ]]; then
    shift
    continue
  fi
  steps=()
  while (($#)) && [[ $1 != -- ]]; do
    steps+=("$1" "$2")
    shift 2
  done
  : > "$log_dir/group_$groups.report"
  run_group $groups "${steps[@]}" > "$log_dir/group_$groups.log" 2>&1 &
  pids+=($!)
  groups=$((groups + 1))
done

failed=0
for index in "${!pids[@]}"; do
  wait "${pids[$index]}" || failed=1
  echo "##### group $index"
  cat "$log_dir/group_$index.log"
done

echo
printf '%-40s %8s  %s\n' step time result
cat "$log_dir"/group_*.report
exit $failed
