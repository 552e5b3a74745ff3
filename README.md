# Badenite-PFC

Badenite-PFC is the stride-and-stream prefetching page cache slice of the emulator chip. Eight emulation ports read and write
emulated DRAM through one tag pipeline. Pages of 256 bytes live in 128 frames of on-block SRAM and are filled from board
memory over a 128-bit AXI4 master, and a stride detector per port fetches up to four pages ahead of a confirmed stream. The
block is built flat in ASAP7 at 1.0 GHz (`clk_core`), with an asynchronous 800 MHz memory clock (`clk_mem`) and scan on
`scan_clk`. It holds 14 SRAM macros and about 63,000 standard cells from synthesis (69,786 in the routed layout of r13).

![Routed layout, run r13](runs/layout.png)

The routed strip (run r13): banks 0 to 3 and 4 to 7 in facing pairs at the ends, the tag, stream and prefetch RAMs in the
middle, the pipeline (blue) under the ports on the north edge, the frame store's channels (orange) between the banks, and the
fill engine (green) over the AXI pins on the south edge. The `clk_core` trunk (dark red) runs east along the middle row from
the controller at the west edge, with branches to three taps in each logic column, and the `clk_mem` trunk runs below it to
the fill engine; the thin grey wires are the clock nets below the taps.

The specification is in `doc/`: `plan.rst` (the design, floorplan and clocking), `interface.rst` (what is seen at the ports
and registers), `design_review.rst` (review findings and the tests that cover them) and `integration.rst` (what the chip top
needs to place, connect, time and test a slice).

## Release 1.0

