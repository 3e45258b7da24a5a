// Register access, register model and status model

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
localparam int A_COEF       = 'h100;

localparam int B_FRAMING = 0;
localparam int B_DROP    = 1;
localparam int B_MISS    = 2;
localparam int B_CUT     = 3;
localparam int B_DONE    = 4;
localparam int B_REFUSED = 5;

sfg_config shadow = new();
sfg_config commit_cfg = null;
bit        commit_outstanding = 1'b0;
int        irq_enable_model = 0;
bit        refused_model = 1'b0;
int        apb_accesses = 0;

// Status model
int      exp_count[4] = '{0, 0, 0, 0};
int      exp_extra[4] = '{0, 0, 0, 0};
realtime last_event[5] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9, -1.0e9};
realtime last_may[5] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9, -1.0e9};
realtime last_clear[5] = '{0.0, 0.0, 0.0, 0.0, 0.0};
realtime last_any_event = 0.0;

// COMMIT_DONE is set once for each commit. The ports show a set as bit 4 of an IRQ_STATUS
// read, or as a rise of apb_irq with only that bit enabled, once the bit has been cleared.
int      done_left = 0;
bit      done_clear = 1'b1;
realtime irq_enable_time = 0.0;

function automatic realtime settle_time();
  return 6.0 * apb_period + 8.0 * mir_period;
endfunction

function automatic void count_event(int field);
  exp_count[field] = (exp_count[field] + 1) % 256;
  last_event[field] = $realtime;
  last_any_event = $realtime;
endfunction

// Count an event that may or may not happen
function automatic void count_may(int field);
  exp_extra[field]++;
  last_may[field] = $realtime;
  last_any_event = $realtime;
endfunction

function automatic void count_reset(int field);
  exp_count[field] = 0;
  exp_extra[field] = 0;
  last_any_event = $realtime;
endfunction

function automatic bit irq_must(int b);
  return (last_event[b] > last_clear[b]) && ($realtime > last_event[b] + settle_time());
endfunction

function automatic bit irq_may(int b);
  realtime latest;
  latest = (last_event[b] > last_may[b]) ? last_event[b] : last_may[b];
  if (b == B_DONE && commit_outstanding)
    return 1'b1;
  return latest > last_clear[b] - settle_time();
endfunction

// Count a set of COMMIT_DONE that the ports show
function automatic void done_seen(string how);
  if (!done_clear)
    return;
  done_clear = 1'b0;
  if (done_left == 0)
    fail($sformatf("COMMIT_DONE set again for one commit (%s)", how));
  else
    done_left--;
endfunction

function automatic int irq_must_vector();
  int v;
  v = int'(refused_model) << B_REFUSED;
  for (int b = 0; b < 5; b++)
    if (irq_must(b))
      v |= 1 << b;
  return v;
endfunction

function automatic int irq_may_vector();
  int v;
  v = int'(refused_model) << B_REFUSED;
  for (int b = 0; b < 5; b++)
    if (irq_may(b) || irq_must(b))
      v |= 1 << b;
  return v;
endfunction

// APB requester
bit          apb_request = 1'b0;
bit          apb_after_ready = 1'b0;
bit          apb_done = 1'b0;
bit          apb_req_write = 1'b0;
int          apb_req_addr = 0;
int          apb_req_wdata = 0;
int          apb_rsp_data = 0;
bit          apb_rsp_err = 1'b0;
int          apb_rsp_waits = 0;
int          apb_phase_state = 0;

// Transfer that follows the current one with no idle cycle
bit          apb_chained = 1'b0;
bit          apb_next_write = 1'b0;
int          apb_next_addr = 0;
int          apb_next_wdata = 0;

