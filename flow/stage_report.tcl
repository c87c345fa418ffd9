if {![info exists mode]} {
  set mode func
}
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
}
file mkdir $flow_dir/reports

proc slack_sum {clock kind corner} {
  set paths [find_timing_paths -path_group $clock -path_delay $kind -corner $corner \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list [format %.2f $total] [llength $paths]]
}

foreach corner $corners {
  set name $flow_dir/reports/${stage}_$corner.txt
  set summary [open $name w]
  puts $summary "$stage, $mode mode, $corner, ns\n"
  puts $summary [format "%-12s %10s %10s %8s %10s %10s %8s" clock "setup WNS" TNS failing "hold WNS" TNS failing]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set row [list $clock]
    foreach kind {max min} {
      set worst [find_timing_paths -path_group $clock -path_delay $kind -corner $corner -group_path_count 1]
      if {![llength $worst]} {
        lappend row - - -
        continue
      }
      lappend row [format %.3f [get_property [lindex $worst 0] slack]] {*}[slack_sum $clock $kind $corner]
    }
    puts $summary [format "%-12s %10s %10s %8s %10s %10s %8s" {*}$row]
  }
  close $summary
  report_design_area
  puts [exec cat $name]
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $flow_dir/reports/${stage}_${corner}_setup_paths.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $flow_dir/reports/${stage}_${corner}_hold_paths.txt
}
# a session of one corner names its corner, so that the slow and fast reports of a stage do not
# overwrite each other (route-05 kept only the fast one)
set electrical $flow_dir/reports/${stage}_electrical.txt
if {[llength $corners] == 1} {
  set electrical $flow_dir/reports/${stage}_[lindex $corners 0]_electrical.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical
