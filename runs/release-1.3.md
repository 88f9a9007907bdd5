# Release 1.3 runs

Release 1.3 carries the mend of review finding F10: the transmit side's end and underrun
toggles keep their level through a transmit reset (commit 7aa7c07), with the five
scenarios of `tb/scenarios_txreset.cpp`. Tools as in release 1.2.

## Trial place and route, commit 7aa7c07

`make seeds` in the working tree, started 18:47 UTC on 2026-12-22, image identity
`55213bf8`. Synthesis gave 50,512 LUT4, 33,457 flip-flops and 143 DP16KD, and the placer
67,012 TRELLIS_COMB. Later in the run the machine also carried a release run and the
CI simulations, so the routing times are long.

| Seed | Placer wirelength | core_clk (75) | sdram_clk (125) | rx_sclk (80) | tx_sclk (80) | Hold | Crossings | Routing |
|---|---|---|---|---|---|---|---|---|
| 1 | 548,888 | not routed | | | | | | stopped after 7,270 s with 10,835 arcs overused |
| 2 (committed) | 534,789 | 76.96 | 112.61, fail | 94.79 | 95.06 | none | 205, all within bound | 4,826 s |
| 3 | 558,632 | 72.94, fail | 140.53 | 89.60 | 94.98 | none | 205, all within bound | 6,437 s |
| 4 | 540,723 | 75.63 | 152.67 | 95.74 | 101.39 | none | 205, all within bound | 6,320 s |

The committed seed missed sdram_clk on the SDRAM controller's own FIFO reset stage:

```
7aa7c07 seed 2, sdram_clk 112.61 MHz
sdram.fifo_rst (99,87) -> 3.96 ns -> sdram.response_busy (28,83) -> access_open
  -> command_fifo.rd_ready -> command_fifo.fetch -> command_fifo.rd_pointer_gray (CE) 8.88 ns
1.29 ns logic, 7.59 ns routing
```

That stage was added in release 1.2 so that the busy flags would take a register placed
beside the FIFOs. It had a preset from the clock unit's `sdram_fifo_rst`, and in all four
seeds the placer put it beside that register, at x 70 to 99, while the SDRAM controller's
cells have their centroid at x 21 to 37. The controller's `sdram_rst` copy sits at x 67
to 93 for the same reason, but its paths end in synchronous resets with one LUT. The
stage is now a plain register of `sdram_fifo_rst` without a preset, so it is placed by
its timing (commit ecb30b0). The FIFOs' SDRAM sides then enter reset one edge after the
controller, which is already held by `sdram_rst` in that edge.

Seed 3 missed core_clk in the stripe control's abort decision, which was made a cycle
later in release 1.2, and seed 4 met it on a library-drain path across the die:

```
7aa7c07 seed 3, core_clk 72.94 MHz
stripe_ctrl.open_count -> ... -> stripe_ctrl.abort_cause (CE) 13.71 ns, 2.96 ns logic, 10.75 ns routing
7aa7c07 seed 4, core_clk 75.63 MHz
sdram.writes_sent (27,90) -> dispatch.lib_drained ... (90,86) -> diag.library_cleared (CE) 13.22 ns
3.08 ns logic, 10.14 ns routing
```

Neither core path was changed before the release run. Seed 1 was still routing when
the release run started and was stopped, to leave the machine to it. The placement of
seed 2 is `img/trial-7aa7c07-seed2.png`.

## Stopped release run, commit 3b02bea

Started 20:08 UTC in a fresh clone with an empty `build/` and an empty home directory,
with the same RTL and identity as the trial. It was stopped at 21:01, once the trial
had shown that its committed seed would miss sdram_clk (place and route is repeatable for
one netlist and seed), and its four nextpnr runs were stopped at 20:38 to free the
machine. By then these groups had ended:

| Check | Result |
|---|---|
| Model unit tests | 73 of 73 |
| CI set (`make ci`) | Passed: 303 render and 106 link unit checks, 91 of 91 top-level scenarios with nothing listed as failing, 8 of 8 planted bugs caught |
| Four-state run | Passes to 541.28 us |
| Coverage | 99.0% of design lines (4,135 of 4,176), 91 of 91 scenarios |
| Murphi models and formal proof | Every run passed within the checker's CPU-time limit. rumur reported 472 s and 377 s for the two link runs, as wall-clock time at a load average near 30 |
| Long set and gate-level test | Not finished, stopped with the run |

