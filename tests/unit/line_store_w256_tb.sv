// Wide line-store unit testbench

`timescale 1ns/1ps

module line_store_w256_tb;

  localparam real PERIOD = 0.83333;
  localparam int  WORDS = 512;
  localparam int  RANDOM_CYCLES = 30000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         read_next = 1'b0;
  logic         write_next = 1'b0;
  logic         capture_next = 1'b0;
  logic [8:0]   address_next = '0;
  logic [239:0] write_word = '0;
  logic [239:0] word;

  // reference memory and capture register, unknown until written
  logic [239:0] memory [WORDS];
  logic [239:0] expected_word = 'x;

  // actions of the current cycle, from the controls of the cycle before
  bit           read_now = 1'b0;
  bit           write_now = 1'b0;
  bit           capture_now = 1'b0;
  int           address_now = 0;
  bit           read_before = 1'b0;
  logic [239:0] read_before_data;

  // write data follows its control by one cycle
  bit           reset_level = 1'b1;
  bit           data_pending = 1'b0;
  logic [239:0] data_next;

  longint       cycle = 0;
  int           checks = 0;
  int           failures = 0;
  int           reads = 0;
  int           writes = 0;
  int           data_captures = 0;
  int           unknown_captures = 0;
  int           edge_captures [int];
  int           last_read_address = -1;

  always #(PERIOD / 2.0) clk = ~clk;

  line_store_w256 u_dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .read_next    (read_next),
    .write_next   (write_next),
    .capture_next (capture_next),
    .address_next (address_next),
    .write_word   (write_word),
    .word         (word)
  );

  function automatic void fail(string message);
    failures++;
    $display("line_store_w256_tb: ERROR at cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [239:0] random_word();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value[239:0];
  endfunction

  function automatic bit edge_address(int address);
    return address inside {0, 1, 254, 255, 256, 257, 510, 511};
  endfunction

  // Pick an address, often one at an end of a macro
  function automatic int pick_address();
    int edges [8] = '{0, 1, 254, 255, 256, 257, 510, 511};
    if ($urandom_range(99, 0) < 30) begin
      return edges[$urandom_range(7, 0)];
    end
    return $urandom_range(WORDS - 1, 0);
  endfunction

  // Model the store at the end of every cycle
  always @(posedge clk) begin
    logic [239:0] read_data;
    bit           read_done;

    cycle <= cycle + 1;

    // Compare the capture register
    checks++;
    if (word !== expected_word) begin
      fail($sformatf("word %h, want %h", word, expected_word));
    end

    // Capture what the macros give in this cycle
    if (capture_now) begin
      expected_word = read_before ? read_before_data : 'x;
      if (read_before && !$isunknown(read_before_data)) begin
        data_captures++;
        if (edge_address(last_read_address)) begin
          edge_captures[last_read_address]++;
        end
      end else if (!read_before) begin
        unknown_captures++;
      end
    end

    // Read or write the reference memory
    read_done = 1'b0;
    if (read_now) begin
      read_data = memory[address_now];
      read_done = 1'b1;
      last_read_address = address_now;
      reads++;
    end
    if (write_now) begin
      memory[address_now] = write_word;
      writes++;
    end
    read_before = read_done;
    read_before_data = read_data;

    // Take the controls of this cycle for the next, none from a reset cycle
    if (rst) begin
      read_now = 1'b0;
      write_now = 1'b0;
      capture_now = 1'b0;
    end else begin
      read_now = read_next && !write_next;
      write_now = write_next;
      capture_now = capture_next;
      address_now = int'(address_next);
    end
  end

  // Drive the controls of one cycle; write data goes out in the cycle after
  task automatic drive(bit read, bit write, bit capture, int address, logic [239:0] data);
    @(posedge clk);
    rst <= reset_level;
    read_next <= read;
    write_next <= write;
    capture_next <= capture;
    address_next <= 9'(address);
    write_word <= data_pending ? data_next : random_word();
    data_pending = write;
    data_next = data;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) drive(1'b0, 1'b0, 1'b0, $urandom_range(WORDS - 1, 0), 'x);
  endtask

  task automatic write_at(int address, logic [239:0] data);
    drive(1'b0, 1'b1, 1'b0, address, data);
  endtask

  // Read a word and capture it in the next cycle
  task automatic read_at(int address);
    drive(1'b1, 1'b0, 1'b0, address, 'x);
    drive(1'b0, 1'b0, 1'b1, address, 'x);
  endtask

  // Drive random controls, mostly reads followed by their capture
  task automatic random_traffic(int cycles);
    bit read_before_cycle;
    int read_address;
    read_before_cycle = 1'b0;
    read_address = 0;
    repeat (cycles) begin
      int choice;
      bit read;
      bit write;
      bit capture;
      int address;
      choice = $urandom_range(99, 0);
      read = 1'b0;
      write = 1'b0;
      capture = 1'b0;
      address = pick_address();
      if (read_before_cycle && choice < 85) begin
        // Capture with the read's address, beside a repeated read or a write of that word
        capture = 1'b1;
        address = read_address;
        choice = $urandom_range(99, 0);
        read = choice < 30;
        write = (choice >= 30) && (choice < 45);
      end else begin
        capture = choice < 5;
        choice = $urandom_range(99, 0);
        read = choice < 45;
        write = (choice >= 45) && (choice < 85);
      end
      drive(read, write, capture, address, random_word());
      read_before_cycle = read;
      read_address = address;
    end
  endtask

  initial begin
    int address;

    // Hold reset with random controls: nothing may be read, written or captured
    $display("line_store_w256_tb: controls during reset");
    repeat (8) begin
      drive(1'($urandom), 1'($urandom), 1'($urandom), pick_address(), random_word());
    end
    reset_level = 1'b0;
    idle(2);

    // Fill every word, alternating the macros
    $display("line_store_w256_tb: fill all %0d words", WORDS);
    for (int i = 0; i < WORDS / 2; i++) begin
      write_at(i, random_word());
      write_at(i + 256, random_word());
    end
    idle(1);

    // Read every word back, in order and across the macro boundary
    $display("line_store_w256_tb: read back all words");
    for (int i = 0; i < WORDS; i++) begin
      read_at(i);
    end
    read_at(255);
    read_at(256);
    read_at(511);
    read_at(0);
    idle(2);

    // Write then read the same word at once, at each end of both macros
    $display("line_store_w256_tb: write then read the same word");
    for (int i = 0; i < 4; i++) begin
      address = (i == 0) ? 0 : (i == 1) ? 255 : (i == 2) ? 256 : 511;
      write_at(address, random_word());
      read_at(address);
      write_at(address, random_word());
      drive(1'b1, 1'b0, 1'b0, address, 'x);
      drive(1'b0, 1'b1, 1'b1, address, random_word());
      read_at(address);
    end
    idle(2);

    // Capture without a read in the cycle before: the macro output is unknown
    $display("line_store_w256_tb: capture without a read");
    drive(1'b0, 1'b0, 1'b1, 7, 'x);
    read_at(300);
    write_at(12, random_word());
    drive(1'b0, 1'b0, 1'b1, 12, 'x);
    read_at(12);
    drive(1'b1, 1'b0, 1'b0, 12, 'x);
    idle(1);
    drive(1'b0, 1'b0, 1'b1, 12, 'x);

    // Repeat a read while its capture is held back, as a stalled slot does
    $display("line_store_w256_tb: repeated read before a late capture");
    drive(1'b1, 1'b0, 1'b0, 256, 'x);
    drive(1'b1, 1'b0, 1'b0, 256, 'x);
    drive(1'b1, 1'b0, 1'b0, 256, 'x);
    drive(1'b0, 1'b0, 1'b1, 256, 'x);
    drive(1'b1, 1'b0, 1'b0, 255, 'x);
    drive(1'b1, 1'b0, 1'b0, 255, 'x);
    drive(1'b0, 1'b0, 1'b1, 255, 'x);
    idle(2);

    // Random traffic over every address
    $display("line_store_w256_tb: %0d cycles of random traffic", RANDOM_CYCLES);
    random_traffic(RANDOM_CYCLES);

    // Reset in mid-traffic: a capture given before it is done once, and a read
    // given in the last reset cycle is not done
    $display("line_store_w256_tb: reset in mid-traffic");
    write_at(511, random_word());
    drive(1'b1, 1'b0, 1'b0, 511, 'x);
    drive(1'b0, 1'b0, 1'b1, 511, 'x);
    reset_level = 1'b1;
    drive(1'b1, 1'b0, 1'b1, 511, 'x);
    drive(1'b0, 1'b1, 1'b1, 3, random_word());
    drive(1'b1, 1'b0, 1'b1, 3, random_word());
    reset_level = 1'b0;
    drive(1'b0, 1'b0, 1'b1, 3, 'x);
    read_at(3);
    read_at(511);
    random_traffic(RANDOM_CYCLES / 3);

    // Reset with a read just given: writes in the reset cycles must not land
    drive(1'b1, 1'b0, 1'b0, 300, 'x);
    reset_level = 1'b1;
    drive(1'b0, 1'b1, 1'b0, 300, random_word());
    drive(1'b0, 1'b1, 1'b0, 44, random_word());
    drive(1'b1, 1'b0, 1'b0, 44, 'x);
    reset_level = 1'b0;
    drive(1'b0, 1'b0, 1'b1, 44, 'x);
    read_at(300);
    read_at(44);
    random_traffic(RANDOM_CYCLES / 3);
    idle(4);

    // Require that the checks saw data from both ends of both macros
    for (int i = 0; i < 4; i++) begin
      address = (i == 0) ? 0 : (i == 1) ? 255 : (i == 2) ? 256 : 511;
      if (!edge_captures.exists(address)) begin
        fail($sformatf("no data captured from word %0d", address));
      end
    end
    if (unknown_captures < 10) begin
      fail($sformatf("only %0d captures without a read", unknown_captures));
    end
    $display("line_store_w256_tb: %0d reads, %0d writes, %0d captures of data, %0d captures without a read",
             reads, writes, data_captures, unknown_captures);
    $display("line_store_w256_tb: %0d checks, %0d errors", checks, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
