// Translation arbiter and response router

module tapir_xlat_arb
  import tapir_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic epoch,
  input  logic ingress_open,

  // bank requests
  input  logic [BANKS-1:0] xreq_valid,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0] xreq_entry,
  input  logic [BANKS-1:0][STREAM_BITS-1:0] xreq_stream,
  input  logic [BANKS-1:0][VLINE_BITS-1:0] xreq_line,
  input  logic [BANKS-1:0] xreq_replay,
  output logic [BANKS-1:0] xreq_credit,

  // translation port
  output logic xlat_req_valid,
  input  logic xlat_req_ready,
  output logic [71:0] xlat_req,
  input  logic xlat_rsp_valid,
  input  logic [63:0] xlat_rsp,

  // responses to the banks, one copy per bank
  output logic [BANKS-1:0] xrsp_valid,
  output logic [BANKS-1:0][ENTRY_BITS-1:0] xrsp_entry,
  output logic [BANKS-1:0] xrsp_fault,
  output logic [BANKS-1:0][CODE_BITS-1:0] xrsp_code,
  output logic [BANKS-1:0][PLINE_BITS-1:0] xrsp_line,
  output logic [BANKS-1:0][ATTR_BITS-1:0] xrsp_attr
);

  localparam int SLOTS = 2;
  localparam int RECORD_BITS = 1 + STREAM_BITS + VLINE_BITS + ENTRY_BITS;
  localparam int REQUEST_BITS = XREQ_REPLAY + 1;

  // lowest set bit
  function automatic logic [BANKS-1:0] first_set(input logic [BANKS-1:0] request);
    logic [BANKS-1:0] lower;
    lower[0] = 1'b0;
    for (int bit_index = 1; bit_index < BANKS; bit_index++) begin
      lower[bit_index] = lower[bit_index-1] || request[bit_index-1];
    end
    first_set = request & ~lower;
  endfunction

  // oldest request of each bank
  logic [BANKS-1:0][RECORD_BITS-1:0] head_record;

  // banks after a one-hot bank
  function automatic logic [BANKS-1:0] banks_after(input logic [BANKS-1:0] onehot);
    banks_after[0] = 1'b0;
    for (int bank = 1; bank < BANKS; bank++) begin
      banks_after[bank] = banks_after[bank-1] || onehot[bank-1];
    end
  endfunction

  // output register
  logic request_valid_q;
  logic [REQUEST_BITS-1:0] request_q;
  logic [BANKS-1:0] after_q;
  logic [BANKS-1:0] after_if_taken;
  logic [BANKS-1:0] after_if_held;

  logic [BANKS-1:0] waiting;
  logic [BANKS-1:0] above;
  logic [BANKS-1:0] winner;
  logic [BANK_BITS-1:0] winner_bank;
  logic [RECORD_BITS-1:0] winner_record;
  logic request_load;
  logic request_fill;
  logic [BANKS-1:0] pop;

  // round robin from the bank after the last winner
  always_comb begin
    above = waiting & after_q;
    winner = (|above) ? first_set(above) : first_set(waiting);
    winner_bank = '0;
    winner_record = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      winner_bank = winner_bank | ({BANK_BITS{winner[bank]}} & BANK_BITS'(bank));
      winner_record = winner_record | ({RECORD_BITS{winner[bank]}} & head_record[bank]);
    end
  end

  // The output register reloads in the cycle that its request is taken, so
  // a request can leave in every cycle while xlat_req_ready is high. The
  // fill and the next round-robin mask are formed for both values of
  // xlat_req_ready, which arrives late from the port and only picks one.
  assign request_load = !request_valid_q || xlat_req_ready;
  assign request_fill = xlat_req_ready ? (|waiting) : (!request_valid_q && (|waiting));
  assign pop = request_load ? winner : '0;
  assign after_if_taken = (|waiting) ? banks_after(winner) : after_q;
  assign after_if_held = (!request_valid_q && (|waiting)) ? banks_after(winner) : after_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_valid_q <= 1'b0;
      after_q <= banks_after(BANKS'(1));
      xreq_credit <= '0;
    end else begin
      if (request_load) begin
        request_valid_q <= |waiting;
      end
      after_q <= xlat_req_ready ? after_if_taken : after_if_held;
      xreq_credit <= pop;
    end
  end

  logic request_clk;

  tapir_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (request_fill),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // request fields
  always_ff @(posedge request_clk) begin
    request_q[XREQ_LINE_LSB +: VLINE_BITS] <= winner_record[VLINE_BITS-1:0];
    request_q[XREQ_STREAM_LSB +: STREAM_BITS] <= winner_record[VLINE_BITS +: STREAM_BITS];
    request_q[XREQ_TAG_LSB +: TAG_BITS] <= {epoch, winner_bank,
                                            winner_record[VLINE_BITS + STREAM_BITS +: ENTRY_BITS]};
    request_q[XREQ_REPLAY] <= winner_record[RECORD_BITS-1];
  end

  assign xlat_req_valid = request_valid_q && core_rst_n;
  assign xlat_req = {{(72 - REQUEST_BITS){1'b0}}, request_q};

  // two request slots per bank, in arrival order
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [SLOTS-1:0] valid_q;
    logic write_slot_q;
    logic read_slot_q;
    logic [SLOTS-1:0][RECORD_BITS-1:0] record;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        valid_q <= '0;
        write_slot_q <= 1'b0;
        read_slot_q <= 1'b0;
      end else begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (xreq_valid[bank] && (write_slot_q == slot[0])) begin
            valid_q[slot] <= 1'b1;
          end else if (pop[bank] && (read_slot_q == slot[0])) begin
            valid_q[slot] <= 1'b0;
          end
        end
        if (xreq_valid[bank]) begin
          write_slot_q <= !write_slot_q;
        end
        if (pop[bank]) begin
          read_slot_q <= !read_slot_q;
        end
      end
    end

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic slot_clk;
      logic [RECORD_BITS-1:0] record_q;

      tapir_clock_gate u_gate (
        .clk         (clk),
        .enable      (xreq_valid[bank] && (write_slot_q == 1'(slot))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        record_q <= {xreq_replay[bank], xreq_entry[bank], xreq_stream[bank], xreq_line[bank]};
      end

      assign record[slot] = record_q;
    end

    // The slots fill and drain in turn, so the read slot holds a request
    // whenever either slot does.
    assign waiting[bank] = |valid_q;
    assign head_record[bank] = record[read_slot_q];
  end

  // response decode
  // Only responses of the current epoch reach a bank, and none while the
  // guard drains the epoch before it, because every answer then is old.
  logic response_current;
  logic [BANK_BITS-1:0] response_bank;

  assign response_current = xlat_rsp_valid && ingress_open
                            && (xlat_rsp[XRSP_TAG_LSB + TAG_BITS - 1] == epoch);
  assign response_bank = xlat_rsp[XRSP_TAG_LSB + ENTRY_BITS +: BANK_BITS];

  logic [BANKS-1:0] response_load;

  // decode the responding bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      response_load[bank] = response_current && (response_bank == BANK_BITS'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      xrsp_valid <= '0;
    end else begin
      xrsp_valid <= response_load;
    end
  end

  // copy the response fields for each side of the die
  // A bank reads them only with its xrsp_valid, so the copies load on every
  // response and only the valid bits wait for the bank decode. The copies
  // share one D input, so each is kept.
  localparam int SIDES = 2;
  localparam int SIDE_BANKS = BANKS / SIDES;

  logic [SIDES-1:0][ENTRY_BITS-1:0] response_entry;
  logic [SIDES-1:0] response_fault;
  logic [SIDES-1:0][PLINE_BITS-1:0] response_line;
  logic [SIDES-1:0][ATTR_BITS-1:0] response_attr;
  logic [SIDES-1:0][CODE_BITS-1:0] response_code;

  for (genvar side = 0; side < SIDES; side++) begin : g_response
    logic response_clk;
    logic [ENTRY_BITS-1:0] entry_q;
    logic fault_q;
    logic [PLINE_BITS-1:0] line_q;
    logic [ATTR_BITS-1:0] attr_q;
    logic [CODE_BITS-1:0] code_q;

    tapir_clock_gate u_gate (
      .clk         (clk),
      .enable      (xlat_rsp_valid),
      .test_enable (scan_en),
      .gated_clk   (response_clk)
    );

    (* keep *) always_ff @(posedge response_clk) begin
      entry_q <= xlat_rsp[XRSP_TAG_LSB +: ENTRY_BITS];
      fault_q <= xlat_rsp[XRSP_FAULT];
      line_q <= xlat_rsp[XRSP_LINE_LSB +: PLINE_BITS];
      attr_q <= xlat_rsp[XRSP_ATTR_LSB +: ATTR_BITS];
      code_q <= xlat_rsp[XRSP_CODE_LSB +: CODE_BITS];
    end

    assign response_entry[side] = entry_q;
    assign response_fault[side] = fault_q;
    assign response_line[side] = line_q;
    assign response_attr[side] = attr_q;
    assign response_code[side] = code_q;
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      xrsp_entry[bank] = response_entry[bank / SIDE_BANKS];
      xrsp_fault[bank] = response_fault[bank / SIDE_BANKS];
      xrsp_line[bank] = response_line[bank / SIDE_BANKS];
      xrsp_attr[bank] = response_attr[bank / SIDE_BANKS];
      xrsp_code[bank] = response_code[bank / SIDE_BANKS];
    end
  end

endmodule
