`timescale 1ns/1ps

module trac_tb;

  // case file map, in 256-bit words
  localparam int PIX_BASE = 'h0010;
  localparam int HOST_BASE = 'h4000;
  localparam int FRAME_BASE = 'h8000;
  localparam int SPOT_BASE = 'h9000;
  localparam int WIN_BASE = 'hC000;
  localparam int MAX_WINDOWS = 8192;
  localparam int MAX_FRAMES = 4096;

  // pixel thread operations
  localparam int P_FRAME = 1;
  localparam int P_ROWS = 2;
  localparam int P_GAP = 3;
  localparam int P_IDLE = 4;
  localparam int P_MARK = 5;
  localparam int P_WAITH = 6;
  localparam int P_READY = 7;
  localparam int P_RSTN = 8;
  localparam int P_WAITREC = 9;
  localparam int P_FIGLAT = 10;
  localparam int P_FIGLANE = 11;
  localparam int P_BASE = 12;
  localparam int P_FRAMEAT = 13;
  localparam int P_STAMP = 14;
  localparam int P_END = 15;
  localparam int P_REPEAT = 16;

  // host thread operations
  localparam int H_WR = 1;
  localparam int H_RD = 2;
  localparam int H_TRANS = 3;
  localparam int H_IDLE = 4;
  localparam int H_SYNC = 5;
  localparam int H_MARK = 6;
  localparam int H_WAITP = 7;
  localparam int H_HRST = 8;
  localparam int H_RDSEL = 9;
  localparam int H_RDIF = 10;
  localparam int H_REJCHK = 11;
  localparam int H_DROPCHK = 12;
  localparam int H_LANES = 13;
  localparam int H_FOREIGN = 14;
  localparam int H_XRST = 15;
  localparam int H_WRAT = 16;
  localparam int H_RELEASE = 17;
  localparam int H_PREFIX = 18;
  localparam int H_REPEAT = 19;
  localparam int H_END = 31;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ANY = 2;
  localparam int XF_TRACK = 1;
  localparam int XF_SEQ = 2;
  localparam int RST_FABRIC = 0;

  localparam int W_OPTIONAL = 1;
  localparam int W_LATENCY = 2;
  localparam int W_ONEROW = 4;
  localparam int W_BOUND = 8;
  localparam int W_QUEUE = 16;
  localparam int W_SPREAD = 32;
  localparam int W_DROP = 64;
  localparam int LANE_INTERVAL_LIMIT = 24;
  localparam int LATENCY_LIMIT = 44;

  localparam int CORE_RESET_CYCLES = 11;
  localparam int FABRIC_RESET_CYCLES = 3;
  localparam real HCLK_PERIOD = 20.0;

  // inputs change this long after the rising edge of their clock, and outputs
  // are sampled at the falling edge, so that no bench process races the flops
  localparam real DRIVE_DELAY = 1.0;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic pix_sof = 1'b0;
  logic pix_sol = 1'b0;
  logic pix_valid = 1'b0;
  logic [23:0] pix_data = '0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic rec_ready = 1'b1;
  wire rec_valid;
  wire [63:0] rec_data;
  logic ahb_hsel = 1'b0;
  wire ahb_hready;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [11:0] ahb_haddr = '0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  trac dut (
    .pix_sof(pix_sof),
    .pix_sol(pix_sol),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .clk(clk),
    .rst_n(rst_n),
    .rec_ready(rec_ready),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_hready(ahb_hready),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_haddr(ahb_haddr),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // case data
  logic [255:0] mem [0:65535];
  string test_name;
  real period_ns = 7.52;
  real phase_ns;
  int pix_count;
  int host_count;
  int frame_count;
  int win_count;

  function automatic logic [31:0] field(logic [255:0] w, int i);
    return w[255 - 32 * i -: 32];
  endfunction

  // frame table
  int unsigned fr_seed [MAX_FRAMES];
  int fr_bg [MAX_FRAMES];
  int fr_noise [MAX_FRAMES];
  int fr_spot_start [MAX_FRAMES];
  int fr_spot_count [MAX_FRAMES];
  int fr_win_start [MAX_FRAMES];
  int fr_win_count [MAX_FRAMES];

  // window table
  int win_frame [MAX_WINDOWS];
  int win_star [MAX_WINDOWS];
  int win_ox [MAX_WINDOWS];
  int win_oy [MAX_WINDOWS];
  int win_flags [MAX_WINDOWS];
  int win_group [MAX_WINDOWS];
  logic [63:0] win_rec [MAX_WINDOWS];
  bit win_done [MAX_WINDOWS];
  bit win_void [MAX_WINDOWS];
  bit win_closed [MAX_WINDOWS];
  longint win_beat [MAX_WINDOWS];
  longint win_seen [MAX_WINDOWS];

  // shared state
  longint cyc = 0;
  int cur_frame = -1;
  int pixel_mark = 0;
  int host_mark = 0;
  bit host_done = 1'b0;
  bit checks_on = 1'b0;
  int lanes = 0;
  realtime base_time = 0;
  int ready_mode = 0;
  int ready_param = 0;
  bit trace = 1'b0;

  // core reset bookkeeping
  int core_rst_req = 0;
  int core_rst_count = 0;
  int core_rst_low = 0;
  bit core_in_reset = 1'b1;
  int core_epoch = 0;
  realtime core_release_time = 0;
  int rej_min = 0;
  int rej_max = 0;

  bit finished = 1'b0;
  int pix_pc = 0;
  int host_pc = 0;

  task automatic fail(string msg);
    if (finished) return;
    finished = 1'b1;
    $display("BENCH FAIL: %s (time %0t, cycle %0d, pixel step %0d, host step %0d, case frame %0d)",
             msg, $time, cyc, pix_pc, host_pc, cur_frame);
    $finish;
  endtask

  // case file
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.52;
    trace = $test$plusargs("trace");
    $readmemh({"tests/cases/", test_name, ".hex"}, mem);
    if (field(mem[0], 0) !== 32'h54524143) begin
      fail({"case file tests/cases/", test_name, ".hex not read"});
    end
    phase_ns = real'(field(mem[0], 1)) / 1000.0;
    pix_count = field(mem[0], 3);
    host_count = field(mem[0], 4);
    frame_count = field(mem[0], 5);
    win_count = field(mem[0], 6);
    for (int f = 0; f < frame_count; f++) begin
      fr_seed[f] = field(mem[FRAME_BASE + f], 0);
      fr_bg[f] = field(mem[FRAME_BASE + f], 1);
      fr_noise[f] = field(mem[FRAME_BASE + f], 2);
      fr_spot_start[f] = field(mem[FRAME_BASE + f], 3);
      fr_spot_count[f] = field(mem[FRAME_BASE + f], 4);
      fr_win_start[f] = field(mem[FRAME_BASE + f], 5);
      fr_win_count[f] = field(mem[FRAME_BASE + f], 6);
    end
    for (int w = 0; w < win_count; w++) begin
      win_frame[w] = field(mem[WIN_BASE + 2 * w], 0);
      win_star[w] = field(mem[WIN_BASE + 2 * w], 1);
      win_ox[w] = field(mem[WIN_BASE + 2 * w], 2);
      win_oy[w] = field(mem[WIN_BASE + 2 * w], 3);
      win_flags[w] = field(mem[WIN_BASE + 2 * w], 4);
      win_group[w] = field(mem[WIN_BASE + 2 * w], 7);
      win_rec[w] = {field(mem[WIN_BASE + 2 * w + 1], 0), field(mem[WIN_BASE + 2 * w + 1], 1)};
      win_beat[w] = -1;
      win_seen[w] = -1;
      win_done[w] = 1'b0;
      win_void[w] = 1'b0;
      win_closed[w] = 1'b0;
    end
    $display("case %s: %0d pixel steps, %0d host steps, %0d frames, %0d windows, clk %0.3f ns",
             test_name, pix_count, host_count, frame_count, win_count, period_ns);
  end

  // clocks
  initial begin
    #0.001;
    #(phase_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  always @(posedge clk) cyc <= cyc + 1;

  realtime clk_rise = 0;

  always @(posedge clk) clk_rise = $realtime;

  initial begin
    #1;
    #(real'(field(mem[0], 2)) * 1000.0);
    fail("watchdog");
  end

  // core reset driver
  initial begin
    core_rst_count = 2 * CORE_RESET_CYCLES;
  end

  always @(posedge clk) begin
    if (core_rst_count > 0) begin
      core_rst_count--;
      if (core_rst_count == 0) begin
        rst_n <= #(DRIVE_DELAY) 1'b1;
        core_in_reset = 1'b0;
        core_release_time = $realtime;
      end
    end else if (core_rst_req > 0) begin
      rst_n <= #(DRIVE_DELAY) 1'b0;
      core_rst_count = core_rst_req;
      core_rst_req = 0;
      core_in_reset = 1'b1;
      core_epoch++;
      rej_min = 0;
      rej_max = 0;
    end
  end

  // record link
  logic prev_valid = 1'b0;
  logic prev_ready = 1'b0;
  logic [63:0] prev_data = '0;
  longint appear_cyc = 0;
  int records_taken = 0;

  task automatic take_record(logic [63:0] data, longint seen);
    int star;
    int frame3;
    int found;
    star = data[63:60];
    frame3 = data[5:3];
    found = -1;
    for (int w = 0; w < win_count; w++) begin
      if (win_frame[w] > cur_frame) break;
      if (win_done[w] || win_void[w] || win_closed[w]) continue;
      if (win_star[w] == star && win_rec[w][5:3] == frame3) begin
        found = w;
        break;
      end
    end
    if (found < 0) fail($sformatf("unexpected or repeated record %016h", data));
    if (win_flags[found] & W_DROP)
      fail($sformatf("record %016h of star %0d (case frame %0d), whose window was overwritten before it could be read",
                     data, star, win_frame[found]));
    if (data !== win_rec[found])
      fail($sformatf("record %016h, expected %016h (star %0d, case frame %0d, origin %0d,%0d)",
                     data, win_rec[found], star, win_frame[found], win_ox[found], win_oy[found]));
    if (trace) $display("record %016h seen %0d taken %0d latency %0d", data, seen, cyc, seen - win_beat[found]);
    win_done[found] = 1'b1;
    win_seen[found] = seen;
    records_taken++;
    if ((win_flags[found] & W_BOUND) && win_beat[found] >= 0 && seen - win_beat[found] > LATENCY_LIMIT)
      fail($sformatf("latency %0d of star %0d (case frame %0d) over %0d with no contention",
                     seen - win_beat[found], star, win_frame[found], LATENCY_LIMIT));
    // records of a frame leave before those of a later frame
    for (int w = 0; w < win_count; w++) begin
      if (win_frame[w] >= win_frame[found]) break;
      if (win_done[w] || win_void[w] || win_closed[w]) continue;
      if (!(win_flags[w] & W_OPTIONAL))
        fail($sformatf("record of star %0d (case frame %0d) came before the record of star %0d (case frame %0d)",
                       star, win_frame[found], win_star[w], win_frame[w]));
      win_closed[w] = 1'b1;
    end
  endtask

  always @(negedge clk) begin
    logic v;
    logic r;
    logic [63:0] d;
    v = rec_valid;
    r = rec_ready;
    d = rec_data;
    if (!rst_n) core_rst_low++;
    else core_rst_low = 0;
    // windows are lost once the reset has reached the core
    if (core_rst_low == 2) begin
      for (int w = 0; w < win_count; w++)
        if (win_frame[w] <= cur_frame && !win_done[w]) win_void[w] = 1'b1;
    end
    if (checks_on) begin
      if ($isunknown(v) || (v && $isunknown(d))) fail("unknown value on the record link");
      if (rst_n && core_rst_low == 0 && prev_valid && !prev_ready && (!v || d !== prev_data))
        fail($sformatf("record %016h changed while held", prev_data));
      if (core_rst_low >= 3 && v) fail("rec_valid during core reset");
    end
    if (v && !(prev_valid && !prev_ready)) appear_cyc = cyc;
    if (v && r && core_rst_low < 2 && checks_on) take_record(d, appear_cyc);
    prev_valid = v;
    prev_ready = r;
    prev_data = d;
  end

  // rec_ready patterns
  int pulse_count = 0;

  always @(posedge clk) begin
    case (ready_mode)
      0: rec_ready <= #(DRIVE_DELAY) 1'b1;
      1: rec_ready <= #(DRIVE_DELAY) 1'b0;
      2: rec_ready <= #(DRIVE_DELAY) ($urandom % 256) >= ready_param;
      // low for ready_param cycles, then high
      4: begin
        rec_ready <= #(DRIVE_DELAY) ready_param == 0;
        if (ready_param > 0) ready_param--;
      end
      default: begin
        pulse_count++;
        if (pulse_count >= ready_param) begin
          pulse_count = 0;
          rec_ready <= #(DRIVE_DELAY) 1'b1;
        end else begin
          rec_ready <= #(DRIVE_DELAY) 1'b0;
        end
      end
    endcase
  end

  // test image
  int profile [12] = '{256, 248, 226, 193, 155, 117, 83, 55, 35, 20, 11, 6};
  int act_kind [32];
  int act_col [32];
  int act_weight [32];
  int act_count;

  function automatic int unsigned noise_hash(int unsigned seed, int unsigned row, int unsigned col);
    int unsigned x;
    x = seed * 32'h9E3779B1 + row * 32'h85EBCA77 + col * 32'hC2B2AE3D;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  task automatic activate_row(int frame, int row);
    act_count = 0;
    for (int s = 0; s < fr_spot_count[frame]; s++) begin
      logic [255:0] w;
      int kind;
      int row_q;
      int dy;
      w = mem[SPOT_BASE + fr_spot_start[frame] + s];
      kind = field(w, 0);
      row_q = field(w, 2);
      dy = 4 * row - row_q;
      if (dy < 0) dy = -dy;
      if (kind == 1 ? dy == 0 : dy < 12) begin
        if (act_count == 32) fail("too many spots on one row");
        act_kind[act_count] = kind;
        act_col[act_count] = field(w, 1);
        act_weight[act_count] = kind == 1 ? field(w, 3) : field(w, 3) * profile[dy];
        act_count++;
      end
    end
  endtask

  function automatic logic [11:0] pixel(int frame, int row, int col);
    int value;
    int poked;
    value = fr_bg[frame] + (noise_hash(fr_seed[frame], row, col) & fr_noise[frame]);
    poked = -1;
    for (int s = 0; s < act_count; s++) begin
      int dx;
      dx = 4 * col - act_col[s];
      if (dx < 0) dx = -dx;
      if (act_kind[s] == 1) begin
        if (dx == 0) poked = act_weight[s];
      end else if (dx < 12) begin
        value += (act_weight[s] * profile[dx]) >>> 16;
      end
    end
    if (poked >= 0) value = poked;
    if (value > 4095) value = 4095;
    return value[11:0];
  endfunction

  // pixel thread
  int gap_row [64];
  int gap_beat [64];
  int gap_len [64];
  int gap_count = 0;
  bit first_beat = 1'b0;
  bit sol_first = 1'b1;
  int cur_row = 0;

  // the pixel thread runs DRIVE_DELAY after the edge, where cyc counts the cycle being driven
  task automatic idle_cycle();
    @(posedge clk);
    #(DRIVE_DELAY);
    pix_valid = 1'b0;
    pix_sof = 1'($urandom);
    pix_sol = 1'($urandom);
    pix_data = 24'($urandom);
  endtask

  task automatic beat_cycle(logic sof, logic sol, logic [23:0] data);
    @(posedge clk);
    #(DRIVE_DELAY);
    pix_valid = 1'b1;
    pix_sof = sof;
    pix_sol = sol;
    pix_data = data;
  endtask

  task automatic start_frame(int frame, bit sol);
    if (trace) $display("%0t frame %0d cycle %0d", $time, frame, cyc);
    cur_frame = frame;
    first_beat = 1'b1;
    sol_first = sol;
    cur_row = 0;
    gap_count = 0;
  endtask

  task automatic emit_rows(int count, int beats, int mode, int param);
    for (int r = 0; r < count; r++) begin
      activate_row(cur_frame, cur_row);
      for (int b = 0; b < beats; b++) begin
        logic [23:0] data;
        logic sof;
        logic sol;
        if (mode == 2) begin
          while (($urandom % 256) < param) idle_cycle();
        end
        if (b < 512) data = {pixel(cur_frame, cur_row, 2 * b + 1), pixel(cur_frame, cur_row, 2 * b)};
        else data = $urandom;
        sof = first_beat;
        sol = b == 0 && !(first_beat && !sol_first);
        beat_cycle(sof, sol, data);
        first_beat = 1'b0;
        for (int w = fr_win_start[cur_frame]; w < fr_win_start[cur_frame] + fr_win_count[cur_frame]; w++)
          if (cur_row == win_oy[w] + 7 && b == (win_ox[w] + 7) >> 1) win_beat[w] = cyc;
        if (mode == 1) idle_cycle();
        for (int g = 0; g < gap_count; g++)
          if (gap_row[g] == cur_row && gap_beat[g] == b)
            repeat (gap_len[g]) idle_cycle();
      end
      cur_row++;
    end
  endtask

  function automatic bit frames_received(int last);
    for (int w = 0; w < win_count; w++) begin
      if (win_frame[w] > last) break;
      if (!win_done[w] && !win_void[w] && !(win_flags[w] & W_OPTIONAL)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic report_missing(int last);
    for (int w = 0; w < win_count; w++) begin
      if (win_frame[w] > last) break;
      if (!win_done[w] && !win_void[w] && !(win_flags[w] & W_OPTIONAL))
        fail($sformatf("no record for star %0d of case frame %0d, expected %016h",
                       win_star[w], win_frame[w], win_rec[w]));
    end
  endtask

  // a window queued behind q others waits at most one lane interval per LANES of them
  int queue_checked = -1;
  longint queue_slack = 1000000;

  task automatic check_queue(int last);
    for (int f = queue_checked + 1; f <= last && f < frame_count; f++) begin
      for (int i = fr_win_start[f]; i < fr_win_start[f] + fr_win_count[f]; i++) begin
        int ahead;
        longint bound;
        if (!(win_flags[i] & W_QUEUE) || !win_done[i] || win_beat[i] < 0 || lanes < 1) continue;
        ahead = 0;
        for (int j = fr_win_start[f]; j < fr_win_start[f] + fr_win_count[f]; j++)
          if (j != i && win_beat[j] >= 0 && win_beat[j] <= win_beat[i] && (!win_done[j] || win_seen[j] > win_beat[i]))
            ahead++;
        bound = LATENCY_LIMIT + LANE_INTERVAL_LIMIT * ((ahead + lanes - 1) / lanes);
        if (win_seen[i] - win_beat[i] > bound)
          fail($sformatf("latency %0d of star %0d (case frame %0d) over %0d with %0d windows ahead",
                         win_seen[i] - win_beat[i], win_star[i], f, bound, ahead));
        if (bound - (win_seen[i] - win_beat[i]) < queue_slack) queue_slack = bound - (win_seen[i] - win_beat[i]);
      end
    end
    if (last > queue_checked) queue_checked = last;
  endtask

  // windows read together leave within LANES cycles of each other
  int spread_checked = -1;
  longint spread_worst = -1;

  task automatic check_spread(int last);
    for (int f = spread_checked + 1; f <= last && f < frame_count; f++) begin
      for (int i = fr_win_start[f]; i < fr_win_start[f] + fr_win_count[f]; i++) begin
        longint first;
        longint final_seen;
        int members;
        if (!(win_flags[i] & W_SPREAD)) continue;
        if (lanes < 1) fail("LANES not read");
        first = -1;
        final_seen = -1;
        members = 0;
        for (int j = fr_win_start[f]; j < fr_win_start[f] + fr_win_count[f]; j++) begin
          if (!(win_flags[j] & W_SPREAD) || win_group[j] != win_group[i]) continue;
          if (j < i) break;
          if (!win_done[j]) fail($sformatf("no record for star %0d of group %0d", win_star[j], win_group[j]));
          if (first < 0 || win_seen[j] < first) first = win_seen[j];
          if (win_seen[j] > final_seen) final_seen = win_seen[j];
          members++;
        end
        if (members == 0) continue;
        if (members > lanes) fail($sformatf("group %0d has %0d windows, more than LANES", win_group[i], members));
        if (final_seen - first > lanes)
          fail($sformatf("records of group %0d (case frame %0d, %0d windows read together) spread over %0d cycles",
                         win_group[i], f, members, final_seen - first));
        if (final_seen - first > spread_worst) spread_worst = final_seen - first;
      end
    end
    if (last > spread_checked) spread_checked = last;
  endtask

  task automatic figure_latency(int limit);
    longint worst;
    int count;
    worst = -1;
    count = 0;
    for (int w = 0; w < win_count; w++) begin
      if (!(win_flags[w] & W_LATENCY)) continue;
      if (!win_done[w] || win_beat[w] < 0) fail($sformatf("no latency for star %0d", win_star[w]));
      if (win_seen[w] - win_beat[w] > worst) worst = win_seen[w] - win_beat[w];
      count++;
    end
    if (count == 0) fail("no latency windows");
    $display("FIGURE window_latency_cycles %0d", worst);
    if (worst > limit) fail($sformatf("window latency %0d over %0d", worst, limit));
  endtask

  task automatic figure_lanes(int first_frame, int last_frame, int limit);
    longint worst;
    if (lanes < 1) fail("LANES not read");
    worst = 0;
    for (int f = first_frame; f <= last_frame; f++) begin
      longint seen [$];
      for (int w = fr_win_start[f]; w < fr_win_start[f] + fr_win_count[f]; w++) begin
        if (!(win_flags[w] & W_ONEROW)) continue;
        if (!win_done[w]) fail($sformatf("no record for star %0d", win_star[w]));
        seen.push_back(win_seen[w]);
      end
      seen.sort();
      if (seen.size() <= lanes) fail("too few windows for the lane interval");
      for (int n = 0; n + lanes < seen.size(); n++)
        if (seen[n + lanes] - seen[n] > worst) worst = seen[n + lanes] - seen[n];
    end
    $display("FIGURE lane_interval_cycles %0d", worst);
    if (worst > limit) fail($sformatf("lane interval %0d over %0d", worst, limit));
  endtask

  initial begin : pixel_thread
    int pc;
    logic [255:0] op;
    int loop_first;
    int loop_last;
    int loop_left;
    loop_last = -1;
    wait (checks_on);
    repeat (16) idle_cycle();
    for (pc = 0; pc < pix_count; pc++) begin
      op = mem[PIX_BASE + pc];
      pix_pc = pc;
      case (field(op, 0))
        P_REPEAT: begin
          loop_first = pc + 1;
          loop_last = pc + field(op, 2);
          loop_left = field(op, 1);
        end
        P_FRAME: start_frame(field(op, 1), field(op, 2));
        P_FRAMEAT: begin
          while ($realtime < base_time + real'($signed(field(op, 3))) * period_ns - 0.001) idle_cycle();
          start_frame(field(op, 1), field(op, 2));
        end
        P_ROWS: emit_rows(field(op, 1), field(op, 2), field(op, 3), field(op, 4));
        P_GAP: begin
          gap_row[gap_count] = field(op, 1);
          gap_beat[gap_count] = field(op, 2);
          gap_len[gap_count] = field(op, 3);
          gap_count++;
        end
        P_IDLE: repeat (field(op, 1)) idle_cycle();
        P_MARK: begin
          pixel_mark = field(op, 1);
          if (trace) $display("%0t mark %0d cycle %0d", $time, pixel_mark, cyc);
        end
        P_WAITH: while (host_mark < field(op, 1)) idle_cycle();
        P_READY: begin
          ready_mode = field(op, 1);
          ready_param = field(op, 2);
        end
        P_RSTN: core_rst_req = field(op, 1);
        P_WAITREC: begin
          int waited;
          waited = 0;
          while (!frames_received(field(op, 1))) begin
            idle_cycle();
            waited++;
            if (waited > field(op, 2)) report_missing(field(op, 1));
          end
          check_queue(field(op, 1));
          check_spread(field(op, 1));
        end
        P_FIGLAT: figure_latency(field(op, 1));
        P_FIGLANE: figure_lanes(field(op, 1), field(op, 3), field(op, 2));
        P_BASE: base_time = $realtime;
        P_STAMP: begin
          string name;
          case (field(op, 1))
            1: name = "load_start";
            2: name = "load_end";
            3: name = "idle_start";
            default: name = "idle_end";
          endcase
          $display("FIGURE %s_ns %0d", name, longint'($realtime));
        end
        P_END: begin
          while (!host_done) idle_cycle();
          repeat (300) idle_cycle();
          report_missing(frame_count);
          check_queue(frame_count - 1);
          check_spread(frame_count - 1);
          if (spread_worst >= 0) $display("group spread %0d", spread_worst);
          $display("FIGURE cycles %0d", cyc);
          if (trace) $display("queue slack %0d", queue_slack);
          $display("records %0d", records_taken);
          if (!finished) begin
            finished = 1'b1;
            $display("BENCH PASS");
            $finish;
          end
          break;
        end
        default: fail($sformatf("bad pixel step %0d", field(op, 0)));
      endcase

      // the steps of a repeat run again from its first
      if (pc == loop_last) begin
        loop_left--;
        if (loop_left > 0) pc = loop_first - 1;
        else loop_last = -1;
      end
    end
    if (pc >= pix_count) fail("pixel steps ran out");
  end

  // AHB master
  typedef struct {
    int kind;       // 0 transfer, 1 idle or busy, 2 another slave
    bit write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] data;
    logic [31:0] expect_data;
    logic [31:0] mask;
    int resp;
    int flags;
    int pre;
    logic [1:0] htrans;
    bit hsel;
    bit hold;
    bit first;
    bit must_error;
    bit any;
    int epoch;
  } xfer_t;

  xfer_t queue [$];
  xfer_t aslot;
  xfer_t dslot;
  bit a_valid = 1'b0;
  bit d_valid = 1'b0;
  bit d_ours = 1'b0;
  bit fdp = 1'b0;
  bit fready = 1'b1;
  int fwait = 0;
  int waits = 0;
  bit err_first = 1'b0;
  int err_count = 0;
  int hrst_req = 0;
  int hrst_count = 2 * FABRIC_RESET_CYCLES;
  int hrst_low = 0;
  bit hb_ok = 1'b0;
  logic [31:0] last_rdata;
  int last_resp;
  int last_expect;

  // reset sweep control
  bit xr_armed = 1'b0;
  int xr_offset = 0;
  int xr_count = -1;
  int xr_which = 0;
  bit xr_wait_fabric = 1'b0;
  bit xr_wait_core = 1'b0;

  assign ahb_hready = fdp ? fready : ahb_hreadyout;

  task automatic xr_trigger();
    if (xr_which != 1) begin
      hrst_req = FABRIC_RESET_CYCLES;
      xr_wait_fabric = 1'b1;
    end
    if (xr_which != 0) begin
      core_rst_req = CORE_RESET_CYCLES;
      xr_wait_core = 1'b1;
    end
    xr_armed = 1'b0;
    xr_count = -1;
  endtask

  task automatic outcome(xfer_t x, int result, logic [31:0] rdata);
    // result: 0 OKAY, 1 ERROR, 2 abandoned in the data phase, 3 never sampled
    int expect_resp;
    bit reset_since;
    reset_since = x.epoch != core_epoch;
    expect_resp = x.resp;
    if (x.must_error) expect_resp = RESP_ERROR;
    if (x.any || reset_since) expect_resp = RESP_ANY;
    if (trace)
      $display("%0t ahb %s 0x%03h data %08h result %0d cycle %0d", $time, x.write ? "write" : "read",
               x.addr, x.write ? x.data : rdata, result, cyc);
    if (result <= 1) begin
      last_rdata = rdata;
      last_resp = result;
      last_expect = expect_resp;
      if (expect_resp == RESP_OKAY && result == 1)
        fail($sformatf("ERROR for %s of 0x%03h, OKAY expected", x.write ? "write" : "read", x.addr));
      if (expect_resp == RESP_ERROR && result == 0)
        fail($sformatf("OKAY for %s of 0x%03h, ERROR expected", x.write ? "write" : "read", x.addr));
      if (reset_since && result == 0 && !core_in_reset && $realtime > core_release_time + period_ns)
        fail($sformatf("OKAY after core reset for a transfer to 0x%03h from before it", x.addr));
      if (!x.write && result == 0) begin
        if ($isunknown(rdata)) fail($sformatf("unknown read data from 0x%03h", x.addr));
        if ((rdata & x.mask) !== (x.expect_data & x.mask))
          fail($sformatf("read 0x%03h gave %08h, expected %08h mask %08h",
                         x.addr, rdata, x.expect_data, x.mask));
      end
    end
    if (x.flags & XF_TRACK) begin
      if (result == 0 && !reset_since) begin
        rej_min++;
        rej_max++;
      end else if (result == 2 && !reset_since) begin
        rej_max++;
      end
    end
  endtask

  task automatic load_next();
    a_valid = 1'b0;
    if (queue.size() == 0) return;
    if (queue[0].hold && (xr_wait_fabric || xr_wait_core)) return;
    if (queue[0].pre > 0) begin
      queue[0].pre--;
      return;
    end
    aslot = queue.pop_front();
    a_valid = 1'b1;
    if (aslot.first && xr_armed && xr_offset < 0) xr_trigger();
  endtask

  task automatic drive_bus();
    if (a_valid) begin
      ahb_hsel <= #(DRIVE_DELAY) aslot.hsel;
      ahb_htrans <= #(DRIVE_DELAY) aslot.htrans;
      ahb_haddr <= #(DRIVE_DELAY) aslot.kind == 0 ? aslot.addr : 12'($urandom);
      ahb_hwrite <= #(DRIVE_DELAY) aslot.kind == 0 ? aslot.write : 1'($urandom);
      ahb_hsize <= #(DRIVE_DELAY) aslot.kind == 0 ? aslot.size : 3'($urandom);
    end else begin
      ahb_hsel <= #(DRIVE_DELAY) $urandom;
      ahb_htrans <= #(DRIVE_DELAY) 2'b00;
      ahb_haddr <= #(DRIVE_DELAY) $urandom;
      ahb_hwrite <= #(DRIVE_DELAY) $urandom;
      ahb_hsize <= #(DRIVE_DELAY) $urandom;
    end
    if (d_valid && d_ours && dslot.write) ahb_hwdata <= #(DRIVE_DELAY) dslot.data;
    else ahb_hwdata <= #(DRIVE_DELAY) $urandom;
  endtask

  // slave outputs as they stand before the rising edge
  logic so;
  logic sr;
  logic [31:0] rd;
  logic bus_ready;

  always @(negedge hclk) begin
    so = ahb_hreadyout;
    sr = ahb_hresp;
    rd = ahb_hrdata;
    bus_ready = ahb_hready;
  end

  always @(posedge hclk) begin : master
    if (!hresetn) begin
      hrst_low++;
      if (hrst_low >= 2 && checks_on && (so !== 1'b1 || sr !== 1'b0))
        fail("hreadyout or hresp wrong during hresetn");
      hb_ok = 1'b0;
      err_first = 1'b0;
      fdp <= #(DRIVE_DELAY) 1'b0;
      if (hrst_count > 0) hrst_count--;
      if (hrst_count == 0) begin
        hresetn <= #(DRIVE_DELAY) 1'b1;
        hrst_low = 0;
        xr_wait_fabric = 1'b0;
        if (xr_wait_core && !core_in_reset) xr_wait_core = 1'b0;
        load_next();
        drive_bus();
      end else begin
        ahb_hsel <= #(DRIVE_DELAY) $urandom;
        ahb_htrans <= #(DRIVE_DELAY) 2'($urandom);
        ahb_haddr <= #(DRIVE_DELAY) $urandom;
        ahb_hwrite <= #(DRIVE_DELAY) $urandom;
        ahb_hsize <= #(DRIVE_DELAY) $urandom;
        ahb_hwdata <= #(DRIVE_DELAY) $urandom;
      end
    end else begin
      if (checks_on && ($isunknown(so) || $isunknown(sr))) fail("unknown hreadyout or hresp");
      // protocol
      if (hb_ok) begin
        if (err_first && !(sr && so)) fail("ERROR response without its second cycle");
        if (!err_first && sr && so) fail("ERROR response without its first cycle");
        if (!(d_valid && d_ours) && (!so || sr)) fail("wait state or ERROR outside a data phase");
      end
      err_first = sr && !so;

      // data phase
      if (d_valid && d_ours) begin
        if (so) begin
          outcome(dslot, sr ? 1 : 0, rd);
          d_valid = 1'b0;
          waits = 0;
        end else begin
          waits++;
          if (waits > 300) fail($sformatf("transfer to 0x%03h never ends", dslot.addr));
          // every other ERROR cancels the transfer behind it
          if (sr && a_valid && !aslot.first) begin
            err_count++;
            if (err_count % 2 == 0) begin
              queue.push_front(aslot);
              a_valid = 1'b0;
            end
          end
        end
      end
      if (d_valid && dslot.kind == 2 && fwait > 0) fwait--;

      // address phase
      if (bus_ready) begin
        d_valid = a_valid;
        if (a_valid) dslot = aslot;
        d_ours = a_valid && aslot.kind == 0;
        if (d_ours) begin
          dslot.epoch = core_epoch;
          dslot.must_error = core_in_reset;
          dslot.any = !core_in_reset && core_epoch > 0 &&
                      $realtime < core_release_time + 4.0 * HCLK_PERIOD + 3.0 * period_ns;
        end
        if (a_valid && aslot.kind == 2) fwait = aslot.pre;
        if (a_valid && aslot.first && xr_armed) xr_count = xr_offset;
        if (d_valid && !d_ours && dslot.kind != 2) d_valid = 1'b0;
        if (xr_wait_core && !core_in_reset) xr_wait_core = 1'b0;
        load_next();
      end else if (xr_wait_core && !core_in_reset && !a_valid) begin
        xr_wait_core = 1'b0;
      end

      // reset sweep
      if (xr_count == 0) xr_trigger();
      else if (xr_count > 0) xr_count--;

      if (hrst_req > 0) begin
        hresetn <= #(DRIVE_DELAY) 1'b0;
        hrst_count = hrst_req;
        hrst_req = 0;
        if (d_valid && d_ours) outcome(dslot, 2, '0);
        if (a_valid) begin
          if (aslot.first || aslot.kind != 0) outcome(aslot, 3, '0);
          else queue.push_front(aslot);
        end
        d_valid = 1'b0;
        a_valid = 1'b0;
        fdp <= #(DRIVE_DELAY) 1'b0;
        ahb_hsel <= #(DRIVE_DELAY) $urandom;
        ahb_htrans <= #(DRIVE_DELAY) 2'($urandom);
        ahb_haddr <= #(DRIVE_DELAY) $urandom;
        ahb_hwrite <= #(DRIVE_DELAY) $urandom;
        ahb_hsize <= #(DRIVE_DELAY) $urandom;
        ahb_hwdata <= #(DRIVE_DELAY) $urandom;
      end else begin
        drive_bus();
        fdp <= #(DRIVE_DELAY) d_valid && dslot.kind == 2;
        fready <= #(DRIVE_DELAY) fwait == 0;
      end
      hb_ok = 1'b1;
    end
  end

  // host thread
  int sel [16] = '{default: 0};

  function automatic xfer_t make_xfer(logic [31:0] f1, logic [31:0] data, logic [31:0] mask,
                                      int pre, bit write);
    xfer_t x;
    x.kind = 0;
    x.write = write;
    x.addr = f1[11:0];
    x.size = f1[18:16];
    x.resp = f1[21:20];
    x.flags = f1[31:24];
    x.data = data;
    x.expect_data = data;
    x.mask = write ? 32'h0 : mask;
    x.pre = pre;
    x.htrans = (f1[31:24] & XF_SEQ) ? 2'b11 : 2'b10;
    x.hsel = 1'b1;
    x.hold = 1'b0;
    x.first = 1'b0;
    x.must_error = 1'b0;
    x.any = 1'b0;
    x.epoch = 0;
    return x;
  endfunction

  task automatic host_sync();
    int spins;
    spins = 0;
    while (queue.size() != 0 || a_valid || d_valid) begin
      @(negedge hclk);
      spins++;
      if (spins > 20000) fail("host transfers stuck");
    end
    @(negedge hclk);
  endtask

  task automatic host_read(logic [11:0] addr, output logic [31:0] value);
    xfer_t x;
    x = make_xfer(32'h0002_0000 | 32'(addr), 0, 0, 0, 1'b0);
    queue.push_back(x);
    host_sync();
    if (last_resp != 0) fail($sformatf("read of 0x%03h failed", addr));
    value = last_rdata;
  endtask

  initial begin : host_thread
    int pc;
    logic [255:0] op;
    logic [31:0] value;
    xfer_t x;
    int loop_first;
    int loop_last;
    int loop_left;
    loop_last = -1;
    wait (checks_on);
    repeat (10) @(negedge hclk);
    for (pc = 0; pc < host_count; pc++) begin
      op = mem[HOST_BASE + pc];
      host_pc = pc;
      @(negedge hclk);
      case (field(op, 0))
        H_REPEAT: begin
          loop_first = pc + 1;
          loop_last = pc + field(op, 2);
          loop_left = field(op, 1);
        end
        H_WR: queue.push_back(make_xfer(field(op, 1), field(op, 2), 0, field(op, 3), 1'b1));
        H_RD: queue.push_back(make_xfer(field(op, 1), field(op, 2), field(op, 3), field(op, 4), 1'b0));
        H_WRAT: begin
          while ($realtime < base_time + real'($signed(field(op, 4))) * period_ns) @(negedge hclk);
          queue.push_back(make_xfer(field(op, 1), field(op, 2), 0, field(op, 3), 1'b1));
        end
        H_TRANS: begin
          for (int n = 0; n < field(op, 2); n++) begin
            x = make_xfer(0, 0, 0, 0, 1'b0);
            x.kind = field(op, 1) & 32'h10 ? 1 : 2;
            x.htrans = field(op, 1) & 3;
            x.hsel = field(op, 1) >> 4;
            x.pre = 0;
            queue.push_back(x);
          end
        end
        H_FOREIGN: begin
          x = make_xfer(0, 0, 0, 0, 1'b0);
          x.kind = 2;
          x.htrans = 2'b10;
          x.hsel = 1'b0;
          x.pre = field(op, 1);
          queue.push_back(x);
        end
        H_IDLE: repeat (field(op, 1)) @(negedge hclk);
        H_SYNC: host_sync();
        H_MARK: host_mark = field(op, 1);
        H_WAITP: while (pixel_mark < field(op, 1)) @(negedge hclk);
        H_HRST: hrst_req = field(op, 1);
        H_RDSEL, H_RDIF: begin
          int slot;
          bit pick;
          slot = field(op, 1) >> 16;
          host_read(field(op, 1) & 12'hFFF, value);
          if (field(op, 0) == H_RDSEL) begin
            if ((value & field(op, 3)) == (field(op, 2) & field(op, 3))) sel[slot] = 0;
            else if ((value & field(op, 5)) == (field(op, 4) & field(op, 5))) sel[slot] = 1;
            else fail($sformatf("read 0x%03h gave %08h, expected %08h or %08h",
                                field(op, 1) & 12'hFFF, value, field(op, 2), field(op, 4)));
          end else begin
            pick = sel[slot] == 1;
            if ((value & field(op, pick ? 5 : 3)) != (field(op, pick ? 4 : 2) & field(op, pick ? 5 : 3)))
              fail($sformatf("read 0x%03h gave %08h, expected %08h after outcome %0d",
                             field(op, 1) & 12'hFFF, value, field(op, pick ? 4 : 2), sel[slot]));
          end
        end
        H_REJCHK: begin
          host_sync();
          host_read(12'h03C, value);
          if (value < rej_min || value > rej_max)
            fail($sformatf("REJECT_COUNT %0d, expected %0d to %0d: a transfer ran twice or was lost",
                           value, rej_min, rej_max));
          rej_min = value;
          rej_max = value;
        end
        H_DROPCHK: begin
          int expected;
          host_sync();
          expected = field(op, 3);
          for (int w = 0; w < win_count; w++)
            if (win_frame[w] >= field(op, 1) && win_frame[w] <= field(op, 2) && !win_done[w] && !win_void[w])
              expected++;
          host_read(12'h038, value);
          if (value != expected) fail($sformatf("DROP_COUNT %0d, expected %0d", value, expected));
        end
        H_LANES: begin
          host_read(12'h044, value);
          if (value != 3 && value != 4) fail($sformatf("CONFIG %08h, LANES must be 3 or 4", value));
          if (field(op, 1) != 0 && value != field(op, 1))
            fail($sformatf("case made for LANES = %0d, CONFIG gives %0d", field(op, 1), value));
          lanes = value;
          $display("LANES %0d", lanes);
        end
        H_XRST: begin
          host_sync();
          xr_offset = $signed(field(op, 3));
          xr_which = field(op, 4);
          xr_armed = 1'b1;
          x = make_xfer((field(op, 1) & 32'hFF00_0FFF) | 32'h20000, field(op, 2), 32'hFFFFFFFF, 0,
                        field(op, 1) >> 12 & 1);
          x.expect_data = field(op, 7);
          x.resp = RESP_ANY;
          x.first = 1'b1;
          queue.push_back(x);
          x = make_xfer((field(op, 5) & 32'hFF00_0FFF) | 32'h20000, field(op, 6), 32'hFFFFFFFF, 0,
                        field(op, 5) >> 12 & 1);
          x.expect_data = field(op, 7);
          x.resp = RESP_OKAY;
          x.hold = 1'b1;
          queue.push_back(x);
          host_sync();
        end
        H_RELEASE: begin
          bit write;
          real target;
          real offset;
          realtime sample;
          int lead;
          int length;
          int tries;
          int result;
          bit landed;
          logic [31:0] expected;
          string reset_note;
          host_sync();
          while (core_in_reset) @(negedge hclk);
          write = field(op, 1) >> 12 & 1;
          target = real'($signed(field(op, 3))) / 1000.0;
          offset = 0.0;
          if (field(op, 4) != RST_FABRIC) begin
            // hresetn falls after the next rising edge of hclk, one cycle later with a lead,
            // and the transfer follows its release, so its address phase is sampled 90 ns
            // (110 ns) from here. rst_n can only move with clk, so wait for a clock phase at
            // which its release comes within 0.5 ns of the target.
            lead = target < -6.0 ? 1 : 0;
            tries = 0;
            forever begin
              sample = $realtime + 90.0 + 20.0 * lead;
              length = int'((sample + target - DRIVE_DELAY - clk_rise) / period_ns) - 1;
              offset = clk_rise + (length + 1) * period_ns + DRIVE_DELAY - sample;
              if (length >= CORE_RESET_CYCLES && offset - target < 0.5 && target - offset < 0.5) break;
              tries++;
              if (tries > 100)
                fail($sformatf("no clk phase releases rst_n %0.3f ns after the address phase", target));
              @(negedge hclk);
            end
            core_rst_req = length;
            if (lead) @(negedge hclk);
          end
          hrst_req = FABRIC_RESET_CYCLES;
          xr_wait_fabric = 1'b1;
          x = make_xfer(32'h0002_0000 | (field(op, 1) & 32'hFFF), field(op, 2), 32'hFFFFFFFF, 0, write);
          x.expect_data = field(op, 5);
          x.hold = 1'b1;
          queue.push_back(x);
          host_sync();
          result = last_resp;
          landed = write && result == 0 && last_expect != RESP_ERROR;

          // after the ERROR window of a core reset, a write sampled during the reset or
          // answered with ERROR must have left the register at its old value
          while (core_in_reset) @(negedge hclk);
          repeat (8) @(negedge hclk);
          host_read(field(op, 1) & 12'hFFF, value);
          expected = landed ? field(op, 2) : field(op, 5);
          if (field(op, 4) == RST_FABRIC) reset_note = "hresetn alone";
          else reset_note = $sformatf("rst_n released %0.3f ns after the address phase", offset);
          if (trace)
            $display("%0t %s: %s %s", $time, reset_note, write ? "write" : "read",
                     result == 0 ? "OKAY" : "ERROR");
          if (value !== expected)
            fail($sformatf("0x%03h read %08h after a %s with %s, %s, expected %08h",
                           field(op, 1) & 12'hFFF, value, write ? "write" : "read",
                           result == 0 ? "OKAY" : "ERROR", reset_note, expected));
        end
        H_PREFIX: begin
          int reached;
          reached = 0;
          for (int n = field(op, 1); n < field(op, 1) + field(op, 2); n++) begin
            if (sel[n] == 1 && reached != n - field(op, 1))
              fail($sformatf("star %0d was moved on by a predictor run that skipped an earlier star", n));
            if (sel[n] == 1) reached++;
          end
          $display("predictor restart: %0d of %0d stars reached", reached, field(op, 2));
        end
        H_END: begin
          host_sync();
          host_done = 1'b1;
        end
        default: fail($sformatf("bad host step %0d", field(op, 0)));
      endcase

      if (pc == loop_last) begin
        loop_left--;
        if (loop_left > 0) pc = loop_first - 1;
        else loop_last = -1;
      end
    end
    if (!host_done) fail("host steps ran out");
  end

  // startup
  initial begin
    wait (rst_n && hresetn);
    @(posedge clk);
    checks_on = 1'b1;
  end

endmodule
