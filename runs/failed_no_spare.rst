Failed page without a spare block
=================================

After the recovery holds and stripe-mates fixes, one more way remained for a rebuild to read a
page without a good copy. A walk that finds no spare block releases the data pages of its group
with stale updates. A page among them whose own program failed has no good copy in flash, nor has a
held page that a pairing page disturbed, but the walker marked the stripe in the 512-bit map only
for a parity page or a rebuilt page that it freed. A later loss in the same stripe then read the
bad copy, XORed it into the rebuilt page and programmed it, and a rebuilt data page was mapped by a
redirected update, with no error. Five runs in ``tests/extra`` (``tests/README.rst``, *Recovery
order runs*) were written from the specification against the walker of commit 8fbbb5d and the two
walkers that followed it.

Cause and fix
-------------

.. list-table::
   :header-rows: 1

   * - run
     - input
     - outcome on the walker of 8fbbb5d
   * - ``failed_no_spare``
     - lower pages A and X of a stripe of two in block 24, no spare block on die 0. A fails and is
       released with a stale update, and X's pairing page fails 20,000 cycles later.
     - X's rebuild reads A's failed copy, programs X and sends a redirected update
   * - ``failed_no_spare_parity``
     - two stripes of two in block 27, each die's two pages one group, no spare block on die 0. The
       upper page on die 0 fails, and the parity group fails 20,000 cycles later.
     - the rebuild of the upper parity page reads the failed upper page and programs its bank
   * - ``disturbed_no_spare``
     - lower page L of a stripe in block 28 on die 0, no spare block on die 0, held by its group
       (its second page's status held back) when its pairing page, a group of its own, fails. L's
       group fails and its walk releases L with a stale update. Stripe-mate X on die 7 is lost
       20,000 cycles later.
     - X's rebuild reads L's disturbed copy, programs X and sends a redirected update
   * - ``wrapped_no_spare``
     - lower page L and its pairing page U in one group on die 0 without a spare block, U failing.
       In block 30 L lies at a lower table index than U, in block 31 at index 248 with U at index 0
       after the wrap. Stripe-mate X is lost 20,000 cycles later.
     - block 30: X's rebuild is abandoned; block 31: X's rebuild reads L's disturbed copy, programs X
       and sends a redirected update
   * - ``passed_no_spare``
     - page K of a stripe in block 29 on die 0 without a spare block, whose own program passed and
       that no page disturbs, in a group with a page F that fails. Stripe-mate X is lost 20,000
       cycles later.
     - X is rebuilt from K, as it must be

Commit 91a096a took the page's failed state at the page query as the sign of a failed copy. A group
failure sets every held page of the group to the failed state, so a page whose own program passed
also marked its stripe, and ``passed_no_spare`` then abandoned a rebuild that could read it.
Commit 25879f0 replaces that test:

- The descriptor keeps a ``copy_failed`` bit for each entry. It is set when a failed status, or the
  walker's failure of a held page that a pairing page disturbed, is applied to the entry, and is
  cleared at allocation and when the walker reissues the page. The walker reads it at the page
  query and, in a walk without a spare block, marks the page's stripe when the bit is set.
- In a walk without a spare block, a lower page of the walked group that the walk has not yet
  reached (it lies at a higher table index than its pairing page) is read for its stripe, which is
  then marked, since its copy was disturbed and no state change records it. A lower page already
  released in the walk is marked disturbed, becomes lost at the end of its release, and its
  rebuild is abandoned for want of a spare block, which marks the stripe as before.

Any other page of the group keeps its good copy and is still a surviving member. The reference
model keeps a mark for a page whose own program failed or that another group's failure disturbed
while it was held, clears it when a reissued page passes, and in a walk without a spare block frees
without a good copy each marked page and each lower page of a page of the walked group. The scripts
of ``tests/cases`` and of the ten earlier extra runs regenerate unchanged.

Runs
----

The runs were built with Verilator from the testbench and ``design.json`` with sign-off's compile
flags, on the walkers of 8fbbb5d, 91a096a and 25879f0, all else equal. Lines from the runs that
failed:

.. code-block:: text

   8fbbb5d
   failed_no_spare         BENCH ERROR cycle 30078: rebuild reads PPA 00001800 in flash state 3 (not passed, or failed)
                           BENCH ERROR cycle 31425: program with data to unexpected PPA 0007e800
                           BENCH ERROR cycle 31740: unexpected redirected update LPN 00001002 PPA 0007e800
                           BENCH ERROR cycle 33189: register 0104 reads 00000002, expected 00000012 mask 0000007f
   failed_no_spare_parity  BENCH ERROR cycle 29865: rebuild reads PPA 00001b01 in flash state 3 (not passed, or failed)
                           BENCH ERROR cycle 31212: program with data to unexpected PPA 000be801
   disturbed_no_spare      BENCH note cycle 29661: rebuild reads PPA 00001c00, disturbed by a failure that the walker has not yet taken
                           BENCH ERROR cycle 31008: program with data to unexpected PPA 001fe800
                           BENCH ERROR cycle 31323: unexpected redirected update LPN 00001001 PPA 001fe800
                           BENCH ERROR cycle 32771: register 0104 reads 00000002, expected 00000012 mask 0000007f
   wrapped_no_spare        BENCH note cycle 117843: rebuild reads PPA 00001f00, disturbed by a failure that the walker has not yet taken
                           BENCH ERROR cycle 119193: program with data to unexpected PPA 0007e900
                           BENCH ERROR cycle 119508: unexpected redirected update LPN 0000107f PPA 0007e900

   91a096a
   passed_no_spare         BENCH ERROR cycle 31085: redirected update of LPN 00001002 seen 0 times, expected once
                           BENCH ERROR cycle 31085: LPN 00001002 maps to 00041d00, expected 0007e800
                           BENCH ERROR cycle 31332: register 0104 reads 00000012, expected 00000002 mask 0000007f

.. list-table::
   :header-rows: 1

   * - run
     - walker of 8fbbb5d
     - walker of 91a096a
     - walker of 25879f0
   * - ``failed_no_spare``
     - failed, 4 errors, ``ERRORS`` 0x02 where 0x12 is expected
     - passed
     - passed, no rebuild read, ``ERRORS`` 0x12
   * - ``failed_no_spare_parity``
     - failed, 2 errors
     - passed
     - passed, no rebuild read, ``ERRORS`` 0x12
   * - ``disturbed_no_spare``
     - failed, 3 errors
     - passed
     - passed, no rebuild read, ``ERRORS`` 0x12
   * - ``wrapped_no_spare``
     - failed, 2 errors (block 31)
     - passed
     - passed, no rebuild read in either block
   * - ``passed_no_spare``
     - passed
     - failed, 3 errors, X abandoned as unrecoverable
     - passed, X rebuilt from K, ``ERRORS`` 0x02
   * - the ten earlier extra runs
     - passed
     - passed
     - passed
   * - the twelve runs of ``tests/cases``
     - passed
     - passed
     - passed (workload 100.00%, parity write-back 4 cycles)

With ``WINDOW_DEPTH`` 48 (the default changed in a scratch copy, scripts regenerated), ``order``,
``workload``, ``window``, the five new runs and the six extra runs of the two earlier walker fixes
passed on 25879f0. They were not run at 48 on the earlier walkers.

In a copy of ``disturbed_no_spare`` that gives die 0 spare entries (not committed), L's group is
reissued, X's rebuild reads L at its new address and is programmed and redirected, and the run
passes on 8fbbb5d and on 91a096a, so the run fails on 8fbbb5d for the missing spare block and not
for another reason.

Not covered
-----------

- No run frees a parity page or a rebuilt page in a walk without a spare block and then loses a
  page of its stripe.
- A pairing page lies on the die and block of its lower page, so in ``disturbed_no_spare`` both
  walks find no spare block. No run has the pairing page reissued while the lower page's group finds
  no spare block, which needs the lower page's group to have moved to another block first.
- In ``passed_no_spare`` page K carries no lower-page flag while X, in the same stripe, does. The
  specification sets the flag for each page and does not forbid the mix, but the run rests on that
  reading.
- The ``wrapped_no_spare`` step in block 30 passes on 8fbbb5d too. Only the step across the wrap
  separates the walkers.
