===========================
Rasterizer image interfaces
===========================

This manual lists every port of the image (module ``rip_top``), the interfaces
between its units and the host registers, with what is seen at each. Formats,
constants and rules are those of the specification. Where two requests can
meet on one address or resource, the outcome is given in `Requests that
meet`_.


Top-level ports
===============

Package pins are assigned in ``constraints/rip_top.lpf``. LVDS ports are
single top-level ports (the true pin of the pair), and the complement pin is
used through the I/O type.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 16 8 44

   * - Port
     - Dir
     - Width
     - Standard
     - Bank
     - Seen at the port
   * - ``clk100``
     - in
     - 1
     - LVCMOS33
     - 6
     - 100 MHz board oscillator, on the lower-left PLL input.
   * - ``rst_n``
     - in
     - 1
     - LVCMOS33
     - 0/1
     - Board reset, active low. Asserts the core reset and with it the
       reset of each domain.
   * - ``rx_clk``
     - in
     - 1
     - LVDS, 100 ohm
     - 7
     - Server's forwarded clock, 80 MHz, pattern 1100011 per 7-bit slot.
   * - ``rx_data``
     - in
     - 4
     - LVDS, 100 ohm
     - 7
     - Input link lanes, 560 Mb/s each, stream bit k on lane k mod 4.
   * - ``pause``
     - out
     - 1
     - LVDS
     - 7
     - 1 asks the server to stop sending. Driven from a core-domain
       register, so it is defined while the receive clock is absent. 1 from
       configuration until the host writes EXPECTED_SEQ.
   * - ``tx_data``
     - out
     - 16
     - LVDS
     - 2, 3
     - Output link lanes, 560 Mb/s each, stream bit k on lane k mod 16.
       0 during a transmit reset, IDLE words between stripes.
   * - ``tx_clk``
     - out
     - 2
     - LVDS
     - 2, 3
     - Forwarded clocks, pattern 1100011 per 7-bit slot. Clock 0 goes with
       lanes 0 to 7, clock 1 with lanes 8 to 15. 0 during a transmit reset.
   * - ``beam_blank``
     - out
     - 1
     - LVCMOS25
     - 3
     - 1 blanks the beam. 0 only while a stripe runs on the output link.
       Held at 1 without a clock edge while the clock loss flag is set.
   * - ``sdram_clk``
     - out
     - 1
     - LVCMOS33
     - 6
     - 125 MHz, the phase-shifted copy of the SDRAM domain clock.
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
       ``sdram_we_n``
     - out
     - 1 each
     - LVCMOS33
     - 4/6
     - SDRAM control.
   * - ``sdram_ba``
     - out
     - 2
     - LVCMOS33
     - 4/6
     - SDRAM bank address, word address bits [5:4].
   * - ``sdram_a``
     - out
     - 12
     - LVCMOS33
     - 4/6
     - SDRAM row (word address bits [22:11]) or column.
   * - ``sdram_dqm``
     - out
     - 4
     - LVCMOS33
     - 6
     - SDRAM byte masks.
   * - ``sdram_dq``
     - inout
     - 32
     - LVCMOS33
     - 6
     - SDRAM data.
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - 1 each
     - LVCMOS33
     - 0/1
     - Host SPI, mode 0, SCK up to 6.25 MHz.
   * - ``spi_miso``
     - out
     - 1
     - LVCMOS33
     - 0/1
     - Host SPI read data. 0 outside the read data phase.
   * - ``host_irq``
     - out
     - 1
     - LVCMOS33
     - 0/1
     - 1 while any bit of INT_STATUS and INT_ENABLE is set in both. 0 from
       configuration until the end of core reset.

The SDRAM controller refreshes the part every 780 to 900 cycles of 8 ns
(6.24 to 7.2 us), with CAS latency 3 and bursts of 8.

``rip_top`` has one parameter, ``IMAGE_ID`` (32 bits). The synthesis flow sets
it to the hash of the files that build the image, and the IMAGE_ID register
returns it. Simulation builds leave it at its default of 0.


Unit interfaces
===============

Handshake rules
---------------

Each interface below runs on ``core_clk`` and uses valid and ready. A
transfer happens on a rising edge at which both are 1. The following rules
apply to all of them unless an interface states otherwise.

- valid does not depend on ready in the same cycle.
- Once valid is 1, it and the data stay unchanged until the transfer. A
  source may drop valid without a transfer only while its unit flushes or is
  in reset.
- ready may be 1 while valid is 0 and may change in any cycle.
- While the logic behind a port is in reset, its ready (or its valid, for an
  output) is 0. Either may rise in the first cycle after the reset ends.
- Multi-beat transfers (packets, tiles) are not interleaved on one
  interface.

Input link to dispatcher
------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Signal
     - Dir
     - Meaning
   * - ``pkt_valid``, ``pkt_ready``
     - out, in
     - Handshake
   * - ``pkt_data[31:0]``
     - out
     - Payload word. START, SEQ and CRC words are not passed.
   * - ``pkt_sop``, ``pkt_eop``
     - out
     - First and last beat of a packet
   * - ``pkt_type[3:0]``
     - out
     - Packet type, valid on each beat
   * - ``pkt_empty``
     - out
     - A zero-length packet, sent as one beat with ``pkt_sop``, ``pkt_eop``
       and ``pkt_empty`` all 1. ``pkt_data`` is then meaningless.

