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
|                 | 157.5°    | plus the SDRAM_PHASE offset              |                                  |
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

The 157.5° shift of sdram_clk_shift places the SDRAM clock edge 3.5 ns after the
command and data outputs change. The SDRAM interface budget derives it.

PLL settings
------------

The settings were computed with ecppll (Project Trellis 1.4) by these commands:

.. code-block:: sh

   ecppll -n sys_pll -i 100 -o 375 --clkout1 75 --clkout2 125 --clkout3 125 --phase3 157.5 --internal_feedback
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
|          |         |          |          |          |          | CLKOS3 6, CPHASE 2, FPHASE 5, 157.5°,   |
|          |         |          |          |          |          | 125 MHz                                 |
+----------+---------+----------+----------+----------+----------+-----------------------------------------+
| receive  | upper   | rx_clk,  | 2        | 7,       | 560 MHz  | CLKOP 2, 0°, 280 MHz                    |
|          | left    | 80 MHz   |          | CLKOP    |          |                                         |
+----------+---------+----------+----------+----------+----------+-----------------------------------------+
| transmit | lower   | clk100,  | 5        | 14,      | 560 MHz  | CLKOP 2, 0°, 280 MHz                    |
|          | right   | 100 MHz  |          | CLKOP    |          |                                         |
+----------+---------+----------+----------+----------+----------+-----------------------------------------+

Every output is exact. The phase-detector frequencies are 25, 40 and 20 MHz. The
receive PLL has its reset enabled so that the link supervisor can restart it. The other
two run from configuration on. The system PLL has its dynamic phase ports enabled for
CLKOS3 (see SDRAM clock phase).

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
successive values cannot arrive out of order. ``flow/pnr.sh`` checks the bounds on the
routed report of every seed and fails the seed on any crossing that is unlisted or over
its bound.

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
| slot tile of the output link          | tx to core      | four-phase request and acknowledge,    | 13.3 ns |
|                                       | (acknowledge    | two flip-flops each way, the 16-bit    | (12.5   |
|                                       | core to tx)     | tile held while the request is high    | ns to   |
|                                       |                 |                                        | tx)     |
+---------------------------------------+-----------------+----------------------------------------+---------+
| output delay controls (DELAYF         | core to tx      | none: asynchronous DELAYF inputs, each | 12.5 ns |
| LOADN, MOVE, DIRECTION)               |                 | level held for four core cycles per    |         |
|                                       |                 | tap step                               |         |
+---------------------------------------+-----------------+----------------------------------------+---------+
| system PLL phase controls (PHASESTEP, | core to PLL     | none: asynchronous PLL inputs,         | none    |
| PHASEDIR)                             |                 | PHASESTEP high one core cycle,         |         |
|                                       |                 | PHASEDIR steady two core cycles before |         |
|                                       |                 | its falling edge (rip_clocks)          |         |
+---------------------------------------+-----------------+----------------------------------------+---------+
| pause level (receive reset)           | rx to core      | two flip-flops, set asynchronously     | 13.3 ns |
|                                       |                 | (rip_tx_phy)                           |         |
+---------------------------------------+-----------------+----------------------------------------+---------+
| domain reset requests                 | core to rx,     | reset synchronizer, asserted at once,  | 12.5 ns |
|                                       | sdram, tx       | released on the third domain edge      | (8.0 ns |
|                                       |                 | (rip_clocks; the held path of tx:      | sdram)  |
|                                       |                 | ``tx_sync``, ``tx_serial_rst``)        |         |
+---------------------------------------+-----------------+----------------------------------------+---------+
| transmit reset request                | core to tx      | three flip-flops, asserted and         | 12.5 ns |
|                                       |                 | released on the third tx_sclk edge,    |         |
|                                       |                 | preset by the held path                |         |
|                                       |                 | (``tx_request_sync``)                  |         |
+---------------------------------------+-----------------+----------------------------------------+---------+
| domain reset acknowledge              | rx, sdram, tx   | two flip-flops (rx_rst_core,           | 13.3 ns |
|                                       | to core         | sdram_rst_core, tx_rst_core)           |         |
+---------------------------------------+-----------------+----------------------------------------+---------+
| FIFO side reset handshakes            | both ways       | request and acknowledge levels, two    | one     |
|                                       |                 | flip-flops each                        | period  |
+---------------------------------------+-----------------+----------------------------------------+---------+
| PLL lock                              | PLL to core     | two flip-flops (rip_clocks)            | 13.3 ns |
+---------------------------------------+-----------------+----------------------------------------+---------+
| system and transmit PLL lock to the   | PLL to core     | asynchronous set of the flag, its      | see     |
| clock loss flag                       |                 | source bits and ``lost_sync``, release | Clock   |
|                                       |                 | two core edges after lock              | loss    |
+---------------------------------------+-----------------+----------------------------------------+---------+
| clock loss flag and sources into the  | core (set       | two flip-flops (``fault_meta``,        | 13.3 ns |
| core                                  | without a       | ``fault_core``)                        |         |
|                                       | clock)          |                                        |         |
+---------------------------------------+-----------------+----------------------------------------+---------+
| transmit clock watch                  | tx to sdram     | toggle sampled by sdram_clk, two       | 3.0 ns  |
|                                       |                 | flip-flops (``toggle_meta``)           | (see    |
|                                       |                 |                                        | Clock   |
|                                       |                 |                                        | loss)   |
+---------------------------------------+-----------------+----------------------------------------+---------+
| transmit clock watch enable           | core to sdram   | two flip-flops (``enable_meta``)       | 4.0 ns  |
|                                       |                 |                                        | (see    |
|                                       |                 |                                        | Clock   |
|                                       |                 |                                        | loss)   |
+---------------------------------------+-----------------+----------------------------------------+---------+
| transmit clock watch detector to the  | sdram to core   | asynchronous set of the hold pair      | 3.0 ns  |
| clock loss flag                       | (set without a  | ``watch_sync``, released on the second | (see    |
|                                       | clock)          | core edge after tx_sclk runs again     | Clock   |
|                                       |                 |                                        | loss)   |
+---------------------------------------+-----------------+----------------------------------------+---------+
| edge clock STOP, CLKDIVF RST          | core to edge    | synchronized inside ECLKSYNCB, divider | none    |
|                                       | clock           | reset while its clock is stopped       |         |
+---------------------------------------+-----------------+----------------------------------------+---------+
| rst_n pin                             | pin to core     | reset synchronizer                     | 13.3 ns |
+---------------------------------------+-----------------+----------------------------------------+---------+
| spi_sck, spi_cs_n, spi_mosi pins      | pin to core     | two flip-flops each                    | 13.3 ns |
+---------------------------------------+-----------------+----------------------------------------+---------+

