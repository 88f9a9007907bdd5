=================================
Rasterizer image specification
=================================

The image expands a hierarchical placement stream from the data server into
4-bit gray-level pixels and sends finished stripes to the blanker driver at a
constant 2.1721 Gpixel/s. It runs on an LFE5U-85F, speed grade 7, in the
CABGA554 package. The cell bitmap library is held in one 8M x 32 SDR SDRAM, and
a host controls the image through an SPI register port.

The server first loads the library (descriptors and bitmaps), then sends, for
each tile of each stripe, the placement records that touch that tile. Four
walkers expand the records into stamp commands, four stamp engines read the
bitmaps through a shared cache and send 32-pixel word updates to a banked merge,
and the output framer drains finished tiles onto a 16-lane link. Each stripe
leaves the image either exact or flagged by an ABORT packet, never wrong.

Ports and unit interfaces are listed in the interface manual, which also gives
the outcome wherever two requests meet on one address or resource.


Clock domains
=============

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Domain
     - Frequency
     - Contents
   * - ``rx_sclk``
     - 80 MHz
     - Input capture, word alignment, deframing, CRC check, packet buffer
       write side. Derived from the server's forwarded clock, so it drifts
       against the other domains.
   * - ``sdram_clk``
     - 125 MHz
     - SDRAM controller and its I/O registers.
   * - ``tx_sclk``
     - 80 MHz
     - Output FIFO read side, packet framing on the wire, serializers.
   * - ``core_clk``
     - 75 MHz
     - Everything else, including the SPI port, the sequence check and the
       supervisor.

The core, SDRAM and transmit clocks come from the 100 MHz board oscillator.
Each domain has its own synchronized reset (see `Resets`_).


Pixels, tiles and stripes
=========================

A pixel is a 4-bit gray level from 0 to 15. Where several placements cover one
pixel, the result is the maximum of their values, so the order in which
updates are applied does not matter.

A tile is 256 x 256 pixels. Tile-local coordinates are X (column, 0 to 255,
left to right) and Y (row, 0 to 255, top to bottom). A word holds 32 pixels in
128 bits: pixel X = 32c + i of a row is in word column c (0 to 7) at bits
[4i+3:4i]. A tile row is 8 words and a tile is 2,048 words.

A stripe is one tile wide (256 pixels) and N tiles long, with N from 1 to
65,535 given by its STRIPE_START record. Tile t covers stripe rows 256t to
256t + 255, so stripe row s = 256t + Y.

The output carries pixels in this order: stripe by stripe, then tile 0 to
N - 1, row 0 to 255, word column 0 to 7.

Inside the merge, each of the three tile frames has four banks of 512 x 128
bits. Word (r, c) of a tile (row r, word column c) is held in bank
(r + c) mod 4 at address 2r + c[2], where c[2] is bit 2 of c. The four words
of any aligned group of four columns in one row therefore fall in four
different banks.


Orientations
============

A placement carries a 3-bit orientation code o = {swap, neg_y, neg_x}. A cell
pixel (u, v), with u the column and v the row inside the cell bitmap (both
from 0), placed at offset (dx, dy) with orientation o, lands on tile pixel
(X, Y) as follows. The pixel is first mirrored, then swapped::

    a = neg_x ? -u : u
    b = neg_y ? -v : v
    (X, Y) = swap ? (dx + b, dy + a) : (dx + a, dy + b)

Pixel (0, 0) of a cell therefore lands on (dx, dy) in all eight
orientations.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Code
     - Name
     - (u, v) maps to (X - dx, Y - dy)
     - Bounding box for a cell of w x h pixels
   * - 000
     - R0
     - (u, v)
     - X in [dx, dx+w-1], Y in [dy, dy+h-1]
   * - 001
     - MY
     - (-u, v)
     - X in [dx-w+1, dx], Y in [dy, dy+h-1]
   * - 010
     - MX
     - (u, -v)
     - X in [dx, dx+w-1], Y in [dy-h+1, dy]
   * - 011
     - R180
     - (-u, -v)
     - X in [dx-w+1, dx], Y in [dy-h+1, dy]
   * - 100
     - T
     - (v, u)
     - X in [dx, dx+h-1], Y in [dy, dy+w-1]
   * - 101
     - R270
     - (v, -u)
     - X in [dx, dx+h-1], Y in [dy-w+1, dy]
   * - 110
     - R90
     - (-v, u)
     - X in [dx-h+1, dx], Y in [dy, dy+w-1]
   * - 111
     - TR180
     - (-v, -u)
     - X in [dx-h+1, dx], Y in [dy-w+1, dy]

MY mirrors about the Y axis (it negates X) and MX mirrors about the X axis.
The rotation names follow the layout convention with Y pointing up. Because
tile Y points down, R90 appears clockwise on a tile drawn with row 0 at the
top. With a swap, the width of the cell runs along Y and its height along X.

A leaf whose bounding box misses the tile [0, 255] x [0, 255] is dropped by its
walker. Pixels outside the tile are never written. Pixels outside the cell are
treated as 0, and the padding pixels of the last block column and block row of
a bitmap (u >= w or v >= h) are ignored whatever the SDRAM holds.

Worked example
--------------

A 3 x 2 cell (w = 3, h = 2) holds the pixels below, named by letter. It is
placed at (dx, dy) = (2, 2), and the figures show tile pixels X = 0 to 4
(left to right) and Y = 0 to 4 (top to bottom). A dot is an untouched pixel::

    cell        u=0 1 2
        v=0       a b c
        v=1       d e f

    R0 000      MY 001      MX 010      R180 011
    . . . . .   . . . . .   . . . . .   . . . . .
    . . . . .   . . . . .   . . d e f   f e d . .
    . . a b c   c b a . .   . . a b c   c b a . .
    . . d e f   f e d . .   . . . . .   . . . . .
    . . . . .   . . . . .   . . . . .   . . . . .

    T 100       R270 101    R90 110     TR180 111
    . . . . .   . . c f .   . . . . .   . f c . .
    . . . . .   . . b e .   . . . . .   . e b . .
    . . a d .   . . a d .   . d a . .   . d a . .
    . . b e .   . . . . .   . e b . .   . . . . .
    . . c f .   . . . . .   . f c . .   . . . . .

.. list-table:: Bounding boxes of the example
   :header-rows: 1

   * - Code
     - R0
     - MY
     - MX
     - R180
     - T
     - R270
     - R90
     - TR180
   * - X
     - 2..4
     - 0..2
     - 2..4
     - 0..2
     - 2..3
     - 2..3
     - 1..2
     - 1..2
   * - Y
     - 2..3
     - 2..3
     - 1..2
     - 1..2
     - 2..4
     - 0..2
     - 2..4
     - 0..2

Composition
-----------

Each orientation is a signed permutation matrix M_o with (X - dx, Y - dy) =
M_o (u, v). A child placed with (d_c, M_c) inside a parent frame (d_p, M_p)
composes to offset d_p + M_p d_c and orientation M_p M_c. The product is a
swap and negation of d_c, never a multiply. The composed orientation is given
below (row is the parent, column the child).

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - 
     - R0
     - MY
     - MX
     - R180
     - T
     - R270
     - R90
     - TR180
   * - R0
     - R0
     - MY
     - MX
     - R180
     - T
     - R270
     - R90
     - TR180
   * - MY
     - MY
     - R0
     - R180
     - MX
     - R90
     - TR180
     - T
     - R270
   * - MX
     - MX
     - R180
     - R0
     - MY
     - R270
     - T
     - TR180
     - R90
   * - R180
     - R180
     - MX
     - MY
     - R0
     - TR180
     - R90
     - R270
     - T
   * - T
     - T
     - R270
     - R90
     - TR180
     - R0
     - MY
     - MX
     - R180
   * - R270
     - R270
     - T
     - TR180
     - R90
     - MX
     - R180
     - R0
     - MY
   * - R90
     - R90
     - TR180
     - T
     - R270
     - MY
     - R0
     - R180
     - MX
   * - TR180
     - TR180
     - R90
     - R270
     - T
     - R180
     - MX
     - MY
     - R0


Placement records
=================

A record is 64 bits and travels as two 32-bit payload words of a RECORDS
packet, low word first. The type is in bits [63:60]. Bits not listed are
reserved, are sent as 0 and are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Type
     - Name
     - Fields
   * - 0
     - NOP
     - None. Padding, dropped by the dispatcher.
   * - 1
     - STRIPE_START
     - stripe [47:32], tile_count [15:0] (1 to 65,535)
   * - 2
     - PUSH
     - orient [59:57], dx [43:22], dy [21:0]
   * - 3
     - POP
     - None
   * - 4
     - LEAF
     - orient [59:57], cell [53:44], dx [43:22], dy [21:0]
   * - 5
     - TILE_END
     - stripe [47:32], tile [15:0]
   * - 6
     - LIB_BEGIN
     - None. Starts a library load.
   * - 7
     - DESC
     - cell [59:50], w_m1 [49:40], h_m1 [39:30], base_block [15:0]
   * - 8
     - LIB_END
     - None. Ends a library load.
   * - 9
     - DOSE
     - cell [59:50], half [49], entries [31:0]. Half of the cell's dose
       table (see `Dose tables`_).
   * - 10 to 15
     - 
     - Unknown type (stream error 4)

