// Register file and AXI4-Lite slave

module tapir_csr
  import tapir_pkg::*;
(
  input  logic clk,
  input  logic clk_csr,
  input  logic core_rst_n,
  input  logic config_rst_n,
  input  logic csr_rst_n,

  // AXI4-Lite slave
  input  logic csr_awvalid,
  output logic csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic csr_wvalid,
  output logic csr_wready,
  input  logic [31:0] csr_wdata,
  output logic csr_bvalid,
  input  logic csr_bready,
  output logic [1:0] csr_bresp,
  input  logic csr_arvalid,
  output logic csr_arready,
  input  logic [11:0] csr_araddr,
  output logic csr_rvalid,
  input  logic csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0] csr_rresp,
  output logic csr_irq,

  // events for the counters
  input  logic line_accepted,
  input  logic line_sent,
  input  logic [1:0] words_corrected,
  input  logic [1:0] words_poisoned,
  input  logic b_error,
  input  logic [1:0] lines_discarded,
  input  logic [BANKS-1:0][DROP_COUNT_BITS-1:0] drop_count,

  // bank state
  input  logic ingress_open,
  input  logic [BANKS-1:0] fault_valid,
  input  logic [BANKS-1:0][STREAM_BITS-1:0] fault_stream,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0] fault_entry,
  input  logic [BANKS-1:0][CODE_BITS-1:0] fault_code,
  input  logic [BANKS-1:0][VLINE_BITS-1:0] fault_line,
  input  logic [BANKS-1:0] inject_armed,

  // commands to the banks, one copy per bank
  output logic [BANKS-1:0] cmd_valid,
  output logic [BANKS-1:0] cmd_drop,
  output logic drop_notice,
  output logic [STREAM_BITS-1:0] drop_stream,
  output logic [BANKS-1:0] inject_valid,
  output logic [BANKS-1:0][1:0] inject_mode,
  output logic [BANKS-1:0] inject_word
);

  localparam logic [31:0] BLOCK_ID = 32'h5452_4F42;

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONFIG = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] ADDRESS_COMMAND = 10'h004;
  localparam logic [9:0] ADDRESS_INJECT = 10'h005;
  localparam logic [9:0] ADDRESS_LINES_IN = 10'h008;
  localparam logic [9:0] ADDRESS_LINES_OUT = 10'h009;
  localparam logic [9:0] ADDRESS_ECC_CORRECTED = 10'h00A;
  localparam logic [9:0] ADDRESS_ECC_POISONED = 10'h00B;
  localparam logic [9:0] ADDRESS_B_ERRORS = 10'h00C;
  localparam logic [9:0] ADDRESS_DROPPED = 10'h00D;

  // Clock cycles of clk_csr from a COMMAND or INJECT write to its response,
  // so that the bank shows the command's effect, and DROPPED its count,
  // before the response.
  localparam logic [2:0] COMMAND_DELAY = 3'd6;

  // counters on clk
  logic [31:0] lines_in_q;
  logic [31:0] lines_out_q;
  logic [31:0] ecc_corrected_q;
  logic [31:0] ecc_poisoned_q;
  logic [31:0] b_errors_q;
  logic [31:0] dropped_q;
  logic [BANKS-1:0][DROP_COUNT_BITS-1:0] drop_count_q;
  logic [1:0] discarded_q;
  logic [31:0] drop_total;

  // add the lines that the banks and the ingress discard
  always_comb begin
    drop_total = {30'b0, discarded_q};
    for (int bank = 0; bank < BANKS; bank++) begin
      drop_total = drop_total + 32'(drop_count_q[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drop_count_q <= '0;
      discarded_q <= '0;
      lines_in_q <= '0;
      lines_out_q <= '0;
      ecc_corrected_q <= '0;
      ecc_poisoned_q <= '0;
      b_errors_q <= '0;
      dropped_q <= '0;
    end else begin
      drop_count_q <= drop_count;
      discarded_q <= lines_discarded;
      lines_in_q <= lines_in_q + {31'b0, line_accepted};
      lines_out_q <= lines_out_q + {31'b0, line_sent};
      ecc_corrected_q <= ecc_corrected_q + {30'b0, words_corrected};
      ecc_poisoned_q <= ecc_poisoned_q + {30'b0, words_poisoned};
      b_errors_q <= b_errors_q + {31'b0, b_error};
      dropped_q <= dropped_q + drop_total;
    end
  end

  // bank state on clk
  logic [BANKS-1:0] fault_valid_q;
  logic [BANKS-1:0] inject_armed_q;
  logic ingress_open_q;

  always_ff @(posedge clk) begin
    fault_valid_q <= fault_valid;
    inject_armed_q <= inject_armed;
    ingress_open_q <= ingress_open;
  end

  // AXI4-Lite write
  logic aw_ready_q;
  logic w_ready_q;
  logic aw_full_q;
  logic w_full_q;
  logic [9:0] write_address_q;
  logic [8:0] write_data_q;
  logic b_valid_q;
  logic b_wait_q;
  logic [2:0] b_delay_q;
  logic write_fire;
  logic write_command;
  logic write_inject;
  logic [BANKS-1:0] irq_enable_q;

  // The ready flops rest high and the ports are gated by the reset, so an
  // access in the first cycle after the reset is taken.
  assign csr_awready = aw_ready_q && csr_rst_n;
  assign csr_wready = w_ready_q && csr_rst_n;
  assign csr_bvalid = b_valid_q && csr_rst_n;
  assign csr_bresp = 2'b00;

  assign write_fire = aw_full_q && w_full_q;
  assign write_command = write_fire && (write_address_q == ADDRESS_COMMAND);
  assign write_inject = write_fire && (write_address_q == ADDRESS_INJECT);

  always_ff @(posedge clk_csr) begin
    if (!csr_rst_n) begin
      aw_ready_q <= 1'b1;
      w_ready_q <= 1'b1;
      aw_full_q <= 1'b0;
      w_full_q <= 1'b0;
      b_valid_q <= 1'b0;
      b_wait_q <= 1'b0;
      b_delay_q <= '0;
      irq_enable_q <= '0;
    end else begin
      if (csr_awvalid && aw_ready_q) begin
        aw_ready_q <= 1'b0;
        aw_full_q <= 1'b1;
      end
      if (csr_wvalid && w_ready_q) begin
        w_ready_q <= 1'b0;
        w_full_q <= 1'b1;
      end

      // carry out the write
      if (write_fire) begin
        aw_full_q <= 1'b0;
        w_full_q <= 1'b0;
        if (write_address_q == ADDRESS_IRQ_ENABLE) begin
          irq_enable_q <= write_data_q[BANKS-1:0];
        end
        if (write_command || write_inject) begin
          b_wait_q <= 1'b1;
          b_delay_q <= COMMAND_DELAY;
        end else begin
          b_valid_q <= 1'b1;
        end
      end

      // hold a command's response until the bank has it
      if (b_wait_q) begin
        b_delay_q <= b_delay_q - 1'b1;
        if (b_delay_q == 3'd1) begin
          b_wait_q <= 1'b0;
          b_valid_q <= 1'b1;
        end
      end

      // free the slave after the response
      if (b_valid_q && csr_bready) begin
        b_valid_q <= 1'b0;
        aw_ready_q <= 1'b1;
        w_ready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_csr) begin
    if (csr_awvalid && aw_ready_q) begin
      write_address_q <= csr_awaddr[11:2];
    end
    if (csr_wvalid && w_ready_q) begin
      write_data_q <= csr_wdata[8:0];
    end
  end

  // command and injection requests
  logic command_pulse_q;
  logic [BANK_BITS-1:0] command_bank_q;
  logic command_drop_q;
  logic inject_pulse_q;
  logic [BANK_BITS-1:0] inject_bank_q;
  logic [1:0] inject_mode_q;
  logic inject_word_q;

  always_ff @(posedge clk_csr) begin
    if (!csr_rst_n) begin
      command_pulse_q <= 1'b0;
      command_bank_q <= '0;
      command_drop_q <= 1'b0;
      inject_pulse_q <= 1'b0;
      inject_bank_q <= '0;
      inject_mode_q <= 2'd0;
      inject_word_q <= 1'b0;
    end else begin
      command_pulse_q <= write_command;
      inject_pulse_q <= write_inject;
      if (write_command) begin
        command_bank_q <= write_data_q[BANK_BITS-1:0];
        command_drop_q <= write_data_q[8];
      end
      if (write_inject) begin
        inject_bank_q <= write_data_q[BANK_BITS-1:0];
        inject_mode_q <= write_data_q[5:4];
        inject_word_q <= write_data_q[8];
      end
    end
  end

  // retime the requests into clk
  // A clk_csr pulse lasts two clk cycles. Its rising edge gives exactly one
  // clk pulse, and the next write is at least two clk_csr cycles later.
  logic command_seen_q;
  logic inject_seen_q;
  logic command_edge;
  logic inject_edge;

  always_ff @(posedge clk) begin
    command_seen_q <= command_pulse_q;
    inject_seen_q <= inject_pulse_q;
  end

  assign command_edge = command_pulse_q && !command_seen_q;
  assign inject_edge = inject_pulse_q && !inject_seen_q;

  logic [BANKS-1:0] command_load;
  logic [BANKS-1:0] inject_load;

  // decode the target bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      command_load[bank] = command_edge && (command_bank_q == BANK_BITS'(bank)) && fault_valid[bank];
      inject_load[bank] = inject_edge && (inject_bank_q == BANK_BITS'(bank));
    end
  end

  // Send the command to the bank two cycles after the ingress hears of a
  // drop, so that the ingress can mark the lines of the stream that wait for
  // an entry, and the bank sees every line allocated before the marks.
  logic [BANKS-1:0] command_notice_q;
  logic [BANKS-1:0] command_next_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      command_notice_q <= '0;
      command_next_q <= '0;
      cmd_valid <= '0;
      drop_notice <= 1'b0;
    end else begin
      command_notice_q <= command_load;
      command_next_q <= command_notice_q;
      cmd_valid <= command_next_q;
      drop_notice <= (|command_load) && command_drop_q;
    end
  end

  always_ff @(posedge clk) begin
    if (command_edge) begin
      drop_stream <= fault_stream[command_bank_q];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (command_load[bank]) begin
        cmd_drop[bank] <= command_drop_q;
      end
    end
  end

  // The register-domain reset disarms injection in every bank by sending
  // mode 0 to all of them for as long as the reset lasts.
  // An injection requested during a core reset is held and sent in the
  // first cycle out of reset. The banks leave reset one cycle after this
  // logic, so the pulse reaches them out of reset.
  logic [BANKS-1:0] inject_pending_q;
  logic [BANKS-1:0] inject_resend_q;
  logic [BANKS-1:0] inject_resent_q;

  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      inject_valid <= '1;
      inject_mode <= '0;
      inject_word <= '0;
      inject_pending_q <= '0;
      inject_resend_q <= '0;
      inject_resent_q <= '0;
    end else begin
      inject_valid <= (inject_load | inject_pending_q) & {BANKS{core_rst_n}};
      inject_pending_q <= (inject_load | inject_pending_q) & {BANKS{!core_rst_n}};
      inject_resend_q <= inject_pending_q & {BANKS{core_rst_n}};
      inject_resent_q <= inject_resend_q;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (inject_load[bank]) begin
          inject_mode[bank] <= inject_mode_q;
          inject_word[bank] <= inject_word_q;
        end
      end
    end
  end

  // show a held injection as armed
  // A held request counts as armed until the bank's own flag reaches the
  // status copy, two cycles after the pulse, so STATUS never drops between.
  logic [BANKS-1:0] inject_held;
  logic [BANKS-1:0] armed_status;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      inject_held[bank] = (inject_pending_q[bank] || inject_resend_q[bank] || inject_resent_q[bank])
                          && (inject_mode[bank] != 2'd0);
    end
  end

  assign armed_status = inject_armed_q | inject_held;

  // copy the fault record of the bank being read, on clk
  // Each side of the die has its own copy, chosen from its four banks by a
  // one-hot select, so the far banks' outputs pass one AND-OR before a
  // register. The read takes the side by address.
  localparam int SIDES = 2;
  localparam int SIDE_BANKS = BANKS / SIDES;
  localparam int RECORD_BITS = 1 + STREAM_BITS + ENTRY_BITS + CODE_BITS + VLINE_BITS;

  logic [9:0] read_address_q;
  logic [BANK_BITS-1:0] read_bank;
  logic [SIDE_BANKS-1:0] read_select;
  logic [BANKS-1:0][RECORD_BITS-1:0] fault_record;
  logic [SIDES-1:0][RECORD_BITS-1:0] side_record;
  logic [SIDES-1:0][RECORD_BITS-1:0] side_record_q;
  logic record_valid;
  logic [STREAM_BITS-1:0] record_stream;
  logic [ENTRY_BITS-1:0] record_entry;
  logic [CODE_BITS-1:0] record_code;
  logic [VLINE_BITS-1:0] record_line;

  // FAULT_INFO of bank b is at word 0x10 + 4b
  assign read_bank = {!read_address_q[4], read_address_q[3:2]};

  always_comb begin
    for (int bank = 0; bank < SIDE_BANKS; bank++) begin
      read_select[bank] = (read_bank[BANK_BITS-2:0] == (BANK_BITS-1)'(bank));
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      fault_record[bank] = {fault_valid[bank], fault_stream[bank], fault_entry[bank],
                            fault_code[bank], fault_line[bank]};
    end
  end

  always_comb begin
    for (int side = 0; side < SIDES; side++) begin
      side_record[side] = '0;
      for (int bank = 0; bank < SIDE_BANKS; bank++) begin
        side_record[side] = side_record[side]
                            | ({RECORD_BITS{read_select[bank]}} & fault_record[side*SIDE_BANKS + bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    side_record_q <= side_record;
  end

  assign {record_valid, record_stream, record_entry, record_code, record_line}
         = side_record_q[read_bank[BANK_BITS-1]];

  // AXI4-Lite read
  logic ar_ready_q;
  logic read_wait_q;
  logic r_valid_q;
  logic [31:0] read_data;

  assign csr_arready = ar_ready_q && csr_rst_n;
  assign csr_rvalid = r_valid_q && csr_rst_n;
  assign csr_rresp = 2'b00;

  always_comb begin
    read_data = '0;
    if ((read_address_q[9:6] == 4'd0) && (read_address_q[5:4] != 2'd0) && (read_address_q[5:4] != 2'd3)) begin
      case (read_address_q[1:0])
        2'd0: read_data = {record_valid, 7'b0, record_code, 3'b0, record_entry, record_stream};
        2'd1: read_data = record_line[31:0];
        2'd2: read_data = {22'b0, record_line[VLINE_BITS-1:32]};
        default: read_data = '0;
      endcase
    end else begin
      case (read_address_q)
        ADDRESS_ID: read_data = BLOCK_ID;
        ADDRESS_CONFIG: read_data = {16'b0, 8'(BANKS), 8'(ENTRIES)};
        ADDRESS_STATUS: read_data = {8'b0, armed_status, 7'b0, ingress_open_q, fault_valid_q};
        ADDRESS_IRQ_ENABLE: read_data = {24'b0, irq_enable_q};
        ADDRESS_LINES_IN: read_data = lines_in_q;
        ADDRESS_LINES_OUT: read_data = lines_out_q;
        ADDRESS_ECC_CORRECTED: read_data = ecc_corrected_q;
        ADDRESS_ECC_POISONED: read_data = ecc_poisoned_q;
        ADDRESS_B_ERRORS: read_data = b_errors_q;
        ADDRESS_DROPPED: read_data = dropped_q;
        default: read_data = '0;
      endcase
    end
  end

  // The data is taken one cycle after the address, so the clk copy of the
  // fault record has followed the new address.
  always_ff @(posedge clk_csr) begin
    if (!csr_rst_n) begin
      ar_ready_q <= 1'b1;
      read_wait_q <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      if (csr_arvalid && ar_ready_q) begin
        ar_ready_q <= 1'b0;
        read_wait_q <= 1'b1;
      end
      if (read_wait_q) begin
        read_wait_q <= 1'b0;
        r_valid_q <= 1'b1;
      end
      if (r_valid_q && csr_rready) begin
        r_valid_q <= 1'b0;
        ar_ready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_csr) begin
    if (csr_arvalid && ar_ready_q) begin
      read_address_q <= csr_araddr[11:2];
    end
    if (read_wait_q) begin
      csr_rdata <= read_data;
    end
  end

  // interrupt
  always_ff @(posedge clk_csr) begin
    if (!csr_rst_n) begin
      csr_irq <= 1'b0;
    end else begin
      csr_irq <= |(fault_valid_q & irq_enable_q);
    end
  end

endmodule
