r20 to r23: gated trunk, clock-tree estimates
=============================================

Runs r20 to r23 take the RTL from synthesis to the clock tree on 8
and 7 threads and are judged there with ``make power-estimate`` on
``4_cts.odb`` (typical corner, placement parasitics, the bench's own
activity). Arrivals are read at the slow corner on the same database with
placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Flow
     - Tree
   * - r20
     - c8d073a
     - 5bec022
     - no builder balancing (``-no_insertion_delay``)
   * - r21
     - 48c7fa1
     - 48c7fa1, reset register at a chain end
     - no builder balancing
   * - r21i
     - 48c7fa1
     - 48c7fa1, ``CTS_INSERTION_DELAY=1``
     - builder latency balancing
   * - r22
     - bcd2d2c
     - bcd2d2c
     - no builder balancing
   * - r23
     - 6d5b6a8
     - 6d5b6a8
     - no builder balancing

r20
---

Every register sits behind two gates, the first row beside the port::

    [INFO FLW-1023] 13 trunk gates of clk placed beside the port
    [INFO FLW-1023] 2 trunk gates of hclk placed beside the port
    [INFO FLW-1008] west wing: 4 bank clock gates behind 5 buffers

Before repair the scheduler's trunk gate was the worst endpoint at -2.438
ns, on unbuffered wires from the entry registers to the port. Repair
buffered them, and the tree ended at +0.139 ns. One hold miss was left,
-1.193 ns at slow on the scan input of ``u_predict.position_x[5]``, behind
the reset register, whose net spans the core (slew 0.81 ns) and took no
hold buffer. The estimate gave 3.570, 2.308 and 0.585 mW at full load, half
rate and idle (64.7% and 16.4%). The scheduler's trunk gate, opened by any
valid entry, was open in 92% of the cycles at both rates (0.185 mW at half
rate), and the always-open branches drew 0.26 mW at idle, part of it from
the bench's random port data on the pixel and AHB write-data register
inputs.

r21
---

The RTL of 48c7fa1 opens the scheduler's trunk gate only for entries at
work and row steps, moves the write events and pixel flags off the
always-open branch, masks the pixel and AHB write data, and gates the
register file's pending pulses. The reset register ends its chain::

    [INFO FLW-0940] stitched 8 scan chains, 9338 flops, 186 gate crossings

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
     - r21
     - r21i
   * - setup after the tree, slow (ns)
     - +0.139
     - +0.122
     - -0.126
   * - hold after the tree, slow / fast (ns)
     - -1.193 / -0.557
     - -0.038 / -0.063
     - +0.144 / +0.051
   * - hold endpoints before repair
     - 736
     - 933
     - 110
   * - builder delay buffers
     - 0
     - 0
     - 345
   * - delay cells after the tree
     - 558
     - 367
     - 105
   * - core_clk flops, min / mean / max (ns)
     - 0.635 / 2.798 / 3.816
     - 0.867 / 2.684 / 3.322
     - 2.978 / 3.258 / 3.441
   * - banks (ns)
     - 1.76 to 1.79
     - 1.76 to 1.78
     - 1.75 to 1.78
   * - ``in_valid``, ``in_data``, ``rec_valid_held`` (ns)
     - 1.72, 1.91, 2.13
     - 1.60, 2.24, 2.20
     - 3.42, 3.35, 3.34
   * - hclk flops, min / mean / max (ns)
     - 0.89 / 1.34 / 1.58
     - 1.01 / 1.31 / 1.55
     - 1.47 / 1.50 / 1.53
   * - clock root, every load (mW)
     - 0.063
     - 0.063
     - 0.568
   * - standard cells, full / half / idle (mW)
     - 3.570 / 2.308 / 0.585
     - 3.373 / 2.184 / 0.396
     - 4.347 / 3.135 / 1.051
   * - half rate / full load
     - 64.7%
     - 64.7%
     - 72.1%
   * - idle / full load
     - 16.4%
     - 11.7%
     - 24.2%
   * - flops behind a gate
     - 100%
     - 100%
     - 100%

Against release 1.0 (r18/eco, routed: 4.962, 3.559 and 1.752 mW) the clock
root falls from 1.275 to 0.063 mW. Estimates on the clock-tree database
read lower than the routed netlist (r15: 3.717 mW at the tree against 4.854
mW routed in r17), so the ratios, not the absolute figures, are compared.

r21 meets both ratios at its estimate, the half rate by only 0.3 points.
Its write-event gate was still open in every cycle at half rate (0.071 mW),
because its enable took the held half. Without balancing, a second-level
gate with few flops has no leaf tree: ``in_valid``, alone on its gate, was
clocked 1.08 ns ahead of the mean of 2.684 ns, outside the port skew window
of 0.5 ns, and ``in_data`` and ``rec_valid_held`` were 0.44 and 0.49 ns
ahead.

r21i shows that the builder's latency balancing is not the answer. It
clocked every register within 0.46 ns and left only 110 hold endpoints, but
it put its delay buffers ahead of the trunk gates, in the ungated trunk,
where they drew 0.568 mW at every load and took both ratios past their
targets.

r22 and r23
-----------

r22 put ``in_valid`` on the pixel data gate, gated the write events by
their own inputs and loaded the AHB address only on a transfer. It met
setup and hold at global routing with no overflow::

    setup slow wns    0.079 ns  tns      0.000 ns
    hold  slow wns    0.139 ns  tns      0.000 ns
    hold  fast wns    0.038 ns  tns      0.000 ns
    Total          2106377        639138           30.34%             0 /  0 /  0

but its data gate now had to open in the cycle after every beat, where the
masked data register loaded zeros. The gate was open in every cycle at half
rate and the write path toggled twice as often, so the half-rate ratio rose
to 70.9%. r23 took ``in_valid`` back onto a gate of its own and kept the
rest.

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r23
   * - setup / hold after the tree, slow (ns)
     - +0.077 / -0.005
     - +0.143 / -0.500
   * - core_clk flops, min / mean / max (ns)
     - 0.914 / 2.683 / 3.441
     - 0.906 / 2.673 / 3.478
   * - ``in_valid``, ``in_data``, ``rec_valid_held`` (ns)
     - 2.30, 2.23, 2.20
     - 1.60, 2.20, 2.17
   * - standard cells, full / half / idle (mW)
     - 3.344 / 2.372 / 0.376
     - 3.344 / 2.144 / 0.383
   * - half rate / full load
     - 70.9%
     - 64.1%
   * - idle / full load
     - 11.2%
     - 11.5%

r23's hold miss (-0.500 ns at slow on ``u_sched.assign_win[50]``) is one
endpoint that repair left (RSZ-0064), on a path whose launch and capture
gates are clocked far apart. r23 still misses the port skew window with
``in_valid`` 1.07 ns ahead of the mean. Its estimate shows where the
half-rate power that does not halve sits: the scheduler's trunk branch
(0.055 mW of tree and 0.021 mW of gates at both rates, as an entry is
current for a fixed share of the frame), the register file's always-open
branch (0.074 mW of tree at every load, six buffers to synchronizers 300
um from the trunk), the port buffers (0.027 mW at full load and 0.077 mW at
half rate, from the bench's random data between beats) and the
isolation gates on the pixel data.
