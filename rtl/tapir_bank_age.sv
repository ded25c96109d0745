// Bank age matrix and oldest-ready picker

module tapir_bank_age #(
  parameter int ENTRIES = tapir_pkg::ENTRIES
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            alloc_valid,
  input  logic [tapir_pkg::ENTRY_BITS-1:0] alloc_entry,

  input  logic [ENTRIES-1:0]              ready,
  input  logic [ENTRIES-1:0]              faulted,

  input  logic                            commit_grant,
  output logic                            commit_req,
  output logic [tapir_pkg::ENTRY_BITS-1:0] pick_entry,
  output logic                            grant_valid,
  output logic [tapir_pkg::ENTRY_BITS-1:0] grant_entry,

  output logic                            fault_oldest_valid,
  output logic [tapir_pkg::ENTRY_BITS-1:0] fault_oldest_entry
);

  localparam int ENTRY_BITS = tapir_pkg::ENTRY_BITS;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // Only the upper triangle is stored: bit (i, j) with i < j is set when
  // entry j is older than entry i, and (j, i) is its complement.
  function automatic int pair_index(input int lower, input int upper);
    pair_index = lower * ENTRIES - lower * (lower + 1) / 2 + upper - lower - 1;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [ENTRIES-1:0] onehot);
    encode = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        encode = encode | ENTRY_BITS'(i);
      end
    end
  endfunction

  logic [PAIRS-1:0]   order_q;
  logic [ENTRIES-1:0] older [ENTRIES];
  logic [ENTRIES-1:0] ready_oldest;
  logic [ENTRIES-1:0] fault_oldest;

  // make the new entry younger than every other entry
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = 0; j < ENTRIES; j++) begin
          if (j > i && alloc_entry == ENTRY_BITS'(i)) begin
            order_q[pair_index(i, j)] <= 1'b1;
          end else if (j > i && alloc_entry == ENTRY_BITS'(j)) begin
            order_q[pair_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // expand the triangle into rows of older entries
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (j > i) begin
          older[i][j] = order_q[pair_index(i, j)];
        end else if (j < i) begin
          older[i][j] = !order_q[pair_index(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // pick the oldest requester of each kind
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      ready_oldest[i] = ready[i] && !(|(ready & older[i]));
      fault_oldest[i] = faulted[i] && !(|(faulted & older[i]));
    end
  end

  assign fault_oldest_valid = |faulted;
  assign fault_oldest_entry = encode(fault_oldest);

  // register the pick and request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_req <= 1'b0;
      pick_entry <= '0;
      grant_valid <= 1'b0;
      grant_entry <= '0;
    end else begin
      commit_req <= (|ready) && !commit_grant && !grant_valid;
      pick_entry <= encode(ready_oldest);
      grant_valid <= commit_grant;
      if (commit_grant) begin
        grant_entry <= pick_entry;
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

  // check the commit handshake
  always @(posedge clk) begin
    if (checks_armed && rst_n && commit_grant) begin
      assert (commit_req) else $error("commit grant without a commit request");
      assert (ready[pick_entry]) else $error("commit grant for entry %0d, which is not ready", pick_entry);
      assert (!grant_valid) else $error("commit grants in consecutive cycles");
    end
  end

endmodule