Offsets dx and dy are signed 22-bit two's complement pixel counts relative to
the parent frame. At depth 0 they are tile-local coordinates. A PUSH opens a
child frame whose offset and orientation compose with its parent as in
`Composition`_, and a POP returns to the parent. PUSH, POP, LEAF and TILE_END
are the placement records.

Each composed offset, including the one a LEAF produces, must lie in
[-2^21, 2^21 - 1]. A value outside that range is a coordinate overflow. The
stack limit is 16: a PUSH at depth 16 is a stack overflow, and a POP at depth
0 is a stack underflow.

A stripe is open from its STRIPE_START until the TILE_END whose tile number is
tile_count - 1. Inside it, the tiles must end in order: TILE_END records carry
the stripe number of the STRIPE_START and tile numbers 0, 1, ..., N - 1, and
each must be at depth 0.

Each top-level subtree goes whole to one walker. A top-level subtree is a LEAF
at depth 0, or a PUSH at depth 0 with all records up to its matching POP. The
dispatcher picks the walker with the most free record-FIFO space, and the
lowest walker index wins a tie. STRIPE_START and TILE_END go to all four
walkers.

Stream errors
-------------

A stream error while a stripe is in progress aborts it (see `Abort and
flush`_), and the cause code is logged with the abort and reported in
STRIPE_STATUS. A stream error with no stripe in progress drops the record and,
outside a library load, has no other effect. A STRIPE_START with tile_count 0
opens its stripe, which is aborted at once with cause 10.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Code
     - Cause
   * - 1
     - Stack overflow (PUSH at depth 16)
   * - 2
     - Stack underflow (POP at depth 0)
   * - 3
     - Coordinate overflow of a composed offset
   * - 4
     - Unknown record type (10 to 15)
   * - 5
     - Unknown cell (LEAF or DOSE of a cell with no DESC since the last
       LIB_BEGIN)
   * - 6
     - TILE_END at nonzero depth
   * - 7
     - TILE_END with the wrong stripe or tile number
   * - 8
     - Placement record outside an open stripe
   * - 9
     - STRIPE_START inside an open stripe
   * - 10
     - STRIPE_START with tile_count 0
   * - 11
     - Library record (LIB_BEGIN, DESC, DOSE, LIB_END) or LIBDATA packet
       inside an open stripe, or DESC, DOSE, LIB_END or LIBDATA outside a
       library load
   * - 12
     - Placement record while no library is valid

When one record meets several causes, the first in the order 4, 8, 12, 1, 2,
6, 7, 3, 5, 9, 10, 11 is reported, except that a DESC or DOSE out of place is
cause 11 and is not checked further, so a DOSE inside a stripe is cause 11
even for a cell with no DESC. When several walkers find errors in the same
cycle, the lowest code is reported.

A stream error of any cause between a LIB_BEGIN and its LIB_END also spoils
that load. The LIB_END still ends the load, but the library stays invalid, so
every placement record is cause 12 until a load completes with no stream
error. A DESC or DOSE that is dropped as an error therefore never leaves a
cell silently without its table.


Cell library
============

Descriptors
-----------

The library has 1,024 cells. A DESC record gives a cell's width w = w_m1 + 1
and height h = h_m1 + 1 (1 to 1,024 pixels each) and the SDRAM block index of
its bitmap, base_block. Descriptors are broadcast to all four walkers, which
keep a 1,024-entry table each.

Dose tables
-----------

Every cell has a gray-level table T for dose correction. Each pixel value v
(0 to 15) read from the cell's bitmap is replaced by T[v] before the
orientation, the placement shift and the merge, so the merge keeps its
maximum rule over corrected values. T[0] is always 0 and is not stored, which
keeps the zero fill outside a cell's shape.

A DESC sets its cell's table to the identity (T[v] = v). A DOSE record then
replaces one half of it. Half 0 carries T[1] to T[8] and half 1 carries T[9]
to T[15], each entry in 4 bits in ascending order from bit 0.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Half
     - Entries
     - Bits
   * - 0
     - T[1] to T[8]
     - T[k] in [4k-1:4k-4]
   * - 1
     - T[9] to T[15]
     - T[k] in [4k-33:4k-36], bits [31:28] reserved

The following rules hold inside one library load.

- A DOSE for a cell with no DESC since the last LIB_BEGIN is cause 5 and is
  dropped, so the load leaves the library invalid.
- A later DESC for a cell sets its table back to the identity and so undoes
  every DOSE for that cell before it.
- A second DOSE for the same half replaces the first.
- DOSE records for different cells, and the two halves of one cell, may come
  in any order among the DESC records and LIBDATA packets.

A library without DOSE records renders exactly as it did before the tables
were added. A reload that reuses cell numbers starts every table from the
identity, because each cell must be described again. The tables take effect
only through a library load: a DESC or DOSE outside a load, or inside an open
stripe, is dropped before it reaches any table.

Bitmap blocks
-------------

A bitmap is stored as ceil(w/32) x ceil(h/32) blocks of 32 x 32 pixels. Block
(bx, by) has block index base_block + by * ceil(w/32) + bx, taken modulo
2^16. A block is 512 bytes, 32 block rows of 16 bytes, with block row r at
byte offset 16r. Within a block row, pixel u = 32bx + i is at bits [4i+3:4i]
of the 128-bit row. The row is four SDRAM words, word k holding bits
[32k+31:32k], so word k carries pixels i = 8k to 8k + 7.

A cache line is 64 bytes, which is four block rows (rows 4m to 4m + 3 of one
block). The line that holds cell row v of block (bx, by) is::

    line = (base_block + by * ceil(w/32) + bx) * 8 + ((v mod 32) >> 2)

The line address is 19 bits and equals byte_address >> 6.

SDRAM address map
-----------------

The SDRAM is 8M x 32 (four banks of 4,096 rows of 512 columns). The 23-bit
word address wa = byte_address >> 2 maps as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Field
     - Word address bits
     - Note
   * - Word within line
     - wa[3:0]
     - 16 words, one line
   * - Bank
     - wa[5:4]
     - Consecutive lines fall in consecutive banks
   * - Column
     - {wa[10:6], wa[3:0]}
     - 9 bits
   * - Row
     - wa[22:11]
     - 12 bits

A block spans eight lines and so visits each bank twice. The address space is
exactly 2^16 blocks, so any base_block value is valid.

As an example, cell 0x123 base with w = 100 (4 block columns) and pixel
(u, v) = (37, 45): bx = 1, by = 1, block index 0x123 + 5 = 296, block row 13,
byte address 151,760, line 2,371, word address 37,940 (bank 3, column 260,
row 18), pixel at bits [23:20] of that word.

Library load
------------

A library load is LIB_BEGIN, then DESC and DOSE records and LIBDATA packets
in any order, then LIB_END. LIBDATA words are written to the SDRAM in packet order.
The following ordering rules hold.

1. LIB_BEGIN waits in the dispatcher until no stripe is in progress, the
   render path is idle (all tile already sent to the walkers has been
   rendered into its frame) and the miss path is empty.
2. It then marks the library invalid, clears all descriptors (all cells
   become unknown) and invalidates the cache by toggling the library
   generation. A fill that carries the old generation is dropped when it
   lands.
3. LIB_END marks the library valid, unless a stream error was reported
   since the LIB_BEGIN (see `Stream errors`_).
4. The first record after LIB_END waits until the SDRAM write path has
   drained, SDRAM included, so no miss can read a block before it is
   written.

A LIB_BEGIN during a load starts the load again. An SDRAM reset cancels a
load in progress, so its LIB_END is cause 11 and the library stays invalid.
A STRIPE_START while no library is valid opens the stripe, and its first
placement record is cause 12.
A diagnostic of a destructive mode marks the library invalid when it starts,
as an SDRAM reset does (see `SDRAM diagnostics`_).


SDRAM diagnostics
=================

The diagnostics unit tests the SDRAM and its wiring, and checks the library
held in the SDRAM without changing it. It sits in the core domain between the
SDRAM controller and the controller's two core-side clients, the dispatcher's
library writes and the cache's line reads, and uses only those two ports, so
the controller, its refresh and its FIFOs are the same whether a diagnostic
runs or not. The host chooses a mode, a range and a seed (DIAG_CONTROL,
DIAG_FIRST, DIAG_LAST, DIAG_SEED) and writes START. The unit latches the mode,
range and seed at the start, so writes to them during a run take effect at
the next start. The procedure that brings a board up with the unit is given
in the document SDRAM bring-up.

Controller ports
----------------

Each of the two ports passes through a multiplexer and a two-entry skid
register inside the unit. The multiplexer chooses the owner of the port,
which is the cache (line reads) and the dispatcher (writes) except while a
diagnostic runs. The skid's main register drives the controller, and a spare
register takes the request offered while the main one waits. The ready that
the client sees is 1 while the spare is free, so it comes from a register,
and a request is neither lost nor repeated when the controller's command
FIFO pushes back.
Line responses are steered to the owner of the read port. The owner changes
only while none of the previous owner's reads is outstanding.

