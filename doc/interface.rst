Interface specification
=======================

This page states what is seen at every port of ``pfc`` and at its configuration registers, in enough detail to verify the
block from. The plan (``plan.rst``) explains how the behaviour is built. Where two requests can meet on one address or one
resource, the outcome is given here, or it is stated that the order is free.

Ports
-----

Clocks, resets and test pins enter at the west edge. The memory ports sit on the north edge, port 0 at the west end, and the
AXI4 master on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 28 8 14 50

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk_core``
     - in
     -
     - Core clock from the chip PLL, 1.0 GHz
   * - ``clk_mem``
     - in
     -
     - Memory clock from the memory PLL, 800 MHz, asynchronous to ``clk_core``
   * - ``scan_clk``
     - in
     -
     - Test clock, 100 MHz
   * - ``rst_core_n``
     - in
     - async
     - Core domain reset, active low
   * - ``rst_mem_n``
     - in
     - async
     - Memory domain reset, active low; also ARESETn of the AXI interface
   * - ``test_mode``, ``scan_en``
     - in
     - static / ``scan_clk``
     - Test mode select and scan enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in / out
     - ``scan_clk``
     - Sixteen scan chains
   * - ``pN_req_valid``, ``pN_req_ready``
     - in / out
     - ``clk_core``
     - Request handshake of port N (N = 0 to 7)
   * - ``pN_req_op[1:0]``
     - in
     - ``clk_core``
     - 0 read, 1 write, 3 configuration (port 0 only), 2 reserved
   * - ``pN_req_addr[31:0]``
     - in
     - ``clk_core``
     - Byte address in the port's window; bits 2:0 are ignored
   * - ``pN_req_wdata[63:0]``, ``pN_req_wstrb[7:0]``
     - in
     - ``clk_core``
     - Write data and byte strobes
   * - ``pN_rsp_valid``, ``pN_rsp_rdata[63:0]``
     - out
     - ``clk_core``
     - Read response, one cycle per read
   * - ``pN_stall``
     - out
     - ``clk_core``
     - High while the port's current access waits; stops the emulation clock
   * - ``axi_ar*``
     - out / in
     - ``clk_mem``
     - ``arvalid``, ``arready``, ``araddr[39:0]``, ``arid[4:0]``, ``arburst[1:0]``
   * - ``axi_r*``
     - in / out
     - ``clk_mem``
     - ``rvalid``, ``rready``, ``rdata[127:0]``, ``rid[4:0]``, ``rresp[1:0]``, ``rlast``
   * - ``axi_aw*``, ``axi_w*``
     - out / in
     - ``clk_mem``
     - ``awvalid``, ``awready``, ``awaddr[39:0]``; ``wvalid``, ``wready``, ``wdata[127:0]``, ``wstrb[15:0]``
   * - ``axi_b*``
     - in / out
     - ``clk_mem``
     - ``bvalid``, ``bready``, ``bresp[1:0]``

Every output is driven from a register, except the following, in which an AND gate follows the registers:

* ``pN_req_ready`` is the AND of the port's buffer-room register, the reset handshake's register and the core domain's
  synchronized statuses of ``rst_core_n`` and ``rst_mem_n``.
* ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` are each the AND of their own register and the synchronized
  ``rst_mem_n``.

The AXI signals that would be constant are not ports; ``integration.rst`` lists their values.

Memory ports
------------

Requests
~~~~~~~~

A request is transferred on a rising edge of ``clk_core`` where ``pN_req_valid`` and ``pN_req_ready`` are both high. Ready
never depends on valid. Each port holds two requests in a skid buffer in front of its head register, and ready is high while
the buffer has room, both domains are out of reset and the reset handshake between them is complete.

A request enters the port's head register at the edge that transfers it when nothing is ahead of it in the port, and
otherwise at the edge at which the access ahead of it leaves the head. Cycle 0 of the access is the cycle that begins at
that edge, so for a port with nothing queued, cycle 0 begins at the edge that transfers the request. On entry the board
page and the window check are computed from the port's registers as they stand at that edge:

* board page = base + ``addr[31:8]`` (modulo 2\ :sup:`32`), so the board address is {board page, ``addr[7:0]``} (40 bits);
* the access is in the window when ``addr[31:8]`` is below the port's limit.

Reads and writes move one aligned 64-bit word. ``addr[2:0]`` is ignored. A write changes the bytes whose strobe bit is set.

Responses and order
~~~~~~~~~~~~~~~~~~~

Every read gets exactly one response: ``pN_rsp_valid`` is high for one cycle with the data in ``pN_rsp_rdata``. Between
responses ``pN_rsp_rdata`` holds the data of the port's last response, and a core reset clears it to zero. Writes and
configuration packets get no response. A port has at most one access in the pipeline at a time, so responses on a port return
in request order. Requests with op 2, and op 3 on ports 1 to 7, are accepted and dropped without a response or stall.

A read outside the window returns zero, does not reach board memory and never stalls. A write outside the window is
dropped.

Latency
~~~~~~~

With the page present and no other traffic, an access issued from the head register in cycle 0 is decided in cycle 4. The
latencies below are measured from cycle 0 and hold without contention from other ports or from fills on the same bank.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
     - Limit
   * - Read hit: ``pN_rsp_valid`` high
     - 7
     - 8
   * - Miss or wait: ``pN_stall`` high
     - 6
     - 6
   * - Earliest issue of the same port's next access
     - 6
     -

A port may issue again once the decision of its previous access has been registered, so a port that hits all the time issues at
most every sixth cycle and eight such ports keep the pipeline full.

Stall
~~~~~

``pN_stall`` rises two cycles after an access is decided to wait (cycle 6 for a first decision) and stays high until the access
completes. For a read it falls in the cycle in which ``pN_rsp_valid`` is high. For a write it falls two cycles after the final
decision. A hit never raises it. While the stall is high the port's next requests may still be transferred into its buffer.

An access waits in these cases, and replays through the whole pipeline when the condition clears.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Wakes when
   * - Read miss, frame allocated
     - the requested quarter has landed, or the fill ended without it
   * - Read or write to a page whose quarter has not landed
     - as above
   * - No free way in the set, demand queue full, write queue full, memory domain not ready, bank reserved for a fill beat,
       merge slot of the bank taken by another word
     - four cycles have passed

A replay is decided afresh, so a frame that was replaced or invalidated in the meantime is seen as a miss.

A write to a page that is not held allocates no frame and waits for no fill. It goes to board memory through the write
queue and waits only in the four-cycle cases of the table (write queue full, memory domain not ready).

Configuration
-------------

A request with op 3 on port 0 is a configuration packet. ``addr[6:4]`` selects the port and ``addr[3:2]`` the register, and
the other address bits and ``wstrb`` are ignored. The value is in ``wdata``.

.. list-table::
   :header-rows: 1

   * - ``addr[3:2]``
     - Register
     - Bits
     - Reset
     - Meaning
   * - 0
     - base
     - ``wdata[31:0]``
     - 0
     - board page of the port's address 0
   * - 1
     - limit
     - ``wdata[24:0]``
     - 2\ :sup:`24`
     - window size in pages; 2\ :sup:`24` and more give the whole 4 GB
   * - 2
     - depth
     - ``wdata[2:0]``
     - 0
     - pages fetched ahead of a confirmed stream; 0 turns prefetch off and 5 to 7 act as 4
   * - 3
     - none
     -
     -
     - ignored

The registers are write-only. A packet takes effect from its second cycle in port 0's head register, and port 0 holds its head
for that cycle, so the next request of port 0 always sees the new value. A request of another port that enters its head register
in the same or the next cycle may see the old or the new value. The order is free there. Frames are tagged by board page, so a
change of base or limit flushes nothing, and a page that two ports map to is shared.

Prefetch
--------

Each port has eight streams. An in-window read or write to a page other than the stream's last page trains the stream whose
last page lies within 16 pages of the new one, the nearest if several do; otherwise the port's least recently used stream
restarts there. On a tie either stream may train. Streams hold board pages, and the distance is taken between whole board
pages. An access to a stream's last page counts as a use of that stream and changes nothing else. A stream is confirmed when
two successive page differences are equal and not zero. On confirmation the pages last + k x stride for k = 1 to depth are
queued as candidates, and on each later access that continues the stream the one new page last + depth x stride. Candidates
outside the port's window are dropped. With d the access's board page minus the port's base, modulo 2\ :sup:`32`, the
candidate k strides ahead is in the window when d + k x stride is at least 0 and below both the limit and 2\ :sup:`24`,
with the base and limit as they stand when the access trains the stream. A candidate that finds the eight-entry candidate
queue full is dropped too. A candidate that finds its page present or in flight, or no free way, is dropped in the pipeline;
otherwise it allocates a frame and fetches the page from quarter 0.

Two streams interleaved on one port in regions more than 16 pages apart are both confirmed. A stream of stride 1 fetches pages
p + 1 to p + depth.

Throughput
----------

The pipeline takes one access per core cycle, and the fill engine moves one frame per 16 ``clk_mem`` cycles. The first two
rates below are the specification's targets, and the others are the least that the design must keep where the specification
sets no figure. The testbench holds the design to each of them except the write case, where its merge test writes the words
of sixteen held pages in order, with write responses after 8 ``clk_mem`` cycles, and requires at least 300 writes per 1,000
core cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Rate
   * - Hit phase of the sustained workload, eight ports
     - at least 990 accesses per 1,000 core cycles
   * - Fill phase of the sustained workload
     - at most 16.0 ``clk_mem`` cycles per frame
   * - Fills at 112 ``clk_mem`` cycles of board latency, the longest that 8 trackers cover
     - at most 16.05 ``clk_mem`` cycles per frame
   * - Fills beside one port's write stream, or with AXI writes interleaved
     - at most 16.5 ``clk_mem`` cycles per frame
   * - Two ports writing random words of eight held pages, prefetch off on those ports, beside a full-rate fill
     - at least 280 writes per 1,000 core cycles
   * - Eight ports streaming at stride 1 with prefetch depth 4
     - at least 90% of the stream's pages fetched ahead of demand
   * - A demand fill while six other ports read one bank in every cycle
     - answered at most 64 core cycles later than without those reads

In every case below, requests are presented back to back, so a port's ``pN_req_valid`` is high again in the cycle after
each transfer.

The sustained workload runs in two phases. In the hit phase each of the eight ports has its own board region with prefetch
off, and holds pages 0 to 7 of its window, fetched before the phase. Every port then presents reads and writes, each to a
random word of a random one of its eight pages. Each request is a write of all eight bytes with a chance of one in eight,
and a read otherwise. Write responses come 8 ``clk_mem`` cycles after the write. The rate counts the requests that the
eight ports accept over 16,000 core cycles, starting 400 cycles after the first request, and no fill is issued in this
phase.

In the fill phase each port keeps its own region, has prefetch depth 4 and reads pages 64 to 111 of its window at stride 1,
none of them held. It reads four words of each page, one in each quarter, and the ports start 3 cycles apart. Board memory
gives the first R beat 96 ``clk_mem`` cycles (120 ns) after the AR handshake, holds ``arready`` high in every cycle, and
returns the sixteen beats of a burst back to back, one burst at a time in the order of their ARs. The rate is taken from the
last beat of the phase's 33rd fill to the last beat of its 48th fill from the end, divided by the number of fills between
them.

In the write case two ports write random words of eight held pages, with prefetch off on those two ports. Six other ports
each read a stream at stride 1 with prefetch depth 4, which keeps the fills at 16.0 ``clk_mem`` cycles per frame. Board
latency is 96 ``clk_mem`` cycles, and each write response comes 4 ``clk_mem`` cycles after its write. The rate counts the
writes that the two ports accept together.

In the streaming case each port has its own board region, and port p's base puts page 1000 of its window in set 4p
(base + 1000 = 4p modulo 32). Each port has prefetch depth 4 and reads pages 1000 to 1031 of its window at stride 1. It
reads eight words of each page, every fourth word, and the ports start 40 core cycles apart. Board latency is 48
``clk_mem`` cycles. A page counts as fetched ahead when its fill is a prefetch fill (an INCR burst) and not a demand
fill, even if the read that needs it still waits for the data. The share is taken over pages 1008 to 1031 of every port,
192 pages in all, and each of them must be fetched.

In the bank case six ports each read words 0, 1, 16 and 17 of a held page of their own in turn, so bank 0 is read in every
cycle. A seventh port then reads word 8 (quarter 1, in bank 4) of a page that is not held, with 32 ``clk_mem`` cycles of
board latency, and two of the sixteen beats of its demand fill go to bank 0. The read is answered when its response is
seen at the port, and its time from transfer to response is compared with that of the same read without the other ports'
reads.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two accesses to one page, any ports, any spacing
     - At most one frame holds the page. The second access hits the tag and waits for the quarter if it has not landed.
   * - Access one or two cycles behind an allocation in its set
     - It sees the allocation: it hits the new tag (and waits for its quarter), or misses and takes another way.
   * - Write then read or write of one word, one port or two, any spacing
     - Each access sees every write decided before it in pipeline order. Between two ports the pipeline order is the order
       of arbitration, which is free.
   * - Fill landing and an access to that quarter
     - An access decided in the cycle the quarter lands, or later, sees it. A quarter lands only when its four beats are
       written to their banks.
   * - Port write and a fill of the same page
     - A write to a quarter that has not landed waits for it, then merges.
   * - Port write and a fill for a later page of the same frame
     - A merged word of the replaced page that has not reached its bank is dropped when the new page's beat for that word
       arrives.
   * - Port writes and fills to board memory
     - A fill's read is issued only after every write queued before it has its write response, so a fill never passes an older
       write.
   * - Reads of one bank at every cycle against a waiting fill beat or merged word
     - A pending beat or word that has waited four cycles takes the bank's next cycle. The access that needed the bank then
       waits four cycles and replays.
   * - One stream entry trained by two accesses one or two cycles apart
     - Each update sees the one before it.
   * - Configuration packet and traffic on other ports
     - Order free within two cycles, as above.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own domain. The minimum length of either
reset, alone or with the other, is 8 cycles of ``clk_core`` and 8 cycles of ``clk_mem`` (10 ns with both clocks running).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - Both together
     - Every frame and stream is invalid, every queue is empty and AXI is idle. Ports become ready once both domains are out
       of reset and the handshake between them has completed.
   * - ``rst_core_n`` alone
     - The core domain restarts empty: all frames and streams invalid, all ports not ready. The memory domain stops taking
       entries from the queues. An AR or AW can still be issued at the first ``clk_mem`` edge after ``rst_core_n`` falls, and
       such a write is performed, while such a fill's data is discarded. The memory domain completes every AXI transaction
       already issued, discards read data of fills issued before the reset, and waits for every outstanding write response.
       Writes that were still queued on the core side are lost. Ports become ready once the memory domain reports that it is
       idle.
   * - ``rst_mem_n`` alone
     - Both ends of AXI reset. Every fill in flight is abandoned: its frame becomes invalid and ports waiting on it wake and
       replay, so their reads miss and fetch the page again. Writes that had not received their response may or may not have
       reached board memory. Other frames stay valid. While the memory domain is in reset or its handshake is incomplete,
       hits complete, misses and writes wait, and ports are not ready.

A word whose write was lost to a reset reads as its old or its new value until it is written again. After a memory reset
the frame and board memory can disagree on such a word, and a later fill of the page brings back board memory's value.

No port accepts a transfer while the logic behind it is in reset. ``pN_req_ready`` goes low as soon as ``rst_core_n`` or
``rst_mem_n`` is asserted, without waiting for an edge of ``clk_core``, so no port accepts a transfer at the first edge of a
reset. In the same way ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` are low from the assertion of ``rst_mem_n``, as
the AMBA AXI protocol specification asks of a master in reset (section A3.1.2). ``pN_rsp_valid``, ``pN_stall`` and
``pN_rsp_rdata`` take their reset values (low, and zero for the data) within two edges of ``clk_core`` after ``rst_core_n``
is asserted, and keep them while it stays asserted.

