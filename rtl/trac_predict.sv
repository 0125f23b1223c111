module trac_predict (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              frame_start,
  input  logic [11:0]       frame_seq0,
  input  logic [2:0]        frame_tag,
  input  logic              cfg_enable,
  input  logic [10:0]       cfg_height,
  input  logic [15:0]       cfg_focal,
  input  logic [17:0]       cfg_center_x,
  input  logic [17:0]       cfg_center_y,
  input  logic [15:0]       cfg_interval,
  input  logic [15:0]       cfg_rate_x,
  input  logic [15:0]       cfg_rate_y,
  input  logic [15:0]       cfg_rate_z,
  input  logic [15:0]       cfg_star_enable,
  input  logic [11:0]       cfg_threshold,
  input  logic [15:0]       cfg_gate_limit,

  output logic              vec_read,
  output logic [3:0]        vec_star,
  input  logic [27:0]       vec_x,
  input  logic [27:0]       vec_y,
  input  logic [27:0]       vec_z,
  input  logic              vec_moved,
  output logic              wb_valid,
  output logic [3:0]        wb_star,
  output logic [27:0]       wb_x,
  output logic [27:0]       wb_y,
  output logic [27:0]       wb_z,
  input  logic              wb_ready,
  output logic              miss_valid,
  output logic [3:0]        miss_star,

  output logic              ent_valid,
  input  logic              ent_ready,
  output trac_pkg::window_t ent_win,
  output logic [11:0]       ent_bottom
);

  typedef enum logic [3:0] {
    IDLE,
    RATE,
    SEARCH,
    READ,
    ROTATE,
    WAIT,
    PROJECT,
    ORIGIN,
    CHECK,
    OFFER
  } state_t;

  // multiplier operations, in issue order within a step
  typedef enum logic [3:0] {
    OP_RATE_X,
    OP_RATE_Y,
    OP_RATE_Z,
    OP_ROT_Z_TX_Y,
    OP_ROT_Z_TY_X,
    OP_ROT_X_TY_Z,
    OP_ROT_X_TZ_Y,
    OP_ROT_Y_TZ_X,
    OP_ROT_Y_TX_Z,
    OP_PROJECT_X,
    OP_PROJECT_Y,
    OP_FOCAL_X,
    OP_FOCAL_Y
  } operation_t;

  state_t             state;
  logic [3:0]         step;
  logic [3:0]         star;
  logic               last_star;
  logic               z_low;
  logic               rotation_pending;
  logic               settled;
  logic               star_done;
  logic               star_missed;

  // frame constants
  logic [27:0]        turn_x;
  logic [27:0]        turn_y;
  logic [27:0]        turn_z;
  logic [11:0]        seq0;

  // star operands
  logic [27:0]        vector_x;
  logic [27:0]        vector_y;
  logic [27:0]        vector_z;
  logic [28:0]        partial;
  logic [24:0]        slope_x;
  logic [24:0]        slope_y;
  logic [25:0]        position_x;
  logic [25:0]        position_y;

  // multiplier pipeline
  logic               issue;
  operation_t         issue_op;
  logic [27:0]        issue_a;
  logic [27:0]        issue_b;
  logic               mul_valid;
  operation_t         mul_op;
  logic signed [27:0] mul_a;
  logic signed [27:0] mul_b;
  logic               issue_round;
  logic               mul_round;
  logic [55:0]        rows [15];
  logic [55:0]        level1 [10];
  logic [55:0]        level2 [7];
  logic [55:0]        level3 [5];
  logic [55:0]        level4 [4];
  logic [55:0]        level5 [3];
  logic [55:0]        level6 [2];
  logic               s1_valid;
  operation_t         s1_op;
  logic [55:0]        s1_sum;
  logic [55:0]        s1_carry;
  logic               s2_valid;
  operation_t         s2_op;
  logic [28:0]        s2_low;
  logic [27:0]        s2_sum;
  logic [27:0]        s2_carry;
  logic               s3_valid;
  operation_t         s3_op;
  logic signed [55:0] product;

  // product fields
  logic signed [23:0] rounded;
  logic signed [28:0] partial_next;
  logic signed [29:0] sum;
  logic [27:0]        saturated;
  logic signed [24:0] scaled;
  logic signed [24:0] focal_scaled;
  logic signed [28:0] base;

  // reciprocal
  logic               divide_start;
  logic               divide_busy;
  logic [4:0]         divide_count;
  logic [18:0]        divisor;
  logic [18:0]        remainder;
  logic [19:0]        remainder_shifted;
  logic [20:0]        difference;
  logic [22:0]        reciprocal;

  // window
  logic signed [17:0] column;
  logic signed [17:0] row;
  logic [10:0]        row_limit;
  logic               in_frame;
  logic               in_frame_q;

  // clock gates
  logic               unit_enable;
  logic               unit_gclk;
  logic               seq_gclk;
  logic [2:0]         turn_enable;
  logic [2:0]         turn_gclk;
  logic [2:0]         vector_enable;
  logic [2:0]         vector_gclk;
  logic               partial_enable;
  logic               partial_gclk;
  logic [3:0]         position_enable;
  logic [3:0]         position_gclk;
  logic               issue_gclk;
  logic               s1_gclk;
  logic               s2_gclk;
  logic               s3_gclk;
  logic               divide_enable;
  logic               divide_gclk;
  logic               window_gclk;

  assign unit_enable = rst | frame_start | (state != IDLE) | miss_valid;

  trac_clock_gate u_unit_gate (
    .clk     (clk),
    .en      (unit_enable),
    .test_en (scan_en),
    .gclk    (unit_gclk)
  );

  logic control_gclk;

  trac_clock_gate u_control_gate (
    .clk     (unit_gclk),
    .en      (1'b1),
    .test_en (scan_en),
    .gclk    (control_gclk)
  );

  // sequence
  assign last_star   = (star == 4'd15);
  assign star_done   = ((state == OFFER) & ent_ready) | star_missed;
  assign settled     = ~rotation_pending & ~divide_start & ~divide_busy;
  assign star_missed = ((state == WAIT) & settled & z_low) | ((state == CHECK) & ~in_frame_q);

  assign vec_read = (state == READ);
  assign vec_star = star;
  assign wb_star  = star;

  always_ff @(posedge control_gclk) begin
    if (rst | frame_start) begin
      state            <= rst ? IDLE : RATE;
      step             <= '0;
      star             <= '0;
      z_low            <= 1'b0;
      wb_valid         <= 1'b0;
      rotation_pending <= 1'b0;
      miss_valid       <= 1'b0;
      miss_star        <= '0;
      ent_valid        <= 1'b0;
    end else begin
      miss_valid <= star_missed;
      miss_star  <= star;

      case (state)
        RATE: begin
          step <= step + 4'd1;
          if (~cfg_enable) begin
            state <= IDLE;
          end else if (step == 4'd6) begin
            state <= SEARCH;
            step  <= '0;
          end
        end
        SEARCH: begin
          if (cfg_star_enable[star]) begin
            state <= READ;
          end else if (last_star) begin
            state <= IDLE;
          end else begin
            star <= star + 4'd1;
          end
        end
        READ: begin
          z_low            <= 1'b0;
          rotation_pending <= ~vec_moved;
          if (vec_moved) begin
            state <= WAIT;
          end else begin
            state <= ROTATE;
            step  <= '0;
          end
        end
        ROTATE: begin
          step <= step + 4'd1;
          if (step == 4'd5) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          step <= '0;
          if (settled & ~z_low) begin
            state <= PROJECT;
          end
        end
        PROJECT: begin
          step <= step + 4'd1;
          if (step == 4'd10) begin
            state <= ORIGIN;
          end
        end
        ORIGIN: begin
          state <= CHECK;
        end
        CHECK: begin
          if (in_frame_q) begin
            state     <= OFFER;
            ent_valid <= 1'b1;
          end
        end
        OFFER: begin
          if (ent_ready) begin
            ent_valid <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (star_done) begin
        if (last_star) begin
          state <= IDLE;
        end else begin
          state <= SEARCH;
          star  <= star + 4'd1;
        end
      end

      if (divide_start & ~divide_busy) begin
        z_low <= vector_z[27] | ~vector_z[26];
      end

      if (s3_valid & (s3_op == OP_ROT_Y_TX_Z)) begin
        wb_valid <= 1'b1;
      end else if (wb_valid & wb_ready) begin
        wb_valid         <= 1'b0;
        rotation_pending <= 1'b0;
      end
    end
  end

  // frame constants
  trac_clock_gate u_seq_gate (
    .clk     (unit_gclk),
    .en      (rst | frame_start),
    .test_en (scan_en),
    .gclk    (seq_gclk)
  );

  always_ff @(posedge seq_gclk) begin
    if (rst) begin
      seq0 <= '0;
    end else begin
      seq0 <= frame_seq0;
    end
  end

  assign turn_enable[0] = rst | (s3_valid & (s3_op == OP_RATE_X));
  assign turn_enable[1] = rst | (s3_valid & (s3_op == OP_RATE_Y));
  assign turn_enable[2] = rst | (s3_valid & (s3_op == OP_RATE_Z));

  for (genvar i = 0; i < 3; i++) begin : g_turn_gate
    trac_clock_gate u_turn_gate (
      .clk     (unit_gclk),
      .en      (turn_enable[i]),
      .test_en (scan_en),
      .gclk    (turn_gclk[i])
    );
  end

  always_ff @(posedge turn_gclk[0]) begin
    turn_x <= rst ? 28'd0 : product[31:4];
  end

  always_ff @(posedge turn_gclk[1]) begin
    turn_y <= rst ? 28'd0 : product[31:4];
  end

  always_ff @(posedge turn_gclk[2]) begin
    turn_z <= rst ? 28'd0 : product[31:4];
  end

  // operand issue
  always_comb begin
    issue    = 1'b0;
    issue_op = OP_RATE_X;
    issue_a  = '0;
    issue_b  = '0;
    case (state)
      RATE: begin
        issue   = cfg_enable & (step < 4'd3);
        issue_b = {12'd0, cfg_interval};
        case (step[1:0])
          2'd0: begin
            issue_op = OP_RATE_X;
            issue_a  = {{12{cfg_rate_x[15]}}, cfg_rate_x};
          end
          2'd1: begin
            issue_op = OP_RATE_Y;
            issue_a  = {{12{cfg_rate_y[15]}}, cfg_rate_y};
          end
          default: begin
            issue_op = OP_RATE_Z;
            issue_a  = {{12{cfg_rate_z[15]}}, cfg_rate_z};
          end
        endcase
      end
      ROTATE: begin
        issue = 1'b1;
        case (step[2:0])
          3'd0: begin
            issue_op = OP_ROT_Z_TX_Y;
            issue_a  = turn_x;
            issue_b  = vector_y;
          end
          3'd1: begin
            issue_op = OP_ROT_Z_TY_X;
            issue_a  = turn_y;
            issue_b  = vector_x;
          end
          3'd2: begin
            issue_op = OP_ROT_X_TY_Z;
            issue_a  = turn_y;
            issue_b  = vector_z;
          end
          3'd3: begin
            issue_op = OP_ROT_X_TZ_Y;
            issue_a  = turn_z;
            issue_b  = vector_y;
          end
          3'd4: begin
            issue_op = OP_ROT_Y_TZ_X;
            issue_a  = turn_z;
            issue_b  = vector_x;
          end
          default: begin
            issue_op = OP_ROT_Y_TX_Z;
            issue_a  = turn_x;
            issue_b  = vector_z;
          end
        endcase
      end
      PROJECT: begin
        case (step)
          4'd0: begin
            issue    = 1'b1;
            issue_op = OP_PROJECT_X;
            issue_a  = vector_x;
            issue_b  = {5'd0, reciprocal};
          end
          4'd1: begin
            issue    = 1'b1;
            issue_op = OP_PROJECT_Y;
            issue_a  = vector_y;
            issue_b  = {5'd0, reciprocal};
          end
          4'd5: begin
            issue    = 1'b1;
            issue_op = OP_FOCAL_X;
            issue_a  = {{3{slope_x[24]}}, slope_x};
            issue_b  = {12'd0, cfg_focal};
          end
          4'd6: begin
            issue    = 1'b1;
            issue_op = OP_FOCAL_Y;
            issue_a  = {{3{slope_y[24]}}, slope_y};
            issue_b  = {12'd0, cfg_focal};
          end
          default: begin
            issue = 1'b0;
          end
        endcase
      end
      default: begin
        issue = 1'b0;
      end
    endcase
  end

  // shared multiplier, issue register and three stages
  trac_clock_gate u_issue_gate (
    .clk     (unit_gclk),
    .en      (rst | issue),
    .test_en (scan_en),
    .gclk    (issue_gclk)
  );

  // rotation products get 2^31 added ahead of the shift by 32
  assign issue_round = (state == ROTATE);

  always_ff @(posedge issue_gclk) begin
    if (rst) begin
      mul_op    <= OP_RATE_X;
      mul_round <= 1'b0;
      mul_a     <= '0;
      mul_b     <= '0;
    end else begin
      mul_op    <= issue_op;
      mul_round <= issue_round;
      mul_a     <= issue_a;
      mul_b     <= issue_b;
    end
  end

  trac_clock_gate u_s1_gate (
    .clk     (unit_gclk),
    .en      (rst | mul_valid),
    .test_en (scan_en),
    .gclk    (s1_gclk)
  );

  // radix-4 Booth rows, with the negation carries and the rounding constant in one extra row
  always_comb begin
    logic [55:0] multiplicand;
    logic [55:0] selected;
    logic [2:0]  digit;
    logic        negative;

    multiplicand = 56'(mul_a);
    rows[14]     = {24'd0, mul_round, 31'd0};
    for (int j = 0; j < 14; j++) begin
      digit    = {mul_b[2 * j + 1], mul_b[2 * j], (j == 0) ? 1'b0 : mul_b[2 * j - 1]};
      negative = digit[2] & ~(digit == 3'b111);
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: selected = multiplicand;
        3'b011, 3'b100:                 selected = multiplicand << 1;
        default:                        selected = '0;
      endcase
      rows[j]         = (negative ? ~selected : selected) << (2 * j);
      rows[14][2 * j] = negative;
    end
  end

  // carry-save tree, 15 rows to 2
  function automatic logic [111:0] compress(logic [55:0] x, logic [55:0] y, logic [55:0] z);
    logic [55:0] bits;
    logic [55:0] carries;
    bits    = x ^ y ^ z;
    carries = ((x & y) | (x & z) | (y & z)) << 1;
    return {bits, carries};
  endfunction

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      {level1[2 * i], level1[2 * i + 1]} = compress(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
    end
    for (int i = 0; i < 3; i++) begin
      {level2[2 * i], level2[2 * i + 1]} = compress(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end
    level2[6] = level1[9];
    for (int i = 0; i < 2; i++) begin
      {level3[2 * i], level3[2 * i + 1]} = compress(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
    end
    level3[4] = level2[6];
    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level4[3] = level3[4];
    {level5[0], level5[1]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    {level6[0], level6[1]} = compress(level5[0], level5[1], level5[2]);
  end

  always_ff @(posedge s1_gclk) begin
    if (rst) begin
      s1_op    <= OP_RATE_X;
      s1_sum   <= '0;
      s1_carry <= '0;
    end else begin
      s1_op    <= mul_op;
      s1_sum   <= level6[0];
      s1_carry <= level6[1];
    end
  end

  // final addition, low half then high half with its carry
  trac_clock_gate u_s2_gate (
    .clk     (unit_gclk),
    .en      (rst | s1_valid),
    .test_en (scan_en),
    .gclk    (s2_gclk)
  );

  always_ff @(posedge s2_gclk) begin
    if (rst) begin
      s2_op    <= OP_RATE_X;
      s2_low   <= '0;
      s2_sum   <= '0;
      s2_carry <= '0;
    end else begin
      s2_op    <= s1_op;
      s2_low   <= {1'b0, s1_sum[27:0]} + {1'b0, s1_carry[27:0]};
      s2_sum   <= s1_sum[55:28];
      s2_carry <= s1_carry[55:28];
    end
  end

  trac_clock_gate u_s3_gate (
    .clk     (unit_gclk),
    .en      (rst | s2_valid),
    .test_en (scan_en),
    .gclk    (s3_gclk)
  );

  always_ff @(posedge s3_gclk) begin
    if (rst) begin
      s3_op   <= OP_RATE_X;
      product <= '0;
    end else begin
      s3_op   <= s2_op;
      product <= {s2_sum + s2_carry + 28'(s2_low[28]), s2_low[27:0]};
    end
  end

  always_ff @(posedge control_gclk) begin
    if (rst | frame_start) begin
      mul_valid <= 1'b0;
      s1_valid  <= 1'b0;
      s2_valid  <= 1'b0;
      s3_valid  <= 1'b0;
    end else begin
      mul_valid <= issue;
      s1_valid  <= mul_valid;
      s2_valid  <= s1_valid;
      s3_valid  <= s2_valid;
    end
  end

  // rotation
  // The products of one star issue in six consecutive cycles and land four cycles later, so each
  // component is overwritten only after its last use as an operand.
  assign rounded = product[55:32];

  always_comb begin
    case (s3_op)
      OP_ROT_Z_TX_Y: base = 29'(signed'(vector_z));
      OP_ROT_X_TY_Z: base = 29'(signed'(vector_x));
      default:       base = 29'(signed'(vector_y));
    endcase
  end

  assign partial_next = base - 29'(rounded);
  assign sum          = 30'(signed'(partial)) + 30'(rounded);

  always_comb begin
    if (sum[29:27] == 3'b000 || sum[29:27] == 3'b111) begin
      saturated = sum[27:0];
    end else if (sum[29]) begin
      saturated = 28'h8000000;
    end else begin
      saturated = 28'h7ffffff;
    end
  end

  assign partial_enable = rst | (s3_valid & ((s3_op == OP_ROT_Z_TX_Y) | (s3_op == OP_ROT_X_TY_Z)
                                             | (s3_op == OP_ROT_Y_TZ_X)));

  trac_clock_gate u_partial_gate (
    .clk     (unit_gclk),
    .en      (partial_enable),
    .test_en (scan_en),
    .gclk    (partial_gclk)
  );

  always_ff @(posedge partial_gclk) begin
    partial <= rst ? 29'd0 : partial_next;
  end

  assign vector_enable[0] = rst | vec_read | (s3_valid & (s3_op == OP_ROT_X_TZ_Y));
  assign vector_enable[1] = rst | vec_read | (s3_valid & (s3_op == OP_ROT_Y_TX_Z));
  assign vector_enable[2] = rst | vec_read | (s3_valid & (s3_op == OP_ROT_Z_TY_X));

  for (genvar i = 0; i < 3; i++) begin : g_vector_gate
    trac_clock_gate u_vector_gate (
      .clk     (unit_gclk),
      .en      (vector_enable[i]),
      .test_en (scan_en),
      .gclk    (vector_gclk[i])
    );
  end

  always_ff @(posedge vector_gclk[0]) begin
    if (rst) begin
      vector_x <= '0;
    end else if (vec_read) begin
      vector_x <= vec_x;
    end else begin
      vector_x <= saturated;
    end
  end

  always_ff @(posedge vector_gclk[1]) begin
    if (rst) begin
      vector_y <= '0;
    end else if (vec_read) begin
      vector_y <= vec_y;
    end else begin
      vector_y <= saturated;
    end
  end

  always_ff @(posedge vector_gclk[2]) begin
    if (rst) begin
      vector_z <= '0;
    end else if (vec_read) begin
      vector_z <= vec_z;
    end else begin
      vector_z <= saturated;
    end
  end

  assign wb_x = vector_x;
  assign wb_y = vector_y;
  assign wb_z = vector_z;

  // reciprocal, one quotient bit a cycle
  always_ff @(posedge control_gclk) begin
    if (rst | frame_start) begin
      divide_start <= 1'b0;
    end else begin
      divide_start <= ((state == READ) & vec_moved) | (s3_valid & (s3_op == OP_ROT_Z_TY_X));
    end
  end

  assign divisor           = vector_z[26:8];
  assign remainder_shifted = {remainder, 1'b0};
  assign difference        = {1'b0, remainder_shifted} - {2'b00, divisor};

  assign divide_enable = rst | divide_start | divide_busy;

  trac_clock_gate u_divide_gate (
    .clk     (unit_gclk),
    .en      (divide_enable),
    .test_en (scan_en),
    .gclk    (divide_gclk)
  );

  always_ff @(posedge divide_gclk) begin
    if (rst | frame_start) begin
      divide_busy  <= 1'b0;
      divide_count <= '0;
      remainder    <= '0;
      reciprocal   <= '0;
    end else if (divide_start) begin
      divide_busy  <= ~(vector_z[27] | ~vector_z[26]);
      divide_count <= '0;
      remainder    <= 19'h20000;
      reciprocal   <= '0;
    end else begin
      divide_count <= divide_count + 5'd1;
      if (divide_count == 5'd22) begin
        divide_busy <= 1'b0;
      end
      if (difference[20]) begin
        remainder  <= remainder_shifted[18:0];
        reciprocal <= {reciprocal[21:0], 1'b0};
      end else begin
        remainder  <= difference[18:0];
        reciprocal <= {reciprocal[21:0], 1'b1};
      end
    end
  end

  // projection
  assign scaled       = product[51:27];
  assign focal_scaled = product[41:17];

  assign position_enable[0] = rst | (s3_valid & (s3_op == OP_PROJECT_X));
  assign position_enable[1] = rst | (s3_valid & (s3_op == OP_PROJECT_Y));
  assign position_enable[2] = rst | (s3_valid & (s3_op == OP_FOCAL_X));
  assign position_enable[3] = rst | (s3_valid & (s3_op == OP_FOCAL_Y));

  for (genvar i = 0; i < 4; i++) begin : g_position_gate
    trac_clock_gate u_position_gate (
      .clk     (unit_gclk),
      .en      (position_enable[i]),
      .test_en (scan_en),
      .gclk    (position_gclk[i])
    );
  end

  always_ff @(posedge position_gclk[0]) begin
    slope_x <= rst ? 25'd0 : scaled;
  end

  always_ff @(posedge position_gclk[1]) begin
    slope_y <= rst ? 25'd0 : scaled;
  end

  always_ff @(posedge position_gclk[2]) begin
    position_x <= rst ? 26'd0 : 26'({8'd0, cfg_center_x}) + 26'(focal_scaled);
  end

  always_ff @(posedge position_gclk[3]) begin
    position_y <= rst ? 26'd0 : 26'({8'd0, cfg_center_y}) + 26'(focal_scaled);
  end

  // window origin and frame test
  // OX = (PX - 768) >>> 8 is the pixel column PX >>> 8 less 3, so the tests run on PX >>> 8.
  assign column    = position_x[25:8];
  assign row       = position_y[25:8];
  assign row_limit = cfg_height - 11'd5;
  assign in_frame    = (column >= 18'sd3) & (column <= 18'sd1019) & (row >= 18'sd3)
                   & (row <= signed'({7'd0, row_limit}));

  trac_clock_gate u_window_gate (
    .clk     (unit_gclk),
    .en      (rst | (state == ORIGIN)),
    .test_en (scan_en),
    .gclk    (window_gclk)
  );

  always_ff @(posedge window_gclk) begin
    if (rst) begin
      ent_win    <= '0;
      ent_bottom <= '0;
      in_frame_q <= 1'b0;
    end else begin
      in_frame_q    <= in_frame;
      ent_win.star  <= star;
      ent_win.frame <= frame_tag;
      ent_win.ox    <= 10'(column - 18'sd3);
      ent_win.oy    <= 10'(row - 18'sd3);
      ent_win.px    <= position_x[17:0];
      ent_win.py    <= position_y[17:0];
      ent_win.thr   <= cfg_threshold;
      ent_win.glim  <= cfg_gate_limit;
      ent_bottom    <= seq0 + row[11:0] + 12'd4;
    end
  end

endmodule
