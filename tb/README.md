# Top-level testbench

The testbench drives the pins of `rip_top` and judges every stripe that leaves the output
link against the C++ reference model. Verilator 5 runs the design with `--timing`, so the
PLLs, edge clocks and gearboxes of the image run from their own simulation models and the
input link is driven bit by bit. The harness links the model library (`libripmodel.a`), whose
layout generator, packetizer, data server and output checker it uses unchanged.

`tb_top.sv` holds the design, the SDRAM model, the 100 MHz oscillator, the board skew of the
input lanes and a receiver for the output link. The receiver is an `EHXPLLL` model locked to
forwarded clock 0, with its sampling clock a quarter of a bit period late, and it hands the
16 lanes and both forwarded clocks to the harness on both edges.

## Harness

| File | Contents |
|---|---|
| `tb_top.cpp` | Command line, one scenario per process, result line |
| `harness.h`, `harness.cpp` | Time keeping, input lanes, SPI host, host procedures, output path |
| `scenarios.cpp` | Scenarios and their pass criteria |
| `registers.h` | Register addresses and fields of the interface manual |
| `run_scenarios.py` | Runs a scenario set in parallel and prints `N passed, N failed` |
| `coverage_report.py` | Design line coverage from the merged Verilator coverage data |

The harness advances the simulation to the earliest of the next Verilator event, the next
input bit slot and the next SPI edge, in picoseconds. The input bit period is 1.786 ns
scaled by the receive clock offset, which moves as a sine of +-100 ppm with a period of
200 us. The lanes carry the words of the model's `LinkServer`, which sees the
`pause` pin 140 words late and sends a KEEPALIVE after 100 us of idle. Before the server
starts, the lanes carry idle words.

The SPI host runs mode 0 at 6.25 MHz. After power-up it reads ID in the first core cycle
after the core reset ends, enables the REPLAY_REQ and STRIPE_ABORT interrupts, waits for
WORD_ALIGNED and SDRAM_READY, writes EXPECTED_SEQ and starts the server once `pause` falls.
It then follows the host procedure of the specification.

| Interrupt | Host action |
|---|---|
| REPLAY_REQ | Read LAST_GOOD_SEQ, replay from the next number, clear the bit |
| STRIPE_ABORT | Clear the bit, read STRIPE_STATUS until RESUME_WAIT, write RESUME |

After a stream error the server's own script already holds the wait for the resume write
and the RESTART packet. After any other abort cause the server sends RESTART and then the
aborted stripe and every later one again, under new sequence numbers. An SDRAM reset abort
resends the library first.

Output words are deframed by the model's `OutputLaneAligner` and `OutputChecker`. A word
is passed on only once the next word has arrived with a good forwarded clock, so the word
cut by a transmit or core reset never reaches the checker. Every transmit reset written
through CONTROL and every core reset tells the checker that the sequence number restarts.

## Primitive models

The models in `ecp5/` follow the documented behaviour of the primitives. The figures below
are assumed where no data sheet is on the machine.

| Primitive | Behaviour |
|---|---|
| `EHXPLLL` | Output edges placed from the measured reference period on every phase detector edge. LOCK after 64 stable edges, lost after three missing periods or a period change above 1%. Phase in VCO cycles is CPHASE + FPHASE/8 |
| `ECLKSYNCB` | STOP taken on the falling input edge through two stages |
| `ECLKBRIDGECS` | Clock select |
| `CLKDIVF` | Counts both input edges. In 3.5 mode the output is high for four half periods and low for three. ALIGNWD holds the output for one input cycle |
| `IDDR71B` | Samples on both ECLK edges. Q0 is the earliest bit. An ALIGNWD rising edge moves the word boundary one bit earlier |
| `ODDR71B` | D0 leaves first, on the first ECLK edge after the loading SCLK edge |
| `DELAYF` | 128 taps of 25 ps, DIRECTION 0 adds delay, CFLAG at either end |
| `ODDRX1F`, `IDDRX1F` | D0 in the high half of SCLK. Both input samples appear together at the next rising edge |
| `OFS1P3DX`, `OFS1P3BX`, `IFS1P3DX`, `BB` | I/O registers and pad |
| `DP16KD` | Netlist simulation only. 1,024 rows of 18 bits, byte enables on ADA/ADB[1:0] at width 18, NORMAL, WRITETHROUGH and READBEFOREWRITE |

`primitives_test.sv` checks the models before every `sim` and `rate` run: output periods
and phases of the system PLL, edge alignment of the receive PLL under a drifting input,
no edge clock edges while stopped, a divided clock of 3.5 edge clock periods, an
ODDR71B to IDDR71B loopback that returns D0..D6 on Q0..Q6 at one of seven ALIGNWD
positions only, and the delay line steps and CFLAG.

The clock and reset plan (Gearbox bit order) states a two-bit rotation per ALIGNWD pulse. The model slips one bit. The
receive link depends only on the cyclic bit order, so either works with the design.

## SDRAM model

