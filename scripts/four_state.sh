#!/usr/bin/env bash
# Four-state Icarus run of trg_top from power-up: no output may be unknown
# once both resets have acted. With --fault the run is made on a copy of the
# RTL whose lock state machine has lost its reset, and must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/four_state
rm -rf "$out"
mkdir -p "$out/rtl"
cp -r rtl/. "$out/rtl/"

if [ "${1:-}" = "--fault" ]; then
    sed -i '/if (!rst_n) begin/{n;s/state <= HUNT;/state <= state;/}' "$out/rtl/tile/trg_tile_lock.v"
    if cmp -s rtl/tile/trg_tile_lock.v "$out/rtl/tile/trg_tile_lock.v"; then
        echo "four_state: the fault was not planted"
        exit 2
    fi
fi

iverilog -g2005 -o "$out/sim" -I "$out/rtl" \
    "$out"/rtl/lib/*.v "$out"/rtl/tile/*.v "$out"/rtl/top/*.v tests/four_state/trg_top_four_state.v \
    > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "four_state: compile failed"; exit 1; }
timeout 1200 vvp -n "$out/sim" > "$out/run.log" 2>&1 || true
cat "$out/run.log"

grep -q '^FOUR-STATE PASS' "$out/run.log"
