// Test-mode bypass of the descriptor FIFO's storage array
`timescale 1ns/1ps
module fifo_bypass;
  localparam int WIDTH = 16;
  localparam int DEPTH = 16;

  logic write_clk = 0;
  logic read_clk = 0;
  logic write_hold = 1;
  logic write_pointer_reset = 1;
  logic read_hold = 1;
  logic write_valid = 0;
  logic [WIDTH-1:0] write_data = '0;
  logic write_ready;
  logic [$clog2(DEPTH):0] write_space;
  logic read_valid;
  logic [WIDTH-1:0] read_data;
  logic read_ready = 0;
  logic test_mode = 0;
  logic scan_enable = 0;
  int errors = 0;

  rsp_async_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH),
    .SCAN_STORAGE(1'b0)
  ) dut (.*);

  always #0.625 write_clk = ~write_clk;
  initial #0.3 forever #0.625 read_clk = ~read_clk;

  task automatic expect_word(input string what, input logic [WIDTH-1:0] value);
    if (read_data !== value) begin
      $display("ERROR: %s: read_data %h, expected %h", what, read_data, value);
      errors++;
    end else begin
      $display("fifo_bypass: %s: read_data %h", what, read_data);
    end
  endtask

  // Write words on the write side, one a cycle
  task automatic write_words(input int count, input logic [WIDTH-1:0] first);
    for (int i = 0; i < count; i++) begin
      @(negedge write_clk);
      write_valid = 1;
      write_data = first + WIDTH'(i);
    end
    @(negedge write_clk);
    write_valid = 0;
  endtask

  // Take one word from the output register
  task automatic read_word(output logic [WIDTH-1:0] value);
    wait (read_valid === 1'b1);
    @(negedge read_clk);
    value = read_data;
    read_ready = 1;
    @(negedge read_clk);
    read_ready = 0;
  endtask

  logic [WIDTH-1:0] word;

  initial begin
    // reset both sides
    repeat (4) @(negedge write_clk);
    write_hold = 0;
    write_pointer_reset = 0;
    read_hold = 0;
    repeat (4) @(negedge write_clk);

    // functional mode: fill every entry with a known word
    write_words(DEPTH, 16'h1000);
    for (int i = 0; i < DEPTH; i++) begin
      read_word(word);
      if (word !== 16'h1000 + WIDTH'(i)) begin
        $display("ERROR: functional word %0d is %h", i, word);
        errors++;
      end
    end
    $display("fifo_bypass: %0d functional words read back", DEPTH);

    // shift: the pointers move over entries 0 to 4, the array is not written
    $display("fifo_bypass: five writes during shift");
    test_mode = 1;
    scan_enable = 1;
    write_words(5, 16'h5a00);
    repeat (6) @(negedge read_clk);

    // capture: each load takes the write-side word, not the array's
    scan_enable = 0;
    write_data = 16'hc3a5;
    read_word(word);
    read_word(word);
    expect_word("capture, first load", 16'hc3a5);
    write_data = 16'h3c5a;
    read_word(word);
    expect_word("capture, second load", 16'h3c5a);

    // functional mode: entry 4 still holds its word from before the shift
    test_mode = 0;
    read_word(word);
    wait (read_valid === 1'b1);
    @(negedge read_clk);
    if (read_data !== 16'h1004) begin
      $display("ERROR: entry 4 reads %h after shift, expected 1004", read_data);
      errors++;
    end else begin
      $display("fifo_bypass: entry 4 reads %h after shift", read_data);
    end
    read_word(word);

    if (errors == 0)
      $display("FIFO_BYPASS PASS");
    else
      $display("FIFO_BYPASS FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #2000;
    $display("ERROR: watchdog");
    $display("FIFO_BYPASS FAIL, watchdog");
    $finish;
  end
endmodule