Two dual-clock FIFO designs are used. ``rip_async_fifo`` carries the SDRAM commands and
read data. ``rip_out_fifo`` carries the output link words and differs in three ways that
the output link needs. Its read side follows a reset request only between packets, so a
packet that has started leaves whole (see the specification, section "Transmit reset on
the link"). Its 1,024 x 128 memory is read through a registered port and a four-word skid
buffer, so the EBR output is registered before it reaches the gearbox. The read side
reports its fill count, which the gearbox uses for pacing. Folding these into one module would put the packet rule
and the read pipeline into the SDRAM FIFOs, which need neither, so both are kept.

Both designs decode the synchronized Gray pointer of the far side into a register of their
own clock (``rd_seen`` and ``wr_seen`` in ``rip_async_fifo``, ``wr_seen`` on the read
side of ``rip_out_fifo``), so the fetch compares two registers. In release 1.1 the output
FIFO still decoded the pointer in the fetch cycle, and seed 4 missed tx_sclk on that path
(12.60 ns against 12.50 ns, ``runs/release-1.1.md``).

The decode register of the output FIFO delays the write pointer seen by the read side by
one tx_sclk cycle and changes nothing else. It follows a pointer that only grows between
resets, so it never exceeds the write pointer, and a word is fetched only below it. A
word is written in the same core cycle as the pointer step that covers it, so the read
side can fetch neither a word not yet written nor a stale one, and the fill count
(``rd_count``) is at most one cycle low. The register is held at zero with the fetch
pointer while the read side is not running, because the sample taken in the last cycle
of a reset handshake may still be the pointer from before the reset. The write side
still sees the fetch pointer, so space is freed as before. On the link, a packet that
becomes whole in the last tx_sclk cycle before its slot is now seen after the slot and
aborts the stripe as an underrun.

Routed crossing delays
~~~~~~~~~~~~~~~~~~~~~~

The table below was generated by ``scripts/crossings.py`` from the routed report of
release 1.3 (commit fc447b6, seed 2, ``runs/release-1.3.md``). The script reads every
cross-domain net of the report and matches it to one row of
``constraints/crossings.tsv`` by its source and destination clocks and its endpoint
cell. It fails on a net that matches no row or two rows, on a row that matches no net,
on a delay over the bound and on any line of the table it cannot parse. The routed delay
is the largest of the row's nets, from the launching flip-flop to the first synchronizer
stage. All 212 crossing endpoints of the run are within their bounds.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Synchronizer
     - Nets
     - Routed delay
     - Bound
   * - packet buffer committed pointer
     - rx_sclk
     - core_clk
     - Gray pointer, two flip-flops
     - 12
     - 1.13 ns
     - 12.5 ns
   * - packet buffer read pointer
     - core_clk
     - rx_sclk
     - Gray pointer, two flip-flops
     - 12
     - 1.36 ns
     - 12.5 ns
   * - packet buffer clear
     - core_clk
     - rx_sclk
     - request level, two flip-flops
     - 1
     - 1.09 ns
     - 12.5 ns
   * - packet buffer clear acknowledge
     - rx_sclk
     - core_clk
     - acknowledge level, two flip-flops
     - 1
     - 1.06 ns
     - 13.3 ns
   * - receive realign and retrain requests
     - core_clk
     - rx_sclk
     - toggle, two flip-flops
     - 2
     - 1.28 ns
     - 12.5 ns
   * - receive status levels
     - rx_sclk
     - core_clk
     - two flip-flops
     - 3
     - 1.11 ns
     - 13.3 ns
   * - receive heartbeat
     - rx_sclk
     - core_clk
     - toggle, two flip-flops
     - 1
     - 1.06 ns
     - 13.3 ns
   * - receive events
     - rx_sclk
     - core_clk
     - toggle per event, two flip-flops
     - 5
     - 1.11 ns
     - 13.3 ns
   * - pause level from the receive reset
     - rx_sclk
     - core_clk
     - two flip-flops, set asynchronously
     - 2
     - 1.28 ns
     - 13.3 ns
   * - SDRAM command FIFO pointers
     - core_clk
     - sdram_clk_int
     - dual-clock FIFO, Gray pointers and reset handshake, two flip-flops
     - 7
     - 1.30 ns
     - 8.0 ns
   * - SDRAM command FIFO pointers
     - sdram_clk_int
     - core_clk
     - dual-clock FIFO, Gray pointers and reset handshake, two flip-flops
     - 7
     - 1.38 ns
     - 8.0 ns
   * - SDRAM read data FIFO pointers
     - core_clk
     - sdram_clk_int
     - dual-clock FIFO, Gray pointers and reset handshake, two flip-flops
     - 12
     - 1.37 ns
     - 8.0 ns
   * - SDRAM read data FIFO pointers
     - sdram_clk_int
     - core_clk
     - dual-clock FIFO, Gray pointers and reset handshake, two flip-flops
     - 12
     - 1.06 ns
     - 8.0 ns
   * - SDRAM initialized, refresh and write counts
     - sdram_clk_int
     - core_clk
     - two flip-flops, Gray-coded write count
     - 8
     - 1.30 ns
     - 8.0 ns
   * - output FIFO pointers
     - core_clk
     - tx_sclk
     - dual-clock FIFO, Gray pointers and reset handshake, two flip-flops
     - 13
     - 1.37 ns
     - 12.5 ns
   * - output FIFO pointers
     - tx_sclk
     - core_clk
     - dual-clock FIFO, Gray pointers and reset handshake, two flip-flops
     - 13
     - 1.37 ns
     - 12.5 ns
   * - stripe start toggle
     - core_clk
     - tx_sclk
     - toggle, two flip-flops
     - 1
     - 1.11 ns
     - 12.5 ns
   * - gearbox status toggles
     - tx_sclk
     - core_clk
     - toggle or level, two flip-flops
     - 3
     - 1.29 ns
     - 13.3 ns
   * - transmit clock watch
     - tx_sclk
     - sdram_clk_int
     - toggle sampled by sdram_clk, two flip-flops
     - 1
     - 0.99 ns
     - 3.0 ns
   * - transmit clock watch enable
     - core_clk
     - sdram_clk_int
     - two flip-flops
     - 1
     - 1.59 ns
     - 4.0 ns
   * - transmit clock watch detector
     - sdram_clk_int
     - core_clk
     - asynchronous set of a hold pair, released on the second core edge
     - 2
     - 0.98 ns
     - 3.0 ns
   * - domain reset requests
     - core_clk
     - rx_sclk
     - reset synchronizer, asynchronous assertion
     - 3
     - 1.47 ns
     - 12.5 ns
   * - domain reset requests
     - core_clk
     - sdram_clk_int
     - reset synchronizer, asynchronous assertion
     - 8
     - 1.29 ns
     - 8.0 ns
   * - domain reset requests
     - core_clk
     - tx_sclk
     - reset synchronizer of the held path, asynchronous assertion
     - 3
     - 1.29 ns
     - 12.5 ns
   * - transmit reset request
     - core_clk
     - tx_sclk
     - three flip-flops, preset by the held path
     - 4
     - 1.56 ns
     - 12.5 ns
   * - domain reset acknowledge
     - rx_sclk
     - core_clk
     - two flip-flops
     - 1
     - 1.58 ns
     - 13.3 ns
   * - domain reset acknowledge
     - sdram_clk_int
     - core_clk
     - two flip-flops
     - 1
     - 1.09 ns
     - 13.3 ns
   * - domain reset acknowledge
     - tx_sclk
     - core_clk
     - two flip-flops
     - 1
     - 1.41 ns
     - 13.3 ns
   * - slot tile request
     - tx_sclk
     - core_clk
     - request level, two flip-flops
     - 1
     - 1.33 ns
     - 13.3 ns
   * - slot tile value
     - tx_sclk
     - core_clk
     - held by the request and acknowledge handshake, taken after the synchronized request
     - 16
     - 1.40 ns
     - 13.3 ns
   * - slot tile acknowledge
     - core_clk
     - tx_sclk
     - acknowledge level, two flip-flops
     - 1
     - 1.08 ns
     - 12.5 ns
   * - output delay controls
     - core_clk
     - tx_sclk
     - DELAYF LOADN, MOVE and DIRECTION, asynchronous inputs held for four core cycles per step
     - 54
     - 3.90 ns
     - 12.5 ns

The three rows of the transmit clock watch (see `Clock loss`_:
``clocks.tx_watch.toggle_meta``, ``clocks.tx_watch.enable_meta`` and
``clocks.watch_sync``) have bounds of 3.0, 4.0 and 3.0 ns, tighter than one period,
because the clock loss bound relies on them; in the run above they are 0.99, 1.59 and
0.98 ns. A routed delay in this table runs from the launching clock edge, so it includes
the clock-to-output time.

In ``rip_clocks``, ``rip_tx_watch`` and ``rip_tx_phy`` the first stage of every
two-flip-flop synchronizer has a name ending in ``_meta``, and the reset synchronizers are
the registers ending in ``_sync``.

SPI and control outputs
-----------------------

The host SPI port has no clock of its own. ``rtl/rip_spi_slave.sv`` samples SCK, CS_N
and MOSI in core_clk (13.33 ns) and drives MISO from a core_clk register. Buffer and
flip-flop delays below are the maxima for speed grade 7 in the Project Trellis timing
database, which gives one figure per I/O type, whatever the drive strength and slew
rate. Routes from a pad to its first flip-flop and from a register to its pad are not
bounded by any check of the flow, so they are assumed limits. A routed run of the full
image (commit 197f034, seed 4) gave 1.28 ns for SCK, 1.30 ns for MOSI, 0.85 ns for CS_N
and 1.74 ns for MISO.

Input sampling
~~~~~~~~~~~~~~

Each input passes two flip-flops (``sck_sync[1:0]``, ``cs_sync``, ``mosi_sync``), and
SCK a third (``sck_sync[2]``) that finds its edges. The first stage has one core period
less the clock-to-output time (0.46 ns) and the route to the second stage (0.7 to 1.6 ns
routed) to resolve, about 11.2 ns. No mean time between failures is given, because no
metastability figures for the ECP5 flip-flop were found.

An SCK level is seen when it has been sampled cleanly once, which takes at most two
core cycles when the first sample is metastable. Every SCK level must therefore last at
least 26.7 ns. At 6.25 MHz a level lasts 80 ns (six core cycles), which leaves 53.3 ns.
MOSI and CS_N have the same depth as SCK, so they are taken at the core edge at which
SCK is first seen high. That edge comes at most two core cycles (26.7 ns) after SCK
reaches the first flip-flop.

+-----------------------------------------------------+--------+----------------------------+
| MOSI sampling                                       | ns     | Basis                      |
+=====================================================+========+============================+
| Half period of SCK at 6.25 MHz                      | 80.0   | host SCK duty assumed 50%  |
+-----------------------------------------------------+--------+----------------------------+
| Host MOSI delay after falling SCK, maximum          | 10.0   | assumed                    |
+-----------------------------------------------------+--------+----------------------------+
| Skew between MOSI and SCK, board, pads and routes   | 2.0    | assumed                    |
+-----------------------------------------------------+--------+----------------------------+
| Setup margin before the earliest sample             | 68.0   | 80.0 - 10.0 - 2.0          |
+-----------------------------------------------------+--------+----------------------------+
| Latest sample after SCK reaches the flip-flop       | 26.7   | two core cycles            |
+-----------------------------------------------------+--------+----------------------------+
| Hold margin before MOSI next changes                | 51.3   | 80.0 - 26.7 - 2.0, host    |
|                                                     |        | minimum delay assumed 0    |
+-----------------------------------------------------+--------+----------------------------+

CS_N must fall at least one core cycle plus the skew (15.3 ns) before the first rising
SCK edge, and must stay high for at least two core cycles (26.7 ns) between
transactions.

MISO output
~~~~~~~~~~~

MISO is loaded on the core edge after the falling SCK edge is found. That is at most
four core cycles after SCK reaches the first flip-flop: one to the first sample, one
more if that sample is metastable, and two through the second stage and the edge
detect. The host samples MISO on its next rising SCK edge.

+-----------------------------------------------------+--------+----------------------------+
| From falling SCK at the host                        | ns     | Basis                      |
+=====================================================+========+============================+
| SCK board trace, host to image                      | 1.0    | assumed, about 15 cm       |
+-----------------------------------------------------+--------+----------------------------+
| LVCMOS33 input buffer                               | 1.06   | Trellis database           |
+-----------------------------------------------------+--------+----------------------------+
| Pad to the first synchronizer stage                 | 2.0    | assumed limit              |
+-----------------------------------------------------+--------+----------------------------+
| Synchronizer, edge detect and MISO register         | 53.33  | four core cycles           |
+-----------------------------------------------------+--------+----------------------------+
| Register clock to output                            | 0.46   | Trellis database           |
+-----------------------------------------------------+--------+----------------------------+
| Register to pad                                     | 3.0    | assumed limit              |
+-----------------------------------------------------+--------+----------------------------+
| LVCMOS33 output buffer                              | 2.43   | Trellis database           |
+-----------------------------------------------------+--------+----------------------------+
| Slow slew rate (``SLEWRATE=SLOW``)                  | 2.0    | assumed, not in the        |
|                                                     |        | database                   |
+-----------------------------------------------------+--------+----------------------------+
| MISO board trace, image to host                     | 1.0    | assumed, about 15 cm       |
+-----------------------------------------------------+--------+----------------------------+
| Host MISO setup time                                | 10.0   | assumed                    |
+-----------------------------------------------------+--------+----------------------------+
| Total                                               | 76.28  |                            |
+-----------------------------------------------------+--------+----------------------------+
| SCK low time at 6.25 MHz                            | 80.0   | host SCK duty assumed 50%  |
+-----------------------------------------------------+--------+----------------------------+
| Margin                                              | 3.72   |                            |
+-----------------------------------------------------+--------+----------------------------+

The margin holds for a host whose SCK low time is at least 76.3 ns, a duty of 47.7% at
6.25 MHz. A host with a longer setup time or a shorter low time must run SCK slower.
The next bit leaves MISO at least two core cycles after the falling edge, so the host
has more than 100 ns of hold after its rising edge.

Control output latency
~~~~~~~~~~~~~~~~~~~~~~

pause and beam_blank are registers in core_clk. The tables count from the edge at which
the cause changes to the edge at which the output register changes. A cause in another
domain passes two synchronizer stages, and its first sample may be metastable, which
gives a range.

+---------------------------------------------+------------------------------------+-------------+--------------+
| pause cause                                 | Path                               | Core cycles | ns           |
+=============================================+====================================+=============+==============+
| Core reset                                  | asynchronous set of ``pause_level``| 0           | 0            |
|                                             | in ``rip_tx_phy``                  |             |              |
+---------------------------------------------+------------------------------------+-------------+--------------+
| Receive reset (rx_rst)                      | asynchronous set of                | 0 to 1      | 0 to 13.3    |
|                                             | ``rx_rst_seen``, ``pause_level``   |             |              |
+---------------------------------------------+------------------------------------+-------------+--------------+
| Sequence wait, receive clock lost,          | pause register of ``rip_rx_link``, | 2           | 26.7         |
| receive domain in reset (rx_rst_core)       | ``pause_level``                    |             |              |
+---------------------------------------------+------------------------------------+-------------+--------------+
| Packet buffer above its high-water mark     | ``low_sync`` or ``aligned_sync``,  | 3 to 5      | 40.0 to 66.7 |
| (space_low) or word alignment lost, both in | pause register of ``rip_rx_link``, |             |              |
| rx_sclk                                     | ``pause_level``                    |             |              |
+---------------------------------------------+------------------------------------+-------------+--------------+

+---------------------------------------------+------------------------------------+-------------+--------------+
| beam_blank cause                            | Path                               | Core cycles | ns           |
+=============================================+====================================+=============+==============+
| Core reset                                  | synchronous set of ``beam_blank``  | 0 to 1      | 0 to 13.3    |
|                                             | in ``rip_framer``                  |             |              |
+---------------------------------------------+------------------------------------+-------------+--------------+
| End of the last packet of a stripe, or an   | ``sending_sync``, ``beam_blank``   | 2 to 4      | 26.7 to 53.3 |
| ABORT slot (``sending`` falls in tx_sclk)   |                                    |             |              |
+---------------------------------------------+------------------------------------+-------------+--------------+
| Transmit domain reset (tx_rst)              | ``status_meta``, ``status_core``   | 3 to 5      | 40.0 to 66.7 |
|                                             | (tx_rst_core), ``reset_delay[0]``, |             |              |
|                                             | ``beam_blank``                     |             |              |
+---------------------------------------------+------------------------------------+-------------+--------------+
| Loss of lock of the system or transmit PLL  | asynchronous set of                | none        | see Clock    |
|                                             | ``fault_flag``, then of            |             | loss         |
|                                             | ``beam_blank`` through             |             |              |
|                                             | ``clock_fault``                    |             |              |
+---------------------------------------------+------------------------------------+-------------+--------------+
| tx_sclk stopped, both PLLs locked           | ``rip_tx_watch`` in sdram_clk,     | none        | see Clock    |
|                                             | asynchronous set of                |             | loss         |
|                                             | ``watch_sync``, then of            |             |              |
|                                             | ``beam_blank`` through             |             |              |
|                                             | ``clock_fault``                    |             |              |
+---------------------------------------------+------------------------------------+-------------+--------------+

From the register to the pin, pause adds the clock-to-output time (0.46 ns), its route
(assumed at most 3.0 ns) and the LVDS output buffer (1.01 ns), at most 4.5 ns.
beam_blank adds 0.46 ns, its route (assumed at most 3.0 ns), the LVCMOS25 output buffer
(1.84 ns) and its slow slew rate (assumed 2.0 ns), at most 7.3 ns. Note that the core
reset sets beam_blank synchronously, so it takes effect only while core_clk runs. A
loss of lock of the system PLL, whose output may stop, reaches beam_blank through the
clock loss flag instead, without a clock edge.

Resets
------

Every domain has its own reset, asserted asynchronously and released on the third
rising edge of the domain clock after its cause goes away. A transmit reset request is
the exception and asserts on a tx_sclk edge as well. Units use the reset as a
synchronous active-high reset, which is legal because its release is synchronous.

+--------+------------------------------+--------------------------------------------------------+
| Reset  | Asserted by                  | Effect                                                 |
+========+==============================+========================================================+
| core   | rst_n low, system PLL        | all ports closed, pause and beam_blank asserted, the   |
|        | unlocked                     | other three domains held, frames swept before the      |
|        |                              | first stripe, pause held until EXPECTED_SEQ is         |
|        |                              | written, clock loss flag kept                          |
+--------+------------------------------+--------------------------------------------------------+
| rx     | core reset, rx_reset_req,    | pause asserted, uncommitted packet dropped, committed  |
|        | receive PLL unlocked or its  | data and the expected sequence number kept, packet     |
|        | edge clock not started       | buffer write side restarts at its committed pointer    |
+--------+------------------------------+--------------------------------------------------------+
| sdram  | core reset, sdram_reset_req  | both sides of the SDRAM command and read FIFOs held    |
|        |                              | until each side acknowledges, line reads in flight     |
|        |                              | cancelled and issued again, cache                      |
|        |                              | invalidated, library invalid, an open stripe aborted   |
+--------+------------------------------+--------------------------------------------------------+
| tx     | core reset, tx_reset_req,    | both sides of the output FIFO held until each side     |
|        | transmit PLL unlocked or its | acknowledges, an open stripe aborted, beam_blank       |
|        | edge clock not started,      | asserted from the core domain, lanes and forwarded     |
|        | clock loss flag set          | clocks given 0 from the first edge, serializers reset  |
|        |                              | (tx_serial_rst) by every cause but tx_reset_req        |
+--------+------------------------------+--------------------------------------------------------+

The last stage of the core reset synchronizer is replicated once for each unit of the
core domain (21 copies, ``core_rst_copy`` in ``rip_clocks``). The write side of the SDRAM
command FIFO has a copy of its own apart from the rest of the SDRAM controller, so that
the copy can be placed beside it. Every copy takes the same
second stage and is preset by the same asynchronous source, so all copies release on the
same core edge as core_rst. The keep attribute stops synthesis from merging them, which
lets each copy be placed beside its unit. The SDRAM controller likewise takes four
copies of the last stage of the SDRAM reset, one for each group of its registers, while
the acknowledge synchronizer samples a copy of its own, and the SDRAM sides of its two
dual-clock FIFOs take another. With a single controller copy the placer left it beside
the clock unit, because a register between a far source and near loads costs the same
wire at either end, and sdram_clk missed on the routes from it to the bank timers. A
dual-clock FIFO side reports busy from its registered hold flag alone, one edge after
its reset rises, because the reset copies are placed beside the clock unit and a busy
flag formed from a copy directly crossed the die into the push and fetch enables. The
logic on that side is held by the same reset in that edge.

The register unit resets one domain with a request level in the core domain
(rx_reset_req, sdram_reset_req or tx_reset_req). The receive and SDRAM resets assert one
core cycle later. The transmit request is registered in the core domain and then passes
three tx_sclk flip-flops, so tx_rst asserts on a tx_sclk edge and the gearbox knows
which serializer loads left before the link stopped (see the specification, section
"Transmit reset on the link"). The serializers are reset by the held path alone
(tx_serial_rst: core reset, transmit PLL start-up, clock loss). Its copy in the core domain (rx_rst_core, sdram_rst_core, tx_rst_core)
rises two core cycles after that and is the acknowledge. The request must be held until
the acknowledge is seen. After the request drops, the domain leaves reset three of its
own clock edges later and the acknowledge falls two core cycles after that. A core
port that talks to the domain must not accept a transfer while the acknowledge is high.
The receive PLL has a separate reset input (rx_pll_reset) for the supervisor, and a
receive reset follows from the loss of lock.

The core reset comes from configuration on: the system PLL is unlocked at wake-up, so
core_rst is asserted before the first clock edge, and the pause flip-flop starts at 1.

Clock loss
----------

A loss of lock of the system PLL or the transmit PLL sets the clock loss flag
(``fault_flag`` in ``rip_clocks``) without a clock edge. The two LOCK outputs meet in
one LUT4 (``lock_lost``), whose output presets the flag and the two flip-flops of
``lost_sync``. Each LOCK output also presets its own source bit (``sys_seen``,
``tx_seen``). ``lost_sync`` releases like a reset synchronizer, on the second core edge
after both PLLs lock again. The flag and its source bits take the clear of a resume
write only while ``lost_sync[1]`` is 0, so a preset never ends on an edge that would
clear the flip-flop, and a clear cannot be undone by a lock that is still settling. A
dip that presets ``lost_sync`` but not the flag sets the flag through ``lost_sync[1]``
two edges later.

The flag, or-ed with the hold pair of the transmit clock watch below, leaves
``rip_clocks`` as ``clock_fault`` and drives the asynchronous set of the beam_blank
output register in ``rip_framer``. The rest of the core reads the flag through two
flip-flops (``fault_meta``, ``fault_core``) that have no reset, so the stripe control,
STATUS and the event log still see it after the core reset that a system PLL loss
causes.
The transmit domain is held in reset while the core copy is set.

tx_sclk is watched by ``rip_tx_watch`` in sdram_clk, the fastest fabric clock of the
system PLL, which runs whatever the transmit PLL does. A flip-flop toggles on every
tx_sclk edge, and sdram_clk samples it through ``toggle_meta`` into a history of three
samples (``toggle_sync``). While tx_sclk runs, each level of the toggle is seen in one or
two samples, so three equal samples in a row mean that tx_sclk has stopped. The
detector (``stopped``, ``tx_stopped`` in ``rip_clocks``) is a flip-flop on the falling
edge of sdram_clk, half a period after the samples it compares. It stays set until
tx_sclk runs again.

The detector presets a hold pair of its own (``watch_sync``), which releases like
``lost_sync``, on the second core edge after tx_sclk runs again. It does not preset the
flag directly, because a second preset source on the flag would need a LUT4 between an
sdram_clk flip-flop and a core_clk preset, and the crossing check accepts only a
crossing that leaves a flip-flop.
``watch_sync[1]`` sets the flag and ``stopped_seen`` on the next core edge, holds off
every clear as ``lost_sync[1]`` does, and meanwhile drives the beam_blank preset through
``clock_fault``. A transmit PLL that stops its outputs before the core has seen LOCK fall
trips the watch as well, so both source bits are set (``transmit_pll_stop`` reads
LOSS_SOURCE 6).

The watch is enabled by ``tx_ready`` through ``enable_meta`` and ``enable_sync``, because
tx_sclk is stopped on purpose while the transmit side starts and after a loss of lock.
``tx_ready`` falls in the core cycle that stops the edge clock, so the last tx_sclk edge
comes after it. The enable reaches the detector within its route and clock-to-output time
(at most 4.0 ns, the crossing bound), one period and the window (9.0 ns) and one more
period, 21.0 ns in all. Three equal samples of the last level cannot all be at the
detector's input before 23.4 ns after the last edge (the shortest clock-to-output time
of 0.38 ns, less the window, plus three periods), so a stop on purpose is never taken
for a loss. After the enable rises, the detector waits until it has seen the toggle
change once (``running``), so the samples from before the edge clock started are never
read as a stop.

