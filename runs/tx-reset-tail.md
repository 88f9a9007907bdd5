# Transmit reset at the end of a stripe (review row F11)

A transmit reset that stopped the lanes in the last words of a stripe's last packet cut that
packet at the pins while the stripe was reported done. The gearbox changed its end toggle as
the CRC word entered the 128-to-112-bit gearbox, about four tx_sclk cycles before its last
bit left the 7:1 serializers, and the reset synchronizer stopped the serializers
asynchronously at any bit. The framer dropped only the ends it saw while tx_in_reset was
high, which closed the first core cycle of that window and, the other way round, would have
aborted a stripe whose end reached the core a cycle after the reset.

## Fix (commits 29e86f9 and d941307)

- The transmit reset request enters the domain through three tx_sclk registers
  (`tx_request_sync` in `rip_clocks`). From its first edge the gearbox gives 0 to the lane
  and forwarded clock registers. The serializers are reset only by the held path (core
  reset, transmit PLL start-up, clock loss, `tx_serial_rst`), so the lanes stop between two
  7-bit loads that the gearbox has handed over.
- The end toggle changes two edges after the CRC word is taken, in the cycle in which the
  lane register takes its last bit, and not when the reset is seen in that cycle.
- The framer takes every end and underrun event, also while the domain is held, and hands
  the stripe control a transmit reset delayed by eight core cycles (`tx_reset_settled`).
  The end and reset synchronizers are two registers each and can resolve a cycle apart, so
  an end that left the pins before the stop is counted before the abort. `last_queued`
  is cleared at the delayed reset, so a spared stripe stays on the link through the window.
- beam_blank takes the reset one cycle later than before, because the lanes now stop
  about two tx_sclk cycles after tx_rst: `tx_reset_cut` measured beam_blank 0.36 link
  words after the stop with the first commit and 1.29 words with the second.

## Scenario

`tx_reset_stripe_tail` (`tb/scenarios_txreset_tail.cpp`) times CONTROL.TX_RESET writes so
that the lanes stop in windows from 49 bits before to 18 bits after the last bit of a
one-tile stripe's last CRC word, and judges each attempt by where the lanes stopped. It
requires at least three distinct cut landings (one 2 to 8 bits before the end, one in a
payload word) and two whole ones (one 2 to 8 bits after the end). A cut stripe must read
STRIPE_STATUS 0x1033nnnn with one abort entry of cause 3, INT_STRIPE_ABORT and DISCARDING;
a whole one 0x0002nnnn with a done entry and no abort.

| RTL | Result | Wall time |
|---|---|---|
| 3882e27, first version of the scenario | FAIL, 7 of 15 landings 3 to 23 bits before the end reported done | 59.5 s |
| aab05d0 (RTL of 3882e27), final version | FAIL, 6 of 16 wrong: 5 cut landings (-20 to -6 bits) reported done, one landing 3 to 6 bits after the end reported done while the checker saw row 240 cut | 76.8 s |
| 7f8aeb6 (RTL of 29e86f9), final version | PASS, 16 attempts, cut at -46 to -4 bits, whole at 0, +2, +3, +7 and +17 bits, last resend exact | 73.9 s |
| d941307, first version | PASS, 15 attempts | 73.7 s |

On the mended RTL every stop fell on one 12.5 ns grid (stop time mod 12,500 ps equal in all
15 attempts of one run), as the 7-bit loads predict, and the scenario aims at windows on
that grid. With the attempt limit forced below what the windows need, it fails with "the
aiming did not reach the landings needed".

With 29e86f9 the CI set passed 91 of 91 and `make unit` 303 and 106. After d941307 the 35
transmit, reset and clock scenarios of the CI set and `make unit` passed again. The framer
unit bench's clock check was changed with 29e86f9: the forwarded clock bits are now
registers, so the bench judges them against the reset level of the previous edge and also
requires 0 in reset.
