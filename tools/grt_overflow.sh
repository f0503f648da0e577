#!/bin/sh
# Passes when the layout tool's fresh global route left no gcell edge over its adjusted capacity, or at
# most LIMIT tracks over with a free track beside each such edge (its GRT-9010 line says so).
log=$1
limit=$2
test -f "$log" || { echo "no global-route log $log"; exit 1; }
grep -q 'GRT-0096\] Final congestion report' "$log" || { echo "$log has no final congestion report"; exit 1; }
line=$(grep 'GRT-9010' "$log")
[ -z "$line" ] && exit 0
echo "$line"
case "$line" in
    *"all have free tracks"*) ;;
    *) echo "global routing overflows: no detailed routing"; exit 1 ;;
esac
tracks=$(echo "$line" | sed -n 's/.*exceed the adjusted capacity by \([0-9]*\) tracks.*/\1/p')
[ -n "$tracks" ] || { echo "unread overflow line"; exit 1; }
if [ "$tracks" -gt "$limit" ]; then
    echo "global routing overflows by $tracks tracks, over $limit: no detailed routing"
    exit 1
fi
echo "global routing: $tracks tracks over, each beside a free track, within $limit"
