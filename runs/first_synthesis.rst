First synthesis of the full RTL
===============================

The first complete RTL (commit f369643) was synthesized by the flow's synthesis stage at the slow
corner with ``SYNTH_ARGS = -noabc`` and LVT, RVT and SLVT cells. The plan had estimated 50,000 cells
and 7,000 um2 of cell area.

From ``build/pfr/1_synth_stat.txt``::

   177031 4.58E+04 cells
   Chip area for module '\pfr_top': 45822.373660
     of which used for sequential elements: 7299.331200 (15.93%)

The floorplan stage then sized the core at 53% utilization::

   floorplan: cells 22012.1 um2, macros 24315.1 um2, core 417.960 x 208.980 um, utilization 53.04%

The count is 3.5 times the estimate and over the sign-off size limit of 150,000 mapped cells (1.5
times the specification's 100,000). To find where the cells were, each unit was synthesized alone to
generic gates (Yosys with ABC on simple gates, macros as black boxes):

.. list-table::
   :header-rows: 1

   * - module
     - generic cells
   * - ``pfr_descriptor``
     - 100,831
   * - ``pfr_parity`` (four banks)
     - 15,208
   * - ``pfr_walker``
     - 11,941
   * - ``pfr_window`` (32 entries)
     - 8,928
   * - ``pfr_status``
     - 8,367
   * - ``pfr_egress``
     - 6,206
   * - ``pfr_ingress``
     - 2,395
   * - ``pfr_retire``, ``pfr_registers``, ``pfr_ring``
     - under 600 each

The descriptor table's per-entry logic was the cause: each of the 256 entries compared up to ten
index sources against its own number, and several fields were read through separate 256:1
multiplexers. The decision was to restructure the descriptor table before the layout, sharing one
decode per index source and scanning the live span sequentially for the rare walker queries, and to
keep ``WINDOW_DEPTH`` at 32, because its range of 16 to 48 moves the count by only about 4,000 cells.
The core's 209 um height clears the 170 um that the parity tiers need, so the parity macros keep
their planned orientation.
