`timescale 1ns/1ps

module trac_figure_probe
  import trac_pkg::*;
(
  input logic             clk,
  input logic             rst,
  input logic             pix_valid,
  input logic             pix_sof,
  input logic             pix_sol,
  input logic             frame_start,
  input logic [15:0]      frame_num,
  input logic             line_error,
  input logic             line_pending,
  input logic             error_line,
  input logic             rec_valid,
  input logic             rec_ready,
  input logic [63:0]      rec_data,
  input logic [LANES-1:0] lane_assign,
  input logic [3:0]       assign_star,
  input logic [4:0]       drop_inc,
  input logic [3:0]       predict_state,
  input logic             wb_valid,
  input logic             miss_valid,
  input logic             ent_valid,
  input logic             ent_ready,
  input logic [15:0]      star_status
);

  // cycles are counted as the testbench counts them, and every signal is
  // sampled at the falling edge, where the cycle's values are settled
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // row state as the packer keeps it
  bit started = 1'b0;
  int beats = 0;
  bit overflow = 1'b0;

  // record link
  bit held = 1'b0;
  longint appear = 0;

  // predictor run
  bit predicting = 1'b0;
  longint predict_start = 0;
  int waits = 0;
  int offers = 0;
  int misses = 0;

  logic [15:0] last_frame_num = '0;
  logic last_error_line = 1'b0;

  always @(negedge clk) begin
    if (rst) begin
      started = 1'b0;
      beats = 0;
      overflow = 1'b0;
      predicting = 1'b0;
    end else begin
      // pixel port
      if (pix_valid) begin
        if (pix_sof) $display("PROBE %0d sof %0d", cycle, pix_sol);
        if (pix_sof || (pix_sol && started)) begin
          if (started && beats != 512) $display("PROBE %0d short %0d", cycle, beats);
          beats = 1;
          overflow = 1'b0;
          if (pix_sof) started = 1'b1;
        end else if (started) begin
          if (beats != 512) begin
            beats++;
          end else if (!overflow) begin
            $display("PROBE %0d long", cycle);
            overflow = 1'b1;
          end
        end
      end

      // frame start, FRAME and ERRORS.LINE
      if (frame_start) $display("PROBE %0d frame_start", cycle);
      if (frame_num != last_frame_num) $display("PROBE %0d frame_num %0d", cycle, frame_num);
      if (line_error) $display("PROBE %0d line_error", cycle);
      if (line_pending) $display("PROBE %0d line_pending", cycle);
      if (error_line != last_error_line) $display("PROBE %0d error_line %0d", cycle, error_line);

      // records, from the cycle in which each first appears
      if (rec_valid && !held) appear = cycle;
      if (rec_valid && rec_ready)
        $display("PROBE %0d record %0d %0d %0d", cycle, appear, rec_data[63:60], rec_data[5:3]);

      // lane assignment and drops
      for (int lane = 0; lane < LANES; lane++)
        if (lane_assign[lane]) $display("PROBE %0d assign %0d %0d", cycle, lane, assign_star);
      if (drop_inc != 5'd0) $display("PROBE %0d drop %0d", cycle, drop_inc);

      // predictor, from frame start until it is idle with every result written
      if (frame_start) begin
        if (predicting) $display("PROBE %0d predict_restart %0d", cycle, predict_start);
        predicting = 1'b1;
        predict_start = cycle;
        waits = 0;
        offers = 0;
        misses = 0;
      end else if (predicting) begin
        if (ent_valid && !ent_ready) waits++;
        if (ent_valid && ent_ready) offers++;
        if (miss_valid) misses++;
        if (predict_state == 4'd0 && !wb_valid && !miss_valid) begin
          $display("PROBE %0d predict %0d %0d %0d %0d %04h", cycle, predict_start, offers, misses,
                   waits, star_status);
          predicting = 1'b0;
        end
      end
    end
    held = rec_valid && !rec_ready;
    last_frame_num = frame_num;
    last_error_line = error_line;
  end

endmodule

bind trac trac_figure_probe u_figure_probe (
  .clk           (clk),
  .rst           (rst),
  .pix_valid     (pix_valid),
  .pix_sof       (pix_sof),
  .pix_sol       (pix_sol),
  .frame_start   (frame_start),
  .frame_num     (u_regs.frame_num),
  .line_error    (line_error),
  .line_pending  (u_regs.line_pending),
  .error_line    (u_regs.error_line),
  .rec_valid     (rec_valid),
  .rec_ready     (rec_ready),
  .rec_data      (rec_data),
  .lane_assign   (lane_assign),
  .assign_star   (assign_win.star),
  .drop_inc      (drop_inc),
  .predict_state (u_predict.state),
  .wb_valid      (u_predict.wb_valid),
  .miss_valid    (u_predict.miss_valid),
  .ent_valid     (ent_valid),
  .ent_ready     (ent_ready),
  .star_status   (u_regs.star_status)
);
