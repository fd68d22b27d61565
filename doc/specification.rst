=========================
sapote-nfe specification
=========================

sapote-nfe emulates one NV-DDR2/Toggle NAND channel for an SSD-controller
tester. The controller under test sees four dies of two planes each behind a
NAND PHY. Page contents live in tester DRAM, which the block reaches over a
64-bit AXI4 master. Each plane has a 2 KiB SRAM window that carries its page
traffic between DRAM and the NAND bus, and an error injector flips bits on
the way in. The tester ASIC carries eight instances, one per channel.

The block is hardened flat as ``sapote_nfe`` in sky130hd at 80 MHz (ss,
1.60 V, 100 C). It has eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros,
and its first synthesis counted 100,897 cells. The ports and registers are
specified in the interface document.

The design is parameterized by ``NUM_PLANES`` (8 planned, 6, 8 and 10
accepted). There are two planes per die, and die ``d`` answers on chip
enable ``d mod 4`` as LUN ``d div 4``. Each plane has an SRAM, a timer and
a window.

Units
=====

The cell counts in this table are the estimates made before synthesis.
The synthesized counts follow below.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 48 10

   * - Unit
     - Clock
     - Branch
     - Function
     - Cells
   * - ``nfe_phy_if``
     - nand
     - free
     - Input and output registers at the PHY pins
     - 600
   * - ``nfe_cmd_decoder``
     - nand
     - free
     - Command and address cycles, features, ID bytes, status mux, requests,
       log entries
     - 2,500
   * - ``nfe_plane_timer`` (x8)
     - nand
     - gated
     - Busy timer, data and cache register, status bits of one plane
     - 4,400
   * - ``nfe_nand_stream`` and ``nfe_datain_pack``
     - nand
     - gated, free
     - Data-out unpack (32 to 16 bits) at fixed latency, data-in pack
     - 800
   * - ``nfe_async_fifo`` (x4)
     - both
     - free
     - Request, event, data-out and data-in crossings
     - 2,400
   * - ``nfe_window`` (x8)
     - core
     - gated
     - Ring pointers, consumed position, segment list, SRAM wrapper and its
       I/O registers
     - 7,400
   * - ``nfe_page_cache``
     - core
     - gated
     - The windows, data-out select, data-in route, request dispatch
     - 1,200
   * - ``nfe_host_engine``
     - core
     - gated
     - AXI4 master, DRAM addresses, burst splits, stale-beat marks, events,
       program copy and its job slots
     - 4,200
   * - ``nfe_injector``
     - core
     - gated
     - Keyed 64-bit generators, rate compares, bit flips
     - 6,000
   * - ``nfe_apb_regs``, banks and command log
     - apb, core, nand
     - free
     - APB slave, register banks in the domains that use them, command log
     - 5,500
   * - Clock and reset control
     - all
     - free
     - Clock controllers, wake logic, reset synchronisers
     - 400

The sum is about 35,500 cells.

The first synthesis at ``NUM_PLANES`` = 8 counted 100,897 cells, the SRAMs
included, with 14,195 flip-flops and 252 clock gates. The hierarchy report
compares with the estimates as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - Estimate
     - First synthesis
   * - Injector
     - 6,000
     - 22,431
   * - Host engine without the injector
     - 4,200
     - 16,445
   * - NAND side (PHY registers, decoder, plane timers, stream, pack)
     - 8,300
     - 15,287
   * - Windows (eight)
     - 7,400
     - 23,944
   * - Register banks and command log
     - 5,500
     - about 6,200

Plain Yosys counts of the units one at a time, without mapping for speed,
add up to about 61,600 cells for the same RTL, so roughly 40% of the count
comes from mapping for 80 MHz at ss. The unit reworks after that synthesis
cut the plain count of the core side from 37,500 to 30,700 cells and of
the NAND side from 14,400 to 13,900.

The plan allowed ``NUM_PLANES`` to be set within 6 to 10 to come nearest
36,000 cells. We keep eight planes. Six would save only about 8,000 cells,
still leave more than twice the estimate, and give three dies instead of
the four dies of two planes that the function names. The estimate is
missed, and the runs record gives the synthesis in full.

Data paths
==========

Addresses
---------

Each page of each die has a place of its own in DRAM, at
``image_base + (die * rows_per_die + page_row) * page_stride + column``.
The die is part of the address and of the injector key, and the four dies
therefore differ in data and in errors. The page stride is not a power of two (18,592
bytes for a 16 KiB page with spare) and change-column addresses are not
burst aligned, so the host engine splits bursts at every 4 KiB boundary and
at the page end.

The page base is a product of two register values. We compute it with one
shared sequential multiplier when a window restarts on a new page or a
program starts, which keeps the multiply off the 80 MHz path. The host
engine keeps two page bases of each plane, that of its last fill and that
of its program's staging page, and a burst address is the sum of a base
and the column. A column change on the row of the kept fill base and the
later segments of a program need only this add.

The kept fill base follows the window. When a hit moves the window to its
next row (``31h`` or ``3Fh`` after the fill has run on past the page end),
the host engine adds one stride to the base, which gives the address at
which the fill crossed the page end. The new base is written two cycles
after the hit, and the plane's next command comes at least four cycles
after it. The base and its row are kept across ``FFh``, a program and a
parked request of the plane, so a ``05h`` or ``06h`` after them needs only
the add. Only a write of an address or injector register, which empties
every window, and a crossing reset, which stops a multiply under way, drop
it, and the plane's next column change is then multiplied in full.

The dispatcher never waits for an address. The host engine takes each
fill, head or tail command in the cycle in which the window is restarted
or opened, and keeps it as the plane's waiting job, one fill or head and
one tail per plane. The plane's fetch or drain starts once its job is
done. A job whose base is kept goes to an adder of its own beside the
multiplier. The adder takes one job per cycle in turn by plane, registers
the plane's base and column, and registers the sum in the next cycle, so
the address is ready 3 core cycles after the command. A sum is held back
one cycle when a multiply ends in that cycle, and jobs come from the
dispatcher at most every 4 core cycles, so a kept-base job never waits
more than about 2 cycles longer. It never waits for a multiply of another
plane. It waits only while the multiplier still forms the base of its own
plane, as a tail does behind the first head of its program.

Every other job is multiplied. The first head of the newest program goes
first, because only that program takes data-in, then other heads, then
fills in turn by plane. A multiply takes up to about 30 core cycles at the
largest stride (about 19 at 18,592 bytes), so the fill of a new page can
wait for the multiply under way, the heads waiting and one multiply for
each other plane's fill ahead of it. A newer command of the plane replaces
its waiting jobs, and a job already under way then finishes without
effect, except that a multiply still writes the kept page base. A job
whose base was never formed, because the job that would have formed it
was replaced or dropped by ``FFh`` while waiting, is multiplied in full. The copy engine takes
the multiplier only while no multiply waits.

Read and fill
-------------

A page read (``00h``, five address cycles, ``30h``) starts the plane's array
timer and sends a fill request through the request FIFO. The window restarts
at the start column. The host engine reads DRAM in bursts of up to 16 beats
with the plane index as the AXI ID, which lets planes return out of order. Beats
pass the injector and are written two 32-bit words per beat through SRAM
port 0. A plane reports ready only when its array time has elapsed and its
window holds the lesser of 2 KiB and the rest of the page. Because the NAND
bus cannot stall, DRAM latency is absorbed by R/B#, where the protocol
allows it.

Data-out
--------

The data-out engine reads the stream plane's window through SRAM port 1.
Read data appears after the falling edge of ``core_clk`` and is registered
beside the SRAM on the next rising edge. It then passes an AND-OR select by
plane, is registered again and enters the data-out FIFO with its epoch. The
NAND side splits each 32-bit word into two 16-bit words and answers each
read at a fixed latency. The data-out engine pushes only on
credit, and the FIFO cannot overflow.

Window rules
------------

A window is a ring of 512 words. Its positions count 32-bit words from the
start of its page and keep counting into the next row, and a position's slot
is the position mod 512. The window holds the words from its consumed
position up to its fill position. The window pipeline model checks the
rules below.

* A slot is freed only when the NAND side has consumed its word, not when
  the data-out engine has read it. The NAND side counts consumed 32-bit
  words of the current stream in a 12-bit counter, which crosses back Gray
  coded. A word counts as consumed when the bus reads its high half, or
  when a word of the current epoch arrives late and is dropped. Words in
  the NAND side's head register and two-word buffer are not counted, so
  the count never runs ahead of the words that the bus has been given.
* The data-out engine's read pointer can run up to about 22 words ahead of
  the consumed position: 16 in the FIFO, about 3 in the core's pipeline and
  3 on the NAND side.
* The request that moves the stream to a plane carries the NAND side's
  consumed count at that moment as a base. The old window's consumed
  position is then fixed, and the new window counts from the base. The
  core follows the synchronised count step by step and compares it with
  the base as a signed value. A count that still lags the base, because
  the last increments had not crossed when the request did, frees nothing.
  An unsigned difference would wrap there and free the whole ring.
* A restart at a word that the window holds is a hit. The consumed and read
  positions move to that word, nothing is refetched, and the fill goes on.
  Any other restart is a miss. The window empties and fetches from the new
  column, and the host engine marks every beat already issued for the
  plane as stale, including a burst whose ``ARVALID`` is already up.
* The fill never overwrites a slot that is not yet consumed, and bursts are
  only requested when the ring has room for the whole burst.
* Once the current page has been fetched to its end, the fill goes on into
  word 0 of the next row (``page_row + 1``) as long as the ring has room.
  A move to the next page after a full read is then a hit.
* Each restart carries a 4-bit epoch. The core echoes it on each data-out
  word. The NAND side drops a head word of any other epoch in every cycle,
  whether or not the bus reads.
* Returning read beats of a window's ID are dropped until its returned
  count reaches the stale mark, and stale beats already inside the fill
  pipeline are cancelled at every stage. Because AXI returns the beats of
  one ID in order, the dropped beats are exactly the stale ones.

For example, a plane is read from column 0 to word 1,000, and the host then
sends ``05h`` to column 2,400 (word 600). Word 600 is behind the consumed
position, so the window misses and refetches from word 600. Had the host
sent column 4,200 (word 1,050) while the fill stood at word 1,300, the
window would hit, free words 1,000 to 1,049 and serve word 1,050 at once.

