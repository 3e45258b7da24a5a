// Lockstep of two releases or two levels of sfg

module lockstep_tb;
  timeunit 1ps;
  timeprecision 1ps;

  parameter int NCOEF = 13;

  localparam int CORE_PERIOD = 833;
  localparam int MIR_PERIOD = 1667;
  localparam int APB_PERIOD = 10000;
  localparam int ACT_PERIOD = 40000;

  // Inputs change this long after their clock's edge, and outputs are
  // compared this long before it, so that both designs have settled
  localparam int DRIVE = 100;
  localparam int SAMPLE = 1;

  localparam longint MAX_REPORTS = 10;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_COUNTS = 12'h014;
  localparam logic [11:0] REG_WIDTH = 12'h020;
  localparam logic [11:0] REG_HEIGHT = 12'h024;
  localparam logic [11:0] REG_LOOP = 12'h028;
  localparam logic [11:0] REG_INC_NOM = 12'h02C;
  localparam logic [11:0] REG_INC_MIN = 12'h030;
  localparam logic [11:0] REG_INC_MAX = 12'h034;
  localparam logic [11:0] REG_COEF = 12'h100;

  // Random streams, one for each process
  class Stream;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed;
    endfunction

    function logic [63:0] next64();
      logic [63:0] z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function logic [31:0] next();
      logic [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] wide();
      return {next64(), next64()};
    endfunction
  endclass

  // Index of each release in the per-release arrays
  localparam int NEW = 0;
  localparam int OLD = 1;

  // Clocks, resets and inputs. Each release has its own frame input driver,
  // because the releases may take the same beat in different cycles.
  logic clk_core = 0, clk_mir = 0, clk_apb = 0, clk_act = 0;
  logic rst_core_n = 0, rst_mir_n = 0, rst_apb_n = 0, rst_act_n = 0;
  logic fbi_valid [2] = '{0, 0};
  logic fbi_sof [2] = '{0, 0};
  logic fbi_eol [2] = '{0, 0};
  logic [127:0] fbi_data [2] = '{'0, '0};
  logic fbo_ready [2] = '{0, 0};
  logic fbr_valid = 0, fbr_sof = 0, fbr_eol = 0;
  logic [127:0] fbr_data = '0;
  logic [1:0] fbr_sub = '0;
  logic act_valid = 0;
  logic [15:0] act_pos = '0;
  logic apb_psel = 0, apb_penable = 0, apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic scan_en = 0, scan_mode = 0;
  logic [15:0] scan_in = '0;

  // Outputs of each release
  logic fbi_ready [2];
  logic new_fbo_valid, old_fbo_valid;
  logic [127:0] new_fbo_data, old_fbo_data;
  logic [1:0] new_fbo_sub, old_fbo_sub;
  logic new_fbo_sof, old_fbo_sof;
  logic new_fbo_eol, old_fbo_eol;
  logic new_fbr_ready, old_fbr_ready;
  logic new_mir_valid, old_mir_valid;
  logic [59:0] new_mir_data, old_mir_data;
  logic new_mir_sol, old_mir_sol;
  logic new_mir_sof, old_mir_sof;
  logic [1:0] new_mir_sub, old_mir_sub;
  logic [31:0] new_apb_prdata, old_apb_prdata;
  logic new_apb_pready, old_apb_pready;
  logic new_apb_pslverr, old_apb_pslverr;
  logic new_apb_irq, old_apb_irq;
  logic [15:0] new_scan_out, old_scan_out;

  sfg #(.NCOEF(NCOEF)) u_new (
    .clk_core, .clk_mir, .clk_apb, .clk_act,
    .rst_core_n, .rst_mir_n, .rst_apb_n, .rst_act_n,
    .fbi_valid(fbi_valid[NEW]), .fbi_ready(fbi_ready[NEW]), .fbi_data(fbi_data[NEW]), .fbi_sof(fbi_sof[NEW]),
    .fbi_eol(fbi_eol[NEW]),
    .fbo_valid(new_fbo_valid), .fbo_ready(fbo_ready[NEW]), .fbo_data(new_fbo_data), .fbo_sub(new_fbo_sub),
    .fbo_sof(new_fbo_sof), .fbo_eol(new_fbo_eol),
    .fbr_valid, .fbr_ready(new_fbr_ready), .fbr_data, .fbr_sub, .fbr_sof, .fbr_eol,
    .mir_valid(new_mir_valid), .mir_data(new_mir_data), .mir_sol(new_mir_sol), .mir_sof(new_mir_sof),
    .mir_sub(new_mir_sub),
    .act_valid, .act_pos,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata(new_apb_prdata), .apb_pready(new_apb_pready), .apb_pslverr(new_apb_pslverr),
    .apb_irq(new_apb_irq),
    .scan_en, .scan_mode, .scan_in, .scan_out(new_scan_out)
  );

  // The second design is the earlier commit's renamed sfg, or with
  // LOCKSTEP_LEVELS the working tree's derivative sfg_w256
`ifdef LOCKSTEP_LEVELS
  `define LOCKSTEP_SECOND sfg_w256 #(.NCOEF(NCOEF)) u_w256
  `define LOCKSTEP_SECOND_APB u_w256.u_apb
`else
  `define LOCKSTEP_SECOND prev_sfg #(.NCOEF(NCOEF)) u_previous
  `define LOCKSTEP_SECOND_APB u_previous.u_apb
`endif

  `LOCKSTEP_SECOND (
    .clk_core, .clk_mir, .clk_apb, .clk_act,
    .rst_core_n, .rst_mir_n, .rst_apb_n, .rst_act_n,
    .fbi_valid(fbi_valid[OLD]), .fbi_ready(fbi_ready[OLD]), .fbi_data(fbi_data[OLD]), .fbi_sof(fbi_sof[OLD]),
    .fbi_eol(fbi_eol[OLD]),
    .fbo_valid(old_fbo_valid), .fbo_ready(fbo_ready[OLD]), .fbo_data(old_fbo_data), .fbo_sub(old_fbo_sub),
    .fbo_sof(old_fbo_sof), .fbo_eol(old_fbo_eol),
    .fbr_valid, .fbr_ready(old_fbr_ready), .fbr_data, .fbr_sub, .fbr_sof, .fbr_eol,
    .mir_valid(old_mir_valid), .mir_data(old_mir_data), .mir_sol(old_mir_sol), .mir_sof(old_mir_sof),
    .mir_sub(old_mir_sub),
    .act_valid, .act_pos,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata(old_apb_prdata), .apb_pready(old_apb_pready), .apb_pslverr(old_apb_pslverr),
    .apb_irq(old_apb_irq),
    .scan_en, .scan_mode, .scan_in, .scan_out(old_scan_out)
  );

  // Run settings
  int seed = 1;
  longint run_cycles = 2000000;
`ifdef LOCKSTEP_LEVELS
  string current_name = "sfg";
  string previous_name = "sfg_w256";
`else
  string current_name = "working tree";
  string previous_name = "previous";
