# parasitics of routed wires
# the kit's extraction rules of the session's one corner, as sign-off reads them: maximum RC at the slow
# corner, minimum at the fast one and nominal at the typical. The platform's pattern rules gave wire
# capacitances of about a seventh of these. The extraction is written to a SPEF and read back, since the
# timer sees none of it until then: the routed reports and clock report had counted no wire at all
proc extract_routed {spef} {
  if {[llength $::corners] != 1} {
    error "extraction reads one corner a session, not $::corners"
  }
  set corner [lindex $::corners 0]
  switch -glob $corner {
    ss_* { set rc max }
    ff_* { set rc min }
    tt_* { set rc nom }
    default { error "no extraction rules for the corner $corner" }
  }
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
  if {![file exists $rules]} {
    error "extraction rules $rules are missing"
  }
  puts "extraction: [rename_nets_apart] nets renamed apart from their instances"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}
