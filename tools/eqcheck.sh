#!/bin/bash
# Equivalence of a gate netlist with the RTL, in functional mode
# usage: tools/eqcheck.sh NETLIST WORK_DIR STAGES_DIR RTL_FILES..
set -euo pipefail
tools_dir=$(dirname "$(realpath "$0")")

netlist=$1
work=$2
stages=$3
shift 3
threads=${EQCHECK_THREADS:-8}
budget=${EQCHECK_BUDGET_S:-3000}

# The checker refuses paths through a symbolic link and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

source "$tools_dir/eqcheck_libs.sh"

# Reference and netlist without the scan outputs, which the RTL ties low and layout stitches
gatesyn ref --top trevally_vcs "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v" "$@"
python3 "$tools_dir/drop_output_port.py" scan_out trevally_vcs < "$netlist" > "$work/in/netlist.v"
hints=""
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# scan_en is held low, so every scan flop takes its functional data
write_job "scan_en: 0" "$hints"

cd "$work"
eqcheck --config job.yaml