`endif
  longint end_time;

  Stream control_random, input_random, output_random, fetch_random, act_random, scan_random;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("previous=%s", previous_name));
    end_time = run_cycles * CORE_PERIOD;
    control_random = new(64'(seed) * 64'h1000_0001 + 1);
    input_random = new(64'(seed) * 64'h1000_0001 + 2);
    output_random = new(64'(seed) * 64'h1000_0001 + 3);
    fetch_random = new(64'(seed) * 64'h1000_0001 + 4);
    act_random = new(64'(seed) * 64'h1000_0001 + 5);
    scan_random = new(64'(seed) * 64'h1000_0001 + 6);
    $display("lockstep: seed %0d, %0d core cycles, %s against %s", seed, run_cycles, current_name, previous_name);
  end

  longint core_first_edge, mir_first_edge, apb_first_edge, act_first_edge;

  // Start each clock at its own offset, so that the edges meet differently in each seed
  initial begin
    #1;
    #(1 + control_random.below(CORE_PERIOD));
    core_first_edge = $time;
    forever begin
      clk_core = 1;
      #(CORE_PERIOD / 2);
      clk_core = 0;
      #(CORE_PERIOD - CORE_PERIOD / 2);
    end
  end

  initial begin
    #1;
    #(1 + control_random.below(MIR_PERIOD));
    mir_first_edge = $time;
    forever begin
      clk_mir = 1;
      #(MIR_PERIOD / 2);
      clk_mir = 0;
      #(MIR_PERIOD - MIR_PERIOD / 2);
    end
  end

  initial begin
    #1;
    #(1 + control_random.below(APB_PERIOD));
    apb_first_edge = $time;
    forever begin
      clk_apb = 1;
      #(APB_PERIOD / 2);
      clk_apb = 0;
      #(APB_PERIOD - APB_PERIOD / 2);
    end
  end

  initial begin
    #1;
    #(1 + control_random.below(ACT_PERIOD));
    act_first_edge = $time;
    forever begin
      clk_act = 1;
      #(ACT_PERIOD / 2);
      clk_act = 0;
      #(ACT_PERIOD - ACT_PERIOD / 2);
    end
  end

  // Move a reset pin change off its own clock's rising edge, where the
  // synchronizer's first stage would sample it in a race
  task automatic off_edge(int period, longint first_edge);
    if (($time - first_edge) % longint'(period) == 0)
      #1;
  endtask

  task automatic core_step();
    @(posedge clk_core);
    #DRIVE;
  endtask

  task automatic apb_step();
    @(posedge clk_apb);
    #DRIVE;
  endtask

  task automatic act_step();
    @(posedge clk_act);
    #DRIVE;
  endtask

  // Shared state of the stimulus
  bit comparing = 0;
  bit started = 0;
  bit finished = 0;
  bit commit_hold = 1;
  bit core_reset_low = 0;
  int frames_begun = 0;
  int frames_started_out [2] = '{0, 0};
  int cur_width = 3840;
  int cur_height = 2160;
  logic [31:0] cur_inc_nom = 32'h01E5_1423;

  // Event counts
  longint core_cycles = 0, mir_cycles = 0, apb_cycles = 0, act_cycles = 0;
  longint frames_out = 0;
  longint fetch_beats = 0, fetch_stalls = 0, fetch_idle = 0, output_stalls = 0;
  longint mir_pairs = 0, subframes_shown = 0, samples = 0, irq_cycles = 0;
  longint commits_done = 0, commits_written = 0;
  longint core_resets = 0, mir_resets = 0, apb_resets = 0, act_resets = 0;
  longint framing_errors = 0, fetch_drops = 0, token_misses = 0, subframe_cuts = 0;
  longint mismatches = 0;
  bit broken = 0;

  // Outputs seen just before each edge, for the stimulus
  logic s_fbi_ready [2] = '{0, 0};
  logic s_fbo_valid [2] = '{0, 0};
  logic s_fbr_ready = 0;
  logic s_apb_pready = 0, s_apb_pslverr = 0;
  logic [31:0] s_apb_prdata = '0;
`ifdef LOCKSTEP_LEVELS
  logic [31:0] s_second_prdata = '0;
