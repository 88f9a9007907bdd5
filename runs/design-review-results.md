# Design review findings: full results

This record keeps the full result of each finding of the design review and of each fault,
reset and load case at the top level, as the review table carried it up to release 1.1
(commit 04cb344) and the CI runs that followed it. The table in the design review document
now gives a sentence or two per row and points here for the detail. Each result names the
run or commit that made it.

## R1

A stripe never starts: it waited for a whole tile (2,048 words) in a 1,024-word output FIFO, and a one-tile stripe could not start either.

- Fix: Start when the FIFO is full and the second tile is READY, or the first tile is the last. Slack restated from 4,096 ready words (60.3 us).
- Test: Top-level testbench: stripes of one, two and many tiles complete, start latency reported.
- Result: Pass: one_tile, two_tile and three_tile exact; start latency 55.5 to 149.3 us in the long runs (commit 197f034)

## R2

A light stripe at line rate fills the packet buffer in about 60 us, the next packet is lost and a healthy link is torn down.

- Fix: Pause pair to the server in bank 7, asserted below 512 free words and during receive or core reset. Overflow is a fault class with replay.
- Test: Light stripe at line rate completes with pause toggling. A server that ignores pause gives an overflow, a replay and an exact or flagged stripe.
- Result: Pass: pause_honored exact with 17 pause changes and no overflow; pause_ignored gives 3 overflows, a replay and an exact stripe (commit 08e99a4)

## R3

After an abort at tile 10 or a core reset, old pixels merge into the next stripe, or tiles 11 and 12 start as a new stripe.

- Fix: Flush: beam_blank held, input discarded, every frame swept to zero. The next stripe needs the host's resume.
- Test: Abort mid-stripe by underrun, transmit reset, SDRAM reset and core reset, then a second stripe that must be exact.
- Result: Pass: tx_reset, malformed_restart, sdram_reset_with_misses and core_reset_mid_stripe abort in mid-stripe, resume and resend both stripes exact; underrun abort in beyond_envelope (release 1.0 CI set)

## R4

A new library's descriptor for cell 17 overtakes a queued LEAF(17) of the old one, a late old fill lands after invalidation, or a miss reads a block before its write.

- Fix: LIB_BEGIN waits for an idle render path and empty miss path, then invalidates. Fills carry a generation. The first record after LIB_END waits for the write path to drain.
- Test: Back-to-back stripes with a library reload reusing cells and addresses, a placement right after the last library packet, and the cache Murphi model.
- Result: Pass: library_reload (libraries A, B, A on the same cells and blocks, first placement packet right behind the last library packet) and cache_lib_then_place exact (release 1.0 CI set); cache Murphi model with library loads and late fills; dispatcher unit test of the load order

## R5

PUSH(R90, 100, 40), LEAF, TILE_END with no POP shifts every later tile without an error.

- Fix: TILE_END carries stripe and tile numbers, checked by each walker. Nonzero depth, wrong number and unknown type are stream errors.
- Test: Malformed streams (missing POP, extra POP, stack over the limit, unknown type, wrong tile number, coordinate overflow) each give a flagged stripe.
- Result: Pass: walker unit test, 13 malformed kinds; malformed_restart at the top level

## R6

A tile filled by one arrayed subtree needs 4,096 updates on one engine against 2,263 cycles, and two such tiles underrun.

- Fix: The distributor sends each stamp to the least-full engine queue.
- Test: Full-length rate run with a stripe whose tiles are each one arrayed subtree.
- Result: Pass: rate_array, 64 tiles exact at 2.1721 Gpixel/s

## R7

Coverage-two 32-pixel cells need about 2,950 cycles per tile, because updates carry about 16 useful pixels and four random requesters get 68% of bank cycles.

- Fix: Per-engine issue window for at least 85% bank use (7,690 updates per tile). Envelope stated in updates per tile with stalls.
- Test: Rate run at the envelope edge, and a run beyond it that must abort with a flag.
- Result: Pass: rate_envelope exact, beyond_envelope aborts with the underrun cause; merge bank use 86.0% in the unit test

## R8

One EBR moves 36 bits a cycle, so engines staging rows through one EBR get a row every 4 cycles.

- Fix: Wide datapath FIFOs in distributed RAM or in as many EBRs as the width needs.
- Test: Unit throughput tests of each engine and walker at one word or record per cycle, EBR count in the utilization report.
- Result: Pass: walker 3,916 records in 3,916 cycles, engine 1.00 (0.98 for swapped orientations) updates a cycle; 126 EBRs used

