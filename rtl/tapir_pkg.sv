// Tapir-ROB shared definitions

package tapir_pkg;

  // sizing
  parameter int ENTRIES = 32;
  parameter int BANKS = 8;
  parameter int ENTRY_BITS = 5;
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

  // bank of a stream
  function automatic logic [BANK_BITS-1:0] stream_bank(input logic [STREAM_BITS-1:0] stream);
    stream_bank = stream[2:0] ^ stream[5:3] ^ {1'b0, stream[7:6]};
  endfunction

  // hazard hash of a virtual line address
  function automatic logic [HASH_BITS-1:0] line_hash(input logic [VLINE_BITS-1:0] line);
    line_hash = line[11:0] ^ line[23:12] ^ line[35:24] ^ {6'b0, line[41:36]};
  endfunction

endpackage
