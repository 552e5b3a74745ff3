# Badenite-PFC

Badenite-PFC is the stride-and-stream prefetching page cache slice of the emulator chip. Eight emulation ports read and write
emulated DRAM through one tag pipeline. Pages of 256 bytes live in 128 frames of on-block SRAM and are filled from board
memory over a 128-bit AXI4 master, and a stride detector per port fetches up to four pages ahead of a confirmed stream. The
block is built flat in ASAP7 at 1.0 GHz (`clk_core`), with an asynchronous 800 MHz memory clock (`clk_mem`) and scan on
`scan_clk`. It holds 14 SRAM macros and, after placement, about 63,000 standard cells.

![Placed layout, run r3](runs/placed.png)

The placed strip (run r3): banks 0 to 3 and 4 to 7 in facing pairs at the ends, the tag, stream and prefetch RAMs in the
middle, the pipeline (blue) under the ports on the north edge, the frame store's channels (orange) between the banks, and the
fill engine (green) over the AXI pins on the south edge.

The specification is in `doc/`: `plan.rst` (the design, floorplan and clocking), `interface.rst` (what is seen at the ports
and registers), `design_review.rst` (review findings and the tests that cover them) and `integration.rst`.

## Targets

RTL figures come from the frozen RTL, commit d331103. Layout figures come from run r10 (`runs/r10-clean-checkout.rst`), a
`make signoff` from a clean checkout of commit 91fd6b9 that went through every stage, the whole `signoff` run and the
project's own checks without a stop; `runs/signoff.csv` holds its recorded figures. Later commits change only records,
documents, `signoff/pending` and comments, except the ECO stage, which now routes only the nets that its repairs touched and
extracts again in passes (`runs/r10-eco-passes.rst`); r10's figures were made with the earlier stage, which routed every net
again. Run r11 (`runs/r11-eco-hold-margin.rst`) tried a larger ECO hold margin on r10's routed database, and its setting was
not kept. Every figure on SRAM paths rests on the macros' typical-only views with a 10%
derate and is an estimate, as are the power and IR figures, which rest on the specification's macro power. Nothing is signed
off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, SS, TT and FF | no violation | met, worst +0.02 ps at SS; -11.7 ps at global route | r10 |
| Hold, every mode, SS, TT and FF | no violation | -4.6 ps at FF on 3 data inputs of bank 6 (missed); met at SS and TT | r10 |
| Crossings bounded in every mode (`constrained`) | pass | pass, 26 of 26 | r10 |
| Clock insertion per domain, func and capture, SS | 350 ps | 515.1 ps `clk_core` (missed), 334.6 ps `clk_mem`; within it at FF and TT | r10 |
| Clock skew per domain, func and capture, SS | 80 ps | 71.1 ps `clk_core`, 36.4 ps `clk_mem` | r10 |
| Clock-pin slew, TT | 60 ps (sign-off, ASAP7) | 71.4 ps, 85 of 13,899 clock pins over (missed) | r10 |
| Data slew and capacitance, every corner | Liberty's limits (320 ps) | met, worst 296 ps | r10 |
| SLVT share | 28% of cells | 1.18% | r10 |
| Utilization at the floorplan | 52% | 52.4% (56.1% routed, without filler) | r10 |
| Global-route overflow | none | none, 827 mm | r10 |
| Router markers | none | none after detailed route and after the ECO stage | r10 |
| DRC | no marker | none in a judged rule (97 of 484 windows judged) | r10 |
| LVS, equivalence with synthesis, crossings, structure, size, grid, placement, macros, routing | pass | pass (`signoff`) | r10 |
| Match with the RTL (`rtl`) | pass | fails with the default draw (no partner for 7,677 registers), passes 7 of 7 with `--seed 2` on the same layout (see Status) | r10 |
| RTL and routed netlist side by side, functional mode | no mismatch | none in 17,057 `clk_core` cycles (`rtl-sim`) | r10 |
| Scan shift, sixteen chains | every bit out after its chain's length | pass on the routed netlist | r10 |
| Controller pulses per capture | the loaded count, none in shift | pass on the routed netlist, counts 0 to 3 | r10 |
| No control output unknown after reset | none | pass on the routed netlist (`scan_out` left out) | r10 |
| Static IR drop per rail | 2.5% | 2.09% VDD, 2.38% VSS | r10 |
| Power on the workload | reported | 101.6 mW (`signoff`'s power check passes) | r10 |
| Gate-level simulation, synthesis and routed netlists | every run from three random starts and all ones | pass, 24 of 24 | r10 |
| Mutants | the specification's share caught | pass | r10 |
| Pipeline rate, `accesses_per_kcycle` | 990 or more | 993.9 | bench, workload |
| Fill rate, `fill_mem_cycles_per_frame` at 120 ns | 16.0 or less | 16.0 | bench, workload |
| Stall decision / hit data latency | 6 / 8 core cycles | 6 / 7 | bench, latency |
| Latency coverage at 8 trackers (140 ns) | full rate | 16.0 cycles per frame | bench, coverage |
| Line and branch coverage | 90% | 100% and 100%, two exclusions | bench |
| Cells | about 50,000 planned | 62,934 synthesized, 77,145 in the final layout | r10 |
| Die area at RTL freeze | 52% at 4.5:1 | 43,867 um2 (436.75 x 100.44 um) | floorplan |

![Routed layout, run r10](runs/routed.png)

The routed strip (run r10), metals M2 to M7 with the supply straps on them. `runs/congestion.png` is its global router's
congestion map, hottest under the port pins on the north edge. The worst setup and hold path of each mode is in
`runs/r10-paths/`, and the clock tree check's reports in `runs/r10-clock/` (earlier runs' in `runs/r8-*` and `runs/r9-*`).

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
| `make -j2 handoff` | the hand-off views in `build/pfc/handoff/`, made from `build/pfc/final/` alone once `make final` has run: GDS, LEF abstract, a Liberty view per mode at SS, TT and FF, the routed netlist with and without filler and taps, SPEF per corner, SDC per mode, and the pulse simulation's testbench and result. `scripts/check_views.py` then holds the views against each other, and `make handoff-fault` shows it failing on an abstract with one pin renamed and one moved. `make signoff` does not run it |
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

