source flow/common.tcl
# the eco runs in two steps, each a session of its own (mk/flow.mk): "balance" balances the clock
# leaves on the routed database, "repair" repairs and routes the balanced one. A first form in one
# session stopped after the repair's legalization on a corrupted script word ("invalid command name
# continme]"), so the balance's edits and estimates stay out of the repair's session
set step $::env(ECO_STEP)
if {$step ni {balance repair}} {
  error "eco: no step $step"
}
read_db [expr {$step eq "balance" ? "$flow_dir/9_route.odb" : "$flow_dir/9_eco_balance.odb"}]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_wire_rc

# timing eco on the routed database
# the routed wires' parasitics are read and repaired against; slew, capacitance, setup and hold are
# repaired, only new and resized cells are legalized, and only the nets whose pins changed are routed
# again. The parasitics come from the routed report's extraction in a session of its own: extracting in
# this session rewrote wires that the router then could not read (DRT-1010, non-orthogonal wires),
# while a routed database read alone and routed again met none
if {![info exists ::env(ECO_SPEF)] || ![file exists $::env(ECO_SPEF)]} {
  error "eco: the routed extraction (ECO_SPEF) is missing"
}
# the extraction renamed these nets the same way, and a net still named after an instance would lose
# its wires in the read
set block [ord::get_db_block]
puts "eco: [rename_nets_apart] nets renamed apart from their instances"
read_spef $::env(ECO_SPEF)
# the balance step's own sections: the nets whose leaf driver inputs went to new delay cells. The short
# nets from those cells to their leaf drivers are left without wire here
if {$step eq "repair" && [file exists $flow_dir/reports/eco_balance.spef]} {
  read_spef $flow_dir/reports/eco_balance.spef
}
puts "eco: before, setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]"
report_tns

proc pin_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] \
      [[$inst getMaster] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc strip_changed_wires {} {
  global block before
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [pin_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  return $changed
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [pin_signature $net]
}
set masters [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set status [$inst getName] [$inst getPlacementStatus]
}

# clock balance on the routed parasitics
if {$step eq "balance"} {
  source flow/eco_balance.tcl
}

# repair
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2

# legalize new and resized cells only: the others are locked around the placer and restored after it
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name] && [$inst getPlacementStatus] eq "LOCKED"
      && [dict get $status $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# reroute
# a net whose pins were added, removed, moved or resized loses its wires, so that the router takes it
# from the new guides
set changed [strip_changed_wires]
set new_cells [expr {[llength [$block getInsts]] - [dict size $masters]}]
puts "eco: $changed nets to route again, $locked cells kept in place, cell count change $new_cells"
global_route -end_incremental

# a copy ahead of the reroute, so that a failed route keeps the balance and the repair
write_db $flow_dir/9_eco_broad_repaired.odb

source flow/reroute.tcl
file mkdir $flow_dir/reports
set drc_report $flow_dir/reports/eco_broad_drc.rpt
set misread [reroute_routed $drc_report]
check_antennas
set antenna_before [ant::antenna_violation_count]
if {$antenna_before > 0} {
  # repair_antennas legalizes its own diodes, so no cell of the routed design moves here
  repair_antennas_held $antenna_diode -iterations 1 -ratio_margin 10
  incr misread [reroute_routed $drc_report]
  check_antennas
}
set antenna_nets [ant::antenna_violation_count]

write_db $flow_dir/9_eco_broad.odb

# summary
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
set summary [open $flow_dir/reports/eco_broad_summary.txt w]
puts $summary "nets routed again $changed"
puts $summary "cell count change $new_cells"
puts $summary "nets routed again for pin access, misread wires or markers $misread"
puts $summary "router markers $markers"
puts $summary "nets breaking the antenna rules $antenna_nets (before the antenna round $antenna_before)"
close $summary
puts [exec cat $flow_dir/reports/eco_broad_summary.txt]
