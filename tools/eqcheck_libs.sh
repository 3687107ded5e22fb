# Kit libraries for the equivalence jobs, copied into $work/in (sets lib_args and lib_list), and the
# job file that both jobs write
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeregfile_64x64.lib" "$lib_dir/fakeregfile_128x64.lib")

lib_list=""
lib_args=()
for lib in "${libs[@]}"; do
  name=$(basename "$lib" .gz)
  case $lib in
    *.gz) gunzip -c "$lib" > "$work/in/$name" ;;
    *) cp "$lib" "$work/in/$name" ;;
  esac
  lib_list="$lib_list'in/$name', "
  lib_args+=(--lib "$lib")
done
lib_list=${lib_list%, }

# $work/job.yaml for in/reference.v against in/netlist.v in functional mode:
# write_job CONSTANTS [LINE ..], with the held inputs as CONSTANTS (scan_en: 0) and each LINE added
# after them
write_job() {
  local constants=$1
  shift
  {
    cat <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'trevally_vcs'
verilog_design2_top: 'trevally_vcs'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_link', 'clk_fab']
control_rule: off
constants: {$constants}
JOB
    printf '%s\n' "$@"
    cat <<JOB
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
  } > "$work/job.yaml"
}