## Stopped release run, commit ecb30b0

Started 21:02 UTC in a fresh clone, image identity `7ba27a85`. After placement the local
FIFO reset stage, now without a preset, still sat at the far end of its nets in every
seed, and the placer's sdram_clk estimate for seed 2 was lower than in the trial:

| Seed | `sdram.fifo_rst` | SDRAM controller centroid x | Placer estimate, sdram_clk | Placer estimate, core_clk |
|---|---|---|---|---|
| 1 | (65,86) | 31 | 101.80 | 57.06 |
| 2 | (110,77) | 32 | 74.05 | 58.93 |
| 3 | (96,90) | 30 | 82.23 | 50.28 |
| 4 | (85,89) | 33 | 94.94 | 58.45 |

In the trial the estimates routed about 1.35 to 1.4 times faster, so seed 2 would have
ended near 100 MHz against 125 MHz. The stage's input comes from the clock unit at the
right and its six loads sit beside the FIFOs at the left, and a register between a far
source and near loads costs the same wire at either end, so the static placer can leave
it at the far end whatever its timing. The run was stopped at 21:50, early in routing
and in the CI set, and nothing of it is used.

The busy flags of the dual-clock FIFOs no longer take the reset term at all: `wr_busy`
and `rd_busy` are the registered hold flags, whose inputs are the side's own handshake
registers, so they are placed beside the FIFO. Busy now rises one edge after the side's
reset, while the logic on that side is held by the same reset, and falls as before. The
SDRAM sides take `sdram_fifo_rst` directly again (commit 7f091d9).

## Release run, commit 7f091d9

Started 21:51 UTC in a fresh clone with an empty `build/` and an empty home directory
(`env -i HOME=<empty folder>`), image identity `bb34ecbd`. Every group but place and route
had ended by 23:00:

| Check | Result |
|---|---|
| Model unit tests | 73 of 73 |
| CI set (`make ci`) | Passed: lint and the identity check, pin check, 303 render and 106 link unit checks, 91 of 91 top-level scenarios with nothing listed as failing, synthesis and packing, 8 of 8 planted bugs caught |
| Long set (`make rate`) | 14 of 14. The five rate runs exact at 2.1721 Gpixel/s, hit rates 99.85%, 99.90% and 99.98% by reads and by bytes, start latencies 47.5 to 89.3 us; `diag_window_scan_full` in 688.9 s |
| Gate-level smoke test | `one_tile`, `dose_dense` and `diag_modes_clean` pass on the synthesized netlist |
| Murphi models | Every run passed within the checker's CPU-time limit |
| Formal | Merge bank proof and bounded check pass |
| Four-state run | Passes to 541.28 us |
| Coverage | 99.0% of design lines (4,134 of 4,175), 91 of 91 scenarios |
| Synthesis | 64,779 LUT4 equivalents (engines 27,968, merge 17,079, registers 3,089, diagnostics 1,644), 33,456 flip-flops, 143 DP16KD |

After placement the FIFOs' hold flags sat beside them (seed 2: response FIFO write hold
at (22,87), read hold at (29,88)), while the clock unit's `sdram_fifo_rst` and
`sdram_rst` stayed at (104,87). The placer's estimates were:

| Seed | sdram_clk | core_clk | rx_sclk | tx_sclk |
|---|---|---|---|---|
| 1 | 131.77 | 56.99 | 87.91 | 100.39 |
| 2 | 87.33 | 58.90 | 74.90 | 96.94 |
| 3 | 87.29 | 59.16 | 76.88 | 89.54 |
| 4 | 98.25 | 53.30 | 73.28 | 90.92 |

Seeds 1 and 3 had finished by 00:12 UTC. The committed seed 2 and seed 4 were still
routing then, with 10,742 and 11,696 arcs overused after about 5,900 and 5,800 s, and
their results are not known. The run ended with the session.

