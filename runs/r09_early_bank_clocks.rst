r09: banks fed from rising-edge registers and clocked early
===========================================================

RTL and flow of eaddc58 without the Metal5 core straps (the floorplan ran
on the grid of r08), variant ``r09``, 8 threads. The run answers r08's
clock-tree findings: an ungated root of 2.92 mW at every load, the
builder's delay buffers on the bank clocks, the capture-clock delay
buffers, and the falling-edge bank registers with their hold misses, their
func-mode scan link and their hand-split clocks.

Changes
-------

- RTL: the bank-local falling-edge registers are removed. Each bank takes
  its enables, address, mask and write data from the line buffer's write
  registers and the scheduler's read request in the cycle the access is
  decided, and samples them at the next rising edge, as the old registers
  presented them. The bench is unchanged: latency 36 cycles, lane interval
  22.
- The eight bank clock gates are taken off the tree before it is built and
  driven after it from the port through five ``sg13g2_buf_8`` a wing
  (``flow/bank_clock_detach.tcl``, ``flow/bank_clocks.tcl``).
- The capture-clock delay buffers (88 in r08) are gone.

Clock tree
----------

At the slow corner the banks' ``A_CLK`` arrives at 1.63 ns against a mean
register arrival of 3.36 ns. The macros' input hold is met with the lead
alone (worst hold slack into ``A_DIN`` +1.28 ns at slow after the tree),
and the read path has 2.0 ns to spare::

    1.63    1.63   clock network delay (propagated)
    5.66    7.30 ^ u_linebuf.g_bank[0].u_sram.u_macro/A_DOUT[3]
    ...
    2.72   10.24   clock network delay (propagated)   (capture register)

The port registers came within 0.169 ns of the mean, so no port-delay
buffers were added (r08: 66). The ungated part of the tree, counted from
the port to the first clock gates and ungated flops on the clock-tree
database:

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - buffers and inverters on the ungated root
     - 230
     - 95 (10 of them the bank clock chains)
   * - clock gates fed from the root
     - 34
     - 18
   * - flops fed from the root
     - 44
     - 44
   * - clock-tree buffers from the builder
     - 3,550
     - 3,563
   * - hold buffers from repair after the tree
     - 777
     - 850
   * - clock root power, clock-tree database (mW)
     - 1.962
     - 1.183
   * - idle / full load, clock-tree database
     - 32.6%
     - 28.0%
   * - half rate / full load, clock-tree database
     - 80.1%
     - 81.8%
   * - banks at full load (mW)
     - 0.144
     - 0.955
   * - standard cells and banks at full load (mW)
     - 7.73
     - 6.99
   * - setup / hold after the tree, slow (ns)
     - +0.137 / +0.077
     - +0.118 / +0.101

Power is ``make power-estimate`` on ``4_cts.odb`` (typical corner, bench
activity, placement parasitics). The banks draw more because their data and
mask pins now follow the shared write register at every write, where each
bank had its own register before. The scheduler's root gate is open in
92% of the cycles at full load and at half rate alike, which keeps the half
rate ratio where it was.

Global route
------------

Global routing ended with 95 overflowing gcells, all in the east wing (x
1900 to 2200 um, y 900 to 1300 um), most of them single nets over a bank
where no vertical track exists::

    violation type: Vertical congestion
        srcs: net:u_linebuf.g_bank\[4\].capture_data\[22\]
        comment: capacity:0 usage:1 overflow:1

A net now reaches the same pin of the four banks of a wing, and those to
pins at the outer end of the east wing climbed the 30 um strip between the
wing and the core edge. r10 tried buffers at the channel mouths, and r11
the run without them on the new grid.
