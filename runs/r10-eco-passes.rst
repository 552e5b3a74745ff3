ECO passes on r10's routed database
===================================

Until this change the ECO stage repaired slew, hold and setup on its own extraction and then cleared the wires of every signal
net and routed them all again from their guides, so the routed view that sign-off read was one that the repairs never saw.
On r10 three data inputs of bank 6 missed hold at FF by 4.6 ps after that route. The full route stood in for an incremental
one, which had crashed on r8's database (``r9-trials.rst``). The stage now routes only the nets that a repair touched,
extracts the result again and repeats a targeted repair until the extracted check is clean or ``ECO_PASSES`` (3) is reached.

The trials below ran ``flow/eco.tcl`` by hand on a copy of r10's detailed-route database, the way the Makefile runs it, with
the settings of ``flow/config.mk`` and four threads.

Why the incremental route crashed
---------------------------------

The first trial of the new stage extracted the wires in its own session, as the old stage did, and its incremental route
failed exactly as r8's had::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 954906 violations.
        Completing 100% with 2425831 violations.
    Error2: bp.y() >= ep.y()( 40221 46557 ) ( 40221 46557 )
    Error: checkConnectivity break, net p0_req_wdata[30]
    Command terminated by signal 11

with 2,186 nets broken, 11,608 pins not reached and 209 segments of zero length. r9's trial t1 on r8's database shows the
same picture (2,304 nets broken, 12,124 pins not reached), so the port nets named in the earlier records were only the last
lines before the fault, not its cause.

``extract_parasitics`` rewrites the wire of every net in the database. Decoded before and after an extraction of r10's
database, all 78,720 wires differed. The router's paths were rewritten as trees from the driver (270,477 pin references and
112,385 junctions added), and all 130,045 patch rectangles that the router had placed were gone. The router then read these
wires as the routing to keep. A trial that cleared 318 nets without extracting first reached 323 violations after its first
iteration and broke no net. Extraction therefore now runs in a session of its own on a checkpoint (``flow/extract.tcl``), and the
ECO session reads the SPEF it writes. The final stage was not affected, since it writes its database and DEF before it
extracts.

Port pins
---------

The ports named in the crash were checked in r10's database, since a pin that the router cannot reach cleanly would be a
floorplan fault. None was found, and ``flow/pins.tcl`` is unchanged.

- Every north pin (1,392) is an M5 shape 0.024 um wide (the layer width) and 0.084 um deep (the minimum area of 0.002 um2),
  centred on an M5 track and two tracks from its neighbours.
- Two M4 tracks cross each pin, at y = 100.380 and 100.428 um. A via at the second would put its M5 enclosure 0.011 um
  past the die edge, so the router can land a via at the first only, or leave the pin on M5.
- The grid's M5 straps end at y = 98.303 um and its M7 straps at 98.420, against the core edge at 98.28 and the pins at
  100.356, so no strap lies between the core and the pins.
- The router's pin access gave each north and south pin one access point and each west pin two. A north pin's point is on
  M5 at y = 100.368 um, the end that faces the core. No signal pin was left without one.
- r10's route of ``p0_rsp_rdata[37]`` leaves the pin on M5 at its south end, drops to M4 at y = 100.284 and runs 8.4 um east
  along the margin to its driver's column. The detailed route ended without a marker.

Passes
------

The trial of the committed stage took 65 minutes on four threads. Each incremental route took about 22 minutes, of which
7 went to pin access and 9 to each of the router's first two iterations, which cover the whole die whatever the change. Its own
lines::

    ECO pass 0: setup -37.48 ps, TNS -40.52 ps, hold -3.87 ps, slew 18, cap 0, cells -, nets -, router -
    ECO pass 1: setup 4.45 ps, TNS 0.00 ps, hold -4.80 ps, slew 0, cap 0, cells 1508, nets 4195, router 0
    ECO pass 2: setup 4.44 ps, TNS 0.00 ps, hold 5.82 ps, slew 0, cap 0, cells 298, nets 1309, router 0

.. list-table::
   :header-rows: 1

   * - Pass
     - Repairs
     - Router violations
     - Setup (ps)
     - Hold (ps)
     - Slew and cap misses
   * - 0 (r10's detailed route)
     -
     -
     - -37.48
     - -3.87
     - 18 and 0
   * - 1
     - 33 slew buffers, 576 hold buffers, 60 cells resized, pins swapped on 18
     - 7,306 after the first iteration, none after the 29th
     - +4.45
     - -4.80
     - none
   * - 2
     - 153 hold buffers on 129 endpoints under the 10 ps margin
     - 3,240 after the first iteration, none after the 4th
     - +4.44
     - +5.82
     - none

Hold is the worst of SS and FF. The first pass left hold at -4.80 ps on the routed result after repairing it to the 10 ps
margin on the wires before the route, which is the miss that sign-off found on r10 (-4.6 ps at FF). The second pass saw it and
repaired it, and the stage stopped there with a clean check. The session then ended with a Tcl error after it had written
its database, because a comment of ``flow/eco.tcl`` was reworded while it ran. The committed script differs from the one
tested only in that comment.

Not run
-------

Sign-off was not run on the trial's database. The worst hold at FF and the bank 6 inputs are the ECO's own figures on
OpenRCX parasitics, with both corners in one session.
