Runs
====

From r22 on, the flow's repair mode runs ``clk_core`` at 909 ps, the 1.1 GHz grade's period, and a run's worst slack is
at 909 ps unless the row says otherwise.

Every run is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainties, four threads, and
placement parasitics with ideal clocks unless its record says otherwise. Worst slack is that of ``clk_core`` in ``func``;
``clk_mem`` is in the records. Figures on the SRAM paths rest on the macros' typical-only views with a 10% derate and are
estimates. Runs from r4 on load both corners; their hold figure is the worst of SS and FF on the same estimates. r8's figures
are the sign-off timer's on the extracted routed layout, without its ECO stage, on twelve threads; r9's are the sign-off
timer's after the ECO stage, on ten threads, and its utilization is the cell check's on the routed layout without filler;
r10 to r13 are alike on eight threads.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Utilization
     - Record
   * - r1
     - before 54fe064
     - detailed placement
     - -224.2
     - -10,272.6
     - not run
     - not run
     - not run
     - 64,821
     - 53.4%
     - ``r1-trial-placement.rst``
   * - r2
     - 54fe064
     - detailed placement
     - +21.6
     - 0
     - not run
     - not run
     - not run
     - 63,252
     - 52.7%
     - ``r1-trial-placement.rst``
   * - r3
     - d331103
     - detailed placement
     - +22.8
     - 0
     - not run
     - not run
     - not run
     - 63,351
     - 52.7%
     - ``r3-placement.rst``
   * - r4
     - d331103
     - clock tree (designed trunks)
     - +7.6
     - 0
     - -0.8 (FF)
     - not run
     - not run
     - 72,016
     - 54.7%
     - ``r4-clock-tree.rst``
   * - r5
     - d331103
     - detailed route, first pass (tree builder's own tree)
     - -151.5
     - -17,013
     - -22.9 (SS)
     - 0
     - 1,915 router markers after the third pass; stopped in the fourth
     - 71,161
     - 55.1%
     - ``r5-trial-route.rst``
   * - r6
     - d331103
     - clock tree (designed trunks on the stitched placement), stopped in its repair
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - not measured
     - not measured
     - ``r6-clock-tree.rst``
   * - r7
     - d331103
     - clock tree and global route trials (scratch sessions)
     - +0.2 after the tree, -22.9 at global route
     - 0 after the tree, -70 at global route
     - +10.0 after the tree
     - 0
     - not run
     - 77,737
     - 56%
     - ``r7-tree-trials.rst``
   * - r8
     - d331103
     - detailed route (make signoff from a clean checkout); ECO stage crashed, GDS finished by hand
     - -59.9
     - -1,609
     - -53.6 (FF)
     - 0
     - 42 router markers (RECTONLY, clock trunks); 17 DRC markers in width rules, on the trunks
     - 77,769
     - 56.1%
     - ``r8-clean-checkout.rst``
   * - r9
     - d331103
     - GDS and the whole sign-off run (make signoff from a clean checkout, commit ea73751)
     - -7.2
     - -10.5
     - +4.1 (FF)
     - 0
     - no router marker; no DRC marker in a judged rule
     - 77,575
     - 56.1%
     - ``r9-clean-checkout.rst``, trials before it in ``r9-trials.rst``
   * - r10
     - d331103
     - GDS and the whole sign-off run (make signoff from a clean checkout, commit 91fd6b9)
     - +0.02
     - 0
     - -4.6 (FF)
     - 0
     - no router marker; no DRC marker in a judged rule
     - 77,145
     - 56.1%
     - ``r10-clean-checkout.rst``, trials before it in ``r10-trials.rst``, ECO passes on its database in
       ``r10-eco-passes.rst``
   * - r11
     - d331103
     - ECO stage again on r10's routed database with a 20 ps hold margin, GDS and the whole sign-off run (commit 230e4f5)
     - -15.9
     - -40.8
     - -5.4 (FF)
     - 0
     - no router marker; no DRC marker in a judged rule
     - 88,109
     - 58.0%
     - ``r11-eco-hold-margin.rst``
   * - r12
     - d331103
     - GDS and the whole sign-off run (make signoff from a clean checkout of 14bd632, sign-off step at 4d0f960)
     - -25.9
     - -123.6
     - +10.1 (FF)
     - 0
     - no router marker; no DRC marker in a judged rule; 2 M6 spacing markers in sign-off's routing check
     - 69,844
     - 55.3%
     - ``r12-clean-checkout.rst``, tree trials before it in ``r12-tree-trials.rst``
   * - r13
     - d331103
     - GDS, the whole sign-off run and the ``--release`` run (make signoff from a clean checkout of 9c921cb, sign-off step at 90fb287, release run at 543a17c)
     - +0.3
     - 0
     - +9.9 (FF)
     - 0
     - no router marker; no DRC marker in a judged rule; no routing rule marker
     - 69,786
     - 55.3%
     - ``r13-clean-checkout.rst``
   * - r14
     - d331103
     - detailed route with the fourth clock tree design; the ECO stage stopped in its first pass (make final from a fresh clone of d9b6688, pulled to c22a700 before the tree stage)
     - -39.3 (the ECO stage's extracted check, before repair)
     - -231.9
     - -8.4 (FF)
     - 0
     - no router marker after detailed route; DRC not run
     - 69,764 after detailed route (r13: 69,396)
     - 55%
     - ``r14-routed.rst``, tree trials before it in ``r14-tree-trials.rst``
   * - r15
     - d331103
     - the flow at a63d53a (release 1.0's tree) from r13's placed stages, to the ECO stage, which stopped in its first pass on a pin without access point
     - -5.4 (the ECO stage's extracted check, before repair)
     - -10.7
     - -48.9 (FF)
     - 0
     - not run
     - not counted
     - not measured
     - ``r15-flow-check.rst``
   * - r16
     - d331103
     - the ECO stage in its new form on r15's detailed route, to the ECO stage's database
     - +10.3 (the ECO stage's extracted check after pass 1)
     - 0
     - +4.4 (FF)
     - 0
     - no router marker after the ECO route; DRC not run
     - not counted
     - not measured
     - ``r16-eco-route.rst``
   * - r17
     - d331103
     - ``make signoff`` from a clean clone of 27ddb8c, stopped by hand in the tree stage
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not counted
     - not measured
     - ``r18-branch-spots.rst``
   * - r18
     - d331103
     - ``make signoff`` from a clean clone of ba40933 (trial t37's tree); the global route stage's repair stopped on GRT-0228
     - -79.4 (global route, before repair)
     - -6,638.8 (the repair's first row, by endpoint)
     - +25.9 (SS), -3.3 (FF), after the tree's repair
     - 0
     - not run
     - not counted
     - not measured
     - ``r18-branch-spots.rst``
   * - r19
     - d331103
     - ``make signoff`` from a clean clone of b03095a (the fourth tree design, the ECO stage of a8225f3): GDS, sign-off (FAIL on ``ir`` and ``routing``) and the project's checks (the clock check fails on ``clk_core`` insertion, 353.7 ps)
     - +0.07 (sign-off, SS, every mode)
     - 0
     - +9.98 (FF)
     - 0
     - no router marker; no DRC marker in a judged rule; one routing rule marker (M6 spacing)
     - 70,017
     - 55.4%
     - ``r19-clean-checkout.rst``
   * - r20
     - d331103
     - ``make signoff`` in a fresh clone brought to 5f33f87 (part spots, OR2x6, the ECO route laying the trunk again):
       GDS, sign-off (FAIL on ``slack`` only) and the project's checks by hand on a copy of the build (the clock check
       passes, ``clk_core`` 347.6 ps)
     - -5.68 (sign-off, SS, every mode)
     - -5.68
     - +8.31 (FF)
     - 0
     - no router marker; ``drc`` and ``routing`` pass
     - 69,898
     - 55.4%
     - ``r20-part-spots.rst``
   * - r21
     - d331103
     - ``make signoff`` from a clean checkout of 7251a7e (the ECO stage's setup repair unbuffers, clones and works on
       every failing endpoint): GDS, sign-off (PASS), the project's checks (pass), ``--release`` at 816ca2e; release 1.1
     - +0.33 (sign-off, SS, every mode)
     - 0.00
     - +9.92 (FF)
     - 0
     - no router marker; ``drc`` and ``routing`` pass
     - 69,898
     - 55.4%
     - ``r21-clean-checkout.rst``
   * - r22
     - d331103
     - the flow of eec3cda and its parents from release 1.1's synthesis: the repair mode at 909 ps, spare cells, straps
       beside the register files, port units under one tap; the tree stage built four times and global route three
       times, then detailed routing and the ECO stage, run in three forms (``r22-tree-trials.rst``); the final layout is
       the ECO stage of c574891 and the clock ECO stage of 72c56df, signed off at 72c56df (``r22-grades.rst``)
     - +5.01 at 909 ps in every mode, +41.8 at 1000 ps (``clk_core`` +96.0), sign-off; -45.20 after detailed route;
       -11.27 at global route; placement +17.1 at 909 ps and +108.1 at 1000 ps
     - 0.0
     - +4.24 (FF, sign-off)
     - 0
     - no router marker; ``drc`` and ``routing`` pass
     - 72,050
     - 56.0%
     - ``r22-tree-trials.rst``, ``r22-grades.rst``
   * - r23
     - c3e4372
     - the flow of d273d48 from synthesis: reset-gated ready and AXI valids, whole last pages in the stride detector
       (1,024 more flops), release 1.1's outline held, two ``clk_mem`` chains; each stage once on its final inputs, then
       ``make signoff`` at d273d48: ``pfc`` PASS, ``pfc_fast`` OPEN, the project's clock check FAIL on ``clk_core``
       insertion (358.8 ps) (``r23-repairs.rst``, ``r23-grades.rst``)
     - -10.97 at 909 ps in every mode, +30.8 at 1000 ps (``clk_core`` +80.0), sign-off; -3.94 at global route
     - -16.25 at 909 ps
     - +1.69 (FF, sign-off)
     - 0
     - no router marker; ``drc`` and ``routing`` pass
     - 76,679
     - 57.9%
     - ``r23-repairs.rst``, ``r23-grades.rst``
   * - r24
     - 0224382
     - the flow of 1ab3388 from synthesis: LRU order reset, the ECO stage's best route (pass 1 of 2 kept), the clock ECO by
       arrival (its swaps taken back); sign-off at 1ab3388: ``pfc`` PASS, ``pfc_fast`` OPEN, the project's clock check FAIL on
       ``clk_core`` insertion (385.0 ps, the trunk's first net routed around signals at the west end) (``r24-repairs.rst``,
       ``r24-grades.rst``)
     - -31.64 at 909 ps in every mode, +28.0 at 1000 ps (``clk_core`` +59.4), sign-off; +2.32 at global route
     - -1565 at 909 ps
     - +8.21 (FF, sign-off)
     - 0
     - no router marker; ``drc`` and ``routing`` pass
     - 76,735
     - 57.98%
     - ``r24-repairs.rst``, ``r24-grades.rst``
   * - r25
     - 0224382
     - the flow of 464e3ff from synthesis: the clock trunks routed alone first and their corridors kept at global route,
       the ECO stage resumed by hand at pass 2 (pass 3 of 3 kept); the two sign-off runs side by side and four own checks:
       ``pfc`` PASS, ``pfc_fast`` OPEN, the project's clock check FAIL on ``clk_core`` insertion (351.6 ps, the trunks
       routed again in the ECO stage) (``r25-corridors.rst``, ``r25-grades.rst``)
     - -18.72 at 909 ps in every mode, +17.8 at 1000 ps, sign-off; -29.49 at global route
     - -334 at 909 ps
     - +6.1 (FF, sign-off)
     - 0
     - no router marker; ``drc`` and ``routing`` pass
     - 76,613
     - 57.94%
     - ``r25-corridors.rst``, ``r25-grades.rst``
   * - r26
     - 0224382
     - the flow of cd719c2 from synthesis (detailed route on, fourteen threads): the ECO stage keeps the trunks' corridors
       and routes each trunk on its corridor, and the repairs swap threshold flavours; ECO stage clean after pass 2 of 3;
       ``make signoff`` in a clean clone stopped before its verdicts: setup met at 909 ps, ``rtl`` FAIL, the project's
       clock check FAIL on ``clk_core`` insertion (351.4 ps) (``r26-eco-corridors.rst``)
     - +2.8 at 909 ps in every mode, +19.8 at 1000 ps, sign-off's tables; -16.62 at global route
     - 0 at 909 ps
     - +7.1 (FF, sign-off's tables)
     - 0
     - no router marker; ``drc`` and ``routing`` pass
     - 76,391 standard cells
     - 57.84%
     - ``r26-eco-corridors.rst``
   * - r27
     - 0224382
     - the flow of 3aa6412 from synthesis on fourteen threads in a clean clone: the ECO passes route first with the trunk
       wires kept and check their 72 nm clearance; pass 1 relaid them after two nets came 32 nm beside a trunk, pass 2
       kept the relaid wires; ``rtl`` PASS on the final layout, the project's clock check FAIL on ``clk_core`` insertion
       (359.8 ps) (``r27-trunks-kept.rst``)
     - +2.70 at 909 ps, the ECO stage's extraction; -16.62 at global route
     - 0 at 909 ps
     - +10.01 (FF, the ECO stage's extraction)
     - 0
     - no router marker
     - not counted
     - not counted
     - ``r27-trunks-kept.rst``
