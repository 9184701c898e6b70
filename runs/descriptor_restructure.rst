Descriptor table restructure
============================

After the first synthesis (*First synthesis of the full RTL*), each unit was synthesized alone to
generic gates with Yosys (ABC on simple gates, macros as black boxes), before and after the
restructure of commit 031def8.

.. list-table::
   :header-rows: 1

   * - module
     - f369643
     - 031def8
   * - ``pfr_descriptor``
     - 100,831
     - 59,062
   * - ``pfr_parity``
     - 15,208
     - 13,189
   * - ``pfr_walker``
     - 11,941
     - 7,573
   * - ``pfr_window``
     - 8,928
     - 8,953
   * - ``pfr_status``
     - 8,249
     - 8,249
   * - ``pfr_egress``
     - 6,206
     - 6,206
   * - ``pfr_ingress``
     - 2,395
     - 2,641
   * - whole design
     - 155,857
     - 107,015

Each index source is now decoded once for all 256 entries, entry updates share write ports, the
walker scans the live span one entry a cycle, and the bank's separate hold register is gone. The
flow's synthesis of 031def8 gave 138,986 cells (41,116 um2 including macros), and the floorplan a
core of 396.36 x 198.18 um at 52.99%.

What is left in the descriptor, measured by removing one read port at a time: the walker's query
port about 13,000 cells, the release picker and its reads about 9,800, the status stage's tag read
about 3,900, and the 256 entries about 110 cells each. The plan's estimate of 50,000 cells is not
reached; the next candidates are taking the walker's tag and stripe from descriptor word B and
narrowing the release picker's reads.
