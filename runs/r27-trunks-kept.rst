Run r27: trunk wires kept through the ECO stage
===============================================

Run r27 is the layout of commit 3aa6412, built by ``make`` from the committed files in a clean clone of the repository,
whose build folder was empty at the start. It keeps the RTL of r24 to r26 (0224382) and the flow of r26 (cd719c2) up to
detailed route, and changes the ECO stage (052030e, 3aa6412):

- Each ECO pass's route keeps the trunk nets' wires from detailed route instead of laying them again from their
  corridors' guides. The router does not hold the trunks' 72 nm against a wire that it adds beside a kept trunk wire (r12,
  r19), so after each route ``flow/trunk_clearance.tcl`` looks for any M6 or M7 shape of another net that faces a trunk's
  wide wire across less than the rule's spacing; where it finds one, the pass is routed again with the trunks relaid on
  their corridors, as on r26.
- The same check runs on the final layout as ``make trunk-clearance``, and ``make trunk-clearance-fault`` draws a signal
  wire 50 nm beside the longest trunk wire and must fail. Both are part of ``make signoff``.

- Where a route with the trunks kept lays shapes too near a trunk, their nets are routed again in the same session beside
  fences within 2 um of each shape (3aa6412); a kept-trunk route that still leaves one, or a marker, or stops on anything
  but a pin without access point, is routed again with the trunks relaid.

How it was built: ``make cts NUM_THREADS=14`` on the files of 9ed5382, whose stage inputs up to the tree equal 3aa6412's,
then ``make droute NUM_THREADS=14`` on 052030e, whose inputs up to detailed route are the same, and ``make final
NUM_THREADS=14`` on 052030e, stopped in the ECO stage (below), and on 3aa6412, each in the same clone and build folder; no
stage's input hash was set by hand. ``make signoff NUM_THREADS=6`` then ran in the project's folder at dd0cdb1, with a
clean work tree and the same build folder: every stage's input hash matched, so no stage ran again.

Up to detailed route the stages gave r26's figures: 66,698 cells after synthesis; the tree stage balanced the latest core
tap at 338.2 ps on its estimate (tap 5n) and its repair read +0.8 ps of setup at SS and -2.7 ps of hold at FF at 909 ps;
global route kept 95 corridor regions, routed with no overflow and 840,683 um of wire, and its repair swapped 850 cells to a
faster flavour, sized 97 up and added 109 buffers, for -16.62 ps of setup and -11.52 ps of hold after its incremental route.
Detailed route ended with no violation in 30 minutes on fourteen threads.

Clock insertion at detailed route
---------------------------------

On detailed route's extraction (a session of its own, ``flow/extract.tcl``) the project's clock check reads ``clk_core`` at
350.4 ps at SS in func (skew 60.4 ps) at ``u_pipeline/g_port[4].u_port/limit[16]_reg``, as on r26, and ``clk_mem`` at
290.6 ps. The clock ECO stage's script, run by hand on the same database and extraction, finds 68 sinks over 346 ps, two
of them with no delay pad on their path; with its three pad swaps (``clock_pad_14``, ``clock_pad_17``, ``clock_pad_32``)
the latest sink is ``u_fill/u_write_queue/entry[93]_reg`` at 346.1 ps, the sink that read 351.4 ps on r26's final layout.
So the tree itself leaves 3.9 ps under the limit once its pads are fast, and the 5.3 ps that r26 lost at that sink came
from the ECO stage's routes, which laid the trunks again. (On the detailed route alone the script took its swaps back,
since hold at FF was -6.53 ps before the ECO stage's hold repair.)

The trunk clearance check on the detailed route found no shape of the 77,640 routed signal nets within 72 nm of a wide trunk
wire, in 2 minutes 14 seconds; with a signal wire drawn 50 nm beside ``core_trunk_repeater_logic_clock`` on M6
(``CLEARANCE_FAULT_NM=50``) it named that wire alone and failed.

Tree trial
----------

A tree with ``CLOCK_BRANCH_LOAD_FF`` at 40 fF against 60 cut each logic branch into four buffers instead of two. On the tree
stage's estimate the latest core tap came at 340.9 ps (tap 5s) against 338.2 ps: the two extra buffers at each branch spot
load the logic repeater's net, whose far end already has the slowest slew of the tree (94.4 ps at
``core_trunk_logic_east_1/A`` on the detailed route), and the column 3 to 6 taps came 1 to 15 ps later. It was not kept.

Match with the RTL
------------------

r26 failed sign-off's ``rtl`` check at both grades, and the one register cell whose kind differed from r25's netlist was
the memory-down reset synchronizer's second stage, ``u_fill/u_reset_handshake/u_mem_down_sync/u_stage2``, made
DFFASRHQNx1 SLVT by the ECO stage's threshold swap. ``signoff run signoff/pfc.toml --only rtl`` with ``-D layout=`` naming
a folder that held the synthesized netlist and one database each, at about 5 minutes a run:

.. list-table::
   :header-rows: 1

   * - Database
     - ``rtl``
   * - floorplan (scan flops swapped in)
     - pass, 7 of 7; 15,157 of 15,166 registers' next states proved, 9 on 64 random runs
   * - the same, ``u_stage2`` swapped to DFFASRHQNx1 SLVT
     - pass, 7 of 7
   * - the same, every sequential cell (SDFHx1, DFFHQNx1, ICGx2, DFFASRHQNx1) swapped to SLVT
     - pass, 7 of 7
   * - the same, every cell with an SLVT twin swapped to it (66,698 cells)
     - pass, 7 of 7
   * - placement, tree stage before and after its repair, global route (850 flavour swaps), detailed route
     - pass, 7 of 7 each
   * - the ECO stage's first pass after its repairs (``pass1.odb``: 1,050 cells and 591 nets changed, 60 flavour swaps,
       as on r26)
     - pass, 7 of 7