The register adds one core cycle to every line request of the miss path and
to every library write. Both empty checks count it. ``lib_wr_empty`` as the
dispatcher sees it is 1 only when the write skid is empty and the controller
has issued every write it accepted. The cache's ``miss_empty`` needs no
change, because a miss register stays pending until the last beat of its line
has arrived, so a request waiting in the skid keeps it pending.

While the SDRAM domain is in reset, or the controller is not ready, both
skids are emptied and accept nothing, as the controller's own ports do. A
line request dropped there is issued again by the cache, like a read in
flight at an SDRAM reset, and a library load is cancelled by the reset in any
case.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 8 18 44 14 16

   * - Mode
     - Test
     - Words tested
     - Compared
     - Destroys the library
   * - 0
     - Data bus
     - The word at DIAG_FIRST
     - 64 reads
     - Yes
   * - 1
     - Address bus
     - Word 0 and the 23 words 2^n, n = 0 to 22. DIAG_FIRST and DIAG_LAST
       are not used.
     - 24 reads
     - Yes
   * - 2
     - March
     - Words DIAG_FIRST to DIAG_LAST, inclusive
     - 5 reads a word
     - Yes
   * - 3
     - Library check
     - Blocks DIAG_FIRST[15:0] to DIAG_LAST[15:0], inclusive, which are
       words 128 DIAG_FIRST to 128 DIAG_LAST + 127
     - None, CRC-32 only
     - No

The data that modes 1 and 2 write to word address a (23 bits) is::

    D(a) = DIAG_SEED xor {a[8:0], a[22:0]}

so every word of one run holds a value that no other word holds, and a read
that returns another word's value always differs from the expected value.

Data bus
~~~~~~~~

The unit writes 64 patterns in turn to word address A = DIAG_FIRST[22:0]:
pattern p = 0 to 31 is a one in bit p (walking one), and pattern p = 32 to 63
is all ones except bit p - 32 (walking zero). After each write it waits for
the write path to drain, reads the line that holds A and compares word A
with the pattern. The next pattern is written only after that read has
returned. A data line that is stuck, open or shorted to another gives
failing bits on that line in DIAG_FAIL_BITS.

Address bus
~~~~~~~~~~~

The unit writes D(a) to the 24 word addresses a = 0, 1, 2, 4, ..., 2^22 in
that order, waits for the write path to drain, and then reads the 24 words
back in the same order, one line read for each, comparing only the addressed
word. Word address bit n drives the SDRAM as the address map gives it (bits
[3:0] and [10:6] are column bits, [5:4] the bank, [22:11] the row), so every
row, column and bank line is exercised in both directions. A stuck or
shorted address line makes two or more of the 24 words one SDRAM word, and a
read of such a word returns the value last written to the SDRAM word it
reaches. For every word address bit n from 3 to 22 that the fault changes,
DIAG_FAIL_BITS then shows bit n and, for n below 9, bit n + 23, whatever the
seed. Address lines 4 to 6, 9 and 10 also set the CAS latency, the write
burst mode and auto precharge, so a fault on them fails the test with failing
bits that need not follow this rule.

The reads are bursts of eight, for which the SDRAM takes only the start
column from the pins and counts the low three column bits itself. A fault on
address lines 0 to 2, which the burst counter drives within a burst, fails
the test with failing bits that depend on words never written, so the test
names only that group of three lines.

March
~~~~~

The March test is March C- over the range, with D(a) as the background and
its complement as the inverse. The elements run in this order:

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Element
     - Address order
     - Operations on each word
   * - M0
     - ascending
     - write D(a)
   * - M1
     - ascending
     - read, expect D(a), then write not D(a)
   * - M2
     - ascending
     - read, expect not D(a), then write D(a)
   * - M3
     - descending
     - read, expect D(a), then write not D(a)
   * - M4
     - descending
     - read, expect not D(a), then write D(a)
   * - M5
     - ascending
     - read, expect D(a)

Reads go through the controller's line read port, so the cell of the March
order is the line of 16 words rather than the word. Each element visits the
lines of the range in ascending or descending line order. A read fetches the
whole line and compares the words of the line that lie inside the range. In
M1 to M4 the words of a line are written after that line's read has returned,
in ascending word order in the ascending elements and in descending word
order in the descending ones, and only words inside the range are written.
Between two words whose lines lie more than 8 lines apart the operations
therefore come in the March C- order, and stuck-at, transition and address
decoder faults of single words are covered as by March C-. Within the
read-ahead of 8 lines described below, the read of a later line can come
before the writes of an earlier one, so a coupling or aliasing fault between
lines less than 8 lines apart can be seen in a different element than March
C- would see it, or not at all. Between two words of one
line, every read of an element comes before every write of that element, so
a coupling fault whose victim is written in the same element after its
aggressor is not seen. Because every word holds its own value, a column fault
that aliases two words of one line is still seen as a data error.

The unit reads ahead: up to 8 lines of an element may be read and not yet
written. At each element boundary it waits for the write path to drain
before the first read of the next element, so no read can overtake a write
of the element before.

Library check
~~~~~~~~~~~~~

The unit reads the lines of the block range in ascending order and feeds
every word into a CRC-32 in ascending word address order, each word least
significant byte first. The CRC is the one defined for the input link
(reflected polynomial 0x04C11DB7, initial value 0xFFFFFFFF, final XOR
0xFFFFFFFF), and DIAG_CRC holds the final value. The host compares it with
its own CRC over the bitmap words it sent. As examples, one block of 128 zero
words gives 0xB2AA7578, and one block whose word k holds k gives 0x90D5523A.
Nothing is written, nothing is compared, and the library stays valid.

Results
-------

Every word compared that differs from its expected value is an error.

- DIAG_ERRORS counts errors and stops at 0xFFFFFFFF.
- DIAG_FAIL_ADDR, DIAG_FAIL_EXPECTED and DIAG_FAIL_READ hold the word
  address, expected value and value read of the first error. Words are
  compared in the order their reads return, which is the element's line
  order, and ascending within a line.
- DIAG_FAIL_BITS is the OR of expected XOR read over every error.
- DIAG_CRC is the CRC of a library check, and 0 after any other mode.

All results are cleared when a start is taken, and keep their values after
the end until the next start or a core reset. A run that completes ends as
passed with no error and as failed otherwise. A library check that completes
always ends as passed.

Start rule
----------

A START is taken only while no diagnostic runs. A START while one runs is
ignored, and a write with both START and STOP set is taken as a STOP alone.
When a START is taken, the unit logs EV_DIAG_START, sets DIAG_STATUS to
running and holds the dispatcher at once, so that no record is taken from
then on. Four cycles later, once every record the dispatcher had already
passed on has reached its unit, it checks the conditions below in this order.
The first that fails is the refuse reason.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Reason
     - Refused when
   * - 1
     - The SDRAM domain is in reset or the controller is not ready (the SDRAM
       is not initialized)
   * - 2
     - The clock loss flag is set
   * - 3
     - A stripe is in progress
   * - 4
     - A library load is open: a LIB_BEGIN has been taken or is waiting in
       the dispatcher, its LIB_END has not been taken, or the load's words
       have not all reached the SDRAM
   * - 5
     - The render path is busy: the dispatcher holds a record or descriptor
       on its way to the walkers, a walker, the distributor, an engine or a
       line request skid is busy, or a flush is in progress
   * - 6
     - The miss path is busy: a miss register is pending
   * - 7
     - In mode 2 or 3, DIAG_LAST is below DIAG_FIRST

A refused start runs nothing, releases the dispatcher, leaves the library and
the cache as they were, and ends at once (see `Ending a diagnostic`_). A
start that passes the check takes both controller ports. A destructive mode
then clears the library's valid state in the dispatcher and the walkers, as an
SDRAM reset does, and invalidates the cache through the library
invalidation (generation toggled, tags swept). Placements are then cause 12
until the next complete library load.

While a diagnostic runs the dispatcher takes no record, so packets wait in
the packet buffer and pause rises at its usual threshold. Records, LIB_BEGIN
and STRIPE_START that arrive meanwhile are taken after the end in stream
order. After a destructive mode a STRIPE_START opens its stripe and the
first placement record is cause 12, which aborts it.

Ending a diagnostic
-------------------

A run ends in one of the following ways.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Cause
     - State, reason
     - When the unit ends
   * - Last comparison, or last word of a library check
     - passed or failed
     - After every read has returned, every write has drained and the
       cache invalidation of a destructive mode has completed
   * - Host STOP
     - cancelled, 8
     - The unit issues nothing more and ends after every read it issued has
       returned and been discarded, its writes have drained and a cache
       invalidation it started has completed. Reads that return after the
       STOP are not compared and do not enter the CRC.
   * - Clock loss flag set
     - cancelled, 10
     - As for a host STOP
   * - SDRAM reset
     - cancelled, 9
     - Once the controller has reported itself not ready and a cache
       invalidation that the unit started has completed. Reads are not
       waited for, because the reset empties the controller's FIFOs.
   * - Core reset
     - idle
     - At once. The unit and its registers are reset and nothing is logged.

An SDRAM reset during the wait of a STOP or a clock loss ends the run at once
with reason 9. A STOP during the four cycles of the start check leaves the
check to decide: a refused start ends as refused, and otherwise the run ends
as cancelled with reason 8 before any request is issued and without clearing
the library.

