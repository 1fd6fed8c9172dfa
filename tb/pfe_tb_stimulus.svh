  typedef struct packed {
    bit [7:0]  stride_code;
    bit [7:0]  coded;
    bit [63:0] offsets;
  } schema_t;

  typedef struct packed {
    bit [255:0] data;
    bit         last;
    bit         measured;
  } beat_t;

  localparam int QUALIFY_ANY = 0;
  localparam int QUALIFY_RATE = 1;
  localparam int QUALIFY_WINDOW = 2;

  class pfe_stimulus;

    bit [63:0]   random_state;
    beat_t       source_q[$];
    bit          source_open;
    bit          measuring;
    bit          planning;
    int          plan_index;
    int          plan_a[];
    int          plan_b[];
    program_t    plan_program;
    int          gate_column;
    int unsigned next_tag;
    bit [31:0]   load_words[$];

    function new(int unsigned seed);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
      for (int i = 0; i < 16; i++)
        void'(random32());
      source_open = 1'b0;
      measuring = 1'b0;
      planning = 1'b0;
      plan_index = 0;
      plan_program = '0;
      gate_column = 0;
      next_tag = 0;
    endfunction

    // RANDOM NUMBERS

    function bit [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      return (limit == 0) ? 0 : random32() % limit;
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function bit [255:0] random256();
      bit [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32 * i +: 32] = random32();
      return value;
    endfunction

    function bit [31:0] new_tag();
      bit [31:0] tag;
      next_tag++;
      tag = random32();
      return {tag[31:16], 16'(next_tag)};
    endfunction

    // SCHEMAS

    function schema_t random_schema();
      schema_t schema;
      int pick;
      pick = below(100);
      schema.stride_code = pick < 55 ? 8'd0 : pick < 80 ? 8'd1 : 8'd2;
      schema.coded = random32();
      for (int c = 0; c < 8; c++)
        schema.offsets[8 * c +: 8] = random32();
      return schema;
    endfunction

    function schema_t stride_schema(bit [7:0] stride_code, bit [7:0] coded);
      schema_t schema;
      schema = random_schema();
      schema.stride_code = stride_code;
      schema.coded = coded;
      return schema;
    endfunction

    static function schema_t fixed_schema(bit [7:0] stride_code, bit [7:0] coded, bit [63:0] offsets);
      schema_t schema;
      schema.stride_code = stride_code;
      schema.coded = coded;
      schema.offsets = offsets;
      return schema;
    endfunction

    // PROGRAMS

    static function program_t accept_all_program();
      program_t predicate;
      predicate = '0;
      for (int t = 0; t < TERMS; t++)
        predicate.slots[t] = pfe_reference::term_slot(32'h0, 32'hFFFF_FFFF, 3'(t), 1'b0, 1'b0, 1'(t));
      predicate.masks[0] = 1;
      return predicate;
    endfunction

    static function program_t reject_all_program();
      program_t predicate;
      predicate = accept_all_program();
      predicate.slots[0] = pfe_reference::term_slot(32'h0, 32'hFFFF_FFFF, 3'd0, 1'b0, 1'b1, 1'b0);
      predicate.masks[0] = 1;
      predicate.masks[1] = 3;
      return predicate;
    endfunction

    function bit [79:0] random_term(bit [2:0] column);
      bit [31:0] low;
      bit [31:0] high;
      int pick;
      if (chance(50)) begin
        pick = below(3);
        low = pick == 0 ? 32'h0 : pick == 1 ? 32'(below(64)) : random32() >> 2;
        pick = below(3);
        high = pick == 0 ? 32'hFFFF_FFFF : pick == 1 ? 32'(128 + below(128)) : random32() | 32'h8000_0000;
        return pfe_reference::term_slot(low, high, column, 1'b0, chance(15), 1'(random32()));
      end
      return pfe_reference::term_slot(random32(), 32'h1 << below(32), column, 1'b1, 1'(random32()), 1'(random32()));
    endfunction

    // With gated set, term 0 tests bit 0 of column gate and every product uses
    // it, so the bench can turn any record away by setting that bit.
    function program_t random_program(bit gated, int gate);
      program_t predicate;
      predicate = '0;
      for (int t = 0; t < TERMS; t++)
        predicate.slots[t] = random_term(3'(below(8)));
      for (int p = 0; p < 4; p++)
        predicate.masks[p] = TERMS'(random32() & random32());
      if (gated) begin
        predicate.slots[0] = pfe_reference::term_slot(32'h0, 32'h1, 3'(gate), 1'b1, 1'b0, 1'(random32()));
        for (int p = 0; p < 4; p++)
          if (predicate.masks[p] != '0)
            predicate.masks[p][0] = 1'b1;
      end
      if (predicate.masks == '0)
        predicate.masks[0] = gated ? 1 : TERMS'(1) << below(TERMS);
      return predicate;
    endfunction

    function program_t rate_program(int gate);
      program_t predicate;
      predicate = random_program(1'b1, gate);
      predicate.masks = '0;
      predicate.masks[0] = 1;
      return predicate;
    endfunction

    // PACKETS

    function void push(bit [255:0] data, bit last);
      beat_t beat;
      beat.data = data;
      beat.last = last;
      beat.measured = measuring;
      source_q.push_back(beat);
      if (planning)
        plan_index++;
    endfunction

    function void push_program(program_t predicate, int beats);
      bit [255:0] header;
      bit [255:0] data;
      bit [79:0]  masks;
      int         number;
      header = random256();
      header[7:0] = TYPE_PROGRAM;
      push(header, beats == 0);
      masks = '0;
      for (int p = 0; p < 4; p++)
        masks[16 * p +: TERMS] = predicate.masks[p];
      for (int j = 0; j < beats; j++) begin
        data = random256();
        if (j < PROGRAM_BEATS) begin
          data[255:240] = '0;
          for (int s = 0; s < 3; s++) begin
            number = 3 * j + s;
            if (number < TERMS)
              data[80 * s +: 80] = predicate.slots[number];
            else if (number == TERMS)
              data[80 * s +: 80] = masks;
          end
        end
        push(data, j == beats - 1);
      end
      if (planning)
        plan_program = predicate;
    endfunction

    function void push_dictionary(bit [2:0] column, bit [7:0] start);
      bit [255:0] header;
      bit [255:0] data;
      int         beats;
      header = '0;
      header[7:0] = TYPE_DICTIONARY;
      header[10:8] = column;
      header[23:16] = start;
      beats = (load_words.size() + 7) / 8;
      push(header, beats == 0);
      for (int j = 0; j < beats; j++) begin
        data = random256();
        for (int i = 0; i < 8; i++)
          if (8 * j + i < load_words.size())
            data[32 * i +: 32] = load_words[8 * j + i];
        push(data, j == beats - 1);
      end
    endfunction

    function void push_random_dictionary(bit [2:0] column, bit [7:0] start, int beats);
      load_words.delete();
      for (int i = 0; i < 8 * beats; i++)
        load_words.push_back(random32());
      push_dictionary(column, start);
    endfunction

    function void push_all_dictionaries();
      for (int c = 0; c < 8; c++)
        push_random_dictionary(3'(c), 8'd0, 32);
    endfunction

    function void push_status(int payload);
      bit [255:0] header;
      header = '0;
      header[7:0] = TYPE_STATUS;
      header[63:32] = new_tag();
      push(header, payload == 0);
      for (int j = 0; j < payload; j++)
        push(random256(), j == payload - 1);
    endfunction

    function void push_unknown(bit [7:0] kind, int payload);
      bit [255:0] header;
      header = random256();
      header[7:0] = kind;
      push(header, payload == 0);
      for (int j = 0; j < payload; j++)
        push(random256(), j == payload - 1);
    endfunction

    // THROUGHPUT WINDOW

    // Host beats are counted against the accepted beat that makes them. A trailer
    // is counted at the page's last beat (plan_a) and also, in a second count, at
    // the beat after it (plan_b), where the splitter issues it, so the workload
    // meets the condition under either reading.
    function int window_room(bit second, int index);
      int room;
      int sum;
      room = WINDOW_OUTPUTS;
      for (int start = index - WINDOW_CYCLES + 1; start <= index; start++) begin
        sum = 0;
        for (int i = start; i < start + WINDOW_CYCLES; i++)
          if (i >= 0 && i < plan_a.size())
            sum += second ? plan_b[i] : plan_a[i];
        if (WINDOW_OUTPUTS - sum < room)
          room = WINDOW_OUTPUTS - sum;
      end
      return room;
    endfunction

    function int record_room(int index);
      int room_a;
      int room_b;
      room_a = window_room(1'b0, index);
      room_b = window_room(1'b1, index);
      return room_a < room_b ? room_a : room_b;
    endfunction

    function void plan_start(int beats);
      plan_a = new[beats + 64];
      plan_b = new[beats + 64];
      foreach (plan_a[i]) begin
        plan_a[i] = 0;
        plan_b[i] = 0;
      end
      plan_index = 0;
      planning = 1'b1;
    endfunction

    function bit reply_fits();
      return record_room(plan_index) >= 1;
    endfunction

    function void plan_reply();
      plan_a[plan_index]++;
      plan_b[plan_index]++;
    endfunction

    // PAGES

    function void gate_record(ref bit [255:0] data, input schema_t schema, input int record, input bit reject);
      int position;
      position = pfe_reference::column_low_byte(pfe_reference::stride_bytes(schema.stride_code), record,
                                                schema.coded[gate_column], schema.offsets[8 * gate_column +: 8]);
      data[8 * position] = reject;
    endfunction

    function void push_page_header(schema_t schema, bit last);
      bit [255:0] header;
      header = random256();
      header[7:0] = TYPE_PAGE;
      header[15:8] = schema.stride_code;
      header[23:16] = schema.coded;
      header[31:24] = '0;
      header[63:32] = new_tag();
      header[127:64] = schema.offsets;
      push(header, last);
    endfunction

    function void push_page(schema_t schema, int data_beats, int mode, int percent);
      bit [255:0] data;
      bit [255:0] columns;
      int         stride;
      int         records;
      int         room;
      int         kept;
      int         last_index;

      if (mode == QUALIFY_WINDOW) begin
        forever begin
          last_index = plan_index + data_beats;
          if (window_room(1'b0, last_index) >= 1 && window_room(1'b1, last_index + 1) >= 1)
            break;
          data_beats++;
        end
        plan_a[last_index]++;
        plan_b[last_index + 1]++;
      end

      push_page_header(schema, data_beats == 0);
      stride = schema.stride_code <= 2 ? pfe_reference::stride_bytes(schema.stride_code) : 32;
      records = 32 / stride;
      for (int b = 0; b < data_beats; b++) begin
        data = random256();
        if (schema.stride_code <= 2) begin
          if (mode == QUALIFY_RATE)
            for (int r = 0; r < records; r++)
              gate_record(data, schema, r, !chance(percent));
          if (mode == QUALIFY_WINDOW) begin
            room = record_room(plan_index);
            kept = 0;
            for (int r = 0; r < records; r++) begin
              columns = pfe_reference::record_columns(data, stride, r, schema.coded, schema.offsets);
              if (pfe_reference::qualifies(plan_program, columns)) begin
                if (kept < room)
                  kept++;
                else
                  gate_record(data, schema, r, 1'b1);
              end
            end
            plan_a[plan_index] += kept;
            plan_b[plan_index] += kept;
          end
        end
        push(data, b == data_beats - 1);
      end
    endfunction

    // Every code of one column, in address order, four records a beat.
    function void push_readback(bit [2:0] column);
      schema_t    schema;
      bit [255:0] data;
      int         position;
      schema = stride_schema(8'd0, 8'(1) << column);
      position = below(8);
      schema.offsets[8 * column +: 8] = 8'(position + 8 * below(32));
      push_page_header(schema, 1'b0);
      for (int b = 0; b < 64; b++) begin
        data = random256();
        for (int r = 0; r < 4; r++)
          data[8 * (8 * r + position) +: 8] = 8'(4 * b + r);
        push(data, b == 63);
      end
    endfunction

    function void push_random_packet(int malformed_percent);
      int pick;
      schema_t schema;
      pick = below(100);
      if (pick < 55) begin
        schema = random_schema();
        if (chance(malformed_percent))
          schema.stride_code = 8'd3 + 8'(below(253));
        push_page(schema, chance(malformed_percent) ? 0 : 1 + below(10), QUALIFY_ANY, 0);
      end else if (pick < 65)
        push_program(random_program(1'b0, 0), chance(malformed_percent) ? below(6) : PROGRAM_BEATS);
      else if (pick < 75)
        push_random_dictionary(3'(below(8)), 8'(random32()), below(6));
      else if (pick < 90)
        push_status(chance(malformed_percent) ? 1 + below(2) : 0);
      else if (pick < 90 + malformed_percent / 2)
        push_unknown(chance(50) ? 8'h00 : 8'h05 + 8'(below(251)), below(4));
      else
        push_page(random_schema(), 1 + below(4), QUALIFY_ANY, 0);
    endfunction

    // The rest of an open packet is dropped from the source.
    function void abandon_packet();
      beat_t beat;
      while (source_q.size() > 0) begin
        beat = source_q.pop_front();
        if (beat.last)
          break;
      end
      source_open = 1'b0;
    endfunction

  endclass
