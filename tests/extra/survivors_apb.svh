// Register access

localparam int A_ID         = 'h000;
localparam int A_CTRL       = 'h004;
localparam int A_STATUS     = 'h008;
localparam int A_IRQ_STATUS = 'h00C;
localparam int A_IRQ_ENABLE = 'h010;
localparam int A_COUNTS     = 'h014;
localparam int A_WIDTH      = 'h020;
localparam int A_HEIGHT     = 'h024;
localparam int A_LOOP       = 'h028;
localparam int A_INC_NOM    = 'h02C;
localparam int A_INC_MIN    = 'h030;
localparam int A_INC_MAX    = 'h034;

localparam int B_FRAMING = 0;
localparam int B_DROP    = 1;
localparam int B_MISS    = 2;
localparam int B_CUT     = 3;
localparam int B_DONE    = 4;

int apb_waits = 0;

// Run one transfer from the next clk_apb edge. The access phase waits up to
// wait_limit cycles for apb_pready, which covers an access held through a reset.
task automatic apb_access(input bit write, input int addr, input int wdata, output int rdata,
                          output bit err, input int wait_limit = 4);
  @(posedge clk_apb);
  #(DRIVE_SKEW);
  apb_psel = 1'b1;
  apb_penable = 1'b0;
  apb_pwrite = write;
  apb_paddr = 12'(addr);
  apb_pwdata = wdata;
  @(posedge clk_apb);
  #(DRIVE_SKEW);
  apb_penable = 1'b1;
  apb_waits = 0;
  forever begin
    @(posedge clk_apb);
    if (apb_pready === 1'b1)
      break;
    apb_waits++;
    if (apb_waits > wait_limit) begin
      fail($sformatf("APB access to 0x%03h got no apb_pready in %0d cycles", addr, wait_limit));
      break;
    end
  end
  rdata = apb_prdata;
  err = apb_pslverr;
  #(DRIVE_SKEW);
  apb_psel = 1'b0;
  apb_penable = 1'b0;
  apb_pwrite = 1'b0;
endtask

task automatic apb_write(int addr, int data, bit refused = 1'b0);
  int rdata;
  bit err;

  apb_access(1'b1, addr, data, rdata, err);
  if (err !== refused)
    fail($sformatf("write of 0x%08h to 0x%03h: apb_pslverr %b, expected %b", data, addr, err,
                   refused));
endtask

task automatic apb_read(int addr, output int data);
  bit err;

  apb_access(1'b0, addr, 0, data, err);
  if (err !== 1'b0)
    fail($sformatf("read of 0x%03h: apb_pslverr %b", addr, err));
endtask

task automatic apb_expect(int addr, int value, string what);
  int data;

  apb_read(addr, data);
  if (data !== value)
    fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, data, value));
endtask

// Wait until the core has taken the pending commit
task automatic wait_commit(realtime limit_ns = 5000.0);
  realtime start;
  int status;

  start = $realtime;
  do begin
    apb_read(A_STATUS, status);
    if ($realtime - start > limit_ns) begin
      fail($sformatf("commit still pending after %0.0f ns", limit_ns));
      break;
    end
  end while (status[0]);
  $display("[%0t] commit done", $time);
endtask

task automatic commit();
  apb_write(A_CTRL, 1);
  wait_commit();
endtask

// Bring every domain out of reset, with the given commit taken in the core's first cycles
task automatic bring_up(int width, int height, int loop_value, int inc_nom, int inc_min,
                        int inc_max);
  #(200.0);
  @(posedge clk_mir);
  #(0.3);
  rst_mir_n = 1'b1;
  @(posedge clk_act);
  #(1.0);
  rst_act_n = 1'b1;
  @(posedge clk_apb);
  #(1.0);
  rst_apb_n = 1'b1;
  apb_cycles(6);

`ifdef SFG_W256
  apb_expect(A_ID, 32'h5346_570D, "ID");
`else
  apb_expect(A_ID, 32'h5346_470D, "ID");
`endif
  apb_write(A_WIDTH, width);
  apb_write(A_HEIGHT, height);
  apb_write(A_LOOP, loop_value);
  apb_write(A_INC_NOM, inc_nom);
  apb_write(A_INC_MIN, inc_min);
  apb_write(A_INC_MAX, inc_max);
  apb_write(A_CTRL, 1);
  apb_expect(A_STATUS, 1, "STATUS while the core is in reset");

  @(posedge clk_core);
  #(0.3);
  rst_core_n = 1'b1;
  $display("[%0t] core reset released", $time);
  wait_commit();
endtask

// Read a field of COUNTS
task automatic read_count(int field, output int value);
  int counts;

  apb_read(A_COUNTS, counts);
  value = (counts >> (8 * field)) & 'hFF;
endtask