At the end the unit gives both ports back, releases the dispatcher, sets
DIAG_STATUS, logs EV_DIAG_END and sets INT_DIAG_DONE, all in the same cycle.
A refused start ends the same way. Because the port is given back only once
every read of the unit has returned, no line that the unit read ever reaches
the cache as a fill.

Duration
--------

The times below are computed from the controller's command rate, not
measured. The controller issues a command at most every other SDRAM cycle,
so single-word writes reach at most 62.5 M words/s (250 MB/s), and line
reads reach the 350 MB/s of the miss path budget. A March C- over the whole
SDRAM moves 5 x 32 MB of reads and 5 x 32 MB of writes, which takes
160/350 + 160/250 = 1.1 s, and between 0.9 s (all at 350 MB/s) and 1.3 s
(all at 250 MB/s). A library check takes one word per core cycle, because
its CRC takes a word a cycle, so it reads at 300 MB/s, 3.3 ms per MB. The
data bus test takes about 45 core cycles per pattern (write, drain, line read
and its return), about 40 us in all. The address bus test reads its 24 words
one after another at about 40 core cycles each, about 15 us in all.


Cell cache
==========

The cache holds 48 KB in 768 lines of 64 bytes, three ways of 256 sets. The
set is line[7:0] and the tag line[18:8]. The tag store (256 x 72 bits, two
EBRs) has four 18-bit fields per set: one per way (valid bit 17, tag in bits
10:0) and the way last used (bits 1:0 of field 3). Each field is written on
its own. The data array is held twice, each replica serving two engines
through its two ports, and a fill writes both replicas through port B,
which takes that cycle from engines 1 and 3. Eight miss registers hold the
lines being fetched. Each has its line, its way, the library generation it
was allocated under, and pending and issued flags.

Lookup pipeline
---------------

One request enters the pipeline per cycle and every stage moves once per
cycle. For a request granted in cycle g that never waits, the stages are
as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - Stage
     - Cycle
     - Action
   * - Grant
     - g
     - One engine is chosen round-robin among those with a request and fewer
       than four requests outstanding. No request is granted while the hold
       register is full, while the SDRAM is not ready as the cache sees it,
       during an invalidation or during a flush. A request granted while s1
       cannot take it waits in the hold register and enters s1 before any
       new grant.
   * - s1
     - g + 1
     - The tag store is read at the request's set. The tag write of the same
       cycle is not in the read data, so it is kept in the s2 bypass if it
       is to the same set. The pins of the set are looked up.
   * - s2
     - g + 2
     - The tag read data, with the bypass laid over it, gives the hit, valid
       and last-used fields. The miss registers are compared with the line
       (pending, current generation, same line) to find a merge target. The
       pins looked up in s1 are joined with the way of the action in s4,
       which is the only pin that can be added in between.
   * - s3
     - g + 3
     - The request is decided and acts, or waits (see below). An allocation
       writes its miss register (pending, not issued, line, way,
       generation).
   * - s4
     - g + 4
     - The action is registered. The response enters its engine's port, and
       the tag port writes the last-used field of the set and, for an
       allocation, the way's field with the new tag and the valid bit 0.
       The counters are updated.
   * - Port
     - g + 5
     - The engine's port reads the four block rows of its head response,
       one a cycle, once the response is ready and the port is free. Each
       row leaves the data array two cycles after its read, so the first
       beat of a hit that never waits is in cycle g + 7.

The tag port takes one write a cycle in this order: a sweep, a fill, then
s4. An allocation is made only when the tag port of the next cycle is free
of a sweep and a fill, so its tag write is never lost. A last-used write can
be lost, which only changes a later victim choice.

s3 acts in exactly one of these ways:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Outcome
     - Condition
   * - Hit
     - A valid way holds the line. The response is ready at once.
   * - Merge
     - A pending miss register of the current generation holds the line.
       The response waits for that register's fill. If the fill completes in
       this cycle, the request waits one cycle instead, and is then answered
       as ready from the register's way. A merge into a register that has
       completed since the s2 compare is answered as ready in the same way.
   * - Allocate
     - No hit and no merge, a free miss register, an unpinned way and the
       tag port free in the next cycle. The victim is an unpinned invalid
       way, else an unpinned way other than the last used, else the last
       used. The lowest free register is taken.
   * - Wait
     - Any condition above is missing. The request stays in s3.

A way is pinned while a pending miss register fills it, while a response in
a port points at it, and while the action in s4 points at it.

s3 decides on the state at the start of its cycle. These changes since the
s2 compare are laid over the s2 results:

1. The tag write from s4 in the cycle the request left s2, which is the
   action of the request two ahead. If it is to the same set, its way
   becomes the last used, and an allocated way loses any hit and no longer
   counts as invalid.
2. The action of the request ahead, in the cycle the request entered s3. If
   it is in the same set, its way is pinned and becomes the last used, and
   an allocated way loses any hit and no longer counts as invalid. An
   allocation for the same line turns the request into a merge into the new
   register.
3. A fill that completes the merge target, as given in the table above.

While a request waits in s3, these corrections stay, and its pins are looked
up again every cycle and used one cycle old. A request that waits in s2 adds
the s4 pin of every cycle to its pins, and its bypass collects every tag
write to its set.

Stalls and the skid entry
-------------------------

s2 never waits on the s3 decision of its own cycle. Behind s3 there is one
skid entry, and s2 hands its request on whenever the skid entry is empty.
The request goes to s3 if s3 is empty or acts in that cycle, and to the skid
entry otherwise. When s3 acts and the skid entry is full, s3 takes the skid
entry's request and s2 keeps its own. s2 therefore waits exactly while the
skid entry is full, and s1 while s2 waits, so neither depends on the s3
decision of the same cycle.

.. list-table:: Skid entry
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Content
   * - Request
     - Engine, line and rows used
   * - s2 results
     - Hit, valid and last-used fields, pins, merge flag and register
   * - Tag write
     - The s4 tag write of the cycle the request left s2 (same set,
       allocation, way), used as correction 1
   * - Filled
     - Set, with the fill's way, when the fill of the merge register
       completes in the cycle the request enters or while it waits

The skid entry adds no cycle when s3 acts. A request that waits in s3 for n
cycles delays the requests behind it by n cycles, as a stall of the whole
pipeline would. Between the s2 compare of the request in the skid entry and
its move into s3, only the request ahead in s3 acts, once, in the cycle the
skid entry moves on, and correction 2 covers it. No tag is written by a
lookup in that time. A fill may complete the merge register, and the action
of the request ahead may then allocate that register again. The skid entry
therefore turns such a merge into a hit on the fill's way at once, and the
hit counters count it as one. Pins and valid fields kept in the skid entry
can only be too many, which may delay an allocation or change a victim
choice but never the data.

A flush empties the hold register, s1, s2, the skid entry and s3 together.
The cache reports itself flushed only when the skid entry is empty as well.

Tag of a line request
---------------------

A line request carries a 5-bit tag: the miss register number in bits 2:0
and the issue epoch in bits 4:3. The epoch counts SDRAM losses modulo four.
After a loss every pending register is issued again under the new epoch,
and a returned word whose epoch differs from the current one is ignored.
The cache alone therefore ignores every word of a read issued one, two or
three losses earlier. A word four losses old would be taken as current. Four
losses need three returns of the SDRAM in between, and the controller also
empties its FIFOs on every loss. Two bits fill the controller's read FIFO
entry to 72 bits (64 data, 3 index and 5 tag bits), which is still two EBRs
at 36 bits, and a third bit would need a third EBR.


Input link
==========

Input lanes
-----------

The server sends four data lanes and a forwarded clock, 7:1 at 560 Mb/s, which
is 2.24 Gb/s or 70 M words/s of 32 bits. The forwarded clock lane carries
1100011 in each 7-bit slot, first bit on the wire first. Serial stream bit k
goes on lane k mod 4, and each lane carries its bits in stream order, earliest
first. A word is formed LSB first, word n bit i being stream bit 32n + i, so
lane l carries word bits l, l + 4, ..., l + 28.

The IDLE word is 32'h000F0FFF. Each lane then sees the byte 8'h17 repeated,
earliest bit first as the LSB, and the eight rotations of that byte are
distinct, so each lane finds its byte phase from idle words alone. Lane deskew
and word alignment are trained on idle words. The server sends at least 64
idle words after a reset or link start and at least one idle word between
packets.

Input packets
-------------

A packet is a START word, a SEQ word, 0 to 256 payload words and a CRC word.

.. list-table:: START word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:16]
     - Sync, 16'hC5A3
   * - [15:12]
     - Type
   * - [11:9]
     - 0
   * - [8:0]
     - Payload length in words, 0 to 256

.. list-table:: Input packet types
   :header-rows: 1
   :widths: 8 16 76

   * - Type
     - Name
     - Payload
   * - 1
     - RECORDS
     - Placement and library records, even length
   * - 2
     - LIBDATA
     - Word 0 is the SDRAM word address in bits [22:0] (bits [31:23]
       ignored). Words 1 onward are written to consecutive word addresses,
       wrapping modulo 2^23.
   * - 3
     - KEEPALIVE
     - None, length 0. An idle server sends one at least every 100 us.
   * - 4
     - RESTART
     - None, length 0. Sent by the server after the host's resume write
       following an abort.

