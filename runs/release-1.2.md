# Release 1.2 runs

Release 1.2 has not been named. `make release` was started three times from fresh clones
with an empty `build/` and an empty home directory (`env -i HOME=<empty folder>`), and no
run exited 0. The first two were stopped on a fault of the flow that each would have hit
later, and the third ran every check to its end but had its place and route stopped, so
that the closure rests on a later run. Tools as in release 1.1.

## First run, commit 15e70c9

Started 12:48 UTC. The Murphi group cut `link_replay` off after 300 s of wall-clock time,
while the simulations and the four seeds kept the load average near 26:

```
link_replay: did not finish in 300 s
```

The same run had taken 204 s at a load of 17 to 25. The five-minute limit is a property
of the model, so `murphi/check.sh` now limits the checker's CPU time with `ulimit -t 300`
and keeps a 30-minute wall-clock guard against a hang (commit 40d3eae). The run was
stopped at 13:14.

## Second run, commit 40d3eae

Started 13:15 and stopped a minute later, because the long set held
`diag_window_scan_full` with the bring-up procedure's 65,536-word March, about three hours
of simulation against the long set's 6,000 s time-out. The scan now uses a 1,024-word
March over the whole period (commit 33f6296).

## Third run, commit 33f6296

Started 13:16, image identity `db9baec3`. Every group except place and route ran to its
end, and `make release` exited 2 at 14:14:

```
release: model tests exit 0, ci, rate and gatesim exit 2,
release: models and formal exit 0, fourstate and coverage exit 0,
release: place and route exit 1
```

| Check | Result |
|---|---|
| Model unit tests | 73 of 73 |
| CI set (`make ci`) | Passed: lint and the identity check, 73 model tests, pin check, 296 render and 101 link, control and memory unit checks, 73 of 73 top-level scenarios with nothing listed as failing, synthesis and packing, 8 of 8 planted bugs caught |
| Long set (`make rate`) | 13 of 14. The five rate runs exact at 2.1721 Gpixel/s with the diagnostics multiplexer and the registered output FIFO decode in place, hit rates 99.85% (envelope, with and without tables), 99.90% (arrayed) and 99.98% (flat tile), start latencies 47.5 to 80.5 us. `diag_window_scan_full` failed at offset -24: the pin was measured at the next clock edge, 7,500 ps after the command pins, and the check expected -500 ps. Fixed in the scenario (commit f9ac337). Run alone after that fix it stopped at -21, where the command pins change on the clock edge and the SDRAM model's measurement kept the previous offset's value. With the measurement taken modulo the period it passed over the whole period, widest window -1 to +2 as predicted, in 828.5 s, and `diag_window_scan` and `diag_phase_core_reset` passed again |
| Gate-level smoke test | `one_tile`, `dose_dense` and `diag_modes_clean` pass on the synthesized netlist |
| Murphi models | Every run passed within 300 s of CPU time, `link_replay` in 396 s of wall-clock time. `cache_miss_sets_loss` ran without its library load (16,959 states), from a mistake in the cut of 15e70c9, fixed in 1fe87c4 (60,262 states) |
| Formal | Merge bank proof, bounded check and grant proof pass |
| Four-state run | Passes to 541.28 us, with the library check and data bus diagnostics after the stripe |
| Coverage | 98.8% of design lines (4,071 of 4,121), the diagnostics unit 98.6% |
| Place and route | Stopped at 13:54 before the end of placement, when the trial of `runs/pnr-trial-1.2.md` had shown that this netlist's wirelength kept the router from finishing. The summary reports no seed |

The merge grant rework that caused the wirelength was taken out (commit 64c7671), so the
RTL of this run is not the RTL of the next. The next release run is to be made from a
clean checkout of the commit that carries the README's status, with all four seeds.

## Utilization of the current tree

The tree after the merge rework was taken out (RTL identity `37f5a25f`) was synthesized
with `make synth` and counted with `scripts/unit_utilization.py`; release 1.1 figures are
from `runs/release-1.1.md`. No placement of this tree has finished, so only the
synthesized counts are given.

