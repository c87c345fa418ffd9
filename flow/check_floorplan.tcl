source flow/settings.tcl

set failures 0
proc result {item passed detail} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $detail"
  if {!$passed} {
    incr failures
  }
}

proc finish {} {
  global failures
  puts [expr {$failures ? "check-floorplan: $failures item(s) failed" : "check-floorplan: all items passed"}]
  exit [expr {$failures ? 1 : 0}]
}

# inputs
set flow_dir $::env(FLOW_DIR)
set placed_path [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/5_place.odb"}]
set floorplan_path [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$flow_dir/2_floorplan.odb"}]
foreach path [list $placed_path $floorplan_path] {
  if {![file readable $path]} {
    result inputs 0 "$path is missing"
    finish
  }
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
read_db $placed_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
result inputs 1 "$placed_path and $floorplan_path"

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# utilization and aspect at the floorplan
set floorplan_block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
lassign [box_um [$floorplan_block getCoreArea]] x0 y0 x1 y1
set utilization [expr {100.0 * $area / ($x1 - $x0) / ($y1 - $y0)}]
set target [expr {100.0 * $core_utilization}]
result utilization [expr {abs($utilization - $target) <= 2.0}] \
  [format "%.1f%% of the core at the floorplan, target %.0f%% +/- 2" $utilization $target]
set aspect [expr {($x1 - $x0) / ($y1 - $y0)}]
result aspect [expr {abs($aspect - $core_aspect) <= 0.01 * $core_aspect}] \
  [format "core %.1f x %.1f um, width over height %.3f, target %.2f" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $aspect $core_aspect]
set placed_core [box_um [$block getCoreArea]]
result core_kept [expr {$placed_core eq [list $x0 $y0 $x1 $y1]}] "placed core [join $placed_core {, }]"

# macros
lassign $placed_core core_x0 core_y0 core_x1 core_y1
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result macro_count [expr {[llength $macros] == 10}] "[llength $macros] macros"

set wrong {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
result macro_orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong {, }] : "all R0, MX, MY or R180"}]

proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(max($bx0 - $ax1, $ax0 - $bx1), max($by0 - $ay1, $ay0 - $by1))}]
}

set narrow {}
set smallest 1e9
foreach inst $macros {
  lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
  foreach edge [list [expr {$mx0 - $core_x0}] [expr {$my0 - $core_y0}] [expr {$core_x1 - $mx1}] [expr {$core_y1 - $my1}]] {
    set smallest [expr {min($smallest, $edge)}]
    if {$edge < $macro_edge_channel - 0.005} {
      lappend narrow [format "%s %.1f um from the core edge" [$inst getName] $edge]
    }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set distance [gap [box_um [$inst getBBox]] [box_um [$other getBBox]]]
    set smallest [expr {min($smallest, $distance)}]
    if {$distance < $macro_edge_channel - 0.005} {
      lappend narrow [format "%s %.1f um from %s" [$inst getName] $distance [$other getName]]
    }
  }
}
result macro_channels [expr {![llength $narrow]}] \
  [expr {[llength $narrow] ? [join [lsort -unique $narrow] {, }] : [format "narrowest channel %.1f um" $smallest]}]

