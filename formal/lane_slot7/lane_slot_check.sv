`ifndef SLOT
`define SLOT 7
`endif

module lane_slot_check #(
  parameter int SLOT = 7
) (
  input logic       control_clock,
  input logic       unit_clock,
  input logic       rst,
  input logic       scan_en,
  input logic       collecting_next,
  input logic [1:0] slab_index_next,
  input logic [1:0] align_next,
  input logic       selected,
  input logic [7:0] slot_open,
  input logic       column_run,
  input logic [2:0] column_slot
);

  // slot gate of the mutant, with bit 1 of the column sum inverted
  logic [4:0] mutant_column;
  logic mutant_open_next;
  logic mutant_open;

  assign mutant_column = (({1'b0, slab_index_next, 2'(SLOT % 4)} + 5'd3) ^ 5'd2) - {3'b000, align_next};
  assign mutant_open_next = collecting_next & (slab_index_next[0] == 1'(SLOT / 4))
                          & (mutant_column >= 5'd4) & (mutant_column <= 5'd9);

  always_ff @(posedge control_clock) begin
    if (rst) begin
      mutant_open <= 1'b0;
    end else begin
      mutant_open <= mutant_open_next;
    end
  end

  // set when only one of the two slot gates opens, cleared when both do
  logic original_load;
  logic mutant_load;
  logic differ;

  assign original_load = slot_open[SLOT] & selected;
  assign mutant_load = mutant_open & selected;

  always_ff @(posedge unit_clock) begin
    if (original_load != mutant_load) begin
      differ <= 1'b1;
    end else if (original_load) begin
      differ <= 1'b0;
    end
  end

  // the test pin opens every gate, which the mutant check leaves to scan insertion
  always_comb begin
    assume (!scan_en);
    assert (!(column_run && column_slot == 3'(SLOT) && differ));
  end

endmodule

bind trac_lane lane_slot_check #(.SLOT(`SLOT)) u_slot_check (.*);
