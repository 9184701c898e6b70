Recovery order
==============

Three faults of the walker let a rebuild XOR a page that was lost or not yet programmed into the page
it rebuilt. The engine then programmed that page and mapped it with a redirected update, and no error
was set. Each fault has its own run in ``tests/extra`` (``tests/README.rst``, *Recovery order runs*).

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - run
     - cause in ``rtl/pfr_walker.sv`` before the fix
     - fix (commit 34895e8)
   * - ``pending_disturb``
     - A failed group disturbs its lower pages only in its walk, which waits for every status of the
       group. The stripe checks saw only table states, and ``failure_seen`` covered only a failure
       between the check and the bank claim. A rebuild read a stripe member whose pairing page had
       failed 2,500 cycles earlier, in a group still waiting for a status.
     - No rebuild reads or programs its bank while the failure queue holds a group. The lost-page
       check defers, the claim aborts, and after the reads return the rebuild goes back to waiting,
       checked again before the descriptor write. A walkable group is walked before returned reads
       are judged, and the read-back timer stops once every page has returned.
   * - ``unrecorded_move``
     - The overflow register kept the youngest stripe age of a move without a record, and only
       stripes within 64 ages of it on either side counted. A lower page rebuilt late moved without a
       record for a stripe much older than that age, and a later rebuild of the same stripe read the
       moved page at its old address.
     - Every stripe up to 64 ages past the overflow age counts, older ones included. Ages are compared
       from 64 behind the head, so that the 9-bit ring does not fold them.
   * - ``closing_parity``
     - The open stripe was looked at only when the 64-age stripe check ended. A closing beat inside
       the check allocated the parity page behind the scan, and by the end the stripe was closed, so
       the rebuild read the parity page about 2,000 cycles before its status.
     - The stripe counts as open if it was open at any time from the start of the check to its end.

Runs
----

The runs were built with Verilator from the testbench and ``design.json`` with sign-off's compile
flags, once on the walker of commit 506b8a9 and once on the fixed walker, all else equal. Lines from
the unfixed runs:

.. code-block:: text

   pending_disturb   BENCH note cycle 10395: rebuild reads PPA 00180700, disturbed by a failure that the walker has not yet taken
                     BENCH ERROR cycle 12578: program with data to unexpected PPA 0017e800
                     BENCH ERROR cycle 12893: unexpected redirected update LPN 00001001 PPA 0017e800
   unrecorded_move   BENCH note cycle 42243: rebuild reads PPA 00001c00, disturbed by a failure that the walker has not yet taken
                     BENCH ERROR cycle 43910: program with data to unexpected PPA 0007e800
                     BENCH ERROR cycle 46123: register 0104 reads 00000000, expected 00000010 mask 0000007f
   closing_parity    BENCH ERROR cycle 44281: rebuild reads PPA 00000800 in flash state 4 (not passed, or failed)

.. list-table::
   :header-rows: 1

   * - run
     - walker of 506b8a9
     - fixed walker
   * - ``pending_disturb``
     - failed, 9 errors
     - passed, ``unrecoverable`` set
   * - ``unrecorded_move``
     - failed, 3 errors
     - passed, ``unrecoverable`` set
   * - ``closing_parity``
     - failed, 1 error, in one of its six phases (closing page 168 cycles late)
     - passed
   * - ``search_order``, ``refused_check``, ``pairing_gone``
     - passed
     - passed
   * - the twelve runs of ``tests/cases``
     - passed (release 2.0 freeze)
     - passed

On the fixed RTL, ``signoff run --only bench`` passed 16 of 16 items with the sustained workload at
100% and parity write-back within 4 cycles, ``--only coverage`` gave 97.7% of lines and 96.0% of
branches with the three new runs listed, and ``--only mutants`` caught 27 of 30 and 19 of 20, as at
the freeze, in a run made before they were listed.

Only one of ``closing_parity``'s six phases meets the fault on the unfixed RTL, so a timing change in
another unit could move it out of the window. The reference model holds a rebuild only while a
queued group disturbs a page of its own stripe, where the RTL holds it for any queued group; the
outcomes of every run agree.
