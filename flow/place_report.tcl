# Placed timing per clock, area and congestion

set load_from 4_place.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report_timing.tcl]

set report_dir [file join $build_dir reports]
estimate_parasitics -placement

set summary [open [file join $report_dir place_summary.txt] w]
foreach clock [lsort [lmap clock_object [all_clocks] {get_full_name $clock_object}]] {
  set ends [find_timing_paths -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
  set tns 0.0
  foreach path_end $ends {
    set tns [expr {$tns + [get_property $path_end slack]}]
  }
  set worst [find_timing_paths -path_group $clock -group_path_count 1 -sort_by_slack]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  set line [format "place: %-12s wns %8.1f ps  tns %10.1f ps  failing endpoints %d" $clock $wns $tns [llength $ends]]
  puts $line
  puts $summary $line
  report_checks -path_group $clock -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > [file join $report_dir place_$clock.rpt]
}

# Census of cells, Vt mix and hold buffers
source [file join [file dirname [info script]] .. scripts census.tcl]
foreach line [census_lines [census $block]] {
  puts "place: $line"
  puts $summary "place: $line"
}

set_routing_layers -signal $route_layers -clock $clock_layers
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file [file join $report_dir place_congestion.rpt]
lassign [route_overflow [utl::teeStringEnd]] overflow overflow_h overflow_v
set line "place: global route overflow $overflow (H $overflow_h, V $overflow_v)"
puts $line
puts $summary $line
close $summary
