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

Three runs followed the tests for the owed cases, all with ``-j 3``. The first, on a copy of the
working tree before commit 160cf39 (RTL of commit ddc3e12, folder ``build/verif-runs/mutants``),
left out the order run's last step, which failed on that RTL (the descriptor fault that commit 160cf39
fixed). It gave the same figures as the fourth run, 27 of 30 and 18 of 20, with the same survivors.
The new stripe step had missed ``u_walker.rebuild_waiting`` because the draw mutates that register's
logic alone: the claim is still given up, but the wait stays set with the previous rebuild's expected
reads. That step now runs with ``CONTROL.timeout`` at 2, so the stale wait times out and sets
``ERRORS.read_timeout`` before the next claim. The second run, on commit 69f1bf7 with that change,
caught 27 of 30 and 18 of 20 (folder since overwritten by the third). Its draw held a new survivor,
the ``GROUP_START`` arm of ``group_walking`` in one tag's copy, which lets that group complete before
its walk ends. The recovery run's walks of every tag on two data pages now get their statuses 10
cycles after the commands, so a reissued page passes while its group's walk goes on; builds with the
arm removed for tag 23, 59 or 63 then fail the recovery run and pass the one before.

The third run is on commit 69f1bf7 with both changes (folder ``build/verif-runs/mutants-final``,
``signoff run signoff/pfr.toml --only mutants,coverage``)::

   PASS  mutants      2 of 2 items passed, 1248 s
           pass all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
           pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - fourth run (6c33dcb)
     - 69f1bf7 and this record's tests
   * - over all modules
     - 26 of 30
     - 27
     - 27
   * - control logic
     - 14 of 20
     - 18
     - 19
   * - lines
     - 90%
     - 98.5%
     - 98.5% (1,894 of 1,922)
   * - branches
     - 90%
     - 97.2%
     - 97.1% (794 of 818)

The four survivors cannot be shown at the ports, so they stay:

- 21, bit 3 of a read sequence count: a rebuild sends at most seven reads under one number;
- 23, bit 2 of the ``query_in_table`` distance: the walker reaches the disturb step only for a pair
  distance within the table, where the mutant still reads true;
- 27, the reset value of ``pair_passed``: allocation overwrites it before it is read;
- 105, ``group_failed`` left set when a tag is allocated again: since commit 160cf39 a group is failed
  only while it is active and not picked for release, and an inactive group has no status or walker
  failure to come, so the flag is clear whenever the tag is free. A mutant that drops the clear for
  every tag passed the nine runs that walk failures in a separate build (workload, ring and
  ring_reset were not run).

The branch missed since the fourth run is the walker's wait for the descriptor macros in ``P_READ``,
which an allocation in the same cycle no longer hits after the recovery run's timing changed. None of
the three runs checked gate-level simulation.

The bench check on the same tree (folder ``build/verif-runs/bench-final``) put the twelve runs at
38.2 s and 710,923 simulated cycles, against 36.1 s and 681,001 cycles before these tests (folder
``build/verif-runs/bench-before``). The machine was shared with a layout run, and a bench check of
nearly the same tree under heavier load gave 40.9 s, which sign-off notes as over 40 s.

Faults outside the draw
-----------------------

One fault outside sign-off's draw passed every run of the main bench and of the extra benches on
commit 1b4a74d: the walker's failure queue count without its reset (``rtl/pfr_walker.sv``, the
line ``queue_count <= 7'd0;`` in the reset branch of the failure queue, removed). The bench starts
every register at zero, so the fault shows only after a core reset that lands while a failed group
waits in the queue, and no run made one: the third reset of ``+test=core_reset`` lands inside a
walk, after its group has left the queue. The count then outlives the reset while the read and write
positions return to zero, and the walker takes a stale entry and then reads one entry ahead of the
writes, so no later failure is walked.

The new run ``+test=../extra/queued_reset`` (``tests/README.rst``, *Reset run*) resets the core 200
cycles after a failing status whose group waits for its second page's held status. Both builds
below are Verilator builds of the bench as sign-off makes them (``+verilator+seed+1``), with the RTL
unchanged; the fault was made in a copy of ``rtl`` outside the repository:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=../extra/queued_reset``
   * - commit 1b4a74d
     - BENCH PASS, 20,595 cycles, ``RETIRED`` 2, ``OCCUPANCY`` 0
   * - commit 1b4a74d with the queue count's reset removed
     - BENCH FAIL with 6 errors: buffers 0106 and 010a never returned, their LPNs 1006 and 100a never
       mapped, ``RETIRED`` 0 (2 expected), ``OCCUPANCY`` 0x00030008 (0 expected)

On the faulty copy the other 27 runs, the main bench's twelve and the fifteen earlier extra runs,
each ended with BENCH PASS in the same build.

``make function`` with the new run in the ``[[extra_bench]]`` (folder ``build/signoff/function``,
02:00 to 02:09 UTC on 2026-12-27, on the tree of this record's commit before its documents) gave lock, design, bench (16 of
16, 49 s for the main bench's runs), coverage (97.8% of lines and 96.3% of branches by the main bench
alone) and mutants (27 of 30 and 19 of 20, survivors 20, 22, 27 and 103) passed, the same figures
as before the run was added.
