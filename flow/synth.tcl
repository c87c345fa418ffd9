yosys -import

set out_dir $::env(FLOW_DIR)
set depth $::env(LOOKAHEAD_DEPTH)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set dont_use {
  *probe* *lpflow* *clkbuf* *clkinv* *clkdly* *dlygate* *dlymetal* *conb*
  *__sdf* *__sedf* *__edf* *__dfbb* *__dfxbp* *__dfrbp* *__dfsbp*
}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# kit cells and memories as black boxes
read_liberty -lib -ignore_miss_func $liberty
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty -lib $kit/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}

set sources [lsort [glob rtl/*.sv]]
set sources [concat rtl/msch_pkg.sv [lsearch -all -inline -not -exact $sources rtl/msch_pkg.sv]]
read_slang {*}$sources --top msch -G LOOKAHEAD_DEPTH=$depth
hierarchy -check -top msch
chformal -remove
delete {t:$print}

# phase copies
# the copies of the clk_mem phase (rtl/msch_phase_copy.sv) load the same next state as the phase
# counter and as each other, and synthesis would merge them back into the one register whose enable
# fan-out missed setup in signoff-04; keep holds each copy and the counter's own registers apart
synth -top msch -flatten -noabc -run :coarse
yosys proc
yosys flatten
select -set phase_registers w:*phase_copy* w:u_clocks.phase w:u_clocks.fab_phase %u %u %ci1 {t:$dff} %i
select -assert-min 200 @phase_registers
setattr -set keep 1 @phase_registers
select -count @phase_registers
# the arbiter's per-client copies of its bank masks (rtl/msch_arbiter.sv) load the same next state as
# the originals, and are kept apart from them and from each other the same way (with the originals
# free, one copy of each was merged into its original)
# the window's per-client copies of its wait thresholds (rtl/msch_window.sv) and the bank tracker's of its
# ready and open bits (rtl/msch_bank_tracker.sv) the same
select -set mask_copies w:u_arbiter.*_mask_copy w:u_arbiter.closing w:u_arbiter.grant_row_select \
  w:u_arbiter.grant_pre_select w:u_arbiter.grant_act_select w:u_window.*_threshold_copy %u %u %u %u %u \
  w:u_bank_tracker.*_ready_copy w:u_bank_tracker.open_state_copy w:u_bank_tracker.act_ready \
  w:u_bank_tracker.read_ready w:u_bank_tracker.write_ready w:u_bank_tracker.open_state %u %u %u %u %u %u \
  %ci1 {t:$aldff} {t:$adff} %u %i
select -assert-min 14 @mask_copies
setattr -set keep 1 @mask_copies
# each AXI port's copies of the registers that choose the read beat's column and half
# (rtl/msch_axi_port.sv), for the read data select beside the column registers, the same (without the
# burst records' bit 3, burst_half, each record's copy was merged into it)
select -set select_copies w:u_port*.*_select_copy w:u_port*.column_read_pointer w:u_port*.drain_active \
  w:u_port*.drain_address w:u_port*.column_class w:u_port*.read_burst_get w:u_port*.*burst_half \
  %u %u %u %u %u %u %ci1 {t:$aldff} {t:$adff} {t:$dff} %u %u %i
select -assert-min 56 @select_copies
setattr -set keep 1 @select_copies
select -count @select_copies

# generic synthesis, flat
synth -top msch -flatten -noabc -run coarse:fine
techmap -map +/choices/kogge-stone.v
synth -top msch -noabc -run fine:check
opt_clean -purge

# readable register names
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_DLATCH*}

# technology mapping
dfflibmap -liberty $liberty {*}$dont_use_args
opt
setundef -zero
# abc maps for delay, then buffers and sizes at ss; its default delay script (abc -D) left the
# arbiter's one-cycle pick about 10 ns over the clk_core period after buffering
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" -liberty $liberty {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
check -assert -mapped

file mkdir $out_dir/reports
tee -o $out_dir/reports/synth_stat.txt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