Only good, in-sequence packets appear, in sequence order, each whole. A
packet's payload appears only after its CRC has been checked.

Dispatcher to walkers
---------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Signal
     - Dir
     - Meaning
   * - ``rec_valid[3:0]``, ``rec_ready[3:0]``
     - out, in
     - One handshake per walker
   * - ``rec_data[63:0]``
     - out
     - Record, shared by all four walkers
   * - ``desc_valid``
     - out
     - Descriptor broadcast. The dispatcher waits on ``desc_ready`` from all
       four walkers.
   * - ``desc_cell[9:0]``, ``desc_w_m1[9:0]``, ``desc_h_m1[9:0]``,
       ``desc_base[15:0]``
     - out
     - Descriptor fields

STRIPE_START and TILE_END are transferred to all four walkers, one walker at
a time or together. All records of a top-level subtree go to one walker in
stream order.

Dispatcher to SDRAM write path
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Signal
     - Dir
     - Meaning
   * - ``lib_wr_valid``, ``lib_wr_ready``
     - out, in
     - Handshake
   * - ``lib_wr_addr[22:0]``
     - out
     - SDRAM word address
   * - ``lib_wr_data[31:0]``
     - out
     - Data word
   * - ``lib_wr_empty``
     - in
     - 1 when all accepted writes have reached the SDRAM, those still in
       the diagnostics unit's skid included

Writes reach the SDRAM in the order they were accepted. The port passes
through the diagnostics unit, whose skid register adds one cycle to every
write. ``lib_wr_ready`` comes from the skid's count and is 0 while a
diagnostic owns the port and while the SDRAM domain is in reset or
initializing.

Diagnostics unit
----------------

The unit (``rip_diag``) sits between the SDRAM controller's two core-side
ports and their clients. Each port passes a multiplexer and a two-entry skid
register in the unit. The clients' side of each port keeps the signals and
rules of `Dispatcher to SDRAM write path`_ and of the cache's miss path, and
the controller's side has the same signals under the prefix ``ctrl_``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Signal
     - Dir
     - Meaning
   * - ``start``, ``stop``
     - in
     - One-cycle pulses from the START and STOP bits of DIAG_CONTROL. A
       write with both set gives ``stop`` alone.
   * - ``mode[1:0]``, ``first[22:0]``, ``last[22:0]``, ``seed[31:0]``
     - in
     - DIAG_CONTROL.MODE, DIAG_FIRST, DIAG_LAST and DIAG_SEED, latched at a
       start
   * - ``running``
     - out
     - 1 from the cycle after a start is taken until the end
   * - ``state[2:0]``, ``run_mode[1:0]``, ``reason[3:0]``,
       ``library_cleared``
     - out
     - DIAG_STATUS fields
   * - ``errors[31:0]``, ``fail_address[22:0]``, ``fail_expected[31:0]``,
       ``fail_read[31:0]``, ``fail_bits[31:0]``, ``crc[31:0]``
     - out
     - Result registers
   * - ``event_valid``, ``event_code[7:0]``, ``event_argument[15:0]``
     - out
     - One event for the log, EV_DIAG_START or EV_DIAG_END
   * - ``done``
     - out
     - One-cycle pulse with EV_DIAG_END, sets INT_DIAG_DONE
   * - ``stripe_open``
     - in
     - A stripe is in progress (stripe control)
   * - ``library_busy``
     - in
     - A library load is open (dispatcher)
   * - ``render_idle``
     - in
     - Walkers, distributor, engines and line request skids idle, the
       dispatcher's record output and descriptor broadcast empty, and no
       flush in progress
   * - ``miss_empty``
     - in
     - No miss register pending (cache)
   * - ``clock_lost``
     - in
     - Clock loss flag
   * - ``sdram_in_reset``, ``mem_ready``
     - in
     - SDRAM domain reset acknowledge and controller ready
   * - ``dispatch_hold``
     - out
     - 1 while a diagnostic runs, the start check included. The dispatcher
       then takes no packet word, passes no new record or descriptor on and
       writes no table. Transfers already offered complete.
   * - ``library_clear``
     - out
     - One-cycle pulse at the start of a destructive mode. Clears the
       library valid state of the dispatcher and walkers, as an SDRAM reset
       does.
   * - ``cache_inval_valid``, ``cache_inval_ready``
     - out, in
     - Cache invalidation request of a destructive mode, held until ready,
       on the same request register as the dispatcher's
   * - ``lib_wr_valid``, ``lib_wr_ready``, ``lib_wr_addr[22:0]``,
       ``lib_wr_data[31:0]``, ``lib_wr_empty``
     - in, out, in, in, out
     - Dispatcher's write port
   * - ``cache_req_valid``, ``cache_req_ready``, ``cache_req_line[18:0]``,
       ``cache_req_tag``
     - in, out, in, in
     - Cache's line request
   * - ``cache_rsp_valid``, ``cache_rsp_ready``, ``cache_rsp_data[63:0]``,
       ``cache_rsp_tag``, ``cache_rsp_index[2:0]``
     - out, in, out, out, out
     - Line response to the cache, 8 beats of two words per line, beat k
       holding words 2k (bits [31:0]) and 2k + 1 of the line
   * - ``ctrl_req_*``, ``ctrl_rsp_*``, ``ctrl_wr_*``, ``ctrl_wr_empty``
     - 
     - The same ports toward the controller

