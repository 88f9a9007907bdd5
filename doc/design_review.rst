=============
Design review
=============

The architecture plan was reviewed before design work began, by reviewers who
had no part in it and worked from the requirements and the plan alone. They
worked concrete cases through the plan, recomputed its budgets and reported
only faults they could show with a failing case. A second review read the
corrected plan in the same way and added cases S1 to S6, without running
anything. The plan was fixed as stated below, and the specification
carries the fixes.

The plan of the dose tables and of the beam_blank rule was checked in the same
way before that work began, which added cases D1 to D7. Release 1.1 was then
read in full as a hand-off, which added Q1 to Q7, and the plan of the SDRAM
bring-up work was checked as before, which added E1 to E5. The tree after that
work was then driven at its pins with legal inputs, which added F1 to F8, and the
testbench's SDRAM model was compared with the part it stands for, which added F9.
Transmit resets driven at the pins of release 1.2 added F10, and transmit
resets aimed at the end of a stripe's last packet added F11.

Each row names the test or run that covers the finding, with the result of the
latest run that judged it. The full result of each row, with its figures, is
kept in the run record ``runs/design-review-results.md``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by and result
   * - R1
     - A stripe waited for a whole tile in a 1,024-word output FIFO and never started.
     - Serious
     - Start when the FIFO is full and the second tile is READY, or the first tile is the
       last.
     - Pass: one_tile, two_tile and three_tile exact (commit 197f034).
   * - R2
     - A light stripe at line rate overflows the packet buffer and a healthy link is torn
       down.
     - Serious
     - Pause pair to the server, asserted below 512 free words. Overflow is a fault class
       with replay.
     - Pass: pause_honored and pause_ignored (commit 08e99a4).
   * - R3
     - After an abort or a core reset, old pixels merge into the next stripe.
     - Serious
     - Flush with beam_blank held and every frame swept. The next stripe needs the resume
       write.
     - Pass: aborts by underrun, transmit, SDRAM and core reset, then exact stripes
       (release 1.0).
   * - R4
     - A new library's descriptor overtakes a queued leaf, a late fill lands after
       invalidation, or a miss reads a block before its write.
     - Serious
     - LIB_BEGIN waits until no stripe is in progress and the render and miss paths are
       idle (F2). Fills carry a generation. The first record after LIB_END waits for the
       write drain.
     - Pass: library_reload and cache_lib_then_place (release 1.0), cache Murphi model.
   * - R5
     - A missing POP shifts every later tile without an error.
     - Serious
     - TILE_END carries stripe and tile numbers, checked by each walker.
     - Pass: walker unit test (13 malformed kinds), malformed_restart.
   * - R6
     - A tile filled by one arrayed subtree underruns on one engine.
     - Serious
     - Each stamp goes to the least-full engine queue.
     - Pass: rate_array exact at 2.1721 Gpixel/s (release 1.1).
   * - R7
     - Coverage-two 32-pixel cells need about 2,950 cycles per tile.
     - Serious
     - Per-engine issue window for at least 85% bank use, envelope stated in updates per
       tile.
     - Pass: rate_envelope exact, beyond_envelope flagged, bank use 86.0% (release 1.1).
   * - R8
     - One EBR moves 36 bits a cycle, so staging rows through it is four times too slow.
     - Serious
     - Wide datapath FIFOs in distributed RAM or enough EBRs for the width.
     - Pass: walker and engine unit throughput at one record or update a cycle.
   * - R9
     - A Gray commit pointer changes three bits at once and the core reads stale words.
     - Serious
     - The crossing pointer follows the committed pointer one word per cycle.
     - Pass: commit assertion silent in CI and firing on a planted fault.
   * - R10
     - A plain sequence compare drops every packet after the 32-bit wrap.
     - Minor
     - Serial-number arithmetic.
     - Pass: drop_replay across the wrap.
   * - R11
     - Out-of-sequence packets before a replay climb the ladder or fill the log.
     - Minor
     - Replay-wait state. A full log stops and counts lost events.
     - Pass: event log unit tests, replay_log_overflow (long set).
   * - R12
     - A receive reset loses the expected sequence number.
     - Minor
     - Expected number held in the core domain.
     - Pass: rx_reset_replay.
   * - R13
     - Clipped leaves fetch partly used lines, so saturation comes above 92.7%.
     - Minor
     - Miss path budgeted in lines, hit rate by reads and by bytes.
     - Pass: the long runs report both hit rates (release 1.1).
   * - R14
     - The plan named the 7:1 gearing primitives wrongly.
     - Minor
     - IDDR71B and ODDR71B at PIO A or C.
     - Pass: 66 IOLOGIC cells placed (first full-size run).
   * - S1
     - A transmit reset aborts stripe 7 after stripe 8 has rendered a tile, and stripe 8 is
       lost.
     - Serious
     - Input discarded until a RESTART after the resume, and the server resends from the
       aborted stripe.
     - Pass: tx_reset_next_rendered (release 1.0).
   * - S2
     - An SDRAM-only reset leaves 128 stale words valid in the read FIFO.
     - Serious
     - Both sides of each dual-clock FIFO held until each acknowledges, misses cancelled.
     - Pass: sdram_reset_with_misses and the SDRAM unit checks (release 1.0).
   * - S3
     - A frame is declared ready while updates are still in flight.
     - Serious
     - MARK after all four walkers reach TILE_END, READY only at a zero outstanding count.
     - Pass: distributor, front and merge unit tests against the model.
   * - S4
     - After a core reset the server and the image share no sequence number.
     - Serious
     - EXPECTED_SEQ writable by the host, pause held until it is written.
     - Pass: core_reset_mid_stripe and link_core_reset (release 1.0).
   * - S5
     - A lost replay packet or last packet hangs the link with no event.
     - Serious
     - Replay-wait timer, and a KEEPALIVE at least every 100 us.
     - Pass: replay_lost, last_packet_lost, link Murphi model.
   * - S6
     - The plan both continued and aborted a stripe on a receive reset.
     - Minor
     - A receive reset never flushes.
     - Pass: rx_reset_replay and sdram_reset_between_stripes (release 1.0).
   * - D1
     - A DOSE inside an open stripe half rewrites a table while the library stays valid.
     - Serious
     - Table writes only inside a load with no stripe open, and any stream error in a load
       leaves the library invalid.
     - Pass: dose_in_stripe, desc_in_stripe, dose_after_load, dose_before_desc (release
       1.1).
   * - D2
     - Loading a table per stamp makes a flat tile of small cells underrun.
     - Serious
     - The table is read once per stamp, travels with its line requests, and each output
       bit is a 16-to-1 select.
     - Pass: the three dose rate runs exact at 2.1721 Gpixel/s (release 1.1).
   * - D3
     - A short lock dip or a lost transmit lock leaves the beam unblanked and the stripe
       reported good.
     - Serious
     - An asynchronous clock-loss flag presets beam_blank, aborts with cause 5 and is
       cleared only by the resume write.
     - Pass: system_pll_stop, system_lock_dip, transmit_pll_stop and the four-state run.
       transmit_clock_stop failed in release 1.1 and passes with the watch of Q2.
   * - D4
     - The EBR figure did not say that it starts from release 1.0's count.
     - Minor
     - Stated as 142 on the release 1.0 count.
     - 143 of 208 placed in release 1.1, one above the plan.
   * - D5
     - Entry 0 of a lookup is never written and could merge pixels outside a shape.
     - Minor
     - The select ties T[0] to 0.
     - Pass: engine unit bench and the four-state run with tables (release 1.1).
   * - D6
     - A stamp could lose its table bank to a later load.
     - Minor
     - Removed with the banks (D2).
     - No bank exists. Covered by the alternating-cell and flush unit runs.
   * - D7
     - The lookup's size was understated.
     - Minor
     - Restated as about 1,300 LUTs per engine.
     - Engines 27,899 LUT4 against 23,147 in release 1.0 (release 1.1).
   * - Q1
     - The committed seed of release 1.1 met core_clk by 0.14 ns. Seeds 1 and 4 missed on
       the cache's s3 stall and the output FIFO's read-side decode, and the merge grant
       loop was the worst core path.
     - Serious
     - A skid entry behind cache s3 and a registered pointer decode in the output FIFO. A
       grant from counts held by offset from each engine's bank was taken out again,
       because it raised the placed wirelength by a quarter.
     - Cache OOC 103.8 to 108.0 MHz and output FIFO read side 149.0 to 154.9 MHz
       (runs/cache-s3-epoch.md, runs/tx-clock-watch.md). With the grant only selecting
       precomputed counts, seeds 1, 2 and 4 of release 1.2 met core_clk (76.87, 75.64 and
       81.16 MHz), the committed seed by 0.11 ns on the grant loop, and seed 3 missed at
       68.88 MHz (runs/release-1.2.md).
   * - Q2
     - A stopped tx_sclk blanked the beam 221 ns after the stop, against 57.1 ns.
     - Serious
     - tx_sclk toggle sampled by sdram_clk, three equal samples set a registered detector
       that presets the clock loss flag.
     - Pass: transmit_clock_stop, beam_blank 29.4 ns after the stop, and the watch bench
       over drifting ratios (runs/tx-clock-watch.md). Derived bound 53.6 ns with assumed
       figures.
   * - Q3
     - The cache Murphi model ran 2,084 s against the five-minute limit and left out the
       hold register.
     - Minor
     - Seven cut runs, each at the smallest colliding size, with the hold register, the
       skid entry and the two-bit epoch.
     - Every run under 300 s on one core (runs/murphi-cut.md). One planted bug of the skid
       entry is not caught by any run that fits.
   * - Q4
     - A one-bit epoch takes a word from two SDRAM losses back as current, and only the
       controller's flush prevents it.
     - Minor
     - Two-bit epoch in the line tag.
     - Pass: cache_loss_old_epoch, which fails on the one-bit epoch
       (runs/cache-s3-epoch.md).
   * - Q5
     - LINK_RETRY on a link that is not down, the logging of a clock lost in a ladder step
       and the class of the PLL reset step were not specified.
     - Minor
     - Retry ignored and logged with argument 1. A lost clock in a ladder step is logged,
       and the PLL reset step carries class 6.
     - Pass: link_retry_in_training, clock_fault_in_step, clock_fault_to_down, each failing
       on the other outcome (runs/supervisor-outcomes.md).
   * - Q6
     - Coverage left the supervisor's step lines and the 4-bit lane reject unentered, and a
       passing scenario printed a failed checker.
     - Minor
     - Step functions assign their result, a four-bit skew scenario, and a checker report
       that names what was judged.
     - 98.8% of design lines, lines not entered listed with reasons (runs/supervisor-
       outcomes.md).
   * - Q7
     - Release 1.1 was named on a commit whose make release exited 2.
     - Minor
     - A release is named only on a commit whose make release, from a clean checkout with
       an empty build folder and home directory, exited 0.
     - Release 1.2 is named on 1b17712, whose make release exited 0 in its fifth run. The
       four runs before it did not exit 0, each recorded with its fix (runs/release-1.2.md).
   * - E1
     - A cancelled diagnostic gives the read port back with reads in flight, and a late
       diagnostic line is written into the cache as a current fill.
     - Serious
     - A cancel by host stop or clock loss waits until every read has returned and every
       write has drained. An SDRAM or core reset needs no wait.
     - Pass: diag_stop_then_stripe and diag_clock_loss_then_stripe with 8 reads
       outstanding, both failing on a cancel that does not wait (runs/diag-tests.md).
   * - E2
     - A core reset forgets the applied SDRAM clock phase, and applying the offset again
       doubles it.
     - Serious
     - Offset and applied count kept through core and SDRAM resets, read back, and a
       repeated write does nothing.
     - Pass: diag_phase_core_reset at the pins and the phase unit bench, both failing on a
       count cleared by the core reset (runs/diag-tests.md, runs/sdram-phase.md).
   * - E3
     - The diagnostic's reads overtake its own writes, which shows a good board as faulty
       or misses an aliased address.
     - Serious
     - Drain before every read that must see an earlier write, and a March line written
       only after its read.
     - Pass: every board fault found in its mode with refresh forced after each write. A
       copy without the drain reports a false fault (runs/diag-tests.md).
   * - E4
     - A commit hash in the image changes the netlist at every commit.
     - Minor
     - Identity hashed from the files that build the image.
     - Pass: the identity check in make lint. Release 1.1 and its records-only commits give
       one identity (runs/sdram-phase.md).
   * - E5
     - The registered multiplexer adds a cycle and can lose or repeat a request when the
       controller pushes back.
     - Minor
     - A skid stage, the cycle stated, and the register counted in the empty checks.
     - Pass: diag_load_then_place exact, the unit bench's empty check, and the five rate
       runs exact at 2.1721 Gpixel/s in the third release 1.2 run (runs/release-1.2.md).
   * - F1
     - A LIB_BEGIN waiting for the render path when a stream error or a transmit reset
       aborts an earlier stripe is carried out after the flush. The library is lost, and
       every resent stripe is aborted again.
     - Serious
     - The flush of an abort drops a waiting library record with the rest of the input
       after the aborted stripe, and the server resends it.
     - Pass: abort_drops_waiting_load and abort_drops_waiting_load_tx_reset, and the
       dispatcher unit check abort_drops_waiting_load. Each failed on the earlier tree.
   * - F2
     - A library load completes while an earlier stripe is still on the link. When that
       stripe is aborted, it is resent and rendered from the new library with no flag.
     - Serious
     - LIB_BEGIN also waits until no stripe is in progress. The server resends everything
       from the aborted stripe's STRIPE_START on, library loads included.
     - Pass: load_waits_for_link, which failed on the earlier tree with a pixel mismatch
       in stripe 0x400.
   * - F3
     - An SDRAM reset or a stream error that comes while the last packets of the stripe on
       the link are whole in the output FIFO names that stripe as aborted. The blanker
       already has it whole, and the server resends it.
     - Serious
     - The abort is decided a cycle after its cause with the framer's FIFO writes held.
       A stripe whose last packet is queued is spared and completes, and the abort takes
       the later stripes in progress, or nothing.
     - Pass: abort_after_last_packet_whole (SDRAM reset landing 14.0 to 1.0 us before the
       end) and abort_after_last_packet_whole_stream. Both failed on the earlier tree.
   * - F4
     - The SDRAM controller spaced PRECHARGE to ACTIVE or REFRESH, and ACTIVE to READ or
       WRITE, by 16 ns, below the 18 ns of the -6 part that the clock plan assumes.
     - Serious
     - tRCD and tRP of three cycles in every path, and the part's row figures in the
       clock plan and checked by the SDRAM model.
     - Pass: every SDRAM unit check and top-level scenario with the model at tRCD and tRP
       18 ns. Before the change, 71 of 73 scenarios failed on the model's checks.
   * - F5
     - STRIPE_STATUS named the stripe before the one on the link, the stripe done event
       carried the previous stripe's number, and a completed stripe kept the cause of an
       earlier abort.
     - Minor
     - NUMBER is loaded when a stripe starts on the link, CAUSE and ERROR are cleared at
       the start and at completion, and the done event takes the ending stripe's number.
     - Pass: stripe_status_number_on_link, stripe_done_event_number and
       stripe_status_cause_cleared. Each failed on the earlier tree.
   * - F6
     - After a core reset the supervisor reported the link up at once from a stale
       alignment flag, 70 to 145 us before the link had aligned.
     - Minor
     - The alignment flag is masked while the receive domain is held in reset.
     - Pass: core_reset_link_trains, which failed on the earlier tree with link up logged
       at cycle 1.
   * - F7
     - COUNTER_CLEAR did not reach the cache and SDRAM counters, CACHE_BYTES counted four
       rows for every line, and an SDRAM reset could add one to SDRAM_REFRESH.
     - Minor
     - The clear reaches every counter but TIME, the engines pass each request's row mask
       to the cache, and the refresh toggles keep their state through an SDRAM reset.
     - Pass: counter_clear_all, cache_bytes_row_mask and sdram_refresh_count_resets, the
       cache unit counters check and the engine's row count check. Each failed on the
       earlier tree.
   * - F8
     - One CONTROL write with RESUME and LINK_RETRY logged only the resume and counted
       nothing for the lost event.
     - Minor
     - Each event that a unit can raise in the same cycle has a log source of its own.
     - Pass: control_two_events, which failed on the earlier tree.
   * - F9
     - The SDRAM model applied a column-line fault to each word of a read burst, where a
       part takes only the start column from the pins, so the address bus checks of
       column lines 1 and 2 passed where a part would differ.
     - Minor
     - The model counts the burst's low column bits after the faulted start column. The
       failing-bits rule covers word address bits 3 to 22, and lines 0 to 2 only fail the
       test.
     - Pass: the diagnostics unit bench's burst_column0_stuck_0, burst_column1_stuck_1
       and burst_column_short, and the existing address bus checks against the
       corrected rule. The three new checks failed on the earlier model.
   * - F10
     - A transmit reset that cut a stripe after an odd number of stripe ends since the last
       transmit reset was counted as that stripe's end. The cut stripe was reported done, a
       later stripe was named, or a spared stripe escaped its second abort.
     - Serious
     - The transmit side's end and underrun toggles keep their level through its reset, so
       every change the core sees happened on the link.
     - Pass: tx_reset_after_done_one_open, tx_reset_after_done_later_open and
       tx_reset_cuts_spared_stripe_after_done, which each failed on the earlier tree, and
       tx_reset_after_underrun and tx_reset_right_after_underrun for the underrun toggle,
       which passed on it as well (release run of fc447b6, ``runs/release-1.3.md``).
   * - F11
     - A transmit reset that stopped the lanes in the last payload words or the CRC word of
       a stripe's last packet, 3 to 23 bits (5 to 41 ns) before its end, reported the
       stripe done (STRIPE_STATUS 0x0002nnnn, a done entry and INT_STRIPE_DONE). The
       blanker received that packet cut, and the stripe was never resent.
     - Serious
     - A transmit reset request enters the transmit domain on a tx_sclk edge, from which
       the gearbox gives the serializers 0 without resetting them, and the end toggle
       changes in the cycle in which the lane register takes the last bit of the CRC word.
       The core counts every end and takes the reset as an abort cause eight core cycles
       late.
     - Pass: tx_reset_stripe_tail, cut landings aborted and whole landings 2 to 17 bits
       after the end done, in the release run of fc447b6. It failed on the RTL of commit
       3882e27 with 6 of 16 landings reported done with the last packet cut
       (``runs/tx-reset-tail.md``).

