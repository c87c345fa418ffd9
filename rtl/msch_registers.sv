module msch_registers (
  input  logic              clk_mem_root,
  input  logic              mem_clock,
  input  logic              core_phase_next,
  input  logic              test_en,
  input  logic              core_rst_n,

  input  logic              access_request,
  input  logic [9:0]        access_address,
  input  logic              access_write,
  input  logic [31:0]       access_write_data,
  output logic              access_acknowledge,
  output logic [31:0]       access_read_data,
  output logic              access_error,

  output logic              cfg_enable,
  output logic              cfg_refresh_enable,
  output logic              cfg_cke,
  output logic              cfg_init_start,
  output logic              cfg_odt_enable,
  output logic [7:0][11:0]  cfg_quantum,
  output logic [3:0][3:0]   cfg_qos_threshold,
  output logic [5:0]        cfg_t_rcd,
  output logic [5:0]        cfg_t_rp,
  output logic [5:0]        cfg_t_ras,
  output logic [5:0]        cfg_t_rc,
  output logic [3:0]        cfg_t_rrd,
  output logic [5:0]        cfg_t_faw,
  output logic [3:0]        cfg_t_wtr,
  output logic [3:0]        cfg_t_wr,
  output logic [3:0]        cfg_t_rtp,
  output logic [7:0]        cfg_t_rfc,
  output logic [15:0]       cfg_t_refi,
  output logic [3:0]        cfg_cl,
  output logic [3:0]        cfg_wl,
  output logic [3:0]        cfg_tphy_wrlat,
  output logic [4:0]        cfg_trddata_en,
  output logic [15:0]       cfg_age_limit,
  output logic [3:0]        cfg_hit_limit,
  output logic [15:0]       cfg_dir_limit,

  output logic              dcmd_valid,
  input  logic              dcmd_ready,
  output logic              dcmd_ras_n,
  output logic              dcmd_cas_n,
  output logic              dcmd_we_n,
  output logic [2:0]        dcmd_bank,
  output logic [12:0]       dcmd_address,

  input  logic              stat_init_complete,
  input  logic              stat_sched_idle,
  input  logic              stat_ports_idle,
  input  logic [7:0]        stat_queue_nonempty
);

  // word addresses
  localparam logic [9:0] CTRL_WORD    = 10'h000;
  localparam logic [9:0] STATUS_WORD  = 10'h001;
  localparam logic [9:0] DCMD_WORD    = 10'h002;
  localparam logic [9:0] QUANTUM_WORD = 10'h008;
  localparam logic [9:0] QOS_WORD     = 10'h010;
  localparam logic [9:0] TIMING0_WORD = 10'h014;
  localparam logic [9:0] TIMING1_WORD = 10'h015;
  localparam logic [9:0] TIMING2_WORD = 10'h016;
  localparam logic [9:0] TIMING3_WORD = 10'h017;
  localparam logic [9:0] AGE_WORD     = 10'h018;
  localparam logic [9:0] DIR_WORD     = 10'h019;

  // write groups
  localparam int CTRL_GROUP    = 0;
  localparam int DCMD_GROUP    = 1;
  localparam int QOS_GROUP     = 2;
  localparam int TIMING0_GROUP = 3;
  localparam int TIMING1_GROUP = 4;
  localparam int TIMING2_GROUP = 5;
  localparam int TIMING3_GROUP = 6;
  localparam int AGE_GROUP     = 7;
  localparam int DIR_GROUP     = 8;
  localparam int QUANTUM_GROUP = 9;
  localparam int GROUPS        = 17;

  logic handshake_clock;
  logic request_seen;
  logic perform;
  logic mapped;
  logic error;
  logic [31:0] read_value;
  logic [GROUPS-1:0] write_group;
  logic [GROUPS-1:0] write_select;
  logic [GROUPS-1:0] group_clock;

  logic cg_core_handshake_phase;

  msch_phase_copy u_cg_core_handshake_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (cg_core_handshake_phase)
  );

  msch_clock_gate cg_core_handshake (
    .clk         (clk_mem_root),
    .enable      (cg_core_handshake_phase),
    .test_enable (test_en),
    .gated_clock (handshake_clock)
  );

  msch_synchronizer u_request_sync (
    .clk   (handshake_clock),
    .rst_n (core_rst_n),
    .d     (access_request),
    .q     (request_seen)
  );

  // address decode
  always_comb begin
    mapped = 1'b1;
    write_group = '0;
    read_value = '0;
    case (access_address)
      CTRL_WORD: begin
        write_group[CTRL_GROUP] = 1'b1;
        read_value[4:0] = {cfg_odt_enable, cfg_init_start, cfg_cke, cfg_refresh_enable, cfg_enable};
      end
      STATUS_WORD: begin
        read_value[0] = stat_init_complete;
        read_value[1] = dcmd_valid;
        read_value[2] = stat_sched_idle & stat_ports_idle;
        read_value[15:8] = stat_queue_nonempty;
      end
      DCMD_WORD: begin
        write_group[DCMD_GROUP] = 1'b1;
      end
      QOS_WORD: begin
        write_group[QOS_GROUP] = 1'b1;
        read_value[15:0] = cfg_qos_threshold;
      end
      TIMING0_WORD: begin
        write_group[TIMING0_GROUP] = 1'b1;
        read_value = {2'b00, cfg_t_rc, 2'b00, cfg_t_ras, 2'b00, cfg_t_rp, 2'b00, cfg_t_rcd};
      end
      TIMING1_WORD: begin
        write_group[TIMING1_GROUP] = 1'b1;
        read_value = {4'h0, cfg_t_wr, 4'h0, cfg_t_wtr, 2'b00, cfg_t_faw, 4'h0, cfg_t_rrd};
      end
      TIMING2_WORD: begin
        write_group[TIMING2_GROUP] = 1'b1;
        read_value = {cfg_t_refi, cfg_t_rfc, 4'h0, cfg_t_rtp};
      end
      TIMING3_WORD: begin
        write_group[TIMING3_GROUP] = 1'b1;
        read_value = {3'b000, cfg_trddata_en, 4'h0, cfg_tphy_wrlat, 4'h0, cfg_wl, 4'h0, cfg_cl};
      end
      AGE_WORD: begin
        write_group[AGE_GROUP] = 1'b1;
        read_value[19:0] = {cfg_hit_limit, cfg_age_limit};
      end
      DIR_WORD: begin
        write_group[DIR_GROUP] = 1'b1;
        read_value[15:0] = cfg_dir_limit;
      end
      default: begin
        if (access_address[9:3] == QUANTUM_WORD[9:3]) begin
          write_group[QUANTUM_GROUP + 32'(access_address[2:0])] = 1'b1;
          read_value[11:0] = cfg_quantum[access_address[2:0]];
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  assign error = !mapped
               | (access_write & (access_address == STATUS_WORD))
               | (access_write & (access_address == DCMD_WORD) & cfg_enable);

  // A direct command write waits while the previous one is still pending.
  assign perform = request_seen
                 & !access_acknowledge
                 & !(access_write & (access_address == DCMD_WORD) & dcmd_valid);

  // handshake and write select
  always_ff @(posedge handshake_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_acknowledge <= 1'b0;
      write_select <= '0;
      dcmd_valid <= 1'b0;
    end else begin
      if (!request_seen) begin
        access_acknowledge <= 1'b0;
      end else if (perform) begin
        access_acknowledge <= 1'b1;
      end
      write_select <= (perform & access_write & !error) ? write_group : '0;
      if (write_select[DCMD_GROUP]) begin
        dcmd_valid <= 1'b1;
      end else if (dcmd_ready) begin
        dcmd_valid <= 1'b0;
      end
    end
  end

  // held response, no reset
  always_ff @(posedge handshake_clock) begin
    if (perform) begin
      access_read_data <= read_value;
      access_error <= error;
    end
  end

  // The write gates also open while core_rst_n is low, so every register sees a
  // clock edge in reset. Simulation starts with the reset already low, and an
  // asynchronous clear that sees no falling edge would otherwise never act.
  for (genvar g = 0; g < GROUPS; g++) begin : group_gates
    logic cg_core_write_phase;

    msch_phase_copy u_cg_core_write_phase (
      .mem_clock  (mem_clock),
      .phase_next (core_phase_next),
      .phase      (cg_core_write_phase)
    );

    msch_clock_gate cg_core_write (
      .clk         (clk_mem_root),
      .enable      (cg_core_write_phase & (write_select[g] | !core_rst_n)),
      .test_enable (test_en),
      .gated_clock (group_clock[g])
    );
  end

  // control
  always_ff @(posedge group_clock[CTRL_GROUP] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      {cfg_odt_enable, cfg_init_start, cfg_cke, cfg_refresh_enable, cfg_enable} <= 5'b00010;
    end else begin
      {cfg_odt_enable, cfg_init_start, cfg_cke, cfg_refresh_enable, cfg_enable} <= access_write_data[4:0];
    end
  end

  // direct command
  always_ff @(posedge group_clock[DCMD_GROUP] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      {dcmd_ras_n, dcmd_cas_n, dcmd_we_n, dcmd_bank, dcmd_address} <= {3'b111, 3'd0, 13'd0};
    end else begin
      {dcmd_ras_n, dcmd_cas_n, dcmd_we_n, dcmd_bank, dcmd_address} <= access_write_data[18:0];
    end
  end

  // qos thresholds
  always_ff @(posedge group_clock[QOS_GROUP] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_qos_threshold <= 16'h8888;
    end else begin
      cfg_qos_threshold <= access_write_data[15:0];
    end
  end

  // dram timing
  always_ff @(posedge group_clock[TIMING0_GROUP] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_t_rcd <= 6'd5;
      cfg_t_rp <= 6'd5;
      cfg_t_ras <= 6'd15;
      cfg_t_rc <= 6'd20;
    end else begin
      cfg_t_rcd <= access_write_data[5:0];
      cfg_t_rp <= access_write_data[13:8];
      cfg_t_ras <= access_write_data[21:16];
      cfg_t_rc <= access_write_data[29:24];
    end
  end

  always_ff @(posedge group_clock[TIMING1_GROUP] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_t_rrd <= 4'd4;
      cfg_t_faw <= 6'd17;
      cfg_t_wtr <= 4'd3;
      cfg_t_wr <= 4'd5;
    end else begin
      cfg_t_rrd <= access_write_data[3:0];
      cfg_t_faw <= access_write_data[13:8];
      cfg_t_wtr <= access_write_data[19:16];
      cfg_t_wr <= access_write_data[27:24];
    end
  end

  always_ff @(posedge group_clock[TIMING2_GROUP] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_t_rtp <= 4'd3;
      cfg_t_rfc <= 8'd43;
      cfg_t_refi <= 16'd2600;
    end else begin
      cfg_t_rtp <= access_write_data[3:0];
      cfg_t_rfc <= access_write_data[15:8];
      cfg_t_refi <= access_write_data[31:16];
    end
  end

  always_ff @(posedge group_clock[TIMING3_GROUP] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_cl <= 4'd5;
      cfg_wl <= 4'd4;
      cfg_tphy_wrlat <= 4'd2;
      cfg_trddata_en <= 5'd2;
    end else begin
      cfg_cl <= access_write_data[3:0];
      cfg_wl <= access_write_data[11:8];
      cfg_tphy_wrlat <= access_write_data[19:16];
      cfg_trddata_en <= access_write_data[28:24];
    end
  end

  // scheduler limits
  always_ff @(posedge group_clock[AGE_GROUP] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_age_limit <= 16'd256;
      cfg_hit_limit <= 4'd4;
    end else begin
      cfg_age_limit <= access_write_data[15:0];
      cfg_hit_limit <= access_write_data[19:16];
    end
  end

  always_ff @(posedge group_clock[DIR_GROUP] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_dir_limit <= 16'd64;
    end else begin
      cfg_dir_limit <= access_write_data[15:0];
    end
  end

  // quanta
  for (genvar c = 0; c < 8; c++) begin : quanta
    logic [11:0] quantum;

    always_ff @(posedge group_clock[QUANTUM_GROUP + c] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        quantum <= 12'd256;
      end else begin
        quantum <= access_write_data[11:0];
      end
    end

    assign cfg_quantum[c] = quantum;
  end

endmodule
