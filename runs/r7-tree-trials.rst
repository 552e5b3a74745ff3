r7: clock tree stage trials on the stitched placement
=====================================================

Scratch sessions on r6's stitched placement (RTL d331103, the place stage of commit 228a383's flow), running the clock tree
stage's own scripts up to a point and reading the result at SS and FF with ``constraints/flow.sdc`` and placement parasitics.
They found why r6 never left its repair and decided the changes in commits 86fa194, e5ab3c1, de36131, 0371b38, be8640b and
e90de4d. Four threads, except where a run of the whole stage is named.

Why r6 did not finish
---------------------

The tree stage repaired timing in the session that had built the tree, after sourcing the SDC again. In that session the
tree's timing read far worse than the same database read afresh: 5,221 failing setup endpoints at SS and FF, TNS -758 ns,
against 368 endpoints in a new session. Read afresh at SS, the tree left 631 endpoints below zero (WNS -181 ps, TNS -20.8
ns). With the placement's 20 ps margin the in-session repair found::

    [INFO RSZ-0094] Found 5472 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 5472 out of 5472 (100.00%) violating endpoints...

Two repeats of the stage with that setting, on 4 and 12 threads, were still in this repair after 15 and 20 minutes and were
stopped. The same
repair to zero slack (``CTS_SETUP_MARGIN_PS = 0``, commit e5ab3c1) took on 531 endpoints, ended at WNS +0.17 ps and took 13
minutes, in a fresh session. The stage now writes the tree to ``tree.odb`` and repairs it in a session of its own
(``flow/cts_repair.tcl``, commit be8640b). Global route repairs with the 20 ps margin again.

Scan chains in leaf order
-------------------------

Each step of a chain from one clock leaf to another is a shift path with no logic between two trees, and it needs hold
buffers wherever the two leaves differ. After the tree, chains stepped between leaves 9,651 times. ``flow/scan_reorder.tcl``
(commit 86fa194) keeps each chain's flops, ends and synchronizer pairs and puts them in order of their leaf net::

    Scan reorder: steps between clock leaves 9651 before, 3478 after; 4 buffers removed

Hold repair at both corners then found 4,917 endpoints and ended in 11.5 minutes. The worst, -527 ps, was the first flop of
chain 3, whose scan input comes from its port with an input delay counted from ``scan_clk`` at the pin, ahead of the tree::

    [INFO RSZ-0032] Inserted 3308 hold buffers.

against 7,631 for r4's tree, which had no chains at all, and 5,288 for r5's tree at SS alone.

Gates and slew
--------------

The first tree of these trials had gate copies of up to 24 registers. An ICGx2 with 21 to 23 registers took 75 to 100 ps at SS
with 123 ps slew, against 24 ps for 5 registers. Gate copies now take 12 registers at most (commit 86fa194).

The clock pins' slew, read at TT on the repaired tree, was over the 60 ps that sign-off allows ASAP7 at 167 pins, up to 167
ps. 132 of them were on leaf nets that also drove two 25 fF SRAM clock pins, and 35 behind ICGx2 gates with 9 to 12
registers. Each macro now has a BUFx12f SLVT of its own beside its clock pins, fed from the nearest leaf net, and every clock
gate and copy is an ICGx4 (commit de36131). On the same placement the tree stage then gave::

    Macro clock buffers: 14
    clock pins 15342, over 60 ps: 0

with the worst at 57.4 ps, on placement estimates. That first version gave each macro one buffer for all its clock pins,
which joined the read and write clocks of a dual-clock queue RAM into one domain: 348 crossing paths under a max-delay bound
then failed, the worst -566 ps from ``axi_rvalid`` to the prefetch queue's read enable. Pins are now grouped by macro and
tap (commit 0371b38), which gives 15 buffers.

The whole stage with both changes, on twelve threads in the clean-checkout run r8 before its restart, then failed in hold
repair::

    [INFO RSZ-0046] Found 4816 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -522.236 | -198547.484 | u_frame_store/bank[0].u_channel/merge_slot_data_reg[52]/SI
    final |       0 |   14360 |            0 |    +4.7% | -252.844 | -31935.859 | u_frame_store/bank[0].u_channel/merge_slot_data_reg[52]/SI
    [ERROR RSZ-0060] Max buffer count reached.

against TNS -142.3 ns at the start and 3,308 buffers to +10 ps without them. Which of the two raised the hold cost was not
measured: the macro buffers clock every SRAM about one buffer later, which adds to the hold need of each of their inputs, and
the faster gates clock the gated registers earlier. Both stay as settings, off (commit e90de4d), and the slew at TT is an
open miss.

Global route
------------

The stage's global route and repair on the repaired tree of the first trial (before the gate and macro buffer change) took
about seven minutes: no overflow, 828 mm of wire, and at SS on the global route's parasitics WNS -22.9 ps, TNS -70 ps, hold
+13.3 ps, utilization 56%.
