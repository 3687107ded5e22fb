# Options of the router's own, which the flow scripts pick up where they are given

# Clock tree: a skew bound, so the builder spends none of it on data paths, and a clock pin slew
# at the slow corner that stays under 60 ps at the typical one
proc tool_cts_options {} {
  return {-max_skew 40 -max_slew 65}
}

# Setup repair on the global routes: sizing and buffering, no rebuilt logic. A rebuild that lost
# slack made the repair take back all of its sizing as well.
proc tool_groute_setup_options {} {
  return {-skip_remap}
}

# Timing as sign-off's timer reads it. The router's timer by default lets inputs of a gate that
# carry one launched signal switch together, which made a full adder's A to CON arc 9.5 ps slower
# than sign-off's; set_joint_inputs 0 times them one at a time.
proc tool_signoff_timing {} {
  set_joint_inputs 0
}

# Hold repair of the ECO sessions: only ends under the margin are padded. By default the repair also
# pads ends that meet the margin narrowly, which on sign-off's parasitics took about 1,000 buffers a
# mode for three ends.
proc tool_eco_hold_options {} {
  return {-hold_missed_only}
}

# Hold repair in the clock tree and global route stages: only ends under the margin are padded,
# as in the ECO sessions
proc tool_hold_repair_options {} {
  return {-hold_missed_only}
}
