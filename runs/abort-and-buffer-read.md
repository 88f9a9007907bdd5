# Stripe control abort decision and input link buffer read

The release run of 4daf00b (`runs/release-1.3.md`) missed core_clk on two paths. The
committed seed 2 missed on the stripe control's abort decision (13.46 ns, 10.50 ns of it
routing), and seeds 3 and 4 on the input link's buffer read (14.22 and 14.41 ns). Both
paths are now cut in RTL. Neither change was placed and routed in the full image here.

## Abort decision

`open_count` (17 bits) was compared with zero in six places on the way to `abort_now`, and
`abort_now` enables `outcome`, `abort_cause` and `last_stripe`. The compares are now two
flip-flops updated with the count, `open_any` (`open_count != 0`) and `open_many`
(`open_count > 1`). The link-stop test of the pending cause is registered beside
`pending_cause`. The port list and the cycle behaviour are unchanged.

`make formal` runs `formal/stripe_ctrl_equiv.sby`, which compares the unit with its
version at 3882e27 (taken with `git show` into the build folder and renamed). Both get the
same free inputs, reset is asserted in the first cycle and free after it, and every output
is compared in every later cycle. The registers without a reset (the stripe number and
start time tables, the reset capture) start alike in both copies, and the two new flags
start in agreement with the count. The invariant for induction is that all shared
registers are equal and the flags agree with the count. The check uses the full unit
(`UNITS` 7, `FLUSH_COPIES` 17, as in `rip_top`).

| Run | Mode | Result | Time |
|---|---|---|---|
| Unit against 3882e27 | k-induction, depth 8 | pass, base case steps 0 to 7, induction closed at its first step | 22 s |
| Planted: `open_many <= open_count > 17'd3` on a pop | k-induction, depth 8 | FAIL, base case at step 5 on the invariant | 8 s |

At depth 4 the planted copy passed the base case and failed induction (UNKNOWN, exit 4),
because three pushes and a pop need six steps. The depth was raised to 8 so that the
fault shows as a counterexample. A first attempt that kept the tables as SMT arrays had
not finished the base case at step 1 after 30 minutes and was ended. The tables are now
mapped to flip-flops (`memory_map`), and the check finishes in under a minute.

## Buffer read

`buffer_read = ready && !seq_wait && commit_pointer != read_pointer && (queue_fill +
in_flight) < 3` put the 12-bit compare and the fill check in front of the read pointer's
enable and the buffer's read enable. In the routed image the read pointer sits with the
buffer EBRs (49,45), while `in_flight` (86,59), `queue_fill` (94,63), `link_ready` (99,61)
and `seq_wait` (95,74) sit with the dispatcher, because the prefetch queue feeds it. The
last two LUTs were placed beside them, so the path crossed the die twice.

```
rx_link.seq.read_pointer (49,45) -> 8 LUTs at (37..39,45..47) -> 3.26 ns -> (86,59)
  LUT (seq_wait, link_ready) -> LUT (queue_fill[1:0], in_flight) -> rx_link.read_enable
  -> 3.30 ns -> rx_link.seq.read_pointer (CE)       14.22 ns, 2.96 ns logic
```

`buffer_read` is now `ready && !seq_wait && word_ready && room`, one LUT of four
registers. `room` is the old fill check for the coming cycle, exactly. `word_ready` is the
compare for the coming cycle made with the committed pointer of the current one, which
can only err toward waiting, because the committed pointer only moves forward. A read can
therefore start one cycle after a word is committed instead of in the same cycle, and a
run of words is still read at one word per cycle. The new unit bench `rx_seq`
(`tb/unit_link/rx_seq_tb.sv`) checks that rate on a committed burst and on a pointer that
moves one word per cycle. Its two planted copies are caught.

## Out-of-context figures

`flow/ooc.sh` on the default seed, before on 3882e27 and after on this change. LUT levels
are counted on the synthesized netlist from any register or input to the named pin.

| Unit (aim) | Figure | Before | After |
|---|---|---|---|
| rip_stripe_ctrl (100 MHz) | Fmax clk | 119.75 MHz | 158.58 MHz |
| | LUT levels to `outcome` enable | 9, from `open_count` | 7, none from `open_count` |
| | Worst path | `open_count` to `open_count` reset, 9 LUTs, 7.99 ns | `open_count` to `kept`, 5 LUTs, 6.31 ns |
| | LUT4 / FF | 187 / 169 | 160 / 172 |
| rip_rx_link (107 MHz) | Fmax core_clk | 111.02 MHz | 113.60 MHz |
| | Fmax rx_sclk | 109.54 MHz | 111.57 MHz |
| | LUT levels to `read_pointer` enable and buffer read enable | 9 | 1 |
| | LUT levels to `word_ready` (local) | | 9 |
| | LUT4 / FF | 1,541 / 737 | 1,526 / 739 |

The worst core_clk path of `rip_rx_link` out of context is the sequence distance check
both before and after. The buffer read never was, because the unit alone places the
queue beside the buffer, so the gain shows in the LUT levels only.

## Checks on this change

| Check | Result |
|---|---|
| `make lint` | passes, identity check passed |
| `make unit` | 303 render and 109 link unit checks passed, none failed (the link count includes the three `rx_seq` checks) |
| `make -C tb/unit_link planted-rx_commit planted-rx_seq_stale planted-rx_seq_room` | all three caught |
| `make sim` (`JOBS=5`) | 91 of 91 scenarios passed, `rx_commit_check.sv` bound into the input link, 9.7 minutes |
| `make formal` | merge bank proof and bounded check pass, stripe control check passes, 44.5 s |

The planted `rx_commit` edit removed the commit compare from the old `buffer_read`. It now
removes `word_ready` from the new one, which is the same fault.

## Not covered

The full image was not placed and routed with these changes, so the seed figures of the
two paths are still to be seen. The `make rate` runs were not repeated.
