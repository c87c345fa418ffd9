source flow/common.tcl
read_db $flow_dir/5_place.odb
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

set_dont_use $dont_use
estimate_wire_rc

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  set pin [$inst findITerm Q]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return [$pin getNet]
}

proc first_stage {inst} {
  return [regexp {_sync\.stage\\?\[0\\?\]_reg$} [$inst getName]]
}

# scan flops
# the pclk registers are those on the net of the pclk mux, and go to the end of one chain
set block [ord::get_db_block]
set pclk_root [[[$block findInst u_clocks.u_pclk_mux.u_cell] findITerm X] getNet]
set mem_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "[$inst getName] has its scan input connected already"
  }
  if {[[$inst findITerm CLK] getNet] eq $pclk_root} {
    lappend pclk_flops $inst
  } else {
    lappend mem_flops $inst
  }
}
foreach inst [$block getInsts] {
  if {[string match u_apb_bridge.* [$inst getName]] && [$inst findITerm SCD] ne "NULL" \
      && [lsearch -exact $pclk_flops $inst] < 0} {
    error "apb bridge register [$inst getName] is not on the pclk mux"
  }
}
set chains 8
set total [expr {[llength $mem_flops] + [llength $pclk_flops]}]
set length [expr {int(ceil(double($total) / $chains))}]
puts "scan flops: [llength $mem_flops] on the clk_mem tree, [llength $pclk_flops] on pclk, $length a chain"

# chain order
# the clk_mem tree registers are cut into eight bands of equal count from south to north; each band
# is run as a serpentine of an even number of horizontal strips, so a chain starts and ends at the
# west edge beside the scan pins. Chain 0 is the southern band, nearest the apb bridge, and has room
# for the pclk registers
set by_y [lsort -integer -index 2 [lmap inst $mem_flops {list $inst {*}[center $inst]}]]
set dbu [$block getDbUnitsPerMicron]
set strip_height 40.0
set orders {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [expr {$chain == 0 ? $length - [llength $pclk_flops] : $length}]
  set band [lrange $by_y $start [expr {$start + $count - 1}]]
  incr start $count
  set height [expr {double([lindex $band end 2] - [lindex $band 0 2]) / $dbu}]
  set strips [expr {max(2, 2 * int(round($height / $strip_height / 2.0)))}]
  set size [expr {int(ceil(double([llength $band]) / $strips))}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $band [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer $direction -index 1 $part] {
      lappend order [lindex $item 0]
    }
  }
  lappend orders $order
}

# lockup latch
# chain 0 ends in the pclk registers; the clk_mem tree register in front of them is a clk_core register
# near the apb bridge, so that its path to the latch and on to pclk is a clk_core to pclk crossing, and
# the latch, open while its clock is low, holds the data for half a scan_clk period across the two trees
set pclk_order [lsort -integer -increasing -index 2 [lmap inst $pclk_flops {list $inst {*}[center $inst]}]]
set pclk_order [lmap item $pclk_order {lindex $item 0}]
lassign [center [lindex $pclk_order 0]] pclk_x pclk_y
set order [lindex $orders 0]
set best -1
set best_distance 0
for {set i 0} {$i < [llength $order]} {incr i} {
  set inst [lindex $order $i]
  set clock_driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$clock_driver eq "NULL" || ![string match *cg_core_* [[$clock_driver getInst] getName]]} continue
  lassign [center $inst] x y
  set distance [expr {abs($x - $pclk_x) + abs($y - $pclk_y)}]
  if {$best < 0 || $distance < $best_distance} {
    set best $i
    set best_distance $distance
  }
}
if {$best < 0} {
  error "chain 0 has no clk_core register in front of the pclk registers"
}
set launch [lindex $order $best]
set order [linsert [lreplace $order $best $best] end $launch]

set latch [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1] scan_lockup_latch]
lassign [center $launch] x y
$latch setLocation [expr {($x + $pclk_x) / 2}] [expr {($y + $pclk_y) / 2}]
$latch setPlacementStatus PLACED
[$latch findITerm D] connect [output_net $launch]
[$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
set latch_net [odb::dbNet_create $block scan_lockup_q]
[$latch findITerm Q] connect $latch_net
lset orders 0 [concat $order [list $latch] $pclk_order]

# chain ends
# no chain ends on the first stage of a synchronizer, whose output may be metastable
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set last [expr {[llength $order] - 1}]
  while {[first_stage [lindex $order $last]]} {
    incr last -1
  }
  if {$last != [llength $order] - 1} {
    set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] \
      [list [lindex $order $last]]]
    lset orders $chain $order
  }
}