| Unit | LUT4 eq 1.1 | LUT4 eq now | FF 1.1 | FF now | EBR 1.1 | EBR now |
|---|---|---|---|---|---|---|
| link | 2,255 | 1,888 | 734 | 734 | 4 | 4 |
| dispatcher | 580 | 722 | 610 | 608 | 1 | 1 |
| walkers | 4,441 | 4,449 | 2,418 | 2,418 | 12 | 12 |
| distributor | 747 | 769 | 604 | 604 | 0 | 0 |
| engines | 27,899 | 27,857 | 6,960 | 6,960 | 16 | 16 |
| cache | 2,953 | 2,959 | 1,657 | 1,719 | 50 | 50 |
| SDRAM controller | 995 | 871 | 847 | 856 | 2 | 2 |
| merge | 17,124 | 17,128 | 15,267 | 15,267 | 48 | 48 |
| output | 3,373 | 3,389 | 1,113 | 1,125 | 8 | 8 |
| registers | 2,242 | 2,597 | 1,824 | 1,970 | 2 | 2 |
| diagnostics | - | 1,717 | - | 828 | - | 0 |
| clocks | 54 | 143 | 65 | 86 | 0 | 0 |
| total | 62,677 | 64,510 | 32,164 | 33,240 | 143 | 143 |

## Four seeds of the current tree

`make seeds` was started on the current tree (commit 64c7671, RTL identity `37f5a25f`) at
14:20 UTC in a separate checkout, seeds 1 to 4 on one core each, beside the checks above.
The placer's wirelength at its last reported iteration was 539,753, 527,699, 541,561 and
557,679 for seeds 1 to 4, back in the range of release 1.1 (531,782 to 556,582). The run
was ended at 15:35 UTC, unrouted, because the work had to be submitted. The router's last
lines, iteration, arcs still to route and seconds of routing:

| Seed | Iteration | Arcs left | Routing time |
|---|---|---|---|
| 1 | 573,000 | 47,852 | 2,829 s |
| 2 | 504,000 | 56,105 | 2,703 s |
| 3 | 566,000 | 50,622 | 2,760 s |
| 4 | 495,000 | 83,706 | 2,752 s |

The placer's own estimates after placement were 52.70 to 62.84 MHz for core_clk and 65.15
to 85.26 MHz for sdram_clk. Both are below what the release 1.1 netlist gets in the same
placement (54.84 and 105.74 MHz on seed 2), and they are not a verdict, since that netlist
routed to 75.84 and 143.74 MHz. The sdram_clk figure is lower on every seed, so the next
run should read the SDRAM paths first. The diagnostics unit was placed at the lower right,
away from the SDRAM controller in the trial (`runs/pnr-trial-1.2.md`).

## Fourth run, commit 57baab2

Started 04:01 UTC on 2026-12-22 in a fresh clone with an empty `build/` and an empty home
directory, on the tree with the mends of the defects found at the pins (review rows F1 to
F8), the SDRAM model's burst addressing and row timing checks (F9), and the first closure
fixes of `runs/pnr-routed-a38c51e.md`, image identity `483f388b`. Every
group but place and route passed. Seeds 1 and 3 routed and missed, and seeds 2 and 4 were
stopped at 05:38 after about 4,300 s of routing with 22,302 and 15,580 arcs left, no longer
falling, so `make release` exited 2.

| Check | Result |
|---|---|
| Model unit tests | 73 of 73 |
| CI set (`make ci`) | Passed: lint and the identity check, 73 model tests, pin check, 303 render and 106 link, control and memory unit checks, 86 of 86 top-level scenarios with nothing listed as failing, synthesis and packing, 8 of 8 planted bugs caught |
| Long set (`make rate`) | 14 of 14. The five rate runs exact at 2.1721 Gpixel/s with tRCD and tRP of three cycles, hit rates 99.90% (arrayed, with and without tables), 99.85% (envelope, with and without tables) and 99.98% (flat tile), by reads and by bytes, start latencies 47.5 to 89.3 us. `diag_window_scan_full` passed in 710.1 s |
| Gate-level smoke test | `one_tile`, `dose_dense` and `diag_modes_clean` pass on the synthesized netlist |
| Murphi models | Every run passed, `link_replay` with 17,727,992 states in 279 s, the cache runs in 20 to 174 s |
| Formal | Merge bank proof and bounded check pass |
| Four-state run | Passes to 541.28 us |
| Coverage | 99.0% of design lines (4,122 of 4,165), the event log 94.4% |
| Place and route | Not met, below |