A START with another type, a nonzero bit in [11:9], a length above 256, an odd
RECORDS length, a LIBDATA length of 0, or a KEEPALIVE or RESTART with nonzero
length is a framing error, which is counted and handled as a CRC error. After
a CRC or framing error, the deframer drops words up to the next IDLE word.
Payload words are not compared with IDLE.

The CRC is the Ethernet CRC-32: polynomial 0x04C11DB7 reflected, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF. It covers the bytes of START, SEQ and the
payload, each word least significant byte first, and the CRC word holds the
CRC value itself. The check value is CRC("123456789") = 0xCBF43926. A KEEPALIVE
with sequence number 0 is the three words 0xC5A33000, 0x00000000, 0x733C7ED0.

Sequence numbers
----------------

Each packet carries a 32-bit sequence number, one more than the previous
packet's, modulo 2^32. KEEPALIVE and RESTART packets consume one each. The
expected number is held in the core domain. With
d = (SEQ - expected) mod 2^32, a packet with a good CRC is handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - d
     - Outcome
   * - 0
     - Accepted, expected becomes expected + 1 modulo 2^32
   * - 1 to 2^31 - 1
     - Gap. Dropped and counted, a link fault (replay needed).
   * - 2^31 to 2^32 - 1
     - Duplicate. Dropped silently and counted.

For example, with expected = 0xFFFFFFFE, SEQ 0xFFFFFFFE is accepted (expected
becomes 0xFFFFFFFF), then SEQ 0x00000001 is a gap (d = 2) and SEQ 0xFFFFFFF0 is
a duplicate (d = 0xFFFFFFF2). LAST_GOOD_SEQ reads expected - 1.

The host can write the expected number (EXPECTED_SEQ). After a core reset the
link holds pause asserted and accepts no packet until the host has written
EXPECTED_SEQ, because neither side has a number that the other is known to
share. The host obtains from the server the number of the next packet it will
send and writes that. The host writes EXPECTED_SEQ only while SEQ_WAIT is set
in STATUS, because a write at any other time moves the expected number under
packets already in flight.

Packet buffer and pause
-----------------------

Packets are stored in a 2,048 x 32 packet buffer and forwarded only when
known good. Only good, in-sequence packets leave it. A packet that finds the
buffer full is dropped whole, which is an overflow fault and is replayed like
any other loss.

The pause output is asserted (level 1) while any of these holds:

- free space in the packet buffer is below 512 words,
- the receive or core domain is in reset,
- the core waits for the host to write EXPECTED_SEQ,
- word alignment is not held,
- the receive clock is declared lost.

The pause output is driven from a core-domain register, so it holds its level
while the receive clock is absent.

The server must start no new packet later than 2 us (140 words) after pause
is asserted at its pins. This reaction time is an assumed figure until the
server's own is known. The threshold is derived from the words that can still
arrive after the buffer crosses it.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - Words
   * - Server reaction time, 2 us at 70 M words/s
     - 140
   * - Largest packet started at the end of that time (START, SEQ, 256
       payload, CRC, one idle)
     - 260
   * - Pointer crossing, pause logic, output register, input pipeline and
       cable flight both ways (about 290 ns)
     - 20
   * - Total
     - 420
   * - Threshold (free space at which pause is asserted)
     - 512
   * - Margin
     - 92 (1.3 us more reaction time)

The buffer empties toward the dispatcher at up to one word per core cycle (75
M words/s), faster than the link fills it.


Output link
===========

Output lanes
------------

The output has 16 data lanes and two forwarded clocks (clock 0 with lanes 0 to
7, clock 1 with lanes 8 to 15), 7:1 at 560 Mb/s, which is 8.96 Gb/s or 70 M
words/s of 128 bits. Stream bit k goes on lane k mod 16, and a word is formed
LSB first, so lane l carries word bits l, l + 16, ..., l + 112. Each
forwarded clock carries 1100011 in each 7-bit slot.

The IDLE word is 128'h0000_0000_0000_FFFF_0000_FFFF_FFFF_FFFF, so each lane
sees the byte 8'h17 repeated, as on the input.

Output packets
--------------

A packet is 132 words: a HEADER, 128 payload words (16 tile rows in output
order), a CRC word and two IDLE words. While a stripe runs, a packet starts
every 132 words, so the blanker sees a constant payload rate of
70 M x 32 x 128/132 = 2.1721 Gpixel/s (2.1720 at -50 ppm).

.. list-table:: HEADER word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0]
     - Sync, 16'hC5A3
   * - [19:16]
     - Type: 1 DATA, 2 ABORT
   * - [20]
     - First packet of the stripe, always 0 in an ABORT packet
   * - [21]
     - Last packet of the stripe, always 1 in an ABORT packet
   * - [23:22]
     - 0
   * - [39:24]
     - Stripe number
   * - [55:40]
     - Tile number
   * - [63:56]
     - First tile row of the packet (0, 16, ..., 240)
   * - [95:64]
     - Sequence number
   * - [127:96]
     - 0

The CRC word holds in bits [31:0] the CRC-32 defined for the input link, over
the 16 bytes of the HEADER and the 2,048 bytes of the payload, each word least
significant byte first. Bits [127:32] are 0.

The output sequence number starts at 0 after a transmit or core reset,
increases by one for each DATA and ABORT packet, runs on across stripes and
wraps modulo 2^32.

A tile is 16 packets, 2,112 link words or 30.17 us, which is 2,263 core cycles
(2,262.9). A stripe of N tiles is 16N packets. Between stripes the link
carries IDLE words. After a transmit or core reset, at least 64 IDLE words
precede the first packet.

Stripe start
------------

The first packet of a stripe is sent when the output FIFO (1,024 x 128) is
full and the stripe's second tile is READY, or, for a one-tile stripe, when
the FIFO is full. A tile is 2,048 payload words and the FIFO holds 1,024, so
the FIFO alone cannot hold a whole tile. At the start, 1,024 words are in
the FIFO, 1,024 more in the draining frame and 2,048 in the READY frame, which
is 4,096 payload words or 60.3 us of link time (4,096 x 132/128 words at 70 M
words/s).

From the first packet on, a whole packet must be in the output FIFO at each
packet slot. If it is not, the stripe is aborted with the underrun cause.

Frames cycle FREE, RENDER, READY, DRAIN and back to FREE. A frame is READY only
when all four engines have passed the tile's end marker and its count of
outstanding updates, including those held in engine windows and in the
crossbar, is zero. The framer drains READY frames in order at one word per
core cycle, writes each word back to zero behind the read, and frees the frame
once its last word is in the FIFO, which is 1,024 payload words before the
link finishes that tile.

beam_blank
----------

beam_blank (1 = blank) is asserted from configuration on. It is deasserted
only while a stripe is on the link, and every edge lies within four link words
(57.1 ns) of the event that causes it, measured at the pins.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Event at the pins
     - beam_blank
     - Edge
   * - First bit of the first HEADER of a stripe
     - Falls
     - Within four link words before or after
   * - Last bit of the CRC word of the last packet of a stripe
     - Rises
     - Within four link words before or after
   * - First bit of an ABORT packet's HEADER
     - Rises
     - Within four link words before or after
   * - Lanes stopped by a transmit or core reset
     - Rises
     - Within four link words after
   * - Loss of lock of the system or transmit PLL
     - Rises
     - Without a clock edge, within the bound of the clock and reset plan
       (Clock loss)
   * - tx_sclk stopped with both PLLs locked
     - Rises
     - Within four link words after the last tx_sclk edge, without a core clock
       edge

Once asserted at the end of a stripe, on an abort or on a transmit reset,
beam_blank stays asserted until the first HEADER of the next stripe that
starts. After an abort that stripe can start only after the resume write, so
beam_blank is held through the whole flush. The framer derives beam_blank in
the core domain from the transmit side's sending state through a two-register
synchronizer and one output register, about three core cycles (40 ns). The
transmit side changes its sending state as it loads a word into the gearbox,
ahead of the pins: on at the first HEADER, off at the CRC word of the last
packet and at an ABORT packet's HEADER. The edges at a stripe's ends therefore
land near their events, while the edge after a stop trails it by the
synchronizer delay.

A clock loss presets the beam_blank output register directly, so beam_blank
rises even when core_clk has stopped with the system PLL. It stays asserted
while the clock loss flag is set, and after the flag is cleared the rules above
apply again (see `Clock loss`_).

Transmit reset on the link
--------------------------

A transmit reset request enters the transmit domain through three tx_sclk
registers, so the domain enters reset on a tx_sclk edge. From that edge the
gearbox gives 0 to every serializer input, on the data lanes and on both
forwarded clocks. The serializers themselves are not reset, so every 7-bit
load given to them before the edge leaves whole, and the link stops between
two loads. A word takes 8 bits on each lane, so the stop falls at an
arbitrary bit of the word in progress. The bits of that word already on the
wire are followed by 0 on every lane, and both forwarded clocks are held at 0
for as long as the domain stays in reset. The packet being sent is cut
without a CRC word and without an ABORT packet, so a receiver that goes on
sampling sees a packet that fails its CRC, and a receiver locked to the
forwarded clock loses the clock. The payload words that arrived whole before
the stop are the stripe's correct pixels. A core reset, a clock loss and the
transmit PLL's start-up reset the serializers as well, asynchronously.