A restart at a column at or past the page end fetches nothing, because the
stream answers FFFFh there. Its window holds no word, so the plane's next
restart misses, also one at column 0 of the next row. After a restart at
``PAGE_BYTES`` that column lies exactly at the fill position, but no fill
will ever bring its words.

Cache reads
-----------

Each plane's timer keeps a data register and a cache register, as the NAND
datasheets describe them. ``31h`` waits for the array, moves the page in the
data register to the cache register and starts the array on the next page.
``3Fh`` does the same without a new array read. Each move restarts the
window on the page now in the cache register at column 0, under
``tRCBSY``. The first ``31h`` after ``30h`` therefore returns page N again,
which is a miss unless page N is still held from column 0. Later moves find
the head of the next page already prefetched. In a two-plane cache read the
second plane's window fills while the first is read out, which gives one
word per ``nand_clk`` cycle across the whole sequence.

A move sends one restart for every plane of the group. Only the stream
plane's restart moves the stream, with a new epoch, so the stream stays on
its plane and continues at column 0 of that plane's new output page. The
other planes restart their windows without the stream and wait for
``06h``. For example, after a single-plane read on plane 1, ``31h`` must
restart the stream on plane 1 and not on plane 0 of the die. The next page
is ``page_row + 1``. At the last page of a block that would enter the other
plane's block, which is why the interface document excludes ``31h``
there.

A die is busy from the cycle after the command that makes it so. The
decoder marks the die busy there, in its status byte and on R/B# as well,
and holds the mark until the gated branch has taken a command strobe of
the die and two more edges have carried the plane timer's RDY into the
die's status register. Every strobe is taken, also that of a command that
fails at once, so every mark ends. ``FFh`` marks its dies afresh, and the
start of a crossing reset on the NAND side clears every mark. A second
``31h`` or ``3Fh`` on the same die one to three cycles after the first
therefore finds the die busy and is ignored, as the interface document
states for any command to a busy die, and only the first moves the page.
The mark is ANDed into the die's RDY ahead of the status mux, so the
status path keeps its three stages.

The cache protocol model checks these moves for two planes of one die with
the core's fill-ready events and their tags. Each event carries the tag of
the restart that asked for it, and a plane ignores events of an older tag,
so an event that crosses a later restart cannot make the plane ready early.

Program
-------

Data-in words are packed to 32 bits on the free branch, cross in the
data-in FIFO and are written through port 0. The host engine drains the
ring to DRAM through port 1, which data-out leaves idle on a plane that is
taking data-in. Port 0 thus only writes and port 1 only reads, and each is
busy about 52% of the cycles during a program (41.7 M words/s against
80 M cycles/s). The ring carries data-in only, and the copy to the row
described below has a buffer of its own.

The ring covers about 12 us of AXI write back-pressure, because data-in
fills its 512 words in 512 / 41.7 M words/s = 12.3 us. A hold of ``WREADY``
for 10 us fills 417 words. For the next hold of 10 us to fit, the drain must
bring the ring back to 95 words or fewer within the 12 us of release, a net
gain of 322 words. The drain must therefore sustain about 68.5 M words/s
while ``WREADY`` is high, which keeps port 1 about 86% busy during the
catch-up. It reads two words per beat from the ring and prepares the next
burst while the current one is on W to reach this rate.

Data-in arrives in segments, one per ``80h`` or ``85h``. The decoder sends
a ``REQ_PROGRAM`` at the start of each segment, and after ``85h`` the
request carries the word count of the segment before it, because those
words may still wait in the data-in FIFO. The NAND side holds a program's
data-in words until its ``REQ_PROGRAM`` has gone into the request FIFO, and
the core holds them until the window expects them. A word therefore never
overtakes the request that places it. A program that starts while the
previous program's requests still wait for the request FIFO cannot be kept
apart from it in this way, so it is failed at once, as the interface
document states. The same holds for an ``85h`` whose segment request finds
the previous one still waiting. With data-in between, the 6 cycles of
``tADL`` and the data give the channel time, but ``85h`` after ``85h`` with
no data between must wait for the core to take each empty segment. In the
program_cuts run, seven empty segments in a row completed at 21 cycles
from each last address cycle to the next ``85h`` and failed at 18, so the
interface document asks for 24.

The window keeps two segments of a plane, the head that is draining and
the tail that receives. A further ``REQ_PROGRAM`` of the plane is parked
until the head has drained (see FIFO depths), and its data-in waits
meanwhile at the head of the data-in FIFO. With ``WREADY`` free that takes
a few bursts, but while ``WREADY`` is held the head cannot drain, and the
words of every later program wait behind the parked segment's. The core
therefore drops such a program once it crowds the data-in FIFO during a
hold, as FIFO depths derives. The window marks the receiving segment failed and writes
no further word of the program, the dispatcher takes the program's words
from the data-in FIFO and discards them, and its later segments pass with
no host command. Its commit still closes the receiving segment, so the
program is reported with FAIL once its earlier words have drained, and
the row keeps its old data. For example, with ``WREADY`` held 10 us from
near the end of a 1,024-word first segment, a second ``85h`` of 32 words
and a third of 1,024 words fail the program (status E1h, ``CORE_FLAGS``
clear), while two segments of 1,024 words complete.

A queue of closed segments in each window would let such a program
complete, but each window would need an end position and a start column
for each of up to eight segments, about 200 flops a window and 1,700 in
all before their muxes, with a staging address for each in the host
engine. We keep the two segments and the drop.

A program that ends with neither a commit nor an abort (cut by an ``80h``
on another plane, or failed at a ninth segment) leaves its last segment
open in its window. A read of that plane closes it at the dispatcher
without a commit and is parked while it drains to the staging page, and
then restarts the window. Without this, the read would stay parked for
good, and so would every later request of its plane. The next program of
the plane drops such a program from the window at its first ``REQ_PROGRAM``,
so it starts a head of its own instead of queueing behind segments that
will never be copied. Its ``HEAD`` command drops the cut program's drain
bursts in the host engine, and both programs take the same staging page.
A cut program behind a committed head still waits for that head to drain.
An ``80h`` that cuts a program also discards a half word left in the
pack, as ``FFh`` does, so the next program's first word cannot pair with
it.

Program data is staged in DRAM and reaches the addressed row only after the
confirm, as in a NAND array, whose page changes only once programming has
started. A program cut short by ``FFh``, by a reset or by a new ``80h``
before its confirm therefore leaves the row unchanged.

Each plane has two staging pages past the end of the image, so that the
data-in of a ``15h`` cache program can go to one while the previous page
is still being copied out of the other. Staging page k of plane p (p
counts the planes of all dies, 0 to ``NUM_PLANES`` - 1) starts at row
index ``NUM_DIES * ROWS_PER_DIE + 2 * p + k`` of the image, so the shared
multiplier forms its base as the row of a die one past the last. Software
reserves these ``2 * NUM_PLANES`` pages after the image. Each ``80h``
takes the page that the plane's last committed program did not take, and
each ``REQ_PROGRAM`` names the page. Only a commit that the decoder sends
moves the choice, so a program cut before its confirm leaves its page to the
next program. For example, with P committed to page 0 and still waiting
for its copy, a program C cut by a new ``80h`` and the program N of that
``80h`` both take page 1, and N never drains into the page that P's copy
reads. Consecutive committed programs of a plane therefore always take
opposite pages, and the page doubles as the program's identity in its
events (see below).

The drain writes data-in to the staging page at the word offsets that the
row would take. The window keeps one segment list, for the program that is
taking data-in, and records in it the start word and the accepted words of
each ``80h`` or ``85h``, up to eight per program. The decoder fails a ninth
segment, and the program then sends nothing more, so it is never copied. A trailing
half word is padded with FFFFh by the pack, staged as a whole word and
copied with the others.

