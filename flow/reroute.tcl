# detailed route of a routed database read in this session
# the router routes the nets that have no wires and keeps the others. It can stop on untouched nets: a
# pin without an access point (DRT-1231) or a wire that it misreads (DRT-1010, non-orthogonal); those
# nets lose their wires as well and are routed again from their guides, at most ten times. A route that
# ends with markers is followed by at most two more, in which the nets that the markers name lose their
# wires: on route L the balance's reroute stood at 858 markers from its 14th iteration to its 64th, and
# its 485 nets named in them, routed again, went from 6,612 markers to none in 17 iterations. The count of
# nets whose wires were taken off on the way is returned
proc reroute_routed {drc_report {iterations 64}} {
  set block [ord::get_db_block]
  set misread 0
  set cleanups 0
  for {set attempt 1} {$attempt <= 12} {incr attempt} {
    set log ""
    if {![catch {tee -variable log [list detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1]} message]} {
      set names {}
      if {[file exists $drc_report]} {
        set file [open $drc_report]
        foreach {match sources} [regexp -all -inline -line {srcs: (.*)$} [read $file]] {
          foreach source $sources {
            if {[string match net:* $source]} {
              lappend names [string range $source 4 end]
            }
          }
        }
        close $file
      }
      set names [lmap name [lsort -unique $names] {expr {$name in {VPWR VGND} ? [continue] : $name}}]
      if {![llength $names] || $cleanups == 2} {
        return $misread
      }
      incr cleanups
      foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      incr misread [llength $names]
      puts "reroute: attempt $attempt ended with markers, [llength $names] nets named in them routed again"
      continue
    }
    set names {}
    foreach {match name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $log] {
      lappend names $name
    }
    # a pin without an access point is blocked by its neighbours' wires, so the nets of every cell
    # within 5 um of its cell lose their wires as well
    foreach {match pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log] {
      set split [string last / $pin]
      set name [string range $pin 0 [expr {$split - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "reroute: the router names a pin of a cell that the database does not hold: $pin"
      }
      set box [$inst getBBox]
      set reach [expr {5 * [$block getDbUnitsPerMicron]}]
      foreach other [$block getInsts] {
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach ||
            [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend names [$net getName]
          }
        }
      }
    }
    set names [lsort -unique $names]
    if {$names eq {}} {
      error "detailed route of the routed database: $message"
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    incr misread [llength $names]
    puts "reroute: attempt $attempt, [llength $names] nets without pin access or with misread wires routed again"
  }
  error "detailed route of the routed database still stops on pin access or misread wires after twelve attempts"
}

# wires split on the first iteration's worker boundaries
# the router writes a wire that crosses a worker's edge as two pieces that meet on the edge. Read back in
# a later session, a piece that ends on a pin which straddles that edge makes the router look for the pin's
# access point in the worker beyond it, and it stops on a pin without an access point (DRT-1231) when
# every access point lies on the other side. Such nets lose their wires before the route, at the cost of
# routing them again from their guides. The first iteration's workers are seven gcells square
proc strip_split_pins {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set x0 [lindex $xs 0]
  set y0 [lindex $ys 0]
  set step_x [expr {7 * ([lindex $xs 1] - $x0)}]
  set step_y [expr {7 * ([lindex $ys 1] - $y0)}]
  set decoder [odb::dbWireDecoder]
  set stripped {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set edge_x [expr {$x0 + int(ceil(double([$box xMin] - $x0) / $step_x)) * $step_x}]
      set edge_y [expr {$y0 + int(ceil(double([$box yMin] - $y0) / $step_y)) * $step_y}]
      if {$edge_x > [$box xMax]} {
        set edge_x ""
      }
      if {$edge_y > [$box yMax]} {
        set edge_y ""
      }
      if {$edge_x ne "" || $edge_y ne ""} {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $edge_x $edge_y]
      }
    }
    if {![llength $pins]} continue
    set split 0
    $decoder begin [$net getWire]
    while {!$split && [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y
      } else {
        continue
      }
      foreach pin $pins {
        lassign $pin x_min y_min x_max y_max edge_x edge_y
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max && ($x eq $edge_x || $y eq $edge_y)} {
          set split 1
          break
        }
      }
    }
    if {$split} {
      lappend stripped $net
    }
  }
  foreach net $stripped {
    odb::dbWire_destroy [$net getWire]
  }
  return [llength $stripped]
}

proc cell_state {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# legalize new and moved cells only
# every other cell is locked around the placer and set free again after it
proc legalize_new {cells {reach 0}} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend free $inst [$inst getLocation]
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set far {}
  foreach {inst location} $free {
    lassign $location x y
    lassign [$inst getLocation] legal_x legal_y
    set moved [expr {(abs($legal_x - $x) + abs($legal_y - $y)) / 1000.0}]
    puts [format "legalize: placed %s (%s) at %.2f %.2f, %.2f um from its first place" [$inst getName] \
      [[$inst getMaster] getName] [expr {$legal_x / 1000.0}] [expr {$legal_y / 1000.0}] $moved]
    if {$reach > 0 && $moved > $reach && ![dict exists $cells [$inst getName]]} {
      lappend far $inst
    }
  }

  # far buffers out again
  # the loads of the buffer's output go back to its input net, which then has its pins of before
  set removed {}
  foreach inst $far {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[llength [$output getBTerms]]} continue
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  if {[llength $removed]} {
    puts "legalize: [llength $removed] new buffers placed more than $reach um from their points taken out: $removed"
  }
  return [llength $removed]
}

proc count_markers {drc_report} {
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
  return $markers
}

# a route that ends with markers stops the step, with its database kept for a look as markers_db
proc require_clean {drc_report} {
  global markers_db
  set markers [count_markers $drc_report]
  if {$markers > 0} {
    write_db $markers_db
    error "reroute: $markers router markers remain after the reroute ([file tail $markers_db])"
  }
}

# a net without guides is left open by the router with no marker, so open nets stop the step as well
proc require_wires {} {
  global markers_db
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    write_db $markers_db
    error "reroute: [llength $open] nets without wires after the reroute ([file tail $markers_db]): [lrange $open 0 19]"
  }
}

# antenna rounds on a routed database
# a diode goes in beside each violating gate with the placement of every other cell kept, and only the
# nets that took one are routed again, at most the given number of rounds while the last one took nets
# away. Each round's line goes to report_proc, and the count of nets still breaking the rules is returned
proc antenna_rounds {drc_report iterations antenna_nets report_proc {rounds 3}} {
  global antenna_diode
  for {set round 1} {$round <= $rounds && $antenna_nets > 0} {incr round} {
    set cells [cell_state]
    repair_antennas_held $antenna_diode -iterations 1 -ratio_margin 10 -diode_only
    legalize_new $cells
    reroute_routed $drc_report $iterations
    require_wires
    check_antennas
    set before $antenna_nets
    set antenna_nets [ant::antenna_violation_count]
    $report_proc "antenna round $round: $before nets before, $antenna_nets after, [count_markers $drc_report] router markers"
    require_clean $drc_report
    if {$antenna_nets >= $before} break
  }
  return $antenna_nets
}
