`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_HALF = 3.76;
  localparam real HOST_HALF = 10.0;
  localparam real HOST_PHASE = 2.9;
  localparam real DRIVE_DELAY = 1.0;

  // resets are held for twice the specification's minimum, and the checks
  // start once the minimum has passed
  localparam int CORE_RESET_MIN = 11;
  localparam int HOST_RESET_MIN = 3;
  localparam int CORE_RESET_CYCLES = 2 * CORE_RESET_MIN;
  localparam int HOST_RESET_CYCLES = 2 * HOST_RESET_MIN;

  localparam int WAIT_LIMIT = 300;
  localparam real WATCHDOG_NS = 20000.0;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_FRAME = 12'h008;
  localparam logic [11:0] REG_HEIGHT = 12'h00C;
  localparam logic [11:0] REG_CENTER_X = 12'h014;
  localparam logic [11:0] REG_CENTER_Y = 12'h018;
  localparam logic [11:0] REG_STAR_ENABLE = 12'h030;
  localparam logic [11:0] REG_STAR_STATUS = 12'h034;
  localparam logic [11:0] REG_DROP_COUNT = 12'h038;
  localparam logic [11:0] REG_REJECT_COUNT = 12'h03C;
  localparam logic [11:0] REG_ERRORS = 12'h040;
  localparam logic [11:0] REG_CONFIG = 12'h044;
  localparam logic [11:0] REG_UNMAPPED = 12'h048;
  localparam logic [11:0] REG_VEC_XY0 = 12'h100;
  localparam logic [11:0] REG_VEC_Z0 = 12'h104;

  // one star on the boresight with the centre at (3.5, 3.5) puts the window
  // at the frame corner, so rows of four beats are enough
  localparam logic [31:0] CENTER = 32'd896;
  localparam logic [11:0] BACKGROUND = 12'd16;
  localparam logic [11:0] SPOT = 12'd116;
  localparam int ROWS = 8;
  localparam int ROW_BEATS = 4;
  localparam int ROW_GAP = 24;
  // centroid at (3.5, 3.5) with S = 4 x (116 - 16), frame 1
  localparam logic [63:0] RECORD = {4'd0, 18'd896, 18'd896, 18'd400, 3'd1, 1'b0, 1'b0, 1'b0};

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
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

  // clocks
  always #(CORE_HALF) clk = ~clk;

  initial begin
    #(HOST_PHASE);
    forever #(HOST_HALF) hclk = ~hclk;
  end

  // run state
  int core_edges = 0;
  int host_edges = 0;
  int core_checked = 0;
  int host_checked = 0;
  int unknown_count [3] = '{0, 0, 0};
  real unknown_first [3];
  int record_edges = 0;
  int record_unknown = 0;
  int read_unknown = 0;
  int mismatches = 0;
  int records = 0;
  int reads_okay = 0;
  int errors_seen = 0;
  bit skip_reset = 1'b0;
  bit host_done = 1'b0;
  bit pixels_done = 1'b0;
  bit programmed = 1'b0;
  real last_pixel_time = 0.0;

  localparam int REC_VALID = 0;
  localparam int HREADYOUT = 1;
  localparam int HRESP = 2;

  function automatic string control_name(int index);
    case (index)
      REC_VALID: return "rec_valid";
      HREADYOUT: return "ahb_hreadyout";
      default:   return "ahb_hresp";
    endcase
  endfunction

  task automatic note_unknown(int index);
    if (unknown_count[index] == 0) begin
      unknown_first[index] = $realtime;
      $display("%t XCHECK first unknown %s", $time, control_name(index));
    end
    unknown_count[index]++;
  endtask

  task automatic note_mismatch(string what, logic [63:0] seen, logic [63:0] expected);
    mismatches++;
    $display("%t XCHECK mismatch %s = %h, expected %h", $time, what, seen, expected);
  endtask

  // resets
  initial begin
    $timeformat(-9, 1, " ns", 1);
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      $display("XCHECK run without reset");
    end else begin
      rst_n = 1'b0;
      hresetn = 1'b0;
    end
  end

  // reset release, and control outputs at both edges of their own clock
  always @(clk) begin
    if (clk) begin
      core_edges++;
      if (core_edges == CORE_RESET_CYCLES) begin
        rst_n <= #(DRIVE_DELAY) 1'b1;
      end
    end

    if (core_edges >= CORE_RESET_MIN) begin
      core_checked++;
      if ($isunknown(rec_valid)) begin
        note_unknown(REC_VALID);
      end else if (rec_valid) begin
        record_edges++;
        if ($isunknown(rec_data)) begin
          record_unknown++;
          if (record_unknown == 1) begin
            $display("%t XCHECK first unknown rec_data %h", $time, rec_data);
          end
        end
      end
    end
  end

  always @(hclk) begin
    if (hclk) begin
      host_edges++;
      if (host_edges == HOST_RESET_CYCLES) begin
        hresetn <= #(DRIVE_DELAY) 1'b1;
      end
    end

    if (host_edges >= HOST_RESET_MIN) begin
      host_checked++;
      if ($isunknown(ahb_hreadyout)) begin
        note_unknown(HREADYOUT);
      end
      if ($isunknown(ahb_hresp)) begin
        note_unknown(HRESP);
      end
    end
  end

  // records
  always @(posedge clk) begin
    if (core_edges >= CORE_RESET_MIN && rec_valid === 1'b1 && rec_ready) begin
      records++;
      $display("%t XCHECK record %h, %0.0f cycles after the last pixel", $time, rec_data,
               ($realtime - last_pixel_time) / (2.0 * CORE_HALF));
      if (rec_data !== RECORD) begin
        note_mismatch("record", rec_data, RECORD);
      end
    end
  end

  // bus master, one transfer at a time, with hready from the block only in
  // its own data phase
  logic data_phase = 1'b0;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic resp, output logic [31:0] rdata);
    int waited;

    ahb_hsel <= #(DRIVE_DELAY) 1'b1;
    ahb_htrans <= #(DRIVE_DELAY) 2'b10;
    ahb_hwrite <= #(DRIVE_DELAY) write;
    ahb_hsize <= #(DRIVE_DELAY) 3'd2;
    ahb_haddr <= #(DRIVE_DELAY) address;
    @(posedge hclk);

    ahb_hsel <= #(DRIVE_DELAY) 1'b0;
    ahb_htrans <= #(DRIVE_DELAY) 2'b00;
    ahb_hwdata <= #(DRIVE_DELAY) write ? wdata : 32'd0;
    data_phase <= #(DRIVE_DELAY) 1'b1;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        $display("%t XCHECK FAIL data phase at 0x%03h not ended in %0d cycles", $time, address,
                 WAIT_LIMIT);
        $fatal(1);
      end
    end while (ahb_hreadyout === 1'b0);

    resp = ahb_hresp;
    rdata = ahb_hrdata;
    data_phase <= #(DRIVE_DELAY) 1'b0;
    if (resp === 1'b1) begin
      errors_seen++;
    end
    if (!write && resp === 1'b0) begin
      reads_okay++;
      if ($isunknown(rdata)) begin
        read_unknown++;
        $display("%t XCHECK unknown ahb_hrdata %h at 0x%03h", $time, rdata, address);
      end
    end
    $display("%t XCHECK %s 0x%03h data %h resp %b, %0d cycles", $time, write ? "write" : "read ",
             address, write ? wdata : rdata, resp, waited);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic resp;
    logic [31:0] rdata;

    transfer(1'b1, address, value, resp, rdata);
    if (resp !== 1'b0) begin
      note_mismatch($sformatf("hresp of write 0x%03h", address), resp, 0);
    end
  endtask

  task automatic read_register(input logic [11:0] address, input logic [31:0] expected);
    logic resp;
    logic [31:0] rdata;

    transfer(1'b0, address, 32'd0, resp, rdata);
    if (resp !== 1'b0) begin
      note_mismatch($sformatf("hresp of read 0x%03h", address), resp, 0);
    end else if (rdata !== expected) begin
      note_mismatch($sformatf("read 0x%03h", address), rdata, expected);
    end
  endtask

  task automatic read_error(input logic [11:0] address);
    logic resp;
    logic [31:0] rdata;

    transfer(1'b0, address, 32'd0, resp, rdata);
    if (resp !== 1'b1) begin
      note_mismatch($sformatf("hresp of read 0x%03h", address), resp, 1);
    end
  endtask

  // host program
  // every transfer gets ERROR for up to four hclk cycles after the core reset
  initial begin
    wait (rst_n && hresetn);
    repeat (8) @(posedge hclk);

    read_register(REG_ID, 32'h54524143);
    read_register(REG_CONFIG, 32'd3);
    read_register(REG_HEIGHT, 32'd1024);
    read_register(REG_FRAME, 32'd0);
    read_error(REG_UNMAPPED);

    write_register(REG_CENTER_X, CENTER);
    write_register(REG_CENTER_Y, CENTER);
    write_register(REG_STAR_ENABLE, 32'd1);
    write_register(REG_VEC_XY0, 32'd0);
    write_register(REG_VEC_Z0, 32'h0000_7FFF);
    write_register(REG_CTRL, 32'd1);
    read_register(REG_CTRL, 32'd1);
    read_register(REG_REJECT_COUNT, 32'd0);
    programmed = 1'b1;

    wait (pixels_done);
    read_register(REG_FRAME, 32'd1);
    read_register(REG_STAR_STATUS, 32'd0);
    read_register(REG_DROP_COUNT, 32'd0);
    read_register(REG_ERRORS, 32'd1);
    host_done = 1'b1;
  end

  // pixel program
  function automatic logic [11:0] pixel(int column, int row);
    if ((column == 3 || column == 4) && (row == 3 || row == 4)) begin
      return SPOT;
    end
    return BACKGROUND;
  endfunction

  task automatic drive(input logic valid, input logic sof, input logic sol, input logic [23:0] data);
    pix_valid <= #(DRIVE_DELAY) valid;
    pix_sof <= #(DRIVE_DELAY) sof;
    pix_sol <= #(DRIVE_DELAY) sol;
    pix_data <= #(DRIVE_DELAY) data;
    @(posedge clk);
  endtask

  initial begin
    wait (programmed);
    repeat (8) @(posedge clk);

    for (int row = 0; row < ROWS; row++) begin
      for (int index = 0; index < ROW_BEATS; index++) begin
        drive(1'b1, row == 0 && index == 0, index == 0, {pixel(2 * index + 1, row), pixel(2 * index, row)});
      end
      last_pixel_time = $realtime;
      repeat (ROW_GAP) drive(1'b0, 1'b0, 1'b0, 24'd0);
    end

    // the next row start closes row 7
    drive(1'b1, 1'b0, 1'b1, {BACKGROUND, BACKGROUND});
    repeat (100) drive(1'b0, 1'b0, 1'b0, 24'd0);
    pixels_done = 1'b1;
  end

  // end of run
  initial begin
    wait (host_done);
    repeat (20) @(posedge clk);
    finish_run("");
  end

  initial begin
    #(WATCHDOG_NS);
    finish_run("watchdog");
  end

  task automatic finish_run(string reason);
    int unknown_total;

    unknown_total = 0;
    $display("XCHECK edges checked: clk %0d, hclk %0d", core_checked, host_checked);
    for (int index = 0; index < 3; index++) begin
      unknown_total += unknown_count[index];
      if (unknown_count[index] == 0) begin
        $display("XCHECK %s known at every edge", control_name(index));
      end else begin
        $display("XCHECK %s unknown at %0d edges, first at %0.1f ns", control_name(index),
                 unknown_count[index], unknown_first[index]);
      end
    end
    $display("XCHECK rec_data unknown at %0d of %0d edges with rec_valid, records taken %0d",
             record_unknown, record_edges, records);
    $display("XCHECK ahb_hrdata unknown in %0d of %0d reads with OKAY, ERROR responses %0d",
             read_unknown, reads_okay, errors_seen);
    $display("XCHECK mismatches %0d", mismatches);
    if (reason != "") begin
      $display("XCHECK FAIL %s", reason);
      $fatal(1);
    end
    if (unknown_total > 0 || record_unknown > 0 || read_unknown > 0 || mismatches > 0 || records != 1) begin
      $display("XCHECK FAIL");
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  endtask

endmodule
