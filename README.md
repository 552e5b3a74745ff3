# Badenite-PFC

Badenite-PFC is the stride-and-stream prefetching page cache slice of the emulator chip. Eight emulation ports read and write
emulated DRAM through one tag pipeline; 256-byte pages live in 128 frames of on-block SRAM and are filled from board memory
over a 128-bit AXI4 master, and a stride detector per port fetches up to four pages ahead of a confirmed stream. The block is
built flat in ASAP7 at 1.0 GHz (`clk_core`), with an asynchronous 800 MHz memory clock (`clk_mem`) and scan on `scan_clk`.

The specification is in `doc/`: `plan.rst` (the design, floorplan and clocking), `interface.rst` (what is seen at the ports
and registers), `design_review.rst` (review findings and the tests that cover them) and `integration.rst`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold, func / shift / capture, SS and FF, 5% OCV | no violation | none yet | |
| Clock insertion per domain, func and capture | 350 ps | none yet | |
| Clock skew per domain, func and capture | 80 ps | none yet | |
| SLVT share | 28% of cells | none yet | |
| Static IR drop per rail | 2.5% | none yet | |
| Pipeline rate, `accesses_per_kcycle` | 990 or more | none yet | |
| Fill rate, `fill_mem_cycles_per_frame` at 120 ns | 16.0 or less | none yet | |
| Stall decision / hit data latency | 6 / 8 core cycles | none yet | |
| Cells | about 50,000 | none yet | |
| Controller pulses per capture | the loaded count, none in shift | none yet | |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`,
Verilator, Icarus Verilog, Python 3, rumur (for `make model`) and the installed sign-off command `signoff`, which judges
every result; only its SIGNOFF PASS counts as signed off.

## Status

Nothing is signed off yet.
