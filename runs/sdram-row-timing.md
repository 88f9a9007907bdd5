# SDRAM row timing, link up after a core reset, and the cache and SDRAM counters

Five faults of the tree of a38c51e were mended: the SDRAM controller's row timing, the
link reported up at once after a core reset, COUNTER_CLEAR not reaching the cache and
SDRAM counters, SDRAM_REFRESH counting a refresh for some SDRAM domain resets, and
CACHE_BYTES counting every line as four block rows. Tools: Verilator 5.046, Yosys 0.69 with
read_slang, nextpnr-ecp5 0.11.1.

## Row timing

The clock and reset plan assumes a -6 part, whose tRCD and tRP of 18 ns need three cycles
at 8.0 ns. The controller had two for both and covered them by its command spacing. A
PRECHARGE now restarts its bank's activate timer with tRP, and a column timer per bank
holds READ and WRITE for tRCD after ACTIVE. The figures and cycle counts are in the clock
and reset plan, section "Command timing".

A copy of the SDRAM unit bench, not committed, set the model to tRCD = tRP = 18 ns and
tRRD = 12 ns and added a library stream of 16,384 words, 2,048 reads of lines picked at
random from 256 written ones, 512 reads that each change the row of bank 0, and eight
SDRAM resets at random moments.

| Model violations | a38c51e | after |
|---|---|---|
| ACTIVE within tRP of PRECHARGE | 2,840 | 0 |
| REFRESH within tRP of PRECHARGE | 639 | 0 |
| READ within tRCD of ACTIVE | 7 | 0 |
| WRITE within tRCD of ACTIVE | 7 | 0 |

| Stream | a38c51e | after | change |
|---|---|---|---|
| 1,024 consecutive lines (19 refreshes) | 492.5 MB/s | 491.5 MB/s | -0.2% |
| random lines | 455.3 MB/s | 447.2 MB/s | -1.8% |
| a new row of one bank on every line | 169.6 ns per line | 177.7 ns per line | +1 cycle |
| library words at the pins | 16.51 ns | 16.53 ns | +0.1% |

A copy of the top-level testbench with the same model settings passed all 73 scenarios of
the CI set on the new tree, and each of them fails on any model violation. That copy was
not run on a38c51e.

Consecutive lines fall in different banks, and the next bank is opened during the current
burst, so tRCD and tRP stay hidden there and cost only at a refresh, whose PRECHARGE ALL
and reopening take one cycle more each. A line in the bank of the line before it waits one
cycle more for tRP. Library writes change bank every 16 words and lose 0.1%. The miss path
budget of the specification is 165 lines per tile (5.47 M lines/s). The slowest stream above
gives 5.63 M lines/s, 169 lines in a tile period, and random lines give 7.0 M lines/s. The
long set was not run here.

## Link up after a core reset

The synchronized alignment of the receive side keeps its value from before a receive
reset until the receive clock runs in reset again, and a core reset holds the receive
domain. rip_top now masks it with the receive reset acknowledge. In the CI scenario
core_reset_mid_stripe, the first register reads after the reset gave:

| | a38c51e | after |
|---|---|---|
| STATUS | 0x000014d8 (SUP_STEP 1) | 0x000004d8 (SUP_STEP 0) |
| INT_STATUS | 0x00000149 (LINK_UP, LOG_EVENT) | 0x00000101 |

## Counters

The cache and the SDRAM controller now take counters_clear. The refresh toggles keep
their level through an SDRAM domain reset, so the core side no longer counts the reset as
a refresh: over the eight random resets of the bench copy, refresh_count advanced 119
against 116 periodic refreshes at the pins before, and 116 against 116 after. A clear pulse
in that copy left refresh_count and refresh_forced_count at 0.

The engines put the block rows of each line request on lreq_rows, and the skids carry
them to the cache. In cache_lib_then_place, 1,195 line reads counted 76,480 bytes before
and 74,304 after. The engine unit bench now compares the rows of every line request with
the visible block rows of each stamp. It fails on a copy of the engine that takes the
untransposed mask for the transposed orientations (142,816 against 146,688 bytes in the
mixed tiles), and the cache counters check fails on a copy without the clear.

## CI sets

| Set | a38c51e | after |
|---|---|---|
| make unit, render and output | 296 passed | 303 passed (7 new row checks) |
| make unit, link, control and memory | 101 passed | 101 passed |
| make sim, top level | 73 passed | 73 passed |

## Out of context

`flow/ooc.sh` on both trees, seeds side by side.

| Unit, clock (aim) | Seed | a38c51e (MHz) | after (MHz) |
|---|---|---|---|
| rip_sdram_ctrl, sdram_clk (166) | 1 | 191.79 | 170.18 |
| | 2 | 178.28 | 171.38 |
| | 3 | 179.89 | 171.61 |
| rip_sdram_ctrl, core_clk (100) | 1 | 177.21 | 187.51 |
| | 2 | 161.76 | 192.90 |
| | 3 | 194.48 | 185.63 |
| rip_cache, clk (100) | 1 | 108.01 | 106.50 |
| | 2 | 103.76 | 104.17 |
| | 3 | 107.37 | 102.29 |
| rip_engine, clk (100) | 1 | 106.39 | 111.91 |

The cache figures of seeds 1 and 2 before are those recorded for 330e2b7, whose cache files
a38c51e keeps unchanged. Seed 3 was run again on a38c51e and gave the same 107.37 MHz. The controller grew from 600 to 632 LUT4
and from 936 to 957 flip-flops. Its worst paths after the change are in the response FIFO
and the `response_room` carry chain, which did not change:

```
seed 1  170.18 MHz  response_fifo.wr_level -> response_room carry chain -> response_room (DI)
seed 2  171.38 MHz  response_fifo.rd_seen -> wr_pointer_gray carry -> wr_full (DI)
cache seed 3  102.29 MHz  tags.memory DOB8 -> s2 compare -> s3_hit (DI), 5.88 ns logic, 3.90 ns routing
```

`make lint` passes, and the four-state run (`make fourstate`) passes to 541.28 us with no
unknown control output after reset.

## Not run

The long set (rate runs), full-size place and route, synthesis and packing of the whole
image, the netlist smoke test, coverage and the planted-bug run were not run.
