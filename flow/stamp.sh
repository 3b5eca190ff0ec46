#!/bin/bash
# Input stamp of a stage
#
# Usage: stamp.sh STAMP SETTINGS FILE...
# Writes the SHA-256 of the settings text and of every file into STAMP, and
# leaves STAMP untouched when that is what it holds already, so that make
# redoes a stage only when the content of its inputs changed.

set -euo pipefail

stamp=$1
settings=$2
shift 2

mkdir -p "$(dirname "$stamp")"
next="$stamp.next"
{
  printf 'settings %s\n' "$(printf '%s' "$settings" | sha256sum | cut -d' ' -f1)"
  for file in "$@"; do
    if [[ ! -f $file ]]; then
      echo "stamp.sh: missing input $file" >&2
      exit 1
    fi
    sha256sum "$file"
  done
} > "$next"

if cmp -s "$next" "$stamp"; then
  rm -f "$next"
else
  mv "$next" "$stamp"
  echo "inputs of $(basename "$stamp" .stamp) changed"
fi
