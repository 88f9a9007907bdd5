Top-level testbench
===================

The testbench drives the pins of ``rip_top`` and judges every stripe that leaves the
output link against the C++ reference model. Verilator 5 runs the design with
``--timing``, so the PLLs, edge clocks and gearboxes of the image run from their own
simulation models and the input link is driven bit by bit. The harness is linked with the
model library (``libripmodel.a``) and uses its layout generator, packetizer, data server
and output checker unchanged.

``tb_top.sv`` contains the design, the SDRAM model, the 100 MHz oscillator, the board
skew of the input lanes (130, 270, 40 and 190 ps on lanes 0 to 3) and a receiver for the
output link. The receiver is an ``EHXPLLL`` model locked to forwarded clock 0. It runs at
half the bit rate with its sampling clock a quarter of its period (half a bit) late, so
both edges fall in the middle of the bits, and it hands the 16 lanes and both forwarded
clocks to the harness on both edges of that clock.

``tb_top.sv`` also counts the REFRESH and LOAD MODE commands at the SDRAM pins, the
refreshes since the last LOAD MODE and the time of the last refresh. The eight refreshes
of every initialization are the last eight before its LOAD MODE, so the periodic refreshes
are the total less eight for each LOAD MODE.

Harness
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb_top.cpp``
     - Command line, one scenario per process, result line
   * - ``harness.h``, ``harness.cpp``
     - Time keeping, input lanes, SPI host, host procedures, output path
   * - ``scenario_common.h``, ``scenarios.cpp``
     - Common steps and pass checks, the event log searches (namespace ``event_log``), the
       scenario list, and the stripe, fault and rate scenarios
   * - ``scenarios_reset.cpp``, ``scenarios_link.cpp``, ``scenarios_memory.cpp``,
       ``scenarios_checker.cpp``, ``scenarios_training.cpp``, ``scenarios_sdram_loss.cpp``,
       ``scenarios_clockloss.cpp``
     - Reset, link, memory, checker, lane training, SDRAM loss and PLL lock-loss scenarios
       and their pass criteria
   * - ``scenarios_abort.cpp``
     - Aborts that meet a waiting library load or a stripe already whole in the output FIFO,
       and the reporting of STRIPE_STATUS and of the event log
   * - ``scenarios_txreset.cpp``
     - Transmit resets after one stripe end on the link, with one stripe in progress, with a
       later stripe in progress and on a stripe that an SDRAM reset spared
   * - ``scenarios_txreset_tail.cpp``
     - Transmit resets landing around the end of a stripe's last CRC word
   * - ``scenarios_counters.cpp``
     - Link-up after a core reset, counter clear, cache byte counter and SDRAM refresh
       count scenarios
   * - ``scenarios_txdelay.cpp``
     - Output delay scenario and its pin timer
   * - ``registers.h``
     - Register addresses and fields of the interface manual
   * - ``run_scenarios.py``
     - Runs a scenario set in parallel and prints ``N passed, N failed``
   * - ``coverage_report.py``
     - Design line coverage from the merged Verilator coverage data

The harness keeps time in picoseconds and advances the simulation to the earliest of the
next Verilator event, the next input bit slot and the next SPI edge. The input bit period
is 1.786 ns, scaled by the offset of the receive clock. The offset follows a sine of
±100 ppm with a period of 200 us.

The input lanes carry the words of the model's ``LinkServer``. The server sees the
``pause`` pin 140 words late and sends a KEEPALIVE after 100 us without traffic. Idle
words are sent until the server is started.

A scenario can hold input lanes at 0, delay a lane by whole bit periods, flip chosen bits
of every n-th input word (``word_flip_period``, ``word_flip_bits``) and spread the edges
of a lane (``lane_jitter_ps``). The spread delays each bit of the lane by a value drawn
uniformly from 0 to the given figure, through the ``lane_jitter`` input of ``tb_top.sv``,
so the lane's eye narrows to the bit period less that figure. With the board skew the
delay must stay below one bit period, as for ``lane_delay``.

Host procedure
--------------

The SPI host runs mode 0 at 6.25 MHz. After power-up it reads ID in the first core cycle
after the core reset ends, enables the REPLAY_REQ and STRIPE_ABORT interrupts and polls
STATUS until WORD_ALIGNED and SDRAM_READY are set. It then writes EXPECTED_SEQ and starts
the server once ``pause`` falls. From then on it serves ``host_irq`` by the host procedure
of the specification.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Interrupt
     - Host action
   * - REPLAY_REQ
     - Read LAST_GOOD_SEQ, replay from the next number, clear the bit
   * - STRIPE_ABORT
     - Clear the bit, read STRIPE_STATUS until RESUME_WAIT is set, write RESUME

After a stream error the server script already holds the wait for the resume write and
the RESTART packet. If the abort also took an older stripe that was still in progress,
that stripe and the later ones are sent again without the broken section. After any other
abort cause the server sends RESTART and then the aborted stripe and every later one
again, under new sequence numbers. An SDRAM reset abort resends the library first. In the
scenarios that accept a flagged stripe, the aborted stripe itself is not sent again.

Output path
-----------

Output words are deframed by the model's ``OutputLaneAligner`` and judged by its
``OutputChecker``. A word is passed on only after the next word has arrived with a good
forwarded clock, so the word cut short by a transmit or core reset never reaches the
checker. The aligner starts again when the receiver loses lock or the forwarded clock
pattern is lost.

Each word reaches the checker with the time at which its last bit left the pins, and
beam_blank is sampled after every simulation step and handed over at each change. The
checker learns of a transmit or core reset only from the pins, as the blanker does. When
the forwarded clock pattern breaks or the receiver loses lock, the harness reports a lane
stop at half a bit after the last bit slot in which any lane or forwarded clock was 1. The
true stop lies at most three bit slots later, because the forwarded clock is never 0 for
longer. When the stop is found at the first slot in which forwarded clock 0 should have
been 1, the stop lies before that slot, which usually narrows the range to one bit. The
harness logs how many bits of the word in progress were sent (for example ``3 to 6 bits
into a word``). The word held at the stop is passed on only when it ended before the last
such slot.

Output checker
--------------

The checker judges every attempt of a stripe, from its first HEADER to its last CRC word,
its ABORT packet or a lane stop, as EXACT, FLAGGED or WRONG.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - WRONG when
   * - Pixels
     - Any payload word of a DATA packet differs from the model, including the whole words
       of a packet cut by a lane stop
   * - Framing
     - Bad CRC, sequence number not one more than the last (0 after a lane stop), a
       missing idle word after a CRC, a packet slot other than every 132 words, wrong tile,
       row, first or last flag
   * - ABORT packet
     - Flags other than first 0 and last 1, a tile and row other than the slot it replaces,
       nonzero payload, bad CRC or sequence number, or an ABORT packet with no stripe on
       the link
   * - beam_blank inside a stripe
     - 1 at any time from four link words after the first HEADER starts to four link
       words before the attempt ends
   * - beam_blank outside a stripe
     - 0 at any time from four link words after an attempt ends (last CRC word, start of
       the ABORT HEADER, or lane stop) to four link words before the next first HEADER;
       before the first stripe the rule runs from time 0 and its fault is a link entry
   * - Missing stripe
     - A stripe that never reaches the link while a later one does, or by the end of the
       run, unless the model expects its stream error or STRIPE_STATUS reported its abort

An attempt ended by a correct ABORT packet or by a lane stop is FLAGGED, and the stripe
stays open for its resend even when that attempt is WRONG. A beam_blank rule is decided
once the checker has been given a later time, so a fault found after the attempt was
recorded turns its verdict into WRONG and is logged as a line of its own. The 64 idle
words required after a transmit reset are not checked, because the receiver spends idle
words on its own lock.

Primitive models
----------------

The models in ``ecp5/`` follow the documented behaviour of the primitives. The figures
below are assumed where no data sheet is on the machine.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Primitive
     - Behaviour
   * - ``EHXPLLL``
     - Output edges are placed from the measured reference period on every phase detector
       edge. LOCK is asserted after LOCK_EDGES stable edges (64 by default, 16 in the
       output receiver) and lost after three missing periods or a period change above 1%.
       The phase in VCO cycles is CPHASE + FPHASE/8. Two testbench controls act on one
       instance: ``lock_dip`` holds LOCK low while the outputs run on, and
       ``reference_lost`` stops the outputs at their next edge and drops LOCK
       ``lock_delay`` ns later (0 by default). A delay longer than the loss and the relock
       keeps LOCK high throughout.
       After ``reference_lost`` is released, the outputs start on the second reference
       edge at the phase detector and LOCK follows after LOCK_EDGES stable edges (2.56 us
       for the system PLL, 3.2 us for the transmit PLL). The lock-detect delay of the
       device is not modelled unless a scenario sets ``lock_delay``, because no figure for
       it is given.
   * - ``ECLKSYNCB``
     - STOP is taken on the falling input edge through two stages.
   * - ``ECLKBRIDGECS``
     - Clock select.
   * - ``CLKDIVF``
     - Counts both input edges. In 3.5 mode the output is high for four half periods and
       low for three. ALIGNWD holds the output for one input cycle.
   * - ``IDDR71B``
     - Samples on both ECLK edges. Q0 is the earliest bit. An ALIGNWD rising edge moves
       the word boundary one bit earlier.
   * - ``ODDR71B``
     - D0 leaves first, on the first ECLK edge after the loading SCLK edge.
   * - ``DELAYF``
     - 128 taps of 25 ps. DIRECTION 0 adds delay, and CFLAG is set at either end. Every
       edge is delayed on its own, so a pulse shorter than the delay passes whole.
   * - ``ODDRX1F``, ``IDDRX1F``
     - D0 is sent in the high half of SCLK. Both input samples appear together at the
       next rising edge.
   * - ``OFS1P3DX``, ``OFS1P3BX``, ``IFS1P3DX``, ``BB``
     - I/O registers and pad.
   * - ``DP16KD``
     - Netlist simulation only. 1,024 rows of 18 bits, byte enables on ADA/ADB[1:0] at
       width 18, NORMAL, WRITETHROUGH and READBEFOREWRITE, and the 512 x 36
       pseudo-dual-port mode that yosys uses for wide memories. ``make dp16kd`` checks the
       model before ``gatesim``; only the 36-bit mode is checked.

``primitives_test.sv`` checks the models before every ``sim`` and ``rate`` run. It
checks the output periods and phases of the system PLL, the edge alignment of the receive
PLL under a drifting input, both fault controls on the system PLL (outputs running through
a lock dip, no edge and LOCK low while the reference is lost, relock within 3.5 us, no
short pulse), the absence of edge clock edges while stopped, a divided
clock of 3.5 edge clock periods, an ODDR71B to IDDR71B loopback that returns D0..D6 on
Q0..Q6 at exactly one of the seven ALIGNWD positions, and the delay line steps and CFLAG.

The clock and reset plan (Gearbox bit order) gives a rotation of two bits per ALIGNWD
pulse, while the model moves the boundary by one bit. The receive link depends only on
the cyclic bit order, so the design works with either.

