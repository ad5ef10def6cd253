#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: $0 [-n NETLIST] cpr_subcarrier DB | cpr_group DB PARTITION_DB" >&2
  exit 2
}

netlist=""
while getopts "n:" option; do
  case $option in
    n) netlist=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 2 ] || usage
level=$1
db=$2
partition_db=${3:-}
case $level in
  cpr_subcarrier) chains=4 ;;
  cpr_group) chains=17; [ -n "$partition_db" ] || usage ;;
  *) usage ;;
esac
for file in "$db" $partition_db $netlist; do
  [ -f "$file" ] || { echo "FAIL scan shift: $file does not exist" >&2; exit 1; }
done

out=${SCAN_DIR:-build/dft/scan_$level}
rm -rf "$out"
mkdir -p "$out"
openroad_run() {
  openroad -exit -no_init -no_splash -threads 1 -log "$out/$1.log" "$2" >/dev/null \
    || { tail -n 20 "$out/$1.log"; echo "FAIL scan shift: $2 stopped" >&2; exit 1; }
}

# partition netlist and chains
sources=()
if [ "$level" = cpr_group ]; then
  DB=$partition_db NETLIST=$out/cpr_subcarrier.v openroad_run partition_netlist scripts/sim_netlist.tcl
  DB=$partition_db CHAINS=4 TABLE=$out/cpr_subcarrier.chains REPORT=$out/cpr_subcarrier_chains.txt \
    openroad_run partition_chains scripts/scan_chains.tcl
  export PARTITION_TABLE=$out/cpr_subcarrier.chains

  # one copy of the partition model serves all four instances, which cuts the build time
  printf '`verilator_config\nno_inline -module "cpr_subcarrier"\n' >"$out/group.vlt"
  sources+=("$out/group.vlt" "$out/cpr_subcarrier.v" tb/models/fakeram_256x64.v)
fi

# level netlist and chains
DB=$db NETLIST=$out/$level.v CELLS=$out/cells.v openroad_run netlist scripts/sim_netlist.tcl
DB=$db CHAINS=$chains TABLE=$out/$level.chains REPORT=$out/${level}_chains.txt \
  openroad_run chains scripts/scan_chains.tcl
cat "$out/${level}_chains.txt"
sources+=("${netlist:-$out/$level.v}")

# shift simulation
defines=()
[ "$level" = cpr_group ] && defines+=(-DGROUP)
if ! verilator --binary --timing -j "${CHECK_THREADS:-3}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb "${defines[@]}" -Mdir "$out/obj" -o scan_shift \
    tb/scan_shift_tb.sv "${sources[@]}" "$out/cells.v" tb/models/asap7_icg.v tb/models/fakeram_256x128.v \
    >"$out/verilator.log" 2>&1; then
  grep -m 20 '%Error' "$out/verilator.log" >&2 || tail -n 20 "$out/verilator.log" >&2
  echo "FAIL scan shift: the bench did not build" >&2
  exit 1
fi
"$out/obj/scan_shift" +chains="$out/$level.chains" | tee "$out/shift.log"

if grep -qE "^$chains passed, 0 failed$" "$out/shift.log"; then
  echo "PASS scan shift $level: $chains chains on $db"
else
  echo "FAIL scan shift $level: $db" >&2
  exit 1
fi
