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
  output logic [5:0] coalesce_threshold,
  output logic [2:0] mtu_log2,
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
  input  logic counter_request_seen,
  output pkt_access_t counter_select,
  output logic [31:0] counter_write_data,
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
    STATE_PACKET,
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

  // core settings and operation registers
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
  logic request_echo;
  logic request_start;
  logic counter_clear;
  logic packet_access;
  logic [4:0] packet_code;

  rsp_sync u_acknowledge_sync (
    .clk(clk),
    .in(counter_acknowledge),
    .out(acknowledge_synced)
  );

  rsp_sync u_request_echo_sync (
    .clk(clk),
    .in(counter_request_seen),
    .out(request_echo)
  );

  // read data of the register being accessed
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    unique case (register_number)
      REG_ID: read_value = 32'h5253_5001;
      REG_ENGINES: read_value = 32'(NUM_READ_ENGINES);
      REG_MTU: read_value = {29'd0, mtu_log2};
      REG_ACK_COALESCE: read_value = {26'd0, coalesce_threshold};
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
          end else if (packet_access) begin
            state <= STATE_PACKET;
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
        STATE_PACKET: begin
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
    end else if (state == STATE_PACKET) begin
      if (request_start) begin
        counter_request <= 1'b1;
      end else if (counter_request & acknowledge_synced) begin
        counter_request <= 1'b0;
      end
    end
  end

  // write the core settings
  logic write_now;

  assign write_now = (state == STATE_ACCESS) & access_write;

  // A clear write of 1 clears the core counters here and the packet counters through the handshake.
  assign counter_clear = write_now & (register_number == REG_COUNTER_CLEAR) & reg_wdata[0];

  // Hand a packet counter read, a packet setting access or a clear to the packet domain. Writes to the
  // read-only packet counters are acknowledged here.
  logic packet_setting;

  assign packet_setting = (register_number == REG_PARTITION_KEY) | (register_number == REG_PEER_QP_BASE)
                        | (register_number == REG_SEED_LO) | (register_number == REG_SEED_HI)
                        | (register_number == REG_TEMPLATE);
  assign packet_access = (~access_write & (register_number == REG_PKT_COUNTER)) | packet_setting | counter_clear;

  always_comb begin
    unique case (register_number)
      REG_PARTITION_KEY: packet_code = PKT_PARTITION_KEY;
      REG_PEER_QP_BASE: packet_code = PKT_PEER_QP_BASE;
      REG_SEED_LO: packet_code = PKT_SEED_LO;
      REG_SEED_HI: packet_code = PKT_SEED_HI;
      REG_TEMPLATE: packet_code = PKT_TEMPLATE | {1'b0, access_word};
      REG_COUNTER_CLEAR: packet_code = PKT_COUNT_CLEAR;
      default: packet_code = {2'b00, access_word[2:0]};
    endcase
  end

  // Start a request only once the packet domain has seen the last one fall, which a core reset can cut short, and
  // load the select and write data with it, so that they stay steady while the packet domain may sample them.
  assign request_start = (state == STATE_PACKET) & ~counter_request & ~acknowledge_synced & ~request_echo;

  always_ff @(posedge clk) begin
    if (request_start) begin
      counter_select.write <= access_write;
      counter_select.code <= packet_code;
      counter_write_data <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mtu_log2 <= 3'd2;
      coalesce_threshold <= 6'd8;
      context_qpn <= '0;
      context_word <= 64'd0;
      shadow_index <= '0;
      shadow_word <= 64'd0;
    end else begin
      if (write_now) begin
        unique case (register_number)
          REG_MTU: mtu_log2 <= reg_wdata[2:0];
          REG_ACK_COALESCE: coalesce_threshold <= reg_wdata[5:0];
          REG_CONTEXT_QPN: context_qpn <= reg_wdata[QPN_BITS-1:0];
          REG_CONTEXT_LO: context_word[31:0] <= reg_wdata;
          REG_CONTEXT_HI: context_word[63:32] <= reg_wdata;
          REG_SHADOW_INDEX: shadow_index <= reg_wdata[SHADOW_BITS-1:0];
          REG_SHADOW_LO: shadow_word[31:0] <= reg_wdata;
          REG_SHADOW_HI: shadow_word[63:32] <= reg_wdata;
          default: ;
        endcase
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

endmodule
