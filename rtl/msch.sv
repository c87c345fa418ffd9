module msch #(
  parameter int LOOKAHEAD_DEPTH = 7
) (
  input  logic        clk_mem,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_clk,
  output logic        clk_fab_out,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [3:0]  axi0_awid,
  input  logic [31:0] axi0_awaddr,
  input  logic [7:0]  axi0_awlen,
  input  logic [2:0]  axi0_awsize,
  input  logic [1:0]  axi0_awburst,
  input  logic [3:0]  axi0_awqos,
  input  logic        axi0_awvalid,
  output logic        axi0_awready,
  input  logic [63:0] axi0_wdata,
  input  logic [7:0]  axi0_wstrb,
  input  logic        axi0_wlast,
  input  logic        axi0_wvalid,
  output logic        axi0_wready,
  output logic [3:0]  axi0_bid,
  output logic [1:0]  axi0_bresp,
  output logic        axi0_bvalid,
  input  logic        axi0_bready,
  input  logic [3:0]  axi0_arid,
  input  logic [31:0] axi0_araddr,
  input  logic [7:0]  axi0_arlen,
  input  logic [2:0]  axi0_arsize,
  input  logic [1:0]  axi0_arburst,
  input  logic [3:0]  axi0_arqos,
  input  logic        axi0_arvalid,
  output logic        axi0_arready,
  output logic [3:0]  axi0_rid,
  output logic [63:0] axi0_rdata,
  output logic [1:0]  axi0_rresp,
  output logic        axi0_rlast,
  output logic        axi0_rvalid,
  input  logic        axi0_rready,

  input  logic [3:0]  axi1_awid,
  input  logic [31:0] axi1_awaddr,
  input  logic [7:0]  axi1_awlen,
  input  logic [2:0]  axi1_awsize,
  input  logic [1:0]  axi1_awburst,
  input  logic [3:0]  axi1_awqos,
  input  logic        axi1_awvalid,
  output logic        axi1_awready,
  input  logic [63:0] axi1_wdata,
  input  logic [7:0]  axi1_wstrb,
  input  logic        axi1_wlast,
  input  logic        axi1_wvalid,
  output logic        axi1_wready,
  output logic [3:0]  axi1_bid,
  output logic [1:0]  axi1_bresp,
  output logic        axi1_bvalid,
  input  logic        axi1_bready,
  input  logic [3:0]  axi1_arid,
  input  logic [31:0] axi1_araddr,
  input  logic [7:0]  axi1_arlen,
  input  logic [2:0]  axi1_arsize,
  input  logic [1:0]  axi1_arburst,
  input  logic [3:0]  axi1_arqos,
  input  logic        axi1_arvalid,
  output logic        axi1_arready,
  output logic [3:0]  axi1_rid,
  output logic [63:0] axi1_rdata,
  output logic [1:0]  axi1_rresp,
  output logic        axi1_rlast,
  output logic        axi1_rvalid,
  input  logic        axi1_rready,

  input  logic [3:0]  axi2_awid,
  input  logic [31:0] axi2_awaddr,
  input  logic [7:0]  axi2_awlen,
  input  logic [2:0]  axi2_awsize,
  input  logic [1:0]  axi2_awburst,
  input  logic [3:0]  axi2_awqos,
  input  logic        axi2_awvalid,
  output logic        axi2_awready,
  input  logic [63:0] axi2_wdata,
  input  logic [7:0]  axi2_wstrb,
  input  logic        axi2_wlast,
  input  logic        axi2_wvalid,
  output logic        axi2_wready,
  output logic [3:0]  axi2_bid,
  output logic [1:0]  axi2_bresp,
  output logic        axi2_bvalid,
  input  logic        axi2_bready,
  input  logic [3:0]  axi2_arid,
  input  logic [31:0] axi2_araddr,
  input  logic [7:0]  axi2_arlen,
  input  logic [2:0]  axi2_arsize,
  input  logic [1:0]  axi2_arburst,
  input  logic [3:0]  axi2_arqos,
  input  logic        axi2_arvalid,
  output logic        axi2_arready,
  output logic [3:0]  axi2_rid,
  output logic [63:0] axi2_rdata,
  output logic [1:0]  axi2_rresp,
  output logic        axi2_rlast,
  output logic        axi2_rvalid,
  input  logic        axi2_rready,

  input  logic [3:0]  axi3_awid,
  input  logic [31:0] axi3_awaddr,
  input  logic [7:0]  axi3_awlen,
  input  logic [2:0]  axi3_awsize,
  input  logic [1:0]  axi3_awburst,
  input  logic [3:0]  axi3_awqos,
  input  logic        axi3_awvalid,
  output logic        axi3_awready,
  input  logic [63:0] axi3_wdata,
  input  logic [7:0]  axi3_wstrb,
  input  logic        axi3_wlast,
  input  logic        axi3_wvalid,
  output logic        axi3_wready,
  output logic [3:0]  axi3_bid,
  output logic [1:0]  axi3_bresp,
  output logic        axi3_bvalid,
  input  logic        axi3_bready,
  input  logic [3:0]  axi3_arid,
  input  logic [31:0] axi3_araddr,
  input  logic [7:0]  axi3_arlen,
  input  logic [2:0]  axi3_arsize,
  input  logic [1:0]  axi3_arburst,
  input  logic [3:0]  axi3_arqos,
  input  logic        axi3_arvalid,
  output logic        axi3_arready,
  output logic [3:0]  axi3_rid,
  output logic [63:0] axi3_rdata,
  output logic [1:0]  axi3_rresp,
  output logic        axi3_rlast,
  output logic        axi3_rvalid,
  input  logic        axi3_rready,

  output logic [12:0] dfi_address_p0,
  output logic [2:0]  dfi_bank_p0,
  output logic        dfi_ras_n_p0,
  output logic        dfi_cas_n_p0,
  output logic        dfi_we_n_p0,
  output logic        dfi_cs_n_p0,
  output logic        dfi_cke_p0,
  output logic        dfi_odt_p0,
  output logic [12:0] dfi_address_p1,
  output logic [2:0]  dfi_bank_p1,
  output logic        dfi_ras_n_p1,
  output logic        dfi_cas_n_p1,
  output logic        dfi_we_n_p1,
  output logic        dfi_cs_n_p1,
  output logic        dfi_cke_p1,
  output logic        dfi_odt_p1,

  output logic        dfi_wrdata_en_p0,
  output logic [31:0] dfi_wrdata_p0,
  output logic [3:0]  dfi_wrdata_mask_p0,
  output logic        dfi_wrdata_en_p1,
  output logic [31:0] dfi_wrdata_p1,
  output logic [3:0]  dfi_wrdata_mask_p1,

  output logic        dfi_rddata_en_p0,
  output logic        dfi_rddata_en_p1,

  input  logic [31:0] dfi_rddata_w0,
  input  logic [31:0] dfi_rddata_w1,
  input  logic        dfi_rddata_valid_w0,
  input  logic        dfi_rddata_valid_w1,

  output logic        dfi_init_start,
  input  logic        dfi_init_complete,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  import msch_pkg::*;

  localparam int ENTRIES = CLIENTS * LOOKAHEAD_DEPTH;

  // clocks and resets
  logic clk_mem_root;
  logic pclk_root;
  logic test_en;
  logic mem_clock;
  logic core_phase_next;
  logic fab_phase_next;
  logic mem_rst_n;
  logic core_rst_n;
  logic fab_rst_n;
  logic pclk_rst_n;
  logic pclk_core_rst_n;

  // configuration and status
  logic              cfg_enable;
  logic              cfg_refresh_enable;
  logic              cfg_cke;
  logic              cfg_init_start;
  logic              cfg_odt_enable;
  logic [7:0][11:0]  cfg_quantum;
  logic [3:0][3:0]   cfg_qos_threshold;
  logic [5:0]        cfg_t_rcd;
  logic [5:0]        cfg_t_rp;
  logic [5:0]        cfg_t_ras;
  logic [5:0]        cfg_t_rc;
  logic [3:0]        cfg_t_rrd;
  logic [5:0]        cfg_t_faw;
  logic [3:0]        cfg_t_wtr;
  logic [3:0]        cfg_t_wr;
  logic [3:0]        cfg_t_rtp;
  logic [7:0]        cfg_t_rfc;
  logic [15:0]       cfg_t_refi;
  logic [3:0]        cfg_cl;
  logic [3:0]        cfg_wl;
  logic [3:0]        cfg_tphy_wrlat;
  logic [4:0]        cfg_trddata_en;
  logic [15:0]       cfg_age_limit;
  logic [3:0]        cfg_hit_limit;
  logic [15:0]       cfg_dir_limit;
  logic              stat_init_complete;
  logic              stat_sched_idle;
  logic              stat_ports_idle;
  logic [CLIENTS-1:0] stat_queue_nonempty;
  logic [PORTS-1:0]  port_idle;

  // direct command
  logic              dcmd_valid;
  logic              dcmd_ready;
  logic              dcmd_ras_n;
  logic              dcmd_cas_n;
  logic              dcmd_we_n;
  logic [2:0]        dcmd_bank;
  logic [12:0]       dcmd_address;

  // apb crossing
  logic              access_request;
  logic [9:0]        access_address;
  logic              access_write;
  logic [31:0]       access_write_data;
  logic              access_acknowledge;
  logic [31:0]       access_read_data;
  logic              access_error;

  // ports to queue and buffers
  logic [PORTS-1:0]               enq_valid;
  logic [PORTS-1:0][2:0]          enq_client;
  msch_entry_t [PORTS-1:0]        enq_entry;
  logic [PORTS-1:0]               enq_ready;
  logic [PORTS-1:0]               wbuf_wr_request;
  logic [PORTS-1:0]               wbuf_wr_class;
  logic [PORTS-1:0][5:0]          wbuf_wr_slot;
  logic [PORTS-1:0][127:0]        wbuf_wr_data;
  logic [PORTS-1:0][15:0]         wbuf_wr_strobe;
  logic [PORTS-1:0]               wbuf_wr_grant;
  logic [CLIENTS-1:0][6:0]        wbuf_tail;
  logic [PORTS-1:0]               rbuf_rd_request;
  logic [PORTS-1:0]               rbuf_rd_class;
  logic [PORTS-1:0]               rbuf_rd_grant;
  logic [PORTS-1:0]               rbuf_rd_valid;
  logic [127:0]                   rbuf_rd_data;
  logic [CLIENTS-1:0]             rbuf_ready;
  logic [CLIENTS-1:0][6:0]        rbuf_tail;

  // window insertion
  logic [CLIENTS-1:0]             insert_client;
  logic [12:0]                    insert_row;
  logic [2:0]                     insert_bank;
  logic [6:0]                     insert_column;
  logic                           insert_write;
  logic [15:0]                    insert_strobe;
  logic [5:0]                     insert_slot;
  logic                           insert_from_refill;
  logic [1:0][12:0]               insert_source_row;
  logic [1:0][2:0]                insert_source_bank;

  // window entries
  logic [ENTRIES-1:0]                      entry_valid;
  logic [ENTRIES-1:0]                      entry_hit;
  logic [ENTRIES-1:0]                      entry_head;
  logic [ENTRIES-1:0]                      entry_age_overdue;
  logic [ENTRIES-1:0]                      entry_dir_overdue;
  logic [ENTRIES-1:0][LOOKAHEAD_DEPTH-1:0] entry_older;
  logic [ENTRIES-1:0][12:0]                entry_row;
  logic [ENTRIES-1:0][BANKS-1:0]           entry_bank_select;
  logic [ENTRIES-1:0][6:0]                 entry_column;
  logic [ENTRIES-1:0]                      entry_write;
  logic [ENTRIES-1:0][15:0]                entry_strobe;
  logic [ENTRIES-1:0][5:0]                 entry_slot;
  logic [ENTRIES-1:0]                      issue_entry;

  // bank state
  logic [BANKS-1:0]               bank_open;
  logic [BANKS-1:0][12:0]         bank_row;
  logic [BANKS-1:0]               act_ready;
  logic [BANKS-1:0]               pre_ready;
  logic [BANKS-1:0]               read_ready;
  logic [BANKS-1:0]               write_ready;
  logic                           refresh_due;
  logic                           refresh_ready;
  logic [CLIENTS-1:0][BANKS-1:0]  act_ready_copy;
  logic [CLIENTS-1:0][BANKS-1:0]  read_ready_copy;
  logic [CLIENTS-1:0][BANKS-1:0]  write_ready_copy;
  logic [CLIENTS-1:0][BANKS-1:0]  open_state_copy;

  // grant in P1
  logic                           grant_row_valid;
  logic [1:0]                     grant_row_kind;
  logic [2:0]                     grant_row_bank;
  logic [BANKS-1:0]               grant_act_select;
  logic [BANKS-1:0]               grant_pre_select;
  logic [12:0]                    grant_row_address;
  logic                           grant_col_valid;
  logic                           grant_col_write;
  logic [2:0]                     grant_col_bank;
  logic [2:0]                     grant_col_client;

  // command register
  logic                           cmd_row_valid;
  logic [1:0]                     cmd_row_kind;
  logic [2:0]                     cmd_row_bank;
  logic [12:0]                    cmd_row_address;
  logic                           cmd_col_valid;
  logic                           cmd_col_write;
  logic [2:0]                     cmd_col_bank;
  logic [6:0]                     cmd_col_column;
  logic [2:0]                     cmd_col_client;
  logic [5:0]                     cmd_col_slot;
  logic [15:0]                    cmd_col_strobe;

  // data paths
  logic                           wbuf_rd_valid;
  logic [127:0]                   wbuf_rd_data;
  logic                           rbuf_wr_valid;
  logic [2:0]                     rbuf_wr_client;
  logic [5:0]                     rbuf_wr_slot;
  logic [127:0]                   rbuf_wr_data;

  // Scan chains are stitched by the flow, which also connects scan_in and scan_en.
  assign scan_out = 8'd0;

  msch_clocks u_clocks (
    .clk_mem         (clk_mem),
    .pclk            (pclk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .clk_mem_root    (clk_mem_root),
    .pclk_root       (pclk_root),
    .test_en         (test_en),
    .mem_clock       (mem_clock),
    .core_phase_next (core_phase_next),
    .fab_phase_next  (fab_phase_next),
    .mem_rst_n       (mem_rst_n),
    .core_rst_n      (core_rst_n),
    .fab_rst_n       (fab_rst_n),
    .pclk_rst_n      (pclk_rst_n),
    .pclk_core_rst_n (pclk_core_rst_n),
    .clk_fab_out     (clk_fab_out)
  );

  // axi ports
  msch_axi_port #(
    .PORT (0)
  ) u_port0 (
    .clk_mem_root      (clk_mem_root),
    .mem_clock         (mem_clock),
    .core_phase_next   (core_phase_next),
    .fab_phase_next    (fab_phase_next),
    .test_en           (test_en),
    .core_rst_n        (core_rst_n),
    .fab_rst_n         (fab_rst_n),
    .cfg_enable        (cfg_enable),
    .cfg_qos_threshold (cfg_qos_threshold[0]),
    .awid              (axi0_awid),
    .awaddr            (axi0_awaddr),
    .awlen             (axi0_awlen),
    .awsize            (axi0_awsize),
    .awburst           (axi0_awburst),
    .awqos             (axi0_awqos),
    .awvalid           (axi0_awvalid),
    .awready           (axi0_awready),
    .wdata             (axi0_wdata),
    .wstrb             (axi0_wstrb),
    .wlast             (axi0_wlast),
    .wvalid            (axi0_wvalid),
    .wready            (axi0_wready),
    .bid               (axi0_bid),
    .bresp             (axi0_bresp),
    .bvalid            (axi0_bvalid),
    .bready            (axi0_bready),
    .arid              (axi0_arid),
    .araddr            (axi0_araddr),
    .arlen             (axi0_arlen),
    .arsize            (axi0_arsize),
    .arburst           (axi0_arburst),
    .arqos             (axi0_arqos),
    .arvalid           (axi0_arvalid),
    .arready           (axi0_arready),
    .rid               (axi0_rid),
    .rdata             (axi0_rdata),
    .rresp             (axi0_rresp),
    .rlast             (axi0_rlast),
    .rvalid            (axi0_rvalid),
    .rready            (axi0_rready),
    .enq_valid         (enq_valid[0]),
    .enq_client        (enq_client[0]),
    .enq_entry         (enq_entry[0]),
    .enq_ready         (enq_ready[0]),
    .wbuf_wr_request   (wbuf_wr_request[0]),
    .wbuf_wr_class     (wbuf_wr_class[0]),
    .wbuf_wr_slot      (wbuf_wr_slot[0]),
    .wbuf_wr_data      (wbuf_wr_data[0]),
    .wbuf_wr_strobe    (wbuf_wr_strobe[0]),
    .wbuf_wr_grant     (wbuf_wr_grant[0]),
    .wbuf_tail         (wbuf_tail),
    .rbuf_rd_request   (rbuf_rd_request[0]),
    .rbuf_rd_class     (rbuf_rd_class[0]),
    .rbuf_rd_grant     (rbuf_rd_grant[0]),
    .rbuf_rd_valid     (rbuf_rd_valid[0]),
    .rbuf_rd_data      (rbuf_rd_data),
    .rbuf_ready        (rbuf_ready),
    .rbuf_tail         (rbuf_tail),
    .idle              (port_idle[0])
  );

  msch_axi_port #(
    .PORT (1)
  ) u_port1 (
    .clk_mem_root      (clk_mem_root),
    .mem_clock         (mem_clock),
    .core_phase_next   (core_phase_next),
    .fab_phase_next    (fab_phase_next),
    .test_en           (test_en),
    .core_rst_n        (core_rst_n),
    .fab_rst_n         (fab_rst_n),
    .cfg_enable        (cfg_enable),
    .cfg_qos_threshold (cfg_qos_threshold[1]),
    .awid              (axi1_awid),
    .awaddr            (axi1_awaddr),
    .awlen             (axi1_awlen),
    .awsize            (axi1_awsize),
    .awburst           (axi1_awburst),
    .awqos             (axi1_awqos),
    .awvalid           (axi1_awvalid),
    .awready           (axi1_awready),
    .wdata             (axi1_wdata),
    .wstrb             (axi1_wstrb),
    .wlast             (axi1_wlast),
    .wvalid            (axi1_wvalid),
    .wready            (axi1_wready),
    .bid               (axi1_bid),
    .bresp             (axi1_bresp),
    .bvalid            (axi1_bvalid),
    .bready            (axi1_bready),
    .arid              (axi1_arid),
    .araddr            (axi1_araddr),
    .arlen             (axi1_arlen),
    .arsize            (axi1_arsize),
    .arburst           (axi1_arburst),
    .arqos             (axi1_arqos),
    .arvalid           (axi1_arvalid),
    .arready           (axi1_arready),
    .rid               (axi1_rid),
    .rdata             (axi1_rdata),
    .rresp             (axi1_rresp),
    .rlast             (axi1_rlast),
    .rvalid            (axi1_rvalid),
    .rready            (axi1_rready),
    .enq_valid         (enq_valid[1]),
    .enq_client        (enq_client[1]),
    .enq_entry         (enq_entry[1]),
    .enq_ready         (enq_ready[1]),
    .wbuf_wr_request   (wbuf_wr_request[1]),
    .wbuf_wr_class     (wbuf_wr_class[1]),
    .wbuf_wr_slot      (wbuf_wr_slot[1]),
    .wbuf_wr_data      (wbuf_wr_data[1]),
    .wbuf_wr_strobe    (wbuf_wr_strobe[1]),
    .wbuf_wr_grant     (wbuf_wr_grant[1]),
    .wbuf_tail         (wbuf_tail),
    .rbuf_rd_request   (rbuf_rd_request[1]),
    .rbuf_rd_class     (rbuf_rd_class[1]),
    .rbuf_rd_grant     (rbuf_rd_grant[1]),
    .rbuf_rd_valid     (rbuf_rd_valid[1]),
    .rbuf_rd_data      (rbuf_rd_data),
    .rbuf_ready        (rbuf_ready),
    .rbuf_tail         (rbuf_tail),
    .idle              (port_idle[1])
  );

  msch_axi_port #(
    .PORT (2)
  ) u_port2 (
    .clk_mem_root      (clk_mem_root),
    .mem_clock         (mem_clock),
    .core_phase_next   (core_phase_next),
    .fab_phase_next    (fab_phase_next),
    .test_en           (test_en),
    .core_rst_n        (core_rst_n),
    .fab_rst_n         (fab_rst_n),
    .cfg_enable        (cfg_enable),
    .cfg_qos_threshold (cfg_qos_threshold[2]),
    .awid              (axi2_awid),
    .awaddr            (axi2_awaddr),
    .awlen             (axi2_awlen),
    .awsize            (axi2_awsize),
    .awburst           (axi2_awburst),
    .awqos             (axi2_awqos),
    .awvalid           (axi2_awvalid),
    .awready           (axi2_awready),
    .wdata             (axi2_wdata),
    .wstrb             (axi2_wstrb),
    .wlast             (axi2_wlast),
    .wvalid            (axi2_wvalid),
    .wready            (axi2_wready),
    .bid               (axi2_bid),
    .bresp             (axi2_bresp),
    .bvalid            (axi2_bvalid),
    .bready            (axi2_bready),
    .arid              (axi2_arid),
    .araddr            (axi2_araddr),
    .arlen             (axi2_arlen),
    .arsize            (axi2_arsize),
    .arburst           (axi2_arburst),
    .arqos             (axi2_arqos),
    .arvalid           (axi2_arvalid),
    .arready           (axi2_arready),
    .rid               (axi2_rid),
    .rdata             (axi2_rdata),
    .rresp             (axi2_rresp),
    .rlast             (axi2_rlast),
    .rvalid            (axi2_rvalid),
    .rready            (axi2_rready),
    .enq_valid         (enq_valid[2]),
    .enq_client        (enq_client[2]),
    .enq_entry         (enq_entry[2]),
    .enq_ready         (enq_ready[2]),
    .wbuf_wr_request   (wbuf_wr_request[2]),
    .wbuf_wr_class     (wbuf_wr_class[2]),
    .wbuf_wr_slot      (wbuf_wr_slot[2]),
    .wbuf_wr_data      (wbuf_wr_data[2]),
    .wbuf_wr_strobe    (wbuf_wr_strobe[2]),
    .wbuf_wr_grant     (wbuf_wr_grant[2]),
    .wbuf_tail         (wbuf_tail),
    .rbuf_rd_request   (rbuf_rd_request[2]),
    .rbuf_rd_class     (rbuf_rd_class[2]),
    .rbuf_rd_grant     (rbuf_rd_grant[2]),
    .rbuf_rd_valid     (rbuf_rd_valid[2]),
    .rbuf_rd_data      (rbuf_rd_data),
    .rbuf_ready        (rbuf_ready),
    .rbuf_tail         (rbuf_tail),
    .idle              (port_idle[2])
  );

  msch_axi_port #(
    .PORT (3)
  ) u_port3 (
    .clk_mem_root      (clk_mem_root),
    .mem_clock         (mem_clock),
    .core_phase_next   (core_phase_next),
    .fab_phase_next    (fab_phase_next),
    .test_en           (test_en),
    .core_rst_n        (core_rst_n),
    .fab_rst_n         (fab_rst_n),
    .cfg_enable        (cfg_enable),
    .cfg_qos_threshold (cfg_qos_threshold[3]),
    .awid              (axi3_awid),
    .awaddr            (axi3_awaddr),
    .awlen             (axi3_awlen),
    .awsize            (axi3_awsize),
    .awburst           (axi3_awburst),
    .awqos             (axi3_awqos),
    .awvalid           (axi3_awvalid),
    .awready           (axi3_awready),
    .wdata             (axi3_wdata),
    .wstrb             (axi3_wstrb),
    .wlast             (axi3_wlast),
    .wvalid            (axi3_wvalid),
    .wready            (axi3_wready),
    .bid               (axi3_bid),
    .bresp             (axi3_bresp),
    .bvalid            (axi3_bvalid),
    .bready            (axi3_bready),
    .arid              (axi3_arid),
    .araddr            (axi3_araddr),
    .arlen             (axi3_arlen),
    .arsize            (axi3_arsize),
    .arburst           (axi3_arburst),
    .arqos             (axi3_arqos),
    .arvalid           (axi3_arvalid),
    .arready           (axi3_arready),
    .rid               (axi3_rid),
    .rdata             (axi3_rdata),
    .rresp             (axi3_rresp),
    .rlast             (axi3_rlast),
    .rvalid            (axi3_rvalid),
    .rready            (axi3_rready),
    .enq_valid         (enq_valid[3]),
    .enq_client        (enq_client[3]),
    .enq_entry         (enq_entry[3]),
    .enq_ready         (enq_ready[3]),
    .wbuf_wr_request   (wbuf_wr_request[3]),
    .wbuf_wr_class     (wbuf_wr_class[3]),
    .wbuf_wr_slot      (wbuf_wr_slot[3]),
    .wbuf_wr_data      (wbuf_wr_data[3]),
    .wbuf_wr_strobe    (wbuf_wr_strobe[3]),
    .wbuf_wr_grant     (wbuf_wr_grant[3]),
    .wbuf_tail         (wbuf_tail),
    .rbuf_rd_request   (rbuf_rd_request[3]),
    .rbuf_rd_class     (rbuf_rd_class[3]),
    .rbuf_rd_grant     (rbuf_rd_grant[3]),
    .rbuf_rd_valid     (rbuf_rd_valid[3]),
    .rbuf_rd_data      (rbuf_rd_data),
    .rbuf_ready        (rbuf_ready),
    .rbuf_tail         (rbuf_tail),
    .idle              (port_idle[3])
  );

  assign stat_ports_idle = &port_idle;

  // scheduler
  msch_cmd_queue #(
    .LOOKAHEAD_DEPTH (LOOKAHEAD_DEPTH)
  ) u_cmd_queue (
    .clk_mem_root        (clk_mem_root),
    .mem_clock           (mem_clock),
    .core_phase_next     (core_phase_next),
    .test_en             (test_en),
    .core_rst_n          (core_rst_n),
    .enq_valid           (enq_valid),
    .enq_client          (enq_client),
    .enq_entry           (enq_entry),
    .enq_ready           (enq_ready),
    .grant_row_valid     (grant_row_valid),
    .grant_col_valid     (grant_col_valid),
    .grant_col_client    (grant_col_client),
    .insert_client       (insert_client),
    .insert_row          (insert_row),
    .insert_bank         (insert_bank),
    .insert_column       (insert_column),
    .insert_write        (insert_write),
    .insert_strobe       (insert_strobe),
    .insert_slot         (insert_slot),
    .insert_from_refill  (insert_from_refill),
    .insert_source_row   (insert_source_row),
    .insert_source_bank  (insert_source_bank),
    .stat_queue_nonempty (stat_queue_nonempty),
    .stat_sched_idle     (stat_sched_idle)
  );

  msch_window #(
    .LOOKAHEAD_DEPTH (LOOKAHEAD_DEPTH)
  ) u_window (
    .clk_mem_root       (clk_mem_root),
    .mem_clock          (mem_clock),
    .core_phase_next    (core_phase_next),
    .test_en            (test_en),
    .core_rst_n         (core_rst_n),
    .cfg_enable         (cfg_enable),
    .cfg_age_limit      (cfg_age_limit),
    .cfg_dir_limit      (cfg_dir_limit),
    .insert_client      (insert_client),
    .insert_row         (insert_row),
    .insert_bank        (insert_bank),
    .insert_column      (insert_column),
    .insert_write       (insert_write),
    .insert_strobe      (insert_strobe),
    .insert_slot        (insert_slot),
    .insert_from_refill (insert_from_refill),
    .insert_source_row  (insert_source_row),
    .insert_source_bank (insert_source_bank),
    .bank_open          (bank_open),
    .bank_row           (bank_row),
    .issue_entry        (issue_entry),
    .grant_act_select   (grant_act_select),
    .grant_pre_select   (grant_pre_select),
    .grant_row_address  (grant_row_address),
    .entry_valid        (entry_valid),
    .entry_hit          (entry_hit),
    .entry_head         (entry_head),
    .entry_age_overdue  (entry_age_overdue),
    .entry_dir_overdue  (entry_dir_overdue),
    .entry_older        (entry_older),
    .entry_row          (entry_row),
    .entry_bank_select  (entry_bank_select),
    .entry_column       (entry_column),
    .entry_write        (entry_write),
    .entry_strobe       (entry_strobe),
    .entry_slot         (entry_slot)
  );

  msch_arbiter #(
    .LOOKAHEAD_DEPTH (LOOKAHEAD_DEPTH)
  ) u_arbiter (
    .clk_mem_root      (clk_mem_root),
    .mem_clock         (mem_clock),
    .core_phase_next   (core_phase_next),
    .test_en           (test_en),
    .core_rst_n        (core_rst_n),
    .cfg_enable        (cfg_enable),
    .cfg_quantum       (cfg_quantum),
    .cfg_hit_limit     (cfg_hit_limit),
    .client_nonempty   (stat_queue_nonempty),
    .entry_valid       (entry_valid),
    .entry_hit         (entry_hit),
    .entry_head        (entry_head),
    .entry_age_overdue (entry_age_overdue),
    .entry_dir_overdue (entry_dir_overdue),
    .entry_older       (entry_older),
    .entry_row         (entry_row),
    .entry_bank_select (entry_bank_select),
    .entry_column      (entry_column),
    .entry_write       (entry_write),
    .entry_strobe      (entry_strobe),
    .entry_slot        (entry_slot),
    .bank_open         (bank_open),
    .act_ready         (act_ready),
    .pre_ready         (pre_ready),
    .read_ready        (read_ready),
    .write_ready       (write_ready),
    .refresh_due       (refresh_due),
    .refresh_ready     (refresh_ready),
    .act_ready_copy    (act_ready_copy),
    .read_ready_copy   (read_ready_copy),
    .write_ready_copy  (write_ready_copy),
    .open_state_copy   (open_state_copy),
    .grant_row_valid   (grant_row_valid),
    .grant_row_kind    (grant_row_kind),
    .grant_row_bank    (grant_row_bank),
    .grant_act_select  (grant_act_select),
    .grant_pre_select  (grant_pre_select),
    .grant_row_address (grant_row_address),
    .grant_col_valid   (grant_col_valid),
    .grant_col_write   (grant_col_write),
    .grant_col_bank    (grant_col_bank),
    .grant_col_client  (grant_col_client),
    .cmd_row_valid     (cmd_row_valid),
    .cmd_row_kind      (cmd_row_kind),
    .cmd_row_bank      (cmd_row_bank),
    .cmd_row_address   (cmd_row_address),
    .cmd_col_valid     (cmd_col_valid),
    .cmd_col_write     (cmd_col_write),
    .cmd_col_bank      (cmd_col_bank),
    .cmd_col_column    (cmd_col_column),
    .cmd_col_client    (cmd_col_client),
    .cmd_col_slot      (cmd_col_slot),
    .cmd_col_strobe    (cmd_col_strobe),
    .issue_entry       (issue_entry)
  );

  msch_bank_tracker u_bank_tracker (
    .clk_mem_root       (clk_mem_root),
    .mem_clock          (mem_clock),
    .core_phase_next    (core_phase_next),
    .test_en            (test_en),
    .core_rst_n         (core_rst_n),
    .cfg_enable         (cfg_enable),
    .cfg_refresh_enable (cfg_refresh_enable),
    .cfg_t_rcd          (cfg_t_rcd),
    .cfg_t_rp           (cfg_t_rp),
    .cfg_t_ras          (cfg_t_ras),
    .cfg_t_rc           (cfg_t_rc),
    .cfg_t_rrd          (cfg_t_rrd),
    .cfg_t_faw          (cfg_t_faw),
    .cfg_t_wtr          (cfg_t_wtr),
    .cfg_t_wr           (cfg_t_wr),
    .cfg_t_rtp          (cfg_t_rtp),
    .cfg_t_rfc          (cfg_t_rfc),
    .cfg_t_refi         (cfg_t_refi),
    .cfg_cl             (cfg_cl),
    .cfg_wl             (cfg_wl),
    .grant_row_valid    (grant_row_valid),
    .grant_row_kind     (grant_row_kind),
    .grant_act_select   (grant_act_select),
    .grant_pre_select   (grant_pre_select),
    .grant_row_address  (grant_row_address),
    .grant_col_valid    (grant_col_valid),
    .grant_col_write    (grant_col_write),
    .grant_col_bank     (grant_col_bank),
    .bank_open          (bank_open),
    .bank_row           (bank_row),
    .act_ready          (act_ready),
    .pre_ready          (pre_ready),
    .read_ready         (read_ready),
    .write_ready        (write_ready),
    .refresh_due        (refresh_due),
    .refresh_ready      (refresh_ready),
    .act_ready_copy     (act_ready_copy),
    .read_ready_copy    (read_ready_copy),
    .write_ready_copy   (write_ready_copy),
    .open_state_copy    (open_state_copy)
  );

  // data buffers
  msch_write_buffer u_write_buffer (
    .clk_mem_root    (clk_mem_root),
    .mem_clock       (mem_clock),
    .core_phase_next (core_phase_next),
    .test_en         (test_en),
    .core_rst_n      (core_rst_n),
    .wbuf_wr_request (wbuf_wr_request),
    .wbuf_wr_class   (wbuf_wr_class),
    .wbuf_wr_slot    (wbuf_wr_slot),
    .wbuf_wr_data    (wbuf_wr_data),
    .wbuf_wr_strobe  (wbuf_wr_strobe),
    .wbuf_wr_grant   (wbuf_wr_grant),
    .cmd_col_valid   (cmd_col_valid),
    .cmd_col_write   (cmd_col_write),
    .cmd_col_client  (cmd_col_client),
    .cmd_col_slot    (cmd_col_slot),
    .wbuf_rd_valid   (wbuf_rd_valid),
    .wbuf_rd_data    (wbuf_rd_data),
    .wbuf_tail       (wbuf_tail)
  );

  msch_read_buffer u_read_buffer (
    .clk_mem_root    (clk_mem_root),
    .mem_clock       (mem_clock),
    .core_phase_next (core_phase_next),
    .test_en         (test_en),
    .core_rst_n      (core_rst_n),
    .rbuf_wr_valid   (rbuf_wr_valid),
    .rbuf_wr_client  (rbuf_wr_client),
    .rbuf_wr_slot    (rbuf_wr_slot),
    .rbuf_wr_data    (rbuf_wr_data),
    .rbuf_rd_request (rbuf_rd_request),
    .rbuf_rd_class   (rbuf_rd_class),
    .rbuf_rd_grant   (rbuf_rd_grant),
    .rbuf_rd_valid   (rbuf_rd_valid),
    .rbuf_rd_data    (rbuf_rd_data),
    .rbuf_ready      (rbuf_ready),
    .rbuf_tail       (rbuf_tail)
  );

  // dfi
  msch_dfi_gearbox u_gearbox (
    .clk_mem_root        (clk_mem_root),
    .mem_clock           (mem_clock),
    .core_phase_next     (core_phase_next),
    .test_en             (test_en),
    .core_rst_n          (core_rst_n),
    .mem_rst_n           (mem_rst_n),
    .cmd_row_valid       (cmd_row_valid),
    .cmd_row_kind        (cmd_row_kind),
    .cmd_row_bank        (cmd_row_bank),
    .cmd_row_address     (cmd_row_address),
    .cmd_col_valid       (cmd_col_valid),
    .cmd_col_write       (cmd_col_write),
    .cmd_col_bank        (cmd_col_bank),
    .cmd_col_column      (cmd_col_column),
    .cmd_col_client      (cmd_col_client),
    .cmd_col_slot        (cmd_col_slot),
    .cmd_col_strobe      (cmd_col_strobe),
    .dcmd_valid          (dcmd_valid),
    .dcmd_ready          (dcmd_ready),
    .dcmd_ras_n          (dcmd_ras_n),
    .dcmd_cas_n          (dcmd_cas_n),
    .dcmd_we_n           (dcmd_we_n),
    .dcmd_bank           (dcmd_bank),
    .dcmd_address        (dcmd_address),
    .cfg_cke             (cfg_cke),
    .cfg_odt_enable      (cfg_odt_enable),
    .cfg_init_start      (cfg_init_start),
    .cfg_wl              (cfg_wl),
    .cfg_tphy_wrlat      (cfg_tphy_wrlat),
    .cfg_trddata_en      (cfg_trddata_en),
    .stat_init_complete  (stat_init_complete),
    .wbuf_rd_valid       (wbuf_rd_valid),
    .wbuf_rd_data        (wbuf_rd_data),
    .rbuf_wr_valid       (rbuf_wr_valid),
    .rbuf_wr_client      (rbuf_wr_client),
    .rbuf_wr_slot        (rbuf_wr_slot),
    .rbuf_wr_data        (rbuf_wr_data),
    .dfi_address_p0      (dfi_address_p0),
    .dfi_bank_p0         (dfi_bank_p0),
    .dfi_ras_n_p0        (dfi_ras_n_p0),
    .dfi_cas_n_p0        (dfi_cas_n_p0),
    .dfi_we_n_p0         (dfi_we_n_p0),
    .dfi_cs_n_p0         (dfi_cs_n_p0),
    .dfi_cke_p0          (dfi_cke_p0),
    .dfi_odt_p0          (dfi_odt_p0),
    .dfi_address_p1      (dfi_address_p1),
    .dfi_bank_p1         (dfi_bank_p1),
    .dfi_ras_n_p1        (dfi_ras_n_p1),
    .dfi_cas_n_p1        (dfi_cas_n_p1),
    .dfi_we_n_p1         (dfi_we_n_p1),
    .dfi_cs_n_p1         (dfi_cs_n_p1),
    .dfi_cke_p1          (dfi_cke_p1),
    .dfi_odt_p1          (dfi_odt_p1),
    .dfi_wrdata_en_p0    (dfi_wrdata_en_p0),
    .dfi_wrdata_p0       (dfi_wrdata_p0),
    .dfi_wrdata_mask_p0  (dfi_wrdata_mask_p0),
    .dfi_wrdata_en_p1    (dfi_wrdata_en_p1),
    .dfi_wrdata_p1       (dfi_wrdata_p1),
    .dfi_wrdata_mask_p1  (dfi_wrdata_mask_p1),
    .dfi_rddata_en_p0    (dfi_rddata_en_p0),
    .dfi_rddata_en_p1    (dfi_rddata_en_p1),
    .dfi_rddata_w0       (dfi_rddata_w0),
    .dfi_rddata_w1       (dfi_rddata_w1),
    .dfi_rddata_valid_w0 (dfi_rddata_valid_w0),
    .dfi_rddata_valid_w1 (dfi_rddata_valid_w1),
    .dfi_init_start      (dfi_init_start),
    .dfi_init_complete   (dfi_init_complete)
  );

  // registers
  msch_apb_bridge u_apb_bridge (
    .pclk_root          (pclk_root),
    .pclk_rst_n         (pclk_rst_n),
    .pclk_core_rst_n    (pclk_core_rst_n),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .access_request     (access_request),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_error       (access_error)
  );

  msch_registers u_registers (
    .clk_mem_root        (clk_mem_root),
    .mem_clock           (mem_clock),
    .core_phase_next     (core_phase_next),
    .test_en             (test_en),
    .core_rst_n          (core_rst_n),
    .access_request      (access_request),
    .access_address      (access_address),
    .access_write        (access_write),
    .access_write_data   (access_write_data),
    .access_acknowledge  (access_acknowledge),
    .access_read_data    (access_read_data),
    .access_error        (access_error),
    .cfg_enable          (cfg_enable),
    .cfg_refresh_enable  (cfg_refresh_enable),
    .cfg_cke             (cfg_cke),
    .cfg_init_start      (cfg_init_start),
    .cfg_odt_enable      (cfg_odt_enable),
    .cfg_quantum         (cfg_quantum),
    .cfg_qos_threshold   (cfg_qos_threshold),
    .cfg_t_rcd           (cfg_t_rcd),
    .cfg_t_rp            (cfg_t_rp),
    .cfg_t_ras           (cfg_t_ras),
    .cfg_t_rc            (cfg_t_rc),
    .cfg_t_rrd           (cfg_t_rrd),
    .cfg_t_faw           (cfg_t_faw),
    .cfg_t_wtr           (cfg_t_wtr),
    .cfg_t_wr            (cfg_t_wr),
    .cfg_t_rtp           (cfg_t_rtp),
    .cfg_t_rfc           (cfg_t_rfc),
    .cfg_t_refi          (cfg_t_refi),
    .cfg_cl              (cfg_cl),
    .cfg_wl              (cfg_wl),
    .cfg_tphy_wrlat      (cfg_tphy_wrlat),
    .cfg_trddata_en      (cfg_trddata_en),
    .cfg_age_limit       (cfg_age_limit),
    .cfg_hit_limit       (cfg_hit_limit),
    .cfg_dir_limit       (cfg_dir_limit),
    .dcmd_valid          (dcmd_valid),
    .dcmd_ready          (dcmd_ready),
    .dcmd_ras_n          (dcmd_ras_n),
    .dcmd_cas_n          (dcmd_cas_n),
    .dcmd_we_n           (dcmd_we_n),
    .dcmd_bank           (dcmd_bank),
    .dcmd_address        (dcmd_address),
    .stat_init_complete  (stat_init_complete),
    .stat_sched_idle     (stat_sched_idle),
    .stat_ports_idle     (stat_ports_idle),
    .stat_queue_nonempty (stat_queue_nonempty)
  );

endmodule