SDRAM model
-----------

``sdram_model.sv`` stores the 8M x 32 part sparsely and checks every command against the
figures below. Each violation is reported with ``$error`` and counted. The harness fails
the scenario on any count, and a unit bench fails the test in which the violation falls
(or the next test, for one between two tests). Unwritten words read as a hash of their
address.

The part figures are assumed, typical of a 166 MHz (-6) 8M x 32 SDR SDRAM at CAS latency
3, as in the SDRAM interface budget of the clock and reset plan. Every interval is
measured between the clock pin edges at the model that sample the two commands, so a
phase step of the SDRAM clock counts as it would at the part.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Check
     - Figure
     - Source
   * - Power-up wait before the first command
     - 100 us
     - assumed part
   * - Initialization
     - PRECHARGE ALL, two REFRESH, LOAD MODE
     - assumed part
   * - Mode register
     - CAS latency 3, burst length 8, sequential
     - specification
   * - tRCD, ACTIVE to READ or WRITE
     - 18 ns
     - assumed part
   * - tRP, PRECHARGE to ACTIVE, REFRESH or LOAD MODE
     - 18 ns
     - assumed part
   * - tRAS, ACTIVE to PRECHARGE
     - 42 ns to 100 us
     - assumed part
   * - tRC, ACTIVE to ACTIVE in one bank
     - 60 ns
     - assumed part
   * - tRRD, ACTIVE to ACTIVE in another bank
     - 12 ns
     - assumed part
   * - tRFC, REFRESH to any command
     - 60 ns
     - assumed part
   * - tWR, WRITE to PRECHARGE
     - 12 ns
     - assumed part
   * - tMRD, LOAD MODE to any command
     - 2 clocks
     - assumed part
   * - Refresh
     - 8,192 per 64 ms with at most eight postponed, and at most 7.2 us between two
       refreshes, except across a controller reset, during which CKE is low and refresh
       stops
     - assumed part, interface manual (7.2 us)
   * - Bus
     - No WRITE while unmasked read data is due
     -

tWR is the figure for a PRECHARGE command, which is how the controller closes a row
after a write. A write with auto precharge is taken to start its precharge tWR after the
write, and tRP runs from there. The controller never uses auto precharge.

A READ takes only its start column from the address pins. The model counts the low three
column bits of the burst itself and wraps inside the aligned group of eight, as the part's
burst counter does. The controller sets single-location writes in the mode register, so
every WRITE stores one word at its own column, and a burst write is a violation because
the model does not store one.

Read data is placed at the FPGA capture flip-flops with the delays of the SDRAM interface
budget in the clock and reset plan, and is valid there only inside the read window that
the budget derives. Between two words the pins carry the inverse of the new word.
When refresh falls more than eight intervals behind, the contents are declared lost and a
later read of them is a violation. A PRECHARGE ALL after a pause of the power-up length
starts a new initialization, as the controller does after its own reset.

Interface timing
~~~~~~~~~~~~~~~~

The model applies the SDRAM interface budget of the clock and reset plan (section SDRAM
interface timing) at picosecond resolution. The design's ODDRX1F models change their
outputs on the simulated sdram_clk edge itself, and the clock pin follows CLKOS3 of the
system PLL model, whose dynamic phase steps move it. The model therefore sees each pin
change and each clock edge at the time the I/O cell launches it, and adds the budget's
delays itself. The figures are parameters of ``sdram_model.sv``:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Figure
     - ns
     - Source
   * - ODDRX1F clock to output
     - 0.861 to 0.865
     - Trellis database
   * - LVCMOS33 output buffer
     - 1.903 to 2.433
     - Trellis database
   * - LVCMOS33 input buffer
     - 0.956 to 1.055
     - Trellis database
   * - IDDRX1F setup and hold
     - 0.353, 0.215
     - Trellis database
   * - Output load
     - 0 to 0.5
     - assumed
   * - Board trace
     - 0.2 to 0.6
     - assumed
   * - Clock uncertainty
     - 0.3
     - assumed
   * - tAC, tOH
     - 5.4, 2.5
     - assumed part
   * - tIS and tDS, tIH and tDH
     - 1.5, 0.8
     - assumed part

The clock and the signals it samples leave through the same kind of path, 2.964 to
4.398 ns from the launching edge to the SDRAM. A pin that changes less than 3.234 ns
before a rising edge of the clock pin (the spread of 1.434 ns, tIS and the uncertainty) or
less than 2.534 ns after it (the spread, tIH and the uncertainty) is sampled as garbage:
each such pin takes a bit of the model's own pseudo-random sequence, which is the old or
the new level with equal chance. The command is decoded 2.534 ns after the edge, once the
hold window has passed. A late pin counts only where the edge uses it: CKE and the
command pins while CKE is high, the address and bank of a command that takes one, DQM
for a write or a read word due two cycles later, and DQ for a write. Changes of DQ made
by the model's own read drive are not inputs and are left out.

Read data reaches the IDDRX1F inputs valid from 4.106 ns after the clock pin edge that
follows the one driving it to 6.105 ns after the next, the IDDRX1F setup and hold and the
uncertainty included. Outside that window the pins carry the inverse of the new word, so
a capture outside it is wrong in every bit. With the clock pin φ after sdram_clk, the
outputs need φ of at least 3.234 ns and at most 5.466 ns, and the read capture φ from
1.895 to 3.894 ns. The model therefore passes φ from 3.234 to 3.894 ns, which is offsets
-1 to +2 of the 166.7 ps phase steps around 3.5 ns, the window of the budget's table.

Every garbled sample is a violation, so a scenario at the configured phase fails on any
of them. A scenario that scans the phase sets ``sdram_timing_faults_allowed`` in
``tb_top.sv``. Garbled samples are then counted in ``sdram_timing_faults``, and the
violations that follow them, which a garbled command can cause in any number, are
counted in ``sdram_upset_violations`` rather than as errors, until a PRECHARGE ALL and
the next LOAD MODE have both been sampled cleanly. ``sdram_launch_to_clock_ps`` gives the
time from the last change of a command or address pin to the following clock pin edge,
which is the phase of the clock pin as the SDRAM sees it. The result line of every
scenario prints the three figures.

Board faults
~~~~~~~~~~~~

One board fault at a time can be set from the start of a run or at any time in it,
through the ``sdram_fault_*`` inputs of ``tb_top.sv`` or by writing the model's
``fault_*`` variables in a unit bench. ``Vtb_top --sdram-fault KIND:FIRST:SECOND:WORD:MASK``
sets one for a whole scenario. Kind 0, the default, is a board without faults.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Kind
     - Fault
     - Effect
   * - 0
     - None
     -
   * - 1, 2
     - DQ[FIRST] stuck at 0 or 1
     - The line holds its level in both directions, so written data and read data
       both carry it
   * - 3, 4
     - DQ[FIRST] and DQ[SECOND] shorted, wired-AND (3) or wired-OR (4)
     - Both lines carry the AND (or OR) of the two levels in both directions
   * - 5, 6, 7
     - Row line FIRST stuck at 0, stuck at 1, or shorted to row line SECOND
     - The stored location's row bit is forced, or both bits become their AND
   * - 8, 9, 10
     - Column line FIRST (0 to 8) stuck or shorted as above
     - The same on the column of every WRITE and on the start column of every READ.
       Column lines 0 to 2 are counted by the part within a burst, so a fault on them
       moves or rotates the whole burst of eight
   * - 11, 12, 13
     - Bank line FIRST (0 or 1) stuck or shorted as above
     - The same on the bank
   * - 14
     - Bad word at word address WORD
     - The word stores its written data XOR MASK

Address faults move only the location at which a word is stored and read. The bank
state and the command checks follow the pins, so a fault never shows up as a protocol
violation of the controller, and the mode register is not affected. Shorts of two
lines are wired-AND, the level that a stronger pull-down gives. The data short can
also be wired-OR, because a walking one and a walking zero see different bits of the
two kinds. A bad word is given as the word address of the controller's map (bank
wa[5:4], column {wa[10:6], wa[3:0]}, row wa[22:11]). In the word address an address
fault acts on bit 11 + k for row line k, bit k for column lines 0 to 3 and bit k + 2
for column lines 4 to 8, and bit 4 + k for bank line k.

Apart from the faults, a rising edge of ``sdram_corrupt`` flips the bits of
``sdram_corrupt_mask`` in the stored word ``sdram_corrupt_word`` once, as a cell that has
lost its charge would. A word that was never written cannot be flipped, and the attempt
is a violation.

Pin timing
~~~~~~~~~~

The harness reports every change of tx_data and tx_clk at its simulation time. The
output delay scenario times each pin by its marker, the rising edge that ends three low
bits, which comes once per word on a forwarded clock (1100011) and once every 8 bits on
an idle lane (11101000). A marker is placed on the time axis of a forwarded clock as a
whole number of clock periods since that clock started plus the time since its latest
rising edge. A lane's phase is then known modulo its 8-bit pattern (14.3 ns) and a
clock's modulo its word, so a move of up to 127 taps (3,175 ps) is read without the
ambiguity of whole bits. Every marker period must also hold the other edges of the idle
pattern at whole bits within 5 ps, which catches an edge lost in the delay line. A pin
needs at least 20 markers in each 3 us window.

Pass criteria
-------------

``rx_commit_check.sv`` is bound into ``rip_rx_link``. It fails whenever the core reads the
packet buffer at or past the committed pointer of the receive domain, which it samples
live rather than through the synchronizer.

``engine_idle_check.sv`` is bound into each ``rip_engine``. The engine's ``idle`` output
comes from registers: it may rise one cycle after the engine's state is idle and must fall
in the cycle in which the state leaves idle. The check fails in every cycle in which
``idle`` is high while the state is not idle.

``reset_probe.sv`` is bound into ``rip_top`` and watches the SDRAM port, the cache fills,
the frames and the dispatcher. It counts the beats due to each miss register from the
line requests that the controller accepts, and a reset of the SDRAM domain clears every
count. It fails when a cache line is written from a beat for which no request is
outstanding (a read issued before the reset), when the SDRAM port accepts a line
request or a library write while ``sdram_rst_core`` is high, and when the line request
offered in the first cycle of ``mem_ready`` after an SDRAM reset has not been answered
with its eight beats within 4,000 core cycles. Its other observations go to the reset
scenarios.

``sdram_loss_driver.sv`` is also bound into ``rip_top`` and serves the SDRAM loss
scenarios. At every falling edge of core_clk it asks the harness for the plan of that
cycle, so an SDRAM reset can be timed to the core cycle. The plan forces the register of
the CONTROL bit SDRAM_RESET (``sdram_reset_request``) high for a number of core cycles,
and can force the cache's request valids to 0 from the start of the reset until one
chosen cycle, which is a stall of the request skids. From that cycle on the valids are
forced to follow the skids at every falling edge, because a release in Verilator 5.046
left the forced value in place until a skid's count changed. The driver counts the words
due to each miss register from the line requests that the controller accepts, clears the
counts when mem_ready falls, and fails on any word at the controller's port for which no
read has been taken since the last loss. Unlike ``reset_probe.sv``, it checks the port
and not the cache, so it also catches a word that the cache's two-bit epoch would take as
current after four losses.