The ready signals seen by the clients are 1 only while the client owns the
port, the skid's spare register is free, the controller is ready
(``mem_ready``) and the SDRAM domain is not in reset. Line responses go to
the owner of the read port, and ``ctrl_rsp_ready`` is the owner's ready. The
unit's ready is 1, except in a library check, where it takes a beat every
other cycle. A diagnostic's line request carries tag 0.

Walker to distributor to engines
--------------------------------

The stamp command carries one of two kinds.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Kind
     - Fields
   * - STAMP
     - ``orient[2:0]``, ``dx[12:0]`` and ``dy[12:0]`` (signed, tile-local,
       the leaf is known to touch the tile), ``w_m1[9:0]``, ``h_m1[9:0]``,
       ``base[15:0]``, ``cell_id[9:0]`` (the LEAF's cell)
   * - MARK
     - ``stripe[15:0]``, ``tile[15:0]``, ``last`` (tile = tile_count - 1)

The distributor sends each STAMP to the engine queue with the fewest entries
(lowest index on a tie). It forwards a MARK to all four engines only after all
four walkers have delivered that tile's MARK, and holds all later commands
back until then.

Dispatcher to engines
---------------------

The dispatcher writes the dose tables of all four engines at once. There is
no handshake, because an engine takes a table write in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Signal
     - Dir
     - Meaning
   * - ``table_write``
     - out
     - One table write in this cycle
   * - ``table_cell[9:0]``
     - out
     - Cell number
   * - ``table_identity``
     - out
     - 1 for a DESC, which sets both halves to the identity
   * - ``table_half``
     - out
     - Half written by a DOSE
   * - ``table_data[31:0]``
     - out
     - Entries of a DOSE, as in the record

``table_write`` is asserted only for a DESC or DOSE taken between LIB_BEGIN
and LIB_END with no stripe open, and never for a record dropped as a stream
error. Writes therefore happen only while the render path is idle, and an
engine never reads a table in the cycle it is written.

An engine reads the cell's table when it takes a STAMP and keeps it with
every line request of that stamp. Each response beat is translated by the
table of its own request, so consecutive stamps of different cells need no
extra cycle.

Engine to cache
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Signal
     - Dir
     - Meaning
   * - ``lreq_valid``, ``lreq_ready``
     - out, in
     - Line request handshake
   * - ``lreq_line[18:0]``
     - out
     - Line address
   * - ``lreq_rows[3:0]``
     - out
     - Block rows the request uses. Bit k is set when block row 4m + k holds a
       pixel of the stamp, and CACHE_BYTES counts 16 bytes per bit set
   * - ``lrsp_valid``
     - in
     - Response beat, no backpressure
   * - ``lrsp_data[127:0]``
     - in
     - One block row per beat

Each request is answered by exactly four beats, block rows 4m to 4m + 3 in
order, and the responses of one engine come in its request order. An engine
has at most four requests outstanding and must have room for their data.

Engine to merge
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Signal
     - Dir
     - Meaning
   * - ``upd_valid``, ``upd_ready``
     - out, in
     - Handshake
   * - ``upd_mark``
     - out
     - 1 for a tile-end marker, 0 for a word update
   * - ``upd_row[7:0]``, ``upd_col[2:0]``
     - out
     - Tile row and word column of the update
   * - ``upd_data[127:0]``
     - out
     - 32 pixels, merged by maximum
   * - ``upd_stripe[15:0]``, ``upd_tile[15:0]``, ``upd_last``
     - out
     - Marker fields, valid when ``upd_mark`` is 1

A marker closes the engine's current tile, and updates after it belong to the
next tile.

Merge to output framer
----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Signal
     - Dir
     - Meaning
   * - ``drain_valid``, ``drain_ready``
     - out, in
     - Handshake
   * - ``drain_data[127:0]``
     - out
     - Tile word, in output order
   * - ``drain_sot``, ``drain_eot``
     - out
     - First and last word of the tile
   * - ``drain_stripe[15:0]``, ``drain_tile[15:0]``, ``drain_last``
     - out
     - Tile identity, ``drain_last`` on the last tile of the stripe
   * - ``ready_frames[1:0]``
     - out
     - Count of frames in READY or DRAIN, counted in output order from the oldest; the
       stripe's second tile is ready when this is 2 or more while its first tile drains

Flush
-----

The stripe control drives ``flush_req`` to the dispatcher, walkers,
distributor, engines, cache request side and merge. Each returns a flushed
flag, which is 1 once its unit holds no work and has dropped everything in
flight. The merge returns it after its 512-cycle sweep. ``flush_req`` stays 1
until all flags are 1.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two engines update one pixel, in one cycle or in consecutive cycles
     - Both take effect. The result is the maximum, and the order is free.
       The bank loop forwards each update in flight to a later one on the
       same address.
   * - Four engines request one bank in one cycle
     - One is granted, the others wait in their windows. Order is free.
   * - Two engines miss on one line
     - One fill is issued. Both engines get all four beats, each in its own
       request order. The order between the engines is free.
   * - A fill lands while the cache is invalidated
     - The fill carries the old library generation and is dropped. The line
       stays invalid.
   * - A line is chosen for replacement
     - A line with a fill pending or a granted hit not yet read is never
       chosen.
   * - Refresh falls due during a read
     - The refresh waits for the open burst to finish. At its deadline it
       has priority over any waiting read or write.
   * - A library write and a miss read of the same block
     - Cannot meet. The first record after LIB_END waits for
       ``lib_wr_empty``, and LIB_BEGIN waits until no stripe is in progress,
       the render path is idle and the miss path is empty.
   * - A descriptor and a LEAF of the old library for the same cell
     - Cannot meet, for the same reason.
   * - A table write and a STAMP of the same cell
     - Cannot meet. Table writes happen only during a library load, which
       waits for an idle render path.
   * - LIB_BEGIN after a stripe's last TILE_END, while that stripe is still
       in progress
     - The LIB_BEGIN waits in the dispatcher until no stripe is in progress,
       that is until the stripe's last packet has left the output link, and
       the load then goes on as usual. If the stripe is aborted first, the
       flush drops the waiting LIB_BEGIN with the rest of the input after
       the aborted stripe, and the server sends it again as part of the
       resend.
   * - DESC and DOSE for the same cell in one load
     - Applied in stream order. A DOSE before the cell's first DESC of the
       load is cause 5 and leaves the library invalid. A DESC after a DOSE
       sets the table back to the identity.
   * - Two DOSE records for the same half of one cell in one load
     - The later replaces the earlier.
   * - Engine request in the first cycle after an SDRAM loss
     - The cache sees the loss one cycle late, because it registers
       ``mem_ready``, so it may still accept a request in that cycle. A hit
       is answered from the cache, and a miss waits as a pending miss that
       is issued again once the SDRAM is ready. Every accepted request is
       answered with its four beats.
   * - A word of a line read issued before one or more SDRAM losses
     - Ignored by the cache when the read was issued one, two or three
       losses earlier, because the epoch in its tag differs. Its miss
       register waits for the read issued after the last loss.
   * - An engine request waits behind a stalled lookup, and the fill of the
       line it merges into completes meanwhile
     - Answered as ready from the filled way, and counted as a hit. The
       freed miss register may be allocated to another line in the same
       wait.
   * - pause asserted while packets are in flight
     - The server may go on sending for its reaction time and finish one
       packet. The 512-word threshold covers both, and words beyond it
       cause an overflow fault and a replay.
   * - The core reads the packet buffer while a packet is committed
     - The core never reads past the last committed packet end. The
       committed pointer crosses one word per receive cycle.
   * - Host write and hardware update of one register field in one cycle
     - The host write wins and the hardware update of that cycle is lost
       (a counter cleared by COUNTER_CLEAR stays 0), except in INT_STATUS,
       where a hardware set wins over a host clear so that no event is
       lost.
   * - EXPECTED_SEQ written while a packet is accepted
     - The written value is kept. The packet was accepted against the old
       value.
   * - Several events raised in one cycle
     - Written to the log one per cycle in source priority (supervisor,
       stripe done, stripe abort, host writes, LINK_RETRY), each with the
       timestamp of its own cycle. A second event from a source still
       holding one is lost and counted.
   * - LOG_POP and an event in one cycle on a full log
     - The pop frees one entry, the overflow entry takes it, and the event
       of that cycle is counted as lost.
   * - Resume write during a flush
     - Held, and applied when the flush ends.
   * - RESTART before the resume write
     - Discarded.
   * - Two abort causes in one cycle
     - One abort. The cause recorded is the first of clock loss, transmit
       reset, SDRAM reset, stream error and underrun. Clock loss comes first
       because a lost transmit PLL also resets the transmit domain a few
       cycles later.
   * - Resume write and a loss of lock in one cycle, or a resume write while
       a PLL is unlocked or tx_sclk is stopped
     - The loss wins. The clock loss flag stays set, and so does the resume
       wait. A resume write after both PLLs have locked again and tx_sclk
       runs clears the flag.
   * - STRIPE_START while the clock loss flag is set
     - The stripe is aborted in the cycle it opens, with cause 5.
   * - START while a stripe is in progress, a library load is open, the
       render path or miss path is busy, the SDRAM is in reset or
       initializing, the clock loss flag is set, or the range is empty
     - Refused with the reason of the first failing condition in the order
       of the specification's start rule (SDRAM 1, clock loss 2, stripe 3,
       library load 4, render path 5, miss path 6, range 7). Nothing runs,
       the library and the cache are untouched, EV_DIAG_START and
       EV_DIAG_END are logged and INT_DIAG_DONE is set. The dispatcher takes
       no record during the check.
   * - START while a diagnostic runs, during its start check or its cancel
       wait included
     - Ignored. Nothing is logged and the running diagnostic goes on.
   * - START and STOP in one write
     - Taken as STOP alone
   * - STOP while no diagnostic runs
     - No effect
   * - STOP during the start check
     - A start that the check refuses ends as refused. Otherwise the run
       ends as cancelled (reason 8) before any request, and the library
       stays valid.
   * - Packets, LIB_BEGIN or STRIPE_START arriving while a diagnostic runs
     - The dispatcher takes no packet word. Packets wait in the packet buffer,
       pause rises at its usual threshold, and the records are taken in
       stream order after the end. After a destructive mode a STRIPE_START
       opens its stripe and its first placement record is cause 12; a
       LIB_BEGIN loads the library as usual.
   * - Host STOP, or the clock loss flag set, in mid-test
     - Cancelled with reason 8 or 10. The unit issues nothing more, discards
       the reads still returning, and ends only when every read it issued
       has returned, its writes have drained and its cache invalidation has
       completed. Only then are the ports given back, the end logged and
       INT_DIAG_DONE set.
   * - SDRAM reset in mid-test, a cancel wait included
     - Cancelled with reason 9 once the controller has reported itself not
       ready, without waiting for reads, and once a cache invalidation the
       unit started has completed. The library is invalid, as after any
       SDRAM reset.
   * - Core reset in mid-test
     - The unit, its registers and the event log are reset. DIAG_STATUS
       reads idle and nothing records the run.
   * - Write to DIAG_CONTROL.MODE, DIAG_FIRST, DIAG_LAST or DIAG_SEED while
       a diagnostic runs
     - Stored. The running diagnostic keeps the values latched at its start.
   * - SDRAM_PHASE written while CONTROL.SDRAM_RESET is 0 or the SDRAM
       domain is not yet in reset
     - Ignored. The offset and the PLL are unchanged, and IGNORED is set
       until the next accepted write.
   * - SDRAM_PHASE written with the offset already applied
     - Accepted, so IGNORED clears. No step is taken and BUSY stays 0.
   * - SDRAM_PHASE written while BUSY is 1
     - Accepted if the SDRAM is held in reset. The stepping continues,
       one step at a time, toward the new offset.
   * - CONTROL.SDRAM_RESET cleared while BUSY is 1
     - The SDRAM domain stays in reset until BUSY falls, so the SDRAM is
       initialized only at the final phase.
   * - START in the first cycle after a reset ends
     - After an SDRAM reset the SDRAM initializes, so the start is refused
       with reason 1 until SDRAM_READY is set. After a core reset the SPI
       port ignores a transaction that began during the reset, so no START
       can arrive in that cycle. A later START is refused with reason 1
       until the SDRAM is initialized, and with reason 5 while the frames
       are still being swept after the reset (about 9 us after it in
       ``diag_resets_mid_test``).
   * - LINK_RETRY while the link is not down (training, up, replay wait or a
       ladder step)
     - Ignored. The write is logged as event 0x42 with argument 1, and the
       supervisor stays in its state.
   * - Receive clock lost during a ladder step
     - Before the PLL reset step, the loss is logged as fault class 6 and
       the supervisor enters the PLL reset step at once with class 6. Link
       down after that step and the step of a later LINK_RETRY carry class 6
       too. During the PLL reset step the loss sets INT_LINK_FAULT and is not
       logged.
   * - Transfer offered in the first cycle after a reset
     - Handled like any other. The port's ready may already be 1.


Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port or interface
     - Held closed while
   * - ``rx_data``, ``rx_clk``
     - Receive domain in reset. Words are ignored and pause is 1.
   * - ``pkt_*``
     - Core in reset. During a receive reset, committed packets still leave
       the buffer.
   * - ``lib_wr_*``, ``lreq_*``
     - SDRAM domain in reset or initializing. Both sides of the SDRAM
       command and read FIFOs are held until each acknowledges, and line
       reads in flight are cancelled. Misses stay pending and are issued
       again. ``lreq_*`` closes one core cycle late, as `Requests that
       meet`_ states. The diagnostics unit's skid registers are emptied and
       take nothing for as long.
   * - Output FIFO, ``tx_data``
     - Transmit domain in reset. Both sides held until each acknowledges.
       The lanes carry 0.
   * - SPI
     - Core in reset. A transaction whose CS_N fell before the reset ended
       is ignored.

