// Register access and resets

localparam int ADDR_ID         = 'h000;
localparam int ADDR_CTRL       = 'h004;
localparam int ADDR_STATUS     = 'h008;
localparam int ADDR_IRQ_STATUS = 'h00C;
localparam int ADDR_WIDTH      = 'h020;
localparam int ADDR_HEIGHT     = 'h024;
localparam int ADDR_LOOP       = 'h028;
localparam int ADDR_INC_NOM    = 'h02C;
localparam int ADDR_INC_MIN    = 'h030;
localparam int ADDR_INC_MAX    = 'h034;
localparam int ADDR_COEF       = 'h100;

localparam int COMMIT_DONE = 4;

int      ncoef = 13;
realtime commit_write_time = 0.0;
realtime commit_done_time = 0.0;

task automatic apb_access(input bit write, input int addr, input int wdata,
                          output int rdata, output bit err);
  int waits;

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
  waits = 0;
  do begin
    @(posedge clk_apb);
    waits++;
  end while (apb_pready !== 1'b1 && waits < 16);
  if (apb_pready !== 1'b1)
    abort($sformatf("APB access to 0x%03h got no apb_pready", addr));
  rdata = apb_prdata;
  err = apb_pslverr;
  #(DRIVE_SKEW);
  apb_psel = 1'b0;
  apb_penable = 1'b0;
  apb_pwrite = 1'b0;
endtask

task automatic write_reg(int addr, int data, bit refused = 1'b0);
  int rdata;
  bit err;

  apb_access(1'b1, addr, data, rdata, err);
  if (err !== refused)
    fail($sformatf("write of 0x%08h to 0x%03h: apb_pslverr %0d, expected %0d", data, addr, err,
                   refused));
endtask

task automatic read_reg(int addr, output int data);
  bit err;

  apb_access(1'b0, addr, 0, data, err);
  if (err !== 1'b0)
    fail($sformatf("read of 0x%03h got apb_pslverr", addr));
endtask

task automatic check_reg(int addr, int want);
  int data;

  read_reg(addr, data);
  if (data !== want)
    fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", addr, data, want));
endtask

// Write COMMIT and return without waiting
task automatic commit_start();
  write_reg(ADDR_CTRL, 1);
  commit_write_time = $realtime;
endtask

// Poll IRQ_STATUS for COMMIT_DONE, then clear it
task automatic commit_wait(realtime limit_ns);
  realtime deadline;
  int status;

  deadline = $realtime + limit_ns;
  do begin
    read_reg(ADDR_IRQ_STATUS, status);
  end while (!status[COMMIT_DONE] && $realtime < deadline);
  if (!status[COMMIT_DONE])
    abort($sformatf("COMMIT_DONE not set within %0.0f ns of the commit", limit_ns));
  commit_done_time = $realtime;
  write_reg(ADDR_IRQ_STATUS, 1 << COMMIT_DONE);
  check_reg(ADDR_STATUS, 0);
endtask

task automatic commit(realtime limit_ns = 4000.0);
  commit_start();
  commit_wait(limit_ns);
endtask

// Identification of the level under test
`ifdef SFG_W256
localparam int ID_PREFIX = 'h53465700;
`else
localparam int ID_PREFIX = 'h53464700;
`endif

task automatic read_id();
  int id;

  read_reg(ADDR_ID, id);
  ncoef = id & 'hFF;
  if ((id & 'hFFFFFF00) != ID_PREFIX || ncoef < 7 || ncoef > 13)
    abort($sformatf("ID reads 0x%08h", id));
endtask

task automatic write_loop(bit loop_en, int kp, int ki, int inc_nom, int inc_min, int inc_max);
  write_reg(ADDR_LOOP, (ki << 16) | (kp << 8) | int'(loop_en));
  write_reg(ADDR_INC_NOM, inc_nom);
  write_reg(ADDR_INC_MIN, inc_min);
  write_reg(ADDR_INC_MAX, inc_max);
endtask

// Release every reset after the longest minimum low time
task automatic power_up();
  #(6.0 * act_period);
  rst_core_n = 1'b1;
  rst_mir_n = 1'b1;
  rst_apb_n = 1'b1;
  rst_act_n = 1'b1;
  core_release_time = $realtime;
  core_cycles(8);
  core_drive = 1'b1;
  core_judge = 1'b1;
  mir_judge = 1'b1;
  repeat (6) @(posedge clk_apb);
endtask
