#!/bin/bash
# Equivalence of a gate netlist with an earlier release's RTL, in functional mode
# usage: tools/eqcheck_release.sh NETLIST WORK_DIR COMMIT [OLD=NEW ..]
set -euo pipefail
tools_dir=$(dirname "$(realpath "$0")")

netlist=$1
work=$2
commit=$3
shift 3
threads=${EQCHECK_THREADS:-8}
budget=${EQCHECK_BUDGET_S:-900}

rm -rf "$work"
mkdir -p "$work/in" "$work/rtl"
work=$(realpath "$work")
source "$tools_dir/eqcheck_libs.sh"

# The release's own sources, in its own order
files=$(git show "$commit:design.json" | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')
rtl_files=()
for file in $files; do
  git show "$commit:$file" > "$work/rtl/$(basename "$file")"
  rtl_files+=("$work/rtl/$(basename "$file")")
done
git rev-parse "$commit" > "$work/rtl/commit"

gatesyn ref --top trevally_vcs "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v" "${rtl_files[@]}"

# Register instances take the reference's names, so that the checker pairs the bits of arrays that
# were unpacked in the release and are packed now. Names guide the search and are not believed.
python3 "$tools_dir/drop_output_port.py" scan_out trevally_vcs < "$netlist" |
  python3 "$tools_dir/rename_registers.py" "$work/in/reference.v" "$@" > "$work/in/netlist.v"

# scan_mode is held low too, since it opens every clock gate. Each library clock gate then stands
# for the enable of its flip-flops, which the release built as a hold multiplexer.
write_job "scan_en: 0, scan_mode: 0" "clock_gates: as_enables"

cd "$work"
eqcheck --config job.yaml