## R9

A commit from 0 to 259 changes three Gray bits at once, and the core reads stale words as records.

- Fix: The crossing pointer follows the committed pointer one word per receive cycle.
- Test: Testbench assertion that the core never reads past a committed packet end under drifting clocks, crossing listed with its routed delay.
- Result: Pass: the commit check never fired in the CI set and fires on a planted fault; crossing nets routed within 2.7 ns

## R10

A plain compare drops every packet after the 32-bit wrap.

- Fix: Serial-number arithmetic.
- Test: Stream starting at 2^32 - 8 across the wrap, with a drop and a replay.
- Result: Pass: drop_replay crosses the wrap; input link unit test from 2^32 - 8

## R11

Out-of-sequence packets before a replay climb the ladder or fill the 512-entry log in about 2 ms.

- Fix: Replay-wait state that neither escalates nor logs each packet. A full log stops, counts lost events and writes an overflow entry.
- Test: A drop with the replay delayed by 1 ms, and a log overflow read over SPI.
- Result: Pass: event log unit tests (full log, lost events, overflow entry); replay_log_overflow in the long set (see the table below)

## R12

A receive reset loses the expected number, and packets between the last commit and the next packet go unflagged.

- Fix: Expected number held in the core domain.
- Test: Receive reset between a corrupt packet and its replay.
- Result: Pass: rx_reset_replay exact; input link unit test

## R13

A clipped leaf fetches 64-byte lines it partly uses, so saturation comes above 92.7% (94.5% for 6-row cells).

- Fix: Miss path budgeted in lines (5.47 M lines/s, 165 per tile). Hit rate reported by reads and by bytes.
- Test: Rate run reports lines fetched, bytes read and both hit rates.
- Result: Pass: long runs report lines fetched and both hit rates

## R14

The plan named the 7:1 gearing primitives wrongly.

- Fix: IDDR71B and ODDR71B, placed at PIO A or C.
- Test: First placed and routed run.
- Result: Pass: 66 IOLOGIC cells placed in the first full-size run

## S1

A transmit reset aborts stripe 7 after stripe 8's tile 0 has rendered. The flush erases it and nobody resends it.

- Fix: After an abort, input is discarded until a RESTART packet sent after the resume write. The aborted stripe is reported as the first to resend, and the server resends it and every later stripe.
- Test: Transmit reset while the next stripe renders, then both stripes resent and exact.
- Result: Pass: tx_reset_next_rendered forces the reset while tile 0 of stripe 1 is READY; cause 3, STRIPE_START of stripe 1 dispatched again, both stripes resent and exact (release 1.0 CI set)

## S2

An SDRAM-only reset leaves the read FIFO's pointers at 896 and 0, and 128 stale words turn valid.

- Fix: Both sides of each dual-clock FIFO held in reset until each acknowledges. Outstanding misses cancelled. Stated in the reset table.
- Test: SDRAM reset and transmit reset alone in mid-traffic, each followed by an access in the first cycle after the reset.
- Result: Pass: sdram_reset_with_misses with 8 line reads in flight at the reset, no stale word written to a cache line, the line request offered in the first cycle of the reopened miss path answered after 27 cycles; unit checks sdram.sdram_reset and sdram.first_access_after_reset (release 1.0 CI set)

## S3

A frame is declared ready while updates are still in windows or the crossbar, because the walkers' TILE_END markers were not joined.

- Fix: MARK goes to the engines only after all four walkers reach TILE_END, later commands held. READY only when the frame's outstanding-update count is zero.
- Test: Tiles whose last updates are delayed by bank conflicts, compared pixel by pixel with the model.
- Result: Pass: distributor, front and merge unit tests against the model

## S4

After a core reset the server and the image share no sequence number.

- Fix: EXPECTED_SEQ writable by the host. Pause held after a core reset until the host writes it.
- Test: Core reset in mid-traffic, then EXPECTED_SEQ written and a stripe that must be exact.
- Result: Pass: core_reset_mid_stripe (ID read in the first cycle after the reset, pause held until EXPECTED_SEQ, both stripes exact) and link_core_reset at the top level (release 1.0 CI set); input link unit tests; link Murphi model with a core reset

## S5

A lost replay packet, or a lost last packet, hangs the link with no event.