Release 1.0 is commit 543a17c. Its layout comes from run r13 (`runs/r13-clean-checkout.rst`), a `make signoff` from a clean
checkout of commit 9c921cb whose sign-off step ran at 90fb287; neither later commit changes a stage's input, so all three
build the same layout. `signoff` gave SIGNOFF PASS on it, and `signoff run signoff/pfc.toml --release` at 543a17c gave SIGNOFF
PASS (29 checks passed, among them `record` against r13's figures). The block is not signed off, because the project's own
clock check fails on one target, so `make signoff` ends in an error:

| Open item | Best figure | Cause |
|---|---|---|
| `clk_core` insertion at SS, func and capture | 361.9 ps against 350 ps (r13) | the latest registers sit below a tap's register buffer (62 fF, 43 ps at SS) and a leaf of 18 registers (39 ps) |

No release 1.1 was made. The flow at this commit builds the fourth clock tree design (the plan's section Insertion delay)
with the part spots and OR gate of commit 5f33f87, and its ECO stage lays the trunk's wires again with the nets it routes.
A `make signoff` on eight threads in a fresh clone brought to 5f33f87 (r20, `runs/r20-part-spots.rst`; its stages up to
placement were made at 2e6125b, which has the same inputs for them) meets the clock check:
`clk_core` insertion 347.6 ps at SS (skew 74.0 ps), 285.9 ps at TT and 255.0 ps at FF, `clk_mem` 287.2 ps. But its ECO
stage did not close setup, and `signoff` fails `slack` on one path at SS in every mode: -5.68 ps from
`u_pipeline/g_port[2].u_port/wait_quarter[0]_reg` to `state[5]_reg`, launched under tap 5m's delayed register side and
captured under tap 4n. Its verdict is SIGNOFF FAIL (26 passed; failed: slack); IR drop (2.43%) and routing rules, which r19
failed, pass. Run by hand on r20's detailed route, an ECO stage that also unbuffers and clones and repairs every failing
endpoint (trial e1) ended clean after one pass, and sign-off's `slack` check alone read +0.33 ps of setup on it; the flow's
stage was not changed, since a changed stage needs a clean checkout of its own. Release 1.0 (543a17c) is still built by its own commit; this commit builds r20's
layout.

## Targets

RTL figures come from the frozen RTL, commit d331103. Layout figures come from run r13 of commit 9c921cb (sign-off step at
90fb287), release 1.0's layout; `runs/signoff.csv` holds its recorded figures. The flow at this commit builds another layout,
r20's, whose figures are in `runs/r20-part-spots.rst`; r20's recorded figures were not committed, since it is not a
release. Every figure on SRAM paths rests on the macros' typical-only views
with a 10% derate and is an estimate, as are the power and IR figures, which rest on the specification's macro power.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, SS, TT and FF | no violation | met, worst +0.3 ps at SS in func and capture (a port address into its base adder), +10.0 ps in shift | r13, 9c921cb |
| Hold, every mode, SS, TT and FF | no violation | met, worst +9.9 ps at FF | r13, 9c921cb |
| Crossings bounded in every mode (`constrained`) | pass | pass, 26 of 26 | r13, 9c921cb |
| Clock insertion per domain, func and capture, SS | 350 ps | 361.9 ps `clk_core` (missed; r10: 515.1; the flow's tree at this commit: 347.6 on r20, met), 298.8 ps `clk_mem`; within it at TT and FF | r13, 9c921cb |
| Clock skew per domain, func and capture, SS | 80 ps | 64.5 ps `clk_core`, 34.9 ps `clk_mem` | r13, 9c921cb |
| Clock-pin slew, TT | 60 ps (sign-off, ASAP7) | met (`clocks`, 33 of 33), worst 37.6 ps | r13, 9c921cb |
| Data slew and capacitance, every corner | Liberty's limits (320 ps) | met (`electrical`, 19 of 19), worst 294.7 ps | r13, 9c921cb |
| SLVT share | 28% of cells | 3.14% | r13, 9c921cb |
| Die area | 43,868 um2 (locked) | 43,737 um2, 435.46 x 100.44 um (`goals`) | r13, 9c921cb |
| Router markers | none | none after detailed route and after each ECO pass | r13, 9c921cb |
| Routing rules (`routing`) | no marker | none | r13, 9c921cb |
| DRC | no marker | none in a judged rule (97 of 484 windows judged) | r13, 9c921cb |
| LVS, equivalence with synthesis, crossings, structure, size, grid, placement, macros | pass | pass (`signoff`) | r13, 9c921cb |
| Match with the RTL (`rtl`) | pass | pass, 7 of 7 | r13, 9c921cb |
| RTL and routed netlist side by side, functional mode | no mismatch | none in 17,057 `clk_core` cycles (`rtl-sim`) | r13, 9c921cb |
| Scan shift, sixteen chains (13 `clk_core`, 3 `clk_mem`) | every bit out after its chain's length | pass on the routed netlist, 1,906 shift cycles | r13, 9c921cb |
| Controller pulses per capture | the loaded count, none in shift | pass on the routed netlist, counts 0 to 3 | r13, 9c921cb |
| No control output unknown after reset | none | pass on the routed netlist (`scan_out` left out) | r13, 9c921cb |
| Static IR drop per rail | 2.5% | 2.37% VDD, 2.39% VSS | r13, 9c921cb |
| Power on the workload | reported | 101.6 mW (`signoff`'s power check passes) | r13, 9c921cb |
| Gate-level simulation, synthesis and routed netlists | every run from three random starts and all ones | pass, 24 of 24 | r13, 9c921cb |
| Mutants | the specification's share caught | pass | r13, 9c921cb |
| Pipeline rate, `accesses_per_kcycle` | 990 or more | 993.9 | bench, workload, d331103 |
| Fill rate, `fill_mem_cycles_per_frame` at 120 ns | 16.0 or less | 16.0 | bench, workload, d331103 |
| Stall decision / hit data latency | 6 / 8 core cycles | 6 / 7 | bench, latency, d331103 |
| Latency coverage at 8 trackers (140 ns) | full rate | 16.0 cycles per frame | bench, coverage, d331103 |
| Line and branch coverage | 90% | 100% and 100%, two exclusions | bench, d331103 |
| Cells | about 50,000 planned | 62,583 synthesized, 69,786 in the final layout (r10: 77,145) | r13, 9c921cb |

The worst setup and hold path of each mode is in `runs/r13-paths/`, and the clock tree check's reports in `runs/r13-clock/`
(earlier runs' in `runs/r8-*` to `runs/r12-*`). `runs/routed.png` is the GDS of r13 and `runs/congestion.png` its global
router's congestion map, hottest under the port pins on the north edge.

The planned size of about 50,000 cells was not reached by any tracker count: synthesis gave 65,118 cells at 16 trackers and
63,722 at 8, so `TRACKERS` is 8, the count nearest, and the plan now gives about 64,000 cells. 8 trackers keep full fill rate
up to 112 `clk_mem` cycles (140 ns) of board latency.

RTL freeze is at commit d331103 (`doc/plan.rst`, section RTL freeze). After it an RTL change needs a reason from a report, a
review or a failing test.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff` on lock, design, bench, mutants and coverage, the flow through scan stitching and detailed placement, `signoff --early` on the placed database, and the floorplan and chain check |
| `make place reports` | synthesis, floorplan, grid, global placement, scan stitching and detailed placement, and slow-corner reports per mode |
| `make final` | the clock tree, global and detailed route, the ECO stage, filler, and the final database, DEF, SPEF, netlist and GDS in `build/pfc/final/` |
| `make signoff` | everything above from the committed files, then the whole `signoff` run and the project's own checks listed below; it fails if any fails. With `SIGNOFF_FLAGS=--record` the run writes its figures to `runs/signoff.csv`, a file that only `signoff` generates |
| `make -j2 handoff` | the hand-off views in `build/pfc/handoff/`, made from `build/pfc/final/` alone once `make final` has run: GDS, LEF abstract, a Liberty view per mode at SS, TT and FF, the routed netlist with and without filler and taps, SPEF per corner, SDC per mode, and the pulse simulation's testbench and result. `scripts/check_views.py` then holds the views against each other, and `make handoff-fault` shows it failing on an abstract with one pin renamed and one moved. `make signoff` builds and checks them too |
| `make pictures` | `runs/layout.png` (cells by unit, macros and the routed clock wires, from the final database and DEF), `runs/routed.png` from the GDS and `runs/congestion.png` from the global route |
| `make model` | the two rumur protocol models (outside CI); `make model-faults` shows each catching a broken rule |

The project's own checks, each with a run on a bad input that must fail (the `-fault` targets):

| Check | Target | Bad input |
|---|---|---|
| floorplan, pins, keep-outs, layers, scan flops and chains | `check-floorplan` | pin sides swapped, or chain 11 given to `clk_mem` in place of chain 10, in the settings |
| SLVT share, clock-path flavours, utilization at the floorplan | `check-cells` | every RVT cell swapped to SLVT |
| clock insertion, skew and clock-path slew per mode and corner | `clock-check` | an insertion limit of 50 ps |
| scan shift through all sixteen chains (Icarus) | `scan-sim` | two scan inputs of chain 5 swapped |
| controller pulses per capture across shift, capture, shift (Icarus) | `pulse-sim` | a count register bit tied low |
| no control output unknown after reset, from an unknown start (Icarus) | `reset-sim` | a stall register that holds instead of resetting |
| the RTL and the routed netlist side by side in functional mode, every output compared at every clock edge (Icarus) | `rtl-sim` | a tracker's frame register bit tied low |

`build/` may be a link to a cache folder. `.ci/run` installs what it needs on a clean clone. Each flow stage keeps a hash of
its inputs and runs again only when one changes by content.

The project needs Yosys (with `read_slang`), OpenROAD with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, KLayout's
Python module in `$PYTHON_EXE` for the GDS, Verilator, Icarus Verilog, Python 3, rumur (for `make model`) and the installed
sign-off command `signoff`, which judges every result. Only its SIGNOFF PASS counts as signed off. The level is flat, so there
is no timing across a hierarchy to check.

## Status

Nothing is signed off. Release 1.0 (r13) passes `signoff`, and the project's clock check fails on its `clk_core` insertion.
The flow at this commit builds the fourth tree design with the part spots of 5f33f87; its clean checkout (r20) passes the
clock check (347.6 ps) and every `signoff` check but `slack`, which fails on one path by 5.68 ps at SS after the ECO
stage. `make ci` passes on a clean clone (commit b03095a, 17.0 minutes on four threads with an empty HOME, while a sign-off
run used eight threads beside it; 14.4 minutes on a63d53a alone); the commits since change the flow's tree, ECO and
pending stages and the records, none of which `make ci` runs. `make signoff` ran from a clean checkout to the end on r13
and r19, and on r20 up to its sign-off run, with the project's own checks run by hand on a copy of its build (see
`runs/r20-part-spots.rst`). The level is flat, so there is no timing across a hierarchy to check.

Closed:
- specification, interface, review table (DR-1 to DR-17, SR-1 to SR-5, PM-1 to PM-3), and the throughput limits that the
  bench holds the design to;
- protocol models in rumur with their fault variants, and the Python reference model whose cases the bench replays;
- the full RTL with all 14 macros, frozen at d331103; a bench whose twelve runs pass, which catches every drawn mutant that
  is not proved equivalent or set aside, with 100% line and branch coverage in CI;
- constraints for func, shift and capture, and a repair mode for the flow in which both controller legs are present;
- sixteen scan chains stitched by placement, shared 13 to 3 between `clk_core` and `clk_mem` so that a full load takes 921
  `scan_clk` cycles (r10: 1,496), and put in clock-leaf order after the tree;
- the clock trees: an express trunk east along the middle row with branch buffers for the logic columns, three taps per logic
  column, the flow's own leaf level, ICGx4 SLVT gates, a buffer per macro; routed `clk_core` insertion 515.1 -> 361.9 ps at
  SS, clock-pin slew under 60 ps at TT (`clocks` passes), skew within 80 ps in both domains;
- setup and hold in every mode and corner (r13): hold buffers of the ports sit behind their input buffers, and the ECO stage
  reroutes only the nets whose pins changed and closes its loop in two passes;
- routing rules: the trunk's non-default rule keeps the spacing tables' 72 nm beside its wide wires;
- the match with the RTL (`rtl`) passes 7 of 7 with the default draw, now that the netlist keeps Yosys' flop names;
- on r13's GDS, `signoff` passes every check that applies (28), among them DRC, LVS, equivalence, crossings, slack, clocks,
  electrical, IR drop, power, routing and goals; the floorplan, cell, scan shift, pulse, reset and RTL co-simulation checks
  pass on its database and netlist, and each fails on its bad input;
- hand-off views by `make handoff`, built and checked on r13's final results by its `make signoff`, and the integration
  notes with r13's figures;
- `make ci` within 20 minutes: the bench, mutant and coverage run now runs beside synthesis, placement and the early run
  (14.4 minutes on a clean clone of a63d53a and 16.3 on c22a700, where it took 22.9 one after the other), with every check, mutant and coverage
  figure kept;
- every OpenROAD session of the flow keeps its standard output beside its log (`NAME.out`), since a Tcl error goes there
  and not to the log, and a failing stage shows it; the tree stage stops with a message on a logic row count that its tree
  cannot take.
- the ECO stage's stop on a pin without access point (DRT-1231, r14 and r15): each pass now routes in a session of its own
  on a checkpoint, and a route that stops so runs again with the named pin's net routed too. On r15's detailed route the
  stage now ends clean after one pass (r16); r19's clean checkout passed the stage, its first route attempt not stopping.
- static IR drop with the fourth tree design: tap parts no longer stand six side by side at a tap (r20: `ir` passes);
- the M6 spacing beside the trunk after an ECO route: the ECO route lays the trunk nets again (r20: `routing` passes);
- `clk_core` insertion with the flow's tree: 347.6 ps at SS on r20's final layout, and the clock check passes in func and
  capture at SS, TT and FF (release 1.0 still misses it, see Release 1.0);

Open:
- setup on r20 after the ECO stage: -5.68 ps at SS in every mode on `u_pipeline/g_port[2].u_port/wait_quarter[0]_reg` to
  `state[5]_reg`. The launch sits under tap 5m's register side behind a delay buffer and the capture under tap 4n, 60 ps
  apart, and the data path passes a buffer with 78 loads; the ECO stage's later passes found only pin swaps and one resize
  for it (pending rows `pfc:slack:setup/*/SS`). Trial e1 (unbuffer and clone moves, every failing endpoint repaired)
  closed it on r20's detailed route, +0.33 ps on sign-off's timer, but is not yet the flow's stage;
- `clk_core` insertion: 347.6 ps on r20 meets 350 ps with 2.4 ps to spare, not the 340 ps aimed at. The logic repeater's
  trunk wire to the `logic_east` branch leaves its row around tap 4m and takes 32.0 ps (r19: 23.0 ps); its cause was not
  found (trial t51 moved the parts on that row and the net kept its length);
- the fourth design's `clk_core` skew at SS is 74.0 ps on r20, within 80 ps but above the 60 ps aimed at;
- the worst setup path has 0.3 ps of margin on r13: a port address bit reaches its base adder through two hold buffers that
  the adder's own shortest path needs for the port's 0 ps minimum budget. On r19 the worst is +0.07 ps at SS
  (`dq_frame[6]_reg` to port 0's `quarter_present[54]_reg`); r13's path is not among the paths that sign-off reports on r19,
  and its slack there was not read;
- the reset simulation leaves `scan_out` out: in the functional modes it follows the last register of its chain, a data
  register without reset;
- `pN_req_ready` is the AND of two registers, not a register;
- the scan-leg enable of each controller is taken straight from the pins, not from a flop as the plan describes, because a
  flop on `scan_clk` drops the first shift edge.
