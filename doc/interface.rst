PFR engine interface
====================

The program-failure recovery engine (``pfr_top``) sits between the write path, the eight channel
sequencers, the ECC decoder and the flash translation layer (FTL). This document states what is seen
at its ports and registers, fully enough to build a testbench from. The architecture, floorplan and
clocking are in *PFR engine plan*.

Clocks and ports
----------------

Every data port is registered inside the block. An output comes from flops through at most one
multiplexer or OR gate, and no output depends combinationally on an input.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.1 GHz (909 ps)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous at the pin
   * - ``wr_valid``
     - in
     - 1
     - write ingress beat valid
   * - ``wr_ready``
     - out
     - 4
     - one ready per stripe slot
   * - ``wr_data``
     - in
     - 256
     - page data beat
   * - ``wr_first``, ``wr_last``
     - in
     - 1, 1
     - first and last beat of a page
   * - ``wr_stripe``
     - in
     - 2
     - stripe slot of the beat
   * - ``wr_open``, ``wr_close``
     - in
     - 1, 1
     - page is the first, or the last, data member of its stripe (read with ``wr_first``)
   * - ``wr_desc``
     - in
     - 128
     - page descriptor (read with ``wr_first``)
   * - ``rb_valid``
     - in
     - 1
     - read-back beat valid
   * - ``rb_data``
     - in
     - 256
     - read-back data beat
   * - ``rb_last``
     - in
     - 1
     - last beat of a read-back page
   * - ``rb_error``
     - in
     - 1
     - the decoder could not correct the page (read with ``rb_last``)
   * - ``rb_tag``
     - in
     - 8
     - tag of the read command that the page answers
   * - ``rb_ready``
     - out
     - 1
     - read-back ready
   * - ``st_valid``
     - in
     - 8
     - program status valid, one bit per channel
   * - ``st_status``
     - in
     - 64
     - status byte of channel ``c`` in bits ``8c+7:8c``
   * - ``egr_valid``
     - out
     - 1
     - egress beat valid
   * - ``egr_data``
     - out
     - 256
     - command or data beat
   * - ``egr_channel``
     - out
     - 3
     - target channel
   * - ``egr_kind``
     - out
     - 2
     - transfer kind
   * - ``egr_last``
     - out
     - 1
     - last beat of a transfer
   * - ``egr_ready``
     - in
     - 1
     - egress ready
   * - ``map_valid``
     - out
     - 1
     - map update valid
   * - ``map_kind``
     - out
     - 2
     - update kind
   * - ``map_data``
     - out
     - 64
     - update contents
   * - ``map_ready``
     - in
     - 1
     - map update ready
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - register ring input byte, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - register ring output byte, on ``ring_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, and test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains 0 to 15, chain 15 on ``ring_clk`` (``scan_out`` is low until the chains are
       stitched)

The sizing parameter ``WINDOW_DEPTH`` (16 to 48, default 16) sets the number of younger-write window entries.

Every valid/ready port moves a beat in a cycle in which both are high. Every output valid is held,
with its data unchanged, until it is taken.

Addresses and descriptors
-------------------------

A physical page address (PPA) is 32 bits. Bits 31:21 are reserved, carried unchanged and expected to
be zero. The engine serves eight dies, one on each channel, so the die number is also the channel.

.. list-table::
   :header-rows: 1

   * - PPA bits
     - field
   * - 20:18
     - die (and channel)
   * - 17:8
     - block (1,024 blocks a die)
   * - 7:0
     - page offset in the block (256 pages)