A level of the toggle lasts one tx_sclk period, 12.5 ns, and a sample taken within a
window of the level's edges may resolve either way. The window is taken as 1.0 ns: the
setup and hold of a slice flip-flop in the Trellis database (0 and 0.27 ns) and an
assumed 0.73 ns for the jitter of the two PLL outputs. A level can then be seen in three
samples only if it lasts more than two sample periods less two windows (14 ns), and be
missed altogether only if it lasts less than one period plus two windows (10 ns). Between
the two, from 71.4 to 100 MHz, a running tx_sclk never trips the watch. No mean time
between failures is given for ``toggle_meta``, which has about 7 ns to settle, because no
metastability figures for the ECP5 flip-flop were found.

The PLLs are unlocked at wake-up, so the flag, its source bits and both hold pairs start
set, as the preset flip-flops of the device do. The first time both PLLs are locked and
``lost_sync`` has released, ``armed`` rises and clears them without a resume
write. Until then the core copies read 0.

+-------------------------------------------+------------------------------------------+
| Event                                     | Flag                                     |
+===========================================+==========================================+
| LOCK of the system or transmit PLL low    | set at once, beam_blank set at once      |
+-------------------------------------------+------------------------------------------+
| three equal samples of tx_sclk's toggle,  | set on the next core edge, beam_blank    |
| transmit side ready                       | set at once                              |
+-------------------------------------------+------------------------------------------+
| resume write, both PLLs locked and        | cleared on that core edge, beam_blank    |
| tx_sclk running for two core edges        | free on the next                         |
+-------------------------------------------+------------------------------------------+
| resume write while either PLL is unlocked | no effect                                |
| or ``lost_sync`` or ``watch_sync`` is     |                                          |
| held                                      |                                          |
+-------------------------------------------+------------------------------------------+
| core reset, rst_n                         | no effect                                |
+-------------------------------------------+------------------------------------------+

