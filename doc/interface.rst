=======================
sapote-nfe interface
=======================

sapote-nfe answers a NAND PHY on its west edge as one channel of four dies
with two planes each, keeps its page data in tester DRAM through an AXI4
master on its east edge, and is set up by software over APB on its south
edge. ``NUM_PLANES`` is 8 in the examples below.

Ports
=====

Each output comes straight from a flip-flop, and each input goes into a
flip-flop with at most a little logic in front. No combinational path runs
from an input port to an output port.

.. list-table::
   :header-rows: 1
   :widths: 34 6 6 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``, ``nand_clk``, ``apb_clk``, ``scan_clk``
     - in
     - 1
     -
     - Clocks of 80, 83.3, 25 and 20 MHz
   * - ``core_rst_n``, ``nand_rst_n``, ``apb_rst_n``
     - in
     - 1
     - async
     - Active-low resets, one per domain
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - scan
     - Test controls, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan
     - Scan chains (``scan_out`` is 0 in RTL, the chains are stitched in
       the layout)
   * - ``phy_ce_n``
     - in
     - 4
     - nand
     - Chip enables, active low, at most one low
   * - ``phy_cle``, ``phy_ale``
     - in
     - 1
     - nand
     - Command and address latch enables of a write cycle
   * - ``phy_wr_valid``
     - in
     - 1
     - nand
     - The cycle is a write cycle (command, address or data-in)
   * - ``phy_dq_in``
     - in
     - 16
     - nand
     - Write data. Commands and addresses use bits 7 to 0.
   * - ``phy_rd_req``
     - in
     - 1
     - nand
     - The cycle is a read cycle and asks for one output word
   * - ``phy_dq_out``
     - out
     - 16
     - nand
     - Read data. Status, ID and feature bytes use bits 7 to 0, with 15 to
       8 at 0.
   * - ``phy_dq_out_valid``
     - out
     - 1
     - nand
     - ``phy_dq_out`` carries the answer to a read
   * - ``phy_rb_n``
     - out
     - 4
     - nand
     - Ready/busy per chip enable, low while busy
   * - ``axi_arid[3:0]``, ``axi_araddr[39:0]``, ``axi_arlen[7:0]``,
       ``axi_arvalid``
     - out
     -
     - core
     - AR channel
   * - ``axi_arready``
     - in
     - 1
     - core
     - AR channel
   * - ``axi_rid[3:0]``, ``axi_rdata[63:0]``, ``axi_rresp[1:0]``,
       ``axi_rlast``, ``axi_rvalid``
     - in
     -
     - core
     - R channel
   * - ``axi_rready``
     - out
     - 1
     - core
     - R channel
   * - ``axi_awid[3:0]``, ``axi_awaddr[39:0]``, ``axi_awlen[7:0]``,
       ``axi_awvalid``
     - out
     -
     - core
     - AW channel
   * - ``axi_awready``
     - in
     - 1
     - core
     - AW channel
   * - ``axi_wdata[63:0]``, ``axi_wstrb[7:0]``, ``axi_wlast``,
       ``axi_wvalid``
     - out
     -
     - core
     - W channel
   * - ``axi_wready``
     - in
     - 1
     - core
     - W channel
   * - ``axi_bid[3:0]``, ``axi_bresp[1:0]``, ``axi_bvalid``
     - in
     -
     - core
     - B channel
   * - ``axi_bready``
     - out
     - 1
     - core
     - B channel
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata[31:0]``
     - in
     -
     - apb
     - APB3 slave
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     -
     - apb
     - APB3 slave
   * - ``apb_irq``
     - out
     - 1
     - apb
     - Level interrupt

AXI size is always 8 bytes and the burst type is always INCR, so these are
not ports.

NAND bus
========

Cycles
------

Cycle n is the ``nand_clk`` period after rising edge n. The PHY drives the
inputs for cycle n, and the block samples them at edge n+1.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 54

   * - Cycle
     - ``phy_wr_valid``
     - ``phy_cle``
     - ``phy_ale``
     - Meaning
   * - Command
     - 1
     - 1
     - 0
     - Command byte on ``phy_dq_in[7:0]``
   * - Address
     - 1
     - 0
     - 1
     - Address byte on ``phy_dq_in[7:0]``
   * - Data-in
     - 1
     - 0
     - 0
     - 16-bit word on ``phy_dq_in``
   * - Read
     - 0
     -
     -
     - ``phy_rd_req`` = 1 asks for one output word

``phy_cle`` and ``phy_ale`` are never both high, and a read cycle is never
a write cycle too. A cycle is addressed to the chip enable that is low,
and a cycle with no chip enable low is ignored.

A command sequence may be broken only by reads and ``70h`` polls of
another chip enable. Between the data-in words of a program, reads, status
polls and column changes of other dies may come.

For a read in cycle r, ``phy_dq_out_valid`` is 1 and the answer is on
``phy_dq_out`` in cycle r+3, for one cycle. The PHY may read in every cycle.

Output modes
------------

Each chip enable has an output mode that decides what a read returns.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Mode
     - Entered by
     - A read returns
   * - DATA
     - ``30h``, ``31h``, ``3Fh``, the ``E0h`` of ``05h`` and ``06h``, and
       ``00h`` alone
     - The next 16-bit word of the data-out stream
   * - STATUS
     - ``70h``, ``78h``
     - The status byte of the selected die, as it is in that cycle
   * - ID
     - ``90h``
     - The next byte of the ID list
   * - FEATURE
     - ``EEh``
     - The next byte of the feature list

