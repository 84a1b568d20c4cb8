001: cell count and lane count
==============================

The first synthesis of the full design was run at the RTL of commit 1e13e4d
with the flow's synthesis script (``flow/synth.tcl``, ABC script
``flow/abc.script``), once for each of four lane counts, to set LANES. The
count is ``logic_cells``, the cells that the sign-off size check counts,
buffers and ties aside (``scripts/count_cells.py``).

.. list-table::
   :header-rows: 1

   * - LANES
     - Logic cells
     - Flops
     - Clock gates
   * - 6
     - 48,688
     - 3,556
     - 63
   * - 7
     - 55,485
     - 3,771
     - 66
   * - 8
     - 49,151
     - 3,748
     - 23
   * - 12
     - 81,284
     - 4,751
     - 84

Every lane count is well above the planned 31,000 cells, so the lane count
nearest that figure is taken: LANES = 6 (commit f54e1ea). At 6 lanes each
lane selects its tap from the whole delay line and the spine carries two
phases, which is why 6 lanes saves only about 460 cells against 8. A
synthesis without ABC's ``buffer -c`` step gave 48,668 at 6 lanes and
59,212 at 8, so the choice does not depend on that step.

The flow as committed in aab93f6 gives 48,725 logic cells at 6 lanes
(``build/flow/reports/synth_cells.txt``), against the size check's limit of
1.5 times the locked 62,000.

What this leaves open: the 31,000-cell estimate is not met at any lane
count. The datapath is most of the count (six lanes of about 4,400 cells
each, the peak unit about 13,000 and the derotator about 4,500), and no unit
is shrunk to reach a size.
