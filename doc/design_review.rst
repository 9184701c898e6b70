Design review
=============

The plan was reviewed against the requirements before design work. Each fault below was shown by
working a concrete case through the plan or by recomputing one of its budgets, and the plan was
corrected for each. A bench run is named by its plusargs. *PFR engine plan* and *PFR engine
interface* carry the corrected design.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - All four banks are in use and bank 0 is still sending its parity page when a beat opens
       stripe 0. A single registered ready cannot refuse it, and deciding ready from the beat
       needs -28 ps.
     - serious
     - One registered ready per stripe slot (``wr_ready[3:0]``). A beat transfers on ``wr_valid``
       and ``wr_ready[wr_stripe]``.
     - ``+test=backpressure``
   * - R2
     - A bank held until every member of its stripe is safe limits the rate to 27% at a program
       latency of 55,000 cycles, and deadlocks when pairs lie four stripes later.
     - serious
     - A bank is freed once its parity page has left the egress. A disturbed page of a closed stripe
       is rebuilt in a claimed empty bank from the other pages of its stripe.
     - ``+test=workload``
   * - R3
     - A younger update to LPN X waits on ``map_ready`` without a window entry. An older update to X
       passes the compare and is sent second, and the FTL maps the older page.
     - serious
     - An update enters the window in the cycle in which it passes the compare.
     - pipeline model, ``+test=window``
   * - R4
     - A parity program had no descriptor, so its status on a shared channel was taken for the next
       data page, which was released before it was programmed.
     - serious
     - The parity page gets a descriptor on the closing page's last beat. Pages join their channel's
       issue order when their command beat leaves the egress.
     - ``+test=backpressure``
   * - R5
     - An update that the window drops never returns its DRAM buffer, one leak for each overwrite.
     - serious
     - The map port carries a kind (``map_kind``): normal, stale (buffer only) and redirected.
     - ``+test=window``
   * - R6
     - Program commands could not leave while a 513-beat transfer held the egress, and each stripe
       close would stall the ingress for 513 cycles.
     - minor
     - A small program command queue in the egress.
     - ``+test=workload``
   * - R7
     - A ring reset after an odd number of accesses left a toggle that the core took as a new
       access. A core reset replayed the last access, which can hand out a spare block twice.
     - serious
     - Each reset is synchronized into the other domain and clears that domain's half of the
       handshake. Core accesses get an error response while the core is in reset.
     - ``+test=ring_reset``, ``+test=core_reset``
   * - R8
     - A core reset alone left the sequencers with programs outstanding, and every later status on
       that channel was applied to the wrong page.
     - serious
     - ``rst_n`` is shared with the sequencers' egress and status logic and the decoder's read-back
       queue. Read-back beats with an unexpected tag are dropped.
     - ``+test=core_reset``
   * - R9
     - A held bank and a stripe whose first beat waits for that bank wait on each other. An exposed
       head whose pair is more than 255 allocations later can never be freed.
     - serious
     - The bank rule of R2. The write path issues a pairing program within 192 allocations, and a
       full table frees such a head and flags it.
     - protocol model deadlock check, ``+test=abandon``
   * - R10
     - Rebuilding a disturbed parity page in its own bank programs zeros and sends a map update for
       a page with no LPN.
     - serious
     - Every rebuild starts from an empty bank and XORs the other pages of the stripe. Parity pages
       send no map update.
     - protocol model data check, ``+test=recovery``
   * - R11
     - Clock gates closed during reset left gated registers, such as the window valid bits, unreset.
     - minor
     - Clock gates are open while their domain is in reset.
     - four-state simulation after reset
   * - R12
     - A ring write to a bitmap word between the walker's read and write of it is lost.
     - minor
     - The walker holds the bitmap across both accesses, and the interface gives the outcome.
     - ``+test=ring``
   * - R13
     - A tap-driven macro clock pin arrives about 110 ps before the flops at SS, beyond the skew
       limit. Trimmed to pass, it leaves hold at the macro inputs between -6 and +6 ps at FF.
     - serious
     - Macro clock pins on leaves of the bank's local tree, balanced with its flops, and one delay
       cell on each bank macro input.
     - clock tree run, skew and hold buffer area scripts at SS and FF
   * - R14
     - At 53% the core is about 172 um tall, which leaves about 4 um between the 84 um parity tiers,
       and with fewer synthesized cells the tiers do not fit.
     - serious
     - The tiers nearly meet at mid-height, with the clock spine and streams crossing the macros on
       M5 to M7. A core under 170 um tall first tries R90 parity macros. Utilization is not changed.
     - floorplan check
   * - R15
     - The insertion budget left out the clock gate and the macro clock pin load, giving 375 ps
       against 350 ps.
     - serious
     - Macro loads on the leaves, SLVT or LVT clock buffers, ``ICGx8DC`` gates, and a budget of 115,
       125 and 95 ps.
     - clock tree run, insertion script
   * - R16
     - The ingress budget left out the setup uncertainty, giving 454 ps inside the block instead of
       427 ps.
     - minor
     - The budget corrected.
     - ingress port timing at SS, placed and at sign-off

