#!/bin/sh
# fails on any name of the withdrawn 256x64 memory shape in the netlists,
# DEF or GDS files named (plain or gzip)
status=0
for file in "$@"; do
  if [ ! -s "$file" ]; then
    echo "withdrawn shape: $file is missing or empty" >&2
    status=1
    continue
  fi
  case "$file" in
    *.gz) found=$(gzip -dc "$file" | grep -a -o '[A-Za-z0-9_]*256x64[A-Za-z0-9_]*' | sort -u) ;;
    *) found=$(grep -a -o '[A-Za-z0-9_]*256x64[A-Za-z0-9_]*' "$file" | sort -u) ;;
  esac
  if [ -n "$found" ]; then
    echo "withdrawn shape in $file: $(echo $found)" >&2
    status=1
  fi
done
exit $status
