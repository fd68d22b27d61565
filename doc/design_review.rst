===========================
sapote-nfe design review
===========================

The plan was reviewed twice against the requirements by reviewers who had
no part in it. Each finding below comes with the case that fails, and the
plan was fixed before the RTL. Findings R1 to R16 are from the first
review and S1 to S6 from the second. D1 to D7 are the design's own
findings, made by the Murphi models and the bench runs. The
architecture changes that D1 to D6 and S2 to S6 brought had their own
independent review later (G1 to G5 and M1 to M5 below). F1 to F3 are from the review of the
floorplan change after the first full pass, which moved the SRAMs from
three columns in the middle of the die to two rows along its south and
north edges. C1 to C3 are from the review of the idle-power change to the
NAND clocking (the data-out stream behind its own gate and the held plane
strobes), and C4 and C5 were found while fixing them. G1 to G5 and M1 to
M5 are from the review of the architecture changes made since the plan's
review (the controller gate pairs, the hold-open, the erase acknowledgement,
the crossing-end resets, the stream's AR priority and fill cap) and of the
program staging and the die busy rule, which was made before their RTL. L1 to L8 are from the review of the later move of the
segment lists from two per window to one per window and four job slots,
made to fit the cell ceiling. That review was a reading of the RTL, and
its cases were written as the bench run ``program_cuts``. Each case of L1
to L4 and L6 fails on the RTL before its fix (``513c74b``) and passes
after it. L5 and L7 were settled as stated limits, so their cases pass on
both. I1 is the idle power of the fourth full pass, which changed the
clocking of the register banks and of two FIFOs' rows. I2 to I6 are from
the review of the command decoder's own clock gate and of a placement
region for the free branch's sinks, both made for idle power before the
RTL change went in. P1 to P8 are faults found at the block's ports on the
RTL of ``315b408`` with inputs that the interface allows, P9 to P11 on
the RTL of ``375cfef``, P12 and P13 on the RTL of ``b3af346``, P14 on
the RTL of ``40170a3``, P15 on the RTL of ``8f89ef3``, and P16 and P17 on
the RTL of ``d672dde``. Their cases are the
bench runs ``ready_log``, ``window_hits``, ``program_din``, ``status``,
``program_wait`` and ``program_short`` (at 10 planes), and each fails on that RTL
and passes after the repair, except where the row says otherwise. A serious finding stays open until the run that covers it
passes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A single-plane cache program of 16 KiB pages overran the ring on its
       third page, because data-in and drain shared port 0.
     - serious
     - Port 0 only writes (fill, data-in) and port 1 only reads (data-out,
       drain), each about 52% busy. The drain must sustain at least
       68.5 M words/s, so that the ring takes ``WREADY`` held 10 us at a
       time with 12 us of release between holds.
     - program (W held 10 us, released 12 us)
   * - R2
     - The first ``31h`` after ``30h`` skipped page N, so every cache read
       ran one page ahead.
     - serious
     - Data and cache register per plane. Each move restarts the window on
       the cache register's page at column 0.
     - workload, ``make model`` (cache_protocol)
   * - R3
     - After a plane switch and back, words already read into the FIFO had
       been freed, and the bus got wrong words.
     - serious
     - Slots are freed only up to the NAND side's consumed position, and a
       restart rewinds to any held column.
     - column, ``make model`` (window_pipeline)
   * - R4
     - A change to a column outside the window sent about 78 wrong words
       without a mark.
     - serious
     - ``tCCS`` is 80 cycles for held and refetched columns, and a refetch
       is in time at a DRAM latency of up to 400 ns. A missing word goes
       out as DEADh with the underrun flag, interrupt and log entry.
     - column (latency at 400 ns, one cycle over, and 4 us)
   * - R5
     - The idle gate closed during ``tADL``, and data-in was packed a half
       word out of place.
     - serious
     - A low chip enable is a wake source, the data-in pack is on the free
       branch, and FIFO non-empty flags wake the core.
     - gating
   * - R6
     - APB polls opened the root gates, and idle power reached about 38% of
       full load.
     - serious
     - Banks, command log and handshakes are on the free branch behind
       load-enable gates.
     - idle
   * - R7
     - A reset of one domain let the other side read 3 phantom FIFO
       entries.
     - serious
     - Both ends of every crossing are reset from the AND of both resets,
       each released through its own synchroniser.
     - reset_random
   * - R8
     - ``core_rst_n`` in mid-burst left the AXI write channel waiting for the
       rest of the burst.
     - serious
     - ``core_rst_n`` also resets the fabric port, and the bench's AXI model
       resets with it.
     - resets
   * - R9
     - Stale fill beats of an earlier page landed as the first columns of a
       new page.
     - serious
     - A restart marks every beat already issued for its plane as stale,
       including a burst whose ``ARVALID`` is up, and the stale beats are
       dropped.
     - axi, ``make model`` (window_pipeline)
   * - R10
     - Two column changes 4 cycles apart wrapped a 1-bit epoch, and stale
       words were accepted.
     - serious
     - An epoch on every data-out word, now 4 bits wide (D1).
     - column, ``make model`` (window_pipeline)
   * - R11
     - All dies mapped to the same DRAM page, so programming die 1 overwrote
       die 0.
     - serious
     - The die is part of the DRAM address and of the injector key.
     - injector
   * - R12
     - About one burst per 4 KiB of each page crossed a 4 KiB boundary.
     - serious
     - Bursts split at every 4 KiB boundary and at the page end.
     - axi, and the AXI assertions in every run
   * - R13
     - Clock insertion was about 4.1 ns at the slow corner against 3.5 ns.
     - serious
     - One gate and one mux per branch, clock pins below the domain
       centroids, trunks on met4 and met5. The stock tree of the trial
       missed (``core_clk`` 5.25 to 8.09 ns, skew 2.84 ns), so we build the
       trunk ourselves, keep each mux beside its gate and add no delay
       buffers for balancing. The first full pass still missed (``core_clk``
       5.97 ns, skew 2.29 ns at ss), because the core ends of the crossings
       sit in the west strip.
     - clock tree trial, ``make clock-figures`` (open)
   * - R14
     - Two columns of four SRAM rows did not fit the outline, nor five rows
       at ten planes.
     - serious
     - Three SRAM columns with two to four rows, placed by scripts that
       handle every accepted plane count.
     - floorplan at 6, 8 and 10 planes
   * - R15
     - A 12 ns crossing bound let Gray pointer bits pass each other.
     - minor
     - Crossings and asynchronous inputs are bounded at 10 ns.
     - sign-off crossings and sdc
   * - R16
     - XOR of colliding flips broke the subset rule between read-retry
       offsets.
     - minor
     - The eight one-hot masks are ORed.
     - injector
   * - S1
     - ``80h`` and 16 KiB of data followed by ``FFh`` instead of ``10h``
       leaves most of the old page overwritten in DRAM.
     - serious
     - Data-in drains to one of two staging pages per plane past the
       image, and the host engine copies the recorded segments (up to
       eight) to the row after the confirm and the staged words' B
       responses. Each window records one segment list, which moves to
       one of the host engine's job slots (one per die) when the commit leaves the
       window. RDY after ``11h`` or ``15h`` waits for that move. A cut program, a failed one and a ninth segment leave
       the row unchanged.
     - staging (full page cut by ``FFh``, a new ``80h`` before the
       confirm, each reset in data-in, cache programs with a short
       ``tPROG``, ``11h`` and ``10h``, two planes cut by ``FFh``, nine and
       eight segments), program
   * - S2
     - Software clears an erased block late and destroys a page programmed
       after ``tBERS``.
     - serious
     - The plane stays busy until ``tBERS`` has elapsed and software has
       acknowledged the erase.
     - misc, gating
   * - S3
     - The free branch had no scan clock, or saw the free-running clock
       throughout capture.
     - serious
     - Two gate-and-mux pairs per fast domain, one pulse generator driving
       both.
     - clock controller simulation (RTL and netlist)
   * - S4
     - A one-domain reset changed crossing signals inside the other
       domain's setup window.
     - serious
     - Crossing-end resets asserted and released synchronously to their own
       clock, read end first.
     - reset_random
   * - S5
     - ``D0h`` with CE high in the next cycle let the gate close before the
       busy flag rose, and R/B# stayed low.
     - serious
     - The root gate is held open for 16 cycles after the last wake source
       falls.
     - gating
   * - S6
     - Fills for three other dies starved the plane being read out, which
       underran.
     - serious
     - The stream plane has AR priority, and ``FILL_CTRL`` caps the other
       planes' outstanding beats.
     - starvation
   * - D1
     - Eight column changes 4 cycles apart, within 28 cycles, brought a
       3-bit epoch back while words of its first use could still be
       queued, and such a word would be accepted for the new column.
     - serious
     - The epoch is 4 bits, and the NAND side drops a stale head word in
       every cycle.
     - column (eight column changes), ``make model`` (window_pipeline)
   * - D2
     - The NAND side counted a word consumed when it left the FIFO, so the
       window freed slots not yet read. The first ``31h`` missed and RDY
       came back only after ``tR``. A restart whose base was ahead of the
       synchronised count would have freed the whole ring.
     - serious
     - A word counts as consumed when the bus reads its high half or when
       it is dropped late. The core follows the count with a signed
       compare, so a count behind the base frees nothing.
     - status, workload, column, ``make model`` (window_pipeline)
   * - D3
     - No read was served once the idle gate had closed. A gated unit's pop
       reached the free-branch FIFO while the gated clock was stopped, and
       the request left the FIFO unseen.
     - serious
     - Every strobe from a gated unit into the free branch is qualified
       with the gate's registered enable or ``test_mode``.
     - gating, idle, and every run that lets the gate close
   * - D4
     - ``core_rst_n`` asserted while the gated core clock was stopped left
       the AXI valid and ready outputs at their old values until the next
       gated edge.
     - serious
     - These outputs clear asynchronously at the assertion, and every
       other flop resets synchronously.
     - resets, reset_random

   * - D5
     - With the B channel held while a plane ran a cache program and a
       program, both programs' responses arrived before the event scan
       reached the plane, the response count passed the first program's
       mark, and no PROGRAM_DONE came.
     - serious
     - A program is done once the responses still owed are no more than
       those issued after its mark.
     - program (B held across two programs on every plane)
   * - D6
     - ``FFh``, or ``31h`` after a whole page, from a closed ``nand_clk``
       gate after a pause with CE high: the decoder's one-cycle plane strobe
       was gone before the gate passed its first edge, so R/B# never fell
       and the next read of page N gave 64 underrun words.
     - serious
     - Plane command strobes and die timer starts are held until an edge
       at which the gate's registered enable is high.
     - gating (reads, ``FFh`` and ``31h`` from closed gates), ``make
       gate-checks``
   * - D7
     - Found by the bench while catching mutants: a program that fails at
       once (its ``80h`` came while an earlier program's requests still
       waited for the request FIFO) and whose own confirm arrives while the
       earlier program's commit is still queued loses the earlier program.
       The decoder reloaded the commit plane, tag, hold and fail flag on
       every confirm, even one that sends nothing, so the queued commit
       went out with the failed program's plane. Die 0 never showed ready
       and its row was not written.
     - serious
     - Closed. The decoder loads a commit's fields only at a confirm that
       sends a commit, so a confirm that sends nothing leaves a queued
       commit as it was.
     - bench run ``program``, case "D7: the same backlog, with the failed
       program's confirm sent while the commit on plane 0 still waits":
       fails on the RTL before the fix (die 0 row not written, status
       never ready) and passes after it
   * - F1
     - With the SRAMs in two edge rows, the ``core_clk`` controller at its
       flops' centroid (x about 1,910 um) puts 4.1 mm of trunk between the
       pin and the farthest sink, about 5.0 ns of insertion at 350 um
       repeater spacing against 3.5 ns.
     - serious
     - The controller sits in the band straight above its pin, on a
       shortest path to every flop, the trunks repeat every 900 um, and
       the early taps are padded to the latest one.
     - ``make clock-figures`` on the routed layout
   * - F2
     - ``nand_clk`` entering through the south row's middle gap puts 928 um
       more wire ahead of its controller than the west end gap.
     - serious
     - Each clock pin takes the free spot in a south gap nearest its
       domain's centroid, which for ``nand_clk`` is the west end gap.
     - ``make floorplan-check`` (clock pins)
   * - F3
     - Ten planes do not fit in two rows: a row of five SRAMs needs at
       least 3,655 um against a core of at most 3,435 um.
     - serious
     - The block is built at eight planes. Ten planes would need a short
       third row at the east end of the band, which the macro script does
       not build. It stops with an error instead of overlapping macros.
     - macro placement at ten planes (stops)

   * - C1
     - From a closed ``nand_clk`` gate, ``31h`` on CE0 and then ``31h`` or
       ``3Fh`` on CE1 one cycle later: die 0's held move was taken after
       die 1's command had reloaded the move's tag and last-page flag, so
       die 0 waited for a fill that never came and stayed busy until
       ``FFh``.
     - serious
     - The move's tag and last-page flag are kept per die, and the
       remaining operation registers load only at multi-cycle confirms.
     - gating (``31h`` then ``31h`` or ``3Fh`` on two dies from a closed
       gate)
   * - C2
     - After a move from a closed gate, the stream took its row one edge
       before the plane timer moved its output page, so an ``UNDERRUN``
       log entry named the previous page.
     - minor
     - The plane timer gives the moved page, and the stream takes its row
       from it while the move is armed.
     - gating (the underrun log row after a move from a closed gate)
   * - C3
     - With the gate open, ``31h`` on the die that holds the stream plane
       and ``31h`` on another die one cycle later: the second command
       reloaded the move tag before the stream restarted, so the stream
       took the wrong epoch and answered the underrun pattern. This fault
       predates the held strobes.
     - serious
     - The move tag loads only for a move that includes the stream plane.
     - column (``31h`` on the stream die, then on die 0 a cycle later)
   * - C4
     - Found while fixing C1: ``30h`` from a closed gate with CE high
       before it sent the read request one cycle before the plane timer
       took the read, so the request carried the plane's old page and the
       bus returned the wrong data.
     - serious
     - A read request waits while a read or move strobe of its plane is
       held.
     - gating (``30h`` from a closed gate, then ``31h`` on die 1)
   * - C5
     - Found while fixing C1: ``FFh`` on another CE one cycle after a
       ``32h`` from a closed gate overwrote the shared short busy time with
       tRST before die 0's timer started.
     - serious
     - ``FFh`` starts each die's tRST with a strobe of its own and no
       longer loads the shared time.
     - gating (``32h``, then ``FFh`` on die 1)

   * - G1
     - A cache program's copy of page N filled the plane's ring while page
       N+1 streamed into the same ring with ``WREADY`` held 10 us, and
       data-in overran. Copy and data-in words 512 positions apart would
       also need one slot.
     - serious
     - The copy bypasses the ring. One copy engine reads the staging page
       into a buffer of two 8-beat bursts in the host engine and writes the
       row from there, and data-in drains keep priority on W.
     - staging (cache programs), program (R1 with the copy running)
   * - G2
     - An erase cut by ``FFh`` and acknowledged afterwards: the late
       acknowledgement completed the plane's next erase before software had
       cleared that block.
     - serious
     - A cut erase drops its pending state and latched acknowledgement and
       logs a second ``ERASE`` entry with Fail set. The acknowledgement
       carries no identity, so a plane takes one only after software has
       popped every ``ERASE`` entry of the plane, and an erase whose entry
       a full log drops fails after ``tBERS``.
     - misc, case G2: erases cut during ``tBERS`` after an early
       acknowledgement, after ``tBERS`` and with none each log the second
       entry, and the next erase waits for its own acknowledgement. A
       stray acknowledgement of the cut erase is ignored with no erase
       pending, and one written after the next erase's entry has been
       popped counts for that erase. ready_log: acknowledgements of a cut
       erase around the next ``D0h`` and between ``D1h`` and ``D0h``, an
       erase that finds the log full.
   * - G3
     - A two-plane cache read streams plane 0 while plane 1 fills. One
       16-beat burst of plane 1 already on R ahead of a refetch adds about
       17 cycles to the refetch's 68, past ``tCCS``, so the first words go
       out as DEADh with the underrun flag.
     - serious
     - No RTL change. The specification and the interface document now
       count each read beat of another plane outstanding at the ``E0h``
       against the 400 ns bound, and state that a late refetch is marked,
       never wrong. The stream plane's AR priority keeps new bursts behind
       the refetch once the restart reaches the AR arbiter, about 14 core
       cycles after the ``E0h``. The column run's case showed each beat of
       another plane costing about 25 ns, not the 12.5 ns first written,
       and both documents now say so.
     - column, case G3: four refetches at 400 ns with 34 to 59 beats of
       plane 1 outstanding at the ``E0h`` were all late, and every word was
       right or DEADh with the flag and a log entry. In three of them a
       16-beat burst of plane 1 requested after the ``E0h`` still went out
       ahead of the refetch. Eight refetches at 200 ns with up to 16 such
       beats were in time.
   * - G4
     - A page read sent during ``core_rst_n`` alone left a busy mark that
       waited for a core busy flag, which never came, so die 0 stayed busy.
     - serious
     - The mark ends two edges after the gated branch takes a strobe of
       the die, which every accepted command produces. ``FFh`` marks its
       dies afresh and a crossing reset clears all marks.
     - staging (second ``31h`` or ``3Fh`` one to three cycles after a
       ``31h``), and resets, case G4: a page read confirmed early, midway
       and late in ``core_rst_n`` alone sends no request and reads as
       DEADh, its die is ready 307 cycles after the confirm (``T_R`` 300,
       limit ``T_R`` + 1,000), and the next read is served.
   * - G5
     - A trailing half word or an ``85h`` at a column of 2 mod 4 would make
       the copy write a stale half word from the staging page.
     - minor
     - No change. Program columns are multiples of 4, and the pack pads a
       trailing half word with FFFFh, which is staged and copied as the
       interface document states.
     - program (odd word counts)
   * - M1 to M4
     - The specification left open whether the functional enables of the
       controller gates apply in test mode (M1), which test enable the
       design's own gates take (M2), whether a reset of one end of a
       register handshake can look like a request (M3), and what
       ``FILL_CTRL`` below 16 does and whether stale beats count (M4).
     - minor
     - Written down. Both controller gates take only the pulse with
       ``test_mode`` at 1, every own gate takes ``scan_en``, the minimum
       reset length keeps the handshake's toggles equal through a reset,
       stale beats count, and a cap from 1 to 15 must not be written. No
       RTL changed.
     - occ-sim and occ-netlist (M1), scan shift (M2), resets and
       reset_random (M3); M4 none
   * - M5
     - ``FFh`` during the copy readied the die while copy writes could
       still reach the row.
     - minor
     - The plane stays busy after ``FFh`` until the core reports that the
       copy has stopped and every write of the plane has its B response.
     - staging (``FFh`` in a cache program's second page while the first
       is copied, on each plane of a die)

   * - L1
     - A cache program's done and list-taken events are matched by the 4-bit
       restart tag, which can come round again while the copy of the plane's
       previous program still runs (15 column changes on another die are
       enough). The next program of the plane then takes the earlier one's
       events, and its RDY and ARDY can return before its own copy.
     - serious
     - Closed. ``EVT_PROGRAM_DONE`` and ``EVT_LIST_TAKEN`` carry the
       program's staging page as its identity, which the plane matches.
       With the fix of L4, consecutive committed programs of a plane take
       opposite pages. The windows and the host engine no longer carry a tag
       per segment.
     - program_cuts, case L1: on the RTL before the fix, ARDY came with a
       write of the second program's copy still unanswered. Passes after.
   * - L2
     - A program that ends with neither a commit nor an abort (a ninth
       segment, or an ``80h`` with no confirm followed by a program on
       another plane) leaves an open segment in its window, and the next
       read of that plane waits at the dispatcher for ever, with every later
       request of every plane behind it.
     - serious
     - Closed. A read whose window is still receiving closes the open
       segment at the dispatcher without a commit, waits for it to drain and
       then restarts the window.
     - program_cuts, cases L2a (nine segments) and L2b (no confirm, then a
       program on plane 2): before the fix the read returned 2,048 underrun
       words and a later ``FFh`` never completed. Both pass after.
   * - L3
     - A program cut by a new ``80h`` after an odd number of data-in cycles
       leaves its half word in the pack, which pairs it with the next
       program's first word, so that program is staged a half word off.
     - serious
     - Closed. An ``80h`` that finds a program active discards the pack, as
       a cancel does.
     - program_cuts, cases L3a and L3b (new ``80h`` at once and 100 cycles
       later): before the fix 100 of 1,024 words of the new row were wrong.
       Both pass after.
   * - L4
     - A program cut by a new ``80h`` still flips the plane's staging page,
       so the program after it drains into the page that the copy of the
       program before it is still reading.
     - serious
     - Closed. An ``80h`` takes the page other than that of the plane's last
       committed program, and only a sent commit moves the choice, so a cut
       program leaves its page to the next one.
     - program_cuts, case L4: before the fix all 1,024 words of the first
       program's row held the third program's data. Passes after.
   * - L5
     - A third segment of one program waits at the dispatcher until the
       first has drained, so a WREADY hold of 10 us at the full bus rate
       overruns the data-in FIFO and fails the program.
     - serious
     - Settled as a stated limit, no RTL change. The window keeps two
       segments, the third segment's ``REQ_PROGRAM`` waited 412 ns at the
       dispatcher with the tail in use, and its data-in filled the 16-word
       data-in FIFO and the pack, whose collision failed the program. The
       ring was far from full, which is why ``CORE_FLAGS`` stayed clear. A
       queue of closed segments would cost about 1,700 flops in the windows
       before muxes and a staging address per segment in the host engine,
       against the 2,400 cells left below the ceiling. The interface
       document now promises the 10 us hold only while at most two segments
       of a program hold words not yet written out. A program of another
       die behind such a segment overran the data-in FIFO as well (P15).
     - program_cuts, cases L5a (two segments complete under the hold) and
       L5b (three segments fail with FAIL, ``CORE_FLAGS`` clear, row
       unchanged). Both also pass on the RTL before, since the behaviour
       did not change.
   * - L6
     - While a cache program's copy runs, every B response of the plane is
       charged to it, so an error on the next program's staging writes
       fails the wrong program.
     - minor
     - Closed. The host engine counts the copy's bursts apart, and a copy AW
       waits while its plane owes a drain response, so the plane's
       outstanding writes are copy bursts followed by drain bursts and the
       first responses are the copy's. A copied program is done when its
       own copy bursts are answered.
     - program_cuts, case L6: before the fix the first program failed and
       the second completed without FAIL from its failed staging write.
       Passes after.
   * - L7
     - Two ``85h`` (or ``80h`` and ``85h``) with no data-in between find the
       program channel busy for about 6 cycles and fail the program.
     - minor
     - Settled as a stated gap. With no data-in between, the interface
       document asks for 24 cycles from the last address cycle of an
       ``80h`` or ``85h`` to the next ``85h``. Seven empty segments in a row
       failed at 18 cycles and completed at 21, because the core must take
       each empty segment before the next request can leave the channel.
     - program_cuts, case L7: seven empty ``85h`` at 24 cycles, then data
       and ``10h``. Passes before and after.
   * - L8
     - The argument that the copy cannot deadlock counts one program per
       die against four job slots, which holds for four dies only. At
       ``NUM_PLANES`` = 10 five dies can each hold a plane by ``11h``.
     - minor
     - Closed. The host engine has ``NUM_PLANES / 2`` job slots, four at
       the eight planes that the block is built with.
     - none in the bench, which runs at eight planes. The RTL passes a
       Verilator lint at 6, 8 and 10 planes.
   * - I1
     - In the idle run (APB polls of both banks, channel idle) the fourth
       full pass drew 17.6% of full load against the limit of 14%. Two
       thirds of the idle power was the free trunk, which reached 373
       load-enable gates and about 490 flops. 224 of these sinks were
       register bank and command log registers that change only on a write
       or a bank event, and 36 were FIFO rows that only the gated core
       writes.
     - serious
     - Each register bank sits behind a bank gate that opens only for an
       edge at which one of its registers can change. The rows of the
       event and data-out FIFOs take the gated core clock, and the binary
       consumed count loads only on a change. The free trunk's share is an
       estimate until the next full layout, and the decoder's every-edge
       registers remain.
     - idle (bank reads with both bank gates shut), misc, program, axi and
       gating (log pops, flags and ``ERASE_ACK`` through the bank gates),
       ``make idle-power`` on the next full layout
   * - I2
     - With the decoder's registers behind one gate, the gates that
       synthesis puts on the decoder's own load enables sit below it. The
       tree stage gives leaf buffers only to the gate's direct flops and to
       nested gates with more than 10 flops, so ``operation_tag`` (5 flops
       a die, behind a nested gate) and the direct flops such as
       ``show_status`` and ``die_rdy`` end one cell shallower than
       ``req_data`` behind its gate and ``clkbuf_4``, about 0.3 ns of skew
       and hold at ss inside the decoder.
     - serious
     - Synthesis leaves the decoder's load enables ungated (the clock gate
       pass skips the decoder module), so its 906 flops hang on its own
       gate at one depth. The gate is shut while the bus is idle, so this
       costs no idle power.
     - synthesis (one kit gate in the decoder module, 399 synthesis gates
       in all); the tree stage and ``make clock-figures`` of the next full
       pass
   * - I3
     - The region for the free branch's sinks would not shorten the free
       trunk. The tree stage copies each gate to the middle of its loads
       and puts leaf buffers beside their flops, outside the region, and
       the free branch shares its trunk point and level count with the
       gated branch, so the trunk still climbs to the domain's middle and
       comes back to the region. The PHY input registers would move from
       about 0.7 mm to about 1.3 mm from their pins, on the 7.44 ns input
       budget.
     - serious
     - The region is not used. Its trial also stopped in global placement
       with ``GPL-0304`` (the placer counted 682,442 um2 of fixed area in
       each region, against 12,667 and 41,775 um2 of region area). With
       the decoder off the trunk, 209 of its 459 sinks are left.
     - global placement trial of the region on the fifth pass's floorplan
       (``runs/idle_power_fifth.rst``)
   * - I4
     - A mutant that widens the decoder gate's enable changes nothing that
       the bench can see, and terms for rare events (an overrun or
       underrun while the bus is idle, the crossing-reset echo) may survive
       a mutant draw.
     - minor
     - Settled by the equivalence check, which fails when any one term is
       dropped. The extra bench's gate checks fail when the gate opens on a
       quiet bus.
     - gate checks on gating and reset_random; mutants at the release bar
   * - I5
     - Only the idle and workload runs were made on a netlist of the gated
       decoder.
     - minor
     - The gate-level bench of the next full pass runs every bench case on
       the final netlist.
     - gatesim of the next full pass
   * - I6
     - The change note said that the gate passes an edge in exactly the
       cases where the decoder would change. It stays open, for example,
       while the request register is full and waiting.
     - minor
     - The specification now says that the enable covers every load,
       not that it is the least one.
     - none needed

   * - P1
     - RDY fell back to 0 at a program's completion while its ``PROGRAM``
       entry waited for the log, and an ``80h`` in that window was ignored
       with its data and confirm. A pending ``READ_ERROR`` did the same.
     - serious
     - A waiting log entry no longer holds RDY or ARDY. Each entry keeps
       its own fields from the cycle it is posted.
     - ready_log (cache program, 16 trials around the completion)
   * - P2
     - A read after an erase of its block, or after a write of the address,
       geometry or injector registers, was served from the old window, and
       a fill after a smaller ``PAGE_BYTES`` ran past the new page end.
     - serious
     - An erase makes its plane's first read made after it refetch. A core register
       write marks every window stale and drops the kept page bases, and a
       window of another page length misses.
     - window_hits (erase and register cases)
   * - P3
     - A restart behind the consumed position hit, and a burst sized
       earlier and still waiting for ``ARREADY`` overwrote unread slots.
       Fill-ready of a hit could also come before the first word reached
       the bus.
     - serious
     - A hit needs the column between the consumed and the fill position.
       The stream plane's fill-ready waits for its first word in the
       data-out FIFO.
     - window_hits (restarts under an ``ARREADY`` hold, a restart one word
       behind the consumed position, and reads right after RDY seen in a
       status poll of every cycle while another die's fill runs)
   * - P4
     - Program data-in was lost at the bus rate while the segment's request
       waited behind other requests or the head's drain, and a cut program
       stayed its window's head.
     - serious
     - Later segments take their staging address from the kept page base,
       the data-in FIFO holds 32 words, and a first segment drops a cut
       program from its window.
     - program_din (inputs a to d)
   * - P5
     - A fill error after RDY, or in a refetch after ``05h`` or ``06h``, wrote
       no ``READ_ERROR`` entry.
     - serious
     - The window reports the first failed word of each restart as an
       event of its own, which the plane logs.
     - ready_log (read errors)
   * - P6
     - A column at or past ``PAGE_BYTES`` made the fill read outside the
       page.
     - serious
     - The beat count no longer wraps, and such a fill issues no AR. A
       segment starting past the page end takes no words.
     - program_din (p1 to p3; p0, at the page end exactly, passes on both)
   * - P7
     - ``05h`` on a chip enable whose selected die was busy restarted
       another die's stream.
     - serious
     - ``05h`` needs the selected die ready as well as the stream's die.
     - ready_log (05h to a busy die)
   * - P8
     - An acknowledgement written for an erase that ``FFh`` cut completed
       the plane's next erase, and a full log lost an erase's entry.
     - serious
     - An acknowledgement counts only once the erase's entry and every
       older ``ERASE`` entry of the plane have been popped. An erase whose
       entry the log drops completes with FAIL after ``T_BERS``.
     - ready_log (late acknowledgements, erase with a full log)
   * - P9
     - Program data-in was lost when two-plane reads of new pages on three
       other dies came right before the ``80h``, because each fill held
       the dispatcher for its multiply and the words waited behind them.
     - serious
     - The host engine takes every command at once and keeps its multiply
       as the plane's waiting job, with the newest program's jobs first,
       and reads leave the last request FIFO row to the program channel.
     - program_din (r0 to r7, m0 to m3)
   * - P10
     - A read of the next page after a read at or past the page end never
       became ready, because the window's fill position stood at column 0
       of the next row with no fill to bring its words.
     - serious
     - A window whose fill starts at or past the page end holds no word,
       and every restart of its plane misses.
     - window_hits (next page after the page end, ``30h``, ``31h``,
       ``3Fh``, one and two planes)
   * - P11
     - A read of another chip enable right after ``00h`` took the return
       to DATA mode of that ``00h`` and its stream words.
     - serious
     - The return to DATA mode is kept for each chip enable and taken at
       the next read or command of the ``00h``'s own chip enable.
     - status (``00h`` on one chip enable with reads and polls of another)
   * - P12
     - Program data-in of one die was lost when a page read of a plane
       whose program had been cut under a ``WREADY`` hold came right
       before its ``80h``, because the read waited at decide for the cut
       words to drain and the dispatcher took no other request meanwhile.
     - serious
     - A request that has to wait is parked in a slot of its plane, and
       the dispatcher goes on with the requests of other planes. Later
       requests of that plane keep their order.
     - program_din (h0 to h5)
   * - P13
     - A refetch after ``05h`` or ``06h`` came too late for ``tCCS`` when
       ``31h``, ``3Fh`` or page reads of new pages on other dies came right
       before its ``E0h``, because its add waited in the one address unit
       behind each of their multiplies, and their bursts went out between
       the stream's paced bursts.
     - serious
     - Jobs with a kept page base (column changes on the window's row,
       heads of later segments, tails) take an adder of their own beside
       the multiplier and wait only for a multiply of their own plane.
       Other planes request no fill burst while the stream plane has room
       for one or its address is being formed.
     - window_hits (refetch_under_misses 0 to 2)
   * - P14
     - A refetch after ``05h`` came 434 ns after its ``E0h`` and its first
       17 words were DEADh at 400 ns of read latency, when ``31h`` or
       ``3Fh`` had just moved the plane's window to its next row as a hit.
       The page cache dropped the kept page base at that move, so the
       refetch was multiplied in full. ``FFh`` and programs of the plane
       dropped it in the same way.
     - serious
     - The host engine adds one stride to the kept base at a move to the
       next row, as the fill does at the page end, and keeps a program's
       staging base apart. The page cache keeps the base's row apart from
       the window's. Only a register write and a crossing reset drop it.
     - window_hits (refetch_after_move)
   * - P15
     - A program whose third segment waited for its window under a
       ``WREADY`` hold, confirmed and followed at once by a program of
       another die, made that program's 1,177 data-in words overrun the
       data-in FIFO (status E1h, row unchanged). The waiting segment's words
       stood at the head of the data-in FIFO and its program's confirm at
       the head of the request FIFO until the hold ended.
     - serious
     - Closed. Once a later program waits behind such a segment and the
       data-in FIFO holds 16 words, or the segment's own words fill the
       FIFO, its program is failed and its words are dropped, so both heads
       move on. The interface's Writes section states when. Reads of other
       dies behind the waiting request still wait for it (README).
     - program_wait (k0 to k3); the trials c0 to c8 and t0 to t2 pass
       before and after
   * - P16
     - The drop of P15 failed programs that no ``WREADY`` hold kept
       waiting. With AXI always ready, a program of eight short segments
       at the bus rate parked a segment for its window's slot, and its own
       next segment's request and 16 of its words were taken for a later
       program, so it ended with status E1h and its row unchanged (at 10
       planes, where the drain's segment pops take longer).
     - serious
     - The drop for a later program also needs the slave to have held
       ``AWREADY`` or ``WREADY`` against a valid transfer for the last 8
       core cycles, counted in the host engine. The drop for a full
       data-in FIFO stays as it was.
     - program_short (s1, at 10 planes); program_wait k0 to k3 still pass
   * - P17
     - A refetch after ``05h`` to a column that the window no longer held
       came 443 ns after its ``E0h`` and its first 65 words were DEADh at
       338 ns of read latency, when ``3Fh`` on three other dies came right
       before it. Its request waited at the dispatcher behind their six
       requests, about 4 core cycles each, and a fill burst of one of their
       new pages went out 368 ns after the ``E0h``, ahead of it.
     - serious
     - The decoder sends the stream's read slot ahead of aborts and other
       reads, and lets a read that does not move the stream into the
       request FIFO only while it is empty, so at most three such reads
       are ahead of a restart. Other planes request no fill burst while a
       request waits in the core. A burst requested before the restart
       reaches the core, in the first 150 ns after the ``E0h``, can still
       go first, and the interface counts its beats against the bound.
     - window_hits (refetch_behind_requests 0 to 4; 2 passes before and
       after)

The program and column runs pass at the drain rate and refetch latency
given above, so R1 and R4 are closed. R13 stays open until a clock tree
meets 3.5 ns of insertion and 0.6 ns of skew.
