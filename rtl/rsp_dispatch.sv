// Descriptor dispatcher
module rsp_dispatch
  import rsp_pkg::*;
#(
  parameter int NUM_READ_ENGINES = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic descriptor_valid,    // descriptor FIFO read side
  input  descriptor_t descriptor,
  output logic descriptor_ready,
  input  logic [NUM_READ_ENGINES-1:0] engine_busy,
  input  logic [NUM_READ_ENGINES-1:0][QPN_BITS-1:0] engine_qpn,
  input  logic [NUM_READ_ENGINES-1:0] engine_room,
  input  logic ack_room,
  output logic [NUM_READ_ENGINES-1:0] engine_push,
  output logic ack_push,
  output descriptor_t dispatched);

  logic head_valid;
  logic [NUM_READ_ENGINES-1:0] head_match;
  logic [NUM_READ_ENGINES-1:0] match;
  logic [NUM_READ_ENGINES-1:0] next_match;
  logic [NUM_READ_ENGINES-1:0] free;
  logic [NUM_READ_ENGINES-1:0] first_free;
  logic [NUM_READ_ENGINES-1:0] target;
  logic matched;
  logic is_read;
  logic target_room;
  logic issue;

  // The engines that hold the head's QP are found a cycle early, while the descriptor waits
  // in the FIFO output register, and corrected here for engines freed since.
  assign match = head_match & engine_busy;
  assign matched = |match;
  assign is_read = dispatched.kind == DESC_READ;
  assign free = ~engine_busy;
  assign first_free = free & (~free + 1'b1);

  always_comb begin
    if (matched) begin
      target = match;
      target_room = |(match & engine_room);
    end
    else if (is_read) begin
      target = first_free;
      target_room = |free;
    end
    else begin
      target = '0;
      target_room = ack_room;
    end
  end

  assign issue = head_valid && target_room;
  assign engine_push = issue ? target : '0;
  assign ack_push = issue && !matched && !is_read;
  assign descriptor_ready = !reset && (!head_valid || issue);

  // match the next descriptor against the engines as they will be after this cycle
  always_comb begin
    for (int e = 0; e < NUM_READ_ENGINES; e++)
      next_match[e] = (engine_busy[e] || engine_push[e])
                      && (engine_push[e] ? dispatched.qpn : engine_qpn[e]) == descriptor.qpn;
  end

  always_ff @(posedge clk) begin
    if (reset)
      head_valid <= 1'b0;
    else if (descriptor_ready)
      head_valid <= descriptor_valid;
    if (descriptor_ready) begin
      dispatched <= descriptor;
      head_match <= next_match;
    end
  end

endmodule
