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

Clocks
------

``clk_core`` and ``clk_mem`` enter at the west edge and pass through the block's own controllers before their trees, so the
chip top sees each as an input pin with the insertion below. The figures are the project's clock check on run r12's routed
and extracted layout, late arrivals with the 5% derate, from the clock pin to the register and macro clock pins. The
functional and capture modes give the same figures, since both pass the PLL clock through the controller's PLL leg.

.. list-table::
   :header-rows: 1

   * - Domain
     - Corner
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - ``clk_core``
     - SS
     - 294.8
     - 364.9
     - 70.1
   * - ``clk_core``
     - TT
     - 237.3
     - 293.9
     - 56.7
   * - ``clk_core``
     - FF
     - 204.3
     - 257.6
     - 53.3
   * - ``clk_mem``
     - SS
     - 265.7
     - 297.5
     - 31.8
   * - ``clk_mem``
     - TT
     - 210.7
     - 236.2
     - 25.5
   * - ``clk_mem``
     - FF
     - 181.0
     - 204.6
     - 23.6

The ``clk_core`` insertion at SS misses the specification's 350 ps by 14.9 ps, and the block is not signed off on it
(``signoff/pending``). The port budgets count from each domain's mean arrival, as the mode SDCs state, so a top that
balances the sixteen slices should do so at the mean rather than at the latest figure. ``scan_clk`` reaches the same trees
through each controller's scan leg in the shift mode.

Resets
------

``rst_mem_n`` must also reset the board-memory controller's AXI port, since it is the interface's ARESETn. Either reset must be
held low for at least 8 cycles of ``clk_core`` and 8 cycles of ``clk_mem``.

Test
----

The block has sixteen scan chains, chain N running from ``scan_in[N]`` to ``scan_out[N]``. Each chain stays inside one clock
domain, and the tester shifts all of them together on ``scan_clk`` with ``test_mode`` and ``scan_en`` high. Chains 0 and 8
begin with the two-bit pulse count register of controller A (``clk_core``) and controller B (``clk_mem``). The last bit
shifted into either chain becomes bit 1 of the count for the next capture, and the bit before it becomes bit 0. Every scan
flop inverts, so a chain with an odd number of scan flops returns its input inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Scan flops
     - Shift cycles
   * - 0
     - ``clk_core``
     - 919 and the count register
     - 921
   * - 1 to 7, 11 to 15
     - ``clk_core``
     - 919
     - 919
   * - 8
     - ``clk_mem``
     - 643 and the count register
     - 645
   * - 9
     - ``clk_mem``
     - 643
     - 643
   * - 10
     - ``clk_mem``
     - 642
     - 642

A full load or unload therefore takes 921 cycles of ``scan_clk``. The lengths are worked out for r10's 13,875 scan flops. The
clock tree stage writes the final order of every chain to ``chains.txt`` in its build folder.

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

Hand-off views
--------------

``make handoff`` writes the views for the chip top into ``build/pfc/handoff/``, from the final stage's database, SPEF, netlist
and GDS and nothing else.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``pfc.gds``
     - the block's layout with filler, as the final stage streamed it
   * - ``pfc.lef``
     - the abstract: outline, every signal pin with its shape on its edge, VDD and VSS on the M9 straps, obstructions
   * - ``pfc_func_ss.lib`` and so on
     - a timing model for each mode (func, shift, capture) at SS, TT and FF, in a library of the file's name with cell ``pfc``
   * - ``pfc.v``, ``pfc_physical.v``
     - the routed netlist without and with filler and tap cells
   * - ``pfc_ss.spef``, ``pfc_tt.spef``, ``pfc_ff.spef``
     - parasitics of the routed block
   * - ``pfc_func.sdc`` and so on
     - the constraints of each mode as sign-off reads them
   * - ``pulse/``
     - the pulse simulation's testbench and its result on the routed netlist

The abstract's obstructions cover M1 to M8 over the whole block. M8 is included because the grid's M8 straps lie there. M9
carries nothing but the VDD and VSS pins, so it has no obstruction.

The flow extracts once, with the kit's single set of rules, so the three SPEF files are the same extraction under each corner's
name.

Each timing model comes from OpenSTA's ``write_timing_model`` in a run of its own, with one corner's Liberty and the final SPEF
loaded. With several corners in one session the fast model would take the slow clock-to-output. In r10's models the clock to
``axi_arvalid`` takes 406 ps at SS and 258 ps at FF (1.44 fF load). Setup, hold and clock-to-output figures count the clock
tree from the block's clock pin, 475 ps to the latest ``clk_core`` sink at SS before derating. The models leave out the port budgets, the
driving cell and the OCV derates, so the top applies its own 5% derate. The SRAM macros have a typical view only, so their
paths in every model rest on it.

``write_timing_model`` hangs arcs only on clocks defined at ports. For the models we therefore leave out the controllers'
generated clocks and let each port clock reach its registers through its controller, with the same latency. In shift,
OpenSTA passes no clock edge through a clock gate whose ``SE`` or ``ENA`` is held at 1, so the model holds only the scan flops'
``SE`` pins at 1 and leaves the gates free. Enable inputs of clock gates then carry checks against ``scan_clk`` that ``SE``
overrides in silicon, which is pessimistic. In func and capture, ``scan_in[0]`` and ``scan_in[8]`` have no arcs, because
they reach only the count registers, whose clock gate opens only while ``scan_en`` is high.

Each SDC is written by ``write_sdc`` in a session with the mode loaded at SS. Its header carries the mode file with its
sourced files inlined and commented out, since their comments give the reason for every exception. The port budgets refer to
the clock pin of a register inside the block (``-reference_pin``), and the generated clocks sit on the controllers' OR gates,
so a top that reads the block's netlist must put the instance path in front of these pins.
