set_units -time ns -capacitance pF

# scan bypass held off
# case analysis: in the functional mode both clock muxes select clk_mem and pclk, and every gate follows its enable
set_case_analysis 0 [get_ports scan_mode]
# case analysis: the scan flops take their functional data input
set_case_analysis 0 [get_ports scan_en]

# clk_mem
create_clock -name clk_mem -period 6.0 [get_ports clk_mem]
set_clock_uncertainty -setup 0.18 [get_clocks clk_mem]
set_clock_uncertainty -hold 0.05 [get_clocks clk_mem]

# clk_core and clk_fab
# generated clocks on inner pins: the divided domains are the outputs of the clock gates whose wrapper
# instance starts with cg_core_ or cg_fab_, enabled on every second or every fourth clk_mem edge
create_generated_clock -name clk_core -source [get_ports clk_mem] -master_clock clk_mem -edges {1 2 5} \
  [get_pins -hierarchical *cg_core_*u_cell/GCLK]
create_generated_clock -name clk_fab -source [get_ports clk_mem] -master_clock clk_mem -edges {1 2 9} \
  [get_pins -hierarchical *cg_fab_*u_cell/GCLK]
set_clock_uncertainty -setup 0.36 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.72 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

# clk_fab_out
create_generated_clock -name clk_fab_out -source [get_pins u_clocks.cg_fab_out.u_cell/GCLK] -master_clock clk_fab \
  -divide_by 1 [get_ports clk_fab_out]
set_clock_uncertainty -setup 0.72 [get_clocks clk_fab_out]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab_out]

# pclk
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.2 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# electrical
# the sram views are typical only, with tables that end at 0.04 ns of input slew, and the timer takes no
# pin-level limit, so the whole design is held to the sram library's default_max_transition of 0.5 ns
# rather than to the cells' 1.5 ns
set_max_transition 0.5 [current_design]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# axi ports
set fabric [at_mean_arrival clk_fab]
set axi_inputs [get_ports -filter "direction == input" axi*]
set axi_outputs [get_ports -filter "direction == output" axi*]
set_input_delay {*}$fabric -max 9.6 $axi_inputs
set_input_delay {*}$fabric -min 0.0 $axi_inputs
set_output_delay {*}$fabric -max 9.6 $axi_outputs
set_output_delay {*}$fabric -min 0.0 $axi_outputs

# dfi
set phy [at_mean_arrival clk_mem]
set dfi_inputs [get_ports -filter "direction == input" dfi_*]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]
set_input_delay {*}$phy -max 2.7 $dfi_inputs
set_input_delay {*}$phy -min 0.0 $dfi_inputs
set_output_delay {*}$phy -max 2.7 $dfi_outputs
set_output_delay {*}$phy -min 0.0 $dfi_outputs

# apb
set host [at_mean_arrival pclk]
set apb_inputs [concat [get_ports -filter "direction == input" apb_*]]
set_input_delay {*}$host -max 20.0 $apb_inputs
set_input_delay {*}$host -min 0.0 $apb_inputs
set_output_delay {*}$host -max 20.0 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$host -min 0.0 [get_ports -filter "direction == output" apb_*]

# test
# chain 0 ends on the pclk registers behind its lockup latch, so its output follows pclk
set scan_pclk_output [get_ports {scan_out[0]}]
set scan_mem_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$host -max 20.0 $scan_pclk_output
set_output_delay {*}$host -min 0.0 $scan_pclk_output
set_output_delay {*}$phy -max 3.0 $scan_mem_outputs
set_output_delay {*}$phy -min 0.0 $scan_mem_outputs
# the tester holds scan_in in functional mode; its inputs take the same budget as the chain outputs
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$phy -max 3.0 $scan_inputs
set_input_delay {*}$phy -min 0.0 $scan_inputs

# asynchronous resets
# max delay: rst_n and presetn assert registers asynchronously and are released through synchronizers,
# so they have no clock of their own; one clk_core period bounds their spread over the block
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# false path: the release is synchronized, so no hold relation exists at the port
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk_core load enables
set core_gate_enables [get_pins -hierarchical *cg_core_*u_cell/GATE]
# multicycle: every cg_core gate's enable is its phase copy and its load enable, and the copy is low on
# the clk_mem edge between two clk_core edges, so a load enable launched by clk_core is first sampled
# by its gate two clk_mem periods after its launch; tb/msch_gate_phase_check.sv checks that enable is
# low on each such edge in every run of the project's own simulation (make sim-all)
set_multicycle_path 2 -setup -from [get_clocks clk_core] -to $core_gate_enables
# multicycle: the hold check stays on the launching edge
set_multicycle_path 1 -hold -from [get_clocks clk_core] -to $core_gate_enables

# pclk and clk_core crossings
# max delay: the apb bridge and the register file exchange a four-phase request and acknowledge through
# two-flop synchronizers, and the held address, write data and read data are sampled only after the
# synchronized request or acknowledge, so one clk_core period bounds each crossing
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# false path: the handshake above leaves no hold relation between the two clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
