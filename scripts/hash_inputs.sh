#!/bin/sh
# Usage: hash_inputs.sh STAMP FILE...
# Writes the combined content hash of FILE... (and of the make variables passed in
# HASH_EXTRA) to STAMP, touching STAMP only when the hash changed. Make rules that
# depend on STAMP therefore rerun when an input's content changes, not its date.
set -eu
stamp=$1
shift
new=$( { for file in "$@"; do printf '%s\n' "$file"; cat "$file"; done; printf '%s\n' "${HASH_EXTRA:-}"; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$new" ]; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$new" > "$stamp"
