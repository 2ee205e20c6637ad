#!/bin/bash
# rounds of the threshold-voltage eco on the eco variant's routed database: every mode at the slow and
# the fast corner in sessions side by side, then the swaps, until no path fails, no tree spreads over
# the skew target and no slew is over its limit, or the rounds run out
#   eco_rounds.sh ROUNDS RESULTS REPORTS SKEW_TARGET_PS
set -u
rounds=$1
results=$2
reports=$3
skew_target=$4
modes="wide narrow shift"
corners="slow fast"
mkdir -p "$reports"

for round in $(seq 1 "$rounds"); do
    pids=()
    for mode in $modes; do
        for corner in $corners; do
            make --no-print-directory eco-timing FLOW_VARIANT=eco NUM_CORES=2 MODE=$mode CORNER_NAME=$corner \
                MODE_TIMING_ODB="$results/5_2_route.odb" SPEF="$results/5_2_route.spef" \
                TIMING_OUT="$reports/timing_${round}_${mode}_$corner.txt" \
                > "$reports/timing_${round}_${mode}_$corner.log" 2>&1 &
            pids+=($!)
        done
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || { echo "eco: a timing session of round $round failed, see $reports"; exit 1; }
    done

    files=$(ls "$reports"/timing_${round}_*.txt | tr '\n' ' ')
    count=$(echo $files | wc -w)
    [ "$count" -eq $(( $(echo $modes | wc -w) * $(echo $corners | wc -w) )) ] \
        || { echo "eco: round $round wrote $count timing files, not one per mode and corner"; exit 1; }
    for file in $files; do
        grep -q '^worst min' "$file" || { echo "eco: $file is incomplete"; exit 1; }
        grep -q '^tree ' "$file" || { echo "eco: $file has no register arrivals"; exit 1; }
        spreads=$(awk '$1 == "tree" { printf "%s %.1f ps, ", $2, $4 - $3 }' "$file")
        echo "eco round $round: $(basename "$file" .txt): $(grep -c '^path max' "$file") setup and $(grep -c '^path min' "$file") hold paths failing, $(grep -c '^slew' "$file") slew drivers, register skew ${spreads}$(grep '^worst' "$file" | tr '\n' ' ')"
    done
    wide_trees=$(cat $files | awk -v target="$skew_target" '$1 == "tree" && $4 - $3 > target' | wc -l)
    if ! grep -q -e '^path' -e '^slew' $files && [ "$wide_trees" -eq 0 ]; then
        echo "eco: no failing path or slew, and no tree over the skew target of $skew_target ps, after $((round - 1)) rounds of swaps"
        exit 0
    fi
    # what the swaps leave is judged by sign-off
    if [ "$round" -eq "$rounds" ]; then
        echo "eco: paths, slews or register skew still fail after $((round - 1)) rounds of swaps"
        exit 0
    fi
    make --no-print-directory eco-swap FLOW_VARIANT=eco ECO_ODB="$results/5_2_route.odb" ECO_TIMING="$files" \
        ECO_SKEW_TARGET="$skew_target" \
        > "$reports/swap_$round.log" 2>&1 || { tail -20 "$reports/swap_$round.log"; exit 1; }
    summary=$(grep '^eco: [0-9]* cells slower' "$reports/swap_$round.log")
    [ -n "$summary" ] || { echo "eco: no summary in $reports/swap_$round.log"; exit 1; }
    echo "$summary"
    if echo "$summary" | grep -q '^eco: 0 cells slower for hold, 0 faster for setup, 0 faster for slew, 0 for skew'; then
        echo "eco: no cell left to swap after round $round"
        exit 0
    fi
done
