r13: make signoff from a clean checkout, release 1.0
====================================================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 9c921cb, with ``build/`` linked to an empty
cache folder. The RTL is the frozen d331103. Beside r12's flow it has three changes, each aimed at one of r12's misses:

- Hold repair holds the input port nets, so a port's hold buffer goes behind its input buffer and drives only the loads that
  fail hold (``flow/hold.tcl``). In r12 hold repair starts at the first driver of the failing path, which for a port is the
  port itself with its input buffer as the only load, so 946 of 1,022 input ports had their hold buffers ahead of the input
  buffer, and the buffers ahead of port 7's base adder cost 197 ps at SS on its setup paths.
- The trunk's non-default rule takes the M6 and M7 spacing tables' 72 nm for its 160 nm wire, where it asked for 64 nm.
- An ECO cell that was only rewired, such as a register whose D pin now takes a hold buffer, touches only the nets whose pins
  changed. In r12 every such register's clock net lost its wires and was routed again, and on one of them the incremental
  route put an M6 stub 32 nm from the trunk's wide wire at 271.0, 50.5 um, where the detailed route had left it clear.

The flow went from synthesis to GDS in 1 hour 33 minutes, the sign-off run took 53 minutes and the project's checks with
the hand-off views 42 minutes, all on eight threads. While the final stage ran, ``signoff/pending`` lost the setup and
M6 rows (commit 90fb287, which changes no stage's input) and the clone was moved to it, so the sign-off step read the new list.
``runs/signoff.csv`` with the run's recorded figures was then committed as 543a17c, and the ``--release`` run was started
at that commit on the same build.

ECO passes
----------

The tool's own lines::

    ECO pass 0: setup -35.29 ps, TNS -115.57 ps, hold -48.45 ps, slew 91, cap 0, cells -, nets -, router -
    ECO pass 1: setup 10.04 ps, TNS 0.00 ps, hold -2.05 ps, slew 0, cap 0, cells 1252, nets 856, router 0
    ECO pass 2: setup 10.04 ps, TNS 0.00 ps, hold 9.85 ps, slew 0, cap 0, cells 10, nets 10, router 0

The loop stopped after two passes with its extracted check clean. Pass 1 routed 856 nets again where r12's routed 2,548,
and pass 2 repaired the last five hold endpoints with five buffers without touching setup.

Sign-off
--------

The tool's verdict::

    PASS  slack        63 of 63 items passed, 539 s
    PASS  routing      5 of 5 items passed, 1014 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  clocks       33 of 33 items passed, 2983 s
    SIGNOFF PASS pfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - Setup, SS, func and capture
     - -25.9 ps, 7 endpoints, TNS -123.6 ps
     - +0.3 ps (``p4_req_addr[21]`` to ``head_sum[18]_reg`` of port 4)
   * - Setup, SS, shift
     - met
     - +10.0 ps
   * - Hold, FF, every mode
     - +10.1 ps
     - +9.9 ps (bank 1's write data)
   * - Routing rule markers
     - 2 (M6 spacing)
     - 0
   * - Worst clock-pin slew at TT
     - 31.9 ps
     - 37.6 ps (limit 60)
   * - Port register skew to the mean, ``clk_core`` at SS
     - within 50 ps
     - 21.2 ps (mean arrival 306.9 ps)
   * - IR drop, VDD and VSS
     - 2.38%, 2.39%
     - 2.37%, 2.39% (limit 2.5%)
   * - Power on the workload
     - 101.7 mW
     - 101.6 mW
   * - Wire length
     - 681 mm
     - 678 mm
   * - Hold buffers at the clock tree stage, in the ECO stage
     - 3,571, 374
     - 3,575, 317

The worst setup path is again a port address bit into its base adder (``r13-paths/func-setup-SS.rpt``). The hold buffers
now sit behind the input buffer, but two HB4xp67 (241 ps at SS) still drive the adder, because the adder's own shortest path,
one XNOR to a sum bit, needs them for the 0 ps minimum budget. The path meets setup by 0.3 ps, the thinnest margin of the
run. A register ahead of the adder would remove this class of path but would cost a cycle of the stall decision, which is
already at its limit of 6, so the margin stays as it is.

The hold report by class (``make hold-report`` on the clock tree stage's database, flow mode at FF) is the same as r12's
within a few buffers, since the ports' buffers moved but their number did not: 1,319 on macro inputs, 1,179 on memory port
inputs, 812 on scan steps between leaves, 138 on AXI inputs, 72 on ``scan_in``, 47 between registers and 8 on crossings.

Clock tree
----------

The project's clock check (``r13-clock/``) still fails on ``clk_core`` insertion:

.. list-table::
   :header-rows: 1

   * - Domain, corner
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - ``clk_core``, SS
     - 297.5
     - 361.9
     - 64.5
   * - ``clk_core``, TT
     - 240.6
     - 293.1
     - 52.5
   * - ``clk_core``, FF
     - 205.2
     - 258.0
     - 52.8
   * - ``clk_mem``, SS
     - 263.9
     - 298.8
     - 34.9
   * - ``clk_mem``, TT
     - 211.3
     - 237.4
     - 26.1
   * - ``clk_mem``, FF
     - 181.3
     - 205.7
     - 24.5

The tree is r12's. The latest sink, ``u_frame_store/bank[0].u_channel/merge_age[2]_reg``, is placed in the logic region
(x = 218 um) with the bank scheduler, under tap 4m.
Its clock passes the controller (56 ps at SS from the pin), the driver and the first repeater (69 ps), the ``logic_west``
branch (37 ps), the tap's balancing pad (37 ps, which holds tap 4m level with the taps of the ``logic_east`` branch), the
tap's gate buffer (24 ps), its register buffer with 62 fF (43 ps) and a leaf of 18 registers (39 ps). Insertion stays an
open row in ``signoff/pending`` after three routed tree designs.

Own checks
----------

``make signoff`` then ran the project's checks on the same results. Each passed and each fault variant failed as it must,
except the clock check, which fails on ``clk_core`` insertion at SS in func and capture.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on r13
   * - floorplan, pins, keep-outs, layers, chains
     - pass; 13 chains of 919 to 921 stages in ``clk_core`` and 3 of 642 to 645 in ``clk_mem``
   * - SLVT share, utilization
     - 3.14% SLVT, 52.44% at the floorplan, 55.27% routed without filler, 69,786 standard cells
   * - clock insertion, skew, slew
     - fails on ``clk_core`` insertion at SS (361.9 ps); skew 64.5 ps and 34.9 ps
   * - scan shift
     - pass, 1,906 shift cycles
   * - controller pulses
     - pass, counts 0 to 3 in each controller, none in shift
   * - reset
     - pass, both resets together and each released first
   * - RTL co-simulation
     - pass, 17,057 ``clk_core`` cycles, 61,387 samples, no mismatch
   * - hand-off views
     - built (GDS, LEF, nine Liberty views, two netlists, three SPEF, three SDC, the pulse bench); the agreement check passes, 1,810 port bits in each view, and fails on the renamed and the moved pin

Release run
-----------

``signoff run signoff/pfc.toml --release -j 6 --out build/signoff/pfc.release`` in the same clone at 543a17c, on r13's
build, took 55 minutes. The tool's own lines::

    PASS  slack        63 of 63 items passed, 559 s
    PASS  routing      5 of 5 items passed, 1324 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS pfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compares the run's figures with ``runs/signoff.csv`` as r13 wrote it. The verdict covers the command's checks
only. The project's clock check is not among them and still fails on ``clk_core`` insertion, so release 1.0 is not signed
off.

Not run in r13: a fourth clock tree design. Two placement-level trials on r13's placement followed it, with the tap's two
buffers side by side on the trunk (as in t18) and the M6 clock wire estimate of the tree trials: with three taps per logic
column the estimate gave 362.8 ps at SS, no better than r13, and with four taps per column the tree script stopped after
placing the macro buffers without an error message, which was not looked into.
