# Badenite-PFC

Badenite-PFC is the stride-and-stream prefetching page cache slice of the emulator chip. Eight emulation ports read and write
emulated DRAM through one tag pipeline. Pages of 256 bytes live in 128 frames of on-block SRAM and are filled from board
memory over a 128-bit AXI4 master, and a stride detector per port fetches up to four pages ahead of a confirmed stream. The
block is built flat in ASAP7 at 1.0 GHz (`clk_core`), with an asynchronous 800 MHz memory clock (`clk_mem`) and scan on
`scan_clk`. It holds 14 SRAM macros and about 67,000 standard cells from synthesis. Main's layout is built for two grades
of the same silicon, the specification's 1.0 GHz (`signoff/pfc.toml`) and a 1.1 GHz grade with `clk_core` at 909 ps
(`signoff/pfc_fast.toml`), and carries about 1% of spare cells for changes in metal only (`doc/plan.rst`, Speed grade and
Spare cells). Main's last layout, r27 of commit 3aa6412, is not signed off: the project's clock check fails on `clk_core`
insertion (359.8 ps at SS against 350 ps), and its sign-off runs were stopped before their verdicts (see Status).

![Routed layout of run r27, spare groups framed in magenta](runs/layout.png)

The routed strip (run r27): banks 0 to 3 and 4 to 7 in facing pairs at the ends, the tag, stream and prefetch RAMs in the
middle, the pipeline (blue) under the ports on the north edge, the frame store's channels (orange) between the banks, and
the fill engine (green) over the AXI pins on the south edge. The `clk_core` trunk (dark red) runs straight east along the
middle row from the controller at the west edge, with branches to three taps in each logic column, and the `clk_mem` trunk
runs below it to the fill engine; the thin grey wires are the clock nets below the taps.
Each of the 24 spare groups is framed in magenta: eight along the port band, four in the middle band, four over the fill
engine and two in each bank channel. `runs/placed.png` is the same run's placement.

The specification is in `doc/`: `plan.rst` (the design, floorplan and clocking), `interface.rst` (what is seen at the ports
and registers), `design_review.rst` (review findings and the tests that cover them) and `integration.rst` (what the chip top
needs to place, connect, time and test a slice).

## Releases

Release 1.2 is not made. It is to be the commit whose clean-checkout `make signoff` gives SIGNOFF PASS for `pfc` and
`pfc_fast` on one layout with spare cells, with every one of the project's own checks passing, and whose `--release` runs
pass for both.

