Clock tree trials t40 to t51, the ECO route's trunk spacing, and run r20
========================================================================

r19 (``r19-clean-checkout.rst``) left three items open: ``clk_core`` insertion of 353.7 ps at SS, held by the wires of
taps 5m and 5n, whose tap buffer parts stood at the tap column west of their leaves with the branch that feeds them east
of both; static IR drop at tap 4m, where six BUFx24 tap buffers stood side by side; and one M6 spacing marker between a
net that the ECO stage routed again and the trunk driver's wide wire.

Trials
------

Each trial ran the tree stage's first session (``flow/cts.tcl``) by hand on r13's placed database (byte for byte the same
as r19's and r20's), with four threads and a copy of the flow, and was read with the project's clock check in ``func``
mode with clock wires estimated at M6, as in ``r18-branch-spots.rst``. The trials' copy of the flow read the part spot rule
from a setting that the flow does not have. A routed trial then went through the tree's repair, global and detailed route
with the flow's scripts on six threads, and was read again on the detailed route with its extracted SPEF (before any
ECO change). "Parts" are the tap buffers that one tap side is cut into by load (the plan's section Insertion delay); their
"spot" is where the buffer stands.

.. list-table::
   :header-rows: 1
   :widths: 7 45 14 12 22

   * - Trial
     - Tree
     - SS estimate ``clk_core`` (ps), skew; ``clk_mem``
     - SS routed (ps), skew
     - Note
   * - t40
     - r14's tree (every part at its tap's spot), with the cell placer split into placing and moving a cell
     - 342.8, 56.7; 291.0
     - not routed
     - the tree database is r14's byte for byte, so the split changes nothing
   * - t41
     - each part moves toward its leaves' centre on an axis where that also brings it nearer the branch or trunk that
       feeds the tap ("toward")
     - 341.4, 57.0; 288.4
     - not routed
     - tap 5m's latest 328.2 ps (r14's tree: 334.0); tap 5n, 339.6 ps, is now the latest tap
   * - t42
     - every part at its leaves' centre
     - 361.9, 78.3; 293.9
     - not routed
     - the branch nets grow and are cut into six parts (four added): fails 350 ps on the estimate
   * - t43
     - t41 with an OR2x6 in place of the controllers' OR2x2
     - 337.8, 57.1; 284.1
     - 349.5, 76.0
     - see below: the logic repeater's trunk net detours around tap 4m's moved parts
   * - t44
     - t43 with ICGx6p67DC clock gates (5.94 fF on CLK, 19.3 ps against 28.4 at SS) and 5 gates to a leaf
     - 337.7, 58.4; 288.3
     - not routed
     - 619 leaf buffers (468), 50 tap parts added by load (30): the extra load on taps and branches takes what the gates
       gain, as with 8 gates to a leaf in trial t27
   * - t45
     - t44 with 6 gates to a leaf
     - 339.4, 60.1; 288.1
     - not routed
     - as t44
   * - t46
     - t43, and each part that the toward rule leaves in place goes half way to its leaves' centre
     - 341.0, 59.0; 285.3
     - not routed
     - tap 5n 343.8 ps (t43: 337.5): half way moves lengthen the branch wires of the latest tap
   * - t47
     - t43 from the flow's own rule (the trial setting removed)
     - 337.8, 57.1; 284.1
     - not routed
     - the tree database is t43's byte for byte
   * - t48
     - t43, and a further part of a side that stays exactly at the side's spot goes half way to its leaves' centre
     - 337.8, 57.1; 284.1
     - not routed
     - tap 4m's parts moved 0.1 um by the toward rule, so none was counted as staying
   * - t49
     - t48 with a part that moves less than 2 um counted as staying
     - 339.2, 62.0; 284.1
     - not routed
     - tap 4m's two register parts moved 8 um east and 4 um north and south; the longer wires cut the ``logic_west``
       branch into three, and the latest tap came 1.4 ps later
   * - t50
     - t49 with the half way move only across the direction of the tap's source (the flow since commit 5f33f87)
     - 337.8, 57.1; 284.1
     - built by r20
     - ``clk_core`` as t43; tap 4m keeps two tap buffers and a delay buffer at its spot, and its two other register parts
       stand 4 um north and south of it (r19: six tap buffers and two delay buffers within 1 um)
   * - t51
     - t50, and a part of a tap on its source's row that moves 2 um or more along the row also moves 3 um off it
     - 338.5, 59.1; 285.0
     - 349.3, 74.9
     - run to test the cause of t43's detour: the logic repeater's net still extracts at 23.8 fF (t43: 22.3 fF, r20:
       22.7 fF, r19: 17.8 fF), so the parts on the row are not the whole cause

