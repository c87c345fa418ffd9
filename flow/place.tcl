source flow/common.tcl
read_db $flow_dir/4_pdn.odb
read_sdc constraints/func.sdc

# scan_mode and scan_en are left free in the flow, so that their trees are buffered and the shift
# paths are repaired as well; the modes' constraints hold them by case analysis
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

set_dont_use $dont_use
estimate_wire_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# the time of each step, for the run records (placement is the long step of CI)
set place_start [clock seconds]
proc place_step {name} {
  puts "place: $name done at [expr {[clock seconds] - $::place_start}] s"
}

# port buffers
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# global placement
# nets of many reset and scan-enable loads (resets, scan enable, test mode) get placed trees after global
# placement, in place of the buffers that its timing-driven repair gives them. That repair works to the
# library's 1.5 ns of slew, and the design's 0.5 ns holds from the repair after it on
set high_fanout 96
set fanout_loads {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}}]
  set control [llength [lmap pin $loads {expr {$pin in {RESET_B SET_B SCE} ? 1 : [continue]}}]]
  if {[llength $loads] >= $high_fanout && $control >= 0.9 * [llength $loads]} {
    set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    lappend fanout_loads [list [[$load getInst] getName] [[$load getMTerm] getName]]
  }
}
# routability: the first global route of trial E (route-04) was hottest over the arbiter and window
# cluster and under the north band, with the bottom third of the core nearly empty, and the reroutes
# after repair overflowed there. The placer's congestion passes inflate cells where its own route
# estimate is crowded, with the router's layer reserves, so that they spread into the free rows
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_max_transition 1.5 [current_design]

# read data select copies
# each AXI port's copies of the registers that choose the R beat's column and half exist for the data
# select beside the column registers, which the read buffer's data pulls to the east edge; global
# placement left port 0's copies beside their originals at the port's AR pins (route-12 Y, x about
# 750 um against 2,180 um), by the logic that loads them. A first placement without timing finds each
# port's column registers; the copies are then held at the centre of their port's column registers
# through the placement proper and set free for its legalization
global_placement -density $place_density -pad_left 1 -pad_right 1
set select_copies {}
foreach port {0 1 2 3} {
  set sx 0
  set sy 0
  set columns 0
  set copies {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "u_port${port}.column_data*" $name]} {
      set box [$inst getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
      incr columns
    } elseif {[string match "u_port${port}.*select_copy*" $name]} {
      lappend copies $inst
    }
  }
  if {$columns != 256 || [llength $copies] != 17} {
    error "place: port $port has $columns column registers and [llength $copies] select copies (256 and 17 expected)"
  }
  set x [expr {$sx / $columns}]
  set y [expr {$sy / $columns}]
  foreach inst $copies {
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend select_copies $inst
  }
  puts [format "place: port %d select copies held at %.1f %.1f um" $port [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
place_step "select copies"
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
foreach inst $select_copies {
  $inst setPlacementStatus PLACED
}
place_step "global placement"
set_max_transition 0.5 [current_design]
estimate_parasitics -placement

# dfi input registers
# each DFI input that loads one register alone (the read data and valid bits, registered at the pin in
# the rtl) gets its port buffer and that register set beside its pin: the PHY's input delay leaves
# about 1.5 ns of the clk_mem period at ss for the way from the pin, and global placement pulls a
# register towards its loads (sign-off run signoff-06: the read-valid bit crossed about 2.7 ns of
# wire and buffers to the read capture). The trees below see the new places, and detailed placement
# makes them legal
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_registers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match dfi_* [$bterm getName]]} continue
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![regexp {^sky130_fd_sc_hd__buf_\d+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set buffer [[lindex $loads 0] getInst]
  set buffered [[$buffer findITerm X] getNet]
  set loads [lmap iterm [$buffered getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
  set register [[lindex $loads 0] getInst]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMax] > [$core yMin]} {
    error "dfi input [$bterm getName] is not on the south edge"
  }
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [$core yMin]
  $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] [expr {[$core yMin] + 2 * $row_height}]
  incr pin_registers
}
puts "dfi input registers beside their pins: $pin_registers"
estimate_parasitics -placement
place_step "dfi input registers"

