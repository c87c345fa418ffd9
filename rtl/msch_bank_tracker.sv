module msch_bank_tracker
  import msch_pkg::*;
(
  input  logic                   clk_mem_root,
  input  logic                   mem_clock,
  input  logic                   core_phase_next,
  input  logic                   test_en,
  input  logic                   core_rst_n,

  input  logic                   cfg_enable,
  input  logic                   cfg_refresh_enable,
  input  logic [5:0]             cfg_t_rcd,
  input  logic [5:0]             cfg_t_rp,
  input  logic [5:0]             cfg_t_ras,
  input  logic [5:0]             cfg_t_rc,
  input  logic [3:0]             cfg_t_rrd,
  input  logic [5:0]             cfg_t_faw,
  input  logic [3:0]             cfg_t_wtr,
  input  logic [3:0]             cfg_t_wr,
  input  logic [3:0]             cfg_t_rtp,
  input  logic [7:0]             cfg_t_rfc,
  input  logic [15:0]            cfg_t_refi,
  input  logic [3:0]             cfg_cl,
  input  logic [3:0]             cfg_wl,

  input  logic                   grant_row_valid,
  input  logic [1:0]             grant_row_kind,
  input  logic [BANKS-1:0]       grant_act_select,
  input  logic [BANKS-1:0]       grant_pre_select,
  input  logic [12:0]            grant_row_address,
  input  logic                   grant_col_valid,
  input  logic                   grant_col_write,
  input  logic [2:0]             grant_col_bank,

  output logic [BANKS-1:0]       bank_open,
  output logic [BANKS-1:0][12:0] bank_row,
  output logic [BANKS-1:0]       act_ready,
  output logic [BANKS-1:0]       pre_ready,
  output logic [BANKS-1:0]       read_ready,
  output logic [BANKS-1:0]       write_ready,
  output logic                   refresh_due,
  output logic                   refresh_ready,

  // per-client copies of the state that every window entry reads in the arbiter
  output logic [CLIENTS-1:0][BANKS-1:0] act_ready_copy,
  output logic [CLIENTS-1:0][BANKS-1:0] read_ready_copy,
  output logic [CLIENTS-1:0][BANKS-1:0] write_ready_copy,
  output logic [CLIENTS-1:0][BANKS-1:0] open_state_copy
);

  // A command granted in P0 cycle a updates this state at the end of its P1
  // cycle a+1, and a ready bit is first seen in cycle a+2. A wait of n core
  // cycles between two P0 grants is therefore loaded as n-2. Spacings that
  // must also hold in cycle a+1 are covered by the arbiter's P1 masks.
  function automatic logic [5:0] core_wait(input logic [9:0] span_tck);
    logic [9:0] cycles;
    cycles = (span_tck + 10'd3) >> 2;
    if (cycles > 10'd2) begin
      core_wait = 6'(cycles - 10'd2);
    end else begin
      core_wait = 6'd0;
    end
  endfunction

  logic core_clock;
  logic [BANKS-1:0] row_clock;
  logic [BANKS-1:0] row_load;

  // Each span is in tCK and includes the frame offset between the two
  // commands. Row commands sit at offset 0 and column commands at offset 2.
  logic [9:0] span_rcd;
  logic [9:0] span_read_precharge;
  logic [9:0] span_write_precharge;
  logic [9:0] span_write_read;
  logic [9:0] span_read_write;
  logic [3:0] rtp_floor;

  logic [5:0] wait_rcd;
  logic [5:0] wait_rp;
  logic [5:0] wait_ras;
  logic [5:0] wait_rc;
  logic [5:0] wait_rrd;
  logic [5:0] wait_faw;
  logic [5:0] wait_rfc;
  logic [5:0] wait_read_precharge;
  logic [5:0] wait_write_precharge;
  logic [5:0] wait_write_read;
  logic [5:0] wait_read_write;

  assign rtp_floor = (cfg_t_rtp < 4'd2) ? 4'd2 : cfg_t_rtp;
  assign span_rcd = (cfg_t_rcd > 6'd2) ? 10'(cfg_t_rcd - 6'd2) : 10'd0;
  assign span_read_precharge = 10'd4 + 10'(rtp_floor);
  assign span_write_precharge = 10'(cfg_wl) + 10'd6 + 10'(cfg_t_wr);
  assign span_write_read = 10'(cfg_wl) + 10'd4 + 10'(cfg_t_wtr);
  assign span_read_write = (10'(cfg_cl) + 10'd6 > 10'(cfg_wl)) ? 10'(cfg_cl) + 10'd6 - 10'(cfg_wl) : 10'd0;

  assign wait_rcd = core_wait(span_rcd);
  assign wait_rp = core_wait(10'(cfg_t_rp));
  assign wait_ras = core_wait(10'(cfg_t_ras));
  assign wait_rc = core_wait(10'(cfg_t_rc));
  assign wait_rrd = core_wait(10'(cfg_t_rrd));
  assign wait_faw = core_wait(10'(cfg_t_faw));
  assign wait_rfc = core_wait(10'(cfg_t_rfc));
  assign wait_read_precharge = core_wait(span_read_precharge);
  assign wait_write_precharge = core_wait(span_write_precharge);
  assign wait_write_read = core_wait(span_write_read);
  assign wait_read_write = core_wait(span_read_write);

  // command decode
  logic act_command;
  logic ref_command;
  logic read_command;
  logic write_command;
  logic [BANKS-1:0] col_bank_select;

  assign act_command = grant_row_valid && grant_row_kind == ROW_ACT;
  assign ref_command = grant_row_valid && grant_row_kind == ROW_REF;
  assign read_command = grant_col_valid && !grant_col_write;
  assign write_command = grant_col_valid && grant_col_write;

  always_comb begin
    col_bank_select = '0;
    col_bank_select[grant_col_bank] = 1'b1;
  end

  // timing state
  logic [BANKS-1:0]      open_state;
  logic [BANKS-1:0][5:0] act_wait;
  logic [BANKS-1:0][5:0] pre_wait;
  logic [BANKS-1:0][5:0] col_wait;
  logic [5:0]            rrd_wait;
  logic [3:0][5:0]       faw_wait;
  logic [5:0]            read_wait;
  logic [5:0]            write_wait;
  logic [13:0]           refresh_count;
  logic [3:0]            refresh_owed;
  logic                  refresh_started;
  logic                  refresh_pending;

  logic [BANKS-1:0]      open_next;
  logic [BANKS-1:0][5:0] act_wait_next;
  logic [BANKS-1:0][5:0] pre_wait_next;
  logic [BANKS-1:0][5:0] col_wait_next;
  logic [5:0]            rrd_wait_next;
  logic [3:0][5:0]       faw_wait_next;
  logic [5:0]            read_wait_next;
  logic [5:0]            write_wait_next;
  logic [13:0]           refresh_count_next;
  logic [3:0]            refresh_owed_next;
  logic                  refresh_pending_next;
  logic                  refresh_interval_end;
  logic                  refresh_running;
  logic [13:0]           refresh_interval;

  function automatic logic [5:0] count_down(input logic [5:0] count);
    count_down = (count != 6'd0) ? count - 6'd1 : 6'd0;
  endfunction

  function automatic logic [5:0] longer(input logic [5:0] first, input logic [5:0] second);
    longer = (first > second) ? first : second;
  endfunction

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic act_here;
      logic pre_here;
      logic read_here;
      logic write_here;
      act_here = grant_act_select[b];
      pre_here = grant_pre_select[b];
      read_here = read_command && col_bank_select[b];
      write_here = write_command && col_bank_select[b];

      // Open rows are kept while ENABLE is 0, so the closing rule precharges
      // them once scheduling resumes.
      open_next[b] = act_here || (open_state[b] && !pre_here);

      act_wait_next[b] = count_down(act_wait[b]);
      if (act_here) begin
        act_wait_next[b] = longer(act_wait_next[b], wait_rc);
      end
      if (pre_here) begin
        act_wait_next[b] = longer(act_wait_next[b], wait_rp);
      end
      if (ref_command) begin
        act_wait_next[b] = longer(act_wait_next[b], wait_rfc);
      end

      pre_wait_next[b] = count_down(pre_wait[b]);
      if (act_here) begin
        pre_wait_next[b] = longer(pre_wait_next[b], wait_ras);
      end
      if (read_here) begin
        pre_wait_next[b] = longer(pre_wait_next[b], wait_read_precharge);
      end
      if (write_here) begin
        pre_wait_next[b] = longer(pre_wait_next[b], wait_write_precharge);
      end

      col_wait_next[b] = count_down(col_wait[b]);
      if (act_here) begin
        col_wait_next[b] = longer(col_wait_next[b], wait_rcd);
      end
    end

    rrd_wait_next = count_down(rrd_wait);
    if (act_command) begin
      rrd_wait_next = longer(rrd_wait_next, wait_rrd);
    end
    read_wait_next = count_down(read_wait);
    if (write_command) begin
      read_wait_next = longer(read_wait_next, wait_write_read);
    end
    write_wait_next = count_down(write_wait);
    if (read_command) begin
      write_wait_next = longer(write_wait_next, wait_read_write);
    end

    for (int i = 0; i < 4; i++) begin
      faw_wait_next[i] = count_down(faw_wait[i]);
    end
    if (act_command) begin
      faw_wait_next = {faw_wait_next[2:0], wait_faw};
    end
  end

  // refresh interval and owed refreshes
  // The interval starts with the first ENABLE after REFRESH_EN is set, so the
  // DRAM initialization owes nothing. From then on it runs and refreshes fall
  // due while ENABLE is 0, and those owed are issued one after another once it
  // is set again. The count stops at 15, more than the eight a DDR2 device lets
  // be postponed.
  assign refresh_running = cfg_refresh_enable && (refresh_started || cfg_enable);
  assign refresh_interval = 14'(cfg_t_refi >> 2);
  assign refresh_interval_end = refresh_count + 14'd1 >= refresh_interval;

  always_comb begin
    refresh_count_next = refresh_count + 14'd1;
    refresh_owed_next = refresh_owed;
    if (ref_command && refresh_owed != 4'd0) begin
      refresh_owed_next = refresh_owed - 4'd1;
    end
    if (!refresh_running) begin
      refresh_count_next = '0;
      refresh_owed_next = '0;
    end else if (refresh_interval_end) begin
      refresh_count_next = '0;
      if (refresh_owed_next != 4'd15) begin
        refresh_owed_next = refresh_owed_next + 4'd1;
      end
    end
  end

  assign refresh_pending_next = refresh_running
                                && (refresh_interval_end || refresh_owed > 4'd1 || (refresh_owed == 4'd1 && !ref_command));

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

  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      open_state <= '0;
      act_wait <= '0;
      pre_wait <= '0;
      col_wait <= '0;
      rrd_wait <= '0;
      faw_wait <= '0;
      read_wait <= '0;
      write_wait <= '0;
      refresh_count <= '0;
      refresh_owed <= '0;
      refresh_started <= 1'b0;
      refresh_pending <= 1'b0;
      act_ready <= '0;
      pre_ready <= '0;
      read_ready <= '0;
      write_ready <= '0;
      refresh_ready <= 1'b0;
      act_ready_copy <= '0;
      read_ready_copy <= '0;
      write_ready_copy <= '0;
      open_state_copy <= '0;
    end else begin
      open_state <= open_next;
      act_wait <= act_wait_next;
      pre_wait <= pre_wait_next;
      col_wait <= col_wait_next;
      rrd_wait <= rrd_wait_next;
      faw_wait <= faw_wait_next;
      read_wait <= read_wait_next;
      write_wait <= write_wait_next;
      refresh_count <= refresh_count_next;
      refresh_owed <= refresh_owed_next;
      refresh_started <= refresh_running;
      refresh_pending <= refresh_pending_next;
      for (int b = 0; b < BANKS; b++) begin
        act_ready[b] <= !open_next[b] && act_wait_next[b] == 6'd0 && rrd_wait_next == 6'd0
                        && faw_wait_next[3] == 6'd0 && !refresh_pending_next;
        pre_ready[b] <= open_next[b] && pre_wait_next[b] == 6'd0;
        read_ready[b] <= open_next[b] && col_wait_next[b] == 6'd0 && read_wait_next == 6'd0;
        write_ready[b] <= open_next[b] && col_wait_next[b] == 6'd0 && write_wait_next == 6'd0;
        for (int c = 0; c < CLIENTS; c++) begin
          act_ready_copy[c][b] <= !open_next[b] && act_wait_next[b] == 6'd0 && rrd_wait_next == 6'd0
                                  && faw_wait_next[3] == 6'd0 && !refresh_pending_next;
          read_ready_copy[c][b] <= open_next[b] && col_wait_next[b] == 6'd0 && read_wait_next == 6'd0;
          write_ready_copy[c][b] <= open_next[b] && col_wait_next[b] == 6'd0 && write_wait_next == 6'd0;
        end
      end
      open_state_copy <= {CLIENTS{open_next}};
      refresh_ready <= refresh_pending_next && open_next == '0 && act_wait_next == '0;
    end
  end

  // open rows, loaded by ACT
  logic [BANKS-1:0] cg_core_row_phase;

  msch_phase_copy #(.WIDTH (BANKS)) u_cg_core_row_phase (
    .mem_clock  (mem_clock),
    .phase_next (core_phase_next),
    .phase      (cg_core_row_phase)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_row
    assign row_load[b] = cg_core_row_phase[b] && grant_act_select[b];
  end

  msch_clock_gate cg_core_row [BANKS-1:0] (
    .clk         (clk_mem_root),
    .enable      (row_load),
    .test_enable (test_en),
    .gated_clock (row_clock)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_row_store
    logic [12:0] row;

    always_ff @(posedge row_clock[b]) begin
      row <= grant_row_address;
    end

    assign bank_row[b] = row;
  end

  assign bank_open = open_state;
  assign refresh_due = refresh_pending;

  // the pending bit is set exactly while a refresh is owed
  assert property (@(posedge core_clock) refresh_pending == (refresh_owed != 4'd0));

  // The arbiter's entries each compare their bank with these bits, one register for all 56 entries
  // spread across the window's width: in route-10 U at global route act_ready led the row pick's
  // setup paths at ss (to act_pick_entry_q, -0.485 ns over 27 endpoints), and in route-11 V, with the
  // arbiter's own masks copied, act_pick_entry_q was the worst endpoint after the first repair round
  // (-0.399 ns). Each client's entries read copies of their own, loaded with the same next state;
  // synthesis keeps them apart (flow/synth.tcl)
  for (genvar c = 0; c < CLIENTS; c++) begin : g_copy_check
    assert property (@(posedge core_clock) act_ready_copy[c] == act_ready && read_ready_copy[c] == read_ready
                                           && write_ready_copy[c] == write_ready && open_state_copy[c] == open_state);
  end

endmodule