# channel blockages
# two macros that face each other across less than twice the channel width form a channel, which a
# soft blockage must cover
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [box_um [$blockage getBBox]]
  }
}
set open {}
set channels 0
foreach inst $macros {
  foreach other $macros {
    if {[$inst getName] >= [$other getName]} continue
    lassign [box_um [$inst getBBox]] ax0 ay0 ax1 ay1
    lassign [box_um [$other getBBox]] bx0 by0 bx1 by1
    set x_overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set y_overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set distance [gap [list $ax0 $ay0 $ax1 $ay1] [list $bx0 $by0 $bx1 $by1]]
    if {$distance >= 2 * $macro_channel} continue
    if {$x_overlap > 0} {
      set channel [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
    } elseif {$y_overlap > 0} {
      set channel [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
    } else {
      continue
    }
    incr channels
    lassign $channel cx0 cy0 cx1 cy1
    set covered 0.0
    foreach box $soft {
      lassign $box sx0 sy0 sx1 sy1
      set width [expr {min($cx1, $sx1) - max($cx0, $sx0)}]
      set height [expr {min($cy1, $sy1) - max($cy0, $sy0)}]
      if {$width > 0 && $height > 0} {
        set covered [expr {$covered + $width * $height}]
      }
    }
    if {$covered < 0.9 * ($cx1 - $cx0) * ($cy1 - $cy0)} {
      lappend open "[$inst getName] to [$other getName]"
    }
  }
}
result channel_blockages [expr {$channels > 0 && ![llength $open]}] \
  [expr {[llength $open] ? "uncovered: [join $open {, }]" : "$channels channels, [llength $soft] soft blockages"}]

# pins
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set sides {}
set spans {}
set unplaced {}
set high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes [box_um $box]
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne "met5"} {
          lappend high "$name on [[$box getTechLayer] getName]"
        }
      } elseif {$level > 4} {
        lappend high "$name on [[$box getTechLayer] getName]"
      }
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength $boxes]} {
    lappend unplaced $name
    continue
  }
  lassign [lindex $boxes 0] px0 py0 px1 py1
  set side inside
  if {abs($py1 - $die_y1) < 0.01} {
    set side north
  } elseif {abs($py0 - $die_y0) < 0.01} {
    set side south
  } elseif {abs($px0 - $die_x0) < 0.01} {
    set side west
  } elseif {abs($px1 - $die_x1) < 0.01} {
    set side east
  }
  dict set sides $name $side
  dict set spans $name [list [expr {($px0 + $px1) / 2}] [expr {($py0 + $py1) / 2}]]
}
result pins_placed [expr {![llength $unplaced]}] \
  [expr {[llength $unplaced] ? "unplaced: [join $unplaced {, }]" : "[dict size $sides] signal pins placed"}]

proc pins_matching {pattern} {
  global sides
  return [lsort [lmap name [dict keys $sides] {expr {[regexp $pattern $name] ? $name : [continue]}}]]
}

proc coordinate_range {names axis} {
  global spans
  set values [lmap name $names {lindex [dict get $spans $name] $axis}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc side_rule {item pattern side} {
  global sides
  set names [pins_matching $pattern]
  set wrong [lmap name $names {expr {[dict get $sides $name] eq $side ? [continue] : "$name [dict get $sides $name]"}}]
  result $item [expr {[llength $names] && ![llength $wrong]}] \
    [expr {[llength $wrong] ? "off the $side edge: [join [lrange $wrong 0 9] {, }]" : "[llength $names] pins on the $side edge"}]
}

side_rule pins_axi {^axi[0-3]_} north
side_rule pins_clk_fab_out {^clk_fab_out$} north
side_rule pins_dfi {^dfi_} south
side_rule pins_clk_mem_rst_n {^(clk_mem|rst_n)$} south
side_rule pins_apb {^(apb_|pclk$|presetn$)} west
side_rule pins_test {^scan_} west

set order {}
set previous -1e9
set ordered 1
for {set port 0} {$port < 4} {incr port} {
  set names [pins_matching "^axi${port}_"]
  if {![llength $names]} {
    set ordered 0
    continue
  }
  lassign [coordinate_range $names 0] low high_x
  lappend order [format "axi%d %.0f-%.0f" $port $low $high_x]
  if {$low <= $previous} {
    set ordered 0
  }
  set previous $high_x
}
result pins_axi_order $ordered "west to east: [join $order {, }]"

set write [coordinate_range [pins_matching {^dfi_wrdata}] 0]
set command [coordinate_range [pins_matching {^dfi_(address|bank|ras_n|cas_n|we_n|cs_n|cke|odt|init)}] 0]
set read [coordinate_range [pins_matching {^dfi_rddata}] 0]
result pins_dfi_order [expr {[lindex $write 1] < [lindex $command 0] && [lindex $command 1] < [lindex $read 0]}] \
  [format "write %.0f-%.0f, commands %.0f-%.0f, read %.0f-%.0f um" {*}$write {*}$command {*}$read]

set middle [expr {($die_x0 + $die_x1) / 2}]
set tolerance [expr {0.05 * ($die_x1 - $die_x0)}]
set centred [pins_matching {^(clk_mem|rst_n|clk_fab_out)$}]
set off_centre [lmap name $centred {expr {abs([lindex [dict get $spans $name] 0] - $middle) <= $tolerance ? [continue] : $name}}]
result pins_centre [expr {[llength $centred] == 3 && ![llength $off_centre]}] \
  [expr {[llength $off_centre] ? "off centre: [join $off_centre {, }]" : "clk_mem, rst_n and clk_fab_out within 5% of the centre"}]

set apb [coordinate_range [pins_matching {^(apb_|pclk$|presetn$)}] 1]
set test [coordinate_range [pins_matching {^scan_}] 1]
result pins_west_order [expr {[lindex $apb 1] < [lindex $test 0]}] \
  [format "apb %.0f-%.0f um, test %.0f-%.0f um from the south" {*}$apb {*}$test]

# routing layers
result pin_layers [expr {![llength $high]}] \
  [expr {[llength $high] ? [join [lrange $high 0 9] {, }] : "signal pins on met1 to met4, supply pins on met5"}]

set supply_pins [lmap net {VPWR VGND} {expr {[$block findBTerm $net] eq "NULL" ? [continue] : $net}}]
result supply_pins [expr {[llength $supply_pins] == 2}] "block supply pins: [join $supply_pins {, }]"

# li1 is a routing layer of the kit, so met4 is not the fourth routing level: the limit is read from it
set high_wires {}
set top_signal_level [[[ord::get_db_tech] findLayer met4] getRoutingLevel]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getSWires]]} {
    lappend high_wires "[$net getName] special wiring"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      if {[$layer getRoutingLevel] > $top_signal_level} {
        lappend high_wires "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
result wire_layers [expr {![llength $high_wires]}] \
  [expr {[llength $high_wires] ? [join [lrange $high_wires 0 9] {, }] : "no signal wiring above met4"}]

# scan flops
set plain {}
set scan_flops {}
set open_enable {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__(df|edf)} $master]} {
    lappend plain "[$inst getName] $master"
  } elseif {[regexp {^sky130_fd_sc_hd__(sdf|sedf)} $master]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SCE] getNet] eq "NULL"} {
      lappend open_enable [$inst getName]
    }
  }
}
result scan_flops [expr {[llength $scan_flops] && ![llength $plain]}] \
  [expr {[llength $plain] ? "[llength $plain] flops without scan: [join [lrange $plain 0 9] {, }]" : "[llength $scan_flops] scan flops, none without scan"}]