When the program's commit leaves the window, that is once its last
data-in word has gone to a drain burst, the host engine moves the list into
one of its job slots and reports it to the plane with ``EVT_LIST_TAKEN``.
The plane keeps RDY low after ``11h`` or ``15h`` until that report (or the
program's ``EVT_PROGRAM_DONE`` for a program that has failed), so no later
program of the plane can overwrite a list that is still needed. A slot is
freed when its program is reported done or aborted.

``EVT_PROGRAM_DONE`` and ``EVT_LIST_TAKEN`` carry the program's staging
page in bit 0 of their tag field, and the plane matches them against the
page of the program that waits. The 4-bit restart tag would not serve
here, because 16 restarts on other dies (a page read and 14 column changes,
say) bring it round while a cache program's copy still runs, and the next
program of the plane would then take its predecessor's events. At most
two committed programs of a plane are outstanding, and they have opposite
pages, so one bit tells them apart.

The list and the slots are shift registers of eight entries. A segment is
pushed in at the top when it closes, so the list is the last
``list_count`` entries, oldest first. The host engine takes the list by
reading entry 0 and shifting, eight times, and the copy reads its slot the
same way and skips the entries in front of the list. Neither side then
needs an indexed write or a read mux. We keep one list per window and one
slot per die because two lists per window, indexed, cost 2,560 cells a window
(20,480 in all) in the flow's synthesis, against about 500 a window and
1,700 for the slots now. There is one slot per die (``NUM_PLANES / 2``,
four at eight planes), which covers one program per die waiting behind
held B responses, as the program tests do. A further plane then stays busy
until a slot is free. This cannot deadlock, because at most one plane per
die is held by ``11h``, and the final confirm releases it without waiting
for a slot.

At the confirm (``10h`` or ``15h``, and ``10h`` for every plane queued by
``11h``), once the last data-in word has been drained and its B response
has arrived, the host engine copies the segments in order from the staging
page to the row, reading the list from its job slot, so that a later
segment overwrites an earlier one where they overlap, as the page register
would. A plane queued by ``11h`` sends
its ``REQ_COMMIT`` at once, but its copy waits for a ``REQ_RELEASE``, which
the decoder sends at the final ``10h`` or ``15h`` of the die. ``FFh``
before that discards the queued page as well. A program that has failed
before its copy (an overrun of the ring or of the data-in FIFO, a B error
on the staging page, a ninth segment, a dropped segment) is reported at
once and not copied, and its row keeps its old data.

The copy does not use the plane's ring. The data-in of a following cache
program needs the whole ring to ride out 10 us of W back-pressure (417 of
512 words), and a ring has one fill and one consumed position, so a copy
word at position p and a data-in word at position q with p = q mod 512
would need the same slot. One copy engine in the host engine serves every
plane, one program at a time and the lowest plane first. It reads the
staging page in bursts of up to 8 beats, split at the 4 KiB boundaries of
both the staging page and the row, into a buffer of two bursts, and writes
each burst to the row once it is complete, at one beat per cycle. The read
of the next burst overlaps the write of the last. The buffer is held to 16
beats because it is built of flops, and two bursts of 16 beats cost about
3,000 more cells in synthesis with their read mux. Copy reads carry the
plane index as ``ARID`` and bypass the injector. Their beats follow any
stale fill beats of the same ID, which are dropped first. The data-in
drain keeps priority on AW and W, because the rings cannot wait, and the
copy takes the gaps between its bursts.

Copy bursts and drain bursts of a plane share its ID, so their B responses
arrive in AW order, mixed. The host engine counts the copy's outstanding
bursts apart (at most 63), and a copy AW goes only while its plane owes no
drain response. The plane's outstanding writes are then always copy bursts
followed by drain bursts, and the first responses of the copy plane, as
many as the copy owes, are the copy's. An error on a copy burst fails the
program being copied, and an error on a drain burst fails the program
whose data-in it carries, also while the copy of the program before runs.
A copied program is done once the copy has finished and its own bursts are
answered, and the next copy starts only then. Drain responses never wait
for the copy, so the copy can be slowed while the next program's drains
keep their responses outstanding.

With W free, the copy is bound by its reads, since at most two bursts of
8 beats are in flight. A full page of 4,648 words (2,324 beats) was in the
row about 75 us after its ``10h`` at a DRAM read latency of 200 ns and
191 us after it at 1 us, in a simulation with the testbench's DRAM model
(6,274 and 15,948 ``nand_clk`` cycles with ``T_PROG`` set to 100 cycles).
Both are within the default ``T_PROG`` of 200 us, but a DRAM slower than
about 1 us makes the copy set the program time. While the next cache page
streams in at the bus rate the drain takes most of W, so the copy of the
page before runs in the gaps and slows down. In the program run's R1 case
(full pages, ``WREADY`` held 10 us in every 22 us) each copy took about
200 us while the next page streamed in, and ready after each ``15h``
waited for it. That figure was taken with copy bursts of 16 beats and has
not been measured again.

A program completes (RDY and ARDY) when ``T_PROG`` has elapsed and the
copy's last write has its B response, whichever is later, so with a short
``T_PROG`` ready waits for the copy. After ``15h``, RDY returns after
``T_CBSY``, once the plane's previous program has completed and once the
list has been taken. In the staging test's first cache program
(``T_CBSY`` of 40 cycles) RDY came 72 ``nand_clk`` cycles after the
``15h``, against 48 with a list for each staging page.

``FFh`` during the copy stops it. No further burst is read, read beats
still owed are dropped, and a burst already on W goes on with ``WSTRB`` = 0
from the next beat that the walker takes (up to four beats already queued
for W keep their strobes). The plane stays busy after ``FFh`` until the
core reports the stop with ``EVT_ABORT_DONE``, which it sends once the
plane's copy has stopped and every write of the plane has its B response,
so a later read or program of the plane cannot meet a running copy. The
row is then partly programmed, as a NAND page is after a reset during
``tPROG``. A NAND or core reset stops the copy in the same way. A reset or
``FFh`` before the confirm discards the staging page.

Erase and others
----------------

Erase only times ``tBERS``. Software keeps the DRAM image from the command
log, which it reads over APB, and clears the erased block there. The plane
stays busy until ``tBERS`` has elapsed and software has acknowledged the
erase in ``ERASE_ACK``. A program or read after the erase then cannot meet
the old image. An acknowledgement carries no identity, so the plane takes
one only once software has popped every ``ERASE`` entry of the plane,
which the command log counts. A late acknowledgement for an erase that
``FFh`` has cut is therefore ignored by the plane's next erase. An
``ERASE`` entry that a full log drops fails its erase after ``tBERS``
without an acknowledgement. Read ID, features and reset are decoded as the
interface document lists them.

Status
------

Each die's status byte is a register on the free branch, updated every cycle
from its planes. The status path has three stages: input register, decode
and die select register, and status mux into the output register. For a
last command or address cycle in cycle c, the byte is on the pins from cycle
c+3. A read in cycle c+1, the first the host can make, is answered in cycle
c+4, one cycle inside the limit of 5. The limit is set by the bus's
command-to-data time, and the status path must not gain a stage.

Injector
--------

The injector sits on the fill path. Four 64-bit add-rotate-xor lanes run one
round per pipeline stage and give 256 random bits per beat. They form eight
candidate flips, each a 26-bit value compared with the rate for the page
type and read-retry offset, and a 6-bit bit position. The eight one-hot
masks are ORed, not XORed, so that a lower rate flips a subset of the bits
that a higher rate flips even when two candidates share a position. The
pipeline has one stall enable so that the R channel can be held. The exact
function is in the interface document.

Sizes and margins
=================

Window size
-----------

A window is one macro of 512 x 32 bits. The bus drains it at 2 bytes per
``nand_clk`` cycle, 166.7 MB/s, so a full window lasts
2,048 B / 166.7 MB/s = 12.3 us. It refills through port 0 at 4 bytes per
``core_clk`` cycle (320 MB/s), and the AXI bus carries 640 MB/s. A refill
therefore keeps well ahead of the drain once data flows. A full window thus covers
about 12 us of DRAM latency. We keep one macro per plane, and the kit's
1 KiB macro would halve that cover.

Fill cap
--------

The stream plane has priority for AR. The other planes together may have at
most ``FILL_CTRL`` read beats outstanding (64 after reset). With 64 beats
queued ahead of it, the stream plane's next burst waits at most
64 x 12.5 ns = 0.8 us more on the R channel, which is small against the
window's 12 us. At a DRAM latency of 1 us the cap still lets the other
planes fill at 64 x 8 B / 1 us = 512 MB/s. Without it, six windows of three
other dies could queue 12,288 bytes, which take 19.2 us at 640 MB/s, and
the stream plane would underrun.

The priority also holds between the stream plane's own bursts. Other
planes issue no fill burst while the stream plane has room for a burst or
its burst address is being formed. A stream plane waits about 20 core
cycles between its bursts (its pace), and a burst of another plane issued
in that gap can come back first from a fabric that answers in request
order. Each such burst holds R for 16 beats of 25 ns, or 400 ns, while a
stream burst carries 768 ns of bus reads. Right after a refetch the window
has no lead, and a few such bursts make the stream underrun. With the
hold, the other planes wait until the stream plane has requested its whole
ring, 16 bursts in about 320 core cycles (4 us). In steady reading they
wait only the few cycles until the stream plane's next burst is requested.
They also wait while a request is at the head of the request FIFO or in
the dispatcher, because any request may restart the stream, and a burst
that went out just before the restart reached the host engine would come
back ahead of the refetch. A head that waits behind a parked request and
the retries of parked requests do not hold them, since those can last as
long as a ``WREADY`` hold. Copy reads are not held.

FIFO depths
-----------

The four FIFOs have Gray pointers and flop storage, so each depth is a
power of two. The loop from a pop on the NAND side to a new word becoming visible
there is about 13 cycles (estimate). It is made of the read pointer's
register and synchroniser (about 4 core cycles), the credit decision, the
SRAM read and select (about 4 core cycles), and the write pointer's register
and synchroniser (about 4 nand cycles).

.. list-table::
   :header-rows: 1
   :widths: 16 8 12 64

   * - FIFO
     - Depth
     - Width
     - Reason
   * - Data-out
     - 16
     - 35
     - The bus takes one 32-bit word every 2 cycles and consumes about 7
       words during one loop. Eight entries would leave no margin, and 16
       give twice the need.
   * - Data-in
     - 32
     - 36
     - The bus packs one 32-bit word every 2 cycles and cannot be stalled,
       and an overrun sets FAIL. See below.
   * - Request
     - 4
     - 87
     - The shortest command sequence that sends a request (``05h C1 C2
       E0h``) takes 4 cycles, so about 4 requests can be in flight during
       one loop. The decoder holds a request when the FIFO is full. Reads,
       aborts and releases leave the last row to the program channel, so a
       segment's ``REQ_PROGRAM`` is pushed within 2 cycles of being sent.
   * - Event
     - 4
     - 10
     - There is at most one event per request, and the host engine holds an
       event while the FIFO is full.

The data-in FIFO must hold the words that arrive while a segment's
``REQ_PROGRAM`` is on its way and waits at the dispatcher, since the core
holds them until then. The words leave the pack 3 cycles after the request
has been pushed, and the pack holds only one word and a half, so the
request must find a free row at once, which the spare row of the request
FIFO gives. At that moment at most 5 requests are ahead of it, 3 in the
rows, one in the FIFO's output register and one in the dispatcher. However
many planes and dies sent them, the dispatcher takes each in 4 core cycles
(pop, select, decide, apply), because no command waits for the
multiplier and a request that has to wait is parked in its decide cycle
(see below). The request reaches the dispatcher about 4 core cycles after
its push. A retry of a parked request starts only while the request FIFO
shows no request, and every request ahead of this one is shown from 4
cycles after its push at the latest, so at most two retries (3 or 4 core
cycles each) come before it. It is therefore applied at most
4 + 8 + 5 * 4 + 3 = 35 core cycles (438 ns) after its push. The bus
brings one word every 2 cycles (24 ns), which is at most 19 words, and
the data-in FIFO's own crossing adds about 3. That is 22 of the 32
entries, which leaves 10 (20 bus cycles) of margin. For
example, two-plane reads of new pages on the three other dies, or ``31h``
on the three dies in consecutive cycles, right before an ``80h`` leave at
most four requests ahead of it, because a read that does not move the
stream enters only an empty request FIFO (see Restart latency). The
program's words then pass after at most 4 dispatches.

A request that has to wait for its window is parked, and the dispatcher
goes on with the next request. Each plane has one slot. Three kinds of
request wait. A read or column change waits while its window still
drains a program, which after a cut program (see Program) lasts until the
cut program's words have been written out. A segment waits until the
words of the segment before it are written and, as the third segment of
a plane, until the head has drained. The head's address needs only an
add, so with ``WREADY`` free this takes up to two bursts of 16 beats after
the tail opens. A commit waits
for its own words, which are ahead of the next program's words in the
data-in FIFO and pass. A parked request is tried again once its window
has popped a segment or taken a data-in word, and new requests go first.
Every wait finds the window in program mode, so the window keeps the
parked request's row, column, page length, tag and retry offset in its
read-mode registers, which program mode leaves unused. A slot then needs
only 26 flops of its own.

Requests of one plane keep their order. A later request of a parked
plane enters the dispatcher only where it replaces the parked one or
where the order of the two does not matter. An abort, a read or a column
change replaces any parked request but a commit, and a new program
replaces a parked read or column change. A release passes anything but a
commit. Any other request waits at the head of the request FIFO, and the
requests behind it wait with it. A parked commit waits only for its own
words, which pass, a segment parked for the words of the segment before
it waits only for those words, and a read or column change is parked
only behind a program of its plane that has ended, so none of them holds
another die for long. A segment parked for a free slot in its window can,
because under a ``WREADY`` hold its head does not drain. Its words then
stand at the head of the data-in FIFO, and the program's next request (a
later segment, its commit or a new program of the plane) at the head of
the request FIFO.

