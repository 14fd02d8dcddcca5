// Read response engine
module rsp_read_engine
  import rsp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic push,                // take the dispatched descriptor
  input  descriptor_t descriptor,
  output logic busy,                // holds a QP
  output logic [QPN_BITS-1:0] qpn,
  output logic room,                // fewer than two responses waiting
  output logic request_valid,
  output packet_request_t request,
  input  logic grant);

  // queued response; data holds {va, length}, {original, 32'b0} or the NAK syndrome in bits 7:0
  typedef struct packed {
    descriptor_kind_t kind;
    logic [PSN_BITS-1:0] psn;
    logic [PSN_BITS-1:0] msn;
    logic [2:0] mtu_code;
    logic [95:0] data;
  } entry_t;

  /* verilator lint_off UNUSEDSIGNAL */  // the engine keeps the QP number once, not per entry
  function automatic entry_t to_entry(input descriptor_t value);
    entry_t entry;
    entry.kind = value.kind;
    entry.psn = value.psn;
    entry.msn = value.msn;
    entry.mtu_code = value.mtu_code;
    entry.data = value.data;
    return entry;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // The current response keeps its MTU decoded in current_below.
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t current;
  /* verilator lint_on UNUSEDSIGNAL */
  logic current_first;
  logic current_last;
  entry_t [1:0] waiting;
  logic [1:0] waiting_count;
  entry_t pushed;
  entry_t loaded;
  logic finish;
  logic take_waiting;
  logic push_current;
  logic push_waiting;
  logic waiting_slot;
  logic [63:0] next_address;
  logic [31:0] next_remaining;
  logic [PSN_BITS-1:0] next_psn;
  logic [3:0] current_below;
  logic [3:0] loaded_below;
  logic [12:0] mtu_bytes;
  logic [63:0] mtu_below;
  logic [30:0] mtu_power;
  logic [31:0] loaded_mtu_power;
  logic [31:0] loaded_mtu_below;

  // bits 11:8 of the MTU less one, from the MTU code 0 to 4
  function automatic logic [3:0] below_bits(input logic [2:0] code);
    return 4'((5'd1 << code) - 5'd1);
  endfunction

  // one-hot MTU from its bits below
  function automatic logic [12:0] power_bits(input logic [3:0] below);
    return {below[3], below[2:0] & ~below[3:1], ~below[0], 8'd0};
  endfunction

  // length at most 2^k: no bit above k, and not both bit k and a bit below it
  function automatic logic at_most(input logic [31:0] value, input logic [31:0] power, input logic [31:0] below);
    return !(|(value & ~(power | below))) && (!(|(value & power)) || !(|(value & below)));
  endfunction

  assign pushed = to_entry(descriptor);

  // Segment each read at the MTU of its own descriptor. The current response keeps its MTU decoded, so that
  // the address and length steps start from flops.
  assign mtu_bytes = power_bits(current_below);
  assign mtu_power = {18'd0, mtu_bytes};
  assign mtu_below = {52'd0, current_below, 8'hFF};
  assign loaded_below = take_waiting ? below_bits(waiting[0].mtu_code) : below_bits(pushed.mtu_code);
  assign loaded_mtu_power = {19'd0, power_bits(loaded_below)};
  assign loaded_mtu_below = {20'd0, loaded_below, 8'hFF};

  // response done with this grant
  assign finish = grant && (current.kind != DESC_READ || current_last);
  assign take_waiting = finish && waiting_count != 2'd0;
  assign push_current = push && (!busy || (finish && waiting_count == 2'd0));
  assign push_waiting = push && !push_current;
  assign waiting_slot = waiting_count[0] ^ take_waiting;
  assign loaded = take_waiting ? waiting[0] : pushed;

  // next packet of a read
  assign next_address = add_power(current.data[95:32], mtu_below);
  assign next_remaining = 32'(subtract_power({32'd0, current.data[31:0]}, mtu_below));
  assign next_psn = PSN_BITS'(add_power({40'd0, current.psn}, 64'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      waiting_count <= 2'd0;
    end
    else begin
      if (busy)
        busy <= !(finish && waiting_count == 2'd0 && !push);
      else
        busy <= push;
      waiting_count <= waiting_count - {1'b0, take_waiting} + {1'b0, push_waiting};
    end

    if (push && !busy)
      qpn <= descriptor.qpn;

    // start the next response, or step the read to its next packet
    if (take_waiting || push_current) begin
      current <= loaded;
      current_below <= loaded_below;
      current_first <= 1'b1;
      current_last <= at_most(loaded.data[31:0], loaded_mtu_power, loaded_mtu_below);
    end
    else if (grant && !finish) begin
      current.psn <= next_psn;
      current.data <= {next_address, next_remaining};
      current_first <= 1'b0;
      current_last <= at_most(current.data[31:0], {mtu_power, 1'b0}, {mtu_below[30:0], 1'b1});
    end

    // keep the waiting responses in order
    if (take_waiting)
      waiting[0] <= waiting[1];
    if (push_waiting)
      waiting[waiting_slot] <= pushed;
  end

  assign room = waiting_count != 2'd2;

  // packet request
  always_comb begin
    request_valid = busy;
    request.qpn = qpn;
    request.psn = current.psn;
    request.msn = current.msn;
    request.syndrome = (current.kind == DESC_NAK) ? current.data[7:0] : SYNDROME_ACK;
    request.data = current.data[95:32];
    request.length = 13'd0;
    case (current.kind)
      DESC_READ: begin
        if (current_first && current_last)
          request.kind = PACKET_READ_ONLY;
        else if (current_first)
          request.kind = PACKET_READ_FIRST;
        else if (current_last)
          request.kind = PACKET_READ_LAST;
        else
          request.kind = PACKET_READ_MIDDLE;
        request.length = current_last ? current.data[12:0] : mtu_bytes;
      end
      DESC_ATOMIC: request.kind = PACKET_ATOMIC_ACKNOWLEDGE;
      default: request.kind = PACKET_ACKNOWLEDGE;
    endcase
  end

endmodule
