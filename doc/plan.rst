PFR engine plan
===============

The program-failure recovery engine (``pfr_top``) serves the eight flash channels of the SSD
controller. It accumulates XOR parity for up to four open stripes, holds a descriptor for each page
sent to program until the page is safe, reissues or rebuilds pages after a program failure, retires
failed blocks and reports each durable or redirected mapping to the flash translation layer (FTL).
Page data stays in DRAM. The engine is one flat block in ASAP7 at 1.1 GHz, with about 50,000 cells
and 20 SRAM macros, and it is signed off as one level named ``pfr``.

What is seen at the ports and registers is specified in *PFR engine interface*, which is the
authority on behaviour. This document gives the structure behind it, with the floorplan and
clocking.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - unit
     - modules
     - contents
     - macros
   * - write ingress and parity
     - ``pfr_ingress``, ``pfr_parity``, ``pfr_parity_bank`` (four)
     - port registers, beat counter and table reservation per stripe slot, stream registers, one
       read-XOR-write pipeline per bank, read-out to the egress
     - 16 ``fakeram_256x128``, four per bank
   * - descriptor table and status tracker
     - ``pfr_descriptor``, ``pfr_status``
     - 256 descriptors indexed by age, entry state in flops, group table, issue-order list per
       channel, release engine
     - 2 ``fakeram_256x64`` (word A and word B)
   * - recovery walker
     - ``pfr_walker``
     - failure queue of 8 groups, group walk, reissue, rebuild reads, read tags and timeout
     -
   * - retire unit
     - ``pfr_retire``, ``pfr_window``
     - bad-block bitmap, spare lists, relocation table of 16 records, younger-write window of
       ``WINDOW_DEPTH`` entries, map port
     - ``fakeram7_256x32`` (bitmap), ``fakeram7_64x28`` (spare lists)
   * - program egress
     - ``pfr_egress``
     - command queue of 4, read-out FIFO, arbiter, output register
     -
   * - register ring node
     - ``pfr_ring``
     - ring node on ``ring_clk``, ``ID`` and ``RING_STATUS``, request and acknowledge crossing to
       ``clk``
     -
   * - wrappers
     - ``pfr_sram_256x128``, ``pfr_sram_256x64``, ``pfr_sram_256x32``, ``pfr_sram_64x28``,
       ``pfr_clock_gate``, ``pfr_sync``, ``pfr_reset_sync``
     - one macro, clock gate or synchronizer each
     -

Word A of a descriptor holds the LPN and PPA. Word B holds the buffer handle, member, stripe width,
group tag and size, pair distance, lower flag, the block at allocation, the distance to the
stripe's first page and the parity flag, from which rebuild addresses are computed (see
`Descriptor words`_). The core registers from ``0x0100`` up are
decoded in the core domain.

Data flow
---------

Write data enter on the west edge. An accepted beat is captured in the port register, crosses the
west region to the stream register at the west edge of the bank region, and is XORed into the bank
of its stripe slot. The first beat of a page allocates a descriptor and queues the page's program
command, which carries the DRAM buffer handle. The sequencer fetches the data from DRAM. After the
last beat of a stripe's closing page, a descriptor is allocated for the parity page, and the bank is
read out through the egress as a program with 512 data beats. The bank is then free for the next
stripe of its slot.

Program statuses return on the south edge, one byte per channel, in the order in which the command
beats left the egress. Each status is matched to the head of its channel's issue-order list. When
every page of a wordline group has passed, the group is released. The release engine reads the
descriptor words oldest first and hands each data page's map update to the window, which decides
whether it leaves as a normal or a stale update through the map port on the north edge.

A failing status queues its group for the recovery walker. The walker retires the block through the
retire unit, reissues held pages as program commands and rebuilds pages that are no longer held. A
rebuild sends read commands through the egress for the other pages of the stripe. The pages return
from the ECC decoder on the read-back port on the west edge and pass through a second stream
register into a claimed bank, whose contents then leave through the egress as a program with data.

Configuration and status reach the core registers and the retire macros from the register ring,
through the crossing in the ring node.

Parity bank
-----------

A bank holds one page of parity as 256 rows of 512 bits in four macros. Slice ``k`` holds bits
``128k+127:128k`` of a row. Beat ``k`` of a page goes to row ``k/2``, into half 0 (slices 0 and 1,
bits 255:0) for even ``k`` and into half 1 (slices 2 and 3, bits 511:256) for odd ``k``. The two
halves are independent pipelines, each touched only by its beats, and a lone even beat needs no
special handling.

