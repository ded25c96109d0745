// Ingress steering

module tapir_ingress
  import tapir_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic ingress_open,

  // drop of a stream, two cycles before its bank acts on it
  input  logic drop_notice,
  input  logic [STREAM_BITS-1:0] drop_stream,

  // link
  input  logic link_valid,
  output logic link_ready,
  input  logic [LINE_BITS-1:0] link_data,
  input  logic [HDR_POISON:0] link_header,

  // bank offers and buffer credits
  input  logic [BANKS-1:0] free0_valid,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0] free0_entry,
  input  logic [BANKS-1:0] free1_valid,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0] free1_entry,
  input  logic [BANKS-1:0] wbuf_credit,

  // allocation and hash broadcast, one copy per bank
  output logic [BANKS-1:0] alloc_valid,
  output logic [BANKS-1:0][STREAM_BITS-1:0] alloc_stream,
  output logic [BANKS-1:0][VLINE_BITS-1:0] alloc_line,
  output logic [BANKS-1:0] alloc_poison,
  output logic [BANKS-1:0] chain_valid,
  output logic [BANKS-1:0][HASH_BITS-1:0] chain_hash,
  output logic [BANKS-1:0][BANK_BITS-1:0] chain_bank,
  output logic [BANKS-1:0][ENTRY_BITS-1:0] chain_entry,

  // broadcast for the hit collection
  output logic broadcast_valid,
  output logic [BANK_BITS-1:0] broadcast_bank,
  output logic [ENTRY_BITS-1:0] broadcast_entry,

  // bank data buses
  output logic [BANKS-1:0] wdata_valid,
  output logic [BANKS-1:0][ENTRY_BITS-1:0] wdata_entry,
  output logic [BANKS-1:0] wdata_word,
  output logic [BANKS-1:0][WORD_BITS-1:0] wdata,

  output logic line_accepted,
  output logic [1:0] lines_discarded
);

  localparam int HEADER_BITS = HDR_POISON + 1;
  localparam int WAITING = 4;
  localparam int LANES = 2 * WAITING;
  localparam int COPIES = 8;
  localparam int COPY_BITS = WORD_BITS / COPIES;
  localparam logic [1:0] CREDITS = 2'd2;

  // one-hot bank of a stream
  function automatic logic [BANKS-1:0] bank_onehot(input logic [STREAM_BITS-1:0] stream);
    bank_onehot = '0;
    bank_onehot[stream_bank(stream)] = 1'b1;
  endfunction

  // input skid pair
  logic head_valid_q;
  logic skid_valid_q;
  logic head_discard_q;
  logic skid_discard_q;
  logic [LINE_BITS-1:0] head_data_q;
  logic [HEADER_BITS-1:0] head_header_q;
  logic [BANK_BITS-1:0] head_bank_q;
  logic [BANKS-1:0] head_onehot_q;
  logic [LINE_BITS-1:0] skid_data_q;
  logic [HEADER_BITS-1:0] skid_header_q;

  // waiting lines
  logic [WAITING-1:0] slot_valid_q;
  logic [WAITING-1:0] slot_started_q;
  logic [WAITING-1:0][BANK_BITS-1:0] slot_bank_q;
  logic [WAITING-1:0][ENTRY_BITS-1:0] slot_entry_q;
  logic [WAITING-1:0][LINE_BITS-1:0] slot_data_q;
  logic [WAITING-1:0][WAITING-1:0] older_q;

  // bank buses
  logic [BANKS-1:0][1:0] credit_q;
  logic [BANKS-1:0] alloc_valid_q;
  logic chain_valid_q;
  logic [BANK_BITS-1:0] chain_bank_q;
  logic [ENTRY_BITS-1:0] chain_entry_q;

  logic accept;
  logic [VLINE_BITS-1:0] head_line;
  logic [STREAM_BITS-1:0] head_stream;
  logic [HEADER_BITS-1:0] next_header;
  logic [BANKS-1:0] offer_ready;
  logic [BANKS-1:0][ENTRY_BITS-1:0] offer_entry;
  logic [ENTRY_BITS-1:0] alloc_entry;
  logic [WAITING-1:0] slot_free;
  logic [WAITING-1:0] free_onehot;
  logic slot_available;
  logic allocate;
  logic [BANKS-1:0] alloc_load;
  logic head_drop;
  logic head_pop;
  logic head_mark;
  logic skid_mark;
  logic head_marked_now;
  logic skid_marked_now;
  logic head_take;
  logic head_load;
  logic skid_load;
  logic [BANKS-1:0] start;
  logic [BANKS-1:0][WAITING-1:0] start_select;
  logic [BANKS-1:0][LANES-1:0] lane_next;
  logic [BANKS-1:0][LANES-1:0] lane_control;
  logic [BANKS-1:0][WAITING-1:0] word0_lanes;
  logic [BANKS-1:0][WAITING-1:0] word1_lanes;
  logic [BANKS-1:0] bus_load;
  logic [WAITING-1:0][WORD_BITS-1:0] slot_word;
  logic [WAITING-1:0] slot_start;
  logic [WAITING-1:0] slot_done;
  logic [WAITING-1:0] slot_fill;

  // Ready comes from flops only. The skid register takes a line that
  // arrives while the head waits, and ready falls once the skid is full.
  assign link_ready = !skid_valid_q && ingress_open;
  assign accept = link_valid && link_ready;

  assign head_line = head_header_q[HDR_LINE_LSB +: VLINE_BITS];
  assign head_stream = head_header_q[HDR_STREAM_LSB +: STREAM_BITS];

  // register each bank's offers on arrival
  // An offer is used a cycle after the bank makes it, and the bank shows an
  // allocation only from the cycle after alloc_valid, so an offer can still
  // name an entry allocated in either of the last two cycles. The mask is
  // applied before the register, so the allocation starts from registers.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_offer
    logic [ENTRY_BITS-1:0] offer0_entry_q;
    logic [ENTRY_BITS-1:0] offer1_entry_q;
    logic [ENTRY_BITS-1:0] chosen_q;
    logic allocated_q;
    logic usable0_q;
    logic ready_q;
    logic [ENTRY_BITS-1:0] chosen;
    logic recent0;
    logic recent1;
    logic prior0;
    logic prior1;
    logic usable0;
    logic usable1;

    assign chosen = usable0_q ? offer0_entry_q : offer1_entry_q;

    // mask the entries of this allocation and the one before
    assign recent0 = (free0_entry[bank] == chosen);
    assign recent1 = (free1_entry[bank] == chosen);
    assign prior0 = (free0_entry[bank] == chosen_q);
    assign prior1 = (free1_entry[bank] == chosen_q);
    assign usable0 = free0_valid[bank] && !(alloc_load[bank] && recent0) && !(allocated_q && prior0);
    assign usable1 = free1_valid[bank] && !(alloc_load[bank] && recent1) && !(allocated_q && prior1);

    // hold back a bank allocated in each of the last two cycles
    // The bank withholds its offers while allocations wait for its register
    // file, but an offer reaches the bank as an allocation three cycles
    // after it is made, and the bank's write queue has room for two more
    // allocations only if no three come in a row. The flag shares its D
    // input with the bank-facing alloc_valid, so it is kept.
    (* keep *) always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        allocated_q <= 1'b0;
        usable0_q <= 1'b0;
        ready_q <= 1'b0;
      end else begin
        allocated_q <= alloc_load[bank];
        usable0_q <= usable0;
        ready_q <= (usable0 || usable1) && !(alloc_load[bank] && allocated_q);
      end
    end

    always_ff @(posedge clk) begin
      offer0_entry_q <= free0_entry[bank];
      offer1_entry_q <= free1_entry[bank];
      chosen_q <= chosen;
    end

    assign offer_ready[bank] = ready_q;
    assign offer_entry[bank] = chosen;
  end

  // entry for the head line's bank
  always_comb begin
    alloc_entry = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      alloc_entry = alloc_entry | ({ENTRY_BITS{head_onehot_q[bank]}} & offer_entry[bank]);
    end
  end

  // Lowest free waiting line. A line whose word 1 leaves now frees its
  // slot for a line filled at the same edge.
  assign slot_free = ~slot_valid_q | slot_done;

  always_comb begin
    free_onehot = '0;
    for (int slot = WAITING - 1; slot >= 0; slot--) begin
      if (slot_free[slot]) begin
        free_onehot = WAITING'(1) << slot;
      end
    end
  end

  assign slot_available = |slot_free;

  // allocate the head line, or discard it for a drop
  assign allocate = head_valid_q && !head_discard_q && ingress_open && slot_available && (|(head_onehot_q & offer_ready));
  assign alloc_load = allocate ? head_onehot_q : '0;
  assign head_drop = head_valid_q && head_discard_q;
  assign head_pop = allocate || head_drop;

  // skid pair control
  assign head_take = !head_valid_q || head_pop;
  assign head_load = head_take && (skid_valid_q || accept);
  assign skid_load = accept && head_valid_q && !head_pop;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      line_accepted <= 1'b0;
    end else begin
      if (head_take) begin
        head_valid_q <= skid_valid_q || accept;
      end
      if (skid_valid_q && head_pop) begin
        skid_valid_q <= 1'b0;
      end else if (skid_load) begin
        skid_valid_q <= 1'b1;
      end
      line_accepted <= accept;
    end
  end

  // Mark the waiting lines of a stream that is being dropped. A line that
  // the head allocates in the notice cycle reaches the bank before the
  // drop does, so the bank drops it, and a marked line is never allocated.
  assign head_mark = head_discard_q || (drop_notice && head_valid_q && (head_stream == drop_stream));
  assign skid_mark = skid_discard_q || (drop_notice && skid_valid_q && (skid_header_q[HDR_STREAM_LSB +: STREAM_BITS] == drop_stream));

  // Count a line when it is marked, not when it leaves the head. A marked
  // line in the skid register waits behind the head line, which can wait
  // for a free entry of its own bank without bound.
  assign head_marked_now = head_mark && !head_discard_q && !allocate;
  assign skid_marked_now = skid_mark && !skid_discard_q;
  assign lines_discarded = {head_marked_now && skid_marked_now, head_marked_now ^ skid_marked_now};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_discard_q <= 1'b0;
      skid_discard_q <= 1'b0;
    end else begin
      if (head_take) begin
        head_discard_q <= skid_valid_q && skid_mark;
      end else begin
        head_discard_q <= head_mark;
      end
      skid_discard_q <= skid_valid_q && !head_pop && skid_mark;
    end
  end

  logic head_clk;
  logic skid_clk;

  tapir_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  tapir_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // load the head with its bank in binary and one-hot
  assign next_header = skid_valid_q ? skid_header_q : link_header;

  always_ff @(posedge head_clk) begin
    head_data_q <= skid_valid_q ? skid_data_q : link_data;
    head_header_q <= next_header;
    head_bank_q <= stream_bank(next_header[HDR_STREAM_LSB +: STREAM_BITS]);
    head_onehot_q <= bank_onehot(next_header[HDR_STREAM_LSB +: STREAM_BITS]);
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= link_data;
    skid_header_q <= link_header;
  end

  // allocation and broadcast registers
  // The bank-facing valid shares its D input with the offers' allocation
  // flags, so it is kept.
  (* keep *) always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      alloc_valid_q <= '0;
    end else begin
      alloc_valid_q <= alloc_load;
    end
  end

  // The broadcast valid and its bank copies share one D input, so each is
  // kept, or synthesis would merge them into one register again.
  (* keep *) always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      chain_valid_q <= 1'b0;
    end else begin
      chain_valid_q <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    chain_bank_q <= head_bank_q;
    chain_entry_q <= alloc_entry;
  end

  assign alloc_valid = alloc_valid_q;
  assign broadcast_valid = chain_valid_q;
  assign broadcast_bank = chain_bank_q;
  assign broadcast_entry = chain_entry_q;

  // copy the fields for each bank
  // Every bank has its own copy, placed at its pins, because one register
  // for all eight banks cannot reach the outer banks in time.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_copy
    logic valid_q;
    logic alloc_clk;
    logic chain_clk;
    logic [STREAM_BITS-1:0] stream_q;
    logic [VLINE_BITS-1:0] line_q;
    logic poison_q;
    logic [HASH_BITS-1:0] hash_q;
    logic [BANK_BITS-1:0] bank_q;
    logic [ENTRY_BITS-1:0] entry_q;

    (* keep *) always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= allocate;
      end
    end

    tapir_clock_gate u_gate_alloc (
      .clk         (clk),
      .enable      (alloc_load[bank]),
      .test_enable (scan_en),
      .gated_clk   (alloc_clk)
    );

    always_ff @(posedge alloc_clk) begin
      stream_q <= head_stream;
      line_q <= head_line;
      poison_q <= head_header_q[HDR_POISON];
    end

    tapir_clock_gate u_gate_chain (
      .clk         (clk),
      .enable      (allocate),
      .test_enable (scan_en),
      .gated_clk   (chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      hash_q <= line_hash(head_line);
      bank_q <= head_bank_q;
      entry_q <= alloc_entry;
    end

    assign chain_valid[bank] = valid_q;
    assign alloc_stream[bank] = stream_q;
    assign alloc_line[bank] = line_q;
    assign alloc_poison[bank] = poison_q;
    assign chain_hash[bank] = hash_q;
    assign chain_bank[bank] = bank_q;
    assign chain_entry[bank] = entry_q;
  end

  // decide each bank's bus schedule a cycle ahead
  // A bus that carries word 0 now carries word 1 of the same line next.
  // Otherwise it starts the oldest waiting line of its bank, on a credit.
  // A line can be chosen from the cycle after it is filled.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_schedule
    logic [WAITING-1:0] candidate;
    logic [WAITING-1:0] oldest;
    logic sending_word0;

    for (genvar slot = 0; slot < WAITING; slot++) begin : g_slot
      assign candidate[slot] = slot_valid_q[slot] && !slot_started_q[slot]
                               && (slot_bank_q[slot] == BANK_BITS'(bank));
      assign oldest[slot] = candidate[slot] && !(|(candidate & older_q[slot]));
    end

    // Spend a credit in the cycle it returns, to keep the loop through
    // the bank's buffer as short as before the schedule moved ahead.
    assign sending_word0 = |lane_control[bank][WAITING-1:0];
    assign start[bank] = !sending_word0 && ((credit_q[bank] != 2'd0) || wbuf_credit[bank]) && (|oldest);
    assign start_select[bank] = start[bank] ? oldest : '0;
    assign lane_next[bank] = {lane_control[bank][WAITING-1:0], start_select[bank]};
  end

  // choose the current word of each waiting line
  // Word 1 follows word 0 by a cycle, so a register of the word-0 starts
  // chooses the word. It is copied for each 32-bit slice, like the line
  // selects, to keep every select net at 32 loads.
  for (genvar slot = 0; slot < WAITING; slot++) begin : g_word
    for (genvar copy = 0; copy < COPIES; copy++) begin : g_slice
      logic second_q;

      (* keep *) always_ff @(posedge clk) begin
        second_q <= slot_start[slot];
      end

      assign slot_word[slot][copy*COPY_BITS +: COPY_BITS] =
        second_q ? slot_data_q[slot][WORD_BITS + copy*COPY_BITS +: COPY_BITS]
                 : slot_data_q[slot][copy*COPY_BITS +: COPY_BITS];
    end
  end

  // slots that start or finish a line
  always_comb begin
    slot_start = '0;
    slot_done = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      slot_start = slot_start | word0_lanes[bank];
      slot_done = slot_done | word1_lanes[bank];
    end
  end

  // waiting line state
  assign slot_fill = allocate ? free_onehot : '0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_valid_q <= '0;
      slot_started_q <= '0;
    end else begin
      for (int slot = 0; slot < WAITING; slot++) begin
        if (slot_fill[slot]) begin
          slot_valid_q[slot] <= 1'b1;
          slot_started_q[slot] <= 1'b0;
        end else if (slot_done[slot]) begin
          slot_valid_q[slot] <= 1'b0;
          slot_started_q[slot] <= 1'b0;
        end else if (slot_start[slot]) begin
          slot_started_q[slot] <= 1'b1;
        end
      end
    end
  end

  // age order of the waiting lines
  // Each slot keeps the set of slots older than its line. A new line is
  // younger than every line that stays, and older than none.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < WAITING; slot++) begin
      if (slot_fill[slot]) begin
        older_q[slot] <= slot_valid_q & ~slot_done;
      end else begin
        older_q[slot] <= older_q[slot] & ~slot_fill;
      end
    end
  end

  for (genvar slot = 0; slot < WAITING; slot++) begin : g_slot
    logic slot_clk;
    logic [LINE_BITS-1:0] data_q;
    logic [BANK_BITS-1:0] bank_q;
    logic [ENTRY_BITS-1:0] entry_q;

    tapir_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_fill[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= head_data_q;
      bank_q <= head_bank_q;
      entry_q <= alloc_entry;
    end

    assign slot_data_q[slot] = data_q;
    assign slot_bank_q[slot] = bank_q;
    assign slot_entry_q[slot] = entry_q;
  end

  // count the bus credits
  // A credit is taken when a start is decided, a cycle before the word
  // leaves on the bus.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        credit_q[bank] <= CREDITS;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        credit_q[bank] <= credit_q[bank] + {1'b0, wbuf_credit[bank]} - {1'b0, start[bank]};
      end
    end
  end

  // bus of each bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bus
    logic bus_clk;
    logic [WORD_BITS-1:0] data_q;
    logic [LANES-1:0] control_q;
    logic [WORD_BITS-1:0] word;
    logic [ENTRY_BITS-1:0] entry;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        control_q <= '0;
      end else begin
        control_q <= lane_next[bank];
      end
    end

    // copy the line select for each 32-bit slice
    // The copies share one D input, so each is kept, or synthesis would
    // merge them back into one register.
    for (genvar copy = 0; copy < COPIES; copy++) begin : g_select
      logic [WAITING-1:0] select_q;
      logic [WAITING-1:0][COPY_BITS-1:0] picked;
      logic [COPY_BITS-1:0] slice;

      (* keep *) always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          select_q <= '0;
        end else begin
          select_q <= lane_next[bank][WAITING-1:0] | lane_next[bank][LANES-1:WAITING];
        end
      end

      // select the line for this slice
      for (genvar slot = 0; slot < WAITING; slot++) begin : g_slot
        assign picked[slot] = {COPY_BITS{select_q[slot]}} & slot_word[slot][copy*COPY_BITS +: COPY_BITS];
      end

      always_comb begin
        slice = '0;
        for (int slot = 0; slot < WAITING; slot++) begin
          slice = slice | picked[slot];
        end
      end

      assign word[copy*COPY_BITS +: COPY_BITS] = slice;
    end

    assign lane_control[bank] = control_q;
    assign word0_lanes[bank] = control_q[WAITING-1:0];
    assign word1_lanes[bank] = control_q[LANES-1:WAITING];
    assign bus_load[bank] = |control_q;

    tapir_clock_gate u_gate (
      .clk         (clk),
      .enable      (bus_load[bank]),
      .test_enable (scan_en),
      .gated_clk   (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      data_q <= word;
    end

    // entry of the line that starts
    always_comb begin
      entry = '0;
      for (int slot = 0; slot < WAITING; slot++) begin
        entry = entry | ({ENTRY_BITS{control_q[slot]}} & slot_entry_q[slot]);
      end
    end

    always_ff @(posedge clk) begin
      if (|control_q[WAITING-1:0]) begin
        wdata_entry[bank] <= entry;
      end
    end

    assign wdata[bank] = data_q;
  end

  // bus valid and word
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wdata_valid <= '0;
      wdata_word <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        wdata_valid[bank] <= bus_load[bank];
        wdata_word[bank] <= |word1_lanes[bank];
      end
    end
  end

endmodule