Second review
-------------

A second review of the plan worked six further cases through it. Each was settled in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A full table whose exposed head's pairing program has been allocated but not yet returned
       frees the head. The pairing program then fails, and a page already mapped as durable is lost
       without a descriptor to rebuild it.
     - serious
     - An exposed head is freed only if its pairing page has not been allocated. Otherwise the
       ingress stays stalled.
     - ``+test=abandon``
   * - 2
     - A rebuild reads a stripe member whose program has just failed, or a page that the decoder
       cannot correct, and programs and maps the XOR as good data.
     - serious
     - A rebuild waits until its stripe has closed and every other page of it has passed, and no
       rebuild reads or programs while a failed group waits to be walked. ``rb_error`` on the last
       beat abandons the rebuild.
     - ``+test=errors``, ``+test=stripe``, ``+test=../extra/closing_parity``,
       ``+test=../extra/pending_disturb``
   * - 3
     - After a retirement only some pages of the block move, but a block remap sends rebuild reads
       of the unmoved pages to the spare block, where they were never written.
     - serious
     - Relocations are recorded by page in a table of 16 entries. Pages without a record are read
       at their original address.
     - ``+test=recovery``, ``+test=stripe``, ``+test=../extra/unrecorded_move``
   * - 4
     - A rebuilt page's redirected update is superseded by a younger write and turned into a stale
       update, which returns a buffer already returned at release and now in use by another page.
     - serious
     - A superseded redirected update is dropped with no transfer on the map port.
     - ``+test=window``
   * - 5
     - All four stripes are open and short of members, the table is full, and its exposed head must
       be rebuilt. No bank can free because the stripes cannot close, and the head cannot free
       until its rebuild ends.
     - serious
     - A stripe opens only when entries for all its members and its parity page can be reserved,
       beyond those reserved for the other open stripes.
     - ``+test=abandon``
   * - 6
     - A ring reset returns a changed stripe geometry to its default under traffic, and a later
       rebuild reads the wrong pages.
     - serious
     - None needed. The design holds no geometry setting, because the geometry travels in each
       descriptor and the registers live in the core domain, so a ring reset cannot change it.
     - ``+test=ring_reset``

Review of the changed plan
--------------------------

The changes listed in *PFR engine plan*, section "Changes from the reviewed plan", were reviewed in
the same way, by reading and arithmetic only.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Twenty pages of one block fail in five groups. The first four fill the 16 relocation
       records, the walker stops for a record, and no record can drop while the fifth group holds
       the head.
     - serious
     - The walker never waits for a record. A page relocated without one leaves its stripe age in
       an overflow register, and every rebuild whose stripe starts no later than 64 allocations
       after that age is abandoned as unrecoverable.
     - ``+test=relocation``
   * - C2
     - Free entries were counted as a number, but the table is a ring indexed by age. An old
       exposed head with free entries behind it lets stripes open into indices that are in use.
     - serious
     - Room is 256 minus the distance from the head to the next age.
     - ``+test=abandon``
   * - C3
     - An exposed head's pairing page is allocated but the rest of its group is not, and the table
       lacks room for the stripe that would carry it. Neither the pair nor the full-table rule can
       free the head.
     - serious
     - The write path must allocate the pairing page's whole group within 192 allocations of the
       lower page, which leaves room to open its stripes.
     - ``+test=abandon``
   * - C4
     - A rebuild waits for a stripe-mate to pass, while the stripe-mate's failed group waits behind
       it in the walker's queue.
     - serious
     - Lost pages wait in the table. The walker goes on with failed groups and starts the oldest
       lost page whose conditions hold between them.
     - ``+test=stripe``, protocol model
   * - C5
     - An abandoned rebuild's read returns late and matches a later rebuild's tag, which then
       programs wrong data.
     - serious
     - A read sequence is used again only after all its reads are answered. Every read must be
       answered exactly once.
     - ``+test=errors``
   * - C6
     - A relocated page fails again. The block to retire was not stated, and its record still
       pointed at the failed copy.
     - serious
     - The block of the current PPA is retired. Records are keyed by the original address and
       their target is overwritten on each move.
     - ``+test=stripe``
   * - C7
     - The rule for dropping a relocation record was ambiguous in 9-bit age arithmetic when the
       head jumps.
     - minor
     - The head passes every age in turn, and a record drops when the head reaches 64 past its
       stripe's first age.
     - protocol model
   * - C8
     - A core reset shorter than a ``ring_clk`` period can be missed by the ring domain, and the
       core then replays a ring write.
     - minor
     - Each reset pin must be held low for at least 40 ns.
     - ``+test=core_reset``
   * - C9
     - A core reset between the bitmap write and the spare entry write of a retirement leaves a
       retired block with no spare entry.
     - minor
     - The spare entry is written first, and a set bit without an entry counts as no spare.
     - none (an obligation on reset timing inside a retirement is not tested)

