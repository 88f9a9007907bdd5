# Four routed seeds of a38c51e

`make seeds` was run in a clean clone of a38c51e (RTL identity `37f5a25f`), seeds 1 to 4
side by side on one core each, from 02:30 UTC on 2026-12-22. The machine ran unit and
top-level simulations beside it. Synthesis gave 33,240 flip-flops and 143 DP16KD as in
`runs/release-1.2.md`. Placement took about 15 minutes and routing 3,014 to 3,489 s, so
every seed routed, against the session before, which ended these seeds after 2,800 s.

| Seed | Placer wirelength | core_clk (75) | sdram_clk (125) | rx_sclk (80) | tx_sclk (80) | Hold | Crossings |
|---|---|---|---|---|---|---|---|
| 1 | 537,358 | 69.62, fail | 113.64, fail | 93.43 | 96.43 | none | 204, all within bound |
| 2 | 523,335 | 73.99, fail | 110.74, fail | 97.94 | 99.99 | none | 204, all within bound |
| 3 | 538,197 | 74.47, fail | 101.99, fail | 96.64 | 101.15 | none | 204, all within bound |
| 4 | 556,524 | 75.98 | 95.21, fail | 93.01 | 93.16 | none | 204, all within bound |

No seed met every clock, so no bitstream was packed.

## sdram_clk

On every seed the worst sdram_clk path starts at the SDRAM FIFO reset copy in the clock
unit, placed at the right edge beside the core, and crosses the die to the FIFO busy flags
of the SDRAM controller at the left:

```
seed 2, 9.03 ns
clocks.sdram_fifo_rst (109,88) -> 4.47 ns -> sdram.response_busy (23,84)
  -> command_fifo.rd_hold -> head_open -> cand_activate_to (DI)
1.50 ns logic, 7.53 ns routing
```

The netlist showed why. The status synchronizer's third reset stage (`sdram_sync[2]`)
and the kept FIFO copy are the same function, and synthesis merged the stage into the
kept copy, which then also fed the core-side status register. That one sink held the
register near the core. The status synchronizer now samples a kept register of its own
(commit 83375e2), and in the synthesized netlist the FIFO copy drives only its seven
sinks in the controller.

## core_clk

Seeds 2 and 3 missed on the merge grant loop, as release 1.1 seed 2 did with 0.14 ns to
spare, now 13.52 and 13.43 ns: `has_bank` through the rotation and claim chain, then an
adder and zero test back into `has_bank`, 16 LUT levels. The flag and the count are now
formed from the registered count, and the grant only selects (commit c6c27a6), which
takes about five LUT levels off the loop.

The merge was then placed out of context at 100 MHz on seeds 1 and 2 with `flow/ooc.sh`.
Neither reports the grant loop as its worst path any more, and both missed the aim on the
drain collect, from a bank's valid or forward register to `collect_data`, which the grant
change does not touch: 98.46 MHz (10.16 ns, 8.66 ns of it routing) and 95.11 MHz
(10.51 ns, 9.01 ns routing). The release 1.1 RTL gave 108.80 and 99.55 MHz on the same
seeds, the second also on the collect (`runs/merge-grant.md`). The collect is 3 ns inside
the full device's 13.33 ns, and nextpnr reports only the worst path, so the routed delay
of the grant loop after the change is not known from these runs.

Seeds 1 and 4 had their worst path from a request skid's count through the cache's
sequential round robin into the s1 registers, 14.36 ns (seed 1, into the s1 enable) and
13.16 ns (seed 4, into `s1_line`). The round robin is now written flat and the any-grant
is formed beside it (commit 942030a). Cache out of context went from 104.81 and 106.20
to 111.48 and 111.26 MHz on seeds 1 and 2.

nextpnr also prints paths from the `rst_n` pin through one LUT to unit reset registers,
9.70 to 11.68 ns. They start at a pin, so they do not set the figures above.

## Not obtained

A routed result of the mended tree, which is the release run of `runs/release-1.2.md`.
The placement of seed 2 is `img/trial-a38c51e-seed2.png`: the SDRAM controller sits at the
lower left and the clock unit's registers at the lower right.
