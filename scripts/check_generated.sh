#!/usr/bin/env bash
# regenerates the sine tables and the bench cases and compares them with the committed files
set -eu
cd "$(dirname "$0")/.."

out=build/generated
rm -rf "$out"
mkdir -p "$out/cases"

python3 scripts/gen_sine_table.py "$out/cpr_sine_table_pkg.sv"
diff -q rtl/cpr_sine_table_pkg.sv "$out/cpr_sine_table_pkg.sv"

python3 model/test_cpr_model.py
python3 model/gen_cases.py --out "$out/cases"
# tests/cases/layout holds the layout checks' bad inputs, not bench cases
diff -rq -x layout tests/cases "$out/cases"
echo "generated files match their generators"