A stripe ends on the link when the serializer load that holds the last bit of
its last packet's CRC word is given to the serializers. The transmit side
reports the end in that tx_sclk cycle, and the reset's first edge gives the
serializers 0 in its place, so a stripe is done exactly when its last packet
left the pins whole. The core counts every end the transmit side reports,
also while that domain is in reset. It takes the transmit reset as an abort
cause eight core cycles after it sees the domain in reset. The end and the
reset come through separate two-register synchronizers, which can differ by
one cycle, so an end that left the pins before the stop has always been
counted by then.

The lanes stop about two tx_sclk cycles (25 ns) after tx_rst rises, one
cycle in the gearbox's lane register and one in the serializer load.
beam_blank is asserted from the core domain three to five core cycles after
tx_rst (40 to 66.7 ns, see the clock and reset plan), so it rises 0.9 to 2.9
link words after the stop and stays asserted until the next stripe starts. The stripe on the link is aborted with the
transmit reset cause, which STRIPE_STATUS and the event log report. When the
reset ends, the forwarded clocks return and the lanes carry IDLE words for at
least 64 words. The next packet is the first packet of the next stripe to
start (DATA, first flag 1) with sequence number 0. The cut stripe is never
continued, and the server resends it whole under new sequence numbers. The
blanker must treat the loss of the forwarded clock as an abort of the stripe
it is receiving.


Render rate and workload envelope
=================================

Rate budgets
------------

The output consumes one tile every 30.17 us, which is 2,263 core cycles. The
render path keeps up when each budget below is met per tile.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Stage
     - Capacity
     - Per tile (2,263 cycles)
   * - Output drain
     - One word per core cycle
     - 2,048 cycles of 2,263
   * - Stamp engines
     - One word update per cycle each, four engines
     - 9,052 update slots
   * - Merge, without issue window
     - 68.4% of bank cycles, four random requesters on four banks
     - 6,190 updates
   * - Merge, with issue window
     - At least 85% of bank cycles
     - 4 x 2,263 x 0.85 = 7,694, taken as 7,690 updates
   * - SDRAM miss path
     - 350 MB/s = 5.47 M lines/s of 64 bytes
     - 30.17 us x 5.47 M/s = 165 lines
   * - Input link
     - 70 M words/s, 256 payload words per 260
     - 2,079 payload words, 1,039 records

The engines can read 4 x 16 bytes x 75 MHz = 4.8 GB/s from the cache, so at
full engine rate the cache must serve 1 - 350/4,800 = 92.7% of read bytes
before the SDRAM saturates. At the envelope edge the engines read at most
7,690 rows of 16 bytes per tile, and 165 lines of 64 bytes are then 8.6% of
them, so the threshold there is 91.4%. Lines that are only partly used (a
clipped leaf, a height that is not a multiple of four rows) raise the
threshold, which is why the miss path is budgeted in lines.

Envelope
--------

Render work is counted in word updates, never in pixels, because a row of
width w at shift s takes ceil((s + w)/32) updates. The stall count of a tile
is the number of engine cycles in which an engine holds work for the tile but
offers no update to the merge (cache misses, transpose buffer fill, pipeline
bubbles), summed over the four engines. Waits for a busy bank are not stalls,
since the 85% figure covers them.

2.17 Gpixel/s is guaranteed for a stripe in which each tile meets all of:

- word updates plus stall cycles at most 7,690,
- lines fetched by the miss path at most 165,
- records of all types at most 1,039.

Counting stalls at full weight is conservative, because a stalled engine
takes no bank cycle. A single stamp is at most 2,048 updates (a full tile
clipped to 8 words a row), so one engine finishes it inside the tile period.

A tile may exceed these limits when earlier tiles left slack. Tiles 0 and 1
are rendered before the stripe starts, and tile 2 can begin at the start at
the latest. Tile k must be READY 128 cycles (0.06 tile periods) before its
first packet slot, k periods after the start. So, for every k >= 2, the totals
over tiles 2 to k of each quantity above must stay within k - 0.94 times its
per-tile limit, which is one tile of burst. A replay draws on the same slack
(see `Replay latency that the buffering hides`_). Only three frames exist, so
the render path is at most 5,120 payload words (75.4 us, room for 412
miss lines) ahead of the link.

Flat layouts of cells narrower than about 16 pixels fall outside the envelope,
on the input link as well as in the merge.


Stripe control
==============

Stripe in progress
------------------

A stripe is in progress from the moment its STRIPE_START leaves the
dispatcher until its last packet has left the output link. Because the
render path runs ahead of the link, two stripes can be in progress at once (a
stripe on the link and the next one rendering).

Abort and flush
---------------

A stripe is aborted by an underrun, a stream error, a transmit reset, an
SDRAM reset or a clock loss. An abort takes the oldest stripe in progress and every
later one, because the flush erases the frames of all of them. The exception
is a stripe whose last packet is already whole in the output FIFO (step 2).
The sequence is:

1. The stripe control records the cause, the aborted stripe number and, for
   a stream error, its code in STRIPE_STATUS, logs the abort and sets
   INT_STRIPE_ABORT.
2. If the aborted stripe has started on the link, the DATA packets already
   whole in the output FIFO are sent, and the slot after them carries an
   ABORT packet instead of the next DATA packet. The FIFO holds at most
   eight packets (1,024 words), and their pixels come from complete tiles, so
   they are correct. After an underrun the FIFO is empty and the ABORT
   packet takes the next slot. Its HEADER has type
   2, the stripe, tile and row of the slot it replaces, the first flag 0 and
   the last flag 1. It carries 128 zero payload words and a CRC, consumes a
   sequence number, and is followed by IDLE words. beam_blank is asserted.
   A packet already being sent when the abort arrives is completed first,
   since it was whole in the FIFO. A stripe that has not started sends
   nothing. A link in transmit reset sends nothing either, and the packet it
   was sending is cut (see `Transmit reset on the link`_).

   The flags of an ABORT packet do not follow its slot. The last flag ends
   the stripe for the blanker in every slot, and the first flag is 0 even in
   the first slot so that an ABORT packet can never open a stripe.

   A stream error or an SDRAM reset does not abort the stripe on the link
   when the last packet of that stripe is already whole in the output FIFO.
   The stripe control takes the abort one core cycle after the fault, and the
   framer writes nothing into the FIFO from that cycle on, so a packet counts
   as whole when its last payload word was written before that cycle. The
   stripe on the link is then sent whole with no ABORT packet and completes
   as usual, with its stripe done event. The abort takes the later stripes in
   progress, and STRIPE_STATUS names the first of them. None of them has
   started on the link, so no ABORT packet is sent. When no later stripe is
   in progress, the fault has the same effect as a fault with no stripe in
   progress, and nothing is flushed, logged or flagged.

   For a transmit reset the fault counts eight core cycles after the core
   sees the transmit domain in reset (see `Transmit reset on the link`_).

   The spared stripe stays in progress until its last packet has left the
   link. An underrun, a transmit reset or a clock loss in that time aborts it
   after all. If the first abort took later stripes, STRIPE_STATUS then names
   the spared stripe with the new cause, a second abort entry is logged and
   INT_STRIPE_ABORT is set again. A resume written before this second abort
   has no effect, so the host reads STRIPE_STATUS again and writes resume
   again.
3. The dispatcher, walkers, distributor, engines, cache request side and
   merge flush. Work in flight is dropped, and the merge sweeps all three
   frames to zero at once in 512 cycles. The output FIFO is emptied. Each
   unit signals when it is flushed.
4. The dispatcher discards all input until a RESTART packet that arrives
   after the host's resume write. Discarded packets still pass the CRC and
   sequence checks, so the expected number keeps advancing.
5. The host reads STRIPE_STATUS, writes the resume bit of CONTROL, and has
   the server send RESTART. A resume write during the flush is held until the
   flush ends. A RESTART packet that arrives before the resume write is
   discarded with the rest.
6. The server resends, in stream order, everything it sent from the aborted
   stripe's STRIPE_START on, library loads included. When the abort left the
   library invalid (an SDRAM reset, or the core reset of a system PLL loss),
   it first loads again the library under which the aborted stripe was sent.
   The resend goes under new sequence numbers, and the aborted stripe number
   in STRIPE_STATUS names the stripe it starts from.

The library stays valid across an abort, unless an SDRAM reset or a core
reset invalidated it. A library record waiting in the dispatcher when the
flush begins, such as a LIB_BEGIN waiting for a stripe to end, is dropped
with the rest of the input after the aborted stripe, and the server sends it
again as part of the resend.

Without step 4, an abort would lose work that no one resends. For instance,
when a transmit reset aborts stripe 7 on the link after stripe 8's tile 0 was
rendered, the flush erases that tile, and the server, told only of stripe 7,
would go on with stripe 8's tile 1.

A receive-domain reset never aborts or flushes. The stripe continues from the
committed packets, and if the lost packets cannot be replayed in time it ends
in an underrun abort.

Resume write
------------

