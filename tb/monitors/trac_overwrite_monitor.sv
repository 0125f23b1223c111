`timescale 1ns/1ps

// Bound into the core for the overwrite check only. Every slab read is held
// against the row that last wrote each half of the word in each bank, and a
// read for a window whose word a later row has already written fails.
module trac_overwrite_monitor (
  input logic        clk,
  input logic        rst,
  input logic        write_valid,
  input logic [11:0] write_seq,
  input logic [7:0]  write_word,
  input logic        write_upper,
  input logic        rd_valid,
  input logic [7:0]  rd_word,
  input logic [15:0] request_members,
  input logic [15:0] drop,
  input logic [9:0]  entry_ox [16],
  input logic [11:0] entry_bottom [16],
  input logic        fill_now,
  input logic [11:0] fill_bottom,
  input logic [11:0] wr_seq
);

  logic [11:0] last_seq [8][256][2];
  bit          written  [8][256][2];

  longint reads = 0;
  longint member_reads = 0;
  longint stale_reads = 0;
  longint late_fills = 0;
  longint late_fills_far = 0;
  int     latest_fill_rows = 0;

  // halves of word w that a window at column ox needs
  function automatic bit needs_half(logic [9:0] ox, logic [7:0] w, int half);
    int first;
    first = 4 * int'(w) + 2 * half;
    return (first + 1 >= int'(ox)) && (first <= int'(ox) + 7);
  endfunction

  // sampled at the falling edge, where every value of the cycle is settled;
  // writes and reads never share a cycle
  always @(negedge clk) begin
    if (rst) begin
      for (int b = 0; b < 8; b++)
        for (int w = 0; w < 256; w++)
          written[b][w] = '{0, 0};
    end else begin
      if (write_valid) begin
        last_seq[write_seq[2:0]][write_word][0] = write_seq;
        written[write_seq[2:0]][write_word][0] = 1'b1;
        if (write_upper) begin
          last_seq[write_seq[2:0]][write_word][1] = write_seq;
          written[write_seq[2:0]][write_word][1] = 1'b1;
        end
      end

      if (rd_valid && !write_valid) begin
        reads++;
        for (int m = 0; m < 16; m++) begin
          if (request_members[m] && !drop[m]) begin
            member_reads++;
            for (int b = 0; b < 8; b++) begin
              for (int half = 0; half < 2; half++) begin
                logic [11:0] after;
                after = last_seq[b][rd_word][half] - entry_bottom[m];
                if (written[b][rd_word][half] && needs_half(entry_ox[m], rd_word, half)
                    && after != 12'd0 && !after[11]) begin
                  stale_reads++;
                  if (stale_reads <= 10)
                    $display("MONITOR fail: stale read, entry %0d (bottom row %0d, column %0d) word %0d half %0d of bank %0d was written by row %0d",
                         m, entry_bottom[m], entry_ox[m], rd_word, half, b, last_seq[b][rd_word][half]);
                end
              end
            end
          end
        end
      end

      // fills after the bottom row has passed
      if (fill_now) begin
        logic [11:0] rows;
        rows = wr_seq - fill_bottom;
        if (rows != 12'd0 && !rows[11]) begin
          late_fills++;
          if (int'(rows) > latest_fill_rows) latest_fill_rows = int'(rows);
          if (rows > 12'd1) late_fills_far++;
        end
      end
    end
  end

  final begin
    $display("MONITOR reads %0d, window reads %0d, stale reads %0d", reads, member_reads, stale_reads);
    $display("MONITOR windows predicted after the bottom row %0d, two or more rows after %0d, latest %0d rows after",
             late_fills, late_fills_far, latest_fill_rows);
  end

endmodule

bind trac trac_overwrite_monitor u_overwrite_monitor (
  .clk             (clk),
  .rst             (u_sched.rst),
  .write_valid     (u_linebuf.write_valid),
  .write_seq       (u_linebuf.write_seq),
  .write_word      (u_linebuf.write_word),
  .write_upper     (u_linebuf.write_upper),
  .rd_valid        (u_sched.rd_valid),
  .rd_word         (u_sched.rd_word),
  .request_members (u_sched.request_members),
  .drop            (u_sched.drop),
  .entry_ox        (u_sched.entry_ox),
  .entry_bottom    (u_sched.entry_bottom),
  .fill_now        (u_sched.fill_now),
  .fill_bottom     (u_sched.ent_bottom),
  .wr_seq          (u_sched.wr_seq)
);
