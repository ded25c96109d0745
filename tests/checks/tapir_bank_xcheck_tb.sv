// Four-state reset check of the bank

`timescale 1ns/1ps

module tapir_bank_xcheck_tb;

  reg clk = 1'b0;

  always #5 clk = ~clk;

  // ports
  reg          rst_n = 1'b0;
  reg          scan_en = 1'b0;
  reg  [3:0]   scan_in = 4'b0;
  reg          alloc_valid = 1'b0;
  reg  [4:0]   alloc_entry = 5'b0;
  reg  [7:0]   alloc_stream = 8'b0;
  reg  [41:0]  alloc_line = 42'b0;
  reg          alloc_poison = 1'b0;
  reg          chain_valid = 1'b0;
  reg  [11:0]  chain_hash = 12'b0;
  reg  [2:0]   chain_bank = 3'b0;
  reg  [4:0]   chain_entry = 5'b0;
  reg          pred_valid = 1'b0;
  reg  [4:0]   pred_entry = 5'b0;
  reg          pred_hit = 1'b0;
  reg  [7:0]   release_valid = 8'b0;
  reg  [39:0]  release_entry = 40'b0;
  reg          wdata_valid = 1'b0;
  reg  [4:0]   wdata_entry = 5'b0;
  reg          wdata_word = 1'b0;
  reg  [255:0] wdata = 256'b0;
  reg          xreq_credit = 1'b0;
  reg          xrsp_valid = 1'b0;
  reg  [4:0]   xrsp_entry = 5'b0;
  reg          xrsp_fault = 1'b0;
  reg  [7:0]   xrsp_code = 8'b0;
  reg  [39:0]  xrsp_line = 40'b0;
  reg  [5:0]   xrsp_attr = 6'b0;
  reg          commit_grant = 1'b0;
  reg          bdone_valid = 1'b0;
  reg  [4:0]   bdone_entry = 5'b0;
  reg          cmd_valid = 1'b0;
  reg          cmd_drop = 1'b0;
  reg          inject_valid = 1'b0;
  reg  [1:0]   inject_mode = 2'b0;
  reg          inject_word = 1'b0;
  wire [3:0]   scan_out;
  wire         free0_valid;
  wire [4:0]   free0_entry;
  wire         free1_valid;
  wire [4:0]   free1_entry;
  wire         wbuf_credit;
  wire         chain_hit;
  wire         chain_release_valid;
  wire [2:0]   chain_release_bank;
  wire [4:0]   chain_release_entry;
  wire [4:0]   drop_count;
  wire         xreq_valid;
  wire [4:0]   xreq_entry;
  wire [7:0]   xreq_stream;
  wire [41:0]  xreq_line;
  wire         xreq_replay;
  wire         commit_req;
  wire         cw_valid;
  wire         cw_word;
  wire [255:0] cw_data;
  wire         cw_poison;
  wire         cw_corrected;
  wire         cw_uncorrectable;
  wire [4:0]   cw_entry;
  wire [39:0]  cw_line;
  wire [5:0]   cw_attr;
  wire         fault_valid;
  wire [7:0]   fault_stream;
  wire [4:0]   fault_entry;
  wire [7:0]   fault_code;
  wire [41:0]  fault_line;
  wire         inject_armed;

  tapir_bank dut (.*);

  // Every one-bit output and the bits of drop_count are checked. scan_out is
  // left out: it shows the last flop of each chain, and most of those hold
  // data that no reset clears.
  localparam integer CONTROLS = 16;
  wire [CONTROLS-1:0] control = {free0_valid, free1_valid, wbuf_credit, chain_hit, chain_release_valid,
                                 |drop_count, xreq_valid, xreq_replay, commit_req, cw_valid, cw_word, cw_poison,
                                 cw_corrected, cw_uncorrectable, fault_valid, inject_armed};
  reg [8*20-1:0] names [0:CONTROLS-1];

  initial begin
    names[15] = "free0_valid";
    names[14] = "free1_valid";
    names[13] = "wbuf_credit";
    names[12] = "chain_hit";
    names[11] = "chain_release_valid";
    names[10] = "drop_count";
    names[9] = "xreq_valid";
    names[8] = "xreq_replay";
    names[7] = "commit_req";
    names[6] = "cw_valid";
    names[5] = "cw_word";
    names[4] = "cw_poison";
    names[3] = "cw_corrected";
    names[2] = "cw_uncorrectable";
    names[1] = "fault_valid";
    names[0] = "inject_armed";
  end

  integer cycle = 0;
  integer errors = 0;
  integer checking = 0;
  integer index;

  // flag any unknown control output in the middle of each cycle
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (checking) begin
      for (index = 0; index < CONTROLS; index = index + 1) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          errors = errors + 1;
          if (errors <= 10) begin
            $display("xcheck: cycle %0d: %0s is %b", cycle, names[index], control[index]);
          end
        end
      end
    end
  end

  // record the translation requests and count the commit words
  integer words = 0;
  integer requests = 0;
  integer request = 0;

  always @(posedge clk) begin
    if (cw_valid === 1'b1) begin
      words = words + 1;
    end
    if (xreq_valid === 1'b1) begin
      requests = requests + 1;
      request = xreq_entry;
    end
  end

  integer entry;
  integer waited;

  initial begin
    $display("xcheck: reset from an unknown state");
    repeat (3) @(posedge clk);
    checking = 1;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    // allocate a lone line in the lowest free entry
    if (free0_valid !== 1'b1) begin
      $display("xcheck: no free entry offered after reset");
      errors = errors + 1;
    end
    entry = free0_entry;
    $display("xcheck: allocating entry %0d", entry);
    alloc_valid = 1'b1;
    alloc_entry = entry;
    alloc_stream = 8'h03;
    alloc_line = 42'h0_1234_5678;
    chain_valid = 1'b1;
    chain_hash = 12'h456;
    chain_bank = 3'd0;
    chain_entry = entry;
    @(negedge clk);
    alloc_valid = 1'b0;
    chain_valid = 1'b0;
    @(negedge clk);
    pred_valid = 1'b1;
    pred_entry = entry;
    @(negedge clk);
    pred_valid = 1'b0;

    // both words of the line
    wdata_valid = 1'b1;
    wdata_entry = entry;
    wdata_word = 1'b0;
    wdata = {8{32'h0123_4567}};
    @(negedge clk);
    wdata_word = 1'b1;
    wdata = {8{32'h89ab_cdef}};
    @(negedge clk);
    wdata_valid = 1'b0;

    // answer the translation request
    waited = 0;
    while (requests == 0 && waited < 100) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (requests != 1) begin
      $display("xcheck: %0d translation requests, expected 1", requests);
      errors = errors + 1;
    end
    $display("xcheck: translation request for entry %0d", request);
    repeat (2) @(negedge clk);
    xreq_credit = 1'b1;
    @(negedge clk);
    xreq_credit = 1'b0;
    repeat (6) @(negedge clk);
    xrsp_valid = 1'b1;
    xrsp_entry = request;
    xrsp_line = 40'h00_0abc_def0;
    xrsp_attr = 6'h01;
    @(negedge clk);
    xrsp_valid = 1'b0;

    // grant the commit
    waited = 0;
    while (commit_req !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (commit_req !== 1'b1) begin
      $display("xcheck: no commit request");
      errors = errors + 1;
    end
    $display("xcheck: granting the commit");
    commit_grant = 1'b1;
    @(negedge clk);
    commit_grant = 1'b0;
    repeat (10) @(negedge clk);
    $display("xcheck: %0d commit words", words);
    if (words != 2) begin
      errors = errors + 1;
    end

    // complete the write
    bdone_valid = 1'b1;
    bdone_entry = entry;
    @(negedge clk);
    bdone_valid = 1'b0;
    repeat (20) @(negedge clk);

    // reset again while idle
    $display("xcheck: second reset");
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d", errors);
    end
    $finish;
  end

endmodule
