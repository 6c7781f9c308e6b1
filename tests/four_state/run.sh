#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh   Four-state simulation of the synthesized top and tile
# ------------------------------------------------------------------
set -uo pipefail

top_netlist=${TOP_NETLIST:?}
tile_netlist=${TILE_NETLIST:?}
models=${CELL_MODELS:?}
out_dir=${OUT_DIR:?}
time_limit=${TIME_LIMIT:-3600}

fail() {
    echo "four_state: FAIL, $*"
    exit 1
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

for file in "$top_netlist" "$tile_netlist"; do
    [ -s "$file" ] || fail "missing $file"
done
model_files=("$models"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_RVT_TT_*.v)
for file in "${model_files[@]}"; do
    [ -s "$file" ] || fail "missing cell model $file"
done
grep -qE '^ *fafnir_tile ' "$top_netlist" || fail "$top_netlist instantiates no tile"
grep -qE '^module fafnir_tile\b' "$tile_netlist" || fail "$tile_netlist holds no module fafnir_tile"

mkdir -p "$out_dir"
rm -f "$out_dir"/*.log "$out_dir"/*.vvp

# ------------------------------------------------------------------
# Netlists with one flavour
# ------------------------------------------------------------------

# The kit's models exist for RVT only. The LVT and SLVT cells have the
# same function, so the netlist copies are renamed to the RVT cells.
netlists=()
for source in "$top_netlist" "$tile_netlist"; do
    netlist="$out_dir/$(basename "$(dirname "$source")")_$(basename "$source" .v)_rvt.v"
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$source" > "$netlist" || fail "cannot rename $source"
    netlists+=("$netlist")
done

# ------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------

timeout "$time_limit" iverilog -g2012 -o "$out_dir/four_state.vvp" \
    tests/four_state/four_state_tb.sv "${netlists[@]}" "${model_files[@]}" > "$out_dir/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    grep -v 'sorry: ifnone' "$out_dir/compile.log" | head -n 20
    [ $status -eq 124 ] && fail "compile time-out after $time_limit s"
    fail "iverilog exit status $status"
fi

timeout "$time_limit" vvp -n "$out_dir/four_state.vvp" > "$out_dir/simulation.log" 2>&1
status=$?
grep -E '^four_state' "$out_dir/simulation.log"
[ $status -eq 124 ] && fail "simulation time-out after $time_limit s"
[ $status -eq 0 ] || fail "vvp exit status $status, log $out_dir/simulation.log"
grep -qE '^four_state: 0 unknown control outputs' "$out_dir/simulation.log" || fail "no result in $out_dir/simulation.log"
