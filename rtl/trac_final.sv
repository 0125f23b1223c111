module trac_final
  import trac_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [LANES-1:0]    res_valid,
  output logic [LANES-1:0]    res_ready,
  input  result_t [LANES-1:0] res,

  output logic                rec_valid,
  input  logic                rec_ready,
  output logic [63:0]         rec_data
);

  logic [LANES-1:0] dividing;
  logic [LANES-1:0] holding;
  logic [LANES-1:0] grant;
  logic [LANES-1:0] staged;
  logic stage_valid;
  logic [2:0] count;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [LANES-1:0] turn;
  logic rec_valid_held;

  // unit gate
  logic unit_enable;
  logic work_enable;
  logic unit_clock;

  assign work_enable = rst | (|res_valid) | (|dividing) | (|holding) | stage_valid;
  assign unit_enable = work_enable | (count != 3'd0) | rec_valid_held;

  trac_clock_gate u_unit_gate (
    .clk     (clk),
    .en      (unit_enable),
    .test_en (scan_en),
    .gclk    (unit_clock)
  );

  logic control_clock;

  trac_clock_gate u_control_gate (
    .clk     (unit_clock),
    .en      (work_enable),
    .test_en (scan_en),
    .gclk    (control_clock)
  );

  // divider pair per lane
  window_t [LANES-1:0] held_win;
  logic [LANES-1:0][17:0] held_signal;
  logic [LANES-1:0][10:0] held_quotient_x;
  logic [LANES-1:0][10:0] held_quotient_y;
  logic [LANES-1:0] held_no_signal;

  assign res_ready = ~(dividing | holding);

  for (genvar l = 0; l < LANES; l++) begin : g_divider
    logic load;
    logic hold_clock;
    logic divider_clock;
    logic [3:0] step;
    logic [17:0] divisor;
    logic [17:0] remainder_x;
    logic [17:0] remainder_y;
    logic [10:0] quotient_x;
    logic [10:0] quotient_y;
    logic [18:0] trial_x;
    logic [18:0] trial_y;
    logic [18:0] difference_x;
    logic [18:0] difference_y;
    logic fits_x;
    logic fits_y;
    window_t win;
    logic no_signal;

    assign load = res_valid[l] & res_ready[l];

    trac_clock_gate u_hold_gate (
      .clk     (unit_clock),
      .en      (load),
      .test_en (scan_en),
      .gclk    (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      win <= res[l].win;
      divisor <= res[l].s;
      no_signal <= res[l].s == 18'd0;
    end

    trac_clock_gate u_divider_gate (
      .clk     (unit_clock),
      .en      (load | dividing[l]),
      .test_en (scan_en),
      .gclk    (divider_clock)
    );

    // restoring step, the remainder stays below the divisor, so the trial difference fits 19 signed bits
    assign trial_x = {remainder_x, quotient_x[10]};
    assign trial_y = {remainder_y, quotient_y[10]};
    assign difference_x = trial_x - {1'b0, divisor};
    assign difference_y = trial_y - {1'b0, divisor};
    assign fits_x = ~difference_x[18];
    assign fits_y = ~difference_y[18];

    // the dividend is the moment shifted up by 8, so its low 11 bits ride in the quotient register
    always_ff @(posedge divider_clock) begin
      if (load) begin
        remainder_x <= 18'(res[l].mx[19:3]);
        remainder_y <= 18'(res[l].my[19:3]);
        quotient_x <= {res[l].mx[2:0], 8'd0};
        quotient_y <= {res[l].my[2:0], 8'd0};
        step <= 4'd0;
      end else begin
        remainder_x <= fits_x ? difference_x[17:0] : trial_x[17:0];
        remainder_y <= fits_y ? difference_y[17:0] : trial_y[17:0];
        quotient_x <= {quotient_x[9:0], fits_x};
        quotient_y <= {quotient_y[9:0], fits_y};
        step <= step + 4'd1;
      end
    end

    logic busy;
    logic done;

    always_ff @(posedge control_clock) begin
      if (rst) begin
        busy <= 1'b0;
        done <= 1'b0;
      end else if (load) begin
        busy <= res[l].s != 18'd0;
        done <= res[l].s == 18'd0;
      end else if (busy && step == 4'd10) begin
        busy <= 1'b0;
        done <= 1'b1;
      end else if (stage_valid && staged[l]) begin
        done <= 1'b0;
      end
    end

    assign dividing[l] = busy;
    assign holding[l] = done;

    assign held_win[l] = win;
    assign held_signal[l] = divisor;
    assign held_quotient_x[l] = quotient_x;
    assign held_quotient_y[l] = quotient_y;
    assign held_no_signal[l] = no_signal;
  end

  // round-robin grant from the lane after the last one, only while the fifo has room for the record in flight
  logic room;
  logic found;
  logic [LANES-1:0] request;

  assign room = count < 3'd3 || (count == 3'd3 && !stage_valid);
  assign request = holding & ~(staged & {LANES{stage_valid}});

  always_comb begin
    grant = '0;
    found = 1'b0;
    for (int t = 0; t < LANES; t++) begin
      if (turn[t]) begin
        for (int o = 0; o < LANES; o++) begin
          if (!found && room && request[(t + o) % LANES]) begin
            grant[(t + o) % LANES] = 1'b1;
            found = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge control_clock) begin
    if (rst) begin
      turn <= LANES'(1);
      stage_valid <= 1'b0;
      staged <= '0;
    end else begin
      stage_valid <= |grant;
      staged <= grant;
      if (|grant) begin
        turn <= {grant[LANES-2:0], grant[LANES-1]};
      end
    end
  end

  // record stage, reading the granted lane, which holds its result until the fifo write
  window_t stage_win;
  logic [17:0] stage_signal;
  logic [10:0] stage_quotient_x;
  logic [10:0] stage_quotient_y;
  logic stage_no_signal;

  always_comb begin
    stage_win = '0;
    stage_signal = '0;
    stage_quotient_x = '0;
    stage_quotient_y = '0;
    stage_no_signal = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (staged[l]) begin
        stage_win = stage_win | held_win[l];
        stage_signal = stage_signal | held_signal[l];
        stage_quotient_x = stage_quotient_x | held_quotient_x[l];
        stage_quotient_y = stage_quotient_y | held_quotient_y[l];
        stage_no_signal = stage_no_signal | held_no_signal[l];
      end
    end
  end

  // centroid and residual gate
  logic [15:0] limit;
  logic [17:0] centroid_x;
  logic [17:0] centroid_y;
  logic beyond_right;
  logic beyond_left;
  logic beyond_down;
  logic beyond_up;
  logic gate;
  logic [63:0] record;

  assign limit = stage_win.glim;
  assign centroid_x = {stage_win.ox, 8'd0} + 18'(stage_quotient_x);
  assign centroid_y = {stage_win.oy, 8'd0} + 18'(stage_quotient_y);

  // each test is one signed sum of the origin, quotient, prediction and limit, to keep a single carry chain
  assign beyond_right = signed'(20'({stage_win.ox, 8'd0}) + 20'(stage_quotient_x) - 20'(stage_win.px) - 20'(limit) - 20'd1) >= 0;
  assign beyond_left = signed'(20'(stage_win.px) - 20'({stage_win.ox, 8'd0}) - 20'(stage_quotient_x) - 20'(limit) - 20'd1) >= 0;
  assign beyond_down = signed'(20'({stage_win.oy, 8'd0}) + 20'(stage_quotient_y) - 20'(stage_win.py) - 20'(limit) - 20'd1) >= 0;
  assign beyond_up = signed'(20'(stage_win.py) - 20'({stage_win.oy, 8'd0}) - 20'(stage_quotient_y) - 20'(limit) - 20'd1) >= 0;
  assign gate = beyond_right | beyond_left | beyond_down | beyond_up;

  always_comb begin
    if (stage_no_signal) begin
      record = {stage_win.star, 18'd0, 18'd0, stage_signal, stage_win.frame, 3'b001};
    end else begin
      record = {stage_win.star, centroid_x, centroid_y, stage_signal, stage_win.frame, 1'b0, gate, 1'b0};
    end
  end

  // record fifo
  logic [3:0][63:0] entry;

  always_ff @(posedge control_clock) begin
    if (rst) begin
      write_pointer <= 2'd0;
    end else if (stage_valid) begin
      write_pointer <= write_pointer + 2'd1;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic entry_clock;
    logic [63:0] stored;

    trac_clock_gate u_entry_gate (
      .clk     (unit_clock),
      .en      (stage_valid && write_pointer == 2'(e)),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= record;
    end

    assign entry[e] = stored;
  end

  // Record link and output register, clocked while a record is held or
  // queued, so that rec_ready is seen in every cycle in which it can
  // matter. The output register shares the gate, since the handshake
  // registers alone formed a branch with no leaf tree, clocked 0.49 ns
  // ahead of the mean register arrival (r22).
  logic pop;
  logic push;
  logic link_clock;

  assign push = stage_valid;
  assign pop = count != 3'd0 && (!rec_valid_held || rec_ready);

  trac_clock_gate u_link_gate (
    .clk     (unit_clock),
    .en      (rst | push | (count != 3'd0) | rec_valid_held),
    .test_en (scan_en),
    .gclk    (link_clock)
  );

  always_ff @(posedge link_clock) begin
    if (rst) begin
      rec_valid_held <= 1'b0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (pop) begin
        rec_valid_held <= 1'b1;
      end else if (rec_ready) begin
        rec_valid_held <= 1'b0;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge link_clock) begin
    if (rst) begin
      rec_data <= 64'd0;
    end else if (pop) begin
      rec_data <= entry[read_pointer];
    end
  end

  // masked while in reset, as a direct synchronous reset of rst_n would
  assign rec_valid = rec_valid_held & ~rst;

endmodule
