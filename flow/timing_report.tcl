source flow/common.tcl
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# parasitics
# a routed database is extracted; before routing the wires are estimated from placement
estimate_wire_rc
set routed [expr {[[[ord::get_db_block] findNet clk_mem_root] getWire] ne "NULL"}]
if {$routed} {
  source flow/extract.tcl
  extract_routed $flow_dir/reports/${::env(REPORT_STAGE)}_[lindex $corners 0].spef
} else {
  estimate_parasitics -placement
}

set stage $::env(REPORT_STAGE)
source flow/stage_report.tcl
