r30 rebuilt: release 1.1 from its commit in one go
==================================================

Release 1.1 had been made in the working checkout, with the make stopped
after both ECO rounds and the recorded sign-off, the project's checks and the
views run by hand. This run repeats it from the release commit with the
README's commands, in a clean clone of 91d0610 with an empty build folder,
started at 04:03 and run without a stop or a hand step::

    make signoff PNR_VARIANT=r30 PNR_CORES=12 SIGNOFF_CORES=12 PNR_ARGS="ROUTE_SETUP_LIMIT=0.25"
    signoff run signoff/trac.toml -D variant=r30/eco/size --release --out build/signoff-release
    make views views-check VIEWS_VARIANT=r30/eco/size VIEWS_SIGNOFF=$PWD/build/signoff-release

The flow's logs give the same figures as r30's at every stage: global
placement, the tree (216 lines of timing and repair), global route (setup
-0.043 ns at slow, the same endpoints), the detailed router's violation
count at every iteration and antenna round (266 lines), and the ECO stage
(24 setup and 2 hold endpoints before it, 4 clock buffer size steps, 13
bank input buffers, 78 cells, 389 nets routed). The sizing round found no
endpoint below zero, as on r30. The DEF and the netlist of ``r30``,
``r30/eco`` and ``r30/eco/size`` equal the working build's line for line,
apart from the DEF header, and so do the synthesis netlists. KLayout's
``LayoutDiff`` finds the three GDS files identical; their bytes differ in
the GDS time stamps. The databases' bytes differ too, because each holds the
source paths of its checkout in 96 attributes (``/var/cache/rb11/src/rtl/``
against ``/work/main/rtl/``), so the SHA-256 of ``6_final.odb`` given for
release 1.1 (a66dd7e7...) belongs to its checkout and is not a rebuild
figure. The DEF, the netlist and the GDS layout are.

The routing gate was raised on the command line to 0.25 ns for release 1.1,
because r27 had come out of global route at -0.206 ns. r30 came out at
-0.043 ns, inside the flow's 0.1 ns of that commit, so the override changed
nothing in this run. Since ce84d9d the flow's own gate is 0.25 ns, with that
reason in ``flow/config.mk``, and the rebuild commands of later releases
carry no override.

Sign-off
--------

``make signoff`` gave SIGNOFF PASS with 28 checks passed and lock, frozen,
rebuilt, levels, faults and record not applicable. The lock comparison
needs the locked files beside the project's checkout, which a clone in
another folder does not have, so ``lock`` was not applicable here and
passed in the release's own run (29 passed). Every figure of
``runs/signoff.csv`` at 91d0610 is equal, at the file's six significant
digits, among them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Rebuild
   * - setup, func, slow
     - +0.132051 ns
     - +0.132051 ns
   * - hold, func, fast
     - +0.012437 ns (shift)
     - +0.012451 ns (func), +0.012437 ns (shift)
   * - port skew, worst
     - 0.458 ns (hclk)
     - 0.458 ns
   * - clock-pin slew at typical
     - 92.51 ps
     - 92.512 ps
   * - IR drop
     - 0.569 mV
     - 0.569 mV
   * - synthesized cells
     - 70,328
     - 70,328
   * - wire length
     - 4.4663e6 um
     - 4,466,299 um

The ``--release`` run on the same database gave SIGNOFF PASS with 29 passed
(frozen, rebuilt, levels, faults and lock not applicable), 14 minutes after
the make ended, and ``make views views-check`` passed (VIEWS PASS, netlist,
cells, ports and nets against the sign-off's). The make ran from 04:03 to
08:24, the release run and the views to 08:40, alongside other runs on the
same machine.

Project checks
--------------

The checks that ``make signoff`` runs after the sign-off, and ``make
hold-cells`` run afterwards in the same clone, give release 1.1's figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 (README)
     - Rebuild
   * - ``make scan-shift``
     - 8 of 8 chains (1,321, 1,320 in chains 1 to 6, 98)
     - the same; report equal line for line
   * - ``make four-state``
     - XCHECK PASS
     - XCHECK PASS
   * - ``make layout-report``
     - utilization 57.21%; core_clk flops 0.985 to 2.768 ns, mean 2.210;
       banks 1.687 to 1.830 ns; hclk 0.929 to 1.628 ns, mean 1.403
     - the same, every insertion line equal; LAYOUT PASS
   * - ``make power-final``
     - 4.222, 2.585, 0.410 mW; idle 9.7%, half rate 61.2%; 100% gated
     - the same; report equal apart from its paths
   * - ``make hold-cells``
     - 557, 33 of whose chains end on scan data pins
     - 557, driving 639 pins at chain ends, 33 of them scan data pins

Views
-----

Against ``views/manifest.txt`` of release 1.1, the LEF, the four Liberty
models, the netlist and both SDC files have the same SHA-256. The GDS and
the two SPEF files have the same sizes and other hashes: the GDS differ in
their time stamps (``LayoutDiff`` identical, as above) and the SPEF files only
in their ``*DATE`` line. The manifest's database hash differs for the
reason above.

Result
------

Release 1.1 rebuilds from 91d0610 with the README's commands in one go. No
figure differs; every difference in bytes is a time stamp or a checkout
path. The rebuild found no flow defect.
