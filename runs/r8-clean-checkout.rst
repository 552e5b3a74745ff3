r8: make signoff from a clean checkout
======================================

``make signoff NUM_THREADS=12`` in a fresh clone of commit de36131, with ``build/`` linked to an empty cache folder. The RTL is
the frozen d331103. The run was stopped three times in its clock tree stage, each time for a fault that the stage itself
showed (see ``r7-tree-trials.rst``); each fix was committed, pulled into the clone, and ``make signoff`` started again, which
restarted from the clock tree stage because its inputs had changed. The last start was at commit e90de4d, and the ECO stage
ran with commit 7629d88's ``flow/eco.tcl``.

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement, scan stitching included
     - 5 minutes
     - 62,948 cells synthesized; 13,875 flops in 16 chains
   * - clock tree, built (session 1)
     - 7 minutes
     - 58 delay buffers; chains reordered: 9,651 steps between clock leaves before, 3,478 after
   * - clock tree, repaired (session 2)
     - 28 minutes
     - 531 setup endpoints repaired; 3,308 hold buffers; 23,296 um2, 56%
   * - global route and repair
     - 7 minutes
     - no overflow, 827 mm
   * - detailed route
     - 63 minutes
     - 42 markers left after 64 passes, all RECTONLY on M5 on five clock trunk nets; 692 mm
   * - ECO
     - stopped
     - segmentation fault in its detailed route (see below)

Timing
------

At the end of the tree stage, on placement parasitics::

    Corner ss: worst setup slack -5.8 ps, worst hold slack 16.0 ps
    Corner ff: worst setup slack 265.8 ps, worst hold slack 5.8 ps

At global route, SS alone, on the global route's parasitics: WNS -20.9 ps, TNS -55 ps, hold +11.8 ps.

On the extracted detailed route, at SS and FF, before the ECO stage's repairs::

    worst slack max -59.90
    worst slack min -53.58
    tns max -1533.95

The ECO stage's hold repair on those wires found 573 endpoints and left none (worst +5.0 ps), and its setup repair took on
119 endpoints. Its detailed route of the 4,959 touched nets (the repaired cells' nets and the nine trunk nets, whose rule it
narrowed to the layers' own widths) then stopped::

    [INFO DRT-0195] Start 0th optimization iteration.
    Segmentation fault

So the ECO stage wrote no database, and ``make signoff`` stopped there.

After the stop
--------------

The finishing stage (``flow/finish.tcl`` and ``scripts/stream_gds.py``) was run by hand on the detailed-route database, so that
the routed layout could be streamed and judged; it carries the 42 trunk markers and the routed wires' timing above, without
the ECO's repairs. The ECO stage was started again on four threads: it crashed the same way at the same point, after::

    Error: checkConnectivity break, net p0_rsp_rdata[37]

Sign-off and own checks on that GDS
-----------------------------------

``signoff run signoff/pfc.toml -j 8`` and the own checks (``make -o build/pfc/final/pfc.gds`` with each target) ran side by
side. At the stop the sign-off run had passed design, bench, coverage, mutants, size, equiv, structure, crossings, placement,
macros, grid, lvs, corners, parasitics, power, gatesim (24 of 24) and rtl, found antenna not applicable, and failed slack,
electrical, ir (7.8% VDD, 7.7% VSS) and drc (17 markers on the trunks' double width). The remaining checks had not ended.
scan-sim (all 16 chains in leaf order, 3,056 shift cycles), pulse-sim, reset-sim and check-cells passed, and their fault runs
failed as they must; clock-check failed on the clock figures in ``r8-clock/``.