Diagnostics and SDRAM phase across resets
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 16 22 22

   * - Event
     - Running diagnostic
     - DIAG registers
     - SDRAM_PHASE offset, applied count and IGNORED
     - CLKOS3 phase
   * - Configuration
     - None
     - 0
     - 0
     - 157.5°, offset 0
   * - Core reset (rst_n low or system PLL unlocked)
     - Reset at once, nothing logged
     - Reset values
     - Kept. A stepping in progress goes on, because its logic has no core
       reset.
     - Kept
   * - SDRAM reset
     - Cancelled, reason 9, without waiting for reads
     - Kept, showing the cancelled run
     - Kept
     - Kept
   * - Clock loss flag set (either PLL unlocked, or tx_sclk stopped)
     - Cancelled, reason 10, after its reads have returned. A start is
       refused while the flag is set.
     - Kept unless a core reset follows
     - Kept
     - Kept
   * - System PLL loss of lock
     - As a core reset, which follows it
     - Reset values
     - Kept
     - Kept. The PLL's reset input is tied low, so a loss of lock does not
       reset it, and the steps applied are taken to remain in effect once it
       locks again. This rests on the PLL keeping its phase settings through
       a loss of lock, which no board has shown.

The offset register and the applied count are cleared only by configuration,
together with the PLL, so after a core reset the count still equals the steps
that CLKOS3 has taken, and a write of the offset already applied takes no
step.


