r3: placement of the RTL with all twelve bench runs passing
===========================================================

``make place reports`` on commit d331103 (``TRACKERS`` = 8, 12-bit write counts). Synthesis gave 62,948 cells; after
placement and repair there are 63,351 standard cells, of which 13,899 are flops (all scan flops but the 16 on the raw
controller clocks) and 12,374 buffers and inverters. The core is 432.0 x 96.1 um at 52.7% utilization. SLVT is 0.1% of the
cells, against the specification's cap of 28%, and no clock-path cell is RVT. ``runs/placed.png`` is this placement, with
the pipeline in blue, the frame store in orange, the fill engine in green, cells that synthesis left without a unit name in
grey and macros dark.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - WNS (ps)
     - Failing endpoints
   * - func, capture
     - ``clk_core_pll``
     - +22.8
     - 0
   * - func, capture
     - ``clk_mem_pll``
     - +51.6
     - 0
   * - shift
     - ``scan_clk_core`` / ``scan_clk_mem``
     - +8,775.9 / +8,536.6
     - 0
   * - every mode
     - crossing bounds
     - +733.3 or more
     - 0

The worst core path is the T3 decision: the registered set selects its set's valid, busy and pin state, the victim and the
decision follow, and the result updates the scoreboard flops of that set, 23 cells deep (``r3-func-worst-core.txt``). The
worst memory path runs from ``axi_rid`` behind its 560 ps budget into the tracker free map, which since the turnaround fix
frees a tracker as its last beat is taken (``r3-func-worst-mem.txt``). Both margins are thin against the clock tree's skew,
which is not built yet. The shift report leaves about 11,000 gated flops untimed, because OpenSTA passes no edge through an
ICG whose SE is held at 1; sign-off times them itself.

Not run: clock tree, routing, hold at FF, DRC, LVS, IR and power.
