# Badenite-PFC

Badenite-PFC is the stride-and-stream prefetching page cache slice of the emulator chip. Eight emulation ports read and write
emulated DRAM through one tag pipeline. Pages of 256 bytes live in 128 frames of on-block SRAM and are filled from board
memory over a 128-bit AXI4 master, and a stride detector per port fetches up to four pages ahead of a confirmed stream. The
block is built flat in ASAP7 at 1.0 GHz (`clk_core`), with an asynchronous 800 MHz memory clock (`clk_mem`) and scan on
`scan_clk`. It holds 14 SRAM macros and about 63,000 standard cells from synthesis (69,898 in the routed layout of r21).
The next layout is to be signed off at two grades of the same silicon: the specification's 1.0 GHz (`signoff/pfc.toml`) and
a 1.1 GHz grade with `clk_core` at 909 ps (`signoff/pfc_fast.toml`), and it carries about 1% of spare cells for changes in
metal only (`doc/plan.rst`, Speed grade and Spare cells).

![Routed layout, run r21](runs/layout.png)

![Placement of run r22 with its spare groups framed in magenta](runs/placed.png)

The routed strip (run r21, release 1.1): banks 0 to 3 and 4 to 7 in facing pairs at the ends, the tag, stream and prefetch RAMs in the
middle, the pipeline (blue) under the ports on the north edge, the frame store's channels (orange) between the banks, and the
fill engine (green) over the AXI pins on the south edge. The `clk_core` trunk (dark red) runs east along the middle row from
the controller at the west edge, with branches to three taps in each logic column, and the `clk_mem` trunk runs below it to
the fill engine; the thin grey wires are the clock nets below the taps. The second picture is run r22's placement, the
first built for both grades, with each of its 24 spare groups framed in magenta: eight along the port band, four in the middle band, four over
the fill engine and two in each bank channel.

The specification is in `doc/`: `plan.rst` (the design, floorplan and clocking), `interface.rst` (what is seen at the ports
and registers), `design_review.rst` (review findings and the tests that cover them) and `integration.rst` (what the chip top
needs to place, connect, time and test a slice).

## Releases

Release 1.2 is not made yet. It is to be the commit whose clean-checkout `make signoff` gives SIGNOFF PASS for `pfc` and
`pfc_fast` on one layout with spare cells, and whose `--release` runs pass for both. Main now builds that layout: the flow
works to 909 ps, places 696 spare cells before the tree and adds M5 straps beside the register files. Its first run, r22,
went through detailed routing into the ECO stage, which stopped in its second pass at -35.24 ps of setup at 909 ps
(`runs/r22-tree-trials.rst`); it has no final database, and neither configuration has signed it off (see Status).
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

