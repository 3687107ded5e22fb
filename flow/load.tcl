# Libraries, the previous stage and the constraints

source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# Options that a hook adds to a command, none where the hooks leave it out
proc hook_options {hook} {
  if {[info procs ::$hook] eq ""} {
    return {}
  }
  return [::$hook]
}

set build_dir $::env(PD_DIR)
file mkdir [file join $build_dir reports]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {![info exists flow_corners]} {
  set flow_corners {slow}
}
if {[llength $flow_corners] > 1} {
  # The fast libraries lack a few XOR and XNOR arcs of the slow ones, which the timer passes by.
  suppress_message STA 1122
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat [dict get $corner_libs $flow_corners] $macro_libs] {
    read_liberty $lib
  }
}

if {[info exists load_from]} {
  read_db [file join $build_dir $load_from]
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design $design_top
}

source [file join [file dirname [info script]] mode_constraints.tcl]
# A session in one of sign-off's modes reads that mode's constraints itself, after extraction.
if {![info exists load_mode]} {
  read_checked_sdc [list $::env(FLOW_SDC)] constraints
}
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
