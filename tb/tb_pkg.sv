// ---------------------------------------------------------------------------
// tb_pkg.sv
// Stimulus and checking objects of the bridge testbench
// ---------------------------------------------------------------------------

package tb_pkg;

  import ref_model_pkg::*;

  localparam real LANE_PERIOD_NS = 1.28;

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // A private generator keeps every run repeatable from its seed alone.
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function automatic bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function automatic int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function automatic bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  function automatic bytes_t make_payload(bit [31:0] seed, int length);
    bytes_t payload;
    bit [31:0] value;
    value = seed * 32'h01000193 + 32'h811C9DC5;
    for (int i = 0; i < length; i++) begin
      value = value ^ (value << 13);
      value = value ^ (value >> 17);
      value = value ^ (value << 5);
      payload.push_back(value[7:0]);
    end
    return payload;
  endfunction

  // ===========================================================================
  // Receive lane stream of one port
  // ===========================================================================

  class rx_stream_frame;
    frame_item frame;
    int        error_at;
    int        idle_before;
    bit        good;
  endclass

  // Lane L drives column (its cycle count - skew[L]), so every lane sees the same column
  // sequence and a skew is a whole number of words.
  class rx_port_stream;
    int             port;
    column_t        columns[$];
    longint         base;
    longint         cycle[4];
    int             skew[4];
    rx_stream_frame queue[$];
    column_t        frame_columns[$];
    merge_checker   frame_checker;
    bit             forbid;
    real            optional_until;
    int             optional_frames;
    int             next_id;
    int             frames_started;

    function new(int port_index, merge_checker checker_handle);
      port           = port_index;
      frame_checker  = checker_handle;
      base           = 0;
      forbid         = 1'b0;
      optional_until = 0.0;
      optional_frames = 0;
      next_id        = 0;
      frames_started = 0;
      for (int lane = 0; lane < 4; lane++) begin
        cycle[lane] = 0;
        skew[lane]  = 0;
      end
    endfunction

    function automatic void send(frame_item frame, int error_at, int idle_before, bit good);
      rx_stream_frame entry;
      entry = new();
      entry.frame       = frame;
      entry.error_at    = error_at;
      entry.idle_before = idle_before;
      entry.good        = good;
      frame.port        = port;
      frame.id          = 1000000 * (port + 1) + next_id;
      next_id++;
      queue.push_back(entry);
    endfunction

    // A frame that starts in the next column. The frame in flight, if any, is ended first by a
    // terminate column, because a start is only in step after control words in lanes 1 to 3.
    function automatic void send_next(frame_item frame, bit good);
      rx_stream_frame entry;
      entry = new();
      entry.frame       = frame;
      entry.error_at    = -1;
      entry.idle_before = 0;
      entry.good        = good;
      frame.port        = port;
      frame.id          = 1000000 * (port + 1) + next_id;
      next_id++;
      if (frame_columns.size() > 0) begin
        frame_columns.delete();
        frame_columns.push_back(terminate_column());
      end
      foreach (queue[i]) begin
        queue[i].idle_before = 0;
      end
      queue.push_front(entry);
    endfunction

    function automatic int backlog();
      return queue.size() + (frame_columns.size() > 0 ? 1 : 0);
    endfunction

    function automatic void generate_column(real now);
      if (frame_columns.size() == 0 && queue.size() > 0 && queue[0].idle_before == 0) begin
        rx_stream_frame entry;
        int             count;
        entry = queue.pop_front();
        frame_columns = encode_frame(entry.frame.data, entry.error_at);
        count = frame_columns.size();
        entry.frame.first_time = now;
        entry.frame.end_time   = now + LANE_PERIOD_NS * count;
        entry.frame.last_time  = now + LANE_PERIOD_NS * (count + 4);
        frames_started++;

        // Alignment after a receive reset may take the first two frames
        if (entry.good && !forbid) begin
          frame_checker.expect_frame(entry.frame, now < optional_until || optional_frames > 0);
        end
        if (!forbid && optional_frames > 0) begin
          optional_frames--;
        end
      end
      if (frame_columns.size() > 0) begin
        columns.push_back(frame_columns.pop_front());
      end else begin
        if (queue.size() > 0 && queue[0].idle_before > 0) begin
          queue[0].idle_before--;
        end
        columns.push_back(idle_column());
      end
    endfunction

    function automatic bit [35:0] lane_word_at(int lane, real now);
      longint index;
      longint oldest;
      index = cycle[lane] - skew[lane];
      cycle[lane]++;
      if (index < 0) begin
        return lane_word(CODE_IDLE, CODE_IDLE, CODE_IDLE, CODE_IDLE, 4'hF);
      end
      while (base + columns.size() <= index) begin
        generate_column(now);
      end
      if (index < base) begin
        return lane_word(CODE_IDLE, CODE_IDLE, CODE_IDLE, CODE_IDLE, 4'hF);
      end

      // Keep a few columns behind the slowest lane for skew changes
      oldest = index;
      for (int other = 0; other < 4; other++) begin
        if (cycle[other] - skew[other] < oldest) begin
          oldest = cycle[other] - skew[other];
        end
      end
      while (columns.size() > 0 && base < oldest - 8) begin
        void'(columns.pop_front());
        base++;
      end
      return columns[index - base][lane];
    endfunction
  endclass

  // ===========================================================================
  // Transmit lane checker of one port
  // ===========================================================================

  class tx_port_checker;
    int           port;
    lane_decoder  decoder;
    bit [35:0]    lane_queue[4][$];
    frame_item    expected[$];
    int           skip_allowance;
    int           matched;
    int           lost;
    int           errors;
    string        messages[$];
    real          window_start;
    real          window_end;
    longint       window_bytes;
    bit           enabled;
    real          cut_allowed_until;
    bit           trace;

    function new(int port_index);
      port           = port_index;
      decoder        = new();
      skip_allowance = 0;
      matched        = 0;
      lost           = 0;
      errors         = 0;
      window_start   = 0.0;
      window_end     = 0.0;
      window_bytes   = 0;
      enabled        = 1'b0;
      cut_allowed_until = 0.0;
      trace          = 1'b0;
    endfunction

    function automatic void fail(string text);
      errors++;
      if (messages.size() < 20) begin
        messages.push_back(text);
      end
    endfunction

    function automatic void push_word(int lane, bit [35:0] word, real now);
      if (!enabled) begin
        return;
      end
      lane_queue[lane].push_back(word);
      if (lane_queue[0].size() > 0 && lane_queue[1].size() > 0 && lane_queue[2].size() > 0 &&
          lane_queue[3].size() > 0) begin
        column_t column;
        for (int index = 0; index < 4; index++) begin
          column[index] = lane_queue[index].pop_front();
        end
        push_column(column, now);
      end
    endfunction

    function automatic void push_column(column_t column, real now);
      decoder.reset_active = (now < cut_allowed_until);
      decoder.push(column, now);
      if (now >= window_start && now < window_end) begin
        window_bytes += decoder.column_bytes;
      end
      while (decoder.errors.size() > 0) begin
        fail($sformatf("port %0d lanes: %s", port, decoder.errors.pop_front()));
      end
      while (decoder.done.size() > 0) begin
        frame_item frame;
        frame = decoder.done.pop_front();
        match(frame);
      end
    endfunction

    function automatic void match(frame_item frame);
      int difference;
      if (trace) begin
        $display("[%0.2f ns] tx port %0d frame of %0d bytes, IP id %04x, %0d expected, head %0d bytes id %04x",
                 frame.last_time, port, frame.data.size(), get16(frame.data, 18), expected.size(),
                 expected.size() > 0 ? expected[0].data.size() : 0,
                 expected.size() > 0 ? get16(expected[0].data, 18) : 16'h0);
      end
      if (expected.size() == 0) begin
        fail($sformatf("port %0d sent an unexpected frame of %0d bytes: %s", port, frame.data.size(),
                       hex_dump(frame.data, 0, 64)));
        return;
      end
      difference = first_difference(frame.data, expected[0].data);
      if (difference < 0) begin
        void'(expected.pop_front());
        matched++;
        skip_allowance = 0;
        return;
      end
      for (int skip = 1; skip <= skip_allowance && skip < expected.size(); skip++) begin
        if (first_difference(frame.data, expected[skip].data) < 0) begin
          for (int i = 0; i <= skip; i++) begin
            void'(expected.pop_front());
          end
          lost += skip;
          matched++;
          skip_allowance = 0;
          return;
        end
      end
      fail($sformatf("port %0d frame %0d (%0d bytes) differs from the expected one (%0d bytes) at byte %0d: got %s expected %s",
                     port, matched, frame.data.size(), expected[0].data.size(), difference,
                     hex_dump(frame.data, difference > 8 ? difference - 8 : 0, 32),
                     hex_dump(expected[0].data, difference > 8 ? difference - 8 : 0, 32)));
      void'(expected.pop_front());
    endfunction

    // After a reset the frames held or in flight may be lost, so the next frame may skip some
    function automatic void allow_loss(int frames);
      skip_allowance += frames;
    endfunction

    function automatic void clear_expected();
      lost += expected.size();
      expected.delete();
      skip_allowance = 0;
    endfunction
  endclass

  // ===========================================================================
  // Datagram source toward Ethernet
  // ===========================================================================

  class axis_source;
    frame_item queue[4][$];
    int        offset[4];
    int        last_dest;
    int        gap_percent;
    random_source random;

    function new(random_source generator);
      random      = generator;
      last_dest   = 3;
      gap_percent = 0;
      for (int dest = 0; dest < 4; dest++) begin
        offset[dest] = 0;
      end
    endfunction

    function automatic int pending();
      return queue[0].size() + queue[1].size() + queue[2].size() + queue[3].size();
    endfunction

    function automatic int pending_for(int dest);
      return queue[dest].size();
    endfunction

    // Beats interleave by TDEST round robin, one datagram in progress per TDEST
    function automatic bit next_beat(output bit [511:0] data, output bit [63:0] keep,
                                     output bit last, output bit [1:0] dest);
      int chosen;
      data  = '0;
      keep  = '0;
      last  = 1'b0;
      dest  = 2'd0;
      chosen = -1;
      if (gap_percent > 0 && random.chance(gap_percent)) begin
        return 1'b0;
      end
      for (int step = 1; step <= 4; step++) begin
        int candidate;
        candidate = (last_dest + step) % 4;
        if (queue[candidate].size() > 0) begin
          chosen = candidate;
          break;
        end
      end
      if (chosen < 0) begin
        return 1'b0;
      end
      last_dest = chosen;
      dest = 2'(chosen);
      for (int i = 0; i < 64; i++) begin
        int at;
        at = offset[chosen] + i;
        if (at < queue[chosen][0].data.size()) begin
          data[8*i +: 8] = queue[chosen][0].data[at];
          keep[i] = 1'b1;
        end
      end
      offset[chosen] += 64;
      if (offset[chosen] >= queue[chosen][0].data.size()) begin
        last = 1'b1;
        offset[chosen] = 0;
        void'(queue[chosen].pop_front());
      end
      return 1'b1;
    endfunction

    function automatic void abort();
      for (int dest = 0; dest < 4; dest++) begin
        queue[dest].delete();
        offset[dest] = 0;
      end
    endfunction
  endclass

  // ===========================================================================
  // Shared bench objects
  // ===========================================================================

  random_source   random;
  merge_checker   rx_checker;
  rx_port_stream  rx_streams[4];
  tx_port_checker tx_checkers[4];
  axis_source     source;

endpackage
