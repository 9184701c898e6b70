Descriptor table area recovery
==============================

Release 1.1 synthesizes to 142,264 cells, of which the descriptor table holds about half. Before
the change each function of the table was measured by synthesizing ``pfr_descriptor`` alone with the
block's synthesis settings (ORFS synthesis for ASAP7 with the project's ``config.mk`` values and the
array mapping of ``flow/synth_arrays.tcl``, without its whole-block count assertions), once as
written and once with that function removed. The walker and the status stage were measured the same
way. A hierarchical synthesis of the whole block (``SYNTH_HIERARCHICAL=1 make synth``) gave the
figures by unit. The descriptor alone took 8 to 11 minutes a run at 4 threads, the walker and the
status stage under 75 seconds.

.. list-table:: functions, release 1.1 RTL, unit synthesized alone
   :header-rows: 1

   * - function removed
     - cells
     - flops
   * - ``pfr_descriptor`` as written (nothing removed)
     - 68,963
     - 7,920
   * - walker query port, with the stripe offsets and group counts that only it reads
     - 16,366
     - 1,760
   * - group table storage and update
     - 7,167
     - 960
   * - six 1-bit arrays
     - 6,778
     - 1,536
   * - tag array storage (compares and reads kept)
     - 5,169
     - 1,536
   * - release picker, releasing mask and its recheck
     - 4,500
     - 178
   * - head, release and pairing page one-hot registers
     - 4,404
     - 768
   * - fourth state bit
     - 3,587
     - 257
   * - the four index decoders
     - 2,976
     - 0
   * - ``pfr_status`` as written
     - 13,068
     - 2,325
   * - issue-order links (``list_next``, 256 x 8) and list tails
     - 11,548
     - 2,112
   * - ``pfr_walker`` as written
     - 10,434
     - 1,797
   * - relocation records
     - 3,121
     - 656
   * - failure queue (64 x 8)
     - 2,949
     - 524

The query port's own registers are 32 flops. Removing it removed the offset array too, because the
query was its only reader. Variants for the query port's state, tag and offset reads alone, the
status stage's reads and the release engine's rebuilt and stale reads were prepared but not run.

The change (commit f831189) keeps the state, tag and five flags of each entry in flops, moves the
lower flag and the stripe distance into word B, replaces the one-hot registers by decoders and the
picker by a search one entry a cycle. The three were made together and synthesized together, so
the table above, not a synthesis of each alone, gives their shares.

.. list-table:: whole block, ``make synth`` (flat) and ``SYNTH_HIERARCHICAL=1`` by unit
   :header-rows: 1

   * - unit
     - release 1.1 (320095f)
     - f831189
   * - ``pfr_descriptor`` with its release search
     - 68,070
     - 51,186
   * - ``pfr_egress``
     - 16,998
     - 16,959
   * - ``pfr_status``
     - 13,022
     - 12,958
   * - ``pfr_walker``
     - 10,516
     - 10,541
   * - ``pfr_window``
     - 5,444
     - 5,362
   * - ``pfr_ingress``
     - 5,168
     - 5,168
   * - ``pfr_parity`` and its four banks
     - 23,397
     - 23,397
   * - ``pfr_retire``
     - 1,007
     - 1,007
   * - top, ring node and core registers
     - 1,736
     - 1,736
   * - hierarchical total
     - 145,378
     - 128,334
   * - flat synthesis, cells
     - 142,264
     - 125,705
   * - flat synthesis, flops
     - 21,859
     - 18,904
   * - flat synthesis, cell area (um2, macros excluded, Liberty)
     - 17,118
     - 15,092

The saving, 16,559 cells, is what the measurements predicted, and the block stays 26% above the
specification's planned size of 100,000 cells. What remains in flops is what the sustained rate
needs in one cycle: the tags and states that the completion and failure broadcast compares and
writes, the status stage's tag and state read, the group table, and the status tracker's issue-order
links, which are written when a command leaves the egress. Moving the last into word B would need a
read-modify-write of the word for every command and status, up to one a cycle on one macro port,
and statuses cannot be held back, so it was not done.

With the locked bench, ``signoff run --only lock,design,bench,mutants,coverage`` on f831189's RTL
passed: bench 16 of 16 items with the sustained workload at 100% and a write-back of at most 4
cycles, mutants 27 of 30 and 19 of 20, coverage 97.8% of lines and 96.0% of branches. The extra runs
of ``tests/extra`` were written after that run started and were not in it.
