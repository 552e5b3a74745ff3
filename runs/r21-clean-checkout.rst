r21: make signoff from a clean checkout, release 1.1
====================================================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 7251a7e, with ``build/`` linked to an empty
cache folder. The RTL is the frozen d331103. Beside r20's flow (``r20-part-spots.rst``) it has one change, aimed at r20's
only failure: the ECO stage's setup repair also unbuffers and clones, and works on every failing endpoint
(``-repair_tns 100``, where it took 20%). That is ECO trial e1 of r20's record, made the flow's stage.

The flow went from synthesis to GDS in 1 hour 56 minutes, the sign-off run took 76 minutes and the project's checks with
the hand-off views 62 minutes, all on eight threads. For the flow's first 37 minutes the ECO check below ran beside it, and
then a CI run on four threads. When the sign-off run ended, ``runs/signoff.csv`` with its recorded figures was committed as
816ca2e, the clone was moved to it (a change of that file alone, which no stage or own check reads), and the ``--release``
run was started at that commit on the same build, beside the project's checks.

Stages
------

- Synthesis to detailed route: the placed database, the tree stage's, the global route's and the detailed route's are
  byte for byte r20's (compared with ``cmp``), as the stages' inputs are the same. So the tree, its repair (2,148 hold
  buffers, 3,683 hold buffers by class at the tree stage; classes in ``r20-part-spots.rst``), the global route's figures
  and the detailed route's 0 violations are r20's.
- Beside this run, the ECO stage of commit 7251a7e was run by hand on eight threads on r20's detailed route (a copy of
  the flow's scripts, the flow's settings): it gave the same lines as trial e1 on six threads, so six and eight threads
  give the same result here. r21's ECO database is byte for byte that run's.
- ECO stage, the tool's lines::

      ECO pass 0: setup -23.44 ps, TNS -43.54 ps, hold -14.81 ps, slew 94, cap 0, cells -, nets -, router -
      ECO: pass 1 route attempt 1 stopped on u_pipeline\/g_port\[5\].u_port\/g_skid\[1\].stored\[51\]_reg/SE without access point; its net is routed again
      ECO pass 1: setup 0.33 ps, TNS 0.00 ps, hold 9.92 ps, slew 0, cap 0, cells 1096, nets 617, router 0

  The loop stopped after one pass with its extracted check clean. Each route laid the 11 trunk nets again and ended with no
  router marker.

Hold buffers, counted as the cells named by hold repair in each stage's database:

.. list-table::
   :header-rows: 1

   * - Stage
     - r21
     - r13 (release 1.0)
   * - Clock tree stage (after its repair)
     - 3,683
     - 3,575
   * - Detailed route (the global route's repair took some out)
     - 3,679
     - 3,513
   * - Added by the ECO stage
     - 119
     - 317
   * - Final layout
     - 3,798
     - 3,830

Sign-off
--------

The tool's verdict::

    PASS  electrical   19 of 19 items passed, 817 s
    PASS  slack        63 of 63 items passed, 822 s
    PASS  ir           2 of 2 items passed, 1224 s
    PASS  routing      5 of 5 items passed, 1689 s
    PASS  drc          3 of 3 items passed, 1888 s
    PASS  clocks       33 of 33 items passed, 4291 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pfc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no locked limits beside it; the release run below compares them.

.. list-table::
   :header-rows: 1

   * - Figure
     - r21
     - r13 (release 1.0)
   * - Worst setup, SS, func and capture
     - +0.33 ps, ``u_pipeline/g_port[2].u_port/wait_quarter[0]_reg`` to ``state[5]_reg``
     - +0.3 ps, ``p4_req_addr[21]`` to port 4's ``head_sum[18]_reg``
   * - Worst setup, SS, shift
     - +0.33 ps, the same path
     - +10.0 ps
   * - Setup endpoints under 10 ps at SS, func
     - 10
     - not counted
   * - Worst hold, FF, every mode
     - +9.92 ps (bank 1's ``merge_slot_data[119]_reg`` into its RAM's write data)
     - +9.9 ps
   * - Worst clock-pin slew at TT
     - 28.2 ps (limit 60)
     - 37.6 ps
   * - Worst data slew, SS
     - 308.5 ps (limit 320)
     - 294.7 ps
   * - Port register skew to the mean, ``clk_core`` at SS
     - 24.7 ps (mean arrival 295.0 ps, limit 50)
     - 21.2 ps
   * - IR drop, VDD and VSS
     - 2.31%, 2.43% (limit 2.5%), worst at tap 4m
     - 2.37%, 2.39%
   * - Power on the workload
     - 103.5 mW
     - 101.6 mW
   * - Wire length
     - 677 mm
     - 678 mm
   * - Cell area
     - 10,786.9 um2
     - 10,739.3 um2

The worst setup path (``r21-paths/func-setup-SS.rpt``) is r20's failing path, now met by 0.33 ps: the launch register sits
under tap 5m's register side behind a delay buffer (324.7 ps), the capture register under tap 4n (264.7 ps), and the data
still pass the buffer with 78 loads (``place15692``), which the ECO stage left as it was; it rebuffered the wire ahead of
it. The IR and power figures rest on the specification's macro power, and every figure on an SRAM path on the macros'
typical-only views, so those are estimates.

r13's thinnest class, a port address into its base adder, stays met: the worst is +14.1 ps at SS in func and capture
(``p4_req_addr[27]`` to port 4's ``head_sum[23]_reg``), and r13's own endpoint, port 4's ``head_sum[18]_reg``, reads
+50.7 ps (from ``p4_req_addr[23]``). The worst hold on a ``head_sum`` register is +10.1 ps at FF, on a scan step. So no hold
buffer moved onto the adder's carry chain.

Clock tree
----------

The project's clock check on the final database and SPEF (``make signoff``'s own step; func and capture give the same
figures; reports in ``r21-clock/``):

.. list-table::
   :header-rows: 1

   * - Domain, corner
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
     - r20 latest (ps)
     - r13 latest (ps)
   * - ``clk_core``, SS
     - 273.4
     - 347.1
     - 73.7
     - 347.6
     - 361.9
   * - ``clk_core``, TT
     - 218.3
     - 285.5
     - 67.2
     - 285.9
     - 293.1
   * - ``clk_core``, FF
     - 188.9
     - 254.6
     - 65.6
     - 255.0
     - 258.0
   * - ``clk_mem``, SS
     - 249.8
     - 287.2
     - 37.4
     - 287.2
     - 298.8

The clock check passes in func and capture at SS, TT and FF: ``clk_core`` insertion is 347.1 ps at SS against 350 ps, at
``u_pipeline/g_port[4].u_port/head_wdata[16]_reg`` under tap 5n, the same register as on r20. The tree and its routed wires
up to the ECO stage are r20's, so its stages are those in ``r20-part-spots.rst`` (the logic repeater's wire, 32.0 ps,
holds the floor); they were not read again on r21. Skew is 73.7 ps at SS, within 80 ps and above the 60 ps aimed at.

