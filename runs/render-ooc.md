# Render path out-of-context timing

The walker, the stamp-command distributor and the stamp engine were each synthesized alone and placed and routed out of context at 100 MHz, a third above the 75 MHz core clock. Every unit meets 100 MHz on the default seed. The walker is within its share of the LUT estimate. The engine is well above its share.

Each unit was run as follows. The walker and the distributor also read `rtl/rip_render_pkg.sv`, and the engine does not.

```
yosys: read_verilog -lib +/ecp5/cells_bb.v
       read_slang rtl/rip_pkg.sv rtl/rip_render_pkg.sv rtl/<unit>.sv --top <unit>
       synth_ecp5 -nowidelut -top <unit> -json <unit>.json
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 100 --json <unit>.json
```

## Results

| Unit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | TRELLIS_COMB | Fmax (MHz) |
|---|---|---|---|---|---|---|---|
| rip_walker | 485 | 119 | 61 | 500 | 3 | 1,163 | 106.94 |
| rip_distributor | 493 | 28 | 68 | 161 | 0 | 1,015 | 113.05 |
| rip_engine | 2,759 | 276 | 182 | 1,226 | 0 | 4,717 | 107.14 |

TRELLIS_COMB is the placed LUT count from nextpnr. It includes carry cells and the LUTs used as distributed RAM, so it is the figure compared with the estimates. Four walkers come to 4,652 LUTs and 12 EBRs against the estimate of 8,800 LUTs and 12 RAMs. Four engines come to 18,868 LUTs and no EBR against 12,000 LUTs and 8 RAMs, so the engines are 6,868 LUTs over. The distributor has no line of its own in the estimate. Its 1,015 LUTs are also extra.

The engine LUTs go mainly to the 128-bit datapath: the 32-position pixel rotator, pixel reversal, the three-way source select, the word merge and the output skid. The distributed RAM holds line staging (16 x 128), the transpose buffer (32 banks of 32 x 4), the spill carried between block columns (32 x 128) and the line work queue.

Worst paths after the fixes:

```
walker       Info: Max frequency for clock 'clk': 106.94 MHz (PASS at 100.00 MHz)
             out_count -> record issue credit -> fifo_count, 3.74 ns logic, 5.61 ns routing
distributor  Info: Max frequency for clock 'clk': 113.05 MHz (PASS at 100.00 MHz)
             queue_count -> least-full compare -> take -> queue_count, 3.20 ns logic, 5.65 ns routing
engine       Info: Max frequency for clock 'clk': 107.14 MHz (PASS at 100.00 MHz)
             column_base -> word column range check -> work queue RAM write data, 3.53 ns logic, 5.80 ns routing
```

## Timing fixes

The first walker run reached 87.44 MHz. The descriptor table is an EBR without its output register, and its valid bit went straight into the stage-1 error logic and from there to every state enable:

```
Info:   clk-to-q  5.05  5.05 Source desc_mem.0.2.DOB0
Info: 6.50 ns logic, 4.93 ns routing
ERROR: Max frequency for clock 'clk': 87.44 MHz (FAIL at 100.00 MHz)
```

The valid bit is now registered with the rest of the descriptor and checked in stage 2, beside the coordinate overflow check. An error found in stage 2 cancels the younger record in stage 1. Later, when the command packing moved into the shared package, a run came out at 99.81 MHz. Its worst path ran from the TILE_END stripe and tile compare through the error chain into the 47-bit top-of-stack registers. PUSH and POP now have their own enables, which do not wait for that compare.

The distributor first reached 69.57 MHz because the least-full search compared the queue counts one after another. With all pairs compared at once it reached 91.51 MHz, and the worst path then ran from the grant through the 66-bit command select into the write ports of the four queue RAMs (7.40 ns of routing). The queue entry is now reserved in the grant cycle and written one cycle later. The reserved count is used for the least-full choice and for queue room, so no entry is handed out twice.

The engine first reached 82.95 MHz, limited by the block row offset (block row times blocks across) done as five shift-and-add terms in one setup cycle. It is now split into a low and a high partial sum, which are added in the next cycle. That run also carried the spill for swapped orientations (32 entries) and reached 95.52 MHz. Its worst path was the block row select followed by the adds. The select was given its own setup cycle. A stamp now takes six cycles of setup before its first line request.

| Unit | Change | Fmax (MHz) |
|---|---|---|
| rip_walker | first run | 87.44 |
| rip_walker | descriptor valid bit checked in stage 2 | 113.24 |
| rip_walker | command packing in the shared package | 99.81 |
| rip_walker | push and pop enables decoded apart | 106.94 |
| rip_distributor | first run | 69.57 |
| rip_distributor | least-full search in parallel | 91.51 |
| rip_distributor | queue write one cycle after the grant | 113.05 |
| rip_engine | first run | 82.95 |
| rip_engine | two-cycle block row offset, spill for swapped orientations | 95.52 |
| rip_engine | block row select in its own cycle | 107.14 |

## Not covered

Only the default seed was run, and hold was not examined. The units were not timed in context with the cache and the merge. The engine area overrun is not resolved.

No committed test covers these units yet. Simulation benches outside the repository compared about 320 random stamps in all eight orientations with a per-pixel reference, under random cache and merge stalls and with a flush during a stamp. They also ran the walker errors and the distributor tile barrier. With an ideal cache and merge, those benches showed one word update per cycle for unswapped orientations and about 47% of that for swapped ones, because the single transpose buffer is filled and then drained.
