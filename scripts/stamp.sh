#!/usr/bin/env bash
# Content stamp: writes the SHA-256 sums of FILES to STAMP only when they differ from what it
# holds, so make redoes a stage when the content of its inputs changes and not their dates.
# Usage: scripts/stamp.sh STAMP FILES...
set -euo pipefail

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sums=$(sha256sum -- "$@")
if [ ! -f "$stamp" ] || [ "$sums" != "$(cat "$stamp")" ]; then
  printf '%s\n' "$sums" > "$stamp"
fi
