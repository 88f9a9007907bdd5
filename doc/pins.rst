Pin and bank plan
=================

The image runs on an LFE5U-85F in the CABGA554 package, which bonds 259 user I/O.
Package pins, banks, pair positions and pin functions are taken from the Trellis
database for the LFE5U-85F (``iodb.json``). The pin of every top-level port is set in
``constraints/rip_top.lpf`` and listed in the port table below. ``make pincheck`` runs
``scripts/pincheck.py``, which fails unless the LPF, this table, the port list of
``rip_top`` and the database agree with the rules of this chapter.

Bank plan
---------

Each bank has one VCCIO. The LVDS banks run at 2.5 V and every single-ended bank at
3.3 V, except that beam_blank is LVCMOS25 so that it can share bank 3 with the output
link.

+------+---------------+-----------+---------+------+------------------------------------------+
| Bank | Side          | VCCIO (V) | Bonded  | Used | Use                                      |
+======+===============+===========+=========+======+==========================================+
| 0    | top, left     | 3.3       | 32      | 6    | host SPI port, host_irq, rst_n           |
+------+---------------+-----------+---------+------+------------------------------------------+
| 1    | top, right    | 3.3       | 40      | 0    | spare                                    |
+------+---------------+-----------+---------+------+------------------------------------------+
| 2    | right, upper  | 2.5       | 32      | 16   | output link group 0 (clock, lanes 0-6)   |
+------+---------------+-----------+---------+------+------------------------------------------+
| 3    | right, lower  | 2.5       | 48      | 21   | output lane 7, group 1, beam_blank       |
+------+---------------+-----------+---------+------+------------------------------------------+
| 4    | bottom, right | 3.3       | 14      | 12   | SDRAM address                            |
+------+---------------+-----------+---------+------+------------------------------------------+
| 6    | left, lower   | 3.3       | 48      | 45   | SDRAM data, masks, clock, command, bank  |
|      |               |           |         |      | address; 100 MHz oscillator              |
+------+---------------+-----------+---------+------+------------------------------------------+
| 7    | left, upper   | 2.5       | 32      | 12   | input link and pause                     |
+------+---------------+-----------+---------+------+------------------------------------------+
| 8    | bottom, left  | 3.3       | 13      | 0    | configuration flash only                 |
+------+---------------+-----------+---------+------+------------------------------------------+

The used count includes the complement pin of each LVDS pair. Bank 8 holds only
configuration pins (the flash data, chip selects and control), so no port is placed there.

Differential pairs
------------------

An LVDS port is named in the LPF by its true pin, which is PIO A of an A/B pair, and
nextpnr places the complement on PIO B. True LVDS output drivers exist only on the A/B
pairs of the left and right banks. nextpnr also accepts IDDR71B and ODDR71B only at PIO
A or C. Every LVDS port of the design is therefore placed on PIO A of an A/B pair, which
satisfies both rules. The complement pins are never used for anything else.

The forwarded input clock (rx_clk) is on C2/C1, the GPLL0 input pair of the upper-left
PLL, and the oscillator (clk100) on W2, the GPLL0 input of the lower-left PLL. The four
input data pairs take the next A/B pairs of bank 7 (D4, D2, F2, F5) with on-chip 100 ohm
differential termination (``DIFFRESISTOR=100``). The pause pair is a true LVDS output on
J6/K6. K5 and K4 remain as spare pairs.

Note that nextpnr refuses an IDDR71B whose input also drives another cell. The rx_clk
pad feeds the receive PLL, so the forwarded clock is not captured by a gearbox. Word
alignment is found from the idle pattern on the data lanes instead.

The right side has 20 A/B pairs (8 in bank 2, 12 in bank 3) and the output link needs
18. A group of 8 lanes and its forwarded clock needs 9 pairs, so only group 1 fits into
one bank. Group 0 takes all of bank 2 for its clock and lanes 0 to 6 and puts lane 7 on
the first pair of bank 3 (H24), next to bank 2. Group 1 is in bank 3 with its clock
(V23) in the middle of its lanes. K25 and V24 remain as spare pairs. beam_blank is on
N24, a PIO C pin of bank 3.

SDRAM split
-----------

The 32-bit SDR SDRAM needs 56 pins:

+----------------------------------------+------+
| Signal                                 | Pins |
+========================================+======+
| sdram_dq                               | 32   |
+----------------------------------------+------+
| sdram_dqm                              | 4    |
+----------------------------------------+------+
| sdram_a                                | 12   |
+----------------------------------------+------+
| sdram_ba                               | 2    |
+----------------------------------------+------+
| sdram_cs_n, ras_n, cas_n, we_n, cke    | 5    |
+----------------------------------------+------+
| sdram_clk                              | 1    |
+----------------------------------------+------+
| Total                                  | 56   |
+----------------------------------------+------+

