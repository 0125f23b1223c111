module trac
  import trac_pkg::*;
(
  input  logic        pix_sof,
  input  logic        pix_sol,
  input  logic        pix_valid,
  input  logic [23:0] pix_data,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rec_ready,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic        ahb_hready,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [11:0] ahb_haddr,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata
);

  // chains are stitched by the flow
  assign scan_out = 8'b0;

  // core reset. The register can change only while it is set or while
  // rst_n is low, so it is clocked by the write path's event gate, which
  // opens in both (reset_request, taken into the write path's trunk gate
  // too). It then sits at a leaf of that gate's tree, which spans the line
  // buffer, at the same gate depth as every register: alone on an
  // always-open gate in the trunk row it was clocked 1.53 ns ahead of the
  // mean clock arrival at slow (r27/eco), against the sign-off's window of
  // 0.5 ns for port registers, since it captures rst_n.
  logic rst;
  logic reset_clock;

  always_ff @(posedge reset_clock) begin
    rst <= ~rst_n;
  end

  // host interface and register file
  logic        host_req;
  logic        host_reset;
  logic        host_write;
  logic [9:0]  host_addr;
  logic [31:0] host_wdata;
  logic        core_ack;
  logic        core_running;
  logic [31:0] core_rdata;

  // verilator lint_off UNUSEDSIGNAL
  logic [15:0]      frame_num;
  // verilator lint_on UNUSEDSIGNAL
  logic             cfg_enable;
  logic [10:0]      cfg_height;
  logic [15:0]      cfg_focal;
  logic [17:0]      cfg_center_x;
  logic [17:0]      cfg_center_y;
  logic [15:0]      cfg_interval;
  logic [15:0]      cfg_rate_x;
  logic [15:0]      cfg_rate_y;
  logic [15:0]      cfg_rate_z;
  logic [15:0]      cfg_star_enable;
  logic [11:0]      thr_copy;
  logic [15:0]      glim_copy;

  logic        vec_read;
  logic [3:0]  vec_star;
  logic [27:0] vec_x;
  logic [27:0] vec_y;
  logic [27:0] vec_z;
  logic        vec_moved;
  logic        wb_valid;
  logic [3:0]  wb_star;
  logic [27:0] wb_x;
  logic [27:0] wb_y;
  logic [27:0] wb_z;
  logic        wb_ready;
  logic        miss_valid;
  logic [3:0]  miss_star;

  // line buffer and scheduler
  logic             frame_start;
  logic [11:0]      frame_seq0;
  logic [11:0]      wr_seq;
  logic             wr_row_event;
  logic             wr_word_event;
  logic [8:0]       wr_words;
  logic             wr_half;
  logic             wr_event;
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0]      wr_event_seq;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]       wr_event_word;
  logic             wr_event_lower;
  logic             line_error;
  logic [7:0]       hold_word;
  logic             early_need;
  logic             rd_valid;
  logic [7:0]       rd_word;
  logic [2:0]       rd_rot;
  logic [LANES-1:0] rd_lanes;
  logic             rd_slot;
  logic [4:0]       drop_inc;

  logic        ent_valid;
  logic        ent_ready;
  window_t     ent_win;
  logic [11:0] ent_bottom;

  // slab bus and lanes
  logic             slab_valid;
  logic [LANES-1:0] slab_lanes;
  logic [7:0]       slab_word;
  logic [383:0]     slab_data;
  logic [LANES-1:0] lane_assign;
  window_t          assign_win;
  logic [LANES-1:0] lane_abort;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] res_valid;
  logic [LANES-1:0] res_ready;
  result_t [LANES-1:0] res;

  trac_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_hready    (ahb_hready),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .host_req      (host_req),
    .host_reset    (host_reset),
    .host_write    (host_write),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .core_ack      (core_ack),
    .core_running  (core_running),
    .core_rdata    (core_rdata)
  );

  trac_regs u_regs (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .host_req        (host_req),
    .host_reset      (host_reset),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .core_ack        (core_ack),
    .core_running    (core_running),
    .core_rdata      (core_rdata),
    .frame_start     (frame_start),
    .drop_inc        (drop_inc),
    .line_error      (line_error),
    .frame_num       (frame_num),
    .cfg_enable      (cfg_enable),
    .cfg_height      (cfg_height),
    .cfg_focal       (cfg_focal),
    .cfg_center_x    (cfg_center_x),
    .cfg_center_y    (cfg_center_y),
    .cfg_interval    (cfg_interval),
    .cfg_rate_x      (cfg_rate_x),
    .cfg_rate_y      (cfg_rate_y),
    .cfg_rate_z      (cfg_rate_z),
    .cfg_star_enable (cfg_star_enable),
    .thr_copy        (thr_copy),
    .glim_copy       (glim_copy),
    .vec_read        (vec_read),
    .vec_star        (vec_star),
    .vec_x           (vec_x),
    .vec_y           (vec_y),
    .vec_z           (vec_z),
    .vec_moved       (vec_moved),
    .wb_valid        (wb_valid),
    .wb_star         (wb_star),
    .wb_x            (wb_x),
    .wb_y            (wb_y),
    .wb_z            (wb_z),
    .wb_ready        (wb_ready),
    .miss_valid      (miss_valid),
    .miss_star       (miss_star)
  );

  trac_predict u_predict (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .frame_seq0      (frame_seq0),
    .frame_tag       (frame_num[2:0]),
    .cfg_enable      (cfg_enable),
    .cfg_height      (cfg_height),
    .cfg_focal       (cfg_focal),
    .cfg_center_x    (cfg_center_x),
    .cfg_center_y    (cfg_center_y),
    .cfg_interval    (cfg_interval),
    .cfg_rate_x      (cfg_rate_x),
    .cfg_rate_y      (cfg_rate_y),
    .cfg_rate_z      (cfg_rate_z),
    .cfg_star_enable (cfg_star_enable),
    .cfg_threshold   (thr_copy),
    .cfg_gate_limit  (glim_copy),
    .vec_read        (vec_read),
    .vec_star        (vec_star),
    .vec_x           (vec_x),
    .vec_y           (vec_y),
    .vec_z           (vec_z),
    .vec_moved       (vec_moved),
    .wb_valid        (wb_valid),
    .wb_star         (wb_star),
    .wb_x            (wb_x),
    .wb_y            (wb_y),
    .wb_z            (wb_z),
    .wb_ready        (wb_ready),
    .miss_valid      (miss_valid),
    .miss_star       (miss_star),
    .ent_valid       (ent_valid),
    .ent_ready       (ent_ready),
    .ent_win         (ent_win),
    .ent_bottom      (ent_bottom)
  );

  trac_linebuf u_linebuf (
    .clk            (clk),
    .rst            (rst),
    .reset_request  (~rst_n),
    .reset_clock    (reset_clock),
    .scan_en        (scan_en),
    .pix_valid      (pix_valid),
    .pix_sof        (pix_sof),
    .pix_sol        (pix_sol),
    .pix_data       (pix_data),
    .frame_start    (frame_start),
    .frame_seq0     (frame_seq0),
    .wr_seq         (wr_seq),
    .wr_row_event   (wr_row_event),
    .wr_word_event  (wr_word_event),
    .wr_words       (wr_words),
    .wr_half        (wr_half),
    .wr_event       (wr_event),
    .wr_event_seq   (wr_event_seq),
    .wr_event_word  (wr_event_word),
    .wr_event_lower (wr_event_lower),
    .line_error     (line_error),
    .hold_word      (hold_word),
    .early_need     (early_need),
    .rd_valid       (rd_valid),
    .rd_word        (rd_word),
    .rd_rot         (rd_rot),
    .rd_lanes       (rd_lanes),
    .rd_slot        (rd_slot),
    .slab_valid     (slab_valid),
    .slab_lanes     (slab_lanes),
    .slab_word      (slab_word),
    .slab_data      (slab_data)
  );

  trac_sched u_sched (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ent_valid      (ent_valid),
    .ent_ready      (ent_ready),
    .ent_win        (ent_win),
    .ent_bottom     (ent_bottom),
    .frame_start    (frame_start),
    .wr_seq         (wr_seq),
    .wr_row_event   (wr_row_event),
    .wr_word_event  (wr_word_event),
    .wr_words       (wr_words),
    .wr_half        (wr_half),
    .wr_event       (wr_event),
    .wr_event_word  (wr_event_word),
    .wr_event_lower (wr_event_lower),
    .hold_word      (hold_word),
    .early_need     (early_need),
    .rd_valid       (rd_valid),
    .rd_word        (rd_word),
    .rd_rot         (rd_rot),
    .rd_lanes       (rd_lanes),
    .rd_slot        (rd_slot),
    .lane_assign    (lane_assign),
    .assign_win     (assign_win),
    .lane_abort     (lane_abort),
    .lane_busy      (lane_busy),
    .drop_inc       (drop_inc)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    trac_lane u_lane (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .lane_assign (lane_assign[l]),
      .assign_win  (assign_win),
      .lane_abort  (lane_abort[l]),
      .lane_busy   (lane_busy[l]),
      .slab_valid  (slab_valid),
      .slab_select (slab_lanes[l]),
      .slab_word   (slab_word),
      .slab_data   (slab_data),
      .res_valid   (res_valid[l]),
      .res_ready   (res_ready[l]),
      .res         (res[l])
    );
  end

  trac_final u_final (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res       (res),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data)
  );

endmodule
