module trac_linebuf
  import trac_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  // rst_n inverted, straight from the port: the core reset register, which
  // is clocked by event_clock (reset_clock), must load while it is low
  input  logic             reset_request,
  output logic             reset_clock,
  input  logic             scan_en,
  input  logic             pix_valid,
  input  logic             pix_sof,
  input  logic             pix_sol,
  input  logic [23:0]      pix_data,
  output logic             frame_start,
  output logic [11:0]      frame_seq0,
  output logic [11:0]      wr_seq,
  output logic             wr_row_event,
  output logic             wr_word_event,
  output logic [8:0]       wr_words,
  output logic             wr_half,
  output logic             wr_event,
  output logic [11:0]      wr_event_seq,
  output logic [7:0]       wr_event_word,
  output logic             wr_event_lower,
  output logic             line_error,
  output logic [7:0]       hold_word,
  input  logic             early_need,
  input  logic             rd_valid,
  input  logic [7:0]       rd_word,
  input  logic [2:0]       rd_rot,
  input  logic [LANES-1:0] rd_lanes,
  output logic             rd_slot,
  output logic             slab_valid,
  output logic [LANES-1:0] slab_lanes,
  output logic [7:0]       slab_word,
  output logic [383:0]     slab_data
);

  // port capture
  logic        in_valid;
  logic        in_sof;
  logic        in_sol;
  logic [23:0] in_data;

  // packer state
  logic        started;
  logic [11:0] row_seq;
  logic [9:0]  beat_count;
  logic        half_landed;
  logic        row_overflow;
  logic [23:0] hold_data;
  logic [11:0] frame_first_seq;
  logic        frame_pulse;
  logic        error_pulse;
  logic        row_pulse;
  logic        word_pulse;

  // write stage
  logic        write_valid;
  logic [7:0]  write_word;
  logic [11:0] write_seq;
  logic        write_upper;
  logic [47:0] write_data;

  // read pipeline
  logic             read_accept;
  logic             issue_valid;
  logic [7:0]       issue_word;
  logic [2:0]       issue_rot;
  logic [LANES-1:0] issue_lanes;
  logic             capture_valid;
  logic [7:0]       capture_word;
  logic [2:0]       capture_rot;
  logic [LANES-1:0] capture_lanes;
  logic [47:0]      captured [8];

  // packer decisions
  logic frame_begin;
  logic row_begin;
  logic beat_accept;
  logic beat_upper;
  logic hold_load;
  logic hold_pending;
  logic hold_flush;
  logic hold_early;
  logic write_next;
  logic row_short;
  logic row_long;

  // clocks
  logic data_clock;
  logic event_clock;
  logic event_enable;
  logic write_clock;
  logic write_enable;
  logic count_clock;
  logic count_enable;
  logic hold_clock;
  logic stage_clock;
  logic frame_clock;
  logic read_clock;
  logic read_enable;
  logic pipe_clock;
  logic bank_clock;
  logic bank_enable;
  logic issue_clock;
  logic capture_info_clock;
  logic slab_clock;

  // Port registers. A gate opened by a registered enable would lose the
  // first beat after a gap, so these gates take pix_valid straight from the
  // port (input delay 3.0 ns), and so does the write path's trunk gate above
  // them. The data are not masked: on r26 the masking gates drew more at
  // half rate than the closed register's inputs did without them on r20.
  trac_clock_gate u_data_gate (
    .clk     (write_clock),
    .en      (pix_valid),
    .test_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    in_data <= pix_data;
    in_sof  <= pix_sof;
    in_sol  <= pix_sol;
  end

  // in_valid and the write events, pulses that must clear in the cycle
  // after they are set. in_valid is kept off the data's gate, where it
  // would make the data register load zeros after every beat (r22).
  // The core reset register hangs on this gate too (reset_clock), and
  // reset_request opens it whenever rst_n is low.
  assign event_enable = rst | reset_request | pix_valid | in_valid | hold_early
                      | write_valid | frame_pulse | error_pulse | row_pulse | word_pulse;

  trac_clock_gate u_event_gate (
    .clk     (write_clock),
    .en      (event_enable),
    .test_en (scan_en),
    .gclk    (event_clock)
  );

  assign reset_clock = event_clock;

  always_ff @(posedge event_clock) begin
    if (rst) begin
      in_valid    <= 1'b0;
      write_valid <= 1'b0;
      frame_pulse <= 1'b0;
      error_pulse <= 1'b0;
      row_pulse   <= 1'b0;
      word_pulse  <= 1'b0;
    end else begin
      in_valid    <= pix_valid;
      write_valid <= write_next;
      frame_pulse <= frame_begin;
      error_pulse <= row_short | row_long;
      row_pulse   <= row_begin;
      word_pulse  <= in_valid | hold_early;
    end
  end

  // beat classification
  assign frame_begin  = in_valid & in_sof;
  assign row_begin    = in_valid & (in_sof | (in_sol & started));
  assign beat_accept  = row_begin | (in_valid & started & (beat_count != 10'd512));
  assign beat_upper   = beat_accept & ~row_begin & beat_count[0];
  assign hold_load    = beat_accept & ~beat_upper;
  assign row_short    = row_begin & started & (beat_count != 10'd512);
  assign row_long     = in_valid & started & ~row_begin & (beat_count == 10'd512) & ~row_overflow;

  // a held first half goes out alone when its row ends early, or when no beat
  // follows it and a waiting window ends in it
  assign hold_pending = started & beat_count[0] & ~half_landed;
  assign hold_flush   = row_begin & hold_pending;
  assign hold_early   = ~in_valid & hold_pending & early_need;
  assign write_next   = beat_upper | hold_flush | hold_early;

  // write path trunk gate, which also clocks the port registers. Its enable
  // leaves out early_need, which comes from deep in the scheduler and is
  // too late for a gate at the clock root, and takes the held half that it
  // qualifies instead. reset_request opens it for the core reset register.
  assign write_enable = rst | reset_request | pix_valid | in_valid | hold_pending
                      | write_valid | frame_pulse | error_pulse | row_pulse | word_pulse;
  assign count_enable = rst | in_valid | hold_early;

  trac_clock_gate u_write_gate (
    .clk     (clk),
    .en      (write_enable),
    .test_en (scan_en),
    .gclk    (write_clock)
  );

  trac_clock_gate u_count_gate (
    .clk     (write_clock),
    .en      (count_enable),
    .test_en (scan_en),
    .gclk    (count_clock)
  );

  trac_clock_gate u_hold_gate (
    .clk     (write_clock),
    .en      (hold_load),
    .test_en (scan_en),
    .gclk    (hold_clock)
  );

  trac_clock_gate u_stage_gate (
    .clk     (write_clock),
    .en      (write_next),
    .test_en (scan_en),
    .gclk    (stage_clock)
  );

  trac_clock_gate u_frame_gate (
    .clk     (write_clock),
    .en      (rst | frame_begin),
    .test_en (scan_en),
    .gclk    (frame_clock)
  );

  // row and beat counters
  always_ff @(posedge count_clock) begin
    if (rst) begin
      started      <= 1'b0;
      row_seq      <= 12'hfff;
      beat_count   <= 10'd0;
      half_landed  <= 1'b0;
      row_overflow <= 1'b0;
    end else begin
      if (frame_begin) begin
        started <= 1'b1;
      end
      if (row_begin) begin
        row_seq <= row_seq + 12'd1;
      end
      if (row_begin) begin
        beat_count <= 10'd1;
      end else if (beat_accept) begin
        beat_count <= beat_count + 10'd1;
      end
      if (beat_accept) begin
        half_landed <= 1'b0;
      end else if (hold_early) begin
        half_landed <= 1'b1;
      end
      if (row_begin) begin
        row_overflow <= 1'b0;
      end else if (row_long) begin
        row_overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge hold_clock) begin
    hold_data <= in_data;
  end

  // the lower half of a write always comes from the hold register, and the
  // word index is the one of the held or completed word
  always_ff @(posedge stage_clock) begin
    write_word  <= beat_count[8:1];
    write_seq   <= row_seq;
    write_upper <= beat_upper;
    write_data  <= {in_data, hold_data};
  end

  always_ff @(posedge frame_clock) begin
    if (rst) begin
      frame_first_seq <= '0;
    end else begin
      frame_first_seq <= row_seq + 12'd1;
    end
  end

  assign frame_start    = frame_pulse;
  assign frame_seq0     = frame_first_seq;
  assign wr_seq         = row_seq;
  assign wr_row_event   = row_pulse;
  assign wr_word_event  = word_pulse;
  assign wr_words       = beat_count[9:1];
  assign wr_half        = half_landed;
  assign wr_event       = write_valid;
  assign wr_event_seq   = write_seq;
  assign wr_event_word  = write_word;
  assign wr_event_lower = ~write_upper;
  assign line_error     = error_pulse;
  assign hold_word      = beat_count[8:1];

  // reads take the cycles that no write claims
  assign rd_slot     = ~write_valid;
  assign read_accept = rd_valid & ~write_valid;

  // the banks take their address, enables, mask and write data straight from
  // the rising-edge registers above, in the cycle that the access is decided.
  // Their clocks come early from the root of the tree, which gives the
  // macros' large input hold (up to 1.05 ns on A_DIN at the slow corner) its
  // margin, while the read path gains the same time (Rattlesnake-TRAC
  // interface, Clock plan).
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        write_here;
    logic        access_here;
    logic        macro_clock;
    logic        capture_clock;
    logic [7:0]  bank_addr;
    logic [47:0] bank_bm;
    logic [47:0] bank_dout;
    logic [47:0] capture_data;

    assign write_here  = write_valid & (write_seq[2:0] == 3'(bank));
    assign access_here = write_here | read_accept;
    assign bank_addr   = write_valid ? write_word : rd_word;

    // the lower half is written by every write
    assign bank_bm = {{24{write_upper}}, {24{1'b1}}};

    // macro clock runs only in cycles with A_MEN set
    trac_clock_gate u_macro_gate (
      .clk     (bank_clock),
      .en      (access_here),
      .test_en (scan_en),
      .gclk    (macro_clock)
    );

    trac_sram u_sram (
      .clock (macro_clock),
      .men   (access_here),
      .wen   (write_here),
      .ren   (read_accept),
      .addr  (bank_addr),
      .din   (write_data),
      .bm    (bank_bm),
      .dout  (bank_dout)
    );

    // capture straight from the macro pins
    trac_clock_gate u_capture_gate (
      .clk     (read_clock),
      .en      (issue_valid),
      .test_en (scan_en),
      .gclk    (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      capture_data <= bank_dout;
    end

    assign captured[bank] = capture_data;
  end

  // bank trunk gate, open for any write or offered read
  assign bank_enable = write_valid | rd_valid;

  trac_clock_gate u_bank_gate (
    .clk     (clk),
    .en      (bank_enable),
    .test_en (scan_en),
    .gclk    (bank_clock)
  );

  // read side trunk gate, on the offered read rather than the accepted one
  assign read_enable = rst | rd_valid | issue_valid | capture_valid | slab_valid;

  trac_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_enable),
    .test_en (scan_en),
    .gclk    (read_clock)
  );

  trac_clock_gate u_pipe_gate (
    .clk     (read_clock),
    .en      (1'b1),
    .test_en (scan_en),
    .gclk    (pipe_clock)
  );

  trac_clock_gate u_issue_gate (
    .clk     (read_clock),
    .en      (read_accept),
    .test_en (scan_en),
    .gclk    (issue_clock)
  );

  trac_clock_gate u_capture_info_gate (
    .clk     (read_clock),
    .en      (issue_valid),
    .test_en (scan_en),
    .gclk    (capture_info_clock)
  );

  trac_clock_gate u_slab_gate (
    .clk     (read_clock),
    .en      (rst | capture_valid),
    .test_en (scan_en),
    .gclk    (slab_clock)
  );

  always_ff @(posedge pipe_clock) begin
    if (rst) begin
      issue_valid   <= 1'b0;
      capture_valid <= 1'b0;
      slab_valid    <= 1'b0;
    end else begin
      issue_valid   <= read_accept;
      capture_valid <= issue_valid;
      slab_valid    <= capture_valid;
    end
  end

  always_ff @(posedge issue_clock) begin
    issue_word  <= rd_word;
    issue_rot   <= rd_rot;
    issue_lanes <= rd_lanes;
  end

  always_ff @(posedge capture_info_clock) begin
    capture_word  <= issue_word;
    capture_rot   <= issue_rot;
    capture_lanes <= issue_lanes;
  end

  // slab bus register, rows rotated so that the window's top row comes first
  always_ff @(posedge slab_clock) begin
    if (rst) begin
      slab_word  <= '0;
      slab_lanes <= '0;
    end else begin
      slab_word  <= capture_word;
      slab_lanes <= capture_lanes;
    end
  end

  always_ff @(posedge slab_clock) begin
    for (int row = 0; row < 8; row++) begin
      slab_data[row*48 +: 48] <= captured[3'(capture_rot + 3'(row))];
    end
  end

endmodule