The bottom edge bonds 27 user I/O, 14 in bank 4 and 13 in bank 8. Bank 8 carries the
configuration interface, so the bottom offers 14 usable pins against 56, and at least 42
SDRAM pins must go to another bank at 3.3 V. Banks 2, 3 and 7 run at 2.5 V for LVDS and
the right side needs 18 of its 20 pairs, so the lower-left bank 6 takes them. Bank 6
bonds 48 pins, fewer than 56, so the SDRAM cannot leave the bottom altogether either.

Bank 6 holds the data, masks and clock so that read capture sees the skew of one bank
only, together with the command and bank address lines: 32 + 4 + 1 + 5 + 2 = 44 pins,
plus clk100, 45 of 48. The 12 address lines use 12 of the 14 pins of bank 4. W1 and W3,
which are beside the oscillator input, are left unused.

Output lane skew
----------------

The output link runs at 560 Mb/s, a bit period of 1,786 ps. The blanker accepts a skew
of about 450 ps between its 16 lanes, a quarter of the bit period (446 ps), and that is
the budget. Only what differs between lanes counts against it. Jitter and duty-cycle
error of the transmit edge clock move every lane of that clock together, and all 18
ODDR71B share one edge clock, so they are not terms of this budget.

Every lane and both forwarded clocks pass through an ODDR71B, then a DELAYF, then the
LVDS buffer. nextpnr 0.11.1 accepts this chain and packs the DELAYF into the IOLOGIC of
its pin together with the ODDR71B (``ODDRXN.MODE ODDR71`` with ``DELAY.OUTDEL
ENABLED``). This was checked with a small design through ``synth_ecp5`` and
``nextpnr-ecp5 --85k --package CABGA554`` on pins C25, H24 and F22. The delay of each
pin is set in taps by the TX_DELAY registers and is 0 after a core reset. The
``tx_delay_pins`` scenario shows on the pins of the simulated image that each field moves
its own pin by its taps and no other pin, and that a core reset clears them
(Top-level testbench, section "Scenarios").

Output window
~~~~~~~~~~~~~

The ECP5 and ECP5-5G High-Speed I/O Interface technical note defines an aligned
interface as one in which clock and data transitions are aligned at the device pins
(section External Interface Description). Its section DDR Clock to Out Constraints for
Transmit Interfaces constrains the data output port against the forwarded clock output
port with tDIA and tDIB, and gives tDIA = tDIB = 0.16 ns for the aligned X2 transmit
interface at 400 MHz. The window is therefore stated at the package balls, and the
package delay of every pin of one interface lies inside it. The note takes the figures
from the External Switching Characteristics of the ECP5 and ECP5-5G Family Data Sheet,
which was not available here. No figure for the 7:1 gearing was found, so the same window
is assumed for ODDR71B at 280 MHz on speed grade 7.

The window holds a data pin against the forwarded clock of its own interface on the same
edge clock. The two forwarded clocks are in banks 2 and 3, so the edge clock skew between
the banks and the package delay difference of the two clock pins lie outside it and are
budgeted on their own. Lane 7 is in bank 3 and is counted with the pins of that bank,
which gives it the same worst case as a lane of group 1. Two lanes at opposite ends of
the window differ by 320 ps.

Budget
~~~~~~

The terms below are summed linearly. The first column has every delay at 0. The second
has the two banks aligned by the offset of the forwarded clocks, and the third has every
pin aligned to the latest, both as described in `Calibration`_.