always @(posedge clk_apb) begin
  case (apb_phase_state)
    0:
      if (apb_request && !apb_done && (!apb_after_ready || apb_pready === 1'b1)) begin
        apb_psel <= #(DRIVE_SKEW) 1'b1;
        apb_penable <= #(DRIVE_SKEW) 1'b0;
        apb_pwrite <= #(DRIVE_SKEW) apb_req_write;
        apb_paddr <= #(DRIVE_SKEW) 12'(apb_req_addr);
        apb_pwdata <= #(DRIVE_SKEW) apb_req_wdata;
        apb_phase_state = 1;
      end
    1: begin
      apb_penable <= #(DRIVE_SKEW) 1'b1;
      apb_rsp_waits = 0;
      apb_phase_state = 2;
    end
    default:
      if (apb_pready === 1'b1 || apb_rsp_waits >= 40) begin
        apb_rsp_data = apb_prdata;
        apb_rsp_err = apb_pslverr;
        apb_penable <= #(DRIVE_SKEW) 1'b0;
        if (apb_chained) begin
          apb_chained = 1'b0;
          apb_req_write = apb_next_write;
          apb_req_addr = apb_next_addr;
          apb_req_wdata = apb_next_wdata;
          apb_pwrite <= #(DRIVE_SKEW) apb_next_write;
          apb_paddr <= #(DRIVE_SKEW) 12'(apb_next_addr);
          apb_pwdata <= #(DRIVE_SKEW) apb_next_wdata;
          apb_phase_state = 1;
        end else begin
          apb_psel <= #(DRIVE_SKEW) 1'b0;
          apb_pwrite <= #(DRIVE_SKEW) 1'b0;
          apb_phase_state = 0;
        end
        apb_done = 1'b1;
      end else begin
        apb_rsp_waits++;
      end
  endcase
end

// Run one APB transfer
task automatic svc_access(input bit write, input int addr, input int wdata,
                          output int rdata, output bit err, input bit after_ready);
  apb_req_write = write;
  apb_req_addr = addr;
  apb_req_wdata = wdata;
  apb_after_ready = after_ready;
  apb_done = 1'b0;
  apb_request = 1'b1;
  wait (apb_done);
  apb_request = 1'b0;
  apb_done = 1'b0;
  rdata = apb_rsp_data;
  err = apb_rsp_err;
  if (apb_rsp_waits >= 40)
    fail($sformatf("APB access to 0x%03h got no apb_pready", addr));
  else if (apb_rsp_waits > 0 && rst_pin[APB] && $realtime > rst_rise_time[APB] + 8.0 * apb_period)
    fail($sformatf("APB access to 0x%03h took %0d wait cycles outside reset", addr, apb_rsp_waits));
  apb_accesses++;
endtask

// Take the second transfer of a chained pair
task automatic svc_follow(output int rdata, output bit err);
  wait (apb_done);
  apb_done = 1'b0;
  rdata = apb_rsp_data;
  err = apb_rsp_err;
  if (apb_rsp_waits >= 40)
    fail($sformatf("APB access to 0x%03h got no apb_pready", apb_req_addr));
  else if (apb_rsp_waits > 0 && rst_pin[APB] && $realtime > rst_rise_time[APB] + 8.0 * apb_period)
    fail($sformatf("APB access to 0x%03h right after another took %0d wait cycles outside reset",
                   apb_req_addr, apb_rsp_waits));
  apb_accesses++;
endtask

// Update the register model
function automatic void apb_model_write(int addr, int data);
  int a;
  int n;

  a = addr & 'hFFC;
  case (a)
    A_CTRL:
      if (data[0]) begin
        commit_outstanding = 1'b1;
        commit_cfg = shadow.copy();
        last_may[B_DONE] = $realtime;
        done_left = 1;
      end
    A_IRQ_STATUS: begin
      for (int b = 0; b < 5; b++)
        if (data[b])
          last_clear[b] = $realtime;
      if (data[B_DONE])
        done_clear = 1'b1;
      if (data[B_REFUSED])
        refused_model = 1'b0;
    end
    A_IRQ_ENABLE: begin
      irq_enable_model = data & 'h3F;
      irq_enable_time = $realtime;
    end
    A_WIDTH:      shadow.width = data & 'h1FFF;
    A_HEIGHT:     shadow.height = data & 'h1FFF;
    A_LOOP: begin
      shadow.loop_en = data[0];
      shadow.kp = (data >> 8) & 15;
      shadow.ki = (data >> 16) & 15;
    end
    A_INC_NOM:    shadow.inc_nom = longint'(unsigned'(data));
    A_INC_MIN:    shadow.inc_min = longint'(unsigned'(data));
    A_INC_MAX:    shadow.inc_max = longint'(unsigned'(data));
    default:
      if (a >= A_COEF) begin
        n = (a - A_COEF) / 4;
        shadow.coef[(n / 16) / 3][(n / 16) % 3][n % 16] = int'(signed'(data[11:0]));
      end
  endcase
