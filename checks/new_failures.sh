#!/bin/sh
good=$1
bad=$2
name=$(basename "$bad" .out)

# Failures of the good input are not counted for the bad one
grep -E '^(FAIL|ERROR)' "$good" > "$bad.known"
grep -E '^(FAIL|ERROR)' "$bad" | grep -vxF -f "$bad.known" > "$bad.new"
if [ -s "$bad.new" ]; then
    echo "$name: caught"
    head -4 "$bad.new" | sed 's/^/    /'
    exit 0
fi
echo "$name: MISSED, no failure beyond those of the good input"
exit 1
