Baarn-RTT interface
===================

This page gives what you see at the ports and registers of ``baarn_rtt``.
The datapath arithmetic and the step timing are in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_core
     - in
     - 1
     -
     - core clock, 117.5 MHz
   * - clk_reg
     - in
     - 1
     -
     - register port clock, 40 MHz
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low
   * - rst_reg_n
     - in
     - 1
     - async
     - register port reset, active low
   * - mdm_valid
     - in
     - 1
     - clk_core
     - a sample is offered
   * - mdm_ready
     - out
     - 1
     - clk_core
     - the offered sample is accepted in this cycle
   * - mdm_first
     - in
     - 1
     - clk_core
     - the offered sample is sample 0 of a step
   * - mdm_i, mdm_q
     - in
     - 12 each
     - clk_core
     - sample, two's complement
   * - mdm_seq
     - in
     - 96
     - clk_core
     - sounding sequence, bit k is symbol k, read with the first sample
   * - mdm_seq_long
     - in
     - 1
     - clk_core
     - 1 selects 96 bits, 0 selects bits 31:0, read with the first sample
   * - mdm_offset
     - in
     - 16
     - clk_core
     - carrier offset per sample in 2^-16 turn, read with the first sample
   * - mdm_tick
     - in
     - 1
     - clk_core
     - one cycle high at the start of every modem sample period
   * - reg_req
     - in
     - 1
     - clk_reg
     - register request
   * - reg_we
     - in
     - 1
     - clk_reg
     - 1 for a write
   * - reg_addr
     - in
     - 16
     - clk_reg
     - word address
   * - reg_wdata
     - in
     - 32
     - clk_reg
     - write data
   * - reg_ack
     - out
     - 1
     - clk_reg
     - one cycle high when the access completes
   * - reg_rdata
     - out
     - 32
     - clk_reg
     - read data, valid while reg_ack is high
   * - rtt_done
     - out
     - 1
     - clk_core
     - one cycle high in the cycle of each result write
   * - rtt_irq
     - out
     - 1
     - clk_core
     - interrupt level, ``EVENTS.DONE`` and ``CTRL.IRQ_EN``
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - scan_mode
     - in
     - 1
     -
     - scan test mode, 0 in functional mode
   * - scan_in
     - in
     - 8
     -
     - scan chain inputs
   * - scan_out
     - out
     - 8
     -
     - scan chain outputs

Every output is driven from a flop.

Sample port
-----------

A sample is transferred in every ``clk_core`` cycle in which ``mdm_valid``
and ``mdm_ready`` are both high. Once offered, a sample and its fields must
stay on the port until it is transferred. ``mdm_ready`` is a registered
output and is high in a cycle only when the conditions below hold.

.. list-table::
   :header-rows: 1

   * - Situation
     - mdm_ready
   * - core in reset, or in the first two cycles after its release
     - 0
   * - no step being captured, engine armed, the next bank pair free
     - 1
   * - no step being captured, engine disarmed or the next pair busy
     - 0
   * - step being captured, next sample index 0 to 398
     - 1
   * - step being captured, next sample index 399
     - 1 from 407 *P* + 1 cycles after the previous step's sample 399 was
       accepted (2,443 at 6 lanes)

``mdm_ready`` depends only on this state, never on ``mdm_valid`` or the
offered fields. ``mdm_ready`` follows a change of ``CTRL.ARM`` one cycle
after the register. A sample offered while ``mdm_ready`` is 0 simply waits.
The next pair is free once the result of the step that last used it has been
written, so in bursts the first sample of every other step waits for that
result, and sample 399 waits for the correlator.

A sample with ``mdm_first`` high while no step is being captured starts a
step. Disarming the engine stops new steps only, and a step that has started
is captured to the end unless a framing error abandons it. The framing cases
are:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``mdm_first`` on a sample while a step is being captured, engine
       armed
     - that step is abandoned and writes no result, this sample starts a new
       step in the same pair, which takes STEP_COUNT as its result index,
       ``EVENTS.FRAME`` is set
   * - ``mdm_first`` on a sample while a step is being captured, engine
       disarmed
     - that step is abandoned and writes no result, its pair is freed at
       once and the next step takes it, the sample is accepted and
       discarded, ``EVENTS.FRAME`` is set
   * - sample without ``mdm_first`` while no step is being captured, ready high
     - the sample is accepted and discarded, ``EVENTS.FRAME`` is set
   * - sample 399 that brings STEP_COUNT to 256
     - ``CTRL.ARM`` is cleared in the cycle after it, and no further step
       starts until software arms again

Timing of a step
~~~~~~~~~~~~~~~~

With A the cycle in which sample 399 of a step is accepted, and *P* =
ceil(32 / LANES) passes, ``rtt_done`` is high in cycle A + 426 + 407 (*P* -
1), and the result entry is written in that same cycle. That is A + 2,461
at the built 6 lanes. The passes' last
accumulates are in cycles A + 415 + 407 *j*, so the latency from the last
accumulate to the result write is 11 cycles. The LANES value of a build can
be read from ``ID``.

