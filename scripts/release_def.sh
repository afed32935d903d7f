#!/usr/bin/env bash
set -u

# The routed DEF must have the SHA-256 of the release that it rebuilds.
def=$1
expected=$2
if [[ ! -f $def ]]; then
  echo "FAIL release_def: cannot run: no DEF $def"
  exit 1
fi
actual=$(sha256sum "$def" | cut -d ' ' -f 1)
if [[ $actual == "$expected" ]]; then
  echo "PASS release_def: $def has the released SHA-256 $actual"
else
  echo "FAIL release_def: $def has SHA-256 $actual, the release has $expected"
  exit 1
fi
