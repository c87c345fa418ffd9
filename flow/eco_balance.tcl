# the global route stage balanced the leaves on its own estimate of the wires, and on route L's routed
# parasitics their latest registers still spread over 0.556 ns at ss. The balance here keeps the
# latest leaf where it is. Each round's delay cells are legalized with every other cell locked. The
# net that fed a leaf driver keeps its routed parasitics: its section of the routed SPEF is read again
# with the leaf driver's input handed to the new cell, which sits beside it. Only the short nets from
# the new cells to their leaf drivers are estimated
source flow/clock_balance.tcl
file delete -force $flow_dir/reports/eco_balance.spef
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

  # the fragment holds every handed net, so that the repair step reads the last of each
  if {[llength $sections]} {
    set text $spef_head
    foreach net [dict keys $handed_pins] {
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
global_route -start_incremental
set_case_analysis 0 [get_ports scan_mode]
balance_leaves place_delay_cells 6 "eco balance" 1
unset_case_analysis [get_ports scan_mode]
puts "eco: after the balance, setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]"
global_route -end_incremental
puts "eco balance: [strip_changed_wires] nets to route again"
write_db $flow_dir/9_eco_balance.odb
exit

