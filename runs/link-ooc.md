# Input link and control out-of-context timing

The receive side of the input link, the dispatcher and the register unit were each synthesized alone and placed and routed out of context. `rip_rx_link` holds word alignment, deframing, the CRC check, the packet buffer and the core-side sequence check, so it has both clocks. It was run at 107 MHz, a third above the 80 MHz receive clock, and its core-side half was held to the same 107 MHz. `rip_dispatch` and `rip_regs` (with the SPI slave, the link supervisor and the event log) were run at 100 MHz, a third above the 75 MHz core clock. All three meet their targets on the default seed.

```
yosys: read_verilog -lib +/ecp5/cells_bb.v
       read_slang rtl/rip_pkg.sv rtl/rip_crc_pkg.sv rtl/rip_rx_align.sv rtl/rip_rx_deframe.sv
                  rtl/rip_rx_buffer.sv rtl/rip_rx_seq.sv rtl/rip_rx_link.sv --top rip_rx_link
       synth_ecp5 -nowidelut -top rip_rx_link -json rx_link.json
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 107 --json rx_link.json
```

The dispatcher reads `rtl/rip_pkg.sv rtl/rip_dispatch.sv`. The register unit reads `rtl/rip_regmap_pkg.sv rtl/rip_spi_slave.sv rtl/rip_event_log.sv rtl/rip_supervisor.sv rtl/rip_regs.sv`. Both use `--freq 100`. The tools were Yosys 0.69 and nextpnr 0.11.1.

## Results

| Unit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | TRELLIS_COMB | Fmax (MHz) |
|---|---|---|---|---|---|---|---|
| rip_rx_link | 1,589 | 181 | 8 | 732 | 4 | 2,157 | 111.46 (rx_sclk), 119.15 (core_clk) |
| rip_dispatch | 214 | 35 | 0 | 201 | 0 | 314 | 125.82 |
| rip_regs | 2,106 | 246 | 0 | 1,542 | 2 | 2,684 | 112.26 |

TRELLIS_COMB is the placed LUT count from nextpnr, carry cells and distributed RAM included. The input link and the dispatcher together come to 2,471 LUTs and 4 EBRs against the estimate of 2,500 LUTs and 4 RAMs. The register unit comes to 2,684 LUTs and 2 EBRs against 1,800 LUTs and 2 RAMs, so it is 884 LUTs over. Most of the excess is the 45-way register read multiplexer, the seven 32-bit link counters, the four 72-bit holding registers of the event log and the supervisor timers.

Worst paths after the fixes:

```
rip_rx_link   Info: Max frequency for clock  'rx_sclk': 111.46 MHz (PASS at 107.00 MHz)
              gearbox word -> start word check and room -> write pointer enable, 2.67 ns logic, 6.31 ns routing
              Info: Max frequency for clock 'core_clk': 119.15 MHz (PASS at 107.00 MHz)
              prefetch queue -> sequence distance -> duplicate flag, 3.27 ns logic, 5.12 ns routing
              Info: Max delay posedge core_clk -> posedge rx_sclk : 1.29 ns
              Info: Max delay posedge rx_sclk  -> posedge core_clk: 1.13 ns
rip_dispatch  Info: Max frequency for clock 'clk': 125.82 MHz (PASS at 100.00 MHz)
              record type -> library write drain check -> record valid, 2.33 ns logic, 5.62 ns routing
rip_regs      Info: Max frequency for clock 'clk': 112.26 MHz (PASS at 100.00 MHz)
              SPI address -> register read multiplexer -> read data, 2.06 ns logic, 6.84 ns routing
```

## Timing fixes

The first receive run reached 79.81 MHz on rx_sclk. The synchronized read pointer was decoded from Gray code, subtracted from the write pointer and added to the packet length for the room check, all in the cycle that enabled the write pointer. The decoded pointer and the buffer fill are now registered. The fill is then one cycle stale, which only errs toward less room, because a START word never directly follows a payload write. The second run reached 95.59 MHz, limited by the lane-delay training, which compared `run_length + 1` with the best run and fed the result to every state enable. The compare is now `run_length >= best_length`, with the same meaning.

The first dispatcher run reached 75.57 MHz. A record leaving for a walker released the input in the same cycle, so the walker ready signals, the record decode and the pick of the walker with most free space all fed `pkt_ready`. The record stage now takes a new record only when it is empty, which still moves one record per two input words, and the pick is registered one cycle behind the walkers' free counts.

The first register-unit run reached 78.95 MHz. The supervisor selected the step timer limit from its state and compared it with a 24-bit count in one path. The timers now load their limit and count down to zero. A later change to the event log left the log memory output, which has no output register, in front of the read multiplexer (98.79 MHz). The head entry is now copied into a register first.

| Unit | Clock | Before (MHz) | After (MHz) |
|---|---|---|---|
| rip_rx_link | rx_sclk | 79.81, then 95.59 | 111.46 |
| rip_rx_link | core_clk | 110.18 | 119.15 |
| rip_dispatch | clk | 75.57 | 125.82 |
| rip_regs | clk | 78.95, then 98.79 | 112.26 |

## Not covered

Only the default seed was run. The path from the IDDR71B outputs to the first fabric register is not part of these runs, because the gearing primitives are in `rip_rx_phy`. The crossing nets are only reported by nextpnr as the maximum delays above. They are not checked against the destination period here, which is left to the full placed design. Hold was not examined separately. The register unit is over its LUT estimate, as stated above.

## Input link without the forwarded clock lane

