// Tapir-ROB bank partition

module tapir_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,

  input  logic         alloc_valid,
  input  logic [4:0]   alloc_entry,
  input  logic [7:0]   alloc_stream,
  input  logic [41:0]  alloc_line,
  input  logic         alloc_poison,

  input  logic         chain_valid,
  input  logic [11:0]  chain_hash,
  input  logic [2:0]   chain_bank,
  input  logic [4:0]   chain_entry,

  input  logic         pred_valid,
  input  logic [4:0]   pred_entry,
  input  logic         pred_hit,

  input  logic [7:0]   release_valid,
  input  logic [39:0]  release_entry,

  input  logic         wdata_valid,
  input  logic [4:0]   wdata_entry,
  input  logic         wdata_word,
  input  logic [255:0] wdata,

  input  logic         xreq_credit,

  input  logic         xrsp_valid,
  input  logic [4:0]   xrsp_entry,
  input  logic         xrsp_fault,
  input  logic [7:0]   xrsp_code,
  input  logic [39:0]  xrsp_line,
  input  logic [5:0]   xrsp_attr,

  input  logic         commit_grant,

  input  logic         bdone_valid,
  input  logic [4:0]   bdone_entry,

  input  logic         cmd_valid,
  input  logic         cmd_drop,

  input  logic         inject_valid,
  input  logic [1:0]   inject_mode,
  input  logic         inject_word,

  output logic [3:0]   scan_out,

  output logic         free0_valid,
  output logic [4:0]   free0_entry,
  output logic         free1_valid,
  output logic [4:0]   free1_entry,

  output logic         wbuf_credit,

  output logic         chain_hit,
  output logic         chain_release_valid,
  output logic [2:0]   chain_release_bank,
  output logic [4:0]   chain_release_entry,

  output logic [4:0]   drop_count,

  output logic         xreq_valid,
  output logic [4:0]   xreq_entry,
  output logic [7:0]   xreq_stream,
  output logic [41:0]  xreq_line,
  output logic         xreq_replay,

  output logic         commit_req,

  output logic         cw_valid,
  output logic         cw_word,
  output logic [255:0] cw_data,
  output logic         cw_poison,
  output logic         cw_corrected,
  output logic         cw_uncorrectable,
  output logic [4:0]   cw_entry,
  output logic [39:0]  cw_line,
  output logic [5:0]   cw_attr,

  output logic         fault_valid,
  output logic [7:0]   fault_stream,
  output logic [4:0]   fault_entry,
  output logic [7:0]   fault_code,
  output logic [41:0]  fault_line,

  output logic         inject_armed
);

  localparam int ENTRIES = tapir_pkg::ENTRIES;

  // The flow stitches the scan chains after placement.
  assign scan_out = scan_in;

  // shared entry state
  logic [ENTRIES-1:0]      ready;
  logic [ENTRIES-1:0]      dropped;
  logic [ENTRIES-1:0]      dropping;
  logic [ENTRIES-1:0]      record_match;
  logic [ENTRIES-1:0]      poison;
  logic [ENTRIES-1:0][7:0] stream;
  logic [ENTRIES-1:0]      outstanding;
  logic [ENTRIES-1:0]      faulted;
  logic                    drop_command;
  logic                    alloc_allowed;

  // commit handshake
  logic                    grant_valid;
  logic [4:0]              grant_entry;
  logic [4:0]              pick_entry;
  logic                    fault_oldest_valid;
  logic [4:0]              fault_oldest_entry;

  // SRAM write path
  logic                    write_request;
  logic [5:0]              write_address;
  logic [255:0]            write_data;
  logic [20:0]             write_check;
  logic                    write_grant;
  logic                    line_written;
  logic [4:0]              line_written_entry;

  // SRAM ports
  logic                    sram_enable;
  logic                    sram_write;
  logic [5:0]              sram_address;
  logic [255:0]            sram_read_data;
  logic [20:0]             sram_read_check;
  logic                    read_valid;
  logic                    read_word;
  logic [4:0]              read_entry;

  // register file ports
  logic                    rf_write_enable;
  logic [4:0]              rf_write_address;
  logic [45:0]             rf_write_data;
  logic                    rf_read_request;
  logic [4:0]              rf_read_address;
  logic                    rf_read_grant;
  logic                    rf_read_enable;
  logic [4:0]              rf_read_port_address;
  logic [45:0]             rf_read_data;

  tapir_bank_match #(
    .ENTRIES (ENTRIES)
  ) u_match (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .alloc_valid         (alloc_valid),
    .alloc_entry         (alloc_entry),
    .alloc_stream        (alloc_stream),
    .alloc_poison        (alloc_poison),
    .alloc_allowed       (alloc_allowed),
    .chain_valid         (chain_valid),
    .chain_hash          (chain_hash),
    .chain_bank          (chain_bank),
    .chain_entry         (chain_entry),
    .pred_valid          (pred_valid),
    .pred_entry          (pred_entry),
    .pred_hit            (pred_hit),
    .release_valid       (release_valid),
    .release_entry       (release_entry),
    .bdone_valid         (bdone_valid),
    .bdone_entry         (bdone_entry),
    .response_valid      (xrsp_valid),
    .response_fault      (xrsp_fault),
    .response_entry      (xrsp_entry),
    .outstanding         (outstanding),
    .faulted             (faulted),
    .drop_command        (drop_command),
    .record_stream       (fault_stream),
    .commit_grant        (commit_grant),
    .pick_entry          (pick_entry),
    .line_written        (line_written),
    .line_written_entry  (line_written_entry),
    .ready               (ready),
    .dropped             (dropped),
    .dropping            (dropping),
    .record_match        (record_match),
    .poison              (poison),
    .stream              (stream),
    .free0_valid         (free0_valid),
    .free0_entry         (free0_entry),
    .free1_valid         (free1_valid),
    .free1_entry         (free1_entry),
    .chain_hit           (chain_hit),
    .chain_release_valid (chain_release_valid),
    .chain_release_bank  (chain_release_bank),
    .chain_release_entry (chain_release_entry),
    .drop_count          (drop_count)
  );

  tapir_bank_age #(
    .ENTRIES (ENTRIES)
  ) u_age (
    .clk                (clk),
    .rst_n              (rst_n),
    .alloc_valid        (alloc_valid),
    .alloc_entry        (alloc_entry),
    .ready              (ready),
    .faulted            (faulted),
    .commit_grant       (commit_grant),
    .commit_req         (commit_req),
    .pick_entry         (pick_entry),
    .grant_valid        (grant_valid),
    .grant_entry        (grant_entry),
    .fault_oldest_valid (fault_oldest_valid),
    .fault_oldest_entry (fault_oldest_entry)
  );

  tapir_bank_xlat #(
    .ENTRIES (ENTRIES)
  ) u_xlat (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_valid),
    .alloc_entry        (alloc_entry),
    .alloc_stream       (alloc_stream),
    .alloc_line         (alloc_line),
    .xrsp_valid         (xrsp_valid),
    .xrsp_entry         (xrsp_entry),
    .xrsp_fault         (xrsp_fault),
    .xrsp_code          (xrsp_code),
    .xrsp_line          (xrsp_line),
    .xrsp_attr          (xrsp_attr),
    .cmd_valid          (cmd_valid),
    .cmd_drop           (cmd_drop),
    .xreq_credit        (xreq_credit),
    .stream             (stream),
    .dropped            (dropped),
    .dropping           (dropping),
    .record_match       (record_match),
    .fault_oldest_valid (fault_oldest_valid),
    .fault_oldest_entry (fault_oldest_entry),
    .rf_write_enable    (rf_write_enable),
    .rf_write_address   (rf_write_address),
    .rf_write_data      (rf_write_data),
    .rf_read_request    (rf_read_request),
    .rf_read_address    (rf_read_address),
    .rf_read_grant      (rf_read_grant),
    .rf_read_line       (rf_read_data[41:0]),
    .outstanding        (outstanding),
    .faulted            (faulted),
    .drop_command       (drop_command),
    .alloc_allowed      (alloc_allowed),
    .xreq_valid         (xreq_valid),
    .xreq_entry         (xreq_entry),
    .xreq_stream        (xreq_stream),
    .xreq_line          (xreq_line),
    .xreq_replay        (xreq_replay),
    .fault_valid        (fault_valid),
    .fault_stream       (fault_stream),
    .fault_entry        (fault_entry),
    .fault_code         (fault_code),
    .fault_line         (fault_line)
  );

  tapir_bank_wpath #(
    .ENTRIES (ENTRIES)
  ) u_wpath (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .wdata_valid        (wdata_valid),
    .wdata_entry        (wdata_entry),
    .wdata_word         (wdata_word),
    .wdata              (wdata),
    .inject_valid       (inject_valid),
    .inject_mode        (inject_mode),
    .inject_word        (inject_word),
    .poison             (poison),
    .write_request      (write_request),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_check        (write_check),
    .write_grant        (write_grant),
    .line_written       (line_written),
    .line_written_entry (line_written_entry),
    .wbuf_credit        (wbuf_credit),
    .inject_armed       (inject_armed)
  );

  tapir_bank_sched u_sched (
    .clk               (clk),
    .rst_n             (rst_n),
    .grant_valid       (grant_valid),
    .grant_entry       (grant_entry),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_grant       (write_grant),
    .xlat_read_request (rf_read_request),
    .xlat_read_address (rf_read_address),
    .xlat_read_grant   (rf_read_grant),
    .sram_enable       (sram_enable),
    .sram_write        (sram_write),
    .sram_address      (sram_address),
    .rf_read_enable    (rf_read_enable),
    .rf_read_address   (rf_read_port_address),
    .read_valid        (read_valid),
    .read_word         (read_word),
    .read_entry        (read_entry)
  );

  tapir_sram_data u_sram_data (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_data),
    .read_data  (sram_read_data)
  );

  tapir_sram_check u_sram_check (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_check),
    .read_data  (sram_read_check)
  );

  tapir_sram_addr u_sram_addr (
    .clk           (clk),
    .read_enable   (rf_read_enable),
    .read_address  (rf_read_port_address),
    .read_data     (rf_read_data),
    .write_enable  (rf_write_enable),
    .write_address (rf_write_address),
    .write_data    (rf_write_data)
  );

  tapir_bank_rpath u_rpath (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_word        (read_word),
    .read_entry       (read_entry),
    .data_in          (sram_read_data),
    .check_in         (sram_read_check),
    .address_in       (rf_read_data),
    .cw_valid         (cw_valid),
    .cw_word          (cw_word),
    .cw_data          (cw_data),
    .cw_poison        (cw_poison),
    .cw_corrected     (cw_corrected),
    .cw_uncorrectable (cw_uncorrectable),
    .cw_entry         (cw_entry),
    .cw_line          (cw_line),
    .cw_attr          (cw_attr)
  );

endmodule
