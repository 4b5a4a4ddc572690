#!/usr/bin/env bash
# Stage stamp

set -euo pipefail

stamp=$1
version=$2
shift 2

# Sum the tool version and the stage's files
sums=$(printf 'tool %s\n' "$version"; sha256sum -- "$@")

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sums" ]; then
  exit 0
fi

# Keep the stamp where the tool cannot be run, so that a make there rebuilds nothing later
if [ -f "$stamp" ] && [ -z "$version" ]; then
  exit 0
fi

# Write the new stamp beside the old one, then move it in place
mkdir -p "$(dirname "$stamp")"
next=$(mktemp "$stamp.XXXXXX")
chmod 644 "$next"
printf '%s\n' "$sums" > "$next"

# Report a change on standard error, because make reads standard output as prerequisites.
# Date a first stamp by its newest file instead, so that a build folder made before the stamps
# rebuilds what it rebuilt before them.
if [ -f "$stamp" ]; then
  echo "stamp: inputs of $stamp changed" >&2
else
  touch -r "$(ls -t -- "$@" | head -n 1)" "$next"
fi
mv -f "$next" "$stamp"
