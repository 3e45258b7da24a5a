// Subframe generator with wide line stores

module sfg_w256 #(
  parameter int NCOEF = 13
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_mir,
  input  logic         clk_apb,
  input  logic         clk_act,
  input  logic         rst_core_n,
  input  logic         rst_mir_n,
  input  logic         rst_apb_n,
  input  logic         rst_act_n,

  // frame input stream
  input  logic         fbi_valid,
  output logic         fbi_ready,
  input  logic [127:0] fbi_data,
  input  logic         fbi_sof,
  input  logic         fbi_eol,

  // subframe output stream
  output logic         fbo_valid,
  input  logic         fbo_ready,
  output logic [127:0] fbo_data,
  output logic [1:0]   fbo_sub,
  output logic         fbo_sof,
  output logic         fbo_eol,

  // readout fetch stream
  input  logic         fbr_valid,
  output logic         fbr_ready,
  input  logic [127:0] fbr_data,
  input  logic [1:0]   fbr_sub,
  input  logic         fbr_sof,
  input  logic         fbr_eol,

  // mirror output
  output logic         mir_valid,
  output logic [59:0]  mir_data,
  output logic         mir_sol,
  output logic         mir_sof,
  output logic [1:0]   mir_sub,

  // actuator samples
  input  logic         act_valid,
  input  logic [15:0]  act_pos,

  // register interface
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // reset synchronizers
  logic rst_core;
  logic rst_mir;
  logic rst_apb;
  logic rst_act;

  reset_sync u_rst_core (.clk(clk_core), .rst_n_pin(rst_core_n), .scan_mode(scan_mode), .rst(rst_core));
  reset_sync u_rst_mir  (.clk(clk_mir),  .rst_n_pin(rst_mir_n),  .scan_mode(scan_mode), .rst(rst_mir));
  reset_sync u_rst_apb  (.clk(clk_apb),  .rst_n_pin(rst_apb_n),  .scan_mode(scan_mode), .rst(rst_apb));
  reset_sync u_rst_act  (.clk(clk_act),  .rst_n_pin(rst_act_n),  .scan_mode(scan_mode), .rst(rst_act));

  // configuration shadows
  logic                    cfg_req;
  logic                    cfg_ack;
  logic [12:0]             cfg_width;
  logic [12:0]             cfg_height;
  logic                    cfg_loop_en;
  logic [3:0]              cfg_kp;
  logic [3:0]              cfg_ki;
  logic [31:0]             cfg_inc_nom;
  logic [31:0]             cfg_inc_min;
  logic [31:0]             cfg_inc_max;
  logic [4*3*NCOEF*12-1:0] cfg_coef;
  logic                    loop_load;
  logic                    frame_load;

  // status counts
  logic [7:0] cnt_fbi_err_gray;
  logic [7:0] cnt_drop_gray;
  logic [7:0] cnt_miss_gray;
  logic [7:0] cnt_cut_gray;

  // line-store controls
  logic         ls_read_next;
  logic         ls_write_next;
  logic         ls0_write_next;
  logic         ls_capture_next;
  logic [8:0]   ls_address_next;
  logic [239:0] ls0_write_word;
  logic [29:0]  live_pixel;
  logic [239:0] ls0_word;
  logic [239:0] ls1_word;
  logic [239:0] ls2_word;
  logic [239:0] ls3_word;

  // window controls
  logic       advance;
  logic [2:0] phase;
  logic       words_row2;
  logic       words_row3;
  logic       words_flush;
  logic       centre_valid;
  logic       centre_col_first;
  logic       centre_col_second;
  logic       centre_col_second_last;
  logic       centre_col_last;
  logic       centre_odd_col;
  logic       centre_odd_row;
  logic       centre_first_group;
  logic       centre_last_group;
  logic       centre_top;
  logic       centre_bottom;
  logic       centre_frame_last;

  // taps
  logic [12:0][29:0] taps;
  logic              tap_valid;
  logic              tap_odd_row;
  logic              tap_first_group;
  logic              tap_last_group;
  logic              tap_top;
  logic              tap_bottom;
  logic              tap_frame_last;

  // filtered pixels
  logic        px_valid;
  logic [29:0] px_data;
  logic        px_odd_row;
  logic        px_first_group;
  logic        px_last_group;
  logic        px_top;
  logic        px_bottom;
  logic        px_frame_last;
  logic        pk_room;

  // start tokens
  logic       tok_toggle;
  logic [1:0] tok_index;
  logic       tok_pulse;
  logic [1:0] next_index;

  // line-store writer
  lsw_w256 u_lsw (
    .clk                    (clk_core),
    .rst                    (rst_core),
    .scan_en                (scan_en),
    .fbi_valid              (fbi_valid),
    .fbi_ready              (fbi_ready),
    .fbi_data               (fbi_data),
    .fbi_sof                (fbi_sof),
    .fbi_eol                (fbi_eol),
    .cfg_req                (cfg_req),
    .cfg_width              (cfg_width),
    .cfg_height             (cfg_height),
    .cfg_ack                (cfg_ack),
    .loop_load              (loop_load),
    .frame_load             (frame_load),
    .pk_room                (pk_room),
    .px_valid               (px_valid),
    .px_frame_last          (px_frame_last),
    .ls_read_next           (ls_read_next),
    .ls_write_next          (ls_write_next),
    .ls0_write_next         (ls0_write_next),
    .ls_capture_next        (ls_capture_next),
    .ls_address_next        (ls_address_next),
    .ls0_write_word         (ls0_write_word),
    .live_pixel             (live_pixel),
    .advance                (advance),
    .phase                  (phase),
    .words_row2             (words_row2),
    .words_row3             (words_row3),
    .words_flush            (words_flush),
    .centre_valid           (centre_valid),
    .centre_col_first       (centre_col_first),
    .centre_col_second      (centre_col_second),
    .centre_col_second_last (centre_col_second_last),
    .centre_col_last        (centre_col_last),
    .centre_odd_col         (centre_odd_col),
    .centre_odd_row         (centre_odd_row),
    .centre_first_group     (centre_first_group),
    .centre_last_group      (centre_last_group),
    .centre_top             (centre_top),
    .centre_bottom          (centre_bottom),
    .centre_frame_last      (centre_frame_last),
    .cnt_fbi_err_gray       (cnt_fbi_err_gray)
  );

  // line stores, each rewriting the word that the one before it read
  line_store_w256 u_ls0 (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .read_next    (ls_read_next),
    .write_next   (ls0_write_next),
    .capture_next (ls_capture_next),
    .address_next (ls_address_next),
    .write_word   (ls0_write_word),
    .word         (ls0_word)
  );

  line_store_w256 u_ls1 (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .read_next    (ls_read_next),
    .write_next   (ls_write_next),
    .capture_next (ls_capture_next),
    .address_next (ls_address_next),
    .write_word   (ls0_word),
    .word         (ls1_word)
  );

  line_store_w256 u_ls2 (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .read_next    (ls_read_next),
    .write_next   (ls_write_next),
    .capture_next (ls_capture_next),
    .address_next (ls_address_next),
    .write_word   (ls1_word),
    .word         (ls2_word)
  );

  line_store_w256 u_ls3 (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .read_next    (ls_read_next),
    .write_next   (ls_write_next),
    .capture_next (ls_capture_next),
    .address_next (ls_address_next),
    .write_word   (ls2_word),
    .word         (ls3_word)
  );

  // window
  window_w256 u_window (
    .clk                    (clk_core),
    .rst                    (rst_core),
    .scan_en                (scan_en),
    .advance                (advance),
    .phase                  (phase),
    .live_pixel             (live_pixel),
    .ls0_word               (ls0_word),
    .ls1_word               (ls1_word),
    .ls2_word               (ls2_word),
    .ls3_word               (ls3_word),
    .words_row2             (words_row2),
    .words_row3             (words_row3),
    .words_flush            (words_flush),
    .centre_valid           (centre_valid),
    .centre_col_first       (centre_col_first),
    .centre_col_second      (centre_col_second),
    .centre_col_second_last (centre_col_second_last),
    .centre_col_last        (centre_col_last),
    .centre_odd_row         (centre_odd_row),
    .centre_first_group     (centre_first_group),
    .centre_last_group      (centre_last_group),
    .centre_top             (centre_top),
    .centre_bottom          (centre_bottom),
    .centre_frame_last      (centre_frame_last),
    .taps                   (taps),
    .tap_valid              (tap_valid),
    .tap_odd_row            (tap_odd_row),
    .tap_first_group        (tap_first_group),
    .tap_last_group         (tap_last_group),
    .tap_top                (tap_top),
    .tap_bottom             (tap_bottom),
    .tap_frame_last         (tap_frame_last)
  );

  // filter
  filter #(
    .NCOEF (NCOEF)
  ) u_filter (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .frame_load      (frame_load),
    .cfg_coef        (cfg_coef),
    .centre_phase    ({centre_odd_row, centre_odd_col}),
    .taps            (taps),
    .tap_valid       (tap_valid),
    .tap_odd_row     (tap_odd_row),
    .tap_first_group (tap_first_group),
    .tap_last_group  (tap_last_group),
    .tap_top         (tap_top),
    .tap_bottom      (tap_bottom),
    .tap_frame_last  (tap_frame_last),
    .px_valid        (px_valid),
    .px_data         (px_data),
    .px_odd_row      (px_odd_row),
    .px_first_group  (px_first_group),
    .px_last_group   (px_last_group),
    .px_top          (px_top),
    .px_bottom       (px_bottom),
    .px_frame_last   (px_frame_last)
  );

  // packer
  packer #(
    .INFLIGHT (front_pkg::INFLIGHT)
  ) u_packer (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .scan_en        (scan_en),
    .px_valid       (px_valid),
    .px_data        (px_data),
    .px_odd_row     (px_odd_row),
    .px_first_group (px_first_group),
    .px_last_group  (px_last_group),
    .px_top         (px_top),
    .px_bottom      (px_bottom),
    .pk_room        (pk_room),
    .fbo_valid      (fbo_valid),
    .fbo_ready      (fbo_ready),
    .fbo_data       (fbo_data),
    .fbo_sub        (fbo_sub),
    .fbo_sof        (fbo_sof),
    .fbo_eol        (fbo_eol)
  );

  // readout
  readout u_readout (
    .clk_core      (clk_core),
    .clk_mir       (clk_mir),
    .rst_core      (rst_core),
    .rst_mir       (rst_mir),
    .scan_en       (scan_en),
    .fbr_valid     (fbr_valid),
    .fbr_ready     (fbr_ready),
    .fbr_data      (fbr_data[120:0]),
    .fbr_sub       (fbr_sub),
    .fbr_sof       (fbr_sof),
    .fbr_eol       (fbr_eol),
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

  // timing generator
  timing_gen u_timing (
    .clk_act     (clk_act),
    .rst_act     (rst_act),
    .act_valid   (act_valid),
    .act_pos     (act_pos),
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .scan_en     (scan_en),
    .loop_load   (loop_load),
    .cfg_loop_en (cfg_loop_en),
    .cfg_kp      (cfg_kp),
    .cfg_ki      (cfg_ki),
    .cfg_inc_nom (cfg_inc_nom),
    .cfg_inc_min (cfg_inc_min),
    .cfg_inc_max (cfg_inc_max),
    .tok_toggle  (tok_toggle),
    .tok_index   (tok_index),
    .tok_pulse   (tok_pulse),
    .next_index  (next_index)
  );

  // register file
  // The identification register tells the derivative from sfg
  apb_regs #(
    .NCOEF   (NCOEF),
    .ID_PART (24'h534657)
  ) u_apb (
    .clk_apb          (clk_apb),
    .rst_apb          (rst_apb),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_loop_en      (cfg_loop_en),
    .cfg_kp           (cfg_kp),
    .cfg_ki           (cfg_ki),
    .cfg_inc_nom      (cfg_inc_nom),
    .cfg_inc_min      (cfg_inc_min),
    .cfg_inc_max      (cfg_inc_max),
    .cfg_coef         (cfg_coef),
    .cnt_fbi_err_gray (cnt_fbi_err_gray),
    .cnt_drop_gray    (cnt_drop_gray),
    .cnt_miss_gray    (cnt_miss_gray),
    .cnt_cut_gray     (cnt_cut_gray),
    .rst_core         (rst_core),
    .rst_mir          (rst_mir)
  );

  // scan outputs are driven by the stitched chains after placement
  assign scan_out = '0;

endmodule
