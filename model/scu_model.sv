`timescale 1ns/1ps

package scu_model_pkg;

  // SIZES
  localparam int SLICES = 4;
  localparam int LANES = 16;
  localparam int BUCKETS = 16;
  localparam int BANKS = 16;
  localparam int STREAMS = 64;
  localparam int ROW_ELEMENTS = 128;
  localparam int BEAT_QUEUE_DEPTH = 10;
  localparam int XBAR_QUEUE_DEPTH = 4;
  localparam int OUT_CREDITS = 6;
  localparam int ROW_CREDITS = 16;

  // REGISTER MAP
  localparam bit [11:0] REG_CTRL = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_SLICE_EN = 12'h008;
  localparam bit [11:0] REG_KEY_LO = 12'h00C;
  localparam bit [11:0] REG_KEY_HI = 12'h010;
  localparam bit [11:0] REG_DIGIT_OFFSET = 12'h014;
  localparam bit [11:0] REG_OVERFLOW_LO = 12'h018;
  localparam bit [11:0] REG_OVERFLOW_HI = 12'h01C;
  localparam bit [11:0] REG_BEATS = 12'h040;
  localparam bit [11:0] REG_SURVIVORS = 12'h044;
  localparam bit [11:0] REG_ROWS = 12'h048;
  localparam bit [11:0] REG_DROPPED = 12'h04C;
  localparam bit [11:0] REG_NEXT = 12'h400;
  localparam bit [11:0] REG_LIMIT = 12'h600;

  localparam bit [31:0] CTRL_START = 32'h1;
  localparam bit [31:0] CTRL_FLUSH = 32'h2;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  typedef struct packed {
    bit last;
    bit [63:0] mask;
    bit [4095:0] data;
  } read_beat_t;

  // ELEMENT RULES
  function automatic bit [3:0] element_digit(bit [31:0] key, bit [4:0] offset);
    bit [31:0] shifted;
    shifted = key >> offset;
    return shifted[3:0];
  endfunction

  function automatic bit element_survives(bit [63:0] element, bit valid, bit [31:0] key_lo, bit [31:0] key_hi);
    return valid && (element[31:0] >= key_lo) && (element[31:0] <= key_hi);
  endfunction

  // A key in [key_lo, key_hi] whose digit at offset is bucket, or a key with
  // the wanted digit and the range ignored when the range cannot hold one.
  function automatic bit [31:0] key_with_digit(bit [31:0] seed, bit [3:0] bucket, bit [4:0] offset);
    bit [31:0] key;
    key = seed;
    for (int i = 0; i < 4; i++) begin
      if (int'(offset) + i <= 31) begin
        key[int'(offset) + i] = bucket[i];
      end
    end
    return key;
  endfunction

  // RANDOM NUMBERS
  // A generator of its own keeps every run repeatable from +seed alone.
  class scu_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0) begin
        state = 64'd1;
      end
      void'(next64());
      void'(next64());
    endfunction

    function bit [63:0] next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function bit [31:0] next32();
      bit [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) begin
        return 0;
      end
      return next32() % limit;
    endfunction

    function int unsigned between(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int unsigned chance);
      return below(100) < chance;
    endfunction
  endclass

  // PASS CONFIGURATION
  class scu_config;
    bit [31:0] key_lo;
    bit [31:0] key_hi;
    bit [4:0] digit_offset;
    bit [3:0] slice_enable;

    function new();
      key_lo = 32'h0000_0000;
      key_hi = 32'hFFFF_FFFF;
      digit_offset = 5'd0;
      slice_enable = 4'hF;
    endfunction

    function scu_config copy();
      scu_config other;
      other = new();
      other.key_lo = key_lo;
      other.key_hi = key_hi;
      other.digit_offset = digit_offset;
      other.slice_enable = slice_enable;
      return other;
    endfunction

    function string image();
      return $sformatf("enable=%h key=[%h,%h] offset=%0d", slice_enable, key_lo, key_hi, digit_offset);
    endfunction
  endclass

  // ROW
  class scu_row;
    int slice;
    int bucket;
    int stream;
    int count;
    bit [63:0] elements[$];
    longint close_cycle;           // acceptance cycle of the closing beat, -1 for a register flush
    bit partial;
    int serial;                    // close order within the slice
    int stream_row;                // order within the stream since its table words were written
    bit race;                      // address decided by the scoreboard
    bit dropped;
    bit [27:0] address;

    function int beats();
      return (count + LANES - 1) / LANES;
    endfunction

    function bit [15:0] beat_mask(int k);
      bit [15:0] mask;
      for (int j = 0; j < LANES; j++) begin
        mask[j] = (LANES * k + j) < count;
      end
      return mask;
    endfunction

    function bit [63:0] element(int position);
      return elements[position];
    endfunction

    function string image();
      string kind;
      kind = partial ? "flushed" : "full";
      return $sformatf("slice %0d row %0d (bucket %0d, %0d elements, %s)", slice, serial, bucket, count, kind);
    endfunction
  endclass

  // SLICE
  class scu_slice_model;
    int index;
    bit [63:0] filling[BUCKETS][$];
    int unsigned beats;
    int unsigned survivors;
    int unsigned rows;
    int serial;
    scu_row closed[$];

    function new(int slice_index);
      index = slice_index;
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < BUCKETS; b++) begin
        filling[b].delete();
      end
      beats = 0;
      survivors = 0;
      rows = 0;
      serial = 0;
      closed.delete();
    endfunction

    function int pointer(int bucket);
      return filling[bucket].size();
    endfunction

    function int held_elements();
      int total;
      total = 0;
      for (int b = 0; b < BUCKETS; b++) begin
        total += filling[b].size();
      end
      return total;
    endfunction

    // Cycles the beat spends at the crossbar with the current pointers: the
    // survivors on the busiest bank, at least one, and 0 for a beat that
    // stage 4 drops.
    function int cost(bit [1023:0] data, bit [15:0] mask, scu_config cfg);
      int per_bank[BANKS];
      int position[BUCKETS];
      int busiest;
      bit any;
      for (int k = 0; k < BANKS; k++) begin
        per_bank[k] = 0;
      end
      for (int b = 0; b < BUCKETS; b++) begin
        position[b] = filling[b].size();
      end
      any = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        bit [63:0] element;
        element = data[64*lane +: 64];
        if (element_survives(element, mask[lane], cfg.key_lo, cfg.key_hi)) begin
          int bucket;
          bucket = int'(element_digit(element[31:0], cfg.digit_offset));
          per_bank[(position[bucket] + bucket) % BANKS]++;
          position[bucket]++;
          any = 1'b1;
        end
      end
      busiest = 1;
      for (int k = 0; k < BANKS; k++) begin
        if (per_bank[k] > busiest) begin
          busiest = per_bank[k];
        end
      end
      return any ? busiest : 0;
    endfunction

    function scu_row make_row(int bucket, bit partial, longint cycle);
      scu_row row;
      row = new();
      row.slice = index;
      row.bucket = bucket;
      row.stream = 16 * index + bucket;
      row.elements = filling[bucket];
      row.count = filling[bucket].size();
      row.partial = partial;
      row.close_cycle = cycle;
      rows++;
      filling[bucket].delete();
      return row;
    endfunction

    // Rows closed by one beat go to closed[] lower bucket first, and a full
    // row comes before the flushed remainder of the same bucket.
    function void push(bit [1023:0] data, bit [15:0] mask, bit last, scu_config cfg, longint cycle);
      scu_row full[BUCKETS];
      beats++;
      for (int b = 0; b < BUCKETS; b++) begin
        full[b] = null;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        bit [63:0] element;
        element = data[64*lane +: 64];
        if (element_survives(element, mask[lane], cfg.key_lo, cfg.key_hi)) begin
          int bucket;
          bucket = int'(element_digit(element[31:0], cfg.digit_offset));
          filling[bucket].push_back(element);
          survivors++;
          if (filling[bucket].size() == ROW_ELEMENTS) begin
            full[bucket] = make_row(bucket, 1'b0, cycle);
          end
        end
      end
      for (int b = 0; b < BUCKETS; b++) begin
        if (full[b] != null) begin
          full[b].serial = serial++;
          closed.push_back(full[b]);
        end
        if (last && filling[b].size() > 0) begin
          closed.push_back(make_row(b, 1'b1, cycle));
          closed[closed.size() - 1].serial = serial++;
        end
      end
    endfunction
  endclass

  // TABLE WORD RACE
  // Tracks a stream whose NEXT or LIMIT word the register bus writes while
  // row events use it. The engine never splits an event, so each row sees
  // the word either before or after a write, and writes land in issue order.
  class scu_race;
    int stream;
    bit on_limit;
    bit [27:0] start_next;
    bit [27:0] start_limit;
    bit [27:0] written[$];         // values in issue order
    longint written_done[$];       // cycle of each write response
    int segment;                   // 0 before any write landed, j after write j
    int segment_row;               // first row of the current segment
    bit [27:0] segment_base;
    int rows_resolved;
    int kept;
    int dropped;

    function new(int stream_index, bit limit_word, bit [27:0] next_value, bit [27:0] limit_value);
      stream = stream_index;
      on_limit = limit_word;
      start_next = next_value;
      start_limit = limit_value;
      segment = 0;
      segment_row = 0;
      segment_base = next_value;
      rows_resolved = 0;
      kept = 0;
      dropped = 0;
    endfunction

    function void add_write(bit [27:0] value, longint done_cycle);
      written.push_back(value);
      written_done.push_back(done_cycle);
    endfunction

    // Earliest segment that a row closed at close_cycle may still see: every
    // write answered before the closing beat was accepted has landed.
    function int segment_floor(longint close_cycle);
      int floor;
      floor = 0;
      for (int j = 0; j < written_done.size(); j++) begin
        if (written_done[j] >= 0 && close_cycle > written_done[j]) begin
          floor = j + 1;
        end
      end
      return floor;
    endfunction

    function bit may_drop(scu_row row);
      if (!on_limit) begin
        return 1'b0;
      end
      if (written.size() == 0) begin
        return 1'b0;
      end
      return (start_next + 28'(row.stream_row)) >= written[0];
    endfunction

    // Checks the address of a kept row; returns an empty string when it fits.
    function string keep(scu_row row, bit [27:0] address);
      string message;
      message = "";
      if (on_limit) begin
        if (dropped > 0) begin
          message = $sformatf("stream %0d row %0d sent after an earlier row of the stream was dropped", stream,
                              row.stream_row);
        end else if (address != start_next + 28'(row.stream_row)) begin
          message = $sformatf("stream %0d row %0d at %h, expected %h", stream, row.stream_row, address,
                              start_next + 28'(row.stream_row));
        end else if (segment_floor(row.close_cycle) > 0 && written.size() > 0 &&
                     address >= written[0]) begin
          message = $sformatf("stream %0d row %0d kept at %h although LIMIT %h was written before it closed",
                              stream, row.stream_row, address, written[0]);
        end
        kept++;
      end else begin
        int floor;
        int found;
        floor = segment_floor(row.close_cycle);
        found = -1;
        if (address == segment_base + 28'(row.stream_row - segment_row)) begin
          found = segment;
        end
        for (int j = segment; j < written.size(); j++) begin
          if (found < 0 && address == written[j]) begin
            found = j + 1;
            segment = j + 1;
            segment_row = row.stream_row;
            segment_base = written[j];
          end
        end
        if (found < 0) begin
          message = $sformatf("stream %0d row %0d at %h fits no order of its NEXT writes", stream,
                              row.stream_row, address);
        end else if (found < floor) begin
          message = $sformatf("stream %0d row %0d at %h ignores NEXT write %0d answered before it closed",
                              stream, row.stream_row, address, floor);
        end
        kept++;
      end
      rows_resolved++;
      return message;
    endfunction

    function void drop(scu_row row);
      dropped++;
      rows_resolved++;
    endfunction

    function bit [27:0] final_next();
      if (on_limit) begin
        return start_next + 28'(kept);
      end
      if (segment < written.size()) begin
        // later writes landed after the last event
        return written[written.size() - 1];
      end
      return segment_base + 28'(rows_resolved - segment_row);
    endfunction

    // A value read from the word is one that it held at some point, in order.
    function int history_rank(bit [27:0] value, output string message);
      message = "";
      if (on_limit) begin
        if (value == start_limit) begin
          return 0;
        end
        if (written.size() > 0 && value == written[0]) begin
          return 1;
        end
        message = $sformatf("LIMIT[%0d] read %h, neither the old %h nor the written value", stream, value,
                            start_limit);
        return -1;
      end
      if (value >= start_next && value <= start_next + 28'(4096)) begin
        return int'(value - start_next);
      end
      for (int j = 0; j < written.size(); j++) begin
        if (value >= written[j] && value <= written[j] + 28'(4096)) begin
          return (j + 1) * 8192 + int'(value - written[j]);
        end
      end
      message = $sformatf("NEXT[%0d] read %h, a value the word never held", stream, value);
      return -1;
    endfunction
  endclass

  // UNIT
  class scu_model;
    scu_slice_model slices[SLICES];
    scu_config cfg;
    bit [27:0] next[STREAMS];
    bit [27:0] limit[STREAMS];
    bit next_known[STREAMS];
    bit limit_known[STREAMS];
    int stream_rows[STREAMS];
    bit stream_used[STREAMS];
    bit [STREAMS-1:0] overflow;
    int unsigned dropped[SLICES];
    scu_race race[STREAMS];
    scu_row expected[SLICES][$];
    longint beats_accepted;
    string problems[$];

    function new();
      for (int s = 0; s < SLICES; s++) begin
        slices[s] = new(s);
      end
      cfg = new();
      for (int i = 0; i < STREAMS; i++) begin
        next[i] = 28'd0;
        limit[i] = 28'd0;
        next_known[i] = 1'b0;
        limit_known[i] = 1'b0;
        race[i] = null;
      end
      core_reset();
    endfunction

    // Core-domain state starts over; the tables keep what the SRAM holds,
    // except words that an unfinished event may have been updating.
    function void core_reset();
      for (int s = 0; s < SLICES; s++) begin
        slices[s].reset();
        expected[s].delete();
        dropped[s] = 0;
      end
      for (int i = 0; i < STREAMS; i++) begin
        if (stream_used[i]) begin
          next_known[i] = 1'b0;
        end
        stream_used[i] = 1'b0;
        stream_rows[i] = 0;
        race[i] = null;
      end
      overflow = '0;
      beats_accepted = 0;
    endfunction

    function void start_pass(scu_config pass_config);
      cfg = pass_config.copy();
      for (int i = 0; i < STREAMS; i++) begin
        stream_used[i] = 1'b0;
      end
    endfunction

    function void table_write(int stream, bit limit_word, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] word;
      word = {4'd0, limit_word ? limit[stream] : next[stream]};
      for (int k = 0; k < 4; k++) begin
        if (strobe[k]) begin
          word[8*k +: 8] = data[8*k +: 8];
        end
      end
      if (limit_word) begin
        limit[stream] = word[27:0];
        if (strobe != 4'hF && !limit_known[stream]) begin
          problems.push_back($sformatf("LIMIT[%0d] written in part while unknown", stream));
        end
        limit_known[stream] = 1'b1;
      end else begin
        next[stream] = word[27:0];
        if (strobe != 4'hF && !next_known[stream]) begin
          problems.push_back($sformatf("NEXT[%0d] written in part while unknown", stream));
        end
        next_known[stream] = 1'b1;
      end
      stream_rows[stream] = 0;
    endfunction

    function void start_race(int stream, bit limit_word);
      race[stream] = new(stream, limit_word, next[stream], limit[stream]);
      stream_rows[stream] = 0;
    endfunction

    // Folds a resolved race back into the table model.
    function void end_race(int stream);
      scu_race tracker;
      tracker = race[stream];
      if (tracker == null) begin
        return;
      end
      next[stream] = tracker.final_next();
      if (tracker.on_limit && tracker.written.size() > 0) begin
        limit[stream] = tracker.written[tracker.written.size() - 1];
      end
      if (tracker.dropped > 0) begin
        overflow[stream] = 1'b1;
      end
      race[stream] = null;
    endfunction

    function void assign_row(scu_row row);
      int i;
      i = row.stream;
      row.stream_row = stream_rows[i];
      stream_rows[i]++;
      stream_used[i] = 1'b1;
      if (race[i] != null) begin
        row.race = 1'b1;
        return;
      end
      if (!next_known[i] || !limit_known[i]) begin
        problems.push_back($sformatf("%s goes to stream %0d whose table words were never written",
                                     row.image(), i));
      end
      if (next[i] >= limit[i]) begin
        row.dropped = 1'b1;
        overflow[i] = 1'b1;
        dropped[row.slice]++;
      end else begin
        row.address = next[i];
        next[i] = next[i] + 28'd1;
      end
    endfunction

    function void collect(int s);
      while (slices[s].closed.size() > 0) begin
        scu_row row;
        row = slices[s].closed.pop_front();
        assign_row(row);
        expected[s].push_back(row);
      end
    endfunction

    function void accept(read_beat_t beat, longint cycle);
      beats_accepted++;
      for (int s = 0; s < SLICES; s++) begin
        if (cfg.slice_enable[s]) begin
          slices[s].push(beat.data[1024*s +: 1024], beat.mask[16*s +: 16], beat.last, cfg, cycle);
          collect(s);
        end
      end
    endfunction

    // The injected beat of a register FLUSH: mask 0, last 1, to every enabled slice.
    function void flush();
      for (int s = 0; s < SLICES; s++) begin
        if (cfg.slice_enable[s]) begin
          slices[s].push('0, 16'h0000, 1'b1, cfg, -1);
          collect(s);
        end
      end
    endfunction

    function int beat_cost(read_beat_t beat, int s);
      return slices[s].cost(beat.data[1024*s +: 1024], beat.mask[16*s +: 16], cfg);
    endfunction

    function int unsigned beats_of(int s);
      return slices[s].beats;
    endfunction

    function int unsigned survivors_of(int s);
      return slices[s].survivors;
    endfunction

    function int unsigned rows_of(int s);
      return slices[s].rows;
    endfunction

    function int pending_rows(int s);
      return expected[s].size();
    endfunction
  endclass

  // SCOREBOARD
  class scu_scoreboard;
    scu_model model;
    int beat_index[SLICES];
    longint previous_last[SLICES];
    bit latency_check;
    int latency_bound[SLICES];
    int latency_worst;
    int errors;
    int error_limit;
    longint beats_checked[SLICES];
    longint rows_checked[SLICES];
    longint rows_dropped_seen[SLICES];

    function new(scu_model unit_model);
      model = unit_model;
      latency_check = 1'b0;
      latency_worst = 0;
      errors = 0;
      error_limit = 20;
      for (int s = 0; s < SLICES; s++) begin
        beat_index[s] = 0;
        previous_last[s] = -1;
        latency_bound[s] = 0;
        beats_checked[s] = 0;
        rows_checked[s] = 0;
        rows_dropped_seen[s] = 0;
      end
    endfunction

    function void error(string message);
      errors++;
      if (errors <= error_limit) begin
        $display("ERROR: %s", message);
      end
    endfunction

    function void core_reset();
      for (int s = 0; s < SLICES; s++) begin
        beat_index[s] = 0;
        previous_last[s] = -1;
      end
    endfunction

    function bit beat_matches(scu_row row, int k, bit [1023:0] data, bit [15:0] mask);
      bit [15:0] wanted;
      wanted = row.beat_mask(k);
      if (mask != wanted) begin
        return 1'b0;
      end
      for (int j = 0; j < LANES; j++) begin
        if (wanted[j] && data[64*j +: 64] != row.element(LANES * k + j)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Drops rows at the head that the overflow rule removes, so the next row
    // waiting is one that must reach mem_wr.
    function void skip_dropped(int s);
      while (beat_index[s] == 0 && model.expected[s].size() > 0 && model.expected[s][0].dropped) begin
        void'(model.expected[s].pop_front());
        rows_dropped_seen[s]++;
        previous_last[s] = -1;
      end
    endfunction

    function void observe(int s, bit [1023:0] data, bit [37:0] address, bit [15:0] mask, bit last,
                          longint cycle);
      scu_row row;
      int k;
      bit [15:0] wanted;
      bit [37:0] wanted_address;
      skip_dropped(s);
      while (beat_index[s] == 0 && model.expected[s].size() > 0 && model.expected[s][0].race) begin
        scu_race tracker;
        row = model.expected[s][0];
        tracker = model.race[row.stream];
        if (tracker == null) begin
          error($sformatf("%s waits for a race that has ended", row.image()));
          void'(model.expected[s].pop_front());
          continue;
        end
        if (!beat_matches(row, 0, data, mask) && tracker.may_drop(row)) begin
          tracker.drop(row);
          model.dropped[s]++;
          row.dropped = 1'b1;
          void'(model.expected[s].pop_front());
          rows_dropped_seen[s]++;
          previous_last[s] = -1;
          continue;
        end
        begin
          string message;
          message = tracker.keep(row, address[37:10]);
          if (message != "") begin
            error($sformatf("cycle %0d: %s", cycle, message));
          end
          row.race = 1'b0;
          row.address = address[37:10];
        end
      end
      skip_dropped(s);
      if (model.expected[s].size() == 0) begin
        error($sformatf("cycle %0d: slice %0d sent a beat that no row accounts for (addr %h mask %h last %b)",
                        cycle, s, address, mask, last));
        return;
      end
      row = model.expected[s][0];
      k = beat_index[s];
      wanted = row.beat_mask(k);
      wanted_address = {row.address, 3'(k), 7'd0};
      if (k == 0 && latency_check && row.close_cycle >= 0) begin
        longint bound;
        bound = row.close_cycle + latency_bound[s];
        if (previous_last[s] >= 0 && previous_last[s] + 1 > bound) begin
          bound = previous_last[s] + 1;
        end else if (int'(cycle - row.close_cycle) > latency_worst) begin
          latency_worst = int'(cycle - row.close_cycle);
        end
        if (cycle > bound) begin
          error($sformatf("cycle %0d: %s first beat %0d cycles after its closing beat, bound %0d", cycle,
                          row.image(), cycle - row.close_cycle, bound - row.close_cycle));
        end
      end
      if (address != wanted_address) begin
        error($sformatf("cycle %0d: %s beat %0d addr %h, expected %h", cycle, row.image(), k, address,
                        wanted_address));
      end
      if (mask != wanted) begin
        error($sformatf("cycle %0d: %s beat %0d mask %h, expected %h", cycle, row.image(), k, mask, wanted));
      end
      if (last != (k == row.beats() - 1)) begin
        error($sformatf("cycle %0d: %s beat %0d last %b", cycle, row.image(), k, last));
      end
      for (int j = 0; j < LANES; j++) begin
        if (wanted[j] && data[64*j +: 64] != row.element(LANES * k + j)) begin
          error($sformatf("cycle %0d: %s beat %0d element %0d is %h, expected %h", cycle, row.image(), k, j,
                          data[64*j +: 64], row.element(LANES * k + j)));
          break;
        end
      end
      beats_checked[s]++;
      if (k == row.beats() - 1) begin
        void'(model.expected[s].pop_front());
        beat_index[s] = 0;
        rows_checked[s]++;
        previous_last[s] = cycle;
      end else begin
        beat_index[s] = k + 1;
      end
    endfunction

    // True when every row still expected of the slice may be missing.
    function bit slice_done(int s);
      if (beat_index[s] != 0) begin
        return 1'b0;
      end
      for (int n = 0; n < model.expected[s].size(); n++) begin
        scu_row row;
        row = model.expected[s][n];
        if (!row.dropped && !(row.race && model.race[row.stream] != null &&
                              model.race[row.stream].may_drop(row))) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function bit all_done();
      for (int s = 0; s < SLICES; s++) begin
        if (!slice_done(s)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Settles the rows left once the unit is idle: race rows that never came
    // out count as dropped, and any other row is missing.
    function void settle();
      for (int s = 0; s < SLICES; s++) begin
        if (beat_index[s] != 0) begin
          error($sformatf("slice %0d stopped inside %s", s, model.expected[s][0].image()));
          beat_index[s] = 0;
        end
        while (model.expected[s].size() > 0) begin
          scu_row row;
          row = model.expected[s].pop_front();
          if (row.dropped) begin
            rows_dropped_seen[s]++;
          end else if (row.race && model.race[row.stream] != null && model.race[row.stream].may_drop(row)) begin
            model.race[row.stream].drop(row);
            model.dropped[s]++;
            rows_dropped_seen[s]++;
          end else begin
            error($sformatf("%s never reached mem_wr", row.image()));
          end
        end
        previous_last[s] = -1;
      end
    endfunction

    // Rows cut short by a core reset may be missing in any number from the tail.
    function void abandon();
      for (int s = 0; s < SLICES; s++) begin
        model.expected[s].delete();
        beat_index[s] = 0;
        previous_last[s] = -1;
      end
    endfunction
  endclass

endpackage