``00h`` with no address returns its chip enable to DATA mode at the next
read or command of that chip enable, without moving the stream. Reads and
status polls (``70h``, ``78h``) of other chip enables may come in between,
and they are answered in their own chip enable's mode. In STATUS mode
``phy_dq_out[7:0]`` shows the live status byte in each cycle whose chip
enable is low (from three cycles later), and ``phy_dq_out_valid`` marks the
answers to reads. With no chip enable low, ``phy_dq_out`` is free. Status
and ID reads never consume stream words.

The status byte for a last command or address cycle in cycle c is on
``phy_dq_out[7:0]`` from cycle c+3. The first read answer with it, for a
read in cycle c+1, is valid in cycle c+4. The bench reports
``FIGURE status_latency_cycles`` as the cycle of the first valid answer less
the cycle of the last command or address cycle, which is 4. The limit is 5.

Addresses
---------

A column takes 2 cycles (C1 = col[7:0], C2 = col[15:8]) and counts bytes.
Bit 0 is ignored on the x16 bus, and a program column must be a multiple of
4 (bits 1 and 0 are ignored). A row takes 3 cycles (R1 = row[7:0],
R2 = row[15:8], R3 = row[23:16]).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Row bits
     - Meaning
   * - [6:0]
     - Page in the block
   * - [7]
     - Plane of the die
   * - [19:7]
     - Block
   * - [20]
     - LUN
   * - [23:21]
     - Ignored

``page_row`` is row[19:0] (block and page). Die ``d`` answers on chip
enable ``d mod 4`` as LUN ``d div 4``, there are ``NUM_PLANES / 2`` dies,
and the plane index is ``p = 2 * d + row[7]``. A LUN that has no die (LUN 1
with 8 planes) ignores the command, and the command changes neither the
chip enable's selected LUN nor its output mode. Each chip enable has a
selected LUN, which is set by each command with a row address and by
``78h``, and is used by ``70h``, ``31h``, ``3Fh``, ``05h``, ``EFh`` and ``EEh``.

Commands
--------

A command that arrives while its die is busy (RDY = 0) is ignored, except
``70h``, ``78h``, ``90h``, ``FFh`` and ``00h`` back to DATA. Read ID and the
ONFI signature are answered while the die stays busy. ``31h``, ``3Fh`` and
``15h`` need RDY = 1 and are accepted while ARDY = 0. A die is busy from
the cycle after the command that makes it busy, in its status byte and on
R/B# alike, and a die that shows RDY = 1 keeps it until such a command.
For example, a second ``31h`` or ``3Fh`` on the same die one to
three cycles after a ``31h`` is ignored, and only the first moves the page.
The times in the table are the NAND bank registers of the same names.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Sequence
     - Operation
     - RDY = 0 for
   * - ``00h C1 C2 R1 R2 R3 30h``
     - Page read of plane p. The stream moves to plane p, column C.
     - ``T_R`` and the fill
   * - ``00h C1 C2 R1 R2 R3 32h``
     - Multi-plane read. Plane p is queued and its array read starts now.
       The stream is unchanged.
     - ``T_DBSY``
   * - ``31h``
     - Sequential cache read on every plane of the selected die's last read
       group
     - ``T_RCBSY`` and the fill
   * - ``3Fh``
     - Last cache read on the same planes
     - ``T_RCBSY`` and the fill
   * - ``05h C1 C2 E0h``
     - Change read column. The stream restarts at column C of the stream
       plane, same page. The command is ignored while the selected die or
       the stream plane's die is busy.
     - no busy time
   * - ``06h C1 C2 R1 R2 R3 E0h``
     - Change read column enhanced. The stream moves to plane p (the row
       selects LUN and plane, its page bits are ignored), column C of that
       plane's output page.
     - no busy time
   * - ``80h C1 C2 R1 R2 R3`` data ``10h``
     - Program plane p at the row, from column C
     - ``T_PROG`` and the writes
   * - ``85h C1 C2`` data
     - Change write column inside a program, same plane and row
     - no busy time
   * - ``80h`` ... ``11h``
     - Multi-plane program. Plane p is queued, and the array starts at the
       final ``10h`` or ``15h``.
     - ``T_DBSY`` and the segment list
   * - ``80h`` ... ``15h``
     - Cache program
     - ``T_CBSY`` and the segment list
   * - ``60h R1 R2 R3 D0h``
     - Block erase of plane p (timing only)
     - ``T_BERS`` and ``ERASE_ACK``
   * - ``60h R1 R2 R3 D1h``
     - Multi-plane erase queue. The final ``D0h`` starts every queued plane.
     - ``T_DBSY``
   * - ``70h``
     - Read status of the selected die
     - no busy time
   * - ``78h R1 R2 R3``
     - Enhanced status. Selects the LUN from the row and reads its status.
     - no busy time
   * - ``90h 00h``
     - Read ID. Returns ``ID_LO`` bytes 0 to 3 and ``ID_HI`` byte 4, then
       00h.
     - no busy time
   * - ``90h 20h``
     - ONFI signature. Returns 4Fh 4Eh 46h 49h, then 00h.
     - no busy time
   * - ``EFh FA P1 P2 P3 P4``
     - Set features, parameters as data-in cycles in bits 7 to 0. For
       FA = 89h the die's read-retry offset becomes P1[2:0], and other
       addresses are accepted and ignored. The die is busy from the cycle
       after P4, and ``T_FEAT`` counts from there.
     - ``T_FEAT``
   * - ``EEh FA``
     - Get features. After the busy time the reads return P1 to P4 (offset,
       0, 0, 0 for 89h and 0 for others), then 00h.
     - ``T_FEAT``
   * - ``FFh``
     - Reset every die on this chip enable. Their operations are aborted,
       a program copy under way stops, FAIL and FAILC are cleared and retry
       offsets set to 0.
     - ``T_RST`` and the stop of the copy