The resume bit (CONTROL bit 8) is write-1-pulse. STRIPE_STATUS shows the
resume wait (bit 28) from the abort until the resume takes effect. A resume
written during the flush is held until the flush ends, and a resume written
outside the resume wait has no effect. After it,
the next RESTART packet ends the discard and the next STRIPE_START can open a
stripe.

Clock loss
----------

A loss of lock of the system PLL or the transmit PLL sets the clock loss
flag. The flag is set by the lock signal itself, without a clock edge, so a
lock dip shorter than one core_clk period is caught, and it presets the
beam_blank output register in the same way. A tx_sclk that stops while both
PLLs stay locked sets the flag as well, once three samples in a row of the
SDRAM clock have seen no tx_sclk edge, and it presets the beam_blank output
register at that point, without a core clock edge. The receive
PLL is not watched here, because a lost receive clock is a link fault that the
packet buffer may cover (fault class 6).

The flag is cleared only by a resume write, and only once both PLLs have been
locked again for two core cycles and tx_sclk runs. A resume write before then
has no effect on the flag, so the host must write resume again after the PLLs
have locked. The flag is set at configuration and cleared once, without a
resume write, when both PLLs first lock.

While the flag is set, every stripe in progress is aborted with cause 5
(clock loss), and a stripe opened while it is set is aborted at once. The
abort follows `Abort and flush`_, and the resume wait ends only when the flag
has been cleared. The transmit domain is held in reset while the flag is set,
so a tx_sclk that comes back cannot go on sending the aborted stripe, and the
link restarts with IDLE words after the resume write. STATUS shows the flag (CLOCK_LOSS) and what set it
(LOSS_SOURCE), and each rise of the flag is logged (event 0x32).
A diagnostic running when the flag is set ends as cancelled (reason 10) once
its reads have returned, and a diagnostic cannot start while the flag is set
(see `SDRAM diagnostics`_).

A system PLL loss also resets the core, which empties the event log and the
registers but not the flag. The stripe control keeps the number of the stripe
that was open when the reset began, and in the second cycle after the reset
it aborts that stripe with cause 5, so STRIPE_STATUS names it and the log
holds its abort entry with tile 0. The flush that follows only repeats the
sweep that the reset made. As after any core reset, the library is invalid
and pause holds until EXPECTED_SEQ is written. Once the host has written
resume, the server loads the library again and resends as step 6 of
`Abort and flush`_ gives.

A transmit PLL loss stops tx_sclk while core_clk runs. The flag aborts the
stripe a few cycles before the transmit domain reset that follows, which is
why clock loss comes first among the abort causes. Either loss stops the
link as a transmit reset does (see `Transmit reset on the link`_), so no
ABORT packet is sent and the packet on the wire is cut, with beam_blank
already asserted.


Link faults and supervision
===========================

Fault classes
-------------

The supervisor in the core domain classifies each input fault. The class
number is the argument of the ladder events in the log.

.. list-table::
   :header-rows: 1
   :widths: 7 20 50 23

   * - Class
     - Fault
     - Detected when
     - Handling
   * - 1
     - CRC error
     - A packet's CRC word differs from its CRC
     - Logged
   * - 2
     - Framing error
     - A START fails the checks in `Input packets`_, or a word between
       packets is neither IDLE nor a START
     - Logged
   * - 3
     - Sequence gap
     - A good packet arrives with 0 < d < 2^31
     - Replay wait
   * - 4
     - Packet buffer overflow
     - A packet does not fit whole in the buffer
     - Logged
   * - 5
     - Lost word alignment
     - 511 consecutive words carry no IDLE word
     - Recovery ladder
   * - 6
     - Lost receive clock
     - No receive-domain toggle seen by the core for T_CLOCK_LOST, or the
       receive PLL out of lock
     - Recovery ladder, from the PLL reset step
   * - 7
     - Receive reset
     - The receive domain was reset. A packet in progress is lost.
     - Logged
   * - 8
     - Link silent
     - No packet, good or bad, for T_REPLAY while the link is up and pause
       is deasserted
     - Logged, and again after each further T_REPLAY of silence

When faults of several classes are detected in one cycle, the class recorded
is the first of 6, 5, 4, 1, 2, 3, 7 and 8. A packet is at most 260 words
including the idle word after it, so 511 words without an IDLE word cannot
occur on an aligned link. Word alignment is regained after 16 consecutive
IDLE words.

The forwarded clock is not sampled, so lane training and word alignment use
the idle words alone. Training runs after a receive reset and in the retrain
step, and takes at most 13,949 rx_sclk cycles (174.4 us). That is 1,024 cycles
for the server to see pause, a delay sweep of 128 taps at 85 cycles each,
up to 1,024 cycles to move each lane to the middle of its eye and a word
alignment budget of 1,024 cycles. The realign step runs the word alignment
alone, within the same budget (12.8 us). If word alignment has not locked
when its budget runs out, training starts again with the delay sweep. Pause
stays asserted throughout, because word alignment is not held.

Word alignment slips all lanes together until lane 0 reads 8'h17, then moves
each other lane by its own rotation of 8'h17 in the fabric. The gearing
primitives keep their word boundary (ALIGNWD is not used). A lane is
therefore deskewed only within three bit periods (5.4 ns) of lane 0 after
delay training, and a skew of a whole byte cannot be seen on idle words.

Replay wait
-----------

A sequence gap on a link that is otherwise up starts the replay wait. The
supervisor logs the gap and sets INT_REPLAY_REQ. The host reads
LAST_GOOD_SEQ and has the server replay from the next number. Older numbers
that arrive are discarded as duplicates. Further gaps during the wait are
counted, not logged, and set no new request. The wait ends when the expected
packet is accepted, which is logged as replay done.

A fault of class 1, 2, 4, 7 or 8 is logged and sets INT_LINK_FAULT, inside
the wait or outside it, but it neither starts the replay wait nor climbs the
ladder. Classes 1, 2 and 4 are also counted. Such a fault does not tell which sequence numbers were
lost. A wait started by it could be ended by a packet committed before the
fault, and the lost packet would then not be requested. The loss shows
instead as a gap on the next good packet or KEEPALIVE, which starts the wait.
This rule comes from the link message model (see `Link rules`_).

If no packet is accepted for T_REPLAY during the wait, the supervisor logs a
replay time-out, sets INT_REPLAY_REQ again and restarts the timer. This
covers a lost replay request and a lost replayed packet. An idle server sends
a KEEPALIVE at least every 100 us, so the loss of the last packet before a
pause in traffic shows as a gap within 100 us.

Replay latency that the buffering hides
---------------------------------------

At the stripe start 4,096 payload words are ready, which is 60.3 us of link
time, and the first packet of tile 2 is due 60.3 us after the start. At the
envelope edge, tile 2 takes one tile period (30.17 us) to render, plus 128
cycles (1.7 us) to drain its first packet into the FIFO. The render path may
therefore stand still for 60.3 - 30.2 - 1.7 = 28.4 us without an underrun,
and this slack stays the same through a stripe rendered at the envelope edge.

A replay is hidden when the time from the loss to the arrival of the replayed
packet stays below 28.4 us, or longer for tiles lighter than the envelope
edge. That time includes the detection of the loss by the next packet and the
host's SPI read of LAST_GOOD_SEQ, which takes 64 SCK cycles (10.24 us at 6.25
MHz). A longer replay ends in an underrun abort, and the stripe is flagged.
A loss detected only through the 100 us KEEPALIVE is therefore not hidden.

Recovery ladder
---------------

Lost word alignment and a lost receive clock climb the ladder below. Each step
waits up to its timer for the link to come back (word alignment regained and
a packet accepted, or alignment held on idle words for 128 us for a server
with nothing to send), then moves to the next step. Each step is logged with
the class of the fault that started the ladder. All timers are set by
register in microseconds, and the defaults are given below. A timer counts a
free-running 1 us tick, so a step of T us ends between T - 1 and T us after
it starts. A value written while its timer runs takes effect at that timer's
next start.

.. list-table::
   :header-rows: 1
   :widths: 20 50 16 14

   * - Step
     - Action
     - Timer
     - Default
   * - Wait for good
     - None. Waits for the fault to clear.
     - T_GOOD_WAIT
     - 300 us
   * - Realign
     - Word alignment rerun on idle words, lane delays kept
     - T_REALIGN
     - 300 us
   * - Retrain
     - Lane delays and word alignment retrained on idle words
     - T_RETRAIN
     - 600 us
   * - Receive reset
     - Receive-domain reset, then retrain
     - T_RX_RESET
     - 600 us
   * - PLL reset
     - Receive PLL reset, lock, receive-domain reset, retrain
     - T_PLL_RESET
     - 1,000 us
   * - Link down
     - Logged, INT_LINK_DOWN set. Stays down until the host writes
       LINK_RETRY, which starts the PLL reset step.
     - 
     - 

Clock-lost detection uses T_CLOCK_LOST (default 10 us). The replay wait and
the silent-link check use T_REPLAY (default 2,000 us), which is longer than
the 1 ms replay delay that the link must tolerate without a time-out. When
the link comes back, the first packet decides the next state, and a gap
enters the replay wait. A ladder step that resets the receive domain is a
receive reset and never aborts a stripe. With SUP_MANUAL set in CONTROL, the
supervisor still classifies, counts and logs faults but takes no ladder step.

