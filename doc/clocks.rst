Clock and reset plan
====================

Three PLLs make every clock of the image. The system PLL and the transmit PLL run from
the 100 MHz board oscillator, so core, SDRAM and transmit clocks keep exact ratios. The
receive PLL runs from the forwarded clock of the data server and drifts against them.
``rtl/rip_clocks.sv`` contains the PLLs, the edge clock logic and the reset
synchronizers of every domain.

Clock domains
-------------

+-----------------+-----------+------------------------------------------+----------------------------------+
| Clock           | Frequency | Source                                   | Use                              |
+=================+===========+==========================================+==================================+
| core_clk        | 75 MHz    | system PLL CLKOS                         | all units not listed below, host |
|                 |           |                                          | SPI port (sampled)               |
+-----------------+-----------+------------------------------------------+----------------------------------+
| sdram_clk       | 125 MHz   | system PLL CLKOS2                        | SDRAM controller and its I/O     |
+-----------------+-----------+------------------------------------------+----------------------------------+
| sdram_clk_shift | 125 MHz,  | system PLL CLKOS3                        | SDRAM clock pin                  |
|                 | 180°      |                                          |                                  |
+-----------------+-----------+------------------------------------------+----------------------------------+
| rx_eclk         | 280 MHz   | receive PLL CLKOP, ECLKSYNCB of bank 7   | IDDR71B only                     |
+-----------------+-----------+------------------------------------------+----------------------------------+
| rx_sclk         | 80 MHz    | rx_eclk through CLKDIVF /3.5             | receive datapath, packet buffer  |
|                 |           |                                          | write side                       |
+-----------------+-----------+------------------------------------------+----------------------------------+
| tx_eclk         | 280 MHz   | transmit PLL CLKOP, ECLKBRIDGECS,        | ODDR71B only                     |
|                 |           | ECLKSYNCB, edge clocks of banks 2 and 3  |                                  |
+-----------------+-----------+------------------------------------------+----------------------------------+
| tx_sclk         | 80 MHz    | tx_eclk through CLKDIVF /3.5             | output FIFO read side, output    |
|                 |           |                                          | gearbox                          |
+-----------------+-----------+------------------------------------------+----------------------------------+

The 180° shift of sdram_clk_shift places the SDRAM clock edge 4 ns after the command
and data outputs change, in the middle of the 8 ns period. The SDRAM interface budget
decides whether it moves.

PLL settings
------------

The settings were computed with ecppll (Project Trellis 1.4) by these commands:

.. code-block:: sh

   ecppll -n sys_pll -i 100 -o 375 --clkout1 75 --clkout2 125 --clkout3 125 --phase3 180 --internal_feedback
   ecppll -n rx_pll -i 80 -o 280 --reset
   ecppll -n tx_pll -i 100 -o 280

750 MHz is the only VCO frequency in the 400 to 800 MHz range that divides to both 75
and 125 MHz. Asked for 75 MHz or 125 MHz as the primary output, ecppll picks the VCO
nearest 600 MHz (600 or 625 MHz), from which the other clock cannot be divided. The
primary output is therefore requested at 375 MHz, which forces the 750 MHz VCO. It is
used only as internal feedback.

+----------+---------+----------+----------+----------+----------+-----------------------------------------+
| PLL      | Corner  | Input    | CLKI_DIV | CLKFB_DIV| VCO      | Outputs (divider, phase, frequency)     |
+==========+=========+==========+==========+==========+==========+=========================================+
| system   | lower   | clk100,  | 4        | 15,      | 750 MHz  | CLKOP 2, 0°, 375 MHz (feedback only);   |
|          | left    | 100 MHz  |          | INT_OP   |          | CLKOS 10, 0°, 75 MHz;                   |
|          |         |          |          |          |          | CLKOS2 6, 0°, 125 MHz;                  |
|          |         |          |          |          |          | CLKOS3 6, CPHASE 3, 180°, 125 MHz       |
+----------+---------+----------+----------+----------+----------+-----------------------------------------+
| receive  | upper   | rx_clk,  | 2        | 7,       | 560 MHz  | CLKOP 2, 0°, 280 MHz                    |
|          | left    | 80 MHz   |          | CLKOP    |          |                                         |
+----------+---------+----------+----------+----------+----------+-----------------------------------------+
| transmit | lower   | clk100,  | 5        | 14,      | 560 MHz  | CLKOP 2, 0°, 280 MHz                    |
|          | right   | 100 MHz  |          | CLKOP    |          |                                         |
+----------+---------+----------+----------+----------+----------+-----------------------------------------+

Every output is exact. The phase-detector frequencies are 25, 40 and 20 MHz. The
receive PLL has its reset enabled so that the link supervisor can restart it. The other
two run from configuration on.