A scenario fails on any of these:

* A WRONG stripe, including a stripe judged WRONG for beam_blank or its ABORT packet
* A WRONG link entry (framing outside a stripe, beam_blank low before the first stripe)
* A stripe that never comes out exact, or flagged where the model expects a stream error
* Fewer flagged stripes than the scenario causes
* A time-out, an SDRAM model violation or a failure of the bound check

The four ``probe_`` scenarios change the output or the beam_blank level on its way to the
checker and pass only when the checker judges the planted stripe WRONG for the planted
reason and finds no other fault. They show that each of those checks fails on a bad input
at the top level.

More flagged stripes than planned are accepted, because an abort can also take an older
stripe that had not finished, and that stripe is resent.

The scenarios that accept a flagged stripe (``beyond_envelope``, ``thrash_library``,
``pause_ignored``, ``lost_clock``, ``clock_cut_abort``, ``stripe_tile_report`` and the
three ``hit_rate`` scenarios) instead require that no stripe is WRONG and that every
stripe is judged. ``lane_skew_word`` expects no stripe on the output at all. Each
scenario adds its own criteria, listed below.

Scenarios
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Scenario
     - Set
     - Contents
   * - ``empty_stripes``
     - CI
     - A one-tile and a two-tile stripe without placements
   * - ``one_tile``
     - CI
     - One-tile stripe, dense overlaps
   * - ``two_tile``
     - CI
     - Two-tile stripe, all eight orientations
   * - ``three_tile``
     - CI
     - Three-tile stripe, cells across tile and stripe edges
   * - ``stack_limit``
     - CI
     - Hierarchy 16 deep
   * - ``corrupt_replay``
     - CI
     - One bit flipped in the first placement packet, replay, exact, event log entries of
       the fault and the replay
   * - ``drop_replay``
     - CI
     - First placement packet dropped as sequence number 0, so the gap and the replay
       cross the wrap, exact
   * - ``malformed_restart``
     - CI
     - Missing POP, flagged stripe with error 6, next stripe exact after RESTART
   * - ``tx_reset``
     - CI
     - Transmit reset in tile 1 of the first of two stripes, resend, both exact
   * - ``rx_reset_replay``
     - CI
     - Receive reset between a corrupt packet and its replay, exact
   * - ``reset_first_access``
     - CI
     - Register reads right after each domain reset and in the first cycle after the core
       reset, then a one-tile stripe
   * - ``refresh_collision``
     - CI
     - Cache-thrashing stripe, refreshes met by line reads
   * - ``sdram_reset_with_misses``
     - CI
     - SDRAM reset while stripe 0 is on the link and stripe 1 misses in a thrashing
       library, with line reads in flight at the reset. ABORT packet, cause 4 for stripe
       0, library invalid, input discarded, library and both stripes resent and exact.
       The line request offered in the first cycle the miss path is open again is answered
   * - ``sdram_reset_between_stripes``
     - CI
     - SDRAM reset after stripe 0 has completed. No abort, no discarded input and no
       abort in the event log, library invalid until it is loaded again, miss path open
       again within 100 us, stripe 1 exact
   * - ``sdram_loss_first_cycle_misses``
     - CI
     - Thrashing library. Four SDRAM resets of 4 core cycles while a stripe is on the link
       with line reads in flight, the engine requests held back from the cache until, in
       turn, the first cycle of the reset in the core, of the loss (mem_ready 0), after
       the reset and of mem_ready again. A request must be offered in the first of these,
       none may be granted while the abort's flush runs, and a granted request must reach
       s3 or be dropped by the flush. Each abort with cause 4 for the stripe on the link,
       no word of a cancelled read at the port, library and stripes resent and exact
   * - ``sdram_loss_first_cycle_hits``
     - CI
     - The same on a resident library of 12 cells, where the requests hit
   * - ``sdram_double_loss``
     - CI
     - Two SDRAM resets of 4 core cycles, 1, 2, 3, 5, 10 and 50 core cycles apart, with
       line reads in flight at the first. One or two losses seen by the cache, no word of
       a cancelled read at the port, every abort with cause 4, library and stripes resent
       and exact
   * - ``core_reset_mid_stripe``
     - CI
     - ``rst_n`` in mid-stripe, ID read in the first cycle after the core reset,
       registers at their reset values, pause held and no packet accepted until
       EXPECTED_SEQ is written, library and both stripes resent and exact
   * - ``tx_reset_next_rendered``
     - CI
     - Transmit reset while stripe 0 is on the link and tile 0 of stripe 1 is READY.
       Cause 3 for stripe 0, STRIPE_START of stripe 1 dispatched again, both stripes
       resent and exact
   * - ``rate_envelope``
     - long
     - 64 tiles of 7,400 word updates each, output pixel rate of at least 2.17 Gpixel/s,
       hit rates and start latency reported
   * - ``rate_array``
     - long
     - 64 tiles, each one arrayed subtree, output pixel rate of at least 2.17 Gpixel/s
   * - ``beyond_envelope``
     - long
     - 18,000 updates per tile, twice the update slots of the engines, must abort with the
       underrun cause
   * - ``thrash_library``
     - long
     - Cache-thrashing library over eight tiles
   * - ``reordered``
     - long
     - Last library packet sent after the first placement packet, replay, exact
   * - ``pause_honored``
     - long
     - Six tiles of 100 leaves sent at line rate, at least three pause changes, no
       overflow, exact
   * - ``pause_ignored``
     - long
     - The same with a server that ignores pause, overflow, replay, never wrong
   * - ``lost_clock``
     - long
     - Forwarded clock stopped for 20 us before the placements, exact or flagged
   * - ``sdram_double_loss_init``
     - long
     - ``sdram_double_loss`` with the resets 50 to 100 core cycles apart in steps of 2,
       around the return of mem_ready after the first reset and while the reads issued
       again are in flight
   * - ``probe_wrong_pixel``
     - CI
     - One-tile stripe with pixel x 165, y 52 changed under a recomputed CRC, must be judged
       WRONG for that pixel
   * - ``probe_blank_in_flush``
     - CI
     - Three-tile stripe of 18,000 updates per tile, underrun abort in the first slot of
       tile 2, not resent. beam_blank forced to 0 for 1 us from 5 us after the ABORT
       HEADER, must be judged WRONG for beam_blank after the abort
   * - ``probe_abort_flags``
     - CI
     - The same underrun with the ABORT flags changed to first 0, last 0 under a
       recomputed CRC, must be judged WRONG for its flags; logs the beam_blank edges in
       link words
   * - ``probe_missing_stripe``
     - CI
     - Stripe 0 of two one-tile stripes removed from the output with its beam-on time, later
       sequence numbers lowered to match, must be judged WRONG as missing
   * - ``tx_reset_cut``
     - CI
     - Transmit reset aimed to stop the lanes 4 bits into a payload word, a few packets
       after the stripe on the link reaches packet 20. The first write assumes 8.96 us
       from its start to the stop and aims at payload word 73. The stop moves in whole
       core cycles (7.47 bits), so a later attempt starts its write a whole number of
       core cycles after the first, with the latency bounded by the stops seen so far.
       Every cut stripe flagged with cause 3, all stripes resent and exact, beam_blank
       edges logged in link words. Fails when four attempts give no stop certainly
       inside a payload word
   * - ``library_reload``
     - CI
     - Libraries A, B and A again on the same cell numbers and blocks, each followed by a
       two-tile stripe with the same placements and its first placement packet right behind
       the last library packet. Every stripe exact, and at least the sum of the stripes'
       working sets fetched
   * - ``cache_lib_then_place``
     - CI
     - The same with one-tile stripes, where the first placement of each stripe reads only
       the line that its library load writes last. Every stripe exact
   * - ``link_wrap``
     - CI
     - Packets 2^32 - 2, 2^32 - 1 and 0 with 2^32 - 1 lost, exact, one gap and one replay
       done in the event log
   * - ``link_rx_reset``
     - CI
     - Receive reset while committed packets wait behind the library writes and a packet is on
       the wire. REPLAY_WAIT low until word alignment returns, the receive reset fault logged
       ahead of the gap, exact
   * - ``link_core_reset``
     - CI
     - Core reset with a replay order read but not served. The server then sends the ordered
       packets again under their old numbers, ahead of the library and stripe numbered from
       the EXPECTED_SEQ written. Pause held until that write, every old packet counted as a
       duplicate, no gap, exact
   * - ``link_pause_repeat``
     - CI
     - Six tiles of 100 leaves with every packet sent twice. No overflow, every repeat counted
       as a duplicate, at least three pause changes, exact
   * - ``replay_lost``
     - CI
     - Records packed 64 words to a packet, T_REPLAY set to 400 us and the first placement
       packet dropped. The host orders the replay with its first packet corrupt. The second
       REPLAY_REQ must come no sooner than 380 us after the first and within 600 us of its
       clear. Exact, PKT_CRC not 0,
       and the log must hold the gap, the CRC error and the replay time-out (0x11) of the
       expected number, then replay done. From the gap to the time-out 29,925 to 30,002
       core cycles (399 us to 400 us and two cycles)
   * - ``last_packet_lost``
     - CI
     - Last packet of a two-tile stripe dropped, so only the KEEPALIVE that the idle server
       sends after 100 us shows the loss. The next sequence number must belong to that
       KEEPALIVE, and the log must hold the gap and then replay done for the lost number,
       and no replay time-out. At least one replay, exact
   * - ``replay_log_overflow``
     - long
     - First placement packet dropped. A good KEEPALIVE shows the gap, and the server holds
       700 KEEPALIVEs with bit 9 of the sequence word flipped until the host has read the
       replay request. The host waits 1 ms before the replay, and no second interrupt may
       come in that time (T_REPLAY is 2 ms). After the wait LOG_STATUS must show a full log
       of 512 entries, INT_STATUS the LOG_OVERFLOW bit, PKT_CRC 700 and PKT_GAP at least 2,
       and the first 16 entries must hold the gap with only CRC errors after it. Exact
       after the replay. The 512th entry must be a CRC error followed by the overflow entry
       (0xFF), whose count must equal LOST_EVENTS before and after the replay and make up
       700 with the CRC errors logged. Replay done must follow the overflow entry, with no
       gap or replay time-out after it
   * - ``overflow_in_sequence_wait``
     - CI
     - Server started before EXPECTED_SEQ is written, ignoring pause for its first 24
       packets. PKT_OVERFLOW must be above 0 after 80 us, and EXPECTED_SEQ 0 is written
       then. At least one replay, exact, and the log must hold a packet buffer overflow
       (0x04) and a gap (0x03)
   * - ``clock_cut_covered``
     - CI
     - Two stripes of six tiles of 100 leaves. Once stripe 0 has sent 24 packets, with
       beam_blank low, the forwarded clock and input lanes are held at 0 for 20 us from
       inside an input packet while the server sends on. The cut is placed to lose only
       packets of the next stripe, so no stripe may abort. At least one replay, exact, and
       the log must hold the lost clock (0x06), then the PLL reset step (0x24) with class
       6, then link up (0x26)
   * - ``clock_cut_abort``
     - CI
     - Stripe 0 of 16 tiles and stripe 1 cut to two tiles. The same cut, 500 us long, once
       stripe 0 has sent 32 packets. Stripe 0 must end in an underrun abort (cause 1) and
       be flagged, and is not sent again. beam_blank must be high when its ABORT packet has
       been judged and may fall no earlier than 200 ns before the first header of stripe 1,
       which must be exact. The log must hold the same entries as in ``clock_cut_covered``
   * - ``recovery_ladder``
     - CI
     - T_GOOD_WAIT, T_REALIGN, T_RETRAIN, T_RX_RESET and T_PLL_RESET set to 30, 40, 50, 60
       and 70 us. Input lane 2 is held at 0 from 20 us after the server starts until
       STATUS shows LINK_DOWN, which must happen within 1 ms. The lane is then released,
       T_PLL_RESET set back to 1,000 us because training takes about 175 us, and
       LINK_RETRY written. Exact. The log must hold lost word alignment (0x05), the steps
       0x20 to 0x24 and link down (0x25) in order with class 5, then the LINK_RETRY write
       (0x42), the PLL reset step with class 5 and link up. Each timed step must last from
       T - 1 us to T us and two cycles of its own timer
   * - ``lane_skew_inside``
     - CI
     - Input lanes delayed by 2.8, 5.6, 0 and 2.8 bit periods, which with the board skew
       puts lane 1 2.88 bit periods (5.14 ns) behind lane 0 and lane 2 2.85 bit periods
       (5.09 ns) ahead of it. One-tile stripe exact, with PKT_CRC, PKT_FRAMING and
       ALIGN_LOSS all 0. SKEW_BITS in the environment (four values separated by commas)
       replaces the delays, and no fraction of a delay may exceed 0.8 bit periods
   * - ``lane_skew_word``
     - CI
     - Input lane 2 delayed by 8 bit periods, one whole word, which idle words cannot show.
       After 400 us PKT_GOOD must be 0, no stripe may have reached the output and none may
       be WRONG, PKT_CRC and PKT_FRAMING must not both be 0, and the log must hold a CRC
       (0x01) or framing (0x02) error
   * - ``link_retry_in_training``
     - CI
     - LINK_RETRY written 30 us after the core reset, while STATUS shows the link in
       training and not aligned. STATUS must show the link up and aligned within 1,500 us
       without LINK_DOWN. Once eight input packets of the one-tile stripe have started,
       STATUS must show the link up, LINK_RETRY is written again, and 20 us later STATUS
       must still show the link up. The stripe must be exact with ALIGN_LOSS 0. The log
       must hold both LINK_RETRY writes (0x42) with argument 1, link up (0x26) between
       them and stripe done (0x31) after them, and no lost alignment, lost clock, ladder
       step or link down (0x05, 0x06, 0x20 to 0x25)
   * - ``clock_fault_in_step``
     - CI
     - T_GOOD_WAIT, T_REALIGN and T_RETRAIN set to 30, 40 and 600 us, server not started.
       Lane 2 held at 0 until STATUS shows the retrain step, then released, and the
       forwarded clock and lanes cut for 30 us. Link up, then a one-tile stripe exact,
       ALIGN_LOSS 1. The log must hold lost alignment, wait for good, realign and retrain
       with class 5, the first two steps timed as in ``recovery_ladder``, then the lost
       clock (0x06) and the PLL reset step with class 6 in one cycle, no more than
       T_CLOCK_LOST and 2 us after the cut, then link up, with no receive reset step or
       link down after the retrain step
   * - ``clock_fault_to_down``
     - CI
     - T_GOOD_WAIT, T_REALIGN and T_PLL_RESET set to 30, 40 and 70 us, server not
       started. Lane 2 held at 0 until STATUS shows the realign step, then released, and
       the forwarded clock and lanes cut for 200 us. STATUS must show LINK_DOWN within
       500 us. 200 us later T_PLL_RESET is set back to 1,000 us and LINK_RETRY written.
       Link up within 1,500 us, then a one-tile stripe exact. The log must hold lost
       alignment, wait for good and realign with class 5, then the lost clock and the PLL
       reset step with class 6 in one cycle, link down with class 6 after the 70 us
       timer, the LINK_RETRY write with argument 0, the PLL reset step with class 6 and
       link up, with no retrain or receive reset step after the realign step
   * - ``train_fail_eye``
     - CI
     - Edges of lane 2 spread over 1,700 ps from power-up, an eye of about 86 ps (3.4
       taps). STATUS must show TRAIN_FAIL within 400 us. The spread is then removed, the
       host waits for WORD_ALIGNED, holds CONTROL.RX_RESET for 5 us, and STATUS must show
       WORD_ALIGNED with TRAIN_FAIL clear after the new training. One-tile stripe exact,
       ALIGN_LOSS 0, and the log must hold link up and stripe done and no lost alignment,
       lost clock, ladder step or link down
   * - ``confirm_timeout``
     - CI
     - T_GOOD_WAIT 300 us and T_REALIGN 1,000 us, server not started. Lane 2 held at 0
       until STATUS shows the wait for good, then released, while bit 1 (lane 1) of every
       16th input word is flipped, so 16 idle words in a row never arrive. The start of
       the realign step is computed from the log entry of the wait for good, and the bad
       words stop 19 us into that step. Polled every 2 us, STATUS must show PAUSE while
       WORD_ALIGNED is clear, WORD_ALIGNED still clear 150 us into the step (the word
       budget and a whole delay sweep, 161.6 us, less 12 us for the read) and set within
       217 us (the budget, the longest training and 30 us). Link up in the realign step,
       one-tile stripe exact, ALIGN_LOSS 1, and the log must hold lost alignment, wait
       for good (300 us) and realign with class 5, then link up, with no later ladder step
   * - ``lane_skew_four_bits``
     - CI
     - Input lane 2 delayed by 4 bit periods from power-up. Polled every 5 us for 400 us
       after the core reset (two of the longest trainings and 50 us), STATUS must show the
       link in training with PAUSE set and WORD_ALIGNED clear. The delay is then removed,
       the link must come up within 500 us and the one-tile stripe must be exact. A write
       of CONTROL.COUNTER_CLEAR must then bring PKT_GOOD, which was not 0, and LOST_EVENTS
       to 0. The log must hold link up, logged after the delay was removed, and stripe
       done, and no ladder fault, step or link down
   * - ``hit_rate_93``, ``hit_rate_88``, ``hit_rate_80``
     - CI
     - Eight tiles of 187 aligned 32 x 32 leaves (5,984 word updates), a share of which read
       cells used nowhere else, for hit rates by line reads of 93.0%, 87.7% and 79.7% in the
       model. Exact or flagged, never wrong, both hit rates reported
   * - ``stripe_tile_report``
     - CI
     - The 80% layout, STRIPE_TILE read in packets 10 to 15 of tiles 1 and 2 must name that
       tile. After the underrun abort, STRIPE_TILE and the abort entry in the event log must
       name the tile of the ABORT packet
   * - ``dose_dense``
     - CI
     - Two tiles of the ``one_tile`` layout with the generator's random tables sent in random
       order (halves in either order, about one in three sent twice, records between the
       bitmaps). Exact
   * - ``dose_orient``, ``dose_edges``
     - CI
     - The layouts of ``two_tile`` and ``three_tile`` (every orientation and pair of
       orientations, cells across tile and stripe edges) on two tiles, with a random dose
       table for every cell. Exact
   * - ``dose_shared_bitmap``
     - CI
     - Dense layout in which every cell is described a second time under an unused number on
       the same blocks with another table, and every other leaf is placed under the second
       number. Exact
   * - ``dose_reload``
     - CI
     - The ``library_reload`` layout with tables. The third load describes the cells of the
       first on the same numbers and blocks with new tables, and every third cell of it has
       no DOSE record, so its DESC alone must restore the identity. Every stripe exact
   * - ``dose_in_stripe``, ``desc_in_stripe``
     - CI
     - Library with tables, a stripe, then the same stripe with a DOSE (or a DESC with the
       cell's own size and base) for its most placed cell at the start of tile 1, then the
       same stripe again. The DOSE carries a half that differs from the loaded table in
       every entry. One abort, stream error 11 of the broken stripe, the other two stripes
       exact with the loaded tables, LIBRARY_VALID still set
   * - ``dose_after_load``
     - CI
     - A DOSE with a changed half between LIB_END and the first STRIPE_START. The model
       must drop it with cause 11 and no stripe open. No abort, LIBRARY_VALID set, the
       stripe exact with the loaded tables. The image reports no error outside a stripe, so
       the cause is judged in the model alone
   * - ``dose_before_desc``
     - CI
     - A load with a DOSE for the most placed cell ahead of that cell's DESC, a stripe, a
       complete load of the same library and the stripe again. The first stripe aborted
       with stream error 12, the second exact, LIBRARY_VALID set at the end
   * - ``rate_envelope_dose``, ``rate_array_dose``
     - long
     - The layouts of ``rate_envelope`` and ``rate_array`` with a random table for every
       cell. Exact, output pixel rate of at least 2.17 Gpixel/s, hit rates reported
   * - ``rate_flat_dose``
     - long
     - 64 tiles of the generator's ``flat`` kind: 1,036 leaves per tile of three 24 x 4
       cells in turn, mirrored at random and placed inside the tile, each cell with a random
       table (about 7,000 word updates per tile). Exact, output pixel rate of at least 2.17
       Gpixel/s, hit rates reported
   * - ``tx_delay_pins``
     - CI
     - No stripe. TX_DELAY0 to TX_DELAY4 must read 0 after configuration. Lanes 0 to 15
       are written 0, 127, 5, 0, 64, 1, 0, 100, 127, 0, 33, 2, 0, 90, 0, 50 taps and
       tx_clk[1] 20, then tx_clk[0] 127. Each write must read back and, 6.83 us after it,
       move every pin by its own change of taps times 25 ps within 5 ps, timed against a
       forwarded clock that did not move. After a core reset from ``rst_n`` every field
       must read 0 and every pin must be back at its timing after configuration. The
       output checker is not judged, because the written delays skew the lanes by up to
       1.8 bits on purpose and the receiver loses the words
   * - ``system_pll_stop``
     - CI
     - Two stripes of two tiles. Once stripe 0 has sent four packets with beam_blank low,
       the system PLL loses its reference for 3 us (core_clk and the SDRAM clocks stop).
       The lock-loss criteria below apply
   * - ``system_lock_dip``
     - CI
     - As ``system_pll_stop``, but LOCK of the system PLL falls for 5 ns, starting 2 ns
       after a rising edge of core_clk, while every clock runs on. The dip lies between two
       rising edges of the 13.33 ns core clock
   * - ``transmit_pll_stop``
     - CI
     - As ``system_pll_stop``, with the transmit PLL losing its reference for 5 us, so
       tx_eclk and tx_sclk stop while core_clk runs
   * - ``transmit_clock_stop``
     - CI
     - As ``transmit_pll_stop``, but LOCK of the transmit PLL stays high throughout, so only
       the watch of tx_sclk can see the stop. beam_blank must rise within four link words
       (57.1 ns) of the output stop, and the flag must name tx_sclk as its source
   * - ``abort_drops_waiting_load``
     - CI
     - Stripes 200 to 202 of four tiles, stripe 203 with a POP at depth 0 before its last
       TILE_END and the same library again, sent back to back. The second LIB_BEGIN accepted
       and LIBRARY_VALID set at the abort (cause 2, error 2), LIBRARY_VALID set through the
       flush and the discard, the resend from the named stripe in stream order with the load
       exact, one abort, library valid at the end
   * - ``abort_drops_waiting_load_tx_reset``
     - CI
     - The same with stripes 300 to 302 and a transmit reset landing in tile 1 of stripe 300,
       cause 3
   * - ``load_waits_for_link``
     - CI
     - Library A and stripe 0x400, then library B (same cells and sizes, bitmaps inverted)
       sent and its LIB_BEGIN accepted while 0x400 is on the link, stripe 0x401 with a POP at
       depth 0 in tile 0 and stripe 0x402. One abort with stream error 2, 0x400 once and exact
       from library A, 0x402 exact from library B
   * - ``abort_after_last_packet_whole``
     - CI
     - Two-tile stripes 0x51 to 0x54, each followed by a two-tile stripe except the last, and
       an SDRAM reset landing 14.0, 9.7, 5.4 and 1.0 us before the end of each, inside its last
       15.1 us. A stripe that reached the blanker whole is never named in STRIPE_STATUS, every
       stripe reaches the blanker once and exact after the resends
   * - ``abort_after_last_packet_whole_stream``
     - CI
     - The same with two-tile stripes 0x51 to 0x53 and a held one-tile stripe whose POP at
       depth 0 lands 12, 7 and 2 us before the end, stream error 2
   * - ``stripe_status_number_on_link``
     - CI
     - Stripes 0x1234 and 0xBEEF. STRIPE_STATUS 0x00011234 and 0x0001BEEF while each is on the
       link, 0x0002BEEF at the end
   * - ``stripe_done_event_number``
     - CI
     - The same stripes, then exactly two stripe done entries (0x31), 0x1234 then 0xBEEF
   * - ``stripe_status_cause_cleared``
     - CI
     - Stripe 1 aborted with stream error 2, stripe 2 exact, then STRIPE_STATUS 0x00020002
   * - ``control_two_events``
     - CI
     - One CONTROL write with RESUME and LINK_RETRY on a link that is up. The log must hold
       0x41, and 0x42 with argument 1 unless LOST_EVENTS rose by one
   * - ``tx_reset_after_done_one_open``
     - CI
     - One-tile stripe 0x64, then four-tile stripe 0x65, and stripe 0x66 held at the server.
       Once 0x64 has ended, the only stripe end since bring-up, INT_STATUS is cleared and a
       transmit reset is written when 0x65 reaches packet 18, so it cuts 0x65 in tile 1.
       Only 0x64 and 0x65 opened before the reset, and 0x66 is released after it. With the
       host procedure held off, STRIPE_STATUS must read 0x10330065, INT_STATUS must have
       STRIPE_ABORT and LOG_EVENT set and STRIPE_DONE clear, STATUS must show DISCARDING,
       and the stripe entries of the event log must be exactly 0x31 with 0x0064 and 0x30 with
       0x3001. The input of 0x66 must be discarded (DISCARDING still set and discarded beats
       seen 60 us after it is sent, no stripe opened). After the resume, 0x65 and 0x66 are
       the only stripes opened, 0x65 is cut once and then exact, 0x64 and 0x66 are exact
       once, the log holds the resume and then only the done entries of 0x65 and 0x66, and
       STRIPE_STATUS reads 0x00020066 with DISCARDING clear
   * - ``tx_reset_after_done_later_open``
     - CI
     - Two-tile stripes 1 and 3 and one-tile stripe 2. A transmit reset cuts stripe 1 in
       tile 0 with no stripe ended, and the host procedure resumes with STRIPE_STATUS
       0x10330001. Once the resent stripe 1 has ended, INT_STATUS is cleared and a
       transmit reset is written when stripe 2 is on the link and stripe 3 has opened behind
       it, by packet 8 of stripe 2, so it cuts stripe 2 in tile 0. STRIPE_STATUS must read
       0x10330002, the stripe entries must be exactly 0x30 with 0x3000, 0x31 with 0x0001 and
       0x30 with 0x3000, and INT_STATUS and STATUS are judged as above. The resend must open
       stripes 2 and 3 only, stripe 2 is cut once and then exact, stripe 3 is exact once,
       and the log after the resume and the final STRIPE_STATUS (0x00020003) are judged as
       above
   * - ``tx_reset_cuts_spared_stripe_after_done``
     - CI
     - Two-tile stripes 0x66 to 0x68. Once 0x66 has ended, the only stripe end since
       bring-up, INT_STATUS is cleared and the end of 0x67 is computed from the first header
       of its tile 1. An SDRAM reset lands 12.9 us before that end, with 0x68 opened, and
       the CONTROL write that follows it at once also sets TX_RESET, which lands 3.7 us
       before the end and cuts 0x67 in tile 1. STRIPE_STATUS must read 0x10330067, the
       stripe entries must be exactly 0x31 with 0x0066, 0x30 with 0x4001 and 0x30 with
       0x3001, and INT_STATUS and STATUS are judged as above. The two aborts are 9.2 us
       apart, less than one SPI write, so INT_STRIPE_ABORT cannot be cleared between them
       and is judged after both. The library and the stripes from 0x67 on are resent, and
       0x67 is cut once and then exact. The log after the resume and the final STRIPE_STATUS
       (0x00020068) are judged as above
   * - ``tx_reset_after_underrun``
     - CI
     - Three-tile stripe 0x70 of 24,000 updates per tile, which ends in one ABORT packet at
       tile 2 and is not sent again, then a new library, one-tile stripe 0x71, three-tile
       stripe 0x72 and one-tile stripe 0x73 held at the server. The underrun must read
       STRIPE_STATUS 0x10130070 with DISCARDING set and the stripe entry 0x30 with 0x1002.
       After the resume and RESTART, 0x71 ends and a transmit reset is written when 0x72
       reaches packet 18, with exactly one ABORT packet and two stripe ends counted at the
       pins since bring-up. STRIPE_STATUS must read 0x10330072, the stripe entries since the
       underrun must be exactly 0x31 with 0x0071 and 0x30 with 0x3001, no further ABORT
       packet may appear, and INT_STATUS, STATUS, the discarded input of 0x73, the resend of
       0x72 and 0x73 and the final STRIPE_STATUS (0x00020073) are judged as in
       ``tx_reset_after_done_one_open``
   * - ``tx_reset_right_after_underrun``
     - CI
     - The same with stripes 0x74 to 0x76 and no stripe between the underrun and the cut
       stripe 0x75, so one ABORT packet and one stripe end are counted at the reset. The
       stripe entries after the underrun must be exactly 0x30 with 0x3001
   * - ``tx_reset_stripe_tail``
     - CI
     - One-tile stripes from 0x80, each sent only after the last attempt was judged, so no
       other stripe is in progress. Each attempt writes CONTROL.TX_RESET to stop the lanes
       in a window of bits between 49 bits before and 18 bits after the end of the last CRC
       word, and clears it 1 to 4 us after that write ends. Write starts keep the phase to
       core_clk of ``tx_reset_cut``. The stops are taken to lie on one grid of 7-bit loads,
       and each stop bounds the delay from a write start to the first load that can take
       the reset. Each attempt takes the window and core cycle with the largest share of
       that delay range landing in the window, so the windows of 2 to 5 and 2 to 8 bits
       after the end and of 2 to 8 bits before it are aimed at when the stripe has a load
       boundary there. The end of the last CRC word is taken as the end of the last HEADER
       plus 129 words, and the stop from ``output_stops()`` as a range of bits from that
       end, logged for every attempt with the window and the expected landing.
       When the whole range lies at least 2 bits before the end, STRIPE_STATUS must read
       0x1033nnnn, INT_STATUS must have STRIPE_ABORT set and STRIPE_DONE clear, STATUS
       must show DISCARDING, the only stripe entry in the log must be 0x30 with 0x3000,
       and the checker must see the packet of row 240 cut. The host then clears
       INT_STATUS, writes resume and has the server send RESTART and the stripe again.
       When it lies at least 2 bits after the end, STRIPE_STATUS must read 0x0002nnnn,
       STRIPE_DONE must be set and STRIPE_ABORT clear, DISCARDING clear, the only stripe
       entry 0x31 with the stripe number, and the stripe exact. Otherwise either set is
       accepted when it is complete. Fails unless at least three distinct landings cut the
       last packet, one of them 2 to 8 bits before the end and one in a payload word, and
       two leave it whole, one of them 2 to 8 bits after the end, within 26 attempts. A last
       resend must be exact
   * - ``core_reset_link_trains``
     - CI
     - Link trained on idle words, ``rst_n`` low for 2 us. SUP_STEP 0 in every STATUS read
       until WORD_ALIGNED is set again, INT_LINK_UP not set before alignment, one link-up
       event logged after the last read without alignment and no ladder step
   * - ``counter_clear_all``
     - CI
     - One-tile stripe with a corrupt packet and its replay, framing errors on idle words
       that overflow the event log. Cache, refresh and link counters and LOST_EVENTS
       nonzero, then COUNTER_CLEAR. Each counter holds only what happened after the clear
       (SDRAM_REFRESH within the refreshes at the pins, PKT_GOOD within the packets sent),
       TIME keeps counting
   * - ``cache_bytes_row_mask``
     - CI
     - One leaf per stripe, each stripe held until the one before is exact: a 32 x 30 cell
       twice, a 32 x 32 cell clipped to rows 0 to 21 and then to rows 10 to 31. CACHE_BYTES
       of each leaf 16 per block row used, and CACHE_READS, CACHE_HITS, CACHE_HIT_BYTES and
       LINES_FETCHED as the resident lines give
   * - ``sdram_refresh_count_resets``
     - CI
     - Eight SDRAM_RESET pulses at seeded moments at least 1 us from a refresh, five after
       an odd number of periodic refreshes. Eight REFRESH commands in each initialization,
       SDRAM_REFRESH equal to the periodic REFRESH commands at the pins

The training scenarios place their faults on idle words before the server starts, so
the stripe after the recovery is the one judged.

Each training scenario was seen to fail with ``make mutant`` on one edited copy of the
design. With the alignment never setting ``train_fail`` and a word budget that runs out in
the confirm state starting word alignment again instead of the delay sweep,
``train_fail_eye`` times out waiting for TRAIN_FAIL and ``confirm_timeout`` finds word
alignment back 19 us into the realign step. The outcomes of LINK_RETRY and of a clock lost
in a ladder step were each seen to fail on a supervisor edited to the other outcome:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Edit of ``rip_supervisor.sv``
     - Result
   * - LINK_RETRY taken in training, and a lost clock in a ladder step not logged (the
       behaviour before these outcomes were specified)
     - ``link_retry_in_training`` finds a PLL reset step with class 0 after the write.
       ``clock_fault_in_step`` and ``clock_fault_to_down`` find no lost clock in the log
   * - The PLL reset step entered on a lost clock with the class that started the ladder
     - ``clock_fault_in_step`` and ``clock_fault_to_down`` find the PLL reset step with
       class 5
   * - LINK_RETRY taken in the up state
     - ``link_retry_in_training`` finds the supervisor in the PLL reset step 20 us after
       the write on the link that is up

In the four lock-loss scenarios the host procedure is held off from the lock drop until
20 us after the lock returns, and the scenario fails on any of these:

* beam_blank at the pin rising more than 2 ns after the lock drop (the primitive models
  have no delay; the bound in the Clock and reset plan, section "Loss of lock to
  beam_blank", is 21.3 ns), or falling again
  before the resume write
* STRIPE_STATUS after the lock returns not naming stripe 0 as aborted with cause 5 (clock
  loss) and the resume wait, or STATUS without CLOCK_LOSS and the source bit of the fault
* stripe 0 not flagged or cut on the output, or more than one abort handled by the host
* no stripe-abort entry (0x30) with cause 5 in [15:12], or no clock loss entry (0x32)
  with the source bit, in the event log
* CLOCK_LOSS still set in STATUS at the end

A missed bound does not end the run, so the later criteria are reported too. Where the
lock loss reset the core, the host enables its interrupts again, waits for WORD_ALIGNED
and SDRAM_READY, writes the resume bit, has the server send RESTART, the library and
every stripe from the aborted one, and writes EXPECTED_SEQ with the first new sequence
number. Otherwise the abort interrupt is served as after any abort. Both stripes must then
be exact.

Diagnostics scenarios
---------------------

The diagnostics scenarios drive the unit through SPI as the host procedure of the
specification does. A run is started by writing DIAG_FIRST, DIAG_LAST, DIAG_SEED and then
DIAG_CONTROL with START, and its end is seen in INT_STATUS.DIAG_DONE, which is set whether
or not the interrupt is enabled. Every result register is then read, and STATUS must no
longer show DIAG_RUNNING. Expected values are stated from the data functions of the
specification (D(a) = DIAG_SEED xor {a[8:0], a[22:0]}, the walking patterns) and the
board fault, and the library CRC comes from the model (``block_crc`` over
``library_image``). Ranges are short to keep the CI set small.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Scenario
     - Set
     - Contents and pass criteria
   * - ``diag_modes_clean``
     - CI
     - A one-tile stripe, then a library check over the library's blocks, whose CRC must
       equal the model's. One stored word is flipped in the SDRAM model, and a second
       check must give the model's CRC of the changed image. The data bus, address bus
       and March tests then pass, the March with INT_DIAG_DONE enabled so that host_irq
       must rise and fall when the bit is cleared. Five starts and five passed ends must
       be in the event log, and the library must be invalid after the destructive modes
   * - ``diag_modes_faults``
     - CI
     - DQ9 stuck at 0 in the data bus test (32 errors, expected 0x200, read 0), row lines
       3 and 8 shorted in the address bus test (2 errors at word 0, read D(2^19), bits
       14 and 19), a bad word in a March over 256 words (5 errors, bits of the mask). The
       March must pass again once the fault is removed
   * - ``diag_window_scan``
     - CI
     - Offsets -4 to +5, each applied as the interface manual states. At each, the data
       bus, address bus and a March over 256 words, and the phase of the clock pin at the
       SDRAM model (3,500 ps plus the offset in steps of 166.7 ps, within 2 ps). An offset
       passes when all three tests pass, and it must then have no late sample at the
       SDRAM. The widest passing run must lie within one step of the predicted window of
       the clock and reset plan (section SDRAM clock phase) at each edge. Offset 0 must be
       clean again afterwards
   * - ``diag_window_scan_full``
     - long
     - The same over -24 to +23, one whole SDRAM clock period, with a March over words 0
       to 1,023. The bring-up procedure's March over 65,536 words would take about three
       hours of simulation, and the window edges are set by the pin timing, not by the
       range
   * - ``diag_stop_then_stripe``, ``diag_clock_loss_then_stripe``
     - CI
     - A library of a 256 x 256 cell at block 40 is loaded, and a library check from block
       40 is cancelled by a STOP or by a 100 ns lock dip of the transmit PLL. The cancel
       must find line reads outstanding and a line of the placed cell among them (up to
       four attempts), every read the unit issued must have returned when it ends, and the
       check must end cancelled with reason 8 or 10 and the library valid. The stripe that
       places the cell first must then be exact
   * - ``diag_phase_core_reset``
     - CI
     - Offset +2 applied, a data bus test, the clock pin 3,833 ps after the command pins.
       A write outside an SDRAM reset is ignored. After a core reset SDRAM_PHASE still reads
       +2 applied, the same offset written again takes no step, and the clock pin is still
       at 3,833 ps
   * - ``diag_load_then_place``
     - CI
     - Three reloads, each with a one-block cell written last and read alone by the first
       placement that follows at once, exact through the unit's skid registers
   * - ``diag_destroys_library``
     - CI
     - Stripe 0 exact, a March, then stripe 1 without a load must abort with stream error
       12 and be flagged. After the resume, RESTART, a reload and stripe 2 must be exact
   * - ``diag_refused_busy``
     - CI
     - A START with the SDRAM held in reset (reason 1), with reversed March and block
       ranges (7), with the clock loss flag set (2), during a library load (4) and during
       a stripe (3). The stripe must be exact afterwards
   * - ``diag_records_during_test``
     - CI
     - A library check over 600 blocks with stripe 1 sent at its start and a second START
       that must be ignored. Once stripe 1 has been sent, 50 us later and with the check
       still running, the cache read counter must not have moved. Then a March with a
       reload and stripe 2 sent at its start. Both stripes must be exact, stripe 1 must
       reach the output after the check's end, and two starts must be in the log
   * - ``diag_resets_mid_test``
     - CI
     - An SDRAM reset in a March cancels it with reason 9. A START placed in the first core
       cycle after an SDRAM reset ends (the reset request held from the harness and let go
       so that the two meet) must be refused with reason 1. A core reset in a March leaves
       DIAG_STATUS idle and nothing in the log, a START whose CS_N fell during the core
       reset is ignored, and one that begins in the first cycle after a core reset must
       pass or be refused with reason 1 or 5

The start rule's reasons 5 and 6 (render path and miss path busy with no stripe open)
cannot be reached from the pins, because a stripe stays open while its tiles render, so
only the unit bench shows them. A START that begins in the first cycle after a core reset
lands about 9 us later, when the SDRAM has been initialized again but the frames are still
being swept, so it is refused with reason 5.

The scenarios reach into the design in two places, both in ``tb_top.sv``: the ports of
``rip_diag`` give the line reads issued and returned, the reads outstanding at a cancel and
the cycles of a start and of the end of an SDRAM reset, and ``sdram_reset_hold`` forces the
SDRAM reset request. The netlist run has neither.

SDRAM loss timing
-----------------

The cache registers mem_ready, so it can take an engine request in the first cycle of an
SDRAM loss. Such a request is kept as a pending miss, or served if it hits, and its miss
is issued again once the SDRAM returns. The cache unit bench check
``cache.cache_loss_first_cycle`` (``tb/unit_link/cache_test.cpp``) offers a request in
exactly that cycle, as a hit and as a miss in sets 0x00, 0x37 and 0xFF, and in exactly
the first cycle in which mem_ready is back, as a new miss and as a merge into a miss that
the loss cancelled. Losses last 1, 2, 3, 40 and 300 cycles, and the words of the
cancelled reads are delivered first after the return. The request in the first cycle of
the loss must be granted in that cycle, and every request must be answered once with its
four correct beats. A hit needs no read and a miss exactly one, issued after the return.
A merge whose register fills while the tags are swept reads its line a second time,
because the sweep takes the fill's tag write.

At the pins, the reset reaches the stripe control before mem_ready falls, and the abort's
flush closes the engine port from the next cycle. With the reset request forced in core
cycle 0, the scenarios gave:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cycle of the offer
     - Core cycle
     - Outcome at the pins
   * - First cycle of the reset in the core
     - 3
     - mem_ready still 1, no flush. One request granted (two requests offered on the
       thrashing library, four on the resident one) and dropped in s1 by the flush
   * - First cycle of the loss
     - 4
     - Flush running, no grant. The thrashing library still had three requests offered,
       the resident one none
   * - First cycle after the reset
     - 9
     - Flush running, skids empty, no grant
   * - First cycle of mem_ready again
     - 62
     - Flush running, skids empty, no grant. No line request offered in that cycle,
       because the cache registers mem_ready

A request accepted in the first cycle of a loss and answered after the return can
therefore be shown only in the unit bench.

Two resets up to 54 cycles apart are seen by the cache as one loss, because mem_ready
does not return between them. From 56 cycles on the cache sees two, with 0 to 8 line
reads in flight at the second. In no pair did a word of a cancelled read reach the
controller's port. The cache no longer depends on that for two losses, because its
epoch has two bits. The unit check ``cache_loss_old_epoch`` delivers the words of a read
issued before two losses and passes, and it failed on the one-bit epoch of release 1.1
(``runs/cache-s3-epoch.md``).
The start latency is measured from the first word of the packet that carries
STRIPE_START to the first header of the stripe. The output pixel rate counts 4,096 pixels
per packet slot over the time from the first header to the last CRC word.

Dose tables in the engine unit bench
------------------------------------

``tb/unit/engine/dose_test.cpp`` drives one ``rip_engine`` with table writes on its
``table_*`` ports, one per cycle while the engine is idle, then with stamps. The cache is
modelled from the raw bitmaps, and the reference tiles come from the model rendering
bitmaps already passed through each cell's table, so the lookup is judged against the rule
that a table applies to every pixel before orientation and shift. Each run has the checks
``completes``, ``tiles match the model pixel by pixel``, ``tile marks`` and ``line requests
and handshake``. The library has 15 cells from 1 x 1 to 256 x 256 pixels, a quarter of
their pixels 0. The cache modes, the library and the line reads are shared with
``engine_test.cpp`` through ``tb/unit/common/engine_bench.h``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run or check
     - Contents
   * - ``random tables, all orientations and shifts``
     - Eight tiles, one per orientation, of 32 stamps each at shifts 0 to 31, random cells and
       tables. Once with every request answered after 3 cycles and once with stalls
   * - ``table writes in stream order``
     - New writes over the loaded tables: DOSE halves followed by a DESC (identity expected),
       a DESC with both halves and a second half 1 (the later half expected), or a plain
       reload
   * - ``one cell, identity table``, ``alternating cells``
     - Two tiles of 259 stamps each of 24 x 4 cells with random orientations and positions,
       once all of one cell with the identity table and once of three cells in turn, each
       with its own random table
   * - ``alternating tables cost no cycle``
     - The cycles from the first command to the last MARK with three cells and tables must
       not exceed those with one cell. A stall on a change of cell or table shows here
   * - ``flush after N updates of a stamp``
     - A full-tile R90 stamp at shift 3 is flushed for 12 cycles once its command has been
       taken and N word updates (0, 40, 700, and 300 with stalls) have left. The cache and
       merge drop what they hold. Two tiles of 12 stamps of other cells follow and must match
   * - ``every nonzero level to 15``, ``table entry 0 stays 0``
     - Every table maps 1 to 15 to 15. The tiles must match and hold exactly as many nonzero
       pixels as the model's, so zero pixels, block padding and the shift fill stay 0

SDRAM controller unit bench
---------------------------

``tb/unit_link/sdram_tb.sv`` runs ``rip_sdram_ctrl`` with the SDRAM model, as unit
``sdram`` of ``make unit``. The SDRAM clock pin follows sdram_clk by 3.5 ns. Every word
written through the library port is kept in an image, and every beat of a line read is
compared with it.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Contents
   * - ``initialization``
     - mem_ready rises after power-up, with a request held on the port from the start
   * - ``write_then_read``
     - 48 lines at spread addresses and the last word of the SDRAM written, then the lines
       read back
   * - ``read_efficiency``
     - 1,024 consecutive lines at 350 MB/s or more, with at least 10 refreshes inside the
       stream, refresh_count equal to the model's count, no refresh interval above
       7,200 ns and at least one refresh next to a read
   * - ``sdram_reset``
     - An SDRAM reset with line reads in flight. mem_ready must fall, no beat of a
       cancelled request may arrive, and 32 lines written after the reset read back
   * - ``first_access_after_reset``
     - A request offered before mem_ready returns is answered
   * - ``timing_figures``
     - A second instance of the model, with a power-up wait of 200 ns, is driven from the
       bench alone. Each figure is probed with one pair of commands spaced exactly at the
       figure, which must raise no violation, and then 0.5 ns short of it, which must raise
       exactly the violation of that figure

The pairs of ``timing_figures`` are: a command before the power-up wait, ACTIVE to READ
and to WRITE (tRCD), PRECHARGE to ACTIVE, REFRESH and LOAD MODE (tRP), ACTIVE to PRECHARGE
(tRAS), ACTIVE to ACTIVE in one bank (tRC), ACTIVE to ACTIVE in two banks (tRRD), REFRESH
to ACTIVE, REFRESH, PRECHARGE and LOAD MODE (tRFC), WRITE to PRECHARGE (tWR), LOAD MODE to
ACTIVE after one clock (tMRD), a mode register with CAS latency 2, and two REFRESH
commands 7,200.5 ns apart. Because tRAS and tRP add up to tRC, the tRC pair closes its row
with a write with auto precharge. The pins change halfway between two clock edges, well
outside the model's setup and hold windows. tRAS max and the bus rule are not probed.

Diagnostics unit bench
----------------------

``tb/unit_link/diag_tb.sv`` runs ``rip_diag`` with ``rip_sdram_ctrl`` and the SDRAM model,
as unit ``diag`` of ``make unit``. The clocks are those of the image, and the SDRAM clock
pin follows sdram_clk by 3.5 ns from a generator of its own. The bench drives the start
rule inputs, the dispatcher's write port and the cache's line port, and grants the cache
invalidation three cycles after it is asked.

Expected results come from a reference in the bench that runs each mode as the
specification defines it (section SDRAM diagnostics) on a memory with the same board
fault, expressed in word address bits: the data bus patterns, the 24 address bus words
with D(a), and March C- with the line as the cell, a line's reads before its writes. Its
writes go to the faulty word address, and its line reads pass only the start of each
burst of eight through the fault and count word address bits 2:0 from there, as the part
does. It gives the state, the error count, the first failing address with its expected
and read values, the failing bits and the CRC. Each run is judged against it, and each
fault case also against values worked out by hand from the data functions. A word that
the reference never wrote reads as the model's fill pattern of its location. Only a fault
on column lines 0 to 2 may reach such a word, and in any other case the read voids the
expectation and fails the test.

In the address bus test every address fault must fail the run. Where the fault changes
only word address bits 3 to 22, the failing bits must equal those of the specification's
rule (bit n, and bit n + 23 for n below 9). Column lines 0 to 2 (word address bits 0 to 2)
are driven by the burst counter within a burst, so a fault on them brings in words that
the run never wrote. The rule names no failing bits for them, and a short of one of them
with a higher line must show at least the higher line's bits.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Contents
   * - ``refused_before_ready``
     - A start while the SDRAM initializes is refused with reason 1
   * - ``data_bus_clean``, ``address_bus_clean``, ``march_clean``
     - Every mode passes on the clean model. The March runs over an unaligned range of
       693 words, the last seven words of the SDRAM and a single word. The data bus test
       and the long March need at least one refresh inside the run
   * - ``data_stuck_0``, ``data_stuck_1``, ``data_short_and``, ``data_short_or``
     - DQ5 stuck at 0, DQ17 stuck at 1, DQ3 and DQ12 wired-AND, DQ30 and DQ31 wired-OR in
       the data bus test
   * - ``row_stuck_0`` to ``bank_short``
     - Row lines 4 and 11, column lines 6 and 2 and bank lines 1 and 0 stuck, and rows 4
       and 9, columns 6 and 1 and both banks shorted, in the address bus test. Column line 2
       stuck at 1 gives two errors, the second at word 4, whose read wraps to column 0.
       Columns 6 and 1 shorted must show bits 8 and 31
   * - ``burst_column0_stuck_0``, ``burst_column1_stuck_1``, ``burst_column_short``
     - Column line 0 stuck at 0, column line 1 stuck at 1, and column lines 0 and 2
       wired-AND in the address bus test. Each run must fail, with the first error at word
       0 reading D(1), D(2) and D(4) respectively. The later errors read locations that the
       run never wrote
   * - ``march_bad_word``, ``march_row_fault``
     - A bad word in a March range fails its five reads. Row line 0 stuck at 0 folds lines
       0x80 to 0x8F onto lines 0 to 15, 128 lines away, so the read-ahead of 8 lines cannot
       reorder the two
   * - ``library_check``
     - The specification's two CRC examples (a block of zeros, 0xB2AA7578, and a block of
       word indices, 0x90D5523A), then five blocks written through the dispatcher's port
   * - ``refresh_after_write``
     - Each write that the unit hands to the controller is followed by a refresh forced
       into it (the controller's refresh timer held at its deadline for one SDRAM cycle),
       in the data bus, address bus and March tests. At least one refresh must reach the
       SDRAM between a write's acceptance and its WRITE command
   * - ``library_check_bad_word``
     - One bad word in a block gives the reference CRC of the corrupted block, which
       differs from the clean block's
   * - ``start_rule``
     - Each refuse reason alone, stripe and load together (reason 3), and an empty March
       and block range (reason 7)
   * - ``stop_with_reads_outstanding``, ``clock_loss_with_reads_outstanding``
     - A STOP or the clock loss flag with at least four line reads of a library check
       outstanding. At the end every read the unit issued must have returned, no beat may
       reach the cache, and the cache then reads the last eight lines in flight correctly
   * - ``sdram_reset_mid_test``, ``core_reset_mid_test``
     - A reset during a March. The SDRAM reset cancels with reason 9 within 200 cycles,
       the core reset leaves the unit idle, and a start in the first cycle after either
       reset ends is refused with reason 1, then a run passes

Throughout the bench, ``lib_wr_empty`` must be 0 whenever a word that the dispatcher's
port has taken has not yet been taken by the controller, so the word in the unit's skid is
counted in the empty check.

Unit ``diag_drain`` runs the bench on a copy of ``rip_diag.sv`` whose element boundary
does not wait for the write path to drain (``planted-diag_drain``), and passes only when
the bench fails on it. ``refresh_after_write`` fails there: the first read of the
descending M3 element overtakes the last writes of M2 and reports a false fault at word
0x44D.

Input link sequencer unit bench
-------------------------------

``tb/unit_link/rx_seq_tb.sv`` runs ``rip_rx_seq`` alone, as unit ``rx_seq`` of ``make
unit``, with a packet buffer model of one cycle read latency. Packets carry 64 payload
words in sequence order, and every delivered payload word is compared with the word
expected next.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Contents
   * - ``burst_full_rate``
     - Four packets committed at once. All 264 words must be read in 264 consecutive
       cycles
   * - ``trailing_full_rate``
     - The committed pointer moves one word per cycle for eight packets. The 528 words
       must be read within 529 cycles, which allows the one cycle that a read waits for
       the registered word-ready flag
   * - ``random_commit_and_stall``
     - One to three words committed at random, with ``pkt_ready`` low in 30% of cycles,
       for 40 packets. No read may start while the read pointer equals the committed
       pointer

``make -C tb/unit_link planted-rx_seq_stale`` runs the bench on a copy whose word-ready
flag ignores the read in flight, and ``planted-rx_seq_room`` on a copy whose prefetch
room is one word short. All three checks fail on the first, and the two rate checks on
the second.

Receive alignment unit bench
----------------------------

``tb/unit_link/rx_align_test.cpp`` runs ``rip_rx_align`` alone on one clock, as unit
``rx_align`` of ``make unit``. The bench models the four delay lines (128 taps of 25 ps,
CFLAG at either end) and samples each lane from the serial stream at its whole-bit skew,
its byte phase and its delay, with random bits within 0.06 bit periods of a data edge. The
delay lines and the sampling near an edge are shared with the ``rx_link`` bench through
``input_lanes.h``. A lane's skew counts positive when the lane lags. After every lock the bench sends three
packets of 20 to 59 random words, each followed by one to three idle words, and compares
the words out. The outcome that the pin plan states for each skew against lane 0 is:
aligned with exact words up to 3 bits, no lock and a new delay sweep at 4 bits, and a
lock with wrong words from 5 to 8 bits.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Contents
   * - ``skew_lane1`` to ``skew_lane3``
     - One lane skewed by -8 to +8 bits, the others at 0, at each of the eight byte
       phases (136 trainings each). A lock must come within 13,949 cycles of the reset
   * - ``skew_lane0``
     - Lane 0 skewed by -8 to +8 bits, so the other three lanes are off together
   * - ``skew_mixed_inside``
     - All 343 mixes of lanes 1 to 3 within 3 bits of lane 0, with lane 0 spread over -8
       to +8 bits and every lane inside -8 to +8. All must align with exact words
   * - ``skew_mixed_any``
     - 240 random skews of -8 to +8 bits on all four lanes, each lane within 8 bits of
       lane 0
   * - ``train_fail``
     - Lane 2 with an eye of 5, 12 and 63 taps. ``train_fail`` set for 5 taps only
   * - ``confirm_timeout``
     - From the end of the delay sweep, bit 1 of every 16th word is flipped until the
       sweep starts again, which must happen before the centring and the word budget have
       run out. The budget must run out in the confirm state for at least one of up to
       eight error phases (read from the state register, which the bench build keeps
       public), and the next training must lock with exact words
   * - ``realign``
     - ``realign`` after a lock with lanes at +3, -3 and +1. Lock again within the word
       budget, no delay load or move, exact words
   * - ``retrain_moved``
     - Lane 1 locked at one skew, moved to another within 3 bits of lane 0, then
       ``retrain``. Lock within two trainings and exact words, for moves of +3 to -1, -3
       to +1, +2 to -2, -2 to +2 and +3 to 0

``retrain_moved`` failed on commit ef7eda9, because a retrain left the fabric offsets of
the last lock in place, so a lane whose skew moved up by 4 bits (-3 to +1, -2 to +2)
read a rotation of -4 and was never accepted. Every handover from the delay sweep to
word alignment now sets the offsets back to the middle, and the check passes.

``make -C tb/unit_link planted-rx_align_sign`` runs the bench on a copy of
``rip_rx_align.sv`` whose rotation is not sign-extended, so no lane that lags lane 0 can
align. Nine of the ten checks fail on it.

Transmit clock watch unit bench
-------------------------------

``tb/unit_link/tx_watch_test.cpp`` runs ``rip_tx_watch`` alone, as unit ``tx_watch`` of
``make unit``. The bench drives tx_sclk and the sample clock (8 ns) edge by edge in
picoseconds. A sample taken within 1.0 ns of a toggle edge, on either side, is resolved
at random by writing the first stage, which the bench build keeps public. The enable
rises 53 ns after tx_sclk starts, as the start sequence raises ``tx_ready``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Contents
   * - ``nominal_ratio``
     - 12.5 ns against 8 ns for 500 us at 16 start phases. The detector must stay low
   * - ``ratio_sweep``
     - Periods of 10.5 to 13.5 ns in steps of 0.25 ns, each for 20 us while the period
       drifts by 2% up or down. The detector must stay low
   * - ``slow_clock_trips``
     - A 17 ns tx_sclk, whose levels always span two sample periods, must trip the watch
   * - ``stop_latency``
     - 4,000 stops at spread phases. The detector must rise within 37.0 ns of the last
       tx_sclk edge and stay high
   * - ``stop_on_purpose``
     - The enable falls, and tx_sclk stops 0 to 20 ns later, in 400 trials. The detector
       must stay low
   * - ``restart``
     - The detector must fall within 100 ns of tx_sclk running again

``make -C tb/unit_link planted-tx_watch_short`` runs the bench on a copy with two equal
samples in place of three. Every check but ``slow_clock_trips`` fails on it.

Line coverage
-------------

``make coverage`` builds the CI set with ``--coverage-line``, runs it, merges the data of
every scenario and reports for each file of ``rtl/`` the lines that were entered
(``coverage_report.py``). The target is 90% of all design lines. The unit benches do not
count towards it.

Verilator 5 never counts a ``return`` inside a ``case`` branch of a function, even when the
branch runs, so ``step_limit`` and ``step_event`` of the supervisor assign their result
instead.

The lines below were not entered in the coverage runs of ``runs/supervisor-outcomes.md``
on a52b1a1 and 6cd2d2b, whose design files are the same. Line numbers refer to them.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - File
     - Lines
     - Reason
   * - ``rip_event_log.sv``
     - 92, 151, 152, 155 to 158
     - Events arriving at a full log and the overflow entry. Filling the 512 entries takes
       more than 2 ms of events, so the case is kept to the long set
       (``replay_log_overflow``). The unit bench ``event_log`` enters these lines
       (``full_and_overflow``, ``saturation``)
   * - ``rip_event_log.sv``
     - 94, 172
     - A source that raises an event while its previous one is still held. That needs a
       second event from one source in the next cycle while a source of higher priority
       also holds one. Host writes are a whole SPI transaction apart, and no CI scenario
       makes the supervisor or the stripe control log in two consecutive cycles. The unit
       bench enters these lines (``busy_source``)
   * - ``rip_event_log.sv``
     - 167
     - LOST_EVENTS stopping at 0xFFFFFFF0. It needs 4,294,967,280 lost events, about 57 s
       of core time at one loss per cycle, which no simulation reaches, the unit bench
       included
   * - ``rip_supervisor.sv``
     - 293
     - ``default`` branch of the state machine, which holds only its nine defined states
   * - ``rip_rx_align.sv``
     - 305, 306
     - Lane 0 reads a byte that is no rotation of the idle byte during word alignment.
       That needs packet words or bit errors on lane 0 while word alignment runs, for
       example a realign step while the server still sends, which no CI scenario places
       there
   * - ``rip_rx_align.sv``
     - 358
     - ``default`` branch of the alignment state machine, which holds only its 11 defined
       states

Running
-------

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Target
     - Action
     - Limit per scenario
   * - ``make primitives``
     - Model checks of ``primitives_test.sv``
     -
   * - ``make sim``
     - Model checks, then the CI set in parallel
     - 480 s
   * - ``make rate``
     - Model checks, then the long set
     - 6,000 s
   * - ``make coverage``
     - CI set built with ``--coverage-line``, line coverage of the files in ``rtl/``
       against 90%. A failing scenario fails the target after coverage is reported.
     - 900 s
   * - ``make fourstate``
     - Icarus run of ``rip_top`` from power-up through reset and three PLL faults, then a
       library with dose tables and a one-tile stripe
     -
   * - ``make dp16kd``
     - Check of the block RAM model in its 36-bit mode
     -
   * - ``make gatesim``
     - ``one_tile``, ``dose_dense`` and ``diag_modes_clean`` on the synthesized netlist
       (top level: ``make gatesim`` synthesizes first)
     - 3,600 s
   * - ``make mutant``
     - One ``sed`` edit in a copy of one design file must make a scenario fail
     -
   * - ``make debug``
     - Build with waveform tracing
     -

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Variable
     - Default
     - Use
   * - ``BUILD``
     - ``../build/tb``
     - Build folder
   * - ``JOBS``
     - 12
     - Parallel scenarios and Verilator jobs
   * - ``ONLY``
     -
     - Scenario names for ``sim`` and ``rate``
   * - ``TOP_FILES``
     - files of ``rtl/files.f``
     - Design file list
   * - ``MUTANT_FILE``, ``MUTANT_EDIT``
     -
     - Design file and ``sed`` expression of ``mutant``
   * - ``MUTANT_SCENARIO``
     - ``one_tile``
     - Scenario that must fail on the mutant

A scenario runs alone as ``Vtb_top --scenario NAME`` and ends with a line of the form
``RESULT NAME PASS`` or ``RESULT NAME FAIL: reason``.

Before the result line the harness prints how the scenario used the output checker, and
then each verdict that the scenario recorded itself on a line starting with ``judged:``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Checker line
     - Meaning
   * - ``checker: N passed, N failed``
     - The stripes judged by the checker. Any failure fails the scenario.
   * - ``checker: N passed, N failed, expected: ...``
     - A checker probe, whose planted fault must be judged WRONG and nothing else
   * - ``checker: not judged in this scenario, ...``
     - The scenario does not use the output, and says why (``tx_delay_pins``)

A scenario that neither leaves the checker out nor expects its failures fails with the
count of checker failures, even when its own checks pass.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Option
     - Effect
   * - ``--list``
     - Prints every scenario with its set
   * - ``--seed N``
     - Seed of the harness
   * - ``--quiet``
     - No progress log
   * - ``--coverage FILE``
     - Writes the coverage data of a coverage build
   * - ``--trace FILE FROM_US TO_US``
     - Writes a VCD of the given window, from a ``debug`` build only
   * - ``--differences FILE``
     - Lists every output word that differs from the model

For every stripe that differs from the model, the harness prints how many pixels lie
below and above the model's values and where the first difference is.

Icarus cannot parse the RTL, so ``fourstate`` has yosys elaborate it into plain Verilog
first (``proc``, no optimization of logic). ``rst_n`` is released at 1 us. After the
resets, LOCK of the system PLL falls for 5 ns at 20 us, the transmit PLL loses its
reference from 30 to 33 us and the system PLL from 40 to 43 us, and tx_clk[0] and
sdram_clk must show no edge while their PLL has no reference. beam_blank and
host_irq, sdram_cke and the SDRAM command pins must be known from the first nanosecond,
the other control outputs from 12 us on, and any SDRAM model violation fails the run.
Icarus has no associative arrays, so the SDRAM model keeps a direct-mapped store of 65,536
words in this run. Its slot is the low 16 bits of the word address, bank bits included,
so a library of contiguous words up to that size fits, and an overwritten entry is
reported as a violation.

Four-state simulation has no configuration step, so every flip-flop starts unknown. The
device starts each one at its preset or reset value, and the design relies on that where
the core reads a register of a domain whose clock has not yet run. Those registers
carry the same value as an initial value, which synthesis maps to the value it already
gives the flip-flop:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - File
     - Registers
     - Initial value
   * - ``rip_clocks.sv``
     - ``rx_stop``, ``rx_div_rst``, ``tx_stop``, ``tx_div_rst``
     - 1, edge clocks stopped
   * - ``rip_rx_link.sv``
     - ``clear_sync``, ``clear_ack``, ``heartbeat_count``
     - 0
   * - ``rip_rx_align.sv``
     - ``aligned``, ``train_fail``
     - 0

After the PLL faults the run opens the link as the host does. It polls STATUS over SPI
until the input is aligned and the SDRAM is ready, writes the resume that clears the
clock loss flag left by the faults, writes EXPECTED_SEQ 0 and then sends the input
stream of the ``fourstate_s9`` case of ``tests/cases`` (a library of six cells with random
dose tables in random order, and one tile of 12 leaves), starting a packet only while
pause is low. The run passes only when every word has been sent, beam_blank has fallen
and risen again for the stripe, and STATUS shows the library valid, all within 1.5 ms.
It then runs two diagnostics through SPI, a library check of blocks 0 and 1 and a data
bus test at word 0x7FFFF0, and each must end as passed within 200 us.
tx_data is one of the control outputs that must stay known, so an unknown table entry
on the way to the output fails the run. The run stops waiting at its first unknown
control output, reads STATUS once more and fails. A passing run ends near 541 us of
simulated time, with the library check done in 12.5 us and the data bus test in 49.9 us
(commit c820606).

``gatesim`` writes the netlist of ``build/synth/rip_top.json`` as Verilog and takes the
cell models of the yosys share directory where they exist. The yosys library declares
``DP16KD`` as an empty box, so the netlist run uses the model in ``ecp5/DP16KD.sv``
instead. ``gate_cells.v`` models the tristate buffers that yosys leaves in the netlist.
Before the netlist is built, every block RAM mode of the netlist must have run in the
co-simulation of ``dp16kd_memories.sv`` against yosys's mapping. That file contains one
memory per mode, among them a 1,024 x 1 memory written on one port and read on the other
in every cycle, which is how the dispatcher keeps the cells described since LIB_BEGIN.
