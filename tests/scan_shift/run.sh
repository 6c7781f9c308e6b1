#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh   Scan shift simulation of the placed tile or top
# ------------------------------------------------------------------
set -uo pipefail

level=${1:?level tile or top}
tile_odb=${TILE_ODB:?}
top_odb=${TOP_ODB:?}
tile_netlist=${TILE_NETLIST:-}
top_netlist=${TOP_NETLIST:-}
tile_stitch_log=${TILE_STITCH_LOG:?}
top_stitch_log=${TOP_STITCH_LOG:?}
models=${CELL_MODELS:?}
out_dir=${OUT_DIR:?}/$level
time_limit=${TIME_LIMIT:-3600}

fail() {
    echo "scan_shift: $level FAIL, $*"
    exit 1
}

case $level in
    tile|top) ;;
    *) fail "no level $level" ;;
esac

mkdir -p "$out_dir"
rm -f "$out_dir"/*.log "$out_dir"/*.vvp "$out_dir"/*.v

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

# Writes the netlist of a placed database unless one is given
write_netlist() {
    local odb=$1 netlist=$2
    [ -s "$odb" ] || fail "missing $odb"
    PLACED_ODB=$odb NETLIST=$netlist timeout "$time_limit" openroad -no_init -exit -threads 1 \
        tests/scan_shift/write_netlist.tcl > "$out_dir/write_$(basename "$netlist" .v).log" 2>&1 \
        || fail "cannot write the netlist of $odb"
}

if [ -z "$tile_netlist" ]; then
    tile_netlist=$out_dir/fafnir_tile.v
    write_netlist "$tile_odb" "$tile_netlist"
fi
if [ "$level" = top ] && [ -z "$top_netlist" ]; then
    top_netlist=$out_dir/fafnir_cpr.v
    write_netlist "$top_odb" "$top_netlist"
fi

inputs=("$tile_netlist" "$tile_stitch_log")
if [ "$level" = top ]; then
    inputs+=("$top_netlist" "$top_stitch_log")
fi
for file in "${inputs[@]}"; do
    [ -s "$file" ] || fail "missing $file"
done
model_files=("$models"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_RVT_TT_*.v)
for file in "${model_files[@]}"; do
    [ -s "$file" ] || fail "missing cell model $file"
done

# ------------------------------------------------------------------
# Stitched lengths
# ------------------------------------------------------------------

lengths=($(sed -nE 's/^scan stitch: chain ([0-9]+) has ([0-9]+) flops$/\1 \2/p' "$tile_stitch_log" | sort -n | awk '{print $2}'))
[ ${#lengths[@]} -eq 4 ] || fail "the stitching reports ${#lengths[@]} tile chains in $tile_stitch_log, not 4"

scan_flops=$(grep -cE '^ *SDFHx[0-9]_ASAP7_75t_[A-Z]+ ' "$tile_netlist")
stitched=$(( lengths[0] + lengths[1] + lengths[2] + lengths[3] ))
[ "$scan_flops" -eq "$stitched" ] || fail "$scan_flops scan flops in the tile, $stitched stitched"

plusargs=()
if [ "$level" = tile ]; then
    for chain in 0 1 2 3; do
        plusargs+=("+length$chain=${lengths[$chain]}")
    done
    sources=("$tile_netlist")
    defines=()
else
    tiles=$(grep -cE '^ *fafnir_tile ' "$top_netlist")
    [ "$tiles" -eq 16 ] || fail "$tiles tiles in $top_netlist, not 16"
    for chain in 0 1 2 3; do
        plusargs+=("+length$chain=$(( tiles * lengths[chain] ))")
    done

    # Chains 4 and 5 hold the top's own flops. A chain that the top's
    # stitching does not report is expected as unstitched and fails.
    own_stitched=0
    for chain in 4 5; do
        length=$(sed -nE "s/^scan stitch: chain $chain \([a-z_]+\) has ([0-9]+) flops$/\1/p" "$top_stitch_log" | tail -n 1)
        length=${length:-0}
        plusargs+=("+length$chain=$length")
        own_stitched=$(( own_stitched + length ))
    done
    own_flops=$(grep -cE '^ *SDFHx[0-9]_ASAP7_75t_[A-Z]+ ' "$top_netlist")
    [ "$own_flops" -eq "$own_stitched" ] || fail "$own_flops scan flops in the top, $own_stitched stitched"
    sources=("$top_netlist" "$tile_netlist")
    defines=(-DTOP)
fi

# ------------------------------------------------------------------
# Netlists with one flavour
# ------------------------------------------------------------------

# The kit's models exist for RVT only. The LVT and SLVT cells have the
# same function, so the netlist copies are renamed to the RVT cells.
netlists=()
for source in "${sources[@]}"; do
    netlist="$out_dir/$(basename "$source" .v)_rvt.v"
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$source" > "$netlist" || fail "cannot rename $source"
    netlists+=("$netlist")
done

# ------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------

timeout "$time_limit" iverilog -g2012 "${defines[@]}" -o "$out_dir/scan_shift.vvp" \
    tests/scan_shift/scan_shift_tb.sv "${netlists[@]}" "${model_files[@]}" > "$out_dir/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    grep -v 'sorry: ifnone' "$out_dir/compile.log" | head -n 20
    [ $status -eq 124 ] && fail "compile time-out after $time_limit s"
    fail "iverilog exit status $status"
fi

timeout "$time_limit" vvp -n "$out_dir/scan_shift.vvp" "${plusargs[@]}" > "$out_dir/simulation.log" 2>&1
status=$?
grep -E '^(chain|scan_shift)' "$out_dir/simulation.log"
[ $status -eq 124 ] && fail "simulation time-out after $time_limit s"
[ $status -eq 0 ] || fail "vvp exit status $status, log $out_dir/simulation.log"
grep -qE "^scan_shift: $level ([0-9]+) of \1 chains" "$out_dir/simulation.log" || fail "no result in $out_dir/simulation.log"