Checked and found sound in this review: the direct read-XOR-write budget (about 550 ps left after
derates), the write-back schedule of at most 5 cycles over gaps, lone beats, init pages and page
changes, registers in the core domain, geometry in each descriptor, reservations at stripe open,
``rb_error``, the full-table condition, dropped redirected updates and the window's age arithmetic.

Review of the descriptor table's area recovery
----------------------------------------------

The area recovery in *PFR engine plan*, section *Descriptor life*, was reviewed before its RTL by
reading the requirements and the changed plan only, with arithmetic. Cases D2, D3 and D5 (c) held
already in release 1.1's RTL, and only the plan's text lacked them. Runs named ``../extra/NAME``
are the extra runs of *Testbench runs*, section *Area recovery runs*.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A stripe check reads a stripe-mate as waiting in the cycle before its pass is written. If the
       check is not run again, the lost page waits for ever and holds the head. If it is run again
       at once and for ever, each run takes the macro port for 64 cycles and starves the release
       engine.
     - serious
     - A check that finds a page still waiting sends the walker back to its scan of the table,
       which uses no macro port for 256 cycles, and the check runs again when the scan finds the
       lost page. The release engine is served in that time.
     - ``+test=../extra/refused_check``, ``+test=stripe``
   * - D2
     - After reset the head's looked-up state says free in the cycle in which the first allocation
       writes the head entry, and the head moves past a waiting page.
     - serious
     - The head moves only if the looked-up entry is free and was not the next age when it was
       looked up, so an entry allocated in that cycle is never passed.
     - ``+test=core_reset``
   * - D3
     - A released upper page writes *pairing page passed* into the slot of a lower page that has
       left the table and whose index has been allocated again.
     - serious
     - The pairing write is made only if the lower page's age is not older than the head, and it
       frees the lower page only if that page is exposed.
     - ``+test=../extra/pairing_gone``, ``+test=abandon``
   * - D4
     - A stripe check's read of age *a* is refused, age *a* + 256 is allocated in between, and the
       retried read returns the new page's word B.
     - serious
     - The query of an age is sent in the cycle of its granted read, so the age that the query
       gives (from the head in that cycle) belongs to the word read. A reallocated index then
       has an age 256 later, and its stripe cannot match.
     - ``+test=../extra/refused_check``
   * - D5
     - (a) After the window hands an update back, a younger page's update completes first. (b) A
       found page waits for the macro port while an older page becomes releasing. (c) Restarts
       can each cost up to 256 cycles.
     - moderate
     - (a) is release 1.1's order, which *PFR engine interface*, section *Map updates and the
       younger-write window*, allows: the window compare keeps data safe. (b) A release that has
       not read its words yet is dropped on a restart and the search starts again. (c) The plan
       states the wait per restart.
     - ``+test=../extra/search_order`` for the order; no run forces (b), a restart while a found
       page waits for the port
   * - D6
     - A group completes while the walker fails the same group because one of its pages is
       disturbed, and both tag writes stand.
     - moderate
     - A failure wins. The walker's late failure is applied only while the page is held and its
       group has not been picked for release, and a group is not picked in a cycle in which the
       walker's failure of it is in the status stage. Otherwise the page is marked disturbed and
       goes to lost at its release.
     - ``+test=recovery``, ``+test=order``; no run forces the two into one cycle
   * - D7
     - The measured savings of the three changes add to about 21,000 cells, which gives a block of
       about 121,000 cells, not 100,000.
     - moderate
     - The plan records the block figure of the changes and what limits it (see *Table size*). The
       goal stays open, at 125,705 cells.
     - synthesis of the three changes together (run record *Descriptor table area recovery*)
   * - D8
     - A move to a spare block writes word A with a new PPA and the old LPN, which is a read and a
       later write of the word.
     - minor
     - Stated in the plan. Nothing else writes word A of a live entry between the walker's read
       and its write, and a core reset makes the words dead.
     - ``+test=relocation``
   * - D9
     - The 6-bit distance to the stripe's first page holds only if a stripe's pages are allocated
       within 64 ages. The entry bit count and the word B summary were wrong.
     - minor
     - The plan cites the 64-allocation rule of *PFR engine interface*, section *Recovery*, and
       the text is corrected.
     - ``+test=stripe``

