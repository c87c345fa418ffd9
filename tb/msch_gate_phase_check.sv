`timescale 1ns/1ps

// clk_core gate enables against the phase
// Every cg_core gate's enable is its phase copy and its load enable, so at a clk_mem edge on which
// clk_core does not rise the enable is low whatever the load enable does. The functional constraints
// rest on that: a load enable launched by clk_core is timed to the second clk_mem edge after it
// (constraints/func.sdc). The reset gate, open while the counter is held, is not one of them. The
// checker reaches inside the design, so it belongs to the project's own simulation (mk/sim.mk) and
// not to sign-off's bench.
module msch_gate_phase_check (
  input logic clk,
  input logic enable
);

  import msch_tb_pkg::*;

  string name;
  bit divided;

  initial begin
    name = $sformatf("%m");
    divided = 0;
    for (int i = 0; i + 8 <= name.len(); i++) begin
      if (name.substr(i, i + 7) == "cg_core_") divided = 1;
    end
    for (int i = 0; i + 13 <= name.len(); i++) begin
      if (name.substr(i, i + 12) == "cg_core_reset") divided = 0;
    end
  end

  always @(posedge clk) begin
    if (divided && enable === 1'b1 && msch_tb.dut.u_clocks.core_phase === 1'b0) begin
      fail($sformatf("clock gate enable high on a clk_mem edge without clk_core: %s", name));
    end
  end

  // broken input gate_phase: the window's control gate enable held high through one clk_mem edge
  // without clk_core, once, after 20 us
  string fault;
  bit inserted = 0;

  always @(posedge clk) begin
    if ($value$plusargs("fault=%s", fault) && fault == "gate_phase" && !inserted && $realtime > 20000.0
        && name == "msch_tb.dut.u_window.cg_core_ctrl.u_phase_check" && !msch_tb.dut.u_clocks.core_phase) begin
      inserted = 1;
      #1.0 force msch_tb.dut.u_window.cg_core_ctrl.enable = 1'b1;
      @(posedge clk) #1.0 release msch_tb.dut.u_window.cg_core_ctrl.enable;
    end
  end

endmodule

bind msch_clock_gate msch_gate_phase_check u_phase_check (
  .clk    (clk),
  .enable (enable)
);
