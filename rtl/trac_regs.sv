module trac_regs (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   host_req,
  input  logic                   host_reset,
  input  logic                   host_write,
  input  logic [9:0]             host_addr,
  input  logic [31:0]            host_wdata,
  output logic                   core_ack,
  output logic                   core_running,
  output logic [31:0]            core_rdata,

  input  logic                   frame_start,
  input  logic [4:0]             drop_inc,
  input  logic                   line_error,

  output logic [15:0]            frame_num,
  output logic                   cfg_enable,
  output logic [10:0]            cfg_height,
  output logic [15:0]            cfg_focal,
  output logic [17:0]            cfg_center_x,
  output logic [17:0]            cfg_center_y,
  output logic [15:0]            cfg_interval,
  output logic [15:0]            cfg_rate_x,
  output logic [15:0]            cfg_rate_y,
  output logic [15:0]            cfg_rate_z,
  output logic [15:0]            cfg_star_enable,
  output logic [11:0]            thr_copy,
  output logic [15:0]            glim_copy,

  input  logic                   vec_read,
  input  logic [3:0]             vec_star,
  output logic [27:0]            vec_x,
  output logic [27:0]            vec_y,
  output logic [27:0]            vec_z,
  output logic                   vec_moved,
  input  logic                   wb_valid,
  input  logic [3:0]             wb_star,
  input  logic [27:0]            wb_x,
  input  logic [27:0]            wb_y,
  input  logic [27:0]            wb_z,
  output logic                   wb_ready,
  input  logic                   miss_valid,
  input  logic [3:0]             miss_star
);

  localparam logic [31:0] ID_VALUE = 32'h54524143;

  localparam logic [4:0] ADDR_ID           = 5'h00;
  localparam logic [4:0] ADDR_CTRL         = 5'h01;
  localparam logic [4:0] ADDR_FRAME        = 5'h02;
  localparam logic [4:0] ADDR_HEIGHT       = 5'h03;
  localparam logic [4:0] ADDR_FOCAL        = 5'h04;
  localparam logic [4:0] ADDR_CENTER_X     = 5'h05;
  localparam logic [4:0] ADDR_CENTER_Y     = 5'h06;
  localparam logic [4:0] ADDR_INTERVAL     = 5'h07;
  localparam logic [4:0] ADDR_RATE_XY      = 5'h08;
  localparam logic [4:0] ADDR_RATE_Z       = 5'h09;
  localparam logic [4:0] ADDR_THRESHOLD    = 5'h0a;
  localparam logic [4:0] ADDR_GATE_LIMIT   = 5'h0b;
  localparam logic [4:0] ADDR_STAR_ENABLE  = 5'h0c;
  localparam logic [4:0] ADDR_STAR_STATUS  = 5'h0d;
  localparam logic [4:0] ADDR_DROP_COUNT   = 5'h0e;
  localparam logic [4:0] ADDR_REJECT_COUNT = 5'h0f;
  localparam logic [4:0] ADDR_ERRORS       = 5'h10;
  localparam logic [4:0] ADDR_CONFIG       = 5'h11;

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    TAKE,
    DECODE,
    EXECUTE,
    HOLD
  } state_t;

  // handshake
  logic        req_seen;
  logic        host_in_reset;
  state_t      state;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic        vector_access;
  logic        vector_z;
  logic [3:0]  vector_index;
  logic        stall;
  logic [31:0] read_value;

  // write strobes, one cycle in EXECUTE
  logic        write_ctrl;
  logic        write_height;
  logic        write_focal;
  logic        write_center_x;
  logic        write_center_y;
  logic        write_interval;
  logic        write_rate_xy;
  logic        write_rate_z;
  logic        write_threshold;
  logic        write_gate_limit;
  logic        write_star_enable;
  logic        write_drop;
  logic        write_reject;
  logic        write_errors;
  logic        write_vec_xy;
  logic        write_vec_z;
  logic        tag_match;
  logic [3:0]  write_star;
  logic        accept_now;

  // programmed registers
  logic        ctrl_enable;
  logic [10:0] height;
  logic [15:0] focal;
  logic [17:0] center_x;
  logic [17:0] center_y;
  logic [15:0] interval;
  logic [15:0] rate_x;
  logic [15:0] rate_y;
  logic [15:0] rate_z;
  logic [15:0] stage_rate_x;
  logic [15:0] stage_rate_y;
  logic        stage_rate_full;
  logic [11:0] threshold;
  logic [15:0] gate_limit;
  logic [15:0] star_enable;
  logic [3:0]  stage_star;
  logic [15:0] stage_x;
  logic [15:0] stage_y;
  logic        stage_vec_full;

  // status
  logic [4:0]  drop_pending;
  logic        line_pending;
  logic [15:0] drop_count;
  logic [15:0] reject_count;
  logic        error_line;
  logic [15:0] star_status;
  logic [16:0] drop_sum;
  logic [15:0] frame_next;
  logic [10:0] height_clamped;

  // star vectors
  logic [15:0][27:0] star_x;
  logic [15:0][27:0] star_y;
  logic [15:0][27:0] star_z;
  logic [15:0]       moved;
  logic [3:0]        port_star;
  logic              wb_take;
  logic [15:0]       vector_load;
  logic [27:0]       load_x;
  logic [27:0]       load_y;
  logic [27:0]       load_z;

  // clock gates
  logic        unit_enable;
  logic        unit_gclk;
  logic        capture_gclk;
  logic        response_gclk;
  logic        strobe_enable;
  logic        strobe_gclk;
  logic        flags_enable;
  logic        flags_gclk;
  logic        height_gclk;
  logic        focal_gclk;
  logic        center_x_gclk;
  logic        center_y_gclk;
  logic        interval_gclk;
  logic        rate_z_gclk;
  logic        rate_xy_gclk;
  logic        stage_rate_gclk;
  logic        threshold_gclk;
  logic        gate_limit_gclk;
  logic        star_enable_gclk;
  logic        stage_vec_gclk;
  logic        drop_enable;
  logic        drop_gclk;
  logic        reject_enable;
  logic        reject_gclk;
  logic        status_enable;
  logic        status_gclk;
  logic        copy_gclk;
  logic        limit_copy_gclk;
  logic        moved_enable;
  logic        moved_gclk;
  logic [15:0] vector_gclk;

  // core side of the handshake, on an always-open branch
  logic free_gclk;
  logic port_gclk;

  trac_clock_gate u_free_gate (
    .clk     (clk),
    .en      (1'b1),
    .test_en (scan_en),
    .gclk    (free_gclk)
  );

  trac_clock_gate u_port_gate (
    .clk     (free_gclk),
    .en      (1'b1),
    .test_en (scan_en),
    .gclk    (port_gclk)
  );

  trac_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk (port_gclk),
    .rst (rst),
    .d   (host_req),
    .q   (req_seen)
  );

  trac_sync #(
    .RESET_VALUE (1'b1)
  ) u_host_reset_sync (
    .clk (port_gclk),
    .rst (rst),
    .d   (host_reset),
    .q   (host_in_reset)
  );

  // counter and error inputs, clocked in every cycle with a pulse to take
  // or to clear, so that no pulse is lost
  logic pending_gclk;

  trac_clock_gate u_pending_gate (
    .clk     (free_gclk),
    .en      (rst | (drop_inc != 5'd0) | (drop_pending != 5'd0) | line_error | line_pending),
    .test_en (scan_en),
    .gclk    (pending_gclk)
  );

  always_ff @(posedge pending_gclk) begin
    if (rst) begin
      drop_pending <= '0;
      line_pending <= 1'b0;
    end else begin
      drop_pending <= drop_inc;
      line_pending <= line_error;
    end
  end

  assign unit_enable = rst | frame_start | req_seen | host_in_reset | (state != IDLE)
                     | (drop_pending != 5'd0) | line_pending | miss_valid | wb_valid;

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

  always_ff @(posedge control_gclk) begin
    if (rst) begin
      state        <= WAIT_LOW;
      core_ack     <= 1'b0;
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
      case (state)
        WAIT_LOW: begin
          if (~req_seen & ~host_in_reset) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (host_in_reset) begin
            state <= WAIT_LOW;
          end else if (req_seen) begin
            state <= TAKE;
          end
        end
        TAKE: begin
          if (host_in_reset) begin
            state <= WAIT_LOW;
          end else begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (host_in_reset) begin
            state <= WAIT_LOW;
          end else if (~stall) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          state    <= HOLD;
          core_ack <= 1'b1;
        end
        default: begin
          if (~req_seen) begin
            state    <= IDLE;
            core_ack <= 1'b0;
          end else if (host_in_reset) begin
            state    <= WAIT_LOW;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // request capture, enabled from the synchronized request
  trac_clock_gate u_capture_gate (
    .clk     (unit_gclk),
    .en      (rst | (state == TAKE)),
    .test_en (scan_en),
    .gclk    (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    if (rst) begin
      request_write <= 1'b0;
      request_addr  <= '0;
      request_wdata <= '0;
    end else begin
      request_write <= host_write;
      request_addr  <= host_addr;
      request_wdata <= host_wdata;
    end
  end

  assign vector_access = (request_addr[9:5] == 5'd2);
  assign vector_z      = request_addr[0];
  assign vector_index  = request_addr[4:1];

  // the predictor owns the vector read port whenever it reads
  assign stall     = vector_access & ~request_write & vec_read;
  assign port_star = vec_read ? vec_star : vector_index;

  // read data
  always_comb begin
    read_value = '0;
    if (vector_access) begin
      if (vector_z) begin
        read_value[15:0] = vec_z[27:12];
      end else begin
        read_value = {vec_y[27:12], vec_x[27:12]};
      end
    end else begin
      case (request_addr[4:0])
        ADDR_ID:           read_value = ID_VALUE;
        ADDR_CTRL:         read_value[0] = ctrl_enable;
        ADDR_FRAME:        read_value[15:0] = frame_num;
        ADDR_HEIGHT:       read_value[10:0] = height;
        ADDR_FOCAL:        read_value[15:0] = focal;
        ADDR_CENTER_X:     read_value[17:0] = center_x;
        ADDR_CENTER_Y:     read_value[17:0] = center_y;
        ADDR_INTERVAL:     read_value[15:0] = interval;
        ADDR_RATE_XY:      read_value = {rate_y, rate_x};
        ADDR_RATE_Z:       read_value[15:0] = rate_z;
        ADDR_THRESHOLD:    read_value[11:0] = threshold;
        ADDR_GATE_LIMIT:   read_value[15:0] = gate_limit;
        ADDR_STAR_ENABLE:  read_value[15:0] = star_enable;
        ADDR_STAR_STATUS:  read_value[15:0] = star_status;
        ADDR_DROP_COUNT:   read_value[15:0] = drop_count;
        ADDR_REJECT_COUNT: read_value[15:0] = reject_count;
        ADDR_ERRORS:       read_value[0] = error_line;
        ADDR_CONFIG:       read_value[3:0] = 4'(trac_pkg::LANES);
        default:           read_value = '0;
      endcase
    end
  end

  // held response; no reset because the AHB side may still sample it while rst is asserted
  trac_clock_gate u_response_gate (
    .clk     (unit_gclk),
    .en      (state == DECODE),
    .test_en (scan_en),
    .gclk    (response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    core_rdata <= read_value;
  end

  // write strobes
  assign frame_next = frame_num + 16'd1;

  // the tag is checked against FRAME as it will be in EXECUTE, which steps if a frame starts now
  assign tag_match  = frame_start ? (request_wdata[31:16] == frame_next) : (request_wdata[31:16] == frame_num);
  assign accept_now = stage_vec_full & (stage_star == vector_index) & tag_match;

  assign strobe_enable = rst | (state == DECODE) | (state == EXECUTE);

  trac_clock_gate u_strobe_gate (
    .clk     (unit_gclk),
    .en      (strobe_enable),
    .test_en (scan_en),
    .gclk    (strobe_gclk)
  );

  always_ff @(posedge strobe_gclk) begin
    if (rst | (state != DECODE) | stall | host_in_reset | ~request_write) begin
      write_ctrl        <= 1'b0;
      write_height      <= 1'b0;
      write_focal       <= 1'b0;
      write_center_x    <= 1'b0;
      write_center_y    <= 1'b0;
      write_interval    <= 1'b0;
      write_rate_xy     <= 1'b0;
      write_rate_z      <= 1'b0;
      write_threshold   <= 1'b0;
      write_gate_limit  <= 1'b0;
      write_star_enable <= 1'b0;
      write_drop        <= 1'b0;
      write_reject      <= 1'b0;
      write_errors      <= 1'b0;
      write_vec_xy      <= 1'b0;
      write_vec_z       <= 1'b0;
      vector_load       <= '0;
      write_star        <= '0;
    end else begin
      write_ctrl        <= ~vector_access & (request_addr[4:0] == ADDR_CTRL);
      write_height      <= ~vector_access & (request_addr[4:0] == ADDR_HEIGHT);
      write_focal       <= ~vector_access & (request_addr[4:0] == ADDR_FOCAL);
      write_center_x    <= ~vector_access & (request_addr[4:0] == ADDR_CENTER_X);
      write_center_y    <= ~vector_access & (request_addr[4:0] == ADDR_CENTER_Y);
      write_interval    <= ~vector_access & (request_addr[4:0] == ADDR_INTERVAL);
      write_rate_xy     <= ~vector_access & (request_addr[4:0] == ADDR_RATE_XY);
      write_rate_z      <= ~vector_access & (request_addr[4:0] == ADDR_RATE_Z);
      write_threshold   <= ~vector_access & (request_addr[4:0] == ADDR_THRESHOLD);
      write_gate_limit  <= ~vector_access & (request_addr[4:0] == ADDR_GATE_LIMIT);
      write_star_enable <= ~vector_access & (request_addr[4:0] == ADDR_STAR_ENABLE);
      write_drop        <= ~vector_access & (request_addr[4:0] == ADDR_DROP_COUNT);
      write_reject      <= ~vector_access & (request_addr[4:0] == ADDR_REJECT_COUNT);
      write_errors      <= ~vector_access & (request_addr[4:0] == ADDR_ERRORS);
      write_vec_xy      <= vector_access & ~vector_z;
      write_vec_z       <= vector_access & vector_z;
      vector_load       <= (vector_access & vector_z & accept_now) ? (16'd1 << vector_index) : 16'd0;
      write_star        <= vector_index;
    end
  end

  // control flags
  assign flags_enable = rst | write_ctrl | write_rate_xy | write_rate_z | write_vec_xy | write_vec_z
                      | write_errors | line_pending;

  trac_clock_gate u_flags_gate (
    .clk     (unit_gclk),
    .en      (flags_enable),
    .test_en (scan_en),
    .gclk    (flags_gclk)
  );

  always_ff @(posedge flags_gclk) begin
    if (rst) begin
      ctrl_enable     <= 1'b0;
      stage_rate_full <= 1'b0;
      stage_vec_full  <= 1'b0;
      error_line      <= 1'b0;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= request_wdata[0];
      end
      if (write_rate_xy) begin
        stage_rate_full <= 1'b1;
      end else if (write_rate_z) begin
        stage_rate_full <= 1'b0;
      end
      if (write_vec_xy) begin
        stage_vec_full <= 1'b1;
      end else if (write_vec_z) begin
        stage_vec_full <= 1'b0;
      end
      // a row error found in the cycle of a clearing write wins
      error_line <= line_pending | (error_line & ~(write_errors & request_wdata[0]));
    end
  end

  // configuration
  trac_clock_gate u_height_gate (
    .clk     (unit_gclk),
    .en      (rst | write_height),
    .test_en (scan_en),
    .gclk    (height_gclk)
  );

  always_ff @(posedge height_gclk) begin
    if (rst) begin
      height <= 11'd1024;
    end else begin
      height <= request_wdata[10:0];
    end
  end

  trac_clock_gate u_focal_gate (
    .clk     (unit_gclk),
    .en      (rst | write_focal),
    .test_en (scan_en),
    .gclk    (focal_gclk)
  );

  always_ff @(posedge focal_gclk) begin
    if (rst) begin
      focal <= '0;
    end else begin
      focal <= request_wdata[15:0];
    end
  end

  trac_clock_gate u_center_x_gate (
    .clk     (unit_gclk),
    .en      (rst | write_center_x),
    .test_en (scan_en),
    .gclk    (center_x_gclk)
  );

  always_ff @(posedge center_x_gclk) begin
    if (rst) begin
      center_x <= '0;
    end else begin
      center_x <= request_wdata[17:0];
    end
  end

  trac_clock_gate u_center_y_gate (
    .clk     (unit_gclk),
    .en      (rst | write_center_y),
    .test_en (scan_en),
    .gclk    (center_y_gclk)
  );

  always_ff @(posedge center_y_gclk) begin
    if (rst) begin
      center_y <= '0;
    end else begin
      center_y <= request_wdata[17:0];
    end
  end

  trac_clock_gate u_interval_gate (
    .clk     (unit_gclk),
    .en      (rst | write_interval),
    .test_en (scan_en),
    .gclk    (interval_gclk)
  );

  always_ff @(posedge interval_gclk) begin
    if (rst) begin
      interval <= '0;
    end else begin
      interval <= request_wdata[15:0];
    end
  end

  trac_clock_gate u_threshold_gate (
    .clk     (unit_gclk),
    .en      (rst | write_threshold),
    .test_en (scan_en),
    .gclk    (threshold_gclk)
  );

  always_ff @(posedge threshold_gclk) begin
    if (rst) begin
      threshold <= '0;
    end else begin
      threshold <= request_wdata[11:0];
    end
  end

  trac_clock_gate u_gate_limit_gate (
    .clk     (unit_gclk),
    .en      (rst | write_gate_limit),
    .test_en (scan_en),
    .gclk    (gate_limit_gclk)
  );

  always_ff @(posedge gate_limit_gclk) begin
    if (rst) begin
      gate_limit <= '0;
    end else begin
      gate_limit <= request_wdata[15:0];
    end
  end

  trac_clock_gate u_star_enable_gate (
    .clk     (unit_gclk),
    .en      (rst | write_star_enable),
    .test_en (scan_en),
    .gclk    (star_enable_gclk)
  );

  always_ff @(posedge star_enable_gclk) begin
    if (rst) begin
      star_enable <= '0;
    end else begin
      star_enable <= request_wdata[15:0];
    end
  end

  // rate, staged
  trac_clock_gate u_stage_rate_gate (
    .clk     (unit_gclk),
    .en      (rst | write_rate_xy),
    .test_en (scan_en),
    .gclk    (stage_rate_gclk)
  );

  always_ff @(posedge stage_rate_gclk) begin
    if (rst) begin
      stage_rate_x <= '0;
      stage_rate_y <= '0;
    end else begin
      stage_rate_x <= request_wdata[15:0];
      stage_rate_y <= request_wdata[31:16];
    end
  end

  trac_clock_gate u_rate_z_gate (
    .clk     (unit_gclk),
    .en      (rst | write_rate_z),
    .test_en (scan_en),
    .gclk    (rate_z_gclk)
  );

  always_ff @(posedge rate_z_gclk) begin
    if (rst) begin
      rate_z <= '0;
    end else begin
      rate_z <= request_wdata[15:0];
    end
  end

  trac_clock_gate u_rate_xy_gate (
    .clk     (unit_gclk),
    .en      (rst | (write_rate_z & stage_rate_full)),
    .test_en (scan_en),
    .gclk    (rate_xy_gclk)
  );

  always_ff @(posedge rate_xy_gclk) begin
    if (rst) begin
      rate_x <= '0;
      rate_y <= '0;
    end else begin
      rate_x <= stage_rate_x;
      rate_y <= stage_rate_y;
    end
  end

  // vector stage
  trac_clock_gate u_stage_vec_gate (
    .clk     (unit_gclk),
    .en      (rst | write_vec_xy),
    .test_en (scan_en),
    .gclk    (stage_vec_gclk)
  );

  always_ff @(posedge stage_vec_gclk) begin
    if (rst) begin
      stage_star <= '0;
      stage_x    <= '0;
      stage_y    <= '0;
    end else begin
      stage_star <= write_star;
      stage_x    <= request_wdata[15:0];
      stage_y    <= request_wdata[31:16];
    end
  end

  // counters
  assign drop_sum    = {1'b0, drop_count} + {12'd0, drop_pending};
  assign drop_enable = rst | write_drop | (drop_pending != 5'd0);

  trac_clock_gate u_drop_gate (
    .clk     (unit_gclk),
    .en      (drop_enable),
    .test_en (scan_en),
    .gclk    (drop_gclk)
  );

  always_ff @(posedge drop_gclk) begin
    if (rst | write_drop) begin
      drop_count <= '0;
    end else if (drop_sum[16]) begin
      drop_count <= 16'hffff;
    end else begin
      drop_count <= drop_sum[15:0];
    end
  end

  assign reject_enable = rst | write_reject | (write_vec_z & (vector_load == 16'd0));

  trac_clock_gate u_reject_gate (
    .clk     (unit_gclk),
    .en      (reject_enable),
    .test_en (scan_en),
    .gclk    (reject_gclk)
  );

  always_ff @(posedge reject_gclk) begin
    if (rst | write_reject) begin
      reject_count <= '0;
    end else if (reject_count != 16'hffff) begin
      reject_count <= reject_count + 16'd1;
    end
  end

  assign status_enable = rst | frame_start | miss_valid;

  trac_clock_gate u_status_gate (
    .clk     (unit_gclk),
    .en      (status_enable),
    .test_en (scan_en),
    .gclk    (status_gclk)
  );

  always_ff @(posedge status_gclk) begin
    if (rst | frame_start) begin
      star_status <= '0;
    end else begin
      star_status <= star_status | (16'd1 << miss_star);
    end
  end

  // frame counter and per-frame copies
  assign height_clamped = (height[10:4] == 7'd0) ? 11'd16 :
                          (height > 11'd1024)    ? 11'd1024 :
                          height;

  trac_clock_gate u_copy_gate (
    .clk     (unit_gclk),
    .en      (rst | frame_start),
    .test_en (scan_en),
    .gclk    (copy_gclk)
  );

  always_ff @(posedge copy_gclk) begin
    if (rst) begin
      frame_num       <= '0;
      cfg_enable      <= 1'b0;
      cfg_height      <= 11'd1024;
      cfg_focal       <= '0;
      cfg_center_x    <= '0;
      cfg_center_y    <= '0;
      cfg_interval    <= '0;
      cfg_rate_x      <= '0;
      cfg_rate_y      <= '0;
      cfg_rate_z      <= '0;
      cfg_star_enable <= '0;
    end else begin
      frame_num       <= frame_next;
      cfg_enable      <= ctrl_enable;
      cfg_height      <= height_clamped;
      cfg_focal       <= focal;
      cfg_center_x    <= center_x;
      cfg_center_y    <= center_y;
      cfg_interval    <= interval;
      cfg_rate_x      <= rate_x;
      cfg_rate_y      <= rate_y;
      cfg_rate_z      <= rate_z;
      cfg_star_enable <= star_enable;
    end
  end

  // threshold and gate limit copies of the frame; the predictor binds them to each window
  trac_clock_gate u_limit_copy_gate (
    .clk     (unit_gclk),
    .en      (rst | frame_start),
    .test_en (scan_en),
    .gclk    (limit_copy_gclk)
  );

  always_ff @(posedge limit_copy_gclk) begin
    if (rst) begin
      thr_copy  <= '0;
      glim_copy <= '0;
    end else begin
      thr_copy  <= threshold;
      glim_copy <= gate_limit;
    end
  end

  // star vectors
  // A firmware vector write and a write-back never share a cycle, because wb_ready is low while the
  // write is executed, so every vector register can load from one shared value under its own gate.
  assign wb_ready = ~write_vec_z;
  assign wb_take  = wb_valid & wb_ready;

  assign load_x = write_vec_z ? {stage_x, 12'd0} : wb_x;
  assign load_y = write_vec_z ? {stage_y, 12'd0} : wb_y;
  assign load_z = write_vec_z ? {request_wdata[15:0], 12'd0} : wb_z;

  for (genvar k = 0; k < 16; k++) begin : g_star
    logic        load;
    logic [27:0] x;
    logic [27:0] y;
    logic [27:0] z;

    assign load = rst | vector_load[k] | (wb_take & (wb_star == 4'(k)) & ~moved[k]);

    trac_clock_gate u_vector_gate (
      .clk     (unit_gclk),
      .en      (load),
      .test_en (scan_en),
      .gclk    (vector_gclk[k])
    );

    always_ff @(posedge vector_gclk[k]) begin
      if (rst) begin
        x <= '0;
        y <= '0;
        z <= '0;
      end else begin
        x <= load_x;
        y <= load_y;
        z <= load_z;
      end
    end

    assign star_x[k] = x;
    assign star_y[k] = y;
    assign star_z[k] = z;
  end

  // moved to this frame; the frame start clears every bit and wins over a write in the same cycle
  assign moved_enable = rst | frame_start | write_vec_z | wb_take;

  trac_clock_gate u_moved_gate (
    .clk     (unit_gclk),
    .en      (moved_enable),
    .test_en (scan_en),
    .gclk    (moved_gclk)
  );

  always_ff @(posedge moved_gclk) begin
    if (rst | frame_start) begin
      moved <= '0;
    end else if (wb_take) begin
      moved <= moved | vector_load | (16'd1 << wb_star);
    end else begin
      moved <= moved | vector_load;
    end
  end

  // vector read port
  assign vec_x     = star_x[port_star];
  assign vec_y     = star_y[port_star];
  assign vec_z     = star_z[port_star];
  assign vec_moved = moved[port_star];

endmodule