endfunction

// Follow a completed write. One that completes after the APB reset pin falls is undone
// when the domain enters reset.
function automatic void apb_model_written(int addr, int data, bit refused);
  if (!rst_pin[APB])
    return;
  if (refused)
    refused_model = 1'b1;
  else
    apb_model_write(addr, data);
endfunction

// Addresses missing from the register map
function automatic bit address_unlisted(int addr);
  int a;
  int n;

  a = addr & 'hFFC;
  if (a < A_COEF)
    return !(a inside {A_ID, A_CTRL, A_STATUS, A_IRQ_STATUS, A_IRQ_ENABLE, A_COUNTS, A_WIDTH,
                       A_HEIGHT, A_LOOP, A_INC_NOM, A_INC_MIN, A_INC_MAX});
  n = (a - A_COEF) / 4;
  return n >= 16 * 12 || (n % 16) >= reference::ncoef;
endfunction

// Predict apb_pslverr of a write
function automatic bit write_refused(int addr, int data);
  int a;
  int n;
  int geometry;

  a = addr & 'hFFC;
  geometry = data & 'h1FFF;
  case (a)
    A_ID, A_STATUS, A_COUNTS:
      return 1'b1;
    A_CTRL:
      return data[0] && commit_outstanding;
    A_IRQ_STATUS, A_IRQ_ENABLE:
      return 1'b0;
    A_WIDTH:
      return commit_outstanding || geometry < 16 || geometry > 4096 || (geometry % 8) != 0;
    A_HEIGHT:
      return commit_outstanding || geometry < 4 || geometry > 4094 || (geometry % 2) != 0;
    A_INC_MIN:
      return commit_outstanding || data == 0;
    A_LOOP, A_INC_NOM, A_INC_MAX:
      return commit_outstanding;
    default: begin
      if (a < A_COEF)
        return 1'b1;
      n = (a - A_COEF) / 4;
      if (n >= 16 * 12 || (n % 16) >= reference::ncoef)
        return 1'b1;
      return commit_outstanding;
    end
  endcase
endfunction

// Write and check apb_pslverr
task automatic svc_write(input int addr, input int data);
  int rdata;
  bit err;
  bit refused;

  refused = write_refused(addr, data);
  svc_access(1'b1, addr, data, rdata, err, 1'b0);
  if (err !== refused)
    fail($sformatf("write 0x%08h to 0x%03h: apb_pslverr %b, expected %b", data, addr, err, refused));
  apb_model_written(addr, data, refused);
endtask

