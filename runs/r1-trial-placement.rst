r1: first placement of the full RTL
===================================

The first synthesis of the whole design went through floorplan, grid, global and detailed placement with timing repair,
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, the specification's uncertainties and placement parasitics. Clocks were
ideal, since no tree is built before placement. ``TRACKERS`` was 16.

The core clock missed by 224 ps on 89 endpoints. Every failing path started at a port address input and ended in that port's
head register:

.. code-block:: text

   Startpoint: p7_req_addr[9] (input port clocked by clk_core)
   Endpoint: u_pipeline/g_port[7].u_port/head_page_reg[31]
                                -224.2   slack (VIOLATED)

   group          endpoints   failing   WNS (ps)     TNS (ps)
   clk_core           14593        89     -224.2     -10272.6
   clk_mem             2260         0      112.2          0.0

The head register took the board page, base + ``addr[31:8]``, and the window check as the request entered. Behind the
400 ps input budget the skid buffer's source mux, a 24-bit carry into a 32-bit sum and the limit compare did not fit, and
Yosys's default mapping had left the adder as a ripple chain 26 gates deep.

Two changes followed. Synthesis now maps with repeated delay-driven balancing, which took 110 ps off this path before
placement for about 5% more cells. The port now adds and compares four bits at a time on entry, and keeps the partial sums,
the below/equal pairs and the top base bits in the head register (51 flops a port). The six carries between the blocks are
resolved from the head register on the way to the arbiter, a register-to-register path with room to spare. A SAT proof in
Yosys showed the block scheme equal to the plain sum and compare for every input, and a random run of 400,000 cycles showed
the new port equal to the old one at every output.

.. list-table::
   :header-rows: 1

   * - Figure
     - r1
     - r2
   * - clk_core WNS, func, SS (ps)
     - -224.2
     - +21.6
   * - clk_core TNS (ps)
     - -10,272.6
     - 0
   * - clk_mem WNS (ps)
     - +112.2
     - +60.1
   * - Standard cells after placement
     - 64,821
     - 63,252
   * - Utilization
     - 53.4%
     - 52.7%

r2 also carries the tracker and response-latency fixes, so not all of its difference comes from the port. Hold, routing and
DRC were not run in either.