The bench issues only legal sequences. A page read or an erase is issued
only while ARDY = 1, and the outcome otherwise is not specified. A program
that follows a cache program may be confirmed while ARDY = 0, and its array
time starts when the previous program is done.

Plane state and status
----------------------

Each plane keeps a data register page, a cache register page, an array
state and its own RDY, ARDY, FAIL and FAILC. A die's RDY is the AND of its
planes' RDY, its ARDY the AND of their ARDY, FAIL the OR of their last
operations' FAIL and FAILC the OR of their previous operations' FAIL.
Only programs and erases set FAIL and FAILC. Page reads, cache moves and
features leave them as they are.
``phy_rb_n[c]`` is low while any die on chip enable c has RDY = 0.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bit
     - Name
     - Meaning
   * - 7
     - WP_n
     - ``NAND_CTRL.wp_n``
   * - 6
     - RDY
     - The die takes commands
   * - 5
     - ARDY
     - The die's arrays are idle. ARDY is also 0 during ``T_RCBSY``,
       ``T_CBSY``, ``T_DBSY``, ``T_FEAT`` and ``T_RST``.
   * - 1
     - FAILC
     - The previous operation failed
   * - 0
     - FAIL
     - The last operation failed

The other bits read 0.

Page reads and cache reads
--------------------------

After ``30h`` the array reads page N for ``T_R``. RDY and ARDY return to 1
when ``T_R`` has elapsed and the window has fetched the lesser of 2,048
bytes and the rest of the page from the 8-byte beat that holds column C. RDY also
waits until the word at C can reach the bus, so a data read right after
RDY returns it. The data and cache registers then hold N, and the output
page is N. After ``32h`` and the final ``30h``, the die returns to RDY once
every plane of the read group meets this condition.

``31h`` waits for the array to be idle, copies the data register (N) to the
cache register and starts the array on N+1 (``page_row + 1``), with ARDY at 0
for ``T_R``. RDY is 0 until ``T_RCBSY`` has elapsed and the window has
fetched page N from column 0 as above. The output page is the cache register's
page, so the first ``31h`` after ``30h`` returns page N again. ``3Fh`` does
the same without a new array read.

After ``31h`` or ``3Fh`` the data-out stream stays on its plane and starts
at column 0 of that plane's new output page. The other planes of the group
move to their new output pages too, and the host reaches them with
``06h``. ``31h`` at the last page of a block (row[6:0] = 127) is not
supported, because ``page_row + 1`` would enter the other plane's block.

For example, ``30h`` on page 10, a read, ``31h``, a read, ``31h``, a read
and ``3Fh``, a read return pages 10, 10, 11 and 12. After a single-plane
``30h`` on plane 1 and a partial read, ``31h`` returns that page again
from column 0 on plane 1.

A read error in a fill (an AXI error response) does not set FAIL. It is
reported in ``CORE_FLAGS``, the interrupt and a ``READ_ERROR`` log entry,
and the beat data is still delivered.

Data-out stream
---------------

Words go out in column order, little-endian. The 16-bit word at byte column
k (k even) carries byte k on ``phy_dq_out[7:0]`` and byte k+1 on
``phy_dq_out[15:8]``.

* A read past the page end (column at or above ``PAGE_BYTES``) returns
  FFFFh without a flag.
* If a read in DATA mode finds its word not yet delivered, it returns DEADh
  and the stream position still advances. The sticky flag
  ``NAND_FLAGS.underrun`` is set, ``apb_irq`` rises if enabled, and one
  ``UNDERRUN`` log entry is written per stream restart. Words that arrive
  late for skipped positions are dropped, and later words stay at their
  columns.
* After the ``E0h`` of ``05h`` or ``06h``, the host makes its first read no
  earlier than 80 cycles later (``tCCS``, 960 ns). A column that the window
  still holds is then always served in time. A window holds the words from
  the stream's consumed position up to its fill position (after ``30h``,
  from the 32-bit word that holds column C), and a restart to a held column
  never refetches. An erase empties its plane's window, and a
  write of ``IMAGE_BASE``, ``PAGE_STRIDE``, ``ROWS_PER_DIE``, ``INJ_CTRL``,
  ``INJ_SEED`` or ``RATE`` empties every window. A window filled under
  another ``PAGE_BYTES`` value is never hit.
* Any other column is refetched from DRAM. The refetch is in time when the
  DRAM read latency is at most 400 ns and the plane has no older read beats
  in flight, since AXI returns the beats of one ID in order. Each read beat
  of another plane still outstanding at the ``E0h`` takes about 25 ns of
  that bound, because the fabric may return it first and the block takes
  beats of one ID every other cycle. The first ``05h`` or ``06h`` of a plane
  after a write of those registers also computes the page base, which takes
  about 225 ns of the bound.
