Recovery holds and stripe-mates
===============================

After the recovery order fixes, four more faults of the walker remained. In two of them a rebuild
XORed a stripe-mate whose flash copy the engine knew to be disturbed, programmed the result and
mapped it with a redirected update, with no error. In the other two the engine hung: the hold on
rebuilds, or the failure queue itself, waited for a failed group that could not become ready until
the lost page at the head had been rebuilt. Each fault has its own run in ``tests/extra``
(``tests/README.rst``, *Recovery order runs*), written from the specification against the walker of
commit ffef5b5.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - run
     - cause in the walker of ffef5b5
     - fix (commit 869f283)
   * - ``release_disturb``
     - A walk that disturbs a page whose release is under way hands the disturbance to the
       descriptor, which applies it when the release ends. The stripe checks counted only the lost
       and dropping states as lost, so the releasing page was read as a good member.
     - The descriptor's disturbed flag is on the query port, and a member that carries it counts as
       lost.
   * - ``gone_member``
     - A lost page whose rebuild is abandoned (unrecoverable, ``rb_error``, time-out) or that a walk
       without a spare block frees leaves the table. The checks then saw an ordinary free entry, so a
       later loss in the stripe read the abandoned page's disturbed copy.
     - A 512-bit map, indexed by the age of a stripe's first page and cleared when that age is
       allocated again, marks each stripe that lost a page this way. Ages in the table span at most
       320, so the map never aliases. A rebuild of a marked stripe is abandoned as unrecoverable.
   * - ``unready_hold``
     - Every rebuild waited while any group sat in the failure queue. A failed group whose second
       page could be allocated only once the lost head had been rebuilt held that rebuild for good.
     - The stripe check scans 256 ages, so it also reaches every page that can pair with a member.
       A page of a failed group not yet walked whose lower page is a member holds the rebuild while
       that member is still held by its group, and abandons it as unrecoverable when the member has
       been released. Only a failure that arrives after the check has begun sends the rebuild back.
   * - ``unready_queue``
     - The walker queried only the group at the head of the failure queue. A group that waited for
       an allocation blocked the groups behind it, among them the one whose walk would free the head.
     - A queued group whose pages are not all allocated is moved to the back of the queue. A group
       that waits only for statuses is still waited for, as before.

The stripe check now holds the release engine off the descriptor macros for about 256 cycles
instead of 64.

Runs
----

The runs were built with Verilator from the testbench and ``design.json`` with sign-off's compile
flags, once on the walker of ffef5b5 and once on 869f283, all else equal. Lines from the runs before
the fix:

.. code-block:: text

   release_disturb   BENCH ERROR cycle 21638: program with data to unexpected PPA 000be800
                     BENCH ERROR cycle 46057: unexpected redirected update LPN 00001001 PPA 000be800
   gone_member       BENCH ERROR cycle 37697: program with data to unexpected PPA 000be800
                     BENCH ERROR cycle 38012: unexpected redirected update LPN 00001003 PPA 000be800
   unready_hold      BENCH FAIL watchdog at cycle 120001
   unready_queue     BENCH FAIL watchdog at cycle 200001

.. list-table::
   :header-rows: 1

   * - run
     - walker of ffef5b5
     - walker of 869f283
   * - ``release_disturb``
     - failed, 5 errors, ``ERRORS`` 0x00 where 0x10 is expected
     - passed, no rebuild read, ``unrecoverable`` set
   * - ``gone_member``
     - failed, 8 errors, each of its four steps (abandoned as unrecoverable, ``rb_error``,
       ``read_timeout``, no spare block) programmed a rebuilt page from a disturbed copy
     - passed, ``unrecoverable`` set
   * - ``unready_hold``
     - failed on the watchdog, allocations stopped at 250
     - passed, the lost page rebuilt before the table filled, and the waiting group walked after
       its second page
   * - ``unready_queue``
     - failed on the watchdog, the pairing page's group never walked
     - passed, also in its second step, where the ingress stalls at a span of 250 before the
       rebuild
   * - the six earlier extra runs
     - passed
     - passed
   * - the twelve runs of ``tests/cases``
     - passed
     - passed (workload 100.00%, parity write-back 4 cycles)

With ``WINDOW_DEPTH`` 48 (the default changed in a scratch copy, scripts regenerated), ``order``,
``workload``, ``pending_disturb``, ``closing_parity`` and the four new runs passed on 869f283. They
were not run at 48 on the walker before the fix.

``make function`` on commit 204982d (lock, design, bench, mutants and coverage, ten extra runs)
passed 16 of 16 bench items, caught 27 of 30 and 19 of 20 mutants with the four survivors of the
run record *Mutant runs*, and gave 98.2% of lines and 96.4% of branches.

Cost
----

``make synth`` gave 131,670 cells on 869f283, against 126,259 on 6c60bf7 (+5,411). The
new registers are the 512 bits of the map and the 128 bits of the stripe check's two member masks,
each with its decoders, and the map's 512-to-1 read multiplexer. The synthesis is flat, so the split
by function was not measured.

Not covered
-----------

- No run frees a parity page or a rebuilt page in a walk without a spare block and then loses a
  page of its stripe. The exposed page freed that way is covered by ``gone_member``.
- A data page whose own program failed in a walk without a spare block is released with a stale
  update and is not counted as lost by later rebuilds of its stripe. The reference model does the
  same. This was not changed here. Commits 91a096a and 25879f0 mend it (run record *Failed page
  without a spare block*).
- A rebuild still waits for a stripe-mate whose own group has failed, however long that group
  waits for an allocation. A member lies within 63 ages of the stripe start and its group within
  63 more, so that allocation fits in the table with the lost page at the head. No run forces it.
- ``unready_hold`` gives filler tags again about 220 allocations after their last use. This is
  allowed, since their groups have passed, but it is under the 256-allocation count that the write
  path can see at the ports.
- The Murphi message model still walks only the group at the head of its failure queue and was
  not run.
