`timescale 1ns/1ps

module trac_lane_probe (
  input logic clk,
  input logic rst,
  input logic start,
  input logic take,
  input logic take_last,
  input logic handshake,
  input logic abort
);

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (!rst) begin
      if (start) $display("PROBE %0d lane %m start", cycle);
      if (take) $display("PROBE %0d lane %m %s", cycle, take_last ? "last" : "take");
      if (handshake) $display("PROBE %0d lane %m taken", cycle);
      if (abort) $display("PROBE %0d lane %m abort", cycle);
    end
  end

endmodule

bind trac_lane trac_lane_probe u_lane_probe (
  .clk       (clk),
  .rst       (rst),
  .start     (start),
  .take      (take),
  .take_last (take_last),
  .handshake (handshake),
  .abort     (lane_abort)
);
