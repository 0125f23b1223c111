`timescale 1ns/1ps

module scan_tb;

  localparam int Chains = 8;
  localparam realtime Period = 40.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  wire [Chains-1:0] scan_in;
  wire [Chains-1:0] scan_out;

  trac dut (
    .clk, .hclk, .rst_n(1'b1), .hresetn(1'b1),
    .scan_en(1'b1), .scan_in, .scan_out,
    .pix_sof(1'b0), .pix_sol(1'b0), .pix_valid(1'b0), .pix_data(24'd0),
    .rec_ready(1'b0), .rec_valid(), .rec_data(),
    .ahb_hsel(1'b0), .ahb_hready(1'b1), .ahb_htrans(2'd0), .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0), .ahb_haddr(12'd0), .ahb_hwdata(32'd0),
    .ahb_hreadyout(), .ahb_hresp(), .ahb_hrdata()
  );

  // hclk runs 13 ns behind clk, so no edge of one clock meets an edge of the other
  initial begin
    #(Period / 2);
    forever #(Period / 2) clk = ~clk;
  end

  initial begin
    #(Period / 2 + 13.0);
    forever #(Period / 2) hclk = ~hclk;
  end

  int cycles;
  int trace;
  int finished = 0;

  initial begin
    string path;
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0)
      $fatal(1, "scan_tb: no +cycles");
    if (!$value$plusargs("trace=%s", path))
      $fatal(1, "scan_tb: no +trace");
    trace = $fopen(path, "w");
    if (trace == 0)
      $fatal(1, "scan_tb: cannot write %s", path);
  end

  // Every chain gets its own PRBS-31 stream. A bit is driven 1 ns after the
  // rising edge that opens its cycle, and scan_out is sampled 1 ns before the
  // edge that closes it, which also catches a chain that ends on a
  // falling-edge register.
  for (genvar chain = 0; chain < Chains; chain++) begin : g_chain
    wire chain_clock = chain == Chains - 1 ? hclk : clk;
    logic data = 1'b0;
    logic [30:0] prbs = 31'h2a5f_0c31 ^ (31'(chain + 1) << 7);

    assign scan_in[chain] = data;

    initial begin
      @(posedge chain_clock);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        #1.0;
        data = prbs[30];
        prbs = {prbs[29:0], prbs[30] ^ prbs[27]};
        #(Period - 2.0);
        $fdisplay(trace, "%0d %0d %b %b", chain, cycle, data, scan_out[chain]);
        @(posedge chain_clock);
      end
      finished++;
    end
  end

  initial begin
    wait (finished == Chains);
    $fdisplay(trace, "done");
    $fclose(trace);
    $finish;
  end

endmodule