- Fix: Replay-wait timer that logs and raises a new replay request. An idle server sends a KEEPALIVE, which consumes a sequence number, at least every 100 us.
- Test: Replayed packet dropped, and last packet of a stripe dropped, each recovered. Link Murphi model.
- Result: Pass: replay_lost and last_packet_lost exact through the replay time-out and the KEEPALIVE (release 1.0 CI set); link Murphi model

## S6

The plan both continued and aborted a stripe on a receive-domain reset.

- Fix: A receive reset never flushes and the stripe continues. After other resets, input is discarded only if a stripe was in progress.
- Test: Receive reset alone in mid-stripe, and an SDRAM reset with no stripe in progress.
- Result: Pass: rx_reset_replay exact; sdram_reset_between_stripes with no abort and no discarded input, library loaded again, stripe 1 exact (release 1.0 CI set)

## D1

A DOSE for cell 7 inside an open stripe aborts the stripe, but it has already reached every engine, so cell 7's table is half rewritten while the library stays valid. The resent stripe renders cell 7 with the refused half and no flag. A stray DESC resets the table the same way.

- Fix: The dispatcher drives the table write bus only between LIB_BEGIN and LIB_END with no stripe open and drops every other DESC or DOSE. Any stream error inside a load leaves the library invalid at its LIB_END.
- Test: DOSE and DESC inside a stripe, then the stripe resent. DOSE between a load and a stripe. DOSE ahead of its cell's DESC inside a load, then placements refused with cause 12 and a complete reload.
- Result: Pass: dose_in_stripe and desc_in_stripe abort with error 11 and both other stripes exact with the loaded tables; dose_after_load has no abort and an exact stripe; dose_before_desc refused with error 12, exact after the reload. On planted dispatcher bugs dose_in_stripe and dose_after_load fail when every DOSE is written, desc_in_stripe when every DESC is written, and dose_before_desc when load_failed is never set

## D2

A flat tile of 1,036 leaves of 24 x 4 cells in three tables needs about 7,120 updates, all hits. With tables loaded into two distributed-RAM banks in 15 cycles, a stamp costs at least 10.5 cycles, an engine's 259 stamps take about 2,720 cycles against 2,263, and the stripe aborts after about five tiles.

- Fix: No load per stamp. The stamp's 60-bit table is read once from the engine's own memory, travels with its line requests, and every output bit is a 16-to-1 select by the gray level.
- Test: That tile, and the envelope-edge and arrayed rate runs with a table per cell, exact at 2.1721 Gpixel/s. Engine unit check of alternating cells against one cell.
- Result: Pass: rate_flat_dose, rate_envelope_dose and rate_array_dose exact, 1,024 packets each at 2.1721 Gpixel/s, hit rates 99.98%, 99.85% and 99.90%; the unit check counts 8,566 cycles for 518 stamps of three cells with tables and of one cell, and fails on a 15-cycle load per change of cell; with that load planted, rate_flat_dose underruns at tile 3

## D3

A lock dip of a few nanoseconds blanks the beam only while it lasts, and the stripe goes on with an unexposed gap and is reported good. A transmit PLL that loses lock stops tx_sclk while core_clk runs, and beam_blank stays low.

- Fix: A clock loss flag, set asynchronously by a loss of lock of the system or transmit PLL and cleared only by the resume write with a release synchronized to core_clk, sets the beam_blank output register asynchronously and aborts the stripe with cause 5, kept through the core reset that follows. tx_sclk is watched from the core. The receive PLL stays outside the rule.
- Test: system_pll_stop, system_lock_dip, transmit_pll_stop and transmit_clock_stop at the top level, beam_blank measured at the pin from the lock drop. Four-state run through a lock dip and a reference loss of each PLL.
- Result: Fail on the RTL without the fix (testbench of commit a0fa819 on the RTL of 34b4118), as they must. After a 3 us system reference loss beam_blank rose only when core_clk returned, 3,070.5 ns after the lock drop. After a 5 ns lock dip it rose 11.3 ns later on the next core edge, and the core reset that followed left STRIPE_STATUS at 0. A transmit reference loss gave cause 3 with beam_blank after 90.5 ns, and with LOCK held high beam_blank did not rise within 20 us. The four-state run passes and fails on a planted unknown in the core reset synchronizer that shows only after a lock loss. With the fix merged (commit 6436677), system_pll_stop, system_lock_dip and transmit_pll_stop pass: beam_blank rose 0 ns after the lock drop in simulation, STRIPE_STATUS 0x10530000 (stripe 0, cause 5, resume wait) after the lock returned, stripe 0 cut and flagged, both stripes resent exact, and the four-state run passes. transmit_clock_stop fails: beam_blank rose 235.3 ns after tx_sclk stopped, inside the 266.7 ns watch limit but later than the four link words that the output checker allows after a stop of the lanes, and when tx_sclk returned the link went on with stripe 0 from row 64 without a first packet (judged wrong). The transmit domain is now held in reset while the flag is set, and in the CI run of the merged tree (commit 9267865) the stripe is cut, flagged and resent exact, but beam_blank still rises 221 ns after the stop, so transmit_clock_stop stays a listed failure

