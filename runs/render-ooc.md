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

## Walker logic depth

The first full-device place and route (LFE5U-85F-7, 57% of LUTs) reached 65.4 MHz on core_clk against 75 MHz. Its worst path ran inside a walker over 16 LUT levels, with 4.14 ns of logic and 11.14 ns of routing, from the stage-1 record through the push enable, the library and descriptor checks and the stripe state into the synchronous reset of `tile_next`. Routing on the full device costs about 0.7 ns per level, so a path must stay within about six levels to meet 75 MHz with margin. Out of context the same walker missed 100 MHz on seed 2, and its deepest path had nine levels.

The walker now has a decode stage between the record FIFO and the transform stack. Stage 0 registers the type flags, the depth and tile number checks and two cause codes per record, one for inside an open stripe and one for outside. The depth counter and the tile numbers are updated in stage 0 on every record, accepted or not. A record that fails always closes the stripe, and the next STRIPE_START reloads them. The top-of-stack registers load on the registered PUSH, POP and STRIPE_START flags, so no error decision reaches their enables or resets. Stage 1 decides acceptance from registers in at most four levels, and `stripe_open` and `discard` take their next value on the data input instead of a set or reset.

The offset compose keeps its add between the top-of-stack registers and the stage-2 registers. The axis select and negation come from registered flip flags, so one LUT sits in front of the carry chain. Stage 1 also registers the clip extents for the composed orientation, so the clip add in stage 2 starts from registers, and its result is registered apart from the command and gates the queue write in stage 3.

Descriptors are written one cycle after they are accepted. The FIFO full and empty flags and the queue's not-empty flag are registered, and record issue stops while more than nine commands are queued, in place of the per-cycle sum of pipeline occupancy. The descriptor table is marked `no_rw_check` because no record is issued in a cycle that writes it. That removes the collision bypass that yosys otherwise builds, with its address compare from the FIFO head. Records, stream errors and descriptor errors now take one more cycle through the walker. The throughput stays at one record per cycle.

Levels below count every cell entered from routing (LUT4, distributed RAM read and the first cell of a carry chain). Ripple inside a chain is not counted. Each run used the synthesis of `rtl/files.f` with `--empty-blackboxes`, seeds 1 to 3 and `--placer static --freq 100`. The 106.94 MHz in the table above was on the default seed.

| Seed | Fmax before (MHz) | Levels before | Fmax after (MHz) | Levels after |
|---|---|---|---|---|
| 1 | 101.36 | 7 | 162.36 | 0 |
| 2 | 96.70 | 7 | 159.29 | 5 |
| 3 | 104.06 | 9 | 156.69 | 5 |

| Item | Before | After |
|---|---|---|
| Deepest path in the netlist (levels) | 9 | 6 |
| Deepest synchronous reset input (levels) | 9 | 3 |
| LUT4 | 485 | 478 |
| CCU2C | 119 | 91 |
| DPR16X4 | 61 | 61 |
| FF | 500 | 607 |
| DP16KD | 3 | 3 |
| TRELLIS_COMB | 1,163 | 1,088 |

```
before, seed 2  ERROR: Max frequency for clock 'clk': 96.70 MHz (FAIL at 100.00 MHz)
                s1_valid -> issue credit -> fifo_pop -> fifo_count -> rec_free, 3.74 ns logic, 6.60 ns routing
before, seed 3  Info: Max frequency for clock 'clk': 104.06 MHz (PASS at 100.00 MHz)
                s1_rec -> stage 1 checks -> sweep_busy LSR, 2.69 ns logic, 6.92 ns routing
after, seed 1   Info: Max frequency for clock 'clk': 162.36 MHz (PASS at 100.00 MHz)
                desc_mem DOB -> s1_desc, 5.05 ns logic (EBR clock to output), 1.11 ns routing
after, seed 3   Info: Max frequency for clock 'clk': 156.69 MHz (PASS at 100.00 MHz)
                s2_x -> clip add -> tile range check -> s3_inside, 2.29 ns logic, 4.09 ns routing
```

