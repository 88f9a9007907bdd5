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
   * - ``scenarios.cpp``
     - Scenarios and their pass criteria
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
pattern is lost. Every transmit reset written through CONTROL and every assertion of
``rst_n`` tell the checker that the sequence numbers restart.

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
       The phase in VCO cycles is CPHASE + FPHASE/8.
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
     - 128 taps of 25 ps. DIRECTION 0 adds delay, and CFLAG is set at either end.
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
PLL under a drifting input, the absence of edge clock edges while stopped, a divided
clock of 3.5 edge clock periods, an ODDR71B to IDDR71B loopback that returns D0..D6 on
Q0..Q6 at exactly one of the seven ALIGNWD positions, and the delay line steps and CFLAG.

The clock and reset plan (Gearbox bit order) gives a rotation of two bits per ALIGNWD
pulse, while the model moves the boundary by one bit. The receive link depends only on
the cyclic bit order, so the design works with either.

SDRAM model
-----------

``sdram_model.sv`` stores the 8M x 32 part sparsely and checks every command against the
figures below. Each violation is reported with ``$error`` and counted, and the harness
fails the scenario on any count. Unwritten words read as a hash of their address.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Figure
   * - Power-up wait before the first command
     - 100 us
   * - Initialization
     - PRECHARGE ALL, two REFRESH, LOAD MODE
   * - Mode register
     - CAS latency 3, burst length 8, sequential
   * - tRCD, tRP, tRRD
     - 15 ns
   * - tRAS
     - 42 ns to 100 us
   * - tRC
     - 60 ns
   * - tRFC
     - 66 ns
   * - tWR, tMRD
     - 2 clocks
   * - Refresh
     - 8,192 per 64 ms with at most eight postponed, and at most 7.2 us between two
       refreshes as the interface manual states
   * - Bus
     - No WRITE while unmasked read data is due

Read data changes 5.4 ns (tAC) after the clock edge that precedes its CAS latency edge.
When refresh falls more than eight intervals behind, the contents are declared lost and a
later read of them is a violation. A PRECHARGE ALL after a pause of the power-up length
starts a new initialization, as the controller does after its own reset.

Pass criteria
-------------

``rx_commit_check.sv`` is bound into ``rip_rx_link``. It fails whenever the core reads the
packet buffer at or past the committed pointer of the receive domain, which it samples
live rather than through the synchronizer.

A scenario fails on any of these:

* A WRONG stripe
* A stripe that never comes out exact, or flagged where the model expects a stream error
* Fewer flagged stripes than the scenario causes
* A time-out, an SDRAM model violation or a failure of the bound check

More flagged stripes than planned are accepted, because an abort can also take an older
stripe that had not finished, and that stripe is resent.

The scenarios that accept a flagged stripe (``beyond_envelope``, ``thrash_library``,
``pause_ignored`` and ``lost_clock``) instead require that no stripe is WRONG and that
every stripe is judged. Each scenario adds its own criteria, listed below.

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
     - Six tiles of 300 leaves sent at line rate, pause toggles, no overflow, exact
   * - ``pause_ignored``
     - long
     - The same with a server that ignores pause, overflow, replay, never wrong
   * - ``lost_clock``
     - long
     - Forwarded clock stopped for 20 us before the placements, exact or flagged

The start latency is measured from the first word of the packet that carries
STRIPE_START to the first header of the stripe. The output pixel rate counts 4,096 pixels
per packet slot over the time from the first header to the last CRC word.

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
     - Icarus run of ``rip_top`` from power-up through reset, 60 us
     -
   * - ``make dp16kd``
     - Check of the block RAM model in its 36-bit mode
     -
   * - ``make gatesim``
     - ``one_tile`` on the synthesized netlist (top level: ``make gatesim`` synthesizes
       first)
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
first (``proc``, no optimization of logic). ``rst_n`` is released at 1 us. beam_blank and
host_irq, sdram_cke and the SDRAM command pins must be known from the first nanosecond,
the other control outputs from 12 us on, and any SDRAM model violation fails the run. Icarus has no associative arrays, so the
SDRAM model keeps a direct-mapped store in this run and reports a violation if an entry
is overwritten.

``gatesim`` writes the netlist of ``build/synth/rip_top.json`` as Verilog and takes the
cell models of the yosys share directory where they exist. The yosys library declares
``DP16KD`` as an empty box, so the netlist run uses the model in ``ecp5/DP16KD.sv``
instead. ``gate_cells.v`` models the tristate buffers that yosys leaves in the netlist.
