# Synthesis of trevally_vcs at the slow corner (SS, 0.63 V, 100 C)
# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set threads 8
if {[info exists ::env(SYNTH_THREADS)]} { set threads $::env(SYNTH_THREADS) }
set_thread_count $threads

# Standard cells: RVT and LVT only, so SLVT stays for repair in layout where a path needs it
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Macros last, since the first library sets the time unit (ps) and theirs is in ns
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Every flop must have a scan twin (DFFHQN -> SDFH), so flops with Q only, falling-edge flops and
# the scan cells themselves stay out. Weak x1p/xp cells are barred as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDF* ICG*}

# The clock-gate wrapper instantiates this one
unset_dont_use ICGx2_ASAP7_75t_R

# Registers keep their names, values and polarity, for the checks that pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# All 18 register-file macros stay, as the floorplan places them, also where the RTL reads
# only part of their data
set_design_rules -keep_macros

read_rtl -top trevally_vcs $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Both tie cells of every revision bit stay, also the one whose output is open, so that a metal-only
# change can flip the bit by moving its net to the other cell
set_dont_touch [get_cells {u_cfg.g_revision*.u_revision_bit.u_tie_high u_cfg.g_revision*.u_revision_bit.u_tie_low}]

# Case analysis here cuts only the paths that start at scan_mode, so the reset pins would still reach
# registers, clock-gate enables and outputs through the synchronizers' scan bypass, which is dead
# while scan_mode is 0. Only their paths to the synchronizers' asynchronous pins stay bounded.
set_false_path -from [get_ports {rst_link_n rst_fab_n rst_cfg_n}] -to [all_registers -data_pins]
set_false_path -from [get_ports {rst_link_n rst_fab_n rst_cfg_n}] -to [get_pins -hierarchical *.u_cell/ENA]
set_false_path -from [get_ports {rst_link_n rst_fab_n rst_cfg_n}] -to [all_outputs]

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_netlist $out_dir/trevally_vcs.v
