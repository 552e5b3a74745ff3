r12: make signoff from a clean checkout, express clock trunk
===========================================================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 14bd632, with ``build/`` linked to an empty
cache folder. The RTL is the frozen d331103. Beside r10's flow it has the express clock trunk with the flow's own leaf level
(``r12-tree-trials.rst``), the kit's hold buffers in hold repair, the ECO stage that routes only what it touched and extracts
again in up to three passes (``r10-eco-passes.rst``), the scan chains shared 13 to 3 between the domains, and Yosys' own
flop names (``NAME[N]_reg``), so that the RTL match pairs the registers by name. The flow went from synthesis to GDS in
1 hour 44 minutes. The sign-off step started with the pending list of 14bd632, which still held r10's rows; it was
stopped after its first item once the ECO stage's last figures had been read, the clone was moved to commit 4d0f960, which adds the hand-off rules and changes
``signoff/pending``, records and documents but no stage's input, and ``make signoff`` was started again. Every stage's input hash was unchanged,
so it went straight to the sign-off run and the project's own checks.

ECO passes
----------

The tool's own lines::

    ECO pass 0: setup -19.40 ps, TNS -36.49 ps, hold -23.86 ps, slew 179, cap 0, cells -, nets -, router -
    ECO pass 1: setup -5.33 ps, TNS -5.33 ps, hold -5.20 ps, slew 0, cap 0, cells 1265, nets 2548, router 0
    ECO pass 2: setup 12.20 ps, TNS 0.00 ps, hold -21.90 ps, slew 0, cap 0, cells 95, nets 220, router 0
    ECO pass 3: setup -14.67 ps, TNS -56.07 ps, hold 10.07 ps, slew 0, cap 0, cells 22, nets 45, router 0
    ECO: the extracted check still fails after 3 passes

