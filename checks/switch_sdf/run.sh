#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/checks/switch_sdf
results=$root/build/aci/results/asap7/aci/base
netlist=""
database=""
corner=WC
sdf=""
parts=4
jobs=2
plusargs=()
started=$(date +%s)

usage() {
    echo "usage: $0 [NETLIST.v | DATABASE.odb] [--odb DATABASE] [--netlist NETLIST] [--sdf FILE] [--fast] [--parts N] [--jobs N] [+naive] [+no_feedback] [+switches=N] [+phases=N] [+sweep_steps=N] [+tolerance=PS] [+seed=N]"
}

while [ $# -gt 0 ]; do
    case $1 in
        --odb) database=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --fast) corner=BC; shift ;;
        --sdf) sdf=$2; shift 2 ;;
        --parts) parts=$2; shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        +*) plusargs+=("$1"); shift ;;
        -*) usage; echo "SWITCH SDF FAIL bad arguments"; exit 1 ;;
        *.odb) database=$1; shift ;;
        *) netlist=$1; shift ;;
    esac
done

fail() {
    echo "SWITCH SDF FAIL $*"
    exit 1
}

# netlist and database of one run: the database beside the netlist, or a netlist written from the database
if [ -z "$netlist" ] && [ -z "$database" ]; then
    netlist=$results/6_final.v
fi
if [ -n "$netlist" ] && [ -z "$database" ] && [ -z "$sdf" ]; then
    database=${netlist%.v}.odb
fi
source=${database:-$netlist}
stem=$(basename "${source%.*}")
run=$(echo "/$source" | sed -n 's#.*/build/\([^/]*\)/results/.*#\1#p')
naive=""
[[ " ${plusargs[*]} " == *" +naive "* ]] && naive=_naive
[[ " ${plusargs[*]} " == *" +no_feedback "* ]] && naive=${naive}_no_feedback
build=$root/build/chk/switch_sdf/${run:+${run}_}${stem}_$corner$naive
mkdir -p "$build"
for file in ${netlist:+"$netlist"} ${database:+"$database"} ${sdf:+"$sdf"}; do
    [ -s "$file" ] || fail "no file $file"
done
[[ $parts =~ ^[1-8]$ ]] || fail "parts must be 1 to 8"
[[ $jobs =~ ^[1-8]$ ]] || fail "jobs must be 1 to 8"
for tool in python3 iverilog vvp openroad; do
    command -v $tool > /dev/null || fail "no $tool"
done
cd "$root" || fail "no $root"

