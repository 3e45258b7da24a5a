// Subframe readout

module readout (
  input  logic         clk_core,
  input  logic         clk_mir,
  input  logic         rst_core,
  input  logic         rst_mir,
  input  logic         scan_en,

  // fetch stream
  input  logic         fbr_valid,
  output logic         fbr_ready,
  input  logic [120:0] fbr_data,
  input  logic [1:0]   fbr_sub,
  input  logic         fbr_sof,
  input  logic         fbr_eol,

  // start token
  input  logic         tok_toggle,
  input  logic [1:0]   tok_index,
  input  logic         tok_pulse,
  input  logic [1:0]   next_index,

  // mirror output
  output logic         mir_valid,
  output logic [59:0]  mir_data,
  output logic         mir_sol,
  output logic         mir_sof,
  output logic [1:0]   mir_sub,

  // event counts
  output logic [7:0]   cnt_drop_gray,
  output logic [7:0]   cnt_miss_gray,
  output logic [7:0]   cnt_cut_gray
);

  logic [1:0]       pp_write;
  logic [6:0]       pp_write_address;
  logic [63:0]      pp_write_low;
  logic [63:0]      pp_write_high;
  logic [3:0]       pp_read;
  logic [6:0]       pp_read_address;
  logic [3:0][63:0] pp_read_data;

  logic [1:0]       handover_toggle;
  logic [1:0]       half_first;
  logic [1:0]       half_empty;
  logic [3:0]       half_index;
  logic [1:0]       release_toggle;
  logic             miss_toggle;
  logic [1:0]       miss_index;
  logic             mirror_active;

  readout_fetch u_fetch (
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .rst_mir          (rst_mir),
    .scan_en          (scan_en),
    .fbr_valid        (fbr_valid),
    .fbr_ready        (fbr_ready),
    .fbr_data         (fbr_data),
    .fbr_sub          (fbr_sub),
    .fbr_sof          (fbr_sof),
    .fbr_eol          (fbr_eol),
    .tok_pulse        (tok_pulse),
    .next_index       (next_index),
    .pp_write         (pp_write),
    .pp_write_address (pp_write_address),
    .pp_write_low     (pp_write_low),
    .pp_write_high    (pp_write_high),
    .handover_toggle  (handover_toggle),
    .half_first       (half_first),
    .half_empty       (half_empty),
    .half_index       (half_index),
    .release_toggle   (release_toggle),
    .miss_toggle      (miss_toggle),
    .miss_index       (miss_index),
    .mirror_active    (mirror_active),
    .cnt_drop_gray    (cnt_drop_gray)
  );

  readout_mirror u_mirror (
    .clk_mir         (clk_mir),
    .rst_mir         (rst_mir),
    .rst_core        (rst_core),
    .tok_toggle      (tok_toggle),
    .tok_index       (tok_index),
    .handover_toggle (handover_toggle),
    .half_first      (half_first),
    .half_empty      (half_empty),
    .half_index      (half_index),
    .release_toggle  (release_toggle),
    .miss_toggle     (miss_toggle),
    .miss_index      (miss_index),
    .mirror_active   (mirror_active),
    .pp_read         (pp_read),
    .pp_read_address (pp_read_address),
    .pp_read_data    (pp_read_data),
    .mir_valid       (mir_valid),
    .mir_data        (mir_data),
    .mir_sol         (mir_sol),
    .mir_sof         (mir_sof),
    .mir_sub         (mir_sub),
    .cnt_miss_gray   (cnt_miss_gray),
    .cnt_cut_gray    (cnt_cut_gray)
  );

  // Ping-pong buffer: half h is u_pp(2h) for pixels 0 and 1, u_pp(2h+1) for pixels 2 and 3
  sram_2c_128x64 u_pp0 (
    .wclk  (clk_core),
    .we    (pp_write[0]),
    .waddr (pp_write_address),
    .wdata (pp_write_low),
    .rclk  (clk_mir),
    .re    (pp_read[0]),
    .raddr (pp_read_address),
    .rdata (pp_read_data[0])
  );

  sram_2c_128x64 u_pp1 (
    .wclk  (clk_core),
    .we    (pp_write[0]),
    .waddr (pp_write_address),
    .wdata (pp_write_high),
    .rclk  (clk_mir),
    .re    (pp_read[1]),
    .raddr (pp_read_address),
    .rdata (pp_read_data[1])
  );

  sram_2c_128x64 u_pp2 (
    .wclk  (clk_core),
    .we    (pp_write[1]),
    .waddr (pp_write_address),
    .wdata (pp_write_low),
    .rclk  (clk_mir),
    .re    (pp_read[2]),
    .raddr (pp_read_address),
    .rdata (pp_read_data[2])
  );

  sram_2c_128x64 u_pp3 (
    .wclk  (clk_core),
    .we    (pp_write[1]),
    .waddr (pp_write_address),
    .wdata (pp_write_high),
    .rclk  (clk_mir),
    .re    (pp_read[3]),
    .raddr (pp_read_address),
    .rdata (pp_read_data[3])
  );

endmodule
