source flow/common.tcl
read_db $flow_dir/9_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_wire_rc

# timing eco on the routed database
# the routed wires are extracted and repaired against; slew, capacitance, setup and hold are repaired,
# only new and resized cells are legalized, and only the nets whose pins changed are routed again
source flow/extract.tcl
extract_routed $flow_dir/reports/eco_[lindex $corners 0].spef
puts "eco: before, setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]"
report_tns

set block [ord::get_db_block]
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
set new_cells [expr {[llength [$block getInsts]] - [dict size $masters]}]
puts "eco: $changed nets to route again, $locked cells kept in place, cell count change $new_cells"
global_route -end_incremental

# the router can misread wires of a routed database that it wrote itself and stop on them (DRT-1010,
# a non-orthogonal wire that the database does not hold); those nets lose their wires as well and are
# routed again from their guides, at most ten times
file mkdir $flow_dir/reports
set drc_report $flow_dir/reports/eco_drc.rpt
set misread 0
proc eco_route {} {
  global block drc_report misread
  for {set attempt 1} {$attempt <= 10} {incr attempt} {
    set log ""
    if {![catch {tee -variable log {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1}} message]} {
      return
    }
    set names {}
    foreach {match name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $log] {
      lappend names $name
    }
    set names [lsort -unique $names]
    if {$names eq {}} {
      error "detailed route after the eco: $message"
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    incr misread [llength $names]
    puts "eco: attempt $attempt, [llength $names] nets with misread wires routed again"
  }
  error "detailed route after the eco still stops on misread wires after ten attempts"
}
eco_route
check_antennas
set antenna_before [ant::antenna_violation_count]
if {$antenna_before > 0} {
  # repair_antennas legalizes its own diodes, so no cell of the routed design moves here
  repair_antennas $antenna_diode -iterations 1 -ratio_margin 10
  eco_route
  check_antennas
}
set antenna_nets [ant::antenna_violation_count]

write_db $flow_dir/9_eco.odb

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
set summary [open $flow_dir/reports/eco_summary.txt w]
puts $summary "nets routed again $changed"
puts $summary "cell count change $new_cells"
puts $summary "nets with misread wires routed again $misread"
puts $summary "router markers $markers"
puts $summary "nets breaking the antenna rules $antenna_nets (before the antenna round $antenna_before)"
close $summary
puts [exec cat $flow_dir/reports/eco_summary.txt]