## D4

The EBR figure of 142 of 208 did not say that it starts from the 126 EBRs of release 1.0 rather than the 134 estimated.

- Fix: Stated as 142 (68%) on the release 1.0 count.
- Test: Utilization report of the closure run.
- Result: 143 of 208 (68.8%) placed on seed 2 of the release 1.1 run, one above the plan, because the dispatcher keeps its flags of the cells described since LIB_BEGIN in one EBR (``runs/release-1.1.md``)

## D5

Entry 0 of a distributed-RAM lookup is never written. It is unknown in the four-state run and random in Verilator, so pixels outside a shape could merge as nonzero.

- Fix: The select ties T[0] to 0.
- Test: Four-state run with tables loaded. A cell whose table maps every nonzero level to 15.
- Result: Pass in the engine unit bench: with every nonzero level mapped to 15 the tiles match and hold as many nonzero pixels as the model's (132,574), and the check fails with T[0] tied to 1. Pass in the four-state run with the tables of its six cells loaded: tx_data stayed known through the stripe. In the release 1.1 run the four-state run failed because its testbench did not write the resume after the PLL faults; with that write it passes on the same RTL

## D6

A stamp that skipped its load because the bank already held its cell could lose that bank to a later load while its last lines still needed it.

- Fix: Removed with the banks (D2).
- Test: None beyond D2.
- Result: No bank exists to test. The table travelling with each line request is checked by the alternating-cell and flush unit runs

## D7

The distributed-RAM lookup came to 13 to 17% of an engine, and about a third with its faster load.

- Fix: Restated as about 1,300 LUTs per engine, 5,000 for four, about a fifth of the engines as built.
- Test: Per-unit utilization before and after in the run record.
- Result: Release 1.1 netlist: engines 27,899 LUT4 equivalents against 23,147 in release 1.0 (1,188 more per engine, 20.5%), with 512 PFUMX and 384 L6MUX21 per engine besides (``runs/release-1.1.md``)

## SDRAM reset in mid-stripe with misses outstanding

- Scenario: ``sdram_reset_with_misses``
- Result: Pass. Stripe 0 flagged with cause 4 after 16 packets, 8 line reads in flight at the reset, no stale word written to a cache line, the request offered in the first cycle of the reopened miss path answered, library and both stripes resent exact

## SDRAM reset with no stripe in progress

- Scenario: ``sdram_reset_between_stripes``
- Result: Pass. No abort and no discarded input, library loaded again, stripe 1 exact

## Engine request in the first cycle of an SDRAM loss and of its return

- Scenario: ``sdram_loss_first_cycle_misses``, ``sdram_loss_first_cycle_hits``; unit check ``cache.cache_loss_first_cycle``
- Result: Pass (CI set on commit 9747074). At the pins the flush closes the engine port one cycle before mem_ready falls. The only request granted is the one offered in the first cycle of the reset in the core, and the flush drops it. Each of the four timings aborts the stripe on the link with cause 4, and the library and stripes are resent exact. In the unit bench the request offered in the first cycle of the loss is granted in that cycle and answered with its four correct beats in all 40 cases (15 hits, 25 reads after the return). The unit check was seen failing on four planted bugs (port closed in that cycle, lookups dropped at the loss, cancelled misses not issued again, epoch bit ignored), and ``sdram_loss_first_cycle_misses`` with the flush left out of the cache's accepting condition (two engines granted in the first cycle of the loss, during the flush)

## Two SDRAM resets a few cycles apart with misses pending

