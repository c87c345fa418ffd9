`timescale 1ns/1ps

module msch_dfi_phy (
  input  logic        clk_mem,
  input  logic        rst_n,
  input  logic        clk_fab_out,
  input  logic [12:0] address_p0,
  input  logic [12:0] address_p1,
  input  logic [2:0]  bank_p0,
  input  logic [2:0]  bank_p1,
  input  logic        ras_n_p0,
  input  logic        ras_n_p1,
  input  logic        cas_n_p0,
  input  logic        cas_n_p1,
  input  logic        we_n_p0,
  input  logic        we_n_p1,
  input  logic        cs_n_p0,
  input  logic        cs_n_p1,
  input  logic        cke_p0,
  input  logic        cke_p1,
  input  logic        odt_p0,
  input  logic        odt_p1,
  input  logic        wrdata_en_p0,
  input  logic        wrdata_en_p1,
  input  logic [31:0] wrdata_p0,
  input  logic [31:0] wrdata_p1,
  input  logic [3:0]  wrdata_mask_p0,
  input  logic [3:0]  wrdata_mask_p1,
  input  logic        rddata_en_p0,
  input  logic        rddata_en_p1,
  output logic [31:0] rddata_w0,
  output logic [31:0] rddata_w1,
  output logic        rddata_valid_w0,
  output logic        rddata_valid_w1,
  input  logic        init_start,
  output logic        init_complete
);

  import msch_tb_pkg::*;
  import msch_model_pkg::*;

  localparam longint NEVER = -1000000;
  localparam int COMMAND_MRS = 0;
  localparam int COMMAND_REF = 1;
  localparam int COMMAND_PRE = 2;
  localparam int COMMAND_ACT = 3;
  localparam int COMMAND_WR = 4;
  localparam int COMMAND_RD = 5;
  localparam int COMMAND_NOP = 7;

  typedef struct {
    longint unsigned column;
    longint command_cycle;
    realtime command_time;
    logic [127:0] data;
    logic [15:0] mask;
  } write_burst_t;

  typedef struct {
    realtime time_ns;
    int kind;
    int bank;
    int address;
  } command_log_t;

  // DRAM state
  logic [7:0] dram[longint unsigned];
  bit open[8];
  int open_row[8];
  longint last_act[8];
  longint last_pre[8];
  longint last_read_bank[8];
  longint last_write_bank[8];
  bit precharged_all[8];
  longint act_history[$];
  longint last_read;
  longint last_write;
  longint last_ref;
  longint last_mrs;
  longint dll_reset_slot;
  longint cke_rise_slot;
  bit cke_level;
  int init_step;
  bit initialized;
  int refreshes;

  // DFI state
  longint cycle;
  int frame_position;
  bit rd_expect[longint];
  logic [127:0] read_columns[$];
  int read_half;
  logic [63:0] return_data[longint];
  bit wr_expect[longint];
  write_burst_t write_bursts[$];
  int write_half;
  bit odt_expect[longint];
  longint refresh_reference;
  bit refresh_was_expected;
  bit seen_reset;
  longint init_start_cycle;

  // figures for the tests
  longint columns_issued = 0;
  longint reads_issued = 0;
  command_log_t log[$];
  bit keep_log = 0;
  bit trace = 0;

  initial trace = $test$plusargs("trace");

  // broken input cut_byte: the first WR after rst_n to each byte that the reset cut is stored inverted
  string fault;
  bit invert_cut_bytes = 0;

  initial invert_cut_bytes = $value$plusargs("fault=%s", fault) && fault == "cut_byte";

  function automatic void store_byte(longint unsigned address, logic [7:0] data);
    if (invert_cut_bytes && model.unknown.exists(address) && !model.overwritten_at.exists(address)) data = ~data;
    dram[address] = data;
  endfunction

  function automatic string command_name(int kind);
    case (kind)
      COMMAND_MRS: return "MRS";
      COMMAND_REF: return "REF";
      COMMAND_PRE: return "PRE";
      COMMAND_ACT: return "ACT";
      COMMAND_WR: return "WR";
      COMMAND_RD: return "RD";
      default: return "NOP";
    endcase
  endfunction

  function automatic void forget_dram_timing();
    for (int b = 0; b < 8; b++) begin
      last_act[b] = NEVER;
      last_pre[b] = NEVER;
      last_read_bank[b] = NEVER;
      last_write_bank[b] = NEVER;
      precharged_all[b] = 0;
    end
    act_history.delete();
    last_read = NEVER;
    last_write = NEVER;
    last_ref = NEVER;
    last_mrs = NEVER;
  endfunction

  function automatic void spacing(longint slot, longint earlier, int minimum, string rule);
    if (slot - earlier < minimum)
      fail($sformatf("DDR2 %s violated: %0d tCK, minimum %0d", rule, slot - earlier, minimum));
  endfunction

  function automatic logic [127:0] read_column(longint unsigned column);
    logic [127:0] data;
    for (int k = 0; k < 16; k++) begin
      longint unsigned address = (column << 4) + longint'(k);
      data[8*k +: 8] = dram.exists(address) ? dram[address] : initial_byte(address);
    end
    return data;
  endfunction

  function automatic void precharge(int bank, longint slot, bit all);
    if (open[bank]) begin
      spacing(slot, last_act[bank], t_ras, $sformatf("tRAS (bank %0d)", bank));
      spacing(slot, last_read_bank[bank], (t_rtp > 2 ? 4 + t_rtp - 2 : 4), $sformatf("read to PRE (bank %0d)", bank));
      spacing(slot, last_write_bank[bank], write_latency + 4 + t_wr, $sformatf("write to PRE (bank %0d)", bank));
    end
    open[bank] = 0;
    last_pre[bank] = slot;
    precharged_all[bank] = all;
  endfunction

  function automatic int precharge_time(int bank);
    return precharged_all[bank] ? t_rp + 1 : t_rp;
  endfunction

  function automatic void expect_init(int step, string what);
    if (initialized) fail($sformatf("%s after DRAM initialization", what));
    else if (init_step != step) fail($sformatf("initialization sequence: %s at step %0d", what, init_step));
    else init_step++;
  endfunction

  function automatic void mode_register(int bank, int address, longint slot);
    for (int b = 0; b < 8; b++) begin
      if (open[b]) fail($sformatf("mode register load with bank %0d open", b));
      spacing(slot, last_pre[b], precharge_time(b), "tRP before mode register load");
    end
    spacing(slot, last_ref, t_rfc, "tRFC before mode register load");
    spacing(slot, last_mrs, 2, "tMRD");
    last_mrs = slot;
    case (bank)
      2: expect_init(1, "EMR(2)");
      3: expect_init(2, "EMR(3)");
      1: begin
        if (init_step == 3) begin
          if (address[0] != 0) fail("EMR(1) with the DLL disabled");
          expect_init(3, "EMR(1)");
        end else if (init_step == 9) begin
          if (address[9:7] != 3'b111) fail("EMR(1) without OCD calibration default");
          spacing(slot, dll_reset_slot, 200, "200 tCK from DLL reset to OCD calibration");
          expect_init(9, "EMR(1) OCD default");
        end else begin
          if (address[9:7] != 3'b000) fail("EMR(1) without OCD calibration exit");
          if (address[5:3] != 0) fail("EMR(1) with additive latency");
          expect_init(10, "EMR(1) OCD exit");
          if (!initialized && init_step == 11) initialized = 1;
        end
      end
      0: begin
        if (init_step == 4) begin
          if (!address[8]) fail("first MR load without DLL reset");
          dll_reset_slot = slot;
          expect_init(4, "MR with DLL reset");
        end else begin
          if (address[8]) fail("second MR load with DLL reset");
          if (address[2:0] != 3'd3) fail("MR burst length is not 8");
          if (address[6:4] != cas_latency) fail($sformatf("MR CL %0d, TIMING3 CL %0d", address[6:4], cas_latency));
          if (address[11:9] + 1 < t_wr) fail("MR write recovery below tWR");
          expect_init(8, "MR");
        end
      end
      default: fail($sformatf("mode register load to bank %0d", bank));
    endcase
  endfunction

  function automatic void command(int kind, int bank, int address, longint slot, realtime now);
    longint unsigned column;
    if (keep_log) log.push_back('{now, kind, bank, address});
    if (trace) $display("%0.1f ns DFI %s bank %0d address %04h", now, command_name(kind), bank, address);
    if (!cke_level) fail($sformatf("%s while CKE is low", command_name(kind)));
    else if (slot - cke_rise_slot < 3) fail($sformatf("%s within tXP of CKE rising", command_name(kind)));
    if (!init_complete) fail($sformatf("%s before dfi_init_complete", command_name(kind)));
    case (kind)
      COMMAND_ACT: begin
        if (!initialized) fail("ACT before DRAM initialization");
        if (open[bank]) fail($sformatf("ACT to open bank %0d", bank));
        spacing(slot, last_pre[bank], precharge_time(bank), $sformatf("tRP (bank %0d)", bank));
        spacing(slot, last_act[bank], t_rc, $sformatf("tRC (bank %0d)", bank));
        spacing(slot, last_ref, t_rfc, "tRFC");
        if (act_history.size() > 0) spacing(slot, act_history[$], t_rrd, "tRRD");
        if (act_history.size() >= 4) spacing(slot, act_history[act_history.size() - 4], t_faw, "tFAW");
        act_history.push_back(slot);
        if (act_history.size() > 4) void'(act_history.pop_front());
        open[bank] = 1;
        open_row[bank] = address;
        last_act[bank] = slot;
      end
      COMMAND_PRE: begin
        if (address[10]) begin
          if (initialized) fail("PRECHARGE ALL after DRAM initialization");
          else if (init_step == 0 || init_step == 5) begin
            if (init_step == 0) spacing(slot, cke_rise_slot, 133, "400 ns of CKE before PRECHARGE ALL");
            init_step++;
          end else fail($sformatf("initialization sequence: PRECHARGE ALL at step %0d", init_step));
          for (int b = 0; b < 8; b++) precharge(b, slot, 1);
        end else begin
          precharge(bank, slot, 0);
        end
      end
      COMMAND_REF: begin
        for (int b = 0; b < 8; b++) begin
          if (open[b]) fail($sformatf("REF with bank %0d open", b));
          spacing(slot, last_pre[b], precharge_time(b), $sformatf("tRP before REF (bank %0d)", b));
        end
        spacing(slot, last_ref, t_rfc, "tRFC between REF");
        last_ref = slot;
        refresh_reference = slot;
        refreshes++;
        if (!initialized) begin
          if (init_step == 6 || init_step == 7) init_step++;
          else if (init_step != 8) fail($sformatf("initialization sequence: REF at step %0d", init_step));
        end
      end
      COMMAND_MRS: mode_register(bank, address, slot);
      COMMAND_RD, COMMAND_WR: begin
        if (!initialized) fail($sformatf("%s before DRAM initialization", command_name(kind)));
        if ((address & ~(13'h7F << 3)) != 0) fail($sformatf("%s address 0x%0h has bits outside A[9:3]", command_name(kind), address));
        if (!open[bank]) fail($sformatf("%s to closed bank %0d", command_name(kind), bank));
        spacing(slot, last_act[bank], t_rcd, $sformatf("tRCD (bank %0d)", bank));
        spacing(slot, last_read > last_write ? last_read : last_write, 4, "tCCD");
        column = {open_row[bank], bank[2:0], address[9:3]};
        columns_issued++;
        if (kind == COMMAND_RD) begin
          spacing(slot, last_write, write_latency + 4 + t_wtr, "write to read (tWTR)");
          last_read = slot;
          last_read_bank[bank] = slot;
          reads_issued++;
          rd_expect[cycle + trddata_en] = 1;
          rd_expect[cycle + trddata_en + 1] = 1;
          read_columns.push_back(read_column(column));
          model.dfi_read(column, now);
        end else begin
          spacing(slot, last_read, cas_latency + 4 + 2 - write_latency, "read to write");
          last_write = slot;
          last_write_bank[bank] = slot;
          wr_expect[cycle + tphy_wrlat] = 1;
          wr_expect[cycle + tphy_wrlat + 1] = 1;
          write_bursts.push_back('{column, cycle, now, '0, '1});
          for (longint s = slot + write_latency - 3; s <= slot + write_latency + 2; s++) odt_expect[s] = 1;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic int decode(logic ras_n, logic cas_n, logic we_n);
    case ({ras_n, cas_n, we_n})
      3'b000: return COMMAND_MRS;
      3'b001: return COMMAND_REF;
      3'b010: return COMMAND_PRE;
      3'b011: return COMMAND_ACT;
      3'b100: return COMMAND_WR;
      3'b101: return COMMAND_RD;
      3'b111: return COMMAND_NOP;
      default: return 6;
    endcase
  endfunction

  function automatic void reset_state();
    rd_expect.delete();
    wr_expect.delete();
    read_columns.delete();
    write_bursts.delete();
    return_data.delete();
    odt_expect.delete();
    read_half = 0;
    write_half = 0;
    frame_position = -1;
    initialized = 0;
    init_step = 0;
  endfunction

  initial begin
    cycle = 0;
    for (int b = 0; b < 8; b++) begin
      open[b] = 0;
      open_row[b] = 0;
    end
    forget_dram_timing();
    cke_level = 0;
    cke_rise_slot = NEVER;
    dll_reset_slot = NEVER;
    refreshes = 0;
    refresh_was_expected = 0;
    refresh_reference = 0;
    seen_reset = 0;
    init_start_cycle = -1;
    reset_state();
    rddata_w0 = 0;
    rddata_w1 = 0;
    rddata_valid_w0 = 0;
    rddata_valid_w1 = 0;
    init_complete = 0;
  end

  // the DRAM is not reset with the block, but software initializes it again
  always @(negedge rst_n) reset_state();

  always begin
    longint slot;
    realtime now;
    int kind;
    bit column_command;
    write_burst_t burst;
    bit expected;
    bit driven;
    @(posedge clk_mem);
    now = $realtime;
    #1;
    cycle++;
    slot = 2 * cycle;
    model.tick(now);

    // PHY initialization
    if (init_start && init_start_cycle < 0) init_start_cycle = cycle;
    if (init_start_cycle >= 0 && cycle >= init_start_cycle + 20) init_complete = 1;

    // frame position from clk_fab_out, which is high for 3 ns after its rising edge
    if (clk_fab_out) frame_position = 0;
    else if (frame_position >= 0) frame_position = (frame_position + 1) % 4;

    // read data return
    rddata_valid_w0 = return_data.exists(cycle);
    rddata_valid_w1 = rddata_valid_w0;
    if (rddata_valid_w0) begin
      {rddata_w1, rddata_w0} = return_data[cycle];
      return_data.delete(cycle);
    end else begin
      rddata_w0 = {$urandom()};
      rddata_w1 = {$urandom()};
    end

    if (!rst_n) begin
      seen_reset = 1;
      if (!cs_n_p0 || !cs_n_p1 || !ras_n_p0 || !ras_n_p1 || !cas_n_p0 || !cas_n_p1 || !we_n_p0 || !we_n_p1
          || cke_p0 || cke_p1 || odt_p0 || odt_p1 || wrdata_en_p0 || wrdata_en_p1 || rddata_en_p0
          || rddata_en_p1 || init_start)
        fail("DFI outputs not idle while rst_n is low");
      cke_level = 0;
    end else if (seen_reset) begin
      if ($isunknown({cs_n_p0, cs_n_p1, ras_n_p0, ras_n_p1, cas_n_p0, cas_n_p1, we_n_p0, we_n_p1, cke_p0,
                      cke_p1, odt_p0, odt_p1, wrdata_en_p0, wrdata_en_p1, rddata_en_p0, rddata_en_p1,
                      init_start}))
        fail("DFI control output unknown after reset");

      // clock enable
      if (cke_p0 != cke_p1) fail("dfi_cke_p0 and dfi_cke_p1 differ");
      if (cke_p0 && !cke_level) cke_rise_slot = slot;
      cke_level = cke_p0;

      // commands
      if (!cs_n_p1 || !ras_n_p1 || !cas_n_p1 || !we_n_p1) fail("command or non-deselect on phase 1");
      if (!cs_n_p0) begin
        kind = decode(ras_n_p0, cas_n_p0, we_n_p0);
        if (kind == 6) fail("reserved DDR2 command");
        else if (kind != COMMAND_NOP) begin
          column_command = kind == COMMAND_RD || kind == COMMAND_WR;
          if (frame_position < 0) fail($sformatf("%s before clk_fab_out started", command_name(kind)));
          else if ((frame_position % 2 == 1) != column_command)
            fail($sformatf("%s in the wrong slot of its frame", command_name(kind)));
          command(kind, int'(bank_p0), int'(address_p0), slot, now);
        end
      end

      // write data
      if (wrdata_en_p0 != wrdata_en_p1) fail("dfi_wrdata_en_p0 and _p1 differ");
      if (wrdata_en_p0 != wr_expect.exists(cycle))
        fail($sformatf("dfi_wrdata_en %0d where TPHY_WRLAT %0d expects %0d", wrdata_en_p0, tphy_wrlat,
                       wr_expect.exists(cycle)));
      if (wr_expect.exists(cycle)) wr_expect.delete(cycle);
      if (wrdata_en_p0 && write_bursts.size() > 0) begin
        write_bursts[0].data[64*write_half +: 64] = {wrdata_p1, wrdata_p0};
        write_bursts[0].mask[8*write_half +: 8] = {wrdata_mask_p1, wrdata_mask_p0};
        write_half++;
        if (write_half == 2) begin
          burst = write_bursts.pop_front();
          for (int k = 0; k < 16; k++) begin
            if (!burst.mask[k]) store_byte((burst.column << 4) + longint'(k), burst.data[8*k +: 8]);
          end
          model.dfi_write(burst.column, burst.data, burst.mask, burst.command_time);
          write_half = 0;
        end
      end

      // read data enable
      if (rddata_en_p0 != rddata_en_p1) fail("dfi_rddata_en_p0 and _p1 differ");
      if (rddata_en_p0 != rd_expect.exists(cycle))
        fail($sformatf("dfi_rddata_en %0d where TRDDATA_EN %0d expects %0d", rddata_en_p0, trddata_en,
                       rd_expect.exists(cycle)));
      if (rd_expect.exists(cycle)) rd_expect.delete(cycle);
      if (rddata_en_p0 && read_columns.size() > 0) begin
        return_data[cycle + tphy_rdlat] = read_columns[0][64*read_half +: 64];
        read_half++;
        if (read_half == 2) begin
          void'(read_columns.pop_front());
          read_half = 0;
        end
      end

      // on-die termination
      for (int phase = 0; phase < 2; phase++) begin
        expected = odt_enable && odt_expect.exists(slot + phase);
        driven = phase == 0 ? odt_p0 : odt_p1;
        if (driven != expected)
          fail($sformatf("dfi_odt_p%0d %0d, expected %0d", phase, driven, expected));
        if (odt_expect.exists(slot + phase)) odt_expect.delete(slot + phase);
      end

      // refresh interval
      if (refresh_expected && !refresh_was_expected) refresh_reference = slot;
      refresh_was_expected = refresh_expected;
      if (refresh_expected && slot - refresh_reference > 2 * t_refi + 16) begin
        fail($sformatf("no REF for %0d tCK with tREFI %0d", slot - refresh_reference, t_refi));
        refresh_reference = slot;
      end
    end
  end

endmodule