Checked and found sound in this review: a full table with a failure pending (no allocation refuses
the walker then), a core reset in a stripe check, a release search or a release (all of it is reset
and the words are dead), refused reads of a stripe check (at most two allocations in 512 cycles), the
3-bit state code, the fields of word B and the decoder ahead of each entry's write enable (about nine
gate levels). The review found the stripe compare after the macro output marginal with a 9-bit
subtract, so the walker compares the 6-bit distance with the probed age less the stripe's first age,
which is worked out before the read.

Figures for R13 and R15
-----------------------

The routed first pass (``build/pfr``, RTL of commit d1ebd8b, record *First full pass to GDS*) gave
these figures with the final stage's extracted parasitics and, for slack, sign-off's own extraction.
The split of the insertion delay comes from the clock stage of run *Clock gate branches and split
control taps*, with clock wires estimated at M5's resistance, since it was not measured on the routed
database.

.. list-table::
   :header-rows: 1

   * - finding
     - figure
     - limit or budget
     - result
   * - R13, skew over every ``clk`` sink, macro clock pins included
     - 57.8 ps at SS, 38.4 ps at FF
     - 80 ps
     - met
   * - R13, hold at the macros (macro clock table)
     - worst 57.7 ps at SS, 7.5 ps at FF
     - no negative slack
     - met
   * - R13, hold over the block
     - -8.7 ps at SS, -4.0 ps at FF, on three input-port endpoints, none at a macro
     - no negative slack
     - missed
   * - R13, hold buffer area
     - 3.98% of cell area
     - under 10%
     - met
   * - R15, insertion delay from the corner pin at SS
     - 431.1 ps routed (486.6 ps estimated at M5 on the same tree)
     - 350 ps (budget 335 ps)
     - missed
   * - R15, corner pin to a control tap, estimated
     - about 294 ps
     - 240 ps for trunk and branch
     - missed
   * - R15, tap to the latest register, estimated
     - about 166 ps
     - 95 ps
     - missed

The routed second pass (``build/next``, record *Second pass*), with the shallower tree, met the
skew limit (63.5 ps at SS, 44.4 ps at FF) and macro hold (worst 12.4 ps at FF), used 3.16% of cell
area for hold buffers, and came to 356.2 ps of insertion delay, 6 ps over the limit. Its hold misses
(under 7 ps at TT and FF) are on three read-back input registers, none at a macro.

The routed third pass (``build/pfr``, start E of record *Third pass*, commit 94695b8), with the two
middle branch levels and the control branches' detour taken out of the trunk, gave these figures
from ``make clock-checks`` and ``make macro-tables`` on its final database and, for slack, from
sign-off's own extraction:

.. list-table::
   :header-rows: 1

   * - finding
     - figure
     - limit or budget
     - result
   * - R13, skew over every ``clk`` sink, macro clock pins included
     - 56.3 ps at SS, 48.9 ps at FF
     - 80 ps
     - met
   * - R13, hold at the macros (macro clock table)
     - worst 65.7 ps at SS, 11.2 ps at FF
     - no negative slack
     - met
   * - R13, hold over the block
     - worst +32.3 ps at SS, +18.2 ps at TT, +0.3 ps at FF, in both modes
     - no negative slack
     - met
   * - R13, hold buffer area
     - 3.33% of cell area (10,369 cells)
     - under 10%
     - met
   * - R15, insertion delay from the corner pin at SS
     - 316.5 ps routed (333.7 ps estimated by the clock stage on M6)
     - 350 ps (budget 335 ps)
     - met

The split of the third pass's insertion delay between trunk, branch and local tree was not
measured on its routed database. Its setup miss (-19.8 ps at SS) is on ``u_descriptor`` paths, none
at a macro. Its worst path is clocked 47 ps later at launch than at capture (18 ps of it
returned as reconvergence pessimism): skew between two register branches, within the 80 ps limit
of R13 but against the path.

