Run r24: LRU order reset, best ECO route and the clock ECO by arrival
=====================================================================

Run r24 is the layout of commit 1ab3388, built in the build folder from the committed files (``make final NUM_THREADS=8``,
each stage once on its final inputs). It carries r23's four repairs and three changes made after r23's sign-off:

- The stride detector's per-port LRU order registers reset to a whole order, stream 0 least recently used (0224382). On
  r23 they had no reset, and ``make rtl-sim`` failed on the routed netlist from 90.9 ns with 492 mismatches.
- The ECO stage keeps the route of its best pass, judged by the worse of setup and hold among the routes with no slew,
  capacitance or router miss, and a pass that stops on RSZ-0074 ends the passes (0224382, 1ab3388). On r23 the stage kept
  its last pass, which had taken setup at 909 ps from -1.82 to -10.97 ps.
- The clock ECO stage finds the delay pads to swap from the arrivals on the routed database instead of by name (478b9b5).

The repair mode's comment on the hold false path from ``test_mode`` and ``scan_en`` now gives its true reason (0224382).

Flow
----

Synthesis gives 66,684 cells. The tree stage's first round put the latest core tap at 337.7 ps (taps 5n and 5s) and its
last at 338.2 ps (5n), against 345.8 ps on r23. Repair after the tree read +0.8 ps of setup at SS and -2.7 ps of hold at FF
at 909 ps on the flow's timer. Global route: setup +2.32 ps and hold +3.77 ps at 909 ps, no overflow. Detailed route: no
violation. The ECO stage, on the extracted route at 909 ps:

.. list-table::
   :header-rows: 1

   * - Route
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Slew violations
     - Cells and nets changed by the pass
   * - detailed route
     - -23.96
     - -774.40
     - -9.69
     - 74
     - none
   * - pass 1 (kept)
     - -31.64
     - -1565.40
     - +8.21
     - 0
     - 1,033 cells, 537 nets
   * - pass 2
     - -27.97
     - -1246.55
     - +8.95
     - 48
     - 75 cells, 117 nets

The first run of the stage stopped in pass 3, where ``repair_design`` gave::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_107969_/Y' and net '_057365_' at grid (281865, 41325): found route to 1 pins, expected 3

Commit 1ab3388 ends the passes there and keeps the best route. Run again, the stage gave the same figures for passes 1 and 2
and kept pass 1's route, since pass 2 left 48 slew misses. It took 55 minutes, and the tree to GDS took 3 hours 41 minutes on
eight threads, the first ECO run included.

The clock ECO stage found 10,359 sinks later than 346 ps at SS on the ECO stage's extraction, 5,192 of them with no delay
pad on their path. Swapping the 30 pads on the others to SLVT moved the latest sink from 385.0 to 385.4 ps and worst hold at
FF from -1.78 to -3.54 ps on the flow's extraction, so the stage took every swap back. The final layout has 76,735 placed
cells, 57.98% utilization, 708,109 um of wire and no router marker.

Sign-off
--------

The two sign-off runs ran side by side on the final layout, in two checkouts of commit 1ab3388 sharing the build folder
(``signoff run signoff/pfc.toml -j 8 --record`` and ``signoff run signoff/pfc_fast.toml -j 7 --record``, about 64 minutes
each). The second checkout lay outside the project's folder, where ``lock`` found nothing to compare, so
``signoff run signoff/pfc_fast.toml --only lock`` ran again in the main checkout and passed. Then the project's own checks ran
as ``make -k -j8`` of every target that ``make signoff`` lists, in the build folder.

