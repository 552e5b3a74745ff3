Run r23: reset edges, whole stride pages, IR drop at SS and the scan_en bound
============================================================================

Run r23 is the layout of commits a8ef80f to d273d48 (``make final NUM_THREADS=8`` in the build folder, then
``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` at d273d48 with the pending list of the commit that records this run).
It carries four repairs of r22's design, each with its test or check:

- ``pN_req_ready`` and the AXI valids are inactive from the assertion of a reset, not from the next clock edge
  (a8ef80f). Tests ``reset_core_edge``, ``reset_mem_edge`` and ``reset_axi_edge``, and the port checker and AXI slave
  judging every edge of every reset, fail on r22's RTL and pass on r23's at 1.0 and 0.909 ns.
- The stride detector holds whole 32-bit last pages in flops and compares whole pages, so a far access never takes a near
  stream (c3e4372). Test ``prefetch_far`` fails on r22's RTL (24 errors) and passes on r23's at both periods.
- Sign-off takes power and IR drop at SS, as the locked limits of both grades now set (4f93969).
- The repair mode bounds ``scan_en`` to two core periods, and ``make scan-en-check`` measures its fall at every SE pin
  (d273d48).

Outline and chains (de31901): the whole last pages add 1,024 scan flops, and the floorplan, which sized the core from the
netlist at 52%, grew the die to about 438 x 97.7 um, where the grid failed (PDN-0179) and release 1.1's pins no longer fit.
The core is now held at release 1.1's 431.136 x 96.12 um, so utilization at the floorplan is 54.1% against 52% within one
point, open on the pending list. The ``clk_mem`` flops go to two chains instead of three, which the floorplan check asks
for now that the ``clk_core`` chains are longer (longest chain 964 scan flops, 966 shift cycles).

Flow
----

Synthesis gives 66,707 cells (r22: 62,583); the scan netlist has 10,266 um\ :sup:`2` of cells. The grid stage adds M5 pairs
beside the stream table RAM (x 178.47 and 192.14 um), the tag RAMs (206.82 um) and the prefetch queue RAM (258.98 um). The
floorplan check passes with the utilization open: 696 spare cells in 24 groups, 138 spare flops on ``clk_core`` and 6 on
``clk_mem``.

The tree stage's repair ended at -0.36 ps of setup TNS at 909 ps. Global route: worst setup -3.94 ps and hold -9.65 ps at
909 ps on the flow's timer, no overflow. Detailed route: no violation. The ECO stage, on the extracted route at 909 ps:

.. list-table::
   :header-rows: 1

   * - Measured before pass
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Slew violations
     - Cells and nets changed by the pass before
   * - 1 (detailed route)
     - -5.79
     - -7.22
     - -38.41
     - 47
     - none
   * - 2
     - -7.64
     - -9.60
     - +2.10
     - 0
     - 993 cells, 607 nets (241 hold buffers)
   * - 3
     - -1.82
     - -1.82
     - +1.87
     - 0
     - 10 cells, 21 nets
   * - final check
     - -10.97
     - -16.25
     - +1.87
     - 0
     - 5 cells, 10 nets

The third pass made the worst path later: its five cells and ten rerouted nets took the read crossbar's path from
``t5_bank[0]`` to ``p0_rsp_rdata[22]`` from -1.82 to -10.97 ps, and the stage keeps the database of its last pass, not its
best. It ended with no router marker. The clock ECO stage swapped one delay pad (``clock_pad_12`` in front of tap
``core_tap4n_registers_3``) to SLVT, as on r22. The final layout has 76,679 placed cells, 57.9% utilization, 719,548 um of
wire and no DRC marker.

Sign-off
--------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` at d273d48 on the build above (synthesis ran again for a comment
change and gave the same netlist, so no later stage ran):

- ``pfc`` (1.0 GHz): SIGNOFF PASS, 28 passed (frozen, antenna, rebuilt, levels, faults and record not applicable). Setup
  +30.8 ps at SS in func and capture (``axi_rvalid`` into a tracker's clock gate, ``clk_mem``), +80.0 ps in shift; hold
  +1.69 ps at FF (``p3_req_wstrb[1]`` into port 3's skid buffer). Power 102.9 mW at SS; IR drop 2.17% VDD and 2.41% VSS
  (15.2 mV) at SS. Bench 17 of 17, coverage 100% lines and branches, mutants 100% and 100%, gatesim 24 of 24.
- ``pfc_fast`` (1.1 GHz): see ``r23-grades.rst``.

The figures of both runs are in ``r23-grades.rst`` (generated) and ``signoff.csv``; the worst paths of each mode in
``r23-paths/`` and ``r23-paths-fast/``, the clock check's reports in ``r23-clock/``.

scan_en
-------

``make scan-en-check`` on the final database and SPEF at SS, capture mode with the case analysis on ``scan_en`` lifted and its
fall at 0 ps, with the SDC's derates:

.. list-table::
   :header-rows: 1

   * - Domain
     - SE pins
     - Scan flops
     - Clock gates
     - Latest (ps)
     - Bound (ps)
     - Latest pin
   * - ``clk_core``
     - 14,446
     - 13,043
     - 1,403
     - 856.0
     - 1,818
     - ``u_pipeline/u_stride/g_last_page[49].stored[19]_reg/SE``
   * - ``clk_mem``
     - 2,154
     - 1,928
     - 226
     - 740.5
     - 2,500
     - ``u_fill/u_fill_data_fifo/rd_gray_seen[0]_reg/SE``

With a clk_core bound of 50 ps (``make scan-en-check-fault``) the check fails, as it must.

IR drop at SS
-------------

At 909 ps sign-off's power check gives 112.2 mW at SS and the drop is 2.37% on VDD and 2.63% (16.6 mV) on VSS, which misses
2.5%. The worst VSS nodes are the supply terminals of register files: the tag RAM of way 0 (212.67, 60.19 um, 16.6 mV), of
way 2 (234.75, 60.19 um, 16.2 mV), the prefetch queue RAM (264.83, 15.89 um, 15.6 mV) and the tag RAMs of ways 1 and 3
(15.6 mV); the worst standard-cell rows follow at 14.6 mV beside the prefetch queue RAM. No grid change was tried on r23,
since it needs a new layout; the miss stands on the pending list.

Clock insertion
---------------

The project's clock check fails on r23: ``clk_core`` insertion is 358.8 ps at SS in func and capture against 350 ps, at
port 6's ``limit[0]_reg`` (skew 54.1 ps; TT 300.8 ps, FF 271.6 ps; ``clk_mem`` 285.6 ps). Timed by hand on the final database
and SPEF at SS with the derates, 613 ``clk_core`` sinks arrive after 350 ps, every one on an east logic tap:

.. list-table::
   :header-rows: 1

   * - Tap
     - Driven from
     - Sinks over 350 ps
     - Latest (ps)
   * - ``core_tap5n_registers``
     - ``clock_pad_15`` (LVT pad) on ``core_trunk_logic_east_1``
     - 67
     - 358.8
   * - ``core_tap5n_gates_1``
     - ``core_trunk_logic_east_1``, no pad
     - 167
     - 356.8
   * - ``core_tap5n_gates``
     - ``core_trunk_logic_east_1``, no pad
     - 66
     - 356.5
   * - ``core_tap5m_gates_1``
     - ``clock_pad_32`` on ``core_trunk_logic_east``
     - 78
     - 356.3
   * - ``core_tap6m_gates``
     - ``clock_pad_33`` on ``core_trunk_logic_east_1``
     - 95
     - 355.5
   * - ``core_tap5n_gates_2``
     - ``core_trunk_logic_east_1``, no pad
     - 96
     - 353.6
   * - ``core_tap6n_gates_1``
     - ``core_trunk_logic_east_1``, no pad
     - 40
     - 351.6
   * - ``core_tap6m_gates_1``
     - ``clock_pad_33``
     - 4
     - 350.3

On the latest path the trunk's logic repeater takes 58.4 ps, ``core_trunk_logic_east_1`` 64.5 ps, the pad 49.6 ps
(wire from the branch included) and the leaf 39.0 ps. The tree stage's balancing ended with the latest core tap at
345.8 ps (tap 5m, round 9; r22's kept tree: 338.1 ps), and the stage went on; the routed insertion came 13 ps above the
balanced figure, as on r22 (338.1 to 351.5 ps). Every buffer on the path is SLVT except the delay pads, and four of the
taps have no pad, so the clock ECO stage's pad swap cannot bring them under 350 ps. The fix belongs in the tree stage (a
balance of about 335 ps or less, and a stop when the balance is above it) and needs a new layout from the tree on, which
was not run.

RTL co-simulation
-----------------

``make rtl-sim`` fails on r23's final netlist: from 90.9 ns on, the netlist's port outputs and AXI outputs are unknown where
the RTL gives values (492 mismatches, seed 1, stopped after 98 ``clk_core`` cycles). A trace of the unknowns on a dump of the
netlist (by hand, Icarus with the check's own bench and cell models) runs back as follows: ``p1_req_ready`` and the
responses from the tag pipeline's stage A (``a_valid``), from the stride detector's ``probe_valid``, from a probe FIFO write
position, from the latched training step (``read_step``, ``train_step``), from ``chosen_step``, whose select comes from the
registered near test (``choose_near``), from ``gather_stream_valid`` and so from ``stream_valid[62]``, unknown from 37.5 ns:
its write enable decodes ``read_stream``, which is unknown from the start because the victim comes from the per-port LRU
order registers, which no reset clears. The RTL takes a definite branch on the same unknowns. Sign-off's ``gatesim`` passes on
both netlists from three random starts and from all ones. The check is left failing, and its fault run now fails for the
same reason, so it shows nothing on this netlist.
