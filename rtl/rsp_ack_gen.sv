// ACK, NAK and atomic acknowledge generator
module rsp_ack_gen
  import rsp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic push,
  // An acknowledge has no MTU.
  /* verilator lint_off UNUSEDSIGNAL */
  input  descriptor_t descriptor,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic room,
  output logic request_valid,
  output packet_request_t request,
  input  logic grant);

  typedef struct packed {
    logic atomic;
    logic [QPN_BITS-1:0] qpn;
    logic [PSN_BITS-1:0] psn;
    logic [PSN_BITS-1:0] msn;
    logic [7:0] syndrome;
    logic [63:0] original;
  } entry_t;

  entry_t pushed;
  entry_t [1:0] entries;
  logic [1:0] count;
  logic pop;

  // the AETH of an ACK or an atomic acknowledge carries the ACK syndrome
  always_comb begin
    pushed.atomic = descriptor.kind == DESC_ATOMIC;
    pushed.qpn = descriptor.qpn;
    pushed.psn = descriptor.psn;
    pushed.msn = descriptor.msn;
    pushed.syndrome = (descriptor.kind == DESC_NAK) ? descriptor.data[7:0] : SYNDROME_ACK;
    pushed.original = descriptor.data[95:32];
  end

  assign pop = grant && count != 2'd0;

  // two-entry queue, head in entry 0
  always_ff @(posedge clk) begin
    if (reset)
      count <= 2'd0;
    else
      count <= count - {1'b0, pop} + {1'b0, push};
    if (pop)
      entries[0] <= entries[1];
    if (push) begin
      if (count == 2'd0 || (count == 2'd1 && pop))
        entries[0] <= pushed;
      else
        entries[1] <= pushed;
    end
  end

  assign room = count != 2'd2;

  always_comb begin
    request_valid = count != 2'd0;
    if (entries[0].atomic)
      request.kind = PACKET_ATOMIC_ACKNOWLEDGE;
    else
      request.kind = PACKET_ACKNOWLEDGE;
    request.qpn = entries[0].qpn;
    request.psn = entries[0].psn;
    request.msn = entries[0].msn;
    request.syndrome = entries[0].syndrome;
    request.data = entries[0].original;
    request.length = 13'd0;
  end

endmodule
