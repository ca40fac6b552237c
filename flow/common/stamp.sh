#!/usr/bin/env bash
# ============================================================================
# stamp.sh
# Rewrite a stamp only when its inputs' content changes
# ============================================================================

set -euo pipefail

stamp=$1
shift

mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
    if [[ ! -f $file ]]; then
        echo "stamp.sh: input $file is missing" >&2
        exit 1
    fi
done

# Names are hashed as given, so callers pass paths relative to the checkout.
next=$(mktemp "$stamp.XXXXXX")
sha256sum "$@" > "$next"
if cmp -s "$next" "$stamp"; then
    rm -f "$next"
else
    mv "$next" "$stamp"
fi
