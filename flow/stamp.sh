#!/bin/sh
# Usage: stamp.sh STAMP FILE... [-- TEXT...]
# The stamp is rewritten only when the content of the inputs changes, so make
# reruns a stage on content rather than on dates.
set -eu

stamp=$1
shift
next=$stamp.next
mkdir -p "$(dirname "$stamp")"
: > "$next"

while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ ! -f "$1" ]; then
    echo "stamp: missing input $1" >&2
    rm -f "$next"
    exit 1
  fi
  sha256sum "$1" >> "$next"
  shift
done
if [ $# -gt 0 ]; then
  shift
fi
for text in "$@"; do
  printf '%s\n' "$text" >> "$next"
done

if [ -f "$stamp" ] && cmp -s "$next" "$stamp"; then
  rm -f "$next"
else
  mv "$next" "$stamp"
fi
