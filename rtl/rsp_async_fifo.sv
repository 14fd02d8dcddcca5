// Asynchronous FIFO
module rsp_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter bit SCAN_STORAGE = 1
) (
  input  logic write_clk,
  input  logic write_hold,
  input  logic write_pointer_reset,
  input  logic write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic write_ready,
  output logic [$clog2(DEPTH):0] write_space,
  input  logic read_clk,
  input  logic read_hold,
  output logic read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic read_ready,
  /* verilator lint_off UNUSEDSIGNAL */  // test mode is used only by a storage array off the chains
  input  logic test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic scan_enable
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  function automatic logic [ADDRESS_BITS:0] to_gray(logic [ADDRESS_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDRESS_BITS:0] from_gray(logic [ADDRESS_BITS:0] value);
    logic [ADDRESS_BITS:0] result;
    result[ADDRESS_BITS] = value[ADDRESS_BITS];
    for (int i = ADDRESS_BITS - 1; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  // write side
  logic [ADDRESS_BITS:0] write_pointer;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] read_gray_synced;
  logic [ADDRESS_BITS:0] read_pointer_synced;
  logic write_enable;
  logic [ADDRESS_BITS:0] write_pointer_next;
  logic [ADDRESS_BITS:0] space_next;

  logic [ADDRESS_BITS:0] read_gray;

  rsp_sync #(.WIDTH(ADDRESS_BITS + 1)) u_read_pointer_sync (
    .clk(write_clk),
    .in(read_gray),
    .out(read_gray_synced)
  );

  assign read_pointer_synced = from_gray(read_gray_synced);
  assign write_enable = write_valid & write_ready;
  assign write_pointer_next = write_pointer + (ADDRESS_BITS + 1)'(write_enable);
  assign space_next = (ADDRESS_BITS + 1)'(DEPTH) - (write_pointer_next - read_pointer_synced);

  // Count the free entries from the next write pointer, so that a write is seen at once and
  // a read one cycle late.
  // A held write side takes nothing and keeps its pointer, which is zeroed only at power-up. The zero comes first,
  // so that synthesis gives the pointer a plain synchronous reset, which a four-state simulation resolves.
  always_ff @(posedge write_clk) begin
    if (write_pointer_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
      write_space <= '0;
      write_ready <= 1'b0;
    end else if (write_hold) begin
      write_space <= '0;
      write_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
      write_space <= space_next;
      write_ready <= space_next != '0;
    end
  end

  // A storage array off the chains is not written during shift, which would only toggle it.
  logic storage_write;

  if (SCAN_STORAGE) begin : g_scan_storage
    assign storage_write = write_enable;
  end else begin : g_plain_storage
    assign storage_write = write_enable & ~scan_enable;
  end

  // Clock each word through its own gate, so that its flops need no hold multiplexer. A word on
  // the chains takes every shift pulse through the gate's test enable.
  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic word_clk;
    logic [WIDTH-1:0] word_data;

    rsp_clock_gate u_word_gate (
      .clk(write_clk),
      .enable(storage_write && write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(word)),
      .test_enable(SCAN_STORAGE ? scan_enable : 1'b0),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= write_data;
    end

    assign storage[word] = word_data;
  end

  // read side
  logic [ADDRESS_BITS:0] read_pointer;
  logic [ADDRESS_BITS:0] write_gray_synced;
  logic [ADDRESS_BITS:0] write_pointer_synced;
  logic [ADDRESS_BITS:0] read_pointer_next;
  logic stored;
  logic load;

  rsp_sync #(.WIDTH(ADDRESS_BITS + 1)) u_write_pointer_sync (
    .clk(read_clk),
    .in(write_gray),
    .out(write_gray_synced)
  );

  assign write_pointer_synced = from_gray(write_gray_synced);
  assign stored = read_pointer != write_pointer_synced;
  assign load = stored & (~read_valid | read_ready) & ~read_hold;
  assign read_pointer_next = read_pointer + (ADDRESS_BITS + 1)'(1);

  // Bypass a storage array off the chains in test mode. Its words are unknown to the pattern generator, so the
  // output register takes the write-side word, which scan flops of the other domain hold steady in a capture.
  logic [WIDTH-1:0] read_word;

  if (SCAN_STORAGE) begin : g_scan_read
    assign read_word = storage[read_pointer[ADDRESS_BITS-1:0]];
  end else begin : g_plain_read
    assign read_word = test_mode ? write_data : storage[read_pointer[ADDRESS_BITS-1:0]];
  end

  // Empty the FIFO while held by following the write pointer, so that the pointers only ever move forward and no
  // side sees the other's pointer jump back. Otherwise move the oldest entry into the output register.
  always_ff @(posedge read_clk) begin
    if (read_hold) begin
      read_pointer <= write_pointer_synced;
      read_gray <= write_gray_synced;
      read_valid <= 1'b0;
    end else if (load) begin
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (load) begin
      read_data <= read_word;
    end
  end

endmodule