| Seed | Placer wirelength | core_clk (75) | sdram_clk (125) | rx_sclk (80) | tx_sclk (80) | Hold | Crossings |
|---|---|---|---|---|---|---|---|
| 1 | 537,815 | 78.78 | 140.83 | 102.41 | 99.83 | none | 205, all within bound |
| 2 (committed) | | routing | | | | | |
| 3 | 560,297 | 73.41, fail | 126.49 | 98.96 | 93.27 | none | 205, all within bound |
| 4 | | routing | | | | | |

sdram_clk met on both finished seeds. Seed 3 missed core_clk on the render-idle term,
which gathers an engine's response valid, the distributor and the diagnostics unit's
idle flags across the die into the dispatcher's `quiet` register:

```
7f091d9 seed 3, core_clk 73.41 MHz
engines[0].engine.rsp_valid (30,30) -> distributor_idle (31,21) -> 4.03 ns -> (57,67)
  -> 2.09 ns -> diag.render_idle (90,67) -> (91,80) -> dispatch.quiet (LSR) 13.62 ns
2.48 ns logic, 11.14 ns routing
```

The placement of the committed seed 2, drawn from its placement before routing, is
`img/release-1.3-seed2.png`.

## Release run, commit 85b3011 (tree of 7f091d9), second attempt

`make release` in a fresh clone of 85b3011 (records only since 7f091d9, identity
`bb34ecbd`), started 00:34 UTC on 2026-12-23. Its synthesized netlist is byte-identical to
that of the 7f091d9 run (same MD5), and the placer's figures matched that run iteration
for iteration, so seeds 1 and 3 give the results above. A release run of a second tree
(the registered engine idle, below) was started at 00:50 beside it and stopped at 01:26,
but by then the two runs' simulations had loaded the machine to a load average of 45 on
15 cores, and the CI set failed here: `diag_window_scan` timed out at 480 s (290 s in
the 7f091d9 run; it passed in the coverage run of the same release in 495 s under its
900 s limit). Every other group passed: 73 model tests, 303 and 106 unit checks, 90 of 91
top-level scenarios, 8 of 8 planted bugs, 14 of 14 in the long set, the Murphi models,
the formal proof and coverage (99.0%). So this run does not pass, whatever the seeds give.

Seeds 1 and 3 were stopped at 01:48 as repeats. Seed 4 was stopped at 03:05, since with
seed 1 known to meet every clock it could not change the verdict. The committed seed 2
routed in 7,540 s:

| Seed | Placer wirelength | core_clk (75) | sdram_clk (125) | rx_sclk (80) | tx_sclk (80) | Hold | Crossings |
|---|---|---|---|---|---|---|---|
| 2 (committed) | 542,998 | 75.72 | 123.59, fail | 103.82 | 95.86 | none | 205, all within bound |

```
85b3011 seed 2, sdram_clk 123.59 MHz
clocks.sdram_rst (104,87) -> 4.78 ns -> (15,91) -> sdram.open_row / column_wait / precharge_wait
  LUTs -> sdram.precharge_wait[2] (LSR) 8.09 ns, 1.44 ns logic, 6.65 ns routing
```

The clock unit's one copy of the SDRAM reset for the controller sat beside the clock unit
at (104,87) again, and the bank timers form their synchronous reset from it through three
LUTs. This tree cannot pass `make release` on the committed seed.

## Release run, commit bd078a3 (tree of 7f091d9), third attempt

Started 01:48 UTC in a fresh clone of bd078a3 (documents only since 85b3011, identity
`bb34ecbd`, netlist again byte-identical). Every check but place and route passed: CI set
(91 of 91 top-level, 303 and 106 unit checks, 73 model tests, 8 of 8 planted bugs, pin
check, synthesis and packing; `diag_window_scan` 250.0 s), long set 14 of 14 with the
same rates, hit rates and latencies as the 7f091d9 run, gate-level test 3 of 3, Murphi
models and formal proof, four-state run to 541.28 us, coverage 99.0% (4,134 of 4,175).
Its place and route was stopped at 03:30, once the second attempt had shown that seed 2
misses sdram_clk: the netlist and the seed are the same, so the result is too.

## Registered engine idle, commit 4daf00b

The render-idle miss of seed 3 above started at an engine's response valid and passed
three LUT levels inside the engine before 6 ns of routing. Each engine now drives `idle`
from two registers (`runs/engine-idle-check.md`). A release run of this tree started at
00:50 beside the second attempt above was stopped at 01:26 with no result, to unload the
machine; it is not used.

