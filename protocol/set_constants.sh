#!/bin/sh
set -e
in=$1
out=$2
shift 2
cp "$in" "$out.tmp"
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $name: " "$out.tmp" || { echo "set_constants.sh: no constant $name in $in" >&2; exit 1; }
  sed -i "s/^\(  $name: \)[^;]*;/\1$value;/" "$out.tmp"
done
mv "$out.tmp" "$out"
