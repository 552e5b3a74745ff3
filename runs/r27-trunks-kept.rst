Run r27: trunk wires kept through the ECO stage
===============================================

Run r27 is the layout of commit 052030e, built by ``make`` from the committed files in a clean clone of the repository,
whose build folder was empty at the start. It keeps the RTL of r24 to r26 (0224382) and the flow of r26 (cd719c2) up to
detailed route, and changes the ECO stage (052030e):

- Each ECO pass's route keeps the trunk nets' wires from detailed route instead of laying them again from their
  corridors' guides. The router does not hold the trunks' 72 nm against a wire that it adds beside a kept trunk wire (r12,
  r19), so after each route ``flow/trunk_clearance.tcl`` looks for any M6 or M7 shape of another net that faces a trunk's
  wide wire across less than the rule's spacing; where it finds one, the pass is routed again with the trunks relaid on
  their corridors, as on r26.
- The same check runs on the final layout as ``make trunk-clearance``, and ``make trunk-clearance-fault`` draws a signal
  wire 50 nm beside the longest trunk wire and must fail. Both are part of ``make signoff``.

How it was built: ``make cts NUM_THREADS=14`` on the files of 9ed5382, whose stage inputs up to the tree equal 052030e's,
then ``make droute NUM_THREADS=14`` and ``make final NUM_THREADS=14`` on 052030e, each in the same clone and build
folder; no stage's input hash was set by hand.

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