The macros of each half alternate between a read slot and a write slot on a free-running phase bit,
one access per cycle. A beat waits in the bank input register for its half's read slot, for one
cycle at most. At the read slot the macros read the row. At the next edge, the write slot, the
macros write the row with their read data XORed with the beat, which is still in the input
register, or with the beat alone when the page initializes the bank. Beats of one half arrive at
least two cycles apart, so the input register is free again by the time the next beat of its half
arrives. The waits therefore do not accumulate, and a bank absorbs one beat a cycle. An assertion
checks the spacing.

The read data go from the macro output through the XOR straight into the same macro's write data
input, inside the bank channel. This direct path replaces separate 512-bit read and write registers,
which saves their flops and shortens the write-back. It fits one cycle at
SS. Of the 909 ps period, 27 ps of uncertainty, 240 ps of macro clock-to-output (218 ps and 10% for
the typical-only macro model) and 50 ps of macro setup leave 592 ps for the XOR, the initialization
select, the hold delay cell and the wire, before OCV.

Nothing is forwarded from a pending write to a later read. A row half is touched once in a page, and
the next page of the slot reaches it at least 512 cycles after the previous beat was accepted, long
after that beat's write. An RTL assertion checks that a read never meets a pending write to its row
half, and the pipeline model checks the same (see `Verification`_).

A bank claimed for a rebuild takes read-back beats through a separate stream register from the
read-back port registers, into the same pipeline, and the first returned page initializes it.
Ingress and read-back never meet in one bank, because a claimed bank holds its slot's ready low.

For the egress, the bank reads half 0 and then half 1 of each row on consecutive cycles into a
256-bit output register, one beat a cycle. Credits from the egress FIFO pace the read-out, so
``egr_ready`` can stall the transfer without losing a beat.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bank state
     - meaning
   * - free
     - no stripe, available to its slot or to a rebuild claim
   * - open
     - accumulating the pages of its slot's stripe
   * - closed
     - holds a finished parity page that waits for, or is in, its egress transfer
   * - rebuild fill
     - claimed for a rebuild and taking read-back pages
   * - rebuild ready
     - holds a rebuilt page that waits for, or is in, its egress transfer

Write-back schedule
~~~~~~~~~~~~~~~~~~~

Every accepted beat must reach its bank within 8 cycles, because the stripe pipeline upstream
assumes it. Cycle 0 is the clock edge at which the beat is accepted.

.. list-table::
   :header-rows: 1
   :widths: 12 22 24 42

   * - edge
     - stage
     - place
     - action
   * - 0
     - port register
     - west edge
     - beat captured with its stripe, framing and descriptor fields
   * - 1
     - stream register
     - west edge of the bank region
     - beat, bank, row, half, initialization flag and acceptance time
   * - 2
     - bank input register
     - bank channel
     - beat waits for its half's read slot
   * - 3 or 4
     - read slot
     - macros of the half
     - row read, beat held in the input register
   * - 4 or 5
     - write slot
     - macros of the half
     - read data XOR beat written to the row

The write lands at cycle 4 when the beat reaches the bank input register just before a read slot,
and at cycle 5 when it waits one cycle. The worst case is 5 cycles, a margin of 3. Each beat
carries a 4-bit acceptance time, and the bank keeps the largest elapsed count in ``WB_MAX``. An
assertion in the bank fires on a write-back of more than 8 cycles.

Descriptor life
---------------

A descriptor is allocated on the first beat of a data page, and for the parity page on the last beat
of the stripe's closing page. Its table index is the low 8 bits of a 9-bit age. Opening a stripe
reserves entries for all its members and its parity page, and an open stripe can always be finished.
A page is held while its DRAM buffer holds its data. It is released when every page of its wordline
group has passed, stays exposed while it is a lower page whose pairing page has not passed, and is
then freed. The head is the oldest page that is not free. A full table frees an exposed head only
when its pairing page has not been allocated, which means the write path has broken its pairing
rule.

