// Copies of a phase of the clk_mem counter, one register each.
//
// Every clock gate of clk_core and clk_fab samples its enable on each clk_mem edge, and after the
// gates are cloned one phase register fed about 4,000 enable pins across the die within a clk_mem
// period. Each copy loads the counter's next phase on the same clk_mem edge as the counter, so it
// equals the phase at every edge after the first; placement puts it beside the one gate or gate
// array that reads it. Synthesis keeps every copy (flow/synth.tcl), since the copies have the same
// next state and would otherwise be merged back into one register.
module msch_phase_copy #(
  parameter int WIDTH = 1
) (
  input  logic             mem_clock,
  input  logic             phase_next,
  output logic [WIDTH-1:0] phase
);

  for (genvar i = 0; i < WIDTH; i++) begin : phase_copy
    logic q;

    always_ff @(posedge mem_clock) begin
      q <= phase_next;
    end

    assign phase[i] = q;
  end

endmodule
