// Tapir-ROB reference model

package tapir_ref_pkg;

  localparam int BANKS = 8;
  localparam logic [31:0] BLOCK_ID = 32'h5452_4F42;

  // Slack between two lines becoming ready, in cycles, beyond which the
  // older one must commit first. It covers the different path delays of a
  // translation response, a B response and a stream clear into the bank.
  localparam longint AGE_MARGIN = 8;

  // Cycles from a B response until its entry is surely offered again.
  localparam longint FREE_MARGIN = 8;

  // Cycles from a fault on xlat_rsp, or from a COMMAND write handshake,
  // until the bank surely holds it when it picks the next record.
  localparam longint RECORD_MARGIN = 8;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_COMMAND = 12'h010;
  localparam logic [11:0] REG_INJECT = 12'h014;
  localparam logic [11:0] REG_LINES_IN = 12'h020;
  localparam logic [11:0] REG_LINES_OUT = 12'h024;
  localparam logic [11:0] REG_ECC_CORRECTED = 12'h028;
  localparam logic [11:0] REG_ECC_POISONED = 12'h02C;
  localparam logic [11:0] REG_B_ERRORS = 12'h030;
  localparam logic [11:0] REG_DROPPED = 12'h034;
  localparam logic [11:0] REG_FAULT_INFO = 12'h040;
  localparam logic [11:0] REG_FAULT_LINE_LO = 12'h044;
  localparam logic [11:0] REG_FAULT_LINE_HI = 12'h048;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_EXOKAY = 2'd1;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  typedef enum int {
    LINE_LIVE,
    LINE_DONE,
    LINE_DROPPED,
    LINE_DISCARDED
  } line_state_e;

  typedef struct {
    int unsigned lines_in;
    int unsigned lines_out;
    int unsigned ecc_corrected;
    int unsigned ecc_poisoned;
    int unsigned b_errors;
    int unsigned dropped;
  } counters_t;

  // fault record as read from the registers
  typedef struct {
    bit valid;
    logic [7:0] stream;
    logic [4:0] entry;
    logic [7:0] code;
    logic [41:0] vline;
  } record_t;

  function automatic int stream_bank(input logic [7:0] stream);
    logic [2:0] bank;
    bank = stream[2:0] ^ stream[5:3] ^ {1'b0, stream[7:6]};
    return int'(bank);
  endfunction

  // one of 32 streams that steer to a bank
  function automatic logic [7:0] bank_stream(input int bank, input int variant);
    logic [7:0] stream;
    logic [4:0] pick;
    pick = variant[4:0];
    stream[7:6] = pick[1:0];
    stream[5:3] = pick[4:2];
    stream[2:0] = 3'(bank) ^ stream[5:3] ^ {1'b0, stream[7:6]};
    return stream;
  endfunction

  function automatic logic [11:0] line_hash(input logic [41:0] line);
    return line[11:0] ^ line[23:12] ^ line[35:24] ^ {6'b0, line[41:36]};
  endfunction

  // address map of the translation model
  function automatic logic [39:0] phys_line(input logic [41:0] vline);
    logic [39:0] swapped;
    swapped = {vline[19:0], vline[39:20]};
    return swapped ^ {vline[41:40], 38'b0} ^ 40'hC3_5A96_1E0F;
  endfunction

  function automatic logic [5:0] line_attr(input logic [41:0] vline);
    return vline[5:0] ^ vline[11:6] ^ vline[17:12] ^ 6'h15;
  endfunction

  function automatic logic [31:0] mix32(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] x;
    x = a * 32'h9E37_79B1 + b * 32'h85EB_CA77 + 32'h1234_5677;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  // Line data carries its own sequence number in bits [95:64], away from
  // the bits that error injection flips, so every W beat names its line.
  function automatic logic [511:0] line_data(input int unsigned seq);
    logic [511:0] data;
    for (int i = 0; i < 16; i++) begin
      data[32*i +: 32] = mix32(seq, i);
    end
    data[95:64] = seq;
    return data;
  endfunction

  // data as read after error injection
  function automatic logic [511:0] flip_bits(input logic [511:0] data, input int mode, input int word);
    logic [511:0] flipped;
    int base;
    flipped = data;
    base = 256 * word;
    if (mode != 0) begin
      flipped[base] = ~flipped[base];
    end
    if (mode == 2) begin
      flipped[base + 1] = ~flipped[base + 1];
    end
    if (mode == 3) begin
      flipped[base + 2] = ~flipped[base + 2];
    end
    return flipped;
  endfunction

  // Classify the upsets of one 256-bit word as clean (0), corrected (1) or
  // poisoned (2). Each of its two codewords takes at most two upsets.
  function automatic int upset_outcome(input logic [255:0] flips);
    int even_count;
    int odd_count;
    even_count = 0;
    odd_count = 0;
    for (int k = 0; k < 128; k++) begin
      even_count += int'(flips[2*k]);
      odd_count += int'(flips[2*k+1]);
    end
    if (even_count > 1 || odd_count > 1) begin
      return 2;
    end
    if (even_count == 1 || odd_count == 1) begin
      return 1;
    end
    return 0;
  endfunction

  // one line as the model sees it
  class tapir_line;
    int unsigned seq;
    logic [7:0] stream;
    logic [41:0] vline;
    bit poison;
    int bank;
    logic [11:0] hash;
    bit epoch;
    int generation;
    longint accept_cycle;
    line_state_e state;
    bit requested;
    logic [8:0] tag;
    bit xlat_outstanding;
    int requests;
    bit translated;
    longint translated_cycle;
    bit faulted;
    logic [7:0] code;
    longint fault_cycle;
    bit replay_due;
    bit replay_may;
    bit drop_may;
    bit drop_read;
    bit counter_ambiguous;
    bit presented;
    longint present_cycle;
    bit w_done;
    bit b_done;
    longint b_cycle;
    int inject_mode;
    int inject_word;
    logic [511:0] upset_flips;
    int stream_previous;
    int hash_previous;
    longint stream_ready;

    function new(int unsigned seq, logic [7:0] stream, logic [41:0] vline, bit poison, bit epoch,
                 int generation, longint cycle);
      this.seq = seq;
      this.stream = stream;
      this.vline = vline;
      this.poison = poison;
      this.bank = stream_bank(stream);
      this.hash = line_hash(vline);
      this.epoch = epoch;
      this.generation = generation;
      this.accept_cycle = cycle;
      this.state = LINE_LIVE;
      this.requested = 0;
      this.tag = '0;
      this.xlat_outstanding = 0;
      this.requests = 0;
      this.translated = 0;
      this.translated_cycle = 0;
      this.faulted = 0;
      this.code = '0;
      this.fault_cycle = 0;
      this.replay_due = 0;
      this.replay_may = 0;
      this.drop_may = 0;
      this.drop_read = 0;
      this.counter_ambiguous = 0;
      this.presented = 0;
      this.present_cycle = 0;
      this.w_done = 0;
      this.b_done = 0;
      this.b_cycle = 0;
      this.inject_mode = 0;
      this.inject_word = 0;
      this.upset_flips = '0;
      this.stream_previous = -1;
      this.hash_previous = -1;
      this.stream_ready = -1;
    endfunction

    function string name();
      return $sformatf("line %0d (stream %02h, bank %0d, vline %011h)", seq, stream, bank, vline);
    endfunction

    function string status();
      return $sformatf("%s: tag %03h, %0d requests, translated %0d, faulted %0d, replay %0d%0d, drop %0d, presented %0d",
                       name(), tag, requests, translated, faulted, replay_due, replay_may, drop_may, presented);
    endfunction

    // A poisoned word leaves as read, with its upsets still in it.
    function logic [511:0] expected_data();
      logic [511:0] data;
      data = line_data(seq);
      if (inject_mode == 3) begin
        data = flip_bits(data, 3, inject_word);
      end
      for (int w = 0; w < 2; w++) begin
        if (upset_outcome(upset_flips[256*w +: 256]) == 2) begin
          data[256*w +: 256] = data[256*w +: 256] ^ upset_flips[256*w +: 256];
        end
      end
      return data;
    endfunction

    function logic [1:0] expected_user();
      logic [1:0] user;
      user = poison ? 2'b11 : 2'b00;
      if (inject_mode == 3) begin
        user[inject_word] = 1'b1;
      end
      for (int w = 0; w < 2; w++) begin
        if (upset_outcome(upset_flips[256*w +: 256]) == 2) begin
          user[w] = 1'b1;
        end
      end
      return user;
    endfunction

    // count the words that leave with a corrected error
    function int corrected_words();
      int count;
      count = 0;
      for (int w = 0; w < 2; w++) begin
        if (((inject_mode == 1 || inject_mode == 2) && inject_word == w) || upset_outcome(upset_flips[256*w +: 256]) == 1) begin
          count++;
        end
      end
      return count;
    endfunction
  endclass

  // scoreboard of every line from the link to its B response
  class tapir_ref_model;
    tapir_line lines[$];
    tapir_line live[$];
    int tag_line[512];
    bit tag_busy[512];
    int id_line[512];
    bit id_busy[512];
    int busy_tags;
    int busy_ids;
    bit epoch;
    int generation;
    counters_t expected;
    counters_t slack;
    int unsigned errors;
    string first_error;
    string scope;
    longint now;
    bit command_open[BANKS];
    longint command_cycle[BANKS];
    bit command_drop[BANKS];
    logic [7:0] command_stream[BANKS];
    int unsigned command_arrivals[BANKS][$];
    int unsigned unrequested_drops[$];
    int unsigned dropped_ahead;
    bit ahead_known;
    int inject_mode[BANKS];
    int inject_word[BANKS];
    logic [511:0] upsets[int unsigned];
    int unsigned last_write[logic [41:0]];
    int stream_last[int];
    int hash_last[int];
    int unsigned discarded;
    int entries;

    function new();
      foreach (tag_line[i]) begin
        tag_line[i] = -1;
        tag_busy[i] = 0;
        id_line[i] = -1;
        id_busy[i] = 0;
      end
      foreach (command_open[b]) begin
        command_open[b] = 0;
        command_cycle[b] = 0;
        command_drop[b] = 0;
        command_stream[b] = '0;
        inject_mode[b] = 0;
        inject_word[b] = 0;
      end
      busy_tags = 0;
      busy_ids = 0;
      epoch = 0;
      generation = 0;
      errors = 0;
      first_error = "";
      scope = "";
      now = 0;
      discarded = 0;
      dropped_ahead = 0;
      ahead_known = 0;
      entries = 32;
      clear_counters();
      slack = expected;
    endfunction

    function void error(string message);
      string text;
      text = (scope == "") ? message : {scope, ": ", message};
      text = $sformatf("cycle %0d: %s", now, text);
      if (errors == 0) begin
        first_error = text;
      end
      errors++;
      if (errors <= 10) begin
        $display("ERROR %s", text);
      end
    endfunction

    function void clear_counters();
      expected.lines_in = 0;
      expected.lines_out = 0;
      expected.ecc_corrected = 0;
      expected.ecc_poisoned = 0;
      expected.b_errors = 0;
      expected.dropped = 0;
    endfunction

    function void remove_live(tapir_line line);
      foreach (live[i]) begin
        if (live[i] == line) begin
          live.delete(i);
          return;
        end
      end
    endfunction

    // Take a line as dropped. A line that a command left undecided and whose
    // DROPPED read followed must already be in that read's count.
    function void mark_dropped(tapir_line line);
      if (line.drop_may && line.drop_read && ahead_known) begin
        if (dropped_ahead == 0) begin
          error($sformatf("%s was dropped but not counted in DROPPED by its command's write response", line.name()));
        end else begin
          dropped_ahead--;
        end
      end
      line.state = LINE_DROPPED;
      line.drop_may = 0;
      remove_live(line);
      expected.dropped++;
      if (!line.requested) begin
        unrequested_drops.push_back(line.seq);
      end
    endfunction

    // Once an undecided line is presented, DROPPED must not count more
    // undecided lines than are left.
    function void check_ahead(tapir_line line);
      int open;
      if (!line.drop_read || !ahead_known) begin
        return;
      end
      open = 0;
      foreach (live[i]) begin
        if (live[i].drop_may && live[i].drop_read) begin
          open++;
        end
      end
      if (dropped_ahead > open) begin
        error($sformatf("%s is presented, but DROPPED counted %0d undecided lines of a drop and only %0d are left",
                        line.name(), dropped_ahead, open));
      end
    endfunction

    // link handshake
    function void accept(int unsigned seq, logic [7:0] stream, logic [41:0] vline, bit poison, longint cycle);
      tapir_line line;
      if (seq != lines.size()) begin
        error($sformatf("link accepted line %0d, but %0d lines were accepted before it", seq, lines.size()));
      end
      line = new(lines.size(), stream, vline, poison, epoch, generation, cycle);
      if (inject_mode[line.bank] != 0) begin
        line.inject_mode = inject_mode[line.bank];
        line.inject_word = inject_word[line.bank];
        inject_mode[line.bank] = 0;
      end
      if (upsets.exists(seq)) begin
        line.upset_flips = upsets[seq];
        upsets.delete(seq);
      end
      if (command_open[line.bank] && command_drop[line.bank] && command_stream[line.bank] == stream) begin
        line.drop_may = 1;
        command_arrivals[line.bank].push_back(line.seq);
      end
      if (stream_last.exists(int'(stream))) begin
        line.stream_previous = stream_last[int'(stream)];
      end
      if (hash_last.exists(int'(line.hash))) begin
        line.hash_previous = hash_last[int'(line.hash)];
      end
      stream_last[int'(stream)] = int'(line.seq);
      hash_last[int'(line.hash)] = int'(line.seq);
      lines.push_back(line);
      live.push_back(line);
      expected.lines_in++;
    endfunction

    // Cycle from which a line is ready as far as translations and its hash
    // predecessor go, or -1 while that is not yet known.
    function longint ready_point(tapir_line line);
      longint point;
      tapir_line walk;
      tapir_line previous;
      point = 0;
      walk = line;
      while (walk != null) begin
        if (walk.state != LINE_DROPPED && walk.state != LINE_DISCARDED) begin
          if (walk.drop_may) begin
            return -1;
          end
          if (walk.stream_ready >= 0) begin
            point = (walk.stream_ready > point) ? walk.stream_ready : point;
            break;
          end
          if (!walk.translated) begin
            return -1;
          end
          point = (walk.translated_cycle > point) ? walk.translated_cycle : point;
        end
        walk = (walk.stream_previous >= 0) ? lines[walk.stream_previous] : null;
      end
      line.stream_ready = point;
      if (line.hash_previous >= 0) begin
        previous = lines[line.hash_previous];
        if (previous.state == LINE_DONE) begin
          point = (previous.b_cycle > point) ? previous.b_cycle : point;
        end else if (previous.state != LINE_DISCARDED) begin
          return -1;
        end
      end
      return point;
    endfunction

    // an older same-hash line that still holds back a dropped line
    function bit hash_predecessor_live(tapir_line line);
      foreach (live[i]) begin
        if (live[i].seq >= line.seq) begin
          break;
        end
        if (!live[i].drop_may && live[i].hash == line.hash) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // translation request handshake
    function void request(logic [71:0] req, longint cycle);
      logic [41:0] vline;
      logic [7:0] stream;
      logic [8:0] tag;
      bit replay;
      int bank;
      int dropped_index;
      tapir_line line;
      tapir_line waiting;
      vline = req[41:0];
      stream = req[49:42];
      tag = req[58:50];
      replay = req[59];
      bank = int'(tag[7:5]);
      line = null;
      if (req[71:60] != 0) begin
        error($sformatf("translation request tag %03h has reserved bits %03h", tag, req[71:60]));
      end
      if (bank != stream_bank(stream)) begin
        error($sformatf("translation request tag %03h names bank %0d for stream %02h of bank %0d",
                        tag, bank, stream, stream_bank(stream)));
      end
      if (tag_busy[tag]) begin
        error($sformatf("second translation request for tag %03h while one is outstanding", tag));
      end
      if (!replay) begin
        if (tag_line[tag] >= 0) begin
          tapir_line previous;
          previous = lines[tag_line[tag]];
          if (previous.state == LINE_LIVE && previous.drop_may && !previous.presented &&
              !previous.xlat_outstanding) begin
            // the entry is free again, so the drop took this line
            mark_dropped(previous);
          end
          if (previous.state == LINE_LIVE) begin
            error($sformatf("tag %03h reused while %s still holds the entry", tag, previous.status()));
          end else if (previous.state == LINE_DROPPED && previous.xlat_outstanding) begin
            error($sformatf("tag %03h reused while the translation of dropped %s is outstanding",
                            tag, previous.name()));
          end else if (previous.state == LINE_DROPPED && hash_predecessor_live(previous)) begin
            error($sformatf("tag %03h reused before the hash predecessor of dropped %s completed",
                            tag, previous.name()));
          end
        end
        foreach (live[i]) begin
          if (!live[i].requested && live[i].bank == bank && live[i].stream == stream &&
              live[i].vline == vline && live[i].epoch == tag[8]) begin
            line = live[i];
            break;
          end
        end
        if (int'(tag[4:0]) >= entries) begin
          error($sformatf("translation request tag %03h names an entry beyond the %0d of a bank", tag, entries));
        end

        // A line dropped while it waited at ingress can still be allocated
        // and send its request, so an older one of those goes first.
        dropped_index = -1;
        foreach (unrequested_drops[i]) begin
          waiting = lines[unrequested_drops[i]];
          if (dropped_index < 0 && waiting.bank == bank && waiting.stream == stream && waiting.vline == vline &&
              waiting.epoch == tag[8] && (line == null || waiting.seq < line.seq)) begin
            dropped_index = i;
          end
        end
        if (dropped_index >= 0) begin
          line = lines[unrequested_drops[dropped_index]];
          unrequested_drops.delete(dropped_index);
        end else if (line != null) begin
          check_lowest_free(line, tag);

          // lines of the bank are allocated in arrival order
          for (int i = unrequested_drops.size() - 1; i >= 0; i--) begin
            if (lines[unrequested_drops[i]].bank == bank && unrequested_drops[i] < line.seq) begin
              unrequested_drops.delete(i);
            end
          end
        end
        if (line == null) begin
          string known;
          known = "";
          for (int i = lines.size() - 1; i >= 0 && known == ""; i--) begin
            if (lines[i].stream == stream && lines[i].vline == vline) begin
              known = $sformatf(", state %0d of %s", lines[i].state, lines[i].status());
            end
          end
          error($sformatf("translation request tag %03h stream %02h vline %011h matches no waiting line%s",
                          tag, stream, vline, known));
        end else begin
          line.requested = 1;
          line.tag = tag;
          tag_line[tag] = int'(line.seq);
        end
      end else begin
        if (tag_line[tag] < 0) begin
          error($sformatf("replay request for tag %03h, which was never translated", tag));
        end else begin
          line = lines[tag_line[tag]];
          if (line.state != LINE_LIVE) begin
            error($sformatf("replay request for tag %03h of %s, which is no longer buffered", tag, line.name()));
          end else if (!line.faulted || !(line.replay_due || line.replay_may)) begin
            error($sformatf("replay request for %s without a release of its fault", line.name()));
          end else if (line.stream != stream || line.vline != vline) begin
            error($sformatf("replay request for tag %03h carries stream %02h vline %011h, expected %s",
                            tag, stream, vline, line.name()));
          end
          line.faulted = 0;
          line.replay_due = 0;
          line.replay_may = 0;
        end
      end
      if (line != null) begin
        line.xlat_outstanding = 1;
        line.requests++;
      end
      busy_tags += tag_busy[tag] ? 0 : 1;
      tag_busy[tag] = 1;
    endfunction

    // A bank allocates its lowest free entry, so no lower entry of the bank
    // may have been free since before the line arrived.
    function void check_lowest_free(tapir_line line, logic [8:0] tag);
      logic [8:0] lower;
      tapir_line previous;

      // skip while a drop may have freed an entry out of sight
      foreach (live[i]) begin
        if (live[i].bank == line.bank && live[i].drop_may) begin
          return;
        end
      end
      for (int entry = 0; entry < int'(tag[4:0]); entry++) begin
        lower = {tag[8:5], 5'(entry)};
        if (tag_busy[lower]) begin
          continue;
        end
        if (tag_line[lower] < 0) begin
          error($sformatf("%s took entry %0d of bank %0d while entry %0d had never been used",
                          line.name(), tag[4:0], tag[7:5], entry));
          return;
        end
        previous = lines[tag_line[lower]];
        if (previous.state == LINE_DONE && previous.b_cycle + FREE_MARGIN < line.accept_cycle) begin
          error($sformatf("%s took entry %0d of bank %0d while entry %0d was free from cycle %0d",
                          line.name(), tag[4:0], tag[7:5], entry, previous.b_cycle));
          return;
        end
      end
    endfunction

    // translation response, in the cycle it is on xlat_rsp
    function void response(logic [8:0] tag, bit fault, logic [7:0] code, longint cycle);
      tapir_line line;
      busy_tags -= tag_busy[tag] ? 1 : 0;
      tag_busy[tag] = 0;
      if (tag_line[tag] < 0) begin
        return;
      end
      line = lines[tag_line[tag]];
      if (!line.xlat_outstanding) begin
        return;
      end
      line.xlat_outstanding = 0;
      if (line.state != LINE_LIVE) begin
        return;
      end
      if (fault) begin
        line.faulted = 1;
        line.code = code;
        line.fault_cycle = cycle;
        if (command_open[line.bank] && command_stream[line.bank] == line.stream) begin
          if (command_drop[line.bank]) begin
            line.drop_may = 1;

            // younger lines of the stream wait behind it, so they may go too
            foreach (live[i]) begin
              if (live[i].seq > line.seq && live[i].stream == line.stream && !live[i].presented) begin
                live[i].drop_may = 1;
              end
            end
          end else begin
            line.replay_may = 1;
          end
        end
      end else begin
        line.translated = 1;
        line.translated_cycle = cycle;
      end
    endfunction

    // AW and W of a line presented together; returns the line's number or -1
    function int present(logic [8:0] awid, logic [45:0] awaddr, logic [3:0] awcache, logic [2:0] awprot,
                         logic [511:0] wdata, logic [1:0] wuser, longint cycle);
      int unsigned seq;
      tapir_line line;
      logic [5:0] attr;
      longint ready;
      seq = wdata[95:64];
      if (seq >= lines.size()) begin
        error($sformatf("W beat with ID %03h carries data of no accepted line", awid));
        return -1;
      end
      line = lines[seq];
      if (line.presented) begin
        error($sformatf("%s presented a second time", line.name()));
        return -1;
      end
      if (line.state == LINE_DISCARDED) begin
        error($sformatf("%s was discarded by a core reset but is presented", line.name()));
      end else if (line.state == LINE_DROPPED) begin
        error($sformatf("%s was dropped but is presented", line.name()));
      end
      line.presented = 1;
      line.present_cycle = cycle;
      if (line.drop_may) begin
        line.drop_may = 0;
        check_ahead(line);
      end

      // ID and translation
      if (!line.requested || awid != line.tag) begin
        error($sformatf("%s presented with AW ID %03h, its tag is %03h", line.name(), awid, line.tag));
      end
      if (id_busy[awid]) begin
        error($sformatf("AW ID %03h reused while a write with it is outstanding", awid));
      end
      busy_ids += id_busy[awid] ? 0 : 1;
      id_busy[awid] = 1;
      id_line[awid] = int'(seq);
      if (!line.translated || line.translated_cycle >= cycle) begin
        error($sformatf("%s presented before its translation returned without fault", line.name()));
      end

      // stream and hazard order
      foreach (live[i]) begin
        tapir_line older;
        older = live[i];
        if (older.seq >= seq) begin
          break;
        end
        if (older.drop_may) begin
          continue;
        end
        if (older.hash == line.hash) begin
          error($sformatf("%s presented before the B response of older %s with hash %03h",
                          line.name(), older.name(), line.hash));
        end else if (older.stream == line.stream && !(older.translated && older.translated_cycle < cycle)) begin
          error($sformatf("%s presented before the translation of older %s of its stream",
                          line.name(), older.name()));
        end
      end

      // oldest ready line of the bank first
      ready = ready_point(line);
      if (ready >= 0) begin
        foreach (live[i]) begin
          tapir_line older;
          longint older_ready;
          older = live[i];
          if (older.seq >= seq) begin
            break;
          end
          if (older.bank != line.bank || older.presented || older.drop_may || older.generation != line.generation) begin
            continue;
          end
          older_ready = ready_point(older);
          if (older_ready >= 0 && older_ready + AGE_MARGIN < ready) begin
            error($sformatf("%s, ready from cycle %0d, committed before older %s, ready from cycle %0d",
                            line.name(), ready, older.name(), older_ready));
          end
        end
      end

      // fields
      attr = line_attr(line.vline);
      if (awaddr != {phys_line(line.vline), 6'b0}) begin
        error($sformatf("%s presented at address %012h, expected %012h",
                        line.name(), awaddr, {phys_line(line.vline), 6'b0}));
      end
      if (awcache != attr[3:0] || awprot != {1'b0, attr[5:4]}) begin
        error($sformatf("%s presented with awcache %h awprot %h, expected %h and %h",
                        line.name(), awcache, awprot, attr[3:0], {1'b0, attr[5:4]}));
      end
      if (wdata != line.expected_data()) begin
        error($sformatf("%s presented with wrong data (bits differ: %0d)",
                        line.name(), $countones(wdata ^ line.expected_data())));
      end
      if (wuser != line.expected_user()) begin
        error($sformatf("%s presented with wuser %b, expected %b", line.name(), wuser, line.expected_user()));
      end
      return int'(seq);
    endfunction

    // W beat accepted by the fabric
    function void w_accept(int seq);
      tapir_line line;
      int corrected;
      int poisoned;
      if (seq < 0) begin
        return;
      end
      line = lines[seq];
      line.w_done = 1;
      corrected = line.corrected_words();
      poisoned = $countones(line.expected_user());
      if (line.counter_ambiguous) begin
        slack.lines_out++;
        slack.ecc_corrected += corrected;
        slack.ecc_poisoned += poisoned;
      end else begin
        expected.lines_out++;
        expected.ecc_corrected += corrected;
        expected.ecc_poisoned += poisoned;
      end
      if (last_write.exists(line.vline) && last_write[line.vline] > line.seq) begin
        error($sformatf("%s written after younger line %0d to the same address", line.name(),
                        last_write[line.vline]));
      end
      last_write[line.vline] = line.seq;
    endfunction

    // B response handshake
    function void b_response(logic [8:0] id, logic [1:0] resp, longint cycle);
      tapir_line line;
      if (!id_busy[id]) begin
        error($sformatf("B response for ID %03h with no write outstanding", id));
        return;
      end
      busy_ids--;
      id_busy[id] = 0;
      line = lines[id_line[id]];
      line.b_done = 1;
      line.b_cycle = cycle;
      if (line.state == LINE_LIVE) begin
        line.state = LINE_DONE;
        remove_live(line);
      end
      if (resp == RESP_SLVERR || resp == RESP_DECERR) begin
        if (line.counter_ambiguous) begin
          slack.b_errors++;
        end else begin
          expected.b_errors++;
        end
      end
    endfunction

    // first edge of a core reset
    function void core_reset_begin();
      foreach (live[i]) begin
        live[i].counter_ambiguous = 1;
      end
      foreach (command_open[b]) begin
        command_open[b] = 0;
        inject_mode[b] = 0;
      end
    endfunction

    // the core reset has acted: unpresented lines are gone and the epoch flips
    function void core_reset_effect();
      for (int i = live.size() - 1; i >= 0; i--) begin
        if (!live[i].presented) begin
          live[i].state = LINE_DISCARDED;
          live.delete(i);
          discarded++;
        end
      end
      epoch = ~epoch;
      generation++;
      clear_counters();
      slack = expected;
      foreach (command_arrivals[b]) begin
        command_arrivals[b].delete();
      end
      unrequested_drops.delete();
      dropped_ahead = 0;
      ahead_known = 0;
    endfunction

    function void register_reset();
      foreach (inject_mode[b]) begin
        inject_mode[b] = 0;
      end
    endfunction

    // take the SRAM upsets of a line not yet accepted
    function void post_upsets(int unsigned seq, logic [511:0] flips);
      upsets[seq] = flips;
    endfunction

    function void arm_injection(int bank, int mode, int word);
      inject_mode[bank] = mode;
      inject_word[bank] = word;
    endfunction

    function logic [7:0] armed_mask();
      logic [7:0] mask;
      foreach (inject_mode[b]) begin
        mask[b] = (inject_mode[b] != 0);
      end
      return mask;
    endfunction

    // check a fault record against the faulted lines; returns the named line or -1
    function int check_record(int bank, record_t record);
      tapir_line named;
      named = null;
      if (!record.valid) begin
        error($sformatf("bank %0d has no valid fault record", bank));
        return -1;
      end
      foreach (live[i]) begin
        if (live[i].bank == bank && live[i].requested && live[i].tag[4:0] == record.entry &&
            live[i].epoch == epoch) begin
          named = live[i];
        end
      end
      if (named == null || !named.faulted || named.replay_due) begin
        error($sformatf("fault record of bank %0d names entry %0d of stream %02h, which holds no reported fault",
                        bank, record.entry, record.stream));
        return -1;
      end
      if (record.stream != named.stream || record.code != named.code || record.vline != named.vline) begin
        error($sformatf("fault record of bank %0d reads stream %02h code %02h vline %011h, expected %02h %02h %011h",
                        bank, record.stream, record.code, record.vline, named.stream, named.code, named.vline));
      end

      // The record is loaded with the oldest faulted line of the bank, so an
      // older line that was faulted before the named one, or before the last
      // command cleared the record, must have been taken instead.
      foreach (live[i]) begin
        tapir_line older;
        older = live[i];
        if (older.seq >= named.seq) begin
          break;
        end
        if (older.bank != bank || older.generation != named.generation || !older.faulted || older.replay_due ||
            older.replay_may || older.drop_may) begin
          continue;
        end
        if (older.fault_cycle < named.fault_cycle || older.fault_cycle + RECORD_MARGIN < command_cycle[bank]) begin
          error($sformatf("fault record of bank %0d names %s, but older %s faulted in cycle %0d, before it",
                          bank, named.name(), older.name(), older.fault_cycle));
        end
      end
      return int'(named.seq);
    endfunction

    // COMMAND write presented, for the stream of the record that names a line
    function int command_issue(int bank, bit drop, int unsigned named);
      int unsigned oldest;
      logic [7:0] stream;
      int count;
      stream = lines[named].stream;
      oldest = named;
      count = 0;
      foreach (live[i]) begin
        if (live[i].bank == bank && live[i].stream == stream && live[i].faulted && !live[i].drop_may &&
            live[i].seq < oldest) begin
          oldest = live[i].seq;
        end
      end
      if (drop) begin
        // Every line of the stream taken so far goes, allocated or still at
        // ingress. An undecided line that an earlier DROPPED read may have
        // counted leaves that count unknown until the next read.
        for (int i = live.size() - 1; i >= 0; i--) begin
          if (live[i].bank == bank && live[i].stream == stream && live[i].seq >= oldest) begin
            if (live[i].drop_may && live[i].drop_read) begin
              ahead_known = 0;
            end
            mark_dropped(live[i]);
            count++;
          end
        end
      end else begin
        foreach (live[i]) begin
          if (live[i].bank == bank && live[i].stream == stream && live[i].faulted) begin
            live[i].replay_due = 1;
          end
        end
      end
      command_open[bank] = 1;
      command_drop[bank] = drop;
      command_stream[bank] = stream;
      return count;
    endfunction

    // COMMAND write response. A line of the stream taken from the link
    // before the write handshake was there before the command reached the
    // bank, so it is dropped. One taken from the handshake on may go either way.
    function void command_done(int bank, longint handshake_cycle);
      tapir_line line;
      foreach (command_arrivals[bank][i]) begin
        line = lines[command_arrivals[bank][i]];
        if (line.accept_cycle >= handshake_cycle) begin
          continue;
        end
        if (line.presented) begin
          error($sformatf("%s was taken before the handshake of the drop command in bank %0d, but is presented",
                          line.name(), bank));
        end else if (line.state == LINE_LIVE) begin
          mark_dropped(line);
        end
      end
      command_arrivals[bank].delete();
      command_open[bank] = 0;
      command_cycle[bank] = handshake_cycle;
    endfunction

    // DROPPED read after a drop's write response: every line the drop took
    // is in it, and at most the lines that are still undecided besides
    function void dropped_read(int bank, logic [31:0] value);
      int open;
      open = 0;
      foreach (live[i]) begin
        if (live[i].drop_may) begin
          open++;
        end
      end
      if (value < expected.dropped || value > expected.dropped + open) begin
        if (open == 0) begin
          error($sformatf("DROPPED reads %0d after the write response of the drop in bank %0d, expected %0d",
                          value, bank, expected.dropped));
        end else begin
          error($sformatf("DROPPED reads %0d after the write response of the drop in bank %0d, expected %0d to %0d",
                          value, bank, expected.dropped, expected.dropped + open));
        end
        ahead_known = 0;
        return;
      end
      dropped_ahead = value - expected.dropped;
      ahead_known = 1;
      foreach (live[i]) begin
        if (live[i].drop_may) begin
          live[i].drop_read = 1;
        end
      end
    endfunction

    // lines that a drop may have taken and that never reached the fabric
    function int settle_drops();
      int count;
      count = 0;
      for (int i = live.size() - 1; i >= 0; i--) begin
        if (live[i].drop_may && !live[i].presented && !live[i].xlat_outstanding) begin
          mark_dropped(live[i]);
          count++;
        end
      end
      unrequested_drops.delete();
      return count;
    endfunction

    function int pending_lines();
      int count;
      count = 0;
      foreach (live[i]) begin
        if (!live[i].drop_may) begin
          count++;
        end
      end
      return count;
    endfunction

    function int outstanding_translations();
      return busy_tags;
    endfunction

    function int outstanding_writes();
      return busy_ids;
    endfunction

    // translations and writes issued before the last core reset
    function int old_outstanding();
      int count;
      count = 0;
      foreach (tag_busy[t]) begin
        if (tag_busy[t] && tag_line[t] >= 0) begin
          if (lines[tag_line[t]].generation < generation) begin
            count++;
          end
        end
      end
      foreach (live[i]) begin
        if (live[i].generation < generation) begin
          count++;
        end
      end
      return count;
    endfunction

    function int faulted_lines();
      int count;
      count = 0;
      foreach (live[i]) begin
        count += live[i].faulted;
      end
      return count;
    endfunction

    function string describe_pending();
      string text;
      int shown;
      text = "";
      shown = 0;
      foreach (live[i]) begin
        if (shown == 4) begin
          text = {text, " ..."};
          break;
        end
        text = {text, " [", live[i].status(), "]"};
        shown++;
      end
      return text;
    endfunction
  endclass

endpackage
