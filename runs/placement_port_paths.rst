Placement with timing repair, before and after the reset copies
===============================================================

Each run places the flow's synthesis with timing- and routability-driven global placement, scan
stitching, electrical repair and timing repair at SS with both corners loaded, and report timing
with placement parasitics and ideal clocks (``build/pfr/3_place.log`` for commit 031def8,
``build/pfr-b/3_place.log`` for commit c8899c7, ``build/pfr-c/3_place.log`` for commit d1ebd8b).

On 031def8 the repair started from ``setup wns -507.1`` and ended at::

   timing: ss setup wns -104.0 tns -17031.1, hold wns 9.0 tns 0.0
   timing: ff setup wns 67.0 tns 0.0, hold wns -10.3 tns -740.3

The worst paths began at the pins. ``wr_stripe[0]`` arrives at 480 ps (455 ps of budget and the
port driver) and reached ``u_ingress.wr_ready[3]`` through the acceptance logic at 955 ps, because
the next ready was decided from the beat in the current cycle. Before repair, the synchronized core
reset reached about 22,000 flops through one net. Commit c8899c7 gives every unit and parity bank
its own kept copy of the reset, takes the reset off data registers, decides ``wr_ready`` from
registers alone, and puts two-entry output stages on the egress and map ports.

.. list-table::
   :header-rows: 1

   * - figure
     - 031def8
     - c8899c7
     - d1ebd8b
   * - setup WNS at SS, before repair
     - -507.1 ps
     - -469.4 ps
     - -401.7 ps
   * - setup WNS at SS
     - -104.0 ps
     - -39.8 ps
     - -34.3 ps
   * - setup TNS at SS
     - -17,031 ps
     - -591 ps
     - -2,347 ps
   * - hold WNS at FF (ideal clocks)
     - -10.3 ps
     - -10.3 ps
     - -10.4 ps
   * - design area, macros and taps included
     - 44,525 um2
     - 44,788 um2
     - 45,082 um2
   * - SLVT share of cells
     - not measured
     - 8.8%
     - 7.2%

Commit d1ebd8b selects the descriptor's shared write port by one-hot registers, which removed the
entry-state paths; its worst endpoints are now the group table's counters
(``u_descriptor.group_allocated``, ``group_target``), which take the walker's tag through a 64-way
decode in the same cycle. The remaining worst path of c8899c7 is the walker's query port in the descriptor, a 256:1 read of
an entry's stripe offset followed by a 9-bit subtract, which ends at 899 ps against 859 ps required
at ``u_descriptor.query_stripe[8]``. It is the next RTL change: register the read and subtract in
the next cycle. The hold misses at FF are left to the clock tree stage, which repairs hold with
propagated clocks. The floorplan check passed all 82 items on the c8899c7 placement, and the early sign-off run passed
lock, taps, sdc, constrained and exceptions on it.
