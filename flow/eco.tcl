source flow/common.tcl
read_db $flow_dir/9_route.odb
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
# the global route stage balanced the leaves on its own estimate of the wires, and on route L's routed
# parasitics their latest registers still spread over 0.556 ns at ss. The balance here keeps the
# latest leaf where it is. Each round's delay cells are legalized with every other cell locked. The
# net that fed a leaf driver keeps its routed parasitics: its section of the routed SPEF is read again
# with the leaf driver's input handed to the new cell, which sits beside it. Only the short nets from
# the new cells to their leaf drivers are estimated
source flow/clock_balance.tcl
set spef_file [open $::env(ECO_SPEF)]
set spef_text [read $spef_file]
close $spef_file
set name_map_end [string first "\n*D_NET " $spef_text]
set spef_head [string range $spef_text 0 $name_map_end]
set spef_index [dict create]
foreach {match index name} [regexp -all -inline -line {^(\*\d+) (\S+)$} $spef_head] {
  dict set spef_index $name $index
}
set placed_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match clock_delay_* [$inst getName]]} {
    dict set placed_cells [$inst getName] 1
  }
}
set cell_inputs [dict create]
set handed_pins [dict create]
set estimated_nets [dict create]
proc place_delay_cells {} {
  global block flow_dir spef_text spef_head spef_index placed_cells cell_inputs handed_pins estimated_nets
  set sections {}
  set estimate {}
  set removed 0
  dict for {name net} $cell_inputs {
    if {[$block findInst $name] ne "NULL"} continue
    if {[dict exists $handed_pins $net]} {
      dict set handed_pins $net [lmap pair [dict get $handed_pins $net] {expr {[lindex $pair 1] eq $name ? [continue] : $pair}}]
      lappend sections $net
    } else {
      lappend estimate $net
    }
    dict unset cell_inputs $name
    incr removed
  }
  set new [dict create]
  foreach inst [$block getInsts] {
    if {[string match clock_delay_* [$inst getName]] && ![dict exists $placed_cells [$inst getName]]} {
      dict set new [$inst getName] $inst
    }
  }
  if {![dict size $new] && !$removed} return

  if {[dict size $new]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    rename_nets_apart
  }

  dict for {name cell} $new {
    set input [[$cell findITerm A] getNet]
    set output [[$cell getFirstOutput] getNet]
    set leaf ""
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    set net [$input getName]
    if {[dict exists $estimated_nets $net] || ![dict exists $spef_index $net] || ![dict exists $spef_index [$leaf getName]]} {
      dict set estimated_nets $net 1
      lappend estimate $net
    } else {
      dict lappend handed_pins $net [list [dict get $spef_index [$leaf getName]] $name]
      lappend sections $net
    }
    dict set estimated_nets [$output getName] 1
    lappend estimate [$output getName]
    dict set placed_cells $name 1
    dict set cell_inputs $name $net
  }

  if {[llength $sections]} {
    set text $spef_head
    foreach net [lsort -unique $sections] {
      set start [string first "\n*D_NET [dict get $spef_index $net] " $spef_text]
      set end [string first "\n*END" $spef_text $start]
      if {$start < 0 || $end < 0} {
        error "eco balance: the routed SPEF has no section for $net"
      }
      set section [string range $spef_text [expr {$start + 1}] [expr {$end + 4}]]
      foreach pair [dict get $handed_pins $net] {
        lassign $pair index cell
        set pattern "(\\s)[string map {* \\*} $index]:A(?=\\s)"
        if {![regsub -all $pattern $section "\\1$cell:A" section]} {
          error "eco balance: no pin $index:A in the routed section of $net"
        }
      }
      append text $section \n
    }
    set fragment [open $flow_dir/reports/eco_balance.spef w]
    puts -nonewline $fragment $text
    close $fragment
    read_spef $flow_dir/reports/eco_balance.spef
  }
  foreach net [lsort -unique $estimate] {
    est::estimate_parasitic_net [get_nets $net]
  }
  # the timer does not see the estimates by itself: without this the arrivals stayed those of the
  # round before
  sta::delays_invalid
  puts "eco balance: [dict size $new] cells placed, $removed taken out, [llength [lsort -unique $sections]] routed nets handed on, [llength [lsort -unique $estimate]] nets estimated"
}
set_case_analysis 0 [get_ports scan_mode]
balance_leaves place_delay_cells 6 "eco balance" 1
unset_case_analysis [get_ports scan_mode]
unset spef_text
puts "eco: after the balance, setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]"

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

# a copy ahead of the reroute, so that a failed route keeps the balance and the repair
write_db $flow_dir/9_eco_repaired.odb

source flow/reroute.tcl
file mkdir $flow_dir/reports
set drc_report $flow_dir/reports/eco_drc.rpt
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
puts $summary "nets routed again for pin access or misread wires $misread"
puts $summary "router markers $markers"
puts $summary "nets breaking the antenna rules $antenna_nets (before the antenna round $antenna_before)"
close $summary
puts [exec cat $flow_dir/reports/eco_summary.txt]
