Badenite-PFC design plan
========================

Badenite-PFC is one slice of the emulator chip's page cache for emulated DRAM. Eight emulation ports read and write board
memory through one tag pipeline. Pages of 256 bytes are held in 128 frames of on-block SRAM and are filled over a 128-bit AXI4
master. A stride detector per port fetches up to four pages ahead of a confirmed stream. The block is built flat in ASAP7, so
there is one sign-off level, ``pfc``, whose top module is also ``pfc``. What is seen at the ports is specified in
``interface.rst``; this page explains how it is built.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Board address
     - 40 bits
     - 32-bit board page and 8-bit page offset
   * - Frames
     - 128 of 256 bytes
     - 32 KB frame store in eight 256 x 128 banks (8 x 256 x 16 bytes)
   * - Sets and ways
     - 32 x 4
     - set = page bits 4:0, tag = page bits 31:5 (27 bits)
   * - Frame number
     - {set, way}, 7 bits
     -
   * - Bank word
     - w = offset bits 7:4
     - bank = w bits 2:0, row = {frame, w bit 3}
   * - Quarter
     - 64 bytes, offset bits 7:6
     - 4 beats of a fill, one per bank of a bank group half
   * - Trackers
     - ``TRACKERS`` = 8
     - set after the first synthesis (see Sizing)

A fill's 16 beats walk across all eight banks twice, and a port reading a page sequentially moves to another bank every
16 bytes, so the banks share the load evenly.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Reaches
   * - ``clk_core``
     - chip PLL through controller A
     - 1.000 ns
     - ports, pipeline, tags, stride table, scoreboard, banks, fill writer, core sides of the queues
   * - ``clk_mem``
     - memory PLL through controller B
     - 1.250 ns
     - trackers, AXI master, memory sides of the queues
   * - ``scan_clk``
     - test pin
     - 10 ns
     - every flop in shift, through both controllers; the pulse count registers in every mode

