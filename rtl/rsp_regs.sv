// Register block
module rsp_regs
  import rsp_pkg::*;
#(
  parameter int NUM_READ_ENGINES = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic reg_req,
  input  logic reg_write,
  // Address bits 1:0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output port_config_t port_config,
  output logic operation_valid,
  output request_t operation,
  input  logic operation_done,
  input  logic [63:0] operation_result,
  input  logic count_request,
  input  logic count_ack,
  input  logic count_nak,
  input  logic count_read,
  input  logic count_atomic,
  input  logic count_duplicate,
  input  logic counter_reset,
  output logic counter_request,
  output pkt_counter_t counter_select,
  input  logic counter_acknowledge,
  input  logic [31:0] counter_value
);

  // register numbers
  typedef enum logic [5:0] {
    REG_UNMAPPED,
    REG_ID,
    REG_ENGINES,
    REG_MTU,
    REG_ACK_COALESCE,
    REG_PARTITION_KEY,
    REG_PEER_QP_BASE,
    REG_SEED_LO,
    REG_SEED_HI,
    REG_TEMPLATE,
    REG_CONTEXT_QPN,
    REG_CONTEXT_LO,
    REG_CONTEXT_HI,
    REG_CONTEXT_COMMAND,
    REG_SHADOW_INDEX,
    REG_SHADOW_LO,
    REG_SHADOW_HI,
    REG_SHADOW_COMMAND,
    REG_CORE_COUNTER,
    REG_PKT_COUNTER,
    REG_COUNTER_CLEAR
  } register_t;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ACCESS,
    STATE_OPERATION,
    STATE_COUNTER,
    STATE_ACKNOWLEDGE
  } state_t;

  localparam int TEMPLATE_WORDS = (8 * TEMPLATE_BYTES + 31) / 32;

  // Decode the address in the request cycle, so that the port inputs reach only this decoder.
  function automatic register_t decode(logic [31:2] address);
    register_t result;
    result = REG_UNMAPPED;
    if (address[31:10] == 22'd0) begin
      unique casez (address[9:2])
        8'h00: result = REG_ID;
        8'h01: result = REG_ENGINES;
        8'h04: result = REG_MTU;
        8'h05: result = REG_ACK_COALESCE;
        8'h06: result = REG_PARTITION_KEY;
        8'h07: result = REG_PEER_QP_BASE;
        8'h08: result = REG_SEED_LO;
        8'h09: result = REG_SEED_HI;
        8'b0001_????: result = REG_TEMPLATE;
        8'h40: result = REG_CONTEXT_QPN;
        8'h41: result = REG_CONTEXT_LO;
        8'h42: result = REG_CONTEXT_HI;
        8'h43: result = REG_CONTEXT_COMMAND;
        8'h44: result = REG_SHADOW_INDEX;
        8'h45: result = REG_SHADOW_LO;
        8'h46: result = REG_SHADOW_HI;
        8'h47: result = REG_SHADOW_COMMAND;
        8'h80, 8'h81, 8'h82, 8'h83, 8'h84, 8'h85: result = REG_CORE_COUNTER;
        8'hA0, 8'hA1, 8'hA2, 8'hA3, 8'hA4, 8'hA5: result = REG_PKT_COUNTER;
        8'hBC: result = REG_COUNTER_CLEAR;
        default: result = REG_UNMAPPED;
      endcase
    end
    if (result == REG_TEMPLATE && address[5:2] >= 4'(TEMPLATE_WORDS)) begin
      result = REG_UNMAPPED;
    end
    return result;
  endfunction

  // access state
  state_t state;
  register_t register_number;
  logic access_write;
  logic [3:0] access_word;

  // settings and operation registers
  logic [2:0] mtu_log2;
  logic [5:0] coalesce_threshold;
  logic [15:0] partition_key;
  logic [23:0] peer_qp_base;
  logic [63:0] seed;
  logic [7:0] template_byte [TEMPLATE_BYTES];
  logic [QPN_BITS-1:0] context_qpn;
  logic [63:0] context_word;
  logic [SHADOW_BITS-1:0] shadow_index;
  logic [63:0] shadow_word;
  logic [31:0] core_counter [6];

  // Register operations are opcodes 11 to 14, whose bit 3 is always set, so it is not stored.
  logic [2:0] operation_code;
  request_op_t operation_op;
  logic operation_saved;

  // counter handshake
  logic acknowledge_synced;
  logic counter_clear;

  rsp_sync u_acknowledge_sync (
    .clk(clk),
    .in(counter_acknowledge),
    .out(acknowledge_synced)
  );

  // The builder fills the IPv4 total length (bytes 16 and 17) and the UDP length (bytes 38 and 39) of every
  // packet, so those template bytes are not stored and read as 0.
  function automatic logic template_stored(input int index);
    return !(index == 16 || index == 17 || index == 38 || index == 39);
  endfunction

  // read data of the register being accessed
  logic [31:0] template_read;
  logic [31:0] read_value;

  always_comb begin
    template_read = 32'd0;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < TEMPLATE_BYTES; i++) begin
        if (template_stored(i) && (4 * int'(access_word) + b == i)) begin
          template_read[8 * b +: 8] = template_byte[i];
        end
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    unique case (register_number)
      REG_ID: read_value = 32'h5253_5001;
      REG_ENGINES: read_value = 32'(NUM_READ_ENGINES);
      REG_MTU: read_value = {29'd0, mtu_log2};
      REG_ACK_COALESCE: read_value = {26'd0, coalesce_threshold};
      REG_PARTITION_KEY: read_value = {16'd0, partition_key};
      REG_PEER_QP_BASE: read_value = {8'd0, peer_qp_base};
      REG_SEED_LO: read_value = seed[31:0];
      REG_SEED_HI: read_value = seed[63:32];
      REG_TEMPLATE: read_value = template_read;
      REG_CONTEXT_QPN: read_value = {21'd0, context_qpn};
      REG_CONTEXT_LO: read_value = context_word[31:0];
      REG_CONTEXT_HI: read_value = context_word[63:32];
      REG_SHADOW_INDEX: read_value = {24'd0, shadow_index};
      REG_SHADOW_LO: read_value = shadow_word[31:0];
      REG_SHADOW_HI: read_value = shadow_word[63:32];
      REG_CORE_COUNTER: read_value = core_counter[access_word[2:0]];
      default: read_value = 32'd0;
    endcase
  end

  // command of a context or shadow operation
  logic command_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  request_op_t command_op;
  /* verilator lint_on UNUSEDSIGNAL */
  logic command_saved;

  always_comb begin
    command_valid = 1'b0;
    command_op = REQ_CTX_READ;
    command_saved = 1'b0;
    if (register_number == REG_CONTEXT_COMMAND) begin
      command_valid = (reg_wdata == 32'd1) | (reg_wdata == 32'd2);
      command_op = (reg_wdata == 32'd1) ? REQ_CTX_LOAD : REQ_CTX_READ;
    end else if (register_number == REG_SHADOW_COMMAND) begin
      command_valid = (reg_wdata >= 32'd1) & (reg_wdata <= 32'd4);
      command_op = (reg_wdata <= 32'd2) ? REQ_SHADOW_LOAD : REQ_SHADOW_READ;
      command_saved = (reg_wdata == 32'd2) | (reg_wdata == 32'd4);
    end
  end

  // step the access
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      operation_valid <= 1'b0;
    end else begin
      unique case (state)
        STATE_IDLE: begin
          if (reg_req) begin
            state <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          if (access_write & command_valid) begin
            operation_valid <= 1'b1;
            state <= STATE_OPERATION;
          end else if (~access_write & (register_number == REG_PKT_COUNTER)) begin
            state <= STATE_COUNTER;
          end else if (counter_clear) begin
            reg_rdata <= 32'd0;
            reg_ack <= 1'b0;
            state <= STATE_COUNTER;
          end else begin
            reg_rdata <= access_write ? 32'd0 : read_value;
            reg_ack <= 1'b1;
            state <= STATE_ACKNOWLEDGE;
          end
        end
        STATE_OPERATION: begin
          if (operation_done) begin
            operation_valid <= 1'b0;
            reg_rdata <= 32'd0;
            reg_ack <= 1'b1;
            state <= STATE_ACKNOWLEDGE;
          end
        end
        STATE_COUNTER: begin
          if (counter_request & acknowledge_synced) begin
            reg_rdata <= counter_value;
            reg_ack <= 1'b1;
            state <= STATE_ACKNOWLEDGE;
          end
        end
        default: begin
          if (~reg_req) begin
            reg_ack <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // capture the decoded address
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      register_number <= decode(reg_addr[31:2]);
      access_write <= reg_write;
      access_word <= reg_addr[5:2];
    end
  end

  // Run the counter handshake on its own reset, so that a reset of the packet domain alone clears it.
  // An access in progress then raises the request again.
  always_ff @(posedge clk) begin
    if (counter_reset) begin
      counter_request <= 1'b0;
    end else if (state == STATE_COUNTER) begin
      if (~counter_request & ~acknowledge_synced) begin
        counter_request <= 1'b1;
      end else if (counter_request & acknowledge_synced) begin
        counter_request <= 1'b0;
      end
    end
  end

  // A clear loads code 7 through the read's load path, as the word bits ORed with the write flag.
  always_ff @(posedge clk) begin
    if (((state == STATE_ACCESS) & ~access_write & (register_number == REG_PKT_COUNTER)) | counter_clear) begin
      counter_select <= pkt_counter_t'(access_word[2:0] | {3{access_write}});
    end
  end

  // write the settings
  logic write_now;

  assign write_now = (state == STATE_ACCESS) & access_write;

  // A clear write of 1 clears the core counters here and the packet counters through the handshake.
  assign counter_clear = write_now & (register_number == REG_COUNTER_CLEAR) & reg_wdata[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      mtu_log2 <= 3'd2;
      coalesce_threshold <= 6'd8;
      partition_key <= 16'hFFFF;
      peer_qp_base <= 24'd0;
      seed <= 64'd0;
      context_qpn <= '0;
      context_word <= 64'd0;
      shadow_index <= '0;
      shadow_word <= 64'd0;
      for (int i = 0; i < TEMPLATE_BYTES; i++) begin
        if (template_stored(i)) begin
          template_byte[i] <= 8'd0;
        end
      end
    end else begin
      if (write_now) begin
        unique case (register_number)
          REG_MTU: mtu_log2 <= reg_wdata[2:0];
          REG_ACK_COALESCE: coalesce_threshold <= reg_wdata[5:0];
          REG_PARTITION_KEY: partition_key <= reg_wdata[15:0];
          REG_PEER_QP_BASE: peer_qp_base <= reg_wdata[23:0];
          REG_SEED_LO: seed[31:0] <= reg_wdata;
          REG_SEED_HI: seed[63:32] <= reg_wdata;
          REG_CONTEXT_QPN: context_qpn <= reg_wdata[QPN_BITS-1:0];
          REG_CONTEXT_LO: context_word[31:0] <= reg_wdata;
          REG_CONTEXT_HI: context_word[63:32] <= reg_wdata;
          REG_SHADOW_INDEX: shadow_index <= reg_wdata[SHADOW_BITS-1:0];
          REG_SHADOW_LO: shadow_word[31:0] <= reg_wdata;
          REG_SHADOW_HI: shadow_word[63:32] <= reg_wdata;
          default: ;
        endcase
        for (int b = 0; b < 4; b++) begin
          for (int i = 0; i < TEMPLATE_BYTES; i++) begin
            if (template_stored(i) && (register_number == REG_TEMPLATE) && (4 * int'(access_word) + b == i)) begin
              template_byte[i] <= reg_wdata[8 * b +: 8];
            end
          end
        end
      end
      if ((state == STATE_OPERATION) & operation_done) begin
        if (operation_op == REQ_CTX_READ) begin
          context_word <= operation_result;
        end
        if (operation_op == REQ_SHADOW_READ) begin
          shadow_word <= operation_result;
        end
      end
    end
  end

  // hold the operation
  always_ff @(posedge clk) begin
    if (write_now & command_valid) begin
      operation_code <= command_op[2:0];
      operation_saved <= command_saved;
    end
  end

  assign operation_op = request_op_t'({1'b1, operation_code});

  always_comb begin
    operation = '0;
    operation.op = operation_op;
    operation.qpn = context_qpn;
    operation.data[63:0] = (operation_op == REQ_CTX_LOAD) ? context_word : shadow_word;
    operation.data[71:64] = shadow_index;
    operation.data[72] = operation_saved;
  end

  // count the core events
  logic [5:0] events;

  assign events = {count_duplicate, count_atomic, count_read, count_nak, count_ack, count_request};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      if (reset | counter_clear) begin
        core_counter[i] <= 32'd0;
      end else if (events[i]) begin
        core_counter[i] <= core_counter[i] + 32'd1;
      end
    end
  end

  // settings to the units
  always_comb begin
    port_config = '0;
    for (int i = 0; i < TEMPLATE_BYTES; i++) begin
      if (template_stored(i)) begin
        port_config.header_template[8 * i +: 8] = template_byte[i];
      end
    end
    port_config.seed = seed;
    port_config.peer_qp_base = peer_qp_base;
    port_config.partition_key = partition_key;
    port_config.coalesce_threshold = coalesce_threshold;
    port_config.mtu_log2 = mtu_log2;
  end

endmodule