Lint is clean, and the walker, front and distributor unit tests pass (115, 25 and 20 checks), with 3,916 records in 3,916 cycles in the walker rate check. A differential bench outside the repository ran the previous and the new walker side by side on random streams with every stream error cause, descriptor loads, backpressure, input gaps and flushes. Four runs of 30,000 segments gave the same commands and error causes from both. The bench keeps a placement record right behind every PUSH and LEAF, because the previous walker cancels that record after a stage-2 error only when it follows without a gap. The bench caught a planted fault (stage-2 errors no longer cancelling the command) and a sign error in an earlier draft of the queue counter, which cut the rate to one record per 1.39 cycles.

The full device was not placed and routed again, and hold was not examined. The handshake with the distributor was not timed in context. The distributor's grant still sees `cmd` through the read port of the distributed-RAM queue and returns `cmd_ready` combinationally into the queue counters.

## Engine transpose double buffer

With an ideal cache and merge the four swapped orientations reached 0.47 word updates per cycle in the engine unit test, against 1.000 for the other four. The single transpose buffer was filled through the main pipeline and then drained through it, so a block of 32 fill beats and 32 drained columns took about 68 cycles.

The engine now has two transpose buffers in distributed RAM (32 banks of 64 x 4, one half per buffer). Block rows go from the line stage to the buffer on a separate fill path with its own register stage and its own 32-position rotator, so the main pipeline carries only drained columns, row updates and marks. A buffer is marked full in the cycle its last row is written and freed by the read of its last column. The fill then writes the next block into it from the following cycle, while the other buffer drains. Row updates and marks wait until both buffers are empty and the fill register is idle. The drain parameters of each buffer are kept with it, and the settle state of the old sequencer is gone.

Seed 1 already missed 100 MHz before the change, on the word column range check (`column_base` plus `inner`, then the tail compare) into the work queue RAM. The word column is now a counter that steps with `inner`, with its start and the tail bounds computed in the setup cycles, so the range checks compare registers with constants.

Each run used the synthesis of `rtl/files.f` with `--empty-blackboxes` and `--placer static --freq 100`. Levels are counted as in the walker record above.

| Item | Before | After |
|---|---|---|
| Fmax, seed 1 (MHz) | 98.32 | 109.99 |
| Fmax, seed 2 (MHz) | 102.64 | 110.75 |
| Deepest path in the netlist (levels) | 9 | 9 |
| Register and RAM input bits deeper than 6 levels | 103 | 59 |
| LUT4 | 2,759 | 3,638 |
| CCU2C | 276 | 274 |
| DPR16X4 | 182 | 258 |
| FF | 1,226 | 1,371 |
| DP16KD | 0 | 0 |
| TRELLIS_COMB | 4,717 | 6,046 |

```
before, seed 1  ERROR: Max frequency for clock 'clk': 98.32 MHz (FAIL at 100.00 MHz)
                inner -> column_wide -> tail_ok -> meta_mem WD, 3.53 ns logic, 6.64 ns routing
after, seed 1   Info: Max frequency for clock 'clk': 109.99 MHz (PASS at 100.00 MHz)
                stamp -> range clip -> range_empty -> gen_state, 3.81 ns logic, 5.28 ns routing
after, seed 2   Info: Max frequency for clock 'clk': 110.75 MHz (PASS at 100.00 MHz)
                stamp -> range clip -> range_empty -> gen_state, 3.75 ns logic, 5.28 ns routing
```

| Orientation | Updates per cycle before, shift 0 / 5 | After, shift 0 / 5 |
|---|---|---|
| R0, MY, MX, R180 | 1.000 / 1.000 | 1.000 / 1.000 |
| T | 0.473 / 0.476 | 0.983 / 0.983 |
| R270, R90, TR180 | 0.474 / 0.478 | 0.984 / 0.984 |

The change costs 1,329 placed LUTs per engine and 5,316 for four, which raises the engine overrun from 6,868 to 12,184 LUTs against the estimate. The fill rotator takes about 640 LUT4, the four-way read select of the 64-deep banks about 256, and the second buffer 64 DPR16X4. No EBR is used.

All engine unit checks pass (39, including both rate checks), as do the walker, front, distributor, merge and framer tests. Lint of `rip_top` is clean with the engine and the committed versions of the other files. Only seeds 1 and 2 were run, hold was not examined, and the full device was not placed and routed again. The deepest paths are still eight and nine levels, from the line stage pop through `meta_pop` into `meta_count` and `credits`, and from the stamp setup into `gen_state`. No unit test flushes the engine during a stamp, so flush with both buffers in use was not simulated.
