# diodes at failing gates
# the antenna round of the detailed route stage took route-05 G from 298 nets to 24, among them
# net24228 with no diode at all, and a further round of repair_antennas costs a detailed route each.
# Every gate pin that check_antennas still reports as violated gets a diode of its own, placed at the
# gate's cell so that the router joins them on the lowest layers; the legalizer then finds the diode a
# site nearby, and the net loses its wires so that the router routes it again with the diode: a diode
# added to a routed net without that stayed open (route-06)
proc antenna_pins {report} {
  set file [open $report]
  set pins {}
  set net ""
  set pin ""
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
      set net $name
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        close $file
        error "antenna report: a violation outside a net and pin in $report"
      }
      lappend pins [list $net $pin]
    }
  }
  close $file
  return [lsort -unique $pins]
}

proc add_gate_diodes {report diode} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode]
  if {$master eq "NULL"} {
    error "no diode master $diode"
  }
  set added 0
  set index 0
  foreach entry [antenna_pins $report] {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    if {$net eq "NULL" || $iterm eq "NULL"} {
      error "antenna report names $net_name $pin_name, which the database does not hold"
    }
    set gate [$iterm getInst]
    while {[$block findInst "ANTENNA_GATE_$index"] ne "NULL"} {
      incr index
    }
    set diode_inst [odb::dbInst_create $block $master "ANTENNA_GATE_$index"]
    $diode_inst setOrient [$gate getOrient]
    $diode_inst setLocation [[$gate getBBox] xMax] [[$gate getBBox] yMin]
    $diode_inst setPlacementStatus PLACED
    [$diode_inst findITerm DIODE] connect $net
    # the router keeps a net's wires and would leave the new pin open, so the net is routed again whole
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr added
  }
  add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
  add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
  global_connect
  return $added
}
