# layout picture of the final database: signal and clock wires, macros and cells, supplies and fill hidden
source flow/common.tcl
read_db $flow_dir/10_final.odb
file mkdir $flow_dir/reports
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Welltap false} -display_option {{Instances/Physical/Fill cell} false} \
  $flow_dir/reports/final.png
puts "picture: $flow_dir/reports/final.png"