// Check a read against the model. Skip the data of one that completes after the APB
// reset pin falls, since it shows the registers before the reset.
function automatic void svc_check_read(int addr, int data, bit err, string where);
  int a;
  bit unlisted;

  a = addr & 'hFFC;
  unlisted = address_unlisted(addr);
  if (err !== unlisted)
    fail($sformatf("%s: read of 0x%03h got apb_pslverr %b, expected %b", where, addr, err,
                   unlisted));
  if (!rst_pin[APB])
    return;
  if (unlisted && data !== 0)
    fail($sformatf("%s: read of unlisted 0x%03h returned 0x%08h", where, addr, data));
  if (a == A_IRQ_STATUS && (data[B_REFUSED] !== refused_model || (data & ~'h3F) != 0))
    fail($sformatf("%s: IRQ_STATUS 0x%08h, WRITE_REFUSED expected %b", where, data,
                   refused_model));
  if (a == A_IRQ_ENABLE && data !== irq_enable_model)
    fail($sformatf("%s: IRQ_ENABLE 0x%08h, expected 0x%02h", where, data, irq_enable_model));
endfunction

task automatic svc_read(input int addr, output int data);
  bit err;

  svc_access(1'b0, addr, 0, data, err, 1'b0);
  if (err !== 1'b0)
    fail($sformatf("read of 0x%03h: apb_pslverr %b", addr, err));
endtask

function automatic int coef_address(int p, int c, int j);
  return A_COEF + 4 * (16 * (3 * p + c) + j);
endfunction

function automatic int loop_word(sfg_config c);
  return int'(c.loop_en) | (c.kp << 8) | (c.ki << 16);
endfunction

// Write changed shadow registers
task automatic svc_shadows(sfg_config c, bit all_words);
  int addr[$];
  int value[$];

  if (all_words || c.width != shadow.width) begin
    addr.push_back(A_WIDTH);
    value.push_back(c.width);
  end
  if (all_words || c.height != shadow.height) begin
    addr.push_back(A_HEIGHT);
    value.push_back(c.height);
  end
  if (all_words || loop_word(c) != loop_word(shadow)) begin
    addr.push_back(A_LOOP);
    value.push_back(loop_word(c));
  end
  if (all_words || c.inc_nom != shadow.inc_nom) begin
    addr.push_back(A_INC_NOM);
    value.push_back(int'(c.inc_nom));
  end
  if (all_words || c.inc_min != shadow.inc_min) begin
    addr.push_back(A_INC_MIN);
    value.push_back(int'(c.inc_min));
  end
  if (all_words || c.inc_max != shadow.inc_max) begin
    addr.push_back(A_INC_MAX);
    value.push_back(int'(c.inc_max));
  end
  for (int p = 0; p < 4; p++)
    for (int colour = 0; colour < 3; colour++)
      for (int j = 0; j < reference::ncoef; j++)
        if (all_words || c.coef[p][colour][j] != shadow.coef[p][colour][j]) begin
          addr.push_back(coef_address(p, colour, j));
          value.push_back(c.coef[p][colour][j]);
        end
  foreach (addr[i])
    svc_write(addr[i], value[i]);
endtask

// Poll STATUS until the commit is done
task automatic svc_commit_wait(input realtime limit_ns);
  int data;
  realtime start;

  start = $realtime;
  forever begin
    svc_read(A_STATUS, data);
    if (data[0] == 1'b0)
      break;
    if ($realtime - start > limit_ns) begin
      fail($sformatf("commit still pending after %0.0f ns", limit_ns));
      break;
    end
    repeat (8) @(posedge clk_apb);
  end
  // Take the set of COMMIT_DONE as seen, since the commit has completed
  if (commit_outstanding) begin
    commit_outstanding = 1'b0;
    last_event[B_DONE] = $realtime - settle_time() - 1.0;
    last_any_event = $realtime;
    if (done_left > 0) begin
      done_left = 0;
      done_clear = 1'b0;
    end
  end
endtask

// Compare COUNTS and IRQ_STATUS once quiet
task automatic svc_status(input string where, input bit clear);
  int counts;
  int status;
  int seen;
  int must;
  int may;

  forever begin
    realtime asked;
    while ($realtime < last_any_event + settle_time())
      @(posedge clk_apb);
    asked = $realtime;
    svc_read(A_COUNTS, counts);
    if (last_any_event < asked)
      break;
  end
  for (int field = 0; field < 4; field++) begin
    seen = (counts >> (8 * field)) & 255;
    if (((seen - exp_count[field] + 256) % 256) > exp_extra[field])
      fail($sformatf("%s: COUNTS field %0d is %0d, expected %0d (+%0d)", where, field, seen,
                     exp_count[field], exp_extra[field]));
    exp_count[field] = seen;
    exp_extra[field] = 0;
  end
  svc_read(A_IRQ_STATUS, status);
  if (status[B_DONE])
    done_seen($sformatf("IRQ_STATUS 0x%02h at %s", status, where));
  must = irq_must_vector();
  may = irq_may_vector();
  if ((status & must) != must || (status & ~may) != 0 || (status & ~'h3F) != 0)
    fail($sformatf("%s: IRQ_STATUS 0x%02h, bits 0x%02h must and 0x%02h may be set", where, status,
                   must, may));
  $display("[%0t] %s: COUNTS 0x%08h IRQ_STATUS 0x%02h", $time, where, counts, status);
  if (clear && status != 0)
    svc_write(A_IRQ_STATUS, status);
endtask

// Run every register operation in one process, so that the simulator builds its code
// once instead of once for each call in the test sequences
localparam int OP_WRITE       = 0;
localparam int OP_READ        = 1;
localparam int OP_EXPECT      = 2;
localparam int OP_UNLISTED    = 3;
localparam int OP_FIRST_READ  = 4;
localparam int OP_STATUS      = 5;
localparam int OP_COMMIT_WAIT = 6;
localparam int OP_SHADOWS     = 7;
localparam int OP_COMMIT      = 8;
localparam int OP_RAW_WRITE   = 9;
localparam int OP_EARLY_READ  = 10;
localparam int OP_PAIR        = 11;
localparam int OP_IRQ_CHECK   = 12;

bit        svc_request = 1'b0;
bit        svc_done = 1'b0;
int        svc_op = 0;
int        svc_addr = 0;
int        svc_data = 0;
int        svc_result = 0;
bit        svc_flag = 1'b0;
string     svc_text = "";
realtime   svc_limit = 0.0;
sfg_config svc_cfg = null;
bit        pair_write[2] = '{1'b0, 1'b0};
int        pair_addr[2] = '{0, 0};
int        pair_data[2] = '{0, 0};

// Run two transfers back to back, the second with its setup phase in the cycle after the
// first completes, and check each as it completes
task automatic svc_pair();
  realtime first_time;
  int rdata;
  bit err;
  bit refused;

  apb_next_write = pair_write[1];
  apb_next_addr = pair_addr[1];
  apb_next_wdata = pair_data[1];
  apb_chained = 1'b1;
  for (int i = 0; i < 2; i++) begin
    if (pair_write[i])
      refused = write_refused(pair_addr[i], pair_data[i]);
    if (i == 0) begin
      svc_access(pair_write[0], pair_addr[0], pair_data[0], rdata, err, 1'b0);
      first_time = $realtime;
    end else begin
      svc_follow(rdata, err);
      if ($realtime - first_time > 2.5 * apb_period && rst_pin[APB] &&
          first_time > rst_rise_time[APB] + 8.0 * apb_period)
        fail($sformatf("bench error: %s completed %0.1f ns after the first access", svc_text,
                       $realtime - first_time));
    end
    if (!pair_write[i]) begin
      svc_check_read(pair_addr[i], rdata, err, svc_text);
    end else begin
      if (err !== refused)
        fail($sformatf("%s: write 0x%08h to 0x%03h got apb_pslverr %b, expected %b", svc_text,
                       pair_data[i], pair_addr[i], err, refused));
      apb_model_written(pair_addr[i], pair_data[i], refused);
    end
  end
endtask

initial begin : register_service
  int data;
  bit err;

  forever begin
    wait (svc_request && !svc_done);
    case (svc_op)
      OP_WRITE:
        svc_write(svc_addr, svc_data);
      OP_READ:
        svc_read(svc_addr, svc_result);
      OP_EXPECT: begin
        svc_read(svc_addr, data);
        if (data !== svc_data)
          fail($sformatf("%s (0x%03h): read 0x%08h, expected 0x%08h", svc_text, svc_addr, data,
                         svc_data));
      end
      OP_UNLISTED: begin
        svc_access(1'b0, svc_addr, 0, data, err, 1'b0);
        if (err !== 1'b1 || data !== 0)
          fail($sformatf("read of unlisted 0x%03h: apb_pslverr %b, data 0x%08h", svc_addr, err,
                         data));
        svc_write(svc_addr, 32'hFFFF_FFFF);
      end
      // Start the setup phase at once, which may fall in the last cycle of an APB reset
      OP_EARLY_READ: begin
        svc_access(1'b0, svc_addr, 0, svc_result, err, 1'b0);
        if (err !== 1'b0 || svc_result !== svc_data)
          fail($sformatf("%s (0x%03h): read 0x%08h with apb_pslverr %b, expected 0x%08h", svc_text,
                         svc_addr, svc_result, err, svc_data));
      end
      OP_FIRST_READ: begin
        svc_access(1'b0, svc_addr, 0, svc_result, err, 1'b1);
        if (err !== 1'b0 || apb_rsp_waits != 0)
          fail($sformatf("first access after APB reset: apb_pslverr %b, %0d wait cycles", err,
                         apb_rsp_waits));
      end
      OP_STATUS:
        svc_status(svc_text, svc_flag);
      OP_PAIR:
        svc_pair();
      OP_IRQ_CHECK: begin
        svc_access(1'b0, A_IRQ_STATUS, 0, data, err, 1'b0);
        svc_check_read(A_IRQ_STATUS, data, err, svc_text);
        svc_access(1'b0, A_IRQ_ENABLE, 0, data, err, 1'b0);
        svc_check_read(A_IRQ_ENABLE, data, err, svc_text);
      end
      OP_COMMIT_WAIT:
        svc_commit_wait(svc_limit);
      OP_SHADOWS:
        svc_shadows(svc_cfg, svc_flag);
      OP_COMMIT: begin
        if (commit_outstanding)
          fail("bench error: commit requested while one is outstanding");
        svc_write(A_CTRL, 1);
      end
      default: begin
        svc_access(1'b1, svc_addr, svc_data, data, err, 1'b0);
        svc_result = int'(err);
        apb_model_written(svc_addr, svc_data, err);
      end
    endcase
    svc_done = 1'b1;
  end
end

task automatic register_op(int op, int addr = 0, int data = 0, string text = "");
  svc_op = op;
  svc_addr = addr;
  svc_data = data;
  svc_text = text;
  svc_done = 1'b0;
  svc_request = 1'b1;
  wait (svc_done);
  svc_request = 1'b0;
  svc_done = 1'b0;
endtask

task automatic apb_write(input int addr, input int data);
  register_op(OP_WRITE, addr, data);
endtask

task automatic apb_read(input int addr, output int data);
  register_op(OP_READ, addr);
  data = svc_result;
endtask

task automatic apb_expect(input int addr, input int expected, input string what);
  register_op(OP_EXPECT, addr, expected, what);
endtask

task automatic apb_expect_unlisted(input int addr);
  register_op(OP_UNLISTED, addr);
endtask

task automatic apb_first_read(input int addr, output int data);
  register_op(OP_FIRST_READ, addr);
  data = svc_result;
endtask

task automatic check_status(input string where, input bit clear = 1'b1);
  svc_flag = clear;
  register_op(OP_STATUS, 0, 0, where);
endtask

task automatic wait_commit_done(input realtime limit_ns);
  svc_limit = limit_ns;
  register_op(OP_COMMIT_WAIT);
endtask

task automatic write_shadows(sfg_config c, input bit all_words = 1'b0);
  svc_cfg = c;
  svc_flag = all_words;
  register_op(OP_SHADOWS);
endtask

task automatic commit_request();
  register_op(OP_COMMIT);
endtask

// Run a pair of transfers back to back
task automatic apb_pair(input bit write0, input int addr0, input int data0, input bit write1,
                        input int addr1, input int data1, input string where);
  pair_write = '{write0, write1};
  pair_addr = '{addr0, addr1};
  pair_data = '{data0, data1};
  register_op(OP_PAIR, 0, 0, where);
endtask

// Check WRITE_REFUSED and IRQ_ENABLE against the model
task automatic expect_refused(input string where);
  register_op(OP_IRQ_CHECK, 0, 0, where);
endtask

// Write without predicting apb_pslverr
task automatic apb_raw_write(input int addr, input int data, output bit err);
  register_op(OP_RAW_WRITE, addr, data);
  err = svc_result[0];
endtask
