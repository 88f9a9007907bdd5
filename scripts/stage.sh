#!/usr/bin/env bash
# usage: stage.sh STAMP_FILE "INPUT FILES..." COMMAND...
# Runs COMMAND unless STAMP_FILE holds the content hash of the inputs and of the command.
set -euo pipefail
stamp=$1; inputs=$2; shift 2
hash=$( { for f in $inputs; do
            [ -e "$f" ] || { echo "stage: missing input $f" >&2; exit 2; }
            sha256sum "$f"
          done; printf '%s\n' "$*"; } | sha256sum | cut -d' ' -f1 )
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage: $(basename "$stamp") up to date"
  exit 0
fi
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"$@"
echo "$hash" > "$stamp"