Own checks
----------

The ``make signoff`` recipe ran the project's own checks after the sign-off run, on r21's build, and each passed and each
failed on its bad input; ``make signoff`` ended with status 0 at 13:52, 4 hours 13 minutes after it began:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on r21
   * - floorplan, pins, keep-outs, layers, scan flops and chains
     - pass; fails on the swapped pin sides and on chain 11 given to ``clk_mem``
   * - cells
     - pass: 69,898 standard cells (L 22,614, R 44,950, SL 2,334), 55.38% utilization without filler, SLVT share 3.34%;
       fails at 67.65% with every RVT cell swapped to SLVT
   * - clock insertion, skew and slew
     - pass in func and capture at SS, TT and FF (above); fails on an insertion limit of 50 ps
   * - scan shift, sixteen chains
     - pass, 1,906 shift cycles, every bit right; fails with two scan inputs of chain 5 swapped
   * - controller pulses
     - pass, counts 0 to 3 on both controllers, no stray pulse; fails with a count bit tied low
   * - reset
     - pass with either reset released first and both together (``scan_out`` left out); fails on a stall register that holds
   * - RTL and routed netlist side by side
     - pass, 17,057 ``clk_core`` cycles, 61,387 samples, no mismatch; fails with a tracker's frame bit tied low
   * - hand-off views
     - built (GDS, LEF, nine Liberty views, two netlists, three SPEF, three SDC, the pulse bench); the agreement check
       passes, 1,810 port bits in each view, and fails on the renamed and the moved pin

Release run
-----------

``signoff run signoff/pfc.toml --release -j 6 --out build/signoff/pfc.release`` in the same clone at 816ca2e, on r21's
build, with the locked limits beside the clone, took 76 minutes. The tool's own lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        63 of 63 items passed, 1009 s
    PASS  routing      5 of 5 items passed, 1740 s
    PASS  clocks       33 of 33 items passed, 4584 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS pfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compares the run's figures with ``runs/signoff.csv`` as r21 wrote it, and ``lock`` the project's copy of the
limits with the locked ones.

Outcome
-------

r21 closes the last open target: with the ECO stage's new moves, setup is met in every mode and corner, and the clock
check passes at 347.1 ps. Release 1.1 is commit 816ca2e, built by r21 from a clean checkout of 7251a7e: ``signoff`` gives
SIGNOFF PASS in the ``make signoff`` run and in the ``--release`` run, and every project check passes, so the block is
signed off. What stays thin: setup by 0.33 ps on one path and under 10 ps on 10 endpoints, ``clk_core`` insertion 2.9 ps
under its limit (340 ps was aimed at), and ``clk_core`` skew 73.7 ps against the 60 ps aimed at.
