#!/usr/bin/env bash
# Content stamp for make: writes the SHA-256 sums of FILE... into STAMP only when they differ
# from what STAMP holds, so that STAMP gets a new date only when a file's content changed and
# a rule that depends on it runs again on content, not on the dates that a checkout renews.
# A missing file fails the stamp, and so the rule.
# Usage: content_stamp.sh LABEL STAMP FILE...   (run from the repository root, so that the
# sums name the project's files by their paths in it)
set -euo pipefail
[ $# -ge 3 ] || { echo "usage: content_stamp.sh LABEL STAMP FILE..." >&2; exit 2; }
label=$1
stamp=$2
shift 2
mkdir -p "$(dirname "$stamp")"
if ! sha256sum -- "$@" > "$stamp.new"; then
  rm -f "$stamp.new"
  exit 1
fi
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "$label: inputs changed"
fi
