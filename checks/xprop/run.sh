#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$root/build/aci/results/asap7/aci/base/6_final.v
memories=$root/tests/units/common/fakeram_models.v
levels="rtl netlist"
plusargs=()

while [ $# -gt 0 ]; do
    case $1 in
        --rtl-only) levels=rtl; shift ;;
        --netlist-only) levels=netlist; shift ;;
        --no-reset) plusargs+=(+no_reset); shift ;;
        -*) echo "usage: $0 [NETLIST] [--rtl-only | --netlist-only] [--no-reset]"; echo "XPROP FAIL bad arguments"; exit 1 ;;
        *) netlist=$1; shift ;;
    esac
done

fail() {
    echo "XPROP FAIL $*"
    exit 1
}

for tool in python3 iverilog vvp; do
    command -v $tool > /dev/null || fail "no $tool"
done

run=$(echo "/$netlist" | sed -n 's#.*/build/\([^/]*\)/results/.*#\1#p')
name=${run:+${run}_}$(basename "$netlist" .v)
builds=$root/build/chk/xprop
declare -A place=([rtl]=$builds/rtl [netlist]=$builds/$name)

# one build per level; the rtl takes the library cells it instantiates from the kit
for level in $levels; do
    build=${place[$level]}
    mkdir -p "$build"
    if [ $level = rtl ]; then
        sources=("$root"/rtl/*.v)
        models=(--masters $(grep -h -o '\b[A-Za-z0-9]*_ASAP7_75t_S\?[RL]\b' "${sources[@]}" | sort -u))
    else
        [ -s "$netlist" ] || fail "no netlist $netlist"
        sources=("$netlist")
        models=("$netlist" --flop-delay 10)
    fi
    python3 "$root/checks/common/netlist.py" "$build/cells.v" "${models[@]}" --others "$memories" > "$build/models.log" 2>&1 \
        || { cat "$build/models.log"; fail "$level cell models not generated"; }
    iverilog -g2005 -o "$build/tb.vvp" -s tb_xprop "$root/checks/xprop/tb_xprop.v" "$build/cells.v" "${sources[@]}" "$memories" \
        > "$build/compile.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || grep -v 'sorry: ifnone with an edge-sensitive path' "$build/compile.log" | grep -q -i error; then
        head -20 "$build/compile.log"
        fail "$level compile, see $build/compile.log"
    fi
done

# both starts of each level side by side
pids=()
for level in $levels; do
    for start in wide narrow; do
        build=${place[$level]}
        args=("${plusargs[@]}")
        [ $start = narrow ] && args+=(+narrow)
        timeout 3600 vvp -n "$build/tb.vvp" "${args[@]}" > "$build/$start.log" 2>&1 &
        pids+=($!)
    done
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

result=0
runs=0
checks=0
for level in $levels; do
    for start in wide narrow; do
        log=${place[$level]}/$start.log
        summary=$(grep '^xprop run:' "$log")
        echo "$level: ${summary:-no summary in $log}"
        grep '^error' "$log"
        if [ -z "$summary" ] || ! tail -n 3 "$log" | grep -q '^XPROP BENCH PASS'; then
            result=1
        else
            runs=$((runs + 1))
            checks=$((checks + $(echo "$summary" | sed -E 's/.* ([0-9]+) checks,.*/\1/')))
        fi
    done
done

figure="$runs of $(( $(echo $levels | wc -w) * 2 )) runs clean ($levels, wide and narrow starts), $checks output samples of backoff_code, backoff_strobe, smp_valid, cfg_ready"
[[ $levels == *netlist* ]] && figure="$figure; $name"
[ $result -eq 0 ] || fail "$figure"
echo "XPROP PASS $figure"