+-----------------------------------+-------+--------+--------+-------------------------------------+
| Term                              | Equal | Clock  | Lane   | Basis                               |
|                                   | (ps)  | align  | align  |                                     |
|                                   |       | (ps)   | (ps)   |                                     |
+===================================+=======+========+========+=====================================+
| Output window at the pins, lanes  | 320   | 320    |        | `Output window`_, 7:1 figure        |
| against their own clock           |       |        |        | assumed                             |
+-----------------------------------+-------+--------+--------+-------------------------------------+
| Edge clock skew between banks 2   | 100   |        |        | assumed, no published figure found  |
| and 3                             |       |        |        |                                     |
+-----------------------------------+-------+--------+--------+-------------------------------------+
| Package delay difference of the   | 50    |        |        | assumed                             |
| two clock pins                    |       |        |        |                                     |
+-----------------------------------+-------+--------+--------+-------------------------------------+
| Board trace mismatch              | 20    | 40     |        | assumed board rule: pairs matched   |
|                                   |       |        |        | to 2.9 mm at 6.9 ps/mm (1)          |
+-----------------------------------+-------+--------+--------+-------------------------------------+
| Change of the lane-to-lane skew   |       |        | D      | no published figure (2)             |
| at the pins after calibration     |       |        |        |                                     |
+-----------------------------------+-------+--------+--------+-------------------------------------+
| Change of the edge clock skew     |       | 20     | 20     | assumed 20% of its 100 ps over      |
|                                   |       |        |        | temperature and voltage             |
+-----------------------------------+-------+--------+--------+-------------------------------------+
| Change of the inserted delays     |       | 34     | 98     | assumed 20% of the largest          |
|                                   |       |        |        | difference of inserted delay (3)    |
+-----------------------------------+-------+--------+--------+-------------------------------------+
| Tap rounding                      |       | 12.5   | 25     | assumed 25 ps tap (4), half a tap   |
|                                   |       |        |        | per aligned value                   |
+-----------------------------------+-------+--------+--------+-------------------------------------+
| Measurement                       |       | 10     | 20     | assumed ±10 ps per measured offset  |
+-----------------------------------+-------+--------+--------+-------------------------------------+
| Package and board delay change    | 0     | 0      | 0      | assumed, passive traces             |
+-----------------------------------+-------+--------+--------+-------------------------------------+
| Worst-case sum                    | 490   | 436.5  | 163 +  |                                     |
|                                   |       |        | D      |                                     |
+-----------------------------------+-------+--------+--------+-------------------------------------+

(1) All pairs lie within 20 ps of each other. With equal delays the board adds the
mismatch of two lanes. With the clocks aligned, each lane keeps its mismatch against its
own clock pair, whose mismatch went into the alignment, so two lanes of different banks
can differ by twice the rule.

(2) The window bounds where a pin is against its clock over all conditions. It does not
say how much of it is a fixed offset of each pin, which lane alignment removes, and how
much moves with temperature, voltage and switching, which it does not. A pin aligned at
one end of its window may later sit at the other, so the window alone bounds D only by
640 ps, which makes lane alignment worse than none (803 ps).

(3) With the clocks aligned, one bank is delayed by the clock offset, at most 170 ps
(edge clock skew, clock pin package difference and clock pair board mismatch). With every
pin aligned, two pins can differ by the whole equal-delay spread of 490 ps (20 taps).

(4) No ECP5 figure for the DELAYF tap or its variation was found. 25 ps is assumed, as
in the testbench model, and the calibration measures the actual tap.

With the clocks aligned the worst case is 436.5 ps, 9.5 ps inside the budget, and every
figure it rests on apart from the window definition is assumed. The window alone takes
320 ps of the 446 ps. The earlier budgets added a package term of 50 ps for any two
lanes on top of the window, which the definition above puts inside it, and kept the
package difference of the clock pins as an error of the bank correction, although the
lanes follow their own clock pins. Both terms are gone from the clock-aligned column, and
the board term is counted for the clock pairs as well. With equal delays the worst pair
crosses the banks, so that column stays at 490 ps.

Aligning every lane closes the budget only if D is at most 283 ps, and no published
figure bounds D that far. Lane alignment therefore stays the second step, to be taken
once D has been measured. The figures that decide both columns come from a board: the
lane-to-lane skew at the connector measured over the operating temperature range and at
the limits of VCC and VCCIO after calibration at room temperature, which gives D and the
change of the clock offset, and the DELAYF tap measured at the same corners, which
replaces the assumed tap and its 20%. For comparison only, the root sum of squares of
the clock-aligned column is 325 ps.

Calibration
~~~~~~~~~~~

The offsets are measured at the blanker connector, where the budget applies, so the board
traces are inside the measurement. The bench needs an oscilloscope of at least 4 GHz
bandwidth with two deskewed differential probes, or a sampling oscilloscope with a
fixture on the connector.

#. Configure the image and keep it with no stripe open, so that every lane sends idle
   words and both forwarded clocks run. Write 0 to TX_DELAY0 to TX_DELAY4.
#. Trigger on the rising edge of tx_clk[0] and measure, at the crossing of each
   differential pair, the time from that edge to the nearest transition of each of the
   other 17 pins, averaged over at least 1,000 triggers. Every transition of an aligned
   interface falls on the bit grid, and every offset is well inside half a bit, so the
   nearest transition is the one sent with the clock edge.
