Run r22: the first layout built for 909 ps, placement to the ECO stage
======================================================================

Run r22 is the flow of commit c2c7a78 and later (``make final NUM_THREADS=8``) on the committed files, with the flow's
repair mode at 909 ps, the spare cells, the register-file straps and the clock units. Synthesis is release 1.1's (the RTL
and synthesis settings are unchanged, so its stage did not run again). Floorplan to placement ran once; the tree stage ran
four times and the global route stage three times, each stopped or changed for the reason below. The third global route
went on through detailed routing into the ECO stage, which stopped in its second pass. The ECO stage then ran twice more
from the same detailed route, in the forms of 044e4be and c574891; the second of them, signed off at 207f5d3, missed the
project's clock check by 1.5 ps, and the clock ECO stage of 72c56df, which swaps one delay pad to SLVT on the routed
database, made r22's final layout (sections ECO stage, committed forms; Sign-off; Clock ECO below; the generated figures
of the final layout are in ``r22-grades.rst``).

Placement
---------

``make reports`` equivalent on r22's placed database (``flow/report.tcl`` per mode, SS, placement parasitics, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_core``
     - ``clk_core_pll`` WNS (ps)
     - ``clk_mem_pll`` WNS (ps)
     - Failing
   * - func
     - 1000 ps
     - +108.1
     - +86.3
     - 0
   * - func_fast
     - 909 ps
     - +17.1
     - +86.3
     - 0
   * - shift_fast
     - 909 ps
     - +17.1
     - +328.4
     - 0
   * - capture_fast
     - 909 ps
     - +17.1
     - +86.3
     - 0

The placement stage's repair took 965 failing endpoints (WNS -105.6 ps at 909 ps) to +20.8 ps against its 20 ps margin
with 891 resized cells (837 of them a Vt swap) and 18 buffers. SLVT is 1.3% of the cells, utilization 53.4%. The floorplan
check passes: 696 spare cells in 24 groups (1.06% of 65,577 cells), 138 spare flops on ``clk_core`` and 6 on ``clk_mem``.
The early sign-off run on this database (``signoff run signoff/pfc.toml --early``, two jobs) passes ``constrained``
(26 of 26), ``exceptions`` and ``sdc`` with the spare flops placed.

Tree, first build: clock units with their clock gates
-----------------------------------------------------

With each port's clock gates moved to its unit's tap as well as its registers (257 sinks moved), tap 5n's gate side took 36
pins and 130.8 fF in 4 parts (r21: 20 pins, 73.0 fF) and four of the eight ports. The tree stage's balancing ended with the
latest core tap at 352.3 ps (tap 5m; r21: 338.7 ps at tap 5n), and r21's routed insertion came 8.4 ps above its balanced
figure, which would put this tree over 350 ps. The run was stopped in the tree stage's repair. Moving only the ungated
registers (152 moved), the same placement balanced at 338.1 ps (tap 8), and that tree was kept.

Tree, second build: the hold repair at 909 ps
---------------------------------------------

Setup repair on the tree went from -124.3 ps (1,001 endpoints) to +0.01 ps. The hold repair then inserted 53 buffers and
stopped with hold at -70.1 ps at FF (``RSZ-0064``), the worst endpoints the bank channels' slot registers' scan inputs
(``u_frame_store/bank[0].u_channel/merge_slot_data[52]_reg/SI``). On r21 at 1000 ps the same step inserted 2,148 buffers
and ended at +10.0 ps. The repair declines a buffer whose driver's setup slack would fall below zero, and at 909 ps the slot
registers feed the banks' write data with a few ps to spare. The run was stopped at global route.

Tree, third build: setup violations allowed in the hold repair
--------------------------------------------------------------

With ``-allow_setup_violations`` the hold repair inserted 3,849 buffers and met hold (+17.6 ps at SS, -1.1 ps at FF), but
setup fell to -179.3 ps at SS (TNS -91.3 ns), worst on port 5's and port 4's base adders
(``u_pipeline/g_port[5].u_port/head_sum[18]_reg``, -186.9 ps on the placement estimate): buffers on the port inputs' short
paths also delayed the adders' carry chains, which have 509 ps inside the block at 909 ps. The run was stopped at global
route.

