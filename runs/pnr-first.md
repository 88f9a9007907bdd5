# First full-size place and route

Design at commit 41ec214 (every unit present, before any timing work on the whole
device), synthesized with `make synth` and placed and routed with `flow/pnr.sh build 1`:
nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7 --placer static --seed 1`, the
committed LPF. The run took 26.5 minutes (placement refinement 529 s, routing 733 s). An
earlier trial on an incomplete netlist (cache still a shell) had taken 21.9 minutes and
shown the same two limits on the transmit and core clocks.

![placement, seed 1](img/pnr-first-seed1.png)

## Utilization

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4, carry and RAM logic) | 54,320 | 83,640 |
| of which LUT4 | 52,234 | 83,640 (62%) |
| TRELLIS_FF | 28,035 | 83,640 |
| TRELLIS_RAMW (distributed RAM) | 1,139 | 10,455 |
| DP16KD | 126 | 208 |
| EHXPLLL | 3 | 4 |
| ECLKSYNCB / CLKDIVF / ECLKBRIDGECS | 2 / 2 / 1 | 10 / 4 / 2 |
| IOLOGIC / SIOLOGIC | 66 / 12 | 224 / 141 |

## Achieved frequency after routing

| Clock | Target (MHz) | Achieved (MHz) | Result |
|---|---|---|---|
| core_clk | 75.00 | 47.75 | fail |
| sdram_clk | 125.00 | 105.97 | fail |
| rx_sclk | 80.01 | 98.95 | pass |
| tx_sclk | 80.01 | 36.19 | fail |

No hold violation was reported. The 127 nets that cross between clock domains have routed
delays of 1.6 ns at most, against the 12.5 ns of the fastest destination clock.

## Worst paths and the fixes that followed

```
tx_sclk  out_fifo.skid (RAM read) -> 27 LUT levels -> tx_gearbox.crc   28.63 ns
core_clk cache port reset -> sdram lib_wr_ready -> dispatch -> walkers (fifo_pop,
         fifo_push, desc_we) -> dispatch.sent (LSR)                     20.94 ns, 16 levels
sdram    response_room -> write_ok -> read_ok -> rrd_ok -> refresh_now ->
         issue_any -> next_command -> out_command                       9.44 ns, 10 levels
```

The transmit path was the bit-serial CRC-32 update over 128 bits, kept by synthesis as a
chain. The update is now computed from parity masks found at elaboration (four to five
LUT levels; 171 MHz alone). The core path runs through the combinational ready handshakes
between the dispatcher, the four walkers and the SDRAM write port, ending on a synchronous
reset; the walker was pipelined to six levels at most, and the dispatcher and distributor
handshakes are being registered. The SDRAM command scheduler decides in one cycle over all
timing counters and is being split so that its allowed flags are registered a cycle ahead.
An earlier trial had also shown a 16-level walker path at 65.4 MHz.

## Not checked

One seed only. The bitstream was not packed because nextpnr stops on the timing failure.