Loss of lock to beam_blank
~~~~~~~~~~~~~~~~~~~~~~~~~~

The path from a LOCK output to the beam_blank pin has no clock edge in it, and
nextpnr does not time it: the LOCK output has no clock, and the Project Trellis
timing database gives a minimum pulse width and a recovery time for the slice LSR
input but no delay from LSR to Q. The bound below adds the routed delays of the
path's nets to the database figures and to assumed figures where the database has
none.

The two nets that leave a flip-flop are in the routed report of the full image
(commit 8de69f3, seed 2, ``runs/clock-loss-pnr.md``). The report has no entry for
the nets that leave a LOCK output or the ``lock_lost`` LUT4, because they carry no
clock, so those were routed again in a run of ``rip_clocks`` and the beam_blank
register alone, with the LUT4, the flag and beam_blank held to the tiles that the
full run gave them (x 117 y 75, x 117 y 72 and x 119 y 55). That run routed the two
flip-flop nets 1.42 and 1.49 times faster than the full image, so its own figures
are multiplied by 1.49 below.

Both runs predate the transmit clock watch, which put a LUT4 (``clock_fault``, the flag
or-ed with ``watch_sync[1]``) between the flag and the LSR of beam_blank. No routed run
of that net exists yet, so the two routes around the LUT4 are assumed at 3.0 ns
together, against 2.09 ns for the direct route of the full image.

