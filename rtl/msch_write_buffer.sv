module msch_write_buffer
  import msch_pkg::*;
(
  input  logic                          clk_mem_root,
  input  logic                          mem_clock,
  input  logic                          core_phase_next,
  input  logic                          test_en,
  input  logic                          core_rst_n,

  input  logic [PORTS-1:0]              wbuf_wr_request,
  input  logic [PORTS-1:0]              wbuf_wr_class,
  input  logic [PORTS-1:0][5:0]         wbuf_wr_slot,
  input  logic [PORTS-1:0][127:0]       wbuf_wr_data,
  input  logic [PORTS-1:0][15:0]        wbuf_wr_strobe,
  output logic [PORTS-1:0]              wbuf_wr_grant,

  input  logic                          cmd_col_valid,
  input  logic                          cmd_col_write,
  input  logic [2:0]                    cmd_col_client,
  input  logic [5:0]                    cmd_col_slot,

  output logic                          wbuf_rd_valid,
  output logic [127:0]                  wbuf_rd_data,
  output logic [CLIENTS-1:0][6:0]       wbuf_tail
);

  logic clk_core;
  logic clk_data;
  logic [CLIENTS-1:0] clk_lap;

  logic [1:0] write_turn;
  logic [1:0] write_port;
  logic write_any;
  logic [8:0] write_address;
  logic [127:0] write_data;
  logic [15:0] write_strobe;
  logic read_issue;
  logic [8:0] read_address;
  logic release_valid;
  logic [2:0] release_client;
  logic [5:0] release_slot;
  logic [CLIENTS-1:0] release_lap;
  logic [CLIENTS-1:0] tail_advance;
  logic [3:0][31:0] read_word;

  // clock gates
  logic cg_core_control_phase;

  msch_phase_copy u_cg_core_control_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (cg_core_control_phase)
  );

  msch_clock_gate cg_core_control (
    .clk         (clk_mem_root),
    .enable      (cg_core_control_phase),
    .test_enable (test_en),
    .gated_clock (clk_core)
  );

  logic cg_core_data_phase;

  msch_phase_copy u_cg_core_data_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (cg_core_data_phase)
  );

  msch_clock_gate cg_core_data (
    .clk         (clk_mem_root),
    .enable      (cg_core_data_phase & release_valid),
    .test_enable (test_en),
    .gated_clock (clk_data)
  );

  // The lap gates also open while core_rst_n is low. A simulation that starts
  // in reset has no falling edge to clear the lap bits, so they need a clock.
  logic [CLIENTS-1:0] cg_core_lap_phase;

  msch_phase_copy #(.WIDTH (CLIENTS)) u_cg_core_lap_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (cg_core_lap_phase)
  );

  msch_clock_gate cg_core_lap [CLIENTS-1:0] (
    .clk         (clk_mem_root),
    .enable      (cg_core_lap_phase & (release_lap | {CLIENTS{!core_rst_n}})),
    .test_enable (test_en),
    .gated_clock (clk_lap)
  );

  // round-robin write port
  always_comb begin
    write_port = write_turn;
    write_any = 1'b0;
    for (int k = PORTS - 1; k >= 0; k--) begin
      if (wbuf_wr_request[write_turn + 2'(k)]) begin
        write_port = write_turn + 2'(k);
        write_any = 1'b1;
      end
    end
  end

  always_comb begin
    wbuf_wr_grant = '0;
    wbuf_wr_grant[write_port] = write_any;
  end

  assign write_address = {write_port, wbuf_wr_class[write_port], wbuf_wr_slot[write_port]};
  assign write_data = wbuf_wr_data[write_port];
  assign write_strobe = wbuf_wr_strobe[write_port];

  // issue read of a write column
  assign read_issue = cmd_col_valid && cmd_col_write;
  assign read_address = {cmd_col_client, cmd_col_slot};

  logic wb0_phase;

  msch_phase_copy u_wb0_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (wb0_phase)
  );

  msch_sram_512x32 u_wb0 (
    .clk_mem_root (clk_mem_root),
    .core_phase   (wb0_phase),
    .test_en      (test_en),
    .cs0          (write_any),
    .we0          (1'b1),
    .wmask0       (write_strobe[3:0]),
    .addr0        (write_address),
    .wdata0       (write_data[31:0]),
    .rdata0       (),
    .cs1          (read_issue),
    .addr1        (read_address),
    .rdata1       (read_word[0])
  );

  logic wb1_phase;

  msch_phase_copy u_wb1_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (wb1_phase)
  );

  msch_sram_512x32 u_wb1 (
    .clk_mem_root (clk_mem_root),
    .core_phase   (wb1_phase),
    .test_en      (test_en),
    .cs0          (write_any),
    .we0          (1'b1),
    .wmask0       (write_strobe[7:4]),
    .addr0        (write_address),
    .wdata0       (write_data[63:32]),
    .rdata0       (),
    .cs1          (read_issue),
    .addr1        (read_address),
    .rdata1       (read_word[1])
  );

  logic wb2_phase;

  msch_phase_copy u_wb2_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (wb2_phase)
  );

  msch_sram_512x32 u_wb2 (
    .clk_mem_root (clk_mem_root),
    .core_phase   (wb2_phase),
    .test_en      (test_en),
    .cs0          (write_any),
    .we0          (1'b1),
    .wmask0       (write_strobe[11:8]),
    .addr0        (write_address),
    .wdata0       (write_data[95:64]),
    .rdata0       (),
    .cs1          (read_issue),
    .addr1        (read_address),
    .rdata1       (read_word[2])
  );

  logic wb3_phase;

  msch_phase_copy u_wb3_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (wb3_phase)
  );

  msch_sram_512x32 u_wb3 (
    .clk_mem_root (clk_mem_root),
    .core_phase   (wb3_phase),
    .test_en      (test_en),
    .cs0          (write_any),
    .we0          (1'b1),
    .wmask0       (write_strobe[15:12]),
    .addr0        (write_address),
    .wdata0       (write_data[127:96]),
    .rdata0       (),
    .cs1          (read_issue),
    .addr1        (read_address),
    .rdata1       (read_word[3])
  );

  // release after read-out
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_turn <= '0;
      release_valid <= 1'b0;
      wbuf_rd_valid <= 1'b0;
    end else begin
      if (write_any) begin
        write_turn <= write_port + 2'd1;
      end
      release_valid <= read_issue;
      wbuf_rd_valid <= release_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    release_client <= cmd_col_client;
    release_slot <= cmd_col_slot;
  end

  always_ff @(posedge clk_data) begin
    wbuf_rd_data <= read_word;
  end

  // Each slot keeps one bit that flips at every release. The tail passes a
  // slot once its bit differs from the tail's lap bit, which releases slots
  // out of order but reclaims them in order without a clear.
  for (genvar c = 0; c < CLIENTS; c++) begin : g_client
    logic [BUFFER_SLOTS-1:0] lap;

    assign release_lap[c] = release_valid && release_client == 3'(c);

    always_ff @(posedge clk_lap[c] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        lap <= '0;
      end else begin
        for (int i = 0; i < BUFFER_SLOTS; i++) begin
          lap[i] <= lap[i] ^ (release_slot == 6'(i));
        end
      end
    end

    assign tail_advance[c] = lap[wbuf_tail[c][5:0]] != wbuf_tail[c][6];
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wbuf_tail <= '0;
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        wbuf_tail[c] <= wbuf_tail[c] + 7'(tail_advance[c]);
      end
    end
  end

endmodule
