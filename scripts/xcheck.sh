#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/verif/xcheck
mkdir -p "$out"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
# Icarus ignores the RTL's assertions (-gno-assertions); the bench runs them under Verilator.
iverilog -g2012 -gno-assertions -o "$out/xcheck.vvp" -s cpr_xcheck_tb "${rtl[@]}" tb/models/*.v tb/cpr_xcheck_tb.sv
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -qx "XCHECK PASS" "$out/xcheck.log"
! grep -q "XCHECK FAIL" "$out/xcheck.log"
