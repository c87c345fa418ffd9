source flow/common.tcl
source flow/reroute.tcl
read_db $flow_dir/9_route_first.odb
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
file mkdir $flow_dir/reports
set drc_report $flow_dir/reports/route_drc.rpt
set markers_db $flow_dir/9_route_markers.odb
file delete -force $flow_dir/reports/route_steps.txt

# antennas of the first route
# wires routed in the detailed route can break the ratio again, so diodes go in and the nets that took
# one are routed again, in the rounds of flow/reroute.tcl, which keep every other cell where it is. The
# repair takes the wires off every net that takes a diode, so a round routes those nets in full, with
# the router's own iteration limit (route-14 B: 547 nets, 1,141 diodes). What is left is reported
# below and judged by sign-off. The rounds run in a session of their own, so that they can start
# again without the first route
set route_iterations 64
set rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 3}]

proc summary {line} {
  global flow_dir
  set file [open $flow_dir/reports/route_steps.txt a]
  puts $file $line
  close $file
  puts "route: $line"
}

# guides
# the first route's database is read in a session of its own, so the whole design is routed globally
# for the guides of the nets that the rounds route again, as in the eco's route step; nets that keep
# their wires keep them
source flow/route_settings.tcl
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
summary "[strip_split_pins] nets with a wire split on a worker's edge at a pin routed again"
set misread [reroute_routed $drc_report $route_iterations]
require_wires
check_antennas
set antenna_nets [ant::antenna_violation_count]
summary "first route read back, [count_markers $drc_report] router markers, $misread nets routed again for markers or pin access, $antenna_nets antenna nets"
require_clean $drc_report

set antenna_nets [antenna_rounds $drc_report $route_iterations $antenna_nets summary $rounds]

write_db $flow_dir/9_route.odb
set file [open $flow_dir/reports/route_summary.txt w]
puts $file [exec cat $flow_dir/reports/route_steps.txt]
puts $file "router markers [count_markers $drc_report]"
puts $file "nets breaking the antenna rules $antenna_nets"
close $file
puts [exec cat $flow_dir/reports/route_summary.txt]