Main's last layout is run r27 (`runs/r27-trunks-kept.rst`), the layout of commit 3aa6412, built by `make` from the
committed files in a clean clone with an empty build folder, on fourteen threads; main's head differs from 3aa6412 only in
documents, records and the pending list, none of which the layout reads. Its ECO passes first route with the clock trunks'
detailed-route wires kept and check the trunks' 72 nm clearance after each route. On r27 the first pass's kept-trunk route
laid two nets 32 nm beside a trunk, so that pass relaid the trunks as r26's had, and the second pass kept those relaid wires:
`clk_core` insertion reads 359.8 ps at SS (r26: 351.4 ps), and the clock check fails. `signoff`'s `rtl` check, which failed on
r26, passes on r27's final layout (7 of 7, `signoff run signoff/pfc.toml --only rtl`). Setup meets at 909 ps on the ECO
stage's extraction (+2.70 ps at SS) and hold at +10.01 ps at FF. `make signoff NUM_THREADS=6` ran in the project's folder
at dd0cdb1 (clean work tree; the build folder held r27's stages, so no stage ran again). Its two sign-off runs were
stopped after 50 minutes, with every check passed or open on the pending list at both grades except `clocks`, `sdc`,
`exceptions`, `constrained`, `goals`, `record` and `faults`, which had not reported, so r27 has no verdict; the project's
own checks, which it runs after them, did not run in it.

Run r26 (`runs/r26-eco-corridors.rst`), the layout of commit cd719c2, read 351.4 ps on the clock check and failed `rtl`;
its sign-off runs were stopped before their verdicts.

Run r25 (`runs/r25-corridors.rst`), the layout of commit 464e3ff, gave SIGNOFF PASS for `pfc`, SIGNOFF OPEN for `pfc_fast`
(setup -18.72 ps at 909 ps) and a clock check failing at 351.6 ps; run r24 (`runs/r24-repairs.rst`), of commit 1ab3388,
is the last whose own checks all ran, with a clock check failing at 385.0 ps. Main builds neither any more.

**Release 1.1 is commit 816ca2e, and the block is signed off at it.** Its layout comes from run r21
(`runs/r21-clean-checkout.rst`), a `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout of commit
7251a7e; 816ca2e adds only the run's recorded figures, `runs/signoff.csv`, which no stage reads. `signoff` gave SIGNOFF PASS
on it (27 passed), every one of the project's own checks passed and each failed on its bad input, and
`signoff run signoff/pfc.toml --release` at 816ca2e on r21's build gave SIGNOFF PASS (29 passed, among them `lock`,
and `record` against r21's figures). Its `clk_core` insertion is 347.1 ps at SS against 350 ps. Its IR drop figures (2.31%
VDD, 2.43% VSS) are those of the typical corner, which sign-off then took for power and IR drop. It carries the reset-edge and
far-stream defects that main's RTL repairs (`doc/plan.rst`, RTL freeze). With the limits of both grades now
setting the SS corner for power and IR drop, and the 1.1 GHz grade's limits locked, `--release` runs at commits before
those limits fail `lock`; their `make signoff` still builds their own layouts from their own files.

Release 1.0 is commit 543a17c, with the layout of run r13 (`runs/r13-clean-checkout.rst`, a clean checkout of 9c921cb).
`signoff` and its `--release` run passed on it (29 checks, among them `record` against r13's figures), but the project's
clock check failed on `clk_core` insertion, 361.9 ps at SS in func and capture against 350 ps, so release 1.0 was never
signed off. It is still built by its own commit.

## Targets

RTL figures come from the RTL at commit 0224382, which has three changes after the freeze (`doc/plan.rst`, RTL freeze). The
table is r25's, the last layout whose sign-off ended; r27's figures, main's last layout, follow it. The two r25 columns are the sign-off runs on run r25's final layout (commit 464e3ff), one per configuration (`runs/r25-grades.rst`
holds the generated tables; `runs/signoff.csv` still holds r24's recorded figures, since r25's runs did not record), and the
four own checks run on the same layout, as `runs/r25-corridors.rst` describes; rows of checks not run on r25 give r24's
figure and say so. The last column is release 1.1's layout, r21, the clean checkout of commit 7251a7e
(`runs/r21-clean-checkout.rst`). Every figure on SRAM paths rests on the macros' typical-only views with a 10% derate and is
an estimate, as are the power and IR figures, which rest on the specification's macro power.

| Target | Limit | 1.0 GHz, r25 (`pfc`) | 1.1 GHz, r25 (`pfc_fast`) | 1.0 GHz, r21 (release 1.1) |
|---|---|---|---|---|
| Setup, every mode, SS, TT and FF | no violation | met: +17.8 ps at SS in func and capture (`axi_rvalid` into the prefetch queue's read pointer, `clk_mem`) | open: -18.72 ps at SS in every mode on 55 endpoints, TNS -334 ps (37 clock-gate enables of the tag scoreboard, 17 of bank 3's write-data inputs, port 6's issue register); +145.3 ps at TT, +199.4 ps at FF | met, +0.33 ps at SS, 10 endpoints under 10 ps |
| Hold, every mode, SS, TT and FF | no violation | met, +6.1 ps at FF (the write queue into its write pointer's synchronizer) | met, +6.1 ps at FF | met, +9.92 ps at FF |
| Crossings bounded in every mode (`constrained`) | pass | pass, 26 of 26 | pass, 26 of 26, the one-period bounds at 909 ps | pass, 26 of 26 |
| Timing exceptions and constraints (`exceptions`, `sdc`) | pass | pass | pass | pass |
| Clock insertion per domain, func and capture, SS | 350 ps | missed: `clk_core` 351.6 ps at the write queue's `entry[746]_reg` (`clock-check`; `tb/pending`); `clk_mem` 288.6 ps; `clk_core` 289.7 and 260.2 ps at TT and FF | the same tree | 347.1 ps `clk_core`, 287.2 ps `clk_mem` |
| Clock skew per domain, func and capture, SS | 80 ps | 59.5 ps `clk_core`, 38.5 ps `clk_mem` (`clk_core` 54.7 ps at TT, 61.3 ps at FF) | the same tree | 73.7 ps, 37.4 ps |
| Clock-pin slew, TT | 60 ps (sign-off, ASAP7) | met (`clocks`, 33 of 33), worst 29.9 ps | met (`clocks`, 33 of 33), 29.9 ps | 28.2 ps |
| Data slew and capacitance, every corner | Liberty's limits (320 ps) | met (`electrical`, 19 of 19) | met (`electrical`, 19 of 19) | 308.5 ps |
| SLVT share | 28% of cells | 4.80% (`check-cells`) | the same layout | 3.34% |
| Utilization at the floorplan | 52% within 1 point | open: 54.12% (`check-cells`; `tb/pending`) | the same layout | met (`check-floorplan` passed; the outline was sized from its netlist) |
| Die area and outline | 43,868 um2; 435.46 x 100.44 um | 43,737 um2, 435.46 x 100.44 um (`goals`); the abstract's 1,968 pin shapes and die size equal release 1.1's (`check-pins`) | the same layout; `goals` pass | 43,737 um2 |
| Router markers, routing rules, DRC | none | none; `routing` and `drc` pass | the same layout, `routing` and `drc` pass | none |
| LVS, equivalence with synthesis, crossings, structure, size, grid, placement, macros | pass | pass | pass | pass |
| Match with the RTL (`rtl`) | pass | pass, 7 of 7 | pass, 7 of 7 | pass, 7 of 7 |
| RTL and routed netlist side by side, functional mode | no mismatch | not run on r25 (`rtl-sim` on r24: 0 mismatches in 17,057 `clk_core` cycles) | cycle-based, the same | none |
| Scan shift, sixteen chains (14 `clk_core`, 2 `clk_mem`) | every bit out after its chain's length | not run on r25 (`scan-sim` on r24: pass, 966 shift cycles) | the same | pass (13 and 3 chains) |
| Fall of `scan_en` at every SE pin, SS | two PLL periods at 909 ps: 1,818 ps `clk_core`, 2,500 ps `clk_mem` | met: 849.5 ps `clk_core` (14,448 SE pins), 832.9 ps `clk_mem` (2,160) (`scan-en-check`) | the same layout and bound | not measured |
| Controller pulses per capture | the loaded count, none in shift | not run on r25 (`pulse-sim` on r24: pass) | the same | pass |
| No control output unknown after reset | none | not run on r25 (`reset-sim` on r24: pass, `scan_out` left out) | the same | pass |
| Static IR drop per rail, SS | 2.5% | 2.17% VDD, 2.40% VSS | open: 2.36% VDD, 2.62% VSS (16.5 mV, at the tag RAM of way 0; `tb/pending`) | 2.31%, 2.43% at the typical corner, not judged at SS |
| Power on the workload, SS | reported | 102.7 mW | 112.0 mW (the workload from the bench at 0.909 ns) | 103.5 mW at the typical corner |
| Gate-level simulation, synthesis and routed netlists | every run from three random starts and all ones | pass, 24 of 24 | open: 22 of 24, test `reset_both` fails on both netlists (`tb/pending`) | pass, 24 of 24 |
| Mutants | the specification's share caught | pass (`mutants`, 2 of 2) | open: not run, the mutant runs start from test `reset_both`, which fails (`tb/pending`) | pass |
| Line and branch coverage | 90% | pass (`coverage`, 5 of 5) | open: the coverage runs stop on test `reset_both` (`tb/pending`) | 100%, 100% |
| Bench on the RTL | every run passes | 17 of 17 | open: 16 of 17, test `reset_both` fails at 909 ps with the bench's default draw (`tb/pending`) | 17 of 17 |
| Pipeline rate, `accesses_per_kcycle` | 990 or more | 993.9 | 993.1 | 993.9 |
| Fill rate, `fill_mem_cycles_per_frame` at 120 ns | 16.0 or less | 16.0 | 16.0 | 16.0 |
| Latency coverage at 8 trackers (140 ns) | full rate | 16.0 cycles per frame | 16.0 cycles per frame | 16.0 |
| Stall decision / hit data latency | 6 / 8 core cycles | the bench's latency test passes | the latency test passes at 909 ps | 6 / 7 |
| Spare cells | about 1% of the cells | 696 in 24 groups with 24 tie cells (0.91% of the final layout's standard cells, `check-cells`) | the same layout | none |
| Cells | about 64,000 planned | 66,684 synthesized, 76,613 placed in the final layout | the same layout | 62,583, 69,898 |

Run r27, main's last layout (commit 3aa6412, `runs/r27-trunks-kept.rst`), measured so far; its sign-off runs were stopped
50 minutes in, before their verdicts, and the rest of its figures were not taken:

| Target | Limit | r27, 1.0 and 1.1 GHz |
|---|---|---|
| Setup at 909 ps, SS, the flow's repair mode | no violation | met on the ECO stage's extraction, +2.70 ps, TNS 0 |
| Hold, FF, the flow's repair mode | no violation | met on the ECO stage's extraction, +10.01 ps; +0.75 ps after the clock ECO stage's three pad swaps |
| Clock insertion, func, SS | 350 ps | **missed**: `clk_core` 359.8 ps at the write queue's `entry[93]_reg` (`clock-check`; `tb/pending`), skew 59.3 ps; `clk_mem` 290.2 ps; at FF `clk_core` 270.9 ps, skew 72.5 ps |
| Match with the RTL (`rtl`) | pass | pass, 7 of 7 (`signoff run signoff/pfc.toml --only rtl` on the final layout) |
| Setup and hold, every mode and corner (`slack`) | no violation | pass, 63 of 63, at both grades (sign-off) |
| `lock`, `size`, `structure`, `design`, `crossings`, `equiv`, `lvs`, `grid`, `placement`, `parasitics`, `electrical` (19 of 19), `corners`, `power`, `macros`, `routing`, `drc`, `rtl` | pass | pass at both grades |
| `bench`, `coverage`, `mutants`, `gatesim`, `ir` | pass | pass at 1.0 GHz (17 of 17, 5 of 5, 2 of 2, 24 of 24, 2 of 2); open at 1.1 GHz on the pending rows (test `reset_both`, VSS drop) |
| `clocks`, `sdc`, `exceptions`, `constrained`, `goals`, `record`, `faults` | pass | not reported: the runs were stopped at 10:53, 50 minutes in |
| Trunk clearance, 72 nm beside the trunks' wide wires | none nearer | none on the detailed route (77,640 nets); the ECO's first kept-trunk route laid 9 shapes at 32 nm, and the pass relaid the trunks |

The worst setup and hold path of each mode on r25 is in `runs/r25-paths/` (1.0 GHz) and `runs/r25-paths-fast/` (1.1 GHz),
and the clock tree check's reports in `runs/r25-clock/` (earlier runs' in `runs/r8-*` to `runs/r24-*`). `runs/layout.png`
(cells by unit, spare groups framed in magenta), `runs/routed.png` (the GDS) and `runs/congestion.png` (the global
router's congestion map) are r27's final layout; `runs/placed.png` is r25's placement, which r26 and r27 share.

The planned size of about 50,000 cells was not reached by any tracker count: synthesis gave 65,118 cells at 16 trackers and
63,722 at 8, so `TRACKERS` is 8, the count nearest, and the plan gives about 64,000 cells. The stride detector's whole last
pages then added about 4,000 cells. 8 trackers keep full fill rate up to 112 `clk_mem` cycles (140 ns) of board latency.

RTL freeze is at commit d331103 (`doc/plan.rst`, section RTL freeze). After it an RTL change needs a reason from a report, a
review or a failing test; the three changes of a8ef80f, c3e4372 and 0224382 each have a failing test or check.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff` on lock, design, bench, mutants and coverage, the flow through scan stitching and detailed placement, `signoff --early` on the placed database, and the floorplan and chain check |
| `make place reports` | synthesis, floorplan, grid, global placement, scan stitching, spare cells and detailed placement, and slow-corner reports per mode at both grades (`MODE` and `MODE_fast`) |
| `make final` | the clock tree, global and detailed route, the ECO stage, the clock ECO stage, filler, and the final database, DEF, SPEF, netlist and GDS in `build/pfc/final/` |
| `make signoff` | everything above from the committed files, then the whole `signoff` run of both configurations, `signoff/pfc.toml` (1.0 GHz) and `signoff/pfc_fast.toml` (1.1 GHz), side by side on the one layout, and then the project's own checks listed below, `NUM_THREADS` at a time; it fails if any fails. With `SIGNOFF_FLAGS=--record` the two runs go one after the other and write their figures to `runs/signoff.csv`, a file that only `signoff` generates |
| `make -j2 handoff` | the hand-off views in `build/pfc/handoff/`, made from `build/pfc/final/` alone once `make final` has run: GDS, LEF abstract, a Liberty view per mode at SS, TT and FF, the routed netlist with and without filler and taps, SPEF per corner, SDC per mode at both grades (`pfc_MODE.sdc`, `pfc_MODE_fast.sdc`), and the pulse simulation's testbench and result. `scripts/check_views.py` then holds the views against each other, and `make handoff-fault` shows it failing on an abstract with one pin renamed and one moved. `make signoff` builds and checks them too |
| `make pictures` | `runs/layout.png` (cells by unit, macros and the routed clock wires, from the final database and DEF), `runs/routed.png` from the GDS and `runs/congestion.png` from the global route |
| `make model` | the two rumur protocol models (outside CI); `make model-faults` shows each catching a broken rule |

The project's own checks, each with a run on a bad input that must fail (the `-fault` targets):

| Check | Target | Bad input |
|---|---|---|
| floorplan, pins, keep-outs, layers, scan flops and chains, spare groups (mix, ties, open outputs, clock domain, share); a utilization miss that the pending list carries prints as open, and a floorplan row of the list with nothing failing under it fails | `check-floorplan` | pin sides swapped, a third `clk_mem` chain (11), or a seventh spare flop asked of every group, in the settings; or the floorplan rows taken out of the pending list |
| SLVT share, clock-path flavours, utilization at the floorplan (a miss on the pending list prints as open), spare share of the final layout | `check-cells` | every RVT cell swapped to SLVT |
| every pin shape and the die size of the new abstract against release 1.1's (`signoff/release-1.1-pins.txt`, written by `scripts/pin_list.py`) | `check-pins` | `axi_rlast` moved 2 um east in a copy of the list |
| clock insertion, skew and clock-path slew per mode and corner | `clock-check` | an insertion limit of 50 ps |
| no M6 or M7 shape of another net within the trunk rule's 72 nm of a clock trunk's wide wire | `trunk-clearance` | a signal wire drawn 50 nm beside the longest trunk wire |
| latest fall of `scan_en` at every SE pin of a scan flop or clock gate, per capture clock, at SS with derates, against two PLL periods of the domain at 909 ps; every load of `scan_en` and every SE pin accounted for | `scan-en-check` | a `clk_core` bound of 50 ps |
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

Figures below are those of run r27's final layout (commit 3aa6412) where a line says so, and otherwise those of run r25
(commit 464e3ff), the last layout whose sign-off runs ended.

Release 1.1 (commit 816ca2e, layout r21) is signed off at the specification's 1.0 GHz: `signoff` gave SIGNOFF PASS on
its clean-checkout `make signoff`, its `--release` run at 816ca2e passed when it was made, and every one of the project's
own checks passed on the same layout. Release 1.0 (r13) was not signed off, since its `clk_core` insertion missed 350 ps.

Main is not signed off. On r27's final layout the project's clock check fails on `clk_core` insertion (359.8 ps at SS
against 350 ps), and its sign-off runs were stopped before `clocks`, `sdc`, `exceptions`, `constrained`, `goals`, `record`
and `faults` reported, so it has no verdict; every other check passed at 1.0 GHz, and at 1.1 GHz passed or was open on the
pending list, and `rtl`, which failed on r26, passes on r27 at both grades. On r25 `signoff` gave SIGNOFF PASS for `pfc` and SIGNOFF OPEN for `pfc_fast`, with the clock check failing at
351.6 ps. None of these misses is a known fault of data or protocol; each is listed under Open.

`make ci` passed on a clean clone of e2dc714 with an empty HOME in 29 minutes, beside a `make bench` run on ten threads,
on 8cc4dd5 in 46 minutes beside the flow's run on eight threads, and on b50b087 alone in 19.3 minutes. r27's flow on fourteen threads took 10 minutes from synthesis to
placement, 31 minutes for the tree, 8 for global route, 30 for detailed route and 89 for the ECO stage (three routes in its first pass);
r25's two sign-off runs took about 50 minutes side by side on seven threads each, and r26's had not ended after 96 minutes.
The level is flat, so there is no timing across a hierarchy to check.

Closed:
- specification, interface, review table (DR-1 to DR-17, SR-1 to SR-5, PM-1 to PM-3, SG-1 to SG-5, RE-1 to RE-5), and the
  throughput limits, each with its workload, which the bench holds the design to except the write row (see Open);
- protocol models in rumur with their fault variants, and the Python reference model whose cases the bench replays;
- the full RTL with all 14 macros, frozen at d331103 with three later repairs; a bench whose 17 runs pass, which catches
  every drawn mutant that is not proved equivalent or set aside, with 100% line and branch coverage in CI;
- reset edges: `pN_req_ready` is low from the assertion of either reset and the AXI valids from the assertion of
  `rst_mem_n`, at power-up too; the port checker and the AXI slave judge every edge of every reset and between edges, and
  tests `reset_core_edge`, `reset_mem_edge` and `reset_axi_edge` fail on the registered outputs and pass on main's RTL at
  1.0 and 0.909 ns;
- a core reset while a fill beat waits in its bank: test `reset_core_beats` (run inside `reset_core`) resets the core on
  24 successive edges of a fill's burst, then holds the next fill before the last beat of each quarter while ports wait on
  those words; it fails at 1.0 and 0.909 ns when a bank channel's pending-fill flag keeps its state through the reset (a
  quarter is reported a beat early and read before it lands) and passes on main's RTL at both periods;
