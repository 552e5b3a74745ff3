Clock tree trials t35 to t38, and runs r17 and r18
==================================================

r14's tree (the fourth design) reached 352.7 ps of ``clk_core`` insertion at SS after detailed route, held by the gate sides
of taps 5m and 5n, whose branch and tap wires ran out and back (``r14-routed.rst``). The trials below change where tree
buffers stand. Each ran the tree stage's first session (``flow/cts.tcl``) by hand on r13's placed database (the same, byte
for byte, as r14's and r18's), with four threads and a copy of the flow, and was read with the project's clock check in
``func`` mode with clock wires estimated at M6, as in ``r14-tree-trials.rst``. Trials marked routed then went through the
tree's repair, global and detailed route with the flow's scripts on six or seven threads, and were read again on the
detailed route with its extracted SPEF. t38 and t39 change the tap levelling's threshold through a setting that only the
trials' copy of the flow reads; the flow has no such setting.

.. list-table::
   :header-rows: 1
   :widths: 7 45 12 12 24

   * - Trial
     - Tree
     - SS estimate (ps), skew
     - SS routed (ps), skew
     - Note
   * - t35
     - r14's tree with every tap side, branch and repeater buffer moved to the point of its loads' bounding box nearest to
       the buffer that drives it
     - 359.5, 68.9
     - not routed
     - the bank taps moved off the trunk's line: 131.2 ps of slew at the east repeater's input, latest at an east bank
       register
   * - t36
     - t35 for the logic taps and logic branches only
     - 343.6, 66.3
     - 369.1, 95.4
     - each tap part now drives its leaves from one edge of their box: at the latest register the tap net took 27.4 ps of
       wire with 88.8 ps of slew at the leaf (r14: 17.2 ps); skew over the 80 ps limit
   * - t37
     - r14's tree with only the logic branches moved: their buffers stand where the logic repeater's wire first reaches
       their taps' box; tap buffers stay at their taps
     - 335.5, 66.7
     - stopped in global route
     - tap 5m, no longer late, took a tap delay buffer, and its register side a second one; see r18
   * - t38
     - t37 with no tap delay buffers (register sides still padded)
     - 334.4, 150.1
     - not routed
     - the west bank taps, on the trunk driver's wire, end 150 ps early (earliest: ``bank[1]``'s RAM clock pin), so
       tap levelling cannot simply go; its routed check was stopped
   * - t39
     - t37 with tap delay buffers only where a tap is 30 ps or more early (register sides as before)
     - 335.4, 62.8
     - 471.9, 193.5
     - global route -17.0 ps of setup (r14: -13.4); the detailed route left the east repeater's net to taps 7 and 8 at
       48.8 fF and 5,455 ohm in the extraction (r19: 16.9 fF, 2,010 ohm), 312 ps of slew at tap 8's input; why that
       trunk net took such a route was not looked into

t37's latest register on the estimate (each stage a cell and the wire after it) sees the controller 67.6 ps, the trunk
driver 52.6 ps, the logic repeater 55.5 ps, a ``logic_east`` branch part 36.8 ps, a tap delay buffer 25.0 ps, the tap buffer
34.7 ps, a leaf of 11 clock gates 31.1 ps and the gate 32.2 ps (335.5 ps). The branch part now reaches its taps without
running past them: the logic repeater's stage is 6.2 ps shorter than t33's and the branch stage 15.2 ps shorter. The domain's latest is then set by the east bank taps (335.4 ps at
tap 8), and tap 5m was padded up to them.

Run r17 was a ``make signoff`` from a clean clone of 27ddb8c (the fourth design with the ECO stage of ``r16-eco-route.rst``),
stopped by hand in its tree stage when t37's estimate came in, so that a clean checkout could take t37's tree instead.

Run r18
-------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of ba40933 (t37's tree in the flow). Its placed
database is the same as r13's and its tree stage's database the same as t37's, both byte for byte. The tree's repair put in
728 hold buffers and left +4.2 ps of setup at SS and -3.3 ps of hold at FF. The global route stage then read -79.4 ps of setup
over 734 endpoints (r14: -13.4 ps), and its repair stopped in the incremental global route::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (76, 8) usage=65535 limit=3300
    Error: groute.tcl, 28 GRT-0228

t37's own routed check stopped the same way. Nothing after global route ran. The global route itself had no overflow (25.16%
usage, 810,889 um, the same as r14's within 0.01%). On t37's repaired database, read by hand with the flow's repair-mode
constraints after a global route and before the stage's slew repair, the worst setup path runs from ``u_frame_store/bank[0].u_channel/t5_half_reg`` to
``p0_rsp_rdata[0]_reg`` (-191.5 ps): the launching register hangs below tap 5m's tap delay buffer and its register side's
delay buffer (49 ps together), and the capturing one below tap 3n, 38 ps earlier. So t37 shortens the latest path, but the delay buffers that level tap 5m to the east bank
taps move 38 ps of skew onto data paths between the logic taps, and the repair that followed tripped the router's fault. The
GRT-0228 fault itself (an edge usage of 65535, a count below zero) was not reproduced apart from this repair and was not
looked into further.

The flow went back to the fourth design's branch spots (b03095a, which builds the same files as 27ddb8c).
