Baarn-RTT integration notes
===========================

``baarn_rtt`` is delivered as one flat hard block for a single instance per
chip. It sits between the modem to the north and the application subsystem
to the south, and it uses Metal1 to TopMetal1. TopMetal2 is left to the top
level, including over the block. The figures on this page are release
1.1.1's, from run 016 (``runs/016-release-1.1.1.rst``), unless another run
is named. Release 1.1.2 changes those listed in its section.

Release 1.1.2
-------------

Release 1.1.2 is release 1.1.1 laid out again with antenna diodes at the
SRAMs. Every SRAM input that no tie cell drives and every gate that an SRAM
output drives has its own ``sg13g2_antennanp``, and the ECO stage puts a
diode at each gate that the strict antenna deck still finds over the
limit. The function, ports, pin shapes and places, pin order and outline
are release 1.1.1's. The GDS passes the kit's antenna deck made strict
(``make antenna``), which counts a diode or driver only from the layer
that joins it to the gate and so finds faults that the kit's deck and
OpenROAD's check pass. Release 1.1.1's GDS, built again, has 10 gates over
the limit of 200 inside three SRAMs, the worst at 220 (run 017).

The netlist holds the new diodes, which carry no function and have no
timing arcs. The clock trees are built by the same steps. The models'
insertion delays move by less than 0.03 ns and the mean ``clk_core``
arrival by 0.05 ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1 (run 016)
     - Release 1.1.2 (run 017)
   * - ``clk_core`` model insertion, slow
     - 2.55 to 2.98 ns
     - 2.56 to 3.00 ns
   * - ``clk_core`` model insertion, fast
     - 1.10 to 1.34 ns
     - 1.11 to 1.37 ns
   * - ``clk_reg`` model insertion, slow
     - 0.67 to 0.73 ns
     - 0.67 to 0.74 ns
   * - ``clk_reg`` model insertion, fast
     - 0.30 to 0.33 ns
     - 0.30 to 0.33 ns
   * - ``clk_core`` mean arrival, slow and fast
     - 3.10, 1.33 ns
     - 3.15, 1.35 ns
   * - ``clk_reg`` mean arrival, slow and fast
     - 0.94, 0.40 ns
     - 0.93, 0.40 ns
   * - power on the workload, typical (clock group)
     - 14.87 mW (8.02)
     - 14.84 mW (7.99)

A top level built with release 1.1.1 reads the 1.1.2 views in their place
and checks its clock balance and hold again.

Release 1.1.1
-------------

Release 1.1.1 has release 1.1's function with one change: a step whose
first sample was accepted before ``CTRL.ARM`` went from 0 to 1 counts in
neither STEP_COUNT nor RESULT_COUNT, so its sample 399 is never the one
that brings STEP_COUNT to 256 and disarms the engine (see
:doc:`interface`). It is a new layout of the whole block from the RTL, on
the same floorplan. The outline, the pin shapes and places, the pin order
and the ports are release 1.1's, so the block drops into the same place in
the top level. The clock trees and the cells inside are new, so
the timing models and the clock insertion delays change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.1.1
   * - ``clk_core`` model insertion, slow
     - 2.73 to 3.12 ns
     - 2.55 to 2.98 ns
   * - ``clk_core`` model insertion, fast
     - 1.20 to 1.41 ns
     - 1.10 to 1.34 ns
   * - ``clk_reg`` model insertion, slow
     - 0.72 to 0.79 ns
     - 0.67 to 0.73 ns
   * - ``clk_reg`` model insertion, fast
     - 0.32 to 0.35 ns
     - 0.30 to 0.33 ns
   * - ``clk_core`` mean arrival, slow and fast
     - 3.23, 1.40 ns
     - 3.10, 1.33 ns
   * - ``clk_reg`` mean arrival, slow and fast
     - 0.93, 0.40 ns
     - 0.94, 0.40 ns

A top level that balanced its clocks against release 1.1's models must
read the 1.1.1 views and check its clock balance and hold again.

