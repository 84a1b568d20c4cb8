001: cell count and lane count
==============================

The first synthesis of the full design, at 8 lanes on the RTL as it stood
before commit 1e13e4d, gave 49,151 logic cells. The count is ``logic_cells``,
the cells that the sign-off size check counts, buffers and ties aside
(``scripts/count_cells.py``). The RTL still changed after that run, so the
lane counts were compared again at commit bc9f74d with the committed flow
(``make synth FLOW_OUT=build/countN LANES=N``, ``flow/synth.tcl`` with
``flow/abc.script``):

.. list-table::
   :header-rows: 1

   * - LANES
     - Logic cells
     - Flops
     - Clock gates
   * - 6
     - 48,260
     - 3,587
     - 63
   * - 7
     - 54,579
     - 3,802
     - 66
   * - 8
     - 59,577
     - 3,917
     - 68
   * - 12
     - 80,679
     - 4,782
     - 84

Every lane count is well above the planned 31,000 cells, so the lane count
nearest that figure is taken: LANES = 6 (commit f54e1ea, made on an earlier
set of counts that gave the same order). At 6 lanes each lane selects its
tap from the whole delay line and the spine carries two phases, so a lane
costs more than at 8, but the whole stays about 11,000 cells below 8 lanes.
All counts are within the size check's limit of 1.5 times the locked
62,000.

What this leaves open: the 31,000-cell estimate is not met at any lane
count. The datapath is most of the count (six lanes of about 4,400 cells
each, the peak unit about 13,000 and the derotator about 4,500), and no unit
is shrunk to reach a size.
