# Release simulation runs

These runs of the top-level testbench were made on commit 0c1bea4 with the changes
described below present in the working tree (`rtl/rip_clocks.sv`, `rtl/rip_sdram_ctrl.sv`,
`tb/fourstate_tb.sv`, `tb/ecp5/DP16KD.sv`, `tb/dp16kd_test.sv`, `tb/Makefile`). The tools
were Verilator 5.046, Icarus Verilog 13.0 and Yosys 0.69.

| Command | Result |
|---|---|
| `make lint` | clean |
| `make fourstate` | pass after the fix below, failed before it |
| `make sim` | 12 passed, 0 failed |
| `make unit` | render 245 passed, link 37 passed and 1 listed known failure (`sdram.first_access_after_reset`) |
| `make coverage` | 93.5% of design lines against a target of 90%, all 12 scenarios passed |
| `make rate` | 7 passed, 1 failed (`pause_honored`) |
| `make gatesim` | `one_tile` exact on the netlist after the block RAM model fix below, failed before it |

## Four-state reset run

The run failed with unknown SDRAM command pins from the end of the SDRAM reset
(2.7 us) to the end of the run, with CKE at 1.

```
ERROR: sdram_model.sv:153: sdram_model: unknown command pins at 2735000
fourstate: control outputs 101xxxx1110000000000000000 at 12002.143 ns (...)
FOURSTATE FAIL: 0 unknown values of beam_blank/host_irq, 34080 of other control outputs, 7159 SDRAM model errors
```

The elaborated Verilog keeps the configuration value of `initialized`
(`reg initialized = 1'h0;`) and the I/O register models start at 0, so the flow was not at
fault. The first SDRAM clock edge (75 ns) comes before the first core clock edge. The SDRAM
reset synchronizer is only set through its asynchronous input from the core domain, so at
that edge `sdram_rst` and `init_done` were both unknown. `initialized` samples `init_done`
on every edge and then holds its own value, so it stayed unknown. Every reset then loaded
the initialization counter with an unknown wait, and the command decode followed it. On the
device these registers start at their reset or preset values, but the RTL relied on that
without stating it.

The fix is in three places:

- `sdram_hold` and `sdram_sync` in `rip_clocks.sv` start at 1, so the SDRAM domain is in
  reset from configuration, as `core_sync` already was for the core.
- `initialized` is set only while the SDRAM domain is out of reset, so an unknown or stale
  `init_done` cannot reach it.
- `out_cke` and `out_command` start at 0 and inhibit. The pad registers load them on the
  first SDRAM clock edge, and without a start value CKE and the command were unknown for
  one clock at 75 ns.

The start values equal the reset values of the same registers. The testbench now also
requires CKE and the command pins to be known from the first nanosecond. Run on a copy of
`rip_sdram_ctrl.sv` without the start values of the output registers, that check failed.

```
fourstate: SDRAM cke/cs_n/ras_n/cas_n/we_n xxxxx at 75.000 ns
FOURSTATE FAIL: 0 unknown values of beam_blank/host_irq, 1 of the SDRAM command pins, 0 of other control outputs, 0 SDRAM model errors
```

| Count | Before | After |
|---|---|---|
| Unknown beam_blank or host_irq values | 0 | 0 |
| Unknown SDRAM CKE or command values from 1 ns | not checked | 0 |
| Unknown values of other control outputs from 12 us | 34,080 | 0 |
| SDRAM model errors | 7,159 | 0 |

```
fourstate: at 12000.0 ns pause=1 beam_blank=1 host_irq=0 spi_miso=0 cs_n=1 tx_clk=00 tx_data=ffff
FOURSTATE PASS: no unknown control output after reset (run to 60000.0 ns, 4453 tx_clk[0] edges)
```

The run ends at 60 us, before the 100 us power-up wait, so the initialization commands
are seen only in the Verilator runs. The receive and transmit reset synchronizers have
the same form without start values. They cause no unknown output in this run and were
left unchanged.

## Line coverage

Design line coverage over the CI set is 93.5% (3,126 of 3,342 lines). Every file not
listed below is at 92% or more.

| File | Lines | Hit | Coverage |
|---|---|---|---|
| `rip_supervisor.sv` | 147 | 87 | 59.2% |
| `rip_regs.sv` | 152 | 112 | 73.7% |
| `rip_rx_align.sv` | 201 | 154 | 76.6% |
| `rip_tx_gearbox.sv` | 94 | 80 | 85.1% |
| `rip_event_log.sv` | 83 | 71 | 85.5% |

In the supervisor, no step of the recovery ladder (wait for good, realign, retrain,
receive reset, PLL reset, link down) is entered by the CI set. In the registers, the
ladder timer writes and the reads of the cache counters and of several link counters are
missed, and in the aligner the retrain path and the word budget time-out.

## Long runs

The output rate is measured at the lanes from the first header to the last CRC word of a
stripe. An underrun aborts a stripe instead of slowing it, so every stripe that is sent
shows the same 2.1721 Gpixel/s, and the rate of 2.17 Gpixel/s is shown by the two rate
scenarios finishing exact. The cache figures are read from the counter registers at the
end of the run. Scenarios without figures do not report them.

| Scenario | Result | Rate (Gpixel/s) | Start latency (us) | Hits by reads | Hits by bytes | Lines fetched |
|---|---|---|---|---|---|---|
| `rate_envelope` | pass, exact, 1,024 packets | 2.1721 | 75.8 | 99.85% | 99.85% | 65 |
| `rate_array` | pass, exact, 1,024 packets | 2.1721 | 55.5 | 99.90% | 99.90% | 8 |
| `beyond_envelope` | pass, underrun abort at tile 3 | 2.1721 | 149.3 | 99.03% | 99.03% | 65 |
| `thrash_library` | pass, underrun abort at tile 2 | 2.1721 | 661.4 | 0.00% | 0.00% | 5,074 |
| `reordered` | pass, exact after one replay | | 72.8 | | | |
| `lost_clock` | pass, exact after one replay | | | | | |
| `pause_ignored` | pass, 27 overflows, two replays, flagged | | | | | |
| `pause_honored` | fail, time-out after 6,000 us | | | | | |

