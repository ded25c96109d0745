// Tapir-ROB top-level testbench

`timescale 1ns / 1ps

module tapir_rob_tb;

  import tapir_ref_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic clk_csr = 1'b0;
  logic rst_n = 1'b1;
  logic rst_csr_n = 1'b1;
  real period_ns = 1.176;
  longint cycle = 0;

  // link
  logic link_valid = 1'b0;
  logic link_ready;
  logic [511:0] link_data = '0;
  logic [95:0] link_header = '0;

  // translation
  logic xlat_req_valid;
  logic xlat_req_ready = 1'b0;
  logic [71:0] xlat_req;
  logic xlat_rsp_valid = 1'b0;
  logic [63:0] xlat_rsp = '0;

  // AXI4 write channels
  logic axi_awvalid;
  logic axi_awready = 1'b0;
  logic [8:0] axi_awid;
  logic [45:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic axi_wready = 1'b0;
  logic [511:0] axi_wdata;
  logic [63:0] axi_wstrb;
  logic axi_wlast;
  logic [1:0] axi_wuser;
  logic axi_bvalid = 1'b0;
  logic axi_bready;
  logic [8:0] axi_bid = '0;
  logic [1:0] axi_bresp = '0;

  // AXI4-Lite registers
  logic csr_awvalid = 1'b0;
  logic csr_awready;
  logic [11:0] csr_awaddr = '0;
  logic csr_wvalid = 1'b0;
  logic csr_wready;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic csr_bvalid;
  logic csr_bready = 1'b0;
  logic [1:0] csr_bresp;
  logic csr_arvalid = 1'b0;
  logic csr_arready;
  logic [11:0] csr_araddr = '0;
  logic csr_rvalid;
  logic csr_rready = 1'b0;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_irq;

  // scan, idle in the functional mode
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  tapir_rob dut (
    .clk            (clk),
    .clk_csr        (clk_csr),
    .rst_n          (rst_n),
    .rst_csr_n      (rst_csr_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .link_valid     (link_valid),
    .link_ready     (link_ready),
    .link_data      (link_data),
    .link_header    (link_header),
    .xlat_req_valid (xlat_req_valid),
    .xlat_req_ready (xlat_req_ready),
    .xlat_req       (xlat_req),
    .xlat_rsp_valid (xlat_rsp_valid),
    .xlat_rsp       (xlat_rsp),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wuser      (axi_wuser),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .csr_awvalid    (csr_awvalid),
    .csr_awready    (csr_awready),
    .csr_awaddr     (csr_awaddr),
    .csr_wvalid     (csr_wvalid),
    .csr_wready     (csr_wready),
    .csr_wdata      (csr_wdata),
    .csr_wstrb      (csr_wstrb),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (csr_bready),
    .csr_bresp      (csr_bresp),
    .csr_arvalid    (csr_arvalid),
    .csr_arready    (csr_arready),
    .csr_araddr     (csr_araddr),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (csr_rready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .csr_irq        (csr_irq)
  );

  // generate clk and its divide-by-two with aligned rising edges
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clk_csr = ~clk_csr;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // The cycle number read at a rising edge is that of the cycle the edge ends.
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Inputs change at the falling edge of clk, away from every sampling
  // edge, so that flops behind a clock gate never see them move.
  logic drive_link_valid = 1'b0;
  logic [511:0] drive_link_data = '0;
  logic [95:0] drive_link_header = '0;
  logic drive_xlat_req_ready = 1'b0;
  logic drive_xlat_rsp_valid = 1'b0;
  logic [63:0] drive_xlat_rsp = '0;
  logic drive_axi_awready = 1'b0;
  logic drive_axi_wready = 1'b0;
  logic drive_axi_bvalid = 1'b0;
  logic [8:0] drive_axi_bid = '0;
  logic [1:0] drive_axi_bresp = '0;

  always @(negedge clk) begin
    link_valid = drive_link_valid;
    link_data = drive_link_data;
    link_header = drive_link_header;
    xlat_req_ready = drive_xlat_req_ready;
    xlat_rsp_valid = drive_xlat_rsp_valid;
    xlat_rsp = drive_xlat_rsp;
    axi_awready = drive_axi_awready;
    axi_wready = drive_axi_wready;
    axi_bvalid = drive_axi_bvalid;
    axi_bid = drive_axi_bid;
    axi_bresp = drive_axi_bresp;
  end

  // run state

  tapir_ref_model model;
  string test_name = "";
  bit judging = 1'b0;
  bit finished = 1'b0;
  longint watchdog_cycles = 30000;
  int entries = 32;

  function automatic void fail(string message);
    model.error(message);
  endfunction

  function automatic logic [511:0] random_wide();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // reset mirrors: the documented synchronizer, four flops per domain

  bit [3:0] core_sync = 4'b1111;
  bit core_in_reset = 1'b0;
  bit core_prev_rst_n = 1'b1;
  int core_reset_edges = 0;
  bit core_reset_alone = 1'b0;
  bit closed_check = 1'b0;
  bit power_on_seen = 1'b0;

  bit [3:0] csr_sync = 4'b1111;
  bit csr_in_reset = 1'b0;
  bit csr_prev_rst_n = 1'b1;
  bit csr_judging = 1'b0;
  int csr_reset_edges = 0;

  // Advance a mirror as the synchronizer would at this edge: bit 0 is the
  // first flop, bit 3 the output that the logic uses. Returns the new flops
  // and, in bit 4, whether the logic is in reset at this edge.
  function automatic bit [4:0] mirror_edge(input bit [3:0] sync, input logic reset_n);
    bit [3:0] flops;
    flops = sync;
    if (!reset_n) begin
      flops[1:0] = 2'b00;
    end
    return {!flops[3], flops[2], flops[1], flops[0] & reset_n, reset_n};
  endfunction

  // link driver

  typedef struct {
    logic [7:0] stream;
    logic [41:0] vline;
    bit poison;
    int gap;
    longint at;
  } offer_t;

  offer_t link_queue[$];
  offer_t link_offer;
  bit link_offering = 1'b0;
  int unsigned link_seq = 0;
  longint link_hold_until = 0;
  logic [41:0] stream_address[256];

  // queue a line, offered after gap idle cycles and not before cycle at
  function automatic void offer(logic [7:0] stream, logic [41:0] vline, bit poison = 1'b0, int gap = 0,
                                longint at = 0);
    offer_t item;
    item.stream = stream;
    item.vline = vline;
    item.poison = poison;
    item.gap = gap;
    item.at = at;
    link_queue.push_back(item);
  endfunction

  function automatic logic [41:0] next_vline(logic [7:0] stream);
    logic [41:0] vline;
    vline = stream_address[stream];
    stream_address[stream] = vline + 42'd1;
    return vline;
  endfunction

  task automatic link_accept_edge();
    if (link_valid && link_ready) begin
      if (core_in_reset) begin
        fail("link transfer accepted while the core is in reset");
      end
      model.accept(link_seq, link_offer.stream, link_offer.vline, link_offer.poison, cycle);
      link_seq++;
      link_offering = 1'b0;
    end
  endtask

  task automatic link_drive();
    if (!link_offering) begin
      if (link_queue.size() > 0 && link_queue[0].gap > 0) begin
        link_queue[0].gap = link_queue[0].gap - 1;
      end else if (link_queue.size() > 0 && cycle + 1 >= link_hold_until && cycle + 1 >= link_queue[0].at) begin
        link_offer = link_queue.pop_front();
        link_offering = 1'b1;
      end
    end
    if (link_offering) begin
      drive_link_valid = 1'b1;
      drive_link_data = line_data(link_seq);
      drive_link_header = {45'($urandom), link_offer.poison, link_offer.stream, link_offer.vline};
    end else begin
      drive_link_valid = 1'b0;
      drive_link_data = random_wide();
      drive_link_header = 96'({$urandom, $urandom, $urandom});
    end
  endtask

  // round-robin check of the commit grant or the translation port
  typedef enum int {
    FAIR_OFF,
    FAIR_COMMIT,
    FAIR_XLAT
  } fair_e;

  fair_e fair_check = FAIR_OFF;
  int fair_skip = 0;
  int unsigned fair_first = 0;
  int unsigned fair_last = 0;
  int fair_passed[BANKS] = '{default: 0};

  // translation unit model

  int xlat_min_latency = 1;
  int xlat_max_latency = 20;
  int xlat_ready_pct = 100;
  longint xlat_stall_until = 0;
  logic [7:0] xlat_fault_code[logic [41:0]];
  logic [7:0] xlat_replay_fault[logic [41:0]];
  int xlat_slow[logic [41:0]];
  logic [63:0] xlat_schedule[longint];
  longint xlat_count = 0;
  longint xlat_responses = 0;
  longint last_request_cycle = 0;
  logic [8:0] last_request_tag = '0;

  // responses of a held bank, or to the first request of a held line, wait
  // here, then leave back to back
  bit xlat_hold_bank[BANKS] = '{default: 1'b0};
  bit xlat_hold_line[logic [41:0]];
  logic [63:0] xlat_held[BANKS][$];
  logic [63:0] xlat_burst[$];

  // case overrides, by request number within the case
  bit case_active = 1'b0;
  longint case_xlat_base = 0;
  longint case_aw_base = 0;
  int case_xlat_cycles[int];
  logic [7:0] case_xlat_fault[int];
  int case_b_cycles[int];

  bit xlat_used[longint];
  bit b_used[longint];

  function automatic bit slot_used(bit fabric, longint slot);
    return fabric ? b_used.exists(slot) : xlat_used.exists(slot);
  endfunction

  // Find a free response cycle near the wanted one. Bounded latencies stay
  // within the bound, which one request a cycle always leaves room for.
  function automatic longint free_slot(bit fabric, longint start, longint wanted, longint last);
    for (longint c = wanted; c <= last; c++) begin
      if (!slot_used(fabric, c)) begin
        return c;
      end
    end
    for (longint c = wanted - 1; c > start; c--) begin
      if (!slot_used(fabric, c)) begin
        return c;
      end
    end
    for (longint c = last + 1; ; c++) begin
      if (!slot_used(fabric, c)) begin
        return c;
      end
    end
  endfunction

  task automatic xlat_request_edge();
    logic [71:0] req;
    logic [41:0] vline;
    int latency;
    bit fault;
    logic [7:0] code;
    longint due;
    longint last;
    int k;
    logic [63:0] rsp;
    logic [5:0] attr;
    if (!(xlat_req_valid && xlat_req_ready)) begin
      return;
    end
    if (core_in_reset) begin
      fail("translation request accepted while the core is in reset");
    end
    req = xlat_req;
    vline = req[41:0];
    model.request(req, cycle);
    last_request_cycle = cycle;
    last_request_tag = req[58:50];
    if (fair_check == FAIR_XLAT) begin
      fair_event(int'(req[57:55]));
    end
    latency = $urandom_range(xlat_max_latency, xlat_min_latency);
    last = cycle + longint'(xlat_max_latency);
    fault = 1'b0;
    code = 8'($urandom);
    if (!req[59] && xlat_fault_code.exists(vline)) begin
      fault = 1'b1;
      code = xlat_fault_code[vline];
      xlat_fault_code.delete(vline);
    end
    if (req[59] && xlat_replay_fault.exists(vline)) begin
      fault = 1'b1;
      code = xlat_replay_fault[vline];
      xlat_replay_fault.delete(vline);
    end
    if (!req[59] && xlat_slow.exists(vline)) begin
      latency = xlat_slow[vline];
      last = cycle + longint'(latency);
      xlat_slow.delete(vline);
    end
    if (case_active) begin
      k = int'(xlat_count - case_xlat_base);
      latency = case_xlat_cycles.exists(k) ? case_xlat_cycles[k] : 3;
      last = cycle + longint'(latency);
      fault = case_xlat_fault.exists(k);
      if (fault) begin
        code = case_xlat_fault[k];
      end
    end
    attr = line_attr(vline);
    if (fault) begin
      rsp = {code, 6'($urandom), 40'({$urandom, $urandom}), 1'b1, req[58:50]};
    end else begin
      rsp = {code, attr, phys_line(vline), 1'b0, req[58:50]};
    end
    xlat_count++;
    if (!req[59] && xlat_hold_line.exists(vline)) begin
      xlat_hold_line.delete(vline);
      xlat_held[req[57:55]].push_back(rsp);
      return;
    end
    if (xlat_hold_bank[req[57:55]]) begin
      xlat_held[req[57:55]].push_back(rsp);
      return;
    end
    due = free_slot(1'b0, cycle, cycle + longint'(latency), last);
    xlat_used[due] = 1'b1;
    xlat_schedule[due] = rsp;
  endtask

  task automatic xlat_response_edge();
    if (xlat_rsp_valid) begin
      model.response(xlat_rsp[8:0], xlat_rsp[9], xlat_rsp[63:56], cycle);
      xlat_responses++;
    end
  endtask

  // send the held responses of a bank back to back
  function automatic void release_translations(input int bank);
    while (xlat_held[bank].size() != 0) begin
      xlat_burst.push_back(xlat_held[bank].pop_front());
    end
  endfunction

  // A scheduled response goes first, and a burst fills every other cycle.
  task automatic xlat_drive();
    if (xlat_schedule.exists(cycle + 1)) begin
      drive_xlat_rsp_valid = 1'b1;
      drive_xlat_rsp = xlat_schedule[cycle + 1];
      xlat_schedule.delete(cycle + 1);
      xlat_used.delete(cycle + 1);
    end else if (xlat_burst.size() != 0) begin
      drive_xlat_rsp_valid = 1'b1;
      drive_xlat_rsp = xlat_burst.pop_front();
    end else begin
      drive_xlat_rsp_valid = 1'b0;
      drive_xlat_rsp = {$urandom, $urandom};
    end
    drive_xlat_req_ready = (cycle + 1 >= xlat_stall_until) && ($urandom_range(99, 0) < xlat_ready_pct);
  endtask

  // memory fabric model

  typedef struct {
    logic [8:0] id;
    logic [1:0] resp;
    longint due;
  } bresp_t;

  int b_min_latency = 1;
  int b_max_latency = 40;
  int b_error_pct = 0;
  int b_exokay_pct = 0;
  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  longint aw_stall_until = 0;
  longint w_stall_until = 0;
  bit aw_hold_low = 1'b0;
  bit w_hold_low = 1'b0;
  bresp_t b_queue[$];
  bit b_presenting = 1'b0;
  bit b_hold_armed = 1'b0;
  logic [41:0] b_hold_vline = '0;
  bit b_held_valid = 1'b0;
  bresp_t b_held;
  bit b_hold_bank[BANKS] = '{default: 1'b0};
  bresp_t b_held_list[$];
  longint aw_count = 0;
  longint b_count = 0;
  longint presented_count = 0;
  longint present_cycles[$];

  // output stage as seen at the ports
  bit out_active = 1'b0;
  bit out_aw_done = 1'b0;
  bit out_w_done = 1'b0;
  int out_seq = -1;
  longint out_k = 0;
  logic [74:0] out_aw_bits;
  logic [578:0] out_w_bits;

  function automatic logic [74:0] aw_bits();
    return {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot};
  endfunction

  function automatic logic [578:0] w_bits();
    return {axi_wdata, axi_wstrb, axi_wlast, axi_wuser};
  endfunction

  task automatic schedule_b(logic [8:0] id, int seq, longint k);
    bresp_t item;
    int latency;
    longint last;
    int pick;
    latency = $urandom_range(b_max_latency, b_min_latency);
    last = cycle + longint'(b_max_latency);
    if (case_active) begin
      latency = case_b_cycles.exists(int'(k - case_aw_base)) ? case_b_cycles[int'(k - case_aw_base)] : 3;
      last = cycle + longint'(latency);
    end
    item.id = id;
    item.resp = RESP_OKAY;
    pick = $urandom_range(99, 0);
    if (pick < b_error_pct) begin
      item.resp = pick[0] ? RESP_SLVERR : RESP_DECERR;
    end else if (pick < b_error_pct + b_exokay_pct) begin
      item.resp = RESP_EXOKAY;
    end
    if (b_hold_armed && seq >= 0 && model.lines[seq].vline == b_hold_vline) begin
      b_hold_armed = 1'b0;
      b_held_valid = 1'b1;
      b_held = item;
      return;
    end
    if (b_hold_bank[id[7:5]]) begin
      b_held_list.push_back(item);
      return;
    end
    item.due = free_slot(1'b1, cycle, cycle + longint'(latency), last);
    b_used[item.due] = 1'b1;
    b_queue.push_back(item);
  endtask

  // give the B responses held for a bank, in random order
  task automatic release_held_list(input int gap_max);
    bresp_t item;
    int pick;
    while (b_held_list.size() != 0 && !finished) begin
      pick = $urandom_range(b_held_list.size() - 1, 0);
      item = b_held_list[pick];
      b_held_list.delete(pick);
      item.due = free_slot(1'b1, cycle, cycle + 2, cycle + 2);
      b_used[item.due] = 1'b1;
      b_queue.push_back(item);
      wait_cycles($urandom_range(gap_max, 1));
    end
  endtask

  // give the held B response of one AXI ID in a chosen cycle
  function automatic bit release_held_id(logic [8:0] id, longint due);
    bresp_t item;
    foreach (b_held_list[i]) begin
      if (b_held_list[i].id == id) begin
        item = b_held_list[i];
        b_held_list.delete(i);
        item.due = free_slot(1'b1, cycle, due, due);
        b_used[item.due] = 1'b1;
        b_queue.push_back(item);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // give the held B response in a chosen cycle
  function automatic void release_held_b(longint due);
    bresp_t item;
    item = b_held;
    item.due = due;
    b_held_valid = 1'b0;
    b_queue.push_front(item);
  endfunction

  task automatic axi_edge();
    if (out_active) begin
      if (!out_aw_done) begin
        if (!axi_awvalid) begin
          fail("AW withdrawn before it was accepted");
        end else if (aw_bits() != out_aw_bits) begin
          fail("AW changed before it was accepted");
        end
      end else if (axi_awvalid) begin
        fail("next AW presented before the W of the last line was accepted");
      end
      if (!out_w_done) begin
        if (!axi_wvalid) begin
          fail("W withdrawn before it was accepted");
        end else if (w_bits() != out_w_bits) begin
          fail("W changed before it was accepted");
        end
      end else if (axi_wvalid) begin
        fail("next W presented before the AW of the last line was accepted");
      end
    end else if (axi_awvalid || axi_wvalid) begin
      if (!(axi_awvalid && axi_wvalid)) begin
        fail("AW and W of a line not presented in the same cycle");
      end
      if (axi_awlen != 8'd0 || axi_awsize != 3'd6 || axi_awburst != 2'd1) begin
        fail($sformatf("AW with awlen %0d awsize %0d awburst %0d", axi_awlen, axi_awsize, axi_awburst));
      end
      if (axi_wstrb != '1 || axi_wlast != 1'b1) begin
        fail($sformatf("W with wstrb %h wlast %b", axi_wstrb, axi_wlast));
      end
      out_seq = model.present(axi_awid, axi_awaddr, axi_awcache, axi_awprot, axi_wdata, axi_wuser, cycle);
      present_cycles.push_back(cycle);
      if (fair_check == FAIR_COMMIT && out_seq >= 0) begin
        fair_event(model.lines[out_seq].bank);
      end
      out_active = 1'b1;
      out_aw_done = 1'b0;
      out_w_done = 1'b0;
      out_aw_bits = aw_bits();
      out_w_bits = w_bits();
      presented_count++;
    end
    if (out_active) begin
      if (axi_awvalid && axi_awready && !out_aw_done) begin
        out_aw_done = 1'b1;
        out_k = aw_count;
        aw_count++;
      end
      if (axi_wvalid && axi_wready && !out_w_done) begin
        out_w_done = 1'b1;
        model.w_accept(out_seq);
      end
      if (out_aw_done && out_w_done) begin
        schedule_b(out_aw_bits[74:66], out_seq, out_k);
        out_active = 1'b0;
      end
    end
  endtask

  // A bank that still waits with a line of the checked range must not be
  // passed over by more than seven commits, or translation requests, of
  // other banks.
  function automatic void fair_event(input int bank);
    bit waiting[BANKS];
    bit done;
    if (fair_skip > 0) begin
      fair_skip--;
      return;
    end
    foreach (waiting[b]) begin
      waiting[b] = 1'b0;
    end
    for (int unsigned seq = fair_first; seq <= fair_last; seq++) begin
      done = (fair_check == FAIR_COMMIT) ? model.lines[seq].presented : model.lines[seq].requested;
      if (!done) begin
        waiting[model.lines[seq].bank] = 1'b1;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (b == bank) begin
        fair_passed[b] = 0;
      end else if (waiting[b]) begin
        fair_passed[b]++;
        if (fair_passed[b] > BANKS - 1) begin
          fail($sformatf("bank %0d, with a line waiting, passed over by %0d %s of other banks", b, fair_passed[b],
                         (fair_check == FAIR_COMMIT) ? "commits" : "translation requests"));
        end
      end
    end
  endfunction

  task automatic b_edge();
    if (axi_bvalid && axi_bready) begin
      if (core_in_reset) begin
        fail("B response accepted while the core is in reset");
      end
      model.b_response(axi_bid, axi_bresp, cycle);
      b_presenting = 1'b0;
      b_count++;
    end
  endtask

  task automatic axi_drive();
    int best;
    if (!b_presenting) begin
      best = -1;
      foreach (b_queue[i]) begin
        if (b_queue[i].due <= cycle + 1 && (best < 0 || b_queue[i].due < b_queue[best].due)) begin
          best = i;
        end
      end
      if (best >= 0) begin
        drive_axi_bvalid = 1'b1;
        drive_axi_bid = b_queue[best].id;
        drive_axi_bresp = b_queue[best].resp;
        b_used.delete(b_queue[best].due);
        b_queue.delete(best);
        b_presenting = 1'b1;
      end else begin
        drive_axi_bvalid = 1'b0;
        drive_axi_bid = 9'($urandom);
        drive_axi_bresp = 2'($urandom);
      end
    end
    drive_axi_awready = !aw_hold_low && (cycle + 1 >= aw_stall_until) && ($urandom_range(99, 0) < aw_ready_pct);
    drive_axi_wready = !w_hold_low && (cycle + 1 >= w_stall_until) && ($urandom_range(99, 0) < w_ready_pct);
  endtask

  // core-clock edge: monitors in a fixed order, then the drivers

  task automatic core_reset_edge();
    bit alone;
    {core_in_reset, core_sync} = mirror_edge(core_sync, rst_n);
    alone = rst_csr_n;

    // mark the start of a core reset alone
    if (!rst_n && core_prev_rst_n && judging && alone) begin
      model.core_reset_begin();
      core_reset_alone = 1'b1;
    end
    core_prev_rst_n = rst_n;
    core_reset_edges = core_in_reset ? core_reset_edges + 1 : 0;
    if (core_reset_edges == 2 && !power_on_seen) begin
      power_on_seen = 1'b1;
      judging = 1'b1;
    end

    // ports of logic in reset take no transfer
    if (judging && core_in_reset) begin
      if (link_ready || xlat_req_valid || axi_bready) begin
        fail($sformatf("core in reset (edge %0d of it) with link_ready %b xlat_req_valid %b axi_bready %b",
                       core_reset_edges, link_ready, xlat_req_valid, axi_bready));
      end
    end
  endtask

  task automatic ingress_closed_edge();
    int old;
    if (core_reset_alone && core_reset_edges == 2) begin
      model.core_reset_effect();
      core_reset_alone = 1'b0;
      closed_check = 1'b1;
    end
    if (closed_check && !core_in_reset) begin
      old = model.old_outstanding();
      if (old == 0) begin
        closed_check = 1'b0;
      end else if (link_ready) begin
        fail($sformatf("ingress open while %0d translations or writes from before the core reset are outstanding",
                       old));
      end
    end
  endtask

  always @(posedge clk) begin
    if (!finished) begin
      if (model != null) begin
        model.now = cycle;
      end
      core_reset_edge();
      if (judging) begin
        xlat_response_edge();
        axi_edge();
        b_edge();
        xlat_request_edge();
        link_accept_edge();
        ingress_closed_edge();
        if (cycle > watchdog_cycles) begin
          fail($sformatf("watchdog: run still going after %0d cycles", cycle));
        end
      end
      if (model != null && model.errors != 0) begin
        finish_run();
      end
      link_drive();
      xlat_drive();
      axi_drive();
    end
  end

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", model.first_error);
    end
    $finish;
  endfunction

  // register interface

  bit csr_prev_bvalid = 1'b0;
  bit csr_prev_bready = 1'b0;
  logic [1:0] csr_prev_bresp = '0;
  bit csr_prev_rvalid = 1'b0;
  bit csr_prev_rready = 1'b0;
  logic [33:0] csr_prev_r = '0;

  always @(posedge clk_csr) begin
    if (!finished) begin
      {csr_in_reset, csr_sync} = mirror_edge(csr_sync, rst_csr_n);
      if (!rst_csr_n && csr_prev_rst_n && csr_judging && rst_n) begin
        model.register_reset();
      end
      csr_prev_rst_n = rst_csr_n;
      csr_reset_edges = csr_in_reset ? csr_reset_edges + 1 : 0;
      if (csr_reset_edges == 2) begin
        csr_judging = 1'b1;
      end

      if (csr_judging && csr_in_reset) begin
        if (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid) begin
          fail($sformatf("register interface in reset with awready %b wready %b arready %b bvalid %b rvalid %b",
                         csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid));
        end
      end

      // hold responses until taken
      if (csr_judging && csr_sync == 4'b1111 && rst_csr_n) begin
        if (csr_prev_bvalid && !csr_prev_bready && (!csr_bvalid || csr_bresp != csr_prev_bresp)) begin
          fail("csr B response withdrawn or changed before it was taken");
        end
        if (csr_prev_rvalid && !csr_prev_rready && (!csr_rvalid || {csr_rresp, csr_rdata} != csr_prev_r)) begin
          fail("csr R response withdrawn or changed before it was taken");
        end
      end
      csr_prev_bvalid = csr_bvalid;
      csr_prev_bready = csr_bready;
      csr_prev_bresp = csr_bresp;
      csr_prev_rvalid = csr_rvalid;
      csr_prev_rready = csr_rready;
      csr_prev_r = {csr_rresp, csr_rdata};
    end
  end

  localparam int CSR_TIMEOUT = 64;

  // cycle of the later of the AW and W handshakes of the last write
  longint csr_write_cycle = 0;

  // write with AW and W together (order 0), AW first (1) or W first (2)
  task automatic csr_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input int order = 0);
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    int waited;
    @(posedge clk_csr);
    @(negedge clk);
    aw_done = 1'b0;
    w_done = 1'b0;
    if (order != 2) begin
      csr_awvalid = 1'b1;
      csr_awaddr = addr;
    end
    if (order != 1) begin
      csr_wvalid = 1'b1;
      csr_wdata = data;
      csr_wstrb = strb;
    end
    waited = 0;
    while (!(aw_done && w_done)) begin
      @(posedge clk_csr);
      aw_fire = csr_awvalid && csr_awready;
      w_fire = csr_wvalid && csr_wready;
      if ((aw_done || aw_fire) && (w_done || w_fire)) begin
        csr_write_cycle = cycle;
      end
      @(negedge clk);
      if (aw_fire) begin
        aw_done = 1'b1;
        csr_awvalid = 1'b0;
        csr_awaddr = 12'($urandom);
      end
      if (w_fire) begin
        w_done = 1'b1;
        csr_wvalid = 1'b0;
        csr_wdata = $urandom;
      end
      if (order == 1 && aw_done && !w_done && !csr_wvalid) begin
        csr_wvalid = 1'b1;
        csr_wdata = data;
        csr_wstrb = strb;
      end
      if (order == 2 && w_done && !aw_done && !csr_awvalid) begin
        csr_awvalid = 1'b1;
        csr_awaddr = addr;
      end
      waited++;
      if (waited > CSR_TIMEOUT) begin
        fail($sformatf("csr write to %03h not accepted", addr));
        csr_awvalid = 1'b0;
        csr_wvalid = 1'b0;
        return;
      end
    end
    csr_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_csr);
      waited++;
    end while (!(csr_bvalid && csr_bready) && waited <= CSR_TIMEOUT);
    if (waited > CSR_TIMEOUT) begin
      fail($sformatf("csr write to %03h got no response", addr));
    end else if (csr_bresp != RESP_OKAY) begin
      fail($sformatf("csr write to %03h answered %0d", addr, csr_bresp));
    end
    @(negedge clk);
    csr_bready = 1'b0;
  endtask

  task automatic csr_read(input logic [11:0] addr, output logic [31:0] data);
    bit ar_done;
    bit ar_fire;
    int waited;
    @(posedge clk_csr);
    @(negedge clk);
    csr_arvalid = 1'b1;
    csr_araddr = addr;
    csr_rready = 1'b1;
    ar_done = 1'b0;
    waited = 0;
    data = '0;
    forever begin
      @(posedge clk_csr);
      if (ar_done && csr_rvalid && csr_rready) begin
        data = csr_rdata;
        if (csr_rresp != RESP_OKAY) begin
          fail($sformatf("csr read of %03h answered %0d", addr, csr_rresp));
        end
        break;
      end
      if (!ar_done && csr_rvalid) begin
        fail($sformatf("csr read data before the read of %03h was accepted", addr));
      end
      ar_fire = csr_arvalid && csr_arready;
      waited++;
      if (waited > CSR_TIMEOUT) begin
        fail($sformatf("csr read of %03h got no response", addr));
        break;
      end
      @(negedge clk);
      if (ar_fire) begin
        ar_done = 1'b1;
        csr_arvalid = 1'b0;
        csr_araddr = 12'($urandom);
      end
    end
    @(negedge clk);
    csr_arvalid = 1'b0;
    csr_rready = 1'b0;
  endtask

  task automatic csr_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    csr_read(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, value, expected));
    end
  endtask

  task automatic write_irq_enable(input logic [7:0] mask);
    csr_write(REG_IRQ_ENABLE, {24'b0, mask});
  endtask

  task automatic expect_irq(input bit level, input string what);
    int waited;
    waited = 0;
    while (csr_irq !== level && waited < 8) begin
      @(posedge clk_csr);
      waited++;
    end
    if (csr_irq !== level) begin
      fail($sformatf("%s: csr_irq is %b, expected %b", what, csr_irq, level));
    end
  endtask

  // common steps

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic progress(input string text);
    $display("[%s] cycle %0d: %s", test_name, cycle, text);
  endtask

  // Both resets together, then a register read in the first clk_csr cycle
  // after the reset ends and link_ready within eight cycles of the release.
  task automatic power_on();
    longint rise;
    #(period_ns / 4.0);
    rst_n = 1'b0;
    rst_csr_n = 1'b0;
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    rst_csr_n = 1'b1;
    rise = cycle;
    fork
      begin
        repeat (3) @(posedge clk_csr);
        csr_expect(REG_ID, BLOCK_ID, "ID in the first cycle after the power-on reset");
      end
      begin
        while (!(judging && link_ready) && cycle <= rise + 8) begin
          @(posedge clk);
        end
        if (!link_ready) begin
          fail("link_ready did not rise within eight cycles of the power-on reset");
        end
      end
    join
  endtask

  task automatic read_config();
    logic [31:0] value;
    csr_read(REG_CONFIG, value);
    if (value[31:16] != 0 || value[15:8] != 8'd8 || value[7:0] < 8'd24 || value[7:0] > 8'd32) begin
      fail($sformatf("CONFIG reads %08h: 8 banks of 24 to 32 entries expected", value));
    end else begin
      entries = int'(value[7:0]);
      model.entries = entries;
    end
  endtask

  task automatic pulse_core_reset(input int low_cycles, output longint rise_cycle);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    rise_cycle = cycle;
  endtask

  task automatic pulse_csr_reset(input int low_cycles);
    @(negedge clk);
    rst_csr_n = 1'b0;
    repeat (low_cycles) @(posedge clk_csr);
    @(negedge clk);
    rst_csr_n = 1'b1;
  endtask

  function automatic bit block_idle();
    return link_queue.size() == 0 && !link_offering && model.pending_lines() == 0 &&
           model.outstanding_translations() == 0 && model.outstanding_writes() == 0 &&
           b_queue.size() == 0 && !b_presenting && !b_held_valid && b_held_list.size() == 0 && !out_active;
  endfunction

  function automatic longint activity();
    return longint'(link_seq) + xlat_count + xlat_responses + presented_count + b_count;
  endfunction

  // wait until every offered line is committed or dropped
  task automatic drain(input string what, input int quiet_limit = 3000);
    longint last_change;
    longint last_activity;
    longint seen;
    last_change = cycle;
    last_activity = activity();
    forever begin
      @(posedge clk);
      if (finished) begin
        return;
      end
      if (block_idle() && model.live.size() == 0) begin
        break;
      end

      // give lines that a drop may have left time to commit
      if (block_idle()) begin
        seen = activity();
        wait_cycles(64);
        if (block_idle() && activity() == seen) begin
          break;
        end
      end
      if (activity() != last_activity) begin
        last_activity = activity();
        last_change = cycle;
      end else if (cycle - last_change > longint'(quiet_limit)) begin
        fail($sformatf("%s: no progress for %0d cycles, %0d lines pending, %0d translations and %0d writes outstanding:%s",
                       what, quiet_limit, model.pending_lines(), model.outstanding_translations(),
                       model.outstanding_writes(), model.describe_pending()));
        wait_cycles(2);
        return;
      end
    end
    void'(model.settle_drops());
  endtask

  task automatic check_count(input string what, input string name, input logic [11:0] addr,
                             input int unsigned expected, input int unsigned slack);
    logic [31:0] value;
    csr_read(addr, value);
    if (value < expected || value > expected + slack) begin
      if (slack == 0) begin
        fail($sformatf("%s: %s reads %0d, expected %0d", what, name, value, expected));
      end else begin
        fail($sformatf("%s: %s reads %0d, expected %0d to %0d", what, name, value, expected, expected + slack));
      end
    end
  endtask

  task automatic check_counters(input string what);
    check_count(what, "LINES_IN", REG_LINES_IN, model.expected.lines_in, 0);
    check_count(what, "LINES_OUT", REG_LINES_OUT, model.expected.lines_out, model.slack.lines_out);
    check_count(what, "ECC_CORRECTED", REG_ECC_CORRECTED, model.expected.ecc_corrected, model.slack.ecc_corrected);
    check_count(what, "ECC_POISONED", REG_ECC_POISONED, model.expected.ecc_poisoned, model.slack.ecc_poisoned);
    check_count(what, "B_ERRORS", REG_B_ERRORS, model.expected.b_errors, model.slack.b_errors);
    check_count(what, "DROPPED", REG_DROPPED, model.expected.dropped, 0);
  endtask

  // drain, then check that nothing is left and the counters agree
  task automatic check_block_empty(input string what);
    logic [31:0] status;
    drain(what);
    csr_read(REG_STATUS, status);
    if (status != {8'b0, model.armed_mask(), 7'b0, 1'b1, 8'b0}) begin
      fail($sformatf("%s: STATUS reads %08h after the drain, expected %08h", what, status,
                     {8'b0, model.armed_mask(), 7'b0, 1'b1, 8'b0}));
    end
    check_counters(what);
    progress($sformatf("%s: drained, %0d lines in, %0d out, %0d dropped", what, model.expected.lines_in,
                       model.expected.lines_out, model.expected.dropped));
  endtask

  // fault records and commands

  task automatic read_record(input int bank, output record_t record);
    logic [31:0] info;
    logic [31:0] low;
    logic [31:0] high;
    csr_read(REG_FAULT_INFO + 12'(16 * bank), info);
    csr_read(REG_FAULT_LINE_LO + 12'(16 * bank), low);
    csr_read(REG_FAULT_LINE_HI + 12'(16 * bank), high);
    record.valid = info[31];
    record.stream = info[7:0];
    record.entry = info[12:8];
    record.code = info[23:16];
    record.vline = {high[9:0], low};
    if (info[30:24] != 0 || info[15:13] != 0 || high[31:10] != 0) begin
      fail($sformatf("fault record of bank %0d has reserved bits set: %08h %08h", bank, info, high));
    end
  endtask

  task automatic wait_record(input int bank, input int limit = 3000);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      csr_read(REG_STATUS, status);
      if (status[bank] || finished) begin
        break;
      end
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("no fault record in bank %0d after %0d cycles:%s", bank, limit, model.describe_pending()));
        break;
      end
    end
  endtask

  // Release (drop = 0) or drop the stream of a bank's fault record. DROPPED
  // is read at once after a drop, because it must count every line that the
  // drop took by the command's write response.
  task automatic command(input int bank, input bit drop, output int named);
    record_t record;
    logic [31:0] dropped;
    wait_record(bank);
    read_record(bank, record);
    named = model.check_record(bank, record);
    if (named < 0) begin
      return;
    end
    void'(model.command_issue(bank, drop, named));
    csr_write(REG_COMMAND, {23'b0, drop, 5'b0, 3'(bank)});
    model.command_done(bank, csr_write_cycle);
    if (drop) begin
      csr_read(REG_DROPPED, dropped);
      model.dropped_read(bank, dropped);
    end
  endtask

  // traffic

  typedef enum int {
    PATTERN_ROUND4,
    PATTERN_PAIRS4,
    PATTERN_RANDOM8,
    PATTERN_SINGLE,
    PATTERN_PAIRS8,
    PATTERN_QUADS8,
    PATTERN_ROUND8
  } pattern_e;

  function automatic int pattern_bank(pattern_e pattern, int index, int bank);
    case (pattern)
      PATTERN_ROUND4: return index % 4;
      PATTERN_PAIRS4: return (index / 2) % 4;
      PATTERN_RANDOM8: return $urandom_range(7, 0);
      PATTERN_PAIRS8: return (index / 2) % 8;
      PATTERN_QUADS8: return (index / 4) % 8;
      PATTERN_ROUND8: return index % 8;
      default: return bank;
    endcase
  endfunction

  // Rate runs keep hazard hashes unique over the last 512 lines offered,
  // far more than the block holds, because a same-hash chain adds a whole
  // B latency to a line's life and is not part of the stated rates.
  bit avoid_hazards = 1'b0;
  logic [11:0] recent_hashes[$];
  int recent_count[int];

  function automatic logic [41:0] traffic_vline(logic [7:0] stream);
    logic [41:0] vline;
    vline = next_vline(stream);
    if (!avoid_hazards) begin
      return vline;
    end
    while (recent_count.exists(int'(line_hash(vline))) && recent_count[int'(line_hash(vline))] > 0) begin
      vline = next_vline(stream);
    end
    recent_hashes.push_back(line_hash(vline));
    recent_count[int'(line_hash(vline))] = 1;
    if (recent_hashes.size() > 512) begin
      recent_count[int'(recent_hashes.pop_front())] = 0;
    end
    return vline;
  endfunction

  // queue lines; returns the number of the first
  function automatic int unsigned traffic(int count, pattern_e pattern, int bank = 0, int poison_pct = 0);
    int unsigned first;
    logic [7:0] stream;
    first = link_seq + (link_offering ? 1 : 0) + link_queue.size();
    for (int i = 0; i < count; i++) begin
      stream = bank_stream(pattern_bank(pattern, i, bank), $urandom_range(3, 0));
      offer(stream, traffic_vline(stream), $urandom_range(99, 0) < poison_pct);
    end
    return first;
  endfunction

  task automatic wait_accepted(input int unsigned seq, input int limit = 100000);
    longint start;
    start = cycle;
    while (link_seq <= seq && !finished) begin
      @(posedge clk);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("line %0d not accepted after %0d cycles", seq, limit));
        break;
      end
    end
  endtask

  task automatic wait_link_idle();
    while ((link_queue.size() != 0 || link_offering) && !finished) begin
      @(posedge clk);
    end
  endtask

  // committed lines per 1000 cycles between two presentations, to the nearest
  function automatic int commit_rate(int first, int last);
    longint cycles;
    cycles = present_cycles[last] - present_cycles[first];
    if (cycles <= 0) begin
      return 0;
    end
    return int'(((longint'(last) - longint'(first)) * 1000 + cycles / 2) / cycles);
  endfunction

  // accepted lines per 1000 cycles between two accepted lines
  function automatic int rate(int unsigned first, int unsigned last);
    longint cycles;
    cycles = model.lines[last].accept_cycle - model.lines[first].accept_cycle;
    if (cycles <= 0) begin
      return 0;
    end
    return int'(((longint'(last) - longint'(first)) * 1000) / cycles);
  endfunction

  // any latency that the interface allows for the stated rates
  task automatic set_stated_latencies();
    xlat_min_latency = 1;
    xlat_max_latency = 20;
    b_min_latency = 1;
    b_max_latency = 40;
  endtask

  // runs

  task automatic run_workload();
    int unsigned round_first;
    int unsigned pairs_first;
    int unsigned random_first;
    int round_rate;
    int pairs_rate;
    int random_rate;
    int figure;
    set_stated_latencies();
    avoid_hazards = 1'b1;
    round_first = traffic(3700, PATTERN_ROUND4);
    pairs_first = traffic(3700, PATTERN_PAIRS4);
    random_first = traffic(1200, PATTERN_RANDOM8);

    // measure 3,000 lines of each order after 600 of warm-up
    wait_accepted(round_first + 3600);
    round_rate = rate(round_first + 600, round_first + 3600);
    progress($sformatf("round robin over four banks: %0d lines per 1000 cycles", round_rate));
    wait_accepted(pairs_first + 3600);
    pairs_rate = rate(pairs_first + 600, pairs_first + 3600);
    progress($sformatf("pairs over four banks: %0d lines per 1000 cycles", pairs_rate));
    wait_accepted(random_first + 1100);
    random_rate = rate(random_first + 200, random_first + 1100);
    progress($sformatf("random over eight banks: %0d lines per 1000 cycles", random_rate));
    check_block_empty("workload");
    figure = (round_rate < pairs_rate) ? round_rate : pairs_rate;
    $display("FIGURE lines_per_kcycle %0d", figure);
    $display("FIGURE random_lines_per_kcycle %0d", random_rate);
    if (figure < 1000) begin
      fail($sformatf("sustained rate %0d lines per 1000 cycles, below 1000", figure));
    end
  endtask

  task automatic run_single_bank();
    int unsigned first;
    int commits;
    int figure;
    int bank_rate;
    set_stated_latencies();
    avoid_hazards = 1'b1;
    commits = present_cycles.size();
    first = traffic(400, PATTERN_SINGLE, 7);
    wait_accepted(first + 380);
    while (present_cycles.size() < commits + 361 && !finished) begin
      @(posedge clk);
    end
    figure = commit_rate(commits + 80, commits + 360);
    progress($sformatf("bank 7 alone: %0d lines accepted and %0d committed per 1000 cycles",
                       rate(first + 80, first + 380), figure));

    // the other banks alone, more briefly
    for (int bank = 0; bank < BANKS - 1; bank++) begin
      first = traffic(70, PATTERN_SINGLE, bank);
      wait_accepted(first + 65);
      bank_rate = rate(first + 10, first + 65);
      progress($sformatf("bank %0d alone: %0d lines per 1000 cycles", bank, bank_rate));
    end
    check_block_empty("single bank");
    $display("FIGURE bank_lines_per_kcycle %0d", figure);
    if (figure < 250) begin
      fail($sformatf("single-bank rate %0d lines per 1000 cycles, below 250", figure));
    end
  endtask

  task automatic run_latency();
    int worst;
    int first_latency;
    int measured;
    int latency;
    int unsigned seq;
    logic [7:0] stream;
    string list;
    worst = -1;
    first_latency = -1;
    measured = 0;
    for (int round = 0; round < 2; round++) begin
      list = "";
      for (int bank = 0; bank < BANKS; bank++) begin
        xlat_min_latency = 2 + 5 * round;
        xlat_max_latency = 4 + 12 * round;
        b_min_latency = 1;
        b_max_latency = 8;
        stream = bank_stream(bank, $urandom_range(31, 0));
        seq = traffic(0, PATTERN_SINGLE, bank);
        offer(stream, next_vline(stream));
        drain($sformatf("lone line in bank %0d", bank));
        if (finished) begin
          return;
        end
        latency = int'(model.lines[seq].present_cycle - (model.lines[seq].translated_cycle + 4));
        list = {list, $sformatf(" %0d", latency)};
        if (first_latency < 0) begin
          first_latency = latency;
        end else if (latency != first_latency) begin
          fail($sformatf("commit latency of bank %0d is %0d cycles, bank 0 took %0d: it must be fixed",
                         bank, latency, first_latency));
        end
        if (latency > worst) begin
          worst = latency;
        end
        measured++;
      end
      progress($sformatf("commit latency of banks 0 to 7, in cycles:%s", list));
    end
    check_block_empty("latency");
    if (measured != 2 * BANKS) begin
      fail($sformatf("only %0d of %0d lone lines measured", measured, 2 * BANKS));
    end
    if (worst != 6) begin
      progress($sformatf("note: commit latency %0d differs from the interface's 6 cycles", worst));
    end
    $display("FIGURE commit_latency_cycles %0d", worst);
    if (worst > 9) begin
      fail($sformatf("commit latency %0d cycles, above 9", worst));
    end
  endtask

  task automatic run_burst();
    int unsigned first;
    int figure;
    set_stated_latencies();
    avoid_hazards = 1'b1;
    first = traffic(800, PATTERN_PAIRS8);
    wait_accepted(first + 750);
    figure = rate(first + 50, first + 750);
    progress($sformatf("pairs over eight banks: %0d lines per 1000 cycles", figure));
    $display("FIGURE burst_pairs_lines_per_kcycle %0d", figure);
    first = traffic(800, PATTERN_QUADS8);
    wait_accepted(first + 750);
    figure = rate(first + 50, first + 750);
    progress($sformatf("bursts of four over eight banks: %0d lines per 1000 cycles", figure));
    $display("FIGURE burst_quads_lines_per_kcycle %0d", figure);

    // bursts that fill one bank, with idle gaps between them
    for (int burst = 0; burst < 4; burst++) begin
      first = traffic(entries + 8, PATTERN_SINGLE, $urandom_range(7, 0));
      link_queue[link_queue.size() - entries - 8].gap = 30;
    end
    wait_link_idle();
    progress("bursts filling one bank offered");
    check_block_empty("bursts");

    // every bank full, then its B responses in random order
    for (int bank = 0; bank < BANKS; bank++) begin
      fill_bank(bank);
    end
    check_block_empty("full banks");

    // Every entry of every bank written long before its translation
    // returns. The latency outlasts the filling, so that a line taken as
    // translated too early finds no older ready line ahead of it.
    late_translations(8 * entries + 60);
    check_block_empty("late translations in every entry");
  endtask

  // Fill every entry of every bank with lines whose translations return
  // late, holding the B responses so that no entry is freed on the way.
  // Each line has a stream of its own, so that nothing but its own
  // translation holds it back.
  task automatic late_translations(input int latency);
    logic [7:0] stream;
    logic [41:0] vline;
    avoid_hazards = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      b_hold_bank[bank] = 1'b1;
    end
    for (int k = 0; k < entries; k++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        stream = bank_stream(bank, k);
        vline = traffic_vline(stream);
        xlat_slow[vline] = latency;
        offer(stream, vline);
      end
    end
    avoid_hazards = 1'b0;
    while (b_held_list.size() < BANKS * entries && !finished) begin
      @(posedge clk);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      b_hold_bank[bank] = 1'b0;
    end
    release_held_list(1);
  endtask

  // Hold every B response of a bank until its entries are all taken, free
  // half of them in random order, then allocate back to back into the
  // scattered free entries.
  task automatic fill_bank(input int bank);
    int unsigned first;
    longint last_accept;
    longint accepted;
    b_hold_bank[bank] = 1'b1;
    first = traffic(entries + 4, PATTERN_SINGLE, bank);
    last_accept = cycle;
    accepted = link_seq;
    while (cycle - last_accept < 60 && !finished) begin
      @(posedge clk);
      if (link_seq != accepted) begin
        accepted = link_seq;
        last_accept = cycle;
      end
    end
    if (link_seq - first < entries) begin
      fail($sformatf("bank %0d stalled the link after %0d lines with %0d entries", bank, link_seq - first, entries));
    end
    while (b_held_list.size() < entries && !finished) begin
      @(posedge clk);
    end
    b_hold_bank[bank] = 1'b0;
    for (int i = 0; i < entries / 2; i++) begin
      int pick;
      bresp_t item;
      pick = $urandom_range(b_held_list.size() - 1, 0);
      item = b_held_list[pick];
      b_held_list.delete(pick);
      item.due = free_slot(1'b1, cycle, cycle + 2, cycle + 2);
      b_used[item.due] = 1'b1;
      b_queue.push_back(item);
      wait_cycles(1);
    end
    wait_link_idle();
    wait_cycles(30);
    void'(traffic(entries / 2, PATTERN_SINGLE, bank));
    wait_link_idle();
    release_held_list(3);
  endtask

  // B response of an older same-line write in a chosen cycle around the
  // allocation of the younger one, with a few entries of the bank taken
  task automatic ordering_same_cycle(input int offset, input bit same_bank, input int first_bank);
    logic [41:0] vline;
    logic [41:0] filler;
    logic [7:0] first_stream;
    logic [7:0] second_stream;
    int unsigned seq;
    longint offer_cycle;
    vline = 42'({$urandom, $urandom});
    first_stream = bank_stream(first_bank, $urandom_range(30, 0));
    second_stream = same_bank ? bank_stream(first_bank, $urandom_range(30, 0))
                              : bank_stream((first_bank + $urandom_range(7, 1)) % 8, $urandom_range(30, 0));
    for (int i = $urandom_range(entries - 2, 0); i > 0; i--) begin
      filler = next_vline(bank_stream(first_bank, 31));
      xlat_slow[filler] = 40;
      offer(bank_stream(first_bank, 31), filler);
    end
    b_hold_armed = 1'b1;
    b_hold_vline = vline;
    seq = traffic(0, PATTERN_SINGLE);
    offer(first_stream, vline);
    while (!b_held_valid && !finished) begin
      @(posedge clk);
    end
    wait_cycles(4);
    offer_cycle = cycle + 8;
    link_hold_until = offer_cycle;
    offer(second_stream, vline);
    release_held_b(offer_cycle + longint'(offset));
    drain($sformatf("B response at offset %0d from the next write", offset));
    link_hold_until = 0;
    if (!finished && model.lines[seq + 1].accept_cycle != offer_cycle) begin
      progress($sformatf("note: second write accepted in cycle %0d, offered in %0d",
                         model.lines[seq + 1].accept_cycle, offer_cycle));
    end
  endtask

  // Make every entry of the tail banks a chain tail with its B response
  // held, then give each tail a successor in one of the other banks. With
  // timed, each successor arrives two cycles after the one before and its
  // tail's B response is given offset cycles after it (0 or 1, where a B
  // response can meet the successor's allocation). Without
  // it, the tails are freed in random order well after their successors.
  task automatic chain_sweep(input int tail_group, input bit upper_half, input bit timed, input int offset);
    logic [41:0] tails[$];
    int unsigned tail_lines[$];
    logic [7:0] stream;
    int bank;
    int half;
    int held;
    longint start;
    longint at;
    half = entries / 2;
    held = 0;
    avoid_hazards = 1'b1;
    for (int b = 0; b < 4; b++) begin
      bank = 4 * tail_group + b;
      b_hold_bank[bank] = 1'b1;
      for (int i = 0; i < half; i++) begin
        stream = bank_stream(bank, $urandom_range(31, 0));
        if (upper_half) begin
          offer(stream, traffic_vline(stream));
          held++;
        end
      end
      for (int i = 0; i < half; i++) begin
        stream = bank_stream(bank, $urandom_range(31, 0));
        tails.push_back(traffic_vline(stream));
        tail_lines.push_back(traffic(0, PATTERN_SINGLE));
        offer(stream, tails[tails.size() - 1]);
        held++;
      end
    end
    avoid_hazards = 1'b0;
    while (b_held_list.size() < held && !finished) begin
      @(posedge clk);
    end
    for (int b = 0; b < 4; b++) begin
      b_hold_bank[4 * tail_group + b] = 1'b0;
    end
    if (timed) begin
      start = cycle + 8;
      foreach (tails[i]) begin
        at = start + 2 * i;
        if (!release_held_id(model.lines[tail_lines[i]].tag, at + longint'(offset))) begin
          fail($sformatf("no held B response for chain tail %s", model.lines[tail_lines[i]].name()));
        end
        offer(bank_stream(4 * (1 - tail_group) + i % 4, $urandom_range(31, 0)), tails[i], 1'b0, 0, at);
      end
      wait_link_idle();
    end else begin
      foreach (tails[i]) begin
        offer(bank_stream(4 * (1 - tail_group) + $urandom_range(3, 0), $urandom_range(31, 0)), tails[i]);
      end
      wait_link_idle();
      wait_cycles(40);
    end
    release_held_list(2);
    drain($sformatf("chain tails in banks %0d to %0d", 4 * tail_group, 4 * tail_group + 3));
  endtask

  // Stall the AXI channels and fill the commit queue with lines of the other
  // group of banks, so that no line of the group commits before all are ready.
  task automatic stall_commits(input int group);
    logic [7:0] stream;
    aw_hold_low = 1'b1;
    w_hold_low = 1'b1;
    for (int i = 0; i < 16; i++) begin
      stream = bank_stream(4 * (1 - group) + i % 4, $urandom_range(31, 0));
      offer(stream, traffic_vline(stream));
    end
    wait_link_idle();
    while (model.outstanding_translations() != 0 && !finished) begin
      @(posedge clk);
    end
    wait_cycles(20);
  endtask

  task automatic release_commits(input string what);
    wait_link_idle();
    while (model.outstanding_translations() != 0 && !finished) begin
      @(posedge clk);
    end
    wait_cycles(10);
    aw_hold_low = 1'b0;
    w_hold_low = 1'b0;
    drain(what);
  endtask

  // Fill every entry of a group of banks behind a stalled commit queue,
  // lines of each bank becoming ready in age order 14 cycles apart.
  task automatic age_sweep(input int group);
    logic [7:0] stream;
    logic [41:0] vline;
    avoid_hazards = 1'b1;
    stall_commits(group);
    for (int k = 0; k < entries; k++) begin
      for (int bank = 4 * group; bank < 4 * group + 4; bank++) begin
        stream = bank_stream(bank, $urandom_range(31, 0));
        vline = traffic_vline(stream);
        xlat_slow[vline] = 20 + 10 * k;
        offer(stream, vline);
      end
    end
    avoid_hazards = 1'b0;
    release_commits($sformatf("age order in banks %0d to %0d", 4 * group, 4 * group + 3));
  endtask

  // The same with age against the entry order: the banks are filled, then
  // their entries are freed from the top down, each taken by a new line.
  task automatic age_sweep_reverse(input int group);
    logic [7:0] stream;
    logic [41:0] vline;
    avoid_hazards = 1'b1;
    for (int bank = 4 * group; bank < 4 * group + 4; bank++) begin
      b_hold_bank[bank] = 1'b1;
      void'(traffic(entries, PATTERN_SINGLE, bank));
    end
    while (b_held_list.size() < 4 * entries && !finished) begin
      @(posedge clk);
    end
    for (int bank = 4 * group; bank < 4 * group + 4; bank++) begin
      b_hold_bank[bank] = 1'b0;
    end
    stall_commits(group);
    for (int entry = entries - 1; entry >= 0; entry--) begin
      for (int bank = 4 * group; bank < 4 * group + 4; bank++) begin
        if (!release_held_id({model.epoch, 3'(bank), 5'(entry)}, cycle + 1 + bank % 4)) begin
          fail($sformatf("no held B response for entry %0d of bank %0d", entry, bank));
        end
        stream = bank_stream(bank, $urandom_range(31, 0));
        vline = traffic_vline(stream);
        xlat_slow[vline] = 20;
        offer(stream, vline);
      end
      wait_cycles(12);
    end
    avoid_hazards = 1'b0;
    release_commits($sformatf("age order against the entry order in banks %0d to %0d", 4 * group, 4 * group + 3));
  endtask

  // Pairs of lines of one stream, the older translated late and the younger
  // at once, so that every entry holds each role in one of the two passes.
  task automatic pair_sweep();
    logic [7:0] stream;
    logic [41:0] vline;
    for (int pass = 0; pass < 2; pass++) begin
      avoid_hazards = 1'b1;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (pass == 1) begin
          stream = bank_stream(bank, 31);
          offer(stream, traffic_vline(stream));
        end
      end
      for (int k = 0; k < (entries + pass) / 2; k++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          stream = bank_stream(bank, k % 31);
          vline = traffic_vline(stream);
          xlat_slow[vline] = 80;
          offer(stream, vline);
          vline = traffic_vline(stream);
          xlat_slow[vline] = 1;
          offer(stream, vline);
        end
      end
      avoid_hazards = 1'b0;
      drain($sformatf("stream pairs, pass %0d", pass));
    end

    // older lines in the upper entries, younger ones in the lower
    avoid_hazards = 1'b1;
    void'(traffic(BANKS * (entries / 2), PATTERN_ROUND8));
    for (int k = 0; k < entries - entries / 2; k++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        stream = bank_stream(bank, k % 31);
        vline = traffic_vline(stream);
        xlat_slow[vline] = 150;
        offer(stream, vline);
      end
    end
    wait_link_idle();
    wait_cycles(80);
    for (int k = 0; k < entries - entries / 2; k++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        stream = bank_stream(bank, k % 31);
        offer(stream, traffic_vline(stream));
      end
    end
    avoid_hazards = 1'b0;
    drain("stream pairs, older line above");
  endtask

  // a random address difference that leaves the hazard hash as it is
  function automatic logic [41:0] same_hash_mask();
    logic [41:0] mask;
    mask = 42'({$urandom, $urandom});
    mask[11:0] = mask[23:12] ^ mask[35:24] ^ {6'b0, mask[41:36]};
    return mask;
  endfunction

  task automatic run_ordering();
    logic [41:0] hot_lines[8];
    logic [7:0] streams[16];
    logic [41:0] base;
    logic [41:0] twin;
    set_stated_latencies();

    // same lines from streams in every bank
    foreach (hot_lines[i]) begin
      hot_lines[i] = 42'({$urandom, $urandom});
    end
    foreach (streams[i]) begin
      streams[i] = bank_stream(i % 8, $urandom_range(31, 0));
    end
    for (int i = 0; i < 300; i++) begin
      offer(streams[$urandom_range(15, 0)], hot_lines[$urandom_range(7, 0)]);
    end
    check_block_empty("same lines across streams and banks");

    // Different lines with one hash, differing in every field that the
    // hash folds. The older line of each pair is in each bank in turn, and
    // its B response comes late, so a missed chain lets the younger one pass.
    b_min_latency = 30;
    xlat_max_latency = 8;
    for (int i = 0; i < 100; i++) begin
      base = 42'({$urandom, $urandom});
      twin = base ^ same_hash_mask();
      offer(bank_stream(i % 8, $urandom_range(31, 0)), base);
      offer(bank_stream($urandom_range(7, 0), $urandom_range(31, 0)), twin, 1'b0, $urandom_range(3, 0));
    end
    check_block_empty("different lines with one hash");
    set_stated_latencies();

    // age and stream order at every entry
    for (int group = 0; group < 2; group++) begin
      age_sweep(group);
      age_sweep_reverse(group);
    end
    pair_sweep();
    check_block_empty("age and stream order at every entry");

    // every entry of every bank as a chain tail, first held, then freed as
    // its successor arrives
    for (int sweep = 0; sweep < 4; sweep++) begin
      chain_sweep(sweep % 2, sweep / 2, 1'b0, 0);
    end
    check_block_empty("chain tails held in every entry");
    for (int offset = 0; offset <= 1; offset++) begin
      for (int sweep = 0; sweep < 4; sweep++) begin
        chain_sweep(sweep % 2, sweep / 2, 1'b1, offset);
      end
    end
    check_block_empty("B responses meeting same-line allocations in every entry");

    // the same with the successor in the tail's own bank
    for (int offset = -1; offset <= 2; offset++) begin
      ordering_same_cycle(offset, 1'b1, offset + 1);
      ordering_same_cycle(offset, 1'b1, offset + 5);
    end
    check_block_empty("B responses meeting same-line allocations in one bank");

    run_case_files();
  endtask

  // answer every fault record until the traffic has drained
  task automatic answer_faults(input int drop_pct);
    logic [31:0] status;
    int got;
    while (!finished && (link_queue.size() != 0 || link_offering || model.pending_lines() != 0)) begin
      csr_read(REG_STATUS, status);
      for (int b = 0; b < BANKS; b++) begin
        if (status[b]) begin
          command(b, $urandom_range(99, 0) < drop_pct, got);
        end
      end
    end
  endtask

  task automatic run_faults();
    logic [7:0] stream;
    logic [7:0] other;
    logic [41:0] vline;
    logic [41:0] shared;
    int unsigned first;
    int got;
    int bank;
    int taken;
    int unsigned later;
    longint last_accept;
    logic [31:0] status;
    logic [31:0] dropped_before;
    set_stated_latencies();

    // Drop three lines of a stream, the first faulted and the last with its
    // translation held past the command. DROPPED must count all three by
    // the command's write response.
    bank = 6;
    stream = bank_stream(bank, 15);
    first = traffic(0, PATTERN_SINGLE);
    for (int i = 0; i < 3; i++) begin
      vline = next_vline(stream);
      if (i == 0) begin
        xlat_fault_code[vline] = 8'h25;
      end
      if (i == 2) begin
        xlat_hold_line[vline] = 1'b1;
      end
      offer(stream, vline);
    end
    while (!finished && !(link_seq > first + 2 && model.lines[first].faulted && model.lines[first + 2].requested)) begin
      @(posedge clk);
    end
    progress($sformatf("stream %02h faulted in cycle %0d, translation of its third line held",
                       stream, model.lines[first].fault_cycle));
    dropped_before = model.expected.dropped;
    command(bank, 1'b1, got);
    if (model.expected.dropped - dropped_before != 3) begin
      fail($sformatf("drop with a translation held took %0d lines, expected 3", model.expected.dropped - dropped_before));
    end
    wait_cycles(20);
    release_translations(bank);
    check_block_empty("drop with a translation held");

    // Fault the first line of a stream, then fill its bank with the younger
    // lines until more of them wait at ingress with link_ready low. The drop
    // must take every line taken from the link, waiting ones included.
    bank = 4;
    stream = bank_stream(bank, 14);
    first = traffic(0, PATTERN_SINGLE);
    for (int i = 0; i < entries + 4; i++) begin
      vline = next_vline(stream);
      if (i == 0) begin
        xlat_fault_code[vline] = 8'h24;
      end
      offer(stream, vline);
    end
    last_accept = cycle;
    taken = 0;
    while (cycle - last_accept < 40 && !finished) begin
      @(posedge clk);
      if (int'(link_seq - first) != taken) begin
        taken = int'(link_seq - first);
        last_accept = cycle;
      end
    end
    progress($sformatf("%0d lines of stream %02h taken into bank %0d, %0d of them beyond its %0d entries",
                       taken, stream, bank, taken - entries, entries));
    if (taken <= entries) begin
      progress("note: no line waited at ingress, so the drop did not meet one");
    end
    dropped_before = model.expected.dropped;
    command(bank, 1'b1, got);
    if (model.expected.dropped - dropped_before != taken) begin
      fail($sformatf("drop with lines at ingress took %0d lines, expected the %0d taken from the link",
                     model.expected.dropped - dropped_before, taken));
    end

    // check that the next line of the stream is written as usual
    later = traffic(0, PATTERN_SINGLE);
    offer(stream, next_vline(stream));
    check_block_empty("drop with lines waiting at ingress");
    for (int i = 0; i < taken; i++) begin
      if (model.lines[first + i].presented) begin
        fail($sformatf("%s was taken before the drop but is written", model.lines[first + i].name()));
      end
    end
    if (!model.lines[later].presented) begin
      fail($sformatf("%s, taken after the drop's write response, was not written", model.lines[later].name()));
    end

    // fault and release, with the interrupt enabled
    write_irq_enable(8'h08);
    bank = 3;
    stream = bank_stream(bank, 5);
    first = traffic(0, PATTERN_SINGLE);
    for (int i = 0; i < 6; i++) begin
      vline = next_vline(stream);
      if (i == 2 || i == 4) begin
        xlat_fault_code[vline] = 8'(8'h40 + i);
      end
      offer(stream, vline);
    end
    wait_record(bank);
    expect_irq(1'b1, "fault in bank 3 with its interrupt enabled");
    wait_cycles(40);
    command(bank, 1'b0, got);
    expect_irq(1'b0, "after the release");
    check_block_empty("fault and release");
    if (model.lines[first + 2].requests != 2 || model.lines[first + 4].requests != 2) begin
      fail("released lines did not send their translation request again");
    end

    // a replay that faults again
    stream = bank_stream(bank, 13);
    vline = next_vline(stream);
    xlat_fault_code[vline] = 8'h61;
    xlat_replay_fault[vline] = 8'h62;
    offer(stream, vline);
    offer(stream, next_vline(stream));
    command(bank, 1'b0, got);
    command(bank, 1'b0, got);
    check_block_empty("replay that faults again");
    write_irq_enable(8'h00);

    // drop while younger lines of the stream are still translating
    bank = 5;
    stream = bank_stream(bank, 9);
    other = bank_stream(bank, 20);
    for (int i = 0; i < 6; i++) begin
      vline = next_vline(stream);
      if (i == 1) begin
        xlat_fault_code[vline] = 8'h77;
      end
      if (i >= 2) begin
        xlat_slow[vline] = 70 + 10 * i;
      end
      offer(stream, vline);
    end
    csr_read(REG_DROPPED, dropped_before);
    command(bank, 1'b1, got);
    progress("stream dropped with younger translations outstanding");
    for (int i = 0; i < 12; i++) begin
      offer(other, next_vline(other));
    end
    offer(stream, next_vline(stream));
    check_block_empty("drop with translations outstanding");
    if (model.expected.dropped != dropped_before + 5) begin
      fail($sformatf("drop took %0d lines, expected 5", model.expected.dropped - dropped_before));
    end

    // two faulted streams in one bank: one released, one dropped
    bank = 1;
    stream = bank_stream(bank, 3);
    other = bank_stream(bank, 17);
    for (int i = 0; i < 4; i++) begin
      vline = next_vline(stream);
      if (i == 0) begin
        xlat_fault_code[vline] = 8'h11;
      end
      offer(stream, vline);
      vline = next_vline(other);
      if (i == 1) begin
        xlat_fault_code[vline] = 8'h22;
      end
      offer(other, vline);
    end
    wait_record(bank);
    wait_cycles(40);
    command(bank, 1'b0, got);
    command(bank, 1'b1, got);
    check_block_empty("two faulted streams in one bank");

    // a dropped line inside a hash chain
    shared = 42'({$urandom, $urandom});
    b_hold_armed = 1'b1;
    b_hold_vline = shared;
    offer(bank_stream(0, 1), shared);
    while (!b_held_valid && !finished) begin
      @(posedge clk);
    end
    xlat_fault_code[shared] = 8'h33;
    offer(bank_stream(2, 4), shared);
    wait_record(2);
    offer(bank_stream(6, 7), shared);
    command(2, 1'b1, got);
    wait_cycles(60);
    release_held_b(cycle + 2);
    check_block_empty("dropped line inside a hash chain");

    // faults in several banks, with some interrupts masked
    write_irq_enable(8'h10);
    for (int b = 0; b < 4; b++) begin
      stream = bank_stream(2 * b, 11);
      for (int i = 0; i < 3; i++) begin
        vline = next_vline(stream);
        if (i == 1) begin
          xlat_fault_code[vline] = 8'(8'h80 + b);
        end
        offer(stream, vline);
      end
    end
    for (int b = 0; b < 4; b++) begin
      wait_record(2 * b);
    end
    expect_irq(1'b1, "faults in banks 0, 2, 4 and 6 with bank 4 enabled");
    csr_read(REG_DROPPED, dropped_before);
    csr_write(REG_COMMAND, {23'b0, 1'b1, 5'b0, 3'd7});
    csr_expect(REG_DROPPED, dropped_before, "drop command to bank 7 without a record");
    csr_read(REG_STATUS, status);
    if (status[7:0] != 8'h55) begin
      fail($sformatf("STATUS reads %08h with faults in banks 0, 2, 4 and 6", status));
    end
    command(4, 1'b0, got);
    expect_irq(1'b0, "bank 4 released, other banks masked");
    command(0, 1'b1, got);
    command(2, 1'b0, got);
    command(6, 1'b1, got);
    write_irq_enable(8'h00);
    check_block_empty("faults in several banks");

    // A lone faulted line in every bank, so that the fault is the last
    // response the bank has seen when the command arrives. The next line
    // of each bank takes the same entry again.
    for (int drop = 0; drop < 2; drop++) begin
      for (int b = 0; b < BANKS; b++) begin
        stream = bank_stream(b, 21 + drop);
        vline = next_vline(stream);
        xlat_fault_code[vline] = 8'(8'hC0 + 8 * drop + b);
        offer(stream, vline);
      end
      for (int b = 0; b < BANKS; b++) begin
        command(b, drop[0], got);
      end
      check_block_empty(drop ? "lone faulted lines dropped" : "lone faulted lines released");
      for (int b = 0; b < BANKS; b++) begin
        stream = bank_stream(b, 23);
        offer(stream, next_vline(stream));
      end
      check_block_empty("lines after the lone faults");
    end
    progress("directed fault cases done");

    // random faults, answered as they are reported
    for (int i = 0; i < 800; i++) begin
      stream = bank_stream($urandom_range(7, 0), $urandom_range(3, 0));
      vline = next_vline(stream);
      if ($urandom_range(99, 0) < 4) begin
        xlat_fault_code[vline] = 8'($urandom);
      end
      offer(stream, vline);
    end
    answer_faults(50);
    check_block_empty("random faults");
  endtask

  task automatic ecc_line(input int bank, input int mode, input int word, input bit poison);
    logic [31:0] status;
    logic [7:0] stream;
    csr_write(REG_INJECT, {23'b0, 1'(word), 2'b0, 2'(mode), 1'b0, 3'(bank)});
    model.arm_injection(bank, mode, word);
    csr_read(REG_STATUS, status);
    if (status[16 + bank] != (mode != 0)) begin
      fail($sformatf("STATUS reads %08h after arming mode %0d in bank %0d", status, mode, bank));
    end
    stream = bank_stream(bank, $urandom_range(31, 0));
    offer(stream, next_vline(stream), poison);
    drain($sformatf("injection mode %0d, word %0d, bank %0d", mode, word, bank));
    csr_read(REG_STATUS, status);
    if (status[16 + bank]) begin
      fail($sformatf("injection in bank %0d still armed after a line was written", bank));
    end
  endtask

  // offer a line with upsets in its stored words
  function automatic void offer_upset(input int bank, input logic [511:0] flips);
    logic [7:0] stream;
    logic [511:0] data;
    int unsigned seq;
    seq = link_seq + link_queue.size() + (link_offering ? 1 : 0);
    data = line_data(seq);
    for (int w = 0; w < 2; w++) begin
      if (flips[256*w +: 256] != '0 && !sram_upset_pkg::post(data[256*w +: 256], flips[256*w +: 256])) begin
        fail($sformatf("no free upset slot for line %0d", seq));
      end
    end
    model.post_upsets(seq, flips);
    stream = bank_stream(bank, $urandom_range(31, 0));
    offer(stream, next_vline(stream));
  endfunction

  // Pick two bits of one codeword. A poisoned word leaves as read, so the
  // pair stays off bits 95:64 of word 0, which carry the line number.
  function automatic logic [255:0] codeword_pair(input int word, input int parity);
    logic [255:0] flips;
    int first;
    int second;
    int columns;
    columns = (word == 0) ? 112 : 128;
    first = $urandom_range(columns - 1, 0);
    second = (first + $urandom_range(columns - 1, 1)) % columns;
    if (word == 0) begin
      first = (first < 32) ? first : first + 16;
      second = (second < 32) ? second : second + 16;
    end
    flips = '0;
    flips[2 * first + parity] = 1'b1;
    flips[2 * second + parity] = 1'b1;
    return flips;
  endfunction

  // Upset every bit position once in every bank. Even banks take the even
  // positions in word 0 and the odd ones in word 1, odd banks the reverse.
  task automatic upset_singles();
    logic [511:0] flips;
    int column;
    for (int batch = 0; batch < 16; batch++) begin
      for (int step = 0; step < 8; step++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          column = 8 * batch + step;
          flips = '0;
          flips[2 * column + bank % 2] = 1'b1;
          flips[256 + 2 * column + 1 - bank % 2] = 1'b1;
          offer_upset(bank, flips);
        end
      end
      drain($sformatf("single upsets, batch %0d", batch));
      sram_upset_pkg::clear();
    end
    check_counters("single upsets");
    progress("single upsets at all 256 bit positions of every bank corrected");
  endtask

  // Put two upsets in one codeword, which poisons the word, and two in
  // adjacent bits, which fall in different codewords and are corrected.
  task automatic upset_doubles();
    logic [511:0] flips;
    int word;
    int column;
    for (int round = 0; round < 4; round++) begin
      for (int kind = 0; kind < 4; kind++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          word = (round + bank) % 2;
          flips = '0;
          case (kind)
            0, 1: flips[256 * word +: 256] = codeword_pair(word, kind);
            2: begin
              column = $urandom_range(127, 0);
              flips[256 * word + 2 * column] = 1'b1;
              flips[256 * word + 2 * column + 1] = 1'b1;
            end
            default: begin
              flips[256 * word +: 256] = codeword_pair(word, $urandom_range(1, 0));
              flips[256 * (1 - word) + $urandom_range(255, 0)] = 1'b1;
            end
          endcase
          offer_upset(bank, flips);
        end
      end
      drain($sformatf("double upsets, round %0d", round));
      sram_upset_pkg::clear();
      check_counters($sformatf("double upsets, round %0d", round));
    end
    progress("double upsets poisoned, adjacent pairs corrected");
  endtask

  task automatic run_ecc();
    logic [31:0] status;
    logic [7:0] stream;
    int combination;
    int mode;
    int word;
    set_stated_latencies();

    // each bank gets every mode on both words over six rounds
    for (int round = 0; round < 6; round++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        combination = (round + bank) % 6;
        mode = 1 + combination % 3;
        word = combination / 3;
        csr_write(REG_INJECT, {23'b0, 1'(word), 2'b0, 2'(mode), 1'b0, 3'(bank)});
        model.arm_injection(bank, mode, word);
      end
      csr_read(REG_STATUS, status);
      if (status[23:16] != 8'hFF) begin
        fail($sformatf("STATUS reads %08h with injection armed in every bank", status));
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        stream = bank_stream(bank, $urandom_range(31, 0));
        offer(stream, next_vline(stream), round == 5 && bank[0]);
      end
      drain($sformatf("injection round %0d", round));
      csr_read(REG_STATUS, status);
      if (status[23:16] != 8'h00) begin
        fail($sformatf("STATUS reads %08h after one line in every armed bank", status));
      end
      check_counters($sformatf("injection round %0d", round));
    end
    progress("injection modes 1, 2 and 3 checked on both words of every bank");

    // poisoned lines, alone and with injection
    ecc_line(2, 1, 1, 1'b1);
    ecc_line(6, 3, 0, 1'b1);
    void'(traffic(200, PATTERN_ROUND8, 0, 30));
    check_block_empty("poisoned link lines");

    // disarm, and injection beside traffic in other banks
    csr_write(REG_INJECT, {23'b0, 1'b0, 2'b0, 2'd2, 1'b0, 3'd4});
    csr_write(REG_INJECT, {23'b0, 1'b0, 2'b0, 2'd0, 1'b0, 3'd4});
    ecc_line(4, 0, 0, 1'b0);
    for (int i = 0; i < 40; i++) begin
      stream = bank_stream(2 * (i % 2), $urandom_range(31, 0));
      offer(stream, next_vline(stream));
    end
    ecc_line(3 + 2 * $urandom_range(2, 0), 3, 1, 1'b0);
    check_block_empty("ecc");

    // upset the data SRAMs
    upset_singles();
    upset_doubles();
    check_block_empty("upsets");
  endtask

  // The first line after an idle core reset, offered while the reset is
  // asserted, must take entry 0 and the same cycles in every bank, because
  // the banks are one partition and leave reset at the same edge.
  task automatic first_line_per_bank();
    string steps[3] = '{"link handshake", "translation request", "W beat"};
    longint after[3];
    longint first_after[3];
    longint rise;
    longint requests;
    logic [7:0] stream;
    logic [41:0] vline;
    int unsigned seq;
    for (int bank = 0; bank < BANKS; bank++) begin
      stream = bank_stream(bank, $urandom_range(31, 0));
      vline = next_vline(stream);
      xlat_slow[vline] = 2;
      seq = traffic(0, PATTERN_SINGLE);
      requests = xlat_count;

      // offer the line once the link port is closed by the reset
      fork
        pulse_core_reset(3, rise);
        begin
          wait_cycles(3);
          offer(stream, vline);
        end
      join
      while (xlat_count == requests && !finished) begin
        @(posedge clk);
        if (cycle - rise > 40) begin
          fail($sformatf("no translation request within 40 cycles of the core reset for a line of bank %0d", bank));
          break;
        end
      end
      drain($sformatf("first line into bank %0d after a core reset", bank));
      if (finished) begin
        return;
      end

      // compare with bank 0
      if (last_request_tag[4:0] != 5'd0) begin
        fail($sformatf("first line into bank %0d after a core reset took entry %0d, not entry 0", bank,
                       last_request_tag[4:0]));
      end
      after[0] = model.lines[seq].accept_cycle - rise;
      after[1] = last_request_cycle - rise;
      after[2] = model.lines[seq].present_cycle - rise;
      progress($sformatf("bank %0d after a core reset: link handshake %0d, translation request %0d, W beat %0d cycles",
                         bank, after[0], after[1], after[2]));
      for (int step = 0; step < 3; step++) begin
        if (bank == 0) begin
          first_after[step] = after[step];
        end else if (after[step] != first_after[step]) begin
          fail($sformatf("first line into bank %0d after a core reset: %s %0d cycles after rst_n rose, bank 0 took %0d",
                         bank, steps[step], after[step], first_after[step]));
        end
      end
    end
  endtask

  task automatic run_core_reset();
    longint rise;
    logic [31:0] value;
    logic [41:0] vline;
    logic [7:0] stream;
    int unsigned seq;
    int got;
    int inject_banks[4] = '{1, 3, 5, 6};
    set_stated_latencies();

    // idle reset: register access during it, a line in the first cycle after
    void'(traffic(100, PATTERN_ROUND8));
    check_block_empty("traffic before the first reset");
    fork
      pulse_core_reset(6, rise);
      begin
        wait_cycles(3);
        csr_expect(REG_ID, BLOCK_ID, "ID read during a core reset");
      end
    join
    link_hold_until = rise + 4;
    seq = traffic(1, PATTERN_SINGLE, 3);
    wait_accepted(seq, 40);
    if (model.lines[seq].accept_cycle > rise + 8) begin
      fail($sformatf("line accepted in cycle %0d, %0d cycles after rst_n rose",
                     model.lines[seq].accept_cycle, model.lines[seq].accept_cycle - rise));
    end
    csr_expect(REG_LINES_IN, 32'd1, "LINES_IN after the core reset");
    check_block_empty("idle core reset");
    link_hold_until = 0;
    first_line_per_bank();
    check_block_empty("first line into each bank after an idle core reset");

    // mid-traffic, with a presented W held across the reset
    b_min_latency = 10;
    void'(traffic(600, PATTERN_ROUND4));
    wait_cycles(150);
    w_hold_low = 1'b1;
    while (!(out_active && out_aw_done && !out_w_done) && !finished) begin
      @(posedge clk);
    end
    progress("AW accepted with its W held, core reset follows");
    pulse_core_reset(4, rise);
    wait_cycles(20);
    w_hold_low = 1'b0;
    progress($sformatf("%0d buffered lines discarded so far", model.discarded));
    check_block_empty("core reset with a W held");

    // two resets close together, with slow answers from before the first
    b_min_latency = 1;
    void'(traffic(400, PATTERN_ROUND8));
    wait_cycles(120);
    xlat_min_latency = 50;
    xlat_max_latency = 90;
    b_min_latency = 50;
    b_max_latency = 90;
    wait_cycles(12);
    pulse_core_reset(3, rise);
    set_stated_latencies();
    wait_cycles(8);
    pulse_core_reset(3, rise);
    progress($sformatf("second core reset with %0d translations and writes from before the first outstanding",
                       model.old_outstanding()));
    check_block_empty("two core resets");

    // translations far slower than the writes from before the reset
    void'(traffic(300, PATTERN_ROUND8));
    wait_cycles(60);
    xlat_min_latency = 110;
    xlat_max_latency = 150;
    b_min_latency = 1;
    b_max_latency = 5;
    wait_cycles(10);
    pulse_core_reset(3, rise);
    set_stated_latencies();
    progress($sformatf("core reset with %0d slow translations outstanding", model.outstanding_translations()));
    check_block_empty("core reset with slow translations");

    // an old write still in the fabric, and a fault record, across a reset
    write_irq_enable(8'h04);
    vline = 42'({$urandom, $urandom});
    b_hold_armed = 1'b1;
    b_hold_vline = vline;
    offer(bank_stream(1, 2), vline);
    stream = bank_stream(2, 9);
    for (int i = 0; i < 3; i++) begin
      logic [41:0] faulted;
      faulted = next_vline(stream);
      if (i == 0) begin
        xlat_fault_code[faulted] = 8'h5A;
      end
      offer(stream, faulted);
    end
    while (!b_held_valid && !finished) begin
      @(posedge clk);
    end
    wait_record(2);
    expect_irq(1'b1, "fault record before the core reset");
    pulse_core_reset(3, rise);
    offer(bank_stream(4, 6), vline);
    wait_cycles(60);
    csr_read(REG_STATUS, value);
    if (value[8] || value[7:0] != 0) begin
      fail($sformatf("STATUS reads %08h with an old write outstanding after the core reset", value));
    end
    expect_irq(1'b0, "after the core reset");
    csr_expect(REG_LINES_IN, 32'd0, "LINES_IN with ingress closed");
    release_held_b(cycle + 2);
    check_block_empty("old write to a line rewritten after the reset");
    write_irq_enable(8'h00);

    // injection armed before a core reset, and written during one
    // Bank 1 is armed before the reset, which disarms it. Banks 3 and 6
    // are armed while the reset is asserted, and bank 5 is armed and then
    // disarmed. Each takes effect on the bank's first line after the reset.
    csr_write(REG_INJECT, {23'b0, 1'b0, 2'b0, 2'd2, 1'b0, 3'd1});
    model.arm_injection(1, 2, 0);
    csr_expect(REG_STATUS, 32'h0002_0100, "STATUS with injection armed in bank 1 before the core reset");
    fork
      pulse_core_reset(160, rise);
      begin
        wait_cycles(6);
        csr_write(REG_INJECT, {23'b0, 1'b1, 2'b0, 2'd1, 1'b0, 3'd3});
        model.arm_injection(3, 1, 1);
        csr_write(REG_INJECT, {23'b0, 1'b0, 2'b0, 2'd3, 1'b0, 3'd6});
        model.arm_injection(6, 3, 0);
        csr_write(REG_INJECT, {23'b0, 1'b0, 2'b0, 2'd2, 1'b0, 3'd5});
        csr_write(REG_INJECT, {23'b0, 1'b0, 2'b0, 2'd0, 1'b0, 3'd5});
        model.arm_injection(5, 0, 0);
        csr_read(REG_STATUS, value);
        if (!core_in_reset) begin
          fail("core reset ended before STATUS was read during it");
        end else if (value[23:16] != model.armed_mask() || value[8:0] != 9'h0) begin
          fail($sformatf("STATUS reads %08h after INJECT writes during a core reset, expected %08h", value,
                         {8'b0, model.armed_mask(), 16'b0}));
        end
        progress($sformatf("STATUS %08h after INJECT writes during the core reset", value));
      end
    join
    csr_read(REG_STATUS, value);
    if (value[23:16] != model.armed_mask()) begin
      fail($sformatf("STATUS reads %08h after the core reset, expected injection armed in %02h", value,
                     model.armed_mask()));
    end
    foreach (inject_banks[i]) begin
      stream = bank_stream(inject_banks[i], $urandom_range(31, 0));
      offer(stream, next_vline(stream));
      offer(stream, next_vline(stream));
    end
    check_block_empty("injection written during a core reset");
  endtask

  task automatic run_csr_reset();
    int traffic_banks[6] = '{0, 2, 3, 5, 6, 7};
    int unsigned seq;
    logic [31:0] value;
    logic [7:0] stream;
    logic [41:0] vline;
    int got;
    int waited;
    set_stated_latencies();
    write_irq_enable(8'hFF);

    // a held stream, armed injection and traffic when the reset arrives
    stream = bank_stream(1, 6);
    vline = next_vline(stream);
    xlat_fault_code[vline] = 8'h3C;
    offer(stream, vline);
    offer(stream, next_vline(stream));
    wait_record(1);
    expect_irq(1'b1, "fault record with every interrupt enabled");
    csr_write(REG_INJECT, {23'b0, 1'b0, 2'b0, 2'd3, 1'b0, 3'd4});
    model.arm_injection(4, 3, 0);
    for (int i = 0; i < 600; i++) begin
      stream = bank_stream(traffic_banks[i % 6], $urandom_range(3, 0));
      offer(stream, next_vline(stream));
    end
    wait_cycles(200);

    // leave a read response pending when the reset arrives
    @(posedge clk_csr);
    @(negedge clk);
    csr_arvalid = 1'b1;
    csr_araddr = REG_LINES_IN;
    waited = 0;
    do begin
      @(posedge clk_csr);
      waited++;
    end while (!csr_arready && waited < CSR_TIMEOUT);
    @(negedge clk);
    csr_arvalid = 1'b0;
    progress("register-domain reset with a read response pending");
    seq = link_seq;
    pulse_csr_reset(3);
    if (link_seq < seq + 4) begin
      fail($sformatf("only %0d lines accepted during the register-domain reset", link_seq - seq));
    end

    // first cycle after the reset ends
    repeat (3) @(posedge clk_csr);
    csr_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE in the first cycle after the register-domain reset");
    if (csr_rvalid) begin
      fail("read response from before the register-domain reset still offered");
    end
    expect_irq(1'b0, "after the register-domain reset");
    csr_read(REG_STATUS, value);
    if (!value[1] || value[20]) begin
      fail($sformatf("STATUS reads %08h after the register-domain reset: record of bank 1 kept, injection disarmed",
                     value));
    end
    write_irq_enable(8'h02);
    expect_irq(1'b1, "record kept through the register-domain reset");
    stream = bank_stream(4, 2);
    offer(stream, next_vline(stream));
    command(1, 1'b0, got);
    check_block_empty("register-domain reset");
    write_irq_enable(8'h00);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [11:0] unmapped[10] = '{12'h018, 12'h01C, 12'h038, 12'h03C, 12'h04C, 12'h0BC, 12'h0C0, 12'h100,
                                   12'h800, 12'hFFC};
    logic [11:0] read_only[9] = '{REG_ID, REG_CONFIG, REG_STATUS, REG_LINES_IN, REG_LINES_OUT,
                                   REG_ECC_CORRECTED, REG_ECC_POISONED, REG_B_ERRORS, REG_DROPPED};
    logic [7:0] stream;
    logic [41:0] vline;
    bit ar_done;
    bit aw_done;
    bit w_done;
    bit r_done;
    longint ar_cycle;
    longint aw_cycle;
    longint b_cycle;
    int waited;
    int got;
    set_stated_latencies();

    // reset values
    csr_expect(REG_STATUS, 32'h100, "STATUS after reset");
    csr_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    for (int i = 3; i < 9; i++) begin
      csr_expect(read_only[i], 32'h0, "counter after reset");
    end
    for (int b = 0; b < BANKS; b++) begin
      csr_expect(REG_FAULT_INFO + 12'(16 * b), 32'h0, "FAULT_INFO after reset");
      csr_expect(REG_FAULT_LINE_LO + 12'(16 * b), 32'h0, "FAULT_LINE_LO after reset");
      csr_expect(REG_FAULT_LINE_HI + 12'(16 * b), 32'h0, "FAULT_LINE_HI after reset");
    end
    foreach (unmapped[i]) begin
      csr_expect(unmapped[i], 32'h0, "unmapped address");
    end
    progress("reset values checked");

    // read-write register, strobes and low address bits ignored
    csr_write(REG_IRQ_ENABLE, 32'h5A);
    csr_expect(REG_IRQ_ENABLE, 32'h5A, "IRQ_ENABLE written");
    csr_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    csr_expect(REG_IRQ_ENABLE, 32'hFF, "IRQ_ENABLE with every bit written");
    csr_write(REG_IRQ_ENABLE, 32'h1A5, 4'h0);
    csr_expect(REG_IRQ_ENABLE, 32'hA5, "IRQ_ENABLE written with no strobes");
    csr_write(REG_IRQ_ENABLE | 12'h3, 32'h3C, 4'h2, 1);
    csr_expect(REG_IRQ_ENABLE | 12'h2, 32'h3C, "IRQ_ENABLE through low address bits, AW first");
    csr_write(REG_IRQ_ENABLE, 32'hC3, 4'hF, 2);
    csr_expect(REG_IRQ_ENABLE, 32'hC3, "IRQ_ENABLE written W first");
    csr_write(REG_IRQ_ENABLE, 32'h0);

    // read-only and unmapped addresses ignore writes
    void'(traffic(64, PATTERN_ROUND8, 0, 10));
    check_block_empty("traffic for the counters");
    foreach (read_only[i]) begin
      csr_read(read_only[i], old_value);
      csr_write(read_only[i], ~old_value);
      csr_expect(read_only[i], old_value, "read-only register written");
    end
    for (int b = 0; b < BANKS; b += 3) begin
      csr_write(REG_FAULT_INFO + 12'(16 * b), 32'hFFFF_FFFF);
      csr_expect(REG_FAULT_INFO + 12'(16 * b), 32'h0, "FAULT_INFO written");
      csr_write(REG_FAULT_LINE_LO + 12'(16 * b), 32'hFFFF_FFFF);
      csr_expect(REG_FAULT_LINE_LO + 12'(16 * b), 32'h0, "FAULT_LINE_LO written");
      csr_write(REG_FAULT_LINE_HI + 12'(16 * b), 32'hFFFF_FFFF);
      csr_expect(REG_FAULT_LINE_HI + 12'(16 * b), 32'h0, "FAULT_LINE_HI written");
    end
    foreach (unmapped[i]) begin
      csr_write(unmapped[i], 32'hFFFF_FFFF);
      csr_expect(unmapped[i], 32'h0, "unmapped address written");
    end
    csr_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writes elsewhere");
    csr_read(REG_COMMAND, value);
    csr_read(REG_INJECT, value);
    progress("read-only, write-only and unmapped addresses checked");

    // commands without a record, and injection armed then disarmed
    csr_write(REG_COMMAND, 32'h0000_0103);
    csr_write(REG_COMMAND, 32'h0000_0005);
    csr_write(REG_INJECT, {23'b0, 1'b1, 2'b0, 2'd1, 1'b0, 3'd5});
    csr_expect(REG_STATUS, 32'h0020_0100, "STATUS with injection armed in bank 5");
    csr_write(REG_INJECT, {23'b0, 1'b1, 2'b0, 2'd0, 1'b0, 3'd5});
    csr_expect(REG_STATUS, 32'h0000_0100, "STATUS after injection is disarmed");
    void'(traffic(24, PATTERN_PAIRS8));
    check_block_empty("commands without a record");

    // read and write in the same cycle
    csr_write(REG_IRQ_ENABLE, 32'h11);
    @(posedge clk_csr);
    @(negedge clk);
    csr_arvalid = 1'b1;
    csr_araddr = REG_IRQ_ENABLE;
    csr_rready = 1'b1;
    csr_awvalid = 1'b1;
    csr_awaddr = REG_IRQ_ENABLE;
    csr_wvalid = 1'b1;
    csr_wdata = 32'h22;
    csr_wstrb = 4'hF;
    csr_bready = 1'b1;
    ar_done = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    r_done = 1'b0;
    ar_cycle = 0;
    aw_cycle = 0;
    b_cycle = 0;
    value = '0;
    waited = 0;
    while (!(r_done && b_cycle != 0) && waited < CSR_TIMEOUT) begin
      @(posedge clk_csr);
      waited++;
      if (ar_done && csr_rvalid && !r_done) begin
        value = csr_rdata;
        r_done = 1'b1;
      end
      if (aw_done && w_done && csr_bvalid && b_cycle == 0) begin
        b_cycle = cycle;
      end
      if (csr_arvalid && csr_arready) begin
        ar_done = 1'b1;
        ar_cycle = cycle;
      end
      if (csr_awvalid && csr_awready) begin
        aw_done = 1'b1;
        aw_cycle = cycle;
      end
      if (csr_wvalid && csr_wready) begin
        w_done = 1'b1;
      end
      @(negedge clk);
      csr_arvalid = csr_arvalid && !ar_done;
      csr_awvalid = csr_awvalid && !aw_done;
      csr_wvalid = csr_wvalid && !w_done;
      csr_rready = !r_done;
      csr_bready = (b_cycle == 0);
    end
    csr_arvalid = 1'b0;
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_rready = 1'b0;
    csr_bready = 1'b0;
    if (waited >= CSR_TIMEOUT) begin
      fail("read and write in the same cycle did not complete");
    end else if (ar_cycle <= aw_cycle && value != 32'h11) begin
      fail($sformatf("read accepted with or before a write returns %08h, expected the old value 11", value));
    end else if (ar_cycle > b_cycle && value != 32'h22) begin
      fail($sformatf("read accepted after the write response returns %08h, expected 22", value));
    end
    progress($sformatf("read and write presented together: read accepted in cycle %0d, write in %0d, read %02h",
                       ar_cycle, aw_cycle, value));
    csr_write(REG_IRQ_ENABLE, 32'h0);

    // a command's write response, then a read that must see it
    write_irq_enable(8'h04);
    stream = bank_stream(2, 12);
    vline = next_vline(stream);
    xlat_fault_code[vline] = 8'h9D;
    offer(stream, vline);
    wait_record(2);
    expect_irq(1'b1, "record in bank 2 with its interrupt enabled");
    command(2, 1'b1, got);
    csr_read(REG_STATUS, value);
    if (value[2]) begin
      fail($sformatf("STATUS reads %08h right after the drop command's response", value));
    end
    csr_expect(REG_DROPPED, 32'd1, "DROPPED right after the drop command's response");
    csr_read(REG_FAULT_INFO + 12'(32), value);
    if (value[31]) begin
      fail($sformatf("FAULT_INFO of bank 2 reads %08h right after the drop command's response", value));
    end
    expect_irq(1'b0, "record in bank 2 dropped");
    stream = bank_stream(6, 1);
    vline = next_vline(stream);
    xlat_fault_code[vline] = 8'h42;
    offer(stream, vline);
    command(6, 1'b0, got);
    csr_read(REG_FAULT_INFO + 12'(96), value);
    if (value[31]) begin
      fail($sformatf("FAULT_INFO of bank 6 reads %08h right after the release command's response", value));
    end
    write_irq_enable(8'h00);
    check_block_empty("commands and reads");

    // B errors are counted
    b_error_pct = 20;
    b_exokay_pct = 20;
    void'(traffic(100, PATTERN_ROUND8));
    check_block_empty("B errors");
    b_error_pct = 0;
    b_exokay_pct = 0;
  endtask

  // Hold the translations of every bank, then give each bank its own back
  // to back, while two more lines are allocated there. The younger of the
  // two is answered first, so its response meets the older line's address
  // still waiting for the register file's write port.
  task automatic response_bursts(input int held);
    logic [7:0] stream;
    logic [41:0] vline;
    longint start;
    avoid_hazards = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      xlat_hold_bank[bank] = 1'b1;
    end
    for (int i = 0; i < held; i++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        stream = bank_stream(bank, i);
        offer(stream, traffic_vline(stream));
      end
    end
    wait_link_idle();
    for (int bank = 0; bank < BANKS; bank++) begin
      while (xlat_held[bank].size() < held && !finished) begin
        @(posedge clk);
      end
    end
    wait_cycles(10);
    for (int bank = 0; bank < BANKS; bank++) begin
      xlat_hold_bank[bank] = 1'b0;
      start = cycle + 2;
      for (int i = 0; i < 2; i++) begin
        stream = bank_stream(bank, 24 + i);
        vline = traffic_vline(stream);
        xlat_slow[vline] = (i == 0) ? 16 : 1;
        offer(stream, vline, 1'b0, 0, start + 1);
      end
      while (cycle + 1 < start && !finished) begin
        @(posedge clk);
      end
      release_translations(bank);
      wait_link_idle();
      wait_cycles(2 * held);
    end
    avoid_hazards = 1'b0;
    drain("translation responses back to back");
  endtask

  // Every bank holds ready lines behind a stalled fabric, which then takes
  // a line every few cycles, so that the commit arbiter often finds no free
  // queue slot. The count starts after twice the queue's lines, because
  // the lines queued when the fabric opens were granted while it was held.
  task automatic fair_commits(input int per_bank);
    int unsigned first;
    avoid_hazards = 1'b1;
    aw_hold_low = 1'b1;
    w_hold_low = 1'b1;
    first = traffic(BANKS * per_bank, PATTERN_ROUND8);
    avoid_hazards = 1'b0;
    wait_link_idle();
    while (model.outstanding_translations() != 0 && !finished) begin
      @(posedge clk);
    end
    wait_cycles(20);
    foreach (fair_passed[b]) begin
      fair_passed[b] = 0;
    end
    fair_first = first;
    fair_last = first + BANKS * per_bank - 1;
    fair_skip = 16;
    fair_check = FAIR_COMMIT;
    aw_ready_pct = 50;
    w_ready_pct = 50;
    aw_hold_low = 1'b0;
    w_hold_low = 1'b0;
    drain("commits behind a throttled fabric");
    fair_check = FAIR_OFF;
    aw_ready_pct = 100;
    w_ready_pct = 100;
  endtask

  // Every bank fills its request slots behind a stalled translation port,
  // which then takes a request in about half the cycles. The request in
  // the port's output register when it opens is not counted.
  task automatic fair_translations(input int per_bank);
    int unsigned first;
    avoid_hazards = 1'b1;
    xlat_stall_until = cycle + 100000;
    first = traffic(BANKS * per_bank, PATTERN_ROUND8);
    avoid_hazards = 1'b0;
    wait_link_idle();
    wait_cycles(40);
    foreach (fair_passed[b]) begin
      fair_passed[b] = 0;
    end
    fair_first = first;
    fair_last = first + BANKS * per_bank - 1;
    fair_skip = 2;
    fair_check = FAIR_XLAT;
    xlat_ready_pct = 50;
    xlat_stall_until = 0;
    drain("translation requests behind a throttled port");
    fair_check = FAIR_OFF;
    xlat_ready_pct = 100;
  endtask

  task automatic run_backpressure();
    int unsigned first;
    set_stated_latencies();

    // single-cycle drops at full rate
    aw_ready_pct = 85;
    w_ready_pct = 85;
    first = traffic(500, PATTERN_ROUND4);
    wait_link_idle();
    progress("single-cycle ready drops done");
    aw_ready_pct = 100;
    w_ready_pct = 100;

    // long stalls of both channels, then of one at a time
    first = traffic(900, PATTERN_PAIRS4);
    wait_cycles(60);
    aw_stall_until = cycle + 50;
    w_stall_until = cycle + 50;
    wait_cycles(120);
    w_stall_until = cycle + 40;
    wait_cycles(100);
    aw_stall_until = cycle + 40;
    wait_cycles(100);
    w_hold_low = 1'b1;
    wait_cycles(3);
    w_hold_low = 1'b0;
    aw_hold_low = 1'b1;
    wait_cycles(3);
    aw_hold_low = 1'b0;
    progress("long AXI stalls done");

    // translation request stalls
    xlat_ready_pct = 60;
    wait_cycles(150);
    xlat_ready_pct = 100;
    xlat_stall_until = cycle + 80;
    wait_link_idle();
    check_block_empty("AXI and translation stalls");

    // translation stalls with fast answers, one bank at a time
    xlat_min_latency = 1;
    xlat_max_latency = 4;
    xlat_ready_pct = 35;
    for (int bank = 0; bank < BANKS; bank++) begin
      void'(traffic(24, PATTERN_SINGLE, bank));
    end
    wait_link_idle();
    xlat_ready_pct = 100;
    check_block_empty("translation stalls in every bank");

    // translation responses back to back into each bank
    xlat_min_latency = 1;
    xlat_max_latency = 20;
    response_bursts(16);
    check_block_empty("translation responses back to back");

    // round robin of the commit grant while the queue is full
    fair_commits(12);
    check_block_empty("commits behind a throttled fabric");

    // round robin of the translation port while every bank waits
    fair_translations(8);
    check_block_empty("translation requests behind a throttled port");
  endtask

  // case files

  typedef struct {
    string op;
    longint first;
    longint second;
    bit flag;
    int line_number;
  } step_t;

  function automatic bit parse_number(input string token, input bit hex, output longint value);
    string digits;
    int c;
    value = 0;
    digits = token;
    if (token.len() > 2 && (token.substr(0, 1) == "0x" || token.substr(0, 1) == "0X")) begin
      digits = token.substr(2, token.len() - 1);
      hex = 1'b1;
    end
    if (digits.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i < digits.len(); i++) begin
      c = int'(digits.getc(i));
      if (c >= "0" && c <= "9") begin
        value = value * (hex ? 16 : 10) + longint'(c - "0");
      end else if (hex && c >= "a" && c <= "f") begin
        value = value * 16 + longint'(c - "a" + 10);
      end else if (hex && c >= "A" && c <= "F") begin
        value = value * 16 + longint'(c - "A" + 10);
      end else begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void split_words(input string text, ref string words[$]);
    string word;
    int c;
    words.delete();
    word = "";
    for (int i = 0; i < text.len(); i++) begin
      c = int'(text.getc(i));
      if (c == "#") begin
        break;
      end
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (word.len() > 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, string'(8'(c))};
      end
    end
    if (word.len() > 0) begin
      words.push_back(word);
    end
  endfunction

  // read a case into steps and its translation and B overrides
  function automatic bit load_case(input string path, ref step_t steps[$]);
    int file;
    string text;
    string words[$];
    step_t step;
    longint value;
    longint extra;
    int number;
    bit ok;
    steps.delete();
    case_xlat_cycles.delete();
    case_xlat_fault.delete();
    case_b_cycles.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open case file %s", path));
      return 1'b0;
    end
    number = 0;
    while ($fgets(text, file) != 0) begin
      number++;
      split_words(text, words);
      if (words.size() == 0) begin
        continue;
      end
      step.op = words[0];
      step.first = 0;
      step.second = 0;
      step.flag = 1'b0;
      step.line_number = number;
      ok = 1'b1;
      case (words[0])
        "line": begin
          ok = (words.size() == 3 || (words.size() == 4 && words[3] == "poison")) &&
               parse_number(words[1], 1'b0, step.first) && step.first < 256 &&
               parse_number(words[2], 1'b1, step.second) && step.second < (64'd1 << 42);
          step.flag = (words.size() == 4);
          steps.push_back(step);
        end
        "xlat": begin
          ok = (words.size() == 3 || (words.size() == 5 && words[3] == "fault")) &&
               parse_number(words[1], 1'b0, value) && parse_number(words[2], 1'b0, extra) && extra >= 1;
          if (ok) begin
            case_xlat_cycles[int'(value)] = int'(extra);
          end
          if (ok && words.size() == 5) begin
            ok = parse_number(words[4], 1'b0, extra) && extra < 256;
            case_xlat_fault[int'(value)] = 8'(extra);
          end
        end
        "b": begin
          ok = words.size() == 3 && parse_number(words[1], 1'b0, value) && parse_number(words[2], 1'b0, extra) &&
               extra >= 1;
          if (ok) begin
            case_b_cycles[int'(value)] = int'(extra);
          end
        end
        "wait", "stall": begin
          ok = words.size() == 2 && parse_number(words[1], 1'b0, step.first);
          steps.push_back(step);
        end
        "release", "drop": begin
          ok = words.size() == 2 && parse_number(words[1], 1'b0, step.first) && step.first < longint'(BANKS);
          steps.push_back(step);
        end
        "core_reset": begin
          ok = words.size() == 1 || (words.size() == 2 && words[1] == "nowait");
          step.flag = (words.size() == 2);
          steps.push_back(step);
        end
        "drain": begin
          ok = words.size() == 1;
          steps.push_back(step);
        end
        default: begin
          ok = 1'b0;
        end
      endcase
      if (!ok) begin
        fail($sformatf("%s line %0d cannot be read: %s", path, number, text));
        $fclose(file);
        return 1'b0;
      end
    end
    $fclose(file);
    return 1'b1;
  endfunction

  task automatic run_case(input string path);
    step_t steps[$];
    longint rise;
    int got;
    if (!load_case(path, steps)) begin
      return;
    end
    model.scope = path;
    case_active = 1'b1;
    case_xlat_base = xlat_count;
    case_aw_base = aw_count;
    foreach (steps[i]) begin
      if (finished) begin
        return;
      end
      case (steps[i].op)
        "line": begin
          offer(8'(steps[i].first), 42'(steps[i].second), steps[i].flag);
        end
        "wait": begin
          wait_link_idle();
          wait_cycles(int'(steps[i].first));
        end
        "stall": begin
          aw_stall_until = cycle + steps[i].first;
          w_stall_until = cycle + steps[i].first;
        end
        "release": begin
          command(int'(steps[i].first), 1'b0, got);
        end
        "drop": begin
          command(int'(steps[i].first), 1'b1, got);
        end
        "core_reset": begin
          pulse_core_reset(3, rise);
          wait_cycles(5);
          while (!steps[i].flag && !link_ready && !finished) begin
            @(posedge clk);
            if (cycle - rise > 5000) begin
              fail("link_ready did not rise after the core reset");
              break;
            end
          end
        end
        "drain": begin
          drain($sformatf("%s line %0d", path, steps[i].line_number));
        end
        default: begin
        end
      endcase
    end
    check_block_empty(path);
    case_active = 1'b0;
    model.scope = "";
  endtask

  localparam string CASE_INDEX = "tests/cases/index.txt";

  task automatic run_case_files();
    int file;
    string text;
    string words[$];
    string names[$];
    file = $fopen(CASE_INDEX, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", CASE_INDEX));
      return;
    end
    while ($fgets(text, file) != 0) begin
      split_words(text, words);
      if (words.size() == 1) begin
        names.push_back(words[0]);
      end else if (words.size() > 1) begin
        fail($sformatf("%s: one case file name a line: %s", CASE_INDEX, text));
      end
    end
    $fclose(file);
    if (names.size() == 0) begin
      fail($sformatf("%s names no case", CASE_INDEX));
    end
    foreach (names[i]) begin
      if (finished) begin
        return;
      end
      run_case({"tests/cases/", names[i]});
      progress($sformatf("case %s passed", names[i]));
    end
  endtask

  // main

  initial begin
    model = new();
    foreach (stream_address[s]) begin
      stream_address[s] = 42'({$urandom, $urandom});
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    progress("power-on reset");
    power_on();
    read_config();
    progress($sformatf("%0d entries per bank", entries));
    case (test_name)
      "workload": watchdog_cycles = 30000;
      "ordering": watchdog_cycles = 60000;
      "burst", "faults", "ecc", "core_reset": watchdog_cycles = 15000;
      default: watchdog_cycles = 8000;
    endcase
    case (test_name)
      "workload": run_workload();
      "single_bank": run_single_bank();
      "latency": run_latency();
      "burst": run_burst();
      "ordering": run_ordering();
      "faults": run_faults();
      "ecc": run_ecc();
      "core_reset": run_core_reset();
      "csr_reset": run_csr_reset();
      "registers": run_registers();
      "backpressure": run_backpressure();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
