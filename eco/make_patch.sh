#!/bin/bash
# Writes one patch of the series from two trees: make_patch.sh OLD NEW OUT.patch
# Paths in the patch start with a/ and b/ and carry no dates, so that it applies with patch -p1 and its text depends
# only on the two trees.
set -euo pipefail
old=$1
new=$2
out=$3
tmp=$(mktemp -d)
trap 'rm -rf "$tmp"' EXIT
cp -r "$old" "$tmp/a"
cp -r "$new" "$tmp/b"
( cd "$tmp" && diff -ruN a b || test $? -eq 1 ) | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*$/\1 \2/' > "$out"