Tree, fourth build: hold cells on the scan inputs
-------------------------------------------------

The fourth build keeps the guarded hold repair and then puts hold cells on the remaining scan inputs alone
(``repair_chain_hold`` in ``flow/hold.tcl``): a link into SI is timed only through the scan input, so its cell delays no
functional path. After the guarded repair's 53 buffers, 12 scan inputs were under the 10 ps margin; three rounds put 23
HB4xp67 cells on them. The stage ended at +1.0 ps of setup at SS and -32.4 / -52.0 ps of hold at SS / FF (placement
estimates), with 99 hold endpoints under 10 ps, all but three met: two skid registers of one port (-52.0 and -51.5 ps,
a port input's short path) and one bank write-data pin (-1.1 ps), which the ECO stage's hold repair is to take. This tree
was kept.

Global route
------------

The stage starts from the tree at -85.0 ps of setup on the global route's parasitics (1,407 endpoints; r21 at 1000 ps:
-82.6 ps, 732 endpoints).

- With incremental routing open across ``repair_design`` and ``repair_timing`` (the stage as r21 ran it), the router
  stopped after the repair's first iterations with ``GRT-0229`` (vertical edge usage 65535 at gcell (501, 81), limit
  3400): an underflow of the edge's usage count, as in the router's known incremental cases.
- Without incremental routing during the repair, the repair reached +4.4 ps (51 endpoints under its 20 ps margin, 223
  buffers, 756 resized cells), but routing the whole design again after legalization (835,224 um against 815,201 um
  before the repair) gave -156.2 ps on the stage's own timer and -218.5 ps in a second session, worst on the read
  crossbar from bank 0's channel to every port's ``rsp_rdata[37]``: two repeaters before the banks drive 39.5 and 46.1 fF
  of wire across the west bank group (172 and 295 ps of wire and cell), routes that the repair had not timed. The run was
  stopped in detailed routing.
- The third form, the stock flow's, keeps the repair outside incremental routing and opens it around the legalization
  alone, so the repair's routes stand. The same repair (223 buffers, 756 resized cells) then ends the stage at -11.27 ps
  of setup and TNS -118.2 ps on the global route's parasitics, with hold at -11.30 ps at SS (r21 at 1000 ps: -10.65 ps
  and -10.65 ps). Detailed routing started from this result.

Detailed route and ECO stage
----------------------------

