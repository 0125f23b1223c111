r25 to r27: the trunk row, clock-tree estimates
===============================================

Runs r25, r25v, r26 and r27 take the RTL from synthesis to the clock tree
on 7 to 12 threads and are judged there, as r20 to r23 were: ``make
power-estimate`` on ``4_cts.odb`` and arrivals at the slow corner with
placement parasitics. r25v was a side run from a separate worktree with
``in_valid`` on the pixel data gate under a load enable; it was not kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
   * - r25
     - d272d83, 004f86d
     - a ``sg13g2_buf_16`` beside every trunk gate; the record register on
       the link gate; scheduler trunk on write-path steps; second-level gates
       below always-open trunk gates in the trunk row
   * - r26
     - e7f8718
     - pixel port registers under the write trunk gate, which takes
       ``pix_valid``; no buffer after always-open trunk gates; builder
       buffers removed from short always-open nets
   * - r27
     - 97f5cd7
     - pixel and AHB write data unmasked; the pixel port registers' gates in
       the trunk row

r25's placed check first failed on the new buffers::

    FAIL supply: u_linebuf.u_free_gate_drive/VDD is not on a POWER net

since the trunk row was placed after the hook's ``global_connect``
(fixed in 004f86d, and the placed database of r25 and r25v connected by
hand before the tree).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - r25v
     - r26
     - r27
   * - setup / hold after the tree, slow (ns)
     - +0.137 / +0.123
     - +0.080 / +0.169
     - +0.077 / +0.177
     - +0.124 / +0.074
   * - hold after the tree, fast (ns)
     - +0.017
     - +0.022
     - +0.024
     - +0.021
   * - core_clk flops, min / mean / max (ns)
     - 0.821 / 2.330 / 3.087
     - 0.779 / 2.356 / 3.084
     - 0.621 / 2.376 / 3.193
     - 0.611 / 2.341 / 2.906
   * - ``in_valid``, ``in_data`` from the mean (ns)
     - -0.584, +0.116
     - -0.384, -0.425
     - -0.864, -0.594
     - -0.231, -0.087
   * - ``rec_valid_held`` from the mean (ns)
     - -0.458
     - -0.055
     - -0.371
     - -0.190
   * - delay cells after the tree
     - 405
     -
     - 398
     - 373
   * - standard cells, full / half / idle (mW)
     - 3.430 / 2.269 / 0.458
     - 3.417 / 2.311 / 0.448
     - 3.308 / 2.168 / 0.299
     - 3.283 / 2.087 / 0.405
   * - half rate / full load
     - 66.1%
     - 67.6%
     - 65.5%
     - 63.6%
   * - idle / full load
     - 13.4%
     - 13.1%
     - 9.0%
     - 12.3%

The buffers beside the trunk gates lowered the mean register arrival from
2.67 ns (r23) to 2.33 ns, but on the always-open trunk gates each
``sg13g2_buf_16`` and the root and two leaf buffers that the builder gave
every always-open net ran in every cycle: the register file's branch drew
0.095 mW of tree at every load on r25. r26 dropped the buffer on
always-open gates and removed the builder's buffers from always-open nets
whose sinks sit within 60 um and number at most eight::

    [INFO FLW-1030] 4 always-open clock nets driven directly, 12 tree buffers removed

(r27), which took idle to 9.0% on r26. r26's pixel data masks cost more
than they saved (the line buffer's logic drew 0.106 and 0.114 mW at full
load and half rate), and its port registers under the write trunk, near
their flops, arrived up to 0.86 ns early. r27 took the masks out and set
the pixel port registers' gates in the trunk row, so that their gated nets
run out to the flops as the deep branches do, which brought every port
register within 0.23 ns of the mean and half rate to 63.6%.

r27 is routed (run record r27), with detailed routing allowed from a
global-route setup slack of -0.25 ns instead of -0.1 ns, since r26 came out
of global routing at -0.206 ns on the scheduler's trunk enable after a
repair that strung a chain of 19 rebuffer cells::

    [INFO FLW-1103] 4 chains of 4 or more rebuffer cells, longest 19
    5_1_grt setup slow wns   -0.206 ns  tns     -0.409 ns

r26 was stopped in detailed routing once r27's estimate was in.