Each controller selects its PLL clock, ``scan_clk`` or nothing, without glitches. It is built from two kit clock gates, one
on each source, whose outputs are ORed. In functional mode (``test_mode`` = 0) the PLL gate is always open. In test mode
``scan_en`` = 1 opens the ``scan_clk`` gate for shift. When ``scan_en`` falls, the controller synchronizes the edge into its
PLL domain, opens the PLL gate for exactly the number of pulses held in its 2-bit count register, and closes it. The count
register is clocked by ``scan_clk`` and sits at the head of scan chain 0 (controller A) or chain 8 (controller B), so it is
loaded by the shift that precedes each capture. Launch-on-capture uses a count of 2.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks timed
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``clk_core`` at 1.0 ns and ``clk_mem`` at 1.25 ns
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``scan_clk`` at 10 ns through both controllers
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` = 0
     - ``clk_core`` and ``clk_mem`` at speed

The gate enables are flops, so case analysis alone does not remove a leg of a controller. Each controller output therefore
carries one generated clock per live leg, named after its master (``clk_core_pll``, ``scan_clk_core``, ``clk_mem_pll``,
``scan_clk_mem``). They are created once the tree is built, and only these are declared physically exclusive. Paths between the
raw clocks inside a controller, from the count register on ``scan_clk`` to the pulse counter on the PLL clock, are crossings
with a ``set_max_delay`` bound. Paths between ``clk_core`` and ``clk_mem`` are crossings in ``func``. In ``capture`` the two pulse
trains have no fixed phase, so those paths are not timed as synchronous paths there either, and they keep the same
``set_max_delay -ignore_clock_latency`` bound with ``set_false_path -hold``.

Resets
------

``rst_core_n`` and ``rst_mem_n`` are active low, asserted asynchronously and released through two-flop reset synchronizers
in their own domain. These synchronizers are the only flops with an asynchronous clear, because ASAP7 has no scan flop with
one. Every other flop uses the synchronized reset synchronously. In test mode the synchronizers are bypassed so that the tester
controls reset directly.

Each domain also synchronizes the other domain's reset with an asynchronously asserted synchronizer of its own: the memory
domain sees ``core_down`` and the core domain sees ``mem_down``. These assert before any pointer change from the other side
can pass its two-flop synchronizer, so neither side moves a crossing queue while the other side is, or has just been, in reset.
After a core reset the core holds a request level until the memory side, having drained every outstanding AXI transaction
and cleared its ends of the queues, answers with an acknowledge. The ports open only then. ``rst_mem_n`` is also the AXI
interface's ARESETn, so the board-memory controller's port is reset with it and no transaction survives a memory reset on
either side. The outcome of each reset is given in ``interface.rst``.

The minimum reset length is 8 cycles of each clock. Two cycles release the synchronizer of the reset's own domain, two more
pass the other domain's ``core_down`` or ``mem_down``, and the rest cover the flush of the queue pointers on each side.

No state that a reset must clear lives only in a RAM. Frame valid bits (128) and stream valid bits (64) are flops.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Clock
     - Contents
   * - Port front end (x8)
     - core
     - two-entry skid buffer, head register with board page and window check, replay of a waiting access, stall register
   * - Configuration
     - core
     - decode of packets on port 0; base, limit and depth per port
   * - Arbiter
     - core
     - round robin over the eight ports and the prefetch candidate queue
   * - Tag pipeline
     - core
     - four tag RAMs, compare, two-deep tag bypass, way select, victim choice, decision, allocation
   * - Scoreboard
     - core
     - valid, busy and pin bits per frame, four quarter bits per frame, pseudo-LRU per set
   * - Stride detector
     - core
     - stream table RAM, last-page fields in flops, stride confirmation, candidate queue
   * - Frame store
     - core
     - eight banks, a channel per bank with a pending fill beat and a pending merged word, fill writer, read crossbar
   * - Fill request
     - core
     - core sides of the demand, prefetch and write queues; write count for the fill order rule
   * - Trackers (x ``TRACKERS``)
     - mem
     - one fill each: page, frame, start quarter, kind, beat count, discard flag
   * - AXI master
     - mem
     - AR and R for fills (ARID = tracker), AW, W and B for write-through
   * - Crossings
     - both
     - prefetch queue RAM with Gray pointers, demand and write queues and the fill data queue as register FIFOs with Gray
       pointers, reset handshake

Core pipeline
-------------

One access enters the pipeline per core cycle. Cycles count from the port's head register (cycle 0).

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Cycle
     - Stage
     - Work
   * - 1
     - A
     - arbitration of the port heads and the candidate queue, stage register
   * - 2
     - T1
     - set index to the four tag RAMs
   * - 3
     - T2
     - four tag compares, with the tag written two accesses ahead substituted for the RAM's stale word; only the equality bits
       are registered
   * - 4
     - T3
     - way select with the allocation of the access one ahead folded in; victim choice and arrival check from the state
       flops, including a quarter that lands in this cycle; decision; tag, state and queue updates
   * - 5
     - T4
     - bank read, address registered at the bank; decision registered for the port
   * - 6
     - T5
     - bank data, newest pending merged copy of the word, half select, registered in the channel
   * - 7
     - T6
     - read crossbar into the port's response register

The tag path sets the clock. The tag RAMs' clock-to-output is about 240 ps at the slow corner after the 10% derate on their
typical-only view (an estimate), and a 27-bit compare, way select and bypass do not fit behind it. T2 therefore registers only
the four equality bits. The state bits (valid, busy, pin, quarter, LRU) are flops updated at the end of every T3, so T3 reads
them current for its set and needs no bypass of its own. The tag RAM lags by two writes: the write of the access one ahead is
still in flight during our T2, and the write of the access two ahead is captured at the same edge as our read. T2 substitutes
the second, and T3 substitutes the first from the registered outcome of the access one ahead.

A port issues its next access once the decision of the previous one is registered, so responses on a port stay in order.

Frame store
-----------

Each bank has a channel that holds its address and data registers, one pending fill beat and one pending merged word. In a
cycle the bank serves the pipeline's T4 read, otherwise the older of its pending items. An item that has waited four cycles
reserves the bank for the next cycle, and T3 sends an access that needs a reserved bank to replay. A port write reads its word
at T4, merges data and strobes into the newest copy at T5 (the pending merged word if it holds that row), and leaves the result
in the pending slot until the bank is free. A read at T5 takes the pending copy of its word.

The fill writer moves one beat per cycle from the fill data queue into the target bank's fill slot. It keeps, per
tracker, the frame and a mask of the beats written to their banks. A quarter lands when all four of its beats are
written, never when they are merely queued, and the fill completes when all sixteen are written. A core reset empties
both slots of every bank channel and every tracker's mask, so no beat from before the reset is written afterwards or
counts towards a later fill. A port that waits for a quarter watches the level of its quarter bit, so a landing in any
cycle after its check wakes it.

Fill engine
-----------

A demand miss allocates a frame at T3, in pipeline order: tag written, valid and busy set, quarter bits cleared, request pushed
into the demand queue. A later access to that page hits the tag and waits for the quarter, so no second fill is sent. Busy or
pinned frames are never chosen for replacement.

On the memory side the demand queue is served before the prefetch queue. A tracker is taken only when its AR can issue. Every
fill request carries the number of writes queued before it, and its AR waits until the memory side has counted that many write
responses, so a fill never passes an older write to board memory. Waiting at the head of the queue keeps the tracker's
lifetime free of the write latency.

The write count and the response count are 12 bits wide, so a fill request can only be judged while it is fewer than 2048
writes behind the response count. A prefetch request can wait behind 31 others while writes keep completing, and the message
model showed that, with counts too narrow, it then reads as not yet due for ever: its frame stays busy and a port waiting on
it hangs. The memory side therefore issues no write while the head of either queue is 1536 or more writes old, and a
prefetch head that is 1024 or more writes old takes the next tracker ahead of the demand queue. With at most 8 writes queued
and 8 awaiting a response, every difference of the counts then has one meaning. The first design had 6-bit counts with the
hold at 24 writes, and the hold then set the write rate beside a full-rate fill (80.7 writes per 1,000 core cycles in the
bench's merge run). The prefetch queue entry makes room for the wider count by keeping only the way of its frame, since the
set is the page's low five bits.

A fill's first beat cannot reach a bank channel within two core cycles of its allocation, because the request and the data
each pass a two-flop synchronizer and the board latency lies between. The pipeline relies on this when an old page's merged
word for the same row is still at T4.

Floorplan
---------

The block is a 4.5:1 strip between the emulation fabric (north) and the board-memory controller (south), at 52% starting
utilization counting cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - Eight frame banks, 16.72 x 84.00 um
     - 11,236 um\ :sup:`2`
   * - Five 32 x 46 register files, 6.08 x 16.80 um
     - 511 um\ :sup:`2`
   * - One 64 x 64 register file, 8.36 x 28.00 um
     - 234 um\ :sup:`2`
   * - Macros in total
     - 11,981 um\ :sup:`2`

With about 7,000 um\ :sup:`2` of standard cells the core is (7,000 + 11,981) / 0.52 = 36,500 um\ :sup:`2`, which at 4.5:1 gives
405 x 90 um. The bank height of 84 um sets the least core height. Banks may sit flush with the north and south core edges, so
the core can be as low as 84.3 um. The outline is fixed at RTL freeze from the synthesized area.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit d331103. After freeze an RTL change needs a reason from a report, a review or a failing test. Three
have been made, each with a test or check that fails without it (``design_review.rst``, RE-1, RE-2 and RE-5):
``pN_req_ready`` and the AXI valids gated by the synchronized resets (a8ef80f), whole last pages in the stride detector
(c3e4372), and a reset of the stride detector's LRU order registers (0224382). The frozen design
and the outline that it gives are these.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized standard cells
     - 62,948 cells, 8,269 um\ :sup:`2`
   * - The same after the scan flop swap
     - 9,613 um\ :sup:`2`
   * - Macros
     - 14, 11,981 um\ :sup:`2`
   * - Core at 52% and 4.5:1, (9,613 + 11,981) / 0.52
     - 432.4 x 96.1 um, 41,565 um\ :sup:`2`
   * - Die, with 2.16 um margins
     - 436.75 x 100.44 um, 43,867 um\ :sup:`2`

The core is sized from the scan netlist because scan flops are what is placed, and utilization counts placed cells, taps and
macros. The die area of 43,867 um\ :sup:`2` is the outline goal.

The outline has since been held at release 1.1's die of 435.46 x 100.44 um (core 431.136 x 96.12 um, set by
``CORE_WIDTH_UM`` and ``CORE_HEIGHT_UM``), so that the pins stay where that release's abstract has them; the floorplan no
longer sizes the core from the netlist. Since the stride detector holds whole last pages in flops (r23), the scan netlist
takes 10,266 um\ :sup:`2` of cells, and cells, taps and macros fill 54.1% of the core at the floorplan, outside 52% within one
point. The floorplan and cell checks report the miss as open while the pending list carries it.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - x (approx.)
     - Region
     - Contents
   * - 0 to 12
     - west edge
     - clock controllers beside their pins, reset synchronizers, test control
   * - 12 to 110
     - west bank group
     - banks 0 to 3 as two facing pairs
   * - 110 to 300
     - logic
     - north band: port front ends under their pins; middle: arbiter, tag RAMs, stream RAM, tag pipeline, scoreboard; south
       band: fill writer, queues, prefetch queue RAM, trackers and AXI master over the AXI pins
   * - 300 to 405
     - east bank group
     - banks 4 to 7 as two facing pairs

A bank pair faces pin edge to pin edge across a channel of about 14 um that holds the pair's registers and read mux. Read data
reaches the logic region as one registered 64-bit bus per channel. Fill data leaves as one 128-bit bus and port write data as
one 72-bit bus. Both cross the banks on M5 to M7 above the macros' M1 to M4 blockage, with repeaters only in channels.

Clock structure
---------------

Each controller output drives a designed trunk of placed SLVT buffers, and below it a leaf level that the flow builds
itself. Both clocks enter at the west edge, so the trunk is a line east along the middle row rather than a tree balanced at
the centre: any path to the east banks is at least the 400 um between them and the controller, and a centre-balanced tree
only adds to it. The early taps near the controller are delayed to match.

The ``clk_core`` controller's pin buffer, PLL-side clock gate and OR gate are SLVT, and the OR gate drives a BUFx24 beside it.
Two BUFx24 repeaters carry the trunk on, placed a third and two thirds of the way to the farthest tap (about 133 um apart),
so the farthest tap is three trunk stages from the OR gate. Each segment carries few loads, since every pin or stub on the
trunk delays all that lies beyond it:

.. list-table::
   :header-rows: 1

   * - Trunk buffer
     - Place
     - Drives
   * - ``core_trunk_driver``
     - beside the OR gate
     - taps 1 and 2 (west bank channels), the first repeater
   * - ``core_trunk_repeater_west``
     - a third of the way
     - branch ``logic_west`` (taps of logic columns 3 and 4), branch ``logic_east``, the second repeater
   * - ``core_trunk_repeater_east``
     - two thirds of the way
     - taps 7 and 8 (east bank channels)
   * - ``core_trunk_logic_west``, ``core_trunk_logic_east``
     - between their two columns, on the middle row
     - the south, middle and north taps of their columns

The four logic columns hold five sixths of the registers, so each has three taps, one for each third of the strip's height,
while each bank channel has one. Trunk nets route on M6 and M7, the layers of least resistance below the grid's, 0.16 um wide
(the first wide width of those layers' width tables) at 72 nm spacing, the figure that the layers' spacing tables give for
that width. The extraction rules hold one width a layer, so no figure counts the wider wire. ``clk_mem`` clocks only the
south band of the logic region: its driver runs to a repeater just east of the west banks and on to a split between two
taps.

Signal wires must not push a trunk off its path, since every um of detour on a 0.16 um trunk net delays all the taps beyond
it. Global route therefore routes the eleven trunk nets of both clocks first and alone, on the empty grid, where each takes
its shortest path (``flow/trunk_route.tcl``). In every routing cell along a trunk's M6 or M7 run, the tracks that the trunk's
rule covers, its width and a spacing on each side, and one more are then kept from the signal nets, which are routed
around those corridors, and the trunks get their corridors back as guides for the detailed router (``flow/groute.tcl``).
The ECO stage keeps the same corridors from the nets that each pass repairs, and each pass's route keeps the trunk nets'
detailed-route wires. Since the router does not hold the trunks' 72 nm against the wires it adds beside a kept trunk wire,
the route is then checked for every M6 or M7 shape of another net nearer than that to a trunk's wide wire
(``flow/trunk_clearance.tcl``). The nets of such shapes are routed again in the same session beside fences, thin routing
obstructions at the layer's 32 nm beside the trunk within 2 um of each shape; where a shape is still too near, the pass is
routed again with the trunk nets' wires taken off and laid again on their corridors with the rest, where the router holds
the spacing itself (``flow/eco.tcl``, ``flow/eco_route.tcl``). On run r27 the second route in the session gave the two
nets too near a trunk the same shapes, so the first pass relaid the trunks, and the second pass kept those relaid wires.

Each tap is a pair of BUFx24 buffers. The first drives the clock gates of its region, and the second, driven by the first,
drives the ungated registers, so those come a buffer later, about as late as the gated registers come after their gate. Below
each, the sinks are cut in halves across the longer side until a part holds at most 12 clock gates or 32 registers within
30 um, and each part gets a BUFx12f leaf buffer at its centre. Every tap drives its leaves directly. Clock gates are ICGx4
SLVT, copied until each copy drives at most 12 registers within 30 um, and sit at the centre of their registers. Each macro
gets a BUFx16f of its own beside its clock pins, driven from its tap's gate side. Delay buffers (BUFx12f LVT, about 17 ps)
then bring each tap level with the latest tap of its domain, as measured before any is added, to within a quarter of a delay
buffer late or three quarters early. Once the leaves stand, each scan chain is put in order of the leaf nets that clock its
flops, keeping its members, its ends and its synchronizer pairs, so that hold repair has only the steps between leaves to pad.

We tried giving each macro's buffer the tap's input, a tap stage earlier than the registers that write it. Hold repair then
took a third as many buffers (773 against 2,167 on the same tree), since the SRAM views ask for 50 ps of hold on every input, but the macros
became the earliest sinks and the skew reached 99 to 108 ps against 80, so the macros stay with their tap's gate side.
``runs/index.rst`` gives the routed figures of each run.

Insertion delay
~~~~~~~~~~~~~~~

The specification's insertion limit is 350 ps at SS (0.63 V, 100 C) with the 5% late derate, from the clock pin through
the controller to the flop clock pins. We take the floor of ``clk_core`` from the figures of r10's own layout and the SS
libraries that the flow reads, and share the 350 ps out by stage from there.

The trunk wire figures come from the extraction rules that OpenRCX and sign-off use, checked against r10's SPEF and the
routed lengths in its final database. Sign-off times with these figures, which do not count the trunk's wider wire, so the
budget uses them too.

.. list-table::
   :header-rows: 1

   * - Figure
     - M6
     - M7
     - Source
   * - Resistance
     - 11.9 ohm/um
     - 12.5 ohm/um
     - extraction rules; r10's SPEF has 1,912 ohm on the straight 160.8 um M6 run of ``core_trunk_driver_clock``
   * - Capacitance
     - 0.12 fF/um
     - 0.15 fF/um
     - r10's SPEF, total capacitance of the eleven trunk nets fitted against their routed length on each layer
   * - Via stack at a buffer pin
     - about 125 ohm
     -
     - r10's SPEF

The cell figures are read from the SS Liberty. Output resistance is the slope of delay against load over the first two load
points of the table, and intrinsic delay is the same line taken to zero load, both at 20 ps of input slew on the rising
edge. Falling edges have about 10% less resistance and 2 to 3 ps more intrinsic delay.

.. list-table::
   :header-rows: 1

   * - Cell (SLVT)
     - Output resistance (ohm)
     - Intrinsic delay (ps)
     - Input capacitance (fF)
   * - BUFx24
     - 248
     - 21.9
     - 2.35
   * - BUFx16f
     - 333
     - 17.6
     - 2.34
   * - BUFx12f
     - 447
     - 14.7
     - 2.34

A clock gate with 8 to 12 registers and their wire sees about 10 to 15 fF. At 15 fF and 25 ps of input slew the gate's
clock-to-output delay is 56 ps for ICGx2 LVT, 46 ps for ICGx2 SLVT, 38 ps for ICGx3 SLVT and 35 ps for ICGx4 SLVT, and its
output slew falls from 90 ps for ICGx2 LVT to 43 ps for ICGx4 SLVT.

With the buffer's output resistance times its own output capacitance taken as its intrinsic delay, the textbook spacing
sqrt(2 Rb (Cin + Cp) / (r c)) gives 170 um for BUFx24 SLVT on 12 ohm/um and 0.13 fF/um. The tables move the best spacing
shorter, because a long segment leaves a slow edge and the next buffer's delay grows with its input slew, by 0.16 ps for
every ps of slew on a rising edge and 0.22 ps on a falling one (between 20 and 80 ps). We worked a chain of equal segments
with the buffer delay looked up at the segment's load and the previous segment's slew, the Elmore delay of the wire with
both via stacks, and the slew at the far end taken as 2.6 times that Elmore delay combined with the driver's own slew. The
factor of 2.6 is what OpenSTA gives on r10's trunk nets (2.5 to 2.9).

.. list-table::
   :header-rows: 1

   * - Repeater spacing (um)
     - Delay (ps/um)
     - Slew at the next buffer (ps)
   * - 80
     - 0.45
     - 30
   * - 120
     - 0.41
     - 50
   * - 150
     - 0.40
     - 70
   * - 180
     - 0.40
     - 93
   * - 240
     - 0.42
     - 151

These are rising-edge figures, and falling edges are about 9% slower. The optimum is flat, within 2% of 0.40 ps/um from 120
to 180 um, while the slew at the next buffer climbs from 50 to 93 ps. Trunk repeaters are therefore placed at most 150 um
of route apart, and the rule that the layout is checked against is a slew of at most 70 ps at every trunk repeater input at
SS.

r10 shows what lies beyond. Its driver net ran 242 um without a repeater: M6 along y = 47.6 um as far as x = 171.6 um, a dip
on M7 to y = 36.4 um with short M4 and M5 jogs, and back up to y = 50.6 um for the last 14 um. Both centre buffers hang at its
far end, the input of ``core_trunk_centre_west`` on a 1.6 um M2 stub past that of ``core_trunk_centre_east``. The model gives
151 ps at that end, and OpenSTA reads 155.2 ps at ``core_trunk_centre_east/A`` and 155.5 ps at ``core_trunk_centre_west/A``.
The clock check names only the worse pin. The 29 ps beside ``core_trunk_centre_east`` in the path report is its output slew.

The budget below follows the latest sink. Each stage is given before derate. r10's figures are from its worst ``func`` setup
path and its latest ``clk_core`` sink at SS, and they include the derate.

.. list-table::
   :header-rows: 1
   :widths: 40 12 36 12

   * - Stage
     - Budget (ps)
     - Basis
     - r10 (ps)
   * - Controller: pin buffer, ICGx2 and OR2x2, all SLVT
     - 63
     - 10 ps of pin wire, BUFx12f 18 ps, ICGx2 13 ps, OR2x2 22 ps into the BUFx24 input
     - 74
   * - Trunk, 400 um from the OR gate to the farthest tap
     - 160
     - BUFx24 at most 150 um apart, 0.40 ps/um
     - 214
   * - Tap buffer, BUFx16f
     - 22
     - about 10 fF of load
     - 35
   * - Leaf: two buffer levels and an ICGx4 SLVT with 8 to 12 registers
     - 85
     - two BUFx16f levels at 25 ps, gate 35 ps
     - 192
   * - Late derate, 5%
     - 17
     -
     -
   * - Total, against the specification's 350
     - 347
     -
     - 515

The floor with one leaf level under the tap is 63 + 160 + 22 + 60 = 305 ps, or 320 ps after derate, so the budget leaves
little room. Every 100 um of trunk path beyond 400 um costs about 40 ps, and r10's path from the OR gate to the tap of
``t3_tag_equal_reg[3]`` ran about 520 um because the branch buffers sit in the row band above the banks. The leaf in r10 lost
most: its last buffer drove 18 clock gates on 92 fF and left 80 ps of slew, which made an ICGx2 LVT with 8 registers take 73 ps.
Delay buffers may only be added to early sinks, since any on the latest path counts in full.

As built, r12 reaches 364.9 ps at SS. Its latest path spends 67 ps in the controller, about 120 ps in the trunk to the branch
buffer of logic columns 3 and 4, a delay buffer of 44 ps on a tap that the balancing judged early, then two tap buffers of 34
and 41 ps on nets of 60 to 71 fF and a leaf buffer of 52 ps whose 27 registers lie on M2 and M3. The trunk keeps to its budget,
and the stages below it, with the delay buffer, take about 178 ps against the budget's 107 ps. ``runs/r12-tree-trials.rst``
gives the trials behind this tree and the two others that were routed.

Release 1.0 (r13) has the same tree and reaches 361.9 ps at SS. Read by OpenSTA on r13's final database and SPEF, with the
SDC's derates, its latest register (``u_frame_store/bank[0].u_channel/merge_age[2]_reg``, in the bank scheduler under tap
4m) sees the stages in the table below, each a cell with the wire after it. The insertion target was not met after three
tree designs.

Fourth tree design
^^^^^^^^^^^^^^^^^^

The flow builds the fourth design described here since commit 27ddb8c. It was first routed as run r14 (commit c22a700)
and reached 352.7 ps at SS after detailed route, still above 350 ps; its ECO stage stopped then on a pin without access
point (``runs/r14-routed.rst``), a fault of the ECO stage that later stopped release 1.0's tree too (r15) and that the stage
now routes past (``runs/r16-eco-route.rst``). It starts from three of r13's stages below the trunk that need not be on the
latest path:

- Tap 4m was levelled by the mean arrival of its gated registers, but its ungated registers sat later than that mean, so
  its delay buffer landed on the domain's latest sink. In the fourth design delay buffers go only where a tap's latest
  sink is a whole delay buffer ahead of the domain's latest, measured again after each round, and the register side of a
  tap is padded only when its latest sink is a whole buffer ahead of its gate side's.
- The register side's tap buffer was driven by the gate side's, so ungated registers saw two tap buffers. In the fourth
  design both sides hang side by side on the tap input. A register side that fits one leaf (the bank taps have one or two ungated
  registers) hangs behind its gate side instead and drives its registers itself, so that its branch or trunk sees one
  pin less.
- Tap and branch nets were loaded without a limit (62 fF on r13's register-side tap buffer).

Load limits come from the SS table of BUFx24 SLVT at 40 ps of input slew: 31.8 ps and 24 ps of output slew at 23 fF,
37.4 ps and 37 ps at 46 fF, 48.0 ps and 63 ps at 92 fF. Each fF costs 0.23 ps in the buffer and 1.2 ps of output slew, of
which the next buffer pays 0.16 to 0.22 ps per ps, so about 0.45 ps per fF in all before the wire. A tap side is held to
40 fF (about 36 ps, with the leaves' input slew under 40 ps after the tap net's wire). A branch is held to 60 fF (about
41 ps), since its nets span two logic columns and each part cut from it adds a pin and a stub on the repeater that
drives it. Load is the pins' capacitance from the Liberty plus 0.15 fF per um of a rectilinear spanning tree from the
buffer, and a side or branch over its limit is cut in halves across its longer side, each part with its own buffer side
by side on the same input. The branch buffers hang on a repeater of their own beside the first trunk repeater, so that
their parts do not load the way to the east bank taps: with them on the first repeater's wire, the east bank taps'
inputs came 9 ps later on trial t22.

Register leaves are capped at 16 registers within 20 um: about 10 fF of clock pins and 5 fF of wire, where r13's leaf of 18
took 39 ps and r12's of 27 took 52 ps. Leaf nets drive registers and so route on the signal layers, mostly M2 and M3; a
net of 20 um gains nothing from the clock layers' lower resistance and would pay two via stacks of about 125 ohm to reach
them. Gate leaves keep 12 clock gates: with 8 (trial t27) the extra leaves loaded the taps and branches and the latest
sink did not move.

With the register side beside the gate side, a gated register becomes the latest under each tap (tap buffer, gate leaf,
clock gate), and the east bank taps, at the end of the trunk, come as late as the logic taps. The budget below takes
r13's figures where a stage is unchanged and the SS tables where it is new; every figure is after derate, and each stage is
a cell with the wire after it. The trial t33 column is the placement estimate of the built tree (``runs/r14-tree-trials.rst``),
for the latest register of the logic taps and of the east bank taps.

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 10 10 24

   * - Stage
     - r13 routed (ps)
     - Budget (ps)
     - t33 logic tap 5n (ps)
     - t33 bank tap 8 (ps)
     - Basis of the budget
   * - Controller: pin buffer, ICGx2 and OR2x2, to the trunk driver's input
     - 67.7
     - 68
     - 67.6
     - 67.6
     - unchanged
   * - Trunk driver
     - 45.5
     - 50
     - 52.7
     - 52.7
     - 133 um at 0.40 ps/um, with two more pins
   * - First repeater, or the logic repeater beside it
     - 43.2
     - 53
     - 61.7
     - 56.7
     - 133 um at 0.40 ps/um
   * - Second repeater, to the east bank taps
     - 
     - 53
     - 
     - 55.3
     - 133 um at 0.40 ps/um
   * - Branch buffer, at most 60 fF
     - 49.7
     - 49
     - 52.0
     - 
     - 41 ps and 8 ps of wire
   * - Tap delay buffer
     - 27.2
     - 0
     - 0
     - 0
     - only where a tap's latest sink is a buffer early
   * - Tap buffers, at most 40 fF
     - 98.3 (two in series)
     - 42
     - 47.0
     - 49.8
     - 36 ps and 6 ps of wire
   * - Leaf buffer, 12 clock gates or 16 registers within 20 um
     - 30.3 (18 registers)
     - 29
     - 29.2
     - 28.7
     - BUFx12f SLVT at 30 fF and 40 ps of input slew
   * - Clock gate, ICGx4 SLVT, at most 12 registers
     - 
     - 30
     - 32.6
     - 24.8
     - r10's gates at 15 fF
   * - Total at SS, against 350
     - 361.9
     - 321 (logic), 325 (bank)
     - 342.8
     - 335.6
     -

t33 misses the budget by about 22 ps on the logic path. The driver's wire now carries four pins (two west bank taps, the
first repeater and the logic repeater) and leaves 82 ps of slew at the repeaters' inputs, where the plan's rule is 70 ps, so
the logic repeater takes 38 ps and its 133 um of wire to the ``logic_east`` branch 24 ps; and the tap nets of a logic third
run up to 12 ps of wire to their leaves. Below the trunk the stages are within a few ps of the budget. The east bank taps
are 232 ps from the pin at their tap input and about 100 ps above it; they set the floor of this tree at about 335 ps on
the placement estimate, which reads about 8 ps below the routed and extracted figure (r13's tree: 354.2 ps estimated,
361.9 ps routed).

Routed and extracted (r14, after detailed route and before any ECO change), the tree reaches 352.7 ps and the floor moves.
The trunk routes faster than estimated and the east bank taps reach only 323.9 ps, but the branch and tap nets of the
``logic_east`` branch's north taps route slower, and only taps 5m and 5n end above 340 ps. The latest register, under a
part of tap 5m's gate side, compares as follows:

.. list-table::
   :header-rows: 1

   * - Stage (cell and the wire after it)
     - t33 estimate (ps)
     - r14 routed (ps)
   * - Controller, to the trunk driver's input
     - 67.6
     - 67.5
   * - Trunk driver
     - 52.7
     - 48.3
   * - Logic repeater
     - 61.7
     - 58.2
   * - ``logic_east`` branch part (36.3 ps cell, 21.9 ps wire routed)
     - 48.8
     - 58.2
   * - Tap buffer part (37.0 ps cell, 17.2 ps wire routed)
     - 42.1
     - 54.2
   * - Leaf buffer, 11 clock gates
     - 32.0
     - 35.4
   * - Clock gate, 8 registers
     - 29.5
     - 30.9
   * - Total at SS
     - 334.4
     - 352.7

The clean checkout of the flow with this tree (r19, ``runs/r19-clean-checkout.rst``) gives 353.8 ps after detailed route
and 353.7 ps on its final database, at the same register. It also shows a cost of the side-by-side tap buffers: static IR
drop of 3.04% VDD and 3.27% VSS at the typical corner against 2.5% at tap 4m, where six BUFx24 tap buffers stand on one
input (r13: 2.37% and 2.39%).

So on the routed layout the floor of the fourth design is held by the wires of the branch and tap nets on the clock
layers: the part of tap 5m's gate side sits at the tap, west of the leaves it drives (5 to 20 um east of it), and the
branch part reaches it from 22 um east, so both nets run out and back, and their via stacks and the slew they leave (73 ps
at the tap input, 60 ps at the leaf) cost 21 ps more than the estimate. Moving each part's buffer to the centre of its
leaves (trial t34) lengthened the branch nets instead and read 357.2 ps on the estimate.

Where the out-and-back lies is the ``logic_east`` branch's spot: midway between tap columns 5 and 6, 22 um east of column
5, so that the wire to taps 5m and 5n runs east past their leaves and back west to the taps. With the branch buffers
moved to where the logic repeater's wire first reaches their taps (trial t37, ``runs/r18-branch-spots.rst``), the
estimate reads 335.5 ps, 7.3 ps below r14's tree, with the logic repeater's stage 6.2 ps and the branch stage 15.2 ps
shorter. The domain's latest is then the east bank taps' (335.4 ps on the estimate, about 12 ps less routed on r14), and
the balancing pads tap 5m up to them. Those delay buffers put 38 ps of skew on data paths between logic taps, and the
clean checkout of that tree (r18) read -79.4 ps of setup after global route, against r14's -13.4 ps, and stopped in the
global route's repair on a router fault (GRT-0228). So the flow keeps r14's branch spots. A tree that takes t37's branch
spots must level its logic taps with less than a delay buffer between them. Without tap delay buffers at all (trial t38)
the west bank taps, on the trunk driver's wire, end 150 ps early, so those taps still need theirs.

Part spots and the controller's OR gate
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Since commit 5f33f87 the tree keeps r14's trunk and branch spots but moves the tap parts (``runs/r20-part-spots.rst``):

- Each part of a tap side moves from the tap's spot toward the centre of its own leaves, on each axis where that also
  brings it nearer the branch or trunk buffer that feeds the tap. There both the wire from the source and the part's own
  net shorten; on the other axis a move only trades one wire for the other, and moving every part to its leaves' centre
  (trial t42, as t34 before it) lengthens the branch nets until they are cut again.
- Only one part a side stays at the side's spot (or within 2 um of it). A further one moves half way toward its leaves'
  centre across its source's direction, so that tap 4m keeps two tap buffers and one delay buffer at its spot, where r19
  had six tap buffers and two delay buffers within 1 um and read 3.27% of static drop.
- The controllers' OR gate is an OR2x6: 18.8 ps into the trunk driver at SS against the OR2x2's 22.2 ps, with 12 ps of
  output slew against 20, for 0.5 fF more on the clock gate that drives it.

On the placement estimate these give 337.8 ps at SS against r14's 342.8 ps: 1.4 ps from the part spots, all at taps 5m and
5n, and 3.6 ps from the OR gate. Trial t43, routed, read 349.5 ps: the tap and branch stages of the latest path came out
shorter than r19's, but the logic repeater's wire to the ``logic_east`` branch detoured around the branch wires of tap 4m's
moved parts, which lie on the trunk's row (29.8 ps of wire and 93.4 ps of slew, against 23.0 ps and 73.8 ps on r19). Faster
clock gates (ICGx6p67DC, 9 ps faster, 5.94 fF against 2.2 fF on CLK) gave nothing on the estimate with 5 or 6 gates to a
leaf (t44, t45), since the extra leaves loaded the taps and branches.

The clean checkout with these changes (r20) reaches 346.6 ps at SS after detailed route and 347.6 ps on its final database
(skew 74.0 ps; TT 285.9 ps, FF 255.0 ps; ``clk_mem`` 287.2 ps), so the clock check passes, and static drop at tap 4m falls
to 2.43% on both rails after detailed route. The floor is now held by the logic repeater's wire to the ``logic_east``
branch: 32.0 ps and 99.2 ps of slew at the branch input, where r19's wire took 23.0 ps and left 73.8 ps, since the trunk's M6
wire leaves its row around tap 4m (``runs/r20-part-spots.rst``). By the stage figures, with that wire as routed on r19
the latest register would read about 10 ps earlier, near the 340 ps aimed at.

On r20's final DEF, and on r21's, whose ECO route laid the trunk again, the logic repeater's net runs on M6 at y = 50.0
um from the repeater (x = 144.2 um) to 165.0 um, drops on M7 to y = 35.9 um, runs 43.9 um there on M6, comes back at 208.9 um, and between 230.5 and 240.5 um takes 10 um of M2. The
row's M6 tracks beside it are taken: the west repeater's trunk net to the east repeater runs the same row from 147.9 to
240.4 um, the ``logic_west`` branch net from 140.5 to 176.2 um, and long signal wires of the placement's repair buffers lie
on it too, one of them (``net15469``, 165.5 to 194.3 um) on the very track at y = 50.0 um that the trunk leaves, others at
49.6 to 49.9 um as far as 251 um. A wire of the trunk's rule needs its 80 nm and 72 nm on each side free, about three
tracks, so with two trunk nets and those signal wires on one row the router takes the second trunk net off it. That
reading was drawn from the DEF and not tested by a run; it fits t51, where moving tap 4m's parts off the row did not help. Not tried yet: keeping the row's M6 tracks for the clock nets
(the trunk routed before the signal nets, or the row's M6 capacity for other nets taken down in global route), or the
express net to the east repeater on a row of its own.

r20's ECO stage did not close setup (-5.68 ps after three passes, on one path from tap 5m's delayed register side to tap
4n), so r20 is no release. The same stage with unbuffering and cloning among its moves and every failing endpoint repaired
(trial e1, by hand on r20's detailed route) ended clean after one pass, and sign-off's slack check alone read +0.33 ps on
it. Since commit 7251a7e that is the flow's ECO stage. Its clean checkout (r21, ``runs/r21-clean-checkout.rst``) has r20's
databases byte for byte up to detailed route, ends the ECO stage clean after one pass (+0.33 ps of setup, +9.92 ps of hold)
and reads 347.1 ps for ``clk_core`` at SS on its final layout (skew 73.7 ps; TT 285.5 ps, FF 254.6 ps), which is release
1.1's layout.

Power
-----

M1 rails and M2 follow pins carry the cells' supply. Vertical M5, horizontal M6 and vertical M7 straps carry it across the block,
and M8 and M9 straps carry the block's supply pins. Macro grids join the banks' M4 pins to the M5 straps, and the register files
get wide M5 straps every 1.08 um and M7 pairs every 2.16 um of their own. The feed points that chip integration connects
are listed in ``integration.rst``, and static IR drop is judged against them with 3.0 mW per bank and 0.6 mW per other macro.
Signals route on M1 to M7 only.

Test
----

Scan uses sixteen chains. A chain stays inside one controller's tree, is stitched by placement, and never ends on a
synchronizer's first stage. ASAP7's scan flop (SDFHx1) has only an inverted output, so chains invert.

The chains are stitched after global placement. Each scan flop's clock is traced back through clock gates, buffers and
inverters to its controller's output, and a flop reached from neither controller stops the flow. The setting
``SCAN_MEM_CHAINS`` lists the chains that take the ``clk_mem`` flops, and every other chain takes ``clk_core`` flops. The RTL
feeds controller A's count register from ``scan_in[0]`` and controller B's from ``scan_in[8]``, and the lowest chain of each
domain continues from its count register, so chain 0 must stay with ``clk_core`` and chain 8 with ``clk_mem``.

The longest chain sets the shift time, so the sixteen chains are shared out by flop count. r24 has 13,043 ``clk_core`` and
1,928 ``clk_mem`` scan flops, which gives these longest chains in scan flops:

.. list-table::
   :header-rows: 1

   * - ``clk_core`` chains
     - ``clk_mem`` chains
     - Longest ``clk_core`` chain
     - Longest ``clk_mem`` chain
   * - 8
     - 8
     - 1,631
     - 241
   * - 12
     - 4
     - 1,087
     - 482
   * - 13
     - 3
     - 1,004
     - 643
   * - 14
     - 2
     - 932
     - 964

We use 14 and 2, with chains 8 and 9 on ``clk_mem``. The longest chain drops from 1,631 scan flops to 964, so a full load
takes about 41% fewer shift cycles than with eight chains each, where the ``clk_mem`` chains would sit idle for most of every
load. Stitching warns and the floorplan check fails when another split would give a shorter longest chain, which can happen once
the flop counts change. The integration notes list each chain with its domain and length.

Each domain is cut into horizontal bands of equal flop count, one per chain with the lowest chain number in the lowest band,
so chain lengths within a domain differ by at most one. A chain runs east through the lower half of its band and back west
through the upper half, so both of its ends lie near the scan pins on the west edge. A synchronizer's first stage is always
followed directly by its own second stage, so it drives no other flop, and chains 0 and 8 begin with their controller's
two-bit count register. Clock gates are RTL instances of a wrapper around the kit's ICG with ``scan_en`` on the test enable,
so gated registers shift. Functional outputs are registered, so in shift they toggle on ``scan_clk`` and are constrained in
that mode too.

Speed grade
-----------

The layout is signed off at two grades of ``clk_core`` on the same silicon: ``pfc`` at the specification's 1.0 GHz
(``signoff/pfc.toml``, ``design.json``) and ``pfc_fast`` at 1.1 GHz (``signoff/pfc_fast.toml``, ``design_fast.json``, with
``clk_core`` at 909 ps). Both include ``signoff/implementation.toml``, which holds the layout's files, feed points, macros,
crossings and allowances, so the two configurations differ only in their limits, design file and mode files. ``clk_mem`` (fixed
by the board memory) and ``scan_clk`` keep their periods. The north ports keep 400 ps outside the block at both grades, since
that time is spent in the fabric, so a port path has 600 ps inside the block at 1.0 GHz and 509 ps at 1.1 GHz. The AXI and
scan budgets are unchanged. The die stays 435.46 x 100.44 um and the pins stay where release 1.1's abstract has them.

The period comes from the grade. ``constraints/clocks.sdc`` takes ``core_period`` (1000 ps unless set), and each grade's mode
file, such as ``constraints/func_fast.sdc``, sets it to 909 and sources the mode's own file. A bound that stands for one core
period takes the grade's period; every other exception keeps its value and reason:

.. list-table::
   :header-rows: 1

   * - Bound (``set_max_delay -ignore_clock_latency``)
     - Reason
     - 1.0 GHz
     - 1.1 GHz
   * - ``clk_core*`` to and from ``clk_mem*``
     - a Gray pointer never has two codes in flight, and a word settles before its pointer is seen
     - 1000 ps
     - 909 ps
   * - scan legs to and from the other controller's PLL leg (shift)
     - the same FIFOs and synchronizers as the functional crossings
     - 1000 ps
     - 909 ps
   * - count registers (``scan_clk``) to the pulse counters
     - the counter loads two PLL cycles after ``scan_en`` has passed its synchronizer
     - 1000 ps
     - 909 ps
   * - reset pins, functional mode
     - a release reaches every reset synchronizer in the same core cycle
     - 1000 ps
     - 909 ps
   * - reset pins, test modes
     - the tester changes them only with the clocks stopped
     - 5000 ps
     - 5000 ps
   * - ``scan_in`` and ``scan_out`` against the PLL legs
     - the tester drives and reads them only in shift, on ``scan_clk``
     - 10000 ps
     - 10000 ps
   * - ``test_mode`` and ``scan_en`` (repair mode of the flow only)
     - static pins, fixed by case analysis in every sign-off mode
     - 5000 ps
     - 5000 ps

The flow builds the one layout for the faster grade: ``constraints/flow.sdc`` sets ``core_period`` to 909, so every repair
works to 909 ps and every one-period bound to 909 ps. The placement reports list each mode at both grades.

SRAM stage budget
~~~~~~~~~~~~~~~~~

The macros have typical views only, derated by 10% at every corner, so a bank's or register file's clock-to-output reads
218 ps typical and 240 ps at SS (239.8 ps on ``rd_out`` of bank 0 in run r21). At 909 ps, less 30 ps of uncertainty and
about 35 ps of the capturing flop's setup at SS, a path that a macro launches has about 604 ps for logic and wire, less the
macro's clock arrival behind its capturing register's. On r21 at SS the banks' clock pins came at 304.6 to 310.7 ps and the
tag RAMs' at 305.5 to 328.2 ps, against a mean of 295.0 ps over the ``clk_core`` registers, and a port read register
(``p0_rsp_rdata[58]``, under tap 3n) at 264.5 ps: a bank read into a port read register had 46 ps less, about 558 ps, for
the read crossbar's 8-to-1 select and up to 200 um of wire. Each estimate rests on the typical-only SRAM views.

The stall decision has no spare cycle and the hit data one (cycle 7 of at most 8), so the read crossbar is the only SRAM class
that the RTL could give another register stage without breaking a limit.

Classes at 909 ps on release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/r21-grade-fast.rst`` times r21's routed database with the 909 ps constraints, without a new layout: sign-off's timer
gives WNS -90.7 ps and 1,413 failing endpoints at SS in func and capture (1,360 in shift), with 221 endpoints between -50 and
-100 ps and none beyond. By class, on the flow's timer: a port's state machine through its 78-load select (-90.7 ps, the
worst), the scoreboard's clock-gate enables from the fill writer (-83.5 ps), the read crossbar into the port read registers
(-74.0 ps, 230 endpoints), the tag RAMs' write enables and the banks' write data (-71.9 ps), the port inputs into the base
adder and window check (-61.3 ps, 34 endpoints), and register paths inside the pipeline, the scoreboard and the stride
detector (-77.5 ps at worst, 741 endpoints). No tag-compare path, port output, crossing bound or scan-shift path fails.

Every one of these classes was built and repaired for 1000 ps. Placement at 909 ps (run r22's placement stage, ideal clocks)
repairs all of them to +17.1 ps on ``clk_core_pll`` and +86.3 ps on ``clk_mem_pll`` in func, so no class needs more logic
depth than the cycle holds; what remains after the tree is clock arrival (the macros behind their registers, and a unit's
registers under two taps). The RTL is therefore left as it is until a routed run at 909 ps shows a class that the flow and the
ECO stage cannot close. The class to watch is the read crossbar from the west bank group: its nets from the channel of
banks 0 and 1 cross banks 1 to 3 to the port read registers, with repeaters only in the channel of banks 2 and 3, and on r22's global route
two such repeaters drove 39.5 and 46.1 fF of wire (``runs/r22-tree-trials.rst``). If the routed run leaves it failing, it
is the hit path's spare cycle that can take a register stage (hit data at cycle 8 of at most 8).

The routed run closed it in the flow: on r22's final layout the read crossbar is still the worst ``clk_core`` class, at
+5.01 ps at 909 ps and +96.0 ps at 1000 ps (bank 6's RAM to ``p0_rsp_rdata[63]_reg``, sign-off at SS), so the RTL keeps
the frozen form and the hit path keeps its spare cycle. The last path the ECO stage closed was a port input into the base
adder (``p5_req_addr[28]`` to ``head_sum[28]``), once the stage read its port budgets from the extracted clock arrivals.

Clock units
~~~~~~~~~~~

On r21 the worst path ran from ``wait_quarter`` to ``state`` inside port 2's state machine, whose registers sat under taps 5m
and 4n, 60 ps apart. ``CLOCK_UNITS`` names units whose clock gates and registers stay under one tap, the tap nearest to most
of them: each of the eight port front ends is such a unit. A port spans less than one tap column, so its farthest register is
a longer leaf wire from its tap, not another tap.

On r22 the port units' registers that placement put farthest from their tap set the insertion: the ``pin_frame`` and
``wait_quarter`` registers of ports 0 to 3 lie beside the west bank group, at the far end of tap 4n's register-side net,
and read 351.5 ps at SS against the 350 ps limit (``runs/r22-tree-trials.rst``, Sign-off). The tap's branch runs through
an LVT delay pad shared by the four register taps of column 4n; making that pad SLVT on the routed database (same
outline and pins, no wire changed) brought the latest register to 347.1 ps. The pads are LVT so that the tree stage can
balance with them; a pad made SLVT after routing gives up about 5 ps of that delay on its branch. The clock ECO stage now
finds such pads by arrival: it times the routed database with the ECO stage's extracted wires in func mode at SS, walks
back the clock path of every sink later than ``CLOCK_ECO_LIMIT_PS`` (346 ps) and swaps every LVT pad on those paths, and
it takes every swap back where the worst hold at FF falls below zero through them. A late sink with no pad on its path
keeps its arrival: on r24 5,192 of the 10,359 sinks over 346 ps had none, and swapping the 30 pads on the others took hold
at FF from -1.78 to -3.54 ps on the flow's extraction, so the stage took every swap back.

IR drop at SS
~~~~~~~~~~~~~

The specification's static IR drop of 2.5% per rail is an SS target, so sign-off takes power and IR drop at SS (0.63 V,
100 C), where the same current gives a larger share of the supply than at the typical corner's 0.70 V. Switching power rises
with the clock, so the 1.1 GHz grade draws more. Rows that end at a register file's halo reach the grid from one side only, and
the worst drops lie beside the register files. The grid therefore puts one more M5 pair just outside the halo of each
register-file edge whose nearest core pair is more than half a pitch (2.7 um) away: east and west of the stream table RAM,
west of the tag RAMs and west of the prefetch queue RAM.

On r24 at SS the drop is 2.17% on VDD and 2.40% on VSS at 1000 ps, and 2.36% and 2.62% at 909 ps (sign-off's power and IR
checks). At 909 ps VSS misses 2.5%: the worst points are the supply terminals of the register files themselves, the tag RAMs
of ways 0 and 2 (16.5 and 16.2 mV) and the prefetch queue RAM (15.5 mV), so the grid at those macros is where a change is
due. Every IR figure rests on the specification's macro power and is an estimate.

Spare cells
-----------

About 1% of the standard cells are spares, for a later change in metal only. A group holds the synthesized netlist's cell use
in 29 cells, from r21's 62,583 synthesized cells:

.. list-table::
   :header-rows: 1

   * - Kind
     - Share of the netlist
     - Cells in a group
   * - scan flops (SDFHx1, LVT like every flop)
     - 22.2%
     - 6
   * - inverters (INVx1, INVx2)
     - 10.6%
     - 3
   * - buffers (BUFx2, BUFx4)
     - 8.7%
     - 3
   * - two-input gates (NAND2, NOR2, AND2, OR2)
     - 18.9%
     - 7
   * - AND-OR gates (OA211, AO21, OA21)
     - 20.6%
     - 5
   * - AOI and OAI gates (AOI21, OAI21, AOI22, OAI22)
     - 5.0%
     - 3
   * - a 2-to-1 mux: the kit has no mux, so an AO22 with one of the group's inverters on its select
     - 0.2% (AO22)
     - 1
   * - XOR (XOR2)
     - 2.7% (XOR2 and XNOR2)
     - 1

Three-input and wider gates (10.8% of the netlist) and clock gates (210) are left out: a change in metal builds the first
from two-input gates, and a clock gate in metal alone would unbalance its leaf. Twenty-four
groups give 696 spare cells: eight over the port band under the ports' pins (y 88 um, x 130 to 319 um), four in the logic's
middle band clear of the tag and stream table RAMs (y 45 um), four over the fill engine clear of the prefetch queue RAM (one
among the AXI master's ``clk_mem`` registers), and two in each of the frame store's four channels, above and below the middle
trunk row. ``SPARE_MIX`` and ``SPARE_GROUPS`` in the flow settings hold both. On run r22's placement three spots (p0 at
the port band's west end, f0 and f3 at the fill engine's ends) lie beside the placed logic rather than in it, as
``runs/layout.png`` shows; a change near them reaches their cells over a few tens of um of wire.

The placement stage adds them ahead of legalization, so they are placed before the tree and every later repair works around
them. Each group has one tie-low cell, and every input of its cells is tied through it. Combinational spares have open
outputs and are dont_touch, so no repair resizes or removes them. A spare flop has D, SI and SE tied and QN open, and its
clock pin joins the ungated root net of the domain of most of the 16 nearest registers; the tree stage then makes it a sink of
that domain's nearest tap and leaf, so it is a timed register with a clock, and ``constrained`` and ``equiv`` see a register
whose output is unused. The floorplan check counts the spares by group and kind, checks their ties, open outputs, dont_touch
and clock domain, and fails if the share leaves 0.8 to 1.5%.

A change that uses a spare flop as a register joins it to a chain of its own domain: its SE moves from the tie to the nearest
``scan_en`` buffer's net, and it is put between two neighbouring flops of the nearest chain, the first one's QN on its SI and
its QN on the second one's SI. Since every scan flop inverts, the chain's inversion count changes by one; the scan shift
simulation reads each chain's length and order from the chain list, which the change rewrites, and checks the pattern
through every flop.

Sizing
------

``TRACKERS`` was to be the parameter that moves size most, set once after the first synthesis to come nearest 50,000 cells
within 8 to 24. The first synthesis of the full RTL gave 65,118 cells at 16 trackers and 63,722 at 8, so a tracker costs
about 175 cells (it holds about 15 flops, since the page and kind of a fill need not be kept once its AR is out) and no
accepted count comes near 50,000. We chose 8, the count nearest, and the planned size of the block is corrected to about
64,000 cells. The flops are mostly elsewhere: 512 quarter bits and the per-port wake selection, the eight ports' skid and
head registers, the 64 last-page fields of the stride detector, the bank channels' slots and the queues.

Each tracker covers 16 ``clk_mem`` cycles of lifetime at full fill rate, so 8 trackers cover a lifetime of 128 cycles, or
112 cycles (140 ns) of board latency. The fill rate goal is one frame per 16 ``clk_mem`` cycles at 120 ns of board latency,
which this count covers. A board-memory controller whose latency exceeds 140 ns will see fills slow in proportion, by
(latency + 16) / 128 frames per 16 cycles.