Registers
=========

The SPI protocol is given in the specification.

.. register map start

Registers are 32 bits at byte addresses, and address bits [1:0] are ignored.
Access types are RO (read only), RW (read and write), W1C (write 1 to clear)
and W1P (write 1 for a one-cycle pulse, reads 0). Writes to RO registers and
to unused addresses are ignored, and unused addresses and bits read 0. The
link counters and SDRAM_REFRESH are 32 bits and wrap. The cache counters and
TIME are 48 bits, read as LO (bits [31:0]) then HI (bits [47:32] in [15:0]),
and the read of LO latches both halves. COUNTER_CLEAR clears all counters
except TIME, and LOST_EVENTS.

.. list-table::
   :header-rows: 1
   :widths: 12 24 8 13 43

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x52495031
     - Image identity
   * - 0x0004
     - CONTROL
     - RW, W1P
     - 0x00000000
     - See `CONTROL`_
   * - 0x0008
     - STATUS
     - RO
     - 
     - See `STATUS`_
   * - 0x000C
     - INT_STATUS
     - W1C
     - 0x00000100
     - See `Interrupts`_
   * - 0x0010
     - INT_ENABLE
     - RW
     - 0x00000000
     - [9:0] one enable per INT_STATUS bit
   * - 0x0014
     - EXPECTED_SEQ
     - RW
     - 0x00000000
     - Expected input sequence number. A write sets it, ends the wait
       after a core reset and is logged.
   * - 0x0018
     - LAST_GOOD_SEQ
     - RO
     - 0xFFFFFFFF
     - EXPECTED_SEQ - 1, the last accepted sequence number
   * - 0x0020
     - PKT_GOOD
     - RO
     - 0
     - Packets accepted
   * - 0x0024
     - PKT_CRC
     - RO
     - 0
     - Packets with a CRC error
   * - 0x0028
     - PKT_GAP
     - RO
     - 0
     - Good packets dropped as gaps
   * - 0x002C
     - PKT_DUPLICATE
     - RO
     - 0
     - Good packets dropped as duplicates
   * - 0x0030
     - PKT_OVERFLOW
     - RO
     - 0
     - Packets dropped for a full buffer
   * - 0x0034
     - PKT_FRAMING
     - RO
     - 0
     - Framing errors
   * - 0x0038
     - ALIGN_LOSS
     - RO
     - 0
     - Word alignment losses
   * - 0x0040, 0x0044
     - CACHE_READS_LO, _HI
     - RO
     - 0
     - Line requests from the engines
   * - 0x0048, 0x004C
     - CACHE_HITS_LO, _HI
     - RO
     - 0
     - Line requests served without a fill
   * - 0x0050, 0x0054
     - CACHE_BYTES_LO, _HI
     - RO
     - 0
     - Bytes the engines used, 16 per block row used
   * - 0x0058, 0x005C
     - CACHE_HIT_BYTES_LO, _HI
     - RO
     - 0
     - Bytes used from requests that hit
   * - 0x0060, 0x0064
     - LINES_FETCHED_LO, _HI
     - RO
     - 0
     - Lines read from the SDRAM by the miss path
   * - 0x0068
     - SDRAM_REFRESH
     - RO
     - 0
     - Periodic refresh commands issued. The eight of each initialization
       are not counted.
   * - 0x0070
     - STRIPE_STATUS
     - RO
     - 0x00000000
     - See `STRIPE_STATUS`_
   * - 0x0074
     - STRIPE_TILE
     - RO
     - 0x00000000
     - [15:0] tile of the packet being sent, or after an abort the tile of
       the slot the ABORT packet replaced. It follows each HEADER loaded by the
       transmit side within five core cycles, and after a transmit reset it
       keeps the tile of the cut packet
   * - 0x0080
     - T_GOOD_WAIT
     - RW
     - 300
     - [23:0] wait-for-good step, us
   * - 0x0084
     - T_REALIGN
     - RW
     - 300
     - [23:0] realign step, us
   * - 0x0088
     - T_RETRAIN
     - RW
     - 600
     - [23:0] retrain step, us
   * - 0x008C
     - T_RX_RESET
     - RW
     - 600
     - [23:0] receive reset step, us
   * - 0x0090
     - T_PLL_RESET
     - RW
     - 1000
     - [23:0] PLL reset step, us
   * - 0x0094
     - T_REPLAY
     - RW
     - 2000
     - [23:0] replay-wait time-out and silent-link time, us
   * - 0x0098
     - T_CLOCK_LOST
     - RW
     - 10
     - [23:0] time without a receive-domain toggle before the clock is
       declared lost, us
   * - 0x00A0
     - LOG_STATUS
     - RO
     - 0x00010000
     - [9:0] entries held (0 to 512), [16] empty, [17] full
   * - 0x00A4
     - LOG_DATA0
     - RO
     - 0
     - Oldest entry: timestamp [31:0]. 0 when the log is empty.
   * - 0x00A8
     - LOG_DATA1
     - RO
     - 0
     - Oldest entry: [23:16] event code, [15:0] timestamp [47:32]
   * - 0x00AC
     - LOG_DATA2
     - RO
     - 0
     - Oldest entry: [15:0] argument
   * - 0x00B0
     - LOG_POP
     - W1P
     - 0
     - Bit 0 removes the oldest entry. No effect on an empty log.
   * - 0x00B4
     - LOST_EVENTS
     - RO
     - 0
     - Events lost because the log was full or their source was busy.
       Stops counting at 0xFFFFFFF0.
   * - 0x00B8, 0x00BC
     - TIME_LO, TIME_HI
     - RO
     - 0
     - 48-bit timestamp, core cycles since the end of core reset
   * - 0x00C0 to 0x00CC
     - TX_DELAY0 to TX_DELAY3
     - RW
     - 0
     - Output delay of tx_data lanes 4n to 4n + 3 in TX_DELAYn, lane 4n + k
       in bits [8k + 6:8k], in delay taps (0 to 127)
   * - 0x00D0
     - TX_DELAY4
     - RW
     - 0
     - Output delay of tx_clk[0] in [6:0] and tx_clk[1] in [14:8], in delay
       taps
   * - 0x0100
     - DIAG_CONTROL
     - RW, W1P
     - 0x00000000
     - See `DIAG_CONTROL`_
   * - 0x0104
     - DIAG_FIRST
     - RW
     - 0x00000000
     - [22:0] first word address (modes 0 to 2). In mode 3, [15:0] is the
       first block of 512 bytes (128 words).
   * - 0x0108
     - DIAG_LAST
     - RW
     - 0x00000000
     - [22:0] last word address, inclusive (mode 2). In mode 3, [15:0] is
       the last block, inclusive.
   * - 0x010C
     - DIAG_SEED
     - RW
     - 0x00000000
     - Data seed of the address bus and March tests
   * - 0x0110
     - DIAG_STATUS
     - RO
     - 0x00000000
     - See `DIAG_STATUS`_
   * - 0x0114
     - DIAG_ERRORS
     - RO
     - 0
     - Words that differed from their expected value. Stops at 0xFFFFFFFF.
   * - 0x0118
     - DIAG_FAIL_ADDR
     - RO
     - 0
     - [22:0] word address of the first error
   * - 0x011C
     - DIAG_FAIL_EXPECTED
     - RO
     - 0
     - Expected value of the first error
   * - 0x0120
     - DIAG_FAIL_READ
     - RO
     - 0
     - Value read at the first error
   * - 0x0124
     - DIAG_FAIL_BITS
     - RO
     - 0
     - OR over all errors of expected XOR read
   * - 0x0128
     - DIAG_CRC
     - RO
     - 0
     - CRC-32 of the words read by a library check, final XOR applied. 0
       after any other mode.
   * - 0x0130
     - SDRAM_PHASE
     - RW, RO
     - 0 at configuration, kept through every reset
     - See `SDRAM_PHASE`_
   * - 0x0140
     - IMAGE_ID
     - RO
     - Build constant
     - Hash of the files that build the image, set by the synthesis flow.
       0 in simulation builds.

