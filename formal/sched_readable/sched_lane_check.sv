module sched_lane_check (
  input logic [15:0] has_lane,
  input logic [15:0] reading,
  input logic [15:0] waiting,
  input logic [15:0] readable,
  input logic [15:0] entry_current,
  input logic [15:0] entry_passed,
  input logic [15:0] entry_landed
);

  // readable without the current term, wherever readable is used
  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      assert (!has_lane[entry] || entry_current[entry] || entry_passed[entry]);
      assert (!(reading[entry] || waiting[entry])
              || readable[entry] == (entry_passed[entry] || entry_landed[entry]));
    end
  end

endmodule

bind trac_sched sched_lane_check u_lane_check (.*);