Release 1.2
-----------

Release 1.2 is a low-power build of release 1.1's function, built from its
own RTL through the whole flow. Its work is deferred behind release 1.1.1,
and its RTL carries the 1.1.1 change. Nothing changes at the pins: the outline,
the pin shapes, the pin order and the ports are release 1.1's, which
sign-off's frozen check holds against release 1.1's database. The function
is release 1.1's cycle for cycle at the ports. What changes is the inside
of the clock network (see the specification's Clock tree of release 1.2)
and the power, which is 9.36 mW on the workload at the typical corner on
the first layout, against 16.58 mW for release 1.1 (run 014).

The clock insertion seen from the top is held to release 1.1's, so a top
built with release 1.1 keeps its clock balance and hold fixes. A root delay
in each clock brings the mean arrival at the registers, from which the port
budgets count, to within 0.1 ns of release 1.1's at the slow and fast
corners, and ``make insertion-check`` holds it and the models' insertion
delays against ``eco/insertion_1.1.txt``. On the first layout (run 014)
the mean arrivals are within 0.1 ns, and the slow models' ``clk_core``
insertion is 3.03 to 3.40 ns against 2.73 to 3.12 ns, which is still open:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2, first layout
   * - ``clk_core`` mean arrival, slow
     - 3.226 ns
     - 3.188 ns
   * - ``clk_core`` mean arrival, fast
     - 1.405 ns
     - 1.324 ns
   * - ``clk_reg`` mean arrival, fast
     - 0.402 ns
     - 0.366 ns
   * - ``clk_core`` model insertion, slow
     - 2.73 to 3.12 ns
     - 3.03 to 3.40 ns
   * - ``clk_core`` model insertion, fast
     - 1.20 to 1.41 ns
     - 1.26 to 1.40 ns
   * - ``clk_reg`` model insertion, slow
     - 0.72 to 0.79 ns
     - 0.83 to 0.87 ns

Until it closes, a top built with release 1.1 sees release 1.2's
``clk_core`` about 0.25 ns later at the slow corner. Release 1.2 is not
signed off, so it is not yet a replacement.

``make lp-handoff`` writes the views of release 1.2 into
``build/lp/build/flow/handoff``, with the same files as release 1.1's,
shift-mode models included, and reads them back.

Release 1.1
-----------

Release 1.1 is release 1.0 with a functional ECO on its routed database. It
changes 24 entries of the replica table and leaves replica word 0 zero
(the specification's Replica accuracy), which brings the fitted time's RMS
error from 1.059 to 0.221 quarter samples at the bias check's seed. Every
port, pin, the pin order, the outline and the clock tree, cells and wires,
are those of release 1.0, so a top level that integrated release 1.0 takes
release 1.1 without a change of floorplan, pins or clock budget. Only the
replica word register's next-state logic is replaced, and timing repair
then sizes and buffers cells wherever a path fell under its margins.

At commit 143e819, ``make eco1-handoff`` writes the views of release 1.1
into ``build/eco1/flow/handoff`` and reads them back. The folder holds the
same files as release 1.0's, plus timing models of shift mode:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``baarn_rtt_shift_slow.lib``, ``baarn_rtt_shift_fast.lib``
     - timing models in scan shift mode (``scan_en`` and ``scan_mode`` at 1,
       both clocks at 40 ns) at the slow and fast corners, each written in a
       session of its own on its corner's SPEF

The view check reads both families of models, functional and shift, with
the same rules. In run 013 the shift models carry the same clock insertion
delays as the functional ones (clk_core 2.73 to 3.12 ns slow and 1.20 to
1.41 ns fast, clk_reg 0.72 to 0.79 ns and 0.32 to 0.35 ns), since the clock
trees are the same. Release 1.0's views describe functional mode only.
Release 1.1.1's views carry the shift models too.

Views
-----

``make handoff`` writes the views of the routed and ECO'd database into
``build/flow/handoff`` and reads them back. ``make signoff`` builds them too.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``baarn_rtt.gds``
     - layout, kit cells and SRAMs included
   * - ``baarn_rtt.lef``
     - abstract with the pins, and Metal1 to TopMetal1 blocked over the
       whole block
   * - ``baarn_rtt_slow.lib``, ``baarn_rtt_fast.lib``
     - timing models in functional mode at the slow (1.08 V, 125 C) and fast
       (1.32 V, -40 C) corners, each written in a session of its own
   * - ``baarn_rtt_shift_slow.lib``, ``baarn_rtt_shift_fast.lib``
     - timing models in scan shift mode (``scan_en`` and ``scan_mode`` at 1,
       both clocks at 40 ns) at the same corners
   * - ``baarn_rtt.v``
     - netlist without filler cells
   * - ``baarn_rtt.spef``
     - parasitics extracted from the routed block with the kit's rules
   * - ``baarn_rtt_slow.spef``, ``baarn_rtt_fast.spef``
     - the same parasitics with the wire capacitance 12% above and below
       nominal, as sign-off times the slow and fast corners
   * - ``baarn_rtt_func.sdc``, ``baarn_rtt_shift.sdc``
     - the block's constraints of each mode, written flat
   * - ``baarn_rtt_pins.txt``
     - pin order by edge, with direction, layer and position

Each timing model is timed on its own corner's SPEF. The models leave out
the driving cell of the block's inputs, so that the top level counts its own
drivers, and they carry the block's clock insertion delay in every arc. In
the functional models ``scan_en`` and ``scan_mode`` are held at 0 and have
no arcs, and the ``scan_in`` and ``scan_out`` arcs are those of functional
mode. The shift models hold both at 1.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` ends with ``scripts/check_views.tcl``, which reads the views
in fresh OpenROAD sessions with nothing but the kit's files beside them, and
fails on any warning:

* The LEF's pins and ``baarn_rtt_pins.txt`` agree with each other in edge,
  direction, layer and position, and with the ports of ``rtl/baarn_rtt.sv``.
  Each pin is on the edge that the specification's pin table gives, in the
  western half, the middle or the east end where the table says so.
  ``VDD`` and ``VSS`` are full-height TopMetal1 straps.
* Each Liberty model reads without a warning and has every RTL port. Both
  clocks have a clock tree path, every other input except ``scan_en`` and
  ``scan_mode`` a setup arc, every output a clock-to-output arc, and arcs
  relate to ``clk_core`` and ``clk_reg``.
  The fast model's insertion delays must be below the slow model's.
* The block is placed in a generated top level on the block's own track
  grid, the router's pin access must find an access point for every pin,
  and a TopMetal2 grid must land vias on every supply strap.
* In a session for each mode, the netlist, that mode's SDC and the nominal
  SPEF load without a warning, and both clocks are defined.

Its lines are kept in ``build/flow/reports/views_block.txt``,
``views_func.txt`` and ``views_shift.txt``.

The check does not read the GDS, which sign-off's DRC and LVS cover, nor
the corner SPEFs. It does not time the models against the layout or compare
their arc values, apart from the two corners' insertion delays, and it
routes nothing beyond pin access. ``make handoff-tests`` shows it failing on
five broken views: a LEF without a pin, a pin moved to the other edge in the
pin order, a model without a port, a fast model with the slow delays, and an
SDC that names a missing port.

Outline and pins
----------------

The outline is 2,946.16 um wide and 736.54 um high, fixed at RTL freeze.
Signal pins are at the north and south edges, on Metal2 and, for 22 of the
``mdm_seq`` pins, Metal4, in the order that ``baarn_rtt_pins.txt`` lists
from west to east. The file has one line per pin with its edge, name,
direction, layer and centre in um from the block's origin, and it lists
each supply strap once, as ``over``.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``mdm_*`` except ``mdm_seq`` and ``mdm_seq_long``
     - north, in the channel between the two capture SRAMs
   * - ``mdm_seq``, ``mdm_seq_long``
     - north, in the channel between capture bank 1 and replica bank 0
   * - ``clk_core``
     - south, at the middle
   * - ``reg_*``, ``clk_reg``, ``rst_reg_n``
     - south, at the east end
   * - ``rtt_done``, ``rtt_irq``, ``rst_core_n``, ``scan_*``
     - south

The block's vertical tracks are on the 0.48 um site grid from its origin, on
Metal1 to Metal5, and every signal pin lies on one of them. Place the block
with its origin on your 0.48 um site grid, so that the pins are on your
tracks too. The LEF blocks Metal1 to TopMetal1 over the whole block,
including the pins, so each pin is reached in the same layer from outside
the edge. OpenROAD's pin access finds such an access point for every pin;
other routers were not tried.

Supplies and IR drop
--------------------

The supplies ``VDD`` and ``VSS`` are the block's TopMetal1 straps, 4 um wide
at a 75.6 um pitch, 38 of ``VDD`` and 39 of ``VSS``, which run the full
height of the block. Connect them from TopMetal2 with TopVia2 anywhere along
their length. No other layer carries supply pins.

The static IR-drop limit of 3% per rail is shared between the block and the
top level, since their drops add. The block's own figure is 0.059% on
``VSS`` and 0.067% on ``VDD`` (0.808 mV), at the typical corner with the
power of the 8 MS/s workload. Sign-off feeds each rail at all of its
TopMetal1 strap shapes as ideal sources, so the figure covers the drop from
the straps down to the cells and leaves about 2.94% to the top level. A top
grid that meets the straps only at a few points adds drop along the straps,
which then counts in the top level's share.

Clocks
------

Both clocks enter on the south edge and are asynchronous to each other. The
register port crosses between them inside the block. ``clk_reg`` may be
slower than 40 MHz and may stop while no access is in flight. Insertion
delays from the timing models, as their minimum and maximum clock tree
paths, are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, min
     - Slow, max
     - Fast, min
     - Fast, max
   * - ``clk_core``
     - 2.55 ns
     - 2.98 ns
     - 1.10 ns
     - 1.34 ns
   * - ``clk_reg``
     - 0.67 ns
     - 0.73 ns
     - 0.30 ns
     - 0.33 ns

Sign-off's mean clock arrival at the registers, which the port budgets
count from, is 3.10 ns at the slow corner and 1.33 ns at the fast corner on
``clk_core``, and 0.94 and 0.40 ns on ``clk_reg``. The clock pins have
102 fF at the slow corner and 92 fF at the fast corner (``clk_core``) and
53 fF (``clk_reg``) in the models.

Port budgets
------------

The block is timed with the port budgets of the specification, which count
from the mean clock arrival at the block's registers. The flat SDC names a
register clock pin at that arrival as the ``-reference_pin`` of each port
delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``mdm_*`` inputs
     - ``clk_core``
     - 40% (3.40 ns)
     -
   * - ``mdm_ready``, ``rtt_done``, ``rtt_irq``
     - ``clk_core``
     -
     - 45% (3.83 ns)
   * - ``reg_*``
     - ``clk_reg``
     - 50% (12.5 ns)
     - 50% (12.5 ns)
   * - ``scan_*`` in shift mode
     - ``clk_core`` at 40 ns, ``scan_out[7]`` ``clk_reg``
     - 40%
     - 45%

Minimum input and output delays are 0 ns. Sign-off drives every input from
``sg13g2_buf_2`` and loads every output with 20 fF. Every port except the
two clocks has its own buffer inside the block. The resets are bounded by
one period of the clock they release into and have no hold check, because
both are released through synchronizers.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer of its clock.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - At the ports
   * - ``rst_core_n`` low
     - ``mdm_ready``, ``rtt_done`` and ``rtt_irq`` are low, and
       ``mdm_ready`` stays low after release until software sets ARM.
       ``reg_ack`` is blocked from two to three ``clk_reg`` edges after
       ``rst_core_n`` falls. An access requested meanwhile is held and
       performed once the core leaves reset. Registers and counters return
       to their reset values, and the SRAM contents are undefined. Hold
       ``rst_core_n`` low for at least three ``clk_reg`` periods, so that
       the core-in-reset flag sees every core reset.
   * - ``rst_reg_n`` low
     - ``reg_ack`` is low and requests are ignored. An access that the core
       has already started completes inside the block, and a request cut
       short by the reset may or may not take effect. The sample port and
       ``rtt_done`` and ``rtt_irq`` carry on.

A request in the first cycle after either reset ends is performed and
acknowledged normally, only later. The full rules are in :doc:`interface`.

Scan
----

There are 8 chains, from ``scan_in[k]`` to ``scan_out[k]``, of 474 to 476
flops (3,804 in all). The tester holds ``scan_en`` and ``scan_mode`` at 1 and
runs both clocks at 25 MHz while it shifts. ``scan_mode`` bypasses the reset
synchronizers with the reset ports, so keep both resets high throughout.
Chain 7 ends with the ``clk_reg`` flops behind a lockup latch
(``scan_lockup_7``, ``sg13g2_dllrq_1``), which is transparent while
``clk_core`` is low, so ``scan_out[7]`` changes on ``clk_reg``. Shift is the
only test mode that is signed off. Capture uses the functional paths, which
are timed at 8.51 ns in functional mode, apart from the reset bypass.

The chains are stitched by placement, so their order changes with every
layout. The scan report of the run (``build/flow/reports/scan_chains.txt``)
gives each chain's length and its first and last flop, and ``make scan-sim``
shifts a pattern through every chain of the netlist.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
   * - ``u_capture_bank0``, ``u_capture_bank1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
   * - ``u_replica_bank0``, ``u_replica_bank1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
   * - ``u_result``
     - RM_IHPSG13_1P_256x64_c2_bm_bist

The five SRAMs stand in a row along the north edge, inside the block. Their
built-in self-test inputs are tied off, ``A_DLY`` is tied to 1 and their bit
masks to all ones, so the top level has no access to them except through
the register port. Their contents are undefined after power-up and after a
core reset.

Power
-----

The 8 MS/s workload of the testbench draws 14.87 mW in run 016's sign-off,
at the typical corner (1.20 V, 25 C): 10.52 mW internal, 4.33 mW switching
and 0.01 mW leakage.
The clock network takes 8.02 mW of it and the SRAMs 0.28 mW. The activity
comes from a simulation without cell delays, so glitch power is left out.

Latency and deadline
--------------------

The testbench measures these at the ports, in every run that completes a
step. The bench runs of run 016's sign-off gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - Peak-to-timestamp latency
     - 11 cycles in every step
     - at most 20 cycles
   * - Step deadline, largest
     - 20,943 ns
     - at most 24,000 ns
   * - Sustained sample rate, modem offering every cycle
     - 20,560 ksps over bench run ``burst``, a finite burst whose first
       steps fill both bank pairs, and 19,239 ksps in a long burst (400
       samples per 2,443 cycles, 20.79 us)
     - at least 8,000 ksps

Known weaknesses
----------------

* Release 1.0's replica table biases the fitted time (review finding R16).
  Over 2,000 random model steps the error is 1.059 quarter samples RMS and
  2.129 at most (seed 1, run 012). Release 1.1 brings it to 0.221 RMS and
  0.862 at most (run 013).
* Three mutants survive the testbench, each read as invisible at the ports:
  lane 4's enable for point 34 in the last pass, the capture write enable
  without its reset, and the register file's half select loaded on other
  accesses too.
* DRC ran without the kit's extra rules, as a release of over 10,000 cells
  does, so metal density was not checked.
* The IR-drop figure feeds every TopMetal1 strap, so it is a lower bound
  until the top level's feed points are known.
* The models' arc values are not compared with sign-off's timing of the
  layout. The view check holds only their presence and the order of the two
  corners' insertion delays.