The first access after a reset is accepted in the first cycle in which ready is high, and is decided exactly as in normal
operation. Both crossing directions are emptied from both sides before either side uses them again, so a reset never brings
back an old queue entry.

AXI4 master
-----------

Fills
~~~~~

A fill reads one page as one burst of sixteen 16-byte beats with ``arid`` set to the tracker that owns it. A demand fill is a
WRAP burst that starts at the requested quarter (``araddr`` = {page, quarter, 6'b0}). A prefetch fill is an INCR burst from
quarter 0. ``rready`` is low only while the fill data queue is full. Beats of one ID arrive in order, and ``rlast`` ends the
fill.

Board latency is the time from the AR handshake to the first R beat. A tracker's lifetime runs from its AR handshake to the
first cycle in which it can hand over its next AR, which is the cycle after its last beat, so the lifetime is the board
latency plus 16 ``clk_mem`` cycles, provided ``arready`` is high when the next AR is presented. The block has 8 trackers, so a steady stream of fills runs at full rate (one frame per
16 ``clk_mem`` cycles) while the lifetime stays at or below 8 x 16 = 128 cycles, that is up to 112 cycles (140 ns) of board
latency.

Writes
~~~~~~

Each port write that is in the window becomes one AXI write: one beat at ``awaddr`` = {address bits 39:4, 4'b0}, with the
64-bit data in its half of ``wdata`` and its strobes in the matching half of ``wstrb``. AW and W are presented together. At most
eight writes wait for their response.

Error responses
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Response
     - Outcome
   * - ``rresp`` SLVERR or DECERR on a beat
     - The beat's 16 bytes are written as zero and the fill completes normally, so the error reads as zero data.
   * - ``bresp`` SLVERR or DECERR
     - The write counts as complete for the fill order rule; nothing else happens.
