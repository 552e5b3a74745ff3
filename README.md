# Badenite-PFC

Badenite-PFC is the stride-and-stream prefetching page cache slice of the emulator chip. Eight emulation ports read and write
emulated DRAM through one tag pipeline. Pages of 256 bytes live in 128 frames of on-block SRAM and are filled from board
memory over a 128-bit AXI4 master, and a stride detector per port fetches up to four pages ahead of a confirmed stream. The
block is built flat in ASAP7 at 1.0 GHz (`clk_core`), with an asynchronous 800 MHz memory clock (`clk_mem`) and scan on
`scan_clk`. It holds 14 SRAM macros and about 63,000 standard cells from synthesis (72,050 in the routed layout of r22).
Main's layout is built for two grades of the same silicon, the specification's 1.0 GHz (`signoff/pfc.toml`) and a 1.1 GHz
grade with `clk_core` at 909 ps (`signoff/pfc_fast.toml`), and carries about 1% of spare cells for changes in metal only
(`doc/plan.rst`, Speed grade and Spare cells). `signoff` and every one of the project's own checks pass it at 1.0 GHz, and
the 1.1 GHz grade stands open (see Releases).

![Routed layout of run r22, spare groups framed in magenta](runs/layout.png)

The routed strip (run r22, main's layout for both grades): banks 0 to 3 and 4 to 7 in facing pairs at the ends, the tag,
stream and prefetch RAMs in the middle, the pipeline (blue) under the ports on the north edge, the frame store's channels
(orange) between the banks, and the fill engine (green) over the AXI pins on the south edge. The `clk_core` trunk (dark
red) runs east along the middle row from the controller at the west edge, with branches to three taps in each logic
column, and the `clk_mem` trunk runs below it to the fill engine; the thin grey wires are the clock nets below the taps.
Each of the 24 spare groups is framed in magenta: eight along the port band, four in the middle band, four over the fill
engine and two in each bank channel. `runs/placed.png` is the same run's placement.

The specification is in `doc/`: `plan.rst` (the design, floorplan and clocking), `interface.rst` (what is seen at the ports
and registers), `design_review.rst` (review findings and the tests that cover them) and `integration.rst` (what the chip top
needs to place, connect, time and test a slice).

## Releases

Release 1.2 is not made. It is to be the commit whose clean-checkout `make signoff` gives SIGNOFF PASS for `pfc` and
`pfc_fast` on one layout with spare cells, and whose `--release` runs pass for both. Main's head builds that layout, run
r22 (`runs/r22-tree-trials.rst`; generated figures in `runs/r22-grades.rst`). At commit 72c56df `signoff` gave SIGNOFF
PASS for `pfc` on it (setup +41.8 ps, the `clk_core` paths +96.0 ps) and SIGNOFF OPEN for `pfc_fast`: every timing and
physical check passes at 909 ps (setup +5.01 ps, hold +4.24 ps), but the bench's test `reset_both` fails at 909 ps, so
bench, coverage, mutants and gatesim stand open in `tb/pending` (see Status). Every one of the project's own checks passes
on r22 and fails on its bad input. That open grade keeps r22 from being release 1.2, and so does the way it was made: r22
was built and signed off in the build folder, not from a clean checkout (a clean-checkout run stopped when the machine ran
out of memory in its detailed route, and a second was stopped to free the machine for the last sign-off runs).
`signoff run signoff/pfc.toml --release` at d29cd4c on r22's build gave SIGNOFF PASS (29 passed, among them `lock` and
`record` against r22's recorded figures); no `--release` run of `pfc_fast` was made, since its open items fail one.
With the 1.1 GHz grade's limits locked, a `--release` run at release 1.1's commit 816ca2e now fails `lock`, since that
commit predates them; its `make signoff` still builds release 1.1's layout from its own files.

**Release 1.1 is commit 816ca2e, and the block is signed off at it.** Its layout comes from run r21
(`runs/r21-clean-checkout.rst`), a `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout of commit
7251a7e; 816ca2e adds only the run's recorded figures, `runs/signoff.csv`, which no stage reads. `signoff` gave SIGNOFF PASS
on it (27 passed), every one of the project's own checks passed and each failed on its bad input, and
`signoff run signoff/pfc.toml --release` at 816ca2e on r21's build gave SIGNOFF PASS (29 passed, among them `lock`,
and `record` against r21's figures). The `clk_core` insertion that release 1.0 missed is 347.1 ps at SS against 350 ps,
so the clock check passes in func and capture at SS, TT and FF.
Of the commits after 816ca2e, those up to 5bcae57 change records and documents only and build the same layout; from
8f53d6c on, the flow, constraints and configurations change for the two grades and build another layout.

Release 1.0 is commit 543a17c, with the layout of run r13 (`runs/r13-clean-checkout.rst`, a clean checkout of 9c921cb).
`signoff` and its `--release` run passed on it (29 checks, among them `record` against r13's figures), but the project's
clock check failed on `clk_core` insertion, 361.9 ps at SS in func and capture against 350 ps, so release 1.0 was never
signed off. It is still built by its own commit.

Between the two, r14 to r20 took the fourth clock tree design to the flow (`doc/plan.rst`, Insertion delay). r20, with
the part spots and OR gate of 5f33f87, met the clock check at 347.6 ps but failed `slack` by 5.68 ps on one path after the
ECO stage (`runs/r20-part-spots.rst`); commit 7251a7e lets the ECO stage's setup repair unbuffer and clone and work on
every failing endpoint, which closed that path in r21.

## Targets

RTL figures come from the frozen RTL, commit d331103, which release 1.2's work has not changed. The two r22 columns are
the sign-off runs of commit 72c56df on run r22's final layout, one per configuration (`signoff run signoff/pfc.toml` and
`signoff/pfc_fast.toml`, `-j 4 --record`, in the build folder; `runs/signoff.csv` holds their recorded figures and
`runs/r22-grades.rst` the generated tables), and the project's own checks run by hand on the same layout. The last
column is release 1.1's layout, r21, the clean checkout of commit 7251a7e (`runs/r21-clean-checkout.rst`). Every figure
on SRAM paths rests on the macros' typical-only views with a 10% derate and is an estimate, as are the power and IR
figures, which rest on the specification's macro power.

| Target | Limit | 1.0 GHz, r22 (`pfc`) | 1.1 GHz, r22 (`pfc_fast`) | 1.0 GHz, r21 (release 1.1) |
|---|---|---|---|---|
| Setup, every mode, SS, TT and FF | no violation | met: +41.8 ps at SS in func and capture (`axi_rvalid` into the prefetch queue, `clk_mem`); `clk_core` paths +96.0 ps (bank 6's RAM through the read crossbar to `p0_rsp_rdata[63]_reg`); no endpoint under 10 ps | met: +5.01 ps at SS in every mode (the same read crossbar path), 1 endpoint under 10 ps; +151.9 ps at TT, +213.2 ps at FF | met, +0.33 ps at SS, 10 endpoints under 10 ps |
| Hold, every mode, SS, TT and FF | no violation | met, +4.24 ps at FF (bank 5's merge slot into its RAM) | met, +4.24 ps at FF | met, +9.92 ps at FF |
| Crossings bounded in every mode (`constrained`) | pass | pass, 26 of 26 | pass, 26 of 26, the one-period bounds at 909 ps | pass, 26 of 26 |
| Timing exceptions and constraints (`exceptions`, `sdc`) | pass | pass | pass | pass |
| Clock insertion per domain, func and capture, SS | 350 ps | met: `clk_core` 347.1 ps after the clock ECO stage (351.5 ps before it, `clock-check`); `clk_mem` 283.8 ps; 287.3 and 256.2 ps at TT and FF | the same tree | 347.1 ps `clk_core`, 287.2 ps `clk_mem` |
| Clock skew per domain, func and capture, SS | 80 ps | 65.0 ps `clk_core`, 32.6 ps `clk_mem` | the same tree | 73.7 ps, 37.4 ps |
| Clock-pin slew, TT | 60 ps (sign-off, ASAP7) | met (`clocks`, 33 of 33), worst 30.4 ps | met (`clocks`, 33 of 33), 30.4 ps | 28.2 ps |
| Data slew and capacitance, every corner | Liberty's limits (320 ps) | met (`electrical`, 19 of 19), worst 300.1 ps | met (`electrical`, 19 of 19) | 308.5 ps |
| SLVT share | 28% of cells | 4.79% (`check-cells`) | the same layout | 3.34% |
| Die area and outline | 43,868 um2; 435.46 x 100.44 um | 43,737 um2, 435.46 x 100.44 um (`goals`); the abstract's 1,968 pin shapes and die size equal release 1.1's (`check-pins`) | the same layout; `goals` pass (7 of 7) | 43,737 um2 |
| Router markers, routing rules, DRC | none | none; `routing` and `drc` pass | the same layout, `routing` and `drc` pass | none |
| LVS, equivalence with synthesis, crossings, structure, size, grid, placement, macros | pass | pass | pass | pass |
| Match with the RTL (`rtl`) | pass | pass, 7 of 7 | pass, 7 of 7 | pass, 7 of 7 |
| RTL and routed netlist side by side, functional mode | no mismatch | none in 17,057 `clk_core` cycles (`rtl-sim`), every spare output open | cycle-based, the same | none |
| Scan shift, sixteen chains (13 `clk_core`, 3 `clk_mem`) | every bit out after its chain's length | pass on the routed netlist; the 144 spare flops in no chain, SE and SI tied low | the same netlist | pass |
| Controller pulses per capture | the loaded count, none in shift | pass on the routed netlist | the same netlist | pass |
| No control output unknown after reset | none | pass on the routed netlist (`scan_out` left out) | the same netlist | pass |
| Static IR drop per rail | 2.5% | 1.79% VDD, 1.98% VSS | 1.96% VDD, 2.17% VSS (3.3 and 0.66 mW per macro) | 2.31%, 2.43% |
| Power on the workload | reported | 104.0 mW | 113.5 mW (the workload from the bench at 0.909 ns) | 103.5 mW |
| Gate-level simulation, synthesis and routed netlists | every run from three random starts and all ones | pass, 24 of 24 | open: 22 of 24, test `reset_both` fails on both netlists (`tb/pending`) | pass, 24 of 24 |
| Mutants | the specification's share caught | 100% of 30, 100% of 20 in control logic | open: not run, the mutant runs start from test `reset_both`, which fails (`tb/pending`) | pass |
| Line and branch coverage | 90% | 100% and 100%, two exclusions | open: the coverage runs stop on test `reset_both` (`tb/pending`) | 100%, 100% |
| Bench on the RTL | every run passes | 17 of 17 | open: 16 of 17, test `reset_both` fails at 909 ps with the bench's default draw (`tb/pending`) | 17 of 17 |
| Pipeline rate, `accesses_per_kcycle` | 990 or more | 993.9 | 993.1 | 993.9 |
| Fill rate, `fill_mem_cycles_per_frame` at 120 ns | 16.0 or less | 16.0 | 16.0 | 16.0 |
| Latency coverage at 8 trackers (140 ns) | full rate | 16.0 cycles per frame | 16.0 cycles per frame | 16.0 |
| Stall decision / hit data latency | 6 / 8 core cycles | the bench's latency test passes (6 / 7 measured on release 1.1, RTL unchanged) | the latency test passes at 909 ps | 6 / 7 |
| Spare cells | about 1% of the cells | 696 in 24 groups (0.97% of the 72,050 standard cells) with 24 tie cells | the same layout | none |
| Cells | about 64,000 planned | 62,583 synthesized, 72,050 in the final layout | the same layout | 62,583, 69,898 |

The worst setup and hold path of each mode is in `runs/r22-paths/` (1.0 GHz) and `runs/r22-paths-fast/` (1.1 GHz), and
the clock tree check's reports in `runs/r22-clock/` (earlier runs' in `runs/r8-*` to `runs/r21-*`). `runs/layout.png`
(cells by unit, spare groups framed in magenta), `runs/routed.png` (the GDS) and `runs/congestion.png` (the global
router's congestion map) are r22's final layout; `runs/placed.png` is its placement.

The planned size of about 50,000 cells was not reached by any tracker count: synthesis gave 65,118 cells at 16 trackers and
63,722 at 8, so `TRACKERS` is 8, the count nearest, and the plan now gives about 64,000 cells. 8 trackers keep full fill rate
up to 112 `clk_mem` cycles (140 ns) of board latency.

RTL freeze is at commit d331103 (`doc/plan.rst`, section RTL freeze). After it an RTL change needs a reason from a report, a
review or a failing test.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff` on lock, design, bench, mutants and coverage, the flow through scan stitching and detailed placement, `signoff --early` on the placed database, and the floorplan and chain check |
| `make place reports` | synthesis, floorplan, grid, global placement, scan stitching, spare cells and detailed placement, and slow-corner reports per mode at both grades (`MODE` and `MODE_fast`) |
| `make final` | the clock tree, global and detailed route, the ECO stage, the clock ECO stage, filler, and the final database, DEF, SPEF, netlist and GDS in `build/pfc/final/` |
| `make signoff` | everything above from the committed files, then the whole `signoff` run of both configurations, `signoff/pfc.toml` (1.0 GHz) and `signoff/pfc_fast.toml` (1.1 GHz), side by side on the one layout, and the project's own checks listed below; it fails if any fails. With `SIGNOFF_FLAGS=--record` the two runs go one after the other and write their figures to `runs/signoff.csv`, a file that only `signoff` generates |
| `make -j2 handoff` | the hand-off views in `build/pfc/handoff/`, made from `build/pfc/final/` alone once `make final` has run: GDS, LEF abstract, a Liberty view per mode at SS, TT and FF, the routed netlist with and without filler and taps, SPEF per corner, SDC per mode at both grades (`pfc_MODE.sdc`, `pfc_MODE_fast.sdc`), and the pulse simulation's testbench and result. `scripts/check_views.py` then holds the views against each other, and `make handoff-fault` shows it failing on an abstract with one pin renamed and one moved. `make signoff` builds and checks them too |
| `make pictures` | `runs/layout.png` (cells by unit, macros and the routed clock wires, from the final database and DEF), `runs/routed.png` from the GDS and `runs/congestion.png` from the global route |
| `make model` | the two rumur protocol models (outside CI); `make model-faults` shows each catching a broken rule |

The project's own checks, each with a run on a bad input that must fail (the `-fault` targets):

| Check | Target | Bad input |
|---|---|---|
| floorplan, pins, keep-outs, layers, scan flops and chains, spare groups (mix, ties, open outputs, clock domain, share) | `check-floorplan` | pin sides swapped, chain 11 given to `clk_mem` in place of chain 10, or a seventh spare flop asked of every group, in the settings |
| SLVT share, clock-path flavours, utilization at the floorplan, spare share of the final layout | `check-cells` | every RVT cell swapped to SLVT |
| every pin shape and the die size of the new abstract against release 1.1's (`signoff/release-1.1-pins.txt`, written by `scripts/pin_list.py`) | `check-pins` | `axi_rlast` moved 2 um east in a copy of the list |
| clock insertion, skew and clock-path slew per mode and corner | `clock-check` | an insertion limit of 50 ps |
| scan shift through all sixteen chains, spare flops in no chain with SE and SI tied (Icarus) | `scan-sim` | two scan inputs of chain 5 swapped |
| controller pulses per capture across shift, capture, shift (Icarus) | `pulse-sim` | a count register bit tied low |
| no control output unknown after reset, from an unknown start (Icarus) | `reset-sim` | a stall register that holds instead of resetting |
| the RTL and the routed netlist side by side in functional mode, every output compared at every clock edge, every spare output open (Icarus) | `rtl-sim` | a tracker's frame register bit tied low |

`build/` may be a link to a cache folder. `.ci/run` installs what it needs on a clean clone. Each flow stage keeps a hash of
its inputs and runs again only when one changes by content.

The project needs Yosys (with `read_slang`), OpenROAD with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, KLayout's
Python module in `$PYTHON_EXE` for the GDS, Verilator, Icarus Verilog, Python 3, rumur (for `make model`) and the installed
sign-off command `signoff`, which judges every result. Only its SIGNOFF PASS counts as signed off. The level is flat, so there
is no timing across a hierarchy to check.

## Status

Figures below are those of run r22's final layout and the sign-off runs of commit 72c56df unless a line names another run.

Release 1.1 (commit 816ca2e, layout r21) is signed off at the specification's 1.0 GHz: `signoff` gave SIGNOFF PASS on
its clean-checkout `make signoff`, its `--release` run at 816ca2e passed when it was made, and every one of the project's
own checks passed on the same layout. Release 1.0 (r13) was not signed off, since its `clk_core` insertion missed 350 ps.

Main's head builds another layout, r22, with spare cells, for both grades. On it `signoff` gives SIGNOFF PASS for `pfc`
(1.0 GHz, 28 checks) and SIGNOFF OPEN for `pfc_fast` (1.1 GHz: 24 checks pass, among them slack, clocks, electrical, ir,
power, drc, lvs, equiv and goals; bench, coverage, mutants and gatesim are open on test `reset_both`, listed in
`tb/pending`). The project's own checks, run by hand on r22 in `make signoff`'s order, all pass and each fails on its
bad input. So r22 is signed off at 1.0 GHz and not at 1.1 GHz, and it is not a release: it was built in the build folder
from the committed files (each stage's inputs hashed by content) and was not rebuilt from a clean checkout. The
`--release` run of `pfc` at d29cd4c on the same build passed (29 checks, 43 minutes on twelve cores).

`make ci` passes on a clean clone with an empty HOME: commit 72c56df in 14.5 minutes and a83d9a2 in 14.3 minutes, each
with two sign-off runs beside it (372de2a: 13.7 minutes alone). `make signoff` from a clean checkout took about four hours on eight threads for one
configuration (r21: the flow 1 hour 56 minutes, sign-off 76 minutes, the project's checks and views 62 minutes); on r22 the
two sign-off runs of 207f5d3, side by side on four cores each, took 55 and 56 minutes, and the project's checks 36 minutes beside
them. The level is flat, so there is no timing across a hierarchy to check.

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
  column, the flow's own leaf level, ICGx4 SLVT gates, a buffer per macro; routed `clk_core` insertion 515.1 -> 347.1 ps at
  SS (r21), clock-pin slew under 60 ps at TT (`clocks` passes), skew within 80 ps in both domains;
- setup and hold in every mode and corner (r13, r21): hold buffers of the ports sit behind their input buffers, and the ECO stage
  reroutes only the nets whose pins changed and closes its loop in two passes on r13 and in one on r21;
- routing rules: the trunk's non-default rule keeps the spacing tables' 72 nm beside its wide wires;
- the match with the RTL (`rtl`) passes 7 of 7 with the default draw, now that the netlist keeps Yosys' flop names;
- on r21's GDS, `signoff` passes every check that applies (27 in `make signoff`, 29 in the `--release` run), among
  them DRC, LVS, equivalence, crossings, slack, clocks, electrical, IR drop, power, routing and goals; the floorplan, cell,
  clock, scan shift, pulse, reset and RTL co-simulation checks pass on its database and netlist, and each fails on its bad
  input;
- hand-off views by `make handoff`, built and checked on r21's final results by its `make signoff`, and the integration
  notes with r21's figures;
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
- `clk_core` insertion with the flow's tree: 347.1 ps at SS on r21's final layout (r13: 361.9 ps), and the clock check
  passes in func and capture at SS, TT and FF;
- setup after the ECO stage with the fourth tree (r20: -5.68 ps on one path): the setup repair also unbuffers and clones
  and works on every failing endpoint, and r21's ECO stage ends clean after one pass (+0.33 ps, +9.92 ps of hold);
- r13's thinnest class, a port address into its base adder, stays met on the new tree: +14.1 ps at SS (r13: +0.3 ps),
  and r13's own endpoint reads +50.7 ps, so no hold buffer had to move off the adder's carry chain;
- the hold buffers by class beside r13's: 3,683 at the tree stage (r13: 3,575) and 119 added in the ECO stage (r13: 317),
  in `runs/r21-clean-checkout.rst` and `runs/r20-part-spots.rst`;
- release 1.1: the clean-checkout `make signoff` (r21) and its `--release` run at 816ca2e;
- the 1.1 GHz grade's configuration: `signoff/pfc_fast.toml` with the locked `pfc_fast.limits.toml`, `design_fast.json`,
  mode files whose `clk_core` period and one-period bounds come from the grade, and hand-off SDCs at both grades checked
  for their period;
- the speed record of release 1.1's layout at 909 ps (`runs/r21-grade-fast.rst`): slack bins per mode, failing paths by
  class, the SRAM stage budget and clock arrivals (`doc/plan.rst`, Speed grade);
- the IR drop at 1.1 GHz read from the map: the worst rows are those beside the register files' halos, and two M5 pairs
  there took release 1.1's layout from 2.66% to 2.16% on VSS at 909 ps; the grid stage adds such pairs;
- spare cells: 696 in 24 groups of the netlist's mix, tied, placed before the tree, the flops clocked by their domain; the
  floorplan, cell, scan shift and co-simulation checks count them, and the early sign-off run passes `constrained` with
  them (r22's placement);
- the pins compared with release 1.1's abstract by `make check-pins`;
- the review rows SG-1 to SG-5 (`doc/design_review.rst`), each with the check or run that covers it;
- setup and hold at 909 ps on a routed layout: r22's ECO stage ends at +5.01 ps of setup and +4.24 ps of hold after three
  passes, and sign-off reads the same (+5.01 ps, +4.24 ps) in every mode at both grades; the stage now reads the
  constraints again on the extracted wires, since port budgets count from the register nearest the mean clock arrival,
  which the stage had picked on unextracted wires 13.3 ps early (`runs/r22-tree-trials.rst`, ECO stage, committed forms);
- the 1.0 GHz grade's margin on `clk_core`: +96.0 ps at SS on r22 (the read crossbar); the block's worst path at 1.0 GHz
  is a `clk_mem` AXI input at +41.8 ps, which the grade does not change;
- IR drop at 1.1 GHz on the layout for both grades: 1.96% VDD and 2.17% VSS at 909 ps with the straps beside the register
  files (r21 at 909 ps: 2.53% and 2.66%);
- spare cells in the routed layout: 696 with 24 ties in every group, kept through the tree, routing and the ECO stage;
  `equiv`, LVS and `constrained` pass with them at both grades, and the floorplan, cell, scan and co-simulation checks
  count them;
- the hold buffers by class beside r21's, at the tree stage and in the final layout (`runs/r22-grades.rst`);
- `clk_core` insertion on r22: the ECO stage's layout read 351.5 ps at SS, on 29 `pin_frame` and `wait_quarter` registers
  of ports 0 to 3 that placement put beside the west bank group at the far end of tap 4n's register-side net (nine leaves
  over 19 um, 94 ps of slew at the last leaf's input); sizing those leaves only made them later. The clock ECO stage
  (`flow/clock_eco.tcl`) swaps the LVT delay pad in front of that tap to SLVT on the routed database, the same outline and
  pins with no wire changed, and the clock check then reads 347.1 ps (`runs/r22-tree-trials.rst`, Clock ECO).

Open:
- release 1.2, with its clean-checkout `make signoff` and `--release` runs for both configurations; r22 is the layout
  that main builds for it (see Status);
- the 1.1 GHz grade's bench: test `reset_both` fails at 909 ps with the bench's default draw, on the RTL and on both
  netlists, and so the coverage and mutant runs stop on it; five rows in `tb/pending` (bench, coverage, mutants and
  gatesim of `pfc_fast`). The bench fixes a read's expected value when the port accepts it; here a memory reset cuts the
  response of that port's earlier write to the same word, and the refetched page brings back board memory's old value,
  which the specification allows (`doc/interface.rst`, Resets). At 1.0 GHz the response comes before the reset and the test
  passes; at 909 ps it passes with the bench's draws 2 to 7. The bench is fixed at its locked form, so its expectation
  cannot change here; the other way out is for the memory domain to send such writes again after its reset, a change of
  the specification and the RTL (`runs/r22-tree-trials.rst`, Sign-off);
- hold on r22 is +4.24 ps at FF in sign-off (r21: +9.92 ps); 53 memory port inputs stand among the 300 worst hold
  endpoints of the flow's report (worst +2.4 ps on the flow's timer); met, with less left than release 1.1;
- the flow's stages before the ECO stage read the constraints before their parasitics, so their port budgets count from
  a register picked on other wires (13.3 ps early at SS on r22's route); the ECO stage reads them again, the tree and
  global route stages do not;
- `make ci` runs the bench, mutants and coverage of `pfc` only, not those of `pfc_fast`;
- the 1.1 GHz attempts: r22 is the first, and its timing closed; the grade is held open by the bench and the clock check,
  not by its period, so no pending row gives a best period;
- the spare groups p0, f0 and f3 lie beside the placed logic rather than in it (`runs/placed.png`, r22's placement, each
  group framed in magenta);
- release 1.1's setup margin (r21): +0.33 ps at SS in every mode with 10 endpoints under 10 ps; r22 replaces that layout on
  main, not in release 1.1;
- `clk_core` insertion on release 1.1's layout: 347.1 ps meets 350 ps with 2.9 ps to spare, not the 340 ps aimed at. The logic repeater's trunk
  wire to the `logic_east` branch leaves its row around tap 4m and takes 32.0 ps (r19: 23.0 ps): on r20's and r21's final DEF the
  row's M6 tracks are taken by the west repeater's parallel trunk net, the `logic_west` branch and long signal wires of the
  placement's repair buffers, so the router lays the net 14 um south for 44 um and on 10 um of M2 (`doc/plan.rst`,
  Insertion delay). Keeping the row for the clock nets was not tried;
- `clk_core` skew at SS is 65.0 ps on r22 (r21: 73.7 ps), within 80 ps but above the 60 ps aimed at;
- the reset simulation leaves `scan_out` out: in the functional modes it follows the last register of its chain, a data
  register without reset;
- `pN_req_ready` is the AND of two registers, not a register;
- the scan-leg enable of each controller is taken straight from the pins, not from a flop as the plan describes, because a
  flop on `scan_clk` drops the first shift edge.
