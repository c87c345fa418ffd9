source flow/common.tcl
read_db $flow_dir/9_eco.odb

# names
set renamed [rename_nets_apart]
puts "finish: $renamed nets renamed apart from their instances"

# fill and supplies
filler_placement $fill_cells
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
check_placement -verbose

write_db $flow_dir/10_final.odb
write_def $flow_dir/10_final.def
write_verilog -remove_cells [concat $fill_cells sky130_fd_sc_hd__tapvpwrvgnd_1] $flow_dir/10_final.v

# layout stream
# klayout reads the def with the kit's abstracts given by absolute path, then puts the kit's cell and
# sram layouts in place of the abstracts
set lefs [list $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef]
set layouts [list $kit/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds]
foreach sram $srams {
  lappend lefs $kit/sky130_sram_macros/lef/$sram.lef
  lappend layouts $kit/sky130_sram_macros/gds/$sram.gds
}
exec $::env(PYTHON_EXE) flow/stream_gds.py --tech $::env(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
  --def $flow_dir/10_final.def --top msch --lef {*}$lefs --gds {*}$layouts --out $flow_dir/10_final.gds >@ stdout 2>@ stderr
