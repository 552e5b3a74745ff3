Clock tree trials before r14
============================

Release 1.0 (r13) reaches 361.9 ps of ``clk_core`` insertion at SS against the specification's 350 ps. Each trial below
ran the clock tree stage's first session (``flow/cts.tcl``) by hand on r13's placed database, with four threads and a copy
of the flow taken when the trial started, and read the tree with the project's clock check in ``func`` mode at SS and TT,
with the flow's placement estimates except that clock wires were estimated at M6, as in ``r12-tree-trials.rst``. Stage
figures come from OpenSTA on the same estimate with the SDC's derates, each stage a cell with the wire after it.

Read this way, r13's own tree (trial t20) gives 354.2 ps at SS (skew 55.8 ps) at the same latest register as r13's
routed, extracted and repaired layout, which gives 361.9 ps: the estimate reads 7.7 ps low.

What was tried
--------------

.. list-table::
   :header-rows: 1
   :widths: 7 55 11 9 18

   * - Trial
     - Tree
     - Insertion SS (ps)
     - Skew (ps)
     - Note
   * - t20
     - r13's tree
     - 354.2
     - 55.8
     - TT 282.0 ps
   * - t21
     - both tap sides side by side on the tap input; balancing on each tap's latest sink; tap sides and branches cut at
       40 fF into buffers side by side; register leaves of 16 within 20 um
     - 369.1
     - 46.3
     - six branch parts on the first repeater's wire: second repeater's input 192.2 ps (t20: 174.8), 108.5 ps of slew;
       the east bank taps became the target and three delay buffers (64 ps) fell on the latest logic register
   * - t22
     - t21 with a register side that fits one leaf hung behind its gate side; branches cut at 80 fF
     - 346.5
     - 58.3
     - latest is a bank tap's lone ungated register, three buffers below its tap input; east bank tap inputs 9 ps later than
       t20's with two branch parts on the first repeater's wire
   * - t23
     - t22 with branches not cut and four taps per logic column
     - 360.6
     - 41.2
     - tap 3r1 had no sinks and was removed; eight taps on the ``logic_east`` branch
   * - t24
     - t22 with the small register side's buffer driving its registers; branches not cut
     - 352.4
     - 41.3
     - ``logic_east`` drives 15 pins (80 fF): 60 ps with its wire, 73 ps of slew at the taps
   * - t25
     - t24 with tap sides cut at 30 fF
     - 373.9
     - 82.6
     - 62 more tap buffers load the branches
   * - t26
     - t24 with tap sides cut at 60 fF
     - 368.9
     - 55.0
     - a west bank tap padded eight times ends 15 ps past its target
   * - t27
     - t24 with gate leaves of 8 clock gates
     - 352.2
     - 41.4
     - the extra leaves load the taps and branches; no gain
   * - t28
     - t24 with at most 8 registers a clock gate
     - 355.5
     - 43.8
     -
   * - t29
     - t27 and t28 together
     - 352.2
     - 40.2
     -
   * - t30
     - t24 with the logic branches on a repeater of their own beside the first one; branches cut at 60 fF
     - 346.6
     - 54.6
     - latest before any delay buffer 340.1 ps; delay buffers at three quarters of a buffer end up to 8 ps late
   * - t31
     - t30 with delay buffers only where a whole buffer is early
     - 343.7
     - 51.7
     - TT 277.9 ps; a west bank tap's last delay buffer found no free site near its spot in the one row searched and
       was legalized 38 um away; in the round that placed it every tap read 3.2 ps later
   * - t32
     - t31 with the tap buffers driving the clock gates, no gate leaves
     - 384.0
     - 100.4
     - 162 more tap buffers; the east bank taps' trunk segment drives 16 pins
   * - t33
     - t31 with tree cells on the nearest free site in any row and delay buffers FIRM
     - 342.8
     - 56.7
     - TT 278.2 ps (skew 50.7 ps); ``clk_mem`` 291.0 ps

After r14's detailed route, one more trial followed (t34): r14's tree with each tap side's buffers moved to the centres
of their parts, since r14's latest register hung from a tap copy that drove leaves 5 to 20 um east of it. On the estimate
it read 357.2 ps (skew 77.6 ps): tap 5n's latest rose from 341.1 to 354.3 ps, since the branch wires must now reach the
moved buffers. It was not routed and is not in the flow.

What was found
--------------

The tree stage's silent stop with four taps per column had two causes. A fourth row of taps leaves tap 3r1 nearest to no
sink, and the balancing then formatted an empty arrival. r13's script stopped there with ``expected floating-point number
but got ""``, but OpenROAD writes a Tcl error to its standard output and not to its log, and the stage sent its output to
``/dev/null`` and showed the end of the log. Every OpenROAD session of the flow now keeps its standard output beside its
log (``NAME.out``) and a failing stage shows the end of it; a tap without sinks is removed with a message in the log. Judged
with those fixed (t23), four taps per column reads 360.6 ps, since the ``logic_east`` branch then drives eight taps.

A second fault was found the same way: OpenROAD reads its script as it runs it, so a trial whose script was edited while
it ran stopped with ``invalid command name "}"``. Trials now run a copy of the flow.

Each load that is cut from a branch or a tap costs the wire that drives it a pin and a stub, and every tap beyond that
wire pays for it. The east bank taps, at the end of the trunk, are 232 ps from the pin at their tap input, so every
design here is held near 335 ps by them, and the logic taps reach it only when their branch parts sit on a repeater of
their own (t30).

What was kept
-------------

t33 went into run r14. Its latest register, ``u_pipeline/g_port[4].u_port/head_sum[11]_reg`` under tap 5n, sees the controller
67.6 ps, the trunk driver 52.7 ps, the logic repeater 61.7 ps, a ``logic_east`` branch part 52.0 ps, the tap buffer 47.0 ps,
a leaf of 8 clock gates 29.2 ps and an ICGx4 with 12 registers 32.6 ps. The east bank tap 8 reaches 335.6 ps through the
driver, both repeaters (56.7 and 55.3 ps), the tap buffer (49.8 ps), a leaf (28.7 ps) and a gate (24.8 ps). With r13's
difference between estimate and routed figure, r14 would reach about 350 ps.

Routed (r14, ``r14-routed.rst``), the same tree gives 352.7 ps at SS after detailed route and extraction, at a register under
tap 5m that the estimate put at 334.4 ps: the estimate read 9.9 ps low on the tree's latest sink (r13's tree: 7.7 ps) and
18.3 ps low on that register. The trunk routed 4 to 12 ps faster than estimated and the east bank taps reached only 323.9
ps, while the branch and tap nets of taps 5m and 5n routed 21 ps slower.

Not checked in these trials: FF arrivals, and shift and capture modes.