The descriptor on ``wr_desc`` is read on the first beat of a page.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - ``lpn``
     - logical page number
   * - 63:32
     - ``ppa``
     - where the page is programmed
   * - 79:64
     - ``buffer``
     - DRAM buffer handle of the page data
   * - 82:80
     - ``member``
     - data member index in the stripe, 0 to ``width``-1
   * - 83
     - reserved
     -
   * - 86:84
     - ``width``
     - number of data members of the stripe, 1 to 7
   * - 87
     - reserved
     -
   * - 93:88
     - ``group``
     - wordline group tag, 0 to 63
   * - 95:94
     - ``group_size``
     - pages in the group, minus one (1 to 4 pages)
   * - 103:96
     - ``pair``
     - distance back, in page allocations, to the lower page that this page pairs with (0: none)
   * - 104
     - ``lower``
     - the page is a lower page whose pairing page comes later
   * - 110:105
     - ``parity_group``
     - on a closing page: the parity page's group tag
   * - 112:111
     - ``parity_group_size``
     - on a closing page: the parity page's group size, minus one
   * - 120:113
     - ``parity_pair``
     - on a closing page: the parity page's pair distance
   * - 121
     - ``parity_lower``
     - on a closing page: the parity page is a lower page
   * - 127:122
     - reserved
     -

Stripe geometry travels with each descriptor, so the engine holds no geometry setting. Data member
``m`` of a stripe lies on die ``(d0 + m) mod 8``, where ``d0`` is the die of member 0, and the parity
page on die ``(d0 + width) mod 8``. Every page of a stripe has the same block and page offset. The
parity page's PPA is derived from the closing page's PPA in this way.

Page allocation and ages
------------------------

The engine holds up to 256 pages in its descriptor table. A descriptor is allocated for a data page on
its first beat, and for a parity page on the last beat of its stripe's closing page. Each allocation
takes the next value of a 9-bit age counter, which starts at zero after a core reset. The table index
is the low 8 bits of the age. A page is *older* than another when it was allocated earlier. Ages are
compared as distances from the head, modulo 512. The *head* is the oldest page that is not free.

A page passes through these states:

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - waiting
     - allocated, program command not yet sent
   * - programming
     - program command sent, status outstanding
   * - passed
     - status pass, other members of its group still outstanding
   * - failed
     - status fail, or its group failed, waiting for the recovery walker
   * - lost
     - no longer held and disturbed or failed, waiting for a rebuild
   * - exposed
     - released, a lower page whose pairing page has not yet been released
   * - free
     - no longer held

A page, data or parity, is *held* from allocation until it is released, or until a walk of its group
makes it lost or frees it. A data page is *released* when it and every other page of its wordline
group have passed. Release queues the page's map update, which returns its buffer once it is sent.
Release does not wait for the update to be sent, but pages are released one at a time, so a release
waits while an earlier update holds the window's input (``map_ready`` low). A released page becomes
free, unless it is a lower page whose pairing page has not yet been released, in which case it
becomes exposed. An exposed page becomes free when its pairing page is released. For this rule a
pairing page that leaves the table by any other path (an abandoned rebuild, or no spare block)
counts as released, whether it leaves before or after the lower page is released. A parity page is
released in the same way but sends no map update. A page is never freed while one of its map updates
is still waiting for the window compare.

Write ingress
-------------

A page crosses the ingress as 512 consecutive accepted beats of one stripe slot. The first carries
``wr_first`` with ``wr_open``, ``wr_close`` and ``wr_desc``, and the last carries ``wr_last``. Beat
``k`` of the page (0 to 511) is row ``k/2`` of the page, bits 255:0 for even ``k`` and bits 511:256
for odd ``k``. ``wr_valid`` may be low between the beats of a page.

A beat is accepted when ``wr_valid`` and ``wr_ready[wr_stripe]`` are both high. Each ready bit is
decided from registers a cycle ahead, never from the pins, and allows for a beat in the current cycle.
Within a page, the ready of the page's stripe slot stays high, so a page never stalls once it has
started. ``wr_ready[s]`` is high between pages when all of these hold:

- slot ``s`` has an open stripe, or its bank is free and the table has room for 8 more pages
  beyond all reservations;
- the bank of slot ``s`` is not claimed for a rebuild;
- the program command queue has room;
- the core is out of reset.

