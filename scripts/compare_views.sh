#!/usr/bin/env bash
# ==============================================================================
# compare_views.sh : two builds of the hand-off views, file by file
# ==============================================================================
# Prints one line for each file of either folder: same, differs (with the
# number of differing lines or bytes and the first difference) or missing.
# Exits 2 if a folder or a file is missing on one side, else 0.
set -uo pipefail

first=${1:?usage: compare_views.sh FIRST SECOND}
second=${2:?usage: compare_views.sh FIRST SECOND}
for folder in "$first" "$second"; do
  if [ ! -d "$folder" ] || [ -z "$(ls -A "$folder")" ]; then
    echo "compare_views: no views in $folder"
    exit 2
  fi
done

status=0
files=$( { (cd "$first" && find . -type f); (cd "$second" && find . -type f); } | sort -u)
for file in $files; do
  name=${file#./}
  if [ ! -f "$first/$file" ] || [ ! -f "$second/$file" ]; then
    echo "missing  $name"
    status=2
  elif cmp -s "$first/$file" "$second/$file"; then
    echo "same     $name"
  elif grep -Iq . "$first/$file"; then
    lines=$(diff "$first/$file" "$second/$file" | grep -c '^[<>]')
    where=$(diff "$first/$file" "$second/$file" | grep -m1 '^[0-9]')
    sample=$(diff "$first/$file" "$second/$file" | grep -m2 '^[<>]' | cut -c1-100 | paste -sd'|')
    echo "differs  $name: $lines lines, first at $where: $sample"
  else
    bytes=$(cmp -l "$first/$file" "$second/$file" 2>/dev/null | wc -l)
    offset=$(cmp "$first/$file" "$second/$file" | sed -n 's/.*byte \([0-9]*\).*/\1/p')
    detail=""
    if [[ $name == *.gds ]]; then
      detail="; $(python3 "$(dirname "$0")/gds_diff.py" "$first/$file" "$second/$file")"
    fi
    echo "differs  $name: $bytes bytes, first at byte $offset$detail"
  fi
done
exit $status