CONTROL
-------

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 62

   * - Bit
     - Name
     - Access
     - Function
   * - 0
     - RX_RESET
     - RW
     - 1 holds the receive domain in reset
   * - 1
     - SDRAM_RESET
     - RW
     - 1 holds the SDRAM domain in reset
   * - 2
     - TX_RESET
     - RW
     - 1 holds the transmit domain in reset
   * - 3
     - RX_PLL_RESET
     - RW
     - 1 holds the receive PLL in reset
   * - 4
     - SUP_MANUAL
     - RW
     - 1 stops the supervisor from taking ladder steps. Faults are still
       classified, counted and logged. Clearing it starts no step for a
       fault found while it was set. The host recovers the link itself, for
       example with a receive reset.
   * - 8
     - RESUME
     - W1P
     - Resume after an abort, and clear the clock loss flag
   * - 9
     - LINK_RETRY
     - W1P
     - Restart a link that is down, from the PLL reset step. Ignored in any
       other state
   * - 10
     - COUNTER_CLEAR
     - W1P
     - Clear all counters except TIME, and LOST_EVENTS

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Name
     - Meaning
   * - 0
     - RX_IN_RESET
     - Receive domain in reset
   * - 1
     - SDRAM_IN_RESET
     - SDRAM domain in reset
   * - 2
     - TX_IN_RESET
     - Transmit domain in reset
   * - 3
     - SEQ_WAIT
     - Waiting for the host to write EXPECTED_SEQ
   * - 4
     - PAUSE
     - Level of the pause output
   * - 5
     - WORD_ALIGNED
     - Input word alignment held
   * - 6
     - RX_CLOCK_ALIVE
     - Receive-domain toggle seen within T_CLOCK_LOST
   * - 7
     - RX_PLL_LOCK
     - Receive PLL locked
   * - 8
     - REPLAY_WAIT
     - Supervisor in the replay wait
   * - 9
     - LINK_DOWN
     - Link declared down
   * - 10
     - SDRAM_READY
     - SDRAM initialized
   * - 11
     - LIBRARY_VALID
     - A complete library is loaded
   * - 15:12
     - SUP_STEP
     - Supervisor state: 0 train, 1 up, 2 replay wait, 3 wait for good,
       4 realign, 5 retrain, 6 receive reset, 7 PLL reset, 8 down
   * - 16
     - DISCARDING
     - Dispatcher discards input until RESTART
   * - 17
     - TRAIN_FAIL
     - Lane training found no usable eye on some lane
   * - 18
     - CLOCK_LOSS
     - Clock loss flag set: the system or transmit PLL lost lock, or
       tx_sclk stopped, since the last resume write that cleared it
   * - 21:19
     - LOSS_SOURCE
     - What set the clock loss flag, one bit each: [19] system PLL lock,
       [20] transmit PLL lock, [21] tx_sclk stopped. Cleared with the flag
   * - 22
     - DIAG_RUNNING
     - A diagnostic runs, from the start check to its end

