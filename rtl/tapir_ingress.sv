// Ingress steering

module tapir_ingress
  import tapir_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic ingress_open,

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

  output logic line_accepted
);

  localparam int HEADER_BITS = HDR_POISON + 1;
  localparam int WAITING = 4;
  localparam int SLOT_BITS = 2;
  localparam logic [1:0] CREDITS = 2'd2;

  // number of the slot in a one-hot slot vector
  function automatic logic [SLOT_BITS-1:0] slot_number(input logic [WAITING-1:0] onehot);
    slot_number = '0;
    for (int slot = 0; slot < WAITING; slot++) begin
      if (onehot[slot]) begin
        slot_number = slot_number | SLOT_BITS'(slot);
      end
    end
  endfunction

  // input skid pair
  logic head_valid_q;
  logic skid_valid_q;
  logic [LINE_BITS-1:0] head_data_q;
  logic [HEADER_BITS-1:0] head_header_q;
  logic [LINE_BITS-1:0] skid_data_q;
  logic [HEADER_BITS-1:0] skid_header_q;

  // waiting lines
  logic [WAITING-1:0] slot_valid_q;
  logic [WAITING-1:0] slot_started_q;
  logic [WAITING-1:0][BANK_BITS-1:0] slot_bank_q;
  logic [WAITING-1:0][ENTRY_BITS-1:0] slot_entry_q;
  logic [WAITING-1:0][WAITING-1:0] older_q;

  // bank buses
  logic [BANKS-1:0][1:0] credit_q;
  logic [BANKS-1:0][SLOT_BITS-1:0] send_slot_q;
  logic [BANKS-1:0] alloc_valid_q;
  logic chain_valid_q;
  logic [BANK_BITS-1:0] chain_bank_q;
  logic [ENTRY_BITS-1:0] chain_entry_q;

  logic accept;
  logic [VLINE_BITS-1:0] head_line;
  logic [STREAM_BITS-1:0] head_stream;
  logic [BANK_BITS-1:0] head_bank;
  logic [BANKS-1:0] free0_taken;
  logic [BANKS-1:0] offer_valid;
  logic [BANKS-1:0][ENTRY_BITS-1:0] offer_entry;
  logic [SLOT_BITS-1:0] free_slot;
  logic slot_available;
  logic allocate;
  logic [BANKS-1:0] alloc_load;
  logic head_take;
  logic head_load;
  logic skid_load;
  logic [BANKS-1:0] word1_due;
  logic [BANKS-1:0] start;
  logic [BANKS-1:0][WAITING-1:0] start_select;
  logic [BANKS-1:0][WAITING-1:0] done_select;
  logic [BANKS-1:0] bus_load;
  logic [WAITING-1:0][WORD_BITS-1:0] slot_word;
  logic [BANKS-1:0][WORD_BITS-1:0] bus_data;
  logic [BANKS-1:0][ENTRY_BITS-1:0] start_entry;
  logic [WAITING-1:0] slot_start;
  logic [WAITING-1:0] slot_done;
  logic [WAITING-1:0] slot_fill;

  // Ready comes from flops only. The skid register takes a line that
  // arrives while the head waits, and ready falls once the skid is full.
  assign link_ready = !skid_valid_q && ingress_open;
  assign accept = link_valid && link_ready;

  assign head_line = head_header_q[HDR_LINE_LSB +: VLINE_BITS];
  assign head_stream = head_header_q[HDR_STREAM_LSB +: STREAM_BITS];
  assign head_bank = stream_bank(head_stream);

  // offer of each bank
  // The bank shows an allocation only from the cycle after alloc_valid, so
  // free0 may still name the entry being allocated now. Take free1 then.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      free0_taken[bank] = alloc_valid_q[bank] && (chain_entry_q == free0_entry[bank]);
      offer_valid[bank] = free0_taken[bank] ? free1_valid[bank] : free0_valid[bank];
      offer_entry[bank] = free0_taken[bank] ? free1_entry[bank] : free0_entry[bank];
    end
  end

  // lowest free waiting line
  always_comb begin
    free_slot = '0;
    slot_available = 1'b0;
    for (int slot = WAITING - 1; slot >= 0; slot--) begin
      if (!slot_valid_q[slot]) begin
        free_slot = SLOT_BITS'(slot);
        slot_available = 1'b1;
      end
    end
  end

  // allocate the head line
  assign allocate = head_valid_q && ingress_open && offer_valid[head_bank] && slot_available;

  // decode the allocating bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      alloc_load[bank] = allocate && (head_bank == BANK_BITS'(bank));
    end
  end

  // skid pair control
  assign head_take = !head_valid_q || allocate;
  assign head_load = head_take && (skid_valid_q || accept);
  assign skid_load = accept && head_valid_q && !allocate;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      line_accepted <= 1'b0;
    end else begin
      if (head_take) begin
        head_valid_q <= skid_valid_q || accept;
      end
      if (skid_valid_q && allocate) begin
        skid_valid_q <= 1'b0;
      end else if (skid_load) begin
        skid_valid_q <= 1'b1;
      end
      line_accepted <= accept;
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

  always_ff @(posedge head_clk) begin
    head_data_q <= skid_valid_q ? skid_data_q : link_data;
    head_header_q <= skid_valid_q ? skid_header_q : link_header;
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= link_data;
    skid_header_q <= link_header;
  end

  // allocation and broadcast registers
  always_ff @(posedge clk) begin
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
    chain_bank_q <= head_bank;
    chain_entry_q <= offer_entry[head_bank];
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
      bank_q <= head_bank;
      entry_q <= offer_entry[head_bank];
    end

    assign chain_valid[bank] = valid_q;
    assign alloc_stream[bank] = stream_q;
    assign alloc_line[bank] = line_q;
    assign alloc_poison[bank] = poison_q;
    assign chain_hash[bank] = hash_q;
    assign chain_bank[bank] = bank_q;
    assign chain_entry[bank] = entry_q;
  end

  // bus schedule of each bank
  // A bus that carries word 0 now carries word 1 of the same line next.
  // Otherwise it starts the oldest waiting line of its bank on a credit.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_schedule
    logic [WAITING-1:0] candidate;
    logic [WAITING-1:0] oldest;
    logic [WAITING-1:0] select;
    logic [ENTRY_BITS-1:0] entry;
    logic [WORD_BITS-1:0] data;

    for (genvar slot = 0; slot < WAITING; slot++) begin : g_slot
      assign candidate[slot] = slot_valid_q[slot] && !slot_started_q[slot]
                               && (slot_bank_q[slot] == BANK_BITS'(bank));
      assign oldest[slot] = candidate[slot] && !(|(candidate & older_q[slot]));
    end

    assign word1_due[bank] = wdata_valid[bank] && !wdata_word[bank];
    assign start[bank] = !word1_due[bank] && (credit_q[bank] != 2'd0) && (|oldest);
    assign start_select[bank] = start[bank] ? oldest : '0;
    assign done_select[bank] = word1_due[bank] ? WAITING'(1) << send_slot_q[bank] : '0;
    assign select = start_select[bank] | done_select[bank];
    assign bus_load[bank] = word1_due[bank] || start[bank];

    // word multiplexer
    always_comb begin
      entry = '0;
      data = '0;
      for (int slot = 0; slot < WAITING; slot++) begin
        if (oldest[slot]) begin
          entry = slot_entry_q[slot];
        end
        data = data | ({WORD_BITS{select[slot]}} & slot_word[slot]);
      end
    end

    assign start_entry[bank] = entry;
    assign bus_data[bank] = data;
  end

  // slots that start or finish a line
  always_comb begin
    slot_start = '0;
    slot_done = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      slot_start = slot_start | start_select[bank];
      slot_done = slot_done | done_select[bank];
    end
  end

  // waiting line state
  always_comb begin
    for (int slot = 0; slot < WAITING; slot++) begin
      slot_fill[slot] = allocate && (free_slot == SLOT_BITS'(slot));
    end
  end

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
  // younger than every line waiting now, and older than none.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < WAITING; slot++) begin
      if (slot_fill[slot]) begin
        older_q[slot] <= slot_valid_q;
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
      bank_q <= head_bank;
      entry_q <= offer_entry[head_bank];
    end

    assign slot_bank_q[slot] = bank_q;
    assign slot_entry_q[slot] = entry_q;

    // current word of the line
    assign slot_word[slot] = slot_started_q[slot] ? data_q[LINE_BITS-1:WORD_BITS]
                                                  : data_q[WORD_BITS-1:0];
  end

  // bus control and credits
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wdata_valid <= '0;
      wdata_word <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        credit_q[bank] <= CREDITS;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        wdata_valid[bank] <= bus_load[bank];
        wdata_word[bank] <= word1_due[bank];
        credit_q[bank] <= credit_q[bank] + {1'b0, wbuf_credit[bank]} - {1'b0, start[bank]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (start[bank]) begin
        wdata_entry[bank] <= start_entry[bank];
        send_slot_q[bank] <= slot_number(start_select[bank]);
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bus
    logic bus_clk;
    logic [WORD_BITS-1:0] data_q;

    tapir_clock_gate u_gate (
      .clk         (clk),
      .enable      (bus_load[bank]),
      .test_enable (scan_en),
      .gated_clk   (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      data_q <= bus_data[bank];
    end

    assign wdata[bank] = data_q;
  end

endmodule