* After an underrun, correct data resumes once the refetch has caught up
  with the stream position. No count of correct words is promised before
  then.

A word that the stream returns is either the right word for its column,
FFFFh past the page end, or DEADh with the underrun flag set. No word goes
out wrong and unmarked.

Program
-------

Data-in words are packed in pairs into 32-bit words, the first word in the
low half. A trailing half word at ``10h``, ``11h``, ``15h`` or ``85h`` is
padded with FFFFh, and the padded word is written. The host leaves at least
6 cycles between the last address cycle of ``80h``, ``85h`` or ``EFh`` and
the first data-in cycle. Data-in must stay within the page.

A program whose ``80h`` comes while the previous program's requests are
still waiting for the request FIFO is failed at once. Nothing of it is
written to DRAM, and it completes with FAIL. This can happen while a
third segment waits during a ``WREADY`` hold (see Writes) and the
requests behind it have filled the request FIFO, although every die
already shows RDY = 1. An ``85h`` that comes while
the request of the segment before it still waits fails the program in the
same way. The host therefore leaves at least 24 cycles between the last
address cycle of an ``80h`` or ``85h`` and a following ``85h`` when no
data-in lies between them.

Program data goes first to a staging page of the plane and reaches the
addressed row only after the confirm. Each plane p has two staging pages,
at row indices ``NUM_DIES * ROWS_PER_DIE + 2p`` and ``+ 2p + 1`` of the
image, where ``NUM_DIES`` is ``NUM_PLANES / 2``. Software must reserve
these ``2 * NUM_PLANES`` pages after the image (16 pages of
``PAGE_STRIDE`` bytes with 8 planes) and must not rely on their contents.
A program takes the page that the plane's last confirmed program did not
take, so a program cut before its confirm leaves its page to the next
one, and consecutive confirmed programs of a plane alternate between the
two pages. A program that failed at once counts as neither. An ``FFh`` on
the program's chip enable in the cycle right after its confirm cuts the
program before it counts as confirmed.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Page
     - DRAM byte address of page word w
   * - Row of die d
     - ``IMAGE_BASE + (d * ROWS_PER_DIE + page_row) * PAGE_STRIDE + 4 * w``
   * - Staging page k of plane p
     - ``IMAGE_BASE + (NUM_DIES * ROWS_PER_DIE + 2 * p + k) * PAGE_STRIDE + 4 * w``

A program takes up to eight segments, its ``80h`` and up to seven
``85h``. The data-in of each segment is written to the staging page at the
words the row would take. After the confirm (``10h`` or ``15h``, and for a
plane queued by ``11h`` the final ``10h`` or ``15h`` of its die) and the B
responses of the staged words, the block copies the segments in their
order from the staging page to the row, so a later segment overwrites an
earlier one where they overlap. Words of the row outside every segment
keep their data. The program completes (RDY = ARDY = 1) when ``T_PROG``
has elapsed and the last write of the copy has its B response, whichever
is later, so with a short ``T_PROG`` ready waits for the copy. After
``15h``, RDY returns after ``T_CBSY`` and after the plane's previous
program is done, and ARDY stays 0 until this program is done.

After ``11h`` or ``15h``, RDY also waits until the block has taken the
program's segment list into one of its job slots, one per die
(``NUM_PLANES / 2``, four with 8 planes). This happens once the program's
last data-in word has gone to a write burst of the staging page (its B
response is not needed) and a slot is free, and takes about 25
``nand_clk`` cycles after that. A slot stays in use until its program
completes. While four programs wait for their copies with 8 planes, for
example with B responses held back, a fifth program after ``11h`` or
``15h`` keeps its die busy until one of them completes.

FAIL is set for an error response, an overrun of the ring or of the
data-in FIFO, WP_n = 0, a ninth segment, a third segment that waited
during a hold of the write channels (see Writes), and a program failed at
once as above. An error
response on a staging write fails the program whose data-in it carries,
also while the copy of the plane's program before it runs, and an error
response on a copy write fails the program being copied. A program that fails before its copy leaves the row unchanged. An
error response during the copy sets FAIL, and the row may then be partly
written.

A program cut short before its confirm, by ``FFh``, by a reset or by a new
``80h``, leaves the row unchanged, and so does ``FFh`` between ``11h`` and
the final confirm for the queued plane. The next ``80h`` of the plane drops
the drain bursts of such a program that are not yet written, so part of its
words may never reach its staging page. A trailing half word of a program
cut by ``80h`` is dropped, so the new program is staged at its own column.
A page read of a plane whose last program ended with no confirm (cut by an
``80h`` on another plane, or failed at a ninth segment) is served as usual,
once the cut program's words already taken have been written to its
staging page. ``FFh`` or a reset during the copy
stops it, and the row is then partly programmed. After ``FFh`` the die
stays busy until the copy has stopped and every write of the plane has its
B response, so no later read or program of the plane meets the copy.

Erase
-----

``D0h`` writes one ``ERASE`` log entry for each plane it erases. The plane
stays busy until ``T_BERS`` has elapsed and software has written 1 to bit p
of ``ERASE_ACK``. Software pops the entry, clears the block in the DRAM
image and then acknowledges, so a later read or program finds the erased
image. With WP_n = 0 an erase writes its ``ERASE`` entry with Fail = 1,
needs no ``ERASE_ACK`` and completes with FAIL after ``T_BERS``.