`endif

  // Print a mismatch unless the port still shows the same pair of values as
  // at its last report, as a held output would for many cycles
  string last_report [string];
  longint reports = 0;
  longint first_mismatch = -1;

  task automatic report(string port, string clock, logic [127:0] now_value, logic [127:0] old_value);
    string values;
    values = $sformatf("%s %0h, %s %0h", current_name, now_value, previous_name, old_value);
    mismatches++;
    if (first_mismatch < 0)
      first_mismatch = $time;
    if (last_report.exists(port) && last_report[port] == values)
      return;
    last_report[port] = values;
    reports++;
    if (reports <= MAX_REPORTS)
      $display("LOCKSTEP MISMATCH %s (%s) at %0t ps: %s", port, clock, $time, values);
  endtask

  `define LOCKSTEP_COMPARE(port, clock) \
    if (new_``port !== old_``port) report(`"port`", clock, 128'(new_``port), 128'(old_``port));

  // Stream beats in transfer order
  localparam int INPUT = 0;
  localparam int OUTPUT = 1;

  // Beats that one release may send ahead of the other: on fbi_ the lead
  // that its driver allows, and on fbo_ that lead and what the other release
  // can still hold in its packer (eight entries, the output register and the
  // skid register). A core reset cuts both streams wherever they stand.
  localparam int INPUT_LEAD = 2;
  localparam int OUTPUT_LEAD = INPUT_LEAD + 10;

  // A beat that the other release has not sent after this many core cycles
  // counts as a stream stalled for good. At the end, the streams count as
  // drained after a quiet spell longer than any spell of fbo_ready low.
  localparam longint STALL_CYCLES = 20000;
  localparam longint DRAINED_CYCLES = 2000;
  longint last_output = 0;

  typedef struct packed {
    logic [127:0] data;
    logic [1:0] sub;
    logic sof;
    logic eol;
  } beat_t;

  string stream_name [2] = '{"fbi", "fbo"};
  beat_t waiting [2][2][$];
  longint waiting_since [2][2][$];
  longint transfers [2][2] = '{'{0, 0}, '{0, 0}};
  longint compared [2] = '{0, 0};
  longint most_apart [2] = '{0, 0};
  longint cut_at_resets [2] = '{0, 0};
  bit stalled [2] = '{0, 0};

  task automatic compare_beats(int stream, longint number, beat_t now_beat, beat_t old_beat);
    string clock;
    clock = $sformatf("clk_core, beat %0d", number);
    if (now_beat.data !== old_beat.data)
      report({stream_name[stream], "_data"}, clock, now_beat.data, old_beat.data);
    if (now_beat.sub !== old_beat.sub)
      report({stream_name[stream], "_sub"}, clock, 128'(now_beat.sub), 128'(old_beat.sub));
    if (now_beat.sof !== old_beat.sof)
      report({stream_name[stream], "_sof"}, clock, 128'(now_beat.sof), 128'(old_beat.sof));
    if (now_beat.eol !== old_beat.eol)
      report({stream_name[stream], "_eol"}, clock, 128'(now_beat.eol), 128'(old_beat.eol));
  endtask

  // Pair a transfer with the other release's transfer of the same number, or
  // keep it until that release gets there
  task automatic transfer(int stream, int side, beat_t beat);
    int other;
    beat_t earlier;
    other = side == NEW ? OLD : NEW;
    transfers[stream][side]++;
    if (waiting[stream][other].size() > 0) begin
      earlier = waiting[stream][other].pop_front();
      void'(waiting_since[stream][other].pop_front());
      compared[stream]++;
      if (side == NEW)
        compare_beats(stream, compared[stream], beat, earlier);
      else
        compare_beats(stream, compared[stream], earlier, beat);
    end else begin
      waiting[stream][side].push_back(beat);
      waiting_since[stream][side].push_back(longint'($time));
      if (longint'(waiting[stream][side].size()) > most_apart[stream])
        most_apart[stream] = longint'(waiting[stream][side].size());
      if (waiting[stream][side].size() > (stream == INPUT ? INPUT_LEAD : OUTPUT_LEAD))
        report({stream_name[stream], " beats apart"}, "clk_core", 128'(transfers[stream][NEW]),
               128'(transfers[stream][OLD]));
    end
  endtask

  // Fail a stream whose waiting beat the other release has not matched in time
  task automatic check_stall(int stream);
    for (int side = 0; side < 2; side++) begin
      if (!stalled[stream] && waiting_since[stream][side].size() > 0
          && $time - waiting_since[stream][side][0] > STALL_CYCLES * CORE_PERIOD) begin
        stalled[stream] = 1;
        report({stream_name[stream], " stalled"}, "clk_core", 128'(transfers[stream][NEW]),
               128'(transfers[stream][OLD]));
      end
    end
  endtask

  // Drop the beats that a core reset cut off, once both releases are in reset
  task automatic cut_streams();
    for (int stream = 0; stream < 2; stream++) begin
      for (int side = 0; side < 2; side++) begin
        cut_at_resets[stream] += longint'(waiting[stream][side].size());
        waiting[stream][side].delete();
        waiting_since[stream][side].delete();
      end
    end
  endtask

  // Core clock: stream transfers, fbr_ready and scan chains 0 to 12
  initial begin
    forever begin
      @(posedge clk_core);
      #(CORE_PERIOD - SAMPLE);
      s_fbi_ready[NEW] = fbi_ready[NEW];
      s_fbi_ready[OLD] = fbi_ready[OLD];
      s_fbo_valid[NEW] = new_fbo_valid;
      s_fbo_valid[OLD] = old_fbo_valid;
      s_fbr_ready = new_fbr_ready;
      if (comparing) begin
        core_cycles++;
        `LOCKSTEP_COMPARE(fbr_ready, "clk_core")
        if (new_scan_out[12:0] !== old_scan_out[12:0])
          report("scan_out[12:0]", "clk_core", 128'(new_scan_out[12:0]), 128'(old_scan_out[12:0]));
      end

      // Record the transfers of both streams
      if (fbi_valid[NEW] && fbi_ready[NEW])
        transfer(INPUT, NEW, '{fbi_data[NEW], 2'd0, fbi_sof[NEW], fbi_eol[NEW]});
      if (fbi_valid[OLD] && fbi_ready[OLD])
        transfer(INPUT, OLD, '{fbi_data[OLD], 2'd0, fbi_sof[OLD], fbi_eol[OLD]});
      if ((new_fbo_valid && fbo_ready[NEW]) || (old_fbo_valid && fbo_ready[OLD]))
        last_output = $time;
      if (new_fbo_valid && fbo_ready[NEW]) begin
        transfer(OUTPUT, NEW, '{new_fbo_data, new_fbo_sub, new_fbo_sof, new_fbo_eol});
        if (new_fbo_sof && new_fbo_sub == 2'd0)
          frames_started_out[NEW]++;
        if (new_fbo_data[120] && new_fbo_sub == 2'd3)
          frames_out++;
      end
      if (old_fbo_valid && fbo_ready[OLD]) begin
        transfer(OUTPUT, OLD, '{old_fbo_data, old_fbo_sub, old_fbo_sof, old_fbo_eol});
        if (old_fbo_sof && old_fbo_sub == 2'd0)
          frames_started_out[OLD]++;
      end
      check_stall(INPUT);
      check_stall(OUTPUT);

      if (new_fbo_valid && !fbo_ready[NEW])
        output_stalls++;
      if (fbr_valid && new_fbr_ready)
        fetch_beats++;
      if (fbr_valid && !new_fbr_ready)
        fetch_stalls++;
      if (!fbr_valid && new_fbr_ready)
        fetch_idle++;
      if (reports >= MAX_REPORTS || (first_mismatch >= 0 && $time - first_mismatch > 1000 * CORE_PERIOD))
        finish_run();
    end
  end

  // Mirror clock: mir_* and scan chain 13
  initial begin
    forever begin
      @(posedge clk_mir);
      #(MIR_PERIOD - SAMPLE);
      if (comparing) begin
        mir_cycles++;
        `LOCKSTEP_COMPARE(mir_valid, "clk_mir")
        `LOCKSTEP_COMPARE(mir_data, "clk_mir")
        `LOCKSTEP_COMPARE(mir_sol, "clk_mir")
        `LOCKSTEP_COMPARE(mir_sof, "clk_mir")
        `LOCKSTEP_COMPARE(mir_sub, "clk_mir")
        if (new_scan_out[13] !== old_scan_out[13])
          report("scan_out[13]", "clk_mir", 128'(new_scan_out[13]), 128'(old_scan_out[13]));
      end
      if (new_mir_valid)
        mir_pairs++;
      if (new_mir_valid && new_mir_sof)
        subframes_shown++;
    end
  end

  // A framing error is counted where a release takes or drops a beat, which
  // the releases may do some core cycles apart, so one register file can see
  // it an APB cycle or two before the other. The bench therefore reads the
  // synchronized count and the interrupt status of both register files. The
  // counts may differ by at most FRAMING_APART, the beats that one release can
  // have taken ahead of the other (its lead and the two-entry input slice),
  // and for at most FRAMING_APART_CYCLES in a row. Bit 0 of the interrupt
  // status may part only right after the counts did. Only these differences
  // excuse a read of COUNTS[7:0] or IRQ_STATUS[0], and apb_irq.
  localparam int FRAMING_APART = 4;
  localparam int FRAMING_APART_CYCLES = 20;
  logic [7:0] framing_count [2] = '{'0, '0};
  bit framing_apart [3] = '{0, 0, 0};
  int framing_apart_cycles = 0;
  logic [4:0] irq_apart = '0, irq_apart_before = '0;
  logic [9:0] loaded_word = '0;
  bit loaded_framing_apart = 0;
  logic [4:0] loaded_irq_apart = '0;
  longint framing_excused = 0;

  function automatic logic [7:0] binary(logic [7:0] gray);
    for (int b = 6; b >= 0; b--)
      gray[b] = gray[b] ^ gray[b + 1];
    return gray;
  endfunction

  // Excuse a read that differs only in what the framing errors apart explain
  function automatic bit framing_read(logic [31:0] difference);
    if (loaded_word == REG_COUNTS[11:2] && loaded_framing_apart && difference[31:8] == '0)
      return 1;
    return loaded_word == REG_IRQ_STATUS[11:2] && loaded_irq_apart == 5'd1 && difference[31:1] == '0;
  endfunction

`ifdef LOCKSTEP_LEVELS
  // The derivative counts a framing error up to four advances of its filter
  // later than sfg, and an output stall holds the advances for as long as it
  // lasts. The counts may therefore stay apart past FRAMING_APART_CYCLES
  // until each level has sent FRAMING_APART_BEATS fbo_ beats since they
  // parted, and must agree once the streams have drained. The beats cover
  // the packer's ten to drain before the filter advances again, and the
  // synchronizer's delay at the full output rate.
  localparam longint FRAMING_APART_BEATS = 32;
  longint parted_beats [2] = '{0, 0};
  longint longest_apart = 0, long_spells = 0, most_beats_apart = 0;

  function automatic longint beats_since_parting();
    longint new_beats, old_beats;
    new_beats = transfers[OUTPUT][NEW] - parted_beats[NEW];
    old_beats = transfers[OUTPUT][OLD] - parted_beats[OLD];
    return new_beats < old_beats ? new_beats : old_beats;
  endfunction

  // Excuse a read of ID only where each level gives exactly its own value
  longint id_excused = 0;

  function automatic bit id_read(logic [31:0] first, logic [31:0] second);
    return loaded_word == REG_ID[11:2] && first == 32'h5346_4700 + NCOEF && second == 32'h5346_5700 + NCOEF;
  endfunction
`endif

  // Register clock: apb_* and scan chain 14
  initial begin
    forever begin
      @(posedge clk_apb);
      #(APB_PERIOD - SAMPLE);
      s_apb_pready = new_apb_pready;
      s_apb_pslverr = new_apb_pslverr;
      s_apb_prdata = new_apb_prdata;
`ifdef LOCKSTEP_LEVELS
      s_second_prdata = old_apb_prdata;
`endif
      framing_count[NEW] = binary(u_new.u_apb.fbi_err_sync);
      framing_count[OLD] = binary(`LOCKSTEP_SECOND_APB.fbi_err_sync);
      framing_apart[2] = framing_apart[1];
      framing_apart[1] = framing_apart[0];
      framing_apart[0] = framing_count[NEW] != framing_count[OLD];
      irq_apart_before = irq_apart;
      irq_apart = u_new.u_apb.irq_status ^ `LOCKSTEP_SECOND_APB.irq_status;
      if (comparing) begin
        apb_cycles++;
        if (new_apb_prdata !== old_apb_prdata) begin
          if (framing_read(new_apb_prdata ^ old_apb_prdata))
            framing_excused++;
`ifdef LOCKSTEP_LEVELS
          else if (id_read(new_apb_prdata, old_apb_prdata))
            id_excused++;
`endif
          else
            report("apb_prdata", "clk_apb", 128'(new_apb_prdata), 128'(old_apb_prdata));
        end
        `LOCKSTEP_COMPARE(apb_pready, "clk_apb")
        `LOCKSTEP_COMPARE(apb_pslverr, "clk_apb")
        if (new_apb_irq !== old_apb_irq) begin
          if (irq_apart_before == 5'd1)
            framing_excused++;
          else
            report("apb_irq", "clk_apb", 128'(new_apb_irq), 128'(old_apb_irq));
        end
        framing_apart_cycles = framing_apart[0] ? framing_apart_cycles + 1 : 0;
`ifdef LOCKSTEP_LEVELS
        if (framing_apart_cycles == 1) begin
          parted_beats[NEW] = transfers[OUTPUT][NEW];
          parted_beats[OLD] = transfers[OUTPUT][OLD];
        end
        if (framing_apart[0] && longint'(framing_apart_cycles) > longest_apart)
          longest_apart = longint'(framing_apart_cycles);
        if (framing_apart[0] && framing_apart_cycles > FRAMING_APART_CYCLES) begin
          if (framing_apart_cycles == FRAMING_APART_CYCLES + 1)
            long_spells++;
          if (beats_since_parting() > most_beats_apart)
            most_beats_apart = beats_since_parting();
        end
        if (8'(framing_count[NEW] - framing_count[OLD] + FRAMING_APART) > 8'(2 * FRAMING_APART)
            || (framing_apart_cycles > FRAMING_APART_CYCLES && beats_since_parting() > FRAMING_APART_BEATS))
`else
        if (8'(framing_count[NEW] - framing_count[OLD] + FRAMING_APART) > 8'(2 * FRAMING_APART)
            || framing_apart_cycles > FRAMING_APART_CYCLES)
`endif
          report("framing error count", "clk_apb", 128'(framing_count[NEW]), 128'(framing_count[OLD]));
        if (irq_apart[0] && !irq_apart_before[0] && !framing_apart[1] && !framing_apart[2])
          report("irq_status[0]", "clk_apb", 128'(u_new.u_apb.irq_status), 128'(`LOCKSTEP_SECOND_APB.irq_status));
        if (new_scan_out[14] !== old_scan_out[14])
          report("scan_out[14]", "clk_apb", 128'(new_scan_out[14]), 128'(old_scan_out[14]));
      end

      // Note what the register files load for a read in this edge
      if (apb_psel && !apb_penable) begin
        loaded_word = apb_paddr[11:2];
        loaded_framing_apart = framing_apart[0];
        loaded_irq_apart = irq_apart;
      end
      if (new_apb_irq)
        irq_cycles++;
    end
  end

  // Actuator clock: scan chain 15
  initial begin
    forever begin
      @(posedge clk_act);
      #(ACT_PERIOD - SAMPLE);
      if (comparing) begin
        act_cycles++;
        if (new_scan_out[15] !== old_scan_out[15])
          report("scan_out[15]", "clk_act", 128'(new_scan_out[15]), 128'(old_scan_out[15]));
      end
      if (act_valid && rst_act_n)
        samples++;
    end
  end

  `undef LOCKSTEP_COMPARE
  `undef LOCKSTEP_SECOND

  // Frame input stream
  function automatic logic [29:0] pixel(int style, int x, int y);
    logic [9:0] colour [3];
    for (int c = 0; c < 3; c++) begin
      case (style)
        0: colour[c] = 10'(input_random.next());
        1: colour[c] = 10'(input_random.next()) | 10'd1;
        2: colour[c] = input_random.chance(50) ? 10'd1023 : 10'd0;
        default: colour[c] = 10'(x * 37 + y * 91 + c * 300);
      endcase
    end
    return {colour[2], colour[1], colour[0]};
  endfunction

  // Beats of the frame input stream, shared by both drivers. The idle
  // cycles ahead of a beat count from the driver's own previous transfer.
  typedef struct {
    logic [127:0] data;
    bit sof;
    bit eol;
    int gap;
  } input_beat_t;

  input_beat_t input_sequence [$];
  longint sequence_start = 0;
  longint sent [2] = '{0, 0};
  int input_epoch = 0;

  function automatic longint sequence_end();
    return sequence_start + longint'(input_sequence.size());
  endfunction

  function automatic void queue_beat(logic [127:0] data, bit sof, bit eol, int gap_percent);
    input_beat_t beat;
    beat.data = data;
    beat.sof = sof;
    beat.eol = eol;
    beat.gap = 0;
    while (input_random.chance(gap_percent))
      beat.gap++;
    input_sequence.push_back(beat);
  endfunction

  // Throw away the rest of the sequence when the core is reset
  function automatic void clear_sequence();
    input_sequence.delete();
    sequence_start = 0;
    sent[NEW] = 0;
    sent[OLD] = 0;
    input_epoch++;
  endfunction

  // Queue a frame once either release has taken every beat so far. This runs
  // half a drive delay early, so that a waiting driver sees the frame in the same cycle.
  initial begin : producer
    int width, height, style, gap_percent, bad_beat, beats_per_row;
    logic [127:0] data;
    wait (started);
    forever begin
      do begin
        @(posedge clk_core);
        #(DRIVE / 2);
      end while (commit_hold || core_reset_low || (sent[NEW] < sequence_end() && sent[OLD] < sequence_end()));

      // Forget the beats that both releases have taken
      while (sequence_start < sent[NEW] && sequence_start < sent[OLD]) begin
        input_sequence.pop_front();
        sequence_start++;
      end

      // Pick the frame's data, pace and framing faults
      width = cur_width;
      height = cur_height;
      beats_per_row = width / 4;
      style = input_random.below(5);
      case (input_random.below(4))
        0: gap_percent = 0;
        1: gap_percent = 10;
        2: gap_percent = 50;
        default: gap_percent = 80;
      endcase
      bad_beat = input_random.chance(3) ? input_random.below(beats_per_row * height) : -1;
      frames_begun++;

      // Put a few stray beats ahead of the frame now and then
      if (input_random.chance(3)) begin
        for (int n = input_random.between(1, 3); n > 0; n--)
          queue_beat(input_random.wide(), 0, input_random.chance(50), gap_percent);
      end

      for (int y = 0; y < height; y++) begin
        for (int beat = 0; beat < beats_per_row; beat++) begin
          bit sof, eol;
          data = input_random.wide();
          for (int k = 0; k < 4; k++)
            data[30 * k +: 30] = pixel(style, beat * 4 + k, y);
          sof = y == 0 && beat == 0;
          eol = beat == beats_per_row - 1;
          // A first beat without fbi_sof would lose the whole frame, so it only breaks fbi_eol
          if (y * beats_per_row + beat == bad_beat) begin
            if (bad_beat == 0 || input_random.chance(50))
              eol = !eol;
            else
              sof = !sof;
          end
          queue_beat(data, sof, eol, gap_percent);
        end
      end
    end
  end

  // Drive one release's fbi_ from the sequence, holding each beat until it
  // transfers. Both drivers show the same junk while fbi_valid is low. The
  // working tree spends a cycle more on the end of every frame, so with
  // frames back to back it would fall further behind with each. A driver
  // that is INPUT_LEAD beats ahead therefore holds its next beat back.
  longint held_back [2] = '{0, 0};

  function automatic void idle_input(int side, Stream junk_random);
    fbi_valid[side] = 0;
    fbi_data[side] = junk_random.wide();
    fbi_sof[side] = junk_random.next() % 2 == 1;
    fbi_eol[side] = junk_random.next() % 2 == 1;
  endfunction

  task automatic drive_input(int side);
    Stream junk_random;
    input_beat_t beat;
    int epoch;
    junk_random = new(64'(seed) * 64'h1000_0001 + 7);
    forever begin
      while (sent[side] >= sequence_end()) begin
        idle_input(side, junk_random);
        core_step();
      end

      // Wait out the beat's idle cycles, then hold it
      epoch = input_epoch;
      beat = input_sequence[sent[side] - sequence_start];
      for (int n = 0; n < beat.gap && epoch == input_epoch; n++) begin
        idle_input(side, junk_random);
        core_step();
      end
      while (sent[side] - sent[side == NEW ? OLD : NEW] >= longint'(INPUT_LEAD) && epoch == input_epoch) begin
        idle_input(side, junk_random);
        core_step();
        if (s_fbi_ready[side])
          held_back[side]++;
      end
      if (epoch != input_epoch)
        continue;
      fbi_valid[side] = 1;
      fbi_data[side] = beat.data;
      fbi_sof[side] = beat.sof;
      fbi_eol[side] = beat.eol;
      do
        core_step();
      while (!s_fbi_ready[side] && epoch == input_epoch);
      if (epoch == input_epoch)
        sent[side]++;
      idle_input(side, junk_random);
    end
  endtask

  initial begin : new_driver
    wait (started);
    drive_input(NEW);
  end

  initial begin : old_driver
    wait (started);
    drive_input(OLD);
  end

  // Subframe output stream: fbo_ready in spells of different patterns. Each
  // release has its own fbo_ready driver, which steps through the shared
  // pattern only in cycles with that release's fbo_valid high, so that the
  // same beat of either release is refused for the same number of cycles.
  bit ready_sequence [$];
  longint ready_start = 0;
  longint ready_used [2] = '{0, 0};
  bit last_ready = 0;

  function automatic void queue_ready_spell();
    int mode, spell, low_left;
    mode = output_random.below(6);
    spell = output_random.between(200, 3000);
    low_left = 0;
    for (int n = 0; n < spell; n++) begin
      case (mode)
        0: last_ready = 1;
        1: last_ready = output_random.chance(90);
        2: last_ready = output_random.chance(50);
        3: last_ready = output_random.chance(15);
        4: last_ready = output_random.chance(50) ? 1'b1 : last_ready;
        default: begin
          if (low_left == 0 && output_random.chance(5))
            low_left = output_random.between(10, 400);
          last_ready = low_left == 0;
          if (low_left > 0)
            low_left--;
        end
      endcase
      ready_sequence.push_back(last_ready);
    end
  endfunction

  function automatic bit ready_value(int side);
    while (ready_start < ready_used[NEW] && ready_start < ready_used[OLD]) begin
      void'(ready_sequence.pop_front());
      ready_start++;
    end
    while (ready_used[side] >= ready_start + longint'(ready_sequence.size()))
      queue_ready_spell();
    return ready_sequence[ready_used[side] - ready_start];
  endfunction

  // Start both patterns afresh when the core is reset
  function automatic void clear_ready();
    ready_sequence.delete();
    ready_start = 0;
    ready_used[NEW] = 0;
    ready_used[OLD] = 0;
  endfunction

  task automatic drive_output(int side);
    forever begin
      fbo_ready[side] = ready_value(side);
      core_step();
      if (s_fbo_valid[side])
        ready_used[side]++;
    end
  endtask

  initial begin : new_consumer
    wait (started);
    drive_output(NEW);
  end

  initial begin : old_consumer
    wait (started);
    drive_output(OLD);
  end

  // Scan inputs as noise
  initial begin : scan_noise
    wait (started);
    forever begin
      scan_in = 16'(scan_random.next());
      core_step();
    end
  end

  // Readout fetch stream
  task automatic fetch_junk();
    fbr_data = fetch_random.wide();
    fbr_sub = 2'(fetch_random.next());
    fbr_sof = fetch_random.next() % 2 == 1;
    fbr_eol = fetch_random.next() % 2 == 1;
  endtask

  int fetch_valid_percent = 90;

  task automatic send_fetch_beat(logic [127:0] data, logic [1:0] sub, bit sof, bit eol);
    while (!fetch_random.chance(fetch_valid_percent)) begin
      fbr_valid = 0;
      fetch_junk();
      core_step();
    end
    fbr_valid = 1;
    fbr_data = data;
    fbr_sub = sub;
    fbr_sof = sof;
    fbr_eol = eol;
    do
      core_step();
    while (!s_fbr_ready);
    fbr_valid = 0;
    fetch_junk();
  endtask

  // Subframes in display order, of many shapes, with wrong indices, early ends and strays
  initial begin : fetcher
    logic [1:0] sub, index;
    int per_line, lines, total, cut_at, pace_left;
    logic [127:0] data;
    sub = 0;
    pace_left = 0;
    wait (started);
    forever begin
      if (pace_left <= 0) begin
        case (fetch_random.below(10))
          0, 1, 2, 3: fetch_valid_percent = 95;
          4, 5: fetch_valid_percent = 60;
          6, 7: fetch_valid_percent = 25;
          8: fetch_valid_percent = 5;
          default: fetch_valid_percent = 1;
        endcase
        pace_left = fetch_valid_percent < 10 ? fetch_random.between(1, 2) : fetch_random.between(2, 12);
      end
      pace_left--;

      if (fetch_random.chance(5)) begin
        for (int n = fetch_random.between(1, 3); n > 0; n--)
          send_fetch_beat(fetch_random.wide() & ~(128'd1 << 120), 2'(fetch_random.next()), 0,
                          fetch_random.chance(50));
      end

      case (fetch_random.below(10))
        0: begin per_line = 1; lines = fetch_random.between(1, 4); end
        1, 2: begin per_line = 2; lines = 2; end
        3: begin per_line = 4; lines = fetch_random.between(1, 16); end
        4: begin per_line = 16; lines = 8; end
        5, 6: begin per_line = 8; lines = fetch_random.between(17, 40); end
        7: begin per_line = fetch_random.between(1, 6); lines = fetch_random.between(1, 6); end
        default: begin per_line = 32; lines = fetch_random.between(4, 10); end
      endcase
      // Trickle the larger subframes, so that tokens cut them
      if (fetch_valid_percent < 10 && per_line * lines <= 128) begin
        per_line = 8;
        lines = fetch_random.between(17, 40);
      end
      total = per_line * lines;
      cut_at = fetch_random.chance(total > 128 ? 15 : 4) ? fetch_random.below(total) : total;
      index = fetch_random.chance(8) ? 2'(fetch_random.next()) : sub;

      for (int beat = 0; beat < cut_at; beat++) begin
        data = fetch_random.wide();
        data[127:121] = '0;
        data[120] = beat == total - 1;
        send_fetch_beat(data, index, beat == 0, beat % per_line == per_line - 1);
      end
      sub = index + 2'd1;
    end
  end

  // Actuator samples near the nominal phase, with noise and the odd jump
  initial begin : actuator
    logic [31:0] position;
    position = 0;
    wait (started);
    forever begin
      act_step();
      position += 32'((64'(cur_inc_nom) * 85) >> 17) + 32'(act_random.between(-4096, 4096));
      if (act_random.chance(1))
        position = act_random.next();
      act_valid = act_random.chance(85);
      act_pos = act_valid ? position[31:16] : 16'(act_random.next());
    end
  end

  // Registers
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error);
    int waited = 0;
    apb_step();
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address | 12'(control_random.below(4));
    apb_pwdata = write ? wdata : control_random.next();
    apb_step();
    apb_penable = 1;
    do begin
      apb_step();
      waited++;
      if (waited > 1000)
        stimulus_failure($sformatf("no apb_pready for the access to 0x%03h", address));
    end while (!s_apb_pready);
    rdata = s_apb_prdata;
    error = s_apb_pslverr;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = control_random.next() % 2 == 1;
    apb_paddr = 12'(control_random.next());
    apb_pwdata = control_random.next();
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] wdata, output bit error);
    logic [31:0] ignored;
    apb_access(1, address, wdata, ignored, error);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] rdata);
    bit error;
    apb_access(0, address, '0, rdata, error);
  endtask

  // Counts of the status events, gathered from COUNTS across its 8-bit wrap
  logic [7:0] seen_counts [4] = '{default: 0};

  task automatic read_counts();
    logic [31:0] value;
    apb_read(REG_COUNTS, value);
    framing_errors += 64'(8'(value[7:0] - seen_counts[0]));
    fetch_drops += 64'(8'(value[15:8] - seen_counts[1]));
    token_misses += 64'(8'(value[23:16] - seen_counts[2]));
    subframe_cuts += 64'(8'(value[31:24] - seen_counts[3]));
    seen_counts = '{value[7:0], value[15:8], value[23:16], value[31:24]};
  endtask

  task automatic stimulus_failure(string reason);
    $display("lockstep: %0t ps: the stimulus broke down: %s", $time, reason);
    broken = 1;
    finish_run();
  endtask

  // Configuration to commit
  int cfg_width = 16, cfg_height = 4;
  logic [31:0] cfg_loop, cfg_inc_nom, cfg_inc_min, cfg_inc_max;
  logic [11:0] cfg_coef [4][3][16];
  string cfg_name;

  function automatic logic [11:0] coefficient(int style, int j);
    case (style)
      0: return j == 6 ? 12'd512 : 12'd0;
      1: return j == 6 ? 12'd1024 : 12'd0;
      2: return 12'(control_random.next());
      3: return 12'(control_random.between(-160, 400));
      default: return 12'(control_random.between(-2, 1) * 512);
    endcase
  endfunction

  task automatic choose_config(bit first);
    int style;
    string styles [6] = '{"halving", "unity", "wide random", "small random", "half steps", "mixed"};
    if (first) begin
      cfg_width = 16;
      cfg_height = 4;
      style = 0;
    end else begin
      case (control_random.below(10))
        0, 1, 2, 3: begin cfg_width = 16; cfg_height = 4; end
        4, 5: begin cfg_width = 24; cfg_height = 6; end
        6, 7: begin cfg_width = 40; cfg_height = 8; end
        8: begin cfg_width = 64; cfg_height = 10; end
        default: begin cfg_width = 8 * control_random.between(2, 12); cfg_height = 2 * control_random.between(2, 6); end
      endcase
      style = control_random.below(6);
    end
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 3; c++)
        for (int j = 0; j < 16; j++)
          cfg_coef[p][c][j] = coefficient(style == 5 ? control_random.below(5) : style, j);

    // Keep a quarter turn within 65536 core cycles, so that tokens come often
    cfg_inc_nom = 32'h8000_0000 | control_random.next();
    cfg_inc_min = 32'h4000_0000 | (control_random.next() >> 2);
    cfg_inc_max = control_random.chance(15) ? cfg_inc_min - 32'(control_random.below(1 << 20)) - 1
                                            : 32'hC000_0000 | control_random.next();
    cfg_loop = {12'd0, 4'(control_random.below(5)), 4'd0, 4'(control_random.below(9)), 7'd0,
                1'(control_random.chance(70))};
    cfg_name = $sformatf("%0dx%0d, %s coefficients, loop %0s", cfg_width, cfg_height, styles[style],
                         cfg_loop[0] ? "on" : "off");
  endtask

  task automatic pulse_core_reset();
    read_counts();
    commit_hold = 1;
    #(1 + control_random.below(APB_PERIOD));
    off_edge(CORE_PERIOD, core_first_edge);
    rst_core_n = 0;
    core_reset_low = 1;
    clear_sequence();
    #(CORE_PERIOD * control_random.between(60, 300));
    off_edge(CORE_PERIOD, core_first_edge);
    core_resets++;
    $display("lockstep: %0t ps: core reset %0d, %0d fbi and %0d fbo beats cut", $time, core_resets,
             waiting[INPUT][NEW].size() + waiting[INPUT][OLD].size(),
             waiting[OUTPUT][NEW].size() + waiting[OUTPUT][OLD].size());
    cut_streams();
    clear_ready();
    rst_core_n = 1;
    core_reset_low = 0;
    frames_begun = 0;
    frames_started_out[NEW] = 0;
    frames_started_out[OLD] = 0;
    seen_counts[0] = 0;
    seen_counts[1] = 0;
  endtask

  task automatic pulse_mir_reset();
    read_counts();
    #(1 + control_random.below(APB_PERIOD));
    off_edge(MIR_PERIOD, mir_first_edge);
    rst_mir_n = 0;
    #(MIR_PERIOD * control_random.between(30, 200));
    off_edge(MIR_PERIOD, mir_first_edge);
    rst_mir_n = 1;
    seen_counts[2] = 0;
    seen_counts[3] = 0;
    mir_resets++;
    $display("lockstep: %0t ps: mirror reset %0d", $time, mir_resets);
  endtask

  task automatic pulse_act_reset();
    #(1 + control_random.below(APB_PERIOD));
    off_edge(ACT_PERIOD, act_first_edge);
    rst_act_n = 0;
    #(ACT_PERIOD * control_random.between(5, 12));
    off_edge(ACT_PERIOD, act_first_edge);
    rst_act_n = 1;
    act_resets++;
    $display("lockstep: %0t ps: actuator reset %0d", $time, act_resets);
  endtask

  // Reset the register file, at times with a read waiting through the reset
  task automatic pulse_apb_reset();
    bit error, waiting;
    waiting = control_random.chance(50);
    apb_step();
    rst_apb_n = 0;
    repeat (4)
      apb_step();
    if (waiting) begin
      apb_psel = 1;
      apb_pwrite = 0;
      apb_paddr = REG_STATUS;
      apb_step();
      apb_penable = 1;
    end
    repeat (control_random.between(1, 8))
      apb_step();
    rst_apb_n = 1;
    if (waiting) begin
      int waited = 0;
      do begin
        apb_step();
        waited++;
        if (waited > 100)
          stimulus_failure("no apb_pready for the access held through a register reset");
      end while (!s_apb_pready);
      apb_psel = 0;
      apb_penable = 0;
    end
    repeat (3)
      apb_step();
    apb_resets++;
    $display("lockstep: %0t ps: register reset %0d", $time, apb_resets);
    apb_write(REG_IRQ_ENABLE, 32'h1F, error);
  endtask

  // Write every shadow register and commit, once every frame under way has
  // begun its output in both releases. A core reset while the commit is
  // pending sends it round again.
  task automatic commit_config();
    logic [31:0] value;
    bit error, refused;
    longint resets_before, waited;
    commit_hold = 1;
    forever begin
      waited = 0;
      while (frames_started_out[NEW] < frames_begun || frames_started_out[OLD] < frames_begun) begin
        apb_step();
        if (++waited > 20000)
          stimulus_failure("a frame gave no output");
      end
      resets_before = core_resets;
      refused = 0;
      apb_write(REG_WIDTH, 32'(cfg_width), error);
      refused |= error;
      apb_write(REG_HEIGHT, 32'(cfg_height), error);
      refused |= error;
      apb_write(REG_LOOP, cfg_loop, error);
      refused |= error;
      apb_write(REG_INC_NOM, cfg_inc_nom, error);
      refused |= error;
      apb_write(REG_INC_MIN, cfg_inc_min, error);
      refused |= error;
      apb_write(REG_INC_MAX, cfg_inc_max, error);
      refused |= error;
      for (int p = 0; p < 4; p++)
        for (int c = 0; c < 3; c++)
          for (int j = 0; j < NCOEF; j++) begin
            apb_write(REG_COEF + 12'(4 * (16 * (3 * p + c) + j)), {{20{cfg_coef[p][c][j][11]}}, cfg_coef[p][c][j]},
                      error);
            refused |= error;
          end
      apb_write(REG_CTRL, 32'd1, error);
      if (refused || error)
        stimulus_failure("a shadow register or COMMIT write was refused");
      commits_written++;

      // Wait for the commit, with a core reset in the middle now and then
      waited = 0;
      do begin
        repeat (control_random.between(1, 20))
          apb_step();
        if (control_random.chance(1))
          pulse_core_reset();
        apb_read(REG_STATUS, value);
        if (++waited > 20000)
          stimulus_failure("a commit stayed pending");
      end while (value[0]);
      apb_read(REG_IRQ_STATUS, value);
      if (value[4]) begin
        commits_done++;
        apb_write(REG_IRQ_STATUS, 32'h10, error);
      end
      if (core_resets == resets_before)
        break;
    end
    cur_width = cfg_width;
    cur_height = cfg_height;
    cur_inc_nom = cfg_inc_nom;
    $display("lockstep: %0t ps: commit %0d in force: %s", $time, commits_done, cfg_name);
    commit_hold = 0;
  endtask

  // Random accesses, listed and unlisted, reads and refused writes
  task automatic register_traffic();
    logic [31:0] value;
    logic [11:0] address;
    bit error;
    for (int n = control_random.between(1, 8); n > 0; n--) begin
      case (control_random.below(10))
        0: address = REG_ID;
        1: address = REG_CTRL;
        2: address = REG_STATUS;
        3: address = REG_IRQ_STATUS;
        4: address = REG_IRQ_ENABLE;
        5: address = REG_WIDTH + 12'(4 * control_random.below(6));
        6: address = REG_COEF + 12'(4 * control_random.below(192));
        7: address = 12'(4 * control_random.between(6, 7));
        default: address = 12'(control_random.next()) & ~12'd3;
      endcase
      if (!control_random.chance(40)) begin
        apb_read(address, value);
      end else if (address == REG_CTRL) begin
        apb_write(address, control_random.next() & ~32'd1, error);
      end else if (address == REG_IRQ_ENABLE) begin
        apb_write(address, control_random.next(), error);
      end else begin
        // Odd geometry, INC_MIN of 0 and the rest, all rewritten before the next commit
        value = control_random.chance(50) ? 32'(control_random.below(5000)) : control_random.next();
        apb_write(address, value, error);
      end
    end
  endtask

  function automatic bit due(real share);
    return real'($time) > share * real'(end_time);
  endfunction

  initial begin : control
    logic [31:0] value;
    bit error;
    #2;

    // Hold every domain in reset, then release them in a random order
    #(APB_PERIOD * 3);
    for (int n = 0; n < 4; n++) begin
      #(1 + control_random.below(APB_PERIOD * 2));
      case ((n + seed) % 4)
        0: begin off_edge(CORE_PERIOD, core_first_edge); rst_core_n = 1; end
        1: begin off_edge(MIR_PERIOD, mir_first_edge); rst_mir_n = 1; end
        2: begin off_edge(APB_PERIOD, apb_first_edge); rst_apb_n = 1; end
        default: begin off_edge(ACT_PERIOD, act_first_edge); rst_act_n = 1; end
      endcase
    end
    comparing = 1;
    started = 1;
    repeat (5)
      apb_step();

    apb_read(REG_ID, value);
    if (value != 32'h5346_4700 + NCOEF)
      stimulus_failure($sformatf("ID reads 0x%08h", value));
`ifdef LOCKSTEP_LEVELS
    if (s_second_prdata != 32'h5346_5700 + NCOEF)
      report("ID", "clk_apb", 128'(value), 128'(s_second_prdata));
`endif
    apb_write(REG_IRQ_ENABLE, 32'h1F, error);
    choose_config(1);
    commit_config();

    while (real'($time) < real'(end_time) && !finished) begin
      int action;
      action = control_random.below(100);
      if (core_resets == 0 && due(0.3))
        action = 90;
      else if (mir_resets == 0 && due(0.4))
        action = 94;
      else if (act_resets == 0 && due(0.5))
        action = 97;
      else if (apb_resets == 0 && due(0.6))
        action = 99;
      if (action < 35) begin
        repeat (control_random.between(100, 2500))
          apb_step();
      end else if (action < 55) begin
        read_counts();
        apb_read(REG_IRQ_STATUS, value);
        apb_write(REG_IRQ_STATUS, value & 32'(control_random.next()), error);
      end else if (action < 70) begin
        register_traffic();
      end else if (action < 90) begin
        choose_config(0);
        commit_config();
      end else if (action < 94) begin
        pulse_core_reset();
        commit_config();
      end else if (action < 97) begin
        pulse_mir_reset();
      end else if (action < 98) begin
        pulse_act_reset();
      end else begin
        pulse_apb_reset();
        commit_config();
      end
    end

    commit_hold = 1;
    drain_streams();
    repeat (20)
      apb_step();
    read_counts();
`ifdef LOCKSTEP_LEVELS
    if (framing_count[NEW] != framing_count[OLD])
      report("framing error count after the drain", "clk_apb", 128'(framing_count[NEW]), 128'(framing_count[OLD]));
`endif
    finish_run();
  end

  // Let both releases send every queued beat, so that the streams can be
  // compared to their ends
  task automatic drain_streams();
    longint waited = 0;
    while (sent[NEW] < sequence_end() || sent[OLD] < sequence_end()
           || $time - last_output < DRAINED_CYCLES * CORE_PERIOD) begin
      apb_step();
      if (++waited * APB_PERIOD > STALL_CYCLES * CORE_PERIOD) begin
        report("fbi/fbo drain", "clk_core", 128'(sent[NEW]), 128'(sent[OLD]));
        return;
      end
    end
    for (int stream = 0; stream < 2; stream++)
      if (waiting[stream][NEW].size() + waiting[stream][OLD].size() > 0)
        report({stream_name[stream], " beats at the end"}, "clk_core", 128'(transfers[stream][NEW]),
               128'(transfers[stream][OLD]));
    $display("lockstep: %0t ps: streams drained", $time);
  endtask

  // Progress every tenth of the run
  initial begin : progress
    wait (started);
    for (int tenth = 1; tenth < 10; tenth++) begin
      #(end_time / 10);
      $display("lockstep: %0t ps: %0d core cycles, %0d beats in, %0d out, %0d fetched, %0d subframes shown",
               $time, core_cycles, transfers[INPUT][NEW], transfers[OUTPUT][NEW], fetch_beats, subframes_shown);
    end
  end

  // Verdict, with a failure when the stimulus missed what the comparison is for
  task automatic finish_run();
    string missing;
    if (finished)
      return;
    finished = 1;
    missing = "";
    if (compared[INPUT] == 0) missing = {missing, " input beats"};
    if (compared[OUTPUT] == 0) missing = {missing, " output beats"};
    if (output_stalls == 0) missing = {missing, " output stalls"};
    if (fetch_beats == 0) missing = {missing, " fetch beats"};
    if (fetch_stalls == 0) missing = {missing, " fetch stalls"};
    if (subframes_shown == 0) missing = {missing, " shown subframes"};
    if (samples == 0) missing = {missing, " actuator samples"};
    if (commits_done < 2) missing = {missing, " commits"};
    if (core_resets == 0) missing = {missing, " core resets"};
    if (mir_resets == 0) missing = {missing, " mirror resets"};

    $display("lockstep: compared cycles: core %0d, mir %0d, apb %0d, act %0d", core_cycles, mir_cycles,
             apb_cycles, act_cycles);
    for (int stream = 0; stream < 2; stream++)
      $display("lockstep: %s beats: %s %0d, %s %0d, %0d compared, at most %0d apart, %0d cut by core resets",
               stream_name[stream], current_name, transfers[stream][NEW], previous_name, transfers[stream][OLD], compared[stream],
               most_apart[stream], cut_at_resets[stream]);
    $display("lockstep: output frames %0d, output stalls (fbo_ready low) %0d", frames_out, output_stalls);
    $display("lockstep: fetch beats %0d, fetch stalls (fbr_ready low) %0d, idle cycles with fbr_ready high %0d, fetch drops %0d",
             fetch_beats, fetch_stalls, fetch_idle, fetch_drops);
    $display("lockstep: tokens %0d (subframes shown %0d, misses %0d), cuts %0d, mirror pairs %0d",
             subframes_shown + token_misses, subframes_shown, token_misses, subframe_cuts, mir_pairs);
    $display("lockstep: actuator samples %0d, commits %0d done of %0d written, framing errors %0d, apb_irq cycles %0d",
             samples, commits_done, commits_written, framing_errors, irq_cycles);
    $display("lockstep: resets: core %0d, mirror %0d, register %0d, actuator %0d", core_resets, mir_resets,
             apb_resets, act_resets);
    $display("lockstep: cycles with fbi_ready held back by the lead: %s %0d, %s %0d; APB samples excused for framing errors apart %0d",
             current_name, held_back[NEW], previous_name, held_back[OLD], framing_excused);
`ifdef LOCKSTEP_LEVELS
    $display("lockstep: APB samples excused for the ID of each level %0d; framing counts apart at most %0d APB cycles in a row, %0d times past %0d, with at most %0d fbo beats of each level since they parted",
             id_excused, longest_apart, long_spells, FRAMING_APART_CYCLES, most_beats_apart);
`endif
    if (mismatches > 0)
      $display("lockstep: %0d mismatching port samples from %0d ps, %0d of them reported", mismatches,
               first_mismatch, reports < MAX_REPORTS ? reports : MAX_REPORTS);
    if (mismatches == 0 && missing != "")
      $display("lockstep: the stimulus reached no%s", missing);
    if (mismatches == 0 && missing == "" && !broken)
      $display("LOCKSTEP PASS: %0d cycles compared, beats in %0d, beats out %0d, fetch beats %0d, fetch stalls %0d, output stalls %0d, tokens %0d, commits %0d",
               core_cycles + mir_cycles + apb_cycles + act_cycles, compared[INPUT], compared[OUTPUT], fetch_beats,
               fetch_stalls, output_stalls, subframes_shown + token_misses, commits_done);
    else if (mismatches == 0)
      $display("LOCKSTEP FAIL: no mismatch in %0d cycles compared, but the stimulus fell short",
               core_cycles + mir_cycles + apb_cycles + act_cycles);
    else
      $display("LOCKSTEP FAIL: %0d mismatching port samples in %0d cycles compared", mismatches,
               core_cycles + mir_cycles + apb_cycles + act_cycles);
    $finish;
  endtask

  `undef LOCKSTEP_SECOND_APB

endmodule
