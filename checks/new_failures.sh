#!/bin/sh
# Prints the failures that a bad input adds to those of the good one, and
# fails when it adds none, since the check has then missed the bad input.
good=$1
bad=$2
name=$(basename "$bad" .out)

grep -E '^(FAIL|ERROR)' "$good" > "$bad.known"
grep -E '^(FAIL|ERROR)' "$bad" | grep -vxF -f "$bad.known" > "$bad.new"
if [ -s "$bad.new" ]; then
    echo "$name: caught"
    head -4 "$bad.new" | sed 's/^/    /'
    exit 0
fi
echo "$name: MISSED, no failure beyond those of the good input"
exit 1