The plane takes an acknowledgement only once software has popped the
erase's own entry and every older ``ERASE`` entry of the plane, and ignores
one written before then. An acknowledgement meant for an erase that ``FFh``
has cut is written before software pops the next erase's entry, so it never
completes the plane's next erase. For example, software pops the entry of
erase E1 and clears its block, ``FFh`` cuts E1 and erase E2 starts on the
plane, and then the acknowledgement for E1 arrives. E2 ignores it and waits
until software has popped the second entry of E1 and the entry of E2 and
acknowledges again.

If the log is full at ``D0h``, the entry is dropped as any other, and
software cannot know the block. The erase then waits for no
acknowledgement and completes with FAIL after ``T_BERS``.

``FFh`` cuts an erase that has not completed. The plane drops the erase and
any acknowledgement already written for it, and writes a second ``ERASE``
entry for the same row with Fail = 1. A NAND reset cuts every erase and
clears the log.

Injector
========

The injector changes read data only. Program data is never injected. For
every 64-bit read beat from DRAM:

* ``beat`` is the byte column of the beat's first byte divided by 8 (13
  bits), ``die`` is 4 bits, ``page_row`` 20 bits, ``offset`` the die's
  read-retry offset at the command that sent the page to the window
  (``30h``, ``32h``, ``31h`` or ``3Fh``, or ``05h`` or ``06h`` when the
  window holds no read, as after a program or ``FFh`` of the plane), and
  ``type`` is ``page_row[1:0]``.
* ``key = {27'd0, die, page_row, beat}``.
* For lane i = 0 to 3, ``v = INJ_SEED ^ key ^ INJ_LANE[i]``, then for round
  r = 0 to 3, ``v = (v + rotl64(v, INJ_ROTATE[r])) ^ INJ_ROUND_KEY[r]``,
  with the addition modulo 2^64.
* ``R = {v3, v2, v1, v0}`` (256 bits, lane 0 in R[63:0]).
* Candidate j = 0 to 7 is R[32j+31:32j], with ``u`` its bits 25 to 0 and
  ``pos`` its bits 31 to 26. It flips bit ``pos`` of the beat when
  ``INJ_CTRL.enable`` is 1 and ``u < RATE[type][offset]``.
* The mask is the OR of the flipped candidates' one-hot masks, and the beat
  becomes ``beat ^ mask``.

``axi_rdata[31:0]`` is page word 2b (bytes 8b to 8b+3) and
``axi_rdata[63:32]`` is page word 2b+1. Within a word, byte k of the page is
in bits ``8(k mod 4) + 7`` to ``8(k mod 4)``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - i, r
     - ``INJ_LANE``
     - ``INJ_ROUND_KEY``
     - ``INJ_ROTATE``
   * - 0
     - 9E3779B97F4A7C15h
     - 243F6A8885A308D3h
     - 13
   * - 1
     - BF58476D1CE4E5B9h
     - 13198A2E03707344h
     - 29
   * - 2
     - 94D049BB133111EBh
     - A4093822299F31D0h
     - 41
   * - 3
     - D6E8FEB86659FD93h
     - 082EFA98EC4E6C89h
     - 7

A repeated read of any column range of a page therefore repeats its errors,
and a lower rate flips a subset of the bits that a higher rate flips.

AXI4 master
===========

Reads
-----

* ``ARID`` is the plane index, also for the reads of a program copy. A
  burst has ``ARLEN + 1`` beats, at most 16 for a fill and 8 for a copy,
  starts on an 8-byte boundary and never crosses a 4 KiB boundary or the
  page end.
* A fill burst is requested only when the window has room for all of it,
  and a copy burst only when the copy buffer has room. Copy reads are not
  injected.
* The stream plane has priority for AR. Other planes request no fill
  burst while the stream plane's window has room for a 16-beat burst or
  its burst address is still being formed. Because any request of the NAND
  side may restart the stream, they also request none while one (a read,
  move or column change, a program segment or confirm, an abort) waits in
  the core to be applied, unless it waits behind a program segment that is
  held for its window. The other planes together have at most
  ``FILL_CTRL`` read beats outstanding (0 means no cap). Stale beats still
  to be dropped count as outstanding. A burst is 16 beats except at a
  boundary or the page end, so a cap from 1 to 15 stops the other planes'
  fills and must not be written.
* A window that restarts with read beats in flight drops exactly that many
  returning beats of its ID.
* ``RRESP`` other than OKAY sets ``CORE_FLAGS[0]`` and makes the fill
  report an error, which the NAND side logs as ``READ_ERROR``. The beat data
  is still written.
* An error response on a beat that a restart has made stale sets
  ``CORE_FLAGS[0]`` and writes no ``READ_ERROR`` entry. An error response
  on a copy read sets ``CORE_FLAGS[0]`` and fails the program being copied,
  whose row may then hold wrong or partly written data.

Writes
------

* ``AWID`` is the plane index. A burst has at most 16 beats for a drain
  and 8 for a copy, and never crosses a 4 KiB boundary.
* ``WSTRB`` marks the 32-bit words that carry program data (0Fh for the low
  word, F0h for the high word, FFh for both). It is 0 in the remaining beats
  of a drain burst that the next ``80h`` of its plane has dropped (see
  Program).
* A drain burst writes data-in to a staging page. Its AW is issued when 16
  beats are ready or the segment's data is complete. A copy burst writes
  staged words to the row once its read has returned. Drain bursts go
  first, and W beats follow the AW order.
* ``BRESP`` other than OKAY sets ``CORE_FLAGS[1]`` and the program's FAIL.

The slave may hold ``ARREADY``, ``AWREADY`` and ``WREADY`` low and delay R
and B beats for any time, and the block neither loses nor repeats a
transfer. A program at the full bus rate completes without FAIL while
``WREADY`` is held low for at most 10 us at a time with at least 12 us of
release between holds. Longer holds can overrun the ring, which sets FAIL
and ``CORE_FLAGS[2]``.

This holds while at most two segments of the plane's program (``80h``
and each ``85h`` start one) hold words not yet written out. The window
keeps two segments, the one being written out and the one receiving. A
third segment waits until the first has been written out, and its
data-in and every later command and data-in word of the channel wait
behind it. The segments of a program cut before its confirm stop counting
at the next ``80h`` of the plane, unless a confirmed program of the plane
still has words to write out.

