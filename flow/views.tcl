source flow/common.tcl
read_db $flow_dir/10_final.odb
set corner [lindex $corners 0]
set mode $::env(VIEW_MODE)
set views $flow_dir/views
file mkdir $views
set ::clock_tree_built 1

# parasitics
# each functional session extracts at its own corner; the shift session reads the first corner's
# extraction, so that its port budgets refer to registers chosen with wires counted
if {$mode eq "func"} {
  source flow/extract.tcl
  extract_routed $views/msch_$corner.spef
} else {
  read_spef $views/msch_$corner.spef
}

# constraints as an integrator reads them
# written after reading, so that the budgets that the sdc computes with /opt/signoff/sdc.tcl
# stand as plain commands with their reference pins
read_sdc constraints/$mode.sdc
if {$mode eq "shift" || $corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  set sdc $views/msch_$mode.sdc
  write_sdc $sdc
  set file [open $sdc]
  set text [read $file]
  close $file
  set file [open $sdc w]
  puts $file "# written by flow/views.tcl from constraints/$mode.sdc and $flow_dir/10_final.odb"
  puts -nonewline $file $text
  close $file
}
if {$mode eq "shift"} {
  exit
}

# port paths
# the block's own figures beside which flow/liberty_arcs.py tables the timing view's arcs, measured
# from the port as the view's arcs are. A setup or hold figure takes the view's own formula (the data
# delay from the port less the capture clock latency, plus the register's setup time, or the reverse
# for hold) on the routed path, and an output's figure is its arrival after the clk_mem edge, both
# with the derates of the constraints
proc port_arrival {name edge side} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set times {}
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    lappend times [[$paths next] arrival]
  }
  $paths finish
  if {![llength $times]} {
    error "no $side arrival at $name"
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
}

proc port_check {check name} {
  global ports
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -from [get_ports $name] -path_delay $side]
  if {[llength $ends] != 1} {
    error "no $check path from $name"
  }
  set end [lindex $ends 0]
  set start [[$end path] start_path]
  set data [sta::time_sta_ui [expr {[$end data_arrival_time] - [$start arrival]}]]
  set latency [sta::time_sta_ui [$end target_clk_delay]]
  set library [sta::time_sta_ui [$end margin]]
  set value [expr {($check eq "setup" ? $data - $latency : $latency - $data) + $library}]
  set slack [sta::time_sta_ui [$end slack]]
  set endpoint [get_full_name [$end pin]]

  # the report searches again, which frees the path ends found above
  report_checks -from [get_ports $name] -path_delay $side -format full_clock_expanded -digits 3 >> $ports
  set file [open $ports a]
  puts $file [format "data delay from the port %.3f ns, capture clock latency %.3f ns, library %s time %.3f ns" \
    $data $latency $check $library]
  puts $file [format "arc %s %s: %.3f ns, slack %.3f ns, at %s\n" $name $check $value $slack $endpoint]
  close $file
}

set ports $views/msch_${corner}_ports.rpt
set file [open $ports w]
puts $file "# written by flow/views.tcl from $flow_dir/10_final.odb, constraints/func.sdc and msch_$corner.spef\n"
close $file

port_check setup axi0_awvalid
port_check hold axi0_awvalid

set output {dfi_address_p0[0]}
set ends [find_timing_paths -to [get_ports $output] -path_delay max]
if {[llength $ends] != 1} {
  error "no setup path to $output"
}
set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
report_checks -to [get_ports $output] -path_delay max -format full_clock_expanded -digits 3 >> $ports
set file [open $ports a]
puts $file [format "arc %s clock_to_output: %.3f ns, slack %.3f ns, at %s\n" $output \
  [expr {max([port_arrival $output rise max], [port_arrival $output fall max])}] $slack $output]
close $file

# the constraints generate clk_fab_out on the port itself, so the port's own arrival counts from that
# clock's source; the latency from the clk_mem pin is read at the port's driver, as the clock report does
set fab_out_driver [[[[ord::get_db_block] findBTerm clk_fab_out] getNet] getFirstOutput]
set fab_out_pin "[[$fab_out_driver getInst] getName]/[[$fab_out_driver getMTerm] getName]"
report_path -max [sta::find_pin $fab_out_pin] rise -digits 3 >> $ports
set file [open $ports a]
puts $file [format "arc clk_fab_out clock_latency: %.3f ns, at %s" [port_arrival $fab_out_pin rise max] $fab_out_pin]
close $file