- far streams: the stride detector compares whole last pages, and test `prefetch_far` fails on the 16-bit near test and
  passes on main's RTL at both periods;
- the stride detector's LRU order registers reset to a whole order; the RTL co-simulation (`rtl-sim`) on r24's routed
  netlist gives no mismatch in 17,057 `clk_core` cycles, and its fault run fails again (r23: 492 mismatches from 91 ns);
- power and IR drop judged at SS in both configurations, with the corner beside every IR figure here and in the
  integration notes; 1.0 GHz meets 2.5% on both rails (2.17% VDD, 2.40% VSS at SS on r25);
- the fall of `scan_en`: bounded to two core periods in the repair mode, measured at all 16,608 SE pins by
  `make scan-en-check` (on r26: 866.3 ps on `clk_core` against 1,818 ps, 802.4 ps on `clk_mem` against 2,500 ps), part of
  `make signoff`, which fails where it is late; the integration notes' pin row says when `scan_en` moves; the repair
  mode's comment on the hold false path from `test_mode` and `scan_en` gives its true reason;
- constraints for func, shift and capture, and a repair mode for the flow in which both controller legs are present;
- sixteen scan chains stitched by placement, shared 14 to 2 between `clk_core` and `clk_mem` so that a full load takes 966
  `scan_clk` cycles (1,633 with eight chains each), and put in clock-leaf order after the tree;