The core drops the program of a segment parked for a slot (see Program)
when the segment holds up either head, the data-in FIFO holds 16 words
as the core reads its pointers, a later program is known to follow, and
the slave holds the write channels. The later program is the blocked
request at the head of the request FIFO, or a new program of another
plane that the dispatcher has taken while the segment was parked. The
hold is counted in the host engine: ``AWVALID`` or ``WVALID`` has waited
for its ready in each of the last 8 core cycles. A segment whose own
words fill the data-in FIFO is dropped without the last two conditions,
because its program would fail by the overrun anyway. The conditions are
registered, and the drop takes an idle cycle of the dispatcher, in which
neither the request FIFO nor a retry is taken.

The 16 words are set by the data-in of the later program that arrives
after the check. The count is registered (1 core cycle), a dispatch under
way ends (up to 3), and the blocked request and the later program's
``REQ_PROGRAM`` pass in 4 core cycles each, after which the later
program's words leave. That is 12 core cycles (150 ns), or 7 words at one
word every 24 ns. The core's view of the write pointer is about 3 core
cycles old (2 words), and two reads of other dies in the request FIFO
ahead of the later program add 8 core cycles (5 words). The FIFO then
holds at most 16 + 2 + 7 + 5 = 30 of its 32 words. This assumes that the
hold has been counted by then, as it has when the segment was parked
because of it. A hold that starts while the segment already waits with
16 words in the FIFO adds its 8 cycles (4 words), and the later program
can then overrun the FIFO.

Without a hold the parked segment only waits for its head to drain, and
the last two conditions keep it from being dropped for that. A program of
eight short segments at the bus rate with AXI always ready reaches 16
words with its own next segment while a segment waits for its slot, most
often at 10 planes, where the drain's segment pops take longer, and
completes (program_short run). In the program_din run a program with two
short segments and a long third one, right after two-plane reads of new
pages on the three other dies, fills the data-in FIFO to 24 words with its
own data-in while its third segment waits, and completes. In the program
run a three-segment program parked under a hold, with a program of
another die behind it, reaches 13 words, and both complete.

Requests that bring no data-in, such as page reads of other dies, still
wait behind a blocked request until the parked segment goes on or is
dropped, which under a hold can take up to the hold. The program run
checks this backlog, in which a program that starts behind the full
request FIFO is failed at once.

A parked program or commit is the oldest request of its plane, so it
alone decides which words of that plane pass the data-in route. A parked
read or column change holds no word. A request that moves the stream
takes it from the parked requests of other planes, and a parked column
change then goes, as the NAND side drops a column slot that has lost the
stream. A request that replaces a parked one still holding the stream,
and does not move the stream itself, stops it, as the two would have done
in order.

For example, under a 10 us ``WREADY`` hold a page read of plane 0, whose
program has failed at a ninth segment, is parked until that program's
words have drained, and the ``REQ_PROGRAM`` of an ``80h`` on plane 7 in
the next bus cycle is applied within the bound above, so its 1,177 words
pass at the bus rate. The same program after the ``10h`` of a program of
plane 0 whose third segment is parked under the hold finds the ``10h``'s
commit blocked at the head of the request FIFO. Once the data-in FIFO
holds 16 words, the program of plane 0 is dropped, and the program of
plane 7 completes.

The data-out FIFO depth also sets the cost of a restart. At a restart the
NAND side drops up to 16 queued words and about 3 more from the core's
pipeline, one per cycle.

Restart latency
---------------

After the ``E0h`` of a change read column, the controller must wait
``tCCS`` before its first read. We set ``tCCS`` to 80 ``nand_clk`` cycles
(960 ns) for held and refetched columns alike. The budget below gives both
paths. Its cycle counts are estimates in ``nand_clk`` cycles, with core
steps converted at 12.5 / 12, and the column run measures the total.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Held
     - Refetched
   * - ``E0h`` into the input register, decode, request push
     - 2
     - 2
   * - Request FIFO crossing (pointer register, synchroniser, first word)
     - 4
     - 4
   * - Core root gate opening, when it had closed
     - 2
     - 2
   * - Dispatch to the window (select, hit or miss decision, apply)
     - 4
     - 4
   * - Burst address from the kept page base
     -
     - 3
   * - AR pick, size and issue
     -
     - 3
   * - DRAM read latency at the bound (400 ns)
     -
     - 34
   * - R register and injector rounds
     -
     - 6
   * - Fill write through port 0
     -
     - 1
   * - SRAM read (address register, read after the falling edge, I/O
       register)
     - 2
     - 2
   * - Select register and FIFO write
     - 2
     - 2
   * - Data-out FIFO crossing
     - 3
     - 3
   * - NAND-side head register, epoch check, two-word buffer
     - 3
     - 3
   * - Sum of the path
     - 22
     - 69

A held column has a worse case than its path, a restart in the middle of a
read. The core keeps pushing old words until the restart reaches it, about
12 cycles after ``E0h``. Up to 16 old words then sit in the FIFO and about 3
in the pipeline, and the NAND side drops one per cycle, so the first new
word is in the buffer about 35 cycles after ``E0h``. On a miss the old
words are dropped while the refetch waits for DRAM, and the refetch path
is the longest at about 69 cycles, which leaves about 11 cycles for the
phase of the two crossings.

A column change takes its burst address from the kept page base on the
host engine's adder (see Addresses). A multiply
would take about 18 core cycles at a stride of 18,592 bytes and push the
refetch past 80 cycles, and the adder is never held by the multiplies of
other planes' new pages, which ``31h`` or page reads on other dies right
before the ``E0h`` start.

A refetch is in time when the DRAM read latency is at most 400 ns and the
plane has no older read beats in flight. Older beats of the same ID return
first, because AXI returns one ID in order, and they are dropped as stale.
Beats of other planes that the fabric returns ahead of the refetch also
count against the 400 ns. The host engine takes consecutive beats of one
ID every other cycle, so a 16-beat burst of another plane holds R for
about 30 core cycles, or 25 ns a beat.

