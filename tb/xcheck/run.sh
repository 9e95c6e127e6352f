#!/usr/bin/env bash
# Four-state control output check in Icarus
set -euo pipefail

cd "$(dirname "$0")/../.."

design=designs/smx_top.json
work=build/tb/xcheck
mkdir -p "$work"

# Collect the RTL and the macro models
if [ -f "$design" ]; then
  rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
else
  rtl="rtl/common/smx_pkg.sv $(ls rtl/common/*.sv | grep -v smx_pkg.sv) $(ls rtl/tile/*.sv) $(ls rtl/top/*.sv)"
fi
models=$(echo rtl/models/*.sv)

# Elaborate with Yosys first, because Icarus cannot evaluate some constant
# functions of the RTL. The processes become plain muxes and flops, which
# propagate X at least as far as the RTL does.
echo "xcheck: elaborating smx_top with Yosys"
yosys -q -l "$work/yosys.log" -p "read_slang $rtl $models --top smx_top; proc; opt_clean; bwmuxmap; opt_clean; write_verilog -noattr $work/smx_top_elab.v"

echo "xcheck: compiling with Icarus"
iverilog -g2012 -s smx_xcheck_tb -o "$work/smx_xcheck.vvp" "$work/smx_top_elab.v" tb/xcheck/smx_xcheck_tb.sv

echo "xcheck: simulating 200 cycles after reset"
vvp -n "$work/smx_xcheck.vvp" | tee "$work/smx_xcheck.log"
grep -q "^XCHECK PASS" "$work/smx_xcheck.log"
