#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
database=$root/build/aci/results/asap7/aci/base/6_final.odb
intrude=0

while [ $# -gt 0 ]; do
    case $1 in
        --intrude) intrude=1; shift ;;
        -*) echo "usage: $0 [DATABASE] [--intrude]"; echo "LAYOUT FAIL bad arguments"; exit 1 ;;
        *) database=$1; shift ;;
    esac
done

build=$root/build/chk/layout
mkdir -p "$build"
[ -s "$database" ] || { echo "LAYOUT FAIL no database $database"; exit 1; }
command -v openroad > /dev/null || { echo "LAYOUT FAIL no openroad"; exit 1; }

run=$(echo "/$database" | sed -n 's#.*/build/\([^/]*\)/results/.*#\1#p')
name=${run:+${run}_}$(basename "$database" .odb)
log=$build/$name$([ $intrude -eq 1 ] && echo _intrude).log
cd "$root" && CHECK_ODB=$database CHECK_INTRUDE=$intrude timeout 1800 openroad -exit -no_init -threads 1 checks/layout/layout.tcl > "$log" 2>&1
status=$?
grep -E '^(cells|utilization|keep-out|layout|FAIL|\[ERROR)' "$log"
summary=$(grep -E '^LAYOUT (PASS|FAIL)' "$log" | tail -n 1)
if [ -z "$summary" ]; then
    tail -n 5 "$log"
    echo "LAYOUT FAIL no result from openroad (status $status), see $log"
    exit 1
fi
echo "$summary; $name"
[ $status -eq 0 ] && [[ $summary == "LAYOUT PASS"* ]]
