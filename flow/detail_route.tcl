source flow/common.tcl
source flow/antenna.tcl
read_db $flow_dir/8_grt.odb
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# detailed route
file mkdir $flow_dir/reports
set drc_report $flow_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report \
  -droute_end_iter 64 -verbose 1

# a copy of the first route, so that a failure in the antenna round keeps it
write_db $flow_dir/9_route_first.odb

# antennas
# wires rerouted in the detailed route can break the ratio again, so diodes go in and the router runs
# once more. What is left is reported below and judged by sign-off
check_antennas
if {[ant::antenna_violation_count] > 0} {
  repair_antennas_held $antenna_diode -iterations 1 -ratio_margin 10
  detailed_placement
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  check_antennas
}
# what the antenna round leaves (24 nets on met1 to met3 in route-05 G) gets a diode beside each gate
# pin still reported (flow/antenna.tcl), and the router runs once more, at most twice: on route-05 G's
# routed database one such round left 2 of the 24 nets (route-06)
set antenna_report $flow_dir/reports/route_antenna.rpt
check_antennas -report_file $antenna_report
set gate_diodes 0
for {set round 0} {$round < 2 && [ant::antenna_violation_count] > 0} {incr round} {
  incr gate_diodes [add_gate_diodes $antenna_report $antenna_diode]
  detailed_placement
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  check_antennas -report_file $antenna_report
}
set antenna_nets [ant::antenna_violation_count]

write_db $flow_dir/9_route.odb

# markers
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
}
set summary [open $flow_dir/reports/route_summary.txt w]
puts $summary "router markers $markers"
puts $summary "diodes added at failing gates $gate_diodes"
puts $summary "nets breaking the antenna rules $antenna_nets"
close $summary
puts [exec cat $flow_dir/reports/route_summary.txt]
