  // TYPES

  typedef struct packed {
    bit [TERMS-1:0][79:0] slots;
    bit [3:0][TERMS-1:0]  masks;
  } program_t;

  typedef struct packed {
    bit [255:0]  data;        // expected words
    bit [255:0]  alternate;   // second candidate of an uncertain dictionary word
    bit [7:0]    uncertain;
    bit [7:0]    unknown;
    bit [63:0]   codes;
    bit [1:0]    kind;
    bit          last;
    bit          first;       // first beat of its host packet
    int unsigned packet;      // page port packet that made it
    int unsigned segment;     // reset boundaries passed before that packet
  } row_t;

  typedef struct packed {
    int unsigned packet;
    bit [2:0]    column;
    bit [7:0]    address;
    bit [31:0]   previous;
    bit          previous_uncertain;
  } dictionary_write_t;

  localparam bit [1:0] KIND_RECORD  = 2'd0;
  localparam bit [1:0] KIND_TRAILER = 2'd1;
  localparam bit [1:0] KIND_REPLY   = 2'd2;

  localparam bit [7:0] TYPE_PAGE       = 8'h01;
  localparam bit [7:0] TYPE_PROGRAM    = 8'h02;
  localparam bit [7:0] TYPE_DICTIONARY = 8'h03;
  localparam bit [7:0] TYPE_STATUS     = 8'h04;

  localparam bit [255:0] ABORT_TRAILER = 256'h1E1;

  class pfe_reference;

    int unsigned errors;
    string       first_error;
    bit          check_vectors;
    bit          verbose;
    row_t        emitted_q[$];

    function new();
      errors = 0;
      first_error = "";
      check_vectors = 1'b0;
      verbose = 1'b0;
      reset_state();
    endfunction

    function void fail(string message);
      errors++;
      if (errors == 1)
        first_error = message;
      if (errors <= 20 || verbose)
        $display("ERROR at %0.3f ns: %s", $realtime, message);
    endfunction

    // MODEL STATE

    program_t    model_program;
    bit [31:0]   dictionary_word      [8][256];
    bit [31:0]   dictionary_alternate [8][256];
    bit          dictionary_uncertain [8][256];
    bit          dictionary_unknown   [8][256];
    dictionary_write_t dictionary_log[$];

    int unsigned count_pages;
    int unsigned count_records;
    int unsigned count_qualified;
    int unsigned count_malformed;
    int unsigned count_programs;
    int unsigned count_loads;

    bit          in_packet;
    bit [255:0]  packet_header;
    bit [7:0]    packet_type;
    int unsigned payload_beats;
    int unsigned page_evaluated;
    int unsigned page_sent;
    int unsigned packet_sequence;
    int unsigned segment;
    int unsigned packet_segment;

    // SCOREBOARD STATE

    row_t        expect_q[$];
    int unsigned match_segment;
    bit          last_was_end;       // last row taken from the written stream closed a packet
    bit          host_open;          // host has sent part of a packet
    bit          discard_pending;
    bit          tolerant;
    int unsigned tolerant_segment;
    int          tolerant_index;
    bit          tolerant_in_packet;
    int unsigned fence_sequence;
    int unsigned rows_observed;
    int unsigned aborts_observed;

    // TERMS AND PRODUCTS

    static function bit [79:0] term_slot(bit [31:0] low, bit [31:0] high, bit [2:0] column,
                                         bit masked, bit negate, bit signed_compare);
      return {10'b0, signed_compare, negate, masked, column, high, low};
    endfunction

    static function bit term_result(bit [79:0] slot, bit [255:0] columns);
      bit [31:0] value;
      bit        result;
      value = columns[32 * slot[66:64] +: 32];
      if (slot[67])
        result = ((value ^ slot[31:0]) & slot[63:32]) == 32'b0;
      else
        result = (slot[31:0] <= value) && (value <= slot[63:32]);
      return result ^ slot[68];
    endfunction

    static function bit qualifies(program_t predicate, bit [255:0] columns);
      bit [TERMS-1:0] results;
      for (int t = 0; t < TERMS; t++)
        results[t] = term_result(predicate.slots[t], columns);
      for (int p = 0; p < 4; p++)
        if (predicate.masks[p] != '0 && (results & predicate.masks[p]) == predicate.masks[p])
          return 1'b1;
      return 1'b0;
    endfunction

    // RECORD EXTRACTION

    static function int stride_bytes(bit [7:0] stride_code);
      return 8 << stride_code;
    endfunction

    static function bit [255:0] record_columns(bit [255:0] beat, int stride, int record,
                                               bit [7:0] coded, bit [63:0] offsets);
      bit [255:0] columns;
      int         offset;
      int         base;
      base = record * stride;
      columns = '0;
      for (int c = 0; c < 8; c++) begin
        offset = offsets[8 * c +: 8] % stride;
        if (coded[c])
          columns[32 * c +: 32] = {24'b0, beat[8 * (base + offset) +: 8]};
        else
          columns[32 * c +: 32] = beat[8 * (base + (offset & ~3)) +: 32];
      end
      return columns;
    endfunction

    // Byte of a record whose bit 0 is bit 0 of the column.
    static function int column_low_byte(int stride, int record, bit coded, bit [7:0] offset);
      int position;
      position = offset % stride;
      if (!coded)
        position = position & ~3;
      return record * stride + position;
    endfunction

    // ROWS

    static function row_t blank_row(bit [1:0] kind, bit [255:0] data);
      row_t row;
      row = '0;
      row.kind = kind;
      row.data = data;
      row.last = kind != KIND_RECORD;
      return row;
    endfunction

    function row_t record_row(bit [255:0] columns, bit [7:0] coded);
      row_t row;
      bit [7:0] code;
      row = blank_row(KIND_RECORD, columns);
      for (int c = 0; c < 8; c++) begin
        code = columns[32 * c +: 8];
        row.codes[8 * c +: 8] = code;
        if (coded[c]) begin
          row.data[32 * c +: 32] = dictionary_word[c][code];
          row.alternate[32 * c +: 32] = dictionary_alternate[c][code];
          row.uncertain[c] = dictionary_uncertain[c][code];
          row.unknown[c] = dictionary_unknown[c][code];
        end
      end
      return row;
    endfunction

    function void emit(row_t row);
      row.packet = packet_sequence;
      row.segment = packet_segment;
      expect_q.push_back(row);
      if (check_vectors)
        emitted_q.push_back(row);
    endfunction

    function void emit_reply(bit [31:0] tag);
      row_t row;
      row = blank_row(KIND_REPLY, {count_loads, count_programs, count_malformed, count_qualified,
                                   count_records, count_pages, tag, 16'b0, 8'(TERMS), 8'hE2});
      row.first = 1'b1;
      emit(row);
    endfunction

    // PACKETS

    function void reset_state();
      model_program = '0;
      count_pages = 0;
      count_records = 0;
      count_qualified = 0;
      count_malformed = 0;
      count_programs = 0;
      count_loads = 0;
      in_packet = 1'b0;
      packet_sequence = 0;
      segment = 0;
      packet_segment = 0;
      for (int c = 0; c < 8; c++)
        for (int a = 0; a < 256; a++) begin
          dictionary_word[c][a] = '0;
          dictionary_alternate[c][a] = '0;
          dictionary_uncertain[c][a] = 1'b0;
          dictionary_unknown[c][a] = 1'b1;
        end
      dictionary_log.delete();
      expect_q.delete();
      match_segment = 0;
      last_was_end = 1'b1;
      host_open = 1'b0;
      discard_pending = 1'b0;
      tolerant = 1'b0;
      fence_sequence = 0;
    endfunction

    function void model_beat(bit [255:0] data, bit last);
      if (!in_packet) begin
        packet_sequence++;
        packet_segment = segment;
        packet_header = data;
        packet_type = data[7:0];
        payload_beats = 0;
        page_evaluated = 0;
        page_sent = 0;
        in_packet = 1'b1;
        if (packet_type == TYPE_STATUS)
          emit_reply(data[63:32]);
      end else begin
        model_payload(data);
        payload_beats++;
      end
      if (last) begin
        model_finish();
        in_packet = 1'b0;
      end
    endfunction

    function void model_payload(bit [255:0] data);
      bit [255:0] columns;
      bit [2:0]   column;
      bit [7:0]   address;
      int         stride;
      int         number;
      case (packet_type)
        TYPE_PAGE: begin
          if (packet_header[15:8] > 8'd2)
            return;
          stride = stride_bytes(packet_header[15:8]);
          for (int r = 0; r < 32 / stride; r++) begin
            columns = record_columns(data, stride, r, packet_header[23:16], packet_header[127:64]);
            page_evaluated++;
            count_records++;
            if (qualifies(model_program, columns)) begin
              row_t row;
              row = record_row(columns, packet_header[23:16]);
              row.first = page_sent == 0;
              page_sent++;
              count_qualified++;
              emit(row);
            end
          end
        end
        TYPE_PROGRAM: begin
          if (payload_beats >= PROGRAM_BEATS)
            return;
          for (int s = 0; s < 3; s++) begin
            number = 3 * payload_beats + s;
            if (number < TERMS)
              model_program.slots[number] = data[80 * s +: 80];
            else if (number == TERMS)
              for (int p = 0; p < 4; p++)
                model_program.masks[p] = data[80 * s + 16 * p +: TERMS];
          end
        end
        TYPE_DICTIONARY: begin
          column = packet_header[10:8];
          for (int i = 0; i < 8; i++) begin
            address = packet_header[23:16] + 8'(8 * payload_beats + i);
            dictionary_log.push_back('{packet_sequence, column, address, dictionary_word[column][address],
                                       dictionary_uncertain[column][address] || dictionary_unknown[column][address]});
            dictionary_word[column][address] = data[32 * i +: 32];
            dictionary_uncertain[column][address] = 1'b0;
            dictionary_unknown[column][address] = 1'b0;
          end
        end
        default: ;
      endcase
    endfunction

    function void model_finish();
      bit malformed;
      row_t row;
      case (packet_type)
        TYPE_PAGE: begin
          malformed = packet_header[15:8] > 8'd2 || payload_beats == 0;
          count_pages++;
          count_malformed += malformed;
          row = blank_row(KIND_TRAILER, {128'b0, 32'(page_sent), 32'(page_evaluated), packet_header[63:32],
                                         22'b0, malformed, 1'b0, 8'hE1});
          row.first = page_sent == 0;
          emit(row);
        end
        TYPE_PROGRAM: begin
          count_programs++;
          count_malformed += payload_beats != PROGRAM_BEATS;
        end
        TYPE_DICTIONARY:
          count_loads++;
        TYPE_STATUS:
          count_malformed += payload_beats != 0;
        default:
          count_malformed++;
      endcase
    endfunction

    // RESETS

    // A dictionary load with no record of a later packet seen at the host may have
    // been cut by the reset, so each of its words reads as the old or the new value.
    function void dictionary_loads_cut();
      dictionary_write_t entry;
      foreach (dictionary_log[i]) begin
        entry = dictionary_log[i];
        if (entry.packet > fence_sequence && !dictionary_unknown[entry.column][entry.address]) begin
          if (dictionary_uncertain[entry.column][entry.address] || entry.previous_uncertain)
            dictionary_unknown[entry.column][entry.address] = 1'b1;
          else if (entry.previous != dictionary_word[entry.column][entry.address]) begin
            dictionary_uncertain[entry.column][entry.address] = 1'b1;
            dictionary_alternate[entry.column][entry.address] = entry.previous;
          end
        end
      end
      dictionary_log.delete();
    endfunction

    // Every core reset ends an open packet, since the page source is reset with it.
    function void model_core_reset();
      segment++;
      dictionary_loads_cut();
      model_program.masks = '0;
      count_pages = 0;
      count_records = 0;
      count_qualified = 0;
      count_malformed = 0;
      count_programs = 0;
      count_loads = 0;
      in_packet = 1'b0;
    endfunction

    // Both resets held together: the FIFO is emptied and both ports restart at a packet boundary.
    function void scoreboard_joint();
      expect_q.delete();
      match_segment = segment;
      last_was_end = 1'b1;
      host_open = 1'b0;
      discard_pending = 1'b0;
      tolerant = 1'b0;
    endfunction

    // Rows of packets taken before the second reset of a close pair has ended
    // may be lost, so strict matching starts with the next segment.
    function void scoreboard_close_start();
      if (!tolerant) begin
        tolerant = 1'b1;
        tolerant_index = 0;
        tolerant_in_packet = host_open;
      end
      tolerant_segment = '1;
    endfunction

    function void scoreboard_close_end();
      segment++;
      tolerant_segment = segment;
    endfunction

    function void scoreboard_core_reset(int kind);
      if (kind == RESET_CLOSE || tolerant)
        scoreboard_close_start();
    endfunction

    function void scoreboard_host_reset(int kind);
      if (kind == RESET_CLOSE || tolerant) begin
        scoreboard_close_start();
        tolerant_in_packet = 1'b0;
      end else if (kind == RESET_ALONE && host_open)
        discard_pending = 1'b1;
      host_open = 1'b0;
    endfunction

    // MATCHING

    static function bit row_matches(row_t row, bit [255:0] data, bit last);
      bit [31:0] seen;
      if (row.last != last)
        return 1'b0;
      for (int c = 0; c < 8; c++) begin
        seen = data[32 * c +: 32];
        if (row.unknown[c] || seen == row.data[32 * c +: 32])
          continue;
        if (row.uncertain[c] && seen == row.alternate[32 * c +: 32])
          continue;
        return 1'b0;
      end
      return 1'b1;
    endfunction

    static function bit is_abort(bit [255:0] data, bit last);
      return last && data == ABORT_TRAILER;
    endfunction

    // A record that read an uncertain word shows which value the dictionary holds.
    function void take_row(row_t row, bit [255:0] data);
      bit [7:0]  code;
      bit [31:0] seen;
      if (row.kind == KIND_RECORD) begin
        if (row.packet > fence_sequence)
          fence_sequence = row.packet;
        for (int c = 0; c < 8; c++)
          if (row.uncertain[c] || row.unknown[c]) begin
            code = row.codes[8 * c +: 8];
            seen = data[32 * c +: 32];
            if (dictionary_unknown[c][code] ||
                (dictionary_uncertain[c][code] &&
                 (seen == dictionary_word[c][code] || seen == dictionary_alternate[c][code]))) begin
              dictionary_word[c][code] = seen;
              dictionary_uncertain[c][code] = 1'b0;
              dictionary_unknown[c][code] = 1'b0;
            end
          end
      end
      if (dictionary_log.size() > 8192)
        while (dictionary_log.size() > 0 && dictionary_log[0].packet <= fence_sequence)
          void'(dictionary_log.pop_front());
    endfunction

    static function string row_text(bit [255:0] data, bit last);
      return $sformatf("%0d:%064h", last, data);
    endfunction

    function void drop_discarded();
      row_t row;
      discard_pending = 1'b0;
      forever begin
        if (expect_q.size() > 0 && expect_q[0].segment == match_segment) begin
          row = expect_q.pop_front();
          if (row.last) begin
            last_was_end = 1'b1;
            return;
          end
          last_was_end = 1'b0;
        end else if (match_segment < segment) begin
          // The core reset cut the packet, and its abort trailer was discarded with it.
          while (expect_q.size() > 0 && expect_q[0].segment == match_segment)
            void'(expect_q.pop_front());
          match_segment++;
          last_was_end = 1'b1;
          return;
        end else begin
          fail($sformatf("host beat after a host reset, while the packet it discards has not ended"));
          return;
        end
      end
    endfunction

    function void observe_strict(bit [255:0] data, bit last);
      forever begin
        if (expect_q.size() > 0 && expect_q[0].segment == match_segment && row_matches(expect_q[0], data, last)) begin
          take_row(expect_q[0], data);
          void'(expect_q.pop_front());
          last_was_end = last;
          return;
        end
        if (match_segment >= segment) begin
          if (expect_q.size() == 0)
            fail($sformatf("unexpected host beat %s", row_text(data, last)));
          else begin
            fail($sformatf("host beat %s, expected %s", row_text(data, last), row_text(expect_q[0].data, expect_q[0].last)));
            void'(expect_q.pop_front());
          end
          return;
        end

        // The rest of a segment cut by a core reset was lost.
        while (expect_q.size() > 0 && expect_q[0].segment == match_segment)
          void'(expect_q.pop_front());
        match_segment++;
        if (!last_was_end) begin
          last_was_end = 1'b1;
          if (is_abort(data, last))
            aborts_observed++;
          else
            fail($sformatf("host beat %s where an abort trailer was expected", row_text(data, last)));
          return;
        end
      end
    endfunction

    // Between a joint reset and lone ones only the stated invariants hold: rows are
    // written ones, once each and in order, and a packet that starts completes or aborts.
    function void observe_tolerant(bit [255:0] data, bit last);
      if (tolerant_in_packet) begin
        if (tolerant_index < expect_q.size() && expect_q[tolerant_index].segment < tolerant_segment
            && row_matches(expect_q[tolerant_index], data, last)) begin
          take_row(expect_q[tolerant_index], data);
          tolerant_index++;
          tolerant_in_packet = !last;
        end else if (is_abort(data, last)) begin
          aborts_observed++;
          tolerant_in_packet = 1'b0;
        end else begin
          fail($sformatf("host beat %s breaks its packet after close resets, expected %s or an abort trailer",
                         row_text(data, last), tolerant_index < expect_q.size() ?
                         row_text(expect_q[tolerant_index].data, expect_q[tolerant_index].last) : "none"));
          tolerant_in_packet = !last;
        end
        return;
      end
      if (is_abort(data, last)) begin
        aborts_observed++;
        return;
      end
      for (int i = tolerant_index; i < expect_q.size(); i++) begin
        if (!expect_q[i].first || !row_matches(expect_q[i], data, last))
          continue;
        if (expect_q[i].segment < tolerant_segment) begin
          take_row(expect_q[i], data);
          tolerant_index = i + 1;
          tolerant_in_packet = !last;
          return;
        end
        for (int j = 0; j < i; j++)
          if (expect_q[j].segment >= tolerant_segment) begin
            fail($sformatf("host beat %s skips rows written after close resets", row_text(data, last)));
            break;
          end
        take_row(expect_q[i], data);
        match_segment = expect_q[i].segment;
        for (int j = 0; j <= i; j++)
          void'(expect_q.pop_front());
        tolerant = 1'b0;
        while (expect_q.size() > 0 && expect_q[0].segment < match_segment)
          void'(expect_q.pop_front());
        last_was_end = last;
        return;
      end
      fail($sformatf("host beat %s is no written row after close resets (stale, repeated or corrupt)", row_text(data, last)));
    endfunction

    function void observe(bit [255:0] data, bit last);
      rows_observed++;
      if (verbose)
        $display("host beat at %0.3f ns: %s, tolerant %0d, segment %0d of %0d, %0d rows expected",
                 $realtime, row_text(data, last), tolerant, match_segment, segment, expect_q.size());
      if (tolerant)
        observe_tolerant(data, last);
      else begin
        if (discard_pending)
          drop_discarded();
        observe_strict(data, last);
      end
      host_open = !last;
      endfunction

    // Once traffic has drained, rows of segments cut by a core reset are lost
    // and no other row may be missing. Returns the number of missing rows.
    function int settle();
      int missing;
      missing = tolerant ? 1 : 0;
      tolerant = 1'b0;
      while (expect_q.size() > 0 && expect_q[0].segment < segment)
        void'(expect_q.pop_front());
      match_segment = segment;
      missing += expect_q.size();
      expect_q.delete();
      return missing;
    endfunction

    // Rows that must still reach the host: those of packets taken since the last core reset.
    function int rows_owed();
      int owed;
      owed = 0;
      foreach (expect_q[i])
        if (expect_q[i].segment == segment)
          owed++;
      return owed;
    endfunction

  endclass