Only the state that a parallel search, the head or the walker's query needs is kept in flops, 15
bits an entry: a 3-bit state, the 6-bit group tag and six flags (rebuilt, stale, disturbed, copy
failed, pairing page passed, pairing page allocated). Everything that is fixed at allocation and read only at release, reissue
or rebuild stays in the descriptor words. Work that the sustained rate needs is done on all entries
at once: a group's completion or failure is broadcast by its tag to every entry, and each entry
compares the tag itself. Each index source (allocation, status, release, pairing page, head,
walker) is decoded once from its index register and shared by the 256 entries. Rare work is done
one entry a cycle: the walker scans the live span for the pages of a failed group, for the oldest
lost page and for the other pages of a stripe, so a group walk takes at least 256 cycles. The
release engine searches for the oldest releasing page one entry a cycle from the head. The head
moves at most every other cycle, because the head entry's state is looked up a cycle ahead, and it
never passes an entry that was the next age when it was looked up, which may be allocated in that
very cycle. The
exact behaviour is in *PFR engine interface*, sections *Page allocation and ages*, *Write ingress*
and *Full table*.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - code
     - entry state
   * - 0
     - free
   * - 1
     - waiting for its status
   * - 2
     - dropping (lost, its rebuild abandoned)
   * - 3
     - passed
   * - 4
     - failed
   * - 5
     - lost, waiting for its rebuild
   * - 6
     - exposed
   * - 7
     - releasing

Descriptor words
~~~~~~~~~~~~~~~~

Word A holds the LPN in bits 31:0 and the PPA in bits 63:32. Word B is written once, at allocation.
The walker writes word A when it moves a page to a spare block, with the LPN that it read from the
word before and the new PPA. Nothing else writes the word of a live entry in between, and the words
are dead after a core reset, so no other word is read, modified and written back and the walker
needs no bypass.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - word B bits
     - field
   * - 15:0
     - DRAM buffer handle
   * - 18:16
     - member
   * - 21:19
     - stripe width
   * - 27:22
     - group tag
   * - 29:28
     - group size, minus one
   * - 37:30
     - pair distance
   * - 38
     - lower page
   * - 48:39
     - block at allocation, the key of the page's relocation record
   * - 54:49
     - distance back from the page's age to its stripe's first page (0 to 63)
   * - 59:55
     - zero
   * - 60
     - parity page
   * - 63:61
     - zero

The page's die and page offset come from the PPA in word A, because a move to a spare block keeps
both (a reissued page and a rebuilt page both go to the page offset of the original in a spare block
of the same die). The distance to the stripe's first page fits 6 bits because the write path
allocates every page of a stripe within 64 consecutive allocations (*PFR engine interface*, section
*Write path obligations*). The block at allocation is kept in word B, because the move changes the block in word A.

The release engine reads both words of the page it releases. From word B it takes the lower flag,
the pairing distance and the parity flag, and it decides the page's next state itself: lost if the
page was disturbed (in its flag, or by a disturbance in the same cycle), exposed if it is a lower
page whose pairing page has not passed (nor left the table in the same cycle), and free otherwise.
A released upper page then marks its lower page's *pairing page passed* flag, and frees the lower
page if it is exposed, only when the lower page's age is not older than the head, because an older
index may already hold a newer page.
The walker takes a page's stripe from word B whenever it needs it: at a reissue, when a lost page
is found, when a disturbed exposed page may belong to the stripe being rebuilt or is freed, when a
walk without a spare block disturbs a lower page of its own group that it has not yet walked, and
in the checks of the 256 ages from a stripe's first page. The first 64 ages hold the stripe's pages, and
the rest reach every page that can pair with one of them, so that a failed group not yet walked is
found by the lower page it has disturbed. Those checks read word B of each age in turn through the
macro port, one a cycle, and an age whose read is refused because an allocation takes the port is
read again, with the ages behind it. The query of an age's state is sent in the cycle in which its
read is granted, so the age that the query gives, counted from the head in that cycle, belongs to
the page whose word is read, and an index allocated again has an age 256 later that cannot match.
An age is in the stripe when its word B distance equals the age less the stripe's first age, worked
out before the read, so that only a 6-bit compare follows the macro output. The port serves
allocation first, then the walker, then the release engine, as before. A check therefore holds the
release engine off for about 256 cycles, which only delays releases. A check that finds another page
of the stripe still waiting sends the walker back to its scan of the table, which uses no macro
port, and the check runs again when the scan reaches the lost page.

