# Stream error gather, input link buffer read and transmit reset crossing rows

The release run of 65c7177 (`runs/release-1.3.md`) failed on three counts: the committed
seed 2 missed core_clk on the walkers' error gather into `stream_error_cause` (13.55 ns,
10.18 ns routing), seeds 3 and 4 missed it on the input link's buffer read (14.72 and
15.33 ns), and the crossing check failed on every seed on four endpoints of the transmit
reset synchronizers. All three are changed here (commits d25d6cb, 322c382 and 8b64e39);
the release run of the result is recorded in `runs/release-1.3.md`.

## Transmit reset crossing rows

The routed netlist names the three flip-flops of the transmit reset request
`clocks.tx_request_sync_TRELLIS_FF_Q`, `clocks.tx_request_sync_TRELLIS_FF_Q_1` and
`clocks.tx_rst_TRELLIS_FF_Q` (the last stage drives `tx_rst`), and those of the held path
`clocks.tx_sync_TRELLIS_FF_Q`, `clocks.tx_sync_TRELLIS_FF_Q_1` and
`clocks.tx_serial_rst_TRELLIS_FF_Q`. The names were read from the synthesized netlist of
this tree (`build/synth/rip_top.json`); nextpnr keeps them. The old row
`^clocks\.tx_(rst|sync)` matched `tx_rst` and `tx_sync` but neither `tx_request_sync` nor
`tx_serial_rst`. `constraints/crossings.tsv` now has one core_clk to tx_sclk row for each
synchronizer, each anchored at both ends so that it matches exactly its three cells, with
the clock plan's 12.5 ns bound. A regular expression check of the two patterns against
the nine `clocks.tx_*` flip-flop names of the netlist matched each cell to its row and
left `tx_rst_core`, `tx_request` and a would-be third `tx_sync` stage unmatched. The
routed check itself runs in the release run.

## Buffer read

`word_ready` was registered as `buffer_read ? commit != read + 1 : commit != read`, and
`room` as `queue_fill_next + buffer_read < 3`. The placer put `word_ready` by the buffer
and `buffer_read` beside the prefetch queue, so the read enable went across the die and
back within one cycle (65c7177 seed 3: `word_ready` at (14,67), `buffer_read` at (94,67)).

Now `has_one <= commit != read` and `has_two <= commit != read + 1` are registered from
the pointers alone, `word_ready = in_flight ? has_two : has_one`, and
`room = queue_fill + in_flight < 3`. Every input of `buffer_read` is a register, and no
register takes `buffer_read` back to itself through the other side: `read_pointer` and
`in_flight` take it one way, `queue_fill` takes `in_flight`.

`make formal` runs `formal/rx_seq_equiv.sby`, which compares the unit with its version at
65c7177 (taken with `git show` and renamed). Both get the same free inputs; the
committed pointer starts at 0, moves forward only and never leads the old read pointer by
more than 2,048 words without a wrap. Every output is compared from the second cycle, and
the invariant is that every register the two share is equal and the new combinational
`word_ready` and `room` equal the old registers.

| Run | Mode | Result |
|---|---|---|
| Unit against 65c7177 | k-induction, depth 8 | pass |
| First environment: committed pointer allowed to jump 2,048 words in one step | k-induction, depth 8 | FAIL in the base case at step 3: the pointer wrapped onto the read pointer, which the buffer cannot do; the assumption was then written as the wrap-free count above |
| Planted: `has_two` also tests `commit != read` | k-induction, depth 8 | pass: the extra test is implied, since a read in flight means the pointer was ahead; the RTL leaves it out |
| Planted: `room` bound 4 instead of 3 | k-induction, depth 8 | FAIL |
| Planted: `in_flight` picks `has_one` and `has_two` the wrong way round | k-induction, depth 8 | FAIL |

The unit bench planted edits `rx_seq_stale` (`has_two` loses its `+ 1`) and
`rx_seq_room` (`room` bound 2) were moved onto the new names, and both are caught
(`rx_seq.trailing_full_rate` fails on both, `random_commit_and_stall` on the first);
`rx_commit` and `rx_expected` are still caught by the `rx_link` tests.

Out of context (`flow/ooc.sh`, default seed) `rip_rx_link` reaches core_clk 109.42 MHz
and rx_sclk 118.40 MHz against its 107 MHz aim, 1,537 LUT4 and 739 flip-flops. Its worst
core_clk path is still the sequence distance check, as in `runs/abort-and-buffer-read.md`.
The buffer read never was the worst path out of context, because the unit alone places
the queue beside the buffer.

## Stream error gather

The lowest cause among the dispatcher and the four walkers was found by a chain of
compares, each walker's cause taken when strictly lower. Synthesized alone between
registers (`synth_ecp5 -nowidelut`, `ltp -noff`), the chain is 14 LUTs deep (48 LUT4).
`rip_error_gather` forms `at_most[k]`, set when some unit reports a cause of k or lower,
and reads the lowest cause from where that thermometer code turns to one; with no report
`at_most` is all zero and the cause is `ERR_NONE`. Alone it is 6 LUTs deep (112 LUT4).
The result is registered in the same cycle as before, so `stream_error` and
`stream_error_cause` keep their timing.

`formal/error_gather_equiv.sby` proves `rip_error_gather` equal to the chain for every
input (five valid bits, five 4-bit causes). A planted copy whose bit 1 reads
`at_most[4j+2]` instead of `at_most[4j+3]` fails it.

## Checks on this change

| Check | Result |
|---|---|
| `make lint` | passes, identity check passed |
| `make unit` | 303 render and 109 link unit checks passed, none failed |
| `make -C tb/unit_link planted-rx_commit planted-rx_seq_stale planted-rx_seq_room planted-rx_expected` | all four caught |
| `make formal` | merge bank proof and bounded check, stripe control, sequencer and error gather checks pass |
| Synthesis | 65,090 LUT4 equivalents (65,014 at 65c7177), 33,486 flip-flops, 143 EBR (`scripts/unit_utilization.py`) |
