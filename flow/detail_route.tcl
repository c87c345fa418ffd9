source flow/common.tcl
read_db $flow_dir/8_grt.odb
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# detailed route
# the first route of the whole design, in a step of its own; the antenna step (flow/route_antenna.tcl)
# reads its database
file mkdir $flow_dir/reports
set drc_report $flow_dir/reports/route_first_drc.rpt
detailed_route -output_drc $drc_report \
  -droute_end_iter 64 -verbose 1

write_db $flow_dir/9_route_first.odb