The release search keeps one pointer and looks at one entry a cycle, going round the table from its
start, which is the head. The first releasing entry that it meets is released. Whenever an entry
becomes releasing (by a broadcast, by a rebuilt page's pass or by the walker) the search starts
again from its start, and a release that has not yet read its words is dropped, so the entry
taken is the oldest releasing entry. After the window hands an update back, the start moves past
that page until an update completes, so that the pairing page of an exposed head is reached, as in
release 1.1. Each restart can cost up to 256 cycles. A search that has gone once round the table
without a hit waits for the next entry to become releasing.

Table size
~~~~~~~~~~

The table's logic was measured by synthesis of the descriptor module alone with the block's
synthesis settings, once as written for release 1.1 and once for each function removed. The
differences are below (cells and flops of the ASAP7 netlist).

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - function removed (release 1.1 RTL)
     - cells
     - flops
     - change planned
   * - nothing (the module as synthesized)
     - 68,965
     - 7,920
     -
   * - walker query port, with the stripe offsets that only it reads
     - 16,366
     - 1,760
     - offsets leave the flops
   * - six 1-bit arrays
     - 6,778
     - 1,536
     - the lower flag leaves the flops
   * - tag array and its reads
     - 5,169
     - 1,536
     - kept, the broadcast needs it
   * - fourth state bit
     - 3,587
     - 257
     - removed

The three changes below were made together (commit f831189), so the table above gives their
shares. With them the block synthesizes to 125,705 cells and 18,904 flops, where release 1.1 gave
142,264 and 21,859, and the descriptor module falls from 68,070 to 51,186 cells in the hierarchical
synthesis (run record *Descriptor table area recovery*). The planned size of 100,000 cells is not
reached. A change whose saving would need the port behaviour of *PFR engine interface* to change was
not made.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - change
     - content
     - cost
   * - entry storage
     - 3-bit state; the lower flag read from word B at release, with the release state decided
       centrally; index decoders instead of the release, pairing page and head one-hot registers
     - a decoder (about three gate levels) ahead of each entry's write enables
   * - stripe in word B
     - the offsets of 256 entries leave the flops; the walker reads the stripe from word B
     - 64 macro reads (about 0.1 nJ) for each stripe check, and one read at a reissue, a found lost
       page and a disturbed exposed page; the release engine waits during a check
   * - release search
     - the 256-entry picker is replaced by a search one entry a cycle from the head, started again
       from the head whenever a page becomes releasing
     - a release waits up to 256 cycles for the search where it waited two; the order of map
       updates is unchanged (oldest releasing page first)

What the table still holds in flops is what the sustained rate needs: the tag and state that the
broadcast compares and writes in one cycle, the status stage's read of the tag and state in the
cycle after a status is matched, and the issue-order lists of the status tracker (2,048 flops), whose
link is written when a command leaves the egress, long after the word was written. Moving those
into the descriptor words would need a read-modify-write of word B for every command and every
status, up to one a cycle, on the one port of each macro. Statuses cannot be held back
(*PFR engine interface*, section *Program status*), so that port could not always serve them.

Recovery
--------

The walker takes failed groups oldest first once each group has all its statuses, and a group that
still waits for an allocation is moved to the back of the queue. It sets the
block's bit in the bitmap, holding the bitmap word between the read and the write so that a ring
access cannot land in between, and takes a spare block from the die's list. It reissues each held
page of the group to the same page offset in the spare block. Every exposed page that the failure
disturbs, and each page of the group that is no longer held, is lost and is rebuilt. A disturbed
page that is still held fails its group instead.

Each relocated page is recorded by die, block and page offset in the relocation table, because
other pages of a retired block stay where they are. A rebuild waits until the stripe has closed and
every other page of it has passed. It then claims the next bank to become free, reads each other
page of the stripe through its relocation record or at its original address, programs the result to
the spare block and frees the bank. A data page sends a redirected map update when the rebuilt
program passes, and a parity page sends none. A missing spare block, a read-back page with
``rb_error``, a read-back time-out or a second lost page in the stripe abandons the rebuild and sets
an error bit, as does a second page of the stripe without a good copy. A 512-bit map, indexed by the
age of a stripe's first page and cleared when that age is allocated, marks the stripes with a page
that left the table without a good copy. The exact behaviour is in *PFR engine interface*, section *Recovery*.

Younger-write window
--------------------

Each entry holds a valid bit, an LPN and a 9-bit age. Before an update reaches the map port
register, its LPN is compared in one cycle with all valid entries, with ages taken relative to the
head. This is about 12 gate levels at 32 entries and still one cycle at 48. A superseded normal
update becomes stale, which still returns its buffer, and a superseded redirected update is dropped.
An update that passes the compare enters the window in the same cycle. An update that waits on
``map_ready`` is therefore already seen by the next compare. An entry is dropped once the head is
younger than it, because no older page can then send an update. A full window stops all updates
except the head's and cannot deadlock. ``WINDOW_DEPTH`` only sets how many updates can be in flight
before the release path backs up. It is 16, the allowed depth nearest the cell estimate: the first
synthesis at 32 entries gave 141,482 cells, and 16 entries give 138,131. The exact behaviour is in *PFR engine interface*, section *Map
updates and the younger-write window*.

Register ring
-------------

The ring node on ``ring_clk`` answers 8-byte packets addressed to node ``0x50`` and forwards all
others one cycle later. ``ID`` and ``RING_STATUS`` are answered in the ring domain. Every other
register lives in the core domain and is reached by a request toggle and an acknowledge toggle, each
through a two-stage synchronizer, with address and data held stable. Accesses to ``BITMAP`` and
``SPARE`` go through the retire unit and wait while the walker holds the bitmap. The exact behaviour
is in *PFR engine interface*, section *Registers*.

Resets
------

``rst_n`` and ``ring_rst_n`` are each synchronized in their domain by ``pfr_reset_sync`` and used
synchronously, because the kit's scan flops have no asynchronous reset. Each reset is also
synchronized into the other domain and clears that domain's half of the ring handshake, to avoid
losing or replaying an access. A core reset clears all core state and the core registers. A ring
reset clears only the ring node and ``RING_STATUS``, and nothing that the core uses changes. Clock
gates are open while their domain is in reset, and all gated registers are reset. No port accepts a
transfer while the logic behind it is in reset. The exact behaviour is in *PFR engine interface*,
section *Resets*.

Timing
------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV, 27 ps of setup uncertainty
and 8 ps of hold uncertainty. Every data port is registered at the boundary, and the ready wires
carry the same budget as the data of their interface. No ready output can depend combinationally on
an input, because 455 ps in and 455 ps out leave nothing of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - interface
     - budget outside
     - left inside
     - first or last register
   * - write ingress
     - 455 ps
     - 427 ps
     - within 20 um of the pins
   * - read-back
     - 410 ps
     - 472 ps
     - at the west edge
   * - program status
     - 360 ps
     - 522 ps
     - at the south edge
   * - program egress
     - 365 ps
     - 517 ps
     - at the south edge
   * - map updates
     - 410 ps
     - 472 ps
     - at the north edge
   * - register ring
     - 4.0 ns
     - 5.97 ns
     - at the west edge, on ``ring_clk``

The time left inside is the period less the budget and the setup uncertainty. The internal paths
that set the pipeline are these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - path
     - budget and structure
   * - port register to stream register, up to 250 um
     - one cycle, with the stream register at the west edge of the bank region
   * - macro read data through the XOR to the macro write data
     - 592 ps before OCV, inside the bank channel
   * - window compare of one LPN with all entries, decision registered
     - one cycle, about 12 gate levels
   * - bank read-out to the egress registers, up to 250 um
     - registered in the bank and at the egress
   * - crossings between ``clk`` and ``ring_clk``, and the asynchronous resets
     - 909 ps maximum delay

Floorplan
---------

Sizes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 16 18 26

   * - macros
     - count
     - size (um)
     - area (um2)
   * - ``fakeram_256x128`` (parity)
     - 16
     - 16.72 x 84
     - 22,472
   * - ``fakeram_256x64`` (descriptors)
     - 2
     - 16.72 x 42
     - 1,404
   * - ``fakeram7_256x32`` (bitmap)
     - 1
     - 8.36 x 42
     - 351
   * - ``fakeram7_64x28`` (spare lists)
     - 1
     - 14.63 x 6
     - 88
   * - total
     - 20
     -
     - 24,315

The outline is a rectangle twice as wide as tall, so that the block fits along the sequencer row.
It is sized for 53% starting utilization, counted as macros plus synthesized cells over the core.
With macro area :math:`A_m` and synthesized cell area :math:`A_c`, the core height and width are

.. math::

   H = \sqrt{\frac{A_m + A_c}{2 \times 0.53}}, \qquad W = 2H

With the estimate of about 7,000 um2 of cells, this gives 344 x 172 um. The outline is set at the
first synthesis, from its cell area, and is fixed at RTL freeze. The utilization is not changed.
Release 1.1 was frozen at the RTL of commit d1ebd8b, with a core of 398.52 x 199.26 um and a die of
402.84 x 201.42 um. Release 2.0 is frozen at the RTL of commit f831189, the descriptor table's area
recovery. Its synthesis gives 15,597 um2 of cells by their LEF outlines and 24,315 um2 of macros, so
the formula gives a height of 194.04 um, rounded up to 719 rows. The core is 388.26 x 194.13 um,
52.95% utilized, and the die 392.58 x 196.29 um (77,060 um2) with a margin of four rows. The parity
tiers then have about 26 um between them, and the control region is about 190 um wide.

The parity tiers need at least 170 um of core height, two 84 um macros with 2 um between them. From
the formula, that needs :math:`A_c \geq 2 \times 170^2 \times 0.53 - 24{,}315`, about 6,300 um2 of
cells. At the estimate the tiers have about 4 um between them. If the first synthesis gives a core
less than 170 um tall, the parity macros are tried at R90 in a trial floorplan, with their pins
reached from M5, before anything else is changed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - derivation
     - figure
   * - synthesized cell area
     - first synthesis
     - set at the first synthesis
   * - core outline
     - formula above
     - set at the first synthesis (344 x 172 um at the estimate)
   * - bank column
     - 16.72 + 16 + 16.72 um
     - 49.44 um
   * - bank region, four columns
     - 4 x 49.44 um
     - 197.76 um, against the east edge
   * - bank channel
     - 16 um x 170 um
     - 2,720 um2 each
   * - control region
     - W - 197.76 um
     - about 146 um at the estimate
   * - gap between parity tiers
     - H - 168 um
     - about 4 um at the estimate

Placement
~~~~~~~~~

The east 198 um hold the four parity banks as four columns, bank 0 at the west. In each column the
two macros of a tier face each other across a vertical channel of 16 um, which holds the bank's
input, hold and output registers, its XOR, its hold delay cells and its local clock tree. The south
tier (slices 0 and 1) stands on the south edge and the north tier (slices 2 and 3) on the north
edge, and the tiers nearly meet at mid-height. The clock spine and the 256-bit streams cross the
macros on M5 to M7, since the macro obstructions end at M4, with their buffers in the bank channels.

The macro pins lie along one long side, with the clock pin at one end. Orientation turns all pins
to the channel and the clock pins to the middle of the die.

.. list-table::
   :header-rows: 1

   * - tier
     - left macro
     - right macro
   * - north (slices 2 and 3)
     - R180
     - MX
   * - south (slices 0 and 1)
     - MY
     - R0

Neighbouring columns stand back to back, where there are no pins. The west region holds the
ingress and read-back registers at the west edge, the walker in the middle, and the status tracker
and the egress at the south. The retire unit, the window and the map port sit at the north, and the
ring node in the northwest. The two descriptor macros stand on the south edge and the bitmap and
spare list macros in the north, each against the west side of bank 0, the bitmap at the edge and
the spare lists across the chip's M8 row below it. Fences are used only
where placement fails to keep a unit near its pins.

Every macro's pins lie on M4 at its edge, under the macro's own obstruction from M1 to M4, so the
router reaches them only along M4 from outside. Each macro is therefore moved by up to 36 nm, toward
the middle of the core, until its pins are centred on M4 tracks (48 nm pitch, 12 nm offset). The
south tier then stands up to 36 nm above the core's bottom edge.

Pins
~~~~

Pins on the west edge use M4 and M6, and those on the south and north edges use M5. M4 and M5 have
a track pitch of 48 nm. A third of the west edge is about 58 um long at the estimated outline. The
south and north pins stay west of the westmost macro, on about 120 um of each edge.

.. list-table::
   :header-rows: 1
   :widths: 34 26 10 14 16

   * - edge and part
     - interfaces
     - pins
     - um a pin
     - M4 or M5 tracks a pin
   * - west, upper third
     - ring, ``ring_clk``, ``ring_rst_n``, scan
     - 53
     - 1.1
     - 23
   * - west, middle third
     - write ingress
     - 395
     - 0.15
     - 3.1
   * - west, lower third
     - read-back, ``clk``, ``rst_n``
     - 270
     - 0.21
     - 4.5
   * - south, west part
     - program status, program egress
     - 336
     - 0.36
     - 7.4
   * - north, west part
     - map updates
     - 68
     - 1.8
     - 37
   * - east
     - none
     - 0
     -
     -

The write ingress is the densest and needs one M4 track in three, against the pin placer's minimum
of two tracks between pins. The pin positions are listed in *PFR engine integration notes*, section
*Pins*.

Clock
-----

``clk`` enters at the southwest corner. A designed trunk on M6 and M7, with double spacing and
three times the minimum width, runs from the pin to a central driver at the boundary between the two
regions. The central driver feeds two east branch buffers, each between a pair of bank channels,
which drive the taps at the channels' mid-points. The west branch buffers hang on the trunk's middle
buffer, which stands in the control region, and drive the control region's taps. Clock tree
synthesis builds only the local trees below the taps.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - part
     - structure
     - budget
   * - trunk
     - corner pin to the central driver, M6 and M7
     - 115 ps
   * - branch
     - east branch buffers to the bank channels, about 70 fF of wire, and the west branch
     - 125 ps
   * - local tree
     - tap to sink, clock gate included, SLVT or LVT buffers, ``ICGx8DC`` gates
     - 95 ps
   * - total
     - against the 350 ps insertion limit from the corner pin
     - 335 ps

The skew limit of 80 ps holds over every sink of ``clk``, macro clock pins included, at SS and FF.
Each bank's four macro clock pins hang on leaves of the bank's local tree and are balanced with its
flops. At SS a macro pin driven from the tap would arrive about 110 ps before flops behind a clock
gate and a leaf buffer, which breaks the skew limit. A small deliberate advance of the macro leaf is
allowed where the skew limit still holds.

The macros require 50 ps of hold on each input, which balanced clocks and a short local path do
not give at FF. One delay cell (``HB1xp67``, taken off the platform's list of cells not to use) is
placed on each of the 2,208 bank macro inputs, 138 on each of the 16 macros (128 write data, 8
address, write enable and chip enable). At 0.058 um2 each this is about 130 um2, about 2% of the
estimated cell area, against the limit of 10% for hold buffers.

``ring_clk`` has a small separate tree in the northwest. Clock gates (``pfr_clock_gate``, with
``scan_en`` as test enable) gate each bank's pipeline registers, the window entries and the walker's
datapath.

The trunk is wider than double because the rules forbid an even multiple of the minimum width on M6
and M7. A middle level on each side, as a full H-tree would have, cost about 29 ps on the routed
second pass, and the control taps then ran to the central driver and back. Balancing takes the clock
wires at M6's resistance, since everything above the leaves routes on M6 and M7. In the bank region a clock gate and the macro leaf hang on the branch buffer above the tap,
so that their own delay takes the place of the tap's, and the tap drives the bank's other registers.
In the control region they hang on a second buffer beside each tap, which keeps their wires off the
branch buffers and off the tap's own branches. The layout clones each gate once for every tap region
that its registers fall in, and every clone shares the gate's enable and test enable. Each control
tap serves several thousand registers, so its registers are split by the tap's quadrants into four
branches. The tree builder's root buffer on each of these nets is taken out, so that the tap, branch
buffer or gate drives the first level itself. Delay cells ahead of the early branches balance every
branch to the latest, each branch by the delay its own cells were measured to add, with the macro
leaves aimed 15 ps early to help the macros' input hold.

Power grid
----------

The grid uses M1 and M2 followpins, M5 and M6 straps at the platform's pitch, and M7 straps that
carry the block's supply pins. M8 and M9 belong to the chip grid, and the block places nothing
there. Each macro's M4 supply pins connect to the grid through M5. The static drop is largest at the
small spare-list macro, whose eight M4 rails are fed only by the M5 straps that cross them. The M5
straps are therefore 0.216 um wide rather than the platform's 0.12 um, the spare-list macro sits
across one of the chip's M8 rows, and the M7 strap pairs repeat every 10.8 um, half the platform's
pitch, to shorten the M7 run from each of the chip's M8 crossings.

For static IR drop, the block is fed where the chip's M8 straps cross its M7 straps, at the pitch
given in *PFR engine integration notes*, section *Power*. The limit is 3% on each rail.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - power each
     - power
   * - ``fakeram_256x128``
     - 16
     - 2.0 mW
     - 32.0 mW
   * - ``fakeram_256x64``
     - 2
     - 1.2 mW
     - 2.4 mW
   * - ``fakeram7_256x32``
     - 1
     - 0.5 mW
     - 0.5 mW
   * - ``fakeram7_64x28``
     - 1
     - 0.5 mW
     - 0.5 mW
   * - total
     - 20
     -
     - 35.4 mW

The cells draw the power of the sign-off power run, which uses the activity of the sustained
workload on the final netlist.

Scan and modes
--------------

The design has full scan with 16 chains, stitched by location after global placement. Flops are
swapped to ``SDFH`` cells, which have only a QN output. Chains 0 to 14 are on ``clk`` and chain 15
on ``ring_clk``, and no chain mixes clocks. Synchronizer stages are left off the chains. The RTL
declares the scan ports and ties ``scan_out`` low until the chains are stitched.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
   * - ``func``
     - 909 ps (1.1 GHz)
     - 10 ns (100 MHz), asynchronous to ``clk``
     - low
   * - ``shift``
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
     - high

Verification
------------

The specification and a Python reference model come before the RTL. Two small Murphi models run by
``make model``, outside CI, check the engine's protocol before its RTL is written. The protocol
model covers the descriptor, recovery and map-update messages, and treats a message that a state
does not expect as an error. The pipeline model follows the bank and window pipelines cycle by
cycle, with only the stalls that this plan states. Both check ownership, data, order and deadlock,
and each counterexample becomes a testbench run.

The self-checking testbench is written from *PFR engine interface*, not from the RTL. It has at most
twelve runs, selected by plusargs, which take under 40 seconds together.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run
     - what it exercises
   * - ``+test=workload``
     - ``wr_valid`` held high for at least 16,384 cycles, every bank opened, closed and reused at
       least twice, with a status latency longer than one stripe
   * - ``+test=backpressure``
     - stalls on every port, one bank busy while the other stripes stream, parity programs
       interleaved on one channel with one failing
   * - ``+test=recovery``
     - reissue, retirement, rebuilds of data and parity pages, a page read in a retired block that
       was not relocated, and every group tag
   * - ``+test=errors``
     - no spare block, ``rb_error``, read-back time-out, two lost pages in one stripe, late reads
   * - ``+test=window``
     - updates to one LPN out of age order under ``map_ready`` stalls, and the return of each buffer
       once
   * - ``+test=ring``
     - all registers, packets for other nodes, and ring accesses to the bitmap during a retirement
   * - ``+test=core_reset``
     - ``rst_n`` alone in mid-traffic, and an access in the first cycle after it ends
   * - ``+test=ring_reset``
     - ``ring_rst_n`` alone in mid-traffic, and an access in the first cycle after it ends
   * - ``+test=abandon``
     - missing pairing pages and the full-table rule, ring room with an old exposed head
   * - ``+test=relocation``
     - a full relocation table while the head's group fails
   * - ``+test=stripe``
     - rebuilds that wait for, or restart after, failures of their stripe-mates
   * - ``+test=order``
     - the head's update past a full window, and the order of waiting updates

The workload prints ``FIGURE sustained_beats_pct``, 100 times the beats accepted over the cycles,
which must be 100, and ``FIGURE parity_writeback_max_cycles``, which must be 8 or less.

Scripts of the project cover the rest: a shift simulation through each scan chain, a four-state
Icarus simulation in which no control output is unknown after reset, the skew, insertion delay and
hold buffer area after clock tree synthesis, and a floorplan check of utilization, keep-outs, pin
sides, macro orientation, chains and routing layers.

Changes from the reviewed plan
------------------------------

The specification departs from the plan as first reviewed (see *Design review*) in these points.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason
   * - direct read-XOR-write path, independent half rows, no forwarding
     - The read data reach the write input within one cycle inside the bank channel, which saves
       the read and write registers and gives a 5-cycle write-back. A row half is not revisited
       within a page, and there is nothing to forward.
   * - registers in the core domain
     - Configuration no longer lives on the ring side, so a ring reset cannot change the core's
       behaviour under traffic.
   * - stripe geometry carried in each descriptor
     - The engine holds no geometry setting. Rebuild addresses come from the descriptors of the
       pages themselves. The parity page's address is derived from the closing page's.
   * - relocation records by page
     - A block remap would send rebuild reads of pages that were never moved to the spare block.
   * - table reservations at stripe open
     - An open stripe can always be finished. A rebuild that waits for a bank then does not depend
       on ingress that a full table blocks.
   * - ``rb_error`` added, and a rebuild waits for every other page of its stripe to pass
     - An uncorrectable or unfinished page would otherwise be XORed into a rebuilt page that is then
       programmed and mapped.
   * - full-table rule limited to exposed heads whose pairing page is unallocated
     - A pairing program in flight will free the head or, on failure, have it rebuilt. Freeing it
       early would lose a page already mapped as durable.
   * - superseded redirected updates dropped
     - The page's buffer was returned at release. A stale update would return it a second time,
       while another page may be using it.
