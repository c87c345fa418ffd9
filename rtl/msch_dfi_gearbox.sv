module msch_dfi_gearbox (
  input  logic         clk_mem_root,
  input  logic         mem_clock,
  input  logic         core_phase_next,
  input  logic         test_en,
  input  logic         core_rst_n,
  input  logic         mem_rst_n,

  input  logic         cmd_row_valid,
  input  logic [1:0]   cmd_row_kind,
  input  logic [2:0]   cmd_row_bank,
  input  logic [12:0]  cmd_row_address,
  input  logic         cmd_col_valid,
  input  logic         cmd_col_write,
  input  logic [2:0]   cmd_col_bank,
  input  logic [6:0]   cmd_col_column,
  input  logic [2:0]   cmd_col_client,
  input  logic [5:0]   cmd_col_slot,
  input  logic [15:0]  cmd_col_strobe,

  input  logic         dcmd_valid,
  output logic         dcmd_ready,
  input  logic         dcmd_ras_n,
  input  logic         dcmd_cas_n,
  input  logic         dcmd_we_n,
  input  logic [2:0]   dcmd_bank,
  input  logic [12:0]  dcmd_address,

  input  logic         cfg_cke,
  input  logic         cfg_odt_enable,
  input  logic         cfg_init_start,
  input  logic [3:0]   cfg_wl,
  input  logic [3:0]   cfg_tphy_wrlat,
  input  logic [4:0]   cfg_trddata_en,
  output logic         stat_init_complete,

  input  logic         wbuf_rd_valid,
  input  logic [127:0] wbuf_rd_data,

  output logic         rbuf_wr_valid,
  output logic [2:0]   rbuf_wr_client,
  output logic [5:0]   rbuf_wr_slot,
  output logic [127:0] rbuf_wr_data,

  output logic [12:0]  dfi_address_p0,
  output logic [12:0]  dfi_address_p1,
  output logic [2:0]   dfi_bank_p0,
  output logic [2:0]   dfi_bank_p1,
  output logic         dfi_ras_n_p0,
  output logic         dfi_ras_n_p1,
  output logic         dfi_cas_n_p0,
  output logic         dfi_cas_n_p1,
  output logic         dfi_we_n_p0,
  output logic         dfi_we_n_p1,
  output logic         dfi_cs_n_p0,
  output logic         dfi_cs_n_p1,
  output logic         dfi_cke_p0,
  output logic         dfi_cke_p1,
  output logic         dfi_odt_p0,
  output logic         dfi_odt_p1,
  output logic         dfi_wrdata_en_p0,
  output logic         dfi_wrdata_en_p1,
  output logic [31:0]  dfi_wrdata_p0,
  output logic [31:0]  dfi_wrdata_p1,
  output logic [3:0]   dfi_wrdata_mask_p0,
  output logic [3:0]   dfi_wrdata_mask_p1,
  output logic         dfi_rddata_en_p0,
  output logic         dfi_rddata_en_p1,
  input  logic [31:0]  dfi_rddata_w0,
  input  logic [31:0]  dfi_rddata_w1,
  input  logic         dfi_rddata_valid_w0,
  input  logic         dfi_rddata_valid_w1,
  output logic         dfi_init_start,
  input  logic         dfi_init_complete
);

  // phase copy for this unit's data paths
  logic core_phase;

  msch_phase_copy u_core_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (core_phase)
  );

  import msch_pkg::*;

  // A read's order entry is written one clk_mem cycle after its RD and freed
  // up to TRDDATA_EN + tphy_rdlat + 5 cycles after it. With one RD per core
  // cycle, 17 entries cover every sum up to 31.
  localparam int READ_ORDER_DEPTH = 17;
  localparam int HEAD_WIDTH = $clog2(READ_ORDER_DEPTH);

  logic command_clock;
  logic column_clock;
  logic mask_clock;
  logic late_high_clock;
  logic late_low_clock;
  logic mem_command_clock;
  logic mem_write_clock;
  logic mem_read_clock;

  // clk_core side
  logic cg_core_command_phase;

  msch_phase_copy u_cg_core_command_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (cg_core_command_phase)
  );

  msch_clock_gate cg_core_command (
    .clk         (clk_mem_root),
    .enable      (cg_core_command_phase),
    .test_enable (test_en),
    .gated_clock (command_clock)
  );

  // This gate also opens in reset, so that its registers are cleared even when
  // a simulation starts with the reset already low.
  logic cg_core_column_phase;

  msch_phase_copy u_cg_core_column_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (cg_core_column_phase)
  );

  msch_clock_gate cg_core_column (
    .clk         (clk_mem_root),
    .enable      (cg_core_column_phase & (cmd_col_valid | !core_rst_n)),
    .test_enable (test_en),
    .gated_clock (column_clock)
  );

  // clk_mem side, split by floorplan region
  msch_clock_gate cg_mem_command (
    .clk         (clk_mem_root),
    .enable      (1'b1),
    .test_enable (test_en),
    .gated_clock (mem_command_clock)
  );

  msch_clock_gate cg_mem_write (
    .clk         (clk_mem_root),
    .enable      (1'b1),
    .test_enable (test_en),
    .gated_clock (mem_write_clock)
  );

  msch_clock_gate cg_mem_read (
    .clk         (clk_mem_root),
    .enable      (1'b1),
    .test_enable (test_en),
    .gated_clock (mem_read_clock)
  );

  // column command register
  logic         column_read;
  logic         column_write;
  logic [2:0]   column_bank;
  logic [6:0]   column_column;
  logic [2:0]   column_client;
  logic [5:0]   column_slot;
  logic [15:0]  column_strobe;

  always_ff @(posedge command_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      column_read <= 1'b0;
      column_write <= 1'b0;
    end else begin
      column_read <= cmd_col_valid & !cmd_col_write;
      column_write <= cmd_col_valid & cmd_col_write;
    end
  end

  always_ff @(posedge column_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      column_bank <= 3'd0;
      column_column <= 7'd0;
    end else begin
      column_bank <= cmd_col_bank;
      column_column <= cmd_col_column;
    end
  end

  always_ff @(posedge column_clock) begin
    column_client <= cmd_col_client;
    column_slot <= cmd_col_slot;
    column_strobe <= cmd_col_strobe;
  end

  // direct commands use a free row slot
  assign dcmd_ready = !cmd_row_valid;

  // latency settings
  logic        late_high_needed;
  logic        late_low_needed;
  logic [3:0]  first_half_mask;
  logic [32:0] read_enable_mask;
  logic [19:0] odt_window;

  // TPHY_WRLAT values below 2 act as 2 and values above 4 as 4. Write data
  // arrive from the write buffer only as the cycle after the WR command begins.
  always_ff @(posedge command_clock) begin
    late_high_needed <= (cfg_tphy_wrlat >= 4'd3);
    late_low_needed <= (cfg_tphy_wrlat >= 4'd4);
    first_half_mask <= {cfg_tphy_wrlat >= 4'd4, cfg_tphy_wrlat == 4'd3, cfg_tphy_wrlat <= 4'd2, 1'b0};
    for (int i = 0; i < 33; i++) begin
      read_enable_mask[i] <= (i == 32'(cfg_trddata_en)) || (i == 32'(cfg_trddata_en) + 1);
    end
    for (int i = 0; i < 20; i++) begin
      odt_window[i] <= (i + 1 >= 32'(cfg_wl)) && (i <= 32'(cfg_wl) + 4);
    end
  end

  // write data stages
  logic [15:0]  write_mask;
  logic [127:0] late_data;
  logic [15:0]  late_mask;

  logic cg_core_write_mask_phase;

  msch_phase_copy u_cg_core_write_mask_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (cg_core_write_mask_phase)
  );

  msch_clock_gate cg_core_write_mask (
    .clk         (clk_mem_root),
    .enable      (cg_core_write_mask_phase & column_write),
    .test_enable (test_en),
    .gated_clock (mask_clock)
  );

  logic cg_core_late_high_phase;

  msch_phase_copy u_cg_core_late_high_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (cg_core_late_high_phase)
  );

  msch_clock_gate cg_core_late_high (
    .clk         (clk_mem_root),
    .enable      (cg_core_late_high_phase & wbuf_rd_valid & late_high_needed),
    .test_enable (test_en),
    .gated_clock (late_high_clock)
  );

  logic cg_core_late_low_phase;

  msch_phase_copy u_cg_core_late_low_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (cg_core_late_low_phase)
  );

  msch_clock_gate cg_core_late_low (
    .clk         (clk_mem_root),
    .enable      (cg_core_late_low_phase & wbuf_rd_valid & late_low_needed),
    .test_enable (test_en),
    .gated_clock (late_low_clock)
  );

  always_ff @(posedge mask_clock) begin
    write_mask <= ~column_strobe;
  end

  always_ff @(posedge late_high_clock) begin
    late_data[127:64] <= wbuf_rd_data[127:64];
    late_mask[15:8] <= write_mask[15:8];
  end

  always_ff @(posedge late_low_clock) begin
    late_data[63:0] <= wbuf_rd_data[63:0];
    late_mask[7:0] <= write_mask[7:0];
  end

  // read order
  logic [READ_ORDER_DEPTH-1:0] order_select;
  logic [HEAD_WIDTH-1:0]       order_head;
  logic [READ_ORDER_DEPTH-1:0] order_clock;
  logic [READ_ORDER_DEPTH-1:0][8:0] order_entry;

  for (genvar k = 0; k < READ_ORDER_DEPTH; k++) begin : order
    logic cg_core_entry_phase;

    msch_phase_copy u_cg_core_entry_phase (
      .mem_clock  (mem_clock),
      .phase_next (core_phase_next),
      .phase      (cg_core_entry_phase)
    );

    msch_clock_gate cg_core_entry (
      .clk         (clk_mem_root),
      .enable      (cg_core_entry_phase & column_read & order_select[k]),
      .test_enable (test_en),
      .gated_clock (order_clock[k])
    );

    logic [8:0] entry;

    always_ff @(posedge order_clock[k]) begin
      entry <= {column_client, column_slot};
    end

    assign order_entry[k] = entry;
  end

  always_ff @(posedge command_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      order_select <= READ_ORDER_DEPTH'(1);
      order_head <= '0;
    end else begin
      if (column_read) begin
        order_select <= {order_select[READ_ORDER_DEPTH-2:0], order_select[READ_ORDER_DEPTH-1]};
      end
      if (rbuf_wr_valid) begin
        order_head <= (order_head == HEAD_WIDTH'(READ_ORDER_DEPTH - 1)) ? '0 : order_head + 1'b1;
      end
    end
  end

  assign {rbuf_wr_client, rbuf_wr_slot} = order_entry[order_head];

  // reads held in the order entries
  // Only the assertion reads this count, so synthesis removes it.
  logic [HEAD_WIDTH:0] order_count;

  always_ff @(posedge command_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      order_count <= '0;
    end else begin
      order_count <= order_count + (HEAD_WIDTH+1)'(column_read) - (HEAD_WIDTH+1)'(rbuf_wr_valid);
    end
  end

  // no entry is written before its read has been taken
  assert property (@(posedge command_clock)
                   !(column_read && !rbuf_wr_valid && order_count == (HEAD_WIDTH+1)'(READ_ORDER_DEPTH)));

  // The row slot is loaded on clk_core edges straight from the arbiter's command
  // register, and the column slot on the clk_mem edges between them from the
  // column register, so both sit in the frame that starts at the clk_core edge.
  always_ff @(posedge mem_command_clock or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      dfi_cs_n_p0 <= 1'b1;
      dfi_ras_n_p0 <= 1'b1;
      dfi_cas_n_p0 <= 1'b1;
      dfi_we_n_p0 <= 1'b1;
      dfi_bank_p0 <= 3'd0;
      dfi_address_p0 <= 13'd0;
    end else if (core_phase) begin
      if (cmd_row_valid) begin
        dfi_cs_n_p0 <= 1'b0;
        dfi_ras_n_p0 <= 1'b0;
        dfi_cas_n_p0 <= (cmd_row_kind != ROW_REF);
        dfi_we_n_p0 <= (cmd_row_kind != ROW_PRE);
        dfi_bank_p0 <= cmd_row_bank;
        dfi_address_p0 <= (cmd_row_kind == ROW_ACT) ? cmd_row_address : 13'd0;
      end else begin
        dfi_cs_n_p0 <= !dcmd_valid;
        dfi_ras_n_p0 <= dcmd_ras_n | !dcmd_valid;
        dfi_cas_n_p0 <= dcmd_cas_n | !dcmd_valid;
        dfi_we_n_p0 <= dcmd_we_n | !dcmd_valid;
        dfi_bank_p0 <= dcmd_bank;
        dfi_address_p0 <= dcmd_address;
      end
    end else begin
      dfi_cs_n_p0 <= !(column_read | column_write);
      dfi_ras_n_p0 <= 1'b1;
      dfi_cas_n_p0 <= !(column_read | column_write);
      dfi_we_n_p0 <= !column_write;
      dfi_bank_p0 <= column_bank;
      dfi_address_p0 <= {3'b000, column_column, 3'b000};
    end
  end

  // Phase 1 never carries a command, so its command outputs are constant.
  assign dfi_cs_n_p1 = 1'b1;
  assign dfi_ras_n_p1 = 1'b1;
  assign dfi_cas_n_p1 = 1'b1;
  assign dfi_we_n_p1 = 1'b1;
  assign dfi_bank_p1 = 3'd0;
  assign dfi_address_p1 = 13'd0;

  // cke, init and odt
  logic        cke;
  logic [19:0] odt_due;

  always_ff @(posedge mem_command_clock or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      cke <= 1'b0;
      dfi_init_start <= 1'b0;
      stat_init_complete <= 1'b0;
      odt_due <= '0;
    end else begin
      cke <= cfg_cke;
      dfi_init_start <= cfg_init_start;
      stat_init_complete <= dfi_init_complete;
      // A write's ODT window can open one tCK before its WR, so it is entered
      // at the start of the frame from the arbiter's command register.
      if (core_phase && cmd_col_valid && cmd_col_write && cfg_odt_enable) begin
        odt_due <= {2'b00, odt_due[19:2]} | odt_window;
      end else begin
        odt_due <= {2'b00, odt_due[19:2]};
      end
    end
  end

  assign dfi_cke_p0 = cke;
  assign dfi_cke_p1 = cke;
  assign dfi_odt_p0 = odt_due[0];
  assign dfi_odt_p1 = odt_due[1];

  // read data enable
  logic [32:0] read_due;

  always_ff @(posedge mem_command_clock or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      read_due <= '0;
    end else if (!core_phase && column_read) begin
      read_due <= {1'b0, read_due[32:1]} | read_enable_mask;
    end else begin
      read_due <= {1'b0, read_due[32:1]};
    end
  end

  assign dfi_rddata_en_p0 = read_due[0];
  assign dfi_rddata_en_p1 = read_due[0];

  // write data
  logic [3:0] first_half_due;
  logic       write_enable;
  logic       second_half;
  logic [63:0] first_data;
  logic [7:0]  first_mask;
  logic [63:0] second_data;
  logic [7:0]  second_mask;

  assign first_data = late_low_needed ? late_data[63:0] : wbuf_rd_data[63:0];
  assign first_mask = late_low_needed ? late_mask[7:0] : write_mask[7:0];
  assign second_data = late_high_needed ? late_data[127:64] : wbuf_rd_data[127:64];
  assign second_mask = late_high_needed ? late_mask[15:8] : write_mask[15:8];

  always_ff @(posedge mem_write_clock or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      first_half_due <= '0;
      second_half <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      if (!core_phase && column_write) begin
        first_half_due <= {1'b0, first_half_due[3:1]} | first_half_mask;
      end else begin
        first_half_due <= {1'b0, first_half_due[3:1]};
      end
      second_half <= first_half_due[0];
      write_enable <= first_half_due[0] | second_half;
    end
  end

  always_ff @(posedge mem_write_clock) begin
    if (first_half_due[0]) begin
      {dfi_wrdata_p1, dfi_wrdata_p0} <= first_data;
      {dfi_wrdata_mask_p1, dfi_wrdata_mask_p0} <= first_mask;
    end else begin
      {dfi_wrdata_p1, dfi_wrdata_p0} <= second_data;
      {dfi_wrdata_mask_p1, dfi_wrdata_mask_p0} <= second_mask;
    end
  end

  assign dfi_wrdata_en_p0 = write_enable;
  assign dfi_wrdata_en_p1 = write_enable;

  // read capture
  // The read data and valid inputs are registered at their pins first: the PHY's 2.7 ns input delay
  // leaves too little of the clk_mem period for the valid bit to reach the 192 enables of the
  // capture registers (sign-off run signoff-06, setup at ss: 192 endpoints from
  // dfi_rddata_valid_w0, -0.861 ns). The columns reach the read buffer one clk_mem cycle later.
  logic        read_pin_valid;
  logic [63:0] read_pin_data;
  logic        read_second;
  logic        column_done;
  logic        column_shown;
  logic [63:0] read_first_word;

  always_ff @(posedge mem_read_clock or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      read_pin_valid <= 1'b0;
    end else begin
      read_pin_valid <= dfi_rddata_valid_w0;
    end
  end

  always_ff @(posedge mem_read_clock) begin
    read_pin_data <= {dfi_rddata_w1, dfi_rddata_w0};
  end

  assign column_done = read_pin_valid & read_second;

  always_ff @(posedge mem_read_clock or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      read_second <= 1'b0;
      column_shown <= 1'b0;
      rbuf_wr_valid <= 1'b0;
    end else begin
      if (read_pin_valid) begin
        read_second <= !read_second;
      end
      column_shown <= column_done;
      rbuf_wr_valid <= column_done | column_shown;
    end
  end

  // A finished column is held for two clk_mem cycles, which contain exactly
  // one clk_core edge, so the read buffer takes it once.
  always_ff @(posedge mem_read_clock) begin
    if (read_pin_valid && !read_second) begin
      read_first_word <= read_pin_data;
    end
    if (column_done) begin
      rbuf_wr_data <= {read_pin_data, read_first_word};
    end
  end

  // The PHY asserts both read data valid bits together, so only word 0's is used.
  always_ff @(posedge mem_read_clock) begin
    assert (dfi_rddata_valid_w1 == dfi_rddata_valid_w0);
  end

endmodule