| Seed | Placer wirelength | core_clk (75) | sdram_clk (125) | rx_sclk (80) | tx_sclk (80) | Crossings |
|---|---|---|---|---|---|---|
| 1 | 543,591 | 68.00, fail | 101.03, fail | 95.09 | 100.55 | one endpoint in no row |
| 2 | 552,510 | stopped | | | | |
| 3 | 541,161 | 74.02, fail | 101.10, fail | 109.00 | 99.71 | one endpoint in no row |
| 4 | 562,356 | stopped | | | | |

Routing of seeds 1 and 3 took 4,204 and 3,488 s. No hold violation was reported. The
synthesized netlist has 64,929 LUT4 equivalents, 33,456 flip-flops and 143 DP16KD; the
register unit grew to 3,110 with the split log sources, the diagnostics unit is 1,656.

The sdram_clk misses came from the kept FIFO reset copy, which the placer left beside the
core on both seeds (4.84 ns and 5.00 ns of route to the controller), although synthesis no
longer merged the status stage into it. Its D and preset inputs both come from the clock
unit's registers near the core, so the placer kept it there. The controller now releases
its FIFO resets from a local register preset by that copy (commit 70f7044).

The crossing check failed on both seeds on one endpoint,
`clocks.sdram_hold -> clocks.sdram_status`, the preset of the new status register, which
no row of `constraints/crossings.tsv` named. The SDRAM reset request row now names it.

Seed 1 missed core_clk on the merge grant, now ending in the bank counts three LUT levels
after the grant, with the merge spread over 35 rows (14.70 ns, 11.54 ns of it routing).
The next count is now selected by the grant from two precomputed counts (commit 1b17712).
Seed 3 missed on the diagnostics unit's bounds test of the beat index, which comes from the
response FIFO memory at the lower left (5.05 ns clock to output, 4.53 ns of route) into six
LUT levels at the lower right (13.51 ns). The test is now formed for all eight beats
beforehand (commit d54fd15).

```
57baab2 seed 1, core_clk 68.00 MHz
merge.rotate (96,4) -> grant chain -> merge.grant[3] (75,37) 13.21 ns -> bank_count (DI) 14.70 ns
57baab2 seed 3, core_clk 74.02 MHz
sdram.response_fifo.memory DOB10 5.05 ns -> ctrl_rsp_index (10,82) -> (89,87) 9.58 ns
  -> diag.compare_inside_low (DI) 13.51 ns
57baab2 seed 3, sdram_clk 101.10 MHz
clocks.sdram_fifo_rst (90,90) -> 5.00 ns -> sdram.response_busy (4,79) -> command_fifo.rd_data (CE) 9.89 ns
```

The placement of seed 3 is `img/release-1.2-run4-seed3.png`. The SDRAM controller and the
response FIFO sit at the lower left, the diagnostics unit at the lower right beside the
registers.

## Fifth run, commit 1b17712

Started 05:44 UTC on 2026-12-22 in a fresh clone with an empty `build/` and an empty home
directory (`env -i HOME=<empty folder>`), image identity `0be7ce85`. It carries the fixes
that the fourth run called for: the SDRAM-side FIFO resets released from a register inside
the controller, the status register's crossing in the table, the diagnostics bounds test
formed for all eight beats, and the merge's next bank count selected by the grant.
`make release` exited 0 at 07:43 UTC after 1 h 59 min, and release 1.2 is this commit.