result scan_enable [expr {[llength $scan_flops] && ![llength $open_enable]}] \
  [expr {[llength $open_enable] ? "[llength $open_enable] scan flops with an open SCE" : "every scan flop has its SCE connected"}]

# chains
# a chain runs from scan_in[i] through buffers and lockup latches to the scan data inputs of its
# flops and ends at scan_out[i]; a flop's output also feeds its functional loads, so the next stage is
# the one scan data input or port in the buffered fanout, and two of them are a fork
proc next_stage {net} {
  set queue [list $net]
  set found {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlx)} [[$inst getMaster] getName]] && $pin in {A D}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  if {[llength $found] > 1} {
    return [list fork {}]
  }
  if {![llength $found]} {
    return [list end {}]
  }
  return [lindex $found 0]
}

set stitched [llength [lmap inst $scan_flops {expr {[[$inst findITerm SCD] getNet] eq "NULL" ? [continue] : 1}}]]
if {!$stitched} {
  puts "N/A chains: no scan data input is connected yet, the chains are stitched after placement"
} else {
  set lengths {}
  set broken {}
  set seen 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend broken "scan_in\[$chain\] open"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set ending ""
    while {$length <= [llength $scan_flops]} {
      lassign [next_stage $net] kind object
      if {$kind eq "flop"} {
        incr length
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
          break
        }
        } else {
        set ending $object
        break
      }
    }
    if {$ending ne "scan_out\[$chain\]"} {
      lappend broken "scan_in\[$chain\] ends at [expr {$ending eq {} ? "an open net or a fork after $length flops" : $ending}]"
    }
    lappend lengths $length
    incr seen $length
  }
  set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
  set limit [expr {max(2, 0.05 * $seen / 8.0)}]
  result chains [expr {![llength $broken] && $seen == [llength $scan_flops] && $spread <= $limit}] \
    "lengths [join $lengths {, }], $seen of [llength $scan_flops] scan flops[expr {[llength $broken] ? ", [join $broken {, }]" : ""}]"
}

finish
