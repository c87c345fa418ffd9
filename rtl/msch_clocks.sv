module msch_clocks (
  input  logic clk_mem,
  input  logic pclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic presetn,
  output logic clk_mem_root,
  output logic pclk_root,
  output logic test_en,
  output logic mem_clock,
  output logic core_phase_next,
  output logic fab_phase_next,
  output logic mem_rst_n,
  output logic core_rst_n,
  output logic fab_rst_n,
  output logic pclk_rst_n,
  output logic pclk_core_rst_n,
  output logic clk_fab_out
);

  logic core_phase;
  logic fab_phase;
  logic core_clock;
  logic fab_clock;
  logic phase_run;
  logic [1:0] phase;
  logic reset_clear_n;
  logic preset_clear_n;
  logic mem_release;
  logic core_release;
  logic fab_release;
  logic pclk_release;
  logic pclk_core_release;

  // scan bypass muxes
  msch_clock_mux u_mem_mux (
    .clk0    (clk_mem),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_mem_root)
  );

  msch_clock_mux u_pclk_mux (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (pclk_root)
  );

  assign test_en = scan_mode;

  // domain clocks of this unit
  msch_clock_gate cg_mem_clocks (
    .clk         (clk_mem_root),
    .enable      (1'b1),
    .test_enable (test_en),
    .gated_clock (mem_clock)
  );

  // The reset synchronizers of the divided domains also clock on every clk_mem
  // edge while the phase counter is held, and take phase_run as data. They are
  // then cleared in reset even when a simulation starts with rst_n already low,
  // and still release on clk_core and clk_fab edges.
  msch_clock_gate cg_core_reset (
    .clk         (clk_mem_root),
    .enable      (core_phase | !phase_run),
    .test_enable (test_en),
    .gated_clock (core_clock)
  );

  msch_clock_gate cg_fab_reset (
    .clk         (clk_mem_root),
    .enable      (fab_phase | !phase_run),
    .test_enable (test_en),
    .gated_clock (fab_clock)
  );

  // forwarded fabric clock
  msch_clock_gate cg_fab_out (
    .clk         (clk_mem_root),
    .enable      (fab_phase),
    .test_enable (test_en),
    .gated_clock (clk_fab_out)
  );

  // rst_n enters the phase counter as data, so the divided clocks stop and
  // restart on clk_mem edges only. An asynchronous clear here could cut a
  // clk_core or clk_fab_out pulse short.
  msch_synchronizer u_phase_sync (
    .clk   (mem_clock),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (phase_run)
  );

  // phase counter
  always_ff @(posedge mem_clock) begin
    if (!phase_run) begin
      phase <= 2'd0;
      fab_phase <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      fab_phase <= (phase == 2'd2);
    end
  end

  assign core_phase = phase[0];

  // next phases, loaded by the copies in the units (msch_phase_copy) on the counter's own edges
  assign core_phase_next = phase_run && !phase[0];
  assign fab_phase_next = phase_run && phase == 2'd2;

  // reset synchronizers
  assign reset_clear_n = rst_n | scan_mode;
  assign preset_clear_n = presetn | scan_mode;

  msch_synchronizer u_mem_reset_sync (
    .clk   (mem_clock),
    .rst_n (reset_clear_n),
    .d     (1'b1),
    .q     (mem_release)
  );

  msch_synchronizer u_core_reset_sync (
    .clk   (core_clock),
    .rst_n (reset_clear_n),
    .d     (phase_run),
    .q     (core_release)
  );

  msch_synchronizer u_fab_reset_sync (
    .clk   (fab_clock),
    .rst_n (reset_clear_n),
    .d     (phase_run),
    .q     (fab_release)
  );

  msch_synchronizer u_pclk_reset_sync (
    .clk   (pclk_root),
    .rst_n (preset_clear_n),
    .d     (1'b1),
    .q     (pclk_release)
  );

  // clk_core reset as seen from pclk
  // It asserts with rst_n and releases on pclk, so the APB bridge holds an
  // access from the moment rst_n falls and no acknowledge from before the
  // reset can complete it.
  msch_synchronizer u_pclk_core_reset_sync (
    .clk   (pclk_root),
    .rst_n (reset_clear_n),
    .d     (1'b1),
    .q     (pclk_core_release)
  );

  assign mem_rst_n = mem_release | scan_mode;
  assign core_rst_n = core_release | scan_mode;
  assign fab_rst_n = fab_release | scan_mode;
  assign pclk_rst_n = pclk_release | scan_mode;
  assign pclk_core_rst_n = pclk_core_release | scan_mode;

endmodule
