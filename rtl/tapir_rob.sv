// Tapir-ROB top level

module tapir_rob
  import tapir_pkg::*;
(
  input  logic clk,
  input  logic clk_csr,
  input  logic rst_n,
  input  logic rst_csr_n,

  // scan
  input  logic scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out,

  // link ingress
  input  logic link_valid,
  output logic link_ready,
  input  logic [511:0] link_data,
  input  logic [95:0] link_header,

  // translation
  output logic xlat_req_valid,
  input  logic xlat_req_ready,
  output logic [71:0] xlat_req,
  input  logic xlat_rsp_valid,
  input  logic [63:0] xlat_rsp,

  // AXI4 write master
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [8:0] axi_awid,
  output logic [45:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,
  output logic [3:0] axi_awcache,
  output logic [2:0] axi_awprot,
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0] axi_wstrb,
  output logic axi_wlast,
  output logic [1:0] axi_wuser,
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [8:0] axi_bid,
  input  logic [1:0] axi_bresp,

  // AXI4-Lite registers
  input  logic csr_awvalid,
  output logic csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic csr_wvalid,
  output logic csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0] csr_wstrb,
  output logic csr_bvalid,
  input  logic csr_bready,
  output logic [1:0] csr_bresp,
  input  logic csr_arvalid,
  output logic csr_arready,
  input  logic [11:0] csr_araddr,
  output logic csr_rvalid,
  input  logic csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0] csr_rresp,
  output logic csr_irq
);

  // resets
  logic core_rst_n;
  logic csr_rst_n;
  logic config_rst_n;

  tapir_reset_sync u_reset_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  tapir_reset_sync u_reset_csr (
    .clk       (clk_csr),
    .rst_in_n  (rst_csr_n),
    .rst_out_n (csr_rst_n)
  );

  // register-domain reset for the configuration copies on clk
  tapir_reset_sync u_reset_config (
    .clk       (clk),
    .rst_in_n  (rst_csr_n),
    .rst_out_n (config_rst_n)
  );

  // copy the core reset for each side's banks
  // No register drives bank pins on both sides. The banks therefore enter
  // and leave the reset one cycle after the top, while the top's
  // bank-facing registers hold their reset values. The copies share one D
  // input, so each is kept.
  logic [1:0] bank_rst_n;

  for (genvar side = 0; side < 2; side++) begin : g_bank_reset
    (* keep *) always_ff @(posedge clk) begin
      bank_rst_n[side] <= core_rst_n;
    end
  end

  // scan chains through the banks
  // Chain k passes two chains of bank k/2. Chain 16 holds the clk_csr
  // flops, which the flow stitches in, so it is a feed-through here.
  logic [15:0] scan_link;

  assign scan_out[16] = scan_in[16];

  // guard state
  logic epoch;
  logic ingress_open;

  // bank inputs
  // Each bank input is driven by a register of its own for that bank, so
  // that the register can be placed at the bank's pins. A bank's alloc_entry
  // is its chain_entry copy, which is loaded on every allocation.
  logic [BANKS-1:0] alloc_valid;
  logic [BANKS-1:0][STREAM_BITS-1:0] alloc_stream;
  logic [BANKS-1:0][VLINE_BITS-1:0] alloc_line;
  logic [BANKS-1:0] alloc_poison;
  logic [BANKS-1:0] chain_valid;
  logic [BANKS-1:0][HASH_BITS-1:0] chain_hash;
  logic [BANKS-1:0][BANK_BITS-1:0] chain_bank;
  logic [BANKS-1:0][ENTRY_BITS-1:0] chain_entry;
  logic [BANKS-1:0] pred_valid;
  logic [BANKS-1:0][ENTRY_BITS-1:0] pred_entry;
  logic [BANKS-1:0] pred_hit;
  logic [BANKS-1:0][BANKS-1:0] release_valid;
  logic [BANKS-1:0][BANKS*ENTRY_BITS-1:0] release_entry;
  logic [BANKS-1:0] wdata_valid;
  logic [BANKS-1:0][ENTRY_BITS-1:0] wdata_entry;
  logic [BANKS-1:0] wdata_word;
  logic [BANKS-1:0][WORD_BITS-1:0] wdata;
  logic [BANKS-1:0] xreq_credit;
  logic [BANKS-1:0] xrsp_valid;
  logic [BANKS-1:0][ENTRY_BITS-1:0] xrsp_entry;
  logic [BANKS-1:0] xrsp_fault;
  logic [BANKS-1:0][CODE_BITS-1:0] xrsp_code;
  logic [BANKS-1:0][PLINE_BITS-1:0] xrsp_line;
  logic [BANKS-1:0][ATTR_BITS-1:0] xrsp_attr;
  logic [BANKS-1:0] commit_grant;
  logic [BANKS-1:0] bdone_valid;
  logic [BANKS-1:0][ENTRY_BITS-1:0] bdone_entry;
  logic [BANKS-1:0] cmd_valid;
  logic [BANKS-1:0] cmd_drop;
  logic drop_notice;
  logic [STREAM_BITS-1:0] drop_stream;
  logic [BANKS-1:0] inject_valid;
  logic [BANKS-1:0][1:0] inject_mode;
  logic [BANKS-1:0] inject_word;

  // new line for the hit collection
  logic broadcast_valid;
  logic [BANK_BITS-1:0] broadcast_bank;
  logic [ENTRY_BITS-1:0] broadcast_entry;

  // bank outputs
  logic [BANKS-1:0] free0_valid;
  logic [BANKS-1:0][ENTRY_BITS-1:0] free0_entry;
  logic [BANKS-1:0] free1_valid;
  logic [BANKS-1:0][ENTRY_BITS-1:0] free1_entry;
  logic [BANKS-1:0] wbuf_credit;
  logic [BANKS-1:0] chain_hit;
  logic [BANKS-1:0] chain_release_valid;
  logic [BANKS-1:0][BANK_BITS-1:0] chain_release_bank;
  logic [BANKS-1:0][ENTRY_BITS-1:0] chain_release_entry;
  logic [BANKS-1:0][DROP_COUNT_BITS-1:0] drop_count;
  logic [BANKS-1:0] xreq_valid;
  logic [BANKS-1:0][ENTRY_BITS-1:0] xreq_entry;
  logic [BANKS-1:0][STREAM_BITS-1:0] xreq_stream;
  logic [BANKS-1:0][VLINE_BITS-1:0] xreq_line;
  logic [BANKS-1:0] xreq_replay;
  logic [BANKS-1:0] commit_req;
  logic [BANKS-1:0] cw_valid;
  logic [BANKS-1:0] cw_word;
  logic [BANKS-1:0][WORD_BITS-1:0] cw_data;
  logic [BANKS-1:0] cw_poison;
  logic [BANKS-1:0] cw_corrected;
  logic [BANKS-1:0] cw_uncorrectable;
  logic [BANKS-1:0][ENTRY_BITS-1:0] cw_entry;
  logic [BANKS-1:0][PLINE_BITS-1:0] cw_line;
  logic [BANKS-1:0][ATTR_BITS-1:0] cw_attr;
  logic [BANKS-1:0] fault_valid;
  logic [BANKS-1:0][STREAM_BITS-1:0] fault_stream;
  logic [BANKS-1:0][ENTRY_BITS-1:0] fault_entry;
  logic [BANKS-1:0][CODE_BITS-1:0] fault_code;
  logic [BANKS-1:0][VLINE_BITS-1:0] fault_line;
  logic [BANKS-1:0] inject_armed;

  // counter events
  logic line_accepted;
  logic [1:0] lines_discarded;
  logic line_sent;
  logic [1:0] words_corrected;
  logic [1:0] words_poisoned;
  logic b_error;

  // ingress steering
  tapir_ingress u_ingress (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .ingress_open    (ingress_open),
    .drop_notice     (drop_notice),
    .drop_stream     (drop_stream),
    .link_valid      (link_valid),
    .link_ready      (link_ready),
    .link_data       (link_data),
    .link_header     (link_header[HDR_POISON:0]),
    .free0_valid     (free0_valid),
    .free0_entry     (free0_entry),
    .free1_valid     (free1_valid),
    .free1_entry     (free1_entry),
    .wbuf_credit     (wbuf_credit),
    .alloc_valid     (alloc_valid),
    .alloc_stream    (alloc_stream),
    .alloc_line      (alloc_line),
    .alloc_poison    (alloc_poison),
    .chain_valid     (chain_valid),
    .chain_hash      (chain_hash),
    .chain_bank      (chain_bank),
    .chain_entry     (chain_entry),
    .broadcast_valid (broadcast_valid),
    .broadcast_bank  (broadcast_bank),
    .broadcast_entry (broadcast_entry),
    .wdata_valid     (wdata_valid),
    .wdata_entry     (wdata_entry),
    .wdata_word      (wdata_word),
    .wdata           (wdata),
    .line_accepted   (line_accepted),
    .lines_discarded (lines_discarded)
  );

  // translation arbiter and response router
  tapir_xlat_arb u_xlat (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .epoch          (epoch),
    .ingress_open   (ingress_open),
    .xreq_valid     (xreq_valid),
    .xreq_entry     (xreq_entry),
    .xreq_stream    (xreq_stream),
    .xreq_line      (xreq_line),
    .xreq_replay    (xreq_replay),
    .xreq_credit    (xreq_credit),
    .xlat_req_valid (xlat_req_valid),
    .xlat_req_ready (xlat_req_ready),
    .xlat_req       (xlat_req),
    .xlat_rsp_valid (xlat_rsp_valid),
    .xlat_rsp       (xlat_rsp),
    .xrsp_valid     (xrsp_valid),
    .xrsp_entry     (xrsp_entry),
    .xrsp_fault     (xrsp_fault),
    .xrsp_code      (xrsp_code),
    .xrsp_line      (xrsp_line),
    .xrsp_attr      (xrsp_attr)
  );

  // commit arbiter, crossbar, queue and guard
  tapir_commit u_commit (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .config_rst_n     (config_rst_n),
    .scan_en          (scan_en),
    .commit_req       (commit_req),
    .commit_grant     (commit_grant),
    .cw_valid         (cw_valid),
    .cw_word          (cw_word),
    .cw_data          (cw_data),
    .cw_poison        (cw_poison),
    .cw_corrected     (cw_corrected),
    .cw_uncorrectable (cw_uncorrectable),
    .cw_entry         (cw_entry),
    .cw_line          (cw_line),
    .cw_attr          (cw_attr),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_awcache      (axi_awcache),
    .axi_awprot       (axi_awprot),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_wuser        (axi_wuser),
    .xlat_req_fire    (xlat_req_valid && xlat_req_ready),
    .xlat_req_epoch   (xlat_req[XREQ_TAG_LSB + TAG_BITS - 1]),
    .xlat_rsp_valid   (xlat_rsp_valid),
    .xlat_rsp_epoch   (xlat_rsp[XRSP_TAG_LSB + TAG_BITS - 1]),
    .b_fire           (axi_bvalid && axi_bready),
    .b_epoch          (axi_bid[TAG_BITS-1]),
    .epoch            (epoch),
    .ingress_open     (ingress_open),
    .line_sent        (line_sent),
    .words_corrected  (words_corrected),
    .words_poisoned   (words_poisoned)
  );

  // B routing, hits and releases
  tapir_bresp u_bresp (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .epoch               (epoch),
    .ingress_open        (ingress_open),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bid             (axi_bid),
    .axi_bresp           (axi_bresp),
    .bdone_valid         (bdone_valid),
    .bdone_entry         (bdone_entry),
    .broadcast_valid     (broadcast_valid),
    .broadcast_bank      (broadcast_bank),
    .broadcast_entry     (broadcast_entry),
    .chain_hit           (chain_hit),
    .pred_valid          (pred_valid),
    .pred_entry          (pred_entry),
    .pred_hit            (pred_hit),
    .chain_release_valid (chain_release_valid),
    .chain_release_bank  (chain_release_bank),
    .chain_release_entry (chain_release_entry),
    .release_valid       (release_valid),
    .release_entry       (release_entry),
    .b_error             (b_error)
  );

  // registers
  tapir_csr u_csr (
    .clk             (clk),
    .clk_csr         (clk_csr),
    .core_rst_n      (core_rst_n),
    .config_rst_n    (config_rst_n),
    .csr_rst_n       (csr_rst_n),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_awaddr      (csr_awaddr),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_wdata       (csr_wdata),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (csr_bready),
    .csr_bresp       (csr_bresp),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_araddr      (csr_araddr),
    .csr_rvalid      (csr_rvalid),
    .csr_rready      (csr_rready),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .csr_irq         (csr_irq),
    .line_accepted   (line_accepted),
    .lines_discarded (lines_discarded),
    .line_sent       (line_sent),
    .words_corrected (words_corrected),
    .words_poisoned  (words_poisoned),
    .b_error         (b_error),
    .drop_count      (drop_count),
    .ingress_open    (ingress_open),
    .fault_valid     (fault_valid),
    .fault_stream    (fault_stream),
    .fault_entry     (fault_entry),
    .fault_code      (fault_code),
    .fault_line      (fault_line),
    .inject_armed    (inject_armed),
    .cmd_valid       (cmd_valid),
    .cmd_drop        (cmd_drop),
    .drop_notice     (drop_notice),
    .drop_stream     (drop_stream),
    .inject_valid    (inject_valid),
    .inject_mode     (inject_mode),
    .inject_word     (inject_word)
  );

  // banks
  tapir_bank u_bank0 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[0]),
    .scan_en             (scan_en),
    .scan_in             ({scan_link[1], scan_in[1], scan_link[0], scan_in[0]}),
    .scan_out            ({scan_out[1], scan_link[1], scan_out[0], scan_link[0]}),
    .alloc_valid         (alloc_valid[0]),
    .alloc_entry         (chain_entry[0]),
    .alloc_stream        (alloc_stream[0]),
    .alloc_line          (alloc_line[0]),
    .alloc_poison        (alloc_poison[0]),
    .chain_valid         (chain_valid[0]),
    .chain_hash          (chain_hash[0]),
    .chain_bank          (chain_bank[0]),
    .chain_entry         (chain_entry[0]),
    .pred_valid          (pred_valid[0]),
    .pred_entry          (pred_entry[0]),
    .pred_hit            (pred_hit[0]),
    .release_valid       (release_valid[0]),
    .release_entry       (release_entry[0]),
    .wdata_valid         (wdata_valid[0]),
    .wdata_entry         (wdata_entry[0]),
    .wdata_word          (wdata_word[0]),
    .wdata               (wdata[0]),
    .xreq_credit         (xreq_credit[0]),
    .xrsp_valid          (xrsp_valid[0]),
    .xrsp_entry          (xrsp_entry[0]),
    .xrsp_fault          (xrsp_fault[0]),
    .xrsp_code           (xrsp_code[0]),
    .xrsp_line           (xrsp_line[0]),
    .xrsp_attr           (xrsp_attr[0]),
    .commit_grant        (commit_grant[0]),
    .bdone_valid         (bdone_valid[0]),
    .bdone_entry         (bdone_entry[0]),
    .cmd_valid           (cmd_valid[0]),
    .cmd_drop            (cmd_drop[0]),
    .inject_valid        (inject_valid[0]),
    .inject_mode         (inject_mode[0]),
    .inject_word         (inject_word[0]),
    .free0_valid         (free0_valid[0]),
    .free0_entry         (free0_entry[0]),
    .free1_valid         (free1_valid[0]),
    .free1_entry         (free1_entry[0]),
    .wbuf_credit         (wbuf_credit[0]),
    .chain_hit           (chain_hit[0]),
    .chain_release_valid (chain_release_valid[0]),
    .chain_release_bank  (chain_release_bank[0]),
    .chain_release_entry (chain_release_entry[0]),
    .drop_count          (drop_count[0]),
    .xreq_valid          (xreq_valid[0]),
    .xreq_entry          (xreq_entry[0]),
    .xreq_stream         (xreq_stream[0]),
    .xreq_line           (xreq_line[0]),
    .xreq_replay         (xreq_replay[0]),
    .commit_req          (commit_req[0]),
    .cw_valid            (cw_valid[0]),
    .cw_word             (cw_word[0]),
    .cw_data             (cw_data[0]),
    .cw_poison           (cw_poison[0]),
    .cw_corrected        (cw_corrected[0]),
    .cw_uncorrectable    (cw_uncorrectable[0]),
    .cw_entry            (cw_entry[0]),
    .cw_line             (cw_line[0]),
    .cw_attr             (cw_attr[0]),
    .fault_valid         (fault_valid[0]),
    .fault_stream        (fault_stream[0]),
    .fault_entry         (fault_entry[0]),
    .fault_code          (fault_code[0]),
    .fault_line          (fault_line[0]),
    .inject_armed        (inject_armed[0])
  );

  tapir_bank u_bank1 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[0]),
    .scan_en             (scan_en),
    .scan_in             ({scan_link[3], scan_in[3], scan_link[2], scan_in[2]}),
    .scan_out            ({scan_out[3], scan_link[3], scan_out[2], scan_link[2]}),
    .alloc_valid         (alloc_valid[1]),
    .alloc_entry         (chain_entry[1]),
    .alloc_stream        (alloc_stream[1]),
    .alloc_line          (alloc_line[1]),
    .alloc_poison        (alloc_poison[1]),
    .chain_valid         (chain_valid[1]),
    .chain_hash          (chain_hash[1]),
    .chain_bank          (chain_bank[1]),
    .chain_entry         (chain_entry[1]),
    .pred_valid          (pred_valid[1]),
    .pred_entry          (pred_entry[1]),
    .pred_hit            (pred_hit[1]),
    .release_valid       (release_valid[1]),
    .release_entry       (release_entry[1]),
    .wdata_valid         (wdata_valid[1]),
    .wdata_entry         (wdata_entry[1]),
    .wdata_word          (wdata_word[1]),
    .wdata               (wdata[1]),
    .xreq_credit         (xreq_credit[1]),
    .xrsp_valid          (xrsp_valid[1]),
    .xrsp_entry          (xrsp_entry[1]),
    .xrsp_fault          (xrsp_fault[1]),
    .xrsp_code           (xrsp_code[1]),
    .xrsp_line           (xrsp_line[1]),
    .xrsp_attr           (xrsp_attr[1]),
    .commit_grant        (commit_grant[1]),
    .bdone_valid         (bdone_valid[1]),
    .bdone_entry         (bdone_entry[1]),
    .cmd_valid           (cmd_valid[1]),
    .cmd_drop            (cmd_drop[1]),
    .inject_valid        (inject_valid[1]),
    .inject_mode         (inject_mode[1]),
    .inject_word         (inject_word[1]),
    .free0_valid         (free0_valid[1]),
    .free0_entry         (free0_entry[1]),
    .free1_valid         (free1_valid[1]),
    .free1_entry         (free1_entry[1]),
    .wbuf_credit         (wbuf_credit[1]),
    .chain_hit           (chain_hit[1]),
    .chain_release_valid (chain_release_valid[1]),
    .chain_release_bank  (chain_release_bank[1]),
    .chain_release_entry (chain_release_entry[1]),
    .drop_count          (drop_count[1]),
    .xreq_valid          (xreq_valid[1]),
    .xreq_entry          (xreq_entry[1]),
    .xreq_stream         (xreq_stream[1]),
    .xreq_line           (xreq_line[1]),
    .xreq_replay         (xreq_replay[1]),
    .commit_req          (commit_req[1]),
    .cw_valid            (cw_valid[1]),
    .cw_word             (cw_word[1]),
    .cw_data             (cw_data[1]),
    .cw_poison           (cw_poison[1]),
    .cw_corrected        (cw_corrected[1]),
    .cw_uncorrectable    (cw_uncorrectable[1]),
    .cw_entry            (cw_entry[1]),
    .cw_line             (cw_line[1]),
    .cw_attr             (cw_attr[1]),
    .fault_valid         (fault_valid[1]),
    .fault_stream        (fault_stream[1]),
    .fault_entry         (fault_entry[1]),
    .fault_code          (fault_code[1]),
    .fault_line          (fault_line[1]),
    .inject_armed        (inject_armed[1])
  );

  tapir_bank u_bank2 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[0]),
    .scan_en             (scan_en),
    .scan_in             ({scan_link[5], scan_in[5], scan_link[4], scan_in[4]}),
    .scan_out            ({scan_out[5], scan_link[5], scan_out[4], scan_link[4]}),
    .alloc_valid         (alloc_valid[2]),
    .alloc_entry         (chain_entry[2]),
    .alloc_stream        (alloc_stream[2]),
    .alloc_line          (alloc_line[2]),
    .alloc_poison        (alloc_poison[2]),
    .chain_valid         (chain_valid[2]),
    .chain_hash          (chain_hash[2]),
    .chain_bank          (chain_bank[2]),
    .chain_entry         (chain_entry[2]),
    .pred_valid          (pred_valid[2]),
    .pred_entry          (pred_entry[2]),
    .pred_hit            (pred_hit[2]),
    .release_valid       (release_valid[2]),
    .release_entry       (release_entry[2]),
    .wdata_valid         (wdata_valid[2]),
    .wdata_entry         (wdata_entry[2]),
    .wdata_word          (wdata_word[2]),
    .wdata               (wdata[2]),
    .xreq_credit         (xreq_credit[2]),
    .xrsp_valid          (xrsp_valid[2]),
    .xrsp_entry          (xrsp_entry[2]),
    .xrsp_fault          (xrsp_fault[2]),
    .xrsp_code           (xrsp_code[2]),
    .xrsp_line           (xrsp_line[2]),
    .xrsp_attr           (xrsp_attr[2]),
    .commit_grant        (commit_grant[2]),
    .bdone_valid         (bdone_valid[2]),
    .bdone_entry         (bdone_entry[2]),
    .cmd_valid           (cmd_valid[2]),
    .cmd_drop            (cmd_drop[2]),
    .inject_valid        (inject_valid[2]),
    .inject_mode         (inject_mode[2]),
    .inject_word         (inject_word[2]),
    .free0_valid         (free0_valid[2]),
    .free0_entry         (free0_entry[2]),
    .free1_valid         (free1_valid[2]),
    .free1_entry         (free1_entry[2]),
    .wbuf_credit         (wbuf_credit[2]),
    .chain_hit           (chain_hit[2]),
    .chain_release_valid (chain_release_valid[2]),
    .chain_release_bank  (chain_release_bank[2]),
    .chain_release_entry (chain_release_entry[2]),
    .drop_count          (drop_count[2]),
    .xreq_valid          (xreq_valid[2]),
    .xreq_entry          (xreq_entry[2]),
    .xreq_stream         (xreq_stream[2]),
    .xreq_line           (xreq_line[2]),
    .xreq_replay         (xreq_replay[2]),
    .commit_req          (commit_req[2]),
    .cw_valid            (cw_valid[2]),
    .cw_word             (cw_word[2]),
    .cw_data             (cw_data[2]),
    .cw_poison           (cw_poison[2]),
    .cw_corrected        (cw_corrected[2]),
    .cw_uncorrectable    (cw_uncorrectable[2]),
    .cw_entry            (cw_entry[2]),
    .cw_line             (cw_line[2]),
    .cw_attr             (cw_attr[2]),
    .fault_valid         (fault_valid[2]),
    .fault_stream        (fault_stream[2]),
    .fault_entry         (fault_entry[2]),
    .fault_code          (fault_code[2]),
    .fault_line          (fault_line[2]),
    .inject_armed        (inject_armed[2])
  );

  tapir_bank u_bank3 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[0]),
    .scan_en             (scan_en),
    .scan_in             ({scan_link[7], scan_in[7], scan_link[6], scan_in[6]}),
    .scan_out            ({scan_out[7], scan_link[7], scan_out[6], scan_link[6]}),
    .alloc_valid         (alloc_valid[3]),
    .alloc_entry         (chain_entry[3]),
    .alloc_stream        (alloc_stream[3]),
    .alloc_line          (alloc_line[3]),
    .alloc_poison        (alloc_poison[3]),
    .chain_valid         (chain_valid[3]),
    .chain_hash          (chain_hash[3]),
    .chain_bank          (chain_bank[3]),
    .chain_entry         (chain_entry[3]),
    .pred_valid          (pred_valid[3]),
    .pred_entry          (pred_entry[3]),
    .pred_hit            (pred_hit[3]),
    .release_valid       (release_valid[3]),
    .release_entry       (release_entry[3]),
    .wdata_valid         (wdata_valid[3]),
    .wdata_entry         (wdata_entry[3]),
    .wdata_word          (wdata_word[3]),
    .wdata               (wdata[3]),
    .xreq_credit         (xreq_credit[3]),
    .xrsp_valid          (xrsp_valid[3]),
    .xrsp_entry          (xrsp_entry[3]),
    .xrsp_fault          (xrsp_fault[3]),
    .xrsp_code           (xrsp_code[3]),
    .xrsp_line           (xrsp_line[3]),
    .xrsp_attr           (xrsp_attr[3]),
    .commit_grant        (commit_grant[3]),
    .bdone_valid         (bdone_valid[3]),
    .bdone_entry         (bdone_entry[3]),
    .cmd_valid           (cmd_valid[3]),
    .cmd_drop            (cmd_drop[3]),
    .inject_valid        (inject_valid[3]),
    .inject_mode         (inject_mode[3]),
    .inject_word         (inject_word[3]),
    .free0_valid         (free0_valid[3]),
    .free0_entry         (free0_entry[3]),
    .free1_valid         (free1_valid[3]),
    .free1_entry         (free1_entry[3]),
    .wbuf_credit         (wbuf_credit[3]),
    .chain_hit           (chain_hit[3]),
    .chain_release_valid (chain_release_valid[3]),
    .chain_release_bank  (chain_release_bank[3]),
    .chain_release_entry (chain_release_entry[3]),
    .drop_count          (drop_count[3]),
    .xreq_valid          (xreq_valid[3]),
    .xreq_entry          (xreq_entry[3]),
    .xreq_stream         (xreq_stream[3]),
    .xreq_line           (xreq_line[3]),
    .xreq_replay         (xreq_replay[3]),
    .commit_req          (commit_req[3]),
    .cw_valid            (cw_valid[3]),
    .cw_word             (cw_word[3]),
    .cw_data             (cw_data[3]),
    .cw_poison           (cw_poison[3]),
    .cw_corrected        (cw_corrected[3]),
    .cw_uncorrectable    (cw_uncorrectable[3]),
    .cw_entry            (cw_entry[3]),
    .cw_line             (cw_line[3]),
    .cw_attr             (cw_attr[3]),
    .fault_valid         (fault_valid[3]),
    .fault_stream        (fault_stream[3]),
    .fault_entry         (fault_entry[3]),
    .fault_code          (fault_code[3]),
    .fault_line          (fault_line[3]),
    .inject_armed        (inject_armed[3])
  );

  tapir_bank u_bank4 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[1]),
    .scan_en             (scan_en),
    .scan_in             ({scan_link[9], scan_in[9], scan_link[8], scan_in[8]}),
    .scan_out            ({scan_out[9], scan_link[9], scan_out[8], scan_link[8]}),
    .alloc_valid         (alloc_valid[4]),
    .alloc_entry         (chain_entry[4]),
    .alloc_stream        (alloc_stream[4]),
    .alloc_line          (alloc_line[4]),
    .alloc_poison        (alloc_poison[4]),
    .chain_valid         (chain_valid[4]),
    .chain_hash          (chain_hash[4]),
    .chain_bank          (chain_bank[4]),
    .chain_entry         (chain_entry[4]),
    .pred_valid          (pred_valid[4]),
    .pred_entry          (pred_entry[4]),
    .pred_hit            (pred_hit[4]),
    .release_valid       (release_valid[4]),
    .release_entry       (release_entry[4]),
    .wdata_valid         (wdata_valid[4]),
    .wdata_entry         (wdata_entry[4]),
    .wdata_word          (wdata_word[4]),
    .wdata               (wdata[4]),
    .xreq_credit         (xreq_credit[4]),
    .xrsp_valid          (xrsp_valid[4]),
    .xrsp_entry          (xrsp_entry[4]),
    .xrsp_fault          (xrsp_fault[4]),
    .xrsp_code           (xrsp_code[4]),
    .xrsp_line           (xrsp_line[4]),
    .xrsp_attr           (xrsp_attr[4]),
    .commit_grant        (commit_grant[4]),
    .bdone_valid         (bdone_valid[4]),
    .bdone_entry         (bdone_entry[4]),
    .cmd_valid           (cmd_valid[4]),
    .cmd_drop            (cmd_drop[4]),
    .inject_valid        (inject_valid[4]),
    .inject_mode         (inject_mode[4]),
    .inject_word         (inject_word[4]),
    .free0_valid         (free0_valid[4]),
    .free0_entry         (free0_entry[4]),
    .free1_valid         (free1_valid[4]),
    .free1_entry         (free1_entry[4]),
    .wbuf_credit         (wbuf_credit[4]),
    .chain_hit           (chain_hit[4]),
    .chain_release_valid (chain_release_valid[4]),
    .chain_release_bank  (chain_release_bank[4]),
    .chain_release_entry (chain_release_entry[4]),
    .drop_count          (drop_count[4]),
    .xreq_valid          (xreq_valid[4]),
    .xreq_entry          (xreq_entry[4]),
    .xreq_stream         (xreq_stream[4]),
    .xreq_line           (xreq_line[4]),
    .xreq_replay         (xreq_replay[4]),
    .commit_req          (commit_req[4]),
    .cw_valid            (cw_valid[4]),
    .cw_word             (cw_word[4]),
    .cw_data             (cw_data[4]),
    .cw_poison           (cw_poison[4]),
    .cw_corrected        (cw_corrected[4]),
    .cw_uncorrectable    (cw_uncorrectable[4]),
    .cw_entry            (cw_entry[4]),
    .cw_line             (cw_line[4]),
    .cw_attr             (cw_attr[4]),
    .fault_valid         (fault_valid[4]),
    .fault_stream        (fault_stream[4]),
    .fault_entry         (fault_entry[4]),
    .fault_code          (fault_code[4]),
    .fault_line          (fault_line[4]),
    .inject_armed        (inject_armed[4])
  );

  tapir_bank u_bank5 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[1]),
    .scan_en             (scan_en),
    .scan_in             ({scan_link[11], scan_in[11], scan_link[10], scan_in[10]}),
    .scan_out            ({scan_out[11], scan_link[11], scan_out[10], scan_link[10]}),
    .alloc_valid         (alloc_valid[5]),
    .alloc_entry         (chain_entry[5]),
    .alloc_stream        (alloc_stream[5]),
    .alloc_line          (alloc_line[5]),
    .alloc_poison        (alloc_poison[5]),
    .chain_valid         (chain_valid[5]),
    .chain_hash          (chain_hash[5]),
    .chain_bank          (chain_bank[5]),
    .chain_entry         (chain_entry[5]),
    .pred_valid          (pred_valid[5]),
    .pred_entry          (pred_entry[5]),
    .pred_hit            (pred_hit[5]),
    .release_valid       (release_valid[5]),
    .release_entry       (release_entry[5]),
    .wdata_valid         (wdata_valid[5]),
    .wdata_entry         (wdata_entry[5]),
    .wdata_word          (wdata_word[5]),
    .wdata               (wdata[5]),
    .xreq_credit         (xreq_credit[5]),
    .xrsp_valid          (xrsp_valid[5]),
    .xrsp_entry          (xrsp_entry[5]),
    .xrsp_fault          (xrsp_fault[5]),
    .xrsp_code           (xrsp_code[5]),
    .xrsp_line           (xrsp_line[5]),
    .xrsp_attr           (xrsp_attr[5]),
    .commit_grant        (commit_grant[5]),
    .bdone_valid         (bdone_valid[5]),
    .bdone_entry         (bdone_entry[5]),
    .cmd_valid           (cmd_valid[5]),
    .cmd_drop            (cmd_drop[5]),
    .inject_valid        (inject_valid[5]),
    .inject_mode         (inject_mode[5]),
    .inject_word         (inject_word[5]),
    .free0_valid         (free0_valid[5]),
    .free0_entry         (free0_entry[5]),
    .free1_valid         (free1_valid[5]),
    .free1_entry         (free1_entry[5]),
    .wbuf_credit         (wbuf_credit[5]),
    .chain_hit           (chain_hit[5]),
    .chain_release_valid (chain_release_valid[5]),
    .chain_release_bank  (chain_release_bank[5]),
    .chain_release_entry (chain_release_entry[5]),
    .drop_count          (drop_count[5]),
    .xreq_valid          (xreq_valid[5]),
    .xreq_entry          (xreq_entry[5]),
    .xreq_stream         (xreq_stream[5]),
    .xreq_line           (xreq_line[5]),
    .xreq_replay         (xreq_replay[5]),
    .commit_req          (commit_req[5]),
    .cw_valid            (cw_valid[5]),
    .cw_word             (cw_word[5]),
    .cw_data             (cw_data[5]),
    .cw_poison           (cw_poison[5]),
    .cw_corrected        (cw_corrected[5]),
    .cw_uncorrectable    (cw_uncorrectable[5]),
    .cw_entry            (cw_entry[5]),
    .cw_line             (cw_line[5]),
    .cw_attr             (cw_attr[5]),
    .fault_valid         (fault_valid[5]),
    .fault_stream        (fault_stream[5]),
    .fault_entry         (fault_entry[5]),
    .fault_code          (fault_code[5]),
    .fault_line          (fault_line[5]),
    .inject_armed        (inject_armed[5])
  );

  tapir_bank u_bank6 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[1]),
    .scan_en             (scan_en),
    .scan_in             ({scan_link[13], scan_in[13], scan_link[12], scan_in[12]}),
    .scan_out            ({scan_out[13], scan_link[13], scan_out[12], scan_link[12]}),
    .alloc_valid         (alloc_valid[6]),
    .alloc_entry         (chain_entry[6]),
    .alloc_stream        (alloc_stream[6]),
    .alloc_line          (alloc_line[6]),
    .alloc_poison        (alloc_poison[6]),
    .chain_valid         (chain_valid[6]),
    .chain_hash          (chain_hash[6]),
    .chain_bank          (chain_bank[6]),
    .chain_entry         (chain_entry[6]),
    .pred_valid          (pred_valid[6]),
    .pred_entry          (pred_entry[6]),
    .pred_hit            (pred_hit[6]),
    .release_valid       (release_valid[6]),
    .release_entry       (release_entry[6]),
    .wdata_valid         (wdata_valid[6]),
    .wdata_entry         (wdata_entry[6]),
    .wdata_word          (wdata_word[6]),
    .wdata               (wdata[6]),
    .xreq_credit         (xreq_credit[6]),
    .xrsp_valid          (xrsp_valid[6]),
    .xrsp_entry          (xrsp_entry[6]),
    .xrsp_fault          (xrsp_fault[6]),
    .xrsp_code           (xrsp_code[6]),
    .xrsp_line           (xrsp_line[6]),
    .xrsp_attr           (xrsp_attr[6]),
    .commit_grant        (commit_grant[6]),
    .bdone_valid         (bdone_valid[6]),
    .bdone_entry         (bdone_entry[6]),
    .cmd_valid           (cmd_valid[6]),
    .cmd_drop            (cmd_drop[6]),
    .inject_valid        (inject_valid[6]),
    .inject_mode         (inject_mode[6]),
    .inject_word         (inject_word[6]),
    .free0_valid         (free0_valid[6]),
    .free0_entry         (free0_entry[6]),
    .free1_valid         (free1_valid[6]),
    .free1_entry         (free1_entry[6]),
    .wbuf_credit         (wbuf_credit[6]),
    .chain_hit           (chain_hit[6]),
    .chain_release_valid (chain_release_valid[6]),
    .chain_release_bank  (chain_release_bank[6]),
    .chain_release_entry (chain_release_entry[6]),
    .drop_count          (drop_count[6]),
    .xreq_valid          (xreq_valid[6]),
    .xreq_entry          (xreq_entry[6]),
    .xreq_stream         (xreq_stream[6]),
    .xreq_line           (xreq_line[6]),
    .xreq_replay         (xreq_replay[6]),
    .commit_req          (commit_req[6]),
    .cw_valid            (cw_valid[6]),
    .cw_word             (cw_word[6]),
    .cw_data             (cw_data[6]),
    .cw_poison           (cw_poison[6]),
    .cw_corrected        (cw_corrected[6]),
    .cw_uncorrectable    (cw_uncorrectable[6]),
    .cw_entry            (cw_entry[6]),
    .cw_line             (cw_line[6]),
    .cw_attr             (cw_attr[6]),
    .fault_valid         (fault_valid[6]),
    .fault_stream        (fault_stream[6]),
    .fault_entry         (fault_entry[6]),
    .fault_code          (fault_code[6]),
    .fault_line          (fault_line[6]),
    .inject_armed        (inject_armed[6])
  );

  tapir_bank u_bank7 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[1]),
    .scan_en             (scan_en),
    .scan_in             ({scan_link[15], scan_in[15], scan_link[14], scan_in[14]}),
    .scan_out            ({scan_out[15], scan_link[15], scan_out[14], scan_link[14]}),
    .alloc_valid         (alloc_valid[7]),
    .alloc_entry         (chain_entry[7]),
    .alloc_stream        (alloc_stream[7]),
    .alloc_line          (alloc_line[7]),
    .alloc_poison        (alloc_poison[7]),
    .chain_valid         (chain_valid[7]),
    .chain_hash          (chain_hash[7]),
    .chain_bank          (chain_bank[7]),
    .chain_entry         (chain_entry[7]),
    .pred_valid          (pred_valid[7]),
    .pred_entry          (pred_entry[7]),
    .pred_hit            (pred_hit[7]),
    .release_valid       (release_valid[7]),
    .release_entry       (release_entry[7]),
    .wdata_valid         (wdata_valid[7]),
    .wdata_entry         (wdata_entry[7]),
    .wdata_word          (wdata_word[7]),
    .wdata               (wdata[7]),
    .xreq_credit         (xreq_credit[7]),
    .xrsp_valid          (xrsp_valid[7]),
    .xrsp_entry          (xrsp_entry[7]),
    .xrsp_fault          (xrsp_fault[7]),
    .xrsp_code           (xrsp_code[7]),
    .xrsp_line           (xrsp_line[7]),
    .xrsp_attr           (xrsp_attr[7]),
    .commit_grant        (commit_grant[7]),
    .bdone_valid         (bdone_valid[7]),
    .bdone_entry         (bdone_entry[7]),
    .cmd_valid           (cmd_valid[7]),
    .cmd_drop            (cmd_drop[7]),
    .inject_valid        (inject_valid[7]),
    .inject_mode         (inject_mode[7]),
    .inject_word         (inject_word[7]),
    .free0_valid         (free0_valid[7]),
    .free0_entry         (free0_entry[7]),
    .free1_valid         (free1_valid[7]),
    .free1_entry         (free1_entry[7]),
    .wbuf_credit         (wbuf_credit[7]),
    .chain_hit           (chain_hit[7]),
    .chain_release_valid (chain_release_valid[7]),
    .chain_release_bank  (chain_release_bank[7]),
    .chain_release_entry (chain_release_entry[7]),
    .drop_count          (drop_count[7]),
    .xreq_valid          (xreq_valid[7]),
    .xreq_entry          (xreq_entry[7]),
    .xreq_stream         (xreq_stream[7]),
    .xreq_line           (xreq_line[7]),
    .xreq_replay         (xreq_replay[7]),
    .commit_req          (commit_req[7]),
    .cw_valid            (cw_valid[7]),
    .cw_word             (cw_word[7]),
    .cw_data             (cw_data[7]),
    .cw_poison           (cw_poison[7]),
    .cw_corrected        (cw_corrected[7]),
    .cw_uncorrectable    (cw_uncorrectable[7]),
    .cw_entry            (cw_entry[7]),
    .cw_line             (cw_line[7]),
    .cw_attr             (cw_attr[7]),
    .fault_valid         (fault_valid[7]),
    .fault_stream        (fault_stream[7]),
    .fault_entry         (fault_entry[7]),
    .fault_code          (fault_code[7]),
    .fault_line          (fault_line[7]),
    .inject_armed        (inject_armed[7])
  );

endmodule
