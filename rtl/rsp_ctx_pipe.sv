// Context pipeline
module rsp_ctx_pipe
  import rsp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic halt,
  output logic drained,
  input  logic request_valid,
  input  request_t request,
  output logic request_ready,
  input  logic operation_valid,
  input  request_t operation,
  output logic operation_done,
  output logic [63:0] operation_result,
  output logic descriptor_valid,
  output descriptor_t descriptor,
  input  logic [$clog2(DESCRIPTOR_FIFO_DEPTH):0] descriptor_space,
  input  logic [5:0] coalesce_threshold,
  input  logic [2:0] mtu_log2,
  input  logic test_enable,
  output logic count_request,
  output logic count_ack,
  output logic count_nak,
  output logic count_read,
  output logic count_atomic,
  output logic count_duplicate
);

  // request class, decoded in cycle 1
  typedef struct packed {
    logic first_middle;
    logic last_only;
    logic read;
    logic compare_swap;
    logic fetch_add;
    logic context_load;
    logic context_read;
    logic shadow_load;
    logic shadow_read;
  } class_t;

  // per-candidate figures for the cycle 3 update
  typedef struct packed {
    logic equal;
    logic duplicate;
    logic [PSN_BITS-1:0] msn_next;
    logic [5:0] count_next;
    logic count_reached;
  } prepared_t;

  // descriptor PSN source
  typedef enum logic [1:0] {
    PSN_REQUEST = 2'd0,
    PSN_EXPECTED = 2'd1,
    PSN_PREVIOUS = 2'd2
  } psn_source_t;

  function automatic class_t classify(request_op_t op);
    class_t result;
    result = '0;
    unique case (op)
      REQ_SEND_FIRST, REQ_SEND_MIDDLE, REQ_WRITE_FIRST, REQ_WRITE_MIDDLE: result.first_middle = 1'b1;
      REQ_SEND_LAST, REQ_SEND_ONLY, REQ_WRITE_LAST, REQ_WRITE_ONLY: result.last_only = 1'b1;
      REQ_READ: result.read = 1'b1;
      REQ_COMPARE_SWAP: result.compare_swap = 1'b1;
      REQ_FETCH_ADD: result.fetch_add = 1'b1;
      REQ_CTX_LOAD: result.context_load = 1'b1;
      REQ_CTX_READ: result.context_read = 1'b1;
      REQ_SHADOW_LOAD: result.shadow_load = 1'b1;
      REQ_SHADOW_READ: result.shadow_read = 1'b1;
      default: result = '0;
    endcase
    return result;
  endfunction

  // Each of these functions reads only some of the fields it is given.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic is_request(class_t value);
    return value.first_middle | value.last_only | value.read | value.compare_swap | value.fetch_add;
  endfunction

  function automatic logic is_atomic(class_t value);
    return value.compare_swap | value.fetch_add;
  endfunction

  function automatic logic is_shadow_operation(class_t value);
    return value.shadow_load | value.shadow_read;
  endfunction

  function automatic logic uses_context(class_t value);
    return is_request(value) | value.context_load | value.context_read;
  endfunction

  function automatic logic uses_shadow(class_t value);
    return is_atomic(value) | is_shadow_operation(value);
  endfunction

  function automatic logic is_operation(class_t value);
    return value.context_load | value.context_read | is_shadow_operation(value);
  endfunction

  // macro number {bank, macro} of a QP
  function automatic logic [2:0] macro_of(logic [QPN_BITS-1:0] qpn);
    return {qpn[1:0], qpn[2]};
  endfunction

  function automatic prepared_t prepare(context_t word, logic [PSN_BITS-1:0] psn, logic [5:0] threshold);
    prepared_t result;
    logic [63:0] difference;
    logic [6:0] count_next;
    difference = prefix_add(64'(psn), 64'(~word.expected_psn), 1'b1);
    count_next = {1'b0, word.coalesce_count} + 7'd1;
    result.equal = psn == word.expected_psn;
    result.duplicate = difference[PSN_BITS-1];
    result.msn_next = PSN_BITS'(prefix_add(64'(word.msn), 64'd0, 1'b1));
    result.count_next = count_next[5:0];
    result.count_reached = count_next >= {1'b0, threshold};
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // apply the settings' limits
  logic [5:0] threshold;
  logic [2:0] mtu_code;
  logic [3:0] mtu_shift;

  assign threshold = (coalesce_threshold == 6'd0) ? 6'd1 : coalesce_threshold;
  assign mtu_code = (mtu_log2 > 3'd4) ? 3'd4 : mtu_log2;
  assign mtu_shift = {1'b0, mtu_code} + 4'd8;

  // stage registers
  logic valid2;
  class_t class2;
  logic [QPN_BITS-1:0] qpn2;
  logic [7:0] macro_select2;
  logic [PSN_BITS-1:0] psn2;
  logic ack_request2;
  logic [127:0] data2;
  logic [PSN_BITS-1:0] packet_count2;
  logic [2:0] mtu_code2;
  logic [2:0] mtu_code3;
  logic [2:0] mtu_code4;
  logic [2:0] mtu_code5;
  logic [2:0] mtu_code6;
  logic context_skip2;
  logic shadow_skip2;

  logic valid3;
  class_t class3;
  logic [QPN_BITS-1:0] qpn3;
  logic [PSN_BITS-1:0] psn3;
  logic ack_request3;
  logic [127:0] data3;
  logic [PSN_BITS-1:0] psn_next3;
  logic [PSN_BITS-1:0] psn_after_read3;
  context_t read_context3;
  prepared_t prepared_read3;
  prepared_t prepared_fifth3;
  logic match_fourth3;
  logic match_fifth3;
  logic context_skip3;
  logic shadow_skip3;

  logic valid4;
  class_t class4;
  logic [QPN_BITS-1:0] qpn4;
  logic [PSN_BITS-1:0] psn4;
  logic [127:0] data4;
  context_t context4;
  logic produce4;
  descriptor_kind_t kind4;
  logic access_error4;
  psn_source_t psn_source4;
  atomic_op_t atomic_op4;
  logic duplicate4;

  logic valid5;
  class_t class5;
  logic [QPN_BITS-1:0] qpn5;
  logic [127:0] data5;
  context_t context5;
  logic produce5;
  descriptor_kind_t kind5;
  logic access_error5;
  logic [PSN_BITS-1:0] descriptor_psn5;
  atomic_op_t atomic_op5;

  logic valid6;
  class_t class6;
  logic [QPN_BITS-1:0] qpn6;
  context_t context6;
  logic produce6;
  descriptor_kind_t kind6;
  logic access_error6;
  logic [PSN_BITS-1:0] descriptor_psn6;
  logic result_saved6;

  // posted writes, one per context macro
  logic [7:0] posted_valid;
  logic [7:0] posted_row [8];
  context_t posted_data [8];

  // context macro pins
  logic [7:0] ram_read;
  logic [7:0] ram_enable;
  logic [7:0] ram_write;
  logic [7:0] ram_address [8];
  logic [63:0] ram_read_data [8];

  // pick the candidate, a register operation first
  logic operation_busy;
  logic operation_pending;
  request_t candidate;
  logic candidate_valid;
  class_t candidate_class;
  logic same_qpn;
  logic bank_blocked;
  logic shadow_blocked;
  logic context_skip;
  logic shadow_skip;
  logic [2:0] reserved;
  logic [$clog2(DESCRIPTOR_FIFO_DEPTH):0] needed;
  logic credit_ok;
  logic grant;

  assign operation_pending = operation_valid & ~operation_busy;
  assign candidate = operation_pending ? operation : request;
  assign candidate_valid = operation_pending | request_valid;
  assign candidate_class = classify(candidate.op);
  assign same_qpn = candidate.qpn == qpn2;

  // Block the drain slot and the shadow drain slot. A shadow operation carries no QPN of its own, so
  // it always counts as a different QPN next to another shadow access.
  assign bank_blocked = valid2 & uses_context(class2) & uses_context(candidate_class)
                      & (candidate.qpn[1:0] == qpn2[1:0]) & ~same_qpn;
  assign shadow_blocked = valid2 & uses_shadow(class2) & uses_shadow(candidate_class)
                        & (is_shadow_operation(class2) | is_shadow_operation(candidate_class) | ~same_qpn);

  // Skip the macro reads behind a request to the same QP, whose result is forwarded.
  assign context_skip = valid2 & uses_context(class2) & uses_context(candidate_class) & same_qpn;
  assign shadow_skip = valid2 & is_atomic(class2) & is_atomic(candidate_class) & same_qpn;

  // reserve a descriptor FIFO entry for every request in flight
  assign reserved = 3'(valid2 & is_request(class2))
                  + 3'(valid3 & is_request(class3))
                  + 3'(valid4 & produce4)
                  + 3'(valid5 & produce5)
                  + 3'(valid6 & produce6);
  assign needed = $bits(needed)'(reserved) + $bits(needed)'(is_request(candidate_class));
  assign credit_ok = descriptor_space >= needed;

  assign grant = candidate_valid & ~halt & ~bank_blocked & ~shadow_blocked & credit_ok;
  assign request_ready = grant & ~operation_pending;

  // track the register operation in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      operation_busy <= 1'b0;
    end else if (grant & operation_pending) begin
      operation_busy <= 1'b1;
    end else if (operation_done) begin
      operation_busy <= 1'b0;
    end
  end

  // count the read response packets
  logic [31:0] dma_length;
  logic [PSN_BITS-1:0] packet_quotient;
  logic packet_remainder;
  logic [PSN_BITS-1:0] packet_count;

  assign dma_length = request.data[31:0];
  assign packet_quotient = 24'(dma_length >> mtu_shift);
  assign packet_remainder = |(dma_length & ~(32'hFFFF_FFFF << mtu_shift));
  assign packet_count = (dma_length == 32'd0) ? 24'd1 : PSN_BITS'(prefix_add(64'(packet_quotient), 64'd0, packet_remainder));

  // give each macro port to a read, otherwise drain the posted write
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      ram_read[i] = grant & uses_context(candidate_class) & ~context_skip & (macro_of(candidate.qpn) == 3'(i));
      ram_enable[i] = ram_read[i] | posted_valid[i];
      ram_write[i] = ~ram_read[i] & posted_valid[i];
      ram_address[i] = ram_read[i] ? candidate.qpn[QPN_BITS-1:3] : posted_row[i];
    end
  end

  rsp_sram_256x64 ctx_ram_b0_m0 (
    .clk(clk),
    .enable(ram_enable[0]),
    .write(ram_write[0]),
    .address(ram_address[0]),
    .write_data(posted_data[0]),
    .read_data(ram_read_data[0])
  );

  rsp_sram_256x64 ctx_ram_b0_m1 (
    .clk(clk),
    .enable(ram_enable[1]),
    .write(ram_write[1]),
    .address(ram_address[1]),
    .write_data(posted_data[1]),
    .read_data(ram_read_data[1])
  );

  rsp_sram_256x64 ctx_ram_b1_m0 (
    .clk(clk),
    .enable(ram_enable[2]),
    .write(ram_write[2]),
    .address(ram_address[2]),
    .write_data(posted_data[2]),
    .read_data(ram_read_data[2])
  );

  rsp_sram_256x64 ctx_ram_b1_m1 (
    .clk(clk),
    .enable(ram_enable[3]),
    .write(ram_write[3]),
    .address(ram_address[3]),
    .write_data(posted_data[3]),
    .read_data(ram_read_data[3])
  );

  rsp_sram_256x64 ctx_ram_b2_m0 (
    .clk(clk),
    .enable(ram_enable[4]),
    .write(ram_write[4]),
    .address(ram_address[4]),
    .write_data(posted_data[4]),
    .read_data(ram_read_data[4])
  );

  rsp_sram_256x64 ctx_ram_b2_m1 (
    .clk(clk),
    .enable(ram_enable[5]),
    .write(ram_write[5]),
    .address(ram_address[5]),
    .write_data(posted_data[5]),
    .read_data(ram_read_data[5])
  );

  rsp_sram_256x64 ctx_ram_b3_m0 (
    .clk(clk),
    .enable(ram_enable[6]),
    .write(ram_write[6]),
    .address(ram_address[6]),
    .write_data(posted_data[6]),
    .read_data(ram_read_data[6])
  );

  rsp_sram_256x64 ctx_ram_b3_m1 (
    .clk(clk),
    .enable(ram_enable[7]),
    .write(ram_write[7]),
    .address(ram_address[7]),
    .write_data(posted_data[7]),
    .read_data(ram_read_data[7])
  );

  // register cycle 2
  always_ff @(posedge clk) begin
    if (reset) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= grant;
    end
  end

  always_ff @(posedge clk) begin
    class2 <= candidate_class;
    qpn2 <= candidate.qpn;
    macro_select2 <= 8'(1) << macro_of(candidate.qpn);
    psn2 <= candidate.psn;
    ack_request2 <= candidate.ack_request;
    data2 <= candidate.data;
    packet_count2 <= packet_count;
    mtu_code2 <= mtu_code;
    context_skip2 <= context_skip;
    shadow_skip2 <= shadow_skip;
  end

  // Replace the read data with the posted write of the same row. Taken in cycle 2, the posted write
  // also holds the write-back made in the read cycle, so cycle 3 forwards from cycles 4 and 5 only.
  // The macro is selected by a one-hot register of its own, because qpn2 also feeds the next grant's
  // compares and its fan-out made this the slowest path of the pipeline.
  logic [7:0] row_hit2;
  logic posted_hit2;
  context_t posted_word2;
  context_t ram_word2;
  context_t read_context2;

  always_comb begin
    posted_word2 = '0;
    ram_word2 = '0;
    for (int i = 0; i < 8; i++) begin
      row_hit2[i] = posted_valid[i] & (posted_row[i] == qpn2[QPN_BITS-1:3]);
      if (macro_select2[i]) begin
        posted_word2 = posted_word2 | posted_data[i];
        ram_word2 = ram_word2 | ram_read_data[i];
      end
    end
  end

  assign posted_hit2 = |(macro_select2 & row_hit2);
  assign read_context2 = posted_hit2 ? posted_word2 : ram_word2;

  // register cycle 3 with the figures of every candidate prepared
  always_ff @(posedge clk) begin
    if (reset) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    class3 <= class2;
    qpn3 <= qpn2;
    mtu_code3 <= mtu_code2;
    psn3 <= psn2;
    ack_request3 <= ack_request2;
    data3 <= data2;
    psn_next3 <= PSN_BITS'(prefix_add(64'(psn2), 64'd0, 1'b1));
    psn_after_read3 <= PSN_BITS'(prefix_add(64'(psn2), 64'(packet_count2), 1'b0));
    read_context3 <= read_context2;
    prepared_read3 <= prepare(read_context2, psn2, threshold);
    prepared_fifth3 <= prepare(context4, psn2, threshold);
    match_fourth3 <= valid3 & uses_context(class3) & (qpn3 == qpn2);
    match_fifth3 <= valid4 & uses_context(class4) & (qpn4 == qpn2);
    context_skip3 <= context_skip2;
    shadow_skip3 <= shadow_skip2;
  end

  // select the newest context of the QP
  prepared_t prepared_fourth3;
  context_t selected;
  prepared_t prepared;

  assign prepared_fourth3 = prepare(context4, psn3, threshold);

  always_comb begin
    if (match_fourth3) begin
      selected = context4;
      prepared = prepared_fourth3;
    end else if (match_fifth3) begin
      selected = context5;
      prepared = prepared_fifth3;
    end else begin
      selected = read_context3;
      prepared = prepared_read3;
    end
  end

  // check the PSN and update the context
  context_t updated;
  logic produce;
  descriptor_kind_t kind;
  logic access_error;
  psn_source_t psn_source;
  atomic_op_t atomic_op;
  logic duplicate;

  always_comb begin
    updated = selected;
    produce = 1'b0;
    kind = DESC_ACK;
    access_error = 1'b0;
    psn_source = PSN_REQUEST;
    atomic_op = ATOMIC_PASS;
    duplicate = 1'b0;

    if (class3.context_load) begin
      updated = data3[63:0];
    end else if (class3.shadow_load) begin
      atomic_op = data3[72] ? ATOMIC_LOAD_SAVED : ATOMIC_LOAD_TARGET;
    end else if (class3.shadow_read) begin
      atomic_op = ATOMIC_KEEP;
    end else if (is_request(class3)) begin
      if (is_atomic(class3)) begin
        atomic_op = ATOMIC_KEEP;
      end

      if (prepared.equal) begin
        updated.nak_state = 1'b0;
        if (is_atomic(class3) & ~selected.atomic_enable) begin
          updated.coalesce_count = 6'd0;
          produce = 1'b1;
          kind = DESC_NAK;
          access_error = 1'b1;
        end else begin
          updated.expected_psn = class3.read ? psn_after_read3 : psn_next3;
          if (class3.first_middle) begin
            if (prepared.count_reached | ack_request3) begin
              updated.coalesce_count = 6'd0;
              produce = 1'b1;
            end else begin
              updated.coalesce_count = prepared.count_next;
            end
          end else begin
            updated.msn = prepared.msn_next;
            updated.coalesce_count = 6'd0;
            produce = 1'b1;
            if (class3.read) begin
              kind = DESC_READ;
            end else if (is_atomic(class3)) begin
              kind = DESC_ATOMIC;
              atomic_op = class3.fetch_add ? ATOMIC_FETCH_ADD : ATOMIC_COMPARE_SWAP;
            end
          end
        end
      end else if (~prepared.duplicate) begin
        if (~selected.nak_state) begin
          updated.nak_state = 1'b1;
          updated.coalesce_count = 6'd0;
          produce = 1'b1;
          kind = DESC_NAK;
          psn_source = PSN_EXPECTED;
        end
      end else begin
        duplicate = 1'b1;
        if (is_atomic(class3)) begin
          produce = 1'b1;
          if (selected.atomic_enable) begin
            kind = DESC_ATOMIC;
          end else begin
            kind = DESC_NAK;
            access_error = 1'b1;
          end
        end else if (class3.read) begin
          produce = 1'b1;
          kind = DESC_READ;
        end else begin
          // Acknowledge every duplicate write or send packet. A requester whose window is full of unacknowledged
          // first and middle packets resends them without AckReq, and would wait for ever on a coalesced reply.
          produce = 1'b1;
          psn_source = PSN_PREVIOUS;
        end
      end
    end
  end

  // register cycle 4
  always_ff @(posedge clk) begin
    if (reset) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    class4 <= class3;
    qpn4 <= qpn3;
    mtu_code4 <= mtu_code3;
    psn4 <= psn3;
    data4 <= data3;
    context4 <= updated;
    produce4 <= produce;
    kind4 <= kind;
    access_error4 <= access_error;
    psn_source4 <= psn_source;
    atomic_op4 <= atomic_op;
    duplicate4 <= duplicate;
  end

  // write back into the posted write of the macro
  logic [2:0] macro4;
  logic write_back4;

  assign macro4 = macro_of(qpn4);
  assign write_back4 = valid4 & uses_context(class4);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (reset) begin
        posted_valid[i] <= 1'b0;
      end else begin
        posted_valid[i] <= (write_back4 & (macro4 == 3'(i))) | (posted_valid[i] & ram_read[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (write_back4 & (macro4 == 3'(i))) begin
        posted_row[i] <= qpn4[QPN_BITS-1:3];
        posted_data[i] <= context4;
      end
    end
  end

  // pick the descriptor PSN
  logic [PSN_BITS-1:0] descriptor_psn4;

  always_comb begin
    unique case (psn_source4)
      PSN_EXPECTED: descriptor_psn4 = context4.expected_psn;
      PSN_PREVIOUS: descriptor_psn4 = context4.expected_psn - 24'd1;
      default: descriptor_psn4 = psn4;
    endcase
  end

  // register cycle 5
  always_ff @(posedge clk) begin
    if (reset) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    class5 <= class4;
    qpn5 <= qpn4;
    mtu_code5 <= mtu_code4;
    data5 <= data4;
    context5 <= context4;
    produce5 <= produce4;
    kind5 <= kind4;
    access_error5 <= access_error4;
    descriptor_psn5 <= descriptor_psn4;
    atomic_op5 <= atomic_op4;
  end

  // register cycle 6
  always_ff @(posedge clk) begin
    if (reset) begin
      valid6 <= 1'b0;
    end else begin
      valid6 <= valid5;
    end
  end

  always_ff @(posedge clk) begin
    class6 <= class5;
    qpn6 <= qpn5;
    mtu_code6 <= mtu_code5;
    context6 <= context5;
    produce6 <= produce5;
    kind6 <= kind5;
    access_error6 <= access_error5;
    descriptor_psn6 <= descriptor_psn5;
    result_saved6 <= data5[72];
  end

  // run the shadow words from cycle 3 to cycle 6
  logic shadow_access3;
  logic [SHADOW_BITS-1:0] shadow_index3;
  logic [63:0] target6;
  logic [63:0] saved6;
  logic shadow_busy;

  assign shadow_access3 = valid3 & uses_shadow(class3);
  assign shadow_index3 = is_shadow_operation(class3) ? data3[71:64] : selected.shadow_index;

  rsp_atomic u_atomic (
    .clk(clk),
    .reset(reset),
    .access_valid(shadow_access3),
    .access_read(shadow_access3 & ~shadow_skip3),
    .access_index(shadow_index3),
    .operation(atomic_op5),
    .operand(data5),
    .target(target6),
    .saved(saved6),
    .busy(shadow_busy)
  );

  // write the descriptor in cycle 6
  assign descriptor_valid = valid6 & produce6;
  assign descriptor.kind = kind6;
  assign descriptor.qpn = qpn6;
  assign descriptor.psn = descriptor_psn6;
  assign descriptor.msn = context6.msn;
  assign descriptor.mtu_code = mtu_code6;
  assign descriptor.data = (kind6 == DESC_NAK) ? {88'd0, access_error6 ? SYNDROME_NAK_ACCESS : SYNDROME_NAK_SEQUENCE}
                         : (kind6 == DESC_ATOMIC) ? {saved6, 32'd0} : {target6, saved6[31:0]};

  // return the register operation result
  assign operation_done = valid6 & is_operation(class6);
  assign operation_result = class6.shadow_read ? (result_saved6 ? saved6 : target6) : context6;

  // pulse the core counters
  assign count_request = valid2 & is_request(class2);
  assign count_ack = valid4 & produce4 & (kind4 == DESC_ACK);
  assign count_nak = valid4 & produce4 & (kind4 == DESC_NAK);
  assign count_read = valid4 & produce4 & (kind4 == DESC_READ);
  assign count_atomic = valid4 & produce4 & (kind4 == DESC_ATOMIC);
  assign count_duplicate = valid4 & duplicate4;

  // report the pipeline empty under halt
  always_ff @(posedge clk) begin
    drained <= halt & ~(valid2 | valid3 | valid4 | valid5 | valid6) & ~|posted_valid & ~shadow_busy;
  end

  // No clock gate is placed in this unit, so the scan enable is not used.
  logic unused;
  assign unused = test_enable;

  // check the posted writes, the forwarding and the descriptor timing
  logic [7:0] cycle;
  logic [7:0] stamp2;
  logic [7:0] stamp3;
  logic [7:0] stamp4;
  logic [7:0] stamp5;
  logic [7:0] stamp6;
  logic [7:0] last_stamp;
  logic wrote_last_cycle;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle <= 8'd0;
      wrote_last_cycle <= 1'b0;
    end else begin
      cycle <= cycle + 8'd1;
      wrote_last_cycle <= descriptor_valid;
    end
    stamp2 <= cycle;
    stamp3 <= stamp2;
    stamp4 <= stamp3;
    stamp5 <= stamp4;
    stamp6 <= stamp5;
    last_stamp <= stamp6;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int i = 0; i < 8; i++) begin
        if (write_back4 & (macro4 == 3'(i))) begin
          assert (!(posted_valid[i] & ram_read[i] & (posted_row[i] != qpn4[QPN_BITS-1:3])))
            else $error("context posted write %0d overflows", i);
        end
      end
      if (valid3 & context_skip3) begin
        assert (match_fourth3)
          else $error("skipped context read without a forwarded context");
      end
      if (descriptor_valid) begin
        assert (cycle - stamp6 == 8'd5)
          else $error("descriptor written %0d cycles after its grant", cycle - stamp6);
      end
      if (descriptor_valid & wrote_last_cycle) begin
        assert (stamp6 == last_stamp + 8'd1)
          else $error("descriptors out of grant order");
      end
    end
  end

endmodule