Fault, reset and load cases at the top level
============================================

Each case runs on the pins of rip_top, and every stripe is judged by the model's output
checker, which also judges beam_blank and the flags of every ABORT packet. Results are
from the release 1.1 run unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Case
     - Scenario
     - Result
   * - SDRAM reset in mid-stripe with misses outstanding
     - sdram_reset_with_misses
     - Pass. Flagged with cause 4, no stale word in the cache, resent exact.
   * - SDRAM reset with no stripe in progress
     - sdram_reset_between_stripes
     - Pass. No abort, stripe 1 exact.
   * - Engine request in the first cycle of an SDRAM loss and of its return
     - sdram_loss_first_cycle_misses, sdram_loss_first_cycle_hits, unit check
       cache.cache_loss_first_cycle
     - Pass (commit 9747074). Every timing flagged with cause 4 and resent exact.
   * - Two SDRAM resets a few cycles apart with misses pending
     - sdram_double_loss, sdram_double_loss_init (long set)
     - Pass (commit 9747074). No word of a cancelled read reached the port.
   * - Core reset in mid-stripe
     - core_reset_mid_stripe
     - Pass. Both stripes resent exact.
   * - Transmit reset with the next stripe rendered
     - tx_reset_next_rendered
     - Pass. Stripe 0 cut and flagged, both resent exact.
   * - Library reload reusing cells and addresses
     - library_reload, cache_lib_then_place
     - Pass. Three stripes exact.
   * - Delayed replay with log overflow
     - replay_log_overflow (long set)
     - Pass. Overflow entry and LOST_EVENTS agree, stripe exact.
   * - Lost replay packet, lost last packet
     - replay_lost, last_packet_lost
     - Pass.
   * - Receive clock lost in mid-stripe
     - clock_cut_covered, clock_cut_abort
     - Pass. A 20 us cut is covered, a 500 us cut is flagged.
   * - Recovery ladder
     - recovery_ladder
     - Pass. Every step to Link down, LINK_RETRY brings the link back.
   * - Every fault class in the log
     - corrupt_replay, drop_replay, recovery_ladder, clock_cut_covered,
       overflow_in_sequence_wait
     - Pass.
   * - Hit rate below saturation
     - hit_rate_93, hit_rate_88, hit_rate_80
     - Pass. Exact above saturation, flagged below it.
   * - Input lanes skewed by a whole word
     - lane_skew_inside, lane_skew_word
     - Pass. Nothing leaves the image for a word of skew.
   * - LINK_RETRY written while the link is not down
     - link_retry_in_training
     - Pass (runs/supervisor-outcomes.md). Ignored and logged with argument 1.
   * - Receive clock lost while a ladder step runs
     - clock_fault_in_step, clock_fault_to_down
     - Pass (runs/supervisor-outcomes.md). The lost clock is logged and the PLL reset
       step carries class 6.
   * - Lane training on an eye below 8 taps
     - train_fail_eye
     - Pass (commit dcb62dc). TRAIN_FAIL set and cleared by a receive reset.
   * - Word budget running out in the confirm state
     - confirm_timeout
     - Pass (commit bca664b). Alignment regained in the realign step, stripe exact.
   * - Input lanes skewed by whole bits, -8 to +8
     - rx_align unit bench
     - Pass (commit ef7eda9), 1,127 trainings.
   * - Retrain after a lane's skew has moved
     - rx_align unit bench, retrain_moved
     - Failed on commit ef7eda9, fixed by recentring the offsets, passes.
   * - Transmit reset cutting a packet in mid-word
     - tx_reset_cut
     - Pass.
   * - Protocol model counterexamples
     - link and cache cases at the top level and in the cache unit bench
     - Pass. See the protocol models document.
   * - Checker probes
     - probe_wrong_pixel, probe_blank_in_flush, probe_abort_flags, probe_missing_stripe
     - Each judged wrong, as it must be.

Checked and found consistent
============================

The review recomputed the link rates (8.96 and 2.24 Gb/s, 70 M words/s
each), the output payload rate (2.1721 Gpixel/s, still above 2.17 at -50
ppm), the tile period (30.17 us, 2,263 core cycles), the EBR total, the bank
pin counts and true-LVDS pair counts, VCCIO per bank, the three PLL
configurations, edge clocks and CLKDIVF per side, the SDRAM efficiency and
the SPI timing at 6.25 MHz, and found them consistent. The output lane skew
budget was not checked, because no ECP5 data sheet was available, and no
75 MHz loop could be shown to fail from cell delays alone.
