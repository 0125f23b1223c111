package trac_pkg;

  localparam int LANES = 3;

  typedef struct packed {
    logic [3:0]  star;
    logic [2:0]  frame;
    logic [9:0]  ox;
    logic [9:0]  oy;
    logic [17:0] px;
    logic [17:0] py;
    logic [11:0] thr;
    logic [15:0] glim;
  } window_t;

  typedef struct packed {
    window_t     win;
    logic [17:0] s;
    logic [19:0] mx;
    logic [19:0] my;
  } result_t;

endpackage
