==============
SDRAM bring-up
==============

A new board is brought up with the diagnostics unit before it writes masks.
The host first proves the data and address wiring, then finds the SDRAM
clock phase at which the interface works and keeps the centre of that window
for the board, then tests the whole SDRAM and finally checks the library
after each load. The modes, their data and results are defined in the
specification, section SDRAM diagnostics, and the registers in the interface
manual.

Phase offset
============

The SDRAM clock pin is driven from CLKOS3 of the system PLL, 157.5° after
sdram_clk. SDRAM_PHASE holds a signed offset from that phase in the PLL's
dynamic phase steps of 1/8 of the VCO period (166.7 ps at 750 MHz, 7.5° of
sdram_clk). A positive offset moves the SDRAM clock later. One SDRAM clock
period is 48 steps.

The offset is written only while the SDRAM domain is held in reset, and the
SDRAM is initialized again at the new phase when the reset is released. The
offset and the count of applied steps are kept through core and SDRAM resets
and cleared only by configuration, like the PLL itself. After configuration
the host applies the board's offset again before anything uses the SDRAM.

On the assumed part and board figures of the clock and reset plan (section
SDRAM interface timing, Margins), every path passes at offsets -1 to +2
(150° to 172.5°). At -2 (142.5°) the command setup margin is -0.07 ns, and at
+3 (180°) the read setup margin is -0.11 ns. The predicted window is
therefore four steps wide and its centre, taken as below, is offset 0.

Procedure
=========

1. After configuration, wait for SDRAM_READY in STATUS and record IMAGE_ID,
   which names the build.
2. Data bus test: mode 0 at word 0. Failing bits in DIAG_FAIL_BITS name the
   data lines.
3. Address bus test: mode 1. For each word address bit n from 3 to 22 that a
   stuck or shorted address line changes, DIAG_FAIL_BITS shows bit n (and
   bit n + 23 for n below 9). Address lines 4 to 6, 9 and 10 also set the
   CAS latency, the write burst mode and auto precharge, so a fault on them
   fails the test with failing bits that need not follow this rule. A fault
   on address lines 0 to 2 fails the test with failing bits that depend on
   words never written, so it names only that group of three lines.
4. Window scan, for every offset from -24 to +23:

   a. Set CONTROL.SDRAM_RESET and wait for STATUS.SDRAM_IN_RESET.
   b. Write the offset to SDRAM_PHASE and poll until BUSY is 0.
   c. Clear CONTROL.SDRAM_RESET and wait for SDRAM_READY.
   d. Run the data bus test, the address bus test and a short March (mode 2
      over words 0 to 65,535) with a new seed. The offset passes when all
      three pass.

5. Take the widest run of consecutive passing offsets. Its centre is the
   board's offset, rounded toward the lower offset when the run has an even
   number of offsets. Apply it as in steps 4a to 4c and keep it with the
   board's TX_DELAY values. A board with no passing offset has failed.
6. Full March: mode 2 over words 0 to 8,388,607.
7. Library load: the server sends the library.
8. Library check: mode 3 over the blocks of the library. The host compares
   DIAG_CRC with its own CRC over the bitmap words it sent, and repeats the
   check after any event that could have disturbed the SDRAM.

The short March covers words 0 to 65,535, which are rows 0 to 31 of all four
banks with every column, so every column, bank and data line toggles in it,
and the activates and precharges of every bank fall inside it.

A loss of lock of the system PLL during a scan is a clock loss like any
other. It resets the core, which keeps the offset and the applied count, so
the scan continues at the offset that was applied.

Duration
========

The durations are computed from the controller's command rate (250 MB/s for
single-word writes, 350 MB/s for line reads), from the library check's rate
of one word per core cycle (300 MB/s), from about 45 core cycles for
one write, drain, read and return, and from 64 SCK cycles (10.24 us) for one
SPI transaction. None of them was measured.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Time
   * - Data bus test
     - 64 x 45 cycles at 75 MHz, about 40 us
   * - Address bus test
     - 24 writes, a drain and 24 line reads one after another, about 15 us
   * - Short March, 65,536 words (256 KB)
     - 5 x 256 KB read at 350 MB/s (3.7 ms) and 5 x 256 KB written at
       250 MB/s (5.2 ms), 8.9 ms
   * - One offset of the scan
     - The three tests, about 20 SPI transactions (0.2 ms) and the
       SDRAM initialization after a reset (about 1 us), about 9.2 ms
   * - Window scan, 48 offsets
     - About 0.44 s
   * - Full March, 8M words (32 MB)
     - 160 MB read at 350 MB/s and 160 MB written at 250 MB/s, 1.1 s
   * - Library load
     - 4 ms per MB, limited by the SDRAM write rate of 250 MB/s
   * - Library check
     - 3.3 ms per MB at 300 MB/s, 0.11 s for the whole SDRAM
