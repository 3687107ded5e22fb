# Reset pins in functional mode
# Each is asserted asynchronously and released through a synchronizer of every clock it reaches, so
# it is bounded like a crossing, by the shorter period (crossing_bound) without clock latency.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_link_n rst_fab_n rst_cfg_n}]
# The release passes a synchronizer, so any release time is safe and the minimum bound is 0. It only
# makes each pin's earliest arrival a timed path, checked as removal at the synchronizer's flops, so
# that the timing views carry a removal arc for it.
set_min_delay 0 -ignore_clock_latency -from [get_ports {rst_link_n rst_fab_n rst_cfg_n}]