The table is a ring indexed by age, so its room is 256 minus the distance from the head to the
next age, whatever the state of the entries in between. A page with ``wr_open`` initializes its slot's bank instead of accumulating into it, and reserves
``width + 1`` table entries for its stripe. Every later page of the stripe and its parity page take
their entries from that reservation, so an open stripe can always be completed. A page with
``wr_close`` ends the stripe. After its last beat the parity page is allocated, and the bank is read
out to the egress as a parity program. The bank is free again, and its slot's ready can rise, as soon
as the last parity beat has left the egress.

A data page's program command (one beat, see `Program egress`_) is queued at allocation. The sustained
rate is one beat a cycle into parity with every stripe slot in use.

Each accepted beat is written into its bank within 8 cycles. The edge at which the beat is accepted is
cycle 0, and the macro write of its half row happens no later than cycle 8. The engine records the
largest such count in ``WB_MAX`` (see `Registers`_).

Program status
--------------

Bit 0 of a channel's status byte is 1 for a failed program and 0 for a pass. The other bits are
ignored. Each channel returns the statuses of its program commands (``egr_kind`` program or program
with data) in the order in which their command beats left the egress, at most one every 8 cycles.
The status of a program with data may return as soon as its command beat has left, before its data
beats. Statuses on all eight channels in one cycle are all taken. A status that arrives on a channel
with no program outstanding is ignored and sets ``ERRORS.status``.

A pass moves the page to passed and, when every page of its group has passed, releases the group. A
failure moves the whole group to failed and queues it for the recovery walker.

Program egress
--------------

An egress transfer is one command beat, or a command beat followed by 512 data beats. A transfer is
never interleaved with another.