The forwarded receive clock cannot also feed an IDDR71B, because its pad drives the receive PLL and nextpnr refuses a gearing primitive on that net. `rip_rx_link` therefore lost its clock-lane input, and `rip_rx_align` lost the two states that slipped ALIGNWD until the clock lane read 1100011. Lane training and word alignment now work from the idle words alone. ALIGNWD is held low, the fabric gearbox slips lane 0 to the byte phase of 8'h17 and moves each other lane by its own rotation, and a word alignment budget of 1,024 cycles restarts the training when it does not lock. `rip_rx_link` was run again out of context at 107 MHz on the default seed, with the black boxes read the way the synthesis flow now reads them.

```
yosys: read_slang --empty-blackboxes -v <yosys datdir>/ecp5/cells_bb.v -f rtl/files.f --top rip_rx_link
       hierarchy -top rip_rx_link
       synth_ecp5 -top rip_rx_link -nowidelut -json rx_link.json
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 107 --json rx_link.json
```

The earlier RTL was run with the same commands for the comparison below, and it gave the figures recorded above.

| Item | With clock lane | Idle words only |
|---|---|---|
| LUT4 | 1,999 | 2,018 |
| TRELLIS_COMB | 2,157 | 2,180 |
| FF | 732 | 735 |
| DP16KD | 4 | 4 |
| Fmax rx_sclk (MHz) | 111.46 | 121.04 |
| Fmax core_clk (MHz) | 119.15 | 114.96 |

```
Info: Max frequency for clock  'rx_sclk': 121.04 MHz (PASS at 107.00 MHz)
      gearbox word -> lane offset update -> alignment state, 2.12 ns logic, 6.14 ns routing
Info: Max frequency for clock 'core_clk': 114.96 MHz (PASS at 107.00 MHz)
      prefetch queue read -> sequence check -> read state, 3.19 ns logic, 5.51 ns routing
Info: Max delay posedge core_clk -> posedge rx_sclk : 1.30 ns
Info: Max delay posedge rx_sclk  -> posedge core_clk: 1.29 ns
```

The core-side logic did not change, so its lower figure comes from a different placement. Only the default seed was run, and hold was not examined. The training was checked in simulation only against the unit testbench's lane model, with its skews of up to three bits and a slipped word boundary, and not on hardware.

## Registered dispatcher and distributor interfaces

The full placed design reached 47.75 MHz on core_clk against 75 MHz. Its worst path (20.94 ns, 16 LUT levels, 3.9 ns logic, 17 ns routing) ran from the SDRAM write ready through the dispatcher's drain check into the record valids, through the FIFO handshakes of three walkers and back into the dispatcher as a synchronous reset of its broadcast flags. The dispatcher formed `rec_valid`, `desc_valid` and `pkt_ready` from the ready inputs in the same cycle, and the distributor answered `walker_valid` with `walker_ready` in the same cycle.

Both units now drive every output from a register. The dispatcher holds each input beat in a register with a spare behind it, so `pkt_ready` is a flip-flop. The record, descriptor and library-write outputs each have an output register and a spare, and a ready input only decides whether the output register reloads. The first record of a subtree leaves only into an empty output stage, which keeps the walker pick one cycle behind the last transfer ahead of it. The pick compares all pairs of free counts at once. The distributor grants `walker_ready` one walker per cycle from a register and takes the command into an accept register. Each engine queue has an output register, and the engine handshake reaches the occupancy count through a register. No decision is placed on a synchronous reset. The ports are unchanged. Both units were run at 100 MHz on seeds 1 and 2 with the commands given above for the input link.

| Unit | Seed | Before (MHz) | Before worst path | After (MHz) | After worst path |
|---|---|---|---|---|---|
| rip_dispatch | 1 | 113.15 | 9 LUT | 158.81 | 5 LUT |
| rip_dispatch | 2 | 105.64 | 10 LUT | 150.65 | 5 LUT |
| rip_distributor | 1 | 107.57 | 6 LUT, 2 carry chains | 151.13 | 3 LUT, 2 carry chains |
| rip_distributor | 2 | 107.91 | 7 LUT, 1 carry chain | 145.69 | 3 LUT, 2 carry chains |

```
before  rip_dispatch     depth -> chosen -> walker -> rec_valid (4) -> miss_empty (2) -> sent LSR, 1.87 ns logic, 6.15 ns routing
after   rip_dispatch     record -> record stage push -> rec_spare_mask, 1.04 ns logic, 4.80 ns routing
before  rip_distributor  queue_count -> least -> take -> queue_write -> queue_count, 2.95 ns logic, 5.89 ns routing
after   rip_distributor  queue_count -> least -> queue_write -> queue_count, 2.32 ns logic, 3.84 ns routing
```

Paths that start at an input port are not timed out of context, so the LUT levels from each input were counted on the synthesized netlists (LUT4, one level per carry chain and per distributed RAM read). Before the change the dispatcher had combinational paths from `lib_wr_ready`, `lib_wr_empty`, `pkt_type` and `flush_req` to its outputs, and the distributor from `walker_valid` (9 levels) to `walker_ready`. After it neither unit has any path from an input to an output.

| Input | Before (levels to a register or output) | After |
|---|---|---|
| `rec_ready` | 7 | 4 |
| `desc_ready` | 5 | 3 |
| `lib_wr_ready` | 8 | 2 |
| `cache_inval_ready` | 3 | 2 |
| `rec_free` | 9 | 4 |
| `engine_ready` | 3 | 1 |
| `walker_valid` | 9 | 5 |

The logic grows by 161 LUTs in the dispatcher and 70 in the distributor, and the registers by 345 and 411.

The full device was not placed and routed again, so the effect on core_clk is not known. `rec_ready` and `desc_ready` still pass more than one LUT level, because all four walkers must be checked before the shared record bus or the descriptor can be reloaded. Synthesis chains the record-bus check to four levels even with the pairs kept apart.