+-------------------------------------------+----------+----------+------------------------------+
| Step                                      | System   | Transmit | Source                       |
|                                           | PLL (ns) | PLL (ns) |                              |
+===========================================+==========+==========+==============================+
| LOCK to the ``lock_lost`` LUT4, route     | 9.65     | 2.96     | path run, 6.48 and 1.98 ns,  |
|                                           |          |          | times 1.49                   |
+-------------------------------------------+----------+----------+------------------------------+
| ``lock_lost`` LUT4                        | 0.21     | 0.21     | Trellis database             |
+-------------------------------------------+----------+----------+------------------------------+
| LUT4 to the LSR of ``fault_flag``, route  | 0.82     | 0.82     | path run, 0.55 ns, times     |
|                                           |          |          | 1.49                         |
+-------------------------------------------+----------+----------+------------------------------+
| ``fault_flag`` LSR to Q                   | 1.0      | 1.0      | assumed, not in the database |
+-------------------------------------------+----------+----------+------------------------------+
| ``fault_flag`` to the LSR of beam_blank   | 3.0      | 3.0      | assumed, 2.09 ns without the |
| through the ``clock_fault`` LUT4, routes  |          |          | LUT4 in the full image       |
+-------------------------------------------+----------+----------+------------------------------+
| ``clock_fault`` LUT4                      | 0.21     | 0.21     | Trellis database             |
+-------------------------------------------+----------+----------+------------------------------+
| beam_blank LSR to Q                       | 1.0      | 1.0      | assumed, not in the database |
+-------------------------------------------+----------+----------+------------------------------+
| beam_blank to its I/O cell, route         | 1.55     | 1.55     | full image, routed report    |
+-------------------------------------------+----------+----------+------------------------------+
| LVCMOS25 output buffer                    | 1.84     | 1.84     | Trellis database             |
+-------------------------------------------+----------+----------+------------------------------+
| Slow slew rate                            | 2.0      | 2.0      | assumed, as for the control  |
|                                           |          |          | outputs                      |
+-------------------------------------------+----------+----------+------------------------------+
| LOCK falling to beam_blank at the pin     | 21.3     | 14.6     |                              |
+-------------------------------------------+----------+----------+------------------------------+

The LSR to Q delay is taken as about twice the clock-to-output time of the slice
flip-flop (0.46 ns), for lack of a figure. The route from the system PLL in the
lower-left corner crosses the die to the LUT4 beside the transmit PLL, which is why
it dominates. No constraint holds these cells in place, so another placement gives
other routes, and the run must be repeated when the placement changes much.

The delay from the loss of lock inside the PLL to its LOCK output falling is not
included. The ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide describes the
LOCK output, but no figure for how soon LOCK falls after the loop loses lock was
found in the pages that could be searched, so that delay is assumed to be at most
four phase-detector periods (160 ns for the system PLL at 25 MHz, 200 ns for the
transmit PLL at 20 MHz). With it, beam_blank rises at most 181.3 ns (system) and
214.6 ns (transmit) after the loop loses lock, of which 21.3 and 14.6 ns follow from
the routed runs, the database and the figures assumed above. A lock dip shorter than the LSR minimum pulse width
of the database (0.546 ns) may be missed.

Stopped tx_sclk to beam_blank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tx_sclk that stops with both PLLs locked must raise beam_blank within four link words
(57.1 ns) of the stop, as every other beam_blank edge does. The bound below is counted
from the last rising edge of tx_sclk at the watch's toggle flip-flop. The lanes stop at
the pins after the last tx_eclk edge, which comes no earlier than the one that made that
tx_sclk edge. The difference between the insertion delays of tx_sclk and tx_eclk is not
in the nextpnr report and is taken as zero, which is assumed.

+-------------------------------------------+-------+--------------------------------------+
| Step                                      | ns    | Source                               |
+===========================================+=======+======================================+
| toggle to ``toggle_meta``, clock to       | 3.0   | crossing bound, checked on every     |
| output and route                          |       | routed seed                          |
+-------------------------------------------+-------+--------------------------------------+
| to the first sdram_clk edge that takes    | 9.0   | one period and the 1.0 ns window     |
| the last level for certain                |       | (database and assumed jitter)        |
+-------------------------------------------+-------+--------------------------------------+
| two more samples, the second stage and    | 28.0  | 3.5 periods of sdram_clk             |
| the falling edge of ``stopped``           |       |                                      |
+-------------------------------------------+-------+--------------------------------------+
| ``stopped`` to the LSR of ``watch_sync``, | 3.0   | crossing bound, checked on every     |
| clock to output and route                 |       | routed seed                          |
+-------------------------------------------+-------+--------------------------------------+
| ``watch_sync`` LSR to Q                   | 1.0   | assumed, not in the database         |
+-------------------------------------------+-------+--------------------------------------+
| ``watch_sync[1]`` to the LSR of           | 3.0   | assumed, as for the flag             |
| beam_blank through the ``clock_fault``    |       |                                      |
| LUT4, routes                              |       |                                      |
+-------------------------------------------+-------+--------------------------------------+
| ``clock_fault`` LUT4                      | 0.21  | Trellis database                     |
+-------------------------------------------+-------+--------------------------------------+
| beam_blank LSR to Q                       | 1.0   | assumed, not in the database         |
+-------------------------------------------+-------+--------------------------------------+
| beam_blank to its I/O cell, route         | 1.55  | full image, routed report            |
+-------------------------------------------+-------+--------------------------------------+
| LVCMOS25 output buffer                    | 1.84  | Trellis database                     |
+-------------------------------------------+-------+--------------------------------------+
| Slow slew rate                            | 2.0   | assumed, as for the control outputs  |
+-------------------------------------------+-------+--------------------------------------+
| Last tx_sclk edge to beam_blank at the    | 53.6  | 3.5 ns inside the 57.1 ns of the     |
| pin                                       |       | specification                        |
+-------------------------------------------+-------+--------------------------------------+

The route from beam_blank to its pin comes from the full image of commit 8de69f3
(seed 2), and the routes around the ``clock_fault`` LUT4 are assumed, so the bound must be
checked again on the next routed image. The margin of 3.5 ns is small against the 7.0 ns
of assumed delays in the table and the assumed jitter in the window. Without the routes and delays of the device, the bound is 37.0 ns
(the window, one period and 3.5 periods), which the ``tx_watch`` unit bench meets with
36.98 ns at worst over 4,000 stops at random phases. In ``transmit_clock_stop`` of the
top-level testbench, beam_blank rose 29.4 ns after the transmit PLL outputs stopped.

SDRAM interface timing
----------------------

Every SDRAM output leaves through an ODDRX1F in its I/O cell with both data inputs equal,
which makes it a rising-edge output register on sdram_clk. The SDRAM clock pin is an
ODDRX1F on sdram_clk_shift that sends 1 then 0, so the SDRAM clock leaves the FPGA through
the same cell and buffer type as the signals it samples, φ = 3.5 ns (157.5°) later. Read
data is sampled by an IDDRX1F on sdram_clk, and the controller takes its rising-edge
sample (Q0) seven cycles after it grants the read (``READ_LATENCY``). The DQ output enable
has no register in the I/O cell. Each DQ pin has its own fabric flip-flop, which drives
the tristate input of its buffer through an inverter that nextpnr inserts. The enable is
asserted from the write grant, one cycle before the write command and its data leave
the I/O cells, and a write is granted at least 14 cycles after a read.

Times are counted from the rising edge of sdram_clk at the I/O cell clock inputs. The
clock tree delay to the I/O cells is common to CLKOS2 and CLKOS3, so only their skew
remains, and it is part of the clock uncertainty. An output reaches the SDRAM after tCO
and its trace, and the SDRAM clock after φ, tCO and its trace. tCO is the ODDRX1F clock
to output, the output buffer and the load term, 2.76 to 3.80 ns.

FPGA figures are the smallest and largest of the three values that the Project Trellis
timing database gives for speed grade 7, the figures nextpnr uses. The database gives
one figure per I/O type, whatever the drive strength, slew rate or load. The data-sheet
figures are in the External Switching Characteristics section of the ECP5 and ECP5-5G
Family Data Sheet, but that table was not found in the pages that could be searched, so
no data-sheet figure is used. The requirements and the architecture name no SDRAM part
or speed grade. The SDRAM figures are assumed, typical of a 166 MHz (-6) 8M x 32 SDR
SDRAM at CAS latency 3. Board figures are assumed as well.