#. Swap the two probes and measure again. The mean of the two readings is the offset of
   the pin, free of the probe skew.
#. Write 127 to the field of tx_data[0], measure its offset again, take the tap as the
   change divided by 127, and write 0 back.
#. Clock alignment: the clock offset c is the offset of tx_clk[1]. Write round(\|c\| /
   tap) to every pin of bank 2 (tx_clk[0] and lanes 0 to 6) if c is positive, otherwise
   to every pin of bank 3.
#. Lane alignment, once D is known to allow it: write round((t_latest - t_pin) / tap)
   to every pin, where t_latest is the largest offset of the 18 pins. No value may
   exceed 127.
#. Measure again. With clock alignment the two clocks must agree within half a tap plus
   twice the measurement accuracy, and with lane alignment all 18 pins within one tap plus
   twice the measurement accuracy. Otherwise repeat from step 2.

The values are kept for each board. A core reset returns every delay to tap 0, so the
host writes the stored values after each core reset and before the first stripe, while
no stripe is open. The calibration is repeated after any repair or exchange of the
FPGA, the board, the connector or the blanker cable, after a change of the pin plan or
the I/O settings of the output link, and at each temperature and voltage corner of the
measurement that decides D.

Input link timing
-----------------

The four input lanes run at 560 Mb/s, a bit period of 1,786 ps. The forwarded clock
drives only the receive PLL, so the IDDR71B sample the data on rx_eclk at a phase that
is not known at design time. Each lane has a DELAYF ahead of its IDDR71B. Lane training
(``rtl/rip_rx_align.sv``) sweeps every lane over all delay settings on idle words, finds
for each lane the widest run of settings at which the idle pattern reads cleanly, and
sets the lane to the middle of that run. Word alignment then slips all lanes together
until lane 0 reads 8'h17 and moves each other lane by whole bits in the fabric.

+----------------------------+------------------+------------------------------------------+
| Figure                     | Value            | Basis                                    |
+============================+==================+==========================================+
| Delay settings             | 128 (0 to 127)   | TAPS in rip_rx_align                     |
+----------------------------+------------------+------------------------------------------+
| Delay tap                  | 25 ps            | assumed, no ECP5 figure found            |
+----------------------------+------------------+------------------------------------------+
| Delay range                | 3,175 ps         | 127 taps, 1.78 bit periods               |
+----------------------------+------------------+------------------------------------------+
| Narrowest accepted eye     | 8 taps (200 ps)  | MIN_EYE, a narrower one sets TRAIN_FAIL  |
+----------------------------+------------------+------------------------------------------+
| Fabric deskew              | ±3 bits          | lane offset 0 to 6 about 3               |
|                            | (±5,357 ps)      |                                          |
+----------------------------+------------------+------------------------------------------+

Any static skew between the forwarded clock and the data is tolerated, because the delay
range is longer than a bit period and every lane finds a whole eye wherever the rx_eclk
edge falls. The delays are not tracked after training. A drift of the clock-to-data
phase after training must stay within half the lane's clean run, at least 100 ps for
the narrowest accepted eye. Beyond that the lane takes bit errors, packets fail their
CRC check, and the supervisor realigns and then retrains the link.

After training, a lane is aligned when its sampled bits lie within three whole bits of
lane 0 on either side, which is ±5,357 ps. A lane 4 bits away does not lock, so word
alignment runs out of its budget and training starts again. A lane 5 to 8 bits away
reads the same idle bytes as one 3 to 0 bits away on the other side, so it locks to the
wrong byte and every packet fails its CRC check. The unit bench ``rx_align``
(``tb/unit_link/rx_align_test.cpp``, run by ``make unit``) trains ``rip_rx_align`` alone
with each lane skewed by -8 to +8 whole bits at each of the eight byte phases, with every
mix of lanes within three bits of lane 0, and with 240 random mixes of -8 to +8 bits on
all four lanes. All 1,127 trainings of its ``skew_`` checks end as stated here.

The two lanes' delays can end up to the delay range less the eye width apart. A server
skew s of a lane against lane 0, at the image's pins, is therefore certain to align
when \|s\| < 4 x 1,786 - 3,175 + W = 3,968 ps + W, where W is the narrower clean run of
the two lanes. With the narrowest accepted eye the server must keep every lane within
±4,168 ps of lane 0 (2.33 bit periods). A skew between that and 5,357 ps aligns or not
depending on which eye the sweep picks on each lane.

Port table
----------

Termination lists on-chip termination and pull resistors. Outputs at 3.3 V use
``DRIVE=8``, with fast slew on the SDRAM and slow slew elsewhere.

