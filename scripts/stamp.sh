#!/usr/bin/env bash
# Writes a hash of the given files to STAMP, touching STAMP only when the hash changes
set -euo pipefail
stamp=$1
shift
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: missing input $file" >&2
        exit 1
    fi
done
# Contents and base names only, so that a build folder keeps its stamps in another checkout
hash=$(for file in "$@"; do
    echo "$(sha256sum < "$file" | cut -d' ' -f1) $(basename "$file")"
done | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    echo "$hash" > "$stamp"
fi