+--------------------------------------------------+--------------+----------+--------------------------+
| Figure                                           | Min (ns)     | Max (ns) | Source                   |
+==================================================+==============+==========+==========================+
| ODDRX1F clock to output (IOLOGIC CLK to IOLDO)   | 0.861        | 0.865    | Trellis database         |
+--------------------------------------------------+--------------+----------+--------------------------+
| LVCMOS33 output buffer (PADDO to PAD)            | 1.903        | 2.433    | Trellis database         |
+--------------------------------------------------+--------------+----------+--------------------------+
| LVCMOS33 tristate buffer (PADDT to PAD)          | 2.158        | 2.783    | Trellis database         |
+--------------------------------------------------+--------------+----------+--------------------------+
| LVCMOS33 input buffer (PAD to PADDI)             | 0.956        | 1.055    | Trellis database         |
+--------------------------------------------------+--------------+----------+--------------------------+
| IDDRX1F setup and hold, DI to rising CLK         | 0.353, 0.215 |          | Trellis database         |
+--------------------------------------------------+--------------+----------+--------------------------+
| Slice flip-flop clock to output                  | 0.379        | 0.460    | Trellis database         |
+--------------------------------------------------+--------------+----------+--------------------------+
| LUT4                                             | 0.176        | 0.208    | Trellis database         |
+--------------------------------------------------+--------------+----------+--------------------------+
| DQ enable route, inverter to tristate input      | 1.22         | 2.37     | placed PHY run, see      |
|                                                  |              |          | below                    |
+--------------------------------------------------+--------------+----------+--------------------------+
| Output delay added by the SDRAM input and trace  | 0            | 0.5      | assumed                  |
| load                                             |              |          |                          |
+--------------------------------------------------+--------------+----------+--------------------------+
| Clock uncertainty: PLL jitter, CLKOS2 to CLKOS3  |              | 0.3      | assumed, no figure found |
| phase error, clock skew between banks 4 and 6    |              |          |                          |
+--------------------------------------------------+--------------+----------+--------------------------+
| Board trace, every SDRAM net                     | 0.2          | 0.6      | assumed, 30 to 85 mm at  |
|                                                  |              |          | 6.9 ps/mm                |
+--------------------------------------------------+--------------+----------+--------------------------+
| SDRAM access time tAC, CAS latency 3             |              | 5.4      | assumed                  |
+--------------------------------------------------+--------------+----------+--------------------------+
| SDRAM output hold tOH                            | 2.5          |          | assumed                  |
+--------------------------------------------------+--------------+----------+--------------------------+
| SDRAM input setup tIS (command, address) and tDS | 1.5          |          | assumed                  |
| (data)                                           |              |          |                          |
+--------------------------------------------------+--------------+----------+--------------------------+
| SDRAM input hold tIH and tDH                     | 0.8          |          | assumed                  |
+--------------------------------------------------+--------------+----------+--------------------------+
| SDRAM output disable tHZ, from the edge after    |              | 5.4      | assumed                  |
| the one that samples the last word of a burst    |              |          |                          |
+--------------------------------------------------+--------------+----------+--------------------------+
| SDRAM ACTIVE to READ or WRITE, tRCD              | 18           |          | assumed                  |
+--------------------------------------------------+--------------+----------+--------------------------+
| SDRAM PRECHARGE to ACTIVE or REFRESH, tRP        | 18           |          | assumed                  |
+--------------------------------------------------+--------------+----------+--------------------------+
| SDRAM ACTIVE to PRECHARGE, tRAS                  | 42           |          | assumed                  |
+--------------------------------------------------+--------------+----------+--------------------------+
| SDRAM ACTIVE to ACTIVE in one bank, tRC          | 60           |          | assumed                  |
+--------------------------------------------------+--------------+----------+--------------------------+
| SDRAM ACTIVE to ACTIVE in another bank, tRRD     | 12           |          | assumed                  |
+--------------------------------------------------+--------------+----------+--------------------------+
| SDRAM REFRESH to ACTIVE or REFRESH, tRFC         | 60           |          | assumed                  |
+--------------------------------------------------+--------------+----------+--------------------------+
| SDRAM write recovery tWR, one clock plus 6 ns    | 14           |          | assumed                  |
+--------------------------------------------------+--------------+----------+--------------------------+
| SDRAM LOAD MODE to the next command, tMRD        | 2 clocks     |          | assumed                  |
+--------------------------------------------------+--------------+----------+--------------------------+

Outputs
~~~~~~~

The outputs are checked at the SDRAM against the SDRAM clock edge φ after the edge that
launches them, with the clock uncertainty u taken from both margins:

.. code-block:: text

   setup = φ + tCO(min) + trace(min) - tCO(max) - trace(max) - tIS - u
   hold  = 8.0 + tCO(min) + trace(min) - φ - tCO(max) - trace(max) - tIH - u

The DQ drivers are turned on one period ahead of the data. The latest turn-on at the
SDRAM is the flip-flop, the LUT4 of the inverter, its route, the tristate buffer, the
load term and the trace (4.55 ns plus the route) after the edge that launches the
enable. The write is taken at the SDRAM clock edge that follows the next sdram_clk edge
by φ + tCO(min) + trace(min), so the setup margin is 8.0 + 3.5 + 2.96 - 4.55 - route -
tDS - u. The drivers turn off at the edge after the data, so the data hold is that of
the ODDRX1F outputs.

Read capture
~~~~~~~~~~~~

A read word is driven from an SDRAM clock edge. Counted from the sdram_clk edge that
launches that SDRAM clock edge, the word is valid at the IDDRX1F from φ + tCO(max) +
trace(max) + tAC + trace(max) + input buffer(max) = 14.95 ns to φ + tCO(min) + trace(min)
+ 8.0 + tOH + trace(min) + input buffer(min) = 18.12 ns. The rising edge at 16 ns samples
it, less the IDDRX1F setup and hold time and u. That edge is two cycles after the
launching edge. The read command leaves the I/O cell two cycles after its grant and word
0 is launched two cycles later (CAS latency 3), and the IDDRX1F hands the sample to the
fabric at the next edge, which gives the read latency of 2 + 2 + 2 + 1 = 7 cycles.

The falling edges at 12 and 20 ns lie outside the window at every phase that keeps the
output hold positive, so the falling-edge sample is unused.

Read to write
~~~~~~~~~~~~~

Counted in sdram_clk edges from the read grant R, the last word of a burst is driven
from the SDRAM clock edge that edge R + 11 launches and is sampled at the next one
(R + 12). tHZ is taken from the edge after that (R + 13), the more cautious of the two
readings of the figure. At the FPGA pins the bus is then free φ + tCO(max) + trace(max)
+ tHZ + trace(max) = 13.90 ns after edge R + 13. The earliest turn-on of the DQ drivers is
3.93 ns (flip-flop, LUT4, the shortest route and the tristate buffer, all minimum) after
the edge that follows the write grant. With the write granted at R + 14 or later, the
drivers turn on at R + 15 at the earliest, 5.73 ns after the SDRAM has released the bus,
with u taken off. One cycle less would leave 2.27 ns of overlap, which is why the
read-to-write spacing is CAS latency plus burst plus two cycles (``LOAD_TURN``).

Command timing
~~~~~~~~~~~~~~

The controller counts the row timing figures of the table in whole sdram_clk cycles. A
grant blocks the cycle after it, so two commands are always at least two cycles apart,
which covers tRRD and tWR. The other figures have a timer per bank. A PRECHARGE restarts
the activate timer of its bank with tRP, which also covers what is left of tRC, because
tRAS plus tRP is longer than tRC. Elaboration fails on constants that break either rule.

+--------+---------------+-------------------+---------------------------------------------------+
| Figure | Cycles needed | Controller        | Kept by                                           |
+========+===============+===================+===================================================+
| tRCD   | 3             | ``T_RCD`` = 3     | column timer of the bank, loaded by ACTIVE        |
+--------+---------------+-------------------+---------------------------------------------------+
| tRP    | 3             | ``T_RP`` = 3      | activate timer of the bank, loaded by PRECHARGE,  |
|        |               |                   | and the initialization count                      |
+--------+---------------+-------------------+---------------------------------------------------+
| tRAS   | 6             | ``T_RAS`` = 6     | precharge timer of the bank, loaded by ACTIVE     |
+--------+---------------+-------------------+---------------------------------------------------+
| tRC    | 8             | ``T_RC`` = 8      | activate timer of the bank, loaded by ACTIVE      |
+--------+---------------+-------------------+---------------------------------------------------+
| tRRD   | 2             | ``T_RRD`` = 2     | command spacing                                   |
+--------+---------------+-------------------+---------------------------------------------------+
| tRFC   | 8             | ``T_RFC`` = 9     | activate timer of every bank, loaded by REFRESH,  |
|        |               |                   | and the initialization count                      |
+--------+---------------+-------------------+---------------------------------------------------+
| tWR    | 2             | ``T_WR`` = 2      | command spacing                                   |
+--------+---------------+-------------------+---------------------------------------------------+
| tMRD   | 2             | ``T_MRD`` = 2     | initialization count                              |
+--------+---------------+-------------------+---------------------------------------------------+

``T_RFC`` is one cycle longer than 60 ns needs, so it also holds for parts that state
66 ns.

Margins
~~~~~~~

