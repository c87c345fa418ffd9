module msch_cmd_queue
  import msch_pkg::*;
#(
  parameter int LOOKAHEAD_DEPTH = 8
) (
  input  logic                           clk_mem_root,
  input  logic                           mem_clock,
  input  logic                           core_phase_next,
  input  logic                           test_en,
  input  logic                           core_rst_n,

  input  logic [PORTS-1:0]               enq_valid,
  input  logic [PORTS-1:0][2:0]          enq_client,
  input  msch_entry_t [PORTS-1:0]        enq_entry,
  output logic [PORTS-1:0]               enq_ready,

  input  logic                           grant_row_valid,
  input  logic                           grant_col_valid,
  input  logic [2:0]                     grant_col_client,

  output logic [CLIENTS-1:0]             insert_client,
  output logic [12:0]                    insert_row,
  output logic [2:0]                     insert_bank,
  output logic [6:0]                     insert_column,
  output logic                           insert_write,
  output logic [15:0]                    insert_strobe,
  output logic [5:0]                     insert_slot,
  output logic                           insert_from_refill,
  output logic [1:0][12:0]               insert_source_row,
  output logic [1:0][2:0]                insert_source_bank,

  output logic [CLIENTS-1:0]             stat_queue_nonempty,
  output logic                           stat_sched_idle
);

  localparam int RING_BITS = $clog2(QUEUE_ROWS);
  localparam logic [3:0] DEPTH_COUNT = 4'(LOOKAHEAD_DEPTH);

  logic core_clock;
  logic stage_clock;
  logic stage_load;

  logic cg_core_ctrl_phase;

  msch_phase_copy u_cg_core_ctrl_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (cg_core_ctrl_phase)
  );

  msch_clock_gate cg_core_ctrl (
    .clk         (clk_mem_root),
    .enable      (cg_core_ctrl_phase),
    .test_enable (test_en),
    .gated_clock (core_clock)
  );

  // client state
  logic [CLIENTS-1:0][5:0]           count;
  logic [CLIENTS-1:0][5:0]           ring_count;
  logic [CLIENTS-1:0][3:0]           window_count;
  logic [CLIENTS-1:0][RING_BITS-1:0] ring_head;
  logic [CLIENTS-1:0][RING_BITS-1:0] ring_tail;
  logic [CLIENTS-1:0]                full;
  logic [CLIENTS-1:0]                ring_empty;
  logic [CLIENTS-1:0]                window_space;

  // enqueue arbitration
  logic [PORTS-1:0] port_request;
  logic [PORTS-1:0] port_grant;
  logic [PORTS-1:0] port_above;
  logic [PORTS-1:0] request_above;
  logic             accept;
  logic [2:0]       accept_client;
  msch_entry_t      accept_entry;
  logic             accept_direct;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign port_request[p] = enq_valid[p] && !full[enq_client[p]];
  end

  assign request_above = port_request & port_above;

  always_comb begin
    port_grant = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (port_request[p]) begin
        port_grant = '0;
        port_grant[p] = 1'b1;
      end
    end
    if (request_above != '0) begin
      port_grant = '0;
      for (int p = PORTS - 1; p >= 0; p--) begin
        if (request_above[p]) begin
          port_grant = '0;
          port_grant[p] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    logic [$bits(msch_entry_t)-1:0] entry_bits;
    accept_client = '0;
    entry_bits = '0;
    for (int p = 0; p < PORTS; p++) begin
      accept_client |= enq_client[p] & {3{port_grant[p]}};
      entry_bits |= enq_entry[p] & {$bits(msch_entry_t){port_grant[p]}};
    end
    accept_entry = entry_bits;
  end

  assign accept = port_request != '0;
  assign enq_ready = port_grant;

  // enqueue stage
  logic        stage_valid;
  logic        stage_direct;
  logic [2:0]  stage_client;
  msch_entry_t stage_entry;
  logic        stage_ring_write;

  assign stage_ring_write = stage_valid && !stage_direct;

  // An entry goes straight to the window only behind an empty ring with no
  // refill read in flight, so a client's entries reach the window in order.
  // A refill read issued in the previous cycle owns the next insert slot.
  logic refill_stage1_valid;
  logic [2:0] refill_stage1_client;
  logic refill_stage2_valid;

  assign accept_direct = ring_empty[accept_client] && window_space[accept_client] && !refill_stage1_valid
                         && !(stage_ring_write && stage_client == accept_client);

  logic cg_core_stage_phase;

  msch_phase_copy u_cg_core_stage_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (cg_core_stage_phase)
  );

  assign stage_load = cg_core_stage_phase && enq_valid != '0;

  msch_clock_gate cg_core_stage (
    .clk         (clk_mem_root),
    .enable      (stage_load),
    .test_enable (test_en),
    .gated_clock (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_client <= accept_client;
    stage_entry <= accept_entry;
  end

  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_valid <= 1'b0;
      stage_direct <= 1'b0;
    end else begin
      stage_valid <= accept;
      stage_direct <= accept && accept_direct;
    end
  end

  // window refill
  logic [CLIENTS-1:0] refill_request;
  logic [CLIENTS-1:0] refill_request_above;
  logic [CLIENTS-1:0] refill_grant;
  logic [CLIENTS-1:0] refill_above;
  logic               refill_read;
  logic [2:0]         refill_client;
  logic [RING_BITS-1:0] refill_position;

  assign refill_request = ~ring_empty & window_space;
  assign refill_request_above = refill_request & refill_above;
  assign refill_read = refill_request != '0;

  always_comb begin
    refill_grant = '0;
    for (int c = CLIENTS - 1; c >= 0; c--) begin
      if (refill_request[c]) begin
        refill_grant = '0;
        refill_grant[c] = 1'b1;
      end
    end
    if (refill_request_above != '0) begin
      refill_grant = '0;
      for (int c = CLIENTS - 1; c >= 0; c--) begin
        if (refill_request_above[c]) begin
          refill_grant = '0;
          refill_grant[c] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    refill_client = '0;
    refill_position = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      refill_client |= 3'(c) & {3{refill_grant[c]}};
      refill_position |= ring_head[c] & {RING_BITS{refill_grant[c]}};
    end
  end

  // ring memories
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic [31:0] ring_low;
  logic [31:0] ring_high;
  logic [31:0] unused_low;
  logic [31:0] unused_high;

  assign write_address = {stage_client, ring_tail[stage_client]};
  assign read_address = {refill_client, refill_position};

  // The ring row being written is never the one read, because a refill
  // only reads rows written in earlier cycles.
  assert property (@(posedge core_clock) !(stage_ring_write && refill_read && write_address == read_address));

  logic q0_phase;

  msch_phase_copy u_q0_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (q0_phase)
  );

  msch_sram_256x32 u_q0 (
    .clk_mem_root (clk_mem_root),
    .core_phase   (q0_phase),
    .test_en      (test_en),
    .cs0          (stage_ring_write),
    .we0          (1'b1),
    .wmask0       (4'hf),
    .addr0        (write_address),
    .wdata0       (stage_entry[31:0]),
    .rdata0       (unused_low),
    .cs1          (refill_read),
    .addr1        (read_address),
    .rdata1       (ring_low)
  );

  logic q1_phase;

  msch_phase_copy u_q1_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (q1_phase)
  );

  msch_sram_256x32 u_q1 (
    .clk_mem_root (clk_mem_root),
    .core_phase   (q1_phase),
    .test_en      (test_en),
    .cs0          (stage_ring_write),
    .we0          (1'b1),
    .wmask0       (4'hf),
    .addr0        (write_address),
    .wdata0       (stage_entry[63:32]),
    .rdata0       (unused_high),
    .cs1          (refill_read),
    .addr1        (read_address),
    .rdata1       (ring_high)
  );

  // refill data
  msch_entry_t ring_entry;
  logic [12:0] refill_row;
  logic [2:0]  refill_bank;
  logic [6:0]  refill_column;
  logic        refill_write;
  logic [15:0] refill_strobe;
  logic [5:0]  refill_slot;
  logic        refill_clock;
  logic        refill_load;

  assign ring_entry = {ring_high, ring_low};

  logic cg_core_refill_phase;

  msch_phase_copy u_cg_core_refill_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (cg_core_refill_phase)
  );

  assign refill_load = cg_core_refill_phase && refill_stage1_valid;

  msch_clock_gate cg_core_refill (
    .clk         (clk_mem_root),
    .enable      (refill_load),
    .test_enable (test_en),
    .gated_clock (refill_clock)
  );

  always_ff @(posedge refill_clock) begin
    refill_row <= ring_entry.row;
    refill_bank <= ring_entry.bank;
    refill_column <= ring_entry.column;
    refill_write <= ring_entry.write;
    refill_strobe <= ring_entry.strobe;
    refill_slot <= ring_entry.slot;
  end

  // window insert
  assign insert_row = refill_stage2_valid ? refill_row : stage_entry.row;
  assign insert_bank = refill_stage2_valid ? refill_bank : stage_entry.bank;
  assign insert_column = refill_stage2_valid ? refill_column : stage_entry.column;
  assign insert_write = refill_stage2_valid ? refill_write : stage_entry.write;
  assign insert_strobe = refill_stage2_valid ? refill_strobe : stage_entry.strobe;
  assign insert_slot = refill_stage2_valid ? refill_slot : stage_entry.slot;

  // both sources' rows and banks, for the window's insert hit (source 1 the refill, 0 the stage)
  assign insert_from_refill = refill_stage2_valid;
  assign insert_source_row = {refill_row, stage_entry.row};
  assign insert_source_bank = {refill_bank, stage_entry.bank};

  // counts
  logic [CLIENTS-1:0] issue;
  logic [CLIENTS-1:0] accepted;
  logic [CLIENTS-1:0] direct;
  logic [CLIENTS-1:0] ring_write;
  logic [CLIENTS-1:0][5:0] count_next;
  logic [CLIENTS-1:0][5:0] ring_count_next;
  logic [CLIENTS-1:0][3:0] window_count_next;
  logic                    command_pending;

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      issue[c] = grant_col_valid && grant_col_client == 3'(c);
      accepted[c] = accept && accept_client == 3'(c);
      direct[c] = accepted[c] && accept_direct;
      ring_write[c] = stage_ring_write && stage_client == 3'(c);

      count_next[c] = count[c] + 6'(accepted[c]) - 6'(issue[c]);
      ring_count_next[c] = ring_count[c] + 6'(ring_write[c]) - 6'(refill_grant[c]);
      window_count_next[c] = window_count[c] + 4'(direct[c] || refill_grant[c]) - 4'(issue[c]);
    end
  end

  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count <= '0;
      ring_count <= '0;
      window_count <= '0;
      ring_head <= '0;
      ring_tail <= '0;
      full <= '0;
      ring_empty <= '1;
      window_space <= '1;
      port_above <= '0;
      refill_above <= '0;
      refill_stage1_valid <= 1'b0;
      refill_stage1_client <= '0;
      refill_stage2_valid <= 1'b0;
      insert_client <= '0;
      stat_queue_nonempty <= '0;
      command_pending <= 1'b0;
      stat_sched_idle <= 1'b1;
    end else begin
      count <= count_next;
      ring_count <= ring_count_next;
      window_count <= window_count_next;
      for (int c = 0; c < CLIENTS; c++) begin
        full[c] <= count_next[c] == 6'(QUEUE_ROWS);
        ring_empty[c] <= ring_count_next[c] == 6'd0;
        window_space[c] <= window_count_next[c] < DEPTH_COUNT;
        stat_queue_nonempty[c] <= count_next[c] != 6'd0;
        if (ring_write[c]) begin
          ring_tail[c] <= ring_tail[c] + RING_BITS'(1);
        end
        if (refill_grant[c]) begin
          ring_head[c] <= ring_head[c] + RING_BITS'(1);
        end
      end
      if (accept) begin
        port_above <= ~((port_grant << 1) - PORTS'(1));
      end
      if (refill_read) begin
        refill_above <= ~((refill_grant << 1) - CLIENTS'(1));
      end
      refill_stage1_valid <= refill_read;
      refill_stage1_client <= refill_client;
      refill_stage2_valid <= refill_stage1_valid;
      for (int c = 0; c < CLIENTS; c++) begin
        insert_client[c] <= direct[c] || (refill_stage1_valid && refill_stage1_client == 3'(c));
      end
      command_pending <= grant_col_valid || grant_row_valid;
      stat_sched_idle <= count == '0 && !grant_col_valid && !grant_row_valid && !command_pending;
    end
  end

endmodule
