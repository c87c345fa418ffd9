source flow/common.tcl
set step $::env(ECO_STEP)
if {$step ni {slew setup hold route check}} {
  error "eco: no step $step"
}
set corner [lindex $corners 0]
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set work $flow_dir/9_eco_work.odb
set input $work
if {$step eq "slew"} {
  set input $flow_dir/9_route.odb
  file delete -force $flow_dir/reports/eco_steps.txt
} elseif {$step eq "check"} {
  set input $flow_dir/9_eco.odb
}
read_db $input
source flow/reroute.tcl
set markers_db $flow_dir/9_eco_markers.odb
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
file mkdir $flow_dir/reports

# eco settings
# hold is repaired to a margin well under the flow's own, so that only the few endpoints near zero at
# ff take buffers (10 at 0.02 ns on route-09 S, 50 at 0.05 ns)
set eco_hold_margin 0.02
set eco_hold_buffers 0.05
set eco_slew_margin 5
# a new buffer that the placer puts farther than this from the point the repair chose is taken out again;
# on route-09 S three repeaters landed 110 to 135 um off, where they did little for the slew
set eco_buffer_reach 20
# the first route of the changed nets stops early: on route-09 S it stood at 492 markers from its fourth
# iteration on, and the nets named in markers are then routed again from their guides in a route of their own
set eco_route_iterations 10
# sign-off's limit on clock pins at tt
set clock_pin_slew_limit 0.150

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


proc summary {line} {
  global flow_dir step mode corner
  set file [open $flow_dir/reports/eco_steps.txt a]
  puts $file "$step $mode $corner: $line"
  close $file
  puts "eco: $line"
}

# clock pins at tt on the rerouted database
# no routed report of the flow reads the slew at the register and sram clock pins at tt, so this step
# reports it on its own extraction after the reroute
if {$step eq "check"} {
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  source flow/extract.tcl
  extract_routed $flow_dir/reports/eco_$corner.spef
  set stage eco
  source flow/stage_report.tcl
  set pins [concat [all_registers -clock_pins] [get_pins -hierarchical *u_macro/clk*]]
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $clock_pin_slew_limit} {
      incr over
    }
  }
  set line [format "clock pin slew: %d of %d clock pins over %.3f ns at %s, worst %.5f ns at %s" \
    $over [llength $pins] $clock_pin_slew_limit $corner $worst $worst_pin]
  set file [open $flow_dir/reports/eco_clock_pins_$corner.txt w]
  puts $file $line
  close $file
  puts $line
  exit
}

# routing of the routed database
if {$step eq "route"} {
  set drc_report $flow_dir/reports/eco_drc.rpt
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $net
    }
  }
  set stripped [llength $unrouted]
  summary "$stripped nets without wires to route"

  # guides
  # the edit steps leave the global route alone: in a hold step the repair's trial edits marked 64 nets
  # with unchanged pins dirty, clock nets among them, and the incremental route then took their wires.
  # An incremental global route in this session, with no global route before it, gave the new nets no
  # guides, and the detailed router then left them open without a marker (13 nets in eco-03's first
  # make eco). The whole design is routed globally instead; nets that keep their wires keep them
  source flow/route_settings.tcl
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  summary "[strip_split_pins] nets with a wire split on a worker's edge at a pin routed again"
  set misread [reroute_routed $drc_report $eco_route_iterations]
  require_wires
  check_antennas
  set antenna_nets [ant::antenna_violation_count]
  summary "routed, [count_markers $drc_report] router markers, $misread nets routed again for markers or pin access, $antenna_nets antenna nets"
  require_clean $drc_report

  # antennas
  # the route stage's rounds (flow/reroute.tcl). Route-09 S's last round left net37776, whose met1 piece
  # at _098302_/A1 came from that round's own reroute
  set antenna_nets [antenna_rounds $drc_report $eco_route_iterations $antenna_nets summary \
    [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 3}]]

  write_db $flow_dir/9_eco.odb
  set file [open $flow_dir/reports/eco_summary.txt w]
  puts $file [exec cat $flow_dir/reports/eco_steps.txt]
  puts $file "router markers [count_markers $drc_report]"
  puts $file "nets breaking the antenna rules $antenna_nets"
  close $file
  puts [exec cat $flow_dir/reports/eco_summary.txt]
  exit
}

# timing of one corner and mode
# the routed extraction of this corner, from a session of its own, with the nets that an earlier step
# changed estimated from placement instead. Estimates are made first, so that the repair's own edits
# are estimated as well, and the extraction then replaces them net by net
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_dont_use $dont_use
estimate_wire_rc
set spef $flow_dir/reports/route_$corner.spef
if {![file exists $spef]} {
  error "eco: the routed extraction $spef is missing"
}
puts "eco: [rename_nets_apart] nets renamed apart from their instances"
estimate_parasitics -placement
read_spef $spef
set estimated 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  est::estimate_parasitic_net [get_nets [$net getName]]
  incr estimated
}
sta::delays_invalid
puts "eco: $estimated nets without wires estimated"

set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [pin_signature $net]
}
set cells [cell_state]
set setup_before [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_before [expr {[sta::worst_slack_cmd min] * 1e9}]

# slew and capacitance at ss
# only nets over a limit are touched. The two D nets of enq_entry[130] and [131] run about 1 mm from one
# buf_12 each, with eleven antenna diodes on the way, and the write buffer sram data nets come from
# buf_16 drivers 500 um from their pins; a repeater on the way cuts each one's wire in two
if {$step eq "slew"} {
  set violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

  # a driver that the repair sized up to a wider master goes back to its own, since the wider cell
  # overlaps its neighbours' wires; on route-09 S the nets around two such drivers carried 101 markers
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    set master [[ord::get_db] findMaster [lindex [dict get $cells $name] 0]]
    if {$master eq [$inst getMaster] || [$master getWidth] == [[$inst getMaster] getWidth]} continue
    $inst swapMaster $master
    incr reverted
  }
  summary "$reverted drivers sized to a wider master set back"
}

# setup at ss in the functional mode
# sizing and pin swaps on the routed extraction, no buffers: on the global route's routes read back,
# buffering strung 17 buf_6 in series on the column grant (flow/global_route.tcl). A cell sized to a
# wider master is placed again by legalize_new below, with every unchanged cell locked, and the nets of
# each cell that changed or moved are routed again in the route step
if {$step eq "setup"} {
  repair_timing -setup -skip_buffering -skip_buffer_removal -repair_tns 100 -max_passes 10
}

# hold at one corner and mode
if {$step eq "hold"} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffers
}

set rejected [legalize_new $cells $eco_buffer_reach]

# wires of the changed nets
set changed 0
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
  } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [pin_signature $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    est::estimate_parasitic_net [get_nets $name]
  }
  incr changed
}
sta::delays_invalid
summary [format "%d cells added (%d taken out again), %d resized, %d nets to route again; setup %.3f to %.3f, hold %.3f to %.3f ns" \
  $added $rejected $resized $changed $setup_before [expr {[sta::worst_slack_cmd max] * 1e9}] $hold_before \
  [expr {[sta::worst_slack_cmd min] * 1e9}]]
if {$step eq "slew"} {
  report_check_types -max_slew -max_capacitance -violators
  set after [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  summary "pins over the slew or capacitance limit: $violators before, $after after"
}
write_db $work
