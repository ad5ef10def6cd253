#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: $0 timing|clocks|active" >&2
  exit 2
}

[ $# -eq 1 ] || usage
check=$1
case $check in
  timing) sessions="func:SS func:FF shift:SS shift:FF"; script=scripts/flat_timing.tcl ;;
  clocks) sessions="func:SS func:FF"; script=scripts/clock_hierarchy.tcl ;;
  active) sessions="func:SS"; script=scripts/active_timing.tcl ;;
  *) usage ;;
esac

export TOP_NETLIST=${TOP_NETLIST:-build/cpr_group/final.v}
export PARTITION_NETLIST=${PARTITION_NETLIST:-build/cpr_subcarrier/views/cpr_subcarrier.v}
top_spef=${TOP_SPEF:-build/cpr_group/final.spef}
partition_spef=${PARTITION_SPEF:-build/cpr_subcarrier/views/cpr_subcarrier_SS.spef}
sdc_dir=${SDC_DIR:-constraints/cpr_group}
export OUT=${FLAT_OUT:-build/flat}
mkdir -p "$OUT"
fail() {
  echo "FAIL $check: $*" >&2
  exit 1
}
for file in "$TOP_NETLIST" "$PARTITION_NETLIST" "$top_spef" "$partition_spef"; do
  [ -f "$file" ] || fail "$file does not exist"
done

source scripts/escape_spef.sh
export TOP_SPEF=$OUT/${check}_cpr_group.spef
export PARTITION_SPEF=$OUT/${check}_cpr_subcarrier.spef
escape_spef "$top_spef" "$TOP_SPEF"
escape_spef "$partition_spef" "$PARTITION_SPEF"

# one corner a session, one thread each, all sessions at once
pids=()
for session in $sessions; do
  mode=${session%:*}
  corner=${session#*:}
  log=$OUT/${check}_${mode}_$corner.log
  (
    start=$(date +%s)
    status=0
    MODE=$mode CORNER=$corner SDC=$sdc_dir/$mode.sdc \
      sta -no_init -no_splash -threads 1 -exit "$script" >"$log" 2>&1 || status=$?
    echo "session $mode $corner: $(($(date +%s) - start)) s, exit $status" >>"$log"
    exit $status
  ) &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

for session in $sessions; do
  log=$OUT/${check}_${session%:*}_${session#*:}.log
  grep -v '^Warning' "$log" | grep -v '^ *$' || true
done
rm -f "$TOP_SPEF" "$PARTITION_SPEF"
[ $status -eq 0 ] || fail "see $OUT/${check}_*.log"
echo "PASS $check"
