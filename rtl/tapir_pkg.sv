// Tapir-ROB shared definitions

package tapir_pkg;

  // sizing
  parameter int ENTRIES = 26;
  parameter int BANKS = 8;
  parameter int ENTRY_BITS = 5;
  parameter int DROP_COUNT_BITS = $clog2(ENTRIES + 1);
  parameter int BANK_BITS = 3;

  // line and field widths
  parameter int LINE_BITS = 512;
  parameter int WORD_BITS = 256;
  parameter int VLINE_BITS = 42;
  parameter int PLINE_BITS = 40;
  parameter int STREAM_BITS = 8;
  parameter int HASH_BITS = 12;
  parameter int ATTR_BITS = 6;
  parameter int CODE_BITS = 8;
  parameter int TAG_BITS = 1 + BANK_BITS + ENTRY_BITS;

  // link header fields
  parameter int HDR_LINE_LSB = 0;
  parameter int HDR_STREAM_LSB = 42;
  parameter int HDR_POISON = 50;

  // translation request fields
  parameter int XREQ_LINE_LSB = 0;
  parameter int XREQ_STREAM_LSB = 42;
  parameter int XREQ_TAG_LSB = 50;
  parameter int XREQ_REPLAY = 59;

  // translation response fields
  parameter int XRSP_TAG_LSB = 0;
  parameter int XRSP_FAULT = 9;
  parameter int XRSP_LINE_LSB = 10;
  parameter int XRSP_ATTR_LSB = 50;
  parameter int XRSP_CODE_LSB = 56;

  // commit pipeline depths, in cycles
  parameter int GRANT_TO_W = 6;
  parameter int RESPONSE_TO_GRANT = 4;

  // SEC-DED code of one interleaved half word
  parameter int HALF_WORD_BITS = WORD_BITS / 2;

  // The Hsiao (137,128) matrix takes all 84 columns of weight 3, then 44 of
  // weight 5: the nine rotations of five base patterns, less the last one.
  // Every row then has 52 or 53 ones.
  function automatic logic [8:0] base_pattern(input int index);
    case (index)
      0: base_pattern = 9'h01f;
      1: base_pattern = 9'h02f;
      2: base_pattern = 9'h037;
      3: base_pattern = 9'h03b;
      default: base_pattern = 9'h03d;
    endcase
  endfunction

  // column k of the matrix is bits [9k+8:9k]
  function automatic logic [9*HALF_WORD_BITS-1:0] check_columns();
    logic [8:0] pattern;
    int column;
    int weight;
    check_columns = '0;
    column = 0;
    for (int value = 0; value < 512; value++) begin
      weight = 0;
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        weight = weight + ((value >> bit_index) & 1);
      end
      if (weight == 3) begin
        check_columns[9*column +: 9] = 9'(value);
        column = column + 1;
      end
    end
    for (int k = 0; k < HALF_WORD_BITS - 84; k++) begin
      pattern = base_pattern(k / 9);
      for (int turn = 0; turn < k % 9; turn++) begin
        pattern = {pattern[7:0], pattern[8]};
      end
      check_columns[9*column +: 9] = pattern;
      column = column + 1;
    end
  endfunction

  // row r of the matrix is bits [128r+127:128r]
  function automatic logic [9*HALF_WORD_BITS-1:0] check_rows(input logic [9*HALF_WORD_BITS-1:0] columns);
    for (int row = 0; row < 9; row++) begin
      for (int column = 0; column < HALF_WORD_BITS; column++) begin
        check_rows[HALF_WORD_BITS*row + column] = columns[9*column + row];
      end
    end
  endfunction

  parameter logic [9*HALF_WORD_BITS-1:0] HSIAO_COLUMNS = check_columns();
  parameter logic [9*HALF_WORD_BITS-1:0] HSIAO_ROWS = check_rows(HSIAO_COLUMNS);

  // bank of a stream
  function automatic logic [BANK_BITS-1:0] stream_bank(input logic [STREAM_BITS-1:0] stream);
    stream_bank = stream[2:0] ^ stream[5:3] ^ {1'b0, stream[7:6]};
  endfunction

  // hazard hash of a virtual line address
  function automatic logic [HASH_BITS-1:0] line_hash(input logic [VLINE_BITS-1:0] line);
    line_hash = line[11:0] ^ line[23:12] ^ line[35:24] ^ {6'b0, line[41:36]};
  endfunction

endpackage