The block fails the program of a waiting third (or later) segment when,
before the first segment has been written out, either of these happens:

* The slave has held ``AWREADY`` or ``WREADY`` low against a valid
  transfer for at least 8 ``core_clk`` cycles in a row up to now, a
  further ``85h``, a confirm or an ``80h`` has come after the waiting
  segment's ``85h``, and the data-in given since that ``85h`` (of this
  program and of any later one) has reached 32 data-in cycles, give or
  take 4.
* The waiting segment's own data-in has reached 64 data-in cycles, where
  it would overrun the data-in FIFO.

Such a program sets FAIL with ``CORE_FLAGS`` clear and leaves the row
unchanged. Its data-in from then on is discarded, its later ``85h``
segments and its confirm are taken at once, and it completes once its
earlier segments have been written out. Programs that come after it are
served as if they came alone. Otherwise the waiting segment goes on once the first has
been written out, and the program can complete. With the write channels
never held and no program of another die under way, a program of eight
segments at the bus rate completes. For example, with
``WREADY`` held 10 us from near the end of a first segment of 1,024
words, a program with an ``85h`` segment of 1,024 words completes, one
with an ``85h`` of 32 words and another of 1,024 words fails. One with
two short ``85h`` segments and its ``10h``, followed at once by a program
of another die, fails once 32 data-in cycles have followed its third
``85h``, and the other program completes.

APB and registers
=================

The slave is APB3 with 32-bit registers at word-aligned byte addresses.
An access ends within 12 ``apb_clk`` cycles of its setup phase. The
APB-local registers answer from the APB domain, and the banks answer
through a handshake into their own domains.

* An unmapped address gives PSLVERR.
* An access to a bank whose domain is in reset gives PSLVERR at once.
* Reads of write-only bits return 0, and writes to read-only bits are
  ignored without an error.
* A timer register of 0 acts as 1.
* The bank registers must not change while traffic runs. An operation in
  flight during such a write may use either value, and a read whose command
  follows the write uses the new values.

Access types are RW (read and write), RO (read only), W1C (write 1 to
clear), WO (write only) and RP (read only, the read pops).

Core bank
---------

``0x000`` to ``0x3FF``, in the ``core_clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 18 20 10 32 20

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ``IMAGE_BASE_LO``
     - RW
     - [31:3] base[31:3], [2:0] read 0
     - 0
   * - 0x004
     - ``IMAGE_BASE_HI``
     - RW
     - [7:0] base[39:32]
     - 0
   * - 0x008
     - ``PAGE_STRIDE``
     - RW
     - [23:3] bytes, [2:0] read 0
     - 18,592
   * - 0x00C
     - ``ROWS_PER_DIE``
     - RW
     - [20:0]
     - 2^20
   * - 0x010
     - ``INJ_CTRL``
     - RW
     - [0] enable
     - 0
   * - 0x014
     - ``INJ_SEED_LO``
     - RW
     - [31:0] seed[31:0]
     - 0
   * - 0x018
     - ``INJ_SEED_HI``
     - RW
     - [31:0] seed[63:32]
     - 0
   * - 0x01C
     - ``FILL_CTRL``
     - RW
     - [8:0] outstanding read beats of the planes other than the stream
       plane, 0 for no cap
     - 64
   * - 0x020
     - ``CORE_FLAGS``
     - W1C
     - [0] AXI read error, [1] AXI write error, [2] ring overrun
     - 0
   * - 0x100 + 4 (8t + o)
     - ``RATE[t][o]``
     - RW
     - [25:0] flip rate for page type t = 0 to 3 and retry offset o = 0 to 7
     - 0

NAND bank
---------