So the SLVT synchronizer flop is not the cause, nor is any threshold swap: the check passes on a netlist whose every cell
is SLVT. Up to the first ECO pass's repair, r27's netlist is r26's (the same figures at every stage, and the same cells
and nets changed by that repair).

The ECO stage
-------------

``make final`` first ran the ECO stage of 052030e. Its first pass's route, with the trunk wires kept, stopped on
``p5_rsp_rdata[9]_reg/SE`` without access point (DRT-1231), as on r26; its second attempt ended with no marker, but the
clearance check found 9 shapes of two nets, ``_026021_`` and ``_026860_``, on M6 at 32 nm beside the trunk net of
``core_trunk_repeater_east`` (its wide wire from x = 356.1 to 406.8 um at y = 53.0 um), so the pass went on to relay the
trunks. The stage was stopped there. Fences along every trunk (8 nm obstructions at 32 nm beside each wide trunk shape),
tried by hand on the same first-pass checkpoint, held the route at 141 markers after its tenth round, where the same
route without them had ended clean after four, and that trial was stopped too. 3aa6412 then put fences only within 2 um
of each shape too near a trunk, and routes those shapes' nets again in the same session. ``make final`` ran the ECO stage
of 3aa6412 from its start:

.. list-table::
   :header-rows: 1

   * - Route
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Slew violations
     - Cells and nets changed by the pass
     - Trunks
   * - detailed route
     - -54.77
     - -1717.43
     - -0.58
     - 87
     - none
     - as detailed route laid them
   * - pass 1 (three route attempts)
     - +2.70
     - 0
     - -1.20
     - 0
     - 1,050 cells, 591 nets
     - relaid: attempt 2, with the trunks kept, left the same 9 shapes after the two nets were routed again beside 18
       fences in the same session
   * - pass 2 (kept)
     - +2.70
     - 0
     - +10.01
     - 0
     - 18 cells, 18 nets
     - kept as pass 1 relaid them; no shape too near

The second route in the same session gave the two nets the very shapes they had before, fences or not, so the local
fences did nothing, and the first pass relaid the trunks as r26's did. The second pass then kept pass 1's relaid trunk
wires, where r26's relaid them once more. The clock ECO stage found the latest sink at 360.9 ps on the ECO stage's
extraction (``u_pipeline/g_port[4].u_port/limit[16]_reg``) and 1,260 sinks over 346 ps, 1,066 of them with no pad; it
swapped the same three pads to SLVT, which took the latest sink to 359.8 ps and hold at FF from +2.60 to +0.75 ps on the
flow's extraction, and kept them.

Clock insertion
---------------

The project's clock check on r27's final layout reads ``clk_core`` at 359.8 ps at SS in func (skew 59.3 ps), at
``u_fill/u_write_queue/entry[93]_reg``, 9.8 ps over the limit and 8.4 ps later than on r26; ``clk_mem`` reads 290.2 ps.
At FF ``clk_core`` reads 270.9 ps (skew 72.5 ps). The trunks that pass 1 relaid are r26's pass 1 trunks (r26 read 360.9 ps
on that route), and keeping them through pass 2 kept that loss. The ECO stage's change therefore made this layout worse:
kept trunks help only where the first route with them kept passes the clearance check, and a pass that relays them should
leave the next pass to relay them again, or the router must be made to hold the trunks' spacing itself (for instance by
routing the nets too near a trunk in a session of their own, behind fences). Neither was run.

Own checks and sign-off
-----------------------

- ``make clock-check``, run beside the sign-off runs: FAIL, ``clk_core`` 359.8 ps at SS in func and capture (skew 59.3 ps),
  298.4 ps at TT and 270.9 ps at FF; ``clk_mem`` 290.2 ps at SS (``r27-clock/``).
- ``signoff run signoff/pfc.toml --only rtl`` on the final layout, beside them: PASS, 7 of 7 (15,166 registers, 11 of 48,006
  compare points on 64 random runs, as at every earlier stage).
- ``make -j2 handoff``, beside the sign-off runs: the views of ``pfc`` checked against each other, pass.
- ``make signoff NUM_THREADS=6`` started at 10:03 and was stopped at 10:53, so neither sign-off run gave a verdict and the
  project's own checks that it runs after them did not run in it. By then, for ``pfc`` (1.0 GHz): ``lock``, ``size``,
  ``structure``, ``placement``, ``design``, ``crossings``, ``equiv``, ``lvs``, ``grid``, ``bench`` (17 of 17),
  ``parasitics``, ``electrical`` (19 of 19), ``slack`` (63 of 63), ``corners``, ``power``, ``coverage`` (5 of 5), ``ir``
  (2 of 2), ``rtl`` (7 of 7), ``macros``, ``routing``, ``gatesim`` (24 of 24), ``drc`` and ``mutants`` (2 of 2) passed.
  For ``pfc_fast`` (1.1 GHz) the same passed, ``slack`` 63 of 63 and ``rtl`` 7 of 7 among them, except ``bench`` (16 of
  17), ``coverage``, ``mutants``, ``gatesim`` (22 of 24) and ``ir`` (1 of 2), open on their pending rows. ``clocks``,
  ``sdc``, ``exceptions``, ``constrained``, ``goals``, ``record`` and ``faults`` had not reported in either run.

What was not run
----------------

The ECO stage with a pass that relays the trunks followed by passes that relay them too, and a route of the nets too near
a trunk in a session of their own behind fences, were not run. The tree was not changed for margin.
