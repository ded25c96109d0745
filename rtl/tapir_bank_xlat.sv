// Bank translation requests and fault record

module tapir_bank_xlat #(
  parameter int ENTRIES = tapir_pkg::ENTRIES
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   alloc_valid,
  input  logic [tapir_pkg::ENTRY_BITS-1:0]        alloc_entry,
  input  logic [tapir_pkg::STREAM_BITS-1:0]       alloc_stream,
  input  logic [tapir_pkg::VLINE_BITS-1:0]        alloc_line,

  input  logic                                   xrsp_valid,
  input  logic [tapir_pkg::ENTRY_BITS-1:0]        xrsp_entry,
  input  logic                                   xrsp_fault,
  input  logic [tapir_pkg::CODE_BITS-1:0]         xrsp_code,
  input  logic [tapir_pkg::PLINE_BITS-1:0]        xrsp_line,
  input  logic [tapir_pkg::ATTR_BITS-1:0]         xrsp_attr,

  input  logic                                   cmd_valid,
  input  logic                                   cmd_drop,
  input  logic                                   xreq_credit,

  input  logic [ENTRIES-1:0][tapir_pkg::STREAM_BITS-1:0] stream,
  input  logic [ENTRIES-1:0]                     dropped,
  input  logic [ENTRIES-1:0]                     dropping,
  input  logic [ENTRIES-1:0]                     record_match,
  input  logic                                   fault_oldest_valid,
  input  logic [tapir_pkg::ENTRY_BITS-1:0]        fault_oldest_entry,

  output logic                                   rf_write_enable,
  output logic [tapir_pkg::ENTRY_BITS-1:0]        rf_write_address,
  output logic [45:0]                            rf_write_data,
  output logic                                   rf_read_request,
  output logic [tapir_pkg::ENTRY_BITS-1:0]        rf_read_address,
  input  logic                                   rf_read_grant,
  input  logic [tapir_pkg::VLINE_BITS-1:0]        rf_read_line,

  output logic [ENTRIES-1:0]                     outstanding,
  output logic [ENTRIES-1:0]                     faulted,
  output logic                                   drop_command,
  output logic                                   alloc_allowed,

  output logic                                   xreq_valid,
  output logic [tapir_pkg::ENTRY_BITS-1:0]        xreq_entry,
  output logic [tapir_pkg::STREAM_BITS-1:0]       xreq_stream,
  output logic [tapir_pkg::VLINE_BITS-1:0]        xreq_line,
  output logic                                   xreq_replay,

  output logic                                   fault_valid,
  output logic [tapir_pkg::STREAM_BITS-1:0]       fault_stream,
  output logic [tapir_pkg::ENTRY_BITS-1:0]        fault_entry,
  output logic [tapir_pkg::CODE_BITS-1:0]         fault_code,
  output logic [tapir_pkg::VLINE_BITS-1:0]        fault_line
);

  localparam int ENTRY_BITS = tapir_pkg::ENTRY_BITS;
  localparam int VLINE_BITS = tapir_pkg::VLINE_BITS;
  localparam int CODE_BITS = tapir_pkg::CODE_BITS;
  localparam int ROW_PAD = 46 - VLINE_BITS;

  typedef enum logic [1:0] {
    READ_FIRST,
    READ_REPLAY,
    READ_RECORD
  } read_kind_t;

  function automatic logic [ENTRIES-1:0] decode(input logic enable, input logic [ENTRY_BITS-1:0] entry);
    decode = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      decode[i] = enable && (entry == ENTRY_BITS'(i));
    end
  endfunction

  // encode the lowest set bit
  function automatic logic [ENTRY_BITS-1:0] lowest_entry(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] prefix;
    logic [ENTRIES-1:0] wider;
    logic [ENTRIES-1:0] onehot;
    prefix = vector;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      wider = prefix;
      for (int i = 0; i < ENTRIES; i++) begin
        if (i >= span) begin
          wider[i] = prefix[i] || prefix[i-span];
        end
      end
      prefix = wider;
    end
    onehot = vector & ~{prefix[ENTRIES-2:0], 1'b0};
    lowest_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        lowest_entry = lowest_entry | ENTRY_BITS'(i);
      end
    end
  endfunction

  // advance a queue pointer
  function automatic logic [ENTRY_BITS:0] next_slot(input logic [ENTRY_BITS:0] slot);
    if (slot[ENTRY_BITS-1:0] == ENTRY_BITS'(ENTRIES - 1)) begin
      next_slot = {!slot[ENTRY_BITS], {ENTRY_BITS{1'b0}}};
    end else begin
      next_slot = slot + 1'b1;
    end
  endfunction

  logic [ENTRIES-1:0] alloc_onehot;
  logic [ENTRIES-1:0] response_onehot;
  logic [ENTRIES-1:0] bad_onehot;
  logic               good_response;
  logic               command;
  logic [ENTRIES-1:0] release_set;

  assign alloc_onehot = decode(alloc_valid, alloc_entry);
  assign response_onehot = decode(xrsp_valid, xrsp_entry);
  assign bad_onehot = decode(xrsp_valid && xrsp_fault, xrsp_entry);
  assign good_response = xrsp_valid && !xrsp_fault;
  assign command = cmd_valid && fault_valid;
  assign drop_command = command && cmd_drop;

  // A fault returned in the command's own cycle joins the release.
  assign release_set = (command && !cmd_drop) ? (record_match & ~dropped & (faulted | bad_onehot)) : '0;

  // track outstanding requests, faults and replays
  logic [ENTRIES-1:0] replay_q;
  logic [ENTRIES-1:0] replay_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      faulted <= '0;
      replay_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (alloc_onehot[i]) begin
          outstanding[i] <= 1'b1;
          faulted[i] <= 1'b0;
          replay_q[i] <= 1'b0;
        end else begin
          if (release_set[i]) begin
            outstanding[i] <= 1'b1;
          end else if (response_onehot[i]) begin
            outstanding[i] <= 1'b0;
          end
          if (release_set[i] || dropping[i]) begin
            faulted[i] <= 1'b0;
          end else if (bad_onehot[i] && !dropped[i]) begin
            faulted[i] <= 1'b1;
          end
          if (release_set[i]) begin
            replay_q[i] <= 1'b1;
          end else if (replay_take[i]) begin
            replay_q[i] <= 1'b0;
          end
        end
      end
    end
  end

  // keep the fault codes
  logic [CODE_BITS-1:0] code_q [ENTRIES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (bad_onehot[i]) begin
        code_q[i] <= xrsp_code;
      end
    end
  end

  // Allocation writes wait in a ring of rows when a good response takes the
  // register file write port. The ring is empty in most cycles.
  localparam int ROWS = 4;

  logic [ROWS-1:0]                  row_valid_q;
  logic [ROWS-1:0][ENTRY_BITS-1:0]  row_entry_q;
  logic [ROWS-1:0][VLINE_BITS-1:0]  row_line_q;
  logic [1:0]                       head_q;
  logic [1:0]                       tail_q;
  logic [2:0]                       used_q;
  logic [ROWS-1:0]                  row_keep;
  logic                             head_valid;
  logic [ENTRY_BITS-1:0]            head_entry;
  logic [VLINE_BITS-1:0]            head_line;
  logic                             queue_advance;
  logic                             queue_push;
  logic [2:0]                       used_next;

  // Cancel a queued row that a good response or a new allocation replaces,
  // so that a stale line address never lands after the new row. A
  // cancelled row keeps its place in the ring until the head passes it.
  always_comb begin
    for (int k = 0; k < ROWS; k++) begin
      row_keep[k] = row_valid_q[k] && !(good_response && (row_entry_q[k] == xrsp_entry)) && !(alloc_valid && (row_entry_q[k] == alloc_entry));
    end
  end

  assign head_valid = row_keep[head_q];
  assign head_entry = row_entry_q[head_q];
  assign head_line = row_line_q[head_q];

  // write the head row when no good response takes the port, skip a
  // cancelled one at once
  assign queue_advance = (used_q != 3'd0) && !(head_valid && good_response);
  assign queue_push = alloc_valid && (good_response || head_valid);
  assign used_next = used_q + 3'(queue_push) - 3'(queue_advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= '0;
      head_q <= '0;
      tail_q <= '0;
      used_q <= '0;
    end else begin
      for (int k = 0; k < ROWS; k++) begin
        if (queue_push && (tail_q == 2'(k))) begin
          row_valid_q[k] <= 1'b1;
        end else if (queue_advance && (head_q == 2'(k))) begin
          row_valid_q[k] <= 1'b0;
        end else begin
          row_valid_q[k] <= row_keep[k];
        end
      end
      head_q <= head_q + 2'(queue_advance);
      tail_q <= tail_q + 2'(queue_push);
      used_q <= used_next;
    end
  end

  for (genvar k = 0; k < ROWS; k++) begin : g_row
    logic                  row_clk;
    logic [ENTRY_BITS-1:0] entry_q;
    logic [VLINE_BITS-1:0] line_q;

    tapir_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && (tail_q == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      entry_q <= alloc_entry;
      line_q <= alloc_line;
    end

    assign row_entry_q[k] = entry_q;
    assign row_line_q[k] = line_q;
  end

  // Withhold the free-entry offers only while three rows are in use,
  // because a bank that withholds them at one row misses lines at full
  // link rate. An allocation arrives three cycles after the offer that
  // allowed it, and the top never allocates to one bank in three
  // consecutive cycles, so the ring holds at most four rows.
  assign alloc_allowed = used_next < 3'd3;

  // arbitrate the write port
  always_comb begin
    if (good_response) begin
      rf_write_enable = 1'b1;
      rf_write_address = xrsp_entry;
      rf_write_data = {xrsp_attr, xrsp_line};
    end else if (head_valid) begin
      rf_write_enable = 1'b1;
      rf_write_address = head_entry;
      rf_write_data = {{ROW_PAD{1'b0}}, head_line};
    end else begin
      rf_write_enable = alloc_valid;
      rf_write_address = alloc_entry;
      rf_write_data = {{ROW_PAD{1'b0}}, alloc_line};
    end
  end

  // queue first requests in allocation order
  logic [ENTRY_BITS-1:0] fifo_q [ENTRIES];
  logic [ENTRY_BITS:0]   fifo_head_q;
  logic [ENTRY_BITS:0]   fifo_tail_q;
  logic                  fifo_empty;
  logic                  fifo_push;
  logic                  fifo_pop;

  // register file reads
  logic                  read_valid_q;
  logic [ENTRY_BITS-1:0] read_entry_q;
  read_kind_t            read_kind_q;
  logic                  data_valid_q;
  logic [ENTRY_BITS-1:0] data_entry_q;
  read_kind_t            data_kind_q;
  logic                  record_loading_q;
  logic [1:0]            credits_q;
  logic                  credit_ok;
  logic                  read_slot_free;
  logic                  rows_current;
  logic                  replay_pick_valid_q;
  logic [ENTRY_BITS-1:0] replay_pick_q;
  logic                  record_pick_valid_q;
  logic [ENTRY_BITS-1:0] record_pick_q;
  logic                  choose_record;
  logic                  choose_replay;
  logic                  choose_first;
  logic                  bypass_open;
  logic                  bypass;
  logic [1:0]            consume;

  assign credit_ok = credits_q != 2'd0;
  assign read_slot_free = !read_valid_q || rf_read_grant;
  assign rows_current = !(|row_valid_q);
  assign fifo_empty = fifo_head_q == fifo_tail_q;

  // Pick the next replay and the oldest faulted entry a cycle ahead. A
  // record pick is used only while its entry is still faulted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_pick_valid_q <= 1'b0;
      replay_pick_q <= '0;
      record_pick_valid_q <= 1'b0;
      record_pick_q <= '0;
    end else begin
      replay_pick_valid_q <= |(replay_q & ~replay_take);
      replay_pick_q <= lowest_entry(replay_q & ~replay_take);
      record_pick_valid_q <= fault_oldest_valid;
      record_pick_q <= fault_oldest_entry;
    end
  end

  // A new allocation goes straight out when no first request is ahead of
  // it. A replay then leaves one credit for it, because both can be taken
  // in one cycle.
  assign bypass_open = fifo_empty && !(read_valid_q && read_kind_q == READ_FIRST) && !(data_valid_q && data_kind_q != READ_RECORD) && credit_ok;
  assign bypass = alloc_valid && bypass_open;

  // choose the next register file read
  assign choose_record = read_slot_free && rows_current && !fault_valid && !record_loading_q && record_pick_valid_q && faulted[record_pick_q];
  assign choose_replay = read_slot_free && rows_current && !choose_record && replay_pick_valid_q && (bypass_open ? credits_q == 2'd2 : credit_ok);
  assign choose_first = read_slot_free && rows_current && !choose_record && !choose_replay && !fifo_empty && credit_ok;
  assign replay_take = decode(choose_replay, replay_pick_q);
  assign consume = 2'(bypass) + 2'(choose_replay) + 2'(choose_first);

  assign fifo_push = alloc_valid && !bypass;
  assign fifo_pop = choose_first;

  // Write the tail slot on every allocation and advance the tail only when
  // the request is queued, so the slot enables skip the bypass decision.
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      fifo_q[fifo_tail_q[ENTRY_BITS-1:0]] <= alloc_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head_q <= '0;
      fifo_tail_q <= '0;
    end else begin
      if (fifo_push) begin
        fifo_tail_q <= next_slot(fifo_tail_q);
      end
      if (fifo_pop) begin
        fifo_head_q <= next_slot(fifo_head_q);
      end
    end
  end

  // hold the read request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_entry_q <= '0;
      read_kind_q <= READ_FIRST;
      data_valid_q <= 1'b0;
      data_entry_q <= '0;
      data_kind_q <= READ_FIRST;
      record_loading_q <= 1'b0;
      credits_q <= 2'd2;
    end else begin
      if (choose_record) begin
        read_valid_q <= 1'b1;
        read_entry_q <= record_pick_q;
        read_kind_q <= READ_RECORD;
      end else if (choose_replay) begin
        read_valid_q <= 1'b1;
        read_entry_q <= replay_pick_q;
        read_kind_q <= READ_REPLAY;
      end else if (choose_first) begin
        read_valid_q <= 1'b1;
        read_entry_q <= fifo_q[fifo_head_q[ENTRY_BITS-1:0]];
        read_kind_q <= READ_FIRST;
      end else if (rf_read_grant) begin
        read_valid_q <= 1'b0;
      end
      data_valid_q <= rf_read_grant;
      data_entry_q <= read_entry_q;
      data_kind_q <= read_kind_q;
      if (choose_record) begin
        record_loading_q <= 1'b1;
      end else if (data_valid_q && data_kind_q == READ_RECORD) begin
        record_loading_q <= 1'b0;
      end
      credits_q <= credits_q - consume + 2'(xreq_credit);
    end
  end

  assign rf_read_request = read_valid_q;
  assign rf_read_address = read_entry_q;

  // register the translation request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xreq_valid <= 1'b0;
      xreq_entry <= '0;
      xreq_stream <= '0;
      xreq_line <= '0;
      xreq_replay <= 1'b0;
    end else begin
      xreq_valid <= bypass || (data_valid_q && data_kind_q != READ_RECORD);
      if (bypass) begin
        xreq_entry <= alloc_entry;
        xreq_stream <= alloc_stream;
        xreq_line <= alloc_line;
        xreq_replay <= 1'b0;
      end else if (data_valid_q && data_kind_q != READ_RECORD) begin
        xreq_entry <= data_entry_q;
        xreq_stream <= stream[data_entry_q];
        xreq_line <= rf_read_line;
        xreq_replay <= data_kind_q == READ_REPLAY;
      end
    end
  end

  // load and clear the fault record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_valid <= 1'b0;
      fault_stream <= '0;
      fault_entry <= '0;
      fault_code <= '0;
      fault_line <= '0;
    end else if (command) begin
      fault_valid <= 1'b0;
    end else if (data_valid_q && data_kind_q == READ_RECORD) begin
      fault_valid <= 1'b1;
      fault_stream <= stream[data_entry_q];
      fault_entry <= data_entry_q;
      fault_code <= code_q[data_entry_q];
      fault_line <= rf_read_line;
    end
  end

  // arm the checks after four cycles of reset
  // The simulators fill every variable at random before reset, and random
  // values in the top's reset registers can pulse rst_n before the real
  // reset arrives, so the checks wait for a reset held four cycles.
  bit checks_armed;
  bit [2:0] reset_cycles;
  initial begin
    checks_armed = 1'b0;
    reset_cycles = '0;
  end
  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (!rst_n && reset_cycles == 3'd3) begin
      checks_armed <= 1'b1;
    end
  end

  // check the request protocol
  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!xrsp_valid || outstanding[xrsp_entry]) else $error("translation response for entry %0d without a request", xrsp_entry);
      assert (!(used_q == 3'(ROWS) && queue_push && !queue_advance)) else $error("allocation write queue overflow");
      assert (!(credits_q == 2'd2 && xreq_credit && consume == 2'd0)) else $error("more than two translation credits");
      assert (consume <= credits_q) else $error("translation request without a credit");
      assert (!(fifo_push && fifo_head_q == {!fifo_tail_q[ENTRY_BITS], fifo_tail_q[ENTRY_BITS-1:0]})) else $error("request queue overflow");
    end
  end

endmodule