RTL figures come from the frozen RTL, commit d331103, which release 1.2's work has not changed. Layout figures come from
run r21, the clean checkout of commit 7251a7e that is release 1.1's layout; `runs/signoff.csv` holds its recorded figures.
The 1.1 GHz column times the same layout with the fast grade's constraints and limits, without a new layout: `signoff run
signoff/pfc_fast.toml --only timing` and `--only power,ir` with `-D layout=` r21's build, at commit 8f53d6c
(`runs/r21-grade-fast.rst`). Every figure on SRAM paths rests on the macros' typical-only views with a 10% derate and is an
estimate, as are the power and IR figures, which rest on the specification's macro power.

| Target | Limit | 1.0 GHz (r21, release 1.1) | 1.1 GHz (r21 timed at 909 ps) |
|---|---|---|---|
| Setup, every mode, SS, TT and FF | no violation | met, worst +0.33 ps at SS in every mode (port 2's `wait_quarter[0]_reg` to `state[5]_reg`); 10 endpoints under 10 ps at SS | missed at SS: -90.7 ps, 1,413 endpoints in func and capture, 1,360 in shift, none beyond -100 ps; met at TT (+105.8 ps) and FF (+205.4 ps) |
| Hold, every mode, SS, TT and FF | no violation | met, worst +9.92 ps at FF | met, the same (+9.92 ps at FF) |
| Crossings bounded in every mode (`constrained`) | pass | pass, 26 of 26 | pass, 26 of 26, with the one-period bounds at 909 ps |
| Timing exceptions and constraints (`exceptions`, `sdc`) | pass | pass | pass |
| Clock insertion per domain, func and capture, SS | 350 ps | 347.1 ps `clk_core` (r13, release 1.0: 361.9, missed), 287.2 ps `clk_mem`; within it at TT (285.5) and FF (254.6) | the same tree: 347.1 ps |
| Clock skew per domain, func and capture, SS | 80 ps | 73.7 ps `clk_core`, 37.4 ps `clk_mem` | the same tree: 73.7 ps |
| Clock-pin slew, TT | 60 ps (sign-off, ASAP7) | met (`clocks`, 33 of 33), worst 28.2 ps | met (`clocks`, 33 of 33), 28.2 ps |
| Data slew and capacitance, every corner | Liberty's limits (320 ps) | met (`electrical`, 19 of 19), worst 308.5 ps | met (`electrical`, 19 of 19) |
| SLVT share | 28% of cells | 3.34% | the same layout |
| Die area and outline | 43,868 um2; 435.46 x 100.44 um at 1.1 GHz | 43,737 um2, 435.46 x 100.44 um (`goals`) | the same layout |
| Router markers, routing rules, DRC | none | none; `routing` and `drc` pass (97 of 484 windows judged) | the same layout |
| LVS, equivalence with synthesis, crossings, structure, size, grid, placement, macros | pass | pass (`signoff`) | the same layout, not rerun at 909 ps |
| Match with the RTL (`rtl`) | pass | pass, 7 of 7 | not rerun at 909 ps |
| RTL and routed netlist side by side, functional mode | no mismatch | none in 17,057 `clk_core` cycles (`rtl-sim`) | cycle-based, the same |
| Scan shift, sixteen chains (13 `clk_core`, 3 `clk_mem`) | every bit out after its chain's length | pass on the routed netlist, 1,906 shift cycles | the same netlist |
| Controller pulses per capture | the loaded count, none in shift | pass on the routed netlist, counts 0 to 3 | the same netlist |
| No control output unknown after reset | none | pass on the routed netlist (`scan_out` left out) | the same netlist |
| Static IR drop per rail | 2.5% | 2.31% VDD, 2.43% VSS | missed: 2.53% VDD, 2.66% VSS (3.3 and 0.66 mW per macro); 1.95% and 2.16% with two M5 pairs beside the stream table and tag RAMs added by hand |
| Power on the workload | reported | 103.5 mW (`signoff`'s power check passes) | 112.97 mW (the workload with `clk_core` at 0.91 ns, as the bench runs 0.909 ns) |
| Gate-level simulation, synthesis and routed netlists | every run from three random starts and all ones | pass, 24 of 24 | not run at 0.909 ns |
| Mutants | the specification's share caught | pass | RTL unchanged |
| Pipeline rate, `accesses_per_kcycle` | 990 or more | 993.9 | not run at 0.909 ns |
| Fill rate, `fill_mem_cycles_per_frame` at 120 ns | 16.0 or less | 16.0 | not run at 0.909 ns |
| Stall decision / hit data latency | 6 / 8 core cycles | 6 / 7 | RTL unchanged; not run at 0.909 ns |
| Latency coverage at 8 trackers (140 ns) | full rate | 16.0 cycles per frame | not run at 0.909 ns |
| Line and branch coverage | 90% | 100% and 100%, two exclusions | RTL unchanged |
| Spare cells | about 1% of the cells | none (release 1.1 has none) | none |
| Cells | about 50,000 planned | 62,583 synthesized, 69,898 in the final layout (r10: 77,145) | the same layout |

The worst setup and hold path of each mode is in `runs/r21-paths/`, and the clock tree check's reports in `runs/r21-clock/`
(earlier runs' in `runs/r8-*` to `runs/r20-*`). `runs/routed.png` is the GDS of r21 and `runs/congestion.png` its global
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
| `make place reports` | synthesis, floorplan, grid, global placement, scan stitching, spare cells and detailed placement, and slow-corner reports per mode at both grades (`MODE` and `MODE_fast`) |
| `make final` | the clock tree, global and detailed route, the ECO stage, filler, and the final database, DEF, SPEF, netlist and GDS in `build/pfc/final/` |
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

Release 1.1 (commit 816ca2e, layout r21) is signed off at the specification's 1.0 GHz: `signoff` gave SIGNOFF PASS on
its clean-checkout `make signoff`, its `--release` run at 816ca2e passed when it was made, and every one of the project's
own checks passed on the same layout. Main's head builds another layout (the flow of r22), which is signed off at neither
grade. Release 1.0 (r13) was not signed off, since its `clk_core` insertion missed
350 ps. Nothing is signed off at 1.1 GHz: release 1.1's layout misses it by 90.7 ps of setup and by 0.03 and 0.16 points of
IR drop, and main's layout for both grades (r22) has not reached sign-off. `make ci` passes on a clean clone (commit 372de2a:
13.7 minutes on four threads with an empty HOME; 2da7498: 14.0 minutes with r22's detailed route beside it). `make
signoff` from a clean checkout took about four hours on eight threads for one configuration (r21: the flow 1 hour 56 minutes, sign-off 76 minutes, the project's
checks and views 62 minutes); the two configurations now run side by side. The level is flat, so there is no timing across
a hierarchy to check.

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
- the review rows SG-1 to SG-5 (`doc/design_review.rst`), each with the check or run that covers it.

Open:
- release 1.2: a layout that `signoff` passes for both `pfc` and `pfc_fast`, with its `--release` runs. Main's flow builds
  it (909 ps repair mode, spare cells, straps beside the register files, port units under one tap), and r22, its first
  run, routed with no router violation; its ECO stage read -45.20 ps after detailed route and -35.24 ps after its first
  pass (hold -0.33 ps), worst on the read crossbar, and stopped in its second pass on RSZ-0074, a setup repair that reads
  an incomplete global route. That pass run by hand without the buffer moves read -1.75 ps and +4.24 ps of hold after
  routing and extraction, and the ECO stage now repairs so after its first pass (`runs/r22-tree-trials.rst`). No final database exists, and the 1.1 GHz grade is not signed
  off; the targets table's 1.1 GHz column is release 1.1's layout timed at 909 ps. Of the three attempts that the grade
  allows before the fallback, r22 is the first, and it has not failed at sign-off, so no pending row stands yet;
- the RTL freeze for the grade is the frozen RTL, d331103, unchanged: r22's placement met 909 ps by +17.1 ps at SS (ideal
  clocks), within 45 ps, so no class was given to the RTL. The routed run points at the read crossbar from the west bank
  group; the hit path's spare cycle is the RTL's way out if the flow cannot close it (`doc/plan.rst`, Speed grade);
- the tree stage's hold repair at 909 ps declines buffers whose drivers have no setup slack to give, which on r22 left two
  skid registers of one port at -52 ps of hold at FF for the ECO stage;
- the global route stage at 909 ps: with incremental routing open across the repair the router stops (GRT-0229), and
  routing the whole design after the repair left the read crossbar's long nets at -218 ps; the stock flow's form
  (incremental routing around the legalization alone) is what main now runs;
- the spare groups p0, f0 and f3 lie beside the placed logic rather than in it (`runs/placed.png`, r22's placement, each
  group framed in magenta);
- setup margin: the worst path meets by 0.33 ps at SS in every mode (port 2's `wait_quarter[0]_reg` to `state[5]_reg`,
  launched under tap 5m's delayed register side and captured under tap 4n, 60 ps apart, through a buffer with 78 loads
  that the ECO stage left as it was), and 10 endpoints sit under 10 ps. Met, but with no margin for a change of layout;
- `clk_core` insertion: 347.1 ps meets 350 ps with 2.9 ps to spare, not the 340 ps aimed at. The logic repeater's trunk
  wire to the `logic_east` branch leaves its row around tap 4m and takes 32.0 ps (r19: 23.0 ps): on r20's and r21's final DEF the
  row's M6 tracks are taken by the west repeater's parallel trunk net, the `logic_west` branch and long signal wires of the
  placement's repair buffers, so the router lays the net 14 um south for 44 um and on 10 um of M2 (`doc/plan.rst`,
  Insertion delay). Keeping the row for the clock nets was not tried;
- `clk_core` skew at SS is 73.7 ps on r21, within 80 ps but above the 60 ps aimed at;
- the reset simulation leaves `scan_out` out: in the functional modes it follows the last register of its chain, a data
  register without reset;
- `pN_req_ready` is the AND of two registers, not a register;
- the scan-leg enable of each controller is taken straight from the pins, not from a flop as the plan describes, because a
  flop on `scan_clk` drops the first shift edge.