- Scenario: ``sdram_double_loss``, ``sdram_double_loss_init`` (long set)
- Result: Pass (CI and long sets on commit 9747074). 32 pairs 1 to 100 core cycles apart, one loss seen by the cache up to 54 cycles and two from 56, no word of a cancelled read at the controller's port, every abort with cause 4, stripes resent exact. Seen failing with the read side of the dual-clock FIFO not held by the other side's reset (960 stale words at the port per pair)

## Core reset in mid-stripe

- Scenario: ``core_reset_mid_stripe``
- Result: Pass. ID read in the first cycle after the reset, pause held until EXPECTED_SEQ, both stripes resent exact

## Transmit reset with the next stripe rendered

- Scenario: ``tx_reset_next_rendered``
- Result: Pass. Stripe 0 cut after 93 payload words of a packet and flagged, both stripes resent exact

## Library reload reusing cells and addresses

- Scenario: ``library_reload``, ``cache_lib_then_place``
- Result: Pass. Three stripes exact at 2.1721 Gpixel/s

## Delayed replay with log overflow

- Scenario: ``replay_log_overflow`` (long set)
- Result: Pass in the long set (6.9 ms simulated). Log full at 512 entries, overflow entry 0xFF with 191 lost events, equal to LOST_EVENTS, stripe exact after the replay (figures from a long-set run on commit ffeb618 with the transmit-tile changes applied; the release run passed it again)

## Lost replay packet, lost last packet

- Scenario: ``replay_lost``, ``last_packet_lost``
- Result: Pass. Both exact through the replay time-out and the KEEPALIVE

## Receive clock lost in mid-stripe

- Scenario: ``clock_cut_covered``, ``clock_cut_abort``
- Result: Pass. A 20 us cut leaves both stripes exact. A 500 us cut gives a stripe flagged after 97 packets with beam_blank held, and the next stripe exact

## Recovery ladder

- Scenario: ``recovery_ladder``
- Result: Pass. A stuck lane climbs every step to Link down with the intervals of the timers written, and LINK_RETRY brings the link back. Stripe exact

## Every fault class in the log

- Scenario: ``corrupt_replay``, ``drop_replay``, ``recovery_ladder``, ``clock_cut_covered``, ``overflow_in_sequence_wait``
- Result: Pass. CRC error, sequence gap, lost word alignment, lost clock and overflow each logged with its class

## Hit rate below saturation

- Scenario: ``hit_rate_93``, ``hit_rate_88``, ``hit_rate_80``
- Result: Pass. 92.85% and 87.58% by reads (equal by bytes) exact, 78.35% flagged by an underrun abort at tile 3, never wrong

## Input lanes skewed by a whole word

- Scenario: ``lane_skew_inside``, ``lane_skew_word``
- Result: Pass. Skew just inside the deskew range exact. With one lane a whole word late no packet is accepted (14 framing errors and 11 alignment losses counted) and nothing leaves the image

## LINK_RETRY written while the link trains

- Scenario: ``link_retry_in_training``
- Result: Pass on commit dcb62dc. Link up 304 us after the write, stripe exact. The design takes the write as a PLL reset step with argument 0, which the specification does not state for a link that is not down

## Receive clock lost while a ladder step runs

- Scenario: ``clock_fault_in_step``
- Result: Pass on commit dcb62dc. The retrain step of a lost alignment is left for the PLL reset step 58 cycles after the clock stops, with no receive reset step, then link up and an exact stripe. The step carries class 6 and the lost clock itself is not logged, neither of which the specification states

## Lane training on an eye below 8 taps

- Scenario: ``train_fail_eye``
- Result: Pass on commit dcb62dc. TRAIN_FAIL set by an eye of about 86 ps, clear after a receive reset on a clean eye, stripe exact. The receive reset is logged as fault class 7

## Word budget running out in the confirm state

- Scenario: ``confirm_timeout``
- Result: Pass on commit bca664b. Word alignment regained 179 us into the realign step, after a new delay sweep, with pause held. Link up in the realign step and stripe exact

## Input lanes skewed by whole bits, -8 to +8

- Scenario: ``rx_align`` unit bench, ``skew_`` checks
- Result: Pass on commit ef7eda9. 1,127 trainings, each aligned with exact words, without lock and with a new sweep, or on the wrong byte, as the pin plan states

## Retrain after a lane's skew has moved

