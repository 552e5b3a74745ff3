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

RTL figures come from the frozen RTL, commit d331103. Layout figures come from run r8 (`runs/r8-clean-checkout.rst`), a
`make signoff` from a clean checkout whose last start was at commit e90de4d; it stopped in its ECO stage, so its GDS was
finished by hand from the detailed-route database, without the ECO's repairs, and the `signoff` figures below are from that
GDS. Earlier runs are named where they give the figure. Every figure on SRAM paths rests on the macros' typical-only views
with a 10% derate and is an estimate. Nothing is signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS | no violation | -59.9 ps, 108 endpoints (no ECO); -20.9 ps at global route | r8 |
| Hold, func, FF | no violation | -53.6 ps, 137 endpoints (no ECO); the ECO's hold repair cleared all 573 endpoints on the same wires before its route failed | r8 |
| Setup and hold, shift | no violation | setup -4.79 ns and output -5.08 ns: the PLL leg still launches and captures in the shift constraints; hold -215 ps on crossing paths | r8 |
| Clock insertion per domain, func and capture, SS | 350 ps | 677 ps `clk_core`, 377 ps `clk_mem` (missed) | r8 |
| Clock skew per domain, func and capture, SS | 80 ps | 151 ps `clk_core` (missed), 40 ps `clk_mem` | r8 |
| Clock-pin slew, TT | 60 ps (sign-off, ASAP7) | 268 ps on the routed tree, at a gate on a leaf net with two register-file clock pins | r8 |
| SLVT share | 28% of cells | 0.84% | r8 |
| Utilization at the floorplan | 52% | 52.4% (56.1% routed, without filler) | r8 |
| Global-route overflow | none | none, 827 mm | r8 |
| Router markers | none | 42 RECTONLY on M5, all on clock trunk nets (double width is in no layer's width table) | r8 |
| LVS, equivalence, crossings, structure, size, grid, placement, macros | pass | pass (`signoff`) | r8 |
| Scan shift, sixteen chains | every bit out after its chain's length | pass on the routed r8 netlist, chains in leaf order, 3,056 shift cycles | r8 |
| Controller pulses per capture | the loaded count, none in shift | pass on the routed r8 netlist, counts 0 to 3 | r8 |
| No control output unknown after reset | none | pass on the routed r8 netlist (`scan_out` left out) | r8 |
| Static IR drop per rail | 2.5% | 7.8% VDD, 7.7% VSS at the tag RAM in the middle of the strip (missed; estimate, the macros' power is the specification's figure) | r8 |
| Power on the workload | reported | passes `signoff`'s power check (estimate, typical-only macro views) | r8 |
| Gate-level simulation, synthesis and routed netlists | every run from three random starts and all ones | pass, 24 of 24 | r8 |
| DRC | no marker | 17 markers in five width rules on M4 to M7, all on the clock trunks' double-width rule (97 of 484 windows judged) | r8 |
| Mutants | the specification's share caught | pass | r8 |
| Pipeline rate, `accesses_per_kcycle` | 990 or more | 993.9 | bench, workload |
| Fill rate, `fill_mem_cycles_per_frame` at 120 ns | 16.0 or less | 16.0 | bench, workload |
| Stall decision / hit data latency | 6 / 8 core cycles | 6 / 7 | bench, latency |
| Latency coverage at 8 trackers (140 ns) | full rate | 16.0 cycles per frame | bench, coverage |
| Line and branch coverage | 90% | 100% and 100%, two exclusions | bench |
| Cells | about 50,000 planned | 62,948 synthesized, 77,769 routed | r8 |
| Die area at RTL freeze | 52% at 4.5:1 | 43,867 um2 (436.75 x 100.44 um) | floorplan |

![Routed layout, run r8](runs/routed.png)

The routed strip (run r8), signal metals M2 to M7. `runs/congestion.png` is its global router's congestion map, hottest under
the port pins on the north edge. The worst setup and hold path of each mode is in `runs/r8-paths/`, and the clock tree
check's reports in `runs/r8-clock/`.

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
| `make signoff` | everything above from the committed files, then the whole `signoff` run and the project's own checks listed below; it fails if any fails |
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

Nothing is signed off. `make ci` passes on a clean clone. `make signoff` ran from a clean checkout (r8) and stopped in the
ECO stage, whose detailed route ended in a segmentation fault; the whole `signoff` run was then started on the GDS finished by
hand from the detailed-route database, and had not ended when these figures were taken. The level is flat, so there is no
timing across a hierarchy to check.

Closed:
- specification, interface, review table (DR-1 to DR-17, SR-1 to SR-5, PM-1 to PM-3), and the throughput limits that the
  bench holds the design to;
- protocol models in rumur with their fault variants, and the Python reference model whose cases the bench replays;
- the full RTL with all 14 macros, frozen at d331103; a bench whose twelve runs pass, which catches every drawn mutant that
  is not proved equivalent or set aside, with 100% line and branch coverage in CI;
- constraints for func, shift and capture, and a repair mode for the flow in which both controller legs are present;
- sixteen scan chains stitched by placement and put in clock-leaf order after the tree, balanced within each domain;
- the designed clock trunks with the tree builder on the leaves, routed; global route with no overflow; a routed GDS with
  filler in the platform's layer map, signals on M2 to M7;
- on that GDS, `signoff` passes LVS, equivalence with synthesis (designed tree, gate copies and chains included), crossings,
  structure, size, grid, placement, macros, corners, parasitics, power, mutants, the RTL match and gate-level simulation
  (24 of 24), and the scan shift, pulse and reset simulations pass on its netlist.

Open:
- the ECO stage: its detailed route of 4,959 touched nets ended in a segmentation fault at the start of its first pass, on
  twelve threads and again on four, the second time after a connectivity error on `p0_rsp_rdata[37]`;
- `signoff` on r8: slack (func setup -59.9 ps and FF hold -53.6 ps without the ECO; shift setup -4.8 ns from the PLL leg that
  the shift constraints still time; shift hold -215 ps on crossing paths), electrical (98 register inputs at SS with up to 5.8 ns
  of slew, all on one constant-zero net that also drives `axi_awaddr[0]` from a single tie cell, and the three clock input
  ports meet logic with no buffer), IR drop (7.8% against 2.5%: the grid between the bump
  points is too weak at the middle macros), and the checks that had not ended at the stop (clocks, sdc, constrained,
  exceptions, routing, goals, record) and DRC (next item); `signoff/pending` lists the misses seen;
- 42 router markers (RECTONLY on M5) and 17 DRC markers (width rules on M4 to M7) on the clock trunks, whose double width is
  in no layer's width table; the ECO stage now narrows the rule, but its route has not succeeded;
- clock insertion (677 ps `clk_core`, 377 ps `clk_mem`) and `clk_core` skew (151 ps) miss 350 and 80 ps, and the clock-pin
  slew reaches 268 ps at TT. The ICGx4 gates and per-macro clock buffers that brought the slew under 60 ps on the placement
  estimates raised hold repair past its buffer limit, so they are off (`runs/r7-tree-trials.rst`);
- the reset simulation leaves `scan_out` out: in the functional modes it follows the last register of its chain, a data
  register without reset;
- `pN_req_ready` is the AND of two registers, not a register;
- the scan-leg enable of each controller is taken straight from the pins, not from a flop as the plan describes, because a
  flop on `scan_clk` drops the first shift edge.
