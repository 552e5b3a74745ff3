r16: the ECO stage's route in sessions of its own, on r15's detailed route
==========================================================================

The ECO stage of commit 2c3e02c stopped in its first pass on r14's and r15's layouts, in the incremental detailed route, on
DRT-1231 (a scan flop's pin without access point). This run looks for the cause on r15's database and checks the stage's new
form on it. Every session ran on eight threads, with r15's detailed route (``droute/pfc.odb``) as input.

Cause
-----

The first pass's repairs ran again to the same figures (15 cells resized and 70 buffers for slew, 339 hold buffers, 69 cells
resized for setup, 492 cells legalized) and touched 1,351 cells and 1,015 nets. Its checkpoint just before the detailed
route was kept, and the route on it alone, in a new session, stopped on the same pin as r15::

    [ERROR DRT-1231] Pin u_pipeline\/g_port\[4\].u_port\/g_skid\[1\].stored\[29\]_reg/SE does not have access point

So the fault follows the database, not the session or the thread timing. The flop, its SE net (``net16277``, 40 pins) and its
neighbours within 3 um were neither changed nor touched by the pass, and on the checkpoint the router's own pin access left
the preferred access point of every pin on an untouched net where it was (843 pins moved, all on touched nets). The router
stops with this message when a pin that a net's kept wires reach inside one of its windows has none of its access points
inside that window. Which kept wire of the SE net ends on the pin there, and why the pin's points lie outside that window,
was not found.

The same route, again in a new session from the same checkpoint but with the SE net's wires taken off too, passed the
pin and went on; the router then routes that net from its guides and its access points.

Stage as changed
----------------

The ECO stage (``flow/eco.tcl``) now runs each pass as two sessions on checkpoints: ``flow/eco_pass.tcl`` extracts the route
it is given, reports it, repairs, legalizes and takes the wires off the nets it touched, and ``flow/eco_route.tcl`` routes
them. A route that stops on DRT-1231 runs again from the pass's checkpoint in a new session, with the named pin's net
taken off too, at most ``ECO_ROUTE_ATTEMPTS`` (4) times a pass; a pin named twice, or any other router error, stops the
stage. The repairs, their order and their margins are unchanged.

On r15's detailed route the stage's lines were::

    ECO pass 0: setup -5.44 ps, TNS -10.65 ps, hold -48.89 ps, slew 95, cap 0, cells -, nets -, router -
    ECO: pass 1 route attempt 1 stopped on u_pipeline\/g_port\[4\].u_port\/g_skid\[1\].stored\[29\]_reg/SE without access point; its net is routed again
    ECO route: net net16277 of u_pipeline\/g_port\[4\].u_port\/g_skid\[1\].stored\[29\]_reg/SE is routed again
    ECO pass 1: setup 10.25 ps, TNS 0.00 ps, hold 4.36 ps, slew 0, cap 0, cells 1351, nets 1015, router 0

The second route attempt ended with no violation (48 after its first iteration), the extracted check was clean after one
pass, and the stage wrote its database in 35 minutes, of which the stopped attempt took 9. Nothing after the ECO stage ran on
this database: no filler, sign-off or own check, so this run shows only that the stage gets past the fault on r15. The
clean-checkout run of the flow with this stage is the test that closes the fault.
