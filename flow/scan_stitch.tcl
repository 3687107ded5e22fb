# Scan chains by location, each inside one clock domain

proc driving_iterm {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows buffers and inverters back from a pin to the cell that makes its value.
proc source_inst {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driving_iterm [$iterm getNet]]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[$master isSequential] || [llength $inputs] != 1} {
      return $inst
    }
    set iterm [lindex $inputs 0]
  }
  return NULL
}

# Clock domain of each scan flop
set clock_order {clk_cfg clk_link clk_fab}
set domain_of [dict create]
foreach clock [lreverse $clock_order] {
  foreach inst [all_registers -clock [get_clocks $clock] -cells] {
    dict set domain_of [[sta::sta_to_db_inst $inst] getName] $clock
  }
}

# Spare flops have their clock tied off and stay out of the chains.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    if {[string match $spares(prefix)* $name]} {
      continue
    }
    if {![dict exists $domain_of $name]} {
      error "scan: $name has no clock"
    }
    lappend flops $inst
  }
}

# First stages of synchronizers: a flop whose data cone reaches a register of an
# asynchronous clock group within a few gates.
proc clock_group {clock} {
  foreach group $::scan(clock_groups) {
    if {$clock in $group} {
      return $group
    }
  }
  return $clock
}

proc crossing_source {inst domain_of} {
  set own [clock_group [dict get $domain_of [$inst getName]]]
  set frontier [list [$inst findITerm D]]
  set seen [dict create]
  for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach iterm $frontier {
      set driver [driving_iterm [$iterm getNet]]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set source_name [$source getName]
      if {[dict exists $seen $source_name]} {
        continue
      }
      dict set seen $source_name 1
      if {[[$source getMaster] isSequential]} {
        if {[dict exists $domain_of $source_name]
            && [clock_group [dict get $domain_of $source_name]] ne $own} {
          return $source
        }
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  return NULL
}

set second_stage_of [dict create]
set first_stages {}
foreach inst $flops {
  if {[crossing_source $inst $domain_of] ne "NULL"} {
    lappend first_stages [$inst getName]
  }
}
# A first stage that loads a register of another clock straight is the sending register of
# that register's own synchronizer, such as an error bit that a clear from clk_cfg also writes, so
# only a register of the same clock counts as its second stage.
foreach inst $flops {
  set source [source_inst [$inst findITerm D]]
  if {$source eq "NULL" || [$source getName] ni $first_stages} {
    continue
  }
  if {[dict get $domain_of [$source getName]] eq [dict get $domain_of [$inst getName]]} {
    dict set second_stage_of [$source getName] [$inst getName]
  }
}
puts "scan: [llength $first_stages] synchronizer first stages, [dict size $second_stage_of] with a second stage"

# Units to order: a first stage travels with its second stage.
set paired {}
dict for {first second} $second_stage_of {
  lappend paired $second
}
set units_of [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {$name in $paired} {
    continue
  }
  set unit [list $name]
  if {[dict exists $second_stage_of $name]} {
    lappend unit [dict get $second_stage_of $name]
  }
  lassign [$inst getLocation] x y
  # With the scan ports on the east edge the plan is turned, so that the strips run east to west
  # and both ends of a chain sit near that edge.
  if {$scan(port_edge) eq "east"} {
    lassign [list $y [expr {-$x}]] x y
  } elseif {$scan(port_edge) ne "south"} {
    error "scan: chains end on the south or east edge, not $scan(port_edge)"
  }
  dict lappend units_of [dict get $domain_of $name] [list $x $y $unit]
}

# Chains per domain, as the scan port constraints expect them
set chains_of [dict create]
foreach clock $scan(chain_clocks) {
  dict incr chains_of $clock
}
dict for {domain units} $units_of {
  if {![dict exists $chains_of $domain]} {
    error "scan: no chain for the flops of $domain"
  }
}

# Each domain is cut into vertical strips of equal count; a chain climbs the west half of
# its strip and comes down the east half, so both ends sit near the south edge. Each half is run
# in narrow columns, up and down in turn, so that a chain stays inside a leaf clock cluster for
# longer: in a half strip 9 um wide sorted by height alone, half of the hops crossed into another
# leaf cluster, and those took nearly all of the scan path's hold buffers.
proc serpentine {units columns rising} {
  set units [lsort -integer -index 0 $units]
  set per_column [expr {int(ceil(double([llength $units]) / $columns))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $units [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set direction [expr {$rising ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index 1 $part]
    set rising [expr {!$rising}]
  }
  return $order
}

# Where the die's settings give scan(tile_length), a half strip is cut along its run into tiles of
# that length, about one leaf clock cluster each, and each tile is run as a serpentine of its own,
# turned at every other tile so that the chain goes on from where the last one ended. A chain then
# leaves a cluster about once a tile; along long columns it crossed into another every few flops,
# and each such hop took a hold buffer in shift mode.
proc run_half {units columns rising} {
  if {![info exists ::scan(tile_length)]} {
    return [serpentine $units $columns $rising]
  }
  set length [expr {round($::scan(tile_length) * $::dbu)}]
  set tiles [dict create]
  foreach unit $units {
    dict lappend tiles [expr {int(floor(double([lindex $unit 1]) / $length))}] $unit
  }
  set keys [lsort -integer [dict keys $tiles]]
  if {!$rising} {
    set keys [lreverse $keys]
  }
  set order {}
  set turned 0
  foreach key $keys {
    set part [dict get $tiles $key]
    if {$turned} {
      set part [lmap unit $part {lreplace $unit 0 0 [expr {-[lindex $unit 0]}]}]
    }
    # The registers of one clock gate go together, since those of two gates beside each other
    # (the TX and bypass registers) hang on subtrees that the tree balances only coarsely.
    set by_gate [dict create]
    foreach unit $part {
      dict lappend by_gate [clock_driver [lindex $unit 2 0]] $unit
    }
    foreach gate [lsort [dict keys $by_gate]] {
      foreach unit [serpentine [dict get $by_gate $gate] $columns $rising] {
        lappend order [expr {$turned ? [lreplace $unit 0 0 [expr {-[lindex $unit 0]}]] : $unit}]
      }
    }
    set turned [expr {!$turned}]
  }
  return $order
}

# The cell that drives a register's clock pin: a clock gate, or none for the clock's own net
proc clock_driver {name} {
  set driver [driving_iterm [[[$::block findInst $name] findITerm CLK] getNet]]
  return [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
}

set orders_of [dict create]
foreach domain $clock_order {
  if {![dict exists $units_of $domain]} {
    continue
  }
  set units [lsort -integer -index 0 [dict get $units_of $domain]]
  set chains [dict get $chains_of $domain]
  set per_chain [expr {int(ceil(double([llength $units]) / $chains))}]
  for {set strip 0} {$strip < $chains} {incr strip} {
    set strip_units [lrange $units [expr {$strip * $per_chain}] [expr {($strip + 1) * $per_chain - 1}]]
    set half [expr {[llength $strip_units] / 2}]
    set west [run_half [lrange $strip_units 0 [expr {$half - 1}]] $scan(half_strip_columns) 1]
    set east [run_half [lrange $strip_units $half end] $scan(half_strip_columns) 0]
    set order {}
    foreach unit [concat $west $east] {
      lappend order {*}[lindex $unit 2]
    }
    # The last flop must not be a first stage.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [lindex $order $last] in $first_stages} {
      incr last -1
    }
    if {$last != [llength $order] - 1} {
      set moved [lindex $order $last]
      set order [concat [lreplace $order $last $last] [list $moved]]
    }
    dict lappend orders_of $domain $order
  }
}
set chain_members {}
foreach domain $scan(chain_clocks) {
  set orders [dict get $orders_of $domain]
  lappend chain_members [list $domain [lindex $orders 0]]
  dict set orders_of $domain [lrange $orders 1 end]
}

# Stitching
# SDFH captures the inverse of SI as it does of D, so QN feeds the next SI and chains invert.
set enable_net [[$block findBTerm $scan(enable_port)] getNet]
set index 0
set scan_net_count 0
foreach chain $chain_members {
  lassign $chain domain order
  set in_bterm [$block findBTerm "$scan(in_port)\[$index\]"]
  set out_bterm [$block findBTerm "$scan(out_port)\[$index\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    error "scan: no ports for chain $index"
  }
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan(in_port)\[$index\]"]
    $in_bterm connect $net
  }
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_net_[incr scan_net_count]"]
      $qn connect $net
    }
  }

  # The port keeps the buffer that synthesis put on it; only what feeds that buffer changes.
  set out_net [$out_bterm getNet]
  set driver [driving_iterm $out_net]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $net
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    $out_bterm disconnect
    $out_bterm connect $net
  }
  puts [format "scan: chain %d, %s, %d flops, %s -> %s" $index $domain [llength $order] \
    [lindex $order 0] [lindex $order end]]
  incr index
}

# Tie cells left without loads, but for those under dont_touch
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}
