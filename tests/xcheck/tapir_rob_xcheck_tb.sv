// Four-state reset check

`timescale 1ns/1ps

module tapir_rob_xcheck_tb;

  // clocks, clk_csr at half rate with aligned rising edges
  reg clk = 1'b0;
  reg clk_csr = 1'b0;

  initial begin
    #5;
    forever begin
      clk = 1'b1;
      clk_csr = ~clk_csr;
      #5;
      clk = 1'b0;
      #5;
    end
  end

  // ports
  reg          rst_n = 1'b0;
  reg          rst_csr_n = 1'b0;
  reg          scan_en = 1'b0;
  reg  [16:0]  scan_in = 17'b0;
  wire [16:0]  scan_out;
  reg          link_valid = 1'b0;
  wire         link_ready;
  reg  [511:0] link_data = 512'b0;
  reg  [95:0]  link_header = 96'b0;
  wire         xlat_req_valid;
  reg          xlat_req_ready = 1'b1;
  wire [71:0]  xlat_req;
  reg          xlat_rsp_valid = 1'b0;
  reg  [63:0]  xlat_rsp = 64'b0;
  wire         axi_awvalid;
  reg          axi_awready = 1'b1;
  wire [8:0]   axi_awid;
  wire [45:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire [2:0]   axi_awsize;
  wire [1:0]   axi_awburst;
  wire [3:0]   axi_awcache;
  wire [2:0]   axi_awprot;
  wire         axi_wvalid;
  reg          axi_wready = 1'b1;
  wire [511:0] axi_wdata;
  wire [63:0]  axi_wstrb;
  wire         axi_wlast;
  wire [1:0]   axi_wuser;
  reg          axi_bvalid = 1'b0;
  wire         axi_bready;
  reg  [8:0]   axi_bid = 9'b0;
  reg  [1:0]   axi_bresp = 2'b0;
  reg          csr_awvalid = 1'b0;
  wire         csr_awready;
  reg  [11:0]  csr_awaddr = 12'b0;
  reg          csr_wvalid = 1'b0;
  wire         csr_wready;
  reg  [31:0]  csr_wdata = 32'b0;
  reg  [3:0]   csr_wstrb = 4'hf;
  wire         csr_bvalid;
  reg          csr_bready = 1'b1;
  wire [1:0]   csr_bresp;
  reg          csr_arvalid = 1'b0;
  wire         csr_arready;
  reg  [11:0]  csr_araddr = 12'b0;
  wire         csr_rvalid;
  reg          csr_rready = 1'b1;
  wire [31:0]  csr_rdata;
  wire [1:0]   csr_rresp;
  wire         csr_irq;

  tapir_rob dut (.*);

  // control outputs
  wire [11:0] control = {link_ready, xlat_req_valid, axi_awvalid, axi_wvalid, axi_bready,
                         csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, csr_irq,
                         axi_awvalid & axi_awid[8]};

  integer cycle = 0;
  integer errors = 0;
  integer checking = 0;
  integer lines_sent = 0;
  integer writes = 0;
  integer stage;

  // flag any unknown control output
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking && ((^control) === 1'bx)) begin
      errors = errors + 1;
      if (errors < 5) begin
        $display("xcheck: cycle %0d: unknown control output %b", cycle, control);
      end
    end
  end

  // answer each translation request eight cycles later
  reg [8:0]  request_tag [0:7];
  reg [39:0] request_line [0:7];
  reg [7:0]  request_valid = 8'b0;

  always @(posedge clk) begin
    request_valid <= {request_valid[6:0], xlat_req_valid & xlat_req_ready};
    for (stage = 7; stage > 0; stage = stage - 1) begin
      request_tag[stage] <= request_tag[stage - 1];
      request_line[stage] <= request_line[stage - 1];
    end
    request_tag[0] <= xlat_req[58:50];
    request_line[0] <= xlat_req[39:0];
    xlat_rsp_valid <= request_valid[7];
    xlat_rsp <= {8'h00, 6'h01, request_line[7], 1'b0, request_tag[7]};
  end

  // return each B response ten cycles after its AW
  reg [8:0] write_id [0:9];
  reg [9:0] write_valid = 10'b0;

  always @(posedge clk) begin
    write_valid <= {write_valid[8:0], axi_awvalid & axi_awready};
    for (stage = 9; stage > 0; stage = stage - 1) begin
      write_id[stage] <= write_id[stage - 1];
    end
    write_id[0] <= axi_awid;
    axi_bvalid <= write_valid[9];
    axi_bid <= write_id[9];
    if (axi_wvalid && axi_wready) begin
      writes = writes + 1;
    end
  end

  // offer forty lines over four banks
  always @(negedge clk) begin
    if (link_valid && link_ready) begin
      lines_sent = lines_sent + 1;
    end
    link_valid <= checking && (lines_sent < 40);
    link_data <= {16{lines_sent[31:0] ^ 32'h1234_5678}};
    link_header <= {45'b0, 1'b0, 8'(lines_sent % 4), 42'(lines_sent + 100)};
  end

  initial begin
    $display("xcheck: power-on reset");
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    rst_csr_n = 1'b1;
    repeat (8) @(posedge clk);
    checking = 1;
    $display("xcheck: traffic, forty lines");
    repeat (400) @(posedge clk);
    $display("xcheck: %0d lines sent, %0d W beats", lines_sent, writes);
    if (writes != 40) begin
      errors = errors + 1;
    end

    $display("xcheck: core reset alone");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (50) @(posedge clk);

    $display("xcheck: register-domain reset alone");
    @(negedge clk);
    rst_csr_n = 1'b0;
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_csr_n = 1'b1;
    repeat (50) @(posedge clk);

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d", errors);
    end
    $finish;
  end

endmodule