.. list-table::
   :header-rows: 1

   * - ``egr_kind``
     - transfer
   * - 0
     - program from a DRAM buffer, one beat
   * - 1
     - program with data, a command beat and 512 data beats (a parity page or a rebuilt page)
   * - 2
     - read for rebuild, one beat (the page returns on the read-back port under the beat's tag)
   * - 3
     - not used

``egr_channel`` is the die of the command's PPA and stays the same over a transfer. ``egr_last`` is
high on the last beat of every transfer, so on every one-beat command. A command beat carries:

.. list-table::
   :header-rows: 1

   * - ``egr_data`` bits
     - field
   * - 31:0
     - PPA to program or read
   * - 47:32
     - DRAM buffer handle (kind 0), else zero
   * - 55:48
     - read tag (kind 2), else zero
   * - 63:56
     - table index of the page (kind 0 and 1), else zero
   * - 255:64
     - zero

A data beat ``k`` of a kind 1 transfer carries beat ``k`` of the page, in the order of the ingress.

The egress chooses the next transfer in the cycle after the last beat of the previous one has entered
its two-entry output stage, so the choice can be made two beats ahead of the port while ``egr_ready``
is low. It chooses, in this order: a recovery walker command (one beat), the oldest queued program
command, a rebuilt page, then a parity page from the lowest numbered bank. A chosen transfer is never
overtaken, so a command that arrives after the choice, a walker command included, follows it. A page
joins its channel's status order when its command beat leaves the egress.

Read-back
---------

Read-back pages return whole, as 512 consecutive beats with one tag, ``rb_last`` on the last.
``rb_valid`` may be low between the beats of a page. The engine holds ``rb_ready`` high whenever the
core is out of reset. A page whose tag matches a read that the recovery walker is waiting for is
accumulated into the rebuild bank. A beat with any other
tag is taken and dropped. ``rb_error`` on the last beat marks the page as uncorrectable and stops the
rebuild (see `Recovery`_).

Recovery
--------

The recovery walker takes failed groups from its queue one at a time, oldest failure first. A group
is walked once every page of it has been allocated and has its status. The walker waits at the head
of the queue for a group whose pages are all allocated, because its statuses will come. A group that
still waits for an allocation is moved behind the others instead, since the room it needs may be held
by a lost page that only a later walk or rebuild frees. Each walk then goes as follows:

#. It retires the block of the group's current PPA, which is a spare block if the group has been
   relocated before. It holds the bitmap from its first access to its last. It reads the block's
   bitmap word. If the bit is clear, it takes the first spare entry of the die that is valid and
   unused, writes it back marked used with the retired block recorded in it, and only then sets the
   block's bit and writes the word back. If the bit is already set, it uses the spare entry that
   records the block, and a set bit without such an entry counts as no spare. Writing the spare entry
   first means a core reset between the two writes leaves a used entry and a clear bit, which the next
   retirement of the block repairs. That retirement finds the bit clear, takes the next valid unused
   entry and sets the bit, and the entry written before the reset stays used. Where two entries record
   one block, the lower numbered one is used. Without a spare entry the bit is still set. ``RETIRED``
   counts blocks whose bit the walker sets.
#. It reissues every data page of the group to the same die and page offset in the spare block, with a
   program command (kind 0), and updates the page's PPA. The group's statuses start again.
   The walker then goes on with the next failed group. It does not wait for rebuilds.
#. For each page of the group with a pair distance, the lower page at that distance is disturbed. A
   disturbed page that is still held fails its own group, which joins the queue. A disturbed page that
   is exposed is lost and is rebuilt. The failed program has disturbed the lower page whether or not
   step 1 found a spare block, so a held lower page fails its group in both cases. Without a spare
   block an exposed lower page is freed instead of rebuilt.
#. Every parity page of the group, and a rebuilt page that has failed alone, is lost and is rebuilt,
   because no DRAM buffer holds its data. Without a spare block it is freed instead.

Each relocated page is recorded in a relocation table of 16 entries, keyed by the die, block and page
offset that the stripe geometry gives it (its original address). A page that moves again overwrites its
record's target. The head passes every age in turn, at most one a cycle. A record is dropped when the
head reaches the age 64 past the first page of the record's stripe, because no page of that stripe can
then still be in the table. The walker never waits for a record, because the head may be held by
the very group it is relocating. When the table is full, the page is relocated without a record, and
the walker keeps the stripe age of the youngest such page in an overflow register. Every rebuild whose
stripe starts no later than 64 allocations after that age, older stripes included, is abandoned as
unrecoverable, because one of its reads could be misdirected. The overflow register clears when the
head reaches the age 64 past it.

Lost pages wait in the table, each in the lost state, and are rebuilt one at a time. Between failed
groups the walker starts the rebuild of the oldest lost page whose conditions hold, so a rebuild that
must wait never holds up a failed group that it waits for. A rebuild of page ``X`` waits until its
stripe has closed and every other page of the stripe has passed. It then claims the next bank to become free, which holds that slot's ready low, and sends a
read command (kind 2) for every other page of the stripe, data members and parity page, at the
addresses that the geometry gives, each replaced by its relocation record if it has one. The read tag
is ``{1, sequence[2:0], member[3:0]}``, where the parity page has member number ``width``. A sequence
number is used again only after every read sent under it has been answered, including the reads of an
abandoned rebuild, so a late page can never be taken for a later rebuild's. Returned
pages are accumulated in any order, and the first one initializes the bank. When all have arrived,
the walker retires the block of ``X``'s current PPA as in step 1, the bank is programmed (kind 1) to
the spare block that this gives, at ``X``'s page offset, ``X``'s PPA is updated, the
bank is freed after the transfer, and ``X`` returns to programming as a group of its own. When the
rebuilt program passes, a data page sends a redirected map update and a parity page sends nothing.
``X`` then becomes exposed or free as a released page does (see `Page allocation and ages`_). If the
rebuilt program fails, ``X`` alone is failed and recovered like any group.

A failed group that has not yet been walked has already disturbed the lower page of each of its
pages (step 3). Before ``X``'s reads are sent, and again before its bank is programmed, the walker
checks the whole table for such pages whose lower page is another page of ``X``'s stripe. If that
page is still held by its own group, the rebuild waits for the walk, which fails that group and
reissues the page. If it has already been released (exposed or releasing), it will be lost, so the
rebuild is abandoned as unrecoverable at once. A failed group that disturbs no page of the stripe
does not hold the rebuild back. A failure that arrives after a check has begun sends the rebuild
back to waiting, with no error, and frees its bank, and reads that have returned are sent again
later. If a page of ``X``'s stripe fails while the rebuild's reads are outstanding, the rebuild goes
back to waiting in the same way, and the page it waits for is relocated before it is read.

Another page of the stripe counts as lost while it is lost or being dropped, while it carries a
disturbance that waits for the end of its release, and after it has left the table without a good
copy. A page leaves the table without a good copy when its own rebuild is abandoned, when a walk
without a spare block frees it (a parity page, a rebuilt page or an exposed lower page), and when
such a walk releases a data page whose own program failed, or that a page of another group or of its
own group disturbed while it was held (step 3). Every other data page of the group keeps its good
copy. The walker marks such a stripe by the age of its first page until that age is allocated again.

A rebuild is abandoned, and its bank freed, in these cases, each of which sets an error bit:

.. list-table::
   :header-rows: 1

   * - case
     - bit
     - outcome for the page
   * - no valid, unused spare entry for the die
     - ``no_spare``
     - data pages of the group are released with stale updates, which return their buffers
       unmapped, its parity pages are freed, exposed pages that they disturb are freed, and held
       pages that they disturb fail their own groups (step 3)
   * - a returned page has ``rb_error``
     - ``read_error``
     - freed, no map update
   * - not every page returned (a page returns with its last beat) within ``CONTROL.timeout`` x
       1,024 cycles, counted from the cycle after the first read command is offered to the egress,
       with the value of ``CONTROL.timeout`` as it stands in each cycle
     - ``read_timeout``
     - freed, no map update, and later beats with its tags are dropped
   * - another page of the same stripe counts as lost, a released page of the stripe is disturbed
       by a failed group not yet walked, or the stripe starts no later than 64 allocations after the
       relocation overflow age
     - ``unrecoverable``
     - freed, no map update

Map updates and the younger-write window
----------------------------------------

.. list-table::
   :header-rows: 1

   * - ``map_kind``
     - update
     - ``map_data``
   * - 0
     - normal: the page is durable at PPA, and its buffer is free
     - 63:48 zero, 47:32 buffer, 31:0 PPA
   * - 1
     - stale: the buffer is free, and the page must not be mapped
     - 63:48 zero, 47:32 buffer, 31:0 zero
   * - 2
     - redirected: the LPN now lives at PPA
     - 63:32 LPN, 31:0 PPA
   * - 3
     - not used
     -

Every data page sends exactly one normal or stale update, which returns its buffer exactly once. A
rebuilt data page sends at most one redirected update.

Before an update reaches the port register, its LPN is compared in one cycle with every valid window
entry. If an entry holds the same LPN and a younger age, a normal update becomes stale, and a
redirected update is dropped with no transfer on the map port. An update that passes the compare
enters the window in the same cycle, with its LPN and age, unless its page is the head. An entry is
dropped as soon as the head is younger than it. Waiting updates, normal or redirected, are taken
oldest page first, with one exception. After the window hands an update back because it is full, the
updates of younger pages are taken first, from the page after that one, until an update passes the
compare. Older updates, the head's included, wait meanwhile, which can take long while an exposed
head keeps the window full. A full window stops every update except the head's before it enters the
compare, so the head's update is never held behind a stopped one. A page whose normal update is
still waiting when it is disturbed sends that update before its redirected one.

Registers
---------

The register ring is a chain of nodes on ``ring_clk``. A packet is 8 bytes, each moved by one cycle of
``ring_in_valid``. Bytes of one packet may have gaps between them.

.. list-table::
   :header-rows: 1

   * - byte
     - request
     - response
   * - 0
     - destination node, ``0x50`` for this engine
     - ``0x00``
   * - 1
     - ``0x01`` read, ``0x02`` write
     - request opcode with bit 7 set, and bit 6 set on error
   * - 2, 3
     - address bits 15:8, then 7:0
     - address, as requested
   * - 4 to 7
     - write data, bits 31:24 first
     - read data, bits 31:24 first (zero for writes and errors)

A packet for another node leaves on ``ring_out`` unchanged, each byte one ``ring_clk`` cycle after it
arrived. A packet for this node is replaced by its response, sent as 8 consecutive bytes once the
access has completed. Only one packet may be on the ring at a time. A byte that arrives while an
access of this node is in progress or its response is being sent is dropped and sets
``RING_STATUS.overrun``. An unknown opcode or address gets an error response. A write to any
read-only register or bit is ignored and gets a normal response. Bits not named read as zero, and
writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - ``0x0000``
     - ``ID``
     - R
     - ``0x50465231``
   * - ``0x0004``
     - ``RING_STATUS``
     - R, W1C
     - bit 0 core in reset (read only), bit 1 ``overrun`` (write 1 to clear)
   * - ``0x0100``
     - ``CONTROL``
     - RW
     - bits 7:0 ``timeout`` in units of 1,024 cycles, reset value 16 (0 means no timeout)
   * - ``0x0104``
     - ``ERRORS``
     - R, W1C
     - bit 0 ``abandoned``, 1 ``no_spare``, 2 ``read_timeout``, 3 ``read_error``, 4
       ``unrecoverable``, 5 ``status``, 6 ``framing``
   * - ``0x0108``
     - ``ABANDONED``
     - R
     - bits 15:0, exposed pages freed by the full-table rule
   * - ``0x010C``
     - ``RETIRED``
     - R
     - bits 15:0, blocks newly retired
   * - ``0x0110``
     - ``WB_MAX``
     - R, W clears
     - bits 3:0, the largest ingress-to-parity write-back time seen, in cycles
   * - ``0x0114``
     - ``OCCUPANCY``
     - R
     - bits 8:0 distance from the head to the next age (table entries in use), bits 21:16 window
       entries in use
   * - ``0x1000`` + 4 ``i``
     - ``BITMAP[i]``
     - RW
     - bad-block bits of blocks ``32i`` to ``32i+31`` counted over all dies (block ``b`` of die ``d``
       is bit ``(1024d + b) mod 32`` of word ``(1024d + b) / 32``), ``i`` = 0 to 255
   * - ``0x2000`` + 4 ``i``
     - ``SPARE[i]``
     - RW
     - spare entry ``i`` = 8 x die + slot, ``i`` = 0 to 63, with bit 27 valid, bit 26 used, bits
       25:16 spare block, bits 15:6 retired block, and bits 5:0 stored but not used

Registers from ``0x0100`` up live in the core domain. ``ID`` and ``RING_STATUS`` live in the ring node
and answer in every state. ``BITMAP`` and ``SPARE`` are held in macros whose contents survive both
resets and are undefined at power-up. Software writes every ``SPARE`` entry and the ``BITMAP`` words of
its dies before traffic. A ring access to ``BITMAP`` or ``SPARE`` while the walker holds the bitmap
waits, and takes effect entirely before or after the walker's read and write of the word.

Full table
----------

If no stripe is open, a stripe cannot open for lack of room, and the head is an exposed page
whose pairing page has not been allocated, the head is freed, ``ABANDONED`` counts it and
``ERRORS.abandoned`` is set, so traffic goes on. The write path has then broken its pairing rule. An
exposed head whose pairing page has been allocated is never freed this way: its pairing page's status
will free it, or its failure will rebuild it.

Resets
------

Each reset is synchronized in its own domain and acts synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_n`` alone
     - descriptor table, age counter, window, walker and relocation table, banks, egress, command
       queue, status order, core registers (``CONTROL`` to its reset value)
     - ring node, ``BITMAP``, ``SPARE``
   * - ``ring_rst_n`` alone
     - ring node and ``RING_STATUS``
     - everything in the core domain, ``CONTROL`` included

``wr_ready``, ``rb_ready``, ``egr_valid`` and ``map_valid`` are low from at most four ``clk`` cycles
after ``rst_n`` falls. After ``rst_n`` rises, ``rb_ready`` rises three cycles later and ``wr_ready``
five, because the ingress works out its room in its first cycle out of reset and its ready follows a
cycle later. Statuses are ignored without an error from ``rst_n`` falling until two cycles after it
rises, and are taken from the third cycle on. While the core is in reset, the ring node answers
accesses to core registers with an error response. While ``ring_rst_n`` is asserted and for the
synchronizer's latency of two ``ring_clk`` cycles after it ends, ``ring_out_valid`` is low and ring
bytes are ignored. The ring has no back-pressure, so the ring master must not send a byte in those
two cycles. A byte sent then is lost and breaks the framing of its packet, and the node takes the
bytes that follow as a new packet.

A ring access crosses to ``clk`` by a request toggle and an acknowledge toggle, each through a
two-stage synchronizer, with address and data held stable. Each reset is also synchronized into the
other domain and clears that domain's half of the handshake. A core reset during a ring access
completes the access with an error response, and a ring reset abandons it without a response. The
core may already have performed an abandoned access once. Neither reset replays an access or performs
one twice. A reset ends when its domain leaves it, three ``clk`` cycles after ``rst_n`` rises (two
synchronizer stages and the units' own reset copies) and two ``ring_clk`` cycles after ``ring_rst_n``
rises. The first access after either reset ends is served normally.

``rst_n`` is shared with the sequencers' egress and status logic and the decoder's read-back queue, so
a core reset clears both sides of those interfaces together.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two updates to one LPN
     - the younger is mapped, and the older becomes stale (or is dropped if redirected), whichever
       is sent first
   * - read-back and ingress on one bank
     - cannot meet, because a rebuild bank's ready is low (read-back and ingress use separate paths
       to the banks)
   * - ring write and a retirement on one bitmap word
     - the ring write lands entirely before the walker's read or after its write, and in one cycle
       the walker goes first
   * - statuses on all eight channels in one cycle
     - all are taken and applied in channel order over the next cycles
   * - a queued command and a 513-beat transfer
     - the command waits for the transfer's last beat
   * - a walker command and a queued command
     - the walker's command goes first, unless the queued command was chosen before it arrived
   * - failing statuses on two channels in one cycle
     - queued in channel order, lowest channel first
   * - a lower page's group completes as the walk of its pairing page disturbs it
     - either the group fails and is reissued, or the lower page is released and then lost and
       rebuilt, whichever comes first; the page is never left failed, nor released with the
       disturbance dropped
   * - core and ring registers in one cycle
     - independent

Write path obligations
----------------------

The engine relies on these rules. Where one is broken the outcome is undefined unless stated.

- A page is 512 consecutive accepted beats of one stripe slot, framed by ``wr_first`` and
  ``wr_last``. A broken frame sets ``ERRORS.framing``.
- Stripe members are sent in member order, the first with ``wr_open`` and the last with ``wr_close``,
  with the geometry of `Addresses and descriptors`_.
- Every page of a stripe is allocated within 64 consecutive allocations, padding on idle.
- A lower page's pairing page, and every other page of the pairing page's wordline group, are
  allocated within 192 allocations of the lower page. The pairing page lies on the same die and block,
  and carries the distance back to the lower page. A larger distance is taken as no pair.
- The pages of one wordline group lie on one die and block and are allocated within 64 consecutive
  allocations.
- A group tag is given to a new page only while it is free. The engine frees a tag when every page of
  its group has passed, or when a walk of the group ends without reissuing a page. Pages that a walk
  reissues keep the tag until they have all passed again. The write path can take a tag as free once
  it has seen a normal update of a data page that last carried it, or for a page allocated at least
  256 allocations after the youngest page that last carried it, because the table then holds no page
  of that group. The count is not enough for a group whose walk finds no spare block
  (``ERRORS.no_spare``). That walk frees the group's pages as it goes and the tag only when it ends,
  which the ports do not show, and a tag reused before then leaves the outcome undefined.
- Buffer handles are unique among held pages.
- Each channel returns statuses in order, at most one every 8 cycles.
- Each read command is answered by exactly one read-back page, which arrives whole, possibly with
  ``rb_error``.
- ``rst_n`` is shared as stated in `Resets`_, and the ring master sends one packet at a time.
- Each reset pin is held low for at least 40 ns (four ``ring_clk`` periods), so that both domains
  see every reset.
