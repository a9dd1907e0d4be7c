#!/bin/sh
# Rewrite a stage's stamp only when the content of its inputs changed
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$( (for input in "$@"; do
          if [ -f "$input" ]; then
            printf '%s ' "$input"
            sha256sum < "$input"
          else
            printf '%s\n' "$input"
          fi
        done) | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
  echo "inputs of $(basename "$stamp" .hash) changed"
fi
