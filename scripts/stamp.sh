#!/usr/bin/env bash
# Usage: stamp.sh STAMP [-s SETTING]... FILE...
# Rewrites STAMP only when the hash of the files' contents and the settings changes.
set -euo pipefail

stamp=$1
shift

digest_input() {
  while [ $# -gt 0 ]; do
    case $1 in
      -s)
        printf 'setting %s\n' "$2"
        shift 2
        ;;
      *)
        if [ ! -f "$1" ]; then
          echo "stamp.sh: missing input $1" >&2
          return 1
        fi
        printf 'file %s %s\n' "$1" "$(sha256sum < "$1" | cut -d' ' -f1)"
        shift
        ;;
    esac
  done
}

listing=$(digest_input "$@")
hash=$(printf '%s\n' "$listing" | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && [ "$(head -n 1 "$stamp")" = "$hash" ]; then
  exit 0
fi
printf '%s\n%s\n' "$hash" "$listing" > "$stamp.tmp"
mv "$stamp.tmp" "$stamp"
echo "stamp.sh: $stamp changed"
