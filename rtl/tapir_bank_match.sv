// Bank match array

module tapir_bank_match #(
  parameter int ENTRIES = tapir_pkg::ENTRIES
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   alloc_valid,
  input  logic [tapir_pkg::ENTRY_BITS-1:0]        alloc_entry,
  input  logic [tapir_pkg::STREAM_BITS-1:0]       alloc_stream,
  input  logic                                   alloc_poison,
  input  logic                                   alloc_allowed,

  input  logic                                   chain_valid,
  input  logic [tapir_pkg::HASH_BITS-1:0]         chain_hash,
  input  logic [tapir_pkg::BANK_BITS-1:0]         chain_bank,
  input  logic [tapir_pkg::ENTRY_BITS-1:0]        chain_entry,

  input  logic                                   pred_valid,
  input  logic [tapir_pkg::ENTRY_BITS-1:0]        pred_entry,
  input  logic                                   pred_hit,

  input  logic [tapir_pkg::BANKS-1:0]             release_valid,
  input  logic [tapir_pkg::BANKS*tapir_pkg::ENTRY_BITS-1:0] release_entry,

  input  logic                                   bdone_valid,
  input  logic [tapir_pkg::ENTRY_BITS-1:0]        bdone_entry,

  input  logic                                   response_valid,
  input  logic                                   response_fault,
  input  logic [tapir_pkg::ENTRY_BITS-1:0]        response_entry,
  input  logic [ENTRIES-1:0]                     outstanding,
  input  logic [ENTRIES-1:0]                     faulted,
  input  logic                                   drop_command,
  input  logic [tapir_pkg::STREAM_BITS-1:0]       record_stream,

  input  logic                                   commit_grant,
  input  logic [tapir_pkg::ENTRY_BITS-1:0]        pick_entry,

  input  logic                                   line_written,
  input  logic [tapir_pkg::ENTRY_BITS-1:0]        line_written_entry,

  output logic [ENTRIES-1:0]                     ready,
  output logic [ENTRIES-1:0]                     dropped,
  output logic [ENTRIES-1:0]                     dropping,
  output logic [ENTRIES-1:0]                     record_match,
  output logic [ENTRIES-1:0]                     poison,
  output logic [ENTRIES-1:0][tapir_pkg::STREAM_BITS-1:0] stream,

  output logic                                   free0_valid,
  output logic [tapir_pkg::ENTRY_BITS-1:0]        free0_entry,
  output logic                                   free1_valid,
  output logic [tapir_pkg::ENTRY_BITS-1:0]        free1_entry,

  output logic                                   chain_hit,
  output logic                                   chain_release_valid,
  output logic [tapir_pkg::BANK_BITS-1:0]         chain_release_bank,
  output logic [tapir_pkg::ENTRY_BITS-1:0]        chain_release_entry,
  output logic [tapir_pkg::DROP_COUNT_BITS-1:0]        drop_count
);

  localparam int ENTRY_BITS = tapir_pkg::ENTRY_BITS;
  localparam int BANK_BITS = tapir_pkg::BANK_BITS;
  localparam int BANKS = tapir_pkg::BANKS;
  localparam int HASH_BITS = tapir_pkg::HASH_BITS;

  function automatic logic [ENTRIES-1:0] decode(input logic enable, input logic [ENTRY_BITS-1:0] entry);
    decode = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      decode[i] = enable && (entry == ENTRY_BITS'(i));
    end
  endfunction

  // keep the lowest set bit
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] prefix;
    logic [ENTRIES-1:0] wider;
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
    lowest = vector & ~{prefix[ENTRIES-2:0], 1'b0};
  endfunction

  // Rank each entry among the set bits below it, saturated at 3. The prefix
  // sums double their span at each step, so the depth grows with log2.
  function automatic logic [ENTRIES-1:0][1:0] rank(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0][1:0] count;
    logic [ENTRIES-1:0][1:0] sum;
    logic [2:0]              total;
    for (int i = 0; i < ENTRIES; i++) begin
      count[i] = {1'b0, vector[i]};
    end
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      sum = count;
      for (int i = 0; i < ENTRIES; i++) begin
        if (i >= span) begin
          total = {1'b0, count[i]} + {1'b0, count[i-span]};
          sum[i] = total[2] ? 2'd3 : total[1:0];
        end
      end
      count = sum;
    end
    rank[0] = 2'd0;
    for (int i = 1; i < ENTRIES; i++) begin
      rank[i] = count[i-1];
    end
  endfunction

  // add the set bits in a balanced tree
  function automatic logic [tapir_pkg::DROP_COUNT_BITS-1:0] count_ones(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0][tapir_pkg::DROP_COUNT_BITS-1:0] sum;
    for (int i = 0; i < ENTRIES; i++) begin
      sum[i] = tapir_pkg::DROP_COUNT_BITS'(vector[i]);
    end
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      for (int i = 0; i + span < ENTRIES; i = i + 2 * span) begin
        sum[i] = sum[i] + sum[i+span];
      end
    end
    count_ones = sum[0];
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [ENTRIES-1:0] onehot);
    encode = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        encode = encode | ENTRY_BITS'(i);
      end
    end
  endfunction

  // per-entry state
  logic [ENTRIES-1:0]                valid_q;
  logic [ENTRIES-1:0]                translated_q;
  logic [ENTRIES-1:0]                written_q;
  logic [ENTRIES-1:0]                pred_done_q;
  logic [ENTRIES-1:0]                pred_hit_q;
  logic [ENTRIES-1:0]                released_q;
  logic [ENTRIES-1:0]                granted_q;
  logic [ENTRIES-1:0]                dropped_q;
  logic [ENTRIES-1:0]                tail_q;
  logic [ENTRIES-1:0]                successor_valid_q;
  logic [ENTRIES-1:0][HASH_BITS-1:0] hash_q;
  logic [ENTRIES-1:0][BANK_BITS+ENTRY_BITS-1:0] successor_q;
  logic [ENTRIES-1:0][ENTRIES-1:0]   dependency_q;

  // decoded events
  logic [ENTRIES-1:0] alloc_onehot;
  logic [ENTRIES-1:0] good_onehot;
  logic [ENTRIES-1:0] bad_onehot;
  logic [ENTRIES-1:0] bdone_onehot;
  logic [ENTRIES-1:0] pred_onehot;
  logic [ENTRIES-1:0] written_onehot;
  logic [ENTRIES-1:0] grant_onehot;
  logic [ENTRIES-1:0] release_onehot;
  logic [ENTRIES-1:0] drop_ready;
  logic [ENTRIES-1:0] drop_pick;
  logic [ENTRIES-1:0] drop_complete;
  logic [ENTRIES-1:0] freeing;
  logic [ENTRIES-1:0] chain_match;
  logic [ENTRIES-1:0] new_row;
  logic [ENTRIES-1:0] blocked;
  logic [ENTRIES-1:0] column_clear;

  assign alloc_onehot = decode(alloc_valid, alloc_entry);
  assign good_onehot = decode(response_valid && !response_fault, response_entry);
  assign bad_onehot = decode(response_valid && response_fault, response_entry);
  assign bdone_onehot = decode(bdone_valid, bdone_entry);
  assign pred_onehot = decode(pred_valid, pred_entry);
  assign written_onehot = decode(line_written, line_written_entry);
  assign grant_onehot = decode(commit_grant, pick_entry);

  // collect releases from all banks
  always_comb begin
    release_onehot = '0;
    for (int s = 0; s < BANKS; s++) begin
      release_onehot = release_onehot | decode(release_valid[s], release_entry[s*ENTRY_BITS +: ENTRY_BITS]);
    end
  end

  // Pick the dropped entry to complete a cycle ahead, and skip the current
  // pick, so that the pick comes from a register. Every condition of a
  // ready dropped entry stays true until it completes.
  logic [ENTRIES-1:0] drop_pick_q;

  assign drop_ready = valid_q & dropped_q & ~outstanding & written_q & pred_done_q & (~pred_hit_q | released_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pick_q <= '0;
    end else begin
      drop_pick_q <= lowest(drop_ready & ~drop_pick_q);
    end
  end

  // A dropped entry completes only in a cycle without a B response, so at
  // most one release leaves per cycle.
  assign drop_pick = drop_pick_q;
  assign drop_complete = bdone_valid ? '0 : drop_pick;
  assign freeing = bdone_onehot | drop_complete;

  // Compare the hash with the tails. An entry freed in this cycle is no
  // longer a tail, so the new line gets no predecessor from it.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      chain_match[i] = chain_valid && valid_q[i] && tail_q[i] && !freeing[i] && (hash_q[i] == chain_hash);
    end
  end

  // find the entries to drop
  logic [ENTRIES-1:0] faulted_now;

  assign faulted_now = faulted | (bad_onehot & ~dropped_q);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      record_match[i] = valid_q[i] && (stream[i] == record_stream);
      blocked[i] = |(dependency_q[i] & faulted_now);
      dropping[i] = drop_command && record_match[i] && (faulted_now[i] || blocked[i]);
    end
  end

  // Count the lines that a drop adds, from a register of the newly marked
  // entries, because the adders do not fit behind the drop decision in one
  // cycle. An entry dropped before, and blocked again by a later fault of
  // its stream, is counted only once.
  logic [ENTRIES-1:0] newly_dropped_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newly_dropped_q <= '0;
      drop_count <= '0;
    end else begin
      newly_dropped_q <= dropping & ~dropped_q;
      drop_count <= count_ones(newly_dropped_q);
    end
  end

  // Build the new row from the state after this cycle's clears. An entry
  // dropped in this same cycle stays in the row until it is freed, which
  // keeps the drop decision off the row path.
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      new_row[j] = valid_q[j] && (stream[j] == alloc_stream) && !translated_q[j] && !good_onehot[j] && !dropped_q[j];
    end
  end

  assign column_clear = good_onehot | freeing;

  // update the dependency matrix
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc_onehot[i]) begin
        dependency_q[i] <= new_row;
      end else begin
        dependency_q[i] <= dependency_q[i] & ~column_clear;
      end
    end
  end

  // update the entry flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      translated_q <= '0;
      written_q <= '0;
      pred_done_q <= '0;
      pred_hit_q <= '0;
      released_q <= '0;
      granted_q <= '0;
      dropped_q <= '0;
      tail_q <= '0;
      successor_valid_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (alloc_onehot[i]) begin
          valid_q[i] <= 1'b1;
          translated_q[i] <= 1'b0;
          written_q[i] <= 1'b0;
          pred_done_q[i] <= 1'b0;
          pred_hit_q[i] <= 1'b0;
          released_q[i] <= 1'b0;
          granted_q[i] <= 1'b0;
          dropped_q[i] <= 1'b0;
          tail_q[i] <= 1'b1;
          successor_valid_q[i] <= 1'b0;
        end else begin
          if (freeing[i]) begin
            valid_q[i] <= 1'b0;
          end
          if (good_onehot[i]) begin
            translated_q[i] <= 1'b1;
          end
          if (written_onehot[i]) begin
            written_q[i] <= 1'b1;
          end
          if (pred_onehot[i]) begin
            pred_done_q[i] <= 1'b1;
            pred_hit_q[i] <= pred_hit;
          end
          if (release_onehot[i]) begin
            released_q[i] <= 1'b1;
          end
          if (grant_onehot[i]) begin
            granted_q[i] <= 1'b1;
          end
          if (dropping[i]) begin
            dropped_q[i] <= 1'b1;
          end
          if (chain_match[i]) begin
            tail_q[i] <= 1'b0;
            successor_valid_q[i] <= 1'b1;
          end
        end
      end
    end
  end

  // gate the per-entry fields
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                              alloc_clk;
    logic                              successor_clk;
    logic [tapir_pkg::STREAM_BITS-1:0] stream_q;
    logic [HASH_BITS-1:0]              entry_hash_q;
    logic                              poison_q;
    logic [BANK_BITS+ENTRY_BITS-1:0]   entry_successor_q;

    tapir_clock_gate u_alloc_gate (
      .clk         (clk),
      .enable      (alloc_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (alloc_clk)
    );

    always_ff @(posedge alloc_clk) begin
      stream_q <= alloc_stream;
      entry_hash_q <= chain_hash;
      poison_q <= alloc_poison;
    end

    tapir_clock_gate u_successor_gate (
      .clk         (clk),
      .enable      (chain_match[i]),
      .test_enable (scan_en),
      .gated_clk   (successor_clk)
    );

    always_ff @(posedge successor_clk) begin
      entry_successor_q <= {chain_bank, chain_entry};
    end

    assign stream[i] = stream_q;
    assign hash_q[i] = entry_hash_q;
    assign poison[i] = poison_q;
    assign successor_q[i] = entry_successor_q;
  end

  assign dropped = dropped_q;

  // decide readiness for commit
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      ready[i] = valid_q[i] && translated_q[i] && written_q[i] && pred_done_q[i] && (!pred_hit_q[i] || released_q[i]) && !granted_q[i] && !dropped_q[i] && !(|dependency_q[i]);
    end
  end

  // offer two free entries
  logic [ENTRIES-1:0]      free_vector;
  logic [ENTRIES-1:0][1:0] free_rank;
  logic [ENTRIES-1:0]      free_first;
  logic [ENTRIES-1:0]      free_second;
  logic [ENTRIES-1:0]      free_third;
  logic [ENTRY_BITS-1:0]   first_entry;
  logic [ENTRY_BITS-1:0]   second_entry;
  logic [ENTRY_BITS-1:0]   third_entry;
  logic                    take_first;
  logic                    take_second;

  assign free_vector = ~valid_q;
  assign free_rank = rank(free_vector);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      free_first[i] = free_vector[i] && (free_rank[i] == 2'd0);
      free_second[i] = free_vector[i] && (free_rank[i] == 2'd1);
      free_third[i] = free_vector[i] && (free_rank[i] == 2'd2);
    end
  end

  assign first_entry = encode(free_first);
  assign second_entry = encode(free_second);
  assign third_entry = encode(free_third);
  assign take_first = alloc_valid && (|free_first) && (alloc_entry == first_entry);
  assign take_second = alloc_valid && (|free_second) && (alloc_entry == second_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free0_valid <= 1'b0;
      free0_entry <= '0;
      free1_valid <= 1'b0;
      free1_entry <= '0;
    end else if (take_first) begin
      free0_valid <= alloc_allowed && (|free_second);
      free0_entry <= second_entry;
      free1_valid <= alloc_allowed && (|free_third);
      free1_entry <= third_entry;
    end else if (take_second) begin
      free0_valid <= alloc_allowed && (|free_first);
      free0_entry <= first_entry;
      free1_valid <= alloc_allowed && (|free_third);
      free1_entry <= third_entry;
    end else begin
      free0_valid <= alloc_allowed && (|free_first);
      free0_entry <= first_entry;
      free1_valid <= alloc_allowed && (|free_second);
      free1_entry <= second_entry;
    end
  end

  // Register the completed entry and look up its successor a cycle later,
  // to keep the B response input away from the successor multiplexer. The
  // freed entry cannot be allocated again before the lookup.
  logic                  complete_valid_q;
  logic [ENTRY_BITS-1:0] complete_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_valid_q <= 1'b0;
      complete_entry_q <= '0;
    end else begin
      complete_valid_q <= bdone_valid || (|drop_pick);
      complete_entry_q <= bdone_valid ? bdone_entry : encode(drop_pick);
    end
  end

  // register the chain outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_hit <= 1'b0;
      chain_release_valid <= 1'b0;
      chain_release_bank <= '0;
      chain_release_entry <= '0;
    end else begin
      chain_hit <= |chain_match;
      chain_release_valid <= complete_valid_q && successor_valid_q[complete_entry_q];
      if (complete_valid_q && successor_valid_q[complete_entry_q]) begin
        {chain_release_bank, chain_release_entry} <= successor_q[complete_entry_q];
      end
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

  // check the entry protocol
  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert ((chain_match & (chain_match - 1'b1)) == '0) else $error("more than one chain tail hit");
      assert (!alloc_valid || !valid_q[alloc_entry]) else $error("allocation of busy entry %0d", alloc_entry);
      assert ((release_onehot & ~(valid_q & (pred_done_q | pred_onehot))) == '0) else $error("release before the predecessor result");
      assert (!pred_valid || valid_q[pred_entry]) else $error("predecessor result for free entry %0d", pred_entry);
      assert (!bdone_valid || (valid_q[bdone_entry] && granted_q[bdone_entry])) else $error("B response for entry %0d, which was not granted", bdone_entry);
      assert (!line_written || (valid_q[line_written_entry] && !written_q[line_written_entry])) else $error("data written to entry %0d twice or while free", line_written_entry);
    end
  end

endmodule
