// B routing and hash-chain links

module tapir_bresp
  import tapir_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic epoch,
  input  logic ingress_open,

  // AXI write response
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [TAG_BITS-1:0] axi_bid,
  input  logic [1:0] axi_bresp,

  // completions to the banks
  output logic [BANKS-1:0] bdone_valid,
  output logic [BANKS-1:0][ENTRY_BITS-1:0] bdone_entry,

  // hash broadcast and hits
  input  logic broadcast_valid,
  input  logic [BANK_BITS-1:0] broadcast_bank,
  input  logic [ENTRY_BITS-1:0] broadcast_entry,
  input  logic [BANKS-1:0] chain_hit,
  output logic [BANKS-1:0] pred_valid,
  output logic [BANKS-1:0][ENTRY_BITS-1:0] pred_entry,
  output logic [BANKS-1:0] pred_hit,

  // releases between banks
  input  logic [BANKS-1:0] chain_release_valid,
  input  logic [BANKS-1:0][BANK_BITS-1:0] chain_release_bank,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0] chain_release_entry,
  output logic [BANKS-1:0][BANKS-1:0] release_valid,
  output logic [BANKS-1:0][BANKS*ENTRY_BITS-1:0] release_entry,

  output logic b_error
);

  localparam int SIDES = 2;
  localparam int SIDE_BANKS = BANKS / SIDES;

  logic b_fire;
  logic b_current;
  logic [BANK_BITS-1:0] b_bank;

  // B responses are taken whenever the core is out of reset
  assign axi_bready = core_rst_n;
  assign b_fire = axi_bvalid && core_rst_n;

  // B decode
  // As with translation responses, only the current epoch reaches a bank,
  // and nothing while the guard drains.
  assign b_current = b_fire && ingress_open && (axi_bid[TAG_BITS-1] == epoch);
  assign b_bank = axi_bid[ENTRY_BITS +: BANK_BITS];

  logic [BANKS-1:0] bdone_load;

  // decode the completing bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bdone_load[bank] = b_current && (b_bank == BANK_BITS'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bdone_valid <= '0;
      b_error <= 1'b0;
    end else begin
      bdone_valid <= bdone_load;
      b_error <= b_fire && axi_bresp[1];
    end
  end

  // copy the entry for each bank
  // A bank reads it only with its bdone_valid, so it loads in every cycle,
  // straight from the port. The copies share one D input, so each is kept.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bdone
    logic [ENTRY_BITS-1:0] entry_q;

    (* keep *) always_ff @(posedge clk) begin
      entry_q <= axi_bid[ENTRY_BITS-1:0];
    end

    assign bdone_entry[bank] = entry_q;
  end

  // hits for the new line
  logic hit_valid_q;
  logic [BANK_BITS-1:0] hit_bank_q;
  logic [ENTRY_BITS-1:0] hit_entry_q;
  logic [BANKS-1:0] pred_load;

  // decode the new line's bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      pred_load[bank] = hit_valid_q && (hit_bank_q == BANK_BITS'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hit_valid_q <= 1'b0;
      pred_valid <= '0;
    end else begin
      hit_valid_q <= broadcast_valid;
      pred_valid <= pred_load;
    end
  end

  always_ff @(posedge clk) begin
    hit_bank_q <= broadcast_bank;
    hit_entry_q <= broadcast_entry;
  end

  // copy the entry for the new line's bank
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (pred_load[bank]) begin
        pred_entry[bank] <= hit_entry_q;
      end
    end
  end

  // collect the hits, one copy for each side
  // A bank reads pred_hit only with its pred_valid, so the copies load in
  // every cycle and the bank outputs pass a single OR.
  logic [SIDES-1:0] pred_hit_q;

  for (genvar side = 0; side < SIDES; side++) begin : g_hit
    (* keep *) always_ff @(posedge clk) begin
      pred_hit_q[side] <= |chain_hit;
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      pred_hit[bank] = pred_hit_q[bank / SIDE_BANKS];
    end
  end

  // source banks whose release names this target bank
  function automatic logic [BANKS-1:0] released_to(input logic [BANK_BITS-1:0] target);
    for (int source = 0; source < BANKS; source++) begin
      released_to[source] = (chain_release_bank[source] == target);
    end
  endfunction

  // route releases to the successor's bank
  logic [BANKS-1:0][BANKS-1:0] release_load;

  always_comb begin
    for (int target = 0; target < BANKS; target++) begin
      release_load[target] = chain_release_valid & released_to(BANK_BITS'(target));
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      release_valid <= '0;
    end else begin
      release_valid <= release_load;
    end
  end

  // copy the source entries for each side
  // A bank reads a slot only with its release_valid bit, so the copies load
  // in every cycle, straight from the bank outputs.
  logic [SIDES-1:0][BANKS*ENTRY_BITS-1:0] release_entry_q;

  for (genvar side = 0; side < SIDES; side++) begin : g_release
    (* keep *) always_ff @(posedge clk) begin
      release_entry_q[side] <= chain_release_entry;
    end
  end

  always_comb begin
    for (int target = 0; target < BANKS; target++) begin
      release_entry[target] = release_entry_q[target / SIDE_BANKS];
    end
  end

endmodule