`sdram_model.sv` stores the 8M x 32 part sparsely and checks every command against the
figures below. Each violation is reported with `$error` and counted, and the harness fails
the scenario on any count. Unwritten words read as an address hash.

| Check | Figure |
|---|---|
| Power-up wait before the first command | 100 us |
| Initialization | PRECHARGE ALL, two REFRESH, LOAD MODE |
| Mode register | CAS latency 3, burst length 8, sequential |
| tRCD, tRP, tRRD | 15 ns |
| tRAS | 42 ns to 100 us |
| tRC | 60 ns |
| tRFC | 66 ns |
| tWR, tMRD | 2 clocks |
| Refresh | 8,192 per 64 ms, at most eight postponed, and at most 7.2 us between two refreshes as the interface manual states |
| Bus | no WRITE while unmasked read data is due |

Read data changes 5.4 ns (tAC) after the clock edge that precedes its CAS latency edge.
When refresh falls more than eight intervals behind, the contents are declared lost and a
later read of them is a violation. A PRECHARGE ALL after a pause of the power-up length
starts a new initialization, as the controller does after its own reset.

## Checks

`rx_commit_check.sv` is bound into `rip_rx_link`. It fails whenever the core reads the
packet buffer at or past the committed pointer of the receive domain, sampled live.

A scenario fails on a WRONG stripe, a stripe that never comes out exact (or flagged where
the model expects a stream error), a flagged count other than the one the scenario causes,
a time-out, an SDRAM model violation or a bind check failure.

## Scenarios

| Scenario | Set | Contents |
|---|---|---|
| `empty_stripes` | CI | A one-tile and a two-tile stripe without placements |
| `one_tile` | CI | One-tile stripe, dense overlaps |
| `two_tile` | CI | Two-tile stripe, all eight orientations |
| `three_tile` | CI | Three-tile stripe, cells across tile and stripe edges |
| `stack_limit` | CI | Hierarchy 16 deep |
| `corrupt_replay` | CI | One bit flipped in the first placement packet, replay, exact, log entries of the fault and the replay |
| `drop_replay` | CI | First placement packet dropped as sequence number 0, so the gap and the replay cross the wrap, exact |
| `malformed_restart` | CI | Missing POP, flagged stripe with error 6, next stripe exact after RESTART |
| `tx_reset` | CI | Transmit reset in tile 1 of the first of two stripes, resend, both exact |
| `rx_reset_replay` | CI | Receive reset between a corrupt packet and its replay, exact |
| `reset_first_access` | CI | Register reads right after each domain reset and in the first cycle after the core reset, then a one-tile stripe |
| `refresh_collision` | CI | Cache-thrashing stripe, refreshes met by line reads |
| `rate_envelope` | long | 64 tiles of 7,400 word updates each, rate, hit rates, latency |
| `rate_array` | long | 64 tiles, each one arrayed subtree |
| `beyond_envelope` | long | 18,000 updates per tile, twice the engines' update slots, must abort with the underrun cause |
| `thrash_library` | long | Cache-thrashing library over eight tiles |
| `reordered` | long | Last library packet sent after the first placement packet, replay, exact |
| `pause_honored` | long | Six tiles of 300 leaves sent at line rate, pause toggles, no overflow, exact |
| `pause_ignored` | long | The same with a server that ignores pause, overflow, replay, never wrong |
| `lost_clock` | long | Forwarded clock stopped for 20 us before the placements, exact or flagged |

The start latency is measured from the first word of the packet that carries STRIPE_START
to the first header of the stripe. The output pixel rate counts 4,096 pixels per packet
slot over the time from the first header to the last CRC word.

## Targets

| Target | Action |
|---|---|
| `make primitives` | Model checks of `primitives_test.sv` |
| `make sim` | Model checks, then the CI set in parallel |
| `make rate` | Long set |
| `make coverage` | CI set with `--coverage-line`, design line coverage against 90% |
| `make fourstate` | Icarus run of `rip_top` from power-up through reset, 60 us |
| `make gatesim` | `one_tile` on the synthesized netlist |
| `make mutant` | One `sed` edit in a copy of one design file must make a scenario fail |
| `make debug` | Build with waveform tracing |

A scenario runs alone as `Vtb_top --scenario NAME`. `--trace FILE FROM_US TO_US` writes a
VCD of the given window from a `debug` build, and `--differences FILE` lists every output
word that differs from the model. After every run the harness prints, per stripe, how many
pixels lie below and above the model's values.

`BUILD` defaults to `../build/tb`, and `TOP_FILES` replaces the design file list. Icarus
cannot parse the RTL, so `fourstate` has yosys elaborate it into plain Verilog first
(`proc`, no optimization of logic). beam_blank and host_irq must be known from the first
nanosecond, the other control outputs from 12 us on. `gatesim` writes the netlist of
`build/synth/rip_top.json` as Verilog and takes the cell models of the yosys share
directory where they lie. The yosys library declares `DP16KD` as an empty box, so the
netlist run uses the model in `ecp5/DP16KD.sv` instead.
