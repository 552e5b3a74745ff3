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

``test_mode`` is static in each mode. In capture, ``scan_clk`` is held low while ``scan_en`` is low, and ``scan_en`` rises again
only after the last capture pulse.
