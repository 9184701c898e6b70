RTL check: registers that synthesis merged, copied or recoded
=============================================================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by register. On the second
pass it failed because synthesis had packed register arrays into wide words (1,725 registers without
a partner). Commit 41c5650 maps arrays of up to 64 entries before widening. That netlist still failed.

Runs
----

Both runs were ``signoff run signoff/pfr.toml --only rtl`` on a netlist placed only as far as the
floorplan stage, copied in as the final database, so that the check's pairing could be judged before
a routed build.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - synthesis hook
     - result
   * - ``build/signoff/rtl3``
     - commit b2d0f17
     - commit 41c5650
     - fail: 83 RTL registers and 84 netlist registers without a partner, 1,445 next states and 8 macro
       inputs differ (2,894 s)
   * - ``build/signoff/pairing-fp``
     - commit 160cf39
     - the hook below
     - every item proved: 21,843 of 21,843 next states, 344 of 344 outputs, 2,454 of 2,454 macro inputs
       (1,286 s)

Cause
-----

The netlist of the first run was traced by hand and with Yosys logs. Three things lose names:

- ``opt_merge`` joins registers with equal next states, so one flip-flop is kept under one name:
  ``release_index`` under ``release_age``, ``word_b_addr`` under ``word_a_addr`` (``Redirecting output
  \Q: \u_descriptor.word_b_addr = \u_descriptor.word_a_addr``) and ``rebuild_finish`` under
  ``walker_set_rebuilt``. The 8 macro inputs are ``u_word_b``'s address, which now came from
  ``word_a_addr``.
- For ``offset`` and ``list_next``, which took the stock memory path, ``memory_dff`` merged the read
  address register into the port (``merged address FF to cell``), and ``memory_map`` rebuilt it as 16
  unnamed copies of ``query_index`` and ``pop_index``.
- FSM extraction recoded ``walker_group_op`` one-hot under its own name, so its bits no longer
  matched the RTL's. Every group-table register reads it, which accounts for the 906 registers whose
  next states differed. The other 539 unmatched registers each read one of the registers above.

The hook now maps arrays with at most 8 read ports early as well, keeps the six equal registers
apart with ``keep``, and sets ``fsm_encoding "none"`` on ``walker_group_op``. Each selection asserts
its count, so a renamed register stops synthesis. The synthesis with the hook gave 142,264 cells
against 142,745 and 21,859 flip-flops against 21,860.

What is open
------------

The third pass was synthesized before this hook was written, so its ``rtl`` check still fails on the
names above. The hook is committed after that pass's sign-off run and will take effect in the next
pass from synthesis. Timing of the netlist with the hook has not been run: ``query_index`` and
``pop_index`` now drive their read trees without the copies.