+--------------------------------------------------+------------------+--------------------+
| Path at φ = 3.5 ns (157.5°)                      | Setup (ns)       | Hold (ns)          |
+==================================================+==================+====================+
| Command, address, CKE and DQM at the SDRAM       | +0.27            | +1.97              |
+--------------------------------------------------+------------------+--------------------+
| Write data values (ODDRX1F) at the SDRAM         | +0.27            | +1.97              |
+--------------------------------------------------+------------------+--------------------+
| Write data enable, one cycle early (enable route | +5.74 to +6.89   | +3.13 to +4.29,    |
| 1.22 to 2.37 ns)                                 |                  | turn-off after the |
|                                                  |                  | data               |
+--------------------------------------------------+------------------+--------------------+
| Read data at the rising edge at 16 ns (Q0)       | +0.39            | +1.60              |
+--------------------------------------------------+------------------+--------------------+
| Read to write, SDRAM release to FPGA turn-on     | +5.73            |                    |
+--------------------------------------------------+------------------+--------------------+

The smallest margin is 0.27 ns, on command setup, and it rests on the assumed figures,
so the phase must be confirmed on a board. The next table gives the margins at the
neighbouring phases. The earlier setting of 180° took the falling-edge sample at 12 ns,
which missed setup by 4.11 ns.

+-----------------+--------+----------+----------------+-----------------+-----------------+
| CLKOS3 phase    | φ (ns) | CPHASE,  | Outputs, setup | Rising-edge     | Falling-edge    |
|                 |        | FPHASE   | and hold (ns)  | read, setup and | read, better    |
|                 |        |          |                | hold (ns)       | edge (ns)       |
+=================+========+==========+================+=================+=================+
| 135°            | 3.000  | 2, 2     | -0.23, +2.47   | +0.89, +1.10    | +4.89, -2.90    |
+-----------------+--------+----------+----------------+-----------------+-----------------+
| 142.5°          | 3.167  | 2, 3     | -0.07, +2.30   | +0.73, +1.27    | +4.73, -2.73    |
+-----------------+--------+----------+----------------+-----------------+-----------------+
| 150°            | 3.333  | 2, 4     | +0.10, +2.13   | +0.56, +1.44    | +4.56, -2.56    |
+-----------------+--------+----------+----------------+-----------------+-----------------+
| 157.5° (used)   | 3.500  | 2, 5     | +0.27, +1.97   | +0.39, +1.60    | +4.39, -2.40    |
+-----------------+--------+----------+----------------+-----------------+-----------------+
| 165°            | 3.667  | 2, 6     | +0.43, +1.80   | +0.23, +1.77    | +4.23, -2.23    |
+-----------------+--------+----------+----------------+-----------------+-----------------+
| 172.5°          | 3.833  | 2, 7     | +0.60, +1.63   | +0.06, +1.94    | +4.06, -2.06    |
+-----------------+--------+----------+----------------+-----------------+-----------------+
| 180° (earlier)  | 4.000  | 3, 0     | +0.77, +1.47   | -0.11, +2.10    | +3.89, -1.90    |
+-----------------+--------+----------+----------------+-----------------+-----------------+

DQ enable registers
~~~~~~~~~~~~~~~~~~~

A keep attribute on the enable net alone does not stop yosys from merging the 32 enable
registers into one, which then drives all 32 inverters along 42 rows of the left edge
(routes of 1.31 to 4.51 ns in a placement of the PHY alone). The keep attribute is
therefore placed on the process in ``rip_sdram_phy``, and the synthesized PHY holds 32
enable flip-flops. The same placement of the PHY alone with the pin constraints of the
image (default seed) routes the inverters to the tristate inputs in 1.22 to 2.37 ns.
The route from each flip-flop to its inverter is not in the nextpnr report and is left
out. With the enable a cycle early, even the 4.51 ns of the merged register would leave
3.60 ns of setup.