- Scenario: ``rx_align`` unit bench, ``retrain_moved``
- Result: Failed on commit ef7eda9: a lane moved up by 4 bits within the deskew range (-3 to +1, -2 to +2) never aligned after ``retrain``, because the lane offsets of the last lock were kept. Fixed by setting the offsets to the middle whenever the delay sweep hands over to word alignment. Passes after the fix

## Protocol model counterexamples

- Scenario: ``link_wrap``, ``replay_lost``, ``last_packet_lost``, ``link_rx_reset``, ``link_pause_repeat``, ``link_core_reset``, ``cache_lib_then_place`` at the top level, the other cache cases in the cache unit bench
- Result: Pass. See ``doc/protocol_models.rst``

## Checker probe, wrong pixel under a good CRC

- Scenario: ``probe_wrong_pixel``
- Result: Judged wrong at tile 0 x 165 y 52, as it must be

## Checker probe, beam_blank low during an abort

- Scenario: ``probe_blank_in_flush``
- Result: Judged wrong for beam_blank low from 456.025 us to 457.025 us, as it must be

## Checker probe, ABORT packet with wrong flags

- Scenario: ``probe_abort_flags``
- Result: Judged wrong for first 0, last 0 where first 0, last 1 is due, as it must be

## Checker probe, missing stripe

- Scenario: ``probe_missing_stripe``
- Result: Judged wrong as missing, as it must be

## Transmit reset cutting a packet in mid-word

- Scenario: ``tx_reset_cut``
- Result: Pass. The second attempt stopped the lanes 4 bits into a payload word, the cut stripe flagged, every stripe resent exact


## F1

A LIB_BEGIN waiting in the dispatcher when an earlier stripe is aborted is carried out after the flush, so the library is lost and every resent stripe is aborted again.

- Fix: The flush of an abort drops the held library record. The server resends everything from the aborted stripe's STRIPE_START on, library loads included.
- Test: `abort_drops_waiting_load` (stream error in stripe 203 with a load queued behind it) and `abort_drops_waiting_load_tx_reset` (transmit reset in stripe 300), and the dispatcher unit check `abort_drops_waiting_load`.
- Result on a38c51e: fail, "LIBRARY_VALID read 0 21.0 us after the abort, with input discarded until RESTART (STATUS 0x000114e0)" and the same at 30.2 us with STATUS 0x000114f0.
- Result after the fix: pass, in the CI set of the merged tree (86 of 86 top-level scenarios, 106 of 106 link, control and memory unit checks).

## F2

A library load completes while the stripe before it is still on the link. When that stripe is aborted, the server resends it and it is rendered from the new library with no flag.

- Fix: LIB_BEGIN also waits until no stripe is in progress, that is until the last packet of every open stripe has left the output link.
- Test: `load_waits_for_link`, libraries A and B on the same cells with inverted bitmaps.
- Result on a38c51e: fail, "stripe 1024 WRONG: pixel mismatch at tile 0 x 112 y 0: got 7, expected 8".
- Result after the fix: pass, in the same CI set.

## F3

An SDRAM reset or a stream error that comes while the last packets of the stripe on the link are whole in the output FIFO names that stripe as aborted (STRIPE_STATUS 0x10430051), although the blanker receives it whole with no ABORT packet, so the server sends it twice.

- Fix: The stripe control decides an abort one core cycle after its cause, with the framer's FIFO writes held in that cycle. A stripe whose last packet is whole in the FIFO is spared and completes, and the abort takes the later stripes in progress, or nothing. An underrun, a transmit reset or a clock loss still aborts the spared stripe, as a second abort.
- Test: `abort_after_last_packet_whole` (SDRAM reset landing 14.0, 9.7, 5.4 and 1.0 us before the end of two-tile stripes) and `abort_after_last_packet_whole_stream` (stream error landing 12, 7 and 2 us before the end).
- Result on a38c51e: fail, "STRIPE_STATUS 0x10430051 names stripe 0x51 as the first to resend, but it reached the blanker whole with no ABORT packet" and the same with 0x12230051.
- Result after the fix: pass, in the same CI set. A spared stripe later cut by a transmit reset was tried once outside the CI set and gave a second abort naming it with cause 3 and both stripes exact after the resend.

## F4

The SDRAM controller spaced PRECHARGE to ACTIVE or REFRESH, and ACTIVE to READ or WRITE, by two cycles (16 ns), below the 18 ns of the -6 part that the clock plan assumes.

