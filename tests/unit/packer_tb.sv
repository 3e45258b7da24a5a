// Packer unit testbench

`timescale 1ns / 1ps

module packer_tb;

  logic done_short;
  logic done_long;
  int   errors_short;
  int   errors_long;

  // Run the front end's own depth and the deepest that eight beats allow
  packer_harness #(
    .INFLIGHT (5),
    .NAME     ("inflight 5")
  ) u_short (
    .done   (done_short),
    .errors (errors_short)
  );

  packer_harness #(
    .INFLIGHT (23),
    .NAME     ("inflight 23")
  ) u_long (
    .done   (done_long),
    .errors (errors_long)
  );

  initial begin
    fork
      wait (done_short && done_long);
      #5ms;
    join_any
    if (!(done_short && done_long))
      $display("FAIL: packer watchdog expired");
    else if (errors_short + errors_long != 0)
      $display("FAIL: packer, %0d errors", errors_short + errors_long);
    else
      $display("PASS: packer");
    $finish;
  end

endmodule