``0x400`` to ``0x7FF``, in the ``nand_clk`` domain. Times count
``nand_clk`` cycles, and the reset values are given in microseconds too.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 38 22

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x400
     - ``T_R``
     - RW
     - [23:0]
     - 2,083 (25 us)
   * - 0x404
     - ``T_PROG``
     - RW
     - [23:0]
     - 16,667 (200 us)
   * - 0x408
     - ``T_BERS``
     - RW
     - [23:0]
     - 250,000 (3 ms)
   * - 0x40C
     - ``T_RCBSY``
     - RW
     - [23:0]
     - 250 (3 us)
   * - 0x410
     - ``T_CBSY``
     - RW
     - [23:0]
     - 250 (3 us)
   * - 0x414
     - ``T_DBSY``
     - RW
     - [23:0]
     - 42 (0.5 us)
   * - 0x418
     - ``T_RST``
     - RW
     - [23:0]
     - 417 (5 us)
   * - 0x41C
     - ``T_FEAT``
     - RW
     - [23:0]
     - 83 (1 us)
   * - 0x420
     - ``PAGE_BYTES``
     - RW
     - [15:3] bytes, [2:0] read 0, at most 65,528
     - 18,592
   * - 0x424
     - ``ID_LO``
     - RW
     - ID bytes 0 to 3, byte 0 in [7:0]
     - 0
   * - 0x428
     - ``ID_HI``
     - RW
     - [7:0] ID byte 4
     - 0
   * - 0x42C
     - ``NAND_CTRL``
     - RW
     - [0] WP_n
     - 1
   * - 0x430
     - ``NAND_FLAGS``
     - W1C
     - [0] underrun
     - 0
   * - 0x434
     - ``LOG_STATUS``
     - RO, W1C
     - [4:0] entries (0 to 16, RO), [8] overflow (W1C)
     - 0
   * - 0x438
     - ``LOG_DATA_LO``
     - RO
     - Head entry [31:0], 0 when empty
     - 0
   * - 0x43C
     - ``LOG_DATA_HI``
     - RP
     - Head entry [63:32]. The read pops the entry.
     - 0
   * - 0x440
     - ``ERASE_ACK``
     - WO
     - Bit p = 1 acknowledges the pending erase of plane p, once its
       ``ERASE`` entry has been popped
     - 0

APB-local registers
-------------------

``0x800`` to ``0xFFF``, in the ``apb_clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 38 22

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x800
     - ``VERSION``
     - RO
     - [31:0]
     - 4E46_0100h
   * - 0x804
     - ``IRQ_ENABLE``
     - RW
     - [0] underrun, [1] AXI error (read or write), [2] ring overrun, [3]
       log not empty
     - 0
   * - 0x808
     - ``IRQ_STATUS``
     - RO
     - The same four sources, before the enable
     - 0

``apb_irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, registered in the APB
domain. The sources reach ``IRQ_STATUS`` through synchronisers, so
``apb_irq`` follows a source within 5 ``apb_clk`` cycles, and a read of
``IRQ_STATUS`` right after a clearing write may still show the old value.

Command log
-----------

The log holds 16 entries of 64 bits in the NAND domain. When it is full, new
entries are dropped and ``LOG_STATUS.overflow`` is set, and an erase whose
``ERASE`` entry is dropped completes with FAIL. Software reads
``LOG_DATA_LO`` and then ``LOG_DATA_HI``, which pops the entry.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [63:60]
     - Kind: 1 ``PROGRAM``, 2 ``ERASE``, 3 ``UNDERRUN``, 4 ``RESET``, 5
       ``READ_ERROR``
   * - [59:56]
     - Die
   * - [55:52]
     - Plane
   * - [51]
     - Fail. It is 1 in ``READ_ERROR`` entries and 0 in ``UNDERRUN`` and
       ``RESET`` entries.
   * - [50:48]
     - 0
   * - [47:24]
     - Row, all 24 bits as addressed
   * - [23:8]
     - Column in bytes, 0 for erase and reset
   * - [7:0]
     - Sequence number, one more for each entry stored, from 0 after the
       NAND reset

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Kind
     - Written
     - Row and column
   * - ``PROGRAM``
     - When each plane's program completes, with its FAIL
     - The program's row and its ``80h`` column
   * - ``ERASE``
     - At ``D0h``, for every plane it erases, and again with Fail = 1 when
       ``FFh`` cuts the erase
     - The plane's row, column 0
   * - ``UNDERRUN``
     - At the first underrun after a stream restart
     - Row bits [23:20] are those of the last ``30h`` or ``06h`` that moved
       the stream, and bits [19:0] the stream page. After a move the stream
       page is the page that the move put in the cache register. The column
       is that of the first missing word.
   * - ``RESET``
     - At ``FFh``, once for every die on the chip enable (plane field 2d)
     - Row 0, column 0
   * - ``READ_ERROR``
     - At the first AXI read error in the fill after each restart of the
       plane's window (``30h``, ``31h``, ``3Fh``, ``05h``, ``06h``), also
       after RDY
     - The row of the page read and the column of its ``30h``, 0 after
       ``31h`` or ``3Fh``

Resets
======

Each reset is active low and asserted asynchronously, and must be held for
at least 32 ``apb_clk`` cycles (1.28 us). The Resets section of the
specification says what each reset alone does inside the block. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - In reset
     - Ports
   * - ``core_rst_n``
     - ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``, ``axi_rready`` and
       ``axi_bready`` are 0 from the assertion on, without waiting for a
       clock edge. APB accesses to the core bank give PSLVERR.
       Reads and programs that the NAND side takes meanwhile fail.
   * - ``nand_rst_n``
     - ``phy_rb_n`` is 0 on every chip enable, ``phy_dq_out_valid`` is 0 and
       PHY cycles are ignored. APB accesses to the NAND bank give
       PSLVERR.
   * - ``apb_rst_n``
     - ``apb_pready``, ``apb_prdata``, ``apb_pslverr`` and ``apb_irq`` are
       0.