## Release run, commit 4daf00b

`make release` in a fresh clone of 4daf00b with an empty `build/` and an empty home
directory, started 02:39 UTC, image identity `2b36ee25`. For most of its simulations the
machine also carried the four seeds of the third attempt above.

| Check | Result |
|---|---|
| Model unit tests | 73 of 73 |
| CI set (`make ci`) | Passed: lint and the identity check, pin check, 303 render and 106 link unit checks, 91 of 91 top-level scenarios with nothing listed as failing (`diag_window_scan` 386.6 s against the 480 s limit), synthesis and packing, 8 of 8 planted bugs caught |
| Long set (`make rate`) | 14 of 14. The five rate runs exact at 2.1721 Gpixel/s, hit rates 99.85%, 99.90% and 99.98% by reads and by bytes, start latencies 47.5 to 89.3 us; `diag_window_scan_full` in 1,004.7 s |
| Gate-level smoke test | `one_tile`, `dose_dense` and `diag_modes_clean` pass on the synthesized netlist |
| Murphi models | Every run passed within the checker's CPU-time limit |
| Formal | Merge bank proof and bounded check pass |
| Four-state run | Passes to 541.28 us |
| Coverage | 99.0% of design lines (4,140 of 4,181), 91 of 91 scenarios |
| Synthesis | 64,856 LUT4 equivalents (engines 27,984, merge 17,122, registers 2,692, diagnostics 1,657), 33,464 flip-flops, 143 DP16KD |

The placer's estimates (MHz):

| Seed | sdram_clk | core_clk | rx_sclk | tx_sclk |
|---|---|---|---|---|
| 1 | 115.55 | 62.36 | 72.98 | 94.19 |
| 2 | 121.54 | 55.01 | 80.88 | 83.84 |
| 3 | 99.64 | 56.83 | 68.07 | 92.48 |
| 4 | 92.46 | 54.98 | 84.34 | 84.70 |

Seed 3 routed in 6,636 s:

| Seed | Placer wirelength | core_clk (75) | sdram_clk (125) | rx_sclk (80) | tx_sclk (80) | Hold | Crossings |
|---|---|---|---|---|---|---|---|
| 3 | 554,780 | 70.32, fail | 143.04 | 87.95 | 92.40 | none | 205, all within bound |

```
4daf00b seed 3, core_clk 70.32 MHz
rx_link.seq.read_pointer (49,45) -> 12 LUT levels of the buffer read check (38,47)
  -> 3.26 ns -> (86,59) -> rx_link.read_enable -> 3.30 ns -> rx_link.seq.read_pointer (CE)
14.22 ns, 2.96 ns logic, 11.26 ns routing
```

The render-idle gather is not the worst path on this seed. Seeds 2 and 4 then routed in
7,724 and 8,085 s, and both missed core_clk:

| Seed | Placer wirelength | core_clk (75) | sdram_clk (125) | rx_sclk (80) | tx_sclk (80) | Hold | Crossings |
|---|---|---|---|---|---|---|---|
| 2 (committed) | 537,451 | 74.29, fail | 151.79 | 101.82 | 93.46 | none | 205, all within bound |
| 4 | 550,935 | 69.37, fail | 133.56 | 93.49 | 93.33 | none | 205, all within bound |

```
4daf00b seed 2, core_clk 74.29 MHz
stripe_ctrl.open_count -> pending_reset, framer.stripe_end, last_queued -> stripe_ctrl.abort_now
  -> framer.stripe_begin -> stripe_ctrl.outcome (CE) 13.46 ns, 2.96 ns logic, 10.50 ns routing
4daf00b seed 4, core_clk 69.37 MHz
rx_link.seq.read_pointer (35,45) -> 12 LUT levels of the buffer read check (33,49) -> 3.06 ns
  -> (75,55) -> rx_link.read_enable -> 3.13 ns -> rx_link.seq.read_pointer (CE)
14.41 ns, 3.16 ns logic, 11.25 ns routing
```

sdram_clk met on every finished seed of this tree (133.56 to 151.79 MHz). The committed
seed misses core_clk by 0.13 ns on the stripe control's abort decision, the path that
seed 3 of the 7aa7c07 trial missed on, and seeds 3 and 4 miss it on the input link's
buffer read, whose read enable goes to the dispatcher and back. So `make release` does
not pass on this tree. Seed 1 was still routing at 05:48 UTC, after about 8,140 s with
9,640 arcs overused, and was ended with the session; it could not change the verdict.
Neither path was changed in this round.