Run F (record *ECO stage with useful skew on the third pass's routed database*: start E's routed
database through the ECO stage of commit 9846fd1) put clock buffers ahead of 110 capturing
registers of ``u_descriptor`` to turn that skew the other way, and gave, from the same scripts and
sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - finding
     - figure
     - limit or budget
     - result
   * - R13, skew over every ``clk`` sink, macro clock pins included
     - 68.5 ps at SS, 48.9 ps at FF
     - 80 ps
     - met
   * - R13, hold at the macros (macro clock table)
     - worst 63.0 ps at SS, 3.0 ps at FF
     - no negative slack
     - met
   * - R13, hold over the block
     - worst +29.6 ps at SS, +15.3 ps at TT, +3.0 ps at FF, in both modes
     - no negative slack
     - met
   * - R13, hold buffer area
     - 3.33% of cell area (10,376 cells)
     - under 10%
     - met
   * - R15, insertion delay from the corner pin at SS
     - 328.7 ps, at a register behind a skew buffer
     - 350 ps (budget 335 ps)
     - met

Its setup miss fell to -0.9 ps at SS on one ``u_descriptor`` endpoint.

The fourth pass (record *Fourth pass*, a clean-checkout ``make signoff`` of commit f67ec25) ran the
same ECO stage with the skew step bounded by hold at the failing input alone. It put clock buffers
ahead of 121 registers, three of them with two, and gave, from the same scripts and sign-off's
extraction:

.. list-table::
   :header-rows: 1

   * - finding
     - figure
     - limit or budget
     - result
   * - R13, skew over every ``clk`` sink, macro clock pins included
     - 83.0 ps at SS, 47.6 ps at FF
     - 80 ps
     - missed
   * - R13, hold at the macros (macro clock table)
     - worst 61.4 ps at SS, 2.3 ps at FF
     - no negative slack
     - met
   * - R13, hold over the block
     - worst +23.5 ps at SS, +15.4 ps at TT, +2.3 ps at FF, in both modes
     - no negative slack
     - met
   * - R13, hold buffer area
     - 3.33% of cell area (10,401 cells)
     - under 10%
     - met
   * - R15, insertion delay from the corner pin at SS
     - 340.6 ps, at ``u_descriptor.update_age[6]`` behind two skew buffers
     - 350 ps (budget 335 ps)
     - met

The skew of R13 was missed through the ECO stage, whose two buffers at
``u_descriptor.update_age[6]`` took that register to 83.0 ps after the earliest sink, a parity
macro's clock pin. Skew before the ECO stage was not measured on this pass. The skew step now bounds each register's
arrival to the earliest sink's plus 70 ps and to 340 ps, which the fifth pass ran.

The fifth pass (record *Fifth pass*, a clean-checkout ``make signoff`` of commit 680f617) ran that
bound, with the clock trunk's nets rerouted together with the edited nets. Its skew step put clock
buffers ahead of 121 registers, one of them with two, and gave, from the same scripts and sign-off's
extraction:

.. list-table::
   :header-rows: 1

   * - finding
     - figure
     - limit or budget
     - result
   * - R13, skew over every ``clk`` sink, macro clock pins included
     - 70.4 ps at SS, 44.3 ps at FF
     - 80 ps
     - met
   * - R13, hold at the macros (macro clock table)
     - worst 61.4 ps at SS, 2.3 ps at FF
     - no negative slack
     - met
   * - R13, hold over the block
     - worst +28.5 ps at SS, +16.3 ps at TT, +2.3 ps at FF, in both modes
     - no negative slack
     - met
   * - R13, hold buffer area
     - 3.33% of cell area (10,400 cells)
     - under 10%
     - met
   * - R15, insertion delay from the corner pin at SS
     - 328.2 ps, at ``u_descriptor.stage_held`` behind two skew buffers
     - 350 ps (budget 335 ps)
     - met

The tree alone was measured afterwards on the same pass's databases by the commands of ``make
clock-tree-record``. After the clock stage, on placement estimates, it gave 58.0 ps of skew at SS and
61.3 ps at FF with 379.9 ps of insertion delay (the estimate's wire on M5 is slower than the routed
trunk on M6 and M7). After routing, on its extraction, it gave 52.2 ps at SS and 43.6 ps at FF with
309.6 ps. The ECO stage's useful skew therefore added 18.2 ps of skew at SS and 18.6 ps of insertion
delay.

On the first and second passes the insertion budget of R15 was not met. The local trees below the
control taps were four levels deep where the budget allowed about three. Routed on M6 and M7, the
same tree came out 55 ps faster than its estimate at M5.
