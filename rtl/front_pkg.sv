// Front-end pipeline depths

package front_pkg;

  // Advance to tap registers
  localparam int WINDOW_LATENCY = 1;

  // Tap registers to px_valid
  localparam int FILTER_LATENCY = 4;

  // Cycles from pk_room to the pixel it lets through. The extra cycle is the
  // writer's lookahead, because pk_room is sampled one cycle before the advance.
  localparam int INFLIGHT = WINDOW_LATENCY + FILTER_LATENCY + 1;

endpackage