# high-fanout trees
# each release register's reset net reaches thousands of reset pins, and the scan enable and test mode
# nets every scan flop and clock gate; repair strings buffers in series on them (ten in series failed
# recovery at ss), so each such net gets a placed tree here, split into quadrants of its pins with a
# buffer at each part's centre, down to leaves of at most fanout_leaf_size pins
set fanout_leaf_size 32
set fanout_buffer sky130_fd_sc_hd__buf_16
set fanout_leaf_buffer sky130_fd_sc_hd__buf_8

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_pins {pins parts} {
  if {$parts == 1} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set pins [lsort -integer -index $axis $pins]
  set half [expr {[llength $pins] / 2}]
  return [concat [split_pins [lrange $pins 0 $half-1] [expr {$parts / 2}]] [split_pins [lrange $pins $half end] [expr {$parts / 2}]]]
}

proc fanout_tree {pins input name} {
  global block fanout_leaf_size fanout_buffer fanout_leaf_buffer
  set leaf [expr {[llength $pins] <= $fanout_leaf_size}]
  set master [[ord::get_db] findMaster [expr {$leaf ? $fanout_leaf_buffer : $fanout_buffer}]]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$leaf} {
    foreach pin $pins {
      set iterm [lindex $pin 0]
      $iterm disconnect
      $iterm connect $net
    }
    return 1
  }
  set count 1
  set index 0
  foreach part [split_pins $pins [expr {[llength $pins] > 4 * $fanout_leaf_size ? 4 : 2}]] {
    incr count [fanout_tree $part $net ${name}_$index]
    incr index
  }
  return $count
}

proc net_loads {net} {
  global fanout_buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend fanout_buffers $inst
      lappend loads {*}[net_loads [[$inst findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(clk)?buf_\d+$} [[$inst getMaster] getName]]
}

foreach load $fanout_loads {
  set net [[[$block findInst [lindex $load 0]] findITerm [lindex $load 1]] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set input [[[$driver getInst] findITerm A] getNet]
    if {[llength [$input getBTerms]]} break
    set net $input
  }
  set fanout_buffers {}
  set loads [net_loads $net]
  foreach inst $fanout_buffers {
    set output [[$inst findITerm X] getNet]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    if {[llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  set pins {}
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    lappend pins [list $iterm {*}[pin_point $iterm]]
  }
  set name fanout_tree_[string map {. _ / _ [ _ ] _} [$net getName]]
  set count [fanout_tree $pins $net $name]
  puts "fanout tree of [$net getName]: [llength $pins] pins, $count buffers"
}
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
global_connect
estimate_parasitics -placement

place_step "high-fanout trees"

# sram output buffers
# the macros' dout pins allow 27.56 fF, the top of their own tables, which no routed net to the logic
# keeps; each pin drives only a buffer just outside the macro's cut rows
set sram_pin_buffer sky130_fd_sc_hd__buf_6
set buffer_offset [expr {$macro_halo + 4.0}]
set sram_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    if {$y - [$box yMin] / $dbu < [$box yMax] / $dbu - $y} {
      set y [expr {[$box yMin] / $dbu - $buffer_offset}]
    } else {
      set y [expr {[$box yMax] / $dbu + $buffer_offset}]
    }
    set name [string map {. _ / _ [ _ ] _} "[$inst getName]_[[$iterm getMTerm] getName]"]
    lappend sram_buffers [insert_buffer -net [$net getName] -buffer_cell $sram_pin_buffer \
      -location [list $x $y] -buffer_name ${name}_buffer -net_name ${name}_buffered]
  }
}
# the stub between pin and buffer is kept from repair, which would otherwise take the buffer out or
# load the pin again; the buffer itself stays free to be sized (a dont_touch buffer stopped global
# route's repair with RSZ-3006 in route-04 E)
foreach buffer $sram_buffers {
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
}
puts "sram output buffers: [llength $sram_buffers]"
estimate_parasitics -placement

# repair
place_step "sram output buffers"
repair_design -verbose
place_step "repair"
report_design_area

# detailed placement
# conb_1 beside some cells breaks npc.2, so tie cells keep a site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

place_step "detailed placement"
write_db $flow_dir/5_place.odb
source flow/report.tcl
