// SRAM wrapper unit test
`timescale 1ns/1ps

module hdr_sram_tb;

  localparam int WORDS = 256;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         read_request = 1'b0;
  logic         write_request = 1'b0;
  logic [7:0]   address = 8'd0;
  logic [127:0] write_data = '0;
  logic [127:0] read_data;

  logic [127:0] expected_memory [WORDS];
  logic [127:0] pending_word [$];
  int           pending_due [$];
  logic [127:0] held_word;
  logic         held_valid = 1'b0;
  int           cycle = 0;
  int           errors = 0;
  int           checks = 0;
  logic         unknown_probe = 1'bx;

  // Bare macro pins
  logic         bare_ce = 1'b0;
  logic         bare_we = 1'b0;
  logic [7:0]   bare_address = 8'd0;
  logic [127:0] bare_write_data = '0;
  logic [127:0] bare_read_data;

  hdr_sram dut (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (1'b0),
    .read_request (read_request),
    .write_request(write_request),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  fakeram_256x128 u_bare (
    .rd_out (bare_read_data),
    .addr_in(bare_address),
    .we_in  (bare_we),
    .wd_in  (bare_write_data),
    .clk    (clk),
    .ce_in  (bare_ce)
  );

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Follow the capture and check the held word
  always @(negedge clk) begin
    if (pending_due.size() > 0 && cycle >= pending_due[0]) begin
      held_word = pending_word.pop_front();
      void'(pending_due.pop_front());
      held_valid = 1'b1;
    end
    if (held_valid) begin
      checks++;
      if (read_data !== held_word) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR cycle %0d: read_data %h, expected %h", cycle, read_data, held_word);
        end
      end
    end
  end

  function automatic logic [127:0] pattern(input int word, input int pass);
    logic [127:0] value;
    for (int part = 0; part < 4; part++) begin
      value[32*part +: 32] = 32'h9e3779b9 * (word * 4 + part + 1) ^ (32'h5bd1e995 * (pass + 1));
    end
    return value;
  endfunction

  // Drive requests at the falling edge to keep clear of the sampling edge
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      read_request = 1'b0;
      write_request = 1'b0;
    end
  endtask

  task automatic write_word(input int word, input logic [127:0] value);
    @(negedge clk);
    read_request = 1'b0;
    write_request = 1'b1;
    address = 8'(word);
    write_data = value;
    expected_memory[word] = value;
  endtask

  task automatic read_word(input int word);
    @(negedge clk);
    read_request = 1'b1;
    write_request = 1'b0;
    address = 8'(word);
    write_data = {4{32'hdeadbeef}};
    pending_word.push_back(expected_memory[word]);
    pending_due.push_back(cycle + 3);
  endtask

  task automatic check_bare(input string what, input logic [127:0] expected);
    checks++;
    if (bare_read_data !== expected) begin
      errors++;
      $display("ERROR macro model, %s: rd_out %h, expected %h", what, bare_read_data, expected);
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // Write every word twice, back to back
    $display("writing %0d words twice", WORDS);
    for (int word = 0; word < WORDS; word++) begin
      write_word(word, pattern(word, 0));
      write_word(word, pattern(word, 1));
    end
    idle(2);

    // Read every word with a stall after it
    $display("reading back with stalls");
    for (int word = 0; word < WORDS; word++) begin
      read_word(word);
      idle(word % 7);
    end
    idle(4);

    // Read back to back, then overwrite right behind a read
    $display("back-to-back reads and read-then-write");
    for (int word = 0; word < 64; word++) begin
      read_word(word);
    end
    for (int word = 64; word < 128; word++) begin
      read_word(word);
      write_word(word, pattern(word, 2));
    end
    for (int word = 64; word < 128; word++) begin
      read_word(word);
      idle(1);
    end

    // Hold the last word through a long stall
    read_word(200);
    idle(40);

    // Check macro model rules on the bare instance
    $display("checking the macro model alone");
    @(negedge clk);
    bare_ce = 1'b1;
    bare_we = 1'b1;
    bare_address = 8'd3;
    bare_write_data = {4{32'h0f0f0f0f}};
    @(negedge clk);
    bare_write_data = {4{32'hf0f0f0f0}};
    @(negedge clk);
    check_bare("read before write", {4{32'h0f0f0f0f}});
    bare_we = 1'b0;
    @(negedge clk);
    check_bare("write replaces word", {4{32'hf0f0f0f0}});

    // Check unknown values only where the simulator has them
    if (unknown_probe === 1'bx) begin
      bare_ce = 1'b0;
      @(negedge clk);
      check_bare("unknown with chip enable low", {128{1'bx}});
      bare_ce = 1'b1;
      bare_address = 8'bx;
      @(negedge clk);
      bare_address = 8'd3;
      @(negedge clk);
      check_bare("unknown address corrupts memory", {128{1'bx}});
    end else begin
      $display("two-state simulator, unknown-value checks skipped");
    end
    bare_ce = 1'b0;

    @(negedge clk);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("SRAM UNIT PASS");
    end else begin
      $display("SRAM UNIT FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #100000;
    $display("SRAM UNIT FAIL: watchdog");
    $finish;
  end

endmodule
