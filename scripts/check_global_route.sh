#!/bin/sh
# Judges a global route by its last pass: tracks over the adjusted capacity (the "Total" row of the last
# congestion table) are reported, and the route fails only on edges short of physical tracks, or on a log
# that gives neither figure.
log=$1
limit=${2:-0}
test -s "$log" || { echo "global route: no log $log"; exit 1; }

overflow=$(grep '^Total ' "$log" | tail -n 1 | awk '{print $NF}')
case $overflow in
  ''|*[!0-9]*) echo "global route: no congestion table in $log"; exit 1 ;;
esac
if [ "$overflow" -eq 0 ]; then
  echo "global route: no overflow"
  exit 0
fi

# the passes of the last route follow its first line of overflow
short=$(awk '/GRT-9038\] Overflow of the first routes/ { last = "" }
  /GRT-9038\] Overflow:/ { last = $0 } END { print last }' "$log" | sed -n 's/.* \([0-9][0-9]*\) edges short of tracks.*/\1/p')
if [ -z "$short" ]; then
  echo "global route: $overflow tracks over the adjusted capacity, and no count of edges short of tracks"
  exit 1
fi
echo "global route: $overflow tracks over the adjusted capacity, $short edges short of tracks"
test "$short" -le "$limit"
