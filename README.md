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

RTL figures come from the frozen RTL, commit d331103. Layout figures come from run r9 (`runs/r9-clean-checkout.rst`), a
`make signoff` from a clean checkout of commit ea73751 that went through every stage, the whole `signoff` run and the
project's own checks without a stop; `runs/signoff.csv` holds its recorded figures. Later commits (d9256cc on) change the
shift-mode constraints and the ECO stage's repairs after it, and have not been through a whole run. Every figure on SRAM paths
rests on the macros' typical-only views with a 10% derate and is an estimate, as are the power and IR figures, which rest on
the specification's macro power. Nothing is signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func and capture, SS | no violation | -7.2 ps, 3 endpoints (port input `p7_req_addr[8]` to a head register); -28.0 ps at global route | r9 |
| Hold, every mode, SS, TT and FF | no violation | met, worst +4.1 ps at FF | r9 |
| Setup and hold, shift | no violation | setup -0.06 ps on one functional path of the PLL leg, as in func; hold met | r9 |
| Crossings bounded in every mode (`constrained`) | pass | missed in shift on r9 (the shift false paths left the scan pins' crossings unbounded); passes with commit d9256cc on r9's database after its ECO stage | r9 |
| Clock insertion per domain, func and capture, SS | 350 ps | 606 ps `clk_core`, 391 ps `clk_mem` (missed); within it at FF and TT | r9 |
| Clock skew per domain, func and capture, SS | 80 ps | 88.6 ps `clk_core` (missed), 37.8 ps `clk_mem` | r9 |
| Clock-pin slew, TT | 60 ps (sign-off, ASAP7) | 90.7 ps, 145 of 13,899 clock pins over | r9 |
| Data slew, every corner | 320 ps | 385 ps, 108 pins at SS, 57 of them on one buffer's net of 111 loads; 332 ps, 23 pins after d9256cc's ECO stage on r9's database | r9 |
| SLVT share | 28% of cells | 0.95% | r9 |
| Utilization at the floorplan | 52% | 52.4% (56.1% routed, without filler) | r9 |
| Global-route overflow | none | none, 827 mm | r9 |
| Router markers | none | none after detailed route and after the ECO stage | r9 |
| DRC | no marker | none in a judged rule (97 of 484 windows judged) | r9 |
| LVS, equivalence with synthesis, crossings, structure, size, grid, placement, macros, routing | pass | pass (`signoff`) | r9 |
| Match with the RTL (`rtl`) | pass | fails with the default draw (no partner for 7,684 registers), passes with `--seed 2` on the same layout (see Status) | r9 |
| Scan shift, sixteen chains | every bit out after its chain's length | pass on the routed r9 netlist, 3,056 shift cycles | r9 |
| Controller pulses per capture | the loaded count, none in shift | pass on the routed r9 netlist, counts 0 to 3 | r9 |
| No control output unknown after reset | none | pass on the routed r9 netlist (`scan_out` left out) | r9 |
| Static IR drop per rail | 2.5% | 2.45% VDD, 2.77% VSS (missed), at the tag RAMs in the middle of the logic region | r9 |
| Power on the workload | reported | 100.2 mW (`signoff`'s power check passes) | r9 |
| Gate-level simulation, synthesis and routed netlists | every run from three random starts and all ones | pass, 24 of 24 | r9 |
| Mutants | the specification's share caught | pass | r9 |
| Pipeline rate, `accesses_per_kcycle` | 990 or more | 993.9 | bench, workload |
| Fill rate, `fill_mem_cycles_per_frame` at 120 ns | 16.0 or less | 16.0 | bench, workload |
| Stall decision / hit data latency | 6 / 8 core cycles | 6 / 7 | bench, latency |
| Latency coverage at 8 trackers (140 ns) | full rate | 16.0 cycles per frame | bench, coverage |
| Line and branch coverage | 90% | 100% and 100%, two exclusions | bench |
| Cells | about 50,000 planned | 62,934 synthesized, 77,575 routed | r9 |
| Die area at RTL freeze | 52% at 4.5:1 | 43,867 um2 (436.75 x 100.44 um) | floorplan |

![Routed layout, run r9](runs/routed.png)

The routed strip (run r9), metals M2 to M7 with the supply straps on them. `runs/congestion.png` is its global router's
congestion map, hottest under the port pins on the north edge. The worst setup and hold path of each mode is in
`runs/r9-paths/`, and the clock tree check's reports in `runs/r9-clock/` (r8's in `runs/r8-paths/` and `runs/r8-clock/`).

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
| `make pictures` | `runs/routed.png` from the GDS and `runs/congestion.png` from the global route |
| `make model` | the two rumur protocol models (outside CI); `make model-faults` shows each catching a broken rule |

The project's own checks, each with a run on a bad input that must fail (the `-fault` targets):

| Check | Target | Bad input |
|---|---|---|
| floorplan, pins, keep-outs, layers, scan flops and chains | `check-floorplan` | pin sides swapped in the settings |
| SLVT share, clock-path flavours, utilization at the floorplan | `check-cells` | every RVT cell swapped to SLVT |
| clock insertion, skew and clock-path slew per mode and corner | `clock-check` | an insertion limit of 50 ps |
| scan shift through all sixteen chains (Icarus) | `scan-sim` | two scan inputs of chain 5 swapped |
| controller pulses per capture across shift, capture, shift (Icarus) | `pulse-sim` | a count register bit tied low |
| no control output unknown after reset, from an unknown start (Icarus) | `reset-sim` | a stall register that holds instead of resetting |

`build/` may be a link to a cache folder. `.ci/run` installs what it needs on a clean clone. Each flow stage keeps a hash of
its inputs and runs again only when one changes by content.

The project needs Yosys (with `read_slang`), OpenROAD with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, KLayout's
Python module in `$PYTHON_EXE` for the GDS, Verilator, Icarus Verilog, Python 3, rumur (for `make model`) and the installed
sign-off command `signoff`, which judges every result. Only its SIGNOFF PASS counts as signed off. The level is flat, so there
is no timing across a hierarchy to check.

## Status

Nothing is signed off. `make ci` passes on a clean clone (commit 8f4cbab). `make signoff` ran from a clean checkout to the
end (r9, commit ea73751): every stage to GDS, the whole `signoff` run in func, shift and capture at SS, TT and FF, and the
project's own checks. Its verdict is SIGNOFF FAIL, on the items below, which `signoff/pending` lists with their figures. The
level is flat, so there is no timing across a hierarchy to check.

Closed:
- specification, interface, review table (DR-1 to DR-17, SR-1 to SR-5, PM-1 to PM-3), and the throughput limits that the
  bench holds the design to;
- protocol models in rumur with their fault variants, and the Python reference model whose cases the bench replays;
- the full RTL with all 14 macros, frozen at d331103; a bench whose twelve runs pass, which catches every drawn mutant that
  is not proved equivalent or set aside, with 100% line and branch coverage in CI;
- constraints for func, shift and capture, and a repair mode for the flow in which both controller legs are present;
- sixteen scan chains stitched by placement and put in clock-leaf order after the tree, balanced within each domain;
- the designed clock trunks with the tree builder on the leaves; global route with no overflow; detailed route with no
  marker; an ECO stage on the routed database (slew, hold and setup repair on the extracted wires, legalization with the
  unchanged cells locked, every net routed again from its guides); a GDS with filler in the platform's layer map, signals on
  M2 to M7;
- on r9's GDS, `signoff` passes DRC, LVS, equivalence with synthesis, crossings, structure, size, grid, placement, macros,
  routing, corners, parasitics, power, sdc, exceptions, mutants, gate-level simulation (24 of 24) and hold in every mode and
  corner; VDD drop is within 2.5%; the scan shift, pulse, reset, SLVT and utilization checks pass on its netlist and database.

Open:
- setup: -7.2 ps on 3 endpoints at SS in func and capture (port input `p7_req_addr[8]` to a port head register), -0.06 ps on
  one path in shift;
- clock insertion (606 ps `clk_core`, 391 ps `clk_mem`) and `clk_core` skew (88.6 ps) miss 350 and 80 ps at SS; the clock-pin
  slew reaches 90.7 ps at TT against 60. Each trunk segment takes about 75 ps, mostly wire. The ICGx4 gates and per-macro
  clock buffers that brought the slew under 60 ps on the placement estimates raised hold repair past its buffer limit, so
  they are off (`runs/r7-tree-trials.rst`);
- data slew: 108 pins at SS over 320 ps on the extracted wires; the ECO stage now repairs slew first (d9256cc), which, run by
  hand on r9's database, leaves 23 pins up to 332 ps (`runs/r9-clean-checkout.rst`);
- IR drop on VSS: 2.77% against 2.5%, at the tag RAMs;
- the shift mode's crossings were unbounded on r9; commit d9256cc bounds them, and `constrained` passes with it on r8's
  layout, in CI's early run and on r9's database after d9256cc's ECO stage, but not yet in a whole run;
- the match with the RTL (`rtl`) fails on r9's layout with the default draw, finding no partner for 7,684 registers of the final
  netlist, and passes 7 of 7 on the same files with `--seed 2`. The verdict rests on the command's random draw, so the row is
  pending as a tool item. No own check was written for it; standing in are sign-off's equivalence with synthesis, which
  passes on r9, and r9's synthesized netlist, identical to r8's, whose RTL match passed;
- the reset simulation leaves `scan_out` out: in the functional modes it follows the last register of its chain, a data
  register without reset;
- `pN_req_ready` is the AND of two registers, not a register;
- the scan-leg enable of each controller is taken straight from the pins, not from a flop as the plan describes, because a
  flop on `scan_clk` drops the first shift edge.