`pause_ignored` passes on overflow, replay and no WRONG stripe. Its stripe was flagged by
an underrun abort at tile 2, not by the overflow, for the layout reason given next.

`pause_honored` failed for two reasons.

```
stripe 0: FLAGGED, 33 packets, aborted at tile 2 row 0
[   598.703 us] abort: STRIPE_STATUS 0x10130000, stripe 0 cause 1 error 0
[   607.903 us] server: resending from layout section 1
stripe 0: FLAGGED, 33 packets, aborted at tile 2 row 0
failure: time-out after 6000 us waiting for every stripe on the output
  INT_STATUS     0x00000149
  STRIPE_STATUS  0x10130000
```

The layout of `run_pause` has up to 17,741 word updates per tile, more than twice the
7,690 of the specification's workload envelope. Tile 2 is not ready in time, so the stripe
aborts with the underrun cause at tile 2 and does so again every time it is resent. The
scenario asks for an exact stripe, so it cannot pass with this layout. The layout was not
changed.

The second abort raised no STRIPE_ABORT interrupt, so the host never wrote RESUME and the
stripe controller waited until the time-out. `rip_top.sv` raises the abort event when
{last stripe, outcome, cause} differs from its value a cycle earlier. A resent stripe
keeps its number and the outcome stays aborted until a stripe completes, so a second
underrun of the same stripe changes none of them, and neither the interrupt nor the event
log entry is raised. In a copy of `rip_top.sv` that takes the event from the rising edge
of `wait_resume`, all 23 aborts in the 6,000 us were serviced, and the run still timed
out because of the layout. `rip_top.sv` itself was not changed.

## Netlist smoke test

`make gatesim` synthesizes the design, writes the netlist as Verilog, builds it with
Verilator (11 minutes) and runs `one_tile`. The first run timed out with the stripe still
running and the SDRAM read traffic stopped after 16 READ commands.

```
failure: time-out after 3000 us waiting for every stripe on the output
  STRIPE_STATUS  0x00010000
sdram: 16 reads, 506 refreshes, longest refresh interval 6936 ns, 0 reads of unwritten words
RESULT one_tile FAIL 3341.6 us simulated in 493.8 s: time-out after 3000 us waiting for every stripe on the output
```

Yosys maps 512-word memories as a pseudo dual port, a DP16KD with both widths at 36 that
writes through port A, with byte enables on ADA[3:0], and reads through port B, with bits
17:0 on DOA and 35:18 on DOB. 54 of the 126 block RAMs of the netlist are in this mode (the
merge banks, the cache tags, the event log and the SDRAM response FIFO). The model in
`tb/ecp5/DP16KD.sv` handled widths of 18 bits and less only, so these memories returned
wrong data. The model now has the 36-bit mode, following the connections of the yosys
mapping because no data sheet is on the machine. `make dp16kd`, which `gatesim` now runs
first, writes and reads the model in this mode. It failed on the model before the change.

```
dp16kd: row 3 reads 000000000, expected 910005600
dp16kd: row 4 reads 800080000, expected abcdef012
dp16kd: row 511 reads c000c0000, expected f0f0f0f0f
DP16KD FAIL: 3 errors
```

With the model fixed, `one_tile` passes on the netlist with the same SDRAM traffic and
start latency as the RTL run.

```
stripe 0: EXACT, 16 packets
[   487.339 us] stripe 0 start latency 87.1 us (STRIPE_START sent to first header)
sdram: 634 reads, 50 refreshes, longest refresh interval 7048 ns, 0 reads of unwritten words
RESULT one_tile PASS 487.3 us simulated in 47.8 s
```

The netlist was synthesized before a comment-only edit of `rip_clocks.sv`. The netlist
run has no timing, so it checks the mapping and the cell models, not the routed delays.

## Not run

`make release` was not run as a whole. The place and route runs, `make pack` on the
changed netlist, the planted-bug runs, `make model` and `make formal` were not run. Only `one_tile` was run on the netlist. The 18-bit and narrower
modes of the DP16KD model are still not checked by any test.

## Long runs on commit 0a4d1d8

After the abort-event fix, the lighter pause layout and the request skids, `make rate`
gave 8 passed, 0 failed.

| Scenario | Result | Rate (Gpixel/s) | Start latency (us) | Hits by reads and bytes | Lines fetched |
|---|---|---|---|---|---|
| rate_envelope | exact, 64 tiles | 2.1721 | 76.3 | 99.85% | 65 |
| rate_array | exact, 64 tiles | 2.1721 | 56.0 | 99.90% | 8 |
| beyond_envelope | flagged, underrun at tile 2 | 2.1721 until the abort | 147.4 | 98.86% | 65 |
| thrash_library | flagged, underrun at tile 2 | 2.1721 until the abort | 661.6 | 0.00% | 5,069 |
| pause_honored | exact, 17 pause changes, no overflow | | | | |
| pause_ignored | exact after 3 overflows and a replay | | | | |
| reordered, lost_clock | exact after a replay | | | | |

`pause_honored` had failed before because its layout carried up to 17,741 updates per
tile, beyond the envelope, and because the abort interrupt was raised only when the
stripe status changed, so a second identical abort was never serviced. The layout now
has 100 leaves per tile and the interrupt follows the rising edge of the resume wait.