The restart needs about 14 core cycles to reach the AR arbiter when no
other request is ahead of it. The dispatcher takes about 4 core cycles for
each request, and ``3Fh`` on three two-plane dies right before the ``E0h``
can make six requests, whose 24 core cycles would make the refetch late.
So the decoder sends the stream's read slot ahead of aborts and of every
other read, and lets a read that does not move the stream into the request
FIFO only while the FIFO's rows and the decoder's output register are
empty. At most three such reads are then ahead of a restart (one in the
rows, one in the core's output register and one in the dispatcher), and
the dispatcher works through most of them while the restart crosses. The
other reads reach the core one at a time, about 8 cycles apart, which
costs their RDY little beside the wait of their fills behind a stream
restart (see Fill cap). Program segments and confirms still go first,
since their words cannot wait (see FIFO depths). In the window_hits run
the refetch AR comes 198 to 224 ns after the ``E0h`` behind ``31h``,
``3Fh``, page reads and programs of other dies.

Other planes' fill bursts are held from the moment a request waits in the
core, because it may be a stream restart (see Fill cap). A burst that
another plane requests before then can still go out ahead of the refetch.
The restart is in the core's output register about 7 ``nand_clk`` cycles
after the ``E0h``, the hold takes one more core cycle, and a burst that the
AR engine picked in that cycle raises ``ARVALID`` two cycles later, about
130 ns after the ``E0h``. Such a burst can make the refetch late against
the interface's bound, which counts only beats outstanding at the
``E0h``, and this is not mended. An earlier warning would need a crossing
of its own, because the request FIFO shows the core only its head. From the restart on, the stream plane's AR priority keeps new
bursts of other planes behind its own, but beats already issued are not
recalled. In the column run, one such burst
outstanding left the refetch in time at 200 ns of DRAM latency, and four
refetches at 400 ns with 34 to 59 beats of another plane outstanding were
all late. A refetch that misses this bound is
marked, never wrong.
When the refetch is late, the first words go out as DEADh with the
underrun flag. The fill then runs at up to 320 MB/s against the bus's
167 MB/s, and correct data resumes once it has caught up with the bus
position. For example, at 4 us of DRAM latency the bus passes about 670
bytes before the first beat arrives, and the fill closes that gap in about
4.4 us, so correct words resume roughly 1,400 bytes past the new column.
No count of correct words is promised before that point, but no word goes
out wrong and unmarked.

Epoch width
-----------

A stale word can live about 35 cycles after the restart that obsoletes it,
in the held-column case above. Restarts are at least 4 cycles apart
(``05h C1 C2 E0h``), so eight of them fit in 28 cycles. The window pipeline
model showed that a 3-bit epoch then comes back while words of its earlier
use can still be queued, and such a word is accepted for the new column.
With 4 bits an epoch repeats only after 16 restarts, which take at least
60 cycles, well beyond the life of a stale word. A 1-bit epoch had wrapped
after two column changes 4 cycles apart.

Clocks and budgets
==================

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 16 44

   * - Clock
     - Period
     - Source
     - Setup uncertainty
     - Domain
   * - ``core_clk``
     - 12.5 ns
     - chip PLL
     - 0.375 ns
     - Windows, SRAMs, host engine, injector, core bank
   * - ``nand_clk``
     - 12.0 ns
     - PHY
     - 0.36 ns
     - PHY registers, decoder, plane timers, NAND ends of the crossings
   * - ``apb_clk``
     - 40 ns
     - chip
     - 1.2 ns
     - APB slave and its ends of the register handshakes
   * - ``scan_clk``
     - 50 ns
     - tester pins
     - 1.5 ns
     - Every scan flop in shift, the APB domain in capture

The three functional clocks are asynchronous to each other. Setup
uncertainty is 3% of each period and hold uncertainty is 50 ps. Timing uses
5% derates on cells and nets, and 10% on the SRAM, whose only view is
typical.

Each crossing is a synchroniser, a handshake or a FIFO, bounded by
``set_max_delay -ignore_clock_latency`` of 10 ns. The bound keeps the bits
of a Gray pointer less than one ``nand_clk`` period apart (10 ns plus
0.6 ns of launch skew against 12 ns). A bound of 12 ns let the reader see a
pointer two ahead.

Port budgets
------------

Each port is registered at the block edge, and no path runs from an input
to an output. The external delays count from the mean clock arrival at the
port registers, so the insertion delay cancels and the port registers must
sit close to the mean. The table gives what remains of the period after the
external delay and the setup uncertainty, for the input wire, buffer and
setup, or for clock-to-output, buffer and wire.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 14 14 14 14

   * - Interface
     - Clock
     - Period
     - Input delay
     - Input path
     - Output delay
     - Output path
   * - NAND PHY, west
     - ``nand_clk``
     - 12.0 ns
     - 4.2 ns
     - 7.44 ns
     - 4.8 ns
     - 6.84 ns
   * - AXI4, east
     - ``core_clk``
     - 12.5 ns
     - 6.0 ns
     - 6.13 ns
     - 6.5 ns
     - 5.63 ns
   * - APB, south
     - ``apb_clk``
     - 40 ns
     - 16 ns
     - 22.8 ns
     - 16 ns
     - 22.8 ns
   * - Scan and test, south
     - ``scan_clk``
     - 50 ns
     - 16 ns
     - 32.5 ns
     - 16 ns
     - 32.5 ns

The AXI output path is the tightest. Its registers sit beside the east pins,
and only an AXI ready may steer the register that holds the channel's next
value. Minimum delays are 0 ns, and each port is driven by
``sky130_fd_sc_hd__buf_2`` and loaded with 10 fF. Scan ports are timed in
shift only.

Clock tree
----------

Both fast domains must reach every flop within 3.5 ns of insertion and
0.6 ns of skew, port to flop, at ss. We build both trees ourselves, from the
controller mux down to the flops, so that every flop of a domain sits below
the same number of cells. The only cells added for delay alone are those
at the port registers, described below. The tree builder takes only the
APB domain. Two trees of our own can be built. The flow's default is the
grid tree balanced by its geometry, described under "Where the trees
stand" below. The tree balanced by load that this section describes
(``NFE_CLOCK_TREE = clock_tree``) laid out the fifth full pass, and the
grid tree reuses its controllers, leaf drivers and port-register steps.

Each controller stays where placement puts it, in the gap of the south SRAM
row beside its clock pin, so the outside ``buf_2`` drives the gates over
about 30 um and no pin buffer is needed. The five flops of the pulse
generator hang on a ``clkbuf_4`` of their own beside the gates, so that no
register is clocked straight from the port. Gate and mux abut, and the mux
drives only a ``buf_16`` root buffer beside it. At that load a ``mux2_4`` is
faster than a ``mux2_8`` (0.54 against 0.60 ns), because the larger mux
loads the gate more.

The tree ends in leaf drivers, one cell above the flops. A leaf driver is
either a load-enable gate or a ``clkbuf_4`` for a group of at most 10 flops
within 100 um, whose delay at that load is close to a gate's. Each SRAM clock
pin gets a ``clkbuf_8`` of its own at the pin. A load-enable gate is copied
only where its flops spread over more than 300 um or number more than 128.
A gate with more than 10 flops, with flops spread beyond 100 um, or with a
gate behind it drives ``clkbuf_4`` leaf buffers of its own. Such raised
gates get a tree of their own from the same root buffer, one level shorter
for each level below them, so their flops still sit as deep as the others.

The root buffer drives a trunk on met4 and met5 up to the domain's trunk
point, on the way to the centroid of the domain's leaf drivers and at most
1,000 um from the controller. The gated and free branches share the trunk
point and the number of levels. From there each branch splits four ways at
the median, level by level, with a ``buf_16`` for each part and a
``clkbuf_16`` on the first level, whose smaller input keeps the root's load
down. The buffers of a part sit halfway between their parent's centroid and
their own, so each stage drives about half of the way on. A bottom part
whose estimated load would exceed 0.18 pF is split among at most eight
buffers. Both domains get three levels on the current database. Bottom
buffers whose sinks arrive more than 0.1 ns before the domain's latest are
then stepped down a size ladder (``buf_16`` to ``buf_2``), one size a round
for five rounds, while the slew at their loads stays under 0.3 ns.

The SDC limits the slew on every net to 0.5 ns, and sign-off reads it on
each pin of the tree at ss. The tree stage holds every clock net to 0.3 ns
at ss with placement parasitics and the stage's clock wire RC (met4 and
met5). In the fourth full pass, routing raised the slew of the tree's nets
by 1.2 times that estimate at the median and 1.5 times at most, apart from
a few nets that the router took on long detours. Part of the reason is
that the clock nets were routed on met1 and met2 as well. So 0.3 ns leaves
the routed tree near 0.4 ns.

Two steps after the distribution hold the limit.

* A load-enable gate whose output exceeds 0.3 ns gets a ``clkbuf_16``
  beside it, which takes over all of its loads. The ``sdlclkp_4`` drives
  like a ``clkbuf_4`` (0.41 ns at 0.087 pF at ss), so it cannot carry the
  16 to 18 leaf buffers of a large gate over 250 um, which gave 0.56 to
  0.72 ns after routing. A ``clkbuf_16`` gives 0.29 ns at 0.18 pF. The
  gate then drives one input beside it, so the pair takes only about
  0.1 ns longer than the loaded gate did. On the current database 178
  gates get one.
* A distribution stage whose loads exceed 0.3 ns gets one more stage, and
  the check is repeated until none does. Loads that spread over more than
  400 um, or that sit within 200 um of the driver, are halved first. Each
  group's ``clkbuf_16`` sits on the way from the driver to the group's
  centroid, 200 um short of the centroid or halfway if that is nearer, and
  a single load gets its repeater halfway. A long trunk thus gets a
  repeater part way and a wide star two shorter arms. On the current
  database the trunk of every branch gets one repeater, and 70 buffers are
  added in two rounds, 16 of them on the free branches.

We chose a buffer behind the gate over more gate copies because of idle
power. A copy's clock input switches on every edge of a free branch,
while a buffer behind a gate switches only when the gate is open, and it
adds no load to the enable nets or the distribution. A repeater on a free
branch does switch at idle, which is why only the stages that need one get
it.

Port budgets count from the domain's mean arrival, so the registers at the
AXI and PHY ports must stay near it (within 0.5 ns at ss for sign-off). A
port register that still arrives more than 0.25 ns before the mean gets a
``clkbuf_2`` on its leaf net, one for each group of up to four within
60 um, which keeps their clock-pin slew under 150 ps at tt. A group that
stays early steps up to ``clkdlybuf4s15_1`` and then ``clkdlybuf4s25_1``.
The 0.25 ns leaves room for routing, which widened the spread by about
0.1 ns in the fourth full pass.

Insertion budget
~~~~~~~~~~~~~~~~

The budget is read from the ss Liberty (``ss_100C_1v60``) as the larger of
the rise and fall delays at the stated load and input slew, with the 5% late
derate. Wire capacitance is taken as 0.151 fF/um on met4 and met5.

.. list-table::
   :header-rows: 1
   :widths: 18 46 12 12 12

   * - Stage
     - Cells and load
     - Delay
     - Derated
     - Skew it may add
   * - Pin to controller
     - outside ``buf_2`` on the port net: two gates, the ``clkbuf_4`` of
       the controller flops and 60 um (19 fF, budgeted at the 25 fF of the
       five flops that hung there before)
     - 0.29 ns
     - 0.30 ns
     - 0.02 ns
   * - Controller gate and mux
     - ``sdlclkp_4`` into the mux (5 fF), ``mux2_4`` into the root buffer
       (16 fF)
     - 0.90 ns
     - 0.95 ns
     - 0.02 ns
   * - Distribution
     - root ``buf_16`` with 1,000 um of trunk and four ``clkbuf_16``
       (0.18 pF), then a level of ``clkbuf_16`` and two of ``buf_16``, at
       most 0.12 pF each
     - 1.55 ns
     - 1.63 ns
     - 0.30 ns
   * - Leaf
     - ``sdlclkp_4`` or ``clkbuf_4`` with at most 10 flops (36 fF)
     - 0.46 ns
     - 0.48 ns
     - 0.20 ns
   * - Total
     -
     - 3.20 ns
     - 3.36 ns
     - 0.54 ns

The 0.14 ns left under 3.5 ns covers wire resistance, which the table
leaves out. The two gate and mux pairs of a controller are equal cells at
equal loads, so they add almost no skew. In the distribution a ``buf_16``
takes 0.30 ns at 0.03 pF and 0.36 ns at 0.12 pF, and a ``clkbuf_16`` 0.33
and 0.41 ns, so the four stages with loads anywhere in that range differ by
0.26 ns, and we allow 0.04 ns more for wire.
At the leaf a gate takes 0.38 to 0.46 ns for 2 to 10 flops and a
``clkbuf_4`` 0.32 to 0.40 ns. The leaf size also holds the clock-pin slew
limit of 150 ps at tt, where a gate with 10 flops gives about 0.13 ns and
one with 16 flops 0.18 ns.

Where the trees stand
~~~~~~~~~~~~~~~~~~~~~