- the outline held at release 1.1's 435.46 x 100.44 um with its pins, whatever the netlist's area;
- the clock trees: an express trunk east along the middle row with branch buffers for the logic columns, three taps per logic
  column, the flow's own leaf level, ICGx4 SLVT gates, a buffer per macro; clock-pin slew under 60 ps at TT (`clocks`
  passes), skew within 80 ps in both domains at SS, and on r26 at TT and FF too (`clk_core` 55.8 and 64.2 ps);
- clock trunk corridors: global route routes the eleven trunk nets of both clocks alone first and keeps their tracks on M6
  and M7 from the signal nets, so the trunks reach detailed route on their shortest paths (on r26's detailed route the
  latest `clk_core` sink came at 350.4 ps on r26's and r27's detailed route, at 345.6 ps on r25's, against 385.0 ps on
  r24's final layout); the ECO stage keeps the corridors from the nets it repairs;
- the trunks' clearance: `make trunk-clearance` finds any M6 or M7 shape of another net facing a trunk's wide wire across
  less than 72 nm (none on r27's detailed route), and fails with a wire drawn 50 nm beside a trunk
  (`make trunk-clearance-fault`, seen failing on r27's detailed route); each ECO route runs it;
- the clock ECO stage finds the LVT delay pads on the paths of late sinks by their arrival on the routed database, swaps
  them to SLVT and takes every swap back where hold at FF falls below zero (on r26 it kept its three swaps, with hold at
  +2.06 ps on the flow's extraction), and it swaps the driver of each pin over its slew limit to SLVT (on r26 none was
  over); r22's
  named-pad script stays in `eco/`, outside the build, and runs at commit 72c56df;
- the ECO stage keeps the route of its best pass among those with no slew, capacitance or router miss; in a later pass a
  slew repair that stops on RSZ-0074 sizes up the violators' drivers instead, and the incremental global route allows
  congestion, leaving the judgement to the detailed router; the setup repairs of global route and of every pass swap
  threshold flavours (on r26 the stage ended clean after pass 2 of 3, +2.70 ps of setup at 909 ps and +9.75 ps of hold on
  its own extraction);
- setup and hold at 1.0 GHz in every mode and corner on r26 (+19.8 ps at SS, +7.1 ps at FF) and on r25;
- setup at 1.1 GHz in every mode and corner on r26 (+2.8 ps at SS), after the repairs' threshold swaps (r25: -18.72 ps);
- routing rules: the trunk's non-default rule keeps the spacing tables' 72 nm beside its wide wires;
- the match with the RTL (`rtl`) passes 7 of 7 on r27's final layout, and on the database of every stage of r27 before it
  (placement, tree, global and detailed route, the ECO stage's first repair); on r26 it failed. The SLVT reset
  synchronizer flop that r26's ECO chose is not the cause: the check passes on a netlist with every cell swapped to SLVT.
  What made r26 fail was not found (`runs/r27-trunks-kept.rst`, Match with the RTL);
- hand-off views by `make handoff`, built and checked on r24's final results;
- `make ci`: the bench, mutant and coverage run runs beside synthesis, placement and the early run; it passed on a clean
  clone of b50b087 with an empty HOME in 19.3 minutes;
- every OpenROAD session of the flow keeps its standard output beside its log (`NAME.out`);
- the ECO stage's stop on a pin without access point (DRT-1231): each pass routes in a session of its own on a checkpoint;
- spare cells: 696 in 24 groups of the netlist's mix, tied, placed before the tree, the flops clocked by their domain, kept
  through the tree, routing and the ECO stage; the floorplan, cell, scan and co-simulation checks count them;
- the pins compared with release 1.1's abstract by `make check-pins`;
- release 1.1: the clean-checkout `make signoff` (r21) and its `--release` run at 816ca2e.

Open:
- `clk_core` insertion on r27: 359.8 ps at SS in func and capture against 350 ps (`clock-check` fails; `tb/pending`).
  On r27's detailed route, with the clock ECO stage's three pad swaps, the latest sink reads 346.1 ps (the clock ECO script
  run by hand on that route), so the loss lies in the ECO stage's routes. Each ECO pass now routes first with the trunks'
  detailed-route wires kept, but the router laid two nets 32 nm beside a kept trunk wire in the first pass, so that pass
  relaid the trunks (as on r26, 360.9 ps on that route), and the second pass kept the relaid wires. Routing those nets again
  in the same session beside fences gave them the same shapes. A pass that relays the trunks should leave the next pass
  to relay them too, or the nets too near a trunk need a route of their own behind fences; neither was run;
- release 1.2, with its clean-checkout `make signoff` and `--release` runs for both configurations; r27 was built by
  `make` in a clean clone in four calls (`make cts`, `make droute`, `make final` twice, the first stopped in the ECO
  stage), and `make signoff` then found every stage current;
- the ECO stage's sizing of slew violators' drivers, which stands in where a later pass's slew repair stops on RSZ-0074,
  found no violator on r25 on the repair's own estimates; r26 left no slew miss, so it was not exercised;
- r27's sign-off runs were stopped 50 minutes in, before `clocks`, `sdc`, `exceptions`, `constrained`, `goals`,
  `record` and `faults` reported, and the project's own checks other than `clock-check` and the hand-off views' check
  (`make -j2 handoff`: pass) were not run on r27; the last layout with sign-off verdicts is r25 (464e3ff);
- the 1.1 GHz grade, open items, each a row of `tb/pending`: the bench's test `reset_both` fails at 909 ps with
  the bench's default draw, on the RTL and on both netlists, and so the coverage and mutant runs stop on it (the
  specification allows the old value that the test reads after a memory reset cuts a write's response; at 1.0 GHz the
  response comes first); the static IR drop on VSS is 2.62% at SS on r25 and r26
  (not measured on r27) against 2.5%, worst at the supply terminals of the tag RAMs, and the grid there has not been changed;
- utilization at the floorplan: 54.1% against 52% within one point (`tb/pending`), since the outline stays at release 1.1's
  and the stride detector's whole last pages add 1,024 flops;
- the clock ECO stage's hold rule uses the flow's extraction, which read hold at FF at -0.29 ps on r25 before its one swap
  while sign-off read +6.1 ps on the final layout, so it takes back swaps that sign-off might accept;
- the flow's stages before the ECO stage read the constraints before their parasitics, so their port budgets count from
  a register picked on other wires; the ECO stage reads them again, the tree and global route stages do not;
- `make ci` runs the bench, mutants and coverage of `pfc` only, not those of `pfc_fast`;
- the hand-off shift view fixes `scan_en` by case analysis as sign-off does, so a top that times the block from its views
  sees no arc from `scan_en`; its fall is bounded only by the block's own `scan-en-check`;
- `pN_req_ready` now falls asynchronously when either reset is asserted, while the port's registers sample a transfer at
  the clock edge: for a reset that asserts within a few picoseconds of an edge, the fabric and the block may disagree on
  whether a request was transferred there. The reset-edge tests drop the reset from 42 ps to 958 ps after an edge (12
  phases at 1.0 GHz); nothing closer to an edge is tested, and a request taken at the edge before the reset is lost with
  the core side's state, as the Resets section allows for queued writes;
- the bank case of the throughput table reads bank 0 in every cycle while the demand read's own word lies in bank 4 (two of
  its fill's beats go to bank 0); the case where the demand word's own bank is read in every cycle is not tested;
- the write-rate row (280 writes per 1,000 core cycles, random words of held pages, prefetch off on the writers) is not held
  by the bench, whose merge test writes words in order and requires 300;
- the bench's streaming test gives port p the base that puts page 1000 of its window in set 4p + 8, not in set 4p as the
  streaming case states: the same spacing of four sets between ports, turned by eight sets; the case as written was not
  run;
- the reset simulation leaves `scan_out` out: in the functional modes it follows the last register of its chain, a data
  register without reset;
- the scan-leg enable of each controller is taken straight from the pins, not from a flop as the plan describes, because a
  flop on `scan_clk` drops the first shift edge.