Each PLL is fixed to its corner with a ``BEL`` attribute (``EHXPLL_LL``, ``EHXPLL_UL``,
``EHXPLL_LR``). Without it the packer gives
the lower-left PLL, which owns the oscillator pin, to whichever PLL it handles first.
The transmit PLL sits in the lower-right corner, from where its output reaches the
right-side edge clocks over dedicated routing. It takes the oscillator over the primary
clock network.

Edge clocks
-----------

The receive PLL drives the ECLKSYNCB of bank 7, which clocks the IDDR71B of the four
data lanes and the CLKDIVF that makes rx_sclk. The transmit PLL drives an ECLKBRIDGECS
(CLK0, SEL low). nextpnr places the ECLKSYNCB behind the bridge and promotes its output
to edge clock 0 of both bank 2 and bank 3, so all 18 ODDR71B of the output link share
one edge clock. CLKDIVF runs in 7:1 mode (``DIV="3.5"``) on both sides.

An edge clock side starts in this order after its PLL has been locked for 64 core
cycles: CLKDIVF leaves reset while ECLKSYNCB is still stopped, the edge clock starts 4
core cycles later, and the side is ready after 4 more. Because the divider leaves reset
without edge clock edges, every gearbox of a side sees the same first rx_sclk or tx_sclk
edge. Loss of lock returns the side to the stopped state.

Gearbox bit order
-----------------

The yosys ECP5 cell library declares the ports of IDDR71B and ODDR71B but contains no
simulation model of them, so no file on this machine defines their bit order. The
design follows the order of the ECP5 7:1 reference designs: ODDR71B sends D0 first and
D6 last, and IDDR71B delivers the earliest bit of its word on Q0. This order is assumed.
The simulation models of the testbench must use it, and a board must confirm it.

+-------------------------------+-----------------+--------------------------------------+
| Signal                        | Primitive pin   | Wire                                 |
+===============================+=================+======================================+
| tx_lane_bits[l][k]            | ODDR71B D\ *k*  | slot *k* of lane *l*, slot 0 first   |
+-------------------------------+-----------------+--------------------------------------+
| tx_clk_bits[g] = 7'b1100011   | ODDR71B D0-D6   | 1, 1, 0, 0, 0, 1, 1 in slot order    |
+-------------------------------+-----------------+--------------------------------------+
| rx_lane_bits[l][k]            | IDDR71B Q\ *k*  | *k*-th bit of the captured word      |
+-------------------------------+-----------------+--------------------------------------+

The word boundary of an IDDR71B is arbitrary until it is aligned. Each pulse on rx_align
(ALIGNWD) rotates the captured word by two bits, as described in the ECP5 and ECP5-5G
High-Speed I/O Interface technical note, section BW_ALIGN. The receive link finds the
byte phase of every lane from idle words, so it depends on the cyclic order of Q0 to Q6
and not on where the word starts. The forwarded clock itself is not captured, because
nextpnr accepts no IDDR71B on a pad that also drives a PLL.

Clock crossings
---------------

nextpnr ignores ``set_false_path``, so every crossing is timed as an ordinary
cross-domain path. The routed delay of each crossing net, from the launching flip-flop
to the first synchronizer stage, must not exceed one period of the destination clock:
13.3 ns into core_clk, 8.0 ns into sdram_clk and 12.5 ns into rx_sclk or tx_sclk. A
Gray-coded pointer is also bounded by one period of its source clock, so that two
successive values cannot arrive out of order. The bounds are checked on the "Max delay"
cross-domain lines of the nextpnr log of every routed run.

