// Atomic unit
module rsp_atomic
  import rsp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic access_valid,
  input  logic access_read,
  input  logic [SHADOW_BITS-1:0] access_index,
  input  atomic_op_t operation,
  input  logic [127:0] operand,
  output logic [63:0] target,
  output logic [63:0] saved,
  output logic busy
);

  // stage registers
  logic valid4;
  logic [SHADOW_BITS-1:0] index4;

  logic valid5;
  logic [SHADOW_BITS-1:0] index5;
  logic [63:0] base_target5;
  logic [63:0] base_saved5;
  logic forward5;

  logic valid6;
  logic [SHADOW_BITS-1:0] index6;
  logic [63:0] target6;
  logic [63:0] saved6;

  // posted write of both shadow macros, written and drained together
  logic posted_valid;
  logic [SHADOW_BITS-1:0] posted_index;
  logic [63:0] posted_target;
  logic [63:0] posted_saved;

  // give the port to a read, otherwise drain the posted write
  logic ram_enable;
  logic ram_write;
  logic [SHADOW_BITS-1:0] ram_address;
  logic [63:0] target_read;
  logic [63:0] saved_read;

  assign ram_enable = access_read | posted_valid;
  assign ram_write = ~access_read & posted_valid;
  assign ram_address = access_read ? access_index : posted_index;

  rsp_sram_256x64 shadow_ram_0 (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(posted_target),
    .read_data(target_read)
  );

  rsp_sram_256x64 shadow_ram_1 (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(posted_saved),
    .read_data(saved_read)
  );

  // register cycle 4
  always_ff @(posedge clk) begin
    if (reset) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= access_valid;
    end
    index4 <= access_index;
  end

  // Merge the words written since the read, the one leaving cycle 6 first and then the posted
  // write. Together with the cycle 5 forwarding this covers the three accesses ahead.
  logic hit_sixth4;
  logic hit_posted4;
  logic [63:0] base_target4;
  logic [63:0] base_saved4;

  assign hit_sixth4 = valid6 & (index6 == index4);
  assign hit_posted4 = posted_valid & (posted_index == index4);

  always_comb begin
    if (hit_sixth4) begin
      base_target4 = target6;
      base_saved4 = saved6;
    end else if (hit_posted4) begin
      base_target4 = posted_target;
      base_saved4 = posted_saved;
    end else begin
      base_target4 = target_read;
      base_saved4 = saved_read;
    end
  end

  // register cycle 5
  always_ff @(posedge clk) begin
    if (reset) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
    end
    index5 <= index4;
    base_target5 <= base_target4;
    base_saved5 <= base_saved4;
    forward5 <= valid5 & (index5 == index4);
  end

  // cycle 5: add and compare for both the forwarded and the merged word, then select
  logic [63:0] operand_high;
  logic [63:0] operand_low;
  logic [63:0] current_target;
  logic [63:0] current_saved;
  logic [63:0] sum;
  logic equal;
  logic [63:0] target_next;
  logic [63:0] saved_next;

  assign operand_high = operand[127:64];
  assign operand_low = operand[63:0];
  assign current_target = forward5 ? target6 : base_target5;
  assign current_saved = forward5 ? saved6 : base_saved5;
  assign sum = forward5 ? prefix_add(target6, operand_high, 1'b0) : prefix_add(base_target5, operand_high, 1'b0);
  assign equal = forward5 ? (target6 == operand_low) : (base_target5 == operand_low);

  always_comb begin
    unique case (operation)
      ATOMIC_KEEP: begin
        target_next = current_target;
        saved_next = current_saved;
      end
      ATOMIC_FETCH_ADD: begin
        target_next = sum;
        saved_next = current_target;
      end
      ATOMIC_COMPARE_SWAP: begin
        target_next = equal ? operand_high : current_target;
        saved_next = current_target;
      end
      ATOMIC_LOAD_TARGET: begin
        target_next = operand_low;
        saved_next = current_saved;
      end
      ATOMIC_LOAD_SAVED: begin
        target_next = current_target;
        saved_next = operand_low;
      end
      default: begin
        target_next = operand_high;
        saved_next = operand_low;
      end
    endcase
  end

  // register cycle 6; for other requests it carries the operand to the descriptor
  always_ff @(posedge clk) begin
    if (reset) begin
      valid6 <= 1'b0;
    end else begin
      valid6 <= valid5;
    end
    index6 <= index5;
    target6 <= target_next;
    saved6 <= saved_next;
  end

  assign target = target6;
  assign saved = saved6;

  // write back into the posted write
  always_ff @(posedge clk) begin
    if (reset) begin
      posted_valid <= 1'b0;
    end else begin
      posted_valid <= valid6 | (posted_valid & access_read);
    end
    if (valid6) begin
      posted_index <= index6;
      posted_target <= target6;
      posted_saved <= saved6;
    end
  end

  assign busy = valid4 | valid5 | valid6 | posted_valid;

  // check the posted write
  always_ff @(posedge clk) begin
    if (!reset & valid6) begin
      assert (!(posted_valid & access_read & (posted_index != index6)))
        else $error("shadow posted write overflows");
    end
  end

endmodule
