// Frees walked records, holding each level head until its level is behind the walk.
module tob_release_free
  import tob_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  data_valid,      // a walked record is on the read port
  input  logic                  data_last,       // and it ends its work item
  input  logic [IDX_W-1:0]      data_idx,
  input  logic [IDX_W-1:0]      data_level_head,
  output logic [1:0]            rel_free_valid,
  output logic [1:0][IDX_W-1:0] rel_free_idx
);

  logic             held_valid;
  logic [IDX_W-1:0] held_idx;
  logic             is_head;
  logic             other_level;
  logic             free_held;
  logic             free_record;

  // DECISION
  // A record that reaches the walk belongs to the held level or starts the
  // next one, because every level is walked from its head.
  assign is_head = data_idx == data_level_head;
  assign other_level = data_level_head != held_idx;
  assign free_held = data_valid & held_valid & (other_level | data_last);
  assign free_record = data_valid & (~is_head | data_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      held_idx <= '0;
    end else if (data_valid) begin
      if (data_last) begin
        held_valid <= 1'b0;
      end else if (is_head) begin
        held_valid <= 1'b1;
        held_idx <= data_idx;
      end else if (other_level) begin
        held_valid <= 1'b0;
      end
    end
  end

  // FREE PORTS
  // Slot 0 is filled first.
  always_ff @(posedge clk) begin
    if (rst) begin
      rel_free_valid <= '0;
      rel_free_idx <= '0;
    end else begin
      rel_free_valid[0] <= free_held | free_record;
      rel_free_valid[1] <= free_held & free_record;
      rel_free_idx[0] <= free_held ? held_idx : data_idx;
      rel_free_idx[1] <= data_idx;
    end
  end

endmodule