```
seed        core_clk         rx_sclk   sdram_clk_int         tx_sclk  crossings  met  bitstream
   1     76.87/75.0      97.32/80.0     145.05/125.0     97.29/80.0          ok  yes        yes
   2     75.64/75.0      97.40/80.0     136.78/125.0    101.40/80.0          ok  yes        yes
   3     68.88/75.0     106.96/80.0     136.05/125.0     92.18/80.0          ok   no         no
   4     81.16/75.0      87.74/80.0     145.18/125.0     96.47/80.0          ok  yes        yes
release timing: met
release: model tests exit 0, ci, rate and gatesim exit 0,
release: models and formal exit 0, fourstate and coverage exit 0,
release: place and route exit 0
```

| Check | Result |
|---|---|
| Model unit tests | 73 of 73 |
| CI set (`make ci`) | Passed: lint and the identity check, 73 model tests, pin check, 303 render and 106 link, control and memory unit checks, 86 of 86 top-level scenarios with nothing listed as failing, synthesis and packing, 8 of 8 planted bugs caught |
| Long set (`make rate`) | 14 of 14. The five rate runs exact at 2.1721 Gpixel/s, start latencies 47.5 to 89.3 us, hit rates as in the fourth run |
| Gate-level smoke test | `one_tile`, `dose_dense` and `diag_modes_clean` pass on the synthesized netlist |
| Murphi models | Every run passed, `link_replay` in 280 s, the cache runs in 16 to 146 s |
| Formal | Merge bank proof and bounded check pass |
| Four-state run | Passes to 541.28 us |
| Coverage | 99.0% of design lines (4,132 of 4,175) |
| Place and route | Below |

| Seed | Placer wirelength | core_clk (75) | sdram_clk (125) | rx_sclk (80) | tx_sclk (80) | Hold | Crossings | Bitstream |
|---|---|---|---|---|---|---|---|---|
| 1 | 539,273 | 76.87 | 145.05 | 97.32 | 97.29 | none | 205, all within bound | packed, 1,670,736 bytes |
| 2 (committed) | 523,338 | 75.64 | 136.78 | 97.40 | 101.40 | none | 205, all within bound | packed, 1,660,721 bytes |
| 3 | 559,015 | 68.88, fail | 136.05 | 106.96 | 92.18 | none | 205, all within bound | not packed |
| 4 | 550,763 | 81.16 | 145.18 | 87.74 | 96.47 | none | 205, all within bound | packed, 1,669,681 bytes |

Routing took 5,076, 3,946, 3,807 and 5,856 s on seeds 1 to 4. The longest crossing net is
a DELAYF control of the output lanes, 5.13 ns on seed 4 against 12.5 ns.

The FIFO reset fix took sdram_clk from 101 MHz to 136 to 145 MHz: the worst sdram_clk path
of seed 2 now starts at the controller's own `fifo_rst` register (7.31 ns). The worst core
path of the committed seed is the merge grant into the bank count enables, with 0.11 ns of
slack, and seed 1 ends in the diagnostics unit's `ready_lines`:

```
1b17712 seed 2, core_clk 75.64 MHz
merge.has_bank -> grant chain (eleven levels) -> merge.bank_count (CE) 13.22 ns
2.96 ns logic, 10.26 ns routing
1b17712 seed 1, core_clk 76.87 MHz
sdram.core_rst -> ... -> diag.ready_lines (DI) 13.01 ns, 2.33 ns logic, 10.68 ns routing
1b17712 seed 3, core_clk 68.88 MHz
sdram.core_rst (90,85) -> 3.24 ns -> sdram.response_busy_core, init_done (25,85)
  -> 4.78 ns -> diag.response_take (105,67) -> 2.06 ns -> diag.ready_lines (DI) 14.52 ns
2.33 ns logic, 12.19 ns routing
```

Seed 3 missed on the diagnostics unit's response take, which is formed from the SDRAM
controller's core-side ready at the lower left and used by the diagnostics unit at the
right, with the controller's core reset copy placed at the right as well. It was not
changed after this run.

The placement of the committed seed is `img/release-1.2-run5-seed2.png`.
