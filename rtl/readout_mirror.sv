// Readout mirror side

module readout_mirror (
  input  logic            clk_mir,
  input  logic            rst_mir,
  input  logic            rst_core,

  // start token
  input  logic            tok_toggle,
  input  logic [1:0]      tok_index,

  // half handover and release
  input  logic [1:0]      handover_toggle,
  input  logic [1:0]      half_first,
  input  logic [1:0]      half_empty,
  input  logic [3:0]      half_index,
  output logic [1:0]      release_toggle,

  // token miss
  output logic            miss_toggle,
  output logic [1:0]      miss_index,

  // mirror side out of reset
  output logic            mirror_active,

  // ping-pong read port, macro 2h+p holds pixels 2p and 2p+1 of half h
  output logic [3:0]      pp_read,
  output logic [6:0]      pp_read_address,
  input  logic [3:0][63:0] pp_read_data,

  // mirror output
  output logic            mir_valid,
  output logic [59:0]     mir_data,
  output logic            mir_sol,
  output logic            mir_sof,
  output logic [1:0]      mir_sub,

  output logic [7:0]      cnt_miss_gray,
  output logic [7:0]      cnt_cut_gray
);

  logic        rst_core_seen;
  logic [2:0]  reset_tail;
  logic        pp_reset;

  logic        token_pulse;
  logic [1:0]  handover_pulse;

  logic [1:0]  own;
  logic [1:0]  held_first;
  logic [1:0]  held_empty;
  logic [3:0]  held_index;
  logic        head;
  logic        showing;
  logic [6:0]  position_address;
  logic        position_pair;
  logic        token_pending;
  logic [1:0]  token_index;
  logic        read_live;
  logic        prefetch_live;
  logic [1:0]  read_macro;

  logic [62:0] read_word;
  logic        word_sof;
  logic        word_sol;
  logic        word_end;

  logic        pending_now;
  logic        showing_now;
  logic        head_held;
  logic        head_first;
  logic        head_match;
  logic        head_empty;
  logic        mid_half;
  logic        output_idle;
  logic        cut;
  logic        check;
  logic        start;
  logic        stand_in;
  logic        miss;
  logic        drop;
  logic        stream;
  logic        show_request;
  logic        request_pair;
  logic [6:0]  request_address;
  logic        request_end;
  logic        finish_half;
  logic        release_head;
  logic        head_next;
  logic        showing_next;
  logic        prefetch_request;
  logic        read_request;
  logic        read_half;
  logic        read_pair;
  logic        out_load;
  logic        out_valid;
  logic        out_sof;
  logic        out_sol;
  logic [59:0] out_data;
  logic [1:0]  out_sub;

  // Hold the ping-pong state while either domain is in reset and for four cycles after
  sync_2ff #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (clk_mir),
    .d   (rst_core),
    .q   (rst_core_seen)
  );

  always_ff @(posedge clk_mir) begin
    if (rst_mir | rst_core_seen)
      reset_tail <= 3'd4;
    else if (reset_tail != 3'd0)
      reset_tail <= reset_tail - 3'd1;
  end

  assign pp_reset = rst_mir | rst_core_seen | (reset_tail != 3'd0);

  // Tell the fetch side that the hold is over
  always_ff @(posedge clk_mir) begin
    mirror_active <= ~pp_reset;
  end

  // Receive the token and the halves
  sync_pulse u_token_sync (
    .clk    (clk_mir),
    .hold   (pp_reset),
    .toggle (tok_toggle),
    .pulse  (token_pulse)
  );

  sync_pulse u_handover_sync0 (
    .clk    (clk_mir),
    .hold   (pp_reset),
    .toggle (handover_toggle[0]),
    .pulse  (handover_pulse[0])
  );

  sync_pulse u_handover_sync1 (
    .clk    (clk_mir),
    .hold   (pp_reset),
    .toggle (handover_toggle[1]),
    .pulse  (handover_pulse[1])
  );

  // Select the word read at the last edge
  assign read_word = pp_read_data[read_macro][62:0];
  assign word_sof  = read_word[60];
  assign word_sol  = read_word[61];
  assign word_end  = read_word[62];

  // Decide on the token and the oldest half
  assign pending_now = token_pending & ~pp_reset;
  assign showing_now = showing & ~pp_reset;
  assign head_held   = own[head] & ~pp_reset;
  assign head_first  = held_first[head];
  assign head_match  = head_first & (held_index[2*head +: 2] == token_index);
  assign head_empty  = held_empty[head];
  assign mid_half    = (position_address != 7'd0) | position_pair;

  // Start only after an idle output cycle, so that mir_valid is 0 between subframes
  assign output_idle = ~out_valid & ~read_live;

  assign cut    = pending_now & showing_now;
  assign check  = pending_now & ~showing_now;
  // An empty first half stands for a subframe that ended early: its token is missed
  assign start    = check & head_held & head_match & ~head_empty & output_idle;
  assign stand_in = check & head_held & head_match & head_empty;
  assign miss     = check & (~head_held | stand_in);
  assign drop   = (check & head_held & ~head_match)
                | (~pending_now & ~showing_now & head_held & ~head_first);
  assign stream = ~pending_now & showing_now & head_held & (mid_half | ~head_first);

  // Start from the prefetched first word when there is one
  assign show_request    = start | stream;
  assign request_pair    = start ? prefetch_live : position_pair;
  assign request_address = start ? 7'd0 : position_address;

  // Take the end mark from pixels 0 and 1, which were read in the cycle before pixels 2 and 3
  assign request_end  = show_request & request_pair & word_end;
  assign finish_half  = show_request & request_pair & (word_end | (request_address == 7'd127));
  assign release_head = drop | stand_in | (cut & mid_half) | finish_half;
  assign head_next    = head ^ release_head;
  assign showing_next = (start | (showing_now & ~cut)) & ~request_end;

  // Read the first word of a waiting subframe ahead of its token
  assign prefetch_request = ~show_request & ~showing_next & own[head_next] & held_first[head_next] & ~pp_reset;

  assign read_request    = show_request | prefetch_request;
  assign read_half       = show_request ? head : head_next;
  assign read_pair       = show_request & request_pair;
  assign pp_read_address = show_request ? request_address : 7'd0;

  // Read one macro in each cycle
  always_comb begin
    for (int macro = 0; macro < 4; macro++)
      pp_read[macro] = read_request & ({read_half, read_pair} == 2'(macro));
  end

  // Remember what the macros return in the next cycle
  always_ff @(posedge clk_mir) begin
    if (pp_reset) begin
      read_live     <= 1'b0;
      prefetch_live <= 1'b0;
    end else begin
      read_live     <= show_request;
      prefetch_live <= prefetch_request;
    end
    read_macro <= {read_half, read_pair};
  end

  // Step through the half
  always_ff @(posedge clk_mir) begin
    if (pp_reset | release_head) begin
      position_address <= 7'd0;
      position_pair    <= 1'b0;
    end else if (show_request) begin
      position_address <= request_address + 7'(request_pair);
      position_pair    <= ~request_pair;
    end
  end

  // Advance the head and the show
  always_ff @(posedge clk_mir) begin
    if (pp_reset) begin
      head    <= 1'b0;
      showing <= 1'b0;
    end else begin
      head    <= head_next;
      showing <= showing_next;
    end
  end

  // Take and return the halves
  always_ff @(posedge clk_mir) begin
    for (int half = 0; half < 2; half++) begin
      if (pp_reset) begin
        own[half]            <= 1'b0;
        release_toggle[half] <= 1'b0;
      end else begin
        if (handover_pulse[half])
          own[half] <= 1'b1;
        else if (release_head && head == 1'(half))
          own[half] <= 1'b0;
        if (release_head && head == 1'(half))
          release_toggle[half] <= ~release_toggle[half];
      end
      if (handover_pulse[half]) begin
        held_first[half]         <= half_first[half];
        held_empty[half]         <= half_empty[half];
        held_index[2*half +: 2] <= half_index[2*half +: 2];
      end
    end
  end

  // Keep the token until it is shown or missed
  always_ff @(posedge clk_mir) begin
    if (pp_reset)
      token_pending <= 1'b0;
    else if (token_pulse)
      token_pending <= 1'b1;
    else if (start | miss)
      token_pending <= 1'b0;
    if (token_pulse)
      token_index <= tok_index;
  end

  // Report a miss with the token index, which stays until the next token
  always_ff @(posedge clk_mir) begin
    if (pp_reset)
      miss_toggle <= 1'b0;
    else if (miss)
      miss_toggle <= ~miss_toggle;
  end

  assign miss_index = token_index;

  gray_counter #(
    .WIDTH (8)
  ) u_miss_count (
    .clk   (clk_mir),
    .rst   (rst_mir),
    .up    (miss),
    .count (cnt_miss_gray)
  );

  gray_counter #(
    .WIDTH (8)
  ) u_cut_count (
    .clk   (clk_mir),
    .rst   (rst_mir),
    .up    (cut),
    .count (cnt_cut_gray)
  );

  // Register the pair for the mirror output. A pair still in flight at a
  // cut is dropped, which leaves the idle cycle before the next subframe.
  assign out_load = ~pp_reset & ((read_live & ~cut) | (start & prefetch_live));

  always_ff @(posedge clk_mir) begin
    if (pp_reset) begin
      out_valid <= 1'b0;
      out_sof   <= 1'b0;
      out_sol   <= 1'b0;
    end else begin
      out_valid <= out_load;
      out_sof   <= out_load & word_sof & ~read_macro[0];
      out_sol   <= out_load & word_sol & ~read_macro[0];
    end
  end

  always_ff @(posedge clk_mir) begin
    if (rst_mir) begin
      out_data <= 60'd0;
      out_sub  <= 2'd0;
    end else if (out_load) begin
      out_data <= read_word[59:0];
      if (word_sof & ~read_macro[0])
        out_sub <= token_index;
    end
  end

  // Drop every mirror output on the edge at which the domain enters reset,
  // since the output registers still load a pair on that edge
  assign mir_valid = out_valid & ~rst_mir;
  assign mir_sof   = out_sof & ~rst_mir;
  assign mir_sol   = out_sol & ~rst_mir;
  assign mir_data  = out_data & {60{~rst_mir}};
  assign mir_sub   = out_sub & {2{~rst_mir}};

endmodule
