#!/bin/sh
# Usage: tests/units/control.sh
# Lint, unit testbenches, mutants and cell counts of the control units.
set -u

here=$(cd "$(dirname "$0")" && pwd)
result=0

"$here/control_lint.sh" || result=1
for unit in config_parser output_packer coefficient_store capture_buffer; do
    echo "== $unit"
    log=$here/../../build/units/$unit.log
    mkdir -p "$(dirname "$log")"
    "$here/$unit/run.sh" > "$log" 2>&1 || result=1
    grep -v -e '^/.*sorry:' "$log"
done
echo "== mutants"
"$here/control_mutants.sh" || result=1
echo "== cells"
"$here/control_cells.sh" || result=1

if [ $result -eq 0 ]; then
    echo "UNITS PASS"
else
    echo "UNITS FAIL"
fi
exit $result
