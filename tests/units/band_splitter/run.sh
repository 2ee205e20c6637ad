#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
build=build/units/band_splitter
mkdir -p $build
python3 tests/units/band_splitter/check.py /dev/null > /dev/null || true
iverilog -g2012 -o $build/sim -s tb_band_splitter -y rtl tests/units/band_splitter/tb_band_splitter.v rtl/band_splitter.v
vvp -n $build/sim > $build/out.txt
python3 tests/units/band_splitter/check.py $build/out.txt
