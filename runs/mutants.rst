Mutant runs
===========

``signoff run signoff/pfr.toml --only lock,design,bench,mutants`` on commit 031def8 (folder
``build/signoff/mut1``) caught 22 of 30 mutants over all modules, against a bar of 26::

   FAIL  mutants      1 of 2 items passed, 949 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

Most survivors sat in one copy of the descriptor's 64-entry group table (an arm for a walk that
reissues nothing, the count of a walk that reissues two pages, the active flag of tag 59) and in
the reservation count, which the runs never took past 4. The recovery run now walks every group tag
twice, once on a parity page that fails alone and once on a two-page group whose later page fails,
and the abandon run holds a second stripe back while a width-7 stripe still has six entries in
reserve. The run on commit c8899c7 (folder ``build/signoff/mut2``) then gave:

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - 031def8
     - c8899c7
   * - over all modules
     - 26 of 30
     - 22
     - 26
   * - control logic
     - 14 of 20
     - passed
     - 16

The margin over all modules is zero. Survivors that stay, with the reason:

- a read sequence counter's bit 3: a rebuild reads at most seven pages, so the count never reaches 8;
- ``query_in_table`` bit 2: it gates only the disturb step, which does nothing to the free entries
  that the mutant can add;
- the lost reset of one entry's state, and the inverted reset of one entry's ``pair_passed``: each
  shows only when a core reset hits while that one entry holds a particular state, which no run of
  the time budget makes likely for an entry chosen at random;
- window entry 28 never matching: cheap to catch by giving the 29th of the order run's younger
  releases the exposed head's LPN, which was not done.

The twelve runs took 37.1 s together in the bench check of the second run, against 40 s allowed.

A third run on commit d1ebd8b (folder ``build/signoff/mut3``), after the descriptor's write ports were
selected by one-hot registers, caught 25 of 30 over all modules, one short of the bar::

   FAIL  mutants      1 of 2 items passed, 1141 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The new survivor is the release value of one entry (``u_descriptor.entry[68].release_value[1]``
inverted), which the per-entry release logic of that commit brought into the draw; window entry 28
survives again. Both change what the map port sends for one entry and are owed a better test. The
control draw passed. The bench's runs took 41 s in all, which sign-off notes as over 40 s.

A fourth run, on commit 6c33dcb (folder ``build/signoff/function``, with coverage), followed the
better tests for window entry 28 and entry 68's release value::

   PASS  bench        16 of 16 items passed, 62 s
   PASS  coverage     8 of 8 items passed, 76 s
   PASS  mutants      2 of 2 items passed, 643 s

It caught 27 of 30 over all modules and 18 of 20 in control logic (one more of each proved
equivalent). The survivors are the read count's bit 3 and ``query_in_table`` bit 2 from the list
above, the reset value of one entry's ``pair_passed``, which allocation always overwrites before it is
read, and two in control logic: a rebuild claim aborted by a failure that arrives within a window of
a few cycles (``u_walker.rebuild_waiting``), and ``group_failed`` left set when a group is allocated
again (``u_descriptor.group_failed``). Coverage reached 98.5% of lines and 97.2% of branches, with
five unreachable branches excluded in ``signoff/coverage.toml``.
