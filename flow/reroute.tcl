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
