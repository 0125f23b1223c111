module trac_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic        ahb_hready,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [11:0] ahb_haddr,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        host_req,
  output logic        host_reset,
  output logic        host_write,
  output logic [9:0]  host_addr,
  output logic [31:0] host_wdata,
  input  logic        core_ack,
  input  logic        core_running,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    REQUEST,
    ERROR
  } state_t;

  logic       hrst;
  logic       start;
  logic       boundary;
  logic [9:0] word;
  logic       in_map;
  logic       read_only;
  logic       unsupported;

  logic       phase_access;
  logic       phase_error;
  logic       phase_write;
  logic [9:0] phase_addr;

  logic       ack_seen;
  logic       core_seen_running;

  state_t     state;
  logic       pending;
  logic       answer_error;
  logic       answer_okay;
  logic       take_response;

  logic       free_gclk;
  logic       port_gclk;
  logic       unit_enable;
  logic       unit_gclk;
  logic       control_gclk;
  logic       request_gclk;
  logic       response_enable;
  logic       response_gclk;

  // port registers, synchronizers and the fabric reset on an always-open
  // branch, so that a transfer after an idle cycle is not lost
  trac_clock_gate u_free_gate (
    .clk     (hclk),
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

  // fabric reset, registered once
  always_ff @(posedge port_gclk) begin
    hrst <= ~hresetn;
  end

  assign host_reset = hrst;

  // address phase decode
  assign start    = ahb_hsel & ahb_htrans[1];
  assign boundary = ahb_hready & ahb_hreadyout;
  assign word     = ahb_haddr[11:2];

  always_comb begin
    in_map = 1'b0;
    if (word[9:5] == 5'd0) begin
      in_map = (word[4:0] <= 5'd17);
    end
    if (word[9:5] == 5'd2) begin
      in_map = 1'b1;
    end
  end

  assign read_only   = (word == 10'd0) | (word == 10'd2) | (word == 10'd13) | (word == 10'd17);
  assign unsupported = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | ~in_map | (ahb_hwrite & read_only);

  // The port registers reset on hresetn itself, so an address phase in the first cycle after reset
  // is taken. The address and direction load only on a transfer, through a gate whose enable comes
  // from the ports (input delay 8.0 ns of 20).
  logic address_gclk;

  always_ff @(posedge port_gclk) begin
    if (~hresetn) begin
      phase_access <= 1'b0;
      phase_error  <= 1'b0;
    end else begin
      phase_access <= boundary & start & ~unsupported;
      phase_error  <= boundary & start & unsupported;
    end
  end

  trac_clock_gate u_address_gate (
    .clk     (free_gclk),
    .en      (~hresetn | (boundary & start)),
    .test_en (scan_en),
    .gclk    (address_gclk)
  );

  always_ff @(posedge address_gclk) begin
    if (~hresetn) begin
      phase_write <= 1'b0;
      phase_addr  <= '0;
    end else begin
      phase_write <= ahb_hwrite;
      phase_addr  <= word;
    end
  end

  // core side state. hresetn does not change the core, so these synchronizers
  // have no reset: they sample the core's signals in every cycle, during the
  // fabric reset too, and a transfer is never judged on a reset value.
  trac_sync u_ack_sync (
    .clk (port_gclk),
    .rst (1'b0),
    .d   (core_ack),
    .q   (ack_seen)
  );

  trac_sync u_running_sync (
    .clk (port_gclk),
    .rst (1'b0),
    .d   (core_running),
    .q   (core_seen_running)
  );

  // data phase control
  assign pending       = ((state == IDLE) & phase_access) | (state == WAIT);
  assign answer_error  = (pending & ~core_seen_running) | ((state == REQUEST) & ~core_seen_running);
  assign answer_okay   = (state == REQUEST) & core_seen_running & ack_seen;
  assign take_response = answer_okay;

  assign unit_enable = hrst | phase_access | (state != IDLE);

  trac_clock_gate u_unit_gate (
    .clk     (hclk),
    .en      (unit_enable),
    .test_en (scan_en),
    .gclk    (unit_gclk)
  );

  trac_clock_gate u_control_gate (
    .clk     (unit_gclk),
    .en      (1'b1),
    .test_en (scan_en),
    .gclk    (control_gclk)
  );

  always_ff @(posedge control_gclk) begin
    if (hrst) begin
      state    <= IDLE;
      host_req <= 1'b0;
    end else begin
      case (state)
        IDLE, WAIT: begin
          if (pending) begin
            if (~core_seen_running) begin
              state <= ERROR;
            end else if (~ack_seen) begin
              state    <= REQUEST;
              host_req <= 1'b1;
            end else begin
              state <= WAIT;
            end
          end
        end
        REQUEST: begin
          if (answer_error) begin
            state    <= ERROR;
            host_req <= 1'b0;
          end else if (answer_okay) begin
            state    <= IDLE;
            host_req <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // held request; left without reset because the core may sample it while hresetn is asserted
  trac_clock_gate u_request_gate (
    .clk     (unit_gclk),
    .en      (phase_access),
    .test_en (scan_en),
    .gclk    (request_gclk)
  );

  always_ff @(posedge request_gclk) begin
    host_write <= phase_write;
    host_addr  <= phase_addr;
    host_wdata <= ahb_hwdata;
  end

  // read data
  assign response_enable = hrst | take_response;

  trac_clock_gate u_response_gate (
    .clk     (unit_gclk),
    .en      (response_enable),
    .test_en (scan_en),
    .gclk    (response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    if (hrst) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= core_rdata;
    end
  end

  // response
  always_ff @(posedge port_gclk) begin
    if (~hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else if (boundary) begin
      ahb_hreadyout <= ~start;
      ahb_hresp     <= start & unsupported;
    end else if (phase_error | (state == ERROR)) begin
      ahb_hreadyout <= 1'b1;
    end else if (answer_error) begin
      ahb_hresp <= 1'b1;
    end else if (answer_okay) begin
      ahb_hreadyout <= 1'b1;
    end
  end

endmodule
