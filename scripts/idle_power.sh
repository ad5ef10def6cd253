#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: $0 [-i IDLE_PLUSARG] [-s GROUP_SPEF -p PARTITION_SPEF] GROUP_DB PARTITION_DB" >&2
  exit 2
}

idle_plusargs=()
group_spef=""
partition_spef=""
while getopts "i:s:p:" option; do
  case $option in
    i) idle_plusargs+=("$OPTARG") ;;
    s) group_spef=$OPTARG ;;
    p) partition_spef=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 2 ] || usage
if [ -n "$group_spef$partition_spef" ] && { [ -z "$group_spef" ] || [ -z "$partition_spef" ]; }; then
  usage
fi
group_db=$1
partition_db=$2
limit_pct=${IDLE_LIMIT_PCT:-15}
for file in "$group_db" "$partition_db" $group_spef $partition_spef; do
  [ -f "$file" ] || { echo "FAIL idle power: $file does not exist" >&2; exit 1; }
done

out=${POWER_DIR:-build/dft/power}
mkdir -p "$out"
rm -f "$out"/*.saif "$out"/*.log "$out"/*.txt "$out"/*.spef
fail() {
  echo "FAIL idle power: $*" >&2
  exit 1
}
openroad_run() {
  openroad -exit -no_init -no_splash -threads 1 -log "$out/$1.log" "$2" >/dev/null \
    || { tail -n 20 "$out/$1.log"; fail "$2 stopped"; }
}

# Netlists and models replace the old ones only where they differ, so that
# Verilator skips the build when the databases are unchanged.
replace() {
  for file in "$@"; do
    cmp -s "$file.new" "$file" && rm "$file.new" || mv "$file.new" "$file"
  done
}
DB=$partition_db NETLIST=$out/cpr_subcarrier.v.new openroad_run partition_netlist scripts/sim_netlist.tcl
DB=$group_db NETLIST=$out/cpr_group.v.new CELLS=$out/cells.v.new openroad_run netlist scripts/sim_netlist.tcl
replace "$out/cpr_subcarrier.v" "$out/cpr_group.v" "$out/cells.v"

source scripts/escape_spef.sh

# Routed databases are read with the flow's own extraction and the clocks
# propagated through the built trees. Placed ones get parasitics estimated
# from placement and ideal clocks.
if [ -n "$group_spef" ]; then
  escape_spef "$partition_spef" "$out/cpr_subcarrier.spef"
  escape_spef "$group_spef" "$out/cpr_group.spef"
  clocks=propagated
  parasitics="extracted ($group_spef, $partition_spef)"
else
  DB=$partition_db SPEF=$out/estimated.spef openroad_run partition_parasitics scripts/power_parasitics.tcl
  escape_spef "$out/estimated.spef" "$out/cpr_subcarrier.spef"
  DB=$group_db SPEF=$out/estimated.spef openroad_run parasitics scripts/power_parasitics.tcl
  escape_spef "$out/estimated.spef" "$out/cpr_group.spef"
  rm "$out/estimated.spef"
  clocks=ideal
  parasitics="estimated from placement"
fi

# One copy of the partition model serves all four instances, which cuts the
# build time. The trace declarations are built without optimization, since
# they are most of the code and run once.
printf '`verilator_config\nno_inline -module "cpr_subcarrier"\n' >"$out/power.vlt.new"
replace "$out/power.vlt"
verilator --binary --timing --trace-saif -j "${CHECK_THREADS:-3}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1" --top-module power_tb -Mdir "$out/obj" -o power_tb \
  "$out/power.vlt" rtl/cpr_pkg.sv tb/cpr_ring_map_pkg.sv tb/cpr_group_tb.sv tb/idle_power_tb.sv tb/power_window.sv tb/power_tb.sv \
  "$out/cpr_group.v" "$out/cpr_subcarrier.v" "$out/cells.v" \
  tb/models/asap7_icg.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
  >"$out/build.log" 2>&1 || { grep -m 20 '%Error' "$out/build.log" >&2; fail "the bench did not build"; }

# The workload run gives the window of full load. The idle group runs beside
# it from the same reset, and is read over the same window.
"$out/obj/power_tb" +test=workload "${idle_plusargs[@]}" >"$out/workload.log" 2>&1 || true
grep -q '^BENCH PASS' "$out/workload.log" \
  || { grep -m 10 'MISMATCH\|BENCH' "$out/workload.log" >&2; fail "the workload run fails on the netlist"; }
load_start=$(sed -n 's/^FIGURE load_start_ns //p' "$out/workload.log")
load_end=$(sed -n 's/^FIGURE load_end_ns //p' "$out/workload.log")
[ -n "$load_start" ] && [ -n "$load_end" ] || fail "the workload run printed no load window"
for edge in start end; do
  eval time_ns=\$load_$edge
  "$out/obj/power_tb" +test=workload "${idle_plusargs[@]}" +saif="$out/to_$edge.saif" +saif_end_ns="$time_ns" \
    >"$out/to_$edge.log" 2>&1
done
tclsh scripts/saif_window.tcl "$out/to_start.saif" "$out/to_end.saif" "$out/window.saif" power_tb

# Standard-cell power at the typical corner, one session a run. IDLE_SCOPE
# can name the busy copy as the idle one, which must fail.
for run in workload idle; do
  scope=power_tb/$run/dut
  [ "$run" = idle ] && scope=${IDLE_SCOPE:-$scope}
  OUT=$out RUN=$run CLOCKS=$clocks ACTIVITY=$out/window.saif SCOPE=$scope \
    sta -no_init -no_splash -threads 1 -exit scripts/idle_power.tcl >"$out/sta_$run.log" 2>&1 \
    || { tail -n 20 "$out/sta_$run.log"; fail "power analysis of the $run run stopped"; }
  grep -E -A2 '^Annotated' "$out/sta_$run.log" | head -3
  grep -E '^(clock pins|POWER)' "$out/sta_$run.log"
done

full=$(awk '/^POWER workload/ {print $8}' "$out/sta_workload.log")
idle=$(awk '/^POWER idle/ {print $8}' "$out/sta_idle.log")
[ -n "$full" ] && [ -n "$idle" ] || fail "no power figure"
echo "TT corner, $clocks clocks, parasitics $parasitics"
echo "estimate: the SRAM models are typical only, and SRAM power is left out of both figures"
awk -v full="$full" -v idle="$idle" -v limit="$limit_pct" -v start="$load_start" -v end="$load_end" 'BEGIN {
  ratio = 100 * idle / full
  printf "full load %.3f mW (workload, %d to %d ns), idle %.3f mW, idle %.1f%% of full load, limit %s%%\n",
    full * 1e3, start, end, idle * 1e3, ratio, limit
  if (ratio > limit) {
    print "FAIL idle power"
    exit 1
  }
  print "PASS idle power"
}'