The passes did not converge. Pass 2's setup repair met setup by swapping 89 cells to a faster flavour, which shortened
paths that were also near their hold limit, and pass 3's hold repair (11 buffers, with setup violations allowed) then broke
setup again. The loop needs a setup repair that keeps hold, and a hold repair that keeps setup, in the passes after the first.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure, ``func`` at SS unless named
     - r10
     - r12
   * - ``clk_core`` insertion
     - 515.1 ps
     - 364.9 ps (limit 350)
   * - ``clk_core`` skew
     - 71.1 ps
     - 70.1 ps
   * - ``clk_mem`` insertion, skew
     - 334.6 ps, 36.4 ps
     - 297.5 ps, 31.8 ps
   * - ``clk_core`` insertion at TT, FF
     - 416.9 ps, 366.4 ps
     - 293.9 ps, 257.6 ps
   * - Worst clock-pin slew at TT
     - 71.4 ps, 85 pins over 60 ps
     - 31.9 ps (detailed route's extraction), none over
   * - Worst slew at a tree pin, SS
     - 155.5 ps (``core_trunk_centre_west/A``)
     - 87.2 ps (a leaf buffer's input)

The latest sink, ``p2_rsp_valid_reg``, is an ungated register of tap 4n, which sits two tap buffers and a leaf buffer of 27
registers below the first repeater's branch (``r12-tree-trials.rst`` gives the stages).

Hold repair by class
--------------------

``make hold-report`` on the clock tree stage's database, flow mode at FF, buffers per class (r10's from the same script on
its database):

.. list-table::
   :header-rows: 1

   * - Class
     - r10
     - r12
   * - macro inputs
     - 3,967
     - 1,319
   * - memory port inputs
     - 4,466
     - 1,167
   * - scan steps between leaves
     - 1,015
     - 812
   * - AXI inputs
     - 447
     - 138
   * - ``scan_in`` ports
     - 372
     - 80
   * - register to register
     - 85
     - 47
   * - crossings
     - 49
     - 8
   * - total, area
     - 10,401, 758 um2
     - 3,571, 364 um2

The ECO stage added 374 more (346, 17 and 11 in its three passes; r10: 576). Two causes account for the drop: the kit's hold
buffers (HB4xp67 gives about 43 ps at FF against 14 ps for BUFx2), and a tree whose macros and port registers sit level with
the rest. The largest class is now the macro inputs, whose cause is the SRAM views' flat 50 ps hold on every input; moving the
macros a tap stage earlier cut the count by two thirds in a trial but broke the skew limit (``r12-tree-trials.rst``).

Sign-off
--------

The tool's own verdict and the lines that failed::

    OPEN  slack        61 of 63 items passed, 417 s
            fail setup/func/SS: -0.025928 ns (at least 0), p7_req_addr[17] to u_pipeline/g_port[7].u_port/head_sum[14]_reg/D;
            7 of 30636 endpoints miss, by 0.1236 ns in all
            fail setup/capture/SS: -0.025928 ns (at least 0), p7_req_addr[17] to u_pipeline/g_port[7].u_port/head_sum[14]_reg/D;
            7 of 30640 endpoints miss, by 0.1236 ns in all
    FAIL  routing      4 of 5 items passed, 1415 s
            fail rules/Metal_Spacing/M6: 2 in .../routing/violations.txt: clock_leaf_194_clock and
            core_trunk_logic_east_clock at 271.040 50.544 um, core_trunk_logic_east_clock and
            u_pipeline/u_scoreboard/g_set[0].set_clk at 294.156 50.224 um
    SIGNOFF FAIL pfc (not signed off): 26 passed; failed: routing; open: slack; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Everything else passed, among them ``clocks`` (33 of 33, so no clock pin is over 60 ps at TT), ``rtl`` (7 of 7 with the
default draw, where r10 found no partner for 7,677 registers), hold in every mode and corner (worst +10.1 ps at FF),
``electrical``, ``ir`` (2.38% VDD, 2.39% VSS), ``drc``, ``lvs``, ``equiv``, ``gatesim`` (24 of 24), ``mutants`` and
``goals`` with the locked die area. The pending list that the run read held the setup row but not the routing markers.

The setup miss is a port input. ``p7_req_addr[17]`` arrives 400 ps after the domain's mean clock arrival at most and 0 ps
at least, and to meet the 0 ps minimum against the late capture clock with its derate, hold repair gave the input an HB4xp67
and two BUFx2, 197 ps at SS, which its setup path could not spare. The ECO stage repairs hold with setup violations allowed;
the next run should keep setup in the hold repair of its later passes.

The two routing markers are M6 spacing between the ``logic_east`` branch net, which has the 0.16 um trunk width and double
spacing, and two leaf clock nets beside it on the middle row. The router and every ECO pass reported no violation; sign-off
holds a wide wire to the LEF's spacing for its width, and the likely cause is a leaf net that an ECO pass rerouted beside the
wide wire. The markers were found after the run and are now in ``signoff/pending``.

Own checks
----------

``make signoff`` then ran the project's checks on the same results. Each passed and each fault variant failed as it must,
except the clock check, which fails on ``clk_core`` insertion (364.9 ps at SS in func and capture, ``r12-clock/``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result on r12
   * - floorplan, pins, keep-outs, layers, chains
     - pass; 13 chains of 919 to 921 stages in ``clk_core`` and 3 of 642 to 645 in ``clk_mem``
   * - SLVT share, utilization
     - 3.41% SLVT, 52.44% at the floorplan, 55.28% routed without filler, 69,844 standard cells
   * - clock insertion, skew, slew
     - fails on ``clk_core`` insertion at SS; skew 70.1 ps and 31.8 ps
   * - scan shift
     - pass, 1,906 shift cycles
   * - controller pulses
     - pass, counts 0 to 3 in each controller, none in shift
   * - reset
     - pass, both resets together and each alone
   * - RTL co-simulation
     - pass, 17,057 ``clk_core`` cycles, 61,387 samples, no mismatch

The flow took 1 hour 44 minutes from synthesis to GDS on eight threads, and the second sign-off step with the own checks
1 hour 16 minutes.

Not run in r12: the hand-off views (``make handoff`` was built on r10's final results only), and a whole ``signoff`` run
with the final pending list.
