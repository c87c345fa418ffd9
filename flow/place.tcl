source flow/common.tcl
read_db $flow_dir/4_pdn.odb
read_sdc constraints/func.sdc

# scan_mode and scan_en are left free in the flow, so that their trees are buffered and the shift
# paths are repaired as well; the modes' constraints hold them by case analysis
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

set_dont_use $dont_use
estimate_wire_rc

# port buffers
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# repair
repair_design -verbose
report_design_area

# detailed placement
# conb_1 beside some cells breaks npc.2, so tie cells keep a site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $flow_dir/5_place.odb
source flow/report.tcl
