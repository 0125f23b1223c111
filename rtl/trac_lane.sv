module trac_lane
  import trac_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             lane_assign,
  input  window_t          assign_win,
  input  logic             lane_abort,
  output logic             lane_busy,

  input  logic             slab_valid,
  input  logic             slab_select,
  input  logic [7:0]       slab_word,
  input  logic [383:0]     slab_data,

  output logic             res_valid,
  input  logic             res_ready,
  output result_t          res
);

  // window column of a slab column, plus 3 to stay positive
  function automatic logic [4:0] window_column(input logic [1:0] slab, input logic [1:0] column, input logic [1:0] align);
    window_column = {1'b0, slab, column} + 5'd3 - {3'b000, align};
  endfunction

  function automatic logic in_window(input logic [4:0] position);
    in_window = position >= 5'd3 && position <= 5'd10;
  endfunction

  function automatic logic border_column(input logic [4:0] position);
    border_column = position == 5'd3 || position == 5'd10;
  endfunction

  function automatic logic interior(input logic [4:0] position);
    interior = position >= 5'd4 && position <= 5'd9;
  endfunction

  function automatic logic [11:0] pixel(input logic [383:0] data, input int row, input int column);
    pixel = data[(row * 4 + column) * 12 +: 12];
  endfunction

  logic busy;
  logic collecting;
  logic [1:0] slab_index;
  logic [7:0] word_expected;
  logic [2:0] abort_count;
  logic [7:0] slot_open;
  logic [3:0] window_mask;
  logic [3:0] border_mask;
  logic border_valid;
  logic border_first;
  logic border_last;
  logic background_valid;
  logic level_valid;
  logic column_run;
  logic [2:0] column;
  logic [2:0] column_slot;
  logic weight_run;
  logic sum_run;
  logic [2:0] sum_column;

  window_t win;
  logic [1:0] align;
  logic [1:0] last_index;
  logic handshake;

  assign align = win.ox[1:0];
  assign last_index = align == 2'd0 ? 2'd1 : 2'd2;
  assign handshake = res_valid & res_ready;
  assign lane_busy = busy;

  // unit gate: held while the lane waits for its next slab
  logic unit_enable;
  logic unit_clock;
  logic selected;

  assign unit_enable = rst | lane_assign | lane_abort | selected | (abort_count != 3'd0)
                     | border_valid | background_valid | level_valid | column_run | weight_run
                     | sum_run | res_valid;

  trac_clock_gate u_unit_gate (
    .clk     (clk),
    .en      (unit_enable),
    .test_en (scan_en),
    .gclk    (unit_clock)
  );

  // window capture
  logic start;
  logic window_clock;

  assign start = lane_assign & ~busy;

  trac_clock_gate u_window_gate (
    .clk     (unit_clock),
    .en      (start),
    .test_en (scan_en),
    .gclk    (window_clock)
  );

  always_ff @(posedge window_clock) begin
    win <= assign_win;
  end

  // slab selection
  logic take;
  logic take_last;

  assign selected = slab_valid & slab_select & collecting;
  assign take = selected & (slab_word == word_expected);
  assign take_last = take & (slab_index == last_index);

  // slot gates and column masks for the next slab
  logic collecting_next;
  logic [1:0] slab_index_next;
  logic [1:0] align_next;
  logic [7:0] slot_open_next;
  logic [3:0] window_mask_next;
  logic [3:0] border_mask_next;

  always_comb begin
    collecting_next = collecting;
    slab_index_next = slab_index;
    align_next = align;
    if (start) begin
      collecting_next = 1'b1;
      slab_index_next = 2'd0;
      align_next = assign_win.ox[1:0];
    end else if (take_last) begin
      collecting_next = 1'b0;
    end else if (take) begin
      slab_index_next = slab_index + 2'd1;
    end
    if (lane_abort) begin
      collecting_next = 1'b0;
    end
    for (int g = 0; g < 8; g++) begin
      slot_open_next[g] = collecting_next
                        & (slab_index_next[0] == g[2])
                        & interior(window_column(slab_index_next, g[1:0], align_next));
    end
    for (int c = 0; c < 4; c++) begin
      window_mask_next[c] = in_window(window_column(slab_index_next, c[1:0], align_next));
      border_mask_next[c] = border_column(window_column(slab_index_next, c[1:0], align_next));
    end
  end

  // lane control
  logic control_clock;

  trac_clock_gate u_control_gate (
    .clk     (unit_clock),
    .en      (1'b1),
    .test_en (scan_en),
    .gclk    (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (rst) begin
      busy <= 1'b0;
      collecting <= 1'b0;
      slab_index <= 2'd0;
      word_expected <= 8'd0;
      abort_count <= 3'd0;
      slot_open <= 8'd0;
      window_mask <= 4'd0;
      border_mask <= 4'd0;
      border_valid <= 1'b0;
      border_first <= 1'b0;
      border_last <= 1'b0;
      background_valid <= 1'b0;
      level_valid <= 1'b0;
      column_run <= 1'b0;
      column <= 3'd0;
      column_slot <= 3'd0;
      weight_run <= 1'b0;
      sum_run <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      collecting <= collecting_next;
      slab_index <= slab_index_next;
      slot_open <= slot_open_next;
      window_mask <= window_mask_next;
      border_mask <= border_mask_next;

      if (start) begin
        word_expected <= assign_win.ox[9:2];
      end else if (take) begin
        word_expected <= word_expected + 8'd1;
      end

      border_valid <= take;
      border_first <= take & (slab_index == 2'd0);
      border_last <= take_last;
      background_valid <= border_valid & border_last;
      level_valid <= background_valid;

      if (level_valid) begin
        column_run <= 1'b1;
        column <= 3'd1;
        column_slot <= {1'b0, align} + 3'd1;
      end else if (column_run) begin
        column_run <= column != 3'd6;
        column <= column + 3'd1;
        column_slot <= column_slot + 3'd1;
      end
      weight_run <= column_run;
      sum_run <= weight_run;

      if (sum_run && sum_column == 3'd6) begin
        res_valid <= 1'b1;
      end else if (handshake) begin
        res_valid <= 1'b0;
      end

      if (start) begin
        busy <= 1'b1;
      end else if (abort_count == 3'd1) begin
        busy <= 1'b0;
      end else if (handshake && abort_count == 3'd0) begin
        busy <= 1'b0;
      end

      if (abort_count != 3'd0) begin
        abort_count <= abort_count - 3'd1;
      end

      // an abort holds the lane for four cycles, so no slab read before it can reach a new window
      if (lane_abort) begin
        busy <= 1'b1;
        abort_count <= 3'd4;
        border_valid <= 1'b0;
        border_last <= 1'b0;
        background_valid <= 1'b0;
        level_valid <= 1'b0;
        column_run <= 1'b0;
        weight_run <= 1'b0;
        sum_run <= 1'b0;
        res_valid <= 1'b0;
      end
    end
  end

  // border partial sums, with the registered select folded into the column enables
  logic [3:0] column_in_window;
  logic [3:0] column_border;
  logic [5:0][11:0] side;
  logic [13:0] top_sum;
  logic [13:0] bottom_sum;
  logic [13:0] upper_sum;
  logic [13:0] lower_sum;
  logic partial_clock;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_in_window[c] = selected & window_mask[c];
      column_border[c] = selected & border_mask[c];
    end
    for (int r = 1; r <= 6; r++) begin
      side[r - 1] = 12'd0;
      for (int c = 0; c < 4; c++) begin
        side[r - 1] = side[r - 1] | (pixel(slab_data, r, c) & {12{column_border[c]}});
      end
    end
  end

  trac_clock_gate u_partial_gate (
    .clk     (unit_clock),
    .en      (selected),
    .test_en (scan_en),
    .gclk    (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    top_sum <= 14'(pixel(slab_data, 0, 0) & {12{column_in_window[0]}})
             + 14'(pixel(slab_data, 0, 1) & {12{column_in_window[1]}})
             + 14'(pixel(slab_data, 0, 2) & {12{column_in_window[2]}})
             + 14'(pixel(slab_data, 0, 3) & {12{column_in_window[3]}});
    bottom_sum <= 14'(pixel(slab_data, 7, 0) & {12{column_in_window[0]}})
                + 14'(pixel(slab_data, 7, 1) & {12{column_in_window[1]}})
                + 14'(pixel(slab_data, 7, 2) & {12{column_in_window[2]}})
                + 14'(pixel(slab_data, 7, 3) & {12{column_in_window[3]}});
    upper_sum <= 14'(side[0]) + 14'(side[1]) + 14'(side[2]);
    lower_sum <= 14'(side[3]) + 14'(side[4]) + 14'(side[5]);
  end

  // border sum
  logic [16:0] border_sum;
  logic border_clock;

  trac_clock_gate u_border_gate (
    .clk     (unit_clock),
    .en      (border_valid),
    .test_en (scan_en),
    .gclk    (border_clock)
  );

  always_ff @(posedge border_clock) begin
    border_sum <= (border_first ? 17'd0 : border_sum)
                + 17'(top_sum)
                + 17'(bottom_sum)
                + 17'(upper_sum)
                + 17'(lower_sum);
  end

  // interior slots, one per window column modulo 8
  logic [7:0][5:0][11:0] slot;

  for (genvar g = 0; g < 8; g++) begin : g_slot
    logic slot_clock;

    trac_clock_gate u_slot_gate (
      .clk     (unit_clock),
      .en      (slot_open[g] & selected),
      .test_en (scan_en),
      .gclk    (slot_clock)
    );

    logic [5:0][11:0] stored;

    // loads each selected slab while open, so the last load is the slab that closes it
    always_ff @(posedge slot_clock) begin
      for (int r = 1; r <= 6; r++) begin
        stored[r - 1] <= pixel(slab_data, r, g % 4);
      end
    end

    assign slot[g] = stored;
  end

  // background, 2341 = 9 * 260 + 1
  logic [20:0] border_nine;
  logic [11:0] background;
  logic background_clock;

  assign border_nine = (21'(border_sum) << 3) + 21'(border_sum);

  trac_clock_gate u_background_gate (
    .clk     (unit_clock),
    .en      (background_valid),
    .test_en (scan_en),
    .gclk    (background_clock)
  );

  always_ff @(posedge background_clock) begin
    background <= 12'(((29'(border_nine) << 8)
                     + (29'(border_nine) << 2)
                     + 29'(border_sum)) >> 16);
  end

  // threshold level
  logic [11:0] threshold;
  logic [12:0] level;
  logic level_clock;

  assign threshold = win.thr;

  trac_clock_gate u_level_gate (
    .clk     (unit_clock),
    .en      (level_valid),
    .test_en (scan_en),
    .gclk    (level_clock)
  );

  always_ff @(posedge level_clock) begin
    level <= 13'(background) + 13'(threshold);
  end

  // thresholded weights, one interior column a cycle
  logic [5:0][11:0] weight;
  logic [2:0] weight_column;
  logic weight_clock;

  trac_clock_gate u_weight_gate (
    .clk     (unit_clock),
    .en      (column_run),
    .test_en (scan_en),
    .gclk    (weight_clock)
  );

  logic [5:0][11:0] column_pixels;

  assign column_pixels = slot[column_slot];

  always_ff @(posedge weight_clock) begin
    weight_column <= column;
    for (int r = 0; r < 6; r++) begin
      if ({1'b0, column_pixels[r]} > level) begin
        weight[r] <= column_pixels[r] - background;
      end else begin
        weight[r] <= 12'd0;
      end
    end
  end

  // column sums
  logic [14:0] column_signal;
  logic [16:0] column_moment;
  logic column_sum_clock;

  trac_clock_gate u_column_sum_gate (
    .clk     (unit_clock),
    .en      (weight_run),
    .test_en (scan_en),
    .gclk    (column_sum_clock)
  );

  always_ff @(posedge column_sum_clock) begin
    sum_column <= weight_column;
    column_signal <= 15'(weight[0])
                   + 15'(weight[1])
                   + 15'(weight[2])
                   + 15'(weight[3])
                   + 15'(weight[4])
                   + 15'(weight[5]);
    column_moment <= 17'(weight[0])
                   + (17'(weight[1]) << 1)
                   + (17'(weight[2]) << 1) + 17'(weight[2])
                   + (17'(weight[3]) << 2)
                   + (17'(weight[4]) << 2) + 17'(weight[4])
                   + (17'(weight[5]) << 2) + (17'(weight[5]) << 1);
  end

  // signal and moments
  logic [17:0] signal;
  logic [19:0] moment_x;
  logic [19:0] moment_y;
  logic [17:0] scaled_signal;
  logic first_column;
  logic moment_clock;

  assign first_column = sum_column == 3'd1;
  assign scaled_signal = (sum_column[0] ? 18'(column_signal) : 18'd0)
                       + (sum_column[1] ? 18'(column_signal) << 1 : 18'd0)
                       + (sum_column[2] ? 18'(column_signal) << 2 : 18'd0);

  trac_clock_gate u_moment_gate (
    .clk     (unit_clock),
    .en      (sum_run),
    .test_en (scan_en),
    .gclk    (moment_clock)
  );

  always_ff @(posedge moment_clock) begin
    signal <= (first_column ? 18'd0 : signal) + 18'(column_signal);
    moment_y <= (first_column ? 20'd0 : moment_y) + 20'(column_moment);
    moment_x <= (first_column ? 20'd0 : moment_x) + 20'(scaled_signal);
  end

  assign res.win = win;
  assign res.s = signal;
  assign res.mx = moment_x;
  assign res.my = moment_y;

endmodule
