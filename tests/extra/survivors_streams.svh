// Frame, readout and actuator streams

typedef struct {
  logic [127:0] data;
  logic [1:0]   sub;
  logic         sof;
  logic         eol;
} beat_t;

typedef struct {
  logic [59:0] data;
  logic        sol;
} pair_t;

class show_plan;
  int    sub;
  pair_t pairs[$];
endclass

// Frame input stream
beat_t fbi_q[$];

always @(posedge clk_core) begin
  bit moved;

  moved = fbi_valid && fbi_ready === 1'b1;
  if (moved)
    void'(fbi_q.pop_front());
  if (!fbi_valid || moved) begin
    if (fbi_q.size() > 0) begin
      fbi_valid <= #(DRIVE_SKEW) 1'b1;
      fbi_data <= #(DRIVE_SKEW) fbi_q[0].data;
      fbi_sof <= #(DRIVE_SKEW) fbi_q[0].sof;
      fbi_eol <= #(DRIVE_SKEW) fbi_q[0].eol;
    end else if (fbi_valid) begin
      fbi_valid <= #(DRIVE_SKEW) 1'b0;
      fbi_sof <= #(DRIVE_SKEW) 1'b0;
      fbi_eol <= #(DRIVE_SKEW) 1'b0;
    end
  end
end

// Queue a frame of random pixels
function automatic void queue_frame(int width, int height);
  for (int row = 0; row < height; row++) begin
    for (int column = 0; column < width / 4; column++) begin
      beat_t f;

      f.data = '0;
      for (int k = 0; k < 4; k++)
        f.data[30*k +: 30] = 30'(rand32());
      f.sub = '0;
      f.sof = row == 0 && column == 0;
      f.eol = column == width / 4 - 1;
      fbi_q.push_back(f);
    end
  end
endfunction

// Frame output stream, counted in beats. Only fbo_valid is read, because reading
// the sideband keeps the filter pipeline in the compiled bench and makes every
// other run several times slower.
int fbo_hold_at = -1;
int out_beats = 0;

always @(posedge clk_core) begin
  if (fbo_valid === 1'b1 && fbo_ready) begin
    out_beats++;
    if (out_beats == fbo_hold_at) begin
      fbo_ready <= #(DRIVE_SKEW) 1'b0;
      fbo_hold_at = -1;
    end
  end
end

// Readout fetch stream
beat_t fbr_q[$];
bit    fbr_enable = 1'b0;

always @(posedge clk_core) begin
  bit moved;

  moved = fbr_valid && fbr_ready === 1'b1;
  if (moved)
    void'(fbr_q.pop_front());
  if (!fbr_valid || moved) begin
    if (fbr_enable && fbr_q.size() > 0) begin
      fbr_valid <= #(DRIVE_SKEW) 1'b1;
      fbr_data <= #(DRIVE_SKEW) fbr_q[0].data;
      fbr_sub <= #(DRIVE_SKEW) fbr_q[0].sub;
      fbr_sof <= #(DRIVE_SKEW) fbr_q[0].sof;
      fbr_eol <= #(DRIVE_SKEW) fbr_q[0].eol;
    end else begin
      fbr_valid <= #(DRIVE_SKEW) 1'b0;
      fbr_sof <= #(DRIVE_SKEW) 1'b0;
      fbr_eol <= #(DRIVE_SKEW) 1'b0;
    end
  end
end

// Queue a subframe of random pixels with a line end every line_beats beats, and
// plan the pairs that its show gives up to the first shown_beats beats
function automatic show_plan queue_subframe(int sub, int beats, int line_beats, bit ended,
                                            int shown_beats);
  show_plan plan;
  bit       line_start;

  plan = new();
  plan.sub = sub;
  line_start = 1'b1;
  for (int b = 0; b < beats; b++) begin
    beat_t f;

    f.data = '0;
    for (int k = 0; k < 4; k++)
      f.data[30*k +: 30] = 30'(rand32());
    f.data[120] = ended && (b == beats - 1);
    f.sub = 2'(sub);
    f.sof = b == 0;
    f.eol = (b % line_beats) == line_beats - 1;
    fbr_q.push_back(f);
    if (b < shown_beats) begin
      pair_t p;

      p.data = f.data[59:0];
      p.sol = line_start;
      plan.pairs.push_back(p);
      p.data = f.data[119:60];
      p.sol = 1'b0;
      plan.pairs.push_back(p);
    end
    line_start = f.eol;
  end
  return plan;
endfunction

// Mirror output, checked pair by pair against the planned shows
show_plan   show_q[$];
show_plan   showing = null;
bit         mir_judge = 1'b0;
logic [1:0] mir_sub_last = '0;
bit         mir_valid_last = 1'b0;
int         shows_started = 0;
int         pairs_seen = 0;
realtime    sof_times[$];

always @(posedge clk_mir) begin
  if (mir_judge) begin
    if ($isunknown({mir_valid, mir_sof, mir_sol, mir_sub}))
      fail("unknown value on the mirror output");
    if (mir_valid !== 1'b1 && (mir_sof || mir_sol))
      fail($sformatf("mir_sof %b mir_sol %b while mir_valid is 0", mir_sof, mir_sol));
    if (mir_sub !== mir_sub_last && !(mir_valid === 1'b1 && mir_sof === 1'b1))
      fail($sformatf("mir_sub changed from %0d to %0d without mir_sof", mir_sub_last, mir_sub));
    if (mir_valid === 1'b1 && mir_sof === 1'b1) begin
      if (mir_valid_last)
        fail("no idle mirror cycle before mir_sof");
      sof_times.push_back($realtime);
      shows_started++;
      $display("[%0t] show %0d of subframe %0d", $time, shows_started, mir_sub);
      if (show_q.size() == 0) begin
        fail("mir_sof with no subframe planned");
        showing = null;
      end else begin
        showing = show_q.pop_front();
        if (mir_sub !== 2'(showing.sub))
          fail($sformatf("mir_sub %0d at mir_sof, expected %0d", mir_sub, showing.sub));
      end
    end
    if (mir_valid === 1'b1) begin
      if (showing == null || showing.pairs.size() == 0) begin
        fail($sformatf("unexpected pair on the mirror output: %h", mir_data));
      end else begin
        pair_t p;

        p = showing.pairs.pop_front();
        if (mir_data !== p.data || mir_sol !== p.sol)
          fail($sformatf("pair %0d of show %0d: data %h sol %b, expected %h sol %b",
                         pairs_seen, shows_started, mir_data, mir_sol, p.data, p.sol));
      end
      pairs_seen++;
    end
  end
  mir_sub_last = mir_sub;
  mir_valid_last = mir_valid === 1'b1;
end

// Actuator samples, one in each clk_act cycle while any are left
int          act_left = 0;
logic [15:0] act_value = '0;
int          samples_sent = 0;

always @(posedge clk_act) begin
  if (act_valid)
    samples_sent++;
  if (act_left > 0) begin
    act_valid <= #(DRIVE_SKEW) 1'b1;
    act_pos <= #(DRIVE_SKEW) act_value;
    act_left--;
  end else begin
    act_valid <= #(DRIVE_SKEW) 1'b0;
  end
end
