#!/usr/bin/env bash
# Content stamp for a flow stage
#
# Usage: stamp.sh STAMP SETTINGS FILE...
# Rewrites STAMP only when the settings text or the content of a file has
# changed, so make reruns a stage on content and never on dates alone.
set -euo pipefail

stamp=$1
settings=$2
shift 2

mkdir -p "$(dirname "$stamp")"
fresh=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$fresh"' EXIT

# Hash the settings and every input
{
    printf 'settings %s\n' "$(printf '%s' "$settings" | sha256sum | cut -d' ' -f1)"
    for file in "$@"; do
        if [[ ! -f $file ]]; then
            echo "stamp: missing input $file" >&2
            exit 1
        fi
        sha256sum "$file"
    done
} >"$fresh"

# Replace the stamp only when something changed
if [[ -f $stamp ]] && cmp -s "$fresh" "$stamp"; then
    exit 0
fi
chmod 644 "$fresh"
mv "$fresh" "$stamp"
trap - EXIT
echo "stamp: $(basename "$stamp" .stamp) inputs changed"
