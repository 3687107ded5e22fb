#!/usr/bin/env bash
# Scan shift simulation of a netlist: scan_shift.sh NETLIST WORK_DIR
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: scan_shift.sh NETLIST WORK_DIR"
  exit 2
fi
netlist=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${SCAN_THREADS:-4}
chains=${SCAN_CHAINS:-8}
# The netlist's top module, and a bench that instantiates it under that name
top=${SCAN_TOP:-trevally_vcs}
bench=${SCAN_BENCH:-$root/tests/scan_shift_tb.sv}

if [ ! -f "$netlist" ]; then
  echo "scan: no netlist $netlist"
  echo "SCAN FAIL"
  exit 1
fi
mkdir -p "$work"

# Expected lengths and polarities from the netlist itself
lef_dir=$flow_home/platforms/asap7/lef
python3 "$root/scripts/scan_chains.py" "$netlist" --top "$top" --chains "$chains" \
  --lef "$lef_dir"/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef "$lef_dir"/fakeregfile_{64x64,128x64}.lef \
  --plusargs "$work/chains.args" || { echo "SCAN FAIL"; exit 1; }

# Cell models: the kit's RVT models of logic cells, with LVT and SLVT names that instantiate them,
# and flops and clock gates of every flavor written afresh
model_dir=$flow_home/platforms/asap7/verilog/stdcell
models=()
for group in AO INVBUF OA SIMPLE; do
  models+=("$model_dir"/asap7sc7p5t_${group}_RVT_TT_201020.v)
done
models+=("$model_dir"/empty.v)
python3 "$root/scripts/cell_aliases.py" "$work/cell_aliases.v" "${models[@]}" \
  "$model_dir"/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Build
rm -rf "$work/obj"
if ! verilator --binary --timing -j "$threads" --Mdir "$work/obj" --top-module scan_shift_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
    --x-initial unique --x-assign unique \
    --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "${models[@]}" "$work/cell_aliases.v" \
    "$root/tb/models/fakeregfile_64x64.sv" "$root/tb/models/fakeregfile_128x64.sv" \
    "$netlist" "$bench" > "$work/build.log" 2>&1; then
  grep -E "%Error" "$work/build.log" | head -n 20
  echo "SCAN FAIL"
  exit 1
fi

# Shift from a random start
set +e
"$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 \
  $(cat "$work/chains.args") > "$work/run.log" 2>&1
status=$?
set -e
grep -E "^(scan|SCAN)" "$work/run.log"
if [ $status -ne 0 ] || [ "$(grep -E '^SCAN (PASS|FAIL)' "$work/run.log" | tail -n 1)" != "SCAN PASS" ]; then
  tail -n 5 "$work/run.log"
  echo "SCAN FAIL"
  exit 1
fi