Nothing is signed off. `make ci` passes on a clean clone (commit 91fd6b9). `make signoff` ran from a clean checkout to the
end (r10, commit 91fd6b9): every stage to GDS, the whole `signoff` run in func, shift and capture at SS, TT and FF, and the
project's own checks. Its verdict was SIGNOFF FAIL, on the misses below and on two pending rows that no longer had a miss,
which were then removed; `signoff/pending` lists every miss with its figure, and a whole `signoff` run on r10's layout with
that list ends in SIGNOFF OPEN. The level is flat, so there is no timing across a hierarchy to check.

Closed:
- specification, interface, review table (DR-1 to DR-17, SR-1 to SR-5, PM-1 to PM-3), and the throughput limits that the
  bench holds the design to;
- protocol models in rumur with their fault variants, and the Python reference model whose cases the bench replays;
- the full RTL with all 14 macros, frozen at d331103; a bench whose twelve runs pass, which catches every drawn mutant that
  is not proved equivalent or set aside, with 100% line and branch coverage in CI;
- constraints for func, shift and capture, and a repair mode for the flow in which both controller legs are present;
- sixteen scan chains stitched by placement and put in clock-leaf order after the tree, balanced within each domain;
- the designed clock trunks, a binary tree from the middle of the strip on M6 and M7, with the tree builder on the leaves;
  global route with no overflow; detailed route with no marker; an ECO stage on the routed database (slew, hold and setup
  repair with margins on the extracted wires, legalization with the unchanged cells locked, an incremental route of the
  touched nets and a new extraction, repeated for up to three passes until the extracted check is clean); a GDS with filler
  in the platform's layer map, signals on M2 to M7;
- on r10's GDS, `signoff` passes setup in every mode and corner, DRC, LVS, equivalence with synthesis, crossings,
  constrained, structure, size, grid, placement, macros, routing, corners, parasitics, power, IR drop on both rails,
  electrical limits, sdc, exceptions, mutants and gate-level simulation (24 of 24); clock skew is within 80 ps and `clk_mem`
  insertion within 350 ps; the scan shift, pulse, reset, RTL co-simulation, SLVT and utilization checks pass on its netlist and
  database.

Open:
- the chains are now shared 13 to 3 between `clk_core` and `clk_mem`, which shortens a full load from 1,496 shift cycles
  (r10, eight chains per domain) to 921. The split has passed the floorplan check and the scan shift simulation on a placed
  netlist, but no routed run has been made with it yet;
- hold: -4.6 ps at FF in every mode on 3 data inputs of bank 6, whose clock pin ends a leaf net of 54 fF. The ECO stage
  repaired hold to 10 ps on its own extraction; at 20 ps (r11) it added 11,540 buffers, left setup at -15.9 ps and the same
  inputs at -5.4 ps;
- `clk_core` insertion: 515.1 ps at SS against 350 (r9: 606). The trunk takes about 220 ps from the controller's OR gate to
  the taps and the leaf level with its clock gate about 200, against the plan's 140 and 110;
- clock-pin slew: 71.4 ps at TT on 85 pins against 60 (r9: 90.7 ps on 145), mostly behind ICGx2 gates with 8 to 12 registers
  and on leaf nets that drive a bank's clock pins. The ICGx4 gates and per-macro clock buffers that brought the slew under
  60 ps on the placement estimates raised hold repair past its buffer limit in r7, so they are off
  (`runs/r7-tree-trials.rst`);
- the match with the RTL (`rtl`) fails on r9's and r10's layouts with the default draw, finding no partner for nearly every
  register of the final netlist, and passes 7 of 7 on the same files of both with `--seed 2`. The verdict rests on the
  command's random draw, so the row is pending as a tool item. Standing in is `make rtl-sim` (`scripts/rtl_cosim.py`): the
  RTL and the routed netlist side by side in Icarus in functional mode, every output but `scan_out` compared at every clock
  edge, which passes on r10 and fails there with a tracker's frame bit tied low (on r9's netlist, with each of three such
  faults). It is a zero-delay comparison at one phase of the two clocks and does not reach shift or capture
  (`runs/r10-trials.rst`);
- the reset simulation leaves `scan_out` out: in the functional modes it follows the last register of its chain, a data
  register without reset;
- `pN_req_ready` is the AND of two registers, not a register;
- the scan-leg enable of each controller is taken straight from the pins, not from a flop as the plan describes, because a
  flop on `scan_clk` drops the first shift edge.
