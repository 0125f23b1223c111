r05: pixel register hold and scheduler entry gating
===================================================

RTL 78ac52b, flow 2b093fa. The first power estimate on r04's placed netlist
(doc/power.rst) put idle at 17.3% of full load and half rate at 83.8%,
against 15% and 65%. Two causes were read from its per-unit table:

- The ungated pixel register captured ``pix_data`` in every idle cycle. It
  now loads only on a beat, and the start-of-frame and start-of-row flags are
  qualified by ``pix_valid`` before the register.
- Every valid scheduler entry was clocked in every cycle. The predictor fills
  all sixteen entries at frame start, so they were clocked for most of the
  frame at either rate. An entry whose bottom row is still ahead is now
  clocked only when the row changes or a frame starts.

Synthesis gave 56,069 cells; die 2209.44 x 1474.62 um. Placement::

   setup slow func wns   -0.194 ns  tns     -1.750 ns
   Endpoint: u_sched.assign_win[25]$_SDFF_PP0_   (from u_sched.g_entry[6].lane[0])
   hold slow A_DIN  worst    3.055 ns
   hold fast A_DIN  worst    3.469 ns
   check lanes: region 917 x 756 um holds cells at 48.0% density; 3 lanes, 364428 um2, 71% of it inside
   check_placed: all checks passed

The worst path moved to the lane assignment's window select, at 2.6% of the
period.

.. image:: r05_placed.png
   :width: 600
