r9 trials: ECO route, shift constraints and the power grid on r8's layout
=========================================================================

Scratch runs on the databases of r8 (``runs/r8-clean-checkout.rst``, RTL d331103), made to choose the changes of commits
ea6b954, 4b248a5 and ea73751 before the clean-checkout run r9. The sign-off figures are ``signoff run --only`` on r8's
layout, with an output folder of their own; the ECO trials ran ``flow/eco.tcl`` on r8's detailed-route database.

ECO route
---------

r8's ECO stage ended in a segmentation fault at the start of its detailed route, on twelve threads and again on four. Its
snapshot compared each cell's master and place only, and legalization moved the neighbours of resized cells::

    [INFO RSZ-0043] Swapped pins on 26 instances.
    ECO: 4950 nets touched

The snapshot now holds each cell's pin connections too, and unchanged cells are locked while the others are legalized. Trial
t1 (eight threads), with the other nets' wires left in place::

    ECO: 77646 cells locked for legalization
    ECO: 3191 nets touched
        Completing 30% with 1007987 violations.
        Completing 100% with 2575679 violations.
    Error: checkConnectivity break, net p0_req_addr[7]
    Command terminated by signal 11

The router's first pass covers the whole die whatever the change, and on this database it ended in the same fault as r8's
four-thread run (then on ``p0_rsp_rdata[37]``). The ECO stage now clears the wires of every signal net after the incremental
global route and routes them all from their guides, the detailed-route stage's own case. Trial t2 (five threads, hold margin
10 ps) ran it:

::

    [INFO RSZ-0046] Found 1317 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0043] Swapped pins on 20 instances.
    ECO: 77525 cells locked for legalization
    ECO: 6657 nets touched
    ECO: wires of 74929 signal nets cleared for the route
    [INFO DRT-0199]   Number of violations = 23629.
    [INFO DRT-0199]   Number of violations = 128.

The first pass ended with 23,629 violations (against 2,575,679 in t1), the fifth with 128, and the router went on past the
point where the other runs had crashed. From the eighth pass to the 25th it held between 57 and 87 markers, like r8's own
detailed route, which ended at 42 RECTONLY markers on the double-width trunks; the trial was stopped there to free the
machine for r9, so its slack after the route was not read. Hold repair (10 ps margin) stopped with RSZ-0064 at -4.98 ps in
its table, on a scan input of a fill slot, after 8 buffers.

Shift constraints
-----------------

r8's shift mode timed the scan pins against the PLL legs, which the synchronized ``scan_en`` holds shut in shift::

    fail setup/shift/SS: -4.7883 ns (at least 0), scan_in[4] to u_frame_store/bank[0].u_channel/merge_slot_data_reg[88]/SI
    fail output_setup/shift/SS: -5.0823 ns (at least 0), u_pipeline/g_port[0].u_port/g_skid[1].stored_reg[75]/QN to scan_out[6]
    fail hold/shift/SS: -0.21489 ns (at least 0), u_fill/u_reset_handshake/acknowledge_reg/QN to u_fill/u_reset_handshake/u_acknowledge_sync/sync_stage1_reg/D

A first try declared ``scan_clk`` and the PLL legs logically exclusive in shift. The sign-off timer then dropped the crossing
hold misses (the scan legs' false paths, as in the repair mode) but still reported ``scan_in[4]`` against ``clk_core_pll``,
so the committed constraints name the scan ports instead (``set_false_path -from scan_in -to`` the PLL legs, and from the PLL
legs to ``scan_out``). With them, shift at SS shows only the functional paths that func shows::

    fail setup/shift/SS: -0.059903 ns (at least 0), u_pipeline/u_arbiter/eligible_reg[1]/QN to u_pipeline/a_wdata_reg[43]/D; 73 of 30574 endpoints miss

and no output or hold miss at SS; at TT and FF shift hold shows func's stride RAM paths.

Power grid
----------

``signoff run --only ir`` on r8's final database with its grid taken out and built again by ``flow/pdn.tcl`` in a scratch
session (the routed signals stay as they were, so only the IR figures of these layouts mean anything). The macros draw the
specification's 3.0 mW per bank and 0.6 mW per other macro; the figures are estimates.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst cell (either rail)
   * - r8: M7 and M8 every 21.6 um, M9 1.6 um every 43.2 um
     - 7.82%
     - 7.73%
     - 38 mV
   * - M8 and M9 pairs of 1.6 um every 5.4 um
     - 7.25%
     - 6.03%
     - 33 mV; no cell under 10.9 mV
   * - M9 pairs of 6 um every 14.4 um, M8 every 5.4 um
     - 4.74%
     - 4.69%
     - 15 mV (VDD); tag RAMs 33 mV
   * - also M7 every 10.8 um, register files with M5 straps of 0.12 um every 2.16 um
     - 2.54%
     - 2.85%
     - 12 mV; tag RAMs 17 to 20 mV
   * - committed: M8 and M9 pairs of 1.88 um every 5.4 um, M8 pair under the bump points, register-file straps 0.312 um every 1.08 um
     - 2.46%
     - 2.77%
     - 15 mV; tag RAMs 17 to 19 mV

In the second row no cell anywhere read less than 10.9 mV of drop, and the solver's segment currents showed why: all of a
bump's current, up to 19 mA, ran along its 1.6 um M9 strap for 2.7 um to the first M8 strap of its rail::

    M9,226.5600,50.2200,M9,226.5600,51.3510,1.916e-02

Wide M9 straps removed that floor, but the deck allows M9 2 um at most (M9.W.5), so the committed grid keeps the straps at
1.88 um, as dense as pdngen allows, and puts an M8 pair under each pair of bump points. The worst drop left is at the four tag
RAMs in the middle of the logic region, about 4 mV above the cells around them.
