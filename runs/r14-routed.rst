r14: the fourth clock tree design, routed
=========================================

``make final NUM_THREADS=8`` in a fresh clone of commit d9b6688, with ``build/`` linked to an empty cache folder, pulled to
c22a700 before the clock tree stage started; the commit between them changes only the tree stage's site search, so the
stages before the tree have the same inputs at both. The RTL is the frozen d331103. The placed database is the same, byte
for byte, as r13's. The tree is the fourth design of the plan's section Insertion delay, trial t33 of
``r14-tree-trials.rst``; it is kept on the branch ``clock-tree-4`` and is not the flow's tree (see Outcome).

Synthesis to detailed route took 49 minutes. The ECO stage stopped in its first pass, so there is no final database, GDS
or sign-off run for r14, and none of the project's own checks ran on it except the clock check below.

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r14
   * - Leaf buffers
     - 312
     - 468 (register leaves of 16 within 20 um)
   * - Tap and branch buffers added by load
     - none (no limit)
     - 30 and 2
   * - Register sides behind their gate side
     - every tap
     - 7 taps with at most 16 ungated registers
   * - Delay buffers
     - 26
     - 43
   * - Hold buffers inserted by the tree stage's repair
     - 422
     - 1,157
   * - Worst setup and hold after that repair, SS / FF
     - +1.8 ps / -1.9 ps
     - +2.5 ps / -3.3 ps

The hold report by class (``make hold-report`` on the tree stage's database, flow mode at FF) counts 3,691 hold buffers
where r13's counts 3,575: 1,378 on macro inputs (1,319), 1,211 on memory port inputs (1,179), 833 on scan steps between
leaves (812), 137 on AXI inputs (138), 72 on ``scan_in`` (72), 52 between registers (47) and 8 on crossings (8).

Global route left -13.40 ps of setup at SS (r13: -12.66 ps) and the detailed route ended with no violation.

Clock tree, routed
------------------

The project's clock check on the detailed route with its extracted SPEF (``r14-clock/``), before any ECO change; r13's
figures are from its final database:

.. list-table::
   :header-rows: 1

   * - Domain, corner
     - r13 latest (ps)
     - r14 earliest (ps)
     - r14 latest (ps)
     - r14 skew (ps)
   * - ``clk_core``, SS
     - 361.9
     - 277.0
     - 352.7
     - 75.7
   * - ``clk_core``, TT
     - 293.1
     - 220.8
     - 290.7
     - 69.9
   * - ``clk_core``, FF
     - 258.0
     - 191.5
     - 259.9
     - 68.4
   * - ``clk_mem``, SS
     - 298.8
     - 254.1
     - 286.8
     - 32.8
   * - ``clk_mem``, TT
     - 237.4
     - 201.3
     - 228.5
     - 27.3
   * - ``clk_mem``, FF
     - 205.7
     - 172.9
     - 198.0
     - 25.2

Func and capture give the same figures. ``clk_core`` misses 350 ps at SS by 2.7 ps, and its skew grew from 64.5 to 75.7 ps,
within the 80 ps limit but above the 60 ps aimed at. The slowest clock-tree pin is the input of a ``logic_east`` branch part,
74.1 ps at SS and 72.5 ps at TT (r13: 85.0 and 80.9 ps); sign-off's clock-pin slew was not measured.

The latest register, ``u_pipeline/g_port[0].u_port/quarter_present[425]_reg`` under a part of tap 5m's gate side, by
stage (OpenSTA on the same database and SPEF, with the SDC's derates, each stage a cell and the wire after it), beside r13's
latest register on its final database:

.. list-table::
   :header-rows: 1

   * - Stage
     - r13 (ps)
     - r14 (ps)
   * - Controller, to the trunk driver's input
     - 67.7
     - 67.5
   * - Trunk: driver
     - 45.5
     - 48.3
   * - Trunk: first repeater (r13), logic repeater (r14)
     - 43.2
     - 58.2
   * - Branch
     - 49.7
     - 58.2
   * - Delay buffer
     - 27.2
     - 0
   * - Tap buffers
     - 98.3 (gate side 38.0, register side 60.3)
     - 54.2
   * - Leaf buffer
     - 30.3 (18 registers)
     - 35.4 (11 clock gates)
   * - Clock gate
     - 
     - 30.9 (8 registers)
   * - Total
     - 361.9
     - 352.7

Per tap, only the gate sides of taps 5m and 5n end above 340 ps (352.7, 347.0 and 346.3 ps); the east bank taps end at 322.0
and 323.9 ps and the west ones at 334.6 and 330.1 ps. The part of tap 5m's gate side sits at the tap, west of the leaves it
drives, and its branch part reaches it from 22 um east, so the routed branch wire takes 21.9 ps and the tap wire 17.2 ps,
with 73 and 60 ps of slew at their ends, against 8.8 and 7.1 ps on the placement estimate. The trunk routed faster than
estimated (the logic repeater's input at 115.8 ps against 120.3 ps).

ECO stage
---------

The tool's own lines, first at c22a700::

    ECO pass 0: setup -39.30 ps, TNS -231.92 ps, hold -8.35 ps, slew 88, cap 0, cells -, nets -, router -
    [ERROR DRT-1231] Pin u_frame_store\/bank\[0\].u_channel\/t5_wdata\[11\]_reg/SI does not have access point
    Error: eco.tcl, 184 DRT-1231

r13's ECO passes began at -35.29 ps of setup and -48.45 ps of hold. Pass 1's repairs and legalization left a scan flop at
295.8, 80.2 um whose SI pin the router found no access point for, and the incremental detailed route stopped. The flop is in
logic column 6, with no tree cell within 3 um.

The ECO stage was then given a recovery (commit cccd626): on that error alone, the named cell moves to the nearest free
site and its nets are routed again. On the same database::

    ECO: u_frame_store\/bank\[0\].u_channel\/t5_wdata\[11\]_reg had a pin without access point; moved to (294.678, 79.920) and routed again
    ECO pass 1: setup -41.24 ps, TNS -41.99 ps, hold 8.08 ps, slew 3, cap 0, cells 1106, nets 657, router 56
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_104185_/Y' and net '_055921_' at grid (268755, 52725): found route to 1 pins, expected 2
    Error: eco.tcl, 274 RSZ-0074

The second detailed route began with 21,493 violations where the first had begun with 2,022, ended with 56 markers, and the
second pass's design repair then stopped on a net whose global route reached one of its two pins. The recovery does not
work and is not in the flow.

Outcome
-------

The flow's tree stays release 1.0's, the tree of the released layout, and the ECO stage is r13's. The same pin access
fault later stopped the ECO stage with release 1.0's tree as well (r15, ``r15-flow-check.rst``), so it is a fault of the
ECO stage and not of this tree. The fourth design is kept on
the branch ``clock-tree-4`` (commit c22a700, with the ECO recovery at cccd626). Its routed insertion, 352.7 ps, is the best
figure of the four designs, but it is not a signed-off layout: the ECO stage, sign-off, the hand-off views and the
project's other checks did not run on it, and release 1.0 stays the release.

Not run on r14: setup and hold after the ECO stage in any mode, IR drop, power, DRC, LVS, the RTL co-simulation, and the
scan, pulse and reset simulations.