- Fix: tRCD and tRP of three cycles in initialization, refresh, reads and writes. The clock plan gives tRCD, tRP, tRAS, tRC, tRRD, tRFC and tWR, and the SDRAM model checks each at the pins.
- Test: every SDRAM unit check and top-level scenario, which fail on any model violation, and the SDRAM unit check `timing_figures`, which drives a second model at each figure and 0.5 ns short of it.
- Result on a38c51e with the new model: 71 of 73 top-level scenarios failed, with 23,190 violations (19,138 "ACTIVE within tRP of PRECHARGE (16.0 ns < 18.0 ns)", 3,699 REFRESH within tRP, 209 READ and 144 WRITE within tRCD), and 33 of 106 link, control and memory unit checks.
- Result after the fix: pass, in the same CI set. The rate runs are judged in the release run (runs/release-1.2.md).

## F5

STRIPE_STATUS named the stripe before the one on the link, the stripe done event carried the number of the stripe before, and a completed stripe kept the cause of an earlier abort.

- Fix: NUMBER is loaded when a stripe starts on the link, CAUSE and ERROR are cleared at the start and at completion, and the done event takes the number of the stripe that ended.
- Test: `stripe_status_number_on_link`, `stripe_done_event_number`, `stripe_status_cause_cleared`.
- Result on a38c51e: fail, "STRIPE_STATUS 0x00010000 while stripe 0x1234 was on the link, expected 0x00011234", "stripe done entries carry 0x00, 0x1234, expected 0x1234 then 0xbeef" and "STRIPE_STATUS 0x02220002 after stripe 2 completed, expected 0x00020002".
- Result after the fix: pass, in the same CI set.

## F6

After a core reset the supervisor reported the link up at once, from an alignment flag that still showed the alignment from before the reset.

- Fix: The alignment flag is masked while the receive domain is held in reset.
- Test: `core_reset_link_trains`.
- Result on a38c51e: fail, "STATUS 0x000010d8 at cycle 0 after the core reset: SUP_STEP 1 with WORD_ALIGNED 0 ... link up logged at cycle 1, while the link was not aligned until after cycle 10932".
- Result after the fix: pass, in the same CI set.

## F7

COUNTER_CLEAR did not reach the cache counters and SDRAM_REFRESH, CACHE_BYTES counted four block rows for every line, and an SDRAM reset could add one to SDRAM_REFRESH.

- Fix: counters_clear reaches the cache and the SDRAM controller, TIME excepted. The engines pass each line request's block-row mask to the cache. The refresh toggles keep their level through an SDRAM domain reset.
- Test: `counter_clear_all`, `cache_bytes_row_mask`, `sdram_refresh_count_resets`, the cache unit check `counters` (now ending with a clear) and the engine unit bench's row count check.
- Result on a38c51e: fail, "CACHE_READS 220 after COUNTER_CLEAR (220 before), expected 0 ... SDRAM_REFRESH 74 after COUNTER_CLEAR (47 before), expected 8 to 12", "the leaf of the 32 x 30 cell at (40, 40) added 512 to CACHE_BYTES, expected 480 ... added 384, expected 352" and "SDRAM_REFRESH 46 after 8 SDRAM resets, 41 periodic REFRESH commands at the pins".
- Result after the fix: pass, in the same CI set, and 303 of 303 render and output unit checks.

## F8

One CONTROL write with RESUME and LINK_RETRY logged only the resume, and the lost LINK_RETRY event was not counted.

- Fix: Each event that a unit can raise in the same cycle has a log source of its own: stripe done and stripe abort, host writes and LINK_RETRY.
- Test: `control_two_events`.
- Result on a38c51e: fail, "the LINK_RETRY event (0x42) is not logged and LOST_EVENTS went from 0 to 0".
- Result after the fix: pass, in the same CI set.

## F9

The SDRAM model applied a column-line fault to every word of a read burst. A part takes only the start column from the pins and counts the low three column bits itself, so with column line 0, 1 or 2 stuck or shorted it returns the burst rotated.