The stock tree builder, trunks of our own padded to the latest tap, and
then trees balanced by load (run records "Clock tree trial", "SRAM rows
along the edges" and "Clock trees built to a budget") all missed both
targets at ss. Their far branches collected repeaters and gate stages that
the near ones did not, and the slew steps added more: on the fifth full
pass the load-balanced tree reached 4.75 ns with 1.69 ns of skew in
``core_clk`` and 4.86 / 2.11 ns in ``nand_clk``.

The flow now builds a grid tree balanced by its geometry (run record
"Clock tree balanced by its geometry"). Each fast domain gets a grid over
its flops with three four-way levels, and every path from a controller mux
to a flop or SRAM pin passes the same cells: a root ``buf_16`` beside the
mux, one ``buf_16`` at the centre of each grid cell on the way down, a tap
buffer and a leaf driver. Each load-enable gate is copied for every group of
at most 10 of its flops within 100 um in a tap cell, so that every gate
stands at the same depth just above its flops, and each SRAM clock pin is a
leaf of the same depth. Gates on a free branch and bank gates stand at the
tap level, with ``clkbuf_4`` leaves below them. The tree nets are marked as
clock nets, so they are estimated on met4 and met5 and given met3 to met5
as routing layers, which the router holds only for the nets that reach no
clock pin of a flop or gate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree stage, placement parasitics (``make clock-figures``)
     - ``core_clk`` insertion / skew
     - ``nand_clk`` insertion / skew
   * - ss, grid tree (sixth full pass)
     - 3.46 / 0.68 ns
     - 3.26 / 0.72 ns
   * - ff, grid tree (sixth full pass)
     - 1.31 / 0.27 ns
     - 1.20 / 0.24 ns
   * - ss, load-balanced tree (fifth full pass)
     - 4.75 / 1.69 ns
     - 4.86 / 2.11 ns

Insertion now meets 3.5 ns at ss. Skew missed 0.6 ns by about 0.1 ns on
the sixth pass, because the earliest sinks hang on lightly loaded leaves (a
core flop on the free branch, the plane timers' ``active`` flops), whose
last stages drive one or two loads and run faster than the loaded ones.
The stage therefore trims every grid node against the domain's latest sink
and puts a ``clkbuf_4`` leaf that is still more than 0.5 ns early on a
``clkdlybuf4s15_2``, unless its flops would see more than 0.22 ns of slew.
On the sixth pass's placement that gave 0.51 ns (``core_clk``) and 0.54 ns
(``nand_clk``) of skew at ss with the same insertion, and the tree stage of
``make signoff`` repeated those figures on the seventh and eighth passes
(3.463 / 0.509 and 3.256 / 0.537 ns). After detailed routing, with the
flow's own extraction (run record "Ninth full pass", its preview), the
tree measured 3.858 / 0.577 ns (``core_clk``) and 3.495 / 0.603 ns
(``nand_clk``) at ss: routing adds 0.40 and 0.24 ns of insertion, so
``core_clk`` misses 3.5 ns by 0.36 ns and ``nand_clk`` misses skew by 3
ps. The routed figures after the repair, antenna and trim stages are not
yet measured.

Clocking
========

Clock controllers
-----------------

Each fast domain has one clock controller, ``nfe_occ``, with two outputs.
Each output goes through one clock gate (``sky130_fd_sc_hd__sdlclkp``) and
one clock mux.

* ``clk_gated`` has the idle enable as its functional enable and clocks the
  gated branch.
* ``clk_free`` has its functional enable tied high and clocks the free
  branch.

These functional enables apply only with ``test_mode`` at 0. With
``test_mode`` at 1 both gates are enabled by the pulse generator alone, so
neither branch sees a functional edge outside the two capture pulses.

One pulse generator drives both gates in capture. It synchronises
``scan_en`` to the functional clock, and for each fall it enables both gates
for exactly two cycles, which gives a launch and a capture pulse at
functional rate on the flops of the domain. In shift both muxes pass
``scan_clk``. Two pairs are needed because a free branch behind a plain mux
would see the free-running clock throughout capture, and its captured state
would be overwritten. Both branches are balanced as one tree, and the
controller simulation counts pulses at flops on each branch.

``apb_clk`` has no gate. It is muxed to ``scan_clk`` when ``test_mode`` is
1.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Domain
     - Gated branch
     - Free branch
   * - core
     - Windows, SRAMs, page cache, host engine, injector
     - Core bank (behind its bank gate), FIFO ends, wake logic
   * - nand
     - Plane timers, short busy timers of the dies
     - PHY registers, decoder, status registers, data-in pack and data-out
       stream (each behind its own gate), NAND bank and command log (behind
       their bank gate), FIFO ends, wake logic

The rows of the event and data-out FIFOs are written only by the gated
core, so they take the gated ``core_clk`` although the rest of their FIFO
ends is on the free branch.

Idle enable
-----------

The idle enable is the OR of the wake sources of the domain:

* the registered busy flags of the units on its gated branch,
* the synchronised non-empty flags of the FIFOs into its gated branch,
* in the NAND domain, any chip enable low.

The data-out FIFO is not among them, because its reader, the data-out
stream, is on the free branch.

The sources are ORed in a registered tree, and a hold-open counter keeps the
enable high for 16 cycles after the last source falls. The result is
registered once more beside the gate on the free branch, where it meets
the gate's early clock. The gate opens within 2 cycles of a wake
source.

The hold-open counter covers the gap between a falling wake source and the
busy flag that takes over from it. For example, after an erase confirm
``D0h`` with CE high in the next cycle, ``D0h`` reaches the input register
at edge 1, the decoder at 2, the plane timer at 3 and its busy flag at 4.
The OR tree and the gate register need edges 5 and 6. CE high reaches the
gate register at edge 3, so without the counter the gate would close before
the busy flag arrives, and the timer would never run. The core has the same
gap when a request pop clears the FIFO's non-empty flag. The longest such
path is about 6 cycles, and 16 covers it with margin. Idle periods last
microseconds, and the 16 extra cycles cost nothing measurable.

A free unit passes events to a gated unit in a register that holds until
the gated unit has taken them. An event that comes while the gate is still
opening is then not lost. A gated unit passes its levels to free units in
registers that simply hold while its clock is stopped.

The decoder's plane commands and die timer starts are such registers. A
one-cycle command whose chip enable falls in its own cycle, such as
``FFh`` or ``31h`` after a pause, is decoded at edge 2, while the root gate
passes its first edge at about edge 4. Each strobe therefore stays up until
an edge at which the gate's registered enable is high. The command then
takes effect about two cycles later than with the gate open, and R/B# falls
as for any other busy command.

A held strobe brings a rule with it. Every argument that its plane or die
timer reads at that later edge must still be the one of its own command.
Arguments load at the last cycle of a command, and a command whose last
cycle is two or more bus cycles after the held one loads at the edge where
the strobe is taken, which still sees the old value. So only the next bus
cycle matters, and in it only a one-cycle command on another chip enable
can end (``31h``, ``3Fh``, ``FFh``, ``70h`` or ``00h``), because a longer
sequence would have to start before the held command ended. We check what
those commands load:

* ``31h`` and ``3Fh`` load the tag and the last flag of a move, and these
  are kept per die. The queued flag, row, column and fail flag of reads and
  erases load only at ``30h``, ``32h``, ``D0h`` and ``D1h``.
* ``FFh`` starts its die timer with a strobe of its own that takes
  ``T_RST`` straight from the NAND bank, so the shared short time is loaded
  only by ``32h``, ``D1h`` and the features, which end longer sequences.
* Program arguments, the commit time and the cache flag that a release
  reads load only at the commit, two cycles after a confirm that itself
  needs address and data cycles, so no other commit can come in between.
* The stream's move tag loads only for a move of the stream plane, and the
  moved page is taken from the timer as output page plus the data-ahead
  bit while the move strobe is still up.

The decoder also reads plane state back after a held strobe. A read slot
is sent only once its plane holds no read or move strobe, so the request
carries the page that the timer has taken. Without these rules ``31h`` on
CE0 after a pause and ``31h`` on CE1 in the next cycle moved die 0 with die
1's tag, and die 0 waited for a fill report that never came. With the gate
open the same pair in the other order gave the stream die 0's epoch, and
every word was answered as an underrun.

Strobes from a gated unit into the free branch, such as FIFO pops and
pushes and flag pulses, need more care. The free branch sees every edge,
and a strobe that stays high while the gated clock is stopped would count
at edges that the gated unit never sees. Each such strobe is therefore
qualified with the gate's registered enable, or with ``test_mode``, so that
it counts only at an edge that the gated branch also receives. The first
bench run found this case. Without the qualifier a request left the FIFO
while the gated core clock was stopped and was never served.

The data-out stream has a clock gate of its own on the free branch. After a
partial page read the rest of the window's words wait in the data-out FIFO
and the stream's buffer until the controller reads again, which can be
milliseconds later. On the gated branch the stream would hold the NAND
root gate open for that whole time. Its own gate opens only for an edge at
which its state can change, that is a DATA-mode read, a restart, a reset or
crossing reset, or a FIFO word that it can take or must drop. A word parked
in front of a full two-word buffer changes nothing, so the gate stays shut
while the bus is idle.

The read strobe wakes the stream in time, which the root gate could not do.
For a read in cycle r the stream must take the read at edge r+2, while a
chip enable that falls with the read reaches the root gate's register only
at edge r+3. The stream's gate takes its enable from the decoder's read
strobe in cycle r+1 and passes edge r+2, so the first read after an idle
period keeps the 3-cycle latency. A pop of the data-out FIFO is part of the
same enable and always comes with an edge of the stream, so it needs no
qualifier.

The command decoder has a gate of its own as well. Its registers change
only with a bus cycle or with an event from the planes, dies, stream or
crossing ends, but they were loaded on every edge of the free branch, and
on the fifth full pass they were 250 of the 459 sinks of the ``nand_clk``
free trunk and about a third of the idle figure. The gate's enable is the
OR of every condition under which a decoder register loads:

* a bus cycle from the PHY input registers (chip enable low with a write
  or a read request), or a chip enable that moves to another target;
* the answer strobe, a plane or die status change, a held strobe that the
  gated branch takes, and a die busy mark that counts down;
* pending request slots, the program channel, the commit pipeline and
  the request register, the stream restart pipeline, a log handshake, an
  underrun, and a pack overrun during a program;
* reset, crossing reset and the release of R/B# after it.

The enable comes from the PHY input register, so a command is still
decoded at the edge after it, and a status read is answered 4 cycles after
its command, as before. Synthesis leaves the decoder's own load enables
ungated, because gates nested below this one would put its flops at two
depths of the clock tree. A Yosys equivalence check of the gated decoder,
with the gate taken as a load enable, against the decoder on the free
branch proves every output equal and fails when any one enable term is
dropped.

The data-in pack has a gate of its own in the same way. It opens for a
data-in word, a flush, the start, release or discard of a segment, a push
into the data-in FIFO, and a reset or crossing reset. The decoder raises these in the cycle
before the edge that needs them, so the first data-in word after an idle
bus is packed in its place.

The wake logic holds the gate open while its domain is in reset and for 16
cycles after, because the gated units reset synchronously. A crossing-end
reset is a wake source for the same reason, because the gated units need
edges to abort.

The free branch holds the register banks, the command log and their APB
handshakes, so an APB access never opens a root gate. Each bank sits
behind a bank gate of its own, and each of its registers behind a load
gate below that. A bank gate opens only for an edge at which a register of
its bank can change:

* core bank: a write, a flag pulse from the core, reset;
* NAND bank and command log: a write, a read of ``LOG_DATA_HI`` (which
  pops the log), a log entry, an underrun pulse, reset, and one edge more
  after ``ERASE_ACK`` or the log count has changed, to clear the pulse and
  to bring ``LOG_PENDING`` up to date.

Reads need no edge, because read data is a plain multiplexer of the
registers and the handshake registers it, so the idle run's APB polls
leave both bank gates shut. Synthesis also gates every group of four or
more flops that share a plain load enable. Flops with a synchronous reset,
and flops loaded in every cycle, see every edge of the free branch, and
with the root gates closed they draw most of the idle power, together with
the free trunk that reaches them. The trunk runs to every gate and flop of
the free branch across the die, so every sink kept off it saves tree as
well as the sink's own clock pin. The idle run measures the idle power
against the 14% limit.

The free branch holds these registers and gates (counts from the fourth
full pass, before the bank gates and the decoder gate):

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Unit
     - Sinks
     - Why on the free branch
   * - PHY input registers
     - 46 flops
     - Sample the bus in every cycle, so that a chip enable that falls
       with a command is seen at once.
   * - Decoder
     - 1 gate (196 flops and 59 gates before its own gate)
     - Takes a command in the cycle after the PHY register, before the
       root gate can open, and answers status within the limit of 5
       cycles. Its own gate now passes only the edges at which one of its
       registers loads.
   * - Data-out stream, data-in pack
     - 23 gates
     - Their own gates open from the decoder's strobes a cycle ahead.
   * - FIFO ends, consumed count, stream progress
     - 161 flops, 94 gates
     - Pointer synchronisers and read-side flags are wake sources and must
       see every edge, and so must the Gray synchroniser of the consumed
       count. The rows of the event and data-out FIFOs (36 gates) only
       need the writer's edges.
   * - Resets, wake logic, register handshakes
     - 53 flops, 8 gates
     - Reset synchronisers, crossing-end resets, handshake synchronisers
       and the OR tree and hold-open counter of each domain. The handshake
       registers load at every APB access.
   * - Register banks and command log
     - 35 flops, 189 gates
     - APB accesses must not open a root gate. Only a write or a bank
       event needs an edge.

We keep such flops on the free branch few:

* The output word of each crossing FIFO and the decoder's request register
  have no reset and load only with a new word or request. Their readers
  look at them only together with the valid flag, which is reset.
* Where a reset matters, as for the decoder's plane commands, output
  modes, retry offsets and read groups, it goes through the load enable, so
  that the flops stay gated while no command arrives. The retry offsets
  (three flops per die) and read groups (one flop per plane) still see
  every edge, because their enables cover fewer than four flops.
* Registers that copied a slowly changing source in every cycle (the die
  status bits in the decoder, the consumed count and FIFO level that the
  core watches for stream progress, and the binary consumed count behind
  its synchroniser) load only when the source changes.

Resets
======

There are three resets, ``core_rst_n``, ``nand_rst_n`` and ``apb_rst_n``.
Each is asserted asynchronously and released through a two-stage
synchroniser in its own domain. In test mode the resets come straight from
their pins.

Every flop resets synchronously, except the AXI valid and ready outputs
(``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``, ``axi_rready`` and
``axi_bready``). These clear asynchronously as soon as ``core_rst_n``
asserts, because the gated core clock may be stopped then, and a
synchronous clear would leave a channel open to the fabric until the gate
gives an edge.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - Its own domain
     - The other domains
   * - ``nand_rst_n``
     - Decoder, plane timers (idle, RDY=1 after reset), command log cleared,
       NAND bank to its reset values
     - Core crossing ends reset. Every window aborts, in-flight read beats
       are dropped when they return, and a write burst under way finishes
       its beats with WSTRB=0. R/B# stays low after the release until the
       NAND crossing ends have left reset too.
   * - ``core_rst_n``
     - Core domain and the AXI interface, whose fabric port is reset with it
     - NAND crossing ends reset. A plane waiting for a core event finishes
       with FAIL (program) or an underrun (read). While the core is in
       reset, new reads and programs fail the same way and send no
       request.
   * - ``apb_rst_n``
     - APB slave and the APB ends of the register handshakes
     - Bank ends of the handshakes reset. The banks keep their values.

Crossing ends
-------------

Each end of a crossing (FIFO, Gray count, register handshake) has a reset
of its own, made in its own domain by ``nfe_crossing_reset`` from the AND of
the two domains' raw resets. It is asserted and released synchronously to
the local clock. Were it asserted asynchronously, flops of the other domain
that are not in reset could sample an empty flag or a request payload
changing inside their setup window. The write end's chain is longer than
the read end's, so the read end of each FIFO enters reset first and never
sees a pointer move backwards. The consumed count's writer is cleared by
the NAND reset itself, so its reader can see the count jump for a core
cycle or two, and the core crossing reset that follows aborts every window
and clears the count. While one side of a crossing is in reset, the other
side refuses new work.

A register handshake is idle when its request and acknowledge toggles are
equal, and both reset to 0. The bank end enters reset first, but it leaves
reset only after the raw reset has ended, and by then the APB end's request
toggle has long been cleared, because the minimum reset length below
(32 ``apb_clk`` cycles) is far longer than the APB end's chain of about 4.
A reset therefore never looks like a request to the bank end. The bank end
also holds a request while its bank is still in reset.

Minimum length
--------------

Every reset reaches the APB domain through a register handshake, and its
minimum length is counted in the slowest clock. The longest chain that a
reset must clear is about 10 ``apb_clk`` cycles (estimate). It is made of
the synchroniser and the longer write-end chain of a crossing-end reset
(about 4 cycles), the far end of a register handshake (about 4), and the
gated branches, which reset synchronously once their gates have opened
(under 2). We set the minimum at 32 ``apb_clk`` cycles, 1.28 us, for each
of the three resets. That is about three times the chain and about 100
cycles of either fast clock, well past the hold-open counter and the
pipelines. The reset_random run asserts the resets at this length.

Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks timed
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``nand_clk``, ``apb_clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` at every flop, ``core_clk`` and ``nand_clk`` inside the
       controllers
   * - ``capture``
     - 1
     - 0
     - ``core_clk`` and ``nand_clk`` through the controllers, ``scan_clk``
       for the APB domain

Scan uses eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, stitched by
the flow after global placement. Each domain starts with one chain, and each
further chain goes to the domain whose chains are then longest, which keeps
the longest chain as short as it can be. With 9,222 core flops, 5,074 NAND
flops and 114 APB flops this gives four core chains of 2,305 flops, three
NAND chains of 1,692 and one APB chain of 114, so a full shift takes 2,305
``scan_clk`` cycles. Within a domain the flops are taken in the order of a
Hilbert curve over the die and cut into equal slices, so each chain covers
one compact region and neighbours on a chain are neighbours on the die. No
chain mixes domains or ends on a synchroniser's first stage. The SRAMs are
not on the chains, and their I/O registers are.

The ten flops of each clock controller run on the functional clock in
shift too, so they stay off the chains with their test inputs held low. The
clock gates that synthesis puts on load enables, and the design's own
gates of the data-out stream, the data-in pack, the command decoder, the
FIFO ends, the command log and the load registers, take ``scan_en`` on their test enable, so every
gated flop shifts. The controllers' own gates keep
their test enable low, because a gate held open through shift would let a
functional edge through at the start of a capture (the netlist pulse check
counted three pulses per capture until this was so).

The flow times the functional mode with ``scan_en`` left free. The shift path
from each flop to its chain neighbour then runs under the same clock tree as
the functional paths, and hold repair covers it.

Floorplan
=========

Outline
-------

The outline is a 1.5:1 landscape rectangle, sized from the first synthesis
at a starting utilization of 45% that counts the SRAMs. It was fixed at RTL
freeze and is now given to the flow in microns (``DIE_AREA`` and
``CORE_AREA``), so later RTL and flow changes move the utilization and leave
the outline where it is. The die is 3153.115 x 2108.85 um (6,649,450 um2,
within the 6,650,000 um2 goal) and the core 3132.6 x 2086.2 um inside a
10 um margin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan estimate
     - First synthesis
   * - Eight SRAMs of 683.1 x 416.5 um
     - 2.28 mm2
     - 2.276 mm2
   * - Cells
     - 0.40 mm2 (35,500 at about 11 um2)
     - 0.695 mm2 (100,897 cells)
   * - Core at 45% utilization
     - 5.95 mm2
     - 6.589 mm2 (45.09%)
   * - Core outline
     - about 3.0 x 2.0 mm
     - 3145.9 x 2094.4 um
   * - Die outline
     -
     - 3166.2 x 2117.6 um

The cells came out smaller on average than estimated (about 6.9 um2), so
almost three times the cell count grew the core by only 11%.

Placement
---------

The SRAMs stand in two rows along the south and north core edges, and all
logic sits in one band between them. An SRAM blocks met1 to met3 and most
of met4, so a net between two logic regions on opposite sides of an SRAM
must go around it. With the band, no such net exists: every unit reaches
every other one over all five layers.

* Each row holds four SRAMs, the two planes of a die in one column (even
  plane south). Columns start 60 um from the west core edge and keep 60 um
  between them, except the middle gap of about 158 um.
* The south row is R0 and the north row MX, so each read port (port 1, on
  the macro's top edge) faces the band. The read data is registered at once
  beside the macro, so the half-cycle read path stays short.
* The write port (port 0) faces the core edge. Its nets run through the
  gaps and along an outer strip of about 55 um between each row and its core
  edge. Soft blockages cover the gaps and strips, so the placer leaves them
  to the wires.
* The NAND side packs around the PHY pins at mid height of the west edge,
  and the host engine, injector and AXI registers around the AXI pins at
  mid height of the east edge. Each window's logic lies along its SRAM's
  read edge.
* The APB pins enter through the middle gap of the south row, and the
  reset, test and scan pins through the gap east of it. Each clock pin
  takes the free spot in a gap nearest the middle of its flops' x range,
  and its controller sits in the band straight above the pin.

The sizes at eight planes follow from the macro. Four SRAMs and five gaps
take 4 x 683.1 + 4 x 60 + 158 = 3,131 um, the core width. Each row takes
416.5 um of height and its strip about 55 um, so the band is
2,086 - 2 x 471.5 = 1,143 um high and 3.58 mm2 in area. The cells take
0.69 mm2 after synthesis, so the band starts at about 19% density and leaves
room for the tree, repair and the placer's spreading. At six planes the
rows hold three SRAMs each, and at ten they would need 3.7 mm of width,
more than the core has, so ten planes would need a third row or a wider
outline.

Each SRAM's top edge is placed 0.8 um above a multiple of 6.9 um, on which
SRAM rows have routed. Macro and pin placement are Tcl scripts that find the
SRAMs and ports by query.

The first full pass used the plan's array of three columns in the middle of
the die. Each SRAM obstructs met1 and met2 completely and met3 and met4 over
97% of its area, so only met5 crossed the array, and only east to west.
Global routing left 91,285 units of overflow, mostly over the SRAMs
(``runs/first_full_pass.rst``), and channels of 200 um removed only a fifth
of it. That result moved the SRAMs to the edges.

Power grid
----------

The grid uses met4 straps and met5 straps (``vccd1``, ``vssd1``). The met5
straps run east to west, cross the SRAMs and join their met4 rings. The
block is fed at the met5 strap ends on the west and east edges, where the
chip grid joins it, and those points are the sources for the static drop.
Signals route on met1 to met5.

The static drop must stay within 3% per rail, 54 mV at 1.8 V, with each
SRAM taken as 5 mW (2.8 mA). A strap fed at both ends and loaded evenly
drops ``I R / 8`` at its middle. A met5 strap of 3.2 um across the 3.15 mm
core has ``R = 0.0285 x 3146 / 3.2 = 28 ohm``. For example, if the logic
draws as much as the eight SRAMs, 44 mA in all, and 20 straps per rail share
it, each carries 2.2 mA and drops about 8 mV at the middle. The met4 straps
and vias then have most of the budget. The grid figure is an estimate
because the SRAM current is.

Memories
========

Each window owns one ``sky130_sram_2kbyte_1rw1r_32x512_8``
(683.1 x 416.5 um) behind the wrapper ``nfe_sram_512x32``. Port 0 is used
only for writes, from the fill and from data-in. Port 1 serves data-out and
the program drain. Both ports run on the gated ``core_clk``, and the chip
selects are released when the window is idle.

Read data comes only after the falling edge and is registered at once, so
the macro's read has half a cycle, on a typical-only model. The macro has
no slow or fast view, and timing derates it by 10%. Each figure that rests
on its model (SRAM read timing, the power grid and idle power) is an
estimate.

Verification
============

The reference model (``model/nfe_model.py``) is written from this
specification, apart from the RTL. The top-level testbench is written from
the specification by someone other than the RTL's author and checks at the
ports only, with one exception. Built with ``NFE_TB_GATE_CHECKS``, it also
watches the two root clock gates and holds them to the rules of the idle
enable (open in and 16 cycles after each reset, a chip enable opens the
``nand_clk`` gate within 3 edges of the pins, exactly 16 cycles of
hold-open, every AXI transfer on a passed edge, both gates closed within 48
edges of an idle reset). These checks run in ``make gate-checks`` and as a
second bench of the sign-off configuration, which counts for coverage and
mutants.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - workload
     - Sustained two-plane cache read, data and errors, words per kcycle
   * - status
     - ``70h`` and ``78h`` latency during cache operations and plane
       switches, ``00h`` on one chip enable with reads and polls of
       another before its first read
   * - program
     - Programs, multi-plane and cache programs, ``85h``, DRAM image, W
       held for 10 us with 12 us of release
   * - column
     - Column changes held and refetched, refetch at the 400 ns bound,
       underrun and recovery, back-to-back restarts, ``31h`` on two dies
       in consecutive cycles (one bench entry with idle and the injector,
       ``+test=idle,injector,column``)
   * - injector
     - Error positions per die, repeatability, subset across offsets, vectors
   * - axi
     - Error responses, interleaved IDs, restarts with bursts in flight, AXI
       protocol
   * - idle
     - Channel idle with APB polls, activity for idle power (one bench
       entry with the injector and column, ``+test=idle,injector,column``,
       idle first so that its figures keep their times)
   * - resets
     - Each reset alone in mid-traffic, access in the first cycle after
   * - reset_random
     - Resets at minimum length, alone and together, in every cycle of a
       crossing
   * - gating
     - Idle gate closing, data-in after ``tADL``, erase confirm with CE high,
       erases on every plane cut by a NAND reset, chip-enable pulses with no
       bus cycle from closed gates, commands on two dies in consecutive
       cycles from a closed gate, the underrun log row after a move
   * - misc
     - ID, features, ``FFh``, erase and log, registers, PSLVERR
   * - starvation
     - Die 0 read out while three other dies fill (one bench entry with
       status and program_short, ``+test=status,starvation,program_short``,
       since sign-off takes at most twelve)
   * - staging
     - Rows unchanged after a program cut by ``FFh``, a new ``80h`` or
       each reset alone, cache programs whose ready waits for the copy,
       ``FFh`` during a copy on each plane, two planes by ``11h``, nine and
       eight segments and five on every other plane, the copy past the
       injector, a second ``31h`` or ``3Fh`` one to three cycles after a
       ``31h``
   * - program_cuts
     - The cases of design review L1 to L7, each from a reset of every
       domain: a cache program whose restart tag has come round, nine
       segments and an unconfirmed program followed by a read, a cut
       after an odd word count, a cut between a cache program and its
       copy, two and three segments under a 10 us ``WREADY`` hold, a B
       error on the next program's staging writes during a copy, and
       seven empty ``85h`` segments at the stated gap
   * - window_hits
     - Reads of a held column after an erase of its block and after a
       write of each address, geometry and injector register, restarts by
       ``05h``, ``06h``, ``30h`` and ``31h`` behind the consumed position
       while a burst waits for ``ARREADY``, reads in the cycle that R/B#
       rises after a hit, ``30h``, ``31h`` and ``3Fh`` of the next page
       after a read at the page end, and ``05h`` or ``06h`` to a column
       that the window does not hold right after ``31h``, ``3Fh`` or
       two-plane page reads of new pages on other dies, with the refetch
       inside the 400 ns bound, and ``05h`` or ``06h`` to a column that
       the window does not hold on a page that ``31h`` or ``3Fh`` has
       reached through the fill of the row before, on a single plane and
       on the plane of a two-plane group that the stream has left, at 400
       and 300 ns of read latency with no other traffic, and ``05h`` or
       ``06h`` to a column that the window does not hold right behind
       ``31h``, ``3Fh``, two-plane page reads or a program's ``10h`` on
       other dies, at 338 and 400 ns, with no burst of another plane
       ahead of the refetch after the first 150 ns
   * - program_din
     - Programs at the bus rate with short segments, after another die's
       two-plane move, with seven empty ``85h`` at the stated gap, after
       a program cut under a ``WREADY`` hold, right after two-plane reads
       of new pages on the three other dies and right after ``31h`` on
       the three other dies in consecutive cycles, right after a page read
       of a plane whose program a ninth ``85h`` or another die's confirmed
       program has cut during a ``WREADY`` hold, and reads and ``05h`` at
       columns past ``PAGE_BYTES`` (one bench entry with program_cuts,
       ``+test=program_cuts,program_din``)
   * - ready_log
     - RDY at a cache program's completion with a program sent then, read
       errors after RDY and in refetches after ``05h`` and ``06h``, ``05h``
       to a busy die while another die streams, acknowledgements of cut
       erases around the next ``D0h`` and one between ``D1h`` and ``D0h``,
       an erase that finds the log full (one bench entry with misc,
       ``+test=misc,ready_log``)
   * - program_wait
     - Programs whose segment waits for its window under a 10 us
       ``WREADY`` hold, with a confirm and another die's ``80h`` right
       behind, and a third segment with another die's program behind it
       (one bench entry with axi, ``+test=axi,program_wait``)
   * - program_short
     - Programs of eight segments of 1 to 60 words at the bus rate with AXI
       always ready, none of which may fail, at 8 planes in the sign-off
       bench and at 10 planes in ``make bench-planes``
   * - program_overlap
     - The same programs sent to the dies in turn, each as soon as its die
       is ready. It fails at 10 planes (README), so it runs in neither the
       sign-off bench nor CI

The cache protocol and the window pipeline are model-checked in Murphi by
``make model`` at the smallest size at which requests collide. Both pass.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Model
     - Size
     - States
     - Time
   * - ``cache_protocol``
     - One die of two planes, 4 pages of 2 words, a ring of 1 word, 4
       tags, FIFOs of depth 2
     - 1,409,561
     - 27 s
   * - ``window_pipeline``
     - One window, a ring of 4 slots, 8 positions, 4 epochs, a data-out
       FIFO and request FIFO of depth 2, 2 beats in flight
     - 59,829
     - 10 s

The cache protocol model checks that each window of the group serves the
output page that the datasheet gives and that the die becomes ready again.
The window pipeline model runs both clocks one edge at a time and checks
that every delivered word is the right one, that no stale fill beat is
written and that the fill stays within one ring of the consumed position.
Variants of the models with a rule removed gave the counterexamples in
``tests/cases/murphi_counterexamples.txt``, each reduced to bus commands
and an expected result for the testbench. Two
of them changed the design. The 3-bit epoch wrap widened the epoch to 4
bits, and the count that lags the request's base is why the core's compare
is signed.

The models assume or leave out the following.

* A restart never takes an epoch or tag that still has words or requests
  in flight. Both models take this as a rule of the environment, because
  the design gets it only from timing (see Epoch width).
* The host issues only legal sequences, and the cache protocol model
  allows at most two ``31h`` per sequence and reads a word only when one is
  there, so it has no underrun.
* The window pipeline model moves 32-bit words only, without the 16-bit
  halves, and allows one underrun word and a count lag of at most 2 at a
  time.
* Programs, erases, resets, AXI errors, the injector and the fill cap are
  not modelled. The bench covers them.

The first bench runs found three faults in the RTL, which the models
could not show or did not reach: the unqualified gated strobes, the AXI
outputs in reset and a consumed count that ran ahead of the bus. The design
review table lists them as D2 to D4 with their runs.

The project's own scripts cover the scan shift through every chain, a
four-state Icarus run with no unknown control output after reset, the clock
controllers' pulses in RTL and netlist simulation, skew and insertion port
to flop, idle power against full load, and the starting utilization.
