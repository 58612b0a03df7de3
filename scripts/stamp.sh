#!/bin/sh
# stamp.sh OUT FILE.. [-- WORD..]
# Writes the sha256 of each file's content, and the words, to OUT, but only
# when they differ from what OUT holds: a step that depends on OUT is redone
# when its inputs' content changes, not their dates.
set -e
out=$1
shift
new=$out.new.$$
words=0
mkdir -p "$(dirname "$out")"
for arg in "$@"; do
    if [ "$arg" = "--" ]; then words=1; continue; fi
    if [ $words = 1 ]; then
        printf 'word %s\n' "$arg"
    elif [ -f "$arg" ]; then
        printf 'file %s %s\n' "$(sha256sum < "$arg" | cut -d' ' -f1)" "$arg"
    else
        echo "stamp.sh: $arg is missing" >&2
        exit 1
    fi
done > "$new"
if cmp -s "$new" "$out"; then rm -f "$new"; else mv -f "$new" "$out"; fi