The placement of the committed seed 2 of 4daf00b, drawn from its placement before
routing, is `img/release-1.3-4daf00b-seed2.png`.

## Release run, commit 65c7177

The tree adds the mend of review finding F11 (`runs/tx-reset-tail.md`), the cuts of the
two recurring core_clk paths of the run above (`runs/abort-and-buffer-read.md`) and four
copies of the SDRAM controller's reset register. `make release` in a fresh clone of
65c7177 with an empty `build/` and an empty home directory, started 08:38 UTC, image
identity `ed552b87`, alone on the machine.

| Check | Result |
|---|---|
| Model unit tests | 73 of 73 |
| CI set (`make ci`) | Passed: lint and the identity check, pin check, 303 render and 109 link unit checks, 92 of 92 top-level scenarios with nothing listed as failing (`diag_window_scan` 282.2 s against the 480 s limit, `tx_reset_stripe_tail` 134.2 s), synthesis and packing, 8 of 8 planted bugs caught |
| Long set (`make rate`) | 14 of 14. The five rate runs exact at 2.1721 Gpixel/s, hit rates 99.85%, 99.90% and 99.98% by reads and by bytes, start latencies 47.6 to 99.9 us; `diag_window_scan_full` in 797.6 s |
| Gate-level smoke test | `one_tile`, `dose_dense` and `diag_modes_clean` pass on the synthesized netlist |
| Murphi models | Every run passed within the checker's CPU-time limit, the longest cache run 202 s |
| Formal | Merge bank proof and bounded check pass; stripe control equal to its version at 3882e27 by k-induction |
| Four-state run | Passes to 541.28 us |
| Coverage | 99.0% of design lines (4,172 of 4,213) |
| Synthesis | 65,014 LUT4 equivalents (engines 27,956, merge 17,148, registers 2,555, diagnostics 2,119), 33,486 flip-flops, 143 DP16KD |

The start latency of `rate_envelope` rose from 89.3 us in the run of 4daf00b to 99.9 us;
the other four rate runs are within 0.5 us of their earlier figures. The specification
sets no bound on it, and the cause was not looked into. The unit figures of the
synthesis come from `scripts/unit_utilization.py`, whose split between the register
unit and the diagnostics unit moved with this netlist; the total rose by 158.

The placer's estimates (MHz):

| Seed | sdram_clk | core_clk | rx_sclk | tx_sclk |
|---|---|---|---|---|
| 1 | 117.48 | 63.96 | 89.59 | 98.72 |
| 2 | 134.99 | 55.85 | 67.69 | 107.58 |
| 3 | 100.36 | 55.97 | 81.31 | 104.58 |
| 4 | 98.21 | 53.22 | 77.30 | 97.61 |

The placement of the committed seed 2, drawn before routing, is
`img/release-1.3-65c7177-seed2.png`.

All four seeds routed (the run ended 11:24 UTC) and `make release` failed:

| Seed | core_clk (75) | sdram_clk (125) | rx_sclk (80) | tx_sclk (80) | Crossings |
|---|---|---|---|---|---|
| 1 | 76.56 | 152.72 | 97.66 | 96.89 | 4 endpoints in no table row |
| 2 (committed) | 73.80, fail | 155.91 | 87.69 | 100.62 | 4 endpoints in no table row |
| 3 | 67.96, fail | 146.52 | 93.49 | 102.00 | 4 endpoints in no table row |
| 4 | 65.23, fail | 132.75 | 96.76 | 100.06 | 4 endpoints in no table row |

```
65c7177 seed 2, core_clk 73.80 MHz
walkers[0].walker.err_cause (89,74) -> 1.61 ns -> walker error gather (100,71) -> ...
  -> stream_error_cause (DI), 13.55 ns, 3.37 ns logic, 10.18 ns routing
65c7177 seeds 3 and 4, core_clk 67.96 and 65.23 MHz
rx_link.seq.word_ready (14,67) -> 3.70 ns -> rx_link.seq.buffer_read (94,67) -> ...
  -> rx_link.seq.word_ready (DI), 14.72 ns (seed 4 15.33 ns), 11.76 and 12.38 ns routing
```

