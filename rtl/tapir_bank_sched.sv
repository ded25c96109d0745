// Bank SRAM port scheduler

module tapir_bank_sched (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              grant_valid,
  input  logic [tapir_pkg::ENTRY_BITS-1:0]   grant_entry,

  input  logic                              write_request,
  input  logic [tapir_pkg::ENTRY_BITS:0]     write_address,
  output logic                              write_grant,

  input  logic                              xlat_read_request,
  input  logic [tapir_pkg::ENTRY_BITS-1:0]   xlat_read_address,
  output logic                              xlat_read_grant,

  output logic                              sram_enable,
  output logic                              sram_write,
  output logic [tapir_pkg::ENTRY_BITS:0]     sram_address,

  output logic                              rf_read_enable,
  output logic [tapir_pkg::ENTRY_BITS-1:0]   rf_read_address,

  output logic                              read_valid,
  output logic                              read_word,
  output logic [tapir_pkg::ENTRY_BITS-1:0]   read_entry
);

  localparam int ENTRY_BITS = tapir_pkg::ENTRY_BITS;

  // read word 1 in the cycle after word 0
  logic                  second_q;
  logic [ENTRY_BITS-1:0] second_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_q <= 1'b0;
      second_entry_q <= '0;
    end else begin
      second_q <= grant_valid;
      if (grant_valid) begin
        second_entry_q <= grant_entry;
      end
    end
  end

  // commit reads first
  assign read_valid = grant_valid || second_q;
  assign read_word = second_q;
  assign read_entry = second_q ? second_entry_q : grant_entry;

  assign write_grant = write_request && !read_valid;
  assign sram_enable = read_valid || write_request;
  assign sram_write = write_grant;
  assign sram_address = read_valid ? {read_entry, read_word} : write_address;

  // arbitrate the register file read
  assign xlat_read_grant = xlat_read_request && !grant_valid;
  assign rf_read_enable = grant_valid || xlat_read_request;
  assign rf_read_address = grant_valid ? grant_entry : xlat_read_address;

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

  // check the grant spacing
  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(grant_valid && second_q)) else $error("commit reads overlap");
    end
  end

endmodule