# scan pins
# the floorplan puts the sixteen scan data pins together on the west edge above the apb pins, before
# the chains exist; the chains of the northern bands then began and ended up to 2 mm from their pins
# (sign-off run signoff-06: scan_out[3] output setup -0.620 ns, scan_in[6] and [7] -0.35 ns). Each
# chain's scan_in pin moves to the west edge level with its first register and its scan_out pin level
# with its last, at least 4 um from every other pin, and never into the apb pins' span
set die [$block getDieArea]
set pin_layer [[ord::get_db_tech] findLayer met3]
set pin_pitch [expr {2 * [$pin_layer getPitchY]}]
set apb_top 0
set west_pins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} continue
  set box [$bterm getBBox]
  if {[$box xMin] != [$die xMin]} continue
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend west_pins $y
  if {[regexp {^(apb_|pclk$|presetn$)} [$bterm getName]]} {
    set apb_top [expr {max($apb_top, [$box yMax])}]
  }
}
set pin_floor [expr {$apb_top + 10 * $dbu}]
set pin_ceiling [expr {[$die yMax] - 40 * $dbu}]
proc free_level {wanted} {
  global west_pins pin_pitch pin_floor pin_ceiling dbu
  set wanted [expr {min(max($wanted, $pin_floor), $pin_ceiling)}]
  for {set step 0} {$step < 1000} {incr step} {
    foreach y [list [expr {$wanted + $step * $pin_pitch}] [expr {$wanted - $step * $pin_pitch}]] {
      if {$y < $pin_floor || $y > $pin_ceiling} continue
      set clear 1
      foreach other $west_pins {
        if {abs($other - $y) < 4 * $dbu} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend west_pins $y
        return $y
      }
    }
  }
  error "no free level on the west edge near [expr {double($wanted) / $dbu}] um"
}
proc move_scan_pin {name y} {
  global block dbu
  set box [[$block findBTerm $name] getBBox]
  set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
  set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
  place_pin -pin_name $name -layer met3 -location [list 0 [expr {double($y) / $dbu}]] \
    -pin_size [list $width $height] -force_to_die_boundary
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set first [lindex [center [lindex $order 0]] 1]
  set last [lindex [center [lindex $order end]] 1]
  move_scan_pin "scan_in\[$chain\]" [free_level $first]
  move_scan_pin "scan_out\[$chain\]" [free_level $last]
  # the scan_out port buffer, placed beside the old pin, follows its pin
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer [[$port_net getFirstOutput] getInst]
  set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  $buffer setLocation [expr {[$die xMin] + 10 * $dbu}] [$box yMin]
  puts [format "scan pins of chain %d: scan_in at %.1f um, scan_out at %.1f um (first register %.1f, last %.1f)" \
    $chain [expr {double([[[$block findBTerm "scan_in\[$chain\]"] getBBox] yMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double($first) / $dbu}] [expr {double($last) / $dbu}]]
}

# stitching
# scan_out was tied low in the rtl: its port buffer is moved from the tie cell to the chain's last register
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    if {[$inst getName] eq "scan_lockup_latch"} {
      set previous $latch_net
      continue
    }
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer [[$port_net getFirstOutput] getInst]
  if {![string match *__buf_* [[$buffer getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a port buffer"
  }
  set tie_net [[$buffer findITerm A] getNet]
  set tie [[$tie_net getFirstOutput] getInst]
  if {![string match *__conb_* [[$tie getMaster] getName]]} {
    error "scan_out\[$chain\] is not tied off"
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# scan input buffers
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set box [$port getBBox]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets "scan_in\[$chain\]"] \
    -location [list [expr {double([$box xMax]) / $dbu + 5.0}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name scan_in_buffer_$chain
}
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
global_connect

# repair
# the chains add long wires to the scan pins and across strips, which repair_design buffers
estimate_parasitics -placement
repair_design

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# chain trace
# each chain is followed from its scan_in port through buffers and the lockup latch, as repaired
proc scan_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found $inst
    } elseif {$pin in {A D} && [regexp {__(buf|clkbuf|dlygate|dlxtn)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_successors [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

set traced {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  while 1 {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      error "chain $chain forks or ends after $count registers: $next"
    }
    if {[lindex $next 0] eq "scan_out\[$chain\]"} break
    incr count
    set net [[[lindex $next 0] findITerm Q] getNet]
  }
  lappend traced $count
}

# chain report
file mkdir $flow_dir/reports
set report [open $flow_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %7s  %-10s %-12s %-44s %s" chain length "scan in" "scan out" first last]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set flops [llength [lsearch -all -inline -not -exact [lmap inst $order {$inst getName}] scan_lockup_latch]]
  if {$flops != [lindex $traced $chain]} {
    error "chain $chain traces [lindex $traced $chain] registers, $flops stitched"
  }
  puts $report [format "%-6d %7d  %-10s %-12s %-44s %s" $chain $flops "scan_in\[$chain\]" "scan_out\[$chain\]" \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts $report "\nlockup latch scan_lockup_latch ([[$latch getMaster] getName]) between [$launch getName] and [[lindex $pclk_order 0] getName]"
close $report
puts [exec cat $flow_dir/reports/scan_chains.txt]

write_db $flow_dir/6_scan.odb