- ``pfc`` (1.0 GHz): SIGNOFF PASS, 28 passed (frozen, antenna, rebuilt, levels, faults and record not applicable). Setup
  +28.0 ps at SS in func and capture (``axi_rvalid`` into the prefetch queue's read pointer, ``clk_mem``); ``clk_core``
  +59.4 ps. Hold +8.21 ps at FF (bank 4's fill slot data into the write queue). Power 102.7 mW and IR drop 2.17% VDD and
  2.40% VSS (15.1 mV) at SS. Bench 17 of 17, coverage 100% of lines and branches, mutants 100% of 30 and of 20, gatesim 24
  of 24.
- ``pfc_fast`` (1.1 GHz): SIGNOFF OPEN, 21 passed, open bench, coverage, mutants and gatesim (test ``reset_both``, as on
  r23), slack (-31.64 ps on 97 endpoints, TNS -1565 ps) and IR drop (VSS 2.62% at SS), each on a row of the pending list.

The figures of both runs are in ``r24-grades.rst`` (generated) and ``signoff.csv``, the worst paths of each mode in
``r24-paths/`` and ``r24-paths-fast/``, and the clock check's reports in ``r24-clock/``.

Own checks
----------

Every check passed and each ``-fault`` run failed on its bad input, except the clock check, which failed (below).

.. list-table::
   :header-rows: 1

   * - Check
     - Result on r24
   * - ``check-floorplan``, ``check-cells``
     - pass; utilization at the floorplan 54.1%, open on the pending list; SLVT share 4.58% against 28%; spare cells
       0.99% of the placed standard cells
   * - ``check-pins``
     - pass, 1,968 pin shapes and the die size equal release 1.1's
   * - ``clock-check``
     - FAIL: ``clk_core`` 385.0 ps at SS in func and capture against 350 ps; skew 67.6 ps; ``clk_mem`` 286.5 ps
   * - ``scan-en-check``
     - pass: 840.1 ps on ``clk_core`` (14,448 SE pins) against 1,818 ps, 808.9 ps on ``clk_mem`` (2,160) against 2,500 ps
   * - ``scan-sim``
     - pass, sixteen chains, 1,996 shift cycles with the checks
   * - ``pulse-sim``, ``reset-sim``
     - pass
   * - ``rtl-sim``
     - pass, 0 mismatches in 17,057 ``clk_core`` cycles (11,044 requests, both resets alone once); the fault run gives 732
       mismatches
   * - ``handoff``
     - pass, views of ``pfc`` checked against each other

Clock insertion
---------------

The clock check fails by 35.0 ps, where r23 failed by 8.8 ps although r24's tree balanced 7.6 ps earlier. The latest path at
SS, with the derates:

.. list-table::
   :header-rows: 1

   * - Pin
     - Arrival (ps)
     - Slew (ps)
   * - ``core_trunk_driver/Y``
     - 89.0
     - 16.6
   * - ``core_trunk_repeater_logic/A``
     - 139.0
     - 150.9
   * - ``core_trunk_repeater_logic/Y``
     - 182.2
     - 31.0
   * - ``core_trunk_logic_east/Y``
     - 259.1
     - 37.6

On r23 the logic repeater's output came at 147.8 ps, so 34.4 ps of the miss lie on the one net from the trunk driver to the
logic repeater. Its extracted wire has 3.0 kOhm to the repeater and an Elmore delay of 37.6 ps. The driver sits at x =
9.8 um and the repeater at 142.8 um, both on the trunk's row, but the net leaves that row on M7 at x = 32.8 um, runs
about 40 um north through M6 and M7 jogs to y = 90 um, and comes back down at x = 84.4 um, with 17 M6 to M7 vias where a
straight run needs a few. The guide that global route wrote for the net already takes this detour. Between x = 36 and 88
um, M6 at the trunk's rows (y = 49.2 to 54.0 um) carries 42 signal wires, so the router found no room for the trunk's
double-width rule there. A change of the clock ECO stage cannot move that wire: the trunk needs its corridor on M6 kept
free before signals are routed, which means a new layout from global route on. It was not run in this round. (The
coordinates in this paragraph were first given at a quarter of their size, read in the wrong database unit; they are
corrected here from the same placement, rebuilt for run r25.)

Tree trials
-----------

Each trial ran the tree stage's first session (``flow/cts.tcl``, four threads) on a copy of a placed database and was
stopped after its first round of tap balancing; the figure is the latest sink of each core tap on the stage's placement
estimate at SS (round 1), and the table gives the latest of all taps and the taps that set it. r23's placement balanced at
345.3 ps in its own run, r24's at 337.7 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - Change
     - Latest tap (ps)
     - Note
   * - t1
     - r23
     - ``CLOCK_BRANCH_LOAD_FF`` 60 to 40 (branches cut in four)
     - 348.4 (5n)
     - the copies load the long branch wire
   * - t2
     - r23
     - ``CLOCK_TAP_LOAD_FF`` 40 to 30
     - 344.0 (5s, 6n)
     - 59 tap copies against 29
   * - t3
     - r23
     - each branch copy moved north or south to its part's centre
     - 353.8 (6s)
     - the longer feed wire costs more than the branch nets save
   * - t4
     - r23
     - ``CLOCK_LEAF_GATES`` 12 to 8
     - 345.3 (5n)
     - no change at the latest tap
   * - t5
     - r23
     - ``CLOCK_GATE_FANOUT`` 12 to 8
     - 339.2 (6n)
     - 5n 345.3 to 334.0
   * - t8
     - r24
     - a repeater half way between the logic repeater and the east branch
     - 350.7 (5s, 5n)
     - the west taps 8 ps earlier, the east 13 ps later
   * - t10
     - r24
     - a register side's delay pad taken out where it makes the side later than its gate side
     - 337.7 (5n)
     - one pad taken out (4n); the west taps later, since the pad had isolated its tap buffers
   * - t11
     - r24
     - ``CLOCK_GATE_FANOUT`` 12 to 8
     - 340.8 (6n)
     - 5n and 5s 3 to 4 ps earlier
   * - t12
     - r24
     - ``CLOCK_GATE_FANOUT`` 8, ``CLOCK_LEAF_GATES`` 8
     - 335.8 (5n)
     -
   * - t13
     - r24
     - as t12, with BUFx16f leaves
     - 338.7 (5n)
     -
   * - t14
     - r24
     - as t12, with ICGx5 clock gates
     - 336.5 (5n)
     -
   * - t15
     - r24
     - four taps a logic column (``CLOCK_LOGIC_ROWS`` 4)
     - 340.6 (6r3)
     -
   * - t16
     - r24
     - as t14, with a leaf diameter of 15 um
     - 345.1 (5n)
     -

No trial took the latest tap more than 2 ps below its placement's own run, and several single settings moved the latest
tap by 5 to 8 ps either way on the same placement, so the spread comes from where the leaves and gates fall rather than
from one setting. On r24's tree the latest sinks hang below the gate sides of taps 5n and 5s: tap output at about 270 ps,
a leaf buffer with 8 to 12 gates (26 to 29 ps), then a clock gate with 12 registers (30 to 34 ps). The trunk up to the
east branch takes about 135 ps over 266 um in two segments, whose wires arrive with 70 to 110 ps of slew at SS; t8 shows
that a third segment costs more than it saves. r24 was built with the stage as it was.

What was not run
----------------

No layout from global route on with the trunk's corridor kept free, and no new grid at the tag RAMs for the 1.1 GHz grade's
VSS drop. ``make signoff`` as one command was not run on r24: its steps ran as described under Sign-off, and the flow was
not rebuilt from a clean checkout.