Faults found during a ladder step set INT_LINK_FAULT and their counters but
are not logged, because a link under recovery produces them in numbers. The
exception is a lost receive clock found in the wait for good, realign,
retrain or receive reset step. It is logged as a fault of class 6, and the
supervisor goes at once to the PLL reset step, as for a clock lost on a link
that is up. That step, a link down after it and the PLL reset step of a
later LINK_RETRY carry class 6, whatever class started the ladder, so the log
names the fault that the PLL reset answers. A clock lost during the PLL reset
step is not logged, because the step itself holds the PLL in reset.

While the link trains after configuration or a core reset (SUP_STEP 0),
faults set INT_LINK_FAULT and their counters, and only classes 5 and 6 are
logged. The end of a core reset is a receive reset (class 7), so
INT_LINK_FAULT is set at every bring-up. A receive reset written by the host
leaves the supervisor in its state, and faults found while the link trains
again are handled as in that state.

LINK_RETRY acts only on a link that is down. Written in any other state,
training included, it is ignored and logged with argument 1, so a retry that
crosses the supervisor's own recovery never resets the receive PLL of a link
that is up or already climbing the ladder.

Event log
---------

The event log holds 512 entries of 72 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [71:24]
     - Timestamp, core cycles since the end of core reset (48 bits)
   * - [23:16]
     - Event code
   * - [15:0]
     - Argument

.. list-table:: Event codes
   :header-rows: 1
   :widths: 12 30 58

   * - Code
     - Event
     - Argument
   * - 0x01 to 0x08
     - Fault of class 1 to 8
     - Low 16 bits of the expected sequence number when the fault is
       logged. Good packets still waiting in the packet buffer are not yet
       counted in it.
   * - 0x11
     - Replay time-out
     - Low 16 bits of the expected sequence number
   * - 0x12
     - Replay done
     - Low 16 bits of the accepted sequence number
   * - 0x20 to 0x24
     - Ladder step entered (wait for good, realign, retrain, receive reset,
       PLL reset)
     - Fault class
   * - 0x25
     - Link down
     - Fault class
   * - 0x26
     - Link up
     - 0
   * - 0x30
     - Stripe aborted
     - [15:12] abort cause, [11:8] stream error code, [7:0] low 8 bits of
       the tile on the link when the abort is taken. For an underrun this is
       the tile of the slot the ABORT packet replaces. For an abort raised in
       the core it is the tile of the packet being sent, which can be one
       tile below that of the ABORT packet's slot, and STRIPE_TILE gives the
       slot's tile once the ABORT packet has been sent.
   * - 0x31
     - Stripe done
     - Stripe number
   * - 0x32
     - Clock loss flag set
     - [2:0] LOSS_SOURCE as in STATUS. Logged again after a core reset
       while the flag is still set
   * - 0x40
     - Host wrote EXPECTED_SEQ
     - Low 16 bits of the value written
   * - 0x41
     - Host resume write
     - 0
   * - 0x42
     - Host LINK_RETRY write
     - 0 when the link was down and the retry was taken, 1 when it was
       ignored
   * - 0x50
     - Diagnostic start taken
     - [1:0] mode
   * - 0x51
     - Diagnostic ended (passed, failed, refused or cancelled)
     - [2:0] state, [5:4] mode, [11:8] reason, [12] library cleared, as in
       DIAG_STATUS
   * - 0xFF
     - Log overflow
     - Events lost, saturated at 0xFFFF

Each event source holds one event, stamped with the cycle in which it
occurred, until the log takes it. The log takes one entry per core cycle, in
fixed source priority: the supervisor first, then the stripe control, then
the host register writes, then the clock loss flag, then the diagnostics
unit. The stripe control has one source for stripe done and one for aborts,
and a done comes first. The host register writes have one source for
LINK_RETRY and one for the other writes, and a resume comes before a
LINK_RETRY of the same write. No event is therefore lost to another raised in
the same cycle. A second event from a source whose first is still
held is lost and counted. When the log is full, held events are dropped and
counted in LOST_EVENTS, and when space returns one overflow entry is written
before any other. The host removes the oldest entry with LOG_POP.


Resets
======

Each domain has its own synchronized reset, asserted by the board reset, by
the CONTROL register (receive, SDRAM and transmit domains), by the
supervisor (receive domain and receive PLL) or by the clock loss flag
(transmit domain). A core reset holds all other domains in reset.

No port accepts a transfer while the logic behind it is in reset. Where a
dual-clock FIFO joins a domain in reset to one that is not, both sides of the
FIFO are held in reset until each side has acknowledged, so no stale entry
can turn valid when one side's pointers restart. A port may accept a transfer
in the first cycle after its reset ends.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset alone
     - Effect
   * - Receive
     - Pause asserted. The packet being received is dropped. Committed
       packets and the expected sequence number (core domain) are kept, and
       the buffer write side restarts at its committed pointer. Word
       alignment is retrained on idle words. A stripe in progress continues,
       with no flush, and the lost packets are replayed.
   * - SDRAM
     - Both sides of the SDRAM command and read FIFOs held in reset until
       each acknowledges. Outstanding misses cancelled, cache invalidated,
       library marked invalid and a library load in progress cancelled. The
       miss path and the library write path refuse requests until the SDRAM
       initialization completes. A stripe in progress is aborted as `Abort
       and flush`_ describes, and input is discarded until RESTART only if
       one was aborted. The cache
       issues its cancelled line reads again once the SDRAM is ready, so
       every request it has accepted is still answered unless a flush drops
       it. Refresh stops while the domain is in reset, so the SDRAM contents
       are lost and must be loaded again. After the first initialization the
       controller skips the power-up wait and precharges every bank and
       refreshes within tRFC of the reset ending. A running diagnostic
       ends as cancelled (reason 9) without waiting for its reads.
   * - Transmit
     - Both sides of the output FIFO held in reset until each acknowledges.
       All lanes and forwarded clocks are held at 0 from an arbitrary bit of
       the word in progress, so a packet being sent is cut (see `Transmit
       reset on the link`_). beam_blank asserted from the core domain. A stripe in progress is aborted, and input is
       discarded until RESTART only if one was in progress. The output
       sequence number restarts at 0.
   * - Core
     - All ports closed, pause and beam_blank asserted, all other domains
       held in reset, registers at their reset values, event log emptied and
       timestamp at 0. The clock loss flag is kept. Frames are swept to zero before the first stripe.
       Pause stays asserted, and no packet is accepted, until the host
       writes EXPECTED_SEQ (INT_SEQ_WAIT is set at reset). The library is
       invalid, so the server loads again the library under which the
       oldest stripe that had not completed was sent, and resends
       everything from that stripe's STRIPE_START on, library loads
       included. A running diagnostic is
       reset with the unit and its registers. The SDRAM clock phase offset
       and the count of applied steps are kept.

The SPI port ignores any transaction during a core reset and any transaction
whose CS_N fell before the reset ended. beam_blank and host_irq have defined
values from configuration onward.


Host register port
==================

SPI protocol
------------

The port uses SPI mode 0, MSB first, with SCK up to 6.25 MHz. SCK, CS_N and
MOSI are sampled in the core domain through synchronizers. CS_N low frames a
transaction.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Phase
     - Write
     - Read
   * - Command byte
     - 8'h02
     - 8'h03
   * - Address
     - 16 bits, byte address
     - 16 bits, byte address
   * - Dummy
     - 
     - 8 bits
   * - Data
     - 32 bits on MOSI
     - 32 bits on MISO

Address bits [1:0] are ignored. A write takes effect once its 32nd data bit
is sampled. A read captures the register within four core cycles after the
last address bit is sampled, and a read of the LO half of a wide register
latches its HI half at that moment. MISO changes after each falling SCK edge.
Any other command byte is ignored until CS_N rises, and a write cut short by
CS_N rising has no effect. An unused address reads 0 and ignores writes. MISO is 0 outside the
read data phase.

MISO changes at most four core cycles (53 ns) after a falling SCK edge, which
leaves 27 ns of the 80 ns half period at 6.25 MHz for the pad and board
delays.

Register map
------------

.. include:: interface.rst
   :start-after: .. register map start
   :end-before: .. register map end


.. include:: protocol_models.rst


Reconciled figures
==================

The requirements place the SDRAM on the bottom edge. The bottom edge of the
CABGA554 package bonds 27 user I/O, 14 in bank 4 and 13 in bank 8, which
carries the configuration interface, while the 32-bit SDRAM needs 56 (32 DQ,
4 DQM, 12 address, 2 bank address, CS_N, RAS_N, CAS_N, WE_N, CKE, CLK). The
counts come from the Trellis device database for the LFE5U-85F. The device
figure is kept: the SDRAM uses bank 4 (14 I/O) and the lower left bank 6 (48
I/O), with DQ, DQM and the clock in bank 6 so that read capture sees one
bank's skew. The requirements' "about 55 pins" is the same count of 56.

The requirements state a cache hit rate of 93%. The budget gives 92.7% by
bytes at full engine rate, and the miss path is held to 165 lines per tile
(see `Rate budgets`_).
