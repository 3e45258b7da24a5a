// Readout unit testbench

`timescale 1ns / 1ps

module readout_tb;

  typedef struct packed {
    logic [120:0] data;
    logic [1:0]   sub;
    logic         sof;
    logic         eol;
  } beat_t;

  typedef struct packed {
    logic [59:0] data;
    logic        sol;
    logic        sof;
    logic [1:0]  sub;
  } pair_t;

  // Half of the ping-pong buffer as the specification sees it
  class model_half;
    bit       first;
    bit [1:0] index;
    bit       last;
    beat_t    beats [$];
  endclass

  // Readout behaviour, stepped by transfers, tokens and the pairs that leave
  class readout_model;
    int        drops;
    int        misses;
    int        cuts;
    int        waiting;
    beat_t     pending [$];
    bit        pending_match [$];
    model_half held [$];
    model_half filling;
    bit        accepting;
    bit [1:0]  accept_index;
    bit        showing;
    bit [1:0]  show_index;
    bit        in_half;
    int        cursor;
    bit        line_start;
    bit        subframe_start;

    function new();
      drops = 0;
      misses = 0;
      cuts = 0;
      waiting = 0;
      empty();
    endfunction

    function void empty();
      pending.delete();
      pending_match.delete();
      held.delete();
      filling = null;
      accepting = 0;
      showing = 0;
      in_half = 0;
      cursor = 0;
      line_start = 0;
      subframe_start = 0;
    endfunction

    // Tell whether half number k is there and starts a subframe
    function bit first_held(int k);
      if (held.size() <= k)
        return 0;
      return held[k].first;
    endfunction

    function void settle();
      while (!showing && held.size() > 0) begin
        if (held[0].first)
          break;
        void'(held.pop_front());
      end
    endfunction

    // Judge a beat at its transfer: an fbr_sof is accepted when its index is the
    // next token's plus the number of accepted subframes still waiting for tokens
    function bit judge(beat_t beat, bit [1:0] next_index);
      bit match;
      match = beat.sub == 2'(next_index + waiting);
      if (beat.sof && match)
        waiting++;
      return match;
    endfunction

    function void token_seen();
      if (waiting > 0)
        waiting--;
    endfunction

    function void transfer(beat_t beat, bit match, bit discard);
      if (discard)
        return;
      pending.push_back(beat);
      pending_match.push_back(match);
      progress();
    endfunction

    function void progress();
      while (pending.size() > 0) begin
        beat_t beat;
        bit    match;
        bit    store;
        beat = pending[0];
        match = pending_match[0];
        store = beat.sof ? match : accepting;
        if (store && filling == null && held.size() >= 2)
          break;
        void'(pending.pop_front());
        void'(pending_match.pop_front());
        if (beat.sof) begin
          filling = null;
          if (match) begin
            accepting = 1;
            accept_index = beat.sub;
          end else begin
            accepting = 0;
            drops++;
          end
        end
        if (!store)
          continue;
        if (filling == null) begin
          filling = new();
          filling.first = beat.sof;
          filling.index = accept_index;
        end
        filling.beats.push_back(beat);
        if (beat.data[120] || filling.beats.size() == 128) begin
          filling.last = beat.data[120];
          held.push_back(filling);
          filling = null;
          if (beat.data[120])
            accepting = 0;
          settle();
        end
      end
    endfunction

    function bit token(bit [1:0] index);
      if (showing) begin
        cuts++;
        if (in_half)
          void'(held.pop_front());
        showing = 0;
        in_half = 0;
        settle();
      end
      while (held.size() > 0) begin
        if (held[0].first && held[0].index == index)
          break;
        void'(held.pop_front());
        settle();
      end
      if (held.size() > 0) begin
        showing = 1;
        show_index = index;
        in_half = 1;
        cursor = 0;
        line_start = 1;
        subframe_start = 1;
        progress();
        return 1;
      end
      misses++;
      if (accepting && accept_index == index) begin
        accepting = 0;
        filling = null;
        drops++;
      end
      progress();
      return 0;
    endfunction

    function bit next_pair(output pair_t pair);
      model_half half;
      beat_t     beat;
      int        second;
      if (!showing)
        return 0;
      if (!in_half) begin
        if (held.size() == 0)
          return 0;
        if (held[0].first)
          return 0;
        in_half = 1;
        cursor = 0;
      end
      half = held[0];
      beat = half.beats[cursor/2];
      second = cursor % 2;
      pair.data = beat.data[60*second +: 60];
      pair.sol = line_start;
      pair.sof = subframe_start;
      pair.sub = show_index;
      subframe_start = 0;
      line_start = second && beat.eol;
      cursor++;
      if (cursor == 2 * half.beats.size()) begin
        void'(held.pop_front());
        in_half = 0;
        if (half.last) begin
          showing = 0;
          settle();
        end
        progress();
      end
      return 1;
    endfunction

    // Pairs still to come from the half being shown, without taking them
    function void peek(int count, ref pair_t list [$]);
      model_half half;
      beat_t     beat;
      pair_t     pair;
      bit        line;
      list.delete();
      if (!showing || !in_half)
        return;
      half = held[0];
      line = line_start;
      for (int step = cursor; step < 2 * half.beats.size() && list.size() < count; step++) begin
        beat = half.beats[step/2];
        pair.data = beat.data[60*(step%2) +: 60];
        pair.sol = line;
        pair.sof = 0;
        pair.sub = show_index;
        line = (step % 2) && beat.eol;
        list.push_back(pair);
      end
    endfunction

    function int pairs_left_in_half();
      if (!showing || !in_half)
        return 0;
      return 2 * held[0].beats.size() - cursor;
    endfunction

    function void reset(bit core, bit mirror);
      empty();
      if (core)
        drops = 0;
      if (mirror) begin
        misses = 0;
        cuts = 0;
      end
    endfunction
  endclass

  logic         clk_core = 1'b0;
  logic         clk_mir = 1'b0;
  logic         rst_core = 1'b1;
  logic         rst_mir = 1'b1;
  logic         fbr_valid = 1'b0;
  logic         fbr_ready;
  beat_t        fbr_beat = '0;
  logic         tok_toggle = 1'b0;
  logic         tok_pulse = 1'b0;
  realtime      tok_delay = 0;
  logic [1:0]   quarter = 2'd0;
  logic         override_on = 1'b0;
  logic [1:0]   override_index = 2'd0;
  logic [1:0]   tok_index;
  logic [1:0]   next_index;
  logic         mir_valid;
  logic [59:0]  mir_data;
  logic         mir_sol;
  logic         mir_sof;
  logic [1:0]   mir_sub;
  logic [7:0]   cnt_drop_gray;
  logic [7:0]   cnt_miss_gray;
  logic [7:0]   cnt_cut_gray;

  readout_model model = new();
  beat_t        source_queue [$];
  bit           source_pause = 0;
  int           source_rate = 100;
  bit           presented = 0;
  beat_t        current;
  bit           arrived = 0;
  beat_t        arrived_beat;
  bit           arrived_match;
  bit           arrived_discard;
  bit           inject_armed = 0;
  int           inject_countdown = -1;
  beat_t        inject_beat;
  logic         miss_toggle_seen = 1'b0;
  bit           owed_seen = 0;
  longint       core_cycles = 0;
  longint       last_transfer = 0;
  longint       transfers = 0;
  longint       mir_edges = 0;
  realtime      token_time = 0;
  longint       token_first_edge = -1;
  bit           token_watch = 0;
  int           worst_latency = 0;
  int           latency_count [16];
  int           starts_seen = 0;
  int           pairs_seen = 0;
  pair_t        grace [$];
  longint       grace_until = 0;
  realtime      last_mir_edge_time = 0;
  realtime      mir_period = 0;
  logic [1:0]   last_sub = 2'd0;
  logic         last_valid = 1'b0;
  bit           miss_may_be_lost = 0;
  int           errors = 0;

  // Clocks: the mirror clock starts at a random phase
  always #0.47059 clk_core = ~clk_core;

  initial begin
    #(($urandom() % 1667) * 1ps);
    forever #0.833335 clk_mir = ~clk_mir;
  end

  assign tok_index  = quarter;
  assign next_index = override_on ? override_index : quarter + 2'd1;

  readout dut (
    .clk_core      (clk_core),
    .clk_mir       (clk_mir),
    .rst_core      (rst_core),
    .rst_mir       (rst_mir),
    .scan_en       (1'b0),
    .fbr_valid     (fbr_valid),
    .fbr_ready     (fbr_ready),
    .fbr_data      (fbr_beat.data),
    .fbr_sub       (fbr_beat.sub),
    .fbr_sof       (fbr_beat.sof),
    .fbr_eol       (fbr_beat.eol),
    .tok_toggle    (tok_toggle),
    .tok_index     (tok_index),
    .tok_pulse     (tok_pulse),
    .next_index    (next_index),
    .mir_valid     (mir_valid),
    .mir_data      (mir_data),
    .mir_sol       (mir_sol),
    .mir_sof       (mir_sof),
    .mir_sub       (mir_sub),
    .cnt_drop_gray (cnt_drop_gray),
    .cnt_miss_gray (cnt_miss_gray),
    .cnt_cut_gray  (cnt_cut_gray)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, message);
  endfunction

  function automatic int gray_to_binary(logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    return int'(binary);
  endfunction

  // Token stand-in: a core reset returns the phase to 0
  always @(posedge clk_core) begin
    if (rst_core) begin
      quarter    <= 2'd0;
      tok_toggle <= 1'b0;
    end
  end

  // End the token pulse after the one core edge that sees it, with the same delay
  always @(posedge clk_core) begin
    if (tok_pulse)
      tok_pulse <= #(tok_delay) 1'b0;
  end

  // Fetch source: hold each beat until it is taken. The model judges a beat
  // at its transfer and stores it in the next cycle, when the fetch side
  // decides on it. A beat that is transferred or taken while the ping-pong
  // state is held is dropped, as the fetch side does.
  always @(posedge clk_core) begin
    core_cycles++;
    if (arrived)
      model.transfer(arrived_beat, arrived_match, arrived_discard || dut.u_fetch.pp_reset);
    arrived = 0;

    // Count the token in its own cycle, before the beat of that cycle is judged
    if (dut.u_fetch.pp_reset === 1'b1)
      model.waiting = 0;
    else if (tok_pulse)
      model.token_seen();

    if (fbr_valid === 1'b1 && fbr_ready === 1'b1) begin
      arrived = 1;
      arrived_beat = current;
      arrived_discard = dut.u_fetch.pp_reset === 1'b1;
      arrived_match = arrived_discard ? 1'b0 : model.judge(current, next_index);
      last_transfer = core_cycles;
      transfers++;
      presented = 0;
    end

    // Offer a beat so that the fetch side decides on it in the cycle in which a miss arrives
    if (inject_countdown == 0) begin
      current = inject_beat;
      presented = 1;
    end
    if (inject_countdown >= 0)
      inject_countdown--;
    if (inject_armed && dut.u_mirror.miss_toggle !== miss_toggle_seen) begin
      inject_armed = 0;
      inject_countdown = 0;
    end
    miss_toggle_seen = dut.u_mirror.miss_toggle;
    if (dut.u_fetch.drop_owed === 1'b1)
      owed_seen = 1;

    if (!presented && !source_pause && source_queue.size() > 0 && $urandom_range(99) < source_rate) begin
      current = source_queue.pop_front();
      presented = 1;
    end
    fbr_valid <= presented;
    fbr_beat  <= presented ? current : beat_t'($urandom());
  end

  // Check the ready and valid outputs in reset between the edges, where they have settled
  always @(negedge clk_core) begin
    if (rst_core && fbr_ready !== 1'b0)
      fail("fbr_ready is not 0 in core reset");
    if (!rst_core && fbr_ready === 1'bx)
      fail("fbr_ready is unknown");
  end

  always @(negedge clk_mir) begin
    if (rst_mir && mir_valid !== 1'b0)
      fail("mir_valid is not 0 in mirror reset");
  end

  // Mirror monitor: every pair against the model, and the start latency
  always @(posedge clk_mir) begin
    pair_t got;
    pair_t expected;
    mir_edges++;
    if (mir_edges > 1)
      mir_period = $realtime - last_mir_edge_time;
    last_mir_edge_time = $realtime;
    if (token_watch && token_first_edge < 0 && $realtime > token_time)
      token_first_edge = mir_edges;
    if (rst_mir) begin
      grace.delete();
    end else if (mir_valid === 1'bx || mir_sof === 1'bx || mir_sol === 1'bx) begin
      fail("mirror control output is unknown");
    end else if (mir_valid) begin
      got = {mir_data, mir_sol, mir_sof, mir_sub};
      pairs_seen++;
      if (!mir_sof && grace.size() > 0 && mir_edges <= grace_until) begin
        if (got != grace[0])
          fail($sformatf("pair before the cut: got %h sol %0d, expected %h sol %0d",
                         mir_data, mir_sol, grace[0].data, grace[0].sol));
        void'(grace.pop_front());
      end else begin
        grace.delete();
        if (!model.next_pair(expected))
          fail($sformatf("pair %h sol %0d sof %0d sub %0d that no subframe explains",
                         mir_data, mir_sol, mir_sof, mir_sub));
        else if (got != expected)
          fail($sformatf("got pair %h sol %0d sof %0d sub %0d, expected %h sol %0d sof %0d sub %0d",
                         mir_data, mir_sol, mir_sof, mir_sub,
                         expected.data, expected.sol, expected.sof, expected.sub));
        if (mir_sof && last_valid)
          fail("mir_sof with no idle cycle before it");
        if (mir_sof) begin
          int latency;
          latency = int'(mir_edges - token_first_edge);
          starts_seen++;
          if (!token_watch || token_first_edge < 0)
            fail("mir_sof without a token");
          else if (latency > 6)
            fail($sformatf("first pair %0d mirror clocks after the token, more than the 6 that the readout allows", latency));
          if (latency > worst_latency)
            worst_latency = latency;
          if (latency >= 0 && latency < 16)
            latency_count[latency]++;
          token_watch = 0;
        end
      end
    end
    if (!rst_mir && mir_sub !== last_sub && !(mir_valid && mir_sof))
      fail("mir_sub changed without mir_sof");
    last_sub = rst_mir ? 2'd0 : mir_sub;
    last_valid = mir_valid === 1'b1;
  end

  // Queue a subframe of lines of line_beats beats
  task automatic queue_subframe(int index, int line_beats, int lines, bit with_end = 1);
    beat_t beat;
    int    total;
    total = line_beats * lines;
    for (int count = 0; count < total; count++) begin
      beat.data = {1'b0, $urandom(), $urandom(), $urandom(), $urandom()};
      beat.data[120] = with_end && count == total - 1;
      beat.sub = 2'(index);
      beat.sof = count == 0;
      beat.eol = (count % line_beats) == line_beats - 1;
      source_queue.push_back(beat);
    end
  endtask

  task automatic queue_loose_beats(int count);
    beat_t beat;
    for (int number = 0; number < count; number++) begin
      beat = beat_t'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
      beat.sof = 0;
      source_queue.push_back(beat);
    end
  endtask

  task automatic wait_quiet(int cycles);
    while (core_cycles - last_transfer < cycles)
      @(posedge clk_core);
  endtask

  task automatic wait_until_held(int limit);
    int waited = 0;
    while (!(model.first_held(0) && !model.showing) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit)
      fail("no first half was fetched");
  endtask

  task automatic wait_show_done(int limit);
    int waited = 0;
    while (model.showing && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (model.showing)
      fail("a subframe was not shown to its end");
  endtask

  task automatic check_counts(string where);
    int drops;
    int misses;
    int cuts;
    drops = gray_to_binary(cnt_drop_gray);
    misses = gray_to_binary(cnt_miss_gray);
    cuts = gray_to_binary(cnt_cut_gray);
    if (drops != model.drops % 256)
      fail($sformatf("%s: drop count %0d, expected %0d", where, drops, model.drops % 256));
    if (cuts != model.cuts % 256)
      fail($sformatf("%s: cut count %0d, expected %0d", where, cuts, model.cuts % 256));
    if (miss_may_be_lost) begin
      if (misses != model.misses % 256 && misses != (model.misses + 255) % 256)
        fail($sformatf("%s: miss count %0d, expected %0d or one less", where, misses, model.misses % 256));
      model.misses = misses;
      miss_may_be_lost = 0;
    end else if (misses != model.misses % 256) begin
      fail($sformatf("%s: miss count %0d, expected %0d", where, misses, model.misses % 256));
    end
  endtask

  // Fire a start token; pairs already read before a cut may still leave
  task automatic fire_token(int index, bit late = 0);
    realtime arrival;
    realtime next_edge;
    // Delay the toggle by up to most of a core cycle, so that the first mirror
    // edge after the token sometimes misses it as a real synchronizer can.
    // A late token always lands just after that edge.
    arrival = $urandom_range(0, 800) * 1ps;
    @(posedge clk_core);
    while (late) begin
      next_edge = last_mir_edge_time + mir_period;
      while (next_edge <= $realtime)
        next_edge += mir_period;
      if (next_edge - $realtime < 0.85ns) begin
        arrival = next_edge - $realtime + 0.02ns;
        break;
      end
      @(posedge clk_core);
    end
    quarter <= #(arrival) 2'(index);
    tok_toggle <= #(arrival) ~tok_toggle;
    tok_pulse <= #(arrival) 1'b1;
    tok_delay = arrival;
    token_time = $realtime;
    token_first_edge = -1;
    token_watch = 1;
    model.peek(12, grace);
    grace_until = mir_edges + 10;
    void'(model.token(2'(index)));
  endtask

  task automatic show_next(int line_beats, int lines);
    int index;
    if (model.waiting != 0)
      fail($sformatf("bench error: %0d accepted subframes still wait for tokens", model.waiting));
    index = int'(next_index);
    queue_subframe(index, line_beats, lines);
    wait_until_held(20000);
    wait_quiet(40);
    check_counts("before a token");
    fire_token(index);
  endtask

  // Resume the fetch stream at once: loose beats, then a small subframe whose
  // fbr_sof may still fall in the hold that follows the reset. Show it when it
  // was accepted, since it counts as waiting for its token.
  task automatic resume_after_reset();
    source_queue.delete();
    queue_loose_beats($urandom_range(0, 6));
    queue_subframe(int'(next_index), 2, 2);
    source_pause = 0;
    while (source_queue.size() > 0 || presented)
      @(posedge clk_core);
    wait_quiet(60);
    if (model.waiting > 0) begin
      fire_token(int'(next_index));
      wait_show_done(20000);
    end
  endtask

  task automatic reset_core(int cycles);
    @(posedge clk_core);
    rst_core <= 1'b1;
    model.peek(12, grace);
    grace_until = mir_edges + 8;
    model.reset(1, 0);
    token_watch = 0;
    source_pause = 1;
    // Offer a matching fbr_sof through the reset, so that it transfers in the first cycle after
    if (!presented) begin
      current = '0;
      current.sof = 1;
      current.sub = 2'd1;
      presented = 1;
    end
    repeat (cycles) @(posedge clk_core);
    rst_core <= 1'b0;
    @(negedge clk_core);
    if (fbr_ready !== 1'b1)
      fail("fbr_ready is not 1 in the first cycle after the core reset");
  endtask

  task automatic reset_mirror(int cycles);
    @(posedge clk_mir);
    rst_mir <= 1'b1;
    // Let the monitor take the pair that left before the reset
    #0.1;
    grace.delete();
    model.reset(0, 1);
    token_watch = 0;
    repeat (cycles) @(posedge clk_mir);
    rst_mir <= 1'b0;
  endtask

  task automatic phase_normal();
    $display("phase: subframes of one to five halves, shown at their tokens");
    show_next(20, 15);
    wait_show_done(20000);
    show_next(1, 4);
    wait_show_done(20000);
    show_next(32, 4);
    wait_show_done(20000);
    show_next(64, 4);
    wait_show_done(20000);
    show_next(43, 3);
    wait_show_done(20000);
    show_next(7, 91);
    wait_show_done(20000);
    show_next(5, 1);
    wait_show_done(20000);
    source_rate = 30;
    show_next(24, 10);
    wait_show_done(40000);
    source_rate = 100;
  endtask

  // Fetch small subframes of one half each back to back, ahead of their
  // tokens, until both halves are held and the fetch stream stalls
  task automatic fetch_ahead(int count, int line_beats_low, int line_beats_high, int lines_high);
    int     index;
    int     drops;
    int     misses;
    int     starts;
    longint stalled_at;
    index = int'(next_index);
    drops = model.drops;
    misses = model.misses;
    starts = starts_seen;

    // Queue the subframes with no gap
    for (int number = 0; number < count; number++)
      queue_subframe(index + number, $urandom_range(line_beats_low, line_beats_high), $urandom_range(1, lines_high));

    // Wait for the stall
    while (!(model.held.size() == 2 && core_cycles - last_transfer >= 40) && core_cycles - last_transfer < 2000)
      @(posedge clk_core);
    $display("  %0d subframes accepted ahead of their tokens, %0d halves held, %0d beats wait in the fetch slice",
             model.waiting, model.held.size(), model.pending.size());
    if (fbr_ready !== 1'b0)
      fail("fbr_ready is not 0 with both halves held and beats waiting");
    if (model.waiting != count)
      fail($sformatf("%0d subframes accepted ahead of their tokens, expected %0d", model.waiting, count));
    stalled_at = transfers;

    // Show each at its own token
    for (int number = 0; number < count; number++) begin
      wait_until_held(20000);
      wait_quiet(40);
      check_counts($sformatf("before token %0d of the subframes fetched ahead", number));
      fire_token(index + number);
      if (number == 0 && transfers != stalled_at)
        fail("the fetch stream moved before the first token");
      wait_show_done(20000);
    end

    if (model.drops != drops || model.misses != misses)
      fail("a subframe fetched ahead of its token was dropped or missed");
    if (starts_seen - starts != count)
      fail($sformatf("%0d of %0d subframes fetched ahead were shown", starts_seen - starts, count));
  endtask

  task automatic phase_ahead();
    int index;
    $display("phase: three subframes of one half each fetched back to back ahead of their tokens");
    repeat (3)
      fetch_ahead(3, 3, 32, 4);
    fetch_ahead(3, 32, 32, 4);

    $display("phase: one-beat subframes back to back, two held and two in the fetch slice");
    fetch_ahead(4, 1, 1, 1);

    // The one-beat subframe is accepted at its transfer and its token cuts the
    // show before a half is free, so it is stored late as a stale first half.
    // Its token must still end its count, or the next subframe is dropped.
    $display("phase: an fbr_sof that waits in the fetch slice past its own token");
    index = int'(next_index);
    queue_subframe(index, 32, 8);
    queue_subframe(index + 1, 1, 1);
    wait_until_held(20000);
    wait_quiet(40);
    fire_token(index);
    while (!(model.showing && model.in_half && model.cursor >= 20 && model.pairs_left_in_half() >= 40
             && core_cycles - last_transfer >= 40))
      @(posedge clk_core);
    if (fbr_ready !== 1'b1 || model.pending.size() != 1)
      fail("the one-beat subframe is not waiting in the fetch slice");
    check_counts("before the token that passes the waiting fbr_sof");
    fire_token(index + 1);
    repeat (100) @(posedge clk_core);
    check_counts("after the token that passes the waiting fbr_sof");
    queue_subframe(index + 2, 8, 4);
    while (!(model.held.size() == 2 && core_cycles - last_transfer >= 40) && core_cycles - last_transfer < 2000)
      @(posedge clk_core);
    if (model.held.size() != 2)
      fail("the subframe after the stale half was not fetched");
    check_counts("before the token after the stale half");
    fire_token(index + 2);
    wait_show_done(20000);
  endtask

  task automatic phase_cut_and_miss();
    int index;
    $display("phase: a cut whose rest is dropped, then a miss and a dropped subframe");
    index = int'(next_index);
    queue_subframe(index, 30, 20);
    wait_until_held(20000);
    wait_quiet(40);
    fire_token(index);
    while (!(model.showing && model.in_half && model.cursor >= 20 && model.pairs_left_in_half() >= 40
             && core_cycles - last_transfer >= 40))
      @(posedge clk_core);
    check_counts("before the cut");
    fire_token(index + 1);
    queue_subframe(index + 1, 10, 4);
    queue_subframe(index + 2, 10, 4);
    repeat (4000) @(posedge clk_core);
    wait_until_held(40000);
    wait_quiet(40);
    check_counts("after the cut");
    fire_token(index + 2);
    wait_show_done(20000);

    $display("phase: a cut that starts the next subframe at once");
    index = int'(next_index);
    queue_subframe(index, 25, 8);
    wait_until_held(20000);
    wait_quiet(40);
    fire_token(index);
    queue_subframe(index + 1, 16, 9);
    while (!(model.showing && model.first_held(1) && model.in_half
             && model.cursor >= 10 && model.pairs_left_in_half() >= 30 && core_cycles - last_transfer >= 40))
      @(posedge clk_core);
    check_counts("before the second cut");
    fire_token(index + 1, 1);
    wait_show_done(20000);

    $display("phase: a token that finds nothing abandons its subframe");
    index = int'(next_index);
    queue_subframe(index, 40, 10);
    begin
      longint start_transfers;
      start_transfers = transfers;
      while (transfers - start_transfers < 50)
        @(posedge clk_core);
    end
    source_pause = 1;
    wait_quiet(40);
    check_counts("before the miss");
    fire_token(index);
    repeat (60) @(posedge clk_core);
    source_pause = 0;
    queue_loose_beats(5);
    queue_subframe(index + 3, 8, 4);
    show_next(8, 6);
    wait_show_done(20000);

    $display("phase: a stale first half is dropped at the token and the next one shown");
    wait_quiet(40);
    override_on <= 1'b1;
    override_index <= 2'(int'(quarter) + 3);
    @(posedge clk_core);
    queue_subframe(int'(quarter) + 3, 4, 2);
    wait_until_held(20000);
    wait_quiet(40);
    // Point one index lower, since the stale subframe is still counted as waiting
    override_index <= 2'(int'(quarter));
    @(posedge clk_core);
    queue_subframe(int'(quarter) + 1, 6, 3);
    while (model.held.size() < 2)
      @(posedge clk_core);
    wait_quiet(40);
    override_on <= 1'b0;
    check_counts("before the stale half");
    fire_token(int'(quarter) + 1, 1);
    wait_show_done(20000);

    // Clear the count that the stale subframe left with a token that finds nothing
    wait_quiet(40);
    fire_token(int'(next_index));
    repeat (60) @(posedge clk_core);
    check_counts("after the stale half");

    $display("phase: a subframe without its end mark waits for the next token");
    index = int'(next_index);
    queue_subframe(index, 20, 15, 0);
    queue_subframe(index + 1, 10, 20);
    wait_until_held(20000);
    wait_quiet(40);
    fire_token(index);
    while (!(model.showing && !model.in_half && model.first_held(0)
             && core_cycles - last_transfer >= 40))
      @(posedge clk_core);
    repeat (20) @(posedge clk_mir);
    check_counts("before the token that ends the truncated subframe");
    fire_token(index + 1, 1);
    wait_show_done(20000);

    $display("phase: an abandon in the cycle of a dropped fbr_sof");
    index = int'(next_index);
    queue_subframe(index, 40, 10);
    begin
      longint start_transfers;
      start_transfers = transfers;
      while (transfers - start_transfers < 50)
        @(posedge clk_core);
    end
    source_pause = 1;
    wait_quiet(40);
    check_counts("before the abandon");
    inject_beat = beat_t'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
    inject_beat.sof = 1;
    inject_beat.sub = 2'(index + 2);
    owed_seen = 0;
    inject_armed = 1;
    fire_token(index);
    repeat (60) @(posedge clk_core);
    if (!owed_seen)
      fail("the dropped fbr_sof did not meet the abandon");
    inject_armed = 0;
    source_queue.delete();
    source_pause = 0;
    show_next(8, 6);
    wait_show_done(20000);
  endtask

  task automatic phase_resets();
    int index;
    $display("phase: core reset in mid-subframe");
    index = int'(next_index);
    queue_subframe(index, 30, 20);
    wait_until_held(20000);
    wait_quiet(40);
    fire_token(index);
    while (!(model.showing && model.in_half && model.cursor >= 20 && model.pairs_left_in_half() >= 40
             && core_cycles - last_transfer >= 40))
      @(posedge clk_core);
    check_counts("before the core reset");
    reset_core(48);
    resume_after_reset();
    check_counts("after the core reset");
    show_next(20, 15);
    wait_show_done(20000);

    $display("phase: mirror reset in mid-subframe");
    index = int'(next_index);
    queue_subframe(index, 30, 20);
    wait_until_held(20000);
    wait_quiet(40);
    fire_token(index);
    while (!(model.showing && model.in_half && model.cursor >= 20 && core_cycles - last_transfer >= 40))
      @(posedge clk_core);
    check_counts("before the mirror reset");
    source_pause = 1;
    reset_mirror(24);
    resume_after_reset();
    check_counts("after the mirror reset");
    show_next(20, 15);
    wait_show_done(20000);

    $display("phase: overlapping resets");
    index = int'(next_index);
    queue_subframe(index, 30, 20);
    wait_until_held(20000);
    wait_quiet(40);
    fire_token(index);
    repeat (300) @(posedge clk_core);
    source_pause = 1;
    wait_quiet(40);
    fork
      reset_core(48 + $urandom_range(0, 40));
      begin
        repeat ($urandom_range(0, 60)) @(posedge clk_core);
        reset_mirror(24 + $urandom_range(0, 20));
      end
    join
    resume_after_reset();
    check_counts("after overlapping resets");
    show_next(20, 15);
    wait_show_done(20000);
  endtask

  // Reset each side at every offset from a handover, a release and a token
  task automatic phase_reset_sweep();
    longint mark;
    int     index;
    $display("phase: resets swept across the handover crossing");
    for (int offset = 0; offset < 24; offset++) begin
      bit core_side;
      core_side = offset % 2;
      index = int'(next_index);
      queue_subframe(index, 2, 2);
      mark = transfers;
      while (transfers - mark < 4)
        @(posedge clk_core);
      repeat (offset / 2) @(posedge clk_core);
      source_pause = 1;
      if (core_side)
        reset_core(48);
      else
        reset_mirror(24);
      resume_after_reset();
      check_counts($sformatf("handover sweep %0d", offset));
      show_next(20, 15);
      wait_show_done(20000);
    end

    $display("phase: resets swept across the release crossing");
    for (int offset = 0; offset < 16; offset++) begin
      bit core_side;
      core_side = offset % 2;
      show_next(2, 2);
      while (model.showing)
        @(posedge clk_mir);
      repeat (offset / 2) @(posedge clk_mir);
      source_pause = 1;
      if (core_side)
        reset_core(48);
      else
        reset_mirror(24);
      resume_after_reset();
      check_counts($sformatf("release sweep %0d", offset));
      show_next(20, 15);
      wait_show_done(20000);
    end

    $display("phase: resets swept across the token and miss crossings");
    for (int offset = 0; offset < 24; offset++) begin
      bit core_side;
      core_side = offset % 2;
      wait_quiet(40);
      check_counts($sformatf("token sweep %0d", offset));
      source_pause = 1;
      fire_token(int'(next_index));
      repeat (offset / 2) @(posedge clk_core);
      if (core_side) begin
        miss_may_be_lost = 1;
        reset_core(48);
      end else begin
        reset_mirror(24);
      end
      resume_after_reset();
      check_counts($sformatf("token sweep %0d", offset));
      show_next(20, 15);
      wait_show_done(20000);
    end
  endtask

  // Send an fbr_sof in each cycle across the end of the hold after a reset,
  // with a second subframe behind it ahead of its token. The first is either
  // discarded in the hold or accepted and counted, so the second is judged right.
  task automatic phase_hold_sweep();
    $display("phase: fbr_sof swept across the end of the hold after a reset");
    for (int offset = 0; offset < 28; offset++) begin
      bit core_side;
      core_side = offset % 2;
      wait_quiet(40);
      source_pause = 1;
      if (core_side)
        reset_core(48);
      else
        reset_mirror(24);
      source_queue.delete();
      queue_loose_beats(4 + offset / 2);
      queue_subframe(int'(next_index), 2, 2);
      queue_subframe(int'(next_index) + 1, 3, 2);
      source_pause = 0;
      while (source_queue.size() > 0 || presented)
        @(posedge clk_core);
      wait_quiet(60);
      check_counts($sformatf("hold sweep %0d", offset));

      // Show what was accepted, each at its own token
      while (model.waiting > 0) begin
        wait_until_held(20000);
        wait_quiet(40);
        fire_token(int'(next_index));
        wait_show_done(20000);
      end
      check_counts($sformatf("hold sweep %0d after the tokens", offset));
    end
  endtask

  initial begin
    repeat (60) @(posedge clk_core);
    rst_mir <= 1'b0;
    repeat (10) @(posedge clk_core);
    rst_core <= 1'b0;
    repeat (80) @(posedge clk_core);
    if (mir_valid !== 1'b0 || fbr_ready !== 1'b1)
      fail("control outputs are not settled after reset");

    phase_normal();
    phase_ahead();
    phase_cut_and_miss();
    phase_resets();
    phase_reset_sweep();
    phase_hold_sweep();

    wait_quiet(60);
    repeat (40) @(posedge clk_mir);
    check_counts("at the end");
    $display("%0d transfers, %0d pairs, %0d starts, worst start %0d mirror clocks after the token",
             transfers, pairs_seen, starts_seen, worst_latency);
    for (int latency = 0; latency < 16; latency++) begin
      if (latency_count[latency] != 0)
        $display("starts %0d mirror clocks after the token: %0d", latency, latency_count[latency]);
    end
    $display("counts: %0d drops, %0d misses, %0d cuts", model.drops, model.misses, model.cuts);
    if (errors == 0)
      $display("PASS: readout");
    else
      $display("FAIL: readout, %0d errors", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #3ms;
    $display("FAIL: readout watchdog expired");
    $finish;
  end

endmodule