The abort decision is off the critical path on every seed, and sdram_clk met on all four
with the four reset copies (132.75 to 155.91 MHz). The buffer read cut moved the round
trip rather than removing it: `word_ready` is computed from `buffer_read`, so the flag,
placed by the buffer, still feeds a LUT beside the prefetch queue and comes back. The
committed seed now misses on the walkers' error gather into `stream_error_cause`.

The crossing check failed on every seed, seed 1 too, which met every clock. Its table
has no row for the transmit reset request synchronizer that 29e86f9 added:
`clocks.tx_request -> clocks.tx_request_sync` and `clocks.tx_hold -> clocks.tx_serial_rst`
and `clocks.tx_request_sync` (core_clk to tx_sclk). The check fails as it must on an
unknown crossing. The table needs rows for them (three flip-flops on tx_sclk, bound
12.5 ns), which was not done in this session.

## Release run, commit fc447b6

The tree adds to 65c7177 the crossing rows of the transmit reset synchronizers, the
buffer read taken from `has_one`, `has_two` and `queue_fill`, and the stream error
gather through a thermometer code (`runs/gather-and-word-ready.md`). `make release` in a
fresh clone of fc447b6 with an empty `build/` and an empty home directory, started 01:02
UTC, image identity `3cd4a099`, alone on the machine apart from short reads of its logs.

| Check | Result |
|---|---|
| Model unit tests | 73 of 73 |
| CI set (`make ci`) | Passed: lint and the identity check, pin check, 303 render and 109 link unit checks, 92 of 92 top-level scenarios with nothing listed as failing (`diag_window_scan` 131.6 s against the 480 s limit, `tx_reset_stripe_tail` 65.3 s; the three F10 scenarios, `tx_reset_after_underrun` and `tx_reset_right_after_underrun` pass), synthesis and packing, 8 of 8 planted bugs caught |
| Long set (`make rate`) | 14 of 14. The five rate runs exact at 2.1721 Gpixel/s, hit rates 99.85%, 99.90% and 99.98% by reads and by bytes, start latencies 47.6 to 99.9 us; `diag_window_scan_full` in 449.7 s |
| Gate-level smoke test | `one_tile`, `dose_dense` and `diag_modes_clean` pass on the synthesized netlist |
| Murphi models | Every run passed within the checker's CPU-time limit, `link_replay` with 17,727,992 states in 268 s, the cache runs in 16 to 144 s |
| Formal | Merge bank proof and bounded check pass; stripe control equal to its version at 3882e27, sequencer equal to its version at 65c7177 (k-induction, depth 8), error gather equal to the chain of compares |
| Four-state run | Passes to 541.28 us |
| Coverage | 99.0% of design lines (4,176 of 4,217) |
| Synthesis | 65,090 LUT4 equivalents (engines 28,032, merge 17,117, registers 2,791, diagnostics 2,019), 33,486 flip-flops, 143 DP16KD |

The placer's estimates (MHz), the same in a placement-only trial of the same netlist
before the run:

| Seed | sdram_clk | core_clk | rx_sclk | tx_sclk |
|---|---|---|---|---|
| 1 | 120.09 | 64.61 | 69.68 | 102.98 |
| 2 | 125.38 | 57.19 | 71.06 | 110.31 |
| 3 | 127.65 | 64.93 | 75.75 | 90.38 |
| 4 | 128.17 | 67.07 | 64.84 | 102.12 |

All four seeds routed and met every clock, and `make release` passed (exit 0, ended 04:34 UTC):

| Seed | core_clk (75) | sdram_clk (125) | rx_sclk (80) | tx_sclk (80) | Crossings | Router1 time |
|---|---|---|---|---|---|---|
| 1 | 82.20 | 132.73 | 92.12 | 96.60 | 212 endpoints, all in rows and bounds, longest 3.92 ns | 6,746 s |
| 2 (committed) | 79.79 | 147.12 | 95.66 | 104.62 | 212 endpoints, all in rows and bounds, longest 3.90 ns | 11,381 s |
| 3 | 82.77 | 145.92 | 90.09 | 96.06 | 212 endpoints, all in rows and bounds, longest 4.21 ns | 6,218 s |
| 4 | 86.05 | 149.19 | 89.68 | 103.22 | 212 endpoints, all in rows and bounds, longest 4.32 ns | 4,653 s |