The OR2x6 at SS takes 18.8 ps into the trunk driver against the OR2x2's 22.2 ps, and leaves 12 ps of slew against 20 (the
Liberty tables at 8 ps of input slew and 3 fF); on the estimate it gives 3.6 ps (t41 to t43). The toward rule gives
1.4 ps (t40 to t41), all of it at taps 5m and 5n.

t43 routed
----------

After the tree's repair t43 read +5.3 ps of setup at SS and -3.3 ps of hold at FF; hold buffers by class at the tree stage
(``make hold-report``'s script on that database, flow mode at FF) were 3,747 against r19's 3,691, with register-to-register
chains 114 against 52 and every other class within 30. Global route: +5.2 ps of setup after its repair (r19: +9.4), no
overflow; detailed route: no violation. The routed check reads 349.5 ps at SS (skew 76.0 ps) and 287.6 ps at TT, and
``clk_mem`` 280.8 ps. The latest register is ``u_pipeline/g_port[5].u_port/g_skid[0].stored[88]_reg`` under tap 5n;
its stages on the extracted route:

.. list-table::
   :header-rows: 1

   * - Stage (cell and the wire after it)
     - r19 routed, latest register under tap 5m (ps)
     - t43 routed, latest register under tap 5n (ps)
   * - Controller: pin buffer, clock gate, OR gate, to the trunk driver's input
     - 67.4
     - 66.0
   * - Trunk driver
     - 48.4
     - 47.1
   * - Logic repeater (cell, then wire)
     - 58.2 (35.2, 23.0)
     - 65.5 (35.7, 29.8)
   * - ``logic_east`` branch part
     - 59.4
     - 57.1
   * - Tap buffer part
     - 54.4
     - 49.3
   * - Leaf buffer
     - 34.9
     - 30.5
   * - Clock gate and the register's wire
     - 31.0
     - 34.0
   * - Total at SS
     - 353.7
     - 349.5

The tap stage and the branch stage are shorter, as the estimate said, but the logic repeater's wire to the
``logic_east`` branch now takes 29.8 ps, with 93.4 ps of slew at the branch input (r19: 23.0 ps and 73.8 ps). The
extracted net is 22.3 fF against r19's 17.8 fF: between x = 165 and 196 um its M6 wire leaves the trunk's row at y = 50 um,
runs 13 to 14 um south on M7 and M5 and comes back, around the branch wires to tap 4m's gate and register parts, which the
toward rule moved to x = 178.7 um on that row. Each logic column's middle tap lies on the trunk's row, so a part of it that
moves along the row puts its branch wire in the trunk's way, where r14's tree had every part at a tap column. Trial t51
moved such parts 3 um off the row, and the net still extracted at 23.8 fF after its detailed route, so those wires are
not the whole cause; what else holds the trunk off its row was not found. t39's detour of the east repeater's net
(``r18-branch-spots.rst``) may be of the same kind.

The ECO route and the trunk's spacing
-------------------------------------

The M6 marker of r19 lies between ``_020461_``, which r19's ECO pass routed again, and ``core_trunk_driver_clock``: a
308 nm M6 jog of the signal at y = 52.304 um, 32 nm from the edge of the trunk's 160 nm wire, where the M6 spacing table
asks 72 nm of any wire beside a wire wider than 32 nm. The router had reported no marker. A diagnosis script (not part of
the project; it lists default-width M6 and M7 segments within 72 nm of a trunk segment in a DEF) found that one pair on
r19's final DEF and nothing else. The ECO route was then run by hand again on r19's checkpoint of its ECO pass
(``eco/pass1.odb``) on three threads, with the 11 trunk nets' wires destroyed as well, so that the router lays them again
with the nets it routes: it ended with no marker, the script found no pair, and the trunk nets came out within 10 um of
their earlier lengths (``core_trunk_driver_clock`` 130.6 um against 134.3). The ECO route does this since commit 5f33f87.
The cause inside the router (why a new default wire beside an unchanged wide wire gets only the layer's minimum spacing)
was not found.

r20
---

``make place NUM_THREADS=8`` in a fresh clone of commit 2e6125b, with ``build/`` linked to an empty cache folder, then
``git pull`` to commit 5f33f87 (which changes no input of the stages up to placement) and ``make signoff NUM_THREADS=8
SIGNOFF_FLAGS=--record`` in the same clone. The RTL is the frozen d331103. Trial t51's route and a hand run of the ECO
stage (below) ran beside it.

Stages
~~~~~~

- The placed database is r13's and the tree stage's database t50's, both byte for byte.
- Tree repair: 2,148 hold buffers inserted, +3.1 ps of setup at SS and -3.3 ps of hold at FF. Hold buffers by class at
  the tree stage (the hold report's script on that database, flow mode at FF): 3,683 (r19: 3,691; r13: 3,575):

  .. list-table::
     :header-rows: 1

     * - Class
       - r20
       - r19
     * - macro input
       - 1,400
       - 1,378
     * - other: memory port input
       - 1,202
       - 1,211
     * - scan step, between leaves
       - 806
       - 833
     * - other: AXI input port
       - 137
       - 137
     * - other: scan_in port
       - 71
       - 72
     * - register to register
       - 59
       - 52
     * - clock crossing
       - 8
       - 8

- Global route: -10.7 ps of setup and -9.2 ps of hold at SS after its repair (r19: +9.4 and +6.3), no overflow.
- Detailed route: no violation. On its database, extracted by hand with the flow's script, the clock check reads 346.6 ps
  for ``clk_core`` at SS (skew 73.5 ps) and 285.0 ps at TT, and 287.3 ps for ``clk_mem``; sign-off's ``ir`` check alone
  (``--only ir`` on that database) passed at 2.43% on VDD and 2.43% on VSS, worst at tap 4m (r19's final layout: 3.04% and
  3.27%).
- ECO stage, the tool's lines::

      ECO pass 0: setup -23.44 ps, TNS -43.54 ps, hold -14.81 ps, slew 94, cap 0, cells -, nets -, router -
      ECO: pass 1 route attempt 1 stopped on u_pipeline\/g_port\[5\].u_port\/g_skid\[1\].stored\[51\]_reg/SE without access point; its net is routed again
      ECO pass 1: setup -9.36 ps, TNS -9.36 ps, hold 9.92 ps, slew 0, cap 0, cells 1140, nets 723, router 0
      ECO pass 2: setup -10.12 ps, TNS -10.12 ps, hold 8.31 ps, slew 0, cap 0, cells 3, nets 5, router 0
      ECO pass 3: setup -5.68 ps, TNS -5.68 ps, hold 8.31 ps, slew 0, cap 0, cells 5, nets 8, router 0
      ECO: the extracted check still fails after 3 passes

  Each route also laid the 11 trunk nets again, and each ended with no router marker. The stage did not close: after pass 1
  one path failed, and passes 2 and 3 found only pin swaps and one resize for it. On pass 2's route (read by hand at SS with
  the flow's SDC) it is ``u_pipeline/g_port[2].u_port/wait_quarter[0]_reg`` to ``state[5]_reg`` of the same port, -10.12 ps:
  the launch register sits under tap 5m's register side behind a delay buffer (325.2 ps), the capture register under tap
  4n (264.7 ps), and the data path passes a buffer driving 78 loads (69 fF), whose wire puts 150 ps on the next gate.

Clock tree
~~~~~~~~~~

The project's clock check on the final database and SPEF (a hand run of the ``make signoff`` recipe's own checks on a
copy of the build, since the sign-off run was still going; func and capture give the same figures; reports in
``r20-clock/``):

.. list-table::
   :header-rows: 1

   * - Domain, corner
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
     - r19 latest (ps)
   * - ``clk_core``, SS
     - 273.5
     - 347.6
     - 74.0
     - 353.7
   * - ``clk_core``, TT
     - 218.4
     - 285.9
     - 67.5
     - 291.5
   * - ``clk_core``, FF
     - 189.0
     - 255.0
     - 66.0
     - 260.6
   * - ``clk_mem``, SS
     - 249.8
     - 287.2
     - 37.4
     - 286.0

The clock check passes in func and capture at SS, TT and FF: ``clk_core`` insertion is 347.6 ps at SS against 350 ps, at
``u_pipeline/g_port[4].u_port/head_wdata[16]_reg`` under tap 5n. Its stages on the final extraction:

.. list-table::
   :header-rows: 1

   * - Stage (cell and the wire after it)
     - r19 final, under tap 5m (ps)
     - r20 final, under tap 5n (ps)
   * - Controller: pin buffer, clock gate, OR gate, to the trunk driver's input
     - 67.4
     - 66.0
   * - Trunk driver
     - 48.4
     - 47.3
   * - Logic repeater (cell, then wire)
     - 58.2 (35.2, 23.0)
     - 67.7 (35.7, 32.0)
   * - ``logic_east`` branch part
     - 59.4
     - 55.3
   * - Tap buffer part
     - 54.4
     - 48.9
   * - Leaf buffer
     - 34.9
     - 30.9
   * - Clock gate and the register's wire
     - 31.0
     - 31.5
   * - Total at SS
     - 353.7
     - 347.6

The logic repeater's wire, which detours as on t43, is now the stage that holds the floor: 32.0 ps and 99.2 ps of slew at
the branch input, against r19's 23.0 ps and 73.8 ps.

Sign-off
~~~~~~~~

The tool's lines for the check that failed::

    FAIL  slack        60 of 63 items passed, 821 s
            fail setup/func/SS: -0.005681 ns (at least 0), u_pipeline/g_port[2].u_port/wait_quarter[0]_reg/QN to u_pipeline/g_port[2].u_port/state[5]_reg/D; 1 of 30636 endpoints miss, by 0.005681 ns in all
            fail setup/shift/SS: -0.005681 ns (at least 0), u_pipeline/g_port[2].u_port/wait_quarter[0]_reg/QN to u_pipeline/g_port[2].u_port/state[5]_reg/D; 1 of 30640 endpoints miss, by 0.005681 ns in all
            fail setup/capture/SS: -0.005681 ns (at least 0), u_pipeline/g_port[2].u_port/wait_quarter[0]_reg/QN to u_pipeline/g_port[2].u_port/state[5]_reg/D; 1 of 30640 endpoints miss, by 0.005681 ns in all

Sign-off's timer reads the same -5.68 ps as the ECO stage's last extracted check. ``ir`` (2 of 2), ``routing`` (5 of 5) and
``drc`` (3 of 3) pass, so r19's two other failures are closed on this layout: static drop 2.43% (17.0 mV), worst at tap
4m. ``clocks`` passes 33 of 33, and the worst hold is +8.31 ps at FF. The verdict::

    SIGNOFF FAIL pfc (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

With the pending rows ``pfc:slack:setup/func/SS``, ``setup/shift/SS`` and ``setup/capture/SS`` that this record adds, a
``signoff run --only slack`` on a copy of r20's build marks the three items open (``SIGNOFF PARTIAL``, ``open: slack``).

Own checks
~~~~~~~~~~

The ``make signoff`` recipe runs the project's own checks after the sign-off run. They were run by hand, in the recipe's
order, on a copy of r20's build while the sign-off run was going: the floorplan and chain check, the cell check (69,898
standard cells, 55.38% utilization without filler, SLVT share 3.41%), the clock check (above), the scan shift through all
sixteen chains, the controller pulses, the reset simulation, the RTL and routed netlist side by side (17,057 ``clk_core``
cycles, no mismatch) and the hand-off views (``views of pfc: PASS (0 failures)``) all pass, and each fails on its bad input.

ECO trial e1
~~~~~~~~~~~~

The ECO stage's repair asks ``repair_timing`` for size-up, pin swap and buffer moves on 20% of the failing endpoints. On r20
its later passes found only pin swaps and one resize. The stage was run again by hand (the flow's ``eco.tcl`` from a copy)
on r20's detailed route, on six threads, with unbuffering and cloning added to the moves and all failing endpoints
repaired (``-repair_tns 100``)::

    ECO pass 0: setup -23.44 ps, TNS -43.54 ps, hold -14.81 ps, slew 94, cap 0, cells -, nets -, router -
    ECO: pass 1 route attempt 1 stopped on u_pipeline\/g_port\[5\].u_port\/g_skid\[1\].stored\[51\]_reg/SE without access point; its net is routed again
    ECO pass 1: setup 0.33 ps, TNS 0.00 ps, hold 9.92 ps, slew 0, cap 0, cells 1096, nets 617, router 0

It ended clean after one pass, with +0.33 ps of setup on the stage's own extraction. Sign-off's ``slack`` check alone on
that database (``--only slack``; the final stage's filler not added) passed 63 of 63, with +0.33 ps of setup at SS and
+9.92 ps of hold at FF. The flow's ECO stage was not
changed: a changed stage needs its own clean checkout and sign-off run before its layout can be a release.

Outcome
~~~~~~~

r20 closes the clock check (347.6 ps), IR drop and the routing rule marker on the flow's tree, and leaves setup open by
5.68 ps on one path, which the ECO stage did not repair. So there is no release 1.1; release 1.0 stays the release, and
``runs/signoff.csv`` keeps r13's figures.

