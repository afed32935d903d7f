#!/usr/bin/env bash
set -euo pipefail

if (($# < 5)); then
  echo "usage: $0 COMMIT FOLDER DEF SHA256 STEP..." >&2
  echo "  Exports COMMIT into FOLDER and runs each STEP there, as a make target, or as a" >&2
  echo "  command where it holds a space. DEF, relative to FOLDER, must then have SHA256." >&2
  exit 2
fi
commit=$1
folder=$2
routed_def=$3
expected=$4
shift 4

if [[ ! $expected =~ ^[0-9a-f]{64}$ ]]; then
  echo "expected SHA-256 '$expected' is not 64 hex digits" >&2
  exit 2
fi

repository=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
commit=$(git -C "$repository" rev-parse --verify --quiet "$commit^{commit}") \
  || { echo "no commit $1 in $repository" >&2; exit 2; }

# EXPORT
# The folder records the commit of its export. Another commit's export, or a
# folder with other content, is refused rather than mixed with this one.
marker=$folder/.release_commit
mkdir -p "$folder"
if [[ -f $marker ]]; then
  if [[ $(cat "$marker") != "$commit" ]]; then
    echo "$folder holds the export of $(cat "$marker"), not of $commit" >&2
    exit 1
  fi
elif [[ -n $(ls -A "$folder") ]]; then
  echo "$folder is not empty and holds no export" >&2
  exit 1
fi

# Files of the commit are written again over an earlier export of it. They
# keep the commit's time, and the stages compare content, so nothing that was
# built is redone.
echo "$commit" > "$marker"
git -C "$repository" archive "$commit" | tar -x -C "$folder"
echo "exported $commit to $folder"

# STEPS
cd "$folder"
for step in "$@"; do
  if [[ $step == *" "* ]]; then
    command=(bash -c "$step")
  else
    command=(make "$step")
  fi
  echo "== $step"
  start=$SECONDS
  "${command[@]}"
  echo "== $step: $((SECONDS - start)) s"
done

# ROUTED DEF
if [[ ! -f $routed_def ]]; then
  echo "FAIL no routed DEF $folder/$routed_def" >&2
  exit 1
fi
actual=$(sha256sum "$routed_def" | cut -d ' ' -f 1)
echo "routed DEF $folder/$routed_def SHA-256 $actual"
if [[ $actual != "$expected" ]]; then
  echo "FAIL expected SHA-256 $expected" >&2
  exit 1
fi
echo "PASS equal to the release"
