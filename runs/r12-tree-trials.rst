Clock tree trials before r12
============================

r10 missed the specification's 350 ps insertion for ``clk_core`` by 165 ps (515.1 ps at SS), and its clock pins saw up to
71.4 ps of slew at TT against the 60 ps that sign-off allows. Its budget was about 74 ps in the controller, 214 ps in the trunk
(OR gate to tap input, about 520 um of wire through four buffers, because the tree was balanced at the centre and its pair
buffers sat in the row band above the banks) and about 190 ps below each tap (three buffer levels from the tree builder and an
ICGx2 LVT gate at about 66 ps). The plan's section Insertion delay derives the floor from r10's own figures.

Each trial below ran the clock tree stage's first session (``flow/cts.tcl``) by hand on one placed database of the current
netlist, with four threads, and read the tree with the project's clock check in ``func`` mode at SS with the flow's placement
estimates, except that clock wires were estimated at M6 rather than the flow's M5. Read this way, r10's own tree gives
518.4 ps, against 515.1 ps routed and extracted, so the figures below compare directly with sign-off's.

What was tried
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 52 12 10 18

   * - Trial
     - Tree
     - Insertion SS (ps)
     - Skew (ps)
     - Note
   * - r10
     - centre-balanced binary trunk, tree builder's leaves, ICGx2 LVT
     - 518.4
     - 68.9
     - TT 415.1 ps
   * - t5
     - trunk east along the middle row (driver, two repeaters, taps on the segment that passes them), own leaf level with a
       group level where a tap has more than 24 leaves, ICGx4 SLVT, macro buffers beside the pins
     - 409.2
     - 72.0
     - group buffers with 17 loads took 34 ps and left 63 ps of slew
   * - t6
     - north and south taps in the four logic columns
     - 424.7
     - 82.3
     - twelve tap pins and their stubs on the last segment
   * - t8
     - register-side tap buffer driven by the gate-side one; leaves of at most 12 gates or 32 registers
     - 397.9
     - 66.4
     - the latest sinks are now in the large logic taps
   * - t10
     - express trunk: logic taps through branch buffers, not on the trunk
     - 385.4
     - 77.9
     - farthest bank taps 384 -> 327 ps (mean)
   * - t11
     - logic columns 5 and 6 back on the last segment; gate copies within 30 um
     - 373.6
     - 83.4
     - clock tree stage's repair: 2,315 hold buffers, setup +1.3 ps
   * - t12
     - three taps per logic column, no group level left
     - 359.1
     - 53.2
     -
   * - t13
     - tap delay buffers only where a tap is three quarters of a buffer early
     - 358.5
     - 55.6
     -
   * - t15
     - branch buffer for columns 5 and 6 beside the second repeater; repeater in the ``clk_mem`` trunk
     - 358.8
     - 57.6
     - farthest trunk input 98.9 -> 75.1 ps of slew; ``clk_mem`` split 138.5 -> 57.9 ps. Repair: 2,167 hold buffers,
       setup +2.8 ps, hold +3.9 ps at FF
   * - t16
     - t15 with each macro buffer on its tap's input, a tap stage early
     - 394.6
     - 98.7
     - repair: 773 hold buffers, but skew 108.0 ps after repair
   * - t17
     - t16 with the macro buffers beside the tap
     - 374.8
     - 100.9
     - macro clock pins at 155 ps of slew (SS), 150 ps (TT)

The trials t1 to t4 were read with the flow's M5 clock estimate and left out of the table. They found two faults in the
script that the later trials carry fixed: delay buffers on a tap were measured against estimates that were not redone after
each insertion, so the balancing chased itself up by 50 ps, and macro buffers over a bank were legalized onto the row band
above the banks, 86 um from the pin. A register side that was padded after its tap buffer put all its leaves on one LVT
buffer (53 fF, 39 ps); the delay buffers now go in front of the tap buffer.

What was kept
-------------

t15 went into r12. Its farthest tap now follows the plan's budget except for the trunk: on the path to the east bank taps
the controller takes 56 ps, the trunk about 190 ps (against 160), the tap, leaf and gate about 80 ps (against 107), and the
delay buffers bring the other taps to within 10 to 20 ps of it. The trunk's extra 30 ps is the load of the taps and branch
buffers on its segments and their slew.

The macro trials answer the question left open by r7. A macro clocked a tap stage ahead of its writers cuts hold repair by
two thirds, since the SRAM views' flat 50 ps hold is the largest single hold need in the block, but the macros then set the
domain's earliest arrival and the skew exceeds 80 ps. ICGx4 SLVT gates did not raise the hold count here. With the kit's
hold buffers allowed in both cases, r10's tree took 4,830 hold buffers at the clock tree stage and t15's 2,167, since the
registers of a gate's copy lie within 30 um and the gated registers stay level with the ungated ones of their tap.

Routed
------

Three trees were taken through global and detailed route and read with the clock check on the detailed route's own
extraction (the ECO stage's first, in ``func`` mode at SS), before any ECO repair:

.. list-table::
   :header-rows: 1
   :widths: 14 46 12 10 18

   * - Tree
     - Design
     - Insertion SS (ps)
     - Skew (ps)
     - Latest sink
   * - r10
     - centre-balanced binary trunk, tree builder's leaves (sign-off's figure, after the ECO)
     - 515.1
     - 71.1
     - ``t3_tag_equal_reg[3]``
   * - t15 (r12)
     - express trunk, three taps per logic column, register-side tap buffer driven by the gate-side one
     - 369.9 (t15), 364.2 (r12)
     - 67.3, 69.6
     - ungated registers of taps 4m and 4n
   * - t18
     - t15 with both tap buffers on the tap's input, the register side padded to its gates, and the taps balanced on
       their later side
     - 361.7
     - 51.5
     - ``t3_tag_equal_reg[3]`` under tap 5n

On r12 the latest path is, at SS with the derate: controller to the OR gate 67 ps, trunk driver 26 ps, first repeater 53 ps,
``logic_west`` branch 41 ps, a tap delay buffer with its wire 44 ps, the gate-side tap buffer 34 ps (18 loads, 71 fF), the
register-side tap buffer 41 ps (16 loads, 60 fF), and a leaf buffer with 27 registers 52 ps, of which most is the leaf
net's wire on M2 and M3. On t18 the latest path runs through the ``logic_east`` branch (67 ps, 10 loads), the tap buffer
(58 ps, 19 loads, 72 fF), a leaf buffer (47 ps) and an ICGx4 (30 ps). Both spend about 40 ps more than the plan's budget
below the trunk, in tap nets of 60 to 72 fF that span a third of a logic column and in leaf nets on the lower metals, so the
next tree would give each logic third two tap buffers and cap a register leaf at about 16 registers within 20 um. The
trunk runs near its budget of 0.40 ps/um: on t18, 150 ps from the OR gate to the output of the ``logic_east`` branch, about
270 um of trunk and three buffers away.

Not checked in these trials: TT and FF arrivals on the estimates, and shift and capture modes.