Detailed routing ended with no router violation. The ECO stage's figures, each after extraction of the routed database
(the stage's own timer, 909 ps, SS for setup and FF for hold):

.. list-table::
   :header-rows: 1

   * - Pass
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Slew misses
     - Cells changed
     - r21 at 1000 ps
   * - 0 (detailed route)
     - -45.20
     - -419.12
     - -30.49
     - 138
     - -
     - -23.44 / -43.54 / -14.81 / 94
   * - 1
     - -35.24
     - -227.31
     - -0.33
     - 0
     - 1,074 (157 hold buffers)
     - +0.33 / 0.00 / +9.92 / 0, clean

In pass 1 the session's own timer had the setup repair at +10.2 ps (from -11.9 ps after 157 hold buffers), but the
extraction after its route read -35.24 ps, worst on the read crossbar (``p0_rsp_rdata[22]_reg``). The likely reading, not
yet checked path by path, is that the session's estimate of the changed cells' wires on the long crossbar nets falls short
of what the router lays over the west bank group.

Pass 2 stopped in its setup repair with ``RSZ-0074`` (failed to build a tree from the global routes for the net of
``_064915_/Y``: a route to 1 pin where 2 were expected), after four ``RSZ-0075`` warnings that rebuffering a driver failed
(``u_frame_store/bank[6].u_channel/forward_reg/QN`` among them). The stage's global routes after pass 1's routing are
incomplete for such a net and the rebuffer move reads them, as far as the messages tell; the stage ends on it with an
error.

ECO trial: the second pass run by hand from pass 1's routed database, with the setup repair's moves cut to sizeup, swap
and clone (a copy of the pass script outside the repository, the stage's own route script after it). The pass ran without
error and counted 61 changed cells, among them 10 resized, 1 cloned and 11 hold buffers, with 3 pin swaps; and the routed, extracted database read
-1.75 ps of setup (TNS -1.75 ps, one endpoint) and +4.24 ps of hold, with no router marker. The ECO stage now uses these
moves after its first pass. A third pass was under way when the session ended, so r22 still has no final database.

ECO stage, committed forms
--------------------------

The whole stage (``make final NUM_THREADS=8`` in the build folder, which reran it from the detailed route since its
inputs had changed) in two committed forms; the stage's own timer at 909 ps, SS for setup and FF for hold, after each
pass's route and extraction:

.. list-table::
   :header-rows: 1

   * - Pass
     - 044e4be: setup / TNS / hold (ps), cells
     - c574891: setup / TNS / hold (ps), cells
   * - 0 (detailed route)
     - -45.20 / -419.12 / -30.49, -
     - -45.20 / -419.36 / -22.27, -
   * - 1
     - -35.24 / -227.31 / -0.33, 1,074
     - -37.25 / -245.32 / -1.17, 1,062
   * - 2
     - -1.75 / -1.75 / +4.24, 61
     - -1.53 / -1.53 / +4.24, 60
   * - 3
     - +4.74 / 0.00 / +4.24, 2
     - +5.01 / 0.00 / +4.24, 1

Every route ended with no router marker. Sign-off on 044e4be's final layout (``signoff run``, both configurations, four
cores each) gave SIGNOFF PASS for ``pfc`` (setup +41.8 ps, hold +4.24 ps) and, for ``pfc_fast``, a ``slack`` failure of
one endpoint, ``p5_req_addr[28]`` to port 5's ``head_sum[28]_reg``, by 2.30 ps in func and capture at SS, where the
stage's timer read +11.05 ps. The difference is all in the input's arrival (785.4 ps at the input buffer's output in
sign-off, 772.1 ps in the stage): a port budget counts from the register whose clock arrival is nearest the mean, the
SDC picks that register when it is read, and the stage read it before the extracted wires, so it picked
``u_frame_store/u_fill_writer/written[107]_reg``, whose extracted arrival lies 13.3 ps before the mean. Read again on the
extracted wires, the same database and SPEF gave ``u_frame_store/bank[5].u_channel/fill_written_reg`` and -1.85 ps on
that path. c574891 reads the constraints again after each extraction (and the SPEF again after them); its run is r22's
final layout.

Sign-off
--------

Both configurations on the ECO stage's layout at commit 207f5d3, ``signoff run ... -j 4 --record``, side by side in the
build folder:

- ``pfc`` (1.0 GHz): SIGNOFF PASS, 28 passed. Setup +41.8 ps at SS in func and capture, on ``axi_rvalid`` into the
  prefetch queue's read pointer in ``clk_mem``, which the grade does not change; the worst ``clk_core`` path is +96.0 ps
  (bank 6's RAM output through the read crossbar to ``p0_rsp_rdata[63]_reg``), the 1.0 GHz grade's margin. Hold +4.24 ps
  at FF (bank 5's merge slot into its RAM).
- ``pfc_fast`` (1.1 GHz): SIGNOFF OPEN, 24 passed, and open bench, coverage, mutants and gatesim; every timing and
  physical check passes. Setup +5.01 ps at SS in every mode (the same read crossbar path), one endpoint under 10 ps; hold
  +4.24 ps. Test ``reset_both`` fails at 909 ps on the RTL and on both netlists, and so the coverage and mutant runs,
  which run it, stop on it. At 909 ps the memory reset of the test's second round falls between the AW of port 0's write
  to ``0x1dc0`` (1642.4 ns) and its B; the port's read of the same word, accepted before the reset, misses after it and
  the refetched page brings back board memory's old value, which the specification allows for a write that had no
  response (Resets, ``rst_mem_n`` alone). The bench fixes a read's expected value when the port accepts it, so it allows
  only the new one. At 1000 ps the B comes first (1758.7 ns) and the test passes. With the bench's default draw (the one sign-off runs)
  it fails at every period tried below 1000 ps (0.95, 0.92 and 0.909 ns) and for Verilator seeds 1 to 6; with the bench's
  own draws 2 to 7 (``+seed``) it passes at 909 ps, by hand on sign-off's RTL build. The five items stand in tb/pending
  with that reason.

The project's checks on the same layout (each ``make`` target by hand, four threads, in the order of ``make signoff``):
every one passed and each failed on its bad input, except two. ``clock-check`` fails: ``clk_core`` insertion at SS is
351.5 ps in func and capture against 350 ps (skew 69.3 ps), on 29 registers over 350 ps, all of them ``pin_frame`` and
``wait_quarter`` registers of ports 0 to 3 on leaves 256 to 259. Placement put those registers beside the west bank group
at (63 to 67, 18) um, at the far end of tap 4n's register-side net (its buffer at (48.2, 19.1) um drives nine leaves over
19 um, 37 fF), where the last leaf's input slews at 94 ps and the leaf takes 45.9 ps. Swapping those three leaves to
BUFx16f, BUFx24, BUFx10 or BUFx8 on the same wires (timed by hand) made them later, 355 to 362 ps. ``check-cells-fault``
stopped with ODB-0368 when its bad copy swapped a spare cell, which is dont_touch; a83d9a2 clears that on the copy, and
the target then failed as it must (67.44% SLVT).

Clock ECO
---------

The three leaves cannot be made faster on their wires, but their branch can: ``core_tap4n_registers_3`` and the other three
register taps of column 4n hang behind the delay pad ``clock_pad_10``, a BUFx12f in LVT (the tree's pad cell), which takes
23.9 ps. Timed by hand on the final database and SPEF with that pad swapped to the SLVT flavour of the same cell (same
outline and pins, so no cell moves and no wire changes), the latest registers read 346.5 ps at SS, and the flow's timer
left setup at 909 ps (+5.01 ps in func and capture) and hold at FF (+4.24 ps in func and capture, +10.03 ps in shift) as
they were.

Commit 72c56df makes this a stage of the flow (``flow/clock_eco.tcl``, between the ECO stage and the final stage): for each
tap named in ``CLOCK_ECO_TAPS`` it finds the pad that drives the tap's input, stops unless that pad is of
``CLOCK_PAD_CELL`` and the new flavour has the same outline and pins, and swaps it. Given a leaf in place of a tap, the
stage stopped, as it must. ``make final`` then ran the new stage and the final stage alone, since the ECO stage's inputs had
not changed (2 minutes), and the project's clock check on the result read 347.1 ps at SS in func and capture (skew 65.0
ps), where the latest registers are now bank 6's fill slot registers; ``clk_mem`` 283.8 ps.

Sign-off of the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both configurations at commit 72c56df on the final layout, ``signoff run ... -j 4 --record``, side by side in the build
folder, and the project's checks by hand beside them, as on 207f5d3: ``pfc`` SIGNOFF PASS (28 passed), ``pfc_fast``
SIGNOFF OPEN (24 passed; bench, coverage, mutants and gatesim open on test ``reset_both``). Setup and hold are those of
207f5d3's runs within 0.3 ps at TT and FF and equal at SS (+41.8 and +5.01 ps, +4.24 ps). Every project check passed and
each failed on its bad input; the clock check reads 347.1 ps. The generated tables are in ``r22-grades.rst``; its hold
buffer tables for r22 were taken on the tree stage's and the ECO stage's databases, and the clock ECO adds no cell.

``signoff run signoff/pfc.toml -j 12 --release`` at d29cd4c (which commits those recorded figures) on the same build:
SIGNOFF PASS, 29 passed, among them ``lock`` and ``record`` (26 of 26), in 43 minutes.