The tristate register of the I/O cell (TSREG) would remove the route. nextpnr-ecp5
packs a flip-flop with ``syn_useioff`` there only when its output drives the tristate
input of the I/O buffer alone, and an inferred tristate always puts the inverter in
between, so packing fails ("Failed to pack flipflop ... with 'syn_useioff' set into
IOLOGIC"). Instantiating the BB primitive would avoid the inverter, but the synthesis
flow reads only the black-box cell library, which has no BB.

Testbench
~~~~~~~~~

The SDRAM model of the testbench takes its clock from the FPGA's SDRAM clock pin and
places read data at the IDDRX1F with the figures above: valid from 4.11 ns after the
following clock edge (tCO, trace, tAC, trace, input buffer and the IDDRX1F setup plus u,
all maximum, less one period) to 6.11 ns after the next one (all minimum, less the hold
time and u). In between the pins carry the inverse of the new word. The window the
model presents is therefore the budget's, and a capture that passes in simulation has
the margins of the table, no more. With the earlier design (falling-edge sample, read
latency 6, 180°) every read check of the SDRAM unit testbench fails, and so does the
rising-edge sample at 180°, whose setup margin is -0.11 ns. The model also checks the
setup and hold of commands, addresses and write data at the SDRAM with the figures of
the output table, and samples a pin that changes inside either window as a random bit,
so the phase scan of the diagnostics finds the window that the SDRAM clock phase section
predicts (``diag_window_scan``, offsets -1 to +2). Bus contention is not checked and rests
on the calculation alone.

Not covered here are the routes from the controller's output registers to the ODDRX1F
inputs, which nextpnr times as sdram_clk paths, the duty cycle of the SDRAM clock, and
signal integrity on the board. The figures hold for one SDRAM on point-to-point traces.

SDRAM clock phase
-----------------

The phase of CLKOS3, and with it the SDRAM clock pin, can be moved from the 157.5° of
the PLL settings in steps of the PLL's dynamic phase adjustment. The host finds the
passing window of a board by a scan and keeps the centre per board, as it keeps the
TX_DELAY values. The register unit takes a new offset only while the SDRAM domain is
held in reset, and ``rip_clocks`` steps CLKOS3 one step at a time from the applied count
towards that offset. Releasing the SDRAM reset then initializes the SDRAM at the new
phase.

Step and port protocol
~~~~~~~~~~~~~~~~~~~~~~

The ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide describes the dynamic phase
ports of EHXPLLL, but its text was not found in the pages that could be searched on this
machine, so no section of it can be cited for the figures below. They are taken from the
port comments that ecppll (Project Trellis 1.4) writes with ``--dynamic`` for this PLL,
checked against the static phase settings, and every one of them is assumed until a board
confirms it.

+------------------------+--------------------------------------------+------------------------------+
| Item                   | Value                                      | Basis                        |
+========================+============================================+==============================+
| Step                   | 1/8 of the VCO period, 166.7 ps at 750 MHz,| ecppll (45° of the VCO per   |
|                        | 7.5° of sdram_clk, 48 steps per period     | step), the FPHASE unit of    |
|                        |                                            | the static setting; assumed  |
+------------------------+--------------------------------------------+------------------------------+
| Enable                 | ``DPHASE_SOURCE = "ENABLED"``              | ecppll ``--dynamic``         |
+------------------------+--------------------------------------------+------------------------------+
| PHASESEL[1:0]          | output index less one: 00 CLKOS, 01 CLKOS2,| ecppll; assumed              |
|                        | 10 CLKOS3, 11 CLKOP. Tied to 10            |                              |
+------------------------+--------------------------------------------+------------------------------+
| PHASEDIR               | 0 delays (lags), 1 advances (leads)        | ecppll; assumed              |
+------------------------+--------------------------------------------+------------------------------+
| PHASESTEP              | one step on each falling edge, high for at | ecppll; assumed              |
|                        | least 5 ns, PHASESEL and PHASEDIR steady   |                              |
|                        | at least 5 ns before the falling edge      |                              |
+------------------------+--------------------------------------------+------------------------------+
| PHASELOADREG           | held low, never pulsed                     | its effect is not known      |
+------------------------+--------------------------------------------+------------------------------+
| LOCK during a step     | stays high, because CLKOS3 is not in the   | assumed, no source found     |
|                        | feedback path (CLKOP, internal)            |                              |
+------------------------+--------------------------------------------+------------------------------+
| Static phase           | CPHASE 2, FPHASE 5 stays the starting      | ecppll keeps both with       |
|                        | point of the steps                         | ``--dynamic``; assumed       |
+------------------------+--------------------------------------------+------------------------------+

A positive offset delays the SDRAM clock, so offset n gives φ = 3.5 + n × 0.1667 ns. If
a board shows the opposite direction, the scan still finds its window, mirrored about 0,
and only the predicted window below changes sign. PHASESTEP idles low. If the PLL
expects it to idle high, each pulse still has exactly one falling edge.

The stepper drives PHASESTEP high for one core cycle (13.3 ns) and starts the next step
15 core cycles after the falling edge, so one step takes 16 core cycles (213.3 ns) and
the largest useful move, 24 steps, takes 5.1 us. PHASEDIR changes only between pulses
and is steady for at least two core cycles (26.7 ns) before a falling edge. PHASESEL is
a constant, so no step can reach CLKOP, the feedback output, whose steps would unlock
the loop.

Registers and range
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``rip_clocks`` port
     - Meaning
   * - ``phase_write``, ``phase_offset_in``
     - One-cycle strobe and the new offset, passed by the register unit only while the
       SDRAM domain is held in reset
   * - ``phase_offset``
     - The kept offset, signed steps
   * - ``phase_applied``
     - The applied step count, signed, which is what the PLL holds
   * - ``phase_busy``
     - A pulse or its spacing is in progress, or the offset and the applied count differ

The offset is a signed 8-bit number of steps. 48 steps make one period of sdram_clk, so
offsets n and n ± 48 give the same phase, and the useful range is -24 to +23. Writing
the applied value again gives no step.

A step starts only while ``sdram_reset_req`` and ``sdram_hold`` are both high and the
core is out of reset. Its pulse falls on the first core edge at which ``sdram_hold`` can
fall after the request drops, and the SDRAM domain leaves reset two sdram_clk edges after
that, so every step lands at least one sdram_clk period (8 ns) before the SDRAM
controller runs, less the difference between the routes to the PLL input and to the
reset synchronizer. If the host releases the SDRAM reset while ``phase_busy`` is high,
the SDRAM domain stays in reset until the stepping ends, so the SDRAM is initialized only
at the final phase.

Resets and loss of lock
~~~~~~~~~~~~~~~~~~~~~~~

The PLL gives no read-back of its phase, and no reset of the image resets the system PLL,
whose RST input is tied low. The offset and the applied count are therefore registers
without a reset, set to 0 only by configuration together with the PLL.

+-----------------------------------+-------------------+-------------------+-------------------+
| Event                             | Offset            | Applied count     | CLKOS3 phase      |
+===================================+===================+===================+===================+
| configuration                     | 0                 | 0                 | 157.5°            |
+-----------------------------------+-------------------+-------------------+-------------------+
| core reset (rst_n)                | kept              | kept              | kept              |
+-----------------------------------+-------------------+-------------------+-------------------+
| SDRAM domain reset                | kept              | kept              | kept              |
+-----------------------------------+-------------------+-------------------+-------------------+
| loss of lock of the system PLL    | kept              | kept              | kept (assumed)    |
+-----------------------------------+-------------------+-------------------+-------------------+

No source was found that says whether the PLL keeps a dynamic phase offset through a loss
of lock. The design assumes that it does, because losing lock changes the loop's state
and not the output dividers' counters, and the stepper starts no step during the core
reset that a loss of lock causes. If a board shows a different phase after a lock loss
(a scan at the kept offset that no longer passes), the host reconfigures the device,
which sets the PLL, the offset and the count back to 157.5° and 0 together, and writes the
board's offset again. A step whose pulse is high when core_clk stops may leave the count
one step away from the PLL, and the same reconfiguration recovers it.

Predicted passing window
~~~~~~~~~~~~~~~~~~~~~~~~

With φ = 3.5 + n × 0.1667 ns, the budget above gives these margins as functions of φ:

.. code-block:: text

   output setup   = φ - 3.234      (command, address, CKE, DQM and write data at the SDRAM)
   output hold    = 5.466 - φ
   read setup     = 3.894 - φ      (IDDRX1F, rising edge at 16 ns)
   read hold      = φ - 1.895

The write data enable (setup φ + 2.244, hold 6.635 - φ, both at the longest enable
route) and the read-to-write turn-around (9.235 - φ) stay positive throughout. The
window is therefore 3.234 < φ < 3.894 ns, 0.66 ns wide. Every figure rests on the assumed
rows of the budget (SDRAM tIS, tDS, tAC, tOH, the board traces, the output load and the
clock uncertainty), so the window is assumed too.

+--------+--------+---------------+--------------+--------------+--------------+--------+
| Offset | φ (ns) | Output setup  | Output hold  | Read setup   | Read hold    | Result |
|        |        | (ns)          | (ns)         | (ns)         | (ns)         |        |
+========+========+===============+==============+==============+==============+========+
| -3     | 3.000  | -0.23         | +2.47        | +0.89        | +1.11        | fails  |
+--------+--------+---------------+--------------+--------------+--------------+--------+
| -2     | 3.167  | -0.07         | +2.30        | +0.73        | +1.27        | fails  |
+--------+--------+---------------+--------------+--------------+--------------+--------+
| -1     | 3.333  | +0.10         | +2.13        | +0.56        | +1.44        | passes |
+--------+--------+---------------+--------------+--------------+--------------+--------+
| 0      | 3.500  | +0.27         | +1.97        | +0.39        | +1.61        | passes |
+--------+--------+---------------+--------------+--------------+--------------+--------+
| +1     | 3.667  | +0.43         | +1.80        | +0.23        | +1.77        | passes |
+--------+--------+---------------+--------------+--------------+--------------+--------+
| +2     | 3.833  | +0.60         | +1.63        | +0.06        | +1.94        | passes |
+--------+--------+---------------+--------------+--------------+--------------+--------+
| +3     | 4.000  | +0.77         | +1.47        | -0.11        | +2.11        | fails  |
+--------+--------+---------------+--------------+--------------+--------------+--------+

+-------------+-----------------------+--------------------------------------------------+
| Edge        | Offsets               | Limiting line of the budget                      |
+=============+=======================+==================================================+
| lower       | -1 passes, -2 fails   | command, address, CKE and DQM at the SDRAM,      |
|             |                       | setup (tIS), and write data values (tDS), both   |
|             |                       | 1.5 ns assumed                                   |
+-------------+-----------------------+--------------------------------------------------+
| upper       | +2 passes, +3 fails   | read data at the rising edge at 16 ns (Q0),      |
|             |                       | setup, with tAC 5.4 ns assumed                   |
+-------------+-----------------------+--------------------------------------------------+

The predicted passing range is -1 to +2 steps, four offsets, with its centre at +0.5. The
smallest margin inside it is 0.06 ns (read setup at +2), less than half a step, so a
model that applies the budget to the picosecond can move either edge by one step with
its own rounding. A scan in simulation meets the prediction when each edge it finds is
within one step of the table.

Simulation
~~~~~~~~~~

The EHXPLLL model of the testbench applies the steps to the output that PHASESEL names
when ``DPHASE_SOURCE`` is enabled and takes a new phase at its next reference edge (every
40 ns for the system PLL). It keeps the level of the output across the change, so a step
lengthens or shortens one half period and never makes a runt pulse. It reports a pulse
shorter than 5 ns, a PHASESEL or PHASEDIR change within 5 ns of the falling edge, a step
of the feedback output and any PHASELOADREG pulse. The testbench runs at 1 ns / 1 ps, so a
step of 166.7 ps is placed to within 0.5 ps.

The phase unit bench (``tb/unit_link/phase_tb.sv``) runs ``rip_clocks`` with the model and
measures CLKOS3 against CLKOS2. In the run of ``runs/sdram-phase.md`` all nine checks
pass: +5 steps move CLKOS3 from 3.500 to 4.333 ns after CLKOS2, a core reset and an SDRAM
reset keep both the phase and the count, the same offset written again gives no step,
+2 then moves by three steps only, -30 wraps to 6.500 ns, a release in mid-run pauses the
steps, and no step lands outside the SDRAM reset. A stepper whose count the core reset
clears, and one that steps outside the SDRAM reset, each fail it.

Image identity
--------------

The image carries a 32-bit identity of the files that build it, so that a register read
names the exact build. ``scripts/identity.py`` hashes, in this order, ``rtl/files.f``,
every file it lists in its order, ``constraints/rip_top.lpf``, ``flow/synth.tcl``,
``flow/pnr.sh``, ``flow/floorplan.py`` (the hook that pnr.sh passes to nextpnr) and
``flow/seed``. Each file adds its path, its length and its bytes to a SHA-256, and the
identity is the first 32 bits, written as eight hex digits. No date, permission or
commit enters, so a commit that changes only documents or run records leaves the
identity, and the netlist, unchanged. The tool versions are not part of it.

``flow/synth.tcl`` computes the identity, writes it to ``build/synth/image_id.txt`` and
passes it to read_slang as ``-G IMAGE_ID=32'h...``, the parameter of rip_top that the
register map reads back. read_slang ignores a ``-G`` name that the top does not declare,
so the flow stops when rip_top has no IMAGE_ID parameter. The synthesis stage takes the
identity's inputs as its own (``scripts/identity.py --inputs``), so it synthesizes again
whenever the identity changes. Simulation builds do not run the flow and read 0.

``make lint`` runs ``scripts/identity.py --check``. On a temporary copy of the inputs and
the documents it shows that editing every document leaves the identity, that one
changed line of an RTL file, of the constraints or of each flow file changes it, and
that a tree missing a listed file gives an error instead of an identity.