No hold message on any seed, and all four bitstreams were packed. The new rows
matched on every seed: the held path 3 nets and the transmit reset request 4 nets, at
1.07 to 1.48 ns against 12.5 ns. The worst core_clk paths:

```
fc447b6 seed 1, core_clk 82.20 MHz
sdram.writes_sent (44,89) -> dispatch.lib_drained terms (41,90) -> 2.92 ns -> (89,85)
  -> diag.end_now -> diag.run_state (LSR) 12.16 ns, 3.23 ns logic, 8.94 ns routing
fc447b6 seeds 2, 3 and 4, core_clk 79.79, 82.77 and 86.05 MHz
sdram.response_fifo.memory (EBR, 5.05 ns clock to output) -> ctrl_rsp_index (x 28 to 37)
  -> 3.17 to 3.37 ns -> (x 75 to 84) -> diag.ahead (DI) 12.53, 12.08 and 11.62 ns,
  6.29 ns logic
```

Neither the error gather nor the buffer read is among them. The committed seed's
routing took 11,381 s, its last 500 overused wires alone about 1,500 s. Its placement,
drawn before routing, is `img/release-1.3-fc447b6-seed2.png`. The release summary
(`build/pnr/release_summary.txt`):

```
seed        core_clk         rx_sclk   sdram_clk_int         tx_sclk  crossings  met  bitstream
   1     82.20/75.0      92.12/80.0     132.73/125.0     96.60/80.0          ok  yes        yes
   2     79.79/75.0      95.66/80.0     147.12/125.0    104.62/80.0          ok  yes        yes
   3     82.77/75.0      90.09/80.0     145.92/125.0     96.06/80.0          ok  yes        yes
   4     86.05/75.0      89.68/80.0     149.19/125.0    103.22/80.0          ok  yes        yes
release timing: met
```

This run is release 1.3.

## Further seeds of the release netlist, outside the release run

To see how the netlist of fc447b6 fares beyond the four release seeds, `flow/pnr.sh` ran
seeds 5 to 8 on a copy of the release run's synthesized netlist (byte-identical to it),
started 02:04 UTC while the release run was routing. These runs are not part of the
release and change nothing in it.

| Seed | core_clk (75) | sdram_clk (125) | rx_sclk (80) | tx_sclk (80) | Crossings | Router1 time |
|---|---|---|---|---|---|---|
| 5 | not finished: 12,368 overused wires after 8,571 s of routing when these records were written | | | | | |
| 6 | 80.81 | 139.18 | 75.64, fail | 100.07 | all in rows and bounds | 5,840 s |
| 7 | 81.92 | 158.03 | 103.94 | 106.86 | all in rows and bounds | 7,755 s |
| 8 | 77.61 | 137.95 | 94.79 | 97.19 | all in rows and bounds | 5,070 s |

No hold message on seeds 6 to 8.

```
fc447b6 seed 6, rx_sclk 75.64 MHz
rx_link.realign_sync[1] (95,65) -> 7.10 ns -> (12,7) -> rx_link.align.offset (LSR)
  13.22 ns, 2.27 ns logic, 10.95 ns routing
fc447b6 seed 8, core_clk 77.61 MHz
sdram.response_fifo.memory (EBR) -> ctrl_rsp_index (35,82) -> 3.71 ns -> (95,88)
  -> diag.ahead (DI) 12.88 ns, 6.29 ns logic, 6.59 ns routing
```

The realign request synchronizer sits in `rip_rx_link` with its rx_sclk loads, but the
placer put its stages beside the core-domain toggle that feeds them, so the edge-detect
output crossed the die to the aligner's synchronous reset. Registering the edge in the
receive domain beside the aligner, or keeping the synchronizer by its loads, would cut
that route; neither was done, since the release run met every clock. The path from the
SDRAM read FIFO's EBR output (`ctrl_rsp_index`) is the start of the worst core_clk path
on six of the seven finished seeds of this netlist, all but seed 1; on seeds 6 and 7 the
paths were 12.37 and 12.21 ns with the same 6.29 ns of logic.
