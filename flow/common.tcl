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

# net names
# the clock tree stage names each driver's output net after the driver, which Verilog forbids in one
# scope. The SPEF reader also takes such a net's inner nodes for pins of the instance and drops them
# (STA-1652), so the net keeps no wire: on route L, clk_core's registers read 2.27 to 4.26 ns at ss
# from the routed SPEF and 5.23 to 5.91 ns with the names apart. Such nets take a suffix before any
# extraction or view
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set net [$block findNet [$inst getName]]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
      error "net [$net getName] of a port has the name of an instance"
    }
    if {![$net rename "[$net getName]_net"]} {
      error "net [$net getName] cannot take the suffix _net, since another net has that name"
    }
    incr renamed
  }
  return $renamed
}
