Baarn-RTT integration notes
===========================

``baarn_rtt`` is delivered as one flat hard block for a single instance per
chip. It sits between the modem to the north and the application subsystem
to the south, and it uses Metal1 to TopMetal1. TopMetal2 is left to the top
level, including over the block.

Views
-----

``make handoff`` writes the views of the routed and ECO'd database into
``build/flow/handoff``. ``make signoff`` builds them too.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``baarn_rtt.gds``
     - layout, kit cells and SRAMs included
   * - ``baarn_rtt.lef``
     - abstract with the pins, and every layer under the block's own wiring
       blocked
   * - ``baarn_rtt_slow.lib``, ``baarn_rtt_fast.lib``
     - timing models in functional mode at the slow (1.08 V, 125 C) and fast
       (1.32 V, -40 C) corners, each written in a session of its own
   * - ``baarn_rtt.v``
     - netlist without filler cells
   * - ``baarn_rtt.spef``
     - extracted parasitics of the routed block
   * - ``baarn_rtt_func.sdc``, ``baarn_rtt_shift.sdc``
     - the block's constraints of each mode, written flat
   * - ``baarn_rtt_pins.txt``
     - pin order by edge, with layer and position

The timing models leave out the driving cell of the block's inputs, so that
the top level counts its own drivers. They carry the block's clock insertion
delay in every arc.

Outline and pins
----------------

The outline is 2,946.16 um wide and 736.54 um high, fixed at RTL freeze.
Signal pins are on Metal2 and Metal4 at the north and south edges, in the
order that ``baarn_rtt_pins.txt`` lists from west to east. The modem
interface is in the western half of the north edge. The register port,
``rtt_done``, ``rtt_irq``, both clocks, both resets and the scan ports are on
the south edge, with the register port at the east end and ``clk_core`` at
the middle.

The supplies ``VDD`` and ``VSS`` are the block's TopMetal1 straps, which run
the full height of the block. You connect them from TopMetal2. The static
IR-drop limit of 3% per rail is shared between the block and the top, since
their drops add. The block's own figure in the README is computed with every
TopMetal1 strap end fed, so it is a lower bound.

Timing
------

The block is timed with the port budgets of the specification: modem inputs
40% and ``mdm_ready`` 45% of the ``clk_core`` period, the register port 50%
of the ``clk_reg`` period in each direction, ``rtt_done`` and ``rtt_irq``
45%. The budgets count from the mean clock arrival inside the block, so the
top level must balance its clock to the block's insertion delay. Both clocks
are asynchronous to each other, and the register port crosses between them
inside the block. The minimum input and output delays are 0 ns.

Scan
----

In shift mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 25
MHz from the tester. There are 8 chains of 473 to 477 flops, from
``scan_in[k]`` to ``scan_out[k]``. Chain 7 ends with the ``clk_reg`` flops
behind a lockup latch. The chains are stitched by placement, so their order
changes with every layout, and the scan report of the run
(``build/flow/reports/scan_chains.txt``) gives each chain's first and last
flop.

Memories
--------

The five SRAMs are inside the block, their built-in self-test inputs tied
off, ``A_DLY`` tied to 1 and their bit masks to all ones. Their contents are
undefined after power-up and after a core reset.