TX_DELAY
--------

Every output lane and forwarded clock passes through a delay line between its
gearbox and its buffer. The lines start at tap 0 after a core reset. A write
moves each line one tap every four core cycles toward its new value, so a line
settles within 512 core cycles (6.83 us) of the write, and a read returns the
value written. A step taken while a pin sends can corrupt a bit of that pin,
so the registers are written while no stripe is open. The values are found on the
bench as described in the pin plan.

STRIPE_STATUS
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - NUMBER
     - Stripe last started on the link, or the aborted stripe, which is the
       first to resend. After a system PLL loss it is the stripe open when
       the core reset began
   * - 17:16
     - OUTCOME
     - 0 none, 1 running, 2 done, 3 aborted
   * - 23:20
     - CAUSE
     - Abort cause: 0 none, 1 underrun, 2 stream error, 3 transmit reset,
       4 SDRAM reset, 5 clock loss
   * - 27:24
     - ERROR
     - Stream error code, when CAUSE is 2
   * - 28
     - RESUME_WAIT
     - 1 from the abort until the resume write takes effect

DIAG_CONTROL
------------

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 68

   * - Bit
     - Name
     - Access
     - Function
   * - 1:0
     - MODE
     - RW
     - 0 data bus, 1 address bus, 2 March, 3 library check
   * - 8
     - START
     - W1P
     - Start a diagnostic in MODE, subject to the start rule
   * - 9
     - STOP
     - W1P
     - Cancel a running diagnostic