+--------------+------+------------+------+----------+----------------------+-----------+
| Port         | Pin  | Complement | Bank | Standard | Termination          | VCCIO (V) |
+==============+======+============+======+==========+======================+===========+
| clk100       | W2   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| rst_n        | B4   |            | 0    | LVCMOS33 | pull-up              | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| rx_clk       | C2   | C1         | 7    | LVDS     | 100 ohm differential | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| rx_data[0]   | D4   | D3         | 7    | LVDS     | 100 ohm differential | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| rx_data[1]   | D2   | E1         | 7    | LVDS     | 100 ohm differential | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| rx_data[2]   | F2   | F1         | 7    | LVDS     | 100 ohm differential | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| rx_data[3]   | F5   | F4         | 7    | LVDS     | 100 ohm differential | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| pause        | J6   | K6         | 7    | LVDS     | none                 | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| tx_data[0]   | C25  | C26        | 2    | LVDS     | none                 | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| tx_data[1]   | D23  | D24        | 2    | LVDS     | none                 | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| tx_data[2]   | D25  | E26        | 2    | LVDS     | none                 | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| tx_data[3]   | F25  | F26        | 2    | LVDS     | none                 | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| tx_data[4]   | J21  | K21        | 2    | LVDS     | none                 | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| tx_data[5]   | K22  | J23        | 2    | LVDS     | none                 | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| tx_data[6]   | K23  | L23        | 2    | LVDS     | none                 | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| tx_data[7]   | H24  | J24        | 3    | LVDS     | none                 | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| tx_data[8]   | L25  | M26        | 3    | LVDS     | none                 | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| tx_data[9]   | N26  | N25        | 3    | LVDS     | none                 | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| tx_data[10]  | P23  | P22        | 3    | LVDS     | none                 | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| tx_data[11]  | R23  | T22        | 3    | LVDS     | none                 | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| tx_data[12]  | W23  | V21        | 3    | LVDS     | none                 | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| tx_data[13]  | T24  | U24        | 3    | LVDS     | none                 | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| tx_data[14]  | P25  | P26        | 3    | LVDS     | none                 | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| tx_data[15]  | V26  | U25        | 3    | LVDS     | none                 | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| tx_clk[0]    | F22  | F23        | 2    | LVDS     | none                 | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| tx_clk[1]    | V23  | U22        | 3    | LVDS     | none                 | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| beam_blank   | N24  |            | 3    | LVCMOS25 | none                 | 2.5       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_clk    | P2   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_cke    | P1   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_cs_n   | T2   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_ras_n  | R1   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_cas_n  | V1   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_we_n   | U2   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_ba[0]  | U1   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_ba[1]  | T1   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_a[0]   | AA22 |            | 4    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_a[1]   | AA23 |            | 4    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_a[2]   | AB24 |            | 4    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_a[3]   | AA24 |            | 4    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_a[4]   | AB25 |            | 4    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_a[5]   | AA25 |            | 4    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_a[6]   | AE25 |            | 4    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_a[7]   | AD25 |            | 4    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_a[8]   | AF25 |            | 4    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_a[9]   | AE26 |            | 4    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_a[10]  | AD26 |            | 4    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_a[11]  | AC26 |            | 4    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dqm[0] | L2   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dqm[1] | P5   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dqm[2] | U6   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dqm[3] | P3   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[0]  | H3   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[1]  | J3   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[2]  | H2   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[3]  | H1   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[4]  | K2   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[5]  | J1   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[6]  | K3   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[7]  | L3   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[8]  | M1   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[9]  | K1   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[10] | L1   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[11] | N1   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[12] | N2   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[13] | N3   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[14] | M3   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[15] | P4   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[16] | P6   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[17] | N4   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[18] | R4   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[19] | T5   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[20] | R6   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[21] | T4   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[22] | V4   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[23] | U5   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[24] | U4   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[25] | W4   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[26] | V6   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[27] | W5   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[28] | W6   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[29] | T3   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[30] | U3   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| sdram_dq[31] | R3   |            | 6    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| spi_sck      | A4   |            | 0    | LVCMOS33 | pull-down            | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| spi_cs_n     | D5   |            | 0    | LVCMOS33 | pull-up              | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| spi_mosi     | C5   |            | 0    | LVCMOS33 | pull-down            | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| spi_miso     | E6   |            | 0    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
| host_irq     | D6   |            | 0    | LVCMOS33 | none                 | 3.3       |
+--------------+------+------------+------+----------+----------------------+-----------+
