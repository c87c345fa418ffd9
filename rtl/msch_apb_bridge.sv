module msch_apb_bridge (
  input  logic        pclk_root,
  input  logic        pclk_rst_n,
  input  logic        pclk_core_rst_n,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        access_request,
  output logic [9:0]  access_address,
  output logic        access_write,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  logic acknowledge_seen;
  logic start;
  logic finish;
  logic response_rst_n;

  // The acknowledge synchronizer resets to 1, so after presetn a new access
  // waits until the register side has ended the handshake that the reset cut.
  msch_synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (pclk_root),
    .rst_n (pclk_rst_n),
    .d     (access_acknowledge),
    .q     (acknowledge_seen)
  );

  assign start = apb_psel & apb_penable & !access_request & !apb_pready & !acknowledge_seen;
  assign finish = access_request & acknowledge_seen & pclk_core_rst_n;
  assign response_rst_n = pclk_rst_n & pclk_core_rst_n;

  // request
  always_ff @(posedge pclk_root or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      access_request <= 1'b0;
    end else if (start) begin
      access_request <= 1'b1;
    end else if (finish) begin
      access_request <= 1'b0;
    end
  end

  // response
  // The clk_core side's reset, as seen on pclk, holds the finish and clears
  // the response at once: the acknowledge synchronizer may still carry an
  // acknowledge that the reset has already cleared, and an access that meets
  // the reset starts again and is repeated by the register file after it.
  always_ff @(posedge pclk_root or negedge response_rst_n) begin
    if (!response_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= finish;
      apb_pslverr <= finish & access_error;
    end
  end

  // held access, no reset
  always_ff @(posedge pclk_root) begin
    if (start) begin
      access_address <= apb_paddr[11:2];
      access_write <= apb_pwrite;
      access_write_data <= apb_pwdata;
    end
    if (finish) begin
      apb_prdata <= access_read_data;
    end
  end

endmodule