# sdf of the whole block at the slow corner (fast with --fast), from the spef when there is one
if [ -z "$sdf" ] || [ -z "$netlist" ]; then
    [ -n "$database" ] || fail "no database for the sdf"
    libs=$(make -s --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk FLOW_HOME="$FLOW_HOME" \
        print-${corner}_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //' | tr '\n' ' ')
    [ -n "${libs// /}" ] || fail "no liberty files from the platform"
    spef=${database%.odb}.spef
    [ -s "$spef" ] || spef=""
    written=""
    if [ -z "$netlist" ]; then
        netlist=$build/$stem.v
        written=$netlist
    fi
    timed=""
    if [ -z "$sdf" ]; then
        sdf=$build/${stem}_$corner.sdf
        timed=$sdf
    fi
    CHECK_ODB=$database CHECK_LIBS=$libs CHECK_SPEF=$spef CHECK_SDF=$timed CHECK_NETLIST=$written \
        timeout 1800 openroad -exit -no_init -threads 1 "$here/write_sdf.tcl" > "$build/write_sdf.log" 2>&1
    [ $? -eq 0 ] && [ -s "$sdf" ] && [ -s "$netlist" ] \
        || { grep -E 'ERROR|Error' "$build/write_sdf.log" | head -n 5; fail "no sdf, see $build/write_sdf.log"; }
fi
parasitics=$(sed -n 's/^PARASITICS //p' "$build/write_sdf.log" 2> /dev/null)

# the full netlist ran over 19 minutes in icarus, so the bench gets the clock cone alone: the mux and its
# synchronizers, the core reset synchronizer, the tree from u_clock_mux.u_or/Y to the leaf nets, one
# register per leaf and whatever drives them back to the ports. the bench holds the tree's clock gates
# on and feeds the leaf registers' data. the sdf is written for the whole block, so kept cells and wires
# keep their delays under full load.
python3 "$here/cut.py" "$netlist" "$build/cone.v" "$build/leaves.vh" "$build/cone.json" > "$build/cut.log" 2>&1 \
    || { cat "$build/cut.log"; fail "clock cone not cut from $netlist"; }
python3 "$here/sdf.py" "$sdf" "$build/cone.json" "$build/cone.sdf" > "$build/sdf.log" 2>&1 \
    || { cat "$build/sdf.log"; fail "sdf does not fit the netlist"; }
python3 "$root/checks/common/netlist.py" "$build/cells.v" "$build/cone.v" --timescale 1ps/1fs > "$build/models.log" 2>&1 \
    || { cat "$build/models.log"; fail "cell models not generated"; }
cone=$(head -n 1 "$build/cut.log")
annotated=$(tail -n 1 "$build/sdf.log")

iverilog -g2005 -gspecify -ginterconnect -I "$build" -o "$build/tb.vvp" -s tb_switch_sdf "$here/tb_switch_sdf.v" \
    "$here/pulse_check.v" "$build/cells.v" "$build/cone.v" > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -v 'sorry: ifnone with an edge-sensitive path' "$build/compile.log" | grep -q -i error; then
    head -20 "$build/compile.log"
    fail "compile, see $build/compile.log"
fi

# the cases are shared out over parts, at most jobs of them at once
pids=()
for ((part = 0; part < parts; part++)); do
    while [ "$(jobs -pr | wc -l)" -ge "$jobs" ]; do
        sleep 1
    done
    timeout 1200 vvp -n "$build/tb.vvp" +sdf="$build/cone.sdf" +part=$part +parts=$parts "${plusargs[@]}" \
        > "$build/sim_$part.log" 2>&1 &
    pids+=($!)
done
result=0
for ((part = 0; part < parts; part++)); do
    wait "${pids[$part]}" || { echo "part $part ended with status $?"; result=1; }
done

for ((part = 0; part < parts; part++)); do
    log=$build/sim_$part.log
    grep -e '^error at' -e '^switch run' -e ': FAIL' "$log" | head -n 12
    tail -n 3 "$log" | grep -q '^SWITCH BENCH PASS' || result=1
    grep -q '^figures ' "$log" || fail "part $part left no figures, see $log"
    grep '^figures ' "$log" | awk '{ exit NF != 33 }' || fail "part $part figures not read, see $log"
done

# an sdf that does not fit leaves cells without delays
grep -h -m 5 -e 'SDF' -e '^ERROR' "$build"/sim_*.log
unmatched=$(cat "$build"/sim_*.log | grep -c -e 'SDF' -e '^ERROR')

figure=$(grep -h '^figures ' "$build"/sim_*.log | awk '
    function low(a, b) { return a < b ? a : b }
    function high(a, b) { return a > b ? a : b }
    NR == 1 { for (i = 9; i <= 24; i++) v[i] = $i }
    { for (i = 2; i <= 8; i++) n[i] += $i
      for (i = 9; i <= 12; i++) v[i] = high(v[i], $i)
      for (i = 13; i <= 23; i += 2) v[i] = low(v[i], $i)
      for (i = 14; i <= 16; i += 2) v[i] = low(v[i], $i)
      for (i = 18; i <= 24; i += 2) v[i] = high(v[i], $i)
      pulses += $25; leaves = $26; followed = $27; captures += $28
      m1 = NR == 1 ? $29 : low(m1, $29); m2 = NR == 1 ? $30 : low(m2, $30)
      after = high(after, $31); before_cases += $32; after_cases += $33 }
    END { printf "%d of %d cases pass: %d switches wide to narrow, %d narrow to wide, %d reversals, second request swept from the first request to 3 adc_n cycles past the first switch (%d switched: %d second requests before its completion, %d after), %d errors; ", n[7] - n[6], n[7], n[2], n[3], n[4], n[5], before_cases, after_cases, n[8]
          printf "worst completion %.2f adc_n cycles wide to narrow, %.2f narrow to wide, first switch of a reversal %.2f, return %.2f, switch after a switch %.2f (limit 8); ", v[9], v[10], v[11], v[12], after
          printf "shortest phase at the mux output high %.1f low %.1f ps, at the leaves high %.1f low %.1f ps, ", v[13], v[14], v[15], v[16]
          printf "smallest margin to a pin minimum (steady wide phase less 25 ps) high %.1f low %.1f ps; ", m1, m2
          printf "high wide %.1f to %.1f ps (steady %.1f to %.1f), high narrow %.1f to %.1f ps (steady %.1f to %.1f); ", v[21], v[22], v[17], v[18], v[23], v[24], v[19], v[20]
          printf "%d pulses at u_clock_mux.u_or/Y, %d leaves, %d leaf registers took %d samples", pulses, leaves, followed, captures }')
elapsed=$(( $(date +%s) - started ))
figure="$figure; $cone; $annotated, $unmatched sdf errors; ${run:+${run}_}$stem at $corner${parasitics:+ ($parasitics)}; ${elapsed} s"
[ "$unmatched" -eq 0 ] || fail "$unmatched sdf errors; $figure"
[ $result -eq 0 ] || fail "$figure"
echo "SWITCH SDF PASS $figure"
