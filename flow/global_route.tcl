source flow/common.tcl
read_db $flow_dir/7_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use
estimate_wire_rc

# sram antenna gate area
# the sram views give their inputs no gate area, so the antenna check cannot see a long wire into them;
# every input gets a small gate area here, in the database only, and the same in run-time copies of
# their abstracts for the checks that read the lef
foreach sram $srams {
  set master [[ord::get_db] findMaster $sram]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && ![$mterm hasDefaultAntennaModel]} {
      [$mterm createDefaultAntennaModel] addGateAreaEntry $sram_antenna_gate_area
    }
  }
  set source [open $kit/sky130_sram_macros/lef/$sram.lef]
  set text [read $source]
  close $source
  regsub -all {(\n(\s*)DIRECTION INPUT ;)} $text "\\1\n\\2ANTENNAGATEAREA $sram_antenna_gate_area ;" text
  set copy [open $flow_dir/views/$sram.lef w]
  puts -nonewline $copy $text
  close $copy
}

# layers
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# an overflow stops the stage, after the congestion report and picture are written
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
file mkdir $flow_dir/reports
set congestion $flow_dir/reports/grt_congestion.rpt
file delete -force $congestion
proc congestion_picture {} {
  global flow_dir
  gui::set_heatmap Routing rebuild
  save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Instances/Physical/Welltap false} -display_option {{Heat Maps/Routing Congestion} true} \
    $flow_dir/reports/grt_congestion.png
}
set overflow [catch {global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose} message]
if {$overflow} {
  congestion_picture
  error "global route overflow: $message"
}

# the worst paths on the first route, before any repair, for the run record
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 3 > $flow_dir/reports/grt_first_setup_paths.txt
report_worst_slack -max -digits 3 >> $flow_dir/reports/grt_first_setup_paths.txt
report_tns -digits 3 >> $flow_dir/reports/grt_first_setup_paths.txt

# repair
# routed wires detour around the macros and load their drivers well beyond the placement estimate, so
# slew, capacitance and setup are repaired again on the routed parasitics, and the changed nets
# rerouted. The reroutes detour as well, so a second round repairs what the first one's estimates missed
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach round {1 2} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  # buffer removal is left out: on trial E it took the buffers off the long AXI read-data nets, and
  # the setup repair went from -2.074 to -6.528 ns in its second round (route-05)
  repair_timing -setup -skip_buffer_removal -repair_tns 100 -max_passes 10
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
  detailed_placement
  check_placement -verbose
  # the reroute of the changed nets has few congestion passes of its own: an overflow here is left to
  # the full route below rather than stopping the stage
  file delete -force $congestion
  if {[catch {global_route -end_incremental -allow_congestion -congestion_report_file $congestion} message]} {
    if {![string match *GRT-0116* $message]} { error $message }
  }
  puts "global route after repair round $round: [expr {[file exists $congestion] && [file size $congestion] > 0 ? {overflow, see the congestion report} : {no overflow}}]"
}
# where the reroutes left an overflow, every net is routed again with the full congestion passes; an
# overflow then still stops the stage
if {[file exists $congestion] && [file size $congestion] > 0} {
  file delete -force $congestion
  set overflow [catch {global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose} message]
  if {$overflow} {
    congestion_picture
    error "global route overflow after repair: $message"
  }
}
estimate_parasitics -global_routing
# the repaired database, ahead of the antenna repair, to restart from
write_db $flow_dir/8_grt_repaired.odb

# antennas
repair_antennas_held $antenna_diode -iterations 5 -ratio_margin 30
check_antennas
estimate_parasitics -global_routing

write_db $flow_dir/8_grt.odb

congestion_picture

set stage grt
source flow/stage_report.tcl