+---------------------------------------+-----------------+----------------------------------------+---------+
| Crossing                              | Direction       | Synchronizer                           | Bound   |
+=======================================+=================+========================================+=========+
| packet buffer committed pointer       | rx to core      | Gray pointer that follows the          | 12.5 ns |
|                                       |                 | committed pointer one word per cycle,  |         |
|                                       |                 | two flip-flops                         |         |
+---------------------------------------+-----------------+----------------------------------------+---------+
| packet buffer read pointer            | core to rx      | Gray pointer, two flip-flops           | 12.5 ns |
+---------------------------------------+-----------------+----------------------------------------+---------+
| SDRAM command FIFO write and read     | core to sdram,  | dual-clock FIFO, Gray pointers, two    | 8.0 ns  |
| pointers                              | sdram to core   | flip-flops each way                    |         |
+---------------------------------------+-----------------+----------------------------------------+---------+
| SDRAM read data FIFO write and read   | sdram to core,  | dual-clock FIFO, Gray pointers, two    | 8.0 ns  |
| pointers                              | core to sdram   | flip-flops each way                    |         |
+---------------------------------------+-----------------+----------------------------------------+---------+
| output FIFO write and read pointers   | core to tx,     | dual-clock FIFO, Gray pointers, two    | 12.5 ns |
|                                       | tx to core      | flip-flops each way                    |         |
+---------------------------------------+-----------------+----------------------------------------+---------+
| receive alive toggle                  | rx to core      | toggle synchronizer                    | 13.3 ns |
+---------------------------------------+-----------------+----------------------------------------+---------+
| receive events to the supervisor      | rx to core      | toggle synchronizer per event          | 13.3 ns |
| (CRC error, alignment lost)           |                 |                                        |         |
+---------------------------------------+-----------------+----------------------------------------+---------+
| pause level (receive reset)           | rx to core      | two flip-flops, set asynchronously     | 13.3 ns |
|                                       |                 | (rip_tx_phy)                           |         |
+---------------------------------------+-----------------+----------------------------------------+---------+
| domain reset requests                 | core to rx,     | reset synchronizer, asserted at once,  | 12.5 ns |
|                                       | sdram, tx       | released on the third domain edge      | (8.0 ns |
|                                       |                 | (rip_clocks)                           | sdram)  |
+---------------------------------------+-----------------+----------------------------------------+---------+
| domain reset acknowledge              | rx, sdram, tx   | two flip-flops (rx_rst_core,           | 13.3 ns |
|                                       | to core         | sdram_rst_core, tx_rst_core)           |         |
+---------------------------------------+-----------------+----------------------------------------+---------+
| FIFO side reset handshakes            | both ways       | request and acknowledge levels, two    | one     |
|                                       |                 | flip-flops each                        | period  |
+---------------------------------------+-----------------+----------------------------------------+---------+
| PLL lock                              | PLL to core     | two flip-flops (rip_clocks)            | 13.3 ns |
+---------------------------------------+-----------------+----------------------------------------+---------+
| edge clock STOP, CLKDIVF RST          | core to edge    | synchronized inside ECLKSYNCB, divider | none    |
|                                       | clock           | reset while its clock is stopped       |         |
+---------------------------------------+-----------------+----------------------------------------+---------+
| rst_n pin                             | pin to core     | reset synchronizer                     | 13.3 ns |
+---------------------------------------+-----------------+----------------------------------------+---------+
| spi_sck, spi_cs_n, spi_mosi pins      | pin to core     | two flip-flops each                    | 13.3 ns |
+---------------------------------------+-----------------+----------------------------------------+---------+

In ``rip_clocks`` and ``rip_tx_phy`` the first stage of every two-flip-flop synchronizer
has a name ending in ``_meta``, and the reset synchronizers are the registers ending in
``_sync``.

Resets
------

Every domain has its own reset, asserted asynchronously and released on the third
rising edge of the domain clock after its cause goes away. Units use the reset as a
synchronous active-high reset, which is legal because its release is synchronous.

+--------+------------------------------+--------------------------------------------------------+
| Reset  | Asserted by                  | Effect                                                 |
+========+==============================+========================================================+
| core   | rst_n low, system PLL        | all ports closed, pause and beam_blank asserted, the   |
|        | unlocked                     | other three domains held, frames swept before the      |
|        |                              | first stripe, pause held until EXPECTED_SEQ is written |
+--------+------------------------------+--------------------------------------------------------+
| rx     | core reset, rx_reset_req,    | pause asserted, uncommitted packet dropped, committed  |
|        | receive PLL unlocked or its  | data and the expected sequence number kept, packet     |
|        | edge clock not started       | buffer write side restarts at its committed pointer    |
+--------+------------------------------+--------------------------------------------------------+
| sdram  | core reset, sdram_reset_req  | both sides of the SDRAM command and read FIFOs held    |
|        |                              | until each side acknowledges, misses cancelled, cache  |
|        |                              | invalidated, library invalid, an open stripe aborted   |
+--------+------------------------------+--------------------------------------------------------+
| tx     | core reset, tx_reset_req,    | both sides of the output FIFO held until each side     |
|        | transmit PLL unlocked or its | acknowledges, an open stripe aborted, beam_blank       |
|        | edge clock not started       | asserted from the core domain                          |
+--------+------------------------------+--------------------------------------------------------+

The register unit resets one domain with a request level in the core domain
(rx_reset_req, sdram_reset_req or tx_reset_req). The domain reset asserts one core
cycle later. Its copy in the core domain (rx_rst_core, sdram_rst_core, tx_rst_core)
rises two core cycles after that and is the acknowledge. The request must be held until
the acknowledge is seen. After the request drops, the domain leaves reset three of its
own clock edges later and the acknowledge falls two core cycles after that. A core
port that talks to the domain must not accept a transfer while the acknowledge is high.
The receive PLL has a separate reset input (rx_pll_reset) for the supervisor, and a
receive reset follows from the loss of lock.

The core reset comes from configuration on: the system PLL is unlocked at wake-up, so
core_rst is asserted before the first clock edge, and the pause flip-flop starts at 1.
