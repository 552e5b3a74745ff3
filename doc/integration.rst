Integration notes
=================

Tie-offs of the AXI interface
-----------------------------

The AXI4 master leaves out the signals whose value never changes. Chip integration ties them at the board-memory controller's
port as follows.

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
   * - ``arlen``
     - 15 (sixteen beats)
   * - ``arsize``, ``awsize``
     - 4 (16 bytes)
   * - ``awlen``
     - 0
   * - ``awburst``
     - INCR
   * - ``awid``
     - 0; ``bid`` is not used
   * - ``wlast``
     - 1
   * - ``arlock``, ``awlock``
     - 0
   * - ``arcache``, ``awcache``
     - 4'b0011
   * - ``arprot``, ``awprot``, ``arqos``, ``awqos``
     - 0

Resets
------

``rst_mem_n`` must also reset the board-memory controller's AXI port, since it is the interface's ARESETn. Either reset must be
held low for at least 8 cycles of ``clk_core`` and 8 cycles of ``clk_mem``.

Test
----

``test_mode`` is static in each mode and changes only while ``scan_clk`` is low. In capture, ``scan_clk`` is held low while
``scan_en`` is low, and ``scan_en`` rises again only after the last capture pulse and at least 8 cycles of the slower PLL clock
after it fell, which covers the controllers' synchronizer, the count load and three pulses.

In the functional modes each ``scan_out`` bit follows the last register of its chain, a data register without reset, so it may
be unknown after reset until that register is first written.

Supply
------

The block's supply pins are its M9 straps, 1.88 um wide and running the full height of the core. VDD and VSS straps alternate,
each rail every 5.4 um. The chip's bumps feed every eighth strap of each rail (one every 43.2 um) once, at the middle of the
strip (y = 50.22 um), with a 1.6 um feed point at the strap's inner edge, and static IR drop is judged with these feed points.

.. list-table::
   :header-rows: 1

   * - Rail
     - Fed strap centres, x in um
   * - VDD
     - 10.56, 53.76, 96.96, 140.16, 183.36, 226.56, 269.76, 312.96, 356.16, 399.36
   * - VSS
     - 8.16, 51.36, 94.56, 137.76, 180.96, 224.16, 267.36, 310.56, 353.76, 396.96
