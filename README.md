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

Figures come from commit d331103 (RTL) and the runs named; `runs/index.rst` lists the runs. Timing is from placement with
ideal clocks, since no clock tree, routing or sign-off run exists yet. Figures on SRAM paths are estimates, because the macros
have typical-only views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS, 5% OCV | no violation | clk_core +22.8 ps, clk_mem +51.6 ps, placed, ideal clocks | r3 |
| Setup, shift and capture, SS | no violation | no failing endpoint, placed, ideal clocks | r3 |
| Hold, every mode, SS and FF | no violation | not run | |
| Clock insertion per domain, func and capture | 350 ps | no clock tree yet | |
| Clock skew per domain, func and capture | 80 ps | no clock tree yet | |
| SLVT share | 28% of cells | 0.1% | r3 |
| Static IR drop per rail | 2.5% | not run | |
| Pipeline rate, `accesses_per_kcycle` | 990 or more | 993.9 | bench, workload |
| Fill rate, `fill_mem_cycles_per_frame` at 120 ns | 16.0 or less | 16.0 | bench, workload |
| Stall decision / hit data latency | 6 / 8 core cycles | 6 / 7 | bench, latency |
| Latency coverage at 8 trackers (140 ns) | full rate | 16.0 cycles per frame | bench, coverage |
| Cells | about 50,000 planned | 62,948 synthesized, 63,351 placed | r3 |
| Utilization at the floorplan | 52% | 52.4% (52.7% placed) | r3 |
| Controller pulses per capture | the loaded count, none in shift | not run on a routed netlist | |

The planned size of about 50,000 cells was not reached by any tracker count: synthesis gave 65,118 cells at 16 trackers and
63,722 at 8, so `TRACKERS` is 8, the count nearest, and the plan now gives about 64,000 cells. 8 trackers keep full fill rate
up to 112 `clk_mem` cycles (140 ns) of board latency.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff` on lock, design, bench and mutants, the flow through detailed placement, `signoff --early` on the placed database, and the floorplan check |
| `make place reports` | synthesis, floorplan, grid, global and detailed placement, and slow-corner reports per mode in `build/pfc/reports/` |
| `make picture` | `runs/placed.png` from the placed database |
| `make check-floorplan-fault` | shows the floorplan check refusing settings with the pin sides swapped |
| `make model` | the two rumur protocol models (outside CI); `make model-faults` shows each catching a broken rule |

`build/` may be a link to a cache folder. `.ci/run` installs what it needs on a clean clone. Each flow stage keeps a hash of
its inputs and runs again only when one changes by content.

The project needs Yosys (with `read_slang`), OpenROAD with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, Verilator,
Icarus Verilog, Python 3, rumur (for `make model`) and the installed sign-off command `signoff`, which judges every result.
Only its SIGNOFF PASS counts as signed off.

## Status

Nothing is signed off. `make ci` passes: `signoff` gives PASS on design, bench (all twelve runs) and mutants, and PARTIAL as
an early run must, with lock, placement, sdc, constrained and exceptions passing in all three modes.

Closed:
- specification, interface, review table (DR-1 to DR-17, SR-1 to SR-5, PM-1 to PM-3);
- protocol models in rumur with their fault variants, and the Python reference model whose cases the bench replays;
- the full RTL with all 14 macros, and a bench whose twelve runs pass;
- constraints for func, shift and capture; the flow through placement, with placed timing met at SS (ideal clocks).

Open:
- scan chains are not stitched (flops are swapped to scan flops, `scan_out` is tied low apart from the count registers);
  there is no scan shift simulation yet;
- no clock tree, routing, GDS or whole sign-off run, so hold, insertion, skew, IR drop, DRC, LVS and the pulse simulation on
  the routed netlist have no figure;
- coverage is not in CI yet, and the stride detector's two-deep stream bypass cannot fire from the ports (a port's accesses
  reach stage A at least six cycles apart), so its branches will show as uncovered;
- eight mutants survive in the last mutants run (within the bars) and need better tests: the stride window's lower bound
  (`pfc_stride.sv` line 476), the response data gate held open (`pfc_read_xbar.sv` line 74, two mutants), a bank channel's
  age reset, bit 7 of a port's base page above 2^31, the stride last-page gate enable, AR issue with `arvalid` still high
  (`pfc_axi_master.sv` line 75), and the merged-word drop compare (`pfc_bank_channel.sv` line 137);
- the scan-leg enable of each controller is taken straight from the pins, not from a flop as the plan describes, because a
  flop on `scan_clk` drops the first shift edge;
- the power grid leaves warnings where straps graze bank edges (PDN-0110, PDN-0195), unchecked against DRC until routing.

There is one sign-off level, so no flat timing across a hierarchy is needed.
