#!/bin/sh
# the stamp file holds the hash of the settings and input files, and is
# rewritten only when that changes, so make reruns a stage on content alone
stamp=$1
settings=$2
shift 2
hash=$( { printf '%s\n' "$settings"; cat "$@"; } | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    echo "$hash" > "$stamp"
fi
