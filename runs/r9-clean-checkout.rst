r9: make signoff from a clean checkout, to the end
==================================================

``make signoff NUM_THREADS=10 SIGNOFF_FLAGS=--record`` in a fresh clone of commit ea73751, with ``build/`` linked to an empty
cache folder, started once and not touched. The RTL is the frozen d331103. Beside r8's flow it has the ECO stage that routes
every net again from its guides, the trunk rule at the layers' own width, buffers on the clock pins, a tie cell per load, the
denser power grid and the shift false paths of commit ea6b954 (``r9-trials.rst`` has the trials that chose them). It went
from synthesis through the ECO stage, GDS, the whole ``signoff`` run and the project's own checks without a stop, in 2 hours
45 minutes, and ended with exit status 2 on the failures below.

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement, scan stitching included
     - 7 minutes
     - 62,934 cells synthesized (sign-off's count); 13,875 scan flops in 16 chains
   * - clock tree, built and repaired
     - 22 minutes
     - chains reordered, 9,746 steps between clock leaves before, 3,447 after; 1,080 setup endpoints repaired; 2,743 hold
       buffers; 23,232 um2, 56%
   * - global route and repair
     - 7 minutes
     - no overflow, 827 mm; WNS -28.0 ps, hold +15.6 ps at SS
   * - detailed route
     - 22 minutes
     - no marker after the fourth pass; 691 mm
   * - ECO
     - 27 minutes
     - on the extracted wires WNS -9.8 ps, hold -6.6 ps; 643 hold buffers, 17 cells resized, pins swapped on 2; 3,969
       nets touched, every signal net routed again from its guides in 19 minutes, no marker
   * - filler, DEF, SPEF, netlist, GDS
     - 3 minutes
     -
   * - ``signoff`` run
     - 49 minutes
     - SIGNOFF FAIL (below)

The detailed route took 22 minutes against r8's 63: r8's router spent its last sixty passes on the RECTONLY markers of the
double-width trunks, which the trunk rule at the layers' width removed.

Sign-off
--------

``signoff`` passed lock, design, bench, coverage, mutants, gatesim (24 of 24), size, equiv, structure, crossings, placement,
macros, grid, routing, power, lvs, corners, parasitics, sdc, exceptions and goals; antenna, frozen, rebuilt, levels and faults
were not applicable, and record wrote 24 figures to ``runs/signoff.csv``. Against r8, DRC has no marker in a judged rule (97 of
484 windows), hold passes in every mode and corner (worst +4.1 ps at FF), and the clock pins have their buffers. It failed::

    fail setup/func/SS: -0.007197 ns (at least 0), p7_req_addr[8] to u_pipeline/g_port[7].u_port/head_sum_reg[3]/D; 3 of 30572 endpoints miss
    fail setup/shift/SS: -5.7e-05 ns (at least 0), u_pipeline/u_arbiter/eligible_reg[2]/QN to u_pipeline/a_wdata_reg[35]/D; 1 of 30576 endpoints miss
    fail slew/func/TT: 90.702 ps (at most 60), u_pipeline/base_page_reg[245]/CLK; 145 of 13899 pins over
    fail slew/func/SS: 108 pins over; worst _070765_/A 0.385 ns (at most 0.32), _070762_/A 0.385 ns (at most 0.32)
    fail drop/VSS: 2.7689 % (at most 2.5), 19.4 mV at u_pipeline/u_tag_pipe/g_way[0].u_ram/u_ram (213.316, 60.192)
    fail crossings/shift: scan_clk to clk_core_pll: no bound on the paths to u_frame_store/bank[0].u_channel/fill_slot_data_reg[35]/SI, ...
    fail outputs: 8 of 772 outputs differ from the RTL: p0_req_ready, p1_req_ready, p2_req_ready, p3_req_ready, p4_req_ready and 3 more

with capture as func, and three pending rows that no longer had a miss (port buffers, hold, DRC). VDD drop passed at 2.45%.

- The shift-mode crossing miss comes from the false paths of ea6b954: sign-off wants every crossing bounded. Commit d9256cc
  bounds the chain heads and ends to one scan period in every mode instead; with it a ``constrained`` and ``slack`` run on
  r8's layout passes ``constrained`` and reads the same shift slack. It has not run on r9's layout.
- The 108 slew misses are on the extracted wires; 57 are on one buffer's net of 111 loads. The ECO stage now runs
  ``repair_design`` first (d9256cc), not yet run.
- The RTL comparison found no partner for 7,684 registers of the final netlist and reported the differences through them.
  ``signoff run --only rtl`` on r9's own databases: after global placement it passes (7 of 7), from the scan-stitched
  database on it fails the same way, and with the 14 tie cells that stitching left without a load taken out it still fails;
  with every scan input of the stitched database tied low instead of chained it passes, although the comparison holds
  ``scan_en`` at 0, where no scan input is read.
  The stitched netlist's functional connections, traced through buffers, equal r8's, whose comparison passed. On r9's final
  layout the same check with ``--seed 2`` passes 7 of 7::

      PASS  rtl          7 of 7 items passed, 406 s

  so its verdict on this netlist rests on the draw. ``signoff/pending`` lists it as a tool item.

Own checks
----------

check-floorplan and check-cells passed (floorplan utilization 52.39%, 56.09% routed without filler, SLVT 0.95%), scan-sim
passed (all 16 chains, 3,056 shift cycles), and pulse-sim (every count from 0 to 3, across shift, capture, shift) and reset-sim passed. clock-check failed at SS in func and capture and passed at FF
and TT (``r9-clock/``):

.. list-table::
   :header-rows: 1

   * - Domain, SS
     - Insertion (ps)
     - Skew (ps)
     - r8
   * - ``clk_core``
     - 517 to 606
     - 88.6
     - 677, 150.9
   * - ``clk_mem``
     - 353 to 391
     - 37.8
     - 377, 40

Each fault run failed as it must.

After the run: the ECO stage of d9256cc on r9's database
--------------------------------------------------------

The ECO stage of commit d9256cc, which repairs slew and capacitance before hold and setup, was run by hand (twelve threads) on
r9's detailed-route database, followed by the finishing stage, and ``signoff run --only slack,electrical,constrained`` judged
the result with the constraints of d9256cc::

    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 8 nets.
    [INFO RSZ-0032] Inserted 667 hold buffers.
    ECO: 4457 nets touched
    Router violations: 0

    fail slew/func/SS: 23 pins over; worst _088857_/A2 0.3317 ns (at most 0.32)
    fail setup/func/SS: -0.007001 ns (at least 0), u_pipeline/g_port[2].u_port/wait_quarter_reg[0]/QN to u_pipeline/g_port[2].u_port/issue_valid_reg/D; 3 of 30572 endpoints miss

Data slew at SS fell from 108 pins and 385 ps to 23 pins and 332 ps. The repair counted 8 slew misses where sign-off had
counted 108; why they count differently was not looked into. Hold passed in every mode and corner, and setup stayed at -7.0 ps on 3 endpoints.
With d9256cc's bounds on the scan pins, ``constrained`` passed on this layout::

    PASS  constrained  26 of 26 items passed, 2272 s
