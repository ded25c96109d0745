// Data SRAM behavioural model

// Upsets that a testbench posts for words it is about to write. A posted
// word is stored with its flip bits inverted, in whichever bank writes it,
// so the bench needs no hierarchy names and runs unchanged on netlists.
package sram_upset_pkg;

  localparam int SLOTS = 128;

  bit           posted = 1'b0;
  int           used = 0;
  bit           pending [SLOTS];
  logic [255:0] word [SLOTS];
  logic [255:0] flips [SLOTS];

  // withdraw every posted upset
  function automatic void clear();
    for (int slot = 0; slot < SLOTS; slot++) begin
      pending[slot] = 1'b0;
    end
    used = 0;
    posted = 1'b0;
  endfunction

  // post an upset, or return 0 when the table is full
  function automatic bit post(input logic [255:0] data, input logic [255:0] bits);
    if (!posted) begin
      clear();
    end
    if (used == SLOTS) begin
      return 1'b0;
    end
    word[used] = data;
    flips[used] = bits;
    pending[used] = 1'b1;
    used = used + 1;
    posted = 1'b1;
    return 1'b1;
  endfunction

  // look up a word being written
  function automatic logic [255:0] upset(input logic [255:0] data);
    upset = '0;
    if (posted) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (pending[slot] && word[slot] == data) begin
          upset = flips[slot];
        end
      end
    end
  endfunction

endpackage

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // replace the word on a write, with any posted upset
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in ^ sram_upset_pkg::upset(wd_in);
    end
  end

  // register the word on a read
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
