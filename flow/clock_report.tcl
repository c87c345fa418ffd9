source flow/common.tcl
set database $::env(CLOCK_DB)
set mode $::env(CLOCK_MODE)
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "the clock report reads one corner a session, not $corners"
}
if {![file exists $database]} {
  error "clock report: $database is missing"
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set block [ord::get_db_block]
if {[[$block findNet clk_mem_root] getWire] ne "NULL"} {
  source flow/extract.tcl
  extract_routed $flow_dir/reports/clock_${mode}_$corner.spef
} else {
  estimate_wire_rc
  estimate_parasitics -placement
}

file mkdir $flow_dir/reports
set report [open $flow_dir/reports/clock_${mode}_$corner.txt w]
set failures 0
proc result {item passed detail} {
  global report failures
  set line "[expr {$passed ? "PASS" : "FAIL"}] $item: $detail"
  puts $report $line
  puts $line
  if {!$passed} {
    incr failures
  }
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# clock pins
# every register and latch clock pin and every sram clock pin, with the clock that reaches it; in shift
# the registers of the pclk tree are told apart by the net of the pclk mux
set sinks [dict create]
foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical *u_macro/clk*]] {
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {[llength $clocks] != 1} {
    result clock_pins 0 "[get_full_name $pin] has clocks {$clocks}"
    continue
  }
  dict set sinks [get_full_name $pin] [list [lindex $clocks 0] [arrival $pin]]
}

proc clock_tree_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clkbuf|buf|clkinv|inv)_} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[clock_tree_pins [$output getNet]]
        }
      }
    } else {
      lappend pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}
set pclk_tree [clock_tree_pins [[[$block findInst u_clocks.u_pclk_mux.u_cell] findITerm X] getNet]]

# domains
set limits [dict create insertion $clock_insertion_limit skew $clock_skew_limit crossing $clock_crossing_limit]
foreach {name value} [array get ::env CLOCK_LIMIT_*] {
  dict set limits [string tolower [string range $name 12 end]] $value
}
puts $report "clock report, $mode mode, $corner, $database"
puts $report "limits: insertion [dict get $limits insertion] ns, skew [dict get $limits skew] ns, crossing [dict get $limits crossing] ns\n"
set domains [dict create]
dict for {pin value} $sinks {
  lassign $value clock time
  set domain $clock
  if {$mode eq "shift" && [string map {\\ {}} $pin] in $pclk_tree} {
    set domain "$clock (pclk tree)"
  }
  dict lappend domains $domain $time
}
puts $report [format "%-22s %6s %8s %8s %8s %8s" domain pins min mean max skew]
dict for {domain times} $domains {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "%-22s %6d %8.3f %8.3f %8.3f %8.3f" $domain [llength $times] $low $mean $high [expr {$high - $low}]]
}
puts $report ""

# the pclk tree in shift ends behind the lockup latch, so its offset to the clk_mem tree is not a skew
dict for {domain times} $domains {
  if {[string match "*(pclk tree)" $domain]} {
    puts $report "not judged: $domain, [llength $times] registers behind the lockup latch"
    continue
  }
  set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  result skew/$domain [expr {$skew <= [dict get $limits skew]}] [format "%.3f ns over %d pins" $skew [llength $times]]
}

# insertion delay from the clk_mem pin
# in the functional mode clk_core and clk_fab are generated from clk_mem, so their arrivals count from its pin
if {$mode eq "func"} {
  set worst_pin ""
  set worst 0.0
  dict for {pin value} $sinks {
    lassign $value clock time
    if {$clock in {clk_mem clk_core clk_fab} && $time > $worst} {
      set worst $time
      set worst_pin $pin
    }
  }
  result insertion/registers [expr {$worst <= [dict get $limits insertion]}] [format "%.3f ns at %s" $worst $worst_pin]
  set driver [[[$block findBTerm clk_fab_out] getNet] getFirstOutput]
  set fab_out [arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
  result insertion/clk_fab_out [expr {$fab_out <= [dict get $limits insertion]}] [format "%.3f ns" $fab_out]
}

# crossings
# at both registers of every path between clk_mem, clk_core and clk_fab the two clock arrivals must
# agree; paths into a clock gate's enable are left to the timing checks, since a gate is clocked ahead
# of its registers by its own delay
set clock_pin [dict create]
dict for {pin value} $sinks {
  dict set clock_pin [file dirname $pin] $pin
}
proc instance_arrival {instance} {
  global clock_pin sinks
  if {[dict exists $clock_pin $instance]} {
    return [lindex [dict get $sinks [dict get $clock_pin $instance]] 1]
  }
  return ""
}
if {$mode eq "func"} {
  foreach launch {clk_mem clk_core clk_fab} {
    foreach capture {clk_mem clk_core clk_fab} {
      if {$launch eq $capture} continue
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1]
      # the ends are read before any arrival, since a timing query frees the paths
      set pairs [lmap path $paths {list [file dirname [get_full_name [get_property $path startpoint]]] \
        [file dirname [get_full_name [get_property $path endpoint]]]}]
      set worst 0.0
      set worst_pair ""
      set counted 0
      foreach pair $pairs {
        lassign $pair start end
        set start_time [instance_arrival $start]
        set end_time [instance_arrival $end]
        if {$start_time eq "" || $end_time eq ""} continue
        set difference [expr {abs($end_time - $start_time)}]
        incr counted
        if {$difference > $worst} {
          set worst $difference
          set worst_pair "$start to $end"
        }
      }
      if {$counted} {
        result crossing/$launch/$capture [expr {$worst <= [dict get $limits crossing]}] \
          [format "%.3f ns over %d paths, worst %s" $worst $counted $worst_pair]
      } else {
        puts $report "no register paths from $launch to $capture"
      }
    }
  }
}

# sram clock pins
# each macro clock pin against the registers that launch into its inputs and capture its outputs
if {$mode eq "func"} {
  puts $report [format "\n%-42s %8s %8s %8s" "sram clock pin" arrival "regs min" "regs max"]
  foreach pin [get_pins -hierarchical *u_macro/clk*] {
    set name [get_full_name $pin]
    set macro [file dirname $name]
    set times {}
    # each search's paths are read before the next search or timing query, which frees them
    foreach search {to from} {
      if {$search eq "to"} {
        set paths [find_timing_paths -to [get_pins $macro/*] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
      } else {
        set paths [find_timing_paths -from $pin -path_delay max -group_path_count 100000 -endpoint_path_count 1]
      }
      set ends [lmap path $paths {get_full_name [get_property $path [expr {$search eq "to" ? "startpoint" : "endpoint"}]]}]
      foreach end $ends {
        set time [instance_arrival [file dirname $end]]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
    if {[llength $times]} {
      puts $report [format "%-42s %8.3f %8.3f %8.3f" $name [lindex [dict get $sinks $name] 1] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    } else {
      puts $report [format "%-42s %8.3f %8s %8s" $name [lindex [dict get $sinks $name] 1] - -]
    }
  }
}

close $report
if {$failures} {
  error "clock report: $failures targets missed in $mode at $corner"
}
