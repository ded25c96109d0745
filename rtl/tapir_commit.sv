// Commit arbiter, crossbar and AXI output stage

module tapir_commit
  import tapir_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic config_rst_n,
  input  logic scan_en,

  // banks
  input  logic [BANKS-1:0] commit_req,
  output logic [BANKS-1:0] commit_grant,
  input  logic [BANKS-1:0] cw_valid,
  input  logic [BANKS-1:0] cw_word,
  input  logic [BANKS-1:0][WORD_BITS-1:0] cw_data,
  input  logic [BANKS-1:0] cw_poison,
  input  logic [BANKS-1:0] cw_corrected,
  input  logic [BANKS-1:0] cw_uncorrectable,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0] cw_entry,
  input  logic [BANKS-1:0][PLINE_BITS-1:0] cw_line,
  input  logic [BANKS-1:0][ATTR_BITS-1:0] cw_attr,

  // AXI write address and data
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [TAG_BITS-1:0] axi_awid,
  output logic [45:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,
  output logic [3:0] axi_awcache,
  output logic [2:0] axi_awprot,
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [LINE_BITS-1:0] axi_wdata,
  output logic [LINE_BITS/8-1:0] axi_wstrb,
  output logic axi_wlast,
  output logic [1:0] axi_wuser,

  // handshakes counted by the guard
  input  logic xlat_req_fire,
  input  logic xlat_req_epoch,
  input  logic xlat_rsp_valid,
  input  logic xlat_rsp_epoch,
  input  logic b_fire,
  input  logic b_epoch,
  output logic epoch,
  output logic ingress_open,

  // events for the counters
  output logic line_sent,
  output logic [1:0] words_corrected,
  output logic [1:0] words_poisoned
);

  localparam int QUEUE_LINES = 8;
  localparam int QUEUE_BITS = 3;
  localparam int COUNT_BITS = 9;
  localparam int FILL_BITS = QUEUE_BITS + 1;
  localparam int RECORD_BITS = BANK_BITS + ENTRY_BITS + PLINE_BITS + ATTR_BITS + 2 + LINE_BITS;

  // lowest set bit
  function automatic logic [BANKS-1:0] first_set(input logic [BANKS-1:0] request);
    logic [BANKS-1:0] lower;
    lower[0] = 1'b0;
    for (int bit_index = 1; bit_index < BANKS; bit_index++) begin
      lower[bit_index] = lower[bit_index-1] || request[bit_index-1];
    end
    first_set = request & ~lower;
  endfunction

  // index of a one-hot bank vector
  function automatic logic [BANK_BITS-1:0] bank_index(input logic [BANKS-1:0] onehot);
    bank_index = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (onehot[bank]) begin
        bank_index = bank_index | BANK_BITS'(bank);
      end
    end
  endfunction

  // outstanding count of one epoch, held at zero against stray answers
  function automatic logic [COUNT_BITS-1:0] count_next(input logic [COUNT_BITS-1:0] count,
                                                       input logic up,
                                                       input logic down);
    if (up && !down) begin
      count_next = count + 1'b1;
    end else if (down && !up && (count != '0)) begin
      count_next = count - 1'b1;
    end else begin
      count_next = count;
    end
  endfunction

  // banks after a one-hot bank
  function automatic logic [BANKS-1:0] banks_after(input logic [BANKS-1:0] onehot);
    banks_after[0] = 1'b0;
    for (int bank = 1; bank < BANKS; bank++) begin
      banks_after[bank] = banks_after[bank-1] || onehot[bank-1];
    end
  endfunction

  // commit arbiter
  // The round robin keeps the banks after the last grant as a mask, so a
  // bank's request meets one AND before the priority pick.
  logic [BANKS-1:0] grant_q;
  logic [BANKS-1:0] after_q;
  logic [FILL_BITS-1:0] reserved_q;
  logic returned_q;
  logic [BANKS-1:0] eligible;
  logic [BANKS-1:0] above;
  logic [BANKS-1:0] pick;
  logic [BANKS-1:0] grant;
  logic room;
  logic granting;
  logic stage_load;

  // The bank still shows its request in the grant cycle, so the bank
  // granted last is left out. A grant also needs a queue slot that no
  // earlier grant has reserved.
  always_comb begin
    eligible = commit_req & ~grant_q;
    above = eligible & after_q;
    pick = (|above) ? first_set(above) : first_set(eligible);
    room = (reserved_q < FILL_BITS'(QUEUE_LINES));
    grant = room ? pick : '0;
    granting = room && (|eligible);
  end

  // A reservation is returned a cycle after its line enters the output
  // stage, because the stage load waits for the AXI ready inputs. A line
  // then holds its reservation for seven cycles, so one grant a cycle still
  // leaves a slot free and the queue never throttles an unstalled fabric.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      grant_q <= '0;
      after_q <= banks_after(BANKS'(1));
      reserved_q <= '0;
      returned_q <= 1'b0;
    end else begin
      grant_q <= grant;
      if (granting) begin
        after_q <= banks_after(grant);
      end
      reserved_q <= reserved_q + FILL_BITS'(granting) - FILL_BITS'(returned_q);
      returned_q <= stage_load;
    end
  end

  assign commit_grant = grant_q;

  // grant pipeline
  logic [GRANT_TO_W-1:1][BANKS-1:0] pipe_q;
  logic [BANKS-1:0] select0;
  logic [BANKS-1:0] select1;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pipe_q <= '0;
    end else begin
      pipe_q[1] <= grant_q;
      for (int stage = 2; stage < GRANT_TO_W; stage++) begin
        pipe_q[stage] <= pipe_q[stage-1];
      end
    end
  end

  // word 0 arrives in G+4, word 1 in G+5
  assign select0 = pipe_q[GRANT_TO_W-2];
  assign select1 = pipe_q[GRANT_TO_W-1];

  logic [WORD_BITS-1:0] word0_data;
  logic [WORD_BITS-1:0] word1_data;
  logic [ENTRY_BITS-1:0] word0_entry;
  logic [PLINE_BITS-1:0] word0_line;
  logic [ATTR_BITS-1:0] word0_attr;
  logic word0_poison;
  logic word1_poison;
  logic word0_corrected;
  logic word1_corrected;

  always_comb begin
    word0_data = '0;
    word1_data = '0;
    word0_entry = '0;
    word0_line = '0;
    word0_attr = '0;
    word0_poison = 1'b0;
    word1_poison = 1'b0;
    word0_corrected = 1'b0;
    word1_corrected = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      word0_data = word0_data | ({WORD_BITS{select0[bank]}} & cw_data[bank]);
      word1_data = word1_data | ({WORD_BITS{select1[bank]}} & cw_data[bank]);
      word0_entry = word0_entry | ({ENTRY_BITS{select0[bank]}} & cw_entry[bank]);
      word0_line = word0_line | ({PLINE_BITS{select0[bank]}} & cw_line[bank]);
      word0_attr = word0_attr | ({ATTR_BITS{select0[bank]}} & cw_attr[bank]);
      word0_poison = word0_poison || (select0[bank] && (cw_poison[bank] || cw_uncorrectable[bank]));
      word1_poison = word1_poison || (select1[bank] && (cw_poison[bank] || cw_uncorrectable[bank]));
      word0_corrected = word0_corrected || (select0[bank] && cw_corrected[bank]);
      word1_corrected = word1_corrected || (select1[bank] && cw_corrected[bank]);
    end
  end

  // hold word 0
  logic hold_clk;
  logic [WORD_BITS-1:0] hold_data_q;
  logic [BANK_BITS-1:0] hold_bank_q;
  logic [ENTRY_BITS-1:0] hold_entry_q;
  logic [PLINE_BITS-1:0] hold_line_q;
  logic [ATTR_BITS-1:0] hold_attr_q;
  logic hold_poison_q;

  tapir_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (|select0),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data_q <= word0_data;
    hold_bank_q <= bank_index(select0);
    hold_entry_q <= word0_entry;
    hold_line_q <= word0_line;
    hold_attr_q <= word0_attr;
    hold_poison_q <= word0_poison;
  end

  // line complete in G+5
  logic arriving;
  logic [RECORD_BITS-1:0] arriving_record;

  assign arriving = |select1;
  assign arriving_record = {hold_bank_q, hold_entry_q, hold_line_q, hold_attr_q,
                            word1_poison, hold_poison_q, word1_data, hold_data_q};

  // count the ECC events
  // The word flags are registered before they are added, so the bank
  // outputs pass only the word multiplexer.
  logic [1:0] corrected_q;
  logic [1:0] poisoned_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      corrected_q <= '0;
      poisoned_q <= '0;
      words_corrected <= '0;
      words_poisoned <= '0;
    end else begin
      corrected_q <= {word1_corrected, word0_corrected};
      poisoned_q <= {word1_poison, word0_poison};
      words_corrected <= {1'b0, corrected_q[0]} + {1'b0, corrected_q[1]};
      words_poisoned <= {1'b0, poisoned_q[0]} + {1'b0, poisoned_q[1]};
    end
  end

  // arm the checks at the first reset
  // The simulators fill every variable at random before reset, so the
  // flag starts cleared by its own initial block.
  bit checks_armed;
  initial checks_armed = 1'b0;
  always @(posedge clk) begin
    if (!core_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // check that every grant gets its words in G+4 and G+5
  always @(posedge clk) begin
    if (checks_armed && core_rst_n && (|select0)) begin
      assert (((cw_valid & select0) == select0) && ((cw_word & select0) == '0))
        else $error("tapir_commit: no word 0 from bank %0d in G+4", bank_index(select0));
    end
    if (checks_armed && core_rst_n && (|select1)) begin
      assert (((cw_valid & select1) == select1) && ((cw_word & select1) == select1))
        else $error("tapir_commit: no word 1 from bank %0d in G+5", bank_index(select1));
    end
  end

  // AW and W queue
  // An arriving line goes straight to the output stage when the stage is
  // free and nothing waits. Otherwise it lands in a register and reaches
  // the queue's tail a cycle later, so the bank words load two registers
  // rather than every slot. The landed line is always written at the tail
  // and the tail always moves. When the stage takes the landed line, the
  // head moves past it in the same cycle. This keeps the AXI ready inputs
  // off the queue's clock gates and its tail.
  logic [QUEUE_LINES-1:0][RECORD_BITS-1:0] queue_q;
  logic [QUEUE_BITS-1:0] head_q;
  logic [QUEUE_BITS-1:0] tail_q;
  logic [FILL_BITS-1:0] fill_q;
  logic landed_q;
  logic landing_clk;
  logic [RECORD_BITS-1:0] landing_q;
  logic queue_empty;
  logic waiting;
  logic stage_free;
  logic enqueue;
  logic dequeue;

  assign queue_empty = (fill_q == '0);
  assign waiting = !queue_empty || landed_q;
  assign enqueue = landed_q;
  assign dequeue = core_rst_n && stage_free && waiting;
  assign stage_load = core_rst_n && stage_free && (arriving || waiting);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      fill_q <= '0;
      landed_q <= 1'b0;
    end else begin
      if (enqueue) begin
        tail_q <= tail_q + 1'b1;
      end
      if (dequeue) begin
        head_q <= head_q + 1'b1;
      end
      fill_q <= fill_q + FILL_BITS'(enqueue) - FILL_BITS'(dequeue);
      landed_q <= arriving && !(stage_free && !waiting);
    end
  end

  tapir_clock_gate u_gate_landing (
    .clk         (clk),
    .enable      (arriving),
    .test_enable (scan_en),
    .gated_clk   (landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing_q <= arriving_record;
  end

  for (genvar slot = 0; slot < QUEUE_LINES; slot++) begin : g_queue
    logic slot_clk;
    logic [RECORD_BITS-1:0] record_q;

    tapir_clock_gate u_gate (
      .clk         (clk),
      .enable      (landed_q && (tail_q == QUEUE_BITS'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      record_q <= landing_q;
    end

    assign queue_q[slot] = record_q;
  end

  // AXI output stage
  // The output stage and the guard below are cleared only by the power-on
  // reset. A core reset leaves a presented AW or W in place until the
  // fabric takes it, because AXI4 lets neither be withdrawn.
  logic power_on;
  logic aw_pending_q;
  logic w_pending_q;
  logic stage_clk;
  logic [RECORD_BITS-1:0] stage_q;
  logic [RECORD_BITS-1:0] waiting_record;
  logic stage_epoch_q;
  logic epoch_q;

  assign power_on = !core_rst_n && !config_rst_n;
  assign stage_free = (!aw_pending_q || axi_awready) && (!w_pending_q || axi_wready);

  always_ff @(posedge clk) begin
    if (power_on) begin
      aw_pending_q <= 1'b0;
      w_pending_q <= 1'b0;
    end else if (stage_load) begin
      aw_pending_q <= 1'b1;
      w_pending_q <= 1'b1;
    end else begin
      aw_pending_q <= aw_pending_q && !axi_awready;
      w_pending_q <= w_pending_q && !axi_wready;
    end
  end

  tapir_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // load the oldest line: the queue head, then the landed line
  // The arriving line passes a single multiplexer, because it comes from
  // the banks late in the cycle.
  assign waiting_record = queue_empty ? landing_q : queue_q[head_q];

  always_ff @(posedge stage_clk) begin
    stage_q <= waiting ? waiting_record : arriving_record;
    stage_epoch_q <= epoch_q;
  end

  logic [BANK_BITS-1:0] stage_bank;
  logic [ENTRY_BITS-1:0] stage_entry;
  logic [PLINE_BITS-1:0] stage_line;
  logic [ATTR_BITS-1:0] stage_attr;
  logic [1:0] stage_poison;
  logic [LINE_BITS-1:0] stage_data;

  assign {stage_bank, stage_entry, stage_line, stage_attr, stage_poison, stage_data} = stage_q;

  assign axi_awvalid = aw_pending_q;
  assign axi_awid = {stage_epoch_q, stage_bank, stage_entry};
  assign axi_awaddr = {stage_line, 6'b0};
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd6;
  assign axi_awburst = 2'd1;
  assign axi_awcache = stage_attr[3:0];
  assign axi_awprot = {1'b0, stage_attr[5:4]};
  assign axi_wvalid = w_pending_q;
  assign axi_wdata = stage_data;
  assign axi_wstrb = '1;
  assign axi_wlast = 1'b1;
  assign axi_wuser = stage_poison;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      line_sent <= 1'b0;
    end else begin
      line_sent <= w_pending_q && axi_wready;
    end
  end

  // protocol guard
  logic core_seen_q;
  logic drain_q;
  logic [1:0][COUNT_BITS-1:0] xlat_count_q;
  logic [1:0][COUNT_BITS-1:0] write_count_q;
  logic xlat_req_seen_q;
  logic xlat_req_epoch_q;
  logic xlat_rsp_seen_q;
  logic xlat_rsp_epoch_q;
  logic aw_seen_q;
  logic aw_epoch_q;
  logic b_seen_q;
  logic b_epoch_q;
  logic quiet;

  // register the handshakes
  always_ff @(posedge clk) begin
    if (power_on) begin
      xlat_req_seen_q <= 1'b0;
      xlat_rsp_seen_q <= 1'b0;
      aw_seen_q <= 1'b0;
      b_seen_q <= 1'b0;
    end else begin
      xlat_req_seen_q <= xlat_req_fire;
      xlat_rsp_seen_q <= xlat_rsp_valid;
      aw_seen_q <= aw_pending_q && axi_awready;
      b_seen_q <= b_fire;
    end
  end

  always_ff @(posedge clk) begin
    xlat_req_epoch_q <= xlat_req_epoch;
    xlat_rsp_epoch_q <= xlat_rsp_epoch;
    aw_epoch_q <= stage_epoch_q;
    b_epoch_q <= b_epoch;
  end

  // count outstanding requests and writes of each epoch
  always_ff @(posedge clk) begin
    if (power_on) begin
      xlat_count_q <= '0;
      write_count_q <= '0;
    end else begin
      for (int value = 0; value < 2; value++) begin
        xlat_count_q[value] <= count_next(xlat_count_q[value],
                                          xlat_req_seen_q && (xlat_req_epoch_q == value[0]),
                                          xlat_rsp_seen_q && (xlat_rsp_epoch_q == value[0]));
        write_count_q[value] <= count_next(write_count_q[value],
                                           aw_seen_q && (aw_epoch_q == value[0]),
                                           b_seen_q && (b_epoch_q == value[0]));
      end
    end
  end

  // Handshakes registered but not yet counted keep ingress closed too, as
  // does a line that the output stage still presents.
  assign quiet = (xlat_count_q == '0) && (write_count_q == '0)
                 && !xlat_req_seen_q && !aw_seen_q && !aw_pending_q && !w_pending_q;

  // flip the epoch at each core reset and drain the old one
  always_ff @(posedge clk) begin
    if (power_on) begin
      epoch_q <= 1'b0;
      core_seen_q <= 1'b0;
      drain_q <= 1'b1;
    end else begin
      core_seen_q <= core_rst_n;
      if (core_seen_q && !core_rst_n) begin
        epoch_q <= !epoch_q;
      end
      if (!core_rst_n) begin
        drain_q <= 1'b1;
      end else if (quiet) begin
        drain_q <= 1'b0;
      end
    end
  end

  assign epoch = epoch_q;
  assign ingress_open = core_rst_n && !drain_q;

endmodule
