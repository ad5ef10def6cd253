#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

for tool in iverilog vvp; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL $tool not found"
        exit 1
    fi
done

out=build/verif/ring_reset
mkdir -p "$out"

delays=(0 100 300 600)
cases=3

# Icarus ignores the RTL's assertions (-gno-assertions), so only the outputs decide.
run_bench() {
    local name=$1
    local node=$2
    local log=$out/$name.log
    : >"$log"
    for delay in "${delays[@]}"; do
        if ! iverilog -g2012 -gno-assertions -P cpr_ring_reset_tb.FLAG_DELAY_PS="$delay" \
            -o "$out/$name-$delay.vvp" -s cpr_ring_reset_tb \
            rtl/cpr_pkg.sv rtl/cpr_sync.sv rtl/cpr_reset_sync.sv rtl/cpr_handshake.sv \
            rtl/cpr_core_config.sv "$node" tb/cpr_ring_map_pkg.sv tb/cpr_ring_reset_tb.sv >"$out/$name-$delay.compile.log" 2>&1; then
            cat "$out/$name-$delay.compile.log"
            echo "FAIL $name bench does not compile at flag delay $delay ps"
            return 1
        fi
        if ! vvp -n "$out/$name-$delay.vvp" | grep -v '\$finish called' >>"$log"; then
            echo "FAIL $name bench did not run at flag delay $delay ps"
            return 1
        fi
    done
}

count() {
    grep -cE "^$1 " "$2"
}

# design as frozen
run_bench rtl rtl/cpr_ring_node.sv || exit 1
cat "$out/rtl.log"
expected=$((cases * ${#delays[@]}))
results=$(count "(PASS|FAIL)" "$out/rtl.log")
if [ "$results" -ne "$expected" ]; then
    echo "FAIL $results result lines instead of $expected"
    exit 1
fi
status=0
if [ "$(count FAIL "$out/rtl.log")" -ne 0 ]; then
    status=1
fi

# the same bench must fail on a node that takes ring words during its own
# reset. the mutated copy stays outside the checkout.
mutant=$(mktemp -d)
trap 'rm -rf "$mutant"' EXIT
sed 's/assign accepted = armed & ring_in_valid & !rst;/assign accepted = armed \& ring_in_valid;/' \
    rtl/cpr_ring_node.sv >"$mutant/cpr_ring_node.sv"
if cmp -s rtl/cpr_ring_node.sv "$mutant/cpr_ring_node.sv"; then
    echo "FAIL no reset term found in the ring node's accepted, so no mutant was built"
    exit 1
fi

run_bench mutant "$mutant/cpr_ring_node.sv" || exit 1
grep -E "^(PASS|FAIL) " "$out/mutant.log" | sed 's/^/mutant: /'
results=$(count "(PASS|FAIL)" "$out/mutant.log")
caught=$(count FAIL "$out/mutant.log")
if [ "$results" -ne "$expected" ]; then
    echo "FAIL mutant gave $results result lines instead of $expected"
    exit 1
fi
if [ "$caught" -gt 0 ]; then
    echo "PASS mutant caught: $caught of $results cases fail without the reset term in accepted"
else
    echo "FAIL mutant not caught: every case passes without the reset term in accepted"
    status=1
fi

exit $status