Register port
-------------

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` and holds them until ``reg_ack`` is high for one ``clk_reg``
cycle. For a read, ``reg_rdata`` is valid in that cycle. The requester may
start the next access in the following cycle. An access takes about 4
``clk_reg`` cycles plus 6 ``clk_core`` cycles, and the exact number is free.

Addresses are word addresses.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ID
     - R
     - 0x5254_01nn
     - 31:8 fixed 0x525401, 7:0 LANES
   * - 0x0001
     - CTRL
     - RW
     - 0
     - 0 ARM, 1 IRQ_EN
   * - 0x0002
     - STATUS
     - R
     - 0
     - 8:0 RESULT_COUNT, 24:16 STEP_COUNT, 31 BUSY
   * - 0x0003
     - EVENTS
     - R, W1C
     - 0
     - 0 DONE, 1 FRAME
   * - 0x0004
     - TURNAROUND
     - RW
     - 0
     - 31:0 turnaround in 1/16 ns
   * - 0x0005
     - GROUP_DELAY
     - RW
     - 0
     - 31:0 group delay in 1/16 ns
   * - 0x0006
     - COARSE
     - RW
     - 0
     - 31:0 coarse sample counter
   * - 0x0200 + 2k
     - RESULT_LO(k)
     - R
     - undefined
     - bits 31:0 of result entry k (0 to 255)
   * - 0x0201 + 2k
     - RESULT_HI(k)
     - R
     - undefined
     - bits 63:32 of result entry k

Writes to unlisted addresses and to read-only registers and bits are
ignored, and unlisted addresses and unused bits read 0.

``CTRL.ARM`` written from 0 to 1 arms the engine and clears STEP_COUNT and
RESULT_COUNT. Writing 1 while it is already 1 changes nothing. Writing 0
disarms. STEP_COUNT counts the steps started since arming whose sample 399
has been accepted, and RESULT_COUNT their results written. A step started
before the arming completes and writes its entry but counts in neither. Both
count to 256. A step takes STEP_COUNT as its result index when its first
sample is accepted. BUSY is 1 while any step is being captured, waits for
the correlator, is correlated or waits for its result.

``EVENTS.DONE`` is set by every result write, and ``EVENTS.FRAME`` by every
framing error in the cycle after the framing sample's transfer. Writing 1 to
a bit clears it. ``rtt_irq`` is high while ``CTRL.IRQ_EN`` and
``EVENTS.DONE`` are both 1, one cycle after they become so.

Where requests meet
~~~~~~~~~~~~~~~~~~~

A register access is performed by the core in one ``clk_core`` cycle, its
access cycle. Where it meets the hardware in that cycle:

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - read of RESULT_LO or RESULT_HI in the cycle of a result write
     - the write is performed, the read in the next cycle, so a read of the
       entry being written returns the new entry
   * - W1C of an EVENTS bit in the cycle the hardware sets it
     - the bit stays set
   * - write of COARSE in a cycle with ``mdm_tick`` high
     - the written value is taken and the tick is lost
   * - write of CTRL with ARM = 1 in the cycle the hardware clears ARM after
       the sample 399 that brings STEP_COUNT to 256
     - ARM is cleared
   * - write of TURNAROUND or GROUP_DELAY in the cycle a first sample is
       accepted
     - the step takes the old value
   * - read of STATUS or EVENTS in the cycle of an update
     - returns the value before the update

Resets
------

Each domain has its own reset. Assertion is asynchronous, and release is
synchronized by two flops of the domain's clock.

A core reset (``rst_core_n`` low) abandons every step, frees both pairs,
clears every register to its reset value (STEP_COUNT, RESULT_COUNT and the
coarse counter too) and leaves the SRAM contents undefined. ``mdm_ready``,
``rtt_done`` and ``rtt_irq`` are low during it and ``mdm_ready`` stays low
afterwards, because ARM is 0. The core's read-data hold register is not
reset.

The register port sees the core reset through a core-in-reset flag,
``rst_core_n`` synchronized to ``clk_reg`` by two flops. Hold ``rst_core_n``
low for at least three ``clk_reg`` periods, so that the core-in-reset flag
sees every core reset. While the flag is set, no access is acknowledged. An
access already requested is held and is performed by the core after it
leaves reset, so its outcome is that of an access made after the reset. The
flag is set two to three ``clk_reg`` edges after ``rst_core_n`` falls. In
that window an acknowledge can still arrive for an access that the core
performed before the reset. Such a write took effect and was then cleared by
the reset. An acknowledge is never given for an access that the core did not
perform.

A register port reset (``rst_reg_n`` low) holds ``reg_ack`` low and ignores
requests. Only the request level is reset. The held address, write data and
write enable are not, so an access that the core has already started sees
stable fields and completes, and a request cut short by the reset may or may
not take effect. After release, a new request is raised only once the
acknowledge synchronizer has read low on two ``clk_reg`` edges. A request
made in the first cycle after either reset ends is therefore performed and
acknowledged normally, only later.

The sample port belongs to the core. A sample offered in the first cycle
after the core reset ends is not accepted, because the engine is disarmed.
