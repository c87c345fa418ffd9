set_thread_count $::env(NUM_THREADS)
set flow_dir $::env(FLOW_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
source flow/settings.tcl

# sram views
# the kit's sram views limit input slew to 0.04 ns, which no driver meets at ss and which stops
# repair_design, so the flow reads run-time copies without that limit (the sdc sets its own); the kit
# has typical views only, and each corner gets a copy under its own library name
file mkdir $flow_dir/views
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach sram $srams {
    set source [open $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib]
    set text [read $source]
    close $source
    regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text {} text
    regsub {library\s*\(\s*(\w+)\s*\)} $text "library (\\1_$corner)" text
    set view $flow_dir/views/${sram}_$corner.lib
    set copy [open $view w]
    puts -nonewline $copy $text
    close $copy
    read_liberty -corner $corner $view
  }
}

# wire estimates
# per-layer values correlated with sign-off's extraction of a routed run (flow/layer_rc.tcl, made by
# make layer-rc), then the layers on which signal and clock wires are estimated. The technology LEF's
# own values gave about half the extracted capacitance (runs/signoff-01.rst)
proc estimate_wire_rc {} {
  source flow/layer_rc.tcl
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
}

# antenna repair
# each SRAM output's stub net to its buffer is dont_touch, so that repair leaves it alone, and the antenna
# repair cannot give such a net a diode (ODB-0373 stopped the global route stage); the hold is lifted
# around the antenna repair only
proc repair_antennas_held {args} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  set status [catch {uplevel 1 [list repair_antennas {*}$args]} message options]
  foreach net $held {
    $net setDoNotTouch 1
  }
  puts "antenna repair: dont_touch lifted from [llength $held] nets and set again"
  return -options $options $message
}

# diodes at failing gates
# repair_antennas leaves a net that already carries a diode (GRT-0243), and such a net still breaks the
# rule where its diode joins the gate's wire only on a layer above the failing one. Every gate pin that
# check_antennas reports as violated gets a diode of its own, placed at the gate's cell so that the
# router joins them on the lowest layers; the legalizer then finds the diode a site nearby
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
    incr added
  }
  add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
  add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
  global_connect
  return $added
}
