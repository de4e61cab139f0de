#!/bin/sh
# usage: scripts/build/release_lock.sh COMMIT DEST
# Writes DEST/lock from COMMIT's own copies of the files that were locked for that release.
set -eu

if [ $# -ne 2 ]; then
  echo "usage: $0 COMMIT DEST" >&2
  exit 2
fi
commit=$1
lock=$2/lock

if [ -e "$lock" ]; then
  echo "release_lock: $lock exists" >&2
  exit 1
fi

archive=$(mktemp)
trap 'rm -f "$archive"' EXIT
git archive --format=tar -o "$archive" "$commit" -- \
  rtl model/efov_model.py model/gen_cases.py tb/efov_tb.sv tests/cases 'signoff/*.limits.toml'

mkdir -p "$lock"
tar -x -C "$lock" -f "$archive"
echo "release_lock: $(find "$lock" -type f | wc -l) files of $commit in $lock"