- Fix: The model passes only a READ's start column through the fault and counts the burst after it. The failing-bits rule of the address bus test covers word address bits 3 to 22, and a fault on lines 0 to 2 only fails the test.
- Test: diagnostics unit bench `burst_column0_stuck_0`, `burst_column1_stuck_1`, `burst_column_short`, and the existing address bus checks against the corrected rule, with the bench's reference reading lines as the model does.
- Result on the earlier model: the three new checks failed (1 error against 2, 1 against 2, 2 against 3), as did `column_stuck_1` and `column_short`, whose expected words changed with the model. With the column faults kept out of the model, the six column checks fail with "failed by the address fault 0x2, expected 0x3".
- Result with the new model: 30 of 30 diagnostics unit checks pass.

## F10

A transmit reset that cut a stripe on the link after an odd number of stripe ends since the last transmit reset was counted as that stripe's end. The cut stripe was reported done, a later stripe was named in the abort, or a stripe spared by an SDRAM reset escaped its second abort. The transmit domain reset cleared the gearbox's end and underrun toggles, the framer saw the change as an event in the first cycle in which `tx_in_reset` was seen, and the stripe control, which decides an abort one cycle after its cause, counted the end as the oldest stripe completing.

- Fix: the end and underrun toggles keep their level through the transmit reset (commit 7aa7c07), so every change the core sees happened on the link. At 7aa7c07 the framer also ignored both events while `tx_in_reset` was high; since 29e86f9 it takes them (F11).
- Test: `tx_reset_after_done_one_open`, `tx_reset_after_done_later_open`, `tx_reset_cuts_spared_stripe_after_done`, and for the underrun toggle `tx_reset_after_underrun` and `tx_reset_right_after_underrun`.
- Result on 84a7d4a (the testbench of 2ac5b86 built against the RTL of 84a7d4a, not committed):

| Scenario | Result on 84a7d4a |
|---|---|
| `tx_reset_after_done_one_open` | fail: STRIPE_STATUS 0x00020065, expected 0x10330065; INT_STATUS 0x00000050; DISCARDING clear; stripe entries 0x31/0x0064, 0x31/0x0065, expected 0x31/0x0064, 0x30/0x3001 |
| `tx_reset_after_done_later_open` | fail: STRIPE_STATUS 0x10330003, expected 0x10330002; INT_STATUS 0x00000070; stripe entries 0x30/0x3000, 0x31/0x0001, 0x31/0x0002, 0x30/0x3000 |
| `tx_reset_cuts_spared_stripe_after_done` | fail: STRIPE_STATUS 0x10430068, expected 0x10330067; INT_STATUS 0x00000070; stripe entries 0x31/0x0066, 0x30/0x4001, 0x31/0x0067 |
| `tx_reset_after_underrun` | pass |
| `tx_reset_right_after_underrun` | pass |

  The two underrun scenarios reach the condition on 84a7d4a: a probe in the framer showed the reset's change of the underrun toggle as an underrun event in the first cycle with `tx_in_reset` seen, with the stripe still running. The framer registers that event once more, and by the time the stripe control sees it, the transmit reset cause, taken from the edge of the same reset, has aborted every open stripe, so it adds no abort. In `tx_reset_right_after_underrun` the false end came in the same cycle, and the framer drops an end that meets an underrun event. They stay in the CI set as checks of the underrun toggle, but they are not evidence of the defect.
- Result after the fix: the five scenarios pass on 7aa7c07 with its testbench (91 of 91 top-level scenarios). Results in the release run are in the release record.

## F11

A transmit reset that stopped the lanes in the last payload words or the CRC word of a stripe's last packet reported the stripe done, although the blanker received the packet cut. The gearbox changed its end toggle as the CRC word entered the gearbox, about four tx_sclk cycles before its last bit left the serializers, and the reset stopped the serializers asynchronously.

- Fix: commits 29e86f9 and d941307 (`runs/tx-reset-tail.md`). The request enters the transmit domain on a tx_sclk edge, the gearbox gives the serializers 0 from that edge without resetting them, the end toggle changes as the lane register takes the CRC word's last bit, and the core takes the reset as an abort cause eight cycles late while counting every end.
- Test: `tx_reset_stripe_tail`.
- Result on the RTL of 3882e27 (aab05d0 with the final scenario, not committed): fail, 6 wrong outcomes in 16 attempts, five cut landings from 20 to 6 bits before the end reported done and one landing 3 to 6 bits after the end reported done while the checker saw its last packet cut.
- Result after the fix: pass on the RTL of 29e86f9 (16 attempts, cut landings 46 to 4 bits before the end aborted with cause 3, whole landings at 0, 2, 3, 7 and 17 bits after it done). Results in the release run are in the release record.
