// Bank write path

module tapir_bank_wpath #(
  parameter int ENTRIES = tapir_pkg::ENTRIES
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              wdata_valid,
  input  logic [tapir_pkg::ENTRY_BITS-1:0]   wdata_entry,
  input  logic                              wdata_word,
  input  logic [tapir_pkg::WORD_BITS-1:0]    wdata,

  input  logic                              inject_valid,
  input  logic [1:0]                        inject_mode,
  input  logic                              inject_word,

  input  logic [ENTRIES-1:0]                poison,

  output logic                              write_request,
  output logic [tapir_pkg::ENTRY_BITS:0]     write_address,
  output logic [tapir_pkg::WORD_BITS-1:0]    write_data,
  output logic [20:0]                       write_check,
  input  logic                              write_grant,

  output logic                              line_written,
  output logic [tapir_pkg::ENTRY_BITS-1:0]   line_written_entry,
  output logic                              wbuf_credit,
  output logic                              inject_armed
);

  localparam int ENTRY_BITS = tapir_pkg::ENTRY_BITS;
  localparam int WORD_BITS = tapir_pkg::WORD_BITS;
  localparam int HALF_BITS = WORD_BITS / 2;


  function automatic logic [8:0] check_bits(input logic [HALF_BITS-1:0] data);
    for (int row = 0; row < 9; row++) begin
      check_bits[row] = ^(data & tapir_pkg::HSIAO_ROWS[HALF_BITS*row +: HALF_BITS]);
    end
  endfunction

  // input line buffer
  logic                  fill_q;
  logic                  drain_q;
  logic                  drain_word_q;
  logic [1:0]            word_valid_q [2];
  logic [ENTRY_BITS-1:0] entry_q [2];
  logic [WORD_BITS-1:0]  word_q [2][2];
  logic                  line_start;

  assign write_request = word_valid_q[drain_q][drain_word_q];
  assign write_address = {entry_q[drain_q], drain_word_q};
  assign line_start = write_grant && !drain_word_q;
  assign line_written = write_grant && drain_word_q;
  assign line_written_entry = entry_q[drain_q];

  // fill and drain the slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= 1'b0;
      drain_q <= 1'b0;
      drain_word_q <= 1'b0;
      word_valid_q[0] <= '0;
      word_valid_q[1] <= '0;
      wbuf_credit <= 1'b0;
    end else begin
      if (wdata_valid) begin
        word_valid_q[fill_q][wdata_word] <= 1'b1;
        if (wdata_word) begin
          fill_q <= !fill_q;
        end
      end
      if (write_grant) begin
        word_valid_q[drain_q][drain_word_q] <= 1'b0;
        drain_word_q <= !drain_word_q;
        if (drain_word_q) begin
          drain_q <= !drain_q;
        end
      end
      wbuf_credit <= line_written;
    end
  end

  always_ff @(posedge clk) begin
    if (wdata_valid && !wdata_word) begin
      entry_q[fill_q] <= wdata_entry;
    end
  end

  // gate each buffer word
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar word = 0; word < 2; word++) begin : g_word
      logic                 word_clk;
      logic [WORD_BITS-1:0] buffer_q;

      tapir_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (wdata_valid && (fill_q == 1'(slot)) && (wdata_word == 1'(word))),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        buffer_q <= wdata;
      end

      assign word_q[slot][word] = buffer_q;
    end
  end

  // Arm error injection. The line whose word 0 is written next takes it,
  // so a line already half written is never split.
  logic       armed_q;
  logic [1:0] armed_mode_q;
  logic       armed_word_q;
  logic       active_q;
  logic [1:0] active_mode_q;
  logic       active_word_q;
  logic       flip_enable;
  logic [1:0] flip_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      armed_mode_q <= 2'd0;
      armed_word_q <= 1'b0;
      active_q <= 1'b0;
      active_mode_q <= 2'd0;
      active_word_q <= 1'b0;
    end else begin
      if (inject_valid) begin
        armed_q <= inject_mode != 2'd0;
        armed_mode_q <= inject_mode;
        armed_word_q <= inject_word;
      end else if (line_start) begin
        armed_q <= 1'b0;
      end
      if (line_start) begin
        active_q <= armed_q;
        active_mode_q <= armed_mode_q;
        active_word_q <= armed_word_q;
      end else if (line_written) begin
        active_q <= 1'b0;
      end
    end
  end

  assign inject_armed = armed_q;

  always_comb begin
    if (drain_word_q) begin
      flip_enable = active_q && active_word_q;
      flip_mode = active_mode_q;
    end else begin
      flip_enable = armed_q && !armed_word_q;
      flip_mode = armed_mode_q;
    end
  end

  // The check bits come from the clean word, so the injected flips read
  // back as errors.
  logic [WORD_BITS-1:0] clean_word;
  logic [HALF_BITS-1:0] even_bits;
  logic [HALF_BITS-1:0] odd_bits;
  logic [2:0]           flip;

  assign clean_word = word_q[drain_q][drain_word_q];

  always_comb begin
    for (int k = 0; k < HALF_BITS; k++) begin
      even_bits[k] = clean_word[2*k];
      odd_bits[k] = clean_word[2*k+1];
    end
  end

  assign write_check = {{3{poison[entry_q[drain_q]]}}, check_bits(odd_bits), check_bits(even_bits)};

  // Mode 1 flips bit 0, mode 2 bits 0 and 1, mode 3 bits 0 and 2.
  assign flip[0] = flip_enable;
  assign flip[1] = flip_enable && (flip_mode == 2'd2);
  assign flip[2] = flip_enable && (flip_mode == 2'd3);
  assign write_data = clean_word ^ {{(WORD_BITS-3){1'b0}}, flip};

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

  // check the buffer protocol
  always @(posedge clk) begin
    if (checks_armed && rst_n && wdata_valid) begin
      assert (!word_valid_q[fill_q][wdata_word]) else $error("input buffer word overwritten");
      assert (wdata_word || !word_valid_q[fill_q][1]) else $error("word 0 while the slot holds word 1");
      assert (!wdata_word || wdata_entry == entry_q[fill_q]) else $error("word 1 for entry %0d follows word 0 of another entry", wdata_entry);
    end
  end

endmodule
