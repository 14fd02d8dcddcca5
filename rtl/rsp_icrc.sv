// ICRC generator
module rsp_icrc #(
  parameter logic [1:0] COUNT_LOW = 2'b01    // bits 1:0 of beat_count, the same for every packet
) (
  input  logic clk,
  input  logic reset,
  input  logic enable,              // pipeline advance, every register holds while low
  input  logic beat_valid,
  input  logic beat_first,          // frame bytes 0 to 63
  input  logic beat_last,           // holds the last byte before the ICRC
  input  logic [5:2] beat_count,    // bytes of the last beat before the ICRC, minus one
  input  logic [511:0] beat_data,
  output logic icrc_valid,          // icrc belongs to the last beat taken three advances ago
  output logic [31:0] icrc);        // combinational from the last register, bits 7:0 go first on the wire

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam int GROUPS = 4;
  localparam int GROUP_BITS = 512 / GROUPS;

  // one bit time of the reflected register with a zero input bit
  function automatic logic [31:0] step_forward(input logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? POLYNOMIAL : 32'h0);
  endfunction

  // inverse of step_forward, possible because the polynomial has bit 31 set
  function automatic logic [31:0] step_backward(input logic [31:0] state);
    return {state[30:0] ^ (state[31] ? POLYNOMIAL[30:0] : 31'h0), state[31]};
  endfunction

  // rows of the map that runs the register over zero bytes, backwards for a negative count
  function automatic logic [1023:0] zero_byte_rows(input int bytes);
    logic [1023:0] rows;
    logic [31:0] column;
    rows = '0;
    for (int k = 0; k < 32; k++) begin
      column = 32'h1 << k;
      for (int n = 0; n < 8 * (bytes < 0 ? -bytes : bytes); n++)
        column = (bytes < 0) ? step_backward(column) : step_forward(column);
      for (int j = 0; j < 32; j++)
        rows[32*j + k] = column[j];
    end
    return rows;
  endfunction

  // rows of the map from a 64-byte beat to its share of the register, zero initial value
  function automatic logic [16383:0] beat_rows();
    logic [16383:0] rows;
    logic [31:0] column;
    column = POLYNOMIAL;
    for (int i = 511; i >= 0; i--) begin
      for (int j = 0; j < 32; j++)
        rows[512*j + i] = column[j];
      column = step_forward(column);
    end
    return rows;
  endfunction

  // register after the first beat with zero data, starting six bytes before the string
  function automatic logic [31:0] first_beat_state();
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int n = 0; n < 48; n++)
      state = step_backward(state);
    for (int n = 0; n < 512; n++)
      state = step_forward(state);
    return state;
  endfunction

  function automatic logic [31:0] multiply(input logic [1023:0] rows, input logic [31:0] state);
    logic [31:0] result;
    for (int j = 0; j < 32; j++)
      result[j] = ^(rows[32*j +: 32] & state);
    return result;
  endfunction

  localparam logic [16383:0] DATA_ROWS = beat_rows();
  localparam logic [1023:0] BEAT_ROWS = zero_byte_rows(64);
  localparam logic [31:0] FIRST_STATE = first_beat_state();
  localparam logic [1023:0] BACK_1_ROWS = zero_byte_rows(-1);
  localparam logic [1023:0] BACK_2_ROWS = zero_byte_rows(-2);
  localparam logic [1023:0] BACK_3_ROWS = zero_byte_rows(-3);
  localparam logic [1023:0] BACK_4_ROWS = zero_byte_rows(-4);
  localparam logic [1023:0] BACK_8_ROWS = zero_byte_rows(-8);
  localparam logic [1023:0] BACK_12_ROWS = zero_byte_rows(-12);
  localparam logic [1023:0] BACK_16_ROWS = zero_byte_rows(-16);
  localparam logic [1023:0] BACK_32_ROWS = zero_byte_rows(-32);
  localparam logic [1023:0] BACK_48_ROWS = zero_byte_rows(-48);

  // The eight 0xFF bytes that open the string are laid over frame bytes 6 to 13, and FIRST_STATE
  // absorbs frame bytes 0 to 5, so every beat but the last is a full 64-byte step.
  localparam logic [63:0] ZERO_BYTES = 64'h0000_0000_0000_003F;
  localparam logic [63:0] ONES_BYTES = (64'hFF << 6) | (64'h1 << 15) | (64'h1 << 22) | (64'h3 << 24)
                                       | (64'h3 << 40) | (64'h1 << 46);

  logic [511:0] masked_data;
  logic [32*GROUPS-1:0] group_sum;
  logic partial_valid;
  logic partial_first;
  logic partial_last;
  logic [5:0] last_count;
  logic [5:2] partial_shift;
  logic [32*GROUPS-1:0] partial_sum;
  logic [31:0] beat_sum;
  logic [31:0] next_state;
  logic state_valid;
  logic state_last;
  logic [5:2] state_shift;
  logic [31:0] state;
  logic [31:0] back_high;
  logic [31:0] back_low;
  logic result_valid;
  logic [1:0] result_shift;
  logic [31:0] result;
  logic [31:0] result_shifted;

  // Only bits 5:2 of the count vary, so only they are registered for the backward run.
  assign last_count = {beat_count, COUNT_LOW};

  // mask the first beat and the tail of the last
  always_comb begin
    for (int q = 0; q < 64; q++) begin
      if (beat_last && (7'(q) > {1'b0, last_count}))
        masked_data[8*q +: 8] = 8'h00;
      else if (beat_first && ZERO_BYTES[q])
        masked_data[8*q +: 8] = 8'h00;
      else if (beat_first && ONES_BYTES[q])
        masked_data[8*q +: 8] = 8'hFF;
      else
        masked_data[8*q +: 8] = beat_data[8*q +: 8];
    end
  end

  // reduce each quarter of the beat
  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      for (int j = 0; j < 32; j++)
        group_sum[32*g + j] = ^(masked_data[g*GROUP_BITS +: GROUP_BITS] & DATA_ROWS[512*j + g*GROUP_BITS +: GROUP_BITS]);
  end

  // stage 1 registers
  always_ff @(posedge clk) begin
    if (reset)
      partial_valid <= 1'b0;
    else if (enable)
      partial_valid <= beat_valid;
    if (enable && beat_valid) begin
      partial_sum <= group_sum;
      partial_first <= beat_first;
      partial_last <= beat_last;
      partial_shift <= ~beat_count;
    end
  end

  // advance the register by one beat
  always_comb begin
    beat_sum = '0;
    for (int g = 0; g < GROUPS; g++)
      beat_sum = beat_sum ^ partial_sum[32*g +: 32];
    next_state = (partial_first ? FIRST_STATE : multiply(BEAT_ROWS, state)) ^ beat_sum;
  end

  always_ff @(posedge clk) begin
    if (reset)
      state_valid <= 1'b0;
    else if (enable)
      state_valid <= partial_valid;
    if (enable && partial_valid) begin
      state <= next_state;
      state_last <= partial_last;
      state_shift <= partial_shift;
    end
  end

  // The last beat was taken with zeros after its count. Run the register back over them, the
  // 16- and 48-byte steps and the 1- to 3-byte steps here, the 4- to 12-byte steps after the register.
  always_comb begin
    case (state_shift[5:4])
      2'd0: back_high = state;
      2'd1: back_high = multiply(BACK_16_ROWS, state);
      2'd2: back_high = multiply(BACK_32_ROWS, state);
      default: back_high = multiply(BACK_48_ROWS, state);
    endcase
    case (~COUNT_LOW)
      2'd0: back_low = back_high;
      2'd1: back_low = multiply(BACK_1_ROWS, back_high);
      2'd2: back_low = multiply(BACK_2_ROWS, back_high);
      default: back_low = multiply(BACK_3_ROWS, back_high);
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else if (enable)
      result_valid <= state_valid && state_last;
    if (enable && state_valid && state_last) begin
      result <= back_low;
      result_shift <= state_shift[3:2];
    end
  end

  // finish the backward run and complement
  always_comb begin
    case (result_shift)
      2'd0: result_shifted = result;
      2'd1: result_shifted = multiply(BACK_4_ROWS, result);
      2'd2: result_shifted = multiply(BACK_8_ROWS, result);
      default: result_shifted = multiply(BACK_12_ROWS, result);
    endcase
  end

  assign icrc = ~result_shifted;
  assign icrc_valid = result_valid;

endmodule
