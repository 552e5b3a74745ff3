r19: make signoff from a clean checkout, the fourth tree design with the new ECO stage
======================================================================================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit b03095a, with ``build/`` linked to an empty
cache folder. The RTL is the frozen d331103. The flow is r14's (the fourth tree design, c22a700) with the ECO stage of
a8225f3 (``r16-eco-route.rst``); b03095a builds the same files as 27ddb8c. Trials t38 and t39 and a hand run of the
project's own checks on a copy of the build ran beside it, so its times are longer than r13's.

Stages
------

- The placed database is r13's and the tree stage's database r14's, both byte for byte. After the tree's repair the database
  differs from r14's, with the same figures in the repair's log: 1,157 hold buffers, +2.5 ps of setup at SS and -3.3 ps of
  hold at FF.
- Hold buffers by class at the tree stage (``make hold-report`` on that database, flow mode at FF): 3,691, the same counts
  as r14's in every class (r13: 3,575).
- Global route: +9.4 ps of setup and +6.3 ps of hold at SS after its repair (r14: -13.4 ps, r13: -12.7 ps), no overflow.
- Detailed route: no violation.
- ECO stage, the tool's lines::

      ECO pass 0: setup -27.21 ps, TNS -48.79 ps, hold -10.87 ps, slew 138, cap 0, cells -, nets -, router -
      ECO pass 1: setup 0.07 ps, TNS 0.00 ps, hold 9.98 ps, slew 0, cap 0, cells 1048, nets 622, router 0

  The first route attempt passed, so no net was routed again for a pin without access point, and the stage ended clean
  after one pass.
- The final layout has 70,017 standard cells (r13: 69,786) at 55.41% utilization without filler, and an SLVT share of
  3.50% (``check-cells``).
- Synthesis to GDS took 87 minutes and the sign-off run about 60, on eight threads beside the trials.

Clock tree
----------

The project's clock check (``make clock-check``) on the final database and SPEF (reports in ``r19-clock/``):

.. list-table::
   :header-rows: 1

   * - Domain, corner
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
     - r14 after detailed route, latest (ps)
   * - ``clk_core``, SS
     - 277.7
     - 353.7
     - 76.0
     - 352.7
   * - ``clk_core``, TT
     - 221.3
     - 291.5
     - 70.2
     - 290.7
   * - ``clk_core``, FF
     - 192.0
     - 260.6
     - 68.7
     - 259.9
   * - ``clk_mem``, SS
     - 254.4
     - 286.0
     - 31.5
     - 286.8

Func and capture give the same figures. The latest register is r14's, ``u_pipeline/g_port[0].u_port/quarter_present[425]_reg``
under tap 5m; after detailed route, before the ECO stage, it read 353.8 ps. ``clk_core`` misses 350 ps at SS by 3.7 ps, and
the clock check fails on it alone.

Sign-off
--------

The tool's lines for the checks that failed::

    FAIL  ir           0 of 2 items passed, 1113 s
            fail drop/VDD: 3.0401 % (at most 2.5), 21.3 mV at place15465 (191.943, 50.49)
            fail drop/VSS: 3.2706 % (at most 2.5), 22.9 mV at core_tap4m_gates (192.564, 50.22)
    FAIL  routing      4 of 5 items passed, 1545 s
            fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: _020461_ and core_trunk_driver_clock at 34.872 52.272 um

- IR drop: r13 passed at 2.37% VDD and 2.39% VSS. Both of r19's worst points lie at tap 4m, where the fourth design puts two
  gate-side and four register-side BUFx24 SLVT tap buffers side by side on one input (r13: two tap buffers a tap). That the
  six buffers make the drop is read from where it lies; the drop map was not studied further.
- Routing: ``_020461_`` is a net that the ECO stage routed again (its wire is 224 um after detailed route and 296 um after the
  ECO stage), and its new M6 wire lies too close to the trunk driver's wide M6 wire. The router reported no violation.
- Slack passed (63 of 63): the worst setup is +0.07 ps at SS in every mode (``dq_frame[6]_reg`` to port 0's
  ``quarter_present[54]_reg``), the worst hold +9.98 ps at FF. r13's thinnest path (``p4_req_addr[21]`` into port 4's base
  adder) is not among the 25 paths that sign-off reports at SS on r19, and its slack was not read.

The sign-off run's verdict::

    PASS  clocks       33 of 33 items passed, 3003 s
    SIGNOFF FAIL pfc (not signed off): 25 passed; failed: routing, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Outcome
-------

``make signoff`` ended in an error, for two reasons: the sign-off run's verdict (FAIL on ``ir`` and ``routing``) and the
project's clock check, which fails on ``clk_core`` insertion alone. Every other own check passed on r19's database and
routed netlist, and each failed on its bad input: the floorplan and chain check, the cell check (SLVT share 3.50%), the scan
shift through all sixteen chains, the controller pulses, the reset simulation, the RTL and routed netlist side by side
(17,057 ``clk_core`` cycles, 0 mismatches) and the hand-off views (``views of pfc: PASS (0 failures)``). The make ran from
00:14 to 03:20, about 3 hours 6 minutes with the trials beside it.

So r19 closes the ECO stage's pin access fault for a clean checkout of the flow, and leaves three items open: ``clk_core``
insertion (353.7 ps), IR drop at tap 4m, and one M6 spacing marker after the ECO stage's route. ``runs/signoff.csv`` was
not updated from r19, since r19 is not a release; it keeps r13's figures, those of release 1.0.
