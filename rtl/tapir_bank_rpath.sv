// Bank commit read path

module tapir_bank_rpath (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              read_valid,
  input  logic                              read_word,
  input  logic [tapir_pkg::ENTRY_BITS-1:0]   read_entry,

  input  logic [tapir_pkg::WORD_BITS-1:0]    data_in,
  input  logic [20:0]                       check_in,
  input  logic [45:0]                       address_in,

  output logic                              cw_valid,
  output logic                              cw_word,
  output logic [tapir_pkg::WORD_BITS-1:0]    cw_data,
  output logic                              cw_poison,
  output logic                              cw_corrected,
  output logic                              cw_uncorrectable,
  output logic [tapir_pkg::ENTRY_BITS-1:0]   cw_entry,
  output logic [tapir_pkg::PLINE_BITS-1:0]   cw_line,
  output logic [tapir_pkg::ATTR_BITS-1:0]    cw_attr
);

  localparam int ENTRY_BITS = tapir_pkg::ENTRY_BITS;
  localparam int WORD_BITS = tapir_pkg::WORD_BITS;
  localparam int HALF_BITS = WORD_BITS / 2;
  localparam int PLINE_BITS = tapir_pkg::PLINE_BITS;
  localparam int ATTR_BITS = tapir_pkg::ATTR_BITS;


  function automatic logic [8:0] syndrome(input logic [HALF_BITS-1:0] data, input logic [8:0] check);
    for (int row = 0; row < 9; row++) begin
      syndrome[row] = (^(data & tapir_pkg::HSIAO_ROWS[HALF_BITS*row +: HALF_BITS])) ^ check[row];
    end
  endfunction

  // decode the error position
  function automatic logic [HALF_BITS-1:0] error_bits(input logic [8:0] value);
    for (int column = 0; column < HALF_BITS; column++) begin
      error_bits[column] = value == tapir_pkg::HSIAO_COLUMNS[9*column +: 9];
    end
  endfunction

  function automatic logic single_bit(input logic [8:0] value);
    single_bit = (value != 9'd0) && ((value & (value - 9'd1)) == 9'd0);
  endfunction

  // track the SRAM read
  logic                  fetch_valid_q;
  logic                  fetch_word_q;
  logic [ENTRY_BITS-1:0] fetch_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
      fetch_word_q <= 1'b0;
      fetch_entry_q <= '0;
    end else begin
      fetch_valid_q <= read_valid;
      fetch_word_q <= read_word;
      fetch_entry_q <= read_entry;
    end
  end

  // register syndromes and poison vote
  logic [HALF_BITS-1:0] fetch_even;
  logic [HALF_BITS-1:0] fetch_odd;

  always_comb begin
    for (int k = 0; k < HALF_BITS; k++) begin
      fetch_even[k] = data_in[2*k];
      fetch_odd[k] = data_in[2*k+1];
    end
  end

  logic                  check_valid_q;
  logic                  check_word_q;
  logic [ENTRY_BITS-1:0] check_entry_q;
  logic [8:0]            even_syndrome_q;
  logic [8:0]            odd_syndrome_q;
  logic                  poison_q;
  logic [WORD_BITS-1:0]  data_q;
  logic [45:0]           address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid_q <= 1'b0;
      check_word_q <= 1'b0;
      check_entry_q <= '0;
      even_syndrome_q <= '0;
      odd_syndrome_q <= '0;
      poison_q <= 1'b0;
    end else begin
      check_valid_q <= fetch_valid_q;
      if (fetch_valid_q) begin
        check_word_q <= fetch_word_q;
        check_entry_q <= fetch_entry_q;
        even_syndrome_q <= syndrome(fetch_even, check_in[8:0]);
        odd_syndrome_q <= syndrome(fetch_odd, check_in[17:9]);
        poison_q <= (check_in[18] && check_in[19]) || (check_in[18] && check_in[20]) || (check_in[19] && check_in[20]);
      end
    end
  end

  // gate the stage registers
  logic data_clk;
  logic address_clk;

  tapir_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (fetch_valid_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= data_in;
  end

  tapir_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (fetch_valid_q && !fetch_word_q),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_q <= address_in;
  end

  // correct and classify
  logic [HALF_BITS-1:0] even_errors;
  logic [HALF_BITS-1:0] odd_errors;
  logic [WORD_BITS-1:0] error_mask;
  logic                 even_check_error;
  logic                 odd_check_error;
  logic                 even_corrected;
  logic                 odd_corrected;
  logic                 even_uncorrectable;
  logic                 odd_uncorrectable;

  assign even_errors = error_bits(even_syndrome_q);
  assign odd_errors = error_bits(odd_syndrome_q);

  always_comb begin
    for (int k = 0; k < HALF_BITS; k++) begin
      error_mask[2*k] = even_errors[k];
      error_mask[2*k+1] = odd_errors[k];
    end
  end

  // A syndrome of weight one points at a check bit, so the data is clean.
  assign even_check_error = single_bit(even_syndrome_q);
  assign odd_check_error = single_bit(odd_syndrome_q);
  assign even_corrected = (|even_errors) || even_check_error;
  assign odd_corrected = (|odd_errors) || odd_check_error;
  assign even_uncorrectable = (|even_syndrome_q) && !even_corrected;
  assign odd_uncorrectable = (|odd_syndrome_q) && !odd_corrected;

  // register the bank output
  logic cw_clk;

  tapir_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (check_valid_q),
    .test_enable (scan_en),
    .gated_clk   (cw_clk)
  );

  // The address stage holds word 0's row through word 1, so it is
  // loaded with both words.
  always_ff @(posedge cw_clk) begin
    cw_data <= data_q ^ error_mask;
    cw_line <= address_q[PLINE_BITS-1:0];
    cw_attr <= address_q[PLINE_BITS +: ATTR_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_valid <= 1'b0;
      cw_word <= 1'b0;
      cw_poison <= 1'b0;
      cw_corrected <= 1'b0;
      cw_uncorrectable <= 1'b0;
      cw_entry <= '0;
    end else begin
      cw_valid <= check_valid_q;
      if (check_valid_q) begin
        cw_word <= check_word_q;
        cw_corrected <= even_corrected || odd_corrected;
        cw_uncorrectable <= even_uncorrectable || odd_uncorrectable;
        cw_poison <= even_uncorrectable || odd_uncorrectable || poison_q;
        cw_entry <= check_entry_q;
      end
    end
  end

endmodule
