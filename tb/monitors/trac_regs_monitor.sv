`timescale 1ns/1ps

// Bound into the core for the counter and error checks only. A DROP_COUNT
// write that lands in the cycle in which the counter steps must leave it at 0,
// and an ERRORS write of 1 in the cycle in which a row error is found must
// leave the bit at 1.
module trac_regs_monitor (
  input logic        clk,
  input logic        rst,
  input logic        write_drop,
  input logic        write_reject,
  input logic        write_errors,
  input logic        clear_bit,
  input logic [4:0]  drop_pending,
  input logic        reject_step,
  input logic        line_pending,
  input logic [15:0] drop_count,
  input logic        error_line
);

  longint drop_meets = 0;
  longint reject_meets = 0;
  longint error_meets = 0;
  longint drop_near = 0;
  longint error_near = 0;
  longint failures = 0;

  // cycles since the last step and the last write, for the near misses
  int since_drop = 1000;
  int since_error = 1000;
  int since_drop_write = 1000;
  int since_error_write = 1000;

  bit check_drop = 1'b0;
  bit check_error = 1'b0;

  task automatic report(string what);
    failures++;
    if (failures <= 10)
      $display("MONITOR fail: %s (time %0t)", what, $time);
  endtask

  // sampled at the falling edge, where every value of the cycle is settled
  always @(negedge clk) begin
    if (check_drop && drop_count != 16'd0)
      report($sformatf("DROP_COUNT %0d after a write in its step cycle, 0 expected", drop_count));
    if (check_error && !error_line)
      report("ERRORS.LINE 0 after a clearing write in the cycle of a row error, 1 expected");
    check_drop = 1'b0;
    check_error = 1'b0;

    if (!rst) begin
      if (write_drop && drop_pending != 5'd0) begin
        drop_meets++;
        check_drop = 1'b1;
      end
      // two transfers, which never share a cycle
      if (write_reject && reject_step) begin
        reject_meets++;
        report("REJECT_COUNT write in the cycle of a rejected vector write");
      end
      if (write_errors && clear_bit && line_pending) begin
        error_meets++;
        check_error = 1'b1;
      end

      // a write one or two cycles off the step, on either side
      since_drop = drop_pending != 5'd0 ? 0 : since_drop + 1;
      since_error = line_pending ? 0 : since_error + 1;
      since_drop_write = write_drop ? 0 : since_drop_write + 1;
      since_error_write = write_errors && clear_bit ? 0 : since_error_write + 1;
      if ((since_drop == 0 && since_drop_write inside {[1:2]})
          || (since_drop_write == 0 && since_drop inside {[1:2]}))
        drop_near++;
      if ((since_error == 0 && since_error_write inside {[1:2]})
          || (since_error_write == 0 && since_error inside {[1:2]}))
        error_near++;
    end
  end

  final begin
    $display("MONITOR DROP_COUNT write in its step cycle %0d, one or two cycles off %0d", drop_meets, drop_near);
    $display("MONITOR REJECT_COUNT write in its step cycle %0d", reject_meets);
    $display("MONITOR ERRORS write of 1 in the cycle of a row error %0d, one or two cycles off %0d",
             error_meets, error_near);
  end

endmodule

bind trac trac_regs_monitor u_regs_monitor (
  .clk          (clk),
  .rst          (u_regs.rst),
  .write_drop   (u_regs.write_drop),
  .write_reject (u_regs.write_reject),
  .write_errors (u_regs.write_errors),
  .clear_bit    (u_regs.request_wdata[0]),
  .drop_pending (u_regs.drop_pending),
  .reject_step  (u_regs.write_vec_z & (u_regs.vector_load == 16'd0)),
  .line_pending (u_regs.line_pending),
  .drop_count   (u_regs.drop_count),
  .error_line   (u_regs.error_line)
);
