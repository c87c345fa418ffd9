module msch_axi_port
  import msch_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                          clk_mem_root,
  input  logic                          mem_clock,
  input  logic                          core_phase_next,
  input  logic                          fab_phase_next,
  input  logic                          test_en,
  input  logic                          core_rst_n,
  input  logic                          fab_rst_n,

  input  logic                          cfg_enable,
  input  logic [3:0]                    cfg_qos_threshold,

  input  logic [3:0]                    awid,
  input  logic [31:0]                   awaddr,
  input  logic [7:0]                    awlen,
  input  logic [2:0]                    awsize,
  input  logic [1:0]                    awburst,
  input  logic [3:0]                    awqos,
  input  logic                          awvalid,
  output logic                          awready,

  input  logic [63:0]                   wdata,
  input  logic [7:0]                    wstrb,
  input  logic                          wlast,
  input  logic                          wvalid,
  output logic                          wready,

  output logic [3:0]                    bid,
  output logic [1:0]                    bresp,
  output logic                          bvalid,
  input  logic                          bready,

  input  logic [3:0]                    arid,
  input  logic [31:0]                   araddr,
  input  logic [7:0]                    arlen,
  input  logic [2:0]                    arsize,
  input  logic [1:0]                    arburst,
  input  logic [3:0]                    arqos,
  input  logic                          arvalid,
  output logic                          arready,

  output logic [3:0]                    rid,
  output logic [63:0]                   rdata,
  output logic [1:0]                    rresp,
  output logic                          rlast,
  output logic                          rvalid,
  input  logic                          rready,

  output logic                          enq_valid,
  output logic [2:0]                    enq_client,
  output msch_entry_t                   enq_entry,
  input  logic                          enq_ready,

  output logic                          wbuf_wr_request,
  output logic                          wbuf_wr_class,
  output logic [5:0]                    wbuf_wr_slot,
  output logic [127:0]                  wbuf_wr_data,
  output logic [15:0]                   wbuf_wr_strobe,
  input  logic                          wbuf_wr_grant,
  input  logic [CLIENTS-1:0][6:0]       wbuf_tail,

  output logic                          rbuf_rd_request,
  output logic                          rbuf_rd_class,
  input  logic                          rbuf_rd_grant,
  input  logic                          rbuf_rd_valid,
  input  logic [127:0]                  rbuf_rd_data,
  input  logic [CLIENTS-1:0]            rbuf_ready,
  input  logic [CLIENTS-1:0][6:0]       rbuf_tail,

  output logic                          idle
);

  // phase copy for this unit's data paths
  logic fab_phase;

  msch_phase_copy u_fab_phase (
    .mem_clock  (mem_clock),
    .phase_next (fab_phase_next),
    .phase      (fab_phase)
  );

  localparam int AW = 0;
  localparam int AR = 1;
  localparam int BURSTS = 4;
  localparam logic [1:0] PORT_INDEX = 2'(PORT);

  typedef struct packed {
    logic [3:0]  id;
    logic [26:0] address;
    logic [7:0]  length;
    logic [1:0]  size;
    logic        wrap;
    logic        qos_class;
  } request_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  strobe;
  } beat_t;

  typedef struct packed {
    logic [3:0] id;
    logic [7:0] length;
    logic [1:0] size;
    logic [4:0] address;
    logic       small_wrap;
  } read_burst_t;

  typedef struct packed {
    logic [3:0]  id;
    logic [63:0] data;
    logic        last;
    logic        qos_class;
  } read_beat_t;

  function automatic logic [2:0] size_mask(logic [1:0] size);
    return 3'((4'd1 << size) - 4'd1);
  endfunction

  function automatic logic [1:0] transfer_size(logic [2:0] size);
    return size[2] ? 2'd3 : size[1:0];
  endfunction

  // WRAP with a length other than 2, 4, 8 or 16 beats runs as INCR.
  function automatic logic wrap_burst(logic [1:0] burst, logic [7:0] length);
    return burst == 2'b10
        && (length == 8'd1 || length == 8'd3 || length == 8'd7 || length == 8'd15);
  endfunction

  function automatic logic [6:0] wrap_mask(logic [3:0] length, logic [1:0] size);
    return ({3'd0, length} << size) | {4'd0, size_mask(size)};
  endfunction

  function automatic logic [11:0] next_address(logic [11:0] address, logic [1:0] size,
                                               logic [11:0] mask);
    logic [11:0] incremented;
    incremented = (address & ~{9'd0, size_mask(size)}) + (12'd1 << size);
    return (address & ~mask) | (incremented & mask);
  endfunction

  // columns a burst touches, less one
  function automatic logic [7:0] more_columns(logic [3:0] address, logic [7:0] length,
                                              logic [1:0] size, logic small_wrap);
    logic [11:0] span;
    span = {8'd0, address} + ({4'd0, length} << size);
    return small_wrap ? 8'd0 : span[11:4];
  endfunction

  function automatic logic [7:0] byte_lanes(logic [2:0] offset, logic [1:0] size);
    logic [7:0] lanes;
    for (int j = 0; j < 8; j++) begin
      lanes[j] = 3'(j) >= offset && (3'(j) & ~size_mask(size)) == (offset & ~size_mask(size));
    end
    return lanes;
  endfunction

  logic clk_fab;
  logic clk_core;
  logic clk_write;
  logic clk_read;
  logic clk_enq;
  logic clk_beat_skid;
  logic clk_response_skid;
  logic clk_read_skid;
  logic [1:0] clk_request_skid;
  logic [1:0] clk_column;
  logic [2*BURSTS-1:0] clk_read_burst;

  logic fab_start;
  logic fab_end;
  logic core_running;
  logic [2:0] startup_count;
  logic port_open;

  request_t [1:0] request_in;
  logic [1:0][3:0] request_id;
  logic [1:0][1:0] request_id_hit;
  logic [1:0][3:0] request_qos;
  logic read_joins_write;
  logic [1:0] request_class_in;
  logic [1:0] request_valid_in;
  logic [1:0] request_ready;
  logic [1:0] request_main_valid;
  logic [1:0] request_skid_valid;
  request_t [1:0] request_main;
  request_t [1:0] request_skid;
  logic [1:0] request_accept;
  logic [1:0] request_main_free;
  logic [1:0] request_skid_next;
  logic [1:0] request_taken;
  logic [1:0] request_take;
  logic [1:0] request_pop;

  beat_t beat_in;
  logic beat_ready;
  logic beat_main_valid;
  logic beat_skid_valid;
  beat_t beat_main;
  logic [63:0] beat_data;
  beat_t beat_skid;
  logic beat_accept;
  logic beat_main_free;
  logic beat_skid_next;
  logic beat_taken;
  logic beat_take;
  logic beat_pop;

  logic write_active;
  logic [11:0] write_address;
  logic [14:0] write_upper;
  logic [7:0] write_beats_left;
  logic [1:0] write_size;
  logic [6:0] write_mask;
  logic write_wrap;
  logic [3:0] write_id;
  logic write_class;
  logic [1:0] write_burst_index;
  logic write_request_class;
  logic [11:0] write_next_address;
  logic [7:0] beat_strobe;
  logic [15:0] column_strobe;
  logic column_done;

  logic pack_full;
  logic pack_open;
  logic [127:0] pack_data;
  logic [15:0] pack_strobe;
  logic [22:0] pack_column_address;
  logic [3:0] pack_id;
  logic pack_class;
  logic pack_last;
  logic [1:0] pack_burst_index;
  logic [1:0][6:0] write_head;
  logic [6:0] write_tail [2];
  logic [6:0] read_tail [2];
  logic [1:0] read_ready;
  logic [1:0][6:0] write_head_next;
  logic [1:0] write_slot_free;
  logic [6:0] write_slot;
  logic write_grant;

  msch_entry_t write_entry;

  logic [2*BURSTS-1:0] write_burst_valid;
  logic [2*BURSTS-1:0] write_burst_end_valid;
  logic [3:0] write_burst_id [2*BURSTS];
  logic [6:0] write_burst_end [2*BURSTS];
  logic [3:0] response_id;
  logic [1:0][1:0] write_burst_put;
  logic [1:0][1:0] write_burst_get;
  logic [1:0] write_burst_done;
  logic [6:0] write_burst_distance [2];
  logic response_turn;
  logic response_push;
  logic response_class;
  logic response_skid_valid;
  logic [3:0] response_skid_id;
  logic response_skid_class;
  logic response_out_class;
  logic response_out_free;
  logic response_load;

  logic read_active;
  logic [7:0] read_column;
  logic [14:0] read_upper;
  logic [2:0] read_column_mask;
  logic read_wrap;
  logic [7:0] read_column_step;
  logic [7:0] read_more;
  logic [3:0] read_id;
  logic read_class;
  logic read_request_class;
  logic [1:0][6:0] read_head;
  logic [1:0][6:0] read_head_next;
  logic [1:0] read_slot_free;
  logic [6:0] read_slot;
  logic [2:0] read_put_pointer;
  logic [1:0] read_put_index;
  logic read_candidate;
  msch_entry_t read_entry;
  logic [6:0] read_request_mask;
  logic read_small_wrap;
  read_burst_t read_burst_in;

  logic [2*BURSTS-1:0] read_burst_valid;
  read_burst_t read_burst [2*BURSTS];
  logic [3:0] read_burst_id [2*BURSTS];
  logic [1:0][2:0] read_burst_put;
  logic [1:0][2:0] read_burst_fetch;
  logic [1:0][1:0] read_burst_get;
  logic [1:0] read_burst_pending;

  logic enq_turn;
  logic enq_load;
  logic enq_pick_write;

  logic fetch_active;
  logic fetch_class;
  logic [7:0] fetch_more;
  logic fetch_turn;
  logic [1:0] fetch_ready;
  logic fetch_start;
  logic fetch_grant;
  logic fetch_pick;
  read_burst_t fetch_burst;
  logic [2:0] fetch_pointer;
  logic [1:0] column_credits;

  logic [1:0] column_valid;
  logic [1:0] column_class;
  logic [127:0] column_data [2];
  logic column_grant_pointer;
  logic column_land_pointer;
  logic column_read_pointer;

  logic drain_active;
  logic drain_class;
  logic [4:0] drain_address;
  logic [7:0] drain_beats_left;
  logic current_class;
  read_burst_t current_burst;
  logic [4:0] current_address;
  logic [7:0] current_beats_left;
  logic [6:0] current_wrap_mask;
  logic [4:0] current_mask;
  logic [11:0] drain_next_walk;
  logic [4:0] drain_next_address;
  logic read_push;
  logic read_last;
  // copies of the registers that choose the beat's half of the column, for the read data select
  logic column_read_pointer_select_copy;
  logic drain_active_select_copy;
  logic drain_half_select_copy;
  logic [1:0] column_class_select_copy;
  logic [1:0][1:0] read_burst_get_select_copy;
  logic [2*BURSTS-1:0] burst_half_copies;
  logic select_class;
  logic beat_half;
  logic column_pop;
  read_beat_t read_beat;
  logic read_skid_valid;
  read_beat_t read_skid;
  logic read_out_class;
  logic read_out_free;
  logic read_load;

  // clock gates
  logic cg_fab_control_phase;

  msch_phase_copy u_cg_fab_control_phase (
    .mem_clock  (mem_clock),
    .phase_next (fab_phase_next),
    .phase      (cg_fab_control_phase)
  );

  msch_clock_gate cg_fab_control (
    .clk         (clk_mem_root),
    .enable      (cg_fab_control_phase),
    .test_enable (test_en),
    .gated_clock (clk_fab)
  );

  logic [2-1:0] cg_fab_request_skid_phase;

  msch_phase_copy #(.WIDTH (2)) u_cg_fab_request_skid_phase (
    .mem_clock  (mem_clock),
    .phase_next (fab_phase_next),
    .phase      (cg_fab_request_skid_phase)
  );

  msch_clock_gate cg_fab_request_skid [1:0] (
    .clk         (clk_mem_root),
    .enable      (cg_fab_request_skid_phase & ~request_skid_valid),
    .test_enable (test_en),
    .gated_clock (clk_request_skid)
  );

  logic cg_fab_beat_skid_phase;

  msch_phase_copy u_cg_fab_beat_skid_phase (
    .mem_clock  (mem_clock),
    .phase_next (fab_phase_next),
    .phase      (cg_fab_beat_skid_phase)
  );

  msch_clock_gate cg_fab_beat_skid (
    .clk         (clk_mem_root),
    .enable      (cg_fab_beat_skid_phase & !beat_skid_valid),
    .test_enable (test_en),
    .gated_clock (clk_beat_skid)
  );

  logic cg_fab_response_skid_phase;

  msch_phase_copy u_cg_fab_response_skid_phase (
    .mem_clock  (mem_clock),
    .phase_next (fab_phase_next),
    .phase      (cg_fab_response_skid_phase)
  );

  msch_clock_gate cg_fab_response_skid (
    .clk         (clk_mem_root),
    .enable      (cg_fab_response_skid_phase & !response_skid_valid),
    .test_enable (test_en),
    .gated_clock (clk_response_skid)
  );

  logic cg_fab_read_skid_phase;

  msch_phase_copy u_cg_fab_read_skid_phase (
    .mem_clock  (mem_clock),
    .phase_next (fab_phase_next),
    .phase      (cg_fab_read_skid_phase)
  );

  msch_clock_gate cg_fab_read_skid (
    .clk         (clk_mem_root),
    .enable      (cg_fab_read_skid_phase & !read_skid_valid),
    .test_enable (test_en),
    .gated_clock (clk_read_skid)
  );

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

  logic cg_core_write_phase;

  msch_phase_copy u_cg_core_write_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (cg_core_write_phase)
  );

  msch_clock_gate cg_core_write (
    .clk         (clk_mem_root),
    .enable      (cg_core_write_phase),
    .test_enable (test_en),
    .gated_clock (clk_write)
  );

  logic cg_core_read_phase;

  msch_phase_copy u_cg_core_read_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (cg_core_read_phase)
  );

  msch_clock_gate cg_core_read (
    .clk         (clk_mem_root),
    .enable      (cg_core_read_phase),
    .test_enable (test_en),
    .gated_clock (clk_read)
  );

  logic cg_core_enq_phase;

  msch_phase_copy u_cg_core_enq_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (cg_core_enq_phase)
  );

  msch_clock_gate cg_core_enq (
    .clk         (clk_mem_root),
    .enable      (cg_core_enq_phase & !enq_valid),
    .test_enable (test_en),
    .gated_clock (clk_enq)
  );

  logic [2-1:0] cg_core_column_phase;

  msch_phase_copy #(.WIDTH (2)) u_cg_core_column_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (cg_core_column_phase)
  );

  msch_clock_gate cg_core_column [1:0] (
    .clk         (clk_mem_root),
    .enable      (cg_core_column_phase & ~column_valid),
    .test_enable (test_en),
    .gated_clock (clk_column)
  );

  logic [2*BURSTS-1:0] cg_core_read_burst_phase;

  msch_phase_copy #(.WIDTH (2*BURSTS)) u_cg_core_read_burst_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (cg_core_read_burst_phase)
  );

  msch_clock_gate cg_core_read_burst [2*BURSTS-1:0] (
    .clk         (clk_mem_root),
    .enable      (cg_core_read_burst_phase & ~read_burst_valid),
    .test_enable (test_en),
    .gated_clock (clk_read_burst)
  );

  // fab edge tracking
  always_ff @(posedge clk_core) begin
    fab_start <= fab_phase;
  end

  assign fab_end = !fab_start;

  // port opening after reset
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      startup_count <= '0;
      port_open <= 1'b0;
    end else if (core_running && !port_open) begin
      startup_count <= startup_count + 3'd1;
      port_open <= startup_count == 3'd7;
    end
  end

  // address channel buffers
  always_comb begin
    request_in[AW].id = awid;
    request_in[AW].address = awaddr[26:0];
    request_in[AW].length = awlen;
    request_in[AW].size = transfer_size(awsize);
    request_in[AW].wrap = wrap_burst(awburst, awlen);
    request_in[AW].qos_class = request_class_in[AW];
    request_in[AR].id = arid;
    request_in[AR].address = araddr[26:0];
    request_in[AR].length = arlen;
    request_in[AR].size = transfer_size(arsize);
    request_in[AR].wrap = wrap_burst(arburst, arlen);
    request_in[AR].qos_class = request_class_in[AR];
  end

  // A burst is outstanding from its address handshake until its response
  // handshake. Reads and writes share this record, and a new request whose ID
  // is outstanding on either channel joins that class. A channel's skid is
  // empty whenever that channel accepts, so only the other skid is searched.
  assign request_id = {arid, awid};

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [1:0] id_hit;

      id_hit = '0;
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < BURSTS; i++) begin
          if (write_burst_valid[c*BURSTS+i] && write_burst_id[c*BURSTS+i] == request_id[k]) begin
            id_hit[c] = 1'b1;
          end
          if (read_burst_valid[c*BURSTS+i] && read_burst_id[c*BURSTS+i] == request_id[k]) begin
            id_hit[c] = 1'b1;
          end
        end
      end

      id_hit[response_out_class] |= bvalid && bid == request_id[k];
      id_hit[response_skid_class] |= response_skid_valid
          && response_skid_id == request_id[k];
      id_hit[read_out_class] |= rvalid && rlast && rid == request_id[k];
      id_hit[read_skid.qos_class] |= read_skid_valid && read_skid.last
          && read_skid.id == request_id[k];

      for (int m = 0; m < 2; m++) begin
        id_hit[request_main[m].qos_class] |= request_main_valid[m]
            && request_main[m].id == request_id[k];
      end
      id_hit[request_skid[1-k].qos_class] |= request_skid_valid[1-k]
          && request_skid[1-k].id == request_id[k];

      request_id_hit[k] = id_hit;
    end
  end

  // A read accepted together with a write of the same ID classifies by the
  // write's AxQOS, so both join one class.
  assign read_joins_write = request_accept[AW] && awid == arid;
  assign request_qos[AW] = awqos;
  assign request_qos[AR] = read_joins_write ? awqos : arqos;

  for (genvar k = 0; k < 2; k++) begin : g_request_class
    assign request_class_in[k] = request_id_hit[k][1]
        || (request_qos[k] >= cfg_qos_threshold && !request_id_hit[k][0]);
  end

  assign request_valid_in = {arvalid, awvalid};
  assign awready = request_ready[AW];
  assign arready = request_ready[AR];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      request_accept[c] = request_valid_in[c] && request_ready[c];
      request_main_free[c] = !request_main_valid[c] || request_pop[c];
      request_skid_next[c] = !request_main_free[c] && (request_skid_valid[c] || request_accept[c]);
    end
  end

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      request_ready <= '0;
      request_main_valid <= '0;
      request_skid_valid <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        request_main_valid[c] <= !request_main_free[c] || request_skid_valid[c] || request_accept[c];
        request_skid_valid[c] <= request_skid_next[c];
        request_ready[c] <= port_open && cfg_enable && !request_skid_next[c];
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    for (int c = 0; c < 2; c++) begin
      if (request_main_free[c]) begin
        request_main[c] <= request_skid_valid[c] ? request_skid[c] : request_in[c];
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_request_skid
    request_t skid;

    always_ff @(posedge clk_request_skid[c]) begin
      skid <= request_in[c];
    end

    assign request_skid[c] = skid;
  end

  // write data channel buffer
  always_comb begin
    beat_in.data = wdata;
    beat_in.strobe = wstrb;
  end
  assign wready = beat_ready;
  assign beat_accept = wvalid && beat_ready;
  assign beat_main_free = !beat_main_valid || beat_pop;
  assign beat_skid_next = !beat_main_free && (beat_skid_valid || beat_accept);

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      beat_ready <= 1'b0;
      beat_main_valid <= 1'b0;
      beat_skid_valid <= 1'b0;
    end else begin
      beat_main_valid <= !beat_main_free || beat_skid_valid || beat_accept;
      beat_skid_valid <= beat_skid_next;
      beat_ready <= port_open && cfg_enable && !beat_skid_next;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (beat_main_free) begin
      beat_main <= beat_skid_valid ? beat_skid : beat_in;
    end
  end

  always_ff @(posedge clk_beat_skid) begin
    beat_skid <= beat_in;
  end

  // core side of the input buffers
  // An item taken in the first core cycle of a fab cycle is held as taken
  // until the fab edge pops it, because the fab register keeps showing it.
  assign request_pop = request_taken | request_take;
  assign beat_pop = beat_taken || beat_take;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_taken <= '0;
      beat_taken <= 1'b0;
    end else begin
      request_taken <= request_pop & {2{!fab_end}};
      beat_taken <= beat_pop && !fab_end;
    end
  end

  // response reservation
  assign write_request_class = request_main[AW].qos_class;

  assign request_take[AW] = request_main_valid[AW] && !request_taken[AW] && !write_active
      && !write_burst_valid[{write_request_class, write_burst_put[write_request_class]}];

  // write beat walk
  assign write_next_address = next_address(write_address, write_size,
                                           write_wrap ? {5'd0, write_mask} : 12'hfff);
  assign beat_data = beat_main.data;
  assign beat_strobe = beat_main.strobe & byte_lanes(write_address[2:0], write_size);
  assign column_strobe = write_address[3] ? {beat_strobe, 8'd0} : {8'd0, beat_strobe};
  assign column_done = write_beats_left == 8'd0 || write_next_address[4] != write_address[4];
  assign beat_take = beat_main_valid && !beat_taken && write_active && !pack_full;

  always_ff @(posedge clk_write) begin
    if (request_take[AW]) begin
      write_address <= request_main[AW].address[11:0];
      write_upper <= request_main[AW].address[26:12];
      write_beats_left <= request_main[AW].length;
      write_size <= request_main[AW].size;
      write_mask <= wrap_mask(request_main[AW].length[3:0], request_main[AW].size);
      write_wrap <= request_main[AW].wrap;
      write_id <= request_main[AW].id;
      write_class <= write_request_class;
      write_burst_index <= write_burst_put[write_request_class];
    end else if (beat_take) begin
      write_address <= write_next_address;
      write_beats_left <= write_beats_left - 8'd1;
    end
  end

  // column packing
  always_ff @(posedge clk_write) begin
    if (beat_take) begin
      pack_strobe <= (pack_open ? pack_strobe : 16'd0) | column_strobe;
      pack_last <= write_beats_left == 8'd0;
      for (int b = 0; b < 16; b++) begin
        if (column_strobe[b]) begin
          pack_data[8*b +: 8] <= beat_data[8*(b%8) +: 8];
        end
      end
      if (!pack_open) begin
        pack_column_address <= {write_upper, write_address[11:4]};
        pack_id <= write_id;
        pack_class <= write_class;
        pack_burst_index <= write_burst_index;
      end
    end
  end

  // own clients' buffer state
  for (genvar c = 0; c < 2; c++) begin : g_client
    assign write_tail[c] = wbuf_tail[2*PORT+c];
    assign read_tail[c] = rbuf_tail[2*PORT+c];
    assign read_ready[c] = rbuf_ready[2*PORT+c];
  end

  // slot space
  // The free flags compare the next head with the current tail. A tail seen one
  // cycle late only delays an allocation, and the buffer requests then start
  // from registers.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      write_head_next[c] = write_head[c] + 7'(write_grant && pack_class == 1'(c));
      read_head_next[c] = read_head[c] + 7'(enq_load && !enq_pick_write && read_class == 1'(c));
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_head <= '0;
      read_head <= '0;
      write_slot_free <= '1;
      read_slot_free <= '1;
    end else begin
      write_head <= write_head_next;
      read_head <= read_head_next;
      for (int c = 0; c < 2; c++) begin
        write_slot_free[c] <= write_head_next[c] != (write_tail[c] ^ 7'h40);
        read_slot_free[c] <= read_head_next[c] != (read_tail[c] ^ 7'h40);
      end
    end
  end

  // write buffer request
  // The column goes to the buffer and to the enqueue register on the same
  // edge, so the queue sees it a cycle after its data are written.
  assign wbuf_wr_request = pack_full && !enq_valid && write_slot_free[pack_class]
      && (enq_turn || !read_candidate);
  assign wbuf_wr_class = pack_class;
  assign write_slot = write_head[pack_class];
  assign wbuf_wr_slot = write_slot[5:0];
  assign wbuf_wr_data = pack_data;
  assign wbuf_wr_strobe = pack_strobe;
  assign write_grant = wbuf_wr_request && wbuf_wr_grant;

  always_comb begin
    write_entry.spare = 13'd0;
    write_entry.row = pack_column_address[22:10];
    write_entry.bank = pack_column_address[9:7];
    write_entry.column = pack_column_address[6:0];
    write_entry.write = 1'b1;
    write_entry.strobe = pack_strobe;
    write_entry.slot = write_slot[5:0];
    write_entry.id = pack_id;
    write_entry.last = pack_last;
  end

  // response completion
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      write_burst_distance[c] = write_tail[c]
          - write_burst_end[{1'(c), write_burst_get[c]}];
      write_burst_done[c] = write_burst_valid[{1'(c), write_burst_get[c]}]
          && write_burst_end_valid[{1'(c), write_burst_get[c]}] && !write_burst_distance[c][6];
    end
  end

  assign response_class = write_burst_done[1] && (response_turn || !write_burst_done[0]);
  assign response_id = write_burst_id[{response_class, write_burst_get[response_class]}];
  assign response_push = fab_end && !response_skid_valid && write_burst_done != 2'd0;

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < BURSTS; i++) begin
        if (request_take[AW] && write_request_class == 1'(c) && write_burst_put[c] == 2'(i)) begin
          write_burst_id[c*BURSTS+i] <= request_main[AW].id;
        end
        if (write_grant && pack_last && pack_class == 1'(c) && pack_burst_index == 2'(i)) begin
          write_burst_end[c*BURSTS+i] <= write_head[c] + 7'd1;
        end
      end
    end
  end

  // write control
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_active <= 1'b0;
      pack_full <= 1'b0;
      pack_open <= 1'b0;
      write_burst_valid <= '0;
      write_burst_end_valid <= '0;
      write_burst_put <= '0;
      write_burst_get <= '0;
      response_turn <= 1'b0;
    end else begin
      if (request_take[AW]) begin
        write_active <= 1'b1;
        write_burst_valid[{write_request_class, write_burst_put[write_request_class]}] <= 1'b1;
        write_burst_end_valid[{write_request_class, write_burst_put[write_request_class]}] <= 1'b0;
        write_burst_put[write_request_class] <= write_burst_put[write_request_class] + 2'd1;
      end else if (beat_take && write_beats_left == 8'd0) begin
        write_active <= 1'b0;
      end

      if (beat_take) begin
        pack_full <= column_done;
        pack_open <= !column_done;
      end else if (write_grant) begin
        pack_full <= 1'b0;
      end

      if (write_grant && pack_last) begin
        write_burst_end_valid[{pack_class, pack_burst_index}] <= 1'b1;
      end

      if (response_push) begin
        write_burst_valid[{response_class, write_burst_get[response_class]}] <= 1'b0;
        write_burst_get[response_class] <= write_burst_get[response_class] + 2'd1;
        response_turn <= !response_class;
      end
    end
  end

  // burst record
  assign read_request_class = request_main[AR].qos_class;

  assign request_take[AR] = request_main_valid[AR] && !request_taken[AR] && !read_active
      && !read_burst_valid[{read_request_class, read_put_index}];

  assign read_request_mask = wrap_mask(request_main[AR].length[3:0], request_main[AR].size);
  assign read_small_wrap = request_main[AR].wrap && read_request_mask[6:4] == 3'd0;

  always_comb begin
    read_burst_in.id = request_main[AR].id;
    read_burst_in.length = request_main[AR].length;
    read_burst_in.size = request_main[AR].size;
    read_burst_in.address = request_main[AR].address[4:0];
    read_burst_in.small_wrap = read_small_wrap;
  end

  for (genvar c = 0; c < 2; c++) begin : g_read_class
    for (genvar i = 0; i < BURSTS; i++) begin : g_read_burst
      read_burst_t entry;
      // the address's bit 3 is held in a register of its own beside its copy, so that synthesis can
      // keep the two apart without keeping the record's other bits
      logic burst_half;
      logic burst_half_select_copy;

      always_ff @(posedge clk_read_burst[c*BURSTS+i]) begin
        entry <= read_burst_in;
        burst_half <= read_burst_in.address[3];
        burst_half_select_copy <= read_burst_in.address[3];
      end

      always_comb begin
        read_burst[c*BURSTS+i] = entry;
        read_burst[c*BURSTS+i].address[3] = burst_half;
      end
      assign burst_half_copies[c*BURSTS+i] = burst_half_select_copy;
      assign read_burst_id[c*BURSTS+i] = entry.id;
    end
  end

  // read splitter
  assign read_put_pointer = read_burst_put[read_request_class];
  assign read_put_index = read_put_pointer[1:0];
  assign read_slot = read_head[read_class];
  assign read_candidate = read_active && read_slot_free[read_class];
  assign read_column_step = read_wrap
      ? {read_column[7:3], (read_column[2:0] & ~read_column_mask)
                          | ((read_column[2:0] + 3'd1) & read_column_mask)}
      : read_column + 8'd1;

  always_comb begin
    read_entry.spare = 13'd0;
    read_entry.row = read_upper[14:2];
    read_entry.bank = {read_upper[1:0], read_column[7]};
    read_entry.column = read_column[6:0];
    read_entry.write = 1'b0;
    read_entry.strobe = 16'd0;
    read_entry.slot = read_slot[5:0];
    read_entry.id = read_id;
    read_entry.last = read_more == 8'd0;
  end

  always_ff @(posedge clk_read) begin
    if (request_take[AR]) begin
      read_column <= request_main[AR].address[11:4];
      read_upper <= request_main[AR].address[26:12];
      read_column_mask <= read_request_mask[6:4];
      read_wrap <= request_main[AR].wrap;
      read_more <= more_columns(request_main[AR].address[3:0], request_main[AR].length,
                                request_main[AR].size, read_small_wrap);
      read_id <= request_main[AR].id;
      read_class <= read_request_class;
    end else if (enq_load && !enq_pick_write) begin
      read_column <= read_column_step;
      read_more <= read_more - 8'd1;
    end
  end

  // enqueue register
  assign enq_pick_write = write_grant;
  assign enq_load = !enq_valid && (read_candidate || write_grant);

  // the client's port bits are the port's own index; only the class bit is held. Held as well, the
  // port bits were registers without reset whose value is random until the first enqueue and which
  // synthesis replaced by constants, and the comparison of the final netlist with the RTL (signoff-05)
  // could not pair the command queue's and the arbiter's registers that they feed
  logic enq_class;

  always_ff @(posedge clk_enq) begin
    enq_class <= enq_pick_write ? pack_class : read_class;
    enq_entry <= enq_pick_write ? write_entry : read_entry;
  end

  assign enq_client = {PORT_INDEX, enq_class};

  // read control
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enq_valid <= 1'b0;
      enq_turn <= 1'b0;
      read_active <= 1'b0;
      read_burst_valid <= '0;
      read_burst_put <= '0;
      read_burst_fetch <= '0;
      read_burst_get <= '0;
      read_burst_get_select_copy <= '0;
    end else begin
      if (enq_valid) begin
        enq_valid <= !enq_ready;
      end else begin
        enq_valid <= enq_load;
      end

      if (enq_load) begin
        enq_turn <= !enq_pick_write;
      end

      if (request_take[AR]) begin
        read_active <= 1'b1;
        read_burst_valid[{read_request_class, read_put_index}] <= 1'b1;
        read_burst_put[read_request_class] <= read_burst_put[read_request_class] + 3'd1;
      end else if (enq_load && !enq_pick_write && read_more == 8'd0) begin
        read_active <= 1'b0;
      end

      if (fetch_start) begin
        read_burst_fetch[fetch_pick] <= read_burst_fetch[fetch_pick] + 3'd1;
      end

      if (read_push && read_last) begin
        read_burst_valid[{current_class, read_burst_get[current_class]}] <= 1'b0;
        read_burst_get[current_class] <= read_burst_get[current_class] + 2'd1;
        read_burst_get_select_copy[current_class] <= read_burst_get[current_class] + 2'd1;
      end
    end
  end

  // column fetch from the read buffer
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      read_burst_pending[c] = read_burst_fetch[c] != read_burst_put[c];
      fetch_ready[c] = read_burst_pending[c] && read_ready[c];
    end
  end

  assign fetch_pick = fetch_ready[1] && (fetch_turn || !fetch_ready[0]);
  assign fetch_pointer = read_burst_fetch[fetch_pick];
  assign fetch_burst = read_burst[{fetch_pick, fetch_pointer[1:0]}];
  assign fetch_start = !fetch_active && fetch_ready != 2'd0;
  assign rbuf_rd_request = fetch_active && column_credits != 2'd0;
  assign rbuf_rd_class = fetch_class;
  assign fetch_grant = rbuf_rd_request && rbuf_rd_grant;

  always_ff @(posedge clk_read) begin
    if (fetch_start) begin
      fetch_class <= fetch_pick;
      fetch_more <= more_columns(fetch_burst.address[3:0], fetch_burst.length,
                                 fetch_burst.size, fetch_burst.small_wrap);
    end else if (fetch_grant) begin
      fetch_more <= fetch_more - 8'd1;
    end
  end

  always_ff @(posedge clk_read) begin
    if (fetch_grant) begin
      column_class[column_grant_pointer] <= fetch_class;
      column_class_select_copy[column_grant_pointer] <= fetch_class;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_column
    logic [127:0] data;

    always_ff @(posedge clk_column[i]) begin
      data <= rbuf_rd_data;
    end

    assign column_data[i] = data;
  end

  // beat drain toward R
  assign current_class = drain_active ? drain_class : column_class[column_read_pointer];
  assign current_burst = read_burst[{current_class, read_burst_get[current_class]}];
  assign current_address = drain_active ? drain_address : current_burst.address;
  assign current_beats_left = drain_active ? drain_beats_left : current_burst.length;
  assign current_wrap_mask = wrap_mask(current_burst.length[3:0], current_burst.size);
  assign current_mask = current_burst.small_wrap ? {1'b0, current_wrap_mask[3:0]} : 5'h1f;
  assign drain_next_walk = next_address({7'd0, current_address}, current_burst.size,
                                        {7'd0, current_mask});
  assign drain_next_address = drain_next_walk[4:0];

  assign read_last = current_beats_left == 8'd0;
  assign read_push = fab_end && !read_skid_valid && column_valid[column_read_pointer];
  assign column_pop = read_push && (read_last || drain_next_address[4] != current_address[4]);

  // the read data select
  // the column registers sit beside the read buffer, and the burst records and drain state beside the
  // port's AR pins; the select worked from those reached across the die and back within the
  // clk_core-to-clk_fab half of a fabric cycle (signoff-08: u_port0.column_read_pointer to
  // axi0_rdata[48], -0.667 ns at ss, 5 ns of select logic before 3 ns of wire back to the read data
  // registers). The select works from copies of the registers that choose the column and the half,
  // which load the same next state as their originals and are free to sit beside the column registers
  assign select_class = column_class_select_copy[column_read_pointer_select_copy];
  assign beat_half = drain_active_select_copy ? drain_half_select_copy
      : burst_half_copies[{select_class, read_burst_get_select_copy[select_class]}];

  assert property (@(posedge clk_core)
                   column_read_pointer_select_copy == column_read_pointer
                   && drain_active_select_copy == drain_active
                   && read_burst_get_select_copy == read_burst_get);
  assert property (@(posedge clk_core)
                   !column_valid[column_read_pointer] || beat_half == current_address[3]);

  always_comb begin
    read_beat.id = current_burst.id;
    read_beat.data = beat_half ? column_data[column_read_pointer_select_copy][127:64]
                               : column_data[column_read_pointer_select_copy][63:0];
    read_beat.last = read_last;
    read_beat.qos_class = current_class;
  end

  always_ff @(posedge clk_read) begin
    if (read_push) begin
      drain_class <= current_class;
      drain_address <= drain_next_address;
      drain_half_select_copy <= drain_next_address[3];
      drain_beats_left <= current_beats_left - 8'd1;
    end
  end

  // fetch and drain control
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fetch_active <= 1'b0;
      fetch_turn <= 1'b0;
      column_credits <= 2'd2;
      column_valid <= '0;
      column_grant_pointer <= 1'b0;
      column_land_pointer <= 1'b0;
      column_read_pointer <= 1'b0;
      column_read_pointer_select_copy <= 1'b0;
      drain_active <= 1'b0;
      drain_active_select_copy <= 1'b0;
    end else begin
      if (fetch_start) begin
        fetch_active <= 1'b1;
        fetch_turn <= !fetch_pick;
      end else if (fetch_grant && fetch_more == 8'd0) begin
        fetch_active <= 1'b0;
      end

      column_credits <= column_credits - 2'(fetch_grant) + 2'(column_pop);

      if (fetch_grant) begin
        column_grant_pointer <= !column_grant_pointer;
      end

      if (rbuf_rd_valid) begin
        column_valid[column_land_pointer] <= 1'b1;
        column_land_pointer <= !column_land_pointer;
      end

      if (column_pop) begin
        column_valid[column_read_pointer] <= 1'b0;
        column_read_pointer <= !column_read_pointer;
        column_read_pointer_select_copy <= !column_read_pointer;
      end

      if (read_push) begin
        drain_active <= !read_last;
        drain_active_select_copy <= !read_last;
      end
    end
  end

  // response and read data outputs
  assign bresp = 2'b00;
  assign rresp = 2'b00;
  assign response_out_free = !bvalid || bready;
  assign read_out_free = !rvalid || rready;
  assign response_load = response_out_free && (response_skid_valid || response_push);
  assign read_load = read_out_free && (read_skid_valid || read_push);

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      bvalid <= 1'b0;
      bid <= '0;
      response_out_class <= 1'b0;
      response_skid_valid <= 1'b0;
      rvalid <= 1'b0;
      rid <= '0;
      rlast <= 1'b0;
      read_out_class <= 1'b0;
      read_skid_valid <= 1'b0;
    end else begin
      if (response_out_free) begin
        bvalid <= response_skid_valid || response_push;
      end
      if (response_load) begin
        bid <= response_skid_valid ? response_skid_id : response_id;
        response_out_class <= response_skid_valid ? response_skid_class : response_class;
      end
      response_skid_valid <= !response_out_free && (response_skid_valid || response_push);

      if (read_out_free) begin
        rvalid <= read_skid_valid || read_push;
      end
      if (read_load) begin
        rid <= read_skid_valid ? read_skid.id : read_beat.id;
        rlast <= read_skid_valid ? read_skid.last : read_beat.last;
        read_out_class <= read_skid_valid ? read_skid.qos_class : read_beat.qos_class;
      end
      read_skid_valid <= !read_out_free && (read_skid_valid || read_push);
    end
  end

  always_ff @(posedge clk_fab) begin
    if (read_load) begin
      rdata <= read_skid_valid ? read_skid.data : read_beat.data;
    end
  end

  always_ff @(posedge clk_response_skid) begin
    response_skid_id <= response_id;
    response_skid_class <= response_class;
  end

  always_ff @(posedge clk_read_skid) begin
    read_skid <= read_beat;
  end

  // idle status
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= request_main_valid == 2'd0 && !beat_main_valid
          && write_burst_valid == '0 && read_burst_valid == '0 && !bvalid && !rvalid;
    end
  end

endmodule
