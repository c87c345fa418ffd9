`timescale 1ns/1ps

module msch_tb;

  import msch_tb_pkg::*;
  import msch_model_pkg::*;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] DCMD = 12'h008;
  localparam logic [11:0] QUANTUM = 12'h020;
  localparam logic [11:0] QOS = 12'h040;
  localparam logic [11:0] TIMING0 = 12'h050;
  localparam logic [11:0] TIMING1 = 12'h054;
  localparam logic [11:0] TIMING2 = 12'h058;
  localparam logic [11:0] TIMING3 = 12'h05C;
  localparam logic [11:0] AGE = 12'h060;
  localparam logic [11:0] DIR = 12'h064;

  localparam logic [31:0] CTRL_ENABLE = 32'h01;
  localparam logic [31:0] CTRL_REFRESH = 32'h02;
  localparam logic [31:0] CTRL_CKE = 32'h04;
  localparam logic [31:0] CTRL_INIT_START = 32'h08;
  localparam logic [31:0] CTRL_ODT = 32'h10;
  localparam logic [31:0] CTRL_RUN = CTRL_ENABLE | CTRL_REFRESH | CTRL_CKE | CTRL_INIT_START | CTRL_ODT;

  // shortest resets that the specification allows
  localparam real RST_MINIMUM_NS = 24.0;
  localparam real PRESET_MINIMUM_NS = 120.0;

  real period_ns = 6.0;
  int seed = 1;
  string test = "workload";

  // clocks and resets
  logic clk_mem = 0;
  logic pclk = 0;
  logic scan_clk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;
  wire clk_fab_out;

  // AXI
  logic [3:0]  awid [4];
  logic [31:0] awaddr [4];
  logic [7:0]  awlen [4];
  logic [2:0]  awsize [4];
  logic [1:0]  awburst [4];
  logic [3:0]  awqos [4];
  logic        awvalid [4];
  logic        awready [4];
  logic [63:0] wdata [4];
  logic [7:0]  wstrb [4];
  logic        wlast [4];
  logic        wvalid [4];
  logic        wready [4];
  logic [3:0]  bid [4];
  logic [1:0]  bresp [4];
  logic        bvalid [4];
  logic        bready [4];
  logic [3:0]  arid [4];
  logic [31:0] araddr [4];
  logic [7:0]  arlen [4];
  logic [2:0]  arsize [4];
  logic [1:0]  arburst [4];
  logic [3:0]  arqos [4];
  logic        arvalid [4];
  logic        arready [4];
  logic [3:0]  rid [4];
  logic [63:0] rdata [4];
  logic [1:0]  rresp [4];
  logic        rlast [4];
  logic        rvalid [4];
  logic        rready [4];

  // DFI
  logic [12:0] dfi_address_p0;
  logic [12:0] dfi_address_p1;
  logic [2:0]  dfi_bank_p0;
  logic [2:0]  dfi_bank_p1;
  logic        dfi_ras_n_p0;
  logic        dfi_ras_n_p1;
  logic        dfi_cas_n_p0;
  logic        dfi_cas_n_p1;
  logic        dfi_we_n_p0;
  logic        dfi_we_n_p1;
  logic        dfi_cs_n_p0;
  logic        dfi_cs_n_p1;
  logic        dfi_cke_p0;
  logic        dfi_cke_p1;
  logic        dfi_odt_p0;
  logic        dfi_odt_p1;
  logic        dfi_wrdata_en_p0;
  logic        dfi_wrdata_en_p1;
  logic [31:0] dfi_wrdata_p0;
  logic [31:0] dfi_wrdata_p1;
  logic [3:0]  dfi_wrdata_mask_p0;
  logic [3:0]  dfi_wrdata_mask_p1;
  logic        dfi_rddata_en_p0;
  logic        dfi_rddata_en_p1;
  logic [31:0] dfi_rddata_w0;
  logic [31:0] dfi_rddata_w1;
  logic        dfi_rddata_valid_w0;
  logic        dfi_rddata_valid_w1;
  logic        dfi_init_start;
  logic        dfi_init_complete;

  // APB
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // block outputs ahead of the fault insertion
  logic [12:0] dut_address_p0;
  logic        dut_odt_p0;
  logic        dut_wrdata_en_p0;
  logic        dut_wrdata_en_p1;
  logic        dut_rddata_en_p0;
  logic        dut_rddata_en_p1;
  logic        dut_cs_n_p1;
  logic        dut_ras_n_p1;
  logic        dut_cas_n_p1;
  logic        dut_we_n_p1;
  logic        dut_awready [4];
  logic [1:0]  dut_bresp [4];
  logic [1:0]  dut_rresp [4];
  logic        dut_rlast [4];
  logic        dut_pslverr;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_mem = ~clk_mem;
  end

  // broken inputs, one for each check that the normal runs never see fail (tests/cases/bench_faults.txt)
  string fault = "none";
  bit fault_active = 0;
  bit pclk_stopped = 0;
  bit pslverr_lost = 0;

  initial begin
    fault_active = $value$plusargs("fault=%s", fault);
    pslverr_lost = fault == "pslverr";
  end

  // pclk is asynchronous, so its phase to clk_mem follows the seed
  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(1.37 + 0.71 * (seed % 29));
    forever begin
      #20.0;
      if (!pclk_stopped) pclk = ~pclk;
    end
  end

  initial forever #20.0 scan_clk = ~scan_clk;

  msch dut (
    .clk_mem            (clk_mem),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .scan_clk           (scan_clk),
    .clk_fab_out        (clk_fab_out),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),

    .axi0_awid    (awid[0]),
    .axi0_awaddr  (awaddr[0]),
    .axi0_awlen   (awlen[0]),
    .axi0_awsize  (awsize[0]),
    .axi0_awburst (awburst[0]),
    .axi0_awqos   (awqos[0]),
    .axi0_awvalid (awvalid[0]),
    .axi0_awready (dut_awready[0]),
    .axi0_wdata   (wdata[0]),
    .axi0_wstrb   (wstrb[0]),
    .axi0_wlast   (wlast[0]),
    .axi0_wvalid  (wvalid[0]),
    .axi0_wready  (wready[0]),
    .axi0_bid     (bid[0]),
    .axi0_bresp   (dut_bresp[0]),
    .axi0_bvalid  (bvalid[0]),
    .axi0_bready  (bready[0]),
    .axi0_arid    (arid[0]),
    .axi0_araddr  (araddr[0]),
    .axi0_arlen   (arlen[0]),
    .axi0_arsize  (arsize[0]),
    .axi0_arburst (arburst[0]),
    .axi0_arqos   (arqos[0]),
    .axi0_arvalid (arvalid[0]),
    .axi0_arready (arready[0]),
    .axi0_rid     (rid[0]),
    .axi0_rdata   (rdata[0]),
    .axi0_rresp   (dut_rresp[0]),
    .axi0_rlast   (dut_rlast[0]),
    .axi0_rvalid  (rvalid[0]),
    .axi0_rready  (rready[0]),

    .axi1_awid    (awid[1]),
    .axi1_awaddr  (awaddr[1]),
    .axi1_awlen   (awlen[1]),
    .axi1_awsize  (awsize[1]),
    .axi1_awburst (awburst[1]),
    .axi1_awqos   (awqos[1]),
    .axi1_awvalid (awvalid[1]),
    .axi1_awready (dut_awready[1]),
    .axi1_wdata   (wdata[1]),
    .axi1_wstrb   (wstrb[1]),
    .axi1_wlast   (wlast[1]),
    .axi1_wvalid  (wvalid[1]),
    .axi1_wready  (wready[1]),
    .axi1_bid     (bid[1]),
    .axi1_bresp   (dut_bresp[1]),
    .axi1_bvalid  (bvalid[1]),
    .axi1_bready  (bready[1]),
    .axi1_arid    (arid[1]),
    .axi1_araddr  (araddr[1]),
    .axi1_arlen   (arlen[1]),
    .axi1_arsize  (arsize[1]),
    .axi1_arburst (arburst[1]),
    .axi1_arqos   (arqos[1]),
    .axi1_arvalid (arvalid[1]),
    .axi1_arready (arready[1]),
    .axi1_rid     (rid[1]),
    .axi1_rdata   (rdata[1]),
    .axi1_rresp   (dut_rresp[1]),
    .axi1_rlast   (dut_rlast[1]),
    .axi1_rvalid  (rvalid[1]),
    .axi1_rready  (rready[1]),

    .axi2_awid    (awid[2]),
    .axi2_awaddr  (awaddr[2]),
    .axi2_awlen   (awlen[2]),
    .axi2_awsize  (awsize[2]),
    .axi2_awburst (awburst[2]),
    .axi2_awqos   (awqos[2]),
    .axi2_awvalid (awvalid[2]),
    .axi2_awready (dut_awready[2]),
    .axi2_wdata   (wdata[2]),
    .axi2_wstrb   (wstrb[2]),
    .axi2_wlast   (wlast[2]),
    .axi2_wvalid  (wvalid[2]),
    .axi2_wready  (wready[2]),
    .axi2_bid     (bid[2]),
    .axi2_bresp   (dut_bresp[2]),
    .axi2_bvalid  (bvalid[2]),
    .axi2_bready  (bready[2]),
    .axi2_arid    (arid[2]),
    .axi2_araddr  (araddr[2]),
    .axi2_arlen   (arlen[2]),
    .axi2_arsize  (arsize[2]),
    .axi2_arburst (arburst[2]),
    .axi2_arqos   (arqos[2]),
    .axi2_arvalid (arvalid[2]),
    .axi2_arready (arready[2]),
    .axi2_rid     (rid[2]),
    .axi2_rdata   (rdata[2]),
    .axi2_rresp   (dut_rresp[2]),
    .axi2_rlast   (dut_rlast[2]),
    .axi2_rvalid  (rvalid[2]),
    .axi2_rready  (rready[2]),

    .axi3_awid    (awid[3]),
    .axi3_awaddr  (awaddr[3]),
    .axi3_awlen   (awlen[3]),
    .axi3_awsize  (awsize[3]),
    .axi3_awburst (awburst[3]),
    .axi3_awqos   (awqos[3]),
    .axi3_awvalid (awvalid[3]),
    .axi3_awready (dut_awready[3]),
    .axi3_wdata   (wdata[3]),
    .axi3_wstrb   (wstrb[3]),
    .axi3_wlast   (wlast[3]),
    .axi3_wvalid  (wvalid[3]),
    .axi3_wready  (wready[3]),
    .axi3_bid     (bid[3]),
    .axi3_bresp   (dut_bresp[3]),
    .axi3_bvalid  (bvalid[3]),
    .axi3_bready  (bready[3]),
    .axi3_arid    (arid[3]),
    .axi3_araddr  (araddr[3]),
    .axi3_arlen   (arlen[3]),
    .axi3_arsize  (arsize[3]),
    .axi3_arburst (arburst[3]),
    .axi3_arqos   (arqos[3]),
    .axi3_arvalid (arvalid[3]),
    .axi3_arready (arready[3]),
    .axi3_rid     (rid[3]),
    .axi3_rdata   (rdata[3]),
    .axi3_rresp   (dut_rresp[3]),
    .axi3_rlast   (dut_rlast[3]),
    .axi3_rvalid  (rvalid[3]),
    .axi3_rready  (rready[3]),

    .dfi_address_p0     (dut_address_p0),
    .dfi_bank_p0        (dfi_bank_p0),
    .dfi_ras_n_p0       (dfi_ras_n_p0),
    .dfi_cas_n_p0       (dfi_cas_n_p0),
    .dfi_we_n_p0        (dfi_we_n_p0),
    .dfi_cs_n_p0        (dfi_cs_n_p0),
    .dfi_cke_p0         (dfi_cke_p0),
    .dfi_odt_p0         (dut_odt_p0),
    .dfi_wrdata_en_p0   (dut_wrdata_en_p0),
    .dfi_wrdata_p0      (dfi_wrdata_p0),
    .dfi_wrdata_mask_p0 (dfi_wrdata_mask_p0),
    .dfi_rddata_en_p0   (dut_rddata_en_p0),
    .dfi_address_p1     (dfi_address_p1),
    .dfi_bank_p1        (dfi_bank_p1),
    .dfi_ras_n_p1       (dut_ras_n_p1),
    .dfi_cas_n_p1       (dut_cas_n_p1),
    .dfi_we_n_p1        (dut_we_n_p1),
    .dfi_cs_n_p1        (dut_cs_n_p1),
    .dfi_cke_p1         (dfi_cke_p1),
    .dfi_odt_p1         (dfi_odt_p1),
    .dfi_wrdata_en_p1   (dut_wrdata_en_p1),
    .dfi_wrdata_p1      (dfi_wrdata_p1),
    .dfi_wrdata_mask_p1 (dfi_wrdata_mask_p1),
    .dfi_rddata_en_p1   (dut_rddata_en_p1),
    .dfi_rddata_w0      (dfi_rddata_w0),
    .dfi_rddata_w1      (dfi_rddata_w1),
    .dfi_rddata_valid_w0(dfi_rddata_valid_w0),
    .dfi_rddata_valid_w1(dfi_rddata_valid_w1),
    .dfi_init_start     (dfi_init_start),
    .dfi_init_complete  (dfi_init_complete),

    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (dut_pslverr)
  );

  // Fault insertion. Each case corrupts the first item of its kind for one cycle and leaves every
  // other signal as the block drives it. With no +fault the block's outputs pass unchanged.
  bit drop_odt = 0;
  bit drop_wrdata_en = 0;
  bit drop_rddata_en = 0;
  bit command_on_p1 = 0;
  bit swap_read = 0;
  logic [6:0] swapped_column;
  bit flip_rlast = 0;
  bit error_rresp = 0;
  bit error_bresp = 0;
  bit early_ready = 0;
  bit inserted = 0;
  int edges_after_release = 0;
  int fault_port = 0;

  always @(posedge clk_mem) begin
    #0.5;
    {drop_odt, drop_wrdata_en, drop_rddata_en, command_on_p1, swap_read} = '0;
    if (fault_active && !inserted && rst_n) begin
      case (fault)
        "odt": drop_odt = dut_odt_p0;
        "wrdata_en": drop_wrdata_en = dut_wrdata_en_p0;
        "rddata_en": drop_rddata_en = dut_rddata_en_p0;
        "phase1": command_on_p1 = !dfi_cs_n_p0 && dfi_ras_n_p0;
        "read_order": swap_read = read_behind(swapped_column);
        default: ;
      endcase
      inserted = drop_odt || drop_wrdata_en || drop_rddata_en || command_on_p1 || swap_read;
    end
  end

  // the column behind an RD in its client's list of the bank, in the same row, which no other list
  // heads and no burst of uncertain class reads
  function automatic bit read_behind(output logic [6:0] later);
    int bank = dfi_bank_p0;
    longint unsigned column;
    longint unsigned next;
    if (!(!dfi_cs_n_p0 && dfi_ras_n_p0 && !dfi_cas_n_p0 && dfi_we_n_p0)) return 0;
    column = {13'(u_phy.open_row[bank]), 3'(bank), dut_address_p0[9:3]};
    for (int c = 0; c < 8; c++) begin
      bit headed = 0;
      if (model.read_order[c][bank].size() < 2 || model.read_order[c][bank][0] != column) continue;
      next = model.read_order[c][bank][1];
      if (next == column || next >> 10 != column >> 10 || model.ambiguous_reads.exists(next)) continue;
      for (int other = 0; other < 8; other++) begin
        if (model.read_order[other][bank].size() > 0 && model.read_order[other][bank][0] == next) headed = 1;
      end
      if (headed) continue;
      later = next[6:0];
      return 1;
    end
    return 0;
  endfunction

  always @(posedge clk_fab_out) begin
    #0.5;
    {flip_rlast, error_rresp, error_bresp, early_ready} = '0;
    if (!rst_n) edges_after_release = 0;
    else edges_after_release++;
    if (fault_active && !inserted && rst_n) begin
      for (int p = 3; p >= 0; p--) begin
        if (fault == "bresp" ? bvalid[p] : rvalid[p]) fault_port = p;
      end
      case (fault)
        "rlast": flip_rlast = rvalid[fault_port];
        "rresp": error_rresp = rvalid[fault_port];
        "bresp": error_bresp = bvalid[fault_port];
        "ready": early_ready = edges_after_release == 2;
        default: ;
      endcase
      inserted = flip_rlast || error_rresp || error_bresp || early_ready;
    end
  end

  always @(posedge clk_mem) if (fault_active && fault == "watchdog" && $realtime > 20000.0) pclk_stopped = 1;

  assign dfi_odt_p0 = dut_odt_p0 && !drop_odt;
  assign dfi_wrdata_en_p0 = dut_wrdata_en_p0 && !drop_wrdata_en;
  assign dfi_wrdata_en_p1 = dut_wrdata_en_p1 && !drop_wrdata_en;
  assign dfi_rddata_en_p0 = dut_rddata_en_p0 && !drop_rddata_en;
  assign dfi_rddata_en_p1 = dut_rddata_en_p1 && !drop_rddata_en;
  assign dfi_address_p0 = swap_read ? {dut_address_p0[12:10], swapped_column, 3'b0} : dut_address_p0;
  assign dfi_cs_n_p1 = command_on_p1 ? dfi_cs_n_p0 : dut_cs_n_p1;
  assign dfi_ras_n_p1 = command_on_p1 ? dfi_ras_n_p0 : dut_ras_n_p1;
  assign dfi_cas_n_p1 = command_on_p1 ? dfi_cas_n_p0 : dut_cas_n_p1;
  assign dfi_we_n_p1 = command_on_p1 ? dfi_we_n_p0 : dut_we_n_p1;
  assign apb_pslverr = dut_pslverr && !pslverr_lost;

  for (genvar p = 0; p < 4; p++) begin : insertion
    assign awready[p] = dut_awready[p] || (early_ready && p == 0);
    assign rlast[p] = dut_rlast[p] ^ (flip_rlast && p == fault_port);
    assign rresp[p] = error_rresp && p == fault_port ? 2'b10 : dut_rresp[p];
    assign bresp[p] = error_bresp && p == fault_port ? 2'b10 : dut_bresp[p];
  end

  for (genvar p = 0; p < 4; p++) begin : port
    msch_axi_master #(.PORT(p)) u_master (
      .clk     (clk_fab_out),
      .rst_n   (rst_n),
      .awid    (awid[p]),
      .awaddr  (awaddr[p]),
      .awlen   (awlen[p]),
      .awsize  (awsize[p]),
      .awburst (awburst[p]),
      .awqos   (awqos[p]),
      .awvalid (awvalid[p]),
      .awready (awready[p]),
      .wdata   (wdata[p]),
      .wstrb   (wstrb[p]),
      .wlast   (wlast[p]),
      .wvalid  (wvalid[p]),
      .wready  (wready[p]),
      .bid     (bid[p]),
      .bresp   (bresp[p]),
      .bvalid  (bvalid[p]),
      .bready  (bready[p]),
      .arid    (arid[p]),
      .araddr  (araddr[p]),
      .arlen   (arlen[p]),
      .arsize  (arsize[p]),
      .arburst (arburst[p]),
      .arqos   (arqos[p]),
      .arvalid (arvalid[p]),
      .arready (arready[p]),
      .rid     (rid[p]),
      .rdata   (rdata[p]),
      .rresp   (rresp[p]),
      .rlast   (rlast[p]),
      .rvalid  (rvalid[p]),
      .rready  (rready[p])
    );
  end

  msch_dfi_phy u_phy (
    .clk_mem         (clk_mem),
    .rst_n           (rst_n),
    .clk_fab_out     (clk_fab_out),
    .address_p0      (dfi_address_p0),
    .address_p1      (dfi_address_p1),
    .bank_p0         (dfi_bank_p0),
    .bank_p1         (dfi_bank_p1),
    .ras_n_p0        (dfi_ras_n_p0),
    .ras_n_p1        (dfi_ras_n_p1),
    .cas_n_p0        (dfi_cas_n_p0),
    .cas_n_p1        (dfi_cas_n_p1),
    .we_n_p0         (dfi_we_n_p0),
    .we_n_p1         (dfi_we_n_p1),
    .cs_n_p0         (dfi_cs_n_p0),
    .cs_n_p1         (dfi_cs_n_p1),
    .cke_p0          (dfi_cke_p0),
    .cke_p1          (dfi_cke_p1),
    .odt_p0          (dfi_odt_p0),
    .odt_p1          (dfi_odt_p1),
    .wrdata_en_p0    (dfi_wrdata_en_p0),
    .wrdata_en_p1    (dfi_wrdata_en_p1),
    .wrdata_p0       (dfi_wrdata_p0),
    .wrdata_p1       (dfi_wrdata_p1),
    .wrdata_mask_p0  (dfi_wrdata_mask_p0),
    .wrdata_mask_p1  (dfi_wrdata_mask_p1),
    .rddata_en_p0    (dfi_rddata_en_p0),
    .rddata_en_p1    (dfi_rddata_en_p1),
    .rddata_w0       (dfi_rddata_w0),
    .rddata_w1       (dfi_rddata_w1),
    .rddata_valid_w0 (dfi_rddata_valid_w0),
    .rddata_valid_w1 (dfi_rddata_valid_w1),
    .init_start      (dfi_init_start),
    .init_complete   (dfi_init_complete)
  );

  // the APB master follows the block's pclk mux, which passes scan_clk in scan mode
  wire apb_clock = scan_mode ? scan_clk : pclk;

  msch_apb_master u_apb (
    .pclk    (apb_clock),
    .presetn (presetn),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // forwarded clock: whole pulses, stopped low in reset, fixed restart phase
  realtime fab_rise_time = -1000.0;
  realtime rst_fall_time = 0.0;
  realtime rst_rise_time = 0.0;
  int restart_edges = -1;
  int restart_reference = -1;
  int restart_count = 0;
  int fab_edges_since_release = 0;
  bit counting_restart = 0;
  bit released_once = 0;

  always @(negedge rst_n) begin
    rst_fall_time = $realtime;
    counting_restart = 0;
  end

  always @(posedge rst_n) begin
    rst_rise_time = $realtime;
    counting_restart = 1;
    restart_edges = 0;
    fab_edges_since_release = 0;
    released_once = 1;
  end

  // in scan mode clk_fab_out is scan_clk through its open gate. Before the first reset the gates hold
  // whatever state they start in, so the checks begin with the first release of rst_n
  always @(posedge clk_fab_out) begin
    if (released_once && !scan_mode && $realtime - fab_rise_time < 4.0 * period_ns - 0.01)
      fail($sformatf("clk_fab_out rose %0.2f ns after its previous rising edge", $realtime - fab_rise_time));
    if (released_once && !rst_n && $realtime - rst_fall_time > 4.0 * period_ns)
      fail($sformatf("clk_fab_out rose %0.1f ns into rst_n", $realtime - rst_fall_time));
    fab_rise_time = $realtime;
  end

  always @(negedge clk_fab_out) begin
    if (released_once && !scan_mode && ($realtime - fab_rise_time < period_ns / 2.0 - 0.01
                       || $realtime - fab_rise_time > period_ns / 2.0 + 0.01))
      fail($sformatf("clk_fab_out high for %0.2f ns", $realtime - fab_rise_time));
  end

  always begin
    realtime edge_time;
    @(posedge clk_mem);
    edge_time = $realtime;
    #1;
    if (counting_restart && rst_n && edge_time >= rst_rise_time) begin
      restart_edges++;
      if (clk_fab_out) begin
        counting_restart = 0;
        restart_count++;
        if (restart_reference < 0) restart_reference = restart_edges;
        else if (restart_edges != restart_reference)
          fail($sformatf("clk_fab_out restarted %0d clk_mem edges after rst_n, earlier %0d (rst_n low %0.1f ns)",
                         restart_edges, restart_reference, rst_rise_time - rst_fall_time));
      end
    end

    // ports idle in reset, control outputs known after it
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        if (awready[p] || wready[p] || arready[p] || bvalid[p] || rvalid[p])
          fail($sformatf("AXI port %0d ready or valid while rst_n is low", p));
      end
    end else if (released_once) begin
      for (int p = 0; p < 4; p++) begin
        if ($isunknown({awready[p], wready[p], arready[p], bvalid[p], rvalid[p]}))
          fail($sformatf("AXI port %0d control output unknown after reset", p));
      end
      if ($isunknown({apb_pready, apb_pslverr, clk_fab_out})) fail("APB or clock output unknown after reset");
    end
  end

  // ready low for eight clk_fab_out edges after reset and while ENABLE is 0
  always begin
    bit any_ready;
    @(posedge clk_fab_out);
    #1;
    if (rst_n) begin
      fab_edges_since_release++;
      any_ready = 0;
      for (int p = 0; p < 4; p++) any_ready |= awready[p] | wready[p] | arready[p];
      if (any_ready && fab_edges_since_release <= 7)
        fail($sformatf("AXI ready %0d clk_fab_out edges after rst_n rose", fab_edges_since_release));
      if (any_ready && enable_known_off && !scan_mode) fail("AXI ready while CTRL.ENABLE is 0");
    end
  end

  // apb_pready in the case that watches it from the fall of rst_n until clk_fab_out, and with it
  // clk_core, has restarted
  bit pready_watched = 0;
  bit pready_seen = 0;

  always @(negedge pclk) begin
    if (!rst_n && $realtime - rst_fall_time > 3 * 40.0 && apb_pready) fail("apb_pready while rst_n is low");
    if (!presetn && apb_pready) fail("apb_pready while presetn is low");
    if (pready_watched && !pready_seen && apb_pready && (!rst_n || fab_edges_since_release == 0)) begin
      pready_seen = 1;
      if (!rst_n) fail($sformatf("apb_pready while clk_core is in reset: high %0.1f ns after rst_n fell", $realtime - rst_fall_time));
      else fail($sformatf("apb_pready while clk_core is in reset: high %0.1f ns after rst_n rose, before clk_fab_out restarted",
                          $realtime - rst_rise_time));
    end
  end

  // watchdog
  real watchdog_us = 2000.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0.0f us in test %s", watchdog_us, test));
    $finish;
  end

  // register access
  function automatic void note_register(logic [11:0] address, logic [31:0] data);
    case (address & 12'hFFC)
      CTRL: begin
        enable_known_off = !data[0];
        odt_enable = data[4];
        refresh_expected = data[0] && data[1];
      end
      QOS: for (int p = 0; p < 4; p++) qos_threshold[p] = int'(data[4*p +: 4]);
      TIMING0: begin
        t_rcd = int'(data[5:0]);
        t_rp = int'(data[13:8]);
        t_ras = int'(data[21:16]);
        t_rc = int'(data[29:24]);
      end
      TIMING1: begin
        t_rrd = int'(data[3:0]);
        t_faw = int'(data[13:8]);
        t_wtr = int'(data[19:16]);
        t_wr = int'(data[27:24]);
      end
      TIMING2: begin
        t_rtp = int'(data[3:0]);
        t_rfc = int'(data[15:8]);
        t_refi = int'(data[31:16]);
      end
      TIMING3: begin
        cas_latency = int'(data[3:0]);
        write_latency = int'(data[11:8]);
        tphy_wrlat = int'(data[19:16]);
        trddata_en = int'(data[28:24]);
      end
      default: ;
    endcase
  endfunction

  // one process makes every APB access, in request order
  logic [11:0] apb_request_address[$];
  logic [31:0] apb_request_data[$];
  bit apb_request_write[$];
  int apb_issued = 0;
  int apb_completed = 0;
  logic [31:0] apb_result_data;
  bit apb_result_error;
  bit apb_result_aborted;

  always begin
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    wait (apb_issued > apb_completed);
    write = apb_request_write.pop_front();
    address = apb_request_address.pop_front();
    data = apb_request_data.pop_front();
    if (write && (address & 12'hFFC) == CTRL && data[0]) enable_known_off = 0;
    u_apb.access(write, address, data, apb_result_data, apb_result_error, apb_result_aborted);
    if (write && !apb_result_error && !apb_result_aborted) note_register(address, data);
    apb_completed++;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    int ticket = apb_issued;
    apb_request_write.push_back(write);
    apb_request_address.push_back(address);
    apb_request_data.push_back(data);
    apb_issued++;
    wait (apb_completed > ticket);
    read_data = apb_result_data;
    error = apb_result_error;
    aborted = apb_result_aborted;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_access(1, address, data, unused, error, aborted);
    if (error) fail($sformatf("APB write of %08h to 0x%03h ended with PSLVERR", data, address));
    if (aborted) fail($sformatf("APB write to 0x%03h was cut", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_access(0, address, 0, data, error, aborted);
    if (error) fail($sformatf("APB read of 0x%03h ended with PSLVERR", address));
    if (aborted) fail($sformatf("APB read of 0x%03h was cut", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) fail($sformatf("%s: register 0x%03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // resets
  task automatic start_reset();
    rst_n = 0;
    model.reset();
    reset_registers();
  endtask

  task automatic pulse_rst(input real length_ns);
    start_reset();
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic pulse_presetn(input real length_ns);
    presetn = 0;
    #(length_ns);
    presetn = 1;
  endtask

  task automatic power_up(input real rst_length_ns, input real preset_length_ns);
    start_reset();
    presetn = 0;
    fork
      #(rst_length_ns) rst_n = 1;
      #(preset_length_ns) presetn = 1;
    join
    #50;
  endtask

  // DRAM initialization by direct commands, in the JEDEC order
  localparam logic [12:0] EMR1_BASE = 13'h004;
  localparam logic [12:0] EMR1_OCD_DEFAULT = 13'h380;
  localparam logic [12:0] MR_DLL_RESET = 13'h100;

  function automatic logic [12:0] mode_register_value();
    return 13'(3 | (cas_latency << 4) | ((t_wr - 1) << 9));
  endfunction

  task automatic wait_dcmd();
    logic [31:0] status;
    int polls = 0;
    do begin
      apb_read(STATUS, status);
      polls++;
    end while (status[1] && polls < 50);
    if (status[1]) fail("STATUS.DCMD_BUSY stays set");
  endtask

  task automatic dcmd(input logic ras_n, input logic cas_n, input logic we_n, input logic [2:0] bank,
                      input logic [12:0] address);
    apb_write(DCMD, {13'b0, ras_n, cas_n, we_n, bank, address});
    wait_dcmd();
  endtask

  task automatic initialize_dram();
    logic [31:0] status;
    int polls = 0;
    apb_write(CTRL, CTRL_REFRESH | CTRL_INIT_START);
    do begin
      apb_read(STATUS, status);
      polls++;
    end while (!status[0] && polls < 100);
    if (!status[0]) fail("STATUS.INIT_COMPLETE never set");
    apb_write(CTRL, CTRL_REFRESH | CTRL_INIT_START | CTRL_CKE);
    #400;
    dcmd(0, 1, 0, 3'd0, 13'h400);
    dcmd(0, 0, 0, 3'd2, 13'h000);
    dcmd(0, 0, 0, 3'd3, 13'h000);
    dcmd(0, 0, 0, 3'd1, EMR1_BASE);
    dcmd(0, 0, 0, 3'd0, mode_register_value() | MR_DLL_RESET);
    dcmd(0, 1, 0, 3'd0, 13'h400);
    dcmd(0, 0, 1, 3'd0, 13'h000);
    #200;
    dcmd(0, 0, 1, 3'd0, 13'h000);
    #200;
    dcmd(0, 0, 0, 3'd0, mode_register_value());
    #700;
    dcmd(0, 0, 0, 3'd1, EMR1_BASE | EMR1_OCD_DEFAULT);
    dcmd(0, 0, 0, 3'd1, EMR1_BASE);
  endtask

  task automatic bring_up();
    power_up(100.0, 200.0);
    initialize_dram();
    apb_write(CTRL, CTRL_RUN);
  endtask

  // traffic
  bit streaming[4];
  bit stream_held[4];

  task automatic wait_idle(input real timeout_ns);
    realtime limit = $realtime + timeout_ns;
    while (!(all_idle() && model.idle()) && $realtime < limit) #100;
    if (!(all_idle() && model.idle()))
      fail($sformatf("traffic not complete after %0.0f ns: pending %0d %0d %0d %0d", timeout_ns, pending(0),
                     pending(1), pending(2), pending(3)));
  endtask

  task automatic wait_done(input axi_burst burst, input real timeout_ns);
    realtime limit = $realtime + timeout_ns;
    while (!burst.done && $realtime < limit) #24;
    if (!burst.done) fail($sformatf("%s not complete after %0.0f ns", burst.describe(), timeout_ns));
  endtask

  task automatic stream(input int port, input bit write, input logic [31:0] base, input int span,
                        input int beats, input logic [3:0] id, input logic [3:0] qos, input int depth,
                        input int most_pending = 0);
    int offset = 0;
    while (streaming[port]) begin
      if (!stream_held[port] && (write ? write_queue[port].size() : read_queue[port].size()) < depth
          && (most_pending == 0 || pending(port) < most_pending)) begin
        push(make_burst(port, write, base + offset, beats, 3, BURST_INCR, id, qos, 1));
        offset = (offset + beats * 8) % span;
      end
      @(posedge clk_mem);
    end
  endtask

  task automatic cpu_stream(input int port, input logic [31:0] base);
    while (streaming[port]) begin
      if (write_queue[port].size() + read_queue[port].size() < 2) begin
        bit write = 1'($urandom_range(1));
        bit urgent = $urandom_range(3) == 0;
        logic [31:0] address = base + ($urandom_range(32'hF_FFFF) & ~32'h3F);
        push(make_burst(port, write, address, 8, 3, BURST_INCR, urgent ? 4'd9 : 4'd1, urgent ? 4'd12 : 4'd0, 1));
      end
      @(posedge clk_mem);
    end
  endtask

  function automatic int burst_beats_in_page(logic [31:0] address, int beats, int size);
    int number_bytes = 1 << size;
    longint aligned = (longint'(address) / number_bytes) * number_bytes;
    longint page_end = (longint'(address) / 4096 + 1) * 4096;
    while (beats > 1 && aligned + longint'(beats) * number_bytes > page_end) beats--;
    return beats;
  endfunction

  function automatic axi_burst random_burst(int port, logic [31:0] rows[$]);
    bit write = 1'($urandom_range(1));
    logic [3:0] id = 4'($urandom_range(15));
    bit klass = id[3] ^ ($urandom_range(9) == 0);
    int size = $urandom_range(9) < 6 ? 3 : $urandom_range(2);
    int choice = $urandom_range(9);
    int kind = choice < 7 ? BURST_INCR : (choice < 9 ? BURST_WRAP : BURST_FIXED);
    int beats;
    logic [31:0] address;
    address = {5'($urandom()), 13'(rows[$urandom_range(rows.size() - 1)]), 3'($urandom_range(7)),
               7'($urandom_range(127)), 4'($urandom_range(15))};
    if (kind == BURST_WRAP) begin
      beats = 2 << $urandom_range(3);
      address = (address >> size) << size;
    end else begin
      choice = $urandom_range(19);
      if (choice == 0 && size == 3) begin
        beats = 256;
        address = address & ~32'h7FF;
      end else if (choice == 1) begin
        beats = $urandom_range(17, 64);
      end else begin
        beats = $urandom_range(1, 16);
      end
      beats = burst_beats_in_page(address, beats, size);
    end
    return make_burst(port, write, address, beats, size, kind, id, klass ? 4'hF : 4'h0, 0);
  endfunction

  task automatic random_traffic(input int port, input int count, input logic [31:0] rows[$]);
    for (int i = 0; i < count; i++) begin
      while (write_queue[port].size() + read_queue[port].size() >= 3) @(posedge clk_mem);
      push(random_burst(port, rows));
      if ($urandom_range(3) == 0) #($urandom_range(200));
    end
  endtask

  function automatic longint count_commands(int kind, realtime from_ns, realtime to_ns);
    longint count = 0;
    foreach (u_phy.log[i]) begin
      if (u_phy.log[i].kind == kind && u_phy.log[i].time_ns >= from_ns && u_phy.log[i].time_ns < to_ns) count++;
    end
    return count;
  endfunction

  function automatic real core_cycles(realtime from_ns, realtime to_ns);
    return (to_ns - from_ns) / (2.0 * period_ns);
  endfunction

  // first logged command of a kind to a bank and row after a time, -1 when there is none
  function automatic realtime command_time(int kind, int bank, int row, int column, realtime after_ns);
    int open_row[8] = '{default: -1};
    foreach (u_phy.log[i]) begin
      int logged_bank = u_phy.log[i].bank;
      bit match = u_phy.log[i].time_ns > after_ns && u_phy.log[i].kind == kind && logged_bank == bank;
      if (kind == 3) match &= u_phy.log[i].address == row;
      else match &= open_row[bank] == row && (kind == 2 || (u_phy.log[i].address >> 3) == column);
      if (match) return u_phy.log[i].time_ns;
      if (u_phy.log[i].kind == 3) open_row[logged_bank] = u_phy.log[i].address;
      if (u_phy.log[i].kind == 2 && u_phy.log[i].address[10]) open_row = '{default: -1};
      else if (u_phy.log[i].kind == 2) open_row[logged_bank] = -1;
    end
    return -1.0;
  endfunction

  function automatic realtime refresh_after(realtime after_ns, int count);
    foreach (u_phy.log[i]) begin
      if (u_phy.log[i].kind != 1 || u_phy.log[i].time_ns <= after_ns) continue;
      count--;
      if (count == 0) return u_phy.log[i].time_ns;
    end
    return -1.0;
  endfunction

  // sustained workload of the four clients
  task automatic test_workload();
    realtime start_ns;
    realtime end_ns;
    longint start_columns;
    real percent;
    bring_up();
    streaming = '{1, 1, 1, 1};
    fork
      stream(0, 1, 32'h0010_0000, 32'h0004_0000, 128, 4'd0, 4'd0, 2);
      stream(1, 0, 32'h0080_0000, 32'h0004_0000, 128, 4'd1, 4'd0, 2);
      stream(2, 0, 32'h0100_0000, 32'h0002_0000, 64, 4'd2, 4'd4, 1);
      stream(2, 1, 32'h0140_0000, 32'h0002_0000, 64, 4'd3, 4'd4, 1);
      cpu_stream(3, 32'h0200_0000);
    join_none
    #4000;
    start_ns = $realtime;
    start_columns = u_phy.columns_issued;
    #24000;
    end_ns = $realtime;
    percent = 100.0 * real'(u_phy.columns_issued - start_columns) / core_cycles(start_ns, end_ns);
    $display("FIGURE throughput_pct %0.1f", percent);
    $display("FIGURE workload_start_ns %0.0f", start_ns);
    $display("FIGURE workload_end_ns %0.0f", end_ns);
    streaming = '{0, 0, 0, 0};
    wait_idle(40000.0);
    if (percent < 80.0) fail($sformatf("sustained throughput %0.1f%% of peak, below 80%%", percent));
  endtask

  // read hit to an open row without contention
  task automatic test_read_latency();
    logic [31:0] base = 32'd300 << 14;
    real worst = 0.0;
    int hits = 0;
    bring_up();
    apb_write(CTRL, CTRL_RUN & ~CTRL_REFRESH);
    streaming[1] = 1;
    fork
      stream(1, 0, base, 1024, 128, 4'd1, 4'd0, 1);
    join_none
    #2000;
    u_phy.keep_log = 1;
    for (int trial = 0; trial < 8; trial++) begin
      axi_burst probe = make_burst(2, 0, base + 1024 + 48 * trial, 1, 3, BURST_INCR, 4'd4, 4'd0, 1);
      realtime read_ns = -1.0;
      bit activated = 0;
      push(probe);
      wait_done(probe, 5000.0);
      foreach (u_phy.log[i]) begin
        if (u_phy.log[i].time_ns < probe.request_time || read_ns >= 0.0) continue;
        if (u_phy.log[i].kind == 3 && u_phy.log[i].bank == 0) activated = 1;
        if (u_phy.log[i].kind == 5 && u_phy.log[i].bank == 0
            && ((u_phy.log[i].address >> 3) & 'h7F) == ((probe.address >> 4) & 'h7F))
          read_ns = u_phy.log[i].time_ns;
      end
      if (read_ns < 0.0) fail("no DFI read found for the probe");
      else if (!activated) begin
        real cycles = core_cycles(probe.request_time, read_ns);
        $display("read hit %0d: %0.1f core cycles from AR to the DFI read", trial, cycles);
        if (cycles > worst) worst = cycles;
        hits++;
      end
      #(100 + $urandom_range(100));
    end
    streaming[1] = 0;
    $display("FIGURE read_hit_latency_cycles %0.1f", worst);
    if (hits == 0) fail("no probe found its row open");
    if (worst > 10.0) fail($sformatf("read hit latency %0.1f core cycles, above 10", worst));
    wait_idle(20000.0);
    buffer_slots();
    responses_per_class();
    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE & ~CTRL_REFRESH);
    apb_write(TIMING0, {2'b0, 6'd63, 2'b0, 6'd15, 2'b0, 6'd48, 2'b0, 6'd63});
    apb_write(CTRL, CTRL_RUN & ~CTRL_REFRESH);
    id_across_channels(1, 301);
    id_across_channels(0, 303);
    wait_idle(20000.0);
    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
    apb_write(TIMING0, 32'h140F0505);
    apb_write(CTRL, CTRL_RUN);
    read_return_at_bound();
  endtask

  // Four reads of 64 beats to four banks issue one RD per core cycle, so more than 16 reads are in
  // flight when their data return TRDDATA_EN + tphy_rdlat = 30 clk_mem cycles after the RD. The
  // 17th RD of a run of RDs one core cycle apart comes 32 clk_mem cycles after the first.
  task automatic read_return_at_bound();
    localparam int BOUND = 30;
    int enables[3] = '{1, 2, 15};
    foreach (enables[k]) begin
      axi_burst reads[4];
      realtime start_ns;
      realtime rd_ns[$];
      int done = 0;
      bit crowded = 0;
      wait_idle(20000.0);
      apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
      apb_write(TIMING3, {3'b0, 5'(enables[k]), 4'b0, 4'd2, 4'b0, 4'd4, 4'b0, 4'd5});
      tphy_rdlat = BOUND - enables[k];
      apb_write(CTRL, CTRL_RUN);
      u_phy.keep_log = 1;
      u_phy.log.delete();
      start_ns = $realtime;
      for (int p = 0; p < 4; p++) begin
        reads[p] = make_burst(p, 0, 32'h0000_c000 + 32'h1000 * p, fault == "read_spread" ? 8 : 64, 3, BURST_INCR,
                              4'd0, 4'd0, 1);
        push(reads[p]);
      end
      while (done < 4 && $realtime < start_ns + 5000.0) begin
        @(posedge clk_fab_out);
        done = 0;
        foreach (reads[p]) done += reads[p].done;
      end

      // a run of 17 RDs one core cycle apart
      foreach (u_phy.log[i]) if (u_phy.log[i].kind == 5) rd_ns.push_back(u_phy.log[i].time_ns);
      for (int n = 16; n < rd_ns.size(); n++) crowded |= rd_ns[n] - rd_ns[n - 16] < 32.5 * period_ns;
      if (!crowded)
        fail($sformatf("read return at T = %0d: no 17 RDs within 32 clk_mem cycles among %0d, so at most 16 were in flight",
                       BOUND, rd_ns.size()));

      if (done < 4) begin
        fail($sformatf("read return at TRDDATA_EN + tphy_rdlat = %0d (TRDDATA_EN %0d, tphy_rdlat %0d): %0d of 4 reads of %0d beats done %0.0f ns after their AR, %0d RDs driven",
                       BOUND, enables[k], tphy_rdlat, done, reads[0].beats, $realtime - start_ns, rd_ns.size()));

        // only rst_n frees a block that lost track of its reads; the pulse starts off the clk_fab_out
        // edge so that the reset checks see its fall first
        #(period_ns);
        pulse_rst(RST_MINIMUM_NS);
        initialize_dram();
        apb_write(CTRL, CTRL_RUN);
      end else begin
        $display("read return at T = %0d with TRDDATA_EN %0d: four reads of %0d beats done in %0.0f ns", BOUND,
                 enables[k], reads[0].beats, $realtime - start_ns);
      end
    end
    wait_idle(20000.0);
    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
    apb_write(TIMING3, 32'h02020405);
    tphy_rdlat = 4;
    apb_write(CTRL, CTRL_RUN);
  endtask

  // A burst whose ID is outstanding on the other channel of its port joins that class, whatever its
  // AxQOS. With tRP and tRCD raised, a class 0 burst of port 2 to a closed row of bank 0 holds back the
  // responses of its client for about 30 core cycles, while the open row of bank 1 takes the others
  // at once. A burst with AxQOS 15 whose ID a younger class 0 burst holds must return behind it. The
  // other channel's address lines are left carrying AxQOS 15 and an idle ID, whose class the port
  // still computes while that channel is idle.
  task automatic id_across_channels(input bit write, input int slow_row);
    axi_burst bursts[$];
    axi_burst other = make_burst(2, !write, {5'b0, 13'd302, 3'd1, 11'b0}, 2, 3, BURST_INCR, 4'd7, 4'd15, 1);
    push(other);
    wait_done(other, 5000.0);
    bursts.push_back(make_burst(2, write, {5'b0, 13'(slow_row), 3'd0, 11'b0}, 2, 3, BURST_INCR, 4'd3, 4'd0, 1));
    bursts.push_back(make_burst(2, write, {5'b0, 13'd302, 3'd1, 7'd1, 4'b0}, 2, 3, BURST_INCR, 4'd4, 4'd0, 1));
    bursts.push_back(make_burst(2, write, {5'b0, 13'd302, 3'd1, 7'd2, 4'b0}, 2, 3, BURST_INCR, 4'd4, 4'd15, 1));
    foreach (bursts[i]) push(bursts[i]);
    foreach (bursts[i]) wait_done(bursts[i], 10000.0);
    #2000;
  endtask

  // one column at a time through every buffer slot of every client, so each slot is the last one filled
  int sweeps_finished = 0;

  task automatic buffer_slots();
    for (int c = 0; c < 16; c++) begin
      automatic int client = c % 8;
      automatic bit write = c >= 8;
      automatic int row = c;
      fork
        begin
          axi_burst single;
          for (int n = 0; n < 66; n++) begin
            single = make_burst(client / 2, write, {5'b0, 13'(400 + row), 3'(client), 7'(n), 4'b0}, 2, 3, BURST_INCR,
                                4'(client / 2 + 8 * (client % 2)), client % 2 ? 4'd15 : 4'd0, 1);
            push(single);
            wait_done(single, 3000.0);
            if (!single.done) break;
          end
          sweeps_finished++;
        end
      join_none
    end
    wait (sweeps_finished == 16);
    wait_idle(20000.0);
  endtask

  // B responses held back while one class of a port fills its four burst records and the other class
  // follows with distinct IDs, the first class alternating by round, so each client's responses
  // must return in AW order with their own IDs
  task automatic responses_per_class();
    axi_burst held[$];
    bit first;
    bit klass;
    for (int round = 0; round < 4; round++) begin
      held.delete();
      first = round % 2;
      for (int p = 0; p < 4; p++) begin
        ready_percent[p] = 0;
        for (int n = 0; n < 11 + round % 2; n++) begin
          klass = n >= 4 && n < 9 ? !first : first;
          held.push_back(make_burst(p, 1, {5'b0, 13'(420 + p), 3'(p), 7'(16 * round + n), 4'b0}, 1, 3, BURST_INCR,
                                    klass != first ? 4'(5 + n) : 4'(1 + n % 4), klass ? 4'd15 : 4'd0, 1));
          push(held[$]);
        end
      end
      #3000;
      for (int p = 0; p < 4; p++) ready_percent[p] = 100;
      foreach (held[i]) wait_done(held[i], 5000.0);
    end
    wait_idle(20000.0);
  endtask

  // random traffic with hazards, back-pressure and every burst shape
  task automatic test_random();
    logic [31:0] rows[$] = '{32'd1, 32'd2, 32'd3, 32'd700};
    axi_burst written[$];
    power_up(100.0, 200.0);
    tphy_rdlat = $urandom_range(1, 8);
    apb_write(TIMING0, {2'b0, 6'($urandom_range(20, 24)), 2'b0, 6'($urandom_range(15, 18)), 2'b0,
                        6'($urandom_range(5, 7)), 2'b0, 6'($urandom_range(5, 7))});
    if (t_rc < t_ras + t_rp) apb_write(TIMING0, {2'b0, 6'(t_ras + t_rp), 2'b0, 6'(t_ras), 2'b0, 6'(t_rp), 2'b0, 6'(t_rcd)});
    apb_write(TIMING1, {4'b0, 4'($urandom_range(5, 6)), 4'b0, 4'($urandom_range(3, 4)), 2'b0,
                        6'($urandom_range(17, 20)), 4'b0, 4'($urandom_range(4, 5))});
    apb_write(TIMING2, {16'($urandom_range(600, 1200)), 8'($urandom_range(43, 50)), 4'b0, 4'($urandom_range(3, 4))});
    apb_write(TIMING3, {3'b0, 5'($urandom_range(1, 8)), 4'b0, 4'($urandom_range(2, 4)), 4'b0, 4'd4, 4'b0, 4'd5});
    for (int c = 0; c < 8; c++) apb_write(QUANTUM + 12'(4 * c), 32'($urandom_range(16, 512)));
    apb_write(QOS, {4'($urandom_range(4, 12)), 4'($urandom_range(4, 12)), 4'($urandom_range(4, 12)),
                    4'($urandom_range(4, 12))});
    apb_write(AGE, {12'b0, 4'($urandom_range(1, 4)), 16'($urandom_range(32, 256))});
    apb_write(DIR, 32'($urandom_range(16, 128)));
    initialize_dram();
    apb_write(CTRL, CTRL_RUN);
    for (int p = 0; p < 4; p++) begin
      valid_percent[p] = $urandom_range(70, 100);
      ready_percent[p] = $urandom_range(40, 90);
    end
    fork
      random_traffic(0, 40, rows);
      random_traffic(1, 40, rows);
      random_traffic(2, 40, rows);
      random_traffic(3, 40, rows);
    join
    wait_idle(100000.0);

    // read back the last writes of every port
    for (int p = 0; p < 4; p++) ready_percent[p] = 100;
    for (int row = 0; row < 4; row++) begin
      for (int bank = 0; bank < 8; bank++) begin
        push(make_burst((row + bank) % 4, 0, {5'b0, 13'(rows[row]), 3'(bank), 11'b0}, 256, 3, BURST_INCR,
                        4'd2, 4'd0, 1));
      end
    end
    wait_idle(100000.0);
  endtask

  // registers, direct commands and the ENABLE gate
  task automatic test_init_gate();
    logic [11:0] addresses[$] = '{CTRL, QUANTUM, QUANTUM + 12'h1C, QOS, TIMING0, TIMING1, TIMING2, TIMING3, AGE, DIR};
    logic [31:0] masks[$] = '{32'h1E, 32'hFFF, 32'hFFF, 32'hFFFF, 32'h3F3F3F3F, 32'h0F0F3F0F, 32'hFFFFFF0F,
                              32'h1F0F0F0F, 32'h000FFFFF, 32'h0000FFFF};
    logic [31:0] resets[$] = '{32'h2, 32'd256, 32'd256, 32'h8888, 32'h140F0505, 32'h05031104, 32'h0A282B03,
                               32'h02020405, 32'h00040100, 32'd64};
    logic [31:0] value;
    logic [31:0] status;
    bit error;
    bit aborted;
    axi_burst early[$];
    int commands;
    power_up(100.0, 200.0);

    // reset values
    foreach (addresses[i]) expect_register(addresses[i], resets[i], "reset value");
    for (int c = 0; c < 8; c++) expect_register(QUANTUM + 12'(4 * c), 32'd256, "reset value");
    expect_register(STATUS, 32'h4, "reset value");
    expect_register(DCMD, 32'h0, "DCMD read");
    expect_register(QUANTUM + 12'h3, 32'd256, "address bits [1:0] ignored");

    // read and write, with ENABLE kept 0 because the DRAM is not initialized yet
    foreach (addresses[i]) begin
      apb_write(addresses[i], addresses[i] == CTRL ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
      expect_register(addresses[i], masks[i], "all ones");
      apb_write(addresses[i], 32'hA5A5_5A5A);
      expect_register(addresses[i], 32'hA5A5_5A5A & masks[i], "pattern");
      apb_write(addresses[i], resets[i]);
      expect_register(addresses[i], resets[i], "restored");
    end

    // error responses
    foreach (addresses[i]) begin
      logic [11:0] unmapped[$] = '{12'h00C, 12'h010, 12'h01C, 12'h044, 12'h068, 12'h100, 12'hFFC};
      if (i < unmapped.size()) begin
        apb_access(0, unmapped[i], 0, value, error, aborted);
        if (!error || value != 0) fail($sformatf("read of unmapped 0x%03h: PSLVERR %0d data %08h", unmapped[i], error, value));
        apb_access(1, unmapped[i], 32'hFFFF_FFFF, value, error, aborted);
        if (!error) fail($sformatf("write to unmapped 0x%03h without PSLVERR", unmapped[i]));
      end
    end
    apb_access(1, STATUS, 32'hFFFF_FFFF, value, error, aborted);
    if (!error) fail("write to STATUS without PSLVERR");
    expect_register(STATUS, 32'h5, "STATUS after a write");
    foreach (addresses[i]) expect_register(addresses[i], resets[i], "after error accesses");

    // no traffic before ENABLE
    for (int p = 0; p < 4; p++) begin
      early.push_back(make_burst(p, p % 2, {5'b0, 13'(40 + p), 3'(p), 11'b0}, 16, 3, BURST_INCR, 4'(p), 4'd0, 1));
      push(early[p]);
    end
    u_phy.keep_log = 1;
    #3000;
    for (int p = 0; p < 4; p++) begin
      if (handshakes[p] != 0) fail($sformatf("AXI port %0d accepted a transfer before ENABLE", p));
    end
    if (u_phy.log.size() != 0) fail("DFI command before any direct command");

    // direct commands
    initialize_dram();
    foreach (u_phy.log[i]) begin
      if (u_phy.log[i].kind > 2) fail($sformatf("DFI command kind %0d during initialization", u_phy.log[i].kind));
    end
    if (u_phy.log.size() != 11) fail($sformatf("%0d DFI commands for 11 direct commands", u_phy.log.size()));
    commands = u_phy.log.size();
    apb_write(DCMD, {13'b0, 1'b0, 1'b1, 1'b0, 3'd5, 13'h000});
    apb_write(DCMD, {13'b0, 1'b0, 1'b1, 1'b0, 3'd6, 13'h000});
    wait_dcmd();
    #300;
    apb_write(DCMD, {13'b0, 1'b0, 1'b0, 1'b1, 3'd0, 13'h000});
    wait_dcmd();
    if (u_phy.log.size() != commands + 3) fail("direct commands not issued exactly once each");
    else begin
      if (u_phy.log[commands].kind != 2 || u_phy.log[commands].bank != 5 || u_phy.log[commands + 1].bank != 6
          || u_phy.log[commands + 2].kind != 1)
        fail("direct commands issued with wrong fields or order");
    end
    expect_register(STATUS, 32'h5, "STATUS after initialization");
    #300;

    // early bursts complete after ENABLE
    apb_write(CTRL, CTRL_RUN);
    foreach (early[i]) wait_done(early[i], 10000.0);

    // DCMD refused while enabled
    commands = u_phy.log.size();
    apb_access(1, DCMD, {13'b0, 1'b0, 1'b0, 1'b0, 3'd2, 13'h1234}, value, error, aborted);
    if (!error) fail("DCMD accepted while ENABLE is 1");
    #500;
    foreach (u_phy.log[i]) begin
      if (i >= commands && u_phy.log[i].kind == 0) fail("DCMD issued while ENABLE is 1");
    end

    // pause with traffic in flight
    streaming[0] = 1;
    streaming[3] = 1;
    fork
      stream(0, 1, 32'h0030_0000, 32'h0001_0000, 64, 4'd0, 4'd0, 2);
      stream(3, 1, 32'h0038_0000, 32'h0001_0000, 64, 4'd7, 4'd15, 2);
    join_none
    #3000;
    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
    streaming[0] = 0;
    streaming[3] = 0;
    #300;
    apb_read(STATUS, status);
    if (status[2]) fail("STATUS.IDLE set with transactions outstanding");
    if ((status[15:8] & ~8'h81) != 0) fail($sformatf("STATUS.QUEUE_NONEMPTY %02h names idle clients", status[15:8]));
    #1500;
    apb_write(CTRL, CTRL_RUN);
    wait_idle(40000.0);
    #500;
    expect_register(STATUS, 32'h5, "STATUS when idle");

    // Scan mode with scan_en low clocks every register from scan_clk, the APB bridge through the
    // pclk mux, so an access clocked by scan_clk completes. The open gates then load the registers
    // in every cycle, so only the handshake is checked and not the data or the AXI side.
    apb_write(CTRL, CTRL_CKE | CTRL_INIT_START);
    @(negedge scan_clk);
    @(negedge pclk);
    scan_mode = 1;
    #200;
    apb_access(0, STATUS, 0, value, error, aborted);
    if (aborted) fail("APB access in scan mode not completed");
  endtask

  // refresh and age-limit precharges under streaming hits, then REF against a fresh ACT
  task automatic test_refresh_hits();
    realtime start_ns;
    realtime end_ns;
    longint refreshes;
    real expected;
    realtime due[$];
    real period;
    realtime base_ns;
    int offsets[$];
    realtime activate_latency_ns;
    power_up(100.0, 200.0);
    apb_write(TIMING2, {16'd404, 8'd43, 4'b0, 4'd3});
    apb_write(AGE, {12'b0, 4'd4, 16'd24});
    initialize_dram();
    apb_write(CTRL, CTRL_RUN);
    u_phy.keep_log = 1;

    // streaming hits with row misses behind them
    streaming = '{1, 1, 1, 0};
    fork
      stream(1, 0, {5'b0, 13'd5, 3'd2, 11'b0}, 2048, 128, 4'd1, 4'd0, 2);
      stream(0, 1, {5'b0, 13'd9, 3'd6, 11'b0}, 2048, 64, 4'd0, 4'd0, 2);
      begin
        while (streaming[2]) begin
          if (read_queue[2].size() == 0)
            push(make_burst(2, 0, {5'b0, 13'($urandom_range(20, 40)), 3'd2, 7'($urandom_range(127)), 4'b0}, 2, 3,
                            BURST_INCR, 4'd2, 4'd0, 1));
          #($urandom_range(100, 400));
        end
      end
    join_none
    #1000;
    start_ns = $realtime;
    refreshes = u_phy.refreshes;
    #15000;
    end_ns = $realtime;
    streaming = '{0, 0, 0, 0};
    expected = (end_ns - start_ns) / (3.0 * t_refi);
    $display("%0d REF in %0.0f ns with tREFI %0d tCK", u_phy.refreshes - refreshes, end_ns - start_ns, t_refi);
    if (real'(u_phy.refreshes - refreshes) < expected - 1.0)
      fail($sformatf("%0d REF under streaming hits, %0.1f due", u_phy.refreshes - refreshes, expected));
    if (u_phy.reads_issued == 0 || reads_done[2] == 0) fail("streams made no progress");
    wait_idle(20000.0);

    // refresh grid in quiet traffic
    #2000;
    foreach (u_phy.log[i]) if (u_phy.log[i].kind == 1 && u_phy.log[i].time_ns > $realtime - 2000.0) due.push_back(u_phy.log[i].time_ns);
    while (due.size() < 3) begin
      #100;
      due.delete();
      foreach (u_phy.log[i]) if (u_phy.log[i].kind == 1 && u_phy.log[i].time_ns > end_ns + 2000.0) due.push_back(u_phy.log[i].time_ns);
    end
    period = due[$] - due[$ - 1];
    base_ns = due[$];
    $display("quiet refresh period %0.1f ns", period);

    // ACT latency of a lone read
    begin
      axi_burst probe = make_burst(3, 0, {5'b0, 13'd50, 3'd1, 11'b0}, 1, 3, BURST_INCR, 4'd3, 4'd0, 1);
      realtime act_ns = -1.0;
      push(probe);
      wait_done(probe, 5000.0);
      foreach (u_phy.log[i]) if (act_ns < 0.0 && u_phy.log[i].kind == 3 && u_phy.log[i].time_ns > probe.request_time) act_ns = u_phy.log[i].time_ns;
      activate_latency_ns = act_ns - probe.request_time;
    end

    // sweep the ACT across the refresh due time, one core cycle apart, twice
    for (int trial = 0; trial < 10; trial++) begin
      int wanted = trial % 5 - 3;
      int bank = trial % 8;
      int row = 60 + trial;
      int n = 1;
      realtime grid_ns;
      realtime handshake_ns;
      realtime act_ns;
      realtime refresh_ns;
      realtime precharge_ns;
      real edges;
      axi_burst probe;
      foreach (u_phy.log[i]) if (u_phy.log[i].kind == 1) base_ns = u_phy.log[i].time_ns;

      // the AR handshake falls on a clk_fab_out edge, two core cycles apart, and an odd refresh
      // interval moves the due time by one core cycle against these edges from one interval to the next
      do begin
        grid_ns = base_ns + n * period;
        handshake_ns = grid_ns + wanted * 2.0 * period_ns - activate_latency_ns;
        edges = (handshake_ns - fab_rise_time) / (4.0 * period_ns);
        n++;
      end while (n < 12 && (handshake_ns < $realtime + 300.0 || edges - $floor(edges + 0.5) > 0.05
                            || edges - $floor(edges + 0.5) < -0.05));
      if (n >= 12) begin
        fail($sformatf("no refresh due time on the clk_fab_out grid, interval %0.1f ns", period));
        break;
      end
      while ($realtime + 4.0 * period_ns < handshake_ns) @(posedge clk_fab_out);
      probe = make_burst(3, 0, {5'b0, 13'(row), 3'(bank), 11'b0}, 1, 3, BURST_INCR, 4'd3, 4'd0, 1);
      push(probe);
      wait_done(probe, 5000.0);
      act_ns = command_time(3, bank, row, 0, probe.request_time);
      if (act_ns < 0.0) begin
        fail($sformatf("no ACT for the probe of trial %0d", trial));
        continue;
      end
      offsets.push_back(int'($floor((act_ns - grid_ns) / (2.0 * period_ns) + 0.5)));

      // an ACT one cycle before the REF would have been granted leaves the REF to wait for its PRE
      if (offsets[$] == -1) begin
        refresh_ns = refresh_after(act_ns, 1);
        while (refresh_ns < 0.0 && $realtime < act_ns + 2.0 * period) begin
          #100;
          refresh_ns = refresh_after(act_ns, 1);
        end
        precharge_ns = command_time(2, bank, row, 0, act_ns);
        if (refresh_ns < 0.0) fail($sformatf("no REF after the ACT at %0.1f ns", act_ns));
        else if (precharge_ns < 0.0 || precharge_ns > refresh_ns)
          fail($sformatf("REF at %0.1f ns without the PRE of bank %0d, opened at %0.1f ns", refresh_ns, bank, act_ns));
      end

      // the next interval starts from a REF that no ACT delayed
      while (refresh_after(act_ns, 2) < 0.0 && $realtime < act_ns + 4.0 * period) #100;
    end
    $display("ACT at these core cycles from the REF of its interval: %p", offsets);
    begin
      int reached = 0;
      foreach (offsets[i]) reached += offsets[i] == -1;
      $display("REF due in the cycle after an ACT grant in %0d of %0d trials", reached, offsets.size());
      if (reached < 2) fail($sformatf("REF due in the cycle after an ACT grant reached in %0d trials, 2 needed", reached));
    end
    wait_idle(20000.0);
    refresh_across_pauses();
  endtask

  // REF commands from the one at from_ns up to to_ns. Between any two of them, or from one to the
  // end, the REF count stays within eight of the elapsed time over tREFI, so that one falls at most
  // 9 x tREFI after another.
  function automatic void judge_refresh(realtime from_ns, realtime to_ns, real interval_ns, string what);
    realtime times[$];
    int behind = 0;
    int ahead = 0;
    real longest = 0.0;
    foreach (u_phy.log[i]) begin
      if (u_phy.log[i].kind == 1 && u_phy.log[i].time_ns >= from_ns && u_phy.log[i].time_ns < to_ns)
        times.push_back(u_phy.log[i].time_ns);
    end
    $display("refresh across ENABLE pauses, %s: %0d REF in %0.1f x tREFI", what, times.size() - 1,
             (to_ns - from_ns) / interval_ns);

    // the end stands for a REF in the gap and pair checks, and not in the count ahead
    times.push_back(to_ns);
    for (int i = 0; i + 1 < times.size(); i++) begin
      if ((times[i + 1] - times[i]) / interval_ns > longest) longest = (times[i + 1] - times[i]) / interval_ns;
      for (int j = i + 1; j < times.size(); j++) begin
        real elapsed = (times[j] - times[i]) / interval_ns;
        if (real'(j - i) < elapsed - 8.0 && behind == 0) begin
          behind = j - i;
          fail($sformatf("refresh across ENABLE pauses, %s: %0d REF in %0.1f x tREFI from %0.1f ns, more than eight behind",
                         what, j - i - (j == times.size() - 1), elapsed, times[i]));
        end
        if (j < times.size() - 1 && real'(j - i) > elapsed + 8.0 && ahead == 0) begin
          ahead = j - i;
          fail($sformatf("refresh across ENABLE pauses, %s: %0d REF in %0.1f x tREFI from %0.1f ns, more than eight ahead",
                         what, j - i, elapsed, times[i]));
        end
      end
    end
    if (longest > 9.0)
      fail($sformatf("refresh across ENABLE pauses, %s: no REF for %0.1f x tREFI, at most 9 allowed", what, longest));
  endfunction

  // Pauses of ENABLE with reads streaming from all four ports and a tREFI of 100 core cycles. In
  // the first pattern each enabled stretch is shorter than tREFI, in the second each pause lasts
  // four tREFI. The refresh interval keeps running through a pause, so every REF that falls due
  // is issued, the one of a pause after ENABLE returns.
  task automatic refresh_across_pauses();
    localparam int INTERVAL = 400;
    real interval_ns = (INTERVAL / 4) * 2.0 * period_ns;
    int pauses[2] = '{12, 3};
    real enabled_ns[2] = '{600.0, 1000.0};
    real paused_ns[2] = '{10 * 2.0 * period_ns, 4.0 * interval_ns};
    realtime from_ns;
    int refreshes;
    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
    apb_write(TIMING2, {16'(fault == "refresh_ahead" ? INTERVAL / 4 : INTERVAL), 8'd43, 4'b0, 4'd3});
    apb_write(CTRL, CTRL_RUN);
    u_phy.keep_log = 1;
    u_phy.log.delete();
    streaming = '{1, 1, 1, 1};
    for (int p = 0; p < 4; p++) begin
      automatic int port = p;
      fork
        stream(port, 0, {5'b0, 13'd6, 3'(port), 11'b0}, 2048, 16, 4'(port), 4'd0, 2);
      join_none
    end
    foreach (pauses[pattern]) begin
      refreshes = u_phy.refreshes;
      while (u_phy.refreshes == refreshes) @(posedge clk_mem);
      from_ns = refresh_after($realtime - 4.0 * period_ns, 1);
      for (int n = 0; n < pauses[pattern]; n++) begin
        #(enabled_ns[pattern]);
        apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
        #(paused_ns[pattern]);
        apb_write(CTRL, CTRL_RUN);
      end
      #(enabled_ns[pattern]);
      judge_refresh(from_ns, $realtime, interval_ns, pattern == 0 ? "enabled stretches below tREFI" : "pauses of four tREFI");
    end
    streaming = '{0, 0, 0, 0};
    wait_idle(20000.0);
    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
    apb_write(TIMING2, {16'd2600, 8'd43, 4'b0, 4'd3});
    apb_write(CTRL, CTRL_RUN);
  endtask

  // a read hit and a write hit of two clients that pass DIR_LIMIT together when their row opens
  task automatic expired_opposite_hits();
    axi_burst opener;
    axi_burst reader;
    axi_burst writer;
    realtime act_ns;
    realtime last_ns = -1.0;
    wait_idle(40000.0);
    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);

    // tRCD of 3 core cycles and the longest tRAS and tRP, so that both bursts wait as misses for
    // the row and then as hits for tRCD, past a DIR_LIMIT of 1
    apb_write(TIMING0, {2'b0, 6'd63, 2'b0, 6'd63, 2'b0, 6'd60, 2'b0, 6'd14});
    apb_write(DIR, 32'd1);
    apb_write(CTRL, CTRL_RUN & ~CTRL_REFRESH);
    u_phy.keep_log = 1;
    for (int trial = 0; trial < 4; trial++) begin
      int row = 200 + trial;
      opener = make_burst(3, 0, {5'b0, 13'(100 + trial), 3'd5, 11'b0}, 1, 3, BURST_INCR, 4'd1, 4'd0, 1);
      push(opener);
      while (command_time(3, 5, 100 + trial, 0, $realtime - 1000.0) < 0.0 && !opener.done) @(posedge clk_fab_out);
      reader = make_burst(1, 0, {5'b0, 13'(row), 3'd5, 11'b0}, 4, 3, BURST_INCR, 4'd2, 4'd0, 1);
      writer = make_burst(2, 1, {5'b0, 13'(row), 3'd5, 7'd8, 4'b0}, 4, 3, BURST_INCR, 4'd4, 4'd0, 1);
      if (trial % 2 == 0) begin
        push(reader);
        push(writer);
      end else begin
        push(writer);
        push(reader);
      end
      wait_done(reader, 5000.0);
      wait_done(writer, 5000.0);
      wait_done(opener, 5000.0);
      act_ns = command_time(3, 5, row, 0, opener.request_time);
      if (act_ns < 0.0) begin
        fail($sformatf("no ACT to row %0d", row));
        continue;
      end

      // the writer's data take four clk_fab_out cycles and the enqueue a few core cycles more
      if (reader.request_time + 6.0 * 2.0 * period_ns > act_ns || writer.request_time + 200.0 > act_ns)
        fail($sformatf("the row opened at %0.1f ns before both bursts were queued", act_ns));

      // tRCD, two columns of each direction, one turnaround and the setting and release of the block
      for (int column = 0; column < 2; column++) begin
        realtime read_ns = command_time(5, 5, row, column, act_ns);
        realtime write_ns = command_time(4, 5, row, 8 + column, act_ns);
        if (read_ns < 0.0 || write_ns < 0.0) fail($sformatf("column %0d of row %0d not found on the DFI", column, row));
        if (read_ns > last_ns) last_ns = read_ns;
        if (write_ns > last_ns) last_ns = write_ns;
      end
      if (error_count() == 0) $display("read and write hits past DIR_LIMIT: last column %0.1f core cycles after the ACT",
               core_cycles(act_ns, last_ns));
      if (core_cycles(act_ns, last_ns) > 24.0)
        fail($sformatf("read and write hits past DIR_LIMIT took %0.1f core cycles after their ACT", core_cycles(act_ns, last_ns)));
      last_ns = -1.0;
    end
    wait_idle(20000.0);
  endtask

  // read hits of quantum-16 clients lock out the write hits of the turn client
  task automatic lock_against_filler(input int writer_quantum);
    int start_done[4];
    longint start_columns;
    realtime start_ns;
    realtime previous_ns;
    real longest = 0.0;
    bring_up();
    apb_write(QUANTUM + 12'h00, 32'd16);
    apb_write(QUANTUM + 12'h08, 32'(writer_quantum));
    apb_write(QUANTUM + 12'h10, 32'd16);
    apb_write(DIR, 32'd4);
    u_phy.keep_log = 1;
    streaming = '{1, 1, 1, 0};
    fork
      stream(0, 0, {5'b0, 13'd50, 3'd2, 11'b0}, 2048, 32, 4'd0, 4'd0, 2);
      stream(1, 1, {5'b0, 13'd51, 3'd1, 11'b0}, 2048, 32, 4'd1, 4'd0, 2);
      stream(2, 0, {5'b0, 13'd52, 3'd3, 11'b0}, 2048, 32, 4'd2, 4'd0, 2);
    join_none
    #1000;
    start_ns = $realtime;
    start_columns = u_phy.columns_issued;
    for (int p = 0; p < 3; p++) start_done[p] = reads_done[p] + writes_done[p];
    #8000;

    // the turn passes, so no client waits for long and nothing stops
    previous_ns = start_ns;
    foreach (u_phy.log[i]) begin
      if (u_phy.log[i].time_ns < start_ns || u_phy.log[i].kind < 4) continue;
      if (core_cycles(previous_ns, u_phy.log[i].time_ns) > longest) longest = core_cycles(previous_ns, u_phy.log[i].time_ns);
      previous_ns = u_phy.log[i].time_ns;
    end
    if (core_cycles(previous_ns, $realtime) > longest) longest = core_cycles(previous_ns, $realtime);
    $display("write quantum %0d against read quanta of 16: %0d columns, bursts done %0d %0d %0d, longest gap %0.1f core cycles",
             writer_quantum, u_phy.columns_issued - start_columns, reads_done[0] + writes_done[0] - start_done[0],
             reads_done[1] + writes_done[1] - start_done[1], reads_done[2] + writes_done[2] - start_done[2], longest);
    for (int p = 0; p < 3; p++) begin
      if (reads_done[p] + writes_done[p] - start_done[p] < 4)
        fail($sformatf("port %0d completed %0d bursts under the read lock, write quantum %0d", p,
                       reads_done[p] + writes_done[p] - start_done[p], writer_quantum));
    end
    if (longest > 64.0) fail($sformatf("no column command for %0.1f core cycles under the read lock", longest));
    streaming = '{0, 0, 0, 0};
    wait_idle(20000.0);
  endtask

  // Six clients stream reads and writes at once, more than the DRAM can serve, and a reader with a
  // small quantum Q competes with them on a bank of its own. Its deficit is at most 2 x Q when the
  // turn reaches it, the turn leaves it below 16, and as a filler it stops at -Q, so it issues at
  // most 3 x Q / 16 columns between two visits of the turn. The others keep hits waiting, so the
  // turn passes through them between two such visits and no run of the reader's columns is longer.
  // Ports 0, 1 and 3 each carry a reader and a writer of equal quanta on banks 2p and 2p + 1, and
  // with both pending a port enqueues them in turn, so neither direction falls below two thirds of
  // the other.
  task automatic quantum_shares();
    localparam int SMALL = 32;
    realtime start_ns;
    int small_columns = 0;
    int columns = 0;
    int run = 0;
    int longest = 0;
    int bank_columns[8] = '{default: 0};
    wait_idle(20000.0);
    for (int c = 0; c < 8; c++) apb_write(QUANTUM + 12'(4 * c), c == 5 ? 32'(SMALL) : 32'd256);
    u_phy.keep_log = 1;
    streaming = '{1, 1, 1, 1};
    fork
      stream(0, 0, {5'b0, 13'd80, 3'd0, 11'b0}, 2048, 128, 4'd0, 4'd0, 2);
      stream(0, 1, {5'b0, 13'd81, 3'd1, 11'b0}, 2048, 128, 4'd8, 4'd15, 2);
      stream(1, 0, {5'b0, 13'd82, 3'd2, 11'b0}, 2048, 128, 4'd1, 4'd0, 2);
      stream(1, 1, {5'b0, 13'd83, 3'd3, 11'b0}, 2048, 128, 4'd9, 4'd15, 2);
      stream(2, 0, {5'b0, 13'd85, 3'd5, 11'b0}, 2048, 128, 4'd10, 4'd15, 2);
      stream(3, 0, {5'b0, 13'd86, 3'd6, 11'b0}, 2048, 128, 4'd3, 4'd0, 2);
      stream(3, 1, {5'b0, 13'd87, 3'd7, 11'b0}, 2048, 128, 4'd11, 4'd15, 2);
    join_none
    #2000;
    start_ns = $realtime;
    #8000;
    foreach (u_phy.log[i]) begin
      if (u_phy.log[i].time_ns < start_ns || u_phy.log[i].kind < 4) continue;
      columns++;
      bank_columns[u_phy.log[i].bank]++;
      if (u_phy.log[i].bank == 5) begin
        small_columns++;
        run++;
        if (run > longest) longest = run;
      end else run = 0;
    end
    streaming = '{0, 0, 0, 0};
    $display("quantum %0d against six of 256: %0d of %0d columns, at most %0d in a row", SMALL, small_columns, columns,
             longest);
    $display("columns per bank %p", bank_columns);
    for (int p = 0; p < 4; p++) begin
      if (p == 2) continue;
      if (3 * bank_columns[2 * p] < 2 * bank_columns[2 * p + 1] || 3 * bank_columns[2 * p + 1] < 2 * bank_columns[2 * p])
        fail($sformatf("port %0d issued %0d read and %0d write columns with both streams pending", p, bank_columns[2 * p],
                       bank_columns[2 * p + 1]));
    end
    if (longest > 3 * SMALL / 16)
      fail($sformatf("%0d columns in a row of a client with quantum %0d, at most %0d", longest, SMALL, 3 * SMALL / 16));
    wait_idle(40000.0);
    for (int c = 0; c < 8; c++) apb_write(QUANTUM + 12'(4 * c), 32'd256);
  endtask

  // Client 5 with a quantum of 24 and client 0 with 16 read from rows that wait for a long tRCD,
  // so both hold hits in every turn. A turn adds 24 to a carry of 0 or 8, which leaves client 5
  // alternately one and two columns, and client 0 one.
  task automatic odd_quantum();
    axi_burst first = make_burst(0, 0, {5'b0, 13'd500, 3'd0, 11'b0}, 64, 3, BURST_INCR, 4'd0, 4'd0, 1);
    axi_burst second = make_burst(2, 0, {5'b0, 13'd501, 3'd5, 11'b0}, 64, 3, BURST_INCR, 4'd10, 4'd15, 1);
    int runs[$];
    int run = 0;
    int left[2] = '{32, 32};
    int uneven = 0;
    wait_idle(20000.0);
    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
    apb_write(TIMING0, {2'b0, 6'd20, 2'b0, 6'd15, 2'b0, 6'd5, 2'b0, 6'd63});
    apb_write(QUANTUM, 32'd16);
    apb_write(QUANTUM + 12'h14, 32'd24);
    apb_write(CTRL, CTRL_RUN & ~CTRL_REFRESH);
    u_phy.keep_log = 1;
    u_phy.log.delete();
    push(first);
    push(second);
    wait_done(first, 5000.0);
    wait_done(second, 5000.0);

    // reads of client 5 between two reads of client 0, while both still have reads
    foreach (u_phy.log[i]) begin
      if (u_phy.log[i].kind != 5 || left[0] == 0 || left[1] == 0) continue;
      if (u_phy.log[i].bank == 5) begin
        left[1]--;
        run++;
      end else begin
        left[0]--;
        if (left[0] < 31) runs.push_back(run);
        run = 0;
      end
    end
    $display("quantum 24 against 16: reads of client 5 between those of client 0 %p", runs);
    if (runs.size() < 8) fail($sformatf("only %0d turns of client 5 while both clients had reads", runs.size()));

    // the first turns start from whatever deficits the turn passes left while the queues filled
    for (int n = 3; n < runs.size(); n++) begin
      if (runs[n] + runs[n - 1] != 3 || runs[n] * runs[n - 1] != 2) uneven++;
    end
    if (uneven > 0)
      fail($sformatf("client 5 with quantum 24 did not alternate one and two reads in %0d pairs of turns", uneven));
    wait_idle(20000.0);
    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
    apb_write(TIMING0, 32'h140F0505);
    apb_write(QUANTUM, 32'd256);
    apb_write(QUANTUM + 12'h14, 32'd256);
    apb_write(CTRL, CTRL_RUN);
  endtask

  // Writes of one client and then seven reads of another, in window slots 0 to 6, wait as misses
  // while an opener streams hits to another row of the bank. After the ACT every head is urgent at
  // DIR_LIMIT 1, so blocks of the two directions alternate, each owned by the one head of each
  // client. A block ends in the P0 after its owner's, and the direction can issue once more in that
  // P0, so no direction gives more than three columns in a row until the reads are done.
  task automatic urgent_alternation(input int reader, input int writer, input int opening);
    int row = 510 + reader;
    axi_burst opener = make_burst(opening / 2, 0, {5'b0, 13'(row - 1), 3'd6, 11'b0}, 64, 3, BURST_INCR, 4'd7,
                                  opening % 2 ? 4'd15 : 4'd0, 1);
    axi_burst writes = make_burst(writer / 2, 1, {5'b0, 13'(row), 3'd6, 7'd32, 4'b0}, 48, 3, BURST_INCR, 4'd0,
                                  writer % 2 ? 4'd15 : 4'd0, 1);
    axi_burst reads = make_burst(reader / 2, 0, {5'b0, 13'(row), 3'd6, 11'b0}, 14, 3, BURST_INCR, 4'd6,
                                 reader % 2 ? 4'd15 : 4'd0, 1);
    realtime start_ns = $realtime;
    realtime act_ns;
    string pattern = "";
    int reads_left = 7;
    int run = 0;
    int longest = 0;

    push(opener);
    while (command_time(3, 6, row - 1, 0, start_ns) < 0.0 && !opener.done) @(posedge clk_fab_out);
    push(writes);
    repeat (8) @(posedge clk_fab_out);
    push(reads);
    wait_done(opener, 5000.0);
    wait_done(reads, 5000.0);
    wait_done(writes, 5000.0);
    act_ns = command_time(3, 6, row, 0, start_ns);
    foreach (u_phy.log[i]) begin
      if (u_phy.log[i].time_ns < act_ns || u_phy.log[i].kind < 4 || u_phy.log[i].bank != 6 || reads_left == 0) continue;
      pattern = {pattern, u_phy.log[i].kind == 5 ? "R" : "W"};
      if (pattern.len() > 1 && pattern[pattern.len() - 1] != pattern[pattern.len() - 2]) run = 0;
      run++;
      if (run > longest) longest = run;
      if (u_phy.log[i].kind == 5) reads_left--;
    end
    $display("urgent reads of client %0d against writes of client %0d: %s", reader, writer, pattern);
    if (act_ns < 0.0) fail($sformatf("no ACT to row %0d of bank 6", row));
    else if (reads.request_time + 20.0 * 2.0 * period_ns > act_ns)
      fail($sformatf("the row opened at %0.1f ns before the reads of client %0d were queued", act_ns, reader));
    else if (reads_left > 0) fail($sformatf("%0d reads of client %0d not found after the ACT", reads_left, reader));
    else if (longest > 3)
      fail($sformatf("%0d columns of one direction in a row while clients %0d and %0d held urgent hits", longest,
                     reader, writer));
  endtask

  // tRAS and tRC of 63 hold the misses, and the largest AGE_LIMIT keeps them from closing the opener's row
  task automatic urgent_slots();
    wait_idle(20000.0);
    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
    apb_write(TIMING0, {2'b0, 6'd63, 2'b0, 6'd63, 2'b0, 6'd60, 2'b0, 6'd5});
    apb_write(AGE, {12'b0, 4'd4, 16'hFFFF});
    apb_write(DIR, 32'd1);
    apb_write(CTRL, CTRL_RUN & ~CTRL_REFRESH);
    u_phy.keep_log = 1;
    urgent_alternation(6, 4, 3);
    urgent_alternation(2, 0, 5);
    wait_idle(20000.0);
    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
    apb_write(TIMING0, 32'h140F0505);
    apb_write(AGE, {12'b0, 4'd4, 16'd256});
    apb_write(DIR, 32'd64);
    apb_write(CTRL, CTRL_RUN);
  endtask

  // every bank precharged by one REF, with refresh off again afterwards
  task automatic close_banks();
    int done_before = u_phy.refreshes;
    apb_write(CTRL, CTRL_RUN);
    while (u_phy.refreshes == done_before) #100;
    apb_write(CTRL, CTRL_RUN & ~CTRL_REFRESH);
  endtask

  // A filler read inside [from_ns, to_ns] breaks the fill direction while the turn client's oldest
  // issuable hit is a write. The window is given in DFI times of the filler's read.
  task automatic fill_window(input axi_burst filler, input realtime from_ns, input realtime to_ns, input string what);
    realtime read_ns = command_time(5, int'(filler.address[13:11]), int'(filler.address[26:14]),
                                    int'(filler.address[10:4]), filler.request_time);
    // the filler's read enters the window 3 core cycles after its AR handshake
    if (filler.request_time + 3.0 * 2.0 * period_ns > to_ns)
      fail($sformatf("%s: the filler's read came after the write had issued, so nothing was checked", what));
    else if (read_ns < 0.0) fail($sformatf("%s: the filler's read not found on the DFI", what));
    else if (read_ns >= from_ns && read_ns <= to_ns)
      fail($sformatf("%s: filler read at %0.1f ns while the turn client's write waits (%0.1f to %0.1f ns)", what,
                     read_ns, from_ns, to_ns));
    else $display("%s: filler read %0.1f core cycles after the write's window opened", what,
                  core_cycles(from_ns, read_ns));
  endtask

  // Client 3 holds the turn with one read hit, in window slot 0, which waits for tRCD. An overdue
  // miss of client 6 marks the bank closing, so client 3 has no issuable hit and no row command in
  // progress, and the turn passes at once to client 4, whose only entry is a write that waits for
  // tRCD. Until that write has issued, the read of client 0 may not fill. The turn passes in the P0
  // after the closing mark, which is at or before the P0 of the PRE.
  task automatic turn_at_closing(input int bank, input int delay);
    int row = 40 + bank;
    axi_burst held = make_burst(1, 0, {5'b0, 13'(row), 3'(bank), 11'b0}, 2, 3, BURST_INCR, 4'd12, 4'd15, 1);
    axi_burst next = make_burst(2, 1, {5'b0, 13'(row), 3'(bank + 1), 11'b0}, 2, 3, BURST_INCR, 4'd4, 4'd0, 1);
    axi_burst overdue = make_burst(3, 1, {5'b0, 13'(row + 1), 3'(bank), 11'b0}, 2, 3, BURST_INCR, 4'd6, 4'd0, 1);
    axi_burst filler = make_burst(0, 0, {5'b0, 13'd10, 3'd0, 7'(bank + delay), 4'b0}, 2, 3, BURST_INCR, 4'd0, 4'd0, 1);
    realtime start_ns = $realtime;
    realtime precharge_ns;
    realtime activate_ns = -1.0;
    realtime write_ns;
    string what = $sformatf("turn passing at an age closing, bank %0d", bank);
    push(held);
    push(next);
    @(posedge clk_fab_out);
    push(overdue);

    // the filler's read arrives about when the held row closes
    while (command_time(3, bank, row, 0, start_ns) < 0.0 && $realtime < start_ns + 2000.0) @(posedge clk_fab_out);
    repeat (delay) @(posedge clk_fab_out);
    push(filler);
    wait_done(held, 5000.0);
    wait_done(next, 5000.0);
    wait_done(overdue, 5000.0);
    wait_done(filler, 5000.0);
    precharge_ns = command_time(2, bank, row, 0, start_ns);
    activate_ns = command_time(3, bank + 1, row, 0, start_ns);
    write_ns = command_time(4, bank + 1, row, 0, start_ns);
    if (precharge_ns < 0.0 || activate_ns < 0.0 || write_ns < 0.0) begin
      fail($sformatf("%s: PRE, ACT or WR not found on the DFI", what));
      return;
    end
    if (command_time(5, bank, row, 0, start_ns) < precharge_ns)
      fail($sformatf("%s: client 3's read issued before its row closed, so nothing was checked", what));
    fill_window(filler, precharge_ns > activate_ns + 1.0 * 2.0 * period_ns ? precharge_ns + 1.25 * 2.0 * period_ns
                                                                             : activate_ns + 2.25 * 2.0 * period_ns,
                write_ns - 0.75 * 2.0 * period_ns, what);
  endtask

  // Client 2's oldest issuable hit is a write in window slot 6, with a younger hit in slot 1. Six
  // reads fill slots 0 to 5 and the write slot 6, the first two reads issue, and a two-column read
  // that crosses into the next bank refills slots 0 and 1. Its first column waits behind the write in
  // the write's bank, the second in the next bank is a hit while the write waits for tRCD. The turn
  // stays with client 2 throughout, so until the write has issued the read of client 0 may not fill.
  task automatic oldest_write_slot(input int bank, input int delay);
    axi_burst reads = make_burst(1, 0, {5'b0, 13'd30, 3'(bank), 7'd125, 4'b0}, 12, 3, BURST_INCR, 4'd2, 4'd0, 1);
    axi_burst write = make_burst(1, 1, {5'b0, 13'd31, 3'(bank), 11'b0}, 2, 3, BURST_INCR, 4'd2, 4'd0, 1);
    axi_burst younger = make_burst(1, 0, {5'b0, 13'd31, 3'(bank), 7'd127, 4'b0}, 4, 3, BURST_INCR, 4'd2, 4'd0, 1);
    axi_burst filler = make_burst(0, 0, {5'b0, 13'd10, 3'd0, 7'(32 + bank + delay), 4'b0}, 2, 3, BURST_INCR, 4'd0,
                                  4'd0, 1);
    realtime start_ns = $realtime;
    realtime activate_ns = -1.0;
    realtime write_ns;
    realtime last_read_ns = -1.0;
    string what = $sformatf("oldest issuable write in slot 6, bank %0d", bank);
    push(reads);
    repeat (6) @(posedge clk_fab_out);
    push(write);
    repeat (6) @(posedge clk_fab_out);
    push(younger);
    while (activate_ns < 0.0 && $realtime < start_ns + 3000.0) begin
      @(posedge clk_fab_out);
      activate_ns = command_time(3, bank, 31, 0, start_ns);
    end
    repeat (delay) @(posedge clk_fab_out);
    push(filler);
    wait_done(reads, 5000.0);
    wait_done(write, 5000.0);
    wait_done(younger, 5000.0);
    wait_done(filler, 5000.0);
    write_ns = command_time(4, bank, 31, 0, start_ns);
    for (int n = 0; n < 6; n++) begin
      realtime read_ns = command_time(5, n < 3 ? bank : bank + 1, 30, n < 3 ? 125 + n : n - 3, start_ns);
      if (read_ns > last_read_ns) last_read_ns = read_ns;
    end
    if (activate_ns < 0.0 || write_ns < 0.0 || last_read_ns < 0.0) begin
      fail($sformatf("%s: ACT, WR or the first reads not found on the DFI", what));
      return;
    end
    if (last_read_ns > activate_ns + 1.5 * 2.0 * period_ns)
      fail($sformatf("%s: the first reads were still waiting when the write's row opened", what));
    fill_window(filler, activate_ns + 2.25 * 2.0 * period_ns, write_ns - 0.75 * 2.0 * period_ns, what);
  endtask

  // fill direction at the edges of a turn, with tRCD and tRP of 16 core cycles to hold the hits
  task automatic fill_direction_edges();
    axi_burst opener;
    wait_idle(40000.0);
    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
    apb_write(TIMING2, {16'd404, 8'd43, 4'b0, 4'd3});
    apb_write(AGE, {12'b0, 4'd4, 16'd4});
    apb_write(DIR, 32'd0);
    apb_write(CTRL, CTRL_RUN);
    u_phy.keep_log = 1;
    for (int group = 0; group < 2; group++) begin
      close_banks();
      if (group == 0) begin
        apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE & ~CTRL_REFRESH);
        apb_write(TIMING0, {2'b0, 6'd63, 2'b0, 6'd15, 2'b0, 6'd63, 2'b0, 6'd63});
        apb_write(CTRL, CTRL_RUN & ~CTRL_REFRESH);
      end
      u_phy.log.delete();

      // the filler's row, open and past tRCD
      opener = make_burst(0, 0, {5'b0, 13'd10, 3'd0, 11'b0}, 2, 3, BURST_INCR, 4'd0, 4'd0, 1);
      push(opener);
      wait_done(opener, 5000.0);
      wait_idle(20000.0);
      for (int trial = 0; trial < 3; trial++) begin
        if (group == 0) turn_at_closing(2 + 2 * trial, 1 + trial);
        else oldest_write_slot(2 + 2 * trial, 1 + trial);
        wait_idle(20000.0);
      end
    end
    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
    apb_write(TIMING0, 32'h140F0505);
    apb_write(TIMING2, {16'd2600, 8'd43, 4'b0, 4'd3});
    apb_write(AGE, {12'b0, 4'd4, 16'd256});
    apb_write(DIR, 32'd64);
    apb_write(CTRL, CTRL_RUN);
  endtask

  // two streaming writers against one reader, and DIR_LIMIT against a client's own writes
  task automatic test_fill_direction();
    realtime start_ns;
    longint start_reads;
    longint start_columns;
    longint reads;
    longint columns;
    int start_bursts;
    bring_up();
    streaming = '{1, 1, 1, 0};
    fork
      stream(0, 1, {5'b0, 13'd10, 3'd0, 11'b0}, 32'h8000, 128, 4'd0, 4'd0, 2);
      stream(2, 1, {5'b0, 13'd20, 3'd4, 11'b0}, 32'h8000, 128, 4'd2, 4'd0, 2);
      stream(1, 0, {5'b0, 13'd30, 3'd2, 11'b0}, 32'h8000, 128, 4'd1, 4'd0, 2);
    join_none
    #3000;
    start_ns = $realtime;
    start_reads = u_phy.reads_issued;
    start_columns = u_phy.columns_issued;
    start_bursts = reads_done[1];
    #20000;
    reads = u_phy.reads_issued - start_reads;
    columns = u_phy.columns_issued - start_columns;
    $display("reader %0d of %0d columns, %0.1f%% of peak in all", reads, columns,
             100.0 * real'(columns) / core_cycles(start_ns, $realtime));
    if (real'(reads) < 0.2 * real'(columns)) fail($sformatf("reader got %0d of %0d columns", reads, columns));
    if (reads_done[1] - start_bursts < 4) fail("reader completed fewer than four bursts");
    streaming = '{0, 0, 0, 0};
    wait_idle(40000.0);

    // the read of a client that also streams writes completes while the writes go on
    streaming = '{1, 0, 0, 1};
    fork
      stream(3, 1, {5'b0, 13'd40, 3'd5, 11'b0}, 32'h4000, 32, 4'd6, 4'd0, 3);
      stream(0, 1, {5'b0, 13'd41, 3'd3, 11'b0}, 32'h4000, 32, 4'd0, 4'd0, 3);
    join_none
    #2000;
    for (int trial = 0; trial < 3; trial++) begin
      axi_burst probe = make_burst(3, 0, {5'b0, 13'(42 + trial), 3'd6, 11'b0}, 16, 3, BURST_INCR, 4'd5, 4'd0, 1);
      int writes_before = writes_done[3];
      push(probe);
      wait_done(probe, 4000.0);
      if (writes_done[3] == writes_before) fail("the client's writes stopped while its read waited");
      #500;
    end
    streaming = '{0, 0, 0, 0};
    wait_idle(40000.0);

    // findings of the pick-pipeline model
    expired_opposite_hits();
    lock_against_filler(16);
    lock_against_filler(256);
    quantum_shares();
    odd_quantum();
    urgent_slots();
    fill_direction_edges();
  endtask

  // copy on one port with source and destination 16 KB apart in one bank
  task automatic test_copy_16k();
    logic [31:0] source = {5'b0, 13'd20, 3'd4, 11'b0};
    logic [31:0] destination = source + 32'h4000;
    axi_burst reads[$];
    axi_burst writes[$];
    realtime start_ns;
    realtime end_ns;
    real percent;
    int issued = 0;
    int copied = 0;
    bring_up();
    start_ns = $realtime;
    while (copied < 32) begin
      if (issued < 32 && issued - copied < 4) begin
        reads.push_back(make_burst(2, 0, source + 256 * issued, 32, 3, BURST_INCR, 4'd5, 4'd0, 1));
        push(reads[$]);
        issued++;
      end
      if (reads[copied].done) begin
        axi_burst write = make_burst(2, 1, destination + 256 * copied, 32, 3, BURST_INCR, 4'd6, 4'd0, 1);
        foreach (write.data[n]) write.data[n] = reads[copied].read_data[n];
        writes.push_back(write);
        push(write);
        copied++;
      end
      @(posedge clk_fab_out);
      if ($realtime - start_ns > 100000.0) begin
        fail("copy stalled");
        break;
      end
    end
    foreach (writes[i]) wait_done(writes[i], 20000.0);
    end_ns = $realtime;
    percent = 100.0 * (32.0 * 256.0) / ((end_ns - start_ns) / (4.0 * period_ns) * 8.0);
    $display("copy of 8 KB in %0.0f ns, %0.1f%% of the port's rate", end_ns - start_ns, percent);
    // one row change per column: a read and write pair takes 14 core cycles at the reset timings
    if (percent < 28.5) fail($sformatf("copy at %0.1f%% of the port's rate, below 28.5%%", percent));

    // the copy reads back equal to its source
    for (int block = 0; block < 4; block++) begin
      axi_burst check = make_burst(2, 0, destination + 2048 * block, 256, 3, BURST_INCR, 4'd5, 4'd0, 1);
      push(check);
      wait_done(check, 20000.0);
      for (int n = 0; n < 256; n++) begin
        if (check.read_data[n] != reads[8 * block + n / 32].read_data[n % 32]) begin
          fail($sformatf("copy differs at 0x%08h", destination + 2048 * block + 8 * n));
          break;
        end
      end
    end
    wait_idle(20000.0);
    read_to_precharge();
    activate_window();
    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
    apb_write(AGE, {12'b0, 4'd4, 16'd64});
    apb_write(DIR, 32'd0);
    for (int c = 0; c < 8; c++) apb_write(QUANTUM + 12'(4 * c), c == 4 || c == 6 ? 32'd16 : 32'd256);
    apb_write(CTRL, CTRL_RUN & ~CTRL_REFRESH);
    u_phy.keep_log = 1;
    streaming = '{1, 1, 1, 1};
    fork
      stream(2, 0, {5'b0, 13'd310, 3'd4, 11'b0}, 2048, 128, 4'd2, 4'd0, 2);
      stream(3, 0, {5'b0, 13'd300, 3'd5, 11'b0}, 1024, 128, 4'd3, 4'd0, 2);
      stream(2, 1, {5'b0, 13'd330, 3'd7, 11'b0}, 2048, 128, 4'd10, 4'd15, 2);
      stream(3, 1, {5'b0, 13'd331, 3'd0, 11'b0}, 2048, 128, 4'd11, 4'd15, 2);
      stream(0, 0, {5'b0, 13'd332, 3'd1, 11'b0}, 2048, 128, 4'd0, 4'd0, 2);
      stream(1, 0, {5'b0, 13'd333, 3'd2, 11'b0}, 2048, 128, 4'd1, 4'd0, 2);
    join_none
    #2000;
    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE & ~CTRL_REFRESH);
    apb_write(TIMING0, {2'b0, 6'd63, 2'b0, 6'd44, 2'b0, 6'd5, 2'b0, 6'd60});
    apb_write(CTRL, CTRL_RUN & ~CTRL_REFRESH);
    for (int gap = 0; gap < 4; gap++) window_order(3, 2, gap);
    for (int gap = 0; gap < 2; gap++) window_order(1, 4, gap);
    streaming = '{0, 0, 0, 0};
    for (int c = 0; c < 8; c++) apb_write(QUANTUM + 12'(4 * c), 32'd256);
    wait_idle(40000.0);
    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
    apb_write(TIMING0, 32'h140F0505);
    apb_write(AGE, {12'b0, 4'd4, 16'd256});
    apb_write(DIR, 32'd64);
    apb_write(CTRL, CTRL_RUN);
  endtask

  // Same-bank order in a client's window. Helpers keep row 310 of bank 4 and row 300 of bank 5 open
  // with waiting hits, so the client's misses to rows 311 of both banks wait for AGE_LIMIT. The
  // client first fills its lowest window slots with such misses, then a column to bank 6 takes the
  // next slot, and a burst of further misses ends in bank 5 one or more slots higher. tRCD is raised
  // and each gap reads a new row of bank 6, so that the bank 6 column is still waiting when that burst
  // arrives. Once it has issued, a read of the open row of bank 5 takes its slot and must still wait
  // for the older miss of its bank. The model holds each client's reads of a bank to their AR order.
  // The port's own stream is held meanwhile, since its long bursts would otherwise keep the client's
  // bursts at the AR channel until the slots below had issued.
  task automatic window_order(input int client, input int slot, input int gap);
    axi_burst bursts[$];
    axi_burst behind;
    realtime start_ns;
    int port = client / 2;
    logic [3:0] qos = client % 2 ? 4'd15 : 4'd0;
    logic [3:0] id = 4'(8 * (client % 2) + gap);
    stream_held[port] = 1;
    while (pending(port) != 0) @(posedge clk_fab_out);
    start_ns = $realtime;
    bursts.push_back(make_burst(port, 0, {5'b0, 13'd311, 3'd4, 7'd0, 4'b0}, 2 * slot, 3, BURST_INCR, id, qos, 1));
    bursts.push_back(make_burst(port, 0, {5'b0, 13'(320 + gap), 3'd6, 7'(gap), 4'b0}, 2, 3, BURST_INCR, id, qos, 1));
    bursts.push_back(make_burst(port, 0, {5'b0, 13'd311, 3'd5, 11'b0} - 16 * gap, 2 * gap + 2, 3, BURST_INCR, id, qos, 1));
    foreach (bursts[i]) push(bursts[i]);
    while (command_time(5, 6, 320 + gap, gap, start_ns) < 0.0 && $realtime < start_ns + 5000.0) @(posedge clk_fab_out);
    behind = make_burst(port, 0, {5'b0, 13'd300, 3'd5, 7'(64 + 8 * slot + gap), 4'b0}, 2, 3, BURST_INCR, id, qos, 1);
    push(behind);
    bursts.push_back(behind);
    foreach (bursts[i]) wait_done(bursts[i], 20000.0);
    stream_held[port] = 0;
    #500;
  endtask

  // rows that alternate in one bank with tRTP raised, so each PRE waits for read to PRE alone
  task automatic read_to_precharge();
    localparam int RTP = 11;
    // read to PRE is 4 + tRTP - 2 tCK from offset 2 to offset 0, ceil((4 + tRTP) / 4) core cycles
    // between the two grants, and the PRE leaves the DFI half a cycle less after the read
    localparam int WAIT = (4 + RTP + 3) / 4;
    axi_burst reads[$];
    realtime read_ns[8] = '{default: -1.0};
    real longest = 0.0;
    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
    apb_write(TIMING2, {16'd2600, 8'd43, 4'b0, 4'(RTP)});
    apb_write(CTRL, CTRL_RUN & ~CTRL_REFRESH);
    u_phy.keep_log = 1;
    for (int n = 0; n < 32; n++) begin
      reads.push_back(make_burst(2, 0, {5'b0, 13'(600 + n % 2), 3'(n / 4), 7'(n), 4'b0}, 2, 3, BURST_INCR, 4'd5,
                                 4'd0, 1));
      push(reads[$]);
    end
    foreach (reads[i]) wait_done(reads[i], 10000.0);
    foreach (u_phy.log[i]) begin
      int bank = u_phy.log[i].bank;
      if (u_phy.log[i].time_ns < reads[0].request_time) continue;
      if (u_phy.log[i].kind == 5) read_ns[bank] = u_phy.log[i].time_ns;
      if (u_phy.log[i].kind == 2 && read_ns[bank] >= 0.0) begin
        if (core_cycles(read_ns[bank], u_phy.log[i].time_ns) > longest)
          longest = core_cycles(read_ns[bank], u_phy.log[i].time_ns);
        read_ns[bank] = -1.0;
      end
    end
    $display("read to PRE with tRTP %0d: at most %0.1f core cycles", RTP, longest);
    if (longest == 0.0) fail("no PRE after a read in alternating rows");
    if (longest > real'(WAIT) + 1.0)
      fail($sformatf("PRE %0.1f core cycles after the read, read to PRE needs %0d", longest, WAIT));
    wait_idle(20000.0);
    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
    apb_write(TIMING2, {16'd2600, 8'd43, 4'b0, 4'd3});
    apb_write(CTRL, CTRL_RUN);
  endtask

  // misses to all eight banks from four ports with tFAW raised far above four tRRD
  task automatic activate_window();
    axi_burst misses[$];
    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
    apb_write(TIMING1, {4'b0, 4'd5, 4'b0, 4'd3, 2'b0, 6'd48, 4'b0, 4'd4});
    apb_write(CTRL, CTRL_RUN);
    for (int round = 0; round < 12; round++) begin
      for (int bank = 0; bank < 8; bank++) begin
        misses.push_back(make_burst(bank % 4, 0, {5'b0, 13'(700 + round), 3'(bank), 7'(round), 4'b0}, 2, 3, BURST_INCR,
                                    4'(bank / 4), 4'd0, 1));
        push(misses[$]);
      end
      #($urandom_range(100, 400));
    end
    foreach (misses[i]) wait_done(misses[i], 20000.0);
    wait_idle(20000.0);
    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
    apb_write(TIMING1, {4'b0, 4'd5, 4'b0, 4'd3, 2'b0, 6'd17, 4'b0, 4'd4});
    apb_write(CTRL, CTRL_RUN);
  endtask

  axi_burst overdue_probes[$];

  task automatic miss_rounds(input int port, input int rounds, input int depth);
    axi_burst mine[$];
    for (int round = 0; round < rounds; round++) begin
      axi_burst miss = make_burst(port, port == 2, {5'b0, 13'(100 + 16 * port + round), 3'd3, 7'($urandom_range(127)),
                                  4'b0}, 1, 3, BURST_INCR, 4'(port), 4'd0, 1);
      while (mine.size() >= depth && !mine[mine.size() - depth].done) @(posedge clk_fab_out);
      #($urandom_range(0, 60));
      mine.push_back(miss);
      overdue_probes.push_back(miss);
      push(miss);
    end
    foreach (mine[i]) wait_done(mine[i], 10000.0);
  endtask

  // misses of three clients to one bank whose open row a fourth client keeps hitting
  task automatic overdue_misses();
    localparam int AGE_LIMIT = 8;
    localparam int HIT_LIMIT = 4;
    localparam int ROUNDS = 8;
    int overdue = 0;
    real worst = 0.0;
    realtime previous_column_ns[4] = '{default: 0.0};

    // bound on a miss, in core cycles from its AR or AW handshake, or from the column of the miss
    // ahead of it in its client, to its own column on the DFI. A read enters the window 3 cycles after
    // the handshake, a write 8 cycles later than a read for its two W beats and the write buffer. It
    // is overdue AGE_LIMIT cycles later, exactly for a limit below 32. Overdue misses of the bank are
    // served in rotation over the clients, one row each, and at most four clients hold one, so at
    // most four rows are served before its own: the one in progress and one of each other client.
    // A row takes at most HIT_LIMIT + 11 cycles from its ACT to the next ACT: tRCD 1, HIT_LIMIT + 1
    // columns, the closing mark 1, write to PRE 4, tRP 2 and 2 cycles for the early ACT choice. Its
    // own column follows its ACT after 1 cycle and reaches the DFI 4 cycles after its P0.
    // Refresh and DIR_LIMIT are off to keep them out of the bound.
    localparam int SERVICE = HIT_LIMIT + 11;
    localparam int BOUND = 3 + 8 + AGE_LIMIT + 4 * SERVICE + 1 + 4;

    wait_idle(40000.0);
    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
    apb_write(AGE, {12'b0, 4'(HIT_LIMIT), 16'(AGE_LIMIT)});
    apb_write(DIR, 32'd0);
    apb_write(QUANTUM, 32'd1024);
    apb_write(QUANTUM + 12'h18, 32'd16);
    apb_write(CTRL, CTRL_RUN & ~CTRL_REFRESH);
    u_phy.keep_log = 1;
    streaming[0] = 1;
    fork
      stream(0, 0, {5'b0, 13'd10, 3'd3, 11'b0}, 2048, 128, 4'd0, 4'd0, 2);
    join_none
    #1000;
    fork
      miss_rounds(1, ROUNDS, 3);
      miss_rounds(2, ROUNDS, 3);
      miss_rounds(3, ROUNDS, 1);
    join
    streaming[0] = 0;

    foreach (overdue_probes[i]) begin
      axi_burst miss = overdue_probes[i];
      realtime column_ns = command_time(miss.write ? 4 : 5, 3, int'(miss.address[26:14]), int'(miss.address[10:4]),
                                        miss.request_time);
      real cycles;
      if (column_ns < 0.0) begin
        fail($sformatf("%s not found on the DFI", miss.describe()));
        continue;
      end
      cycles = core_cycles(previous_column_ns[miss.port] > miss.request_time ? previous_column_ns[miss.port]
                                                                             : miss.request_time, column_ns);
      previous_column_ns[miss.port] = column_ns;
      if (cycles > worst) worst = cycles;
      if (cycles > 3 + 8 + AGE_LIMIT) overdue++;
      if (cycles > BOUND) fail($sformatf("%s issued after %0.1f core cycles, bound %0d", miss.describe(), cycles, BOUND));
    end
    $display("%0d misses to an open bank, %0d past AGE_LIMIT, longest %0.1f core cycles, bound %0d",
             overdue_probes.size(), overdue, worst, BOUND);
    if (overdue < overdue_probes.size() / 2) fail($sformatf("only %0d of %0d misses waited past AGE_LIMIT", overdue, overdue_probes.size()));
    wait_idle(40000.0);
    apb_write(AGE, {12'b0, 4'd4, 16'd256});
    apb_write(DIR, 32'd64);
    apb_write(QUANTUM, 32'd256);
    apb_write(QUANTUM + 12'h18, 32'd256);
    apb_write(CTRL, CTRL_RUN);
  endtask

  // a lone miss of one class 0 client against a row whose hits of the other never run out, so only
  // AGE_LIMIT can close it
  task automatic age_against_hits(input int hitter, input int prober, input int bank, input int trials);
    localparam int AGE_LIMIT = 8;
    // The miss enters the window at least 3 core cycles after its AR handshake and is overdue
    // exactly AGE_LIMIT cycles later. Its bank is marked closing in that P0, the PRE is granted in a
    // later P0, and a row command reaches the DFI 3 cycles after its P0.
    localparam int EARLIEST = 3 + AGE_LIMIT + 1 + 3;
    realtime precharge_ns;
    realtime read_ns;

    wait_idle(40000.0);
    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
    apb_write(AGE, {12'b0, 4'd4, 16'(AGE_LIMIT)});
    apb_write(DIR, 32'd0);
    apb_write(QUANTUM + 12'(8 * hitter), 32'd16);
    apb_write(CTRL, CTRL_RUN & ~CTRL_REFRESH);
    u_phy.keep_log = 1;

    // the hitter keeps issuable hits to row 10 waiting: its quantum of 16 gives it one column per
    // round, and six more clients stream to their own banks to make each round long
    streaming = '{1, 1, 1, 1};
    fork
      stream(hitter, 0, {5'b0, 13'd10, 3'(bank), 11'b0}, 2048, 128, 4'(hitter), 4'd0, 2);
      stream(0, 1, {5'b0, 13'd11, 3'(bank ^ 1), 11'b0}, 2048, 128, 4'd8, 4'd15, 2);
      stream(1, 1, {5'b0, 13'd12, 3'd2, 11'b0}, 2048, 128, 4'd9, 4'd15, 2);
      stream(2, 0, {5'b0, 13'd13, 3'd5, 11'b0}, 2048, 128, 4'd2, 4'd0, 2);
      stream(2, 1, {5'b0, 13'd14, 3'd6, 11'b0}, 2048, 128, 4'd10, 4'd15, 2);
      stream(3, 0, {5'b0, 13'd15, 3'd7, 11'b0}, 2048, 128, 4'd3, 4'd0, 2);
      stream(3, 1, {5'b0, 13'd16, 3'd3, 11'b0}, 2048, 128, 4'd11, 4'd15, 2);
    join_none
    #3000;

    for (int trial = 0; trial < trials; trial++) begin
      axi_burst probe = make_burst(prober, 0, {5'b0, 13'(50 + trial), 3'(bank), 7'(trial), 4'b0}, 2, 3, BURST_INCR,
                                   4'd4, 4'd0, 1);
      push(probe);
      wait_done(probe, 8000.0);
      precharge_ns = command_time(2, bank, 10, 0, probe.request_time);
      read_ns = command_time(5, bank, 50 + trial, trial, probe.request_time);
      if (precharge_ns < 0.0 || read_ns < 0.0) begin
        fail($sformatf("miss of port %0d to bank %0d row %0d not served while row 10 streams hits", prober, bank,
                       50 + trial));
        continue;
      end
      $display("miss against streaming hits: PRE after %0.1f, read after %0.1f core cycles",
               core_cycles(probe.request_time, precharge_ns), core_cycles(probe.request_time, read_ns));
      if (core_cycles(probe.request_time, precharge_ns) < real'(EARLIEST))
        fail($sformatf("row with waiting hits closed %0.1f core cycles after a miss arrived, AGE_LIMIT %0d",
                       core_cycles(probe.request_time, precharge_ns), AGE_LIMIT));
      #($urandom_range(300, 900));
    end
    streaming = '{0, 0, 0, 0};
    wait_idle(40000.0);
    apb_write(QUANTUM + 12'(8 * hitter), 32'd256);
    apb_write(AGE, {12'b0, 4'd4, 16'd256});
    apb_write(DIR, 32'd64);
    apb_write(CTRL, CTRL_RUN);
  endtask

  // two slow clients with full windows on two rows of one bank: only AGE_LIMIT and HIT_LIMIT move the row
  task automatic rows_taking_turns(input int first, input int second, input int shared_bank);
    // Each slow client gets one column per round of the eight clients, and a round of six clients
    // with a quantum of 64 lasts at most about 30 core cycles. A row opened by the age limit serves
    // HIT_LIMIT + 1 columns of its client, and the other client's misses are overdue by then, so in
    // 8 us (667 core cycles) each row opens far more often than 4 times. At most 2 more reads follow
    // while the closing mark and P1 catch up.
    localparam int HIT_LIMIT = 1;
    int opened[2] = '{0, 0};
    int longest = 0;
    int count = 0;
    int open_row = -1;
    realtime start_ns;

    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
    apb_write(AGE, {12'b0, 4'(HIT_LIMIT), 16'd8});
    apb_write(DIR, 32'd0);
    for (int c = 0; c < 8; c++) apb_write(QUANTUM + 12'(4 * c), c == first || c == second ? 32'd16 : 32'd64);
    apb_write(CTRL, CTRL_RUN & ~CTRL_REFRESH);
    streaming = '{1, 1, 1, 1};
    for (int c = 0; c < 8; c++) begin
      automatic int client = c;
      automatic bit is_slow = client == first || client == second;
      automatic bit partner_slow = (client ^ 1) == first || (client ^ 1) == second;
      automatic bit write = is_slow ? 0 : partner_slow ? 1 : client % 2;
      automatic int row = client == first ? 20 : client == second ? 21 : 30 + client;
      automatic int bank = is_slow ? shared_bank : client == shared_bank ? first : client;
      fork
        stream(client / 2, write, {5'b0, 13'(row), 3'(bank), 11'b0}, 2048, 128, 4'(client / 2 + 8 * (client % 2)),
               client % 2 ? 4'd15 : 4'd0, 2);
      join_none
    end
    #3000;
    start_ns = $realtime;
    #8000;

    // reads to each row per ACT of the shared bank
    foreach (u_phy.log[i]) begin
      if (u_phy.log[i].time_ns < start_ns || u_phy.log[i].bank != shared_bank) continue;
      if (u_phy.log[i].kind == 3) begin
        open_row = u_phy.log[i].address;
        count = 0;
        if (open_row == 20) opened[0]++;
        if (open_row == 21) opened[1]++;
      end else if (u_phy.log[i].kind == 5 && open_row >= 0) begin
        count++;
        if (count > longest) longest = count;
      end
    end
    $display("clients %0d and %0d on two rows of bank %0d: %0d and %0d ACTs, at most %0d reads per ACT",
             first, second, shared_bank, opened[0], opened[1], longest);
    if (opened[0] < 4 || opened[1] < 4)
      fail($sformatf("clients %0d and %0d on two rows of bank %0d opened them %0d and %0d times in 8 us",
                     first, second, shared_bank, opened[0], opened[1]));
    if (longest > HIT_LIMIT + 3)
      fail($sformatf("%0d reads to a row opened by the age limit, HIT_LIMIT %0d", longest, HIT_LIMIT));
    streaming = '{0, 0, 0, 0};
    wait_idle(60000.0);
    for (int c = 0; c < 8; c++) apb_write(QUANTUM + 12'(4 * c), 32'd256);
  endtask

  // clients waiting for different rows of one bank, past AGE_LIMIT, with a read behind tWTR
  task automatic test_age_limit();
    realtime start_ns;
    longint start_columns;
    int start_done[4];
    real percent;
    bring_up();
    apb_write(AGE, {12'b0, 4'd4, 16'd32});
    streaming = '{1, 1, 1, 1};
    fork
      stream(0, 1, {5'b0, 13'd10, 3'd3, 11'b0}, 2048, 128, 4'd0, 4'd0, 2);
      stream(1, 0, {5'b0, 13'd20, 3'd3, 11'b0}, 2048, 32, 4'd1, 4'd0, 2);
      stream(2, 0, {5'b0, 13'd30, 3'd3, 11'b0}, 2048, 32, 4'd2, 4'd0, 2);
      stream(3, 1, {5'b0, 13'd7, 3'd1, 11'b0}, 2048, 32, 4'd3, 4'd0, 2);
    join_none
    #2000;
    start_ns = $realtime;
    start_columns = u_phy.columns_issued;
    for (int p = 0; p < 4; p++) start_done[p] = reads_done[p] + writes_done[p];
    #20000;
    percent = 100.0 * real'(u_phy.columns_issued - start_columns) / core_cycles(start_ns, $realtime);
    $display("three rows of one bank: %0.1f%% of peak, bursts done %0d %0d %0d %0d", percent,
             reads_done[0] + writes_done[0] - start_done[0], reads_done[1] + writes_done[1] - start_done[1],
             reads_done[2] + writes_done[2] - start_done[2], reads_done[3] + writes_done[3] - start_done[3]);
    for (int p = 0; p < 4; p++) begin
      if (reads_done[p] + writes_done[p] - start_done[p] < 2) fail($sformatf("port %0d starved past the age limit", p));
    end
    if (percent < 25.0) fail($sformatf("throughput collapsed to %0.1f%% of peak", percent));
    streaming = '{0, 0, 0, 0};
    wait_idle(40000.0);
    overdue_misses();
    age_against_hits(0, 1, 0, 6);
    age_against_hits(1, 0, 1, 3);
    rows_taking_turns(0, 3, 0);
    rows_taking_turns(7, 4, 5);
    starved_write();
    hits_after_age_opening();
    apb_write(AGE, {12'b0, 4'd4, 16'd256});
    apb_write(DIR, 32'd64);
    apb_write(CTRL, CTRL_RUN);
  endtask

  // Ports 0 to 2 keep reads and writes to row 0 of one bank waiting, so that row always has issuable
  // hits and only the age limit opens row 1 for the class 1 read of port 3. Each stream keeps to
  // columns of its own, since the read order check cannot tell whose read a shared column was.
  // With AGE_LIMIT 1 the misses to row 0 are overdue at once, so each opening of row 1 serves its
  // overdue column and up to HIT_LIMIT further hits before the bank closes again. The suspension of
  // the age check is kept per bank, so banks 1 to 7 take one setting each with a short read, and
  // bank 0 four settings with a long one.
  task automatic hits_after_age_opening();
    localparam int SETTLE = 200;
    int limits[11] = '{1, 2, 3, 1, 2, 3, 1, 0, 1, 4, 9};
    int stream_bank = -1;
    wait_idle(40000.0);
    u_phy.keep_log = 1;
    foreach (limits[k]) begin
      int bank = k < 7 ? k + 1 : 0;
      axi_burst probe = make_burst(3, 0, {5'b0, 13'd1, 3'(bank), 11'b0}, bank == 0 ? 64 : 16, 3, BURST_INCR,
                                   4'd1, 4'd15, 1);
      realtime start_ns;
      int open_row = -1;
      int columns = 0;
      int openings = 0;
      int longest = 0;

      // The streams move to the next bank only after the old bank's columns have drained, since
      // those wait ahead of the new ones in the same client queues. Outstanding bursts are capped
      // on banks 1 to 7 to keep that drain short.
      if (bank != stream_bank) begin
        if (stream_bank >= 0) begin
          streaming = '{0, 0, 0, 0};
          repeat (2) @(posedge clk_mem);
          wait_idle(40000.0);
        end
        stream_bank = bank;
        streaming = '{1, 1, 1, 0};
        for (int p = 0; p < 3; p++) begin
          automatic int port = p;
          automatic logic [31:0] row_base = {5'b0, 13'd0, 3'(bank), 11'b0};
          automatic int most_pending = bank == 0 ? 0 : 4;
          fork
            stream(port, 0, row_base + 256 * port, 256, 8, 4'(port), 4'd0, 3, most_pending);
            stream(port, 1, row_base + 1024 + 256 * port, 256, 8, 4'(4 + port), 4'd0, 3, most_pending);
          join_none
        end
      end

      // AGE takes effect for later decisions, so banks 2 to 7 keep the scheduler running
      if (k == 0 || bank == 0) begin
        apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
        apb_write(AGE, {12'b0, 4'(limits[k]), 16'(fault == "age_off" ? 0 : 1)});
        apb_write(DIR, 32'd0);
        apb_write(CTRL, CTRL_RUN & ~CTRL_REFRESH);
      end else begin
        apb_write(AGE, {12'b0, 4'(limits[k]), 16'(fault == "age_off" ? 0 : 1)});
      end
      #(bank == 0 ? 1000 : SETTLE);
      u_phy.log.delete();
      start_ns = $realtime;
      push(probe);
      while (!probe.done && $realtime < start_ns + 20000.0) @(posedge clk_fab_out);
      if (!probe.done) begin
        streaming = '{0, 0, 0, 0};
        wait_done(probe, 20000.0);
      end

      // column commands to row 1 from each ACT to the bank's next PRE
      foreach (u_phy.log[i]) begin
        if (u_phy.log[i].bank != bank && !(u_phy.log[i].kind == 2 && u_phy.log[i].address[10])) continue;
        if (u_phy.log[i].kind == 3) begin
          open_row = u_phy.log[i].address;
          columns = 0;
          openings += open_row == 1;
        end else if (u_phy.log[i].kind == 2) begin
          open_row = -1;
        end else if (u_phy.log[i].kind >= 4 && open_row == 1) begin
          columns++;
          if (columns > longest) longest = columns;
        end
      end
      $display("HIT_LIMIT %0d: row 1 of bank %0d opened %0d times by the age limit, at most %0d columns per opening, read done in %0.0f ns",
               limits[k], bank, openings, longest, probe.response_time - start_ns);
      if (openings < 2)
        fail($sformatf("HIT_LIMIT %0d: row 1 of bank %0d opened %0d times for the read of port 3, so the limit was not reached",
                       limits[k], bank, openings));
      if (longest > limits[k] + 1)
        fail($sformatf("HIT_LIMIT %0d: %0d column commands to row 1 of bank %0d between an ACT that the age limit opened and the next PRE, at most %0d",
                       limits[k], longest, bank, limits[k] + 1));
      if (limits[k] > 0 && longest < 2)
        fail($sformatf("HIT_LIMIT %0d: each opening of row 1 of bank %0d by the age limit served one column while its read waited, so the age check was not suspended",
                       limits[k], bank));
      if (!streaming[0]) break;
    end
    streaming = '{0, 0, 0, 0};
    wait_idle(40000.0);
  endtask

  // Client 0 keeps reads and writes waiting on row 0 of bank 0, so row 1 opens for the class 1 read
  // of port 3 only by the age limit. Ports 1 and 2 stream to banks 1 and 2 with large quanta, which
  // spaces the read's columns widely enough for an APB write to land among them. HIT_LIMIT falls from
  // 15 to 1 after three columns of the first opening, which still takes 16, and each later opening
  // takes at most 2.
  task automatic test_hit_limit_write();
    localparam int AGE_LIMIT = 8;
    localparam int FIRST_LIMIT = 15;
    localparam int SECOND_LIMIT = 1;
    localparam int TRIGGER = 3;
    axi_burst probe;
    realtime write_start_ns;
    realtime write_end_ns;
    int scanned = 0;
    int open_row = -1;
    int columns = 0;
    realtime opened[$];
    int served[$];
    int columns_before[$];
    int columns_after[$];
    int spanning = -1;
    int later_openings = 0;
    int longest = 0;

    bring_up();
    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
    apb_write(AGE, {12'b0, 4'(FIRST_LIMIT), 16'(AGE_LIMIT)});
    apb_write(DIR, 32'd0);
    for (int c = 0; c < 8; c++) apb_write(QUANTUM + 12'(4 * c), c == 7 ? 32'd16 : 32'd2048);
    apb_write(CTRL, CTRL_RUN & ~CTRL_REFRESH);
    streaming = '{1, 1, 1, 0};
    fork
      stream(0, 0, {5'b0, 13'd0, 3'd0, 11'b0}, 1024, 32, 4'd0, 4'd0, 3);
      stream(0, 1, {5'b0, 13'd0, 3'd0, 11'b0} + 1024, 1024, 32, 4'd4, 4'd0, 3);
      stream(1, 0, {5'b0, 13'd2, 3'd1, 11'b0}, 1024, 32, 4'd1, 4'd0, 3);
      stream(1, 1, {5'b0, 13'd3, 3'd2, 11'b0}, 1024, 32, 4'd9, 4'd15, 3);
      stream(2, 0, {5'b0, 13'd2, 3'd1, 11'b0} + 1024, 1024, 32, 4'd2, 4'd0, 3);
      stream(2, 1, {5'b0, 13'd3, 3'd2, 11'b0} + 1024, 1024, 32, 4'd10, 4'd15, 3);
    join_none
    #2000;
    u_phy.keep_log = 1;
    u_phy.log.delete();
    probe = make_burst(3, 0, {5'b0, 13'd1, 3'd0, 11'b0}, 40, 3, BURST_INCR, 4'd1, 4'd15, 1);
    push(probe);

    // AGE written a few columns into the first opening
    while (columns < TRIGGER && $realtime < probe.request_time + 20000.0) begin
      @(posedge clk_mem);
      for (; scanned < u_phy.log.size(); scanned++) begin
        if (u_phy.log[scanned].bank != 0) continue;
        if (u_phy.log[scanned].kind == 3) open_row = u_phy.log[scanned].address;
        else if (u_phy.log[scanned].kind >= 4 && open_row == 1) columns++;
      end
    end
    if (fault == "hit_limit_late") wait_done(probe, 40000.0);
    write_start_ns = $realtime;
    if (fault != "hit_limit_kept") apb_write(AGE, {12'b0, 4'(SECOND_LIMIT), 16'(AGE_LIMIT)});
    write_end_ns = $realtime;
    wait_done(probe, 40000.0);
    streaming = '{0, 0, 0, 0};
    wait_idle(40000.0);

    // column commands to row 1 from each ACT to the bank's next PRE
    open_row = -1;
    foreach (u_phy.log[i]) begin
      if (u_phy.log[i].bank != 0 && !(u_phy.log[i].kind == 2 && u_phy.log[i].address[10])) continue;
      if (u_phy.log[i].kind == 3) begin
        open_row = u_phy.log[i].address;
        if (open_row == 1) begin
          opened.push_back(u_phy.log[i].time_ns);
          served.push_back(0);
          columns_before.push_back(0);
          columns_after.push_back(0);
        end
      end else if (u_phy.log[i].kind == 2) begin
        open_row = -1;
      end else if (u_phy.log[i].kind >= 4 && open_row == 1) begin
        served[$]++;
        if (u_phy.log[i].time_ns < write_start_ns) columns_before[$]++;
        if (u_phy.log[i].time_ns > write_end_ns) columns_after[$]++;
      end
    end

    foreach (opened[k]) begin
      if (opened[k] < write_start_ns && columns_before[k] >= 2 && columns_after[k] > 0) spanning = k;
      if (opened[k] > write_end_ns) begin
        later_openings++;
        if (served[k] > longest) longest = served[k];
      end
    end
    if (spanning < 0) begin
      fail($sformatf("HIT_LIMIT write at %0.0f to %0.0f ns fell outside every age-limit opening of row 1 of bank 0 with columns on both sides",
                     write_start_ns, write_end_ns));
    end else begin
      $display("HIT_LIMIT %0d to %0d: %0d columns to row 1 of bank 0 in the opening that the write fell into (%0d before it, %0d after), at most %0d in each of the %0d openings after it",
               FIRST_LIMIT, SECOND_LIMIT, served[spanning], columns_before[spanning], columns_after[spanning], longest, later_openings);
      if (served[spanning] != FIRST_LIMIT + 1)
        fail($sformatf("%0d column commands to row 1 of bank 0 in the age-limit opening that HIT_LIMIT %0d was written into, expected %0d from HIT_LIMIT %0d at its ACT",
                       served[spanning], SECOND_LIMIT, FIRST_LIMIT + 1, FIRST_LIMIT));
    end
    if (later_openings == 0) fail("no age-limit opening of row 1 of bank 0 after the HIT_LIMIT write");
    if (longest > SECOND_LIMIT + 1)
      fail($sformatf("%0d column commands to row 1 of bank 0 in an age-limit opening after HIT_LIMIT %0d was written, at most %0d",
                     longest, SECOND_LIMIT, SECOND_LIMIT + 1));
  endtask

  // rst_n at every clk_mem phase of a clk_fab_out period, the last four on clk_mem rising edges
  task automatic test_reset_pulses();
    power_up(100.0, 200.0);
    hold_write_data[0] = 1;
    for (int trial = 0; trial < 20; trial++) begin
      real offset = trial < 16 ? (trial % 8) * period_ns / 2.0 + 0.7 + (trial / 8) * 1.1 : (trial - 16) * period_ns;
      real length = trial < 8 || trial >= 16 ? RST_MINIMUM_NS : 31.0;
      axi_burst probe = make_burst(0, 1, {5'b0, 13'd3, 3'd0, 11'b0}, 1, 3, BURST_INCR, 4'd0, 4'd0, 1);
      int handshakes_before;
      logic [31:0] unused;
      bit error;
      bit aborted;
      bit written = 0;
      @(posedge clk_fab_out);
      #(offset);
      start_reset();
      fork
        begin
          apb_access(1, CTRL, CTRL_ENABLE, unused, error, aborted);
          written = 1;
        end
      join_none
      #(length);
      rst_n = 1;
      push(probe);
      handshakes_before = handshakes[0];
      while (handshakes[0] == handshakes_before && $realtime < rst_rise_time + 3000.0) @(posedge clk_mem);
      if (handshakes[0] == handshakes_before) fail("AW not accepted after reset and ENABLE");
      while (!written) @(posedge pclk);
      #($urandom_range(50, 150));
    end
    $display("clk_fab_out restarted %0d clk_mem edges after rst_n in all %0d resets", restart_reference, restart_count);
    if (restart_count < 21) fail($sformatf("clk_fab_out restarted after %0d of 21 resets", restart_count));
  endtask

  // presetn or rst_n at each cycle of an APB write and an APB read
  task automatic apb_reset_trial(input bit write, input bit core_reset, input real delay_ns, input real length_ns,
                                 input logic [11:0] target = QUANTUM + 12'h0C);
    logic [11:0] witness = QUANTUM + 12'h14;
    logic [31:0] old_value = 32'h5A5;
    logic [31:0] new_value = 32'h1C3;
    logic [31:0] read_data;
    logic [31:0] value;
    bit error;
    bit aborted;
    apb_write(target, old_value);
    apb_write(witness, 32'h333);
    fork
      apb_access(write, target, new_value, read_data, error, aborted);
      begin
        @(posedge pclk);
        #(delay_ns);
        if (core_reset) pulse_rst(length_ns);
        else pulse_presetn(length_ns);
      end
    join

    // first access after the reset
    apb_read(target, value);
    if (core_reset) begin
      if (aborted) fail("APB access cut by rst_n");
      if (write && value != new_value && value != 32'd256)
        fail($sformatf("write cut by rst_n left %03h", value));
      if (!write && read_data != old_value && read_data != 32'd256)
        fail($sformatf("read cut by rst_n returned %08h", read_data));
      if (!write && value != 32'd256) fail($sformatf("register holds %03h after rst_n", value));
      expect_register(witness, 32'd256, "register file after rst_n");
    end else begin
      if (write && value != new_value && value != old_value)
        fail($sformatf("write cut by presetn left %03h", value));
      if (!write && value != old_value) fail($sformatf("read cut by presetn changed the register to %03h", value));
      if (!write && !aborted && read_data != old_value)
        fail($sformatf("read cut by presetn returned %08h", read_data));
      expect_register(witness, 32'h333, "register file after presetn");
    end
  endtask

  task automatic test_apb_resets();
    int cycles;
    logic [31:0] value;
    power_up(100.0, 200.0);
    apb_write(QUANTUM, 32'h123);
    cycles = u_apb.last_cycles + 2;
    $display("an undisturbed APB write takes %0d pclk cycles", cycles - 1);
    for (int write = 1; write >= 0; write--) begin
      for (int k = 0; k <= cycles; k++) apb_reset_trial(write, 0, 40.0 * k + 11.0, PRESET_MINIMUM_NS);
      for (int k = 0; k <= 3 * cycles; k++) apb_reset_trial(write, 1, 13.0 * k + 5.0, RST_MINIMUM_NS);
      apb_reset_trial(write, 1, 45.0, 200.0);
      apb_reset_trial(write, 1, 125.0, 200.0);
    end
    pready_in_core_reset();
  endtask

  // With the block running, rst_n falls after the register file has acknowledged an access and
  // before apb_pready has risen. apb_pready stays low at every pclk edge from there until clk_core
  // has restarted, which is the earliest that its logic can leave reset.
  task automatic pready_in_core_reset();
    for (int write = 0; write < 2; write++) begin
      initialize_dram();
      apb_write(CTRL, CTRL_RUN);
      pready_watched = 1;
      pready_seen = 0;
      apb_reset_trial(write, 1, 132.0, 174.0, QUANTUM + 12'h18);
      pready_watched = 0;
    end
  endtask

  // each reset alone in mid-traffic and both together, at the minimum lengths
  task automatic restart_traffic(input logic [31:0] rows[$]);
    streaming = '{1, 1, 1, 1};
    for (int p = 0; p < 4; p++) begin
      automatic int port = p;
      fork
        while (streaming[port]) begin
          if (write_queue[port].size() + read_queue[port].size() < 2) push(random_burst(port, rows));
          @(posedge clk_mem);
        end
      join_none
    end
  endtask

  task automatic test_resets();
    logic [31:0] rows[$] = '{32'd1, 32'd2, 32'd700};
    logic [31:0] value;
    power_up(RST_MINIMUM_NS, PRESET_MINIMUM_NS);
    initialize_dram();
    apb_write(CTRL, CTRL_RUN);
    for (int p = 0; p < 4; p++) ready_percent[p] = 80;
    for (int trial = 0; trial < 11; trial++) begin
      int kind = trial < 8 ? 0 : trial - 8;
      restart_traffic(rows);
      #($urandom_range(1500, 3000));
      @(posedge clk_fab_out);
      #((trial % 8) * period_ns / 2.0 + 0.5);
      if (kind == 1) begin
        $display("presetn alone at %0.1f ns", $realtime);
        fork
          pulse_presetn(PRESET_MINIMUM_NS);
          begin
            logic [31:0] unused;
            bit error;
            bit aborted;
            #($urandom_range(0, 100));
            apb_access(0, STATUS, 0, unused, error, aborted);
          end
        join
        expect_register(QUANTUM, 32'd256, "register file after presetn");
        #1000;
        streaming = '{0, 0, 0, 0};
        wait_idle(60000.0);
      end else begin
        $display("rst_n%s at %0.1f ns", kind == 2 ? " and presetn" : "", $realtime);
        streaming = '{0, 0, 0, 0};
        fork
          pulse_rst(RST_MINIMUM_NS);
          if (kind == 2) pulse_presetn(PRESET_MINIMUM_NS);
        join
        restart_traffic(rows);
        initialize_dram();
        apb_write(CTRL, CTRL_RUN);
        for (int p = 0; p < 4; p++) ready_percent[p] = 80;
        #1000;
        streaming = '{0, 0, 0, 0};
        wait_idle(60000.0);
      end
    end
  endtask

  // Review finding DR19 (doc models, section Starved write hit): one write of client 1 to row 0 of
  // bank 0 while client 0 reads rows 0 and 1 of that bank, with AGE_LIMIT, DIR_LIMIT and HIT_LIMIT
  // of 1 and quanta of one column. Client 0 repeats the trace's reads in every period: one to row 0,
  // and later one to row 0 and one to row 1 on consecutive clk_fab_out edges. The trials vary the
  // period, the gap and the write's phase, at the reset timing and at the core-cycle spacings of the
  // pick-pipeline model (ACT to column 2, ACT to PRE 3, read and write to PRE 3).
  task automatic starved_write();
    localparam int AGE_LIMIT = 1;
    localparam int HIT_LIMIT = 1;
    // Bound on the write, in core cycles from its AW handshake to its WR on the DFI, counted as in
    // overdue_misses: 3 + 8 cycles to the window, AGE_LIMIT, then at most two rows of the bank served
    // ahead of its own, the one in progress and one of client 0, each HIT_LIMIT + 11 cycles from ACT
    // to ACT, its column 1 cycle after its ACT and 4 more to the DFI.
    localparam int BOUND = 3 + 8 + AGE_LIMIT + 2 * (HIT_LIMIT + 11) + 1 + 4;
    int trials = 0;
    int starved = 0;
    real worst = 0.0;
    wait_idle(40000.0);
    u_phy.keep_log = 1;
    for (int timing = 0; timing < 2; timing++) begin
      apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
      apb_write(AGE, {12'b0, 4'(HIT_LIMIT), 16'(AGE_LIMIT)});
      apb_write(DIR, 32'd1);
      apb_write(QUANTUM, 32'd16);
      apb_write(QUANTUM + 12'h04, 32'd16);
      if (timing == 1) begin
        apb_write(TIMING0, {2'b0, 6'd14, 2'b0, 6'd9, 2'b0, 6'd5, 2'b0, 6'd7});
        apb_write(TIMING1, {4'b0, 4'd2, 4'b0, 4'd3, 2'b0, 6'd17, 4'b0, 4'd4});
        apb_write(TIMING2, {16'd2600, 8'd43, 4'b0, 4'd5});
      end
      apb_write(CTRL, CTRL_RUN & ~CTRL_REFRESH);
      for (int period = 6; period <= 9; period++) begin
        for (int gap = 1; gap <= 3; gap++) begin
          begin
            automatic int phase = (period + gap) % 4;
            automatic int edges = period;
            automatic int second = gap;
            axi_burst write;
            realtime write_ns;
            real cycles;
            streaming[0] = 1;
            fork
              begin
                int count = 0;
                while (streaming[0]) begin
                  for (int k = 0; k < edges && streaming[0]; k++) begin
                    if (k == 0 || k == second || k == second + 1) begin
                      push(make_burst(0, 0, {5'b0, 13'(k == second + 1), 3'd0, 7'(count % 64), 4'b0}, 2, 3, BURST_INCR,
                                      4'd0, 4'd0, 1));
                      count++;
                    end
                    @(posedge clk_fab_out);
                  end
                end
              end
            join_none
            repeat (3 * period + phase) @(posedge clk_fab_out);
            write = make_burst(0, 1, {5'b0, 13'd0, 3'd0, 7'(64 + trials % 64), 4'b0}, 2, 3, BURST_INCR, 4'd9, 4'd15, 1);
            push(write);
            while (!write.done && $realtime < write.request_time + 3000.0) @(posedge clk_fab_out);
            streaming[0] = 0;
            wait_done(write, 20000.0);
            wait_idle(20000.0);
            write_ns = command_time(4, 0, 0, 64 + trials % 64, write.request_time);
            trials++;
            if (write_ns < 0.0) begin
              fail($sformatf("write of client 1 not found on the DFI, period %0d, gap %0d", edges, second));
              continue;
            end
            cycles = core_cycles(write.request_time, write_ns);
            if (cycles > worst) worst = cycles;
            if (cycles > BOUND) begin
              starved++;
              $display("timing %0d, period %0d, gap %0d, phase %0d: write issued %0.1f core cycles after its AW%s",
                       timing, edges, second, phase, cycles, cycles > 250.0 ? ", after the reads stopped" : "");
            end
          end
        end
      end
    end
    $display("write of client 1 against rows 0 and 1 of its bank: longest wait %0.1f core cycles in %0d trials, bound %0d",
             worst, trials, BOUND);
    if (starved > 0)
      fail($sformatf("write hit waited past %0d core cycles in %0d of %0d trials, longest %0.1f", BOUND, starved, trials,
                     worst));
    apb_write(CTRL, CTRL_RUN & ~CTRL_ENABLE);
    apb_write(TIMING0, 32'h140F0505);
    apb_write(TIMING1, 32'h05031104);
    apb_write(TIMING2, {16'd2600, 8'd43, 4'b0, 4'd3});
    apb_write(AGE, {12'b0, 4'd4, 16'd256});
    apb_write(DIR, 32'd64);
    apb_write(QUANTUM, 32'd256);
    apb_write(QUANTUM + 12'h04, 32'd256);
    apb_write(CTRL, CTRL_RUN);
  endtask

  // run selection, one process per test to keep each one small
  function automatic bit selected(string name);
    string chosen = "workload";
    void'($value$plusargs("test=%s", chosen));
    return chosen == name;
  endfunction

  // seed through $urandom, because Verilator ignores process::srandom
  task automatic start_test();
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  endtask

  task automatic finish_test();
    #200;
    if (error_count() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", error_count(), test);
    $finish;
  endtask

  initial begin
    string chosen = "workload";
    string known[$];
    bit found = 0;
    known = '{"workload", "read_latency", "random", "init_gate", "refresh_hits", "fill_direction", "copy_16k",
              "age_limit", "hit_limit_write", "reset_pulses", "apb_resets", "resets"};
    void'($value$plusargs("test=%s", chosen));
    watchdog_us = chosen inside {"random", "resets", "apb_resets"} ? 800.0 : 400.0;
    foreach (known[i]) found |= known[i] == chosen;
    if (!found) begin
      fail($sformatf("unknown test %s", chosen));
      $finish;
    end
  end

  initial if (selected("workload")) begin start_test(); test_workload(); finish_test(); end
  initial if (selected("read_latency")) begin start_test(); test_read_latency(); finish_test(); end
  initial if (selected("random")) begin start_test(); test_random(); finish_test(); end
  initial if (selected("init_gate")) begin start_test(); test_init_gate(); finish_test(); end
  initial if (selected("refresh_hits")) begin start_test(); test_refresh_hits(); finish_test(); end
  initial if (selected("fill_direction")) begin start_test(); test_fill_direction(); finish_test(); end
  initial if (selected("copy_16k")) begin start_test(); test_copy_16k(); finish_test(); end
  initial if (selected("age_limit")) begin start_test(); test_age_limit(); finish_test(); end
  initial if (selected("hit_limit_write")) begin start_test(); test_hit_limit_write(); finish_test(); end
  initial if (selected("reset_pulses")) begin start_test(); test_reset_pulses(); finish_test(); end
  initial if (selected("apb_resets")) begin start_test(); test_apb_resets(); finish_test(); end
  initial if (selected("resets")) begin start_test(); test_resets(); finish_test(); end

endmodule
