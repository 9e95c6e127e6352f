#!/usr/bin/env bash
# Scan shift simulation of the tile and the top
set -euo pipefail

cd "$(dirname "$0")/../.."

case "${1:-all}" in
  tile) levels="smx_tile" ;;
  top) levels="smx_top" ;;
  all) levels="smx_tile smx_top" ;;
  *) echo "usage: tb/scan/run.sh [tile|top|all]" >&2; exit 2 ;;
esac

tile_odb=${SCAN_TILE_ODB:-build/smx_tile/final.odb}
top_odb=${SCAN_TOP_ODB:-build/smx_top/final.odb}
work_root=build/scan_sim
threads=4
models="tb/scan/cells/ICGx1_ASAP7_75t_R.v rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv"
slice_mode=""
if [ "${SCAN_FULL:-0}" = 1 ]; then
  slice_mode="--full"
fi

# Write one level's netlist and chain list, then turn it into Verilog of
# Liberty functions, sliced to the scan path unless SCAN_FULL=1
prepare() {
  local level=$1 odb=$2 dir=$3 fault=$4
  shift 4
  mkdir -p "$dir"
  if [ ! -f "$odb" ]; then
    echo "scan: FAIL $level: database $odb is missing"
    return 1
  fi
  echo "scan: $level: writing the netlist from $odb"
  if ! SCAN_LEVEL=$level SCAN_WORK=$dir SCAN_ODB=$odb SCAN_BREAK=$fault \
      openroad -no_init -no_splash -threads $threads -python -exit tb/scan/netlist.py > "$dir/netlist.log" 2>&1; then
    grep -E "netlist:|Error|ERROR|Traceback" "$dir/netlist.log" | tail -5
    echo "scan: FAIL $level: the netlist step failed, see $dir/netlist.log"
    return 1
  fi
  grep "^netlist:" "$dir/netlist.log"
  local model_args=""
  for model in $models "$@"; do
    model_args="$model_args --model $model"
  done
  python3 tb/scan/slice_netlist.py "$dir/$level.v" "$dir/${level}_sim.v" $model_args --root scan_out $slice_mode
}

# Run one level
run_level() {
  local level=$1 dir=$work_root/$level
  local define="" netlists="" lengths=""
  local start=$SECONDS
  local status=0
  rm -rf "$dir"
  mkdir -p "$dir"

  # Netlists and the chain lengths that the databases give
  if [ "$level" = smx_tile ]; then
    prepare smx_tile "$tile_odb" "$dir" "${SCAN_BREAK:-}" || status=1
    [ -f "$dir/smx_tile_sim.v" ] || return 1
    netlists="$dir/smx_tile_sim.v"
    while read -r index flops blocks inverters; do
      lengths="$lengths +length$index=$flops +inverters$index=$inverters"
    done < "$dir/chains.txt"
  else
    prepare smx_tile "$tile_odb" "$dir/tile" "" || return 1
    prepare smx_top "$top_odb" "$dir" "${SCAN_BREAK:-}" "$dir/tile/smx_tile_sim.v" || status=1
    [ -f "$dir/smx_top_sim.v" ] || return 1
    define="-DSCAN_TOP"
    netlists="$dir/smx_top_sim.v $dir/tile/smx_tile_sim.v"

    # Add the tile chains that each top chain crosses
    while read -r index flops blocks inverters; do
      read -r _ tile_flops _ tile_inverters <<< "$(grep "^$index " "$dir/tile/chains.txt")"
      lengths="$lengths +length$index=$((flops + blocks * tile_flops))"
      lengths="$lengths +inverters$index=$((inverters + blocks * tile_inverters))"
    done < "$dir/chains.txt"
  fi

  # Build the bench with Verilator
  echo "scan: $level: building the bench with Verilator on $threads threads"
  if ! verilator --binary --timing -j $threads --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
      -Wno-TIMESCALEMOD $define --top-module smx_scan_tb -Mdir "$dir/obj" \
      tb/scan/smx_scan_tb.sv $netlists $models > "$dir/build.log" 2>&1; then
    grep -E "%Error" "$dir/build.log" | head -5
    echo "scan: FAIL $level: Verilator failed, see $dir/build.log"
    return 1
  fi
  grep "Walltime" "$dir/build.log" | sed "s/^- Verilator:/scan: $level: Verilator/"

  # Shift twice from different power-up states
  for seed in 1 2; do
    local reference=""
    if [ $seed = 2 ]; then
      reference="+reference=$dir/trace_1.txt"
    fi
    echo "scan: $level: simulating from power-up state $seed"
    if ! "$dir/obj/Vsmx_scan_tb" +level=$level $lengths +trace="$dir/trace_$seed.txt" $reference \
        +verilator+rand+reset+2 +verilator+seed+$seed 2>&1 | tee "$dir/sim_$seed.log" | grep "^scan:"; then
      tail -5 "$dir/sim_$seed.log"
      echo "scan: FAIL $level: the simulation stopped, see $dir/sim_$seed.log"
      return 1
    fi
    grep -q "^scan: PASS" "$dir/sim_$seed.log" || status=1
  done

  echo "scan: $level: done in $((SECONDS - start)) s"
  return $status
}

failed=""
for level in $levels; do
  run_level "$level" || failed="$failed $level"
done
if [ -n "$failed" ]; then
  echo "scan: FAIL$failed"
  exit 1
fi
echo "scan: PASS $levels"