DIAG_STATUS
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - STATE
     - 0 idle (no start since the core reset), 1 running, 2 passed,
       3 failed, 4 refused, 5 cancelled
   * - 5:4
     - MODE
     - Mode of the last start taken
   * - 11:8
     - REASON
     - Refuse reason 1 to 7 or cancel reason 8 (host stop), 9 (SDRAM reset)
       or 10 (clock loss), as the specification defines them. 0 while
       running and after a run that completed.
   * - 16
     - LIBRARY_CLEARED
     - The last start cleared the library's valid state and invalidated the
       cache

SDRAM_PHASE
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - Bits
     - Field
     - Access
     - Meaning
   * - 7:0
     - OFFSET
     - RW
     - Offset of the SDRAM clock from 157.5° in signed PLL phase steps
       (two's complement, 166.7 ps each, positive later)
   * - 15:8
     - APPLIED
     - RO
     - Signed count of the steps applied to CLKOS3
   * - 30
     - IGNORED
     - RO
     - The last write was ignored because the SDRAM was not held in reset
   * - 31
     - BUSY
     - RO
     - Stepping in progress, APPLIED not yet equal to OFFSET

A write is accepted only while CONTROL.SDRAM_RESET is 1 and STATUS shows the
SDRAM domain in reset. It sets OFFSET and clears IGNORED, and the clocks unit
then steps CLKOS3 one step at a time until APPLIED equals OFFSET. A write at
any other time is ignored and sets IGNORED. The SDRAM domain is held in reset
while BUSY is 1, whatever CONTROL.SDRAM_RESET says. OFFSET, APPLIED and
IGNORED are kept through core and SDRAM resets and cleared only by
configuration.

Interrupts
----------

INT_STATUS bits are set by hardware and cleared by writing 1. ``host_irq`` is
1 while any bit is set in both INT_STATUS and INT_ENABLE.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Set when
   * - 0
     - LINK_FAULT
     - A link fault of any class is detected
   * - 1
     - REPLAY_REQ
     - The replay wait is entered, and again at each replay time-out
   * - 2
     - LINK_DOWN
     - The link is declared down
   * - 3
     - LINK_UP
     - The link comes up after training or a ladder step
   * - 4
     - STRIPE_DONE
     - A stripe's last packet has been sent
   * - 5
     - STRIPE_ABORT
     - A stripe is aborted
   * - 6
     - LOG_EVENT
     - An entry is written to the event log
   * - 7
     - LOG_OVERFLOW
     - An event is lost
   * - 8
     - SEQ_WAIT
     - Set at core reset
   * - 9
     - DIAG_DONE
     - A diagnostic ends: passed, failed, refused or cancelled

.. register map end