A reset during a transfer ends it as follows.

* ``core_rst_n`` in the middle of an AXI burst abandons it. The fabric's
  port is reset with the block, so no burst is left half done. A plane
  waiting for the core finishes with FAIL (program) or an underrun (read).
* ``nand_rst_n`` during a read or program aborts every window. Read beats
  still in flight are dropped when they return, and a write burst under way
  finishes its beats with ``WSTRB`` = 0. Words drained to a staging page
  before the reset stay there, and a copy under way stops, leaving its row
  partly programmed.
* ``apb_rst_n`` during an access abandons it. A write or a log pop whose
  handshake had already crossed may have taken effect, and software must
  not rely on it either way.

The first cycle after each reset behaves as follows.

* After ``nand_rst_n``, while ``core_rst_n`` is high, ``phy_rb_n`` rises
  within 8 ``nand_clk`` cycles of the release, once the NAND domain and its
  crossing ends have left reset. A command in the first cycle after
  ``phy_rb_n`` rises is served normally.
* After ``core_rst_n``, a read or program confirmed within 8 ``nand_clk``
  cycles of the rising edge either fails as during the reset or is served
  normally, never in part. One confirmed later is served normally.
* After ``apb_rst_n``, an access whose setup phase is in the first
  ``apb_clk`` cycle is held with ``apb_pready`` low until the slave has left
  reset. An APB-local register then completes normally, and a bank access
  whose setup phase is within 4 ``apb_clk`` cycles of the release may give
  PSLVERR. So may an access to a bank within 4 ``apb_clk`` cycles of the end
  of that bank's own reset (``core_rst_n`` or ``nand_rst_n``).

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - R beats of two planes
     - The order across IDs is free and may interleave beat by beat. Within
       one ID the beats are in order. Each beat lands in its own plane's
       window.
   * - AR requests of the stream plane and other planes
     - The stream plane is served first. The order among the others is
       free within the ``FILL_CTRL`` cap.
   * - B responses of two planes
     - The order across IDs is free. Each program completes when its own
       responses are in.
   * - AXI reads and writes of different planes
     - The order between the read and write channels is free. They never
       touch the same DRAM page at once, except that a fill's prefetch past
       the last page of a block or of a die reads a row of another plane or
       a staging page, whose words it never serves.
   * - Data-in and drain on one window
     - Data-in writes through port 0 and the drain reads through port 1
       only words already written. DRAM gets the words in column order. A
       drain 512 words behind is a ring overrun, which sets FAIL and
       ``CORE_FLAGS[2]``.
   * - Fill and data-out on one window
     - Data-out reads only positions below the fill position. A word not
       there in time is an underrun.
   * - Read of a page after its program
     - Once the program has completed (ARDY = 1), every write of its copy
       has its B response and a read returns the new data.
   * - Copy of a program and the data-in of the next program on one plane
     - The copy reads one staging page and writes the row, and the data-in
       drains to the other staging page. Drain bursts take AW and W first,
       and the order of the two otherwise is free.
   * - Copies of several planes
     - One program is copied at a time, the lowest plane first among those
       waiting. Each program completes when its own copy is done.
   * - Read or program after an erase
     - The plane is busy until ``ERASE_ACK``, so the read or program meets
       the image that software has cleared.
   * - ``ERASE_ACK`` before ``T_BERS`` has elapsed
     - It is kept, and the plane becomes ready when ``T_BERS`` elapses. A
       bit for a plane with no pending erase, or with an ``ERASE`` entry
       not yet popped, is ignored.
   * - APB write while a handshake is busy
     - APB carries one access at a time, and the next access waits for
       ``apb_pready``. A write to a bank takes effect in the bank's domain
       before ``apb_pready`` rises.
   * - W1C write in the cycle a flag is set
     - The flag stays set.
   * - Log pop in the cycle an entry is written
     - Both take effect, and ``LOG_STATUS.entries`` stays exact.
   * - Status poll during a plane switch
     - The poll returns the selected die's live status, and the switch
       does not change RDY. Status reads do not consume stream words. The
       host returns to DATA with ``00h``, and its first data read is still
       at least ``tCCS`` after the ``E0h``.
   * - Status poll during a multi-plane operation
     - The byte combines every plane of the die as it is in the cycle of
       the read.
   * - Several column changes before a read
     - Only the last restart's words are delivered, and the first read is
       at least ``tCCS`` after the last ``E0h``. This holds for any number
       of changes back to back.
   * - Restart with read beats in flight
     - Exactly the stale beats of that ID are dropped, and the new page's
       first columns are correct.
   * - Commands to two dies on one chip enable
     - A busy LUN does not block the other, and ``phy_rb_n`` is low while
       either is busy.
   * - Commands to two dies in consecutive cycles
     - Each is served as if it came alone, whether or not the channel was
       idle before. For example, ``31h`` on CE0 and ``31h`` or ``3Fh`` on CE1
       in the next cycle move both dies, each with its own command, and the
       data-out stream returns the moved page from column 0.
   * - Column change right after commands of other dies
     - The refetch keeps the bound of Data-out stream. Reads and moves of
       the other dies may be applied after the column change, and their
       fills wait behind the stream plane's (see Reads), so their RDY can
       come later than it would alone.
