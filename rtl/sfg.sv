// Subframe generator top level

module sfg #(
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

  // scan outputs are driven by the stitched chains after placement
  assign scan_out = '0;

endmodule
