Baarn-RTT specification
=======================

Baarn-RTT is the round-trip timing engine of a Bluetooth LE channel-sounding
SoC. For each sounding step it captures 400 complex samples from the modem,
builds a GFSK replica of the step's sounding sequence, correlates the two at 8
lags and 4 quarter-sample phases, fits the correlation peak and writes a 32-bit
time of arrival into a result SRAM. Software reads the results over a register
port. The block is hardened flat on IHP SG13G2 as one level, ``baarn_rtt``,
with ``clk_core`` at 117.5 MHz (8.51 ns).

This document fixes every bit and cycle that the reference model
(``model/rtt_model.py``) and the testbench rely on. The ports and registers are
specified in :doc:`interface`, and the review findings in :doc:`design_review`.

Step timeline
-------------

A step starts with the sample that carries ``mdm_first``. That transfer also
carries the sequence bits (``mdm_seq``), the sequence length (``mdm_seq_long``)
and the carrier offset (``mdm_offset``). The step then takes 400 samples,
indices 0 to 399. At 8 MS/s a sample arrives every 14.6875 ``clk_core``
cycles, so a step lasts 5,875 cycles. The link may also deliver one sample
per cycle, and ``mdm_ready`` then applies back-pressure.

The samples of a step are written to capture bank *b* and its replica words
to replica bank *b*. Banks 0 and 1 form two bank pairs, and consecutive
steps use them in turn. Each pair has a context register, written when the
step's first sample is accepted, that holds the step's offset, sequence
length, time base and result index. A pair and its context are released
when the step's result has been written.

Sample 399 of a step is accepted only when the correlator is free, so that
correlation starts a fixed number of cycles after it. The correlator runs
*P* = ceil(32 / LANES) passes over the pair, back to back, and the result
is written a fixed number of cycles after the last pass. With A the cycle
in which sample 399 is accepted, the timing is:

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - capture write of sample 399
     - A + 1
   * - first capture read of pass *j*
     - A + 2 + 407 *j*
   * - accumulation of product *n* (0 to 399) in pass *j*
     - A + 16 + 407 *j* + *n*
   * - last accumulate of pass *j*
     - A + 415 + 407 *j*
   * - result write, ``rtt_done`` high
     - A + 426 + 407 (*P* - 1)

An accumulation "in cycle c" means that the accumulators take the new value
at the clock edge that ends cycle c. The peak-to-timestamp latency is
therefore 11 cycles in every step, against the limit of 20. The block is
built with 6 lanes (*P* = 6), so the result is written 2,461 cycles
(20.94 us) after sample 399 is accepted, against the step deadline of
24 us. At 8 lanes (*P* = 4) it would be 1,647 cycles (14.02 us), and at 12
lanes (*P* = 3) 1,240 cycles (10.6 us).

In bursts a step takes 2,443 cycles at 6 lanes, so the engine sustains
19.24 MS/s. At 8 MS/s it idles for about 3,400 cycles a step.

Time base
---------

The coarse sample counter is a 32-bit counter that advances by one in every
cycle in which ``mdm_tick`` is high. The modem raises ``mdm_tick`` for one
cycle at the start of every modem sample period, whether or not it offers a
sample, so the counter counts sample periods of 125 ns and wraps modulo
2^32. It counts while the engine is disarmed. A core reset clears it, and
software can write it through the ``COARSE`` register, for example to start
it near its wrap. A write takes effect in the cycle in which the core
performs it, and a tick in that cycle is lost.

A step's coarse count is the value of the counter in the first cycle in
which its first sample is offered, that is, the first of the cycles with
``mdm_valid`` and ``mdm_first`` high that end in the acceptance. A tick in
that same cycle is not included. The step's time of arrival is therefore
measured from the sample period in which the modem offered the sample, even
when back-pressure delays the transfer. The modem must not withdraw a sample
that it has offered. A first sample still offered when a core reset ends
counts from the first cycle after the reset.

The turnaround and group delay of a step are the values of the
``TURNAROUND`` and ``GROUP_DELAY`` registers in the cycle in which its first
sample is accepted.

Framing
-------

Samples are accepted only while the engine is armed or a step is being
captured, as :doc:`interface` details. Two framing errors are handled:

* A sample with ``mdm_first`` high while a step is being captured (a step cut
  short, or a misplaced first sample) abandons that step. The sample starts a
  new step in the same bank pair, with its own context. The abandoned step
  writes no result.
* A sample without ``mdm_first`` while no step is being captured is accepted
  and discarded.

Both set the ``FRAME`` event. After the sample 399 that brings STEP_COUNT to
256, the engine disarms itself and accepts no further first sample
until software arms it again, which restarts at result entry 0.

Datapath formats
----------------

Samples
~~~~~~~

``mdm_i`` and ``mdm_q`` are 12-bit two's complement. The capture word of a
sample is ``{8'b0, I, Q}``, with I in bits 23:12 and Q in bits 11:0, at
address *m* (the sample index) of the capture bank.

Derotator
~~~~~~~~~

The offset is a phase step per sample in units of 2^-16 turn (16 bits,
modulo 2^16). The derotator removes a carrier whose phase advances by the
offset every sample. For sample *m* of a pass the phase is

    theta(m) = (m x offset) mod 2^16

which restarts at zero at sample 0 of every pass. The table index is
i = theta(m)[15:8], and the tables hold

    C[i] = floor(2047 cos(2 pi i / 256) + 0.5)

    S[i] = floor(2047 sin(2 pi i / 256) + 0.5)

The derotated sample is the product with C - jS, rounded and saturated:

    y_I = sat((x_I C + x_Q S + 1024) >>> 11)

    y_Q = sat((x_Q C - x_I S + 1024) >>> 11)

where >>> is an arithmetic shift (a floor) and sat clamps to -2,047 to
2,047. A full-scale sample would otherwise exceed 12 bits at some phases,
and the clamp keeps every lane product within the accumulator's range.
Samples past index 399 read as zero and stay zero.

GFSK replica
~~~~~~~~~~~~

The replica of a sequence of *N* bits (*N* = 32 when ``mdm_seq_long`` is 0,
using ``mdm_seq[31:0]``, and 96 when it is 1) is built on a grid of 16
positions per symbol. Symbol *k* is bit ``mdm_seq[k]``, with
a\ :sub:`k` = +1 for a 1 and -1 for a 0, and a\ :sub:`k` = 0 for *k* < 0 and
*k* >= *N*. Symbol *k* occupies positions 16 *k* to 16 *k* + 15, and sample
*n* stands at position 4 *n*.

The phase pulse table holds the Gaussian phase pulse for BT 0.5 over three
symbols, centred on its symbol:

    Q[j] = floor(64 G((j - 24) / 16) + 0.5),  j = 0 to 47

with G the integral of g(u) = erf(kappa (u + 0.5)) - erf(kappa (u - 0.5)),
kappa = pi x 0.5 x sqrt(2 / ln 2), from -1.5 to the argument, divided by its
integral from -1.5 to 1.5. Q rises from 0 to 64, and 64 steps are a quarter
turn, so each symbol moves the phase by a quarter turn (index 0.5). The
phase at position *x*, with *x* = 16 *s* + *r* and 0 <= *r* < 16, is, in
units of 1/256 turn,

    phi(x) = (64 A(s) + a(s+1) Q[r] + a(s) Q[16 + r] + a(s-1) Q[32 + r]) mod 256

where A(s) is the sum of a\ :sub:`k` over all *k* <= *s* - 2, the symbols
whose pulse has ended. The replica at phase *p* (0 to 3) for sample *n* is
taken at position 4 *n* - *p*, a quarter sample earlier per phase step, as
the table entry (r_I, r_Q) of phi in 4-bit two's complement. In release 1.0
the table is

    r_I = floor(7 cos(2 pi phi / 256) + 0.5),  r_Q = floor(7 sin(2 pi phi / 256) + 0.5)

and release 1.1 changes 24 of its entries (see Replica accuracy). The
replica word for sample *n* holds phase *p* in bits 8 *p* + 7 to 8 *p* (I in
the upper nibble, Q in the lower). Words for *n* >= 4 *N* are zero. They are
never written to the replica bank, and the correlator forces them to zero
when it reads them. In release 1.1 word 0 is zero too. It is written like
every other word, so the write enables and the correlator's reads are those
of release 1.0. The tables are generated by ``model/gen_tables.py`` into
``rtl/rtt_tables.svh`` and the model's own copy.

Replica accuracy
~~~~~~~~~~~~~~~~

The fitted time of arrival carries an error that depends on the replica and
not on the received signal. You can measure it with ``make replica-bias``,
which runs ``model/replica_bias.py`` over 2,000 random steps drawn as the
bench's realistic cases are (delays 0.5 to 7.25 samples, noise of 40 per
component, seed ``REPLICA_BIAS_SEED``, default 1), and ``make
replica-bias-check`` fails when the RMS error is above 0.5 quarter samples,
the largest error above 1.5 quarter samples, or one phase (*t* mod 4) holds
more than half of the peaks. Seed 1 is the measure. Seeds 2 to 9 were used
to choose the release 1.1 table, and seed 1 was run on it once, after the
choice.

Two properties of the replica set the error.

The table's gain differs from phase to phase. Phase *p* is only taken at
grid offsets *r* = -*p* mod 4, so each phase reads its own few table
entries. Folded into the first octant, phase 0 reads steps 0, 14, 16, 20
and 32, phases 1 and 3 read steps 4, 12, 14, 16, 20, 22 and 28, and phase 2
reads steps 8, 16, 24 and 26. The mean projection of the entry onto the
exact phase of the waveform, over every symbol triple, grid offset and
settled quadrant at equal weight, is 6.901, 6.878, 7.039 and 6.878 for
phases 0 to 3 in release 1.0. Phase 2 correlates 2.3% higher, and because
the peak is broad, almost every peak then falls on *t* = 2 mod 4. Release
1.1 changes the entries of octant steps 4, 12 and 24 (and their 21 images
by symmetry) to the fewest changes that bring the four projections within
0.01 of each other (6.901, 6.902, 6.901 and 6.902).

.. list-table::
   :header-rows: 1

   * - Octant step
     - Release 1.0 (r_I, r_Q)
     - Release 1.1 (r_I, r_Q)
   * - 4
     - (7, 1)
     - (7, 0)
   * - 12
     - (7, 2)
     - (7, 3)
   * - 24
     - (6, 4)
     - (6, 3)

The other octants follow by symmetry: the entry of phi + 64 is (-r_Q, r_I)
of phi, and the entry of -phi is (r_I, -r_Q) of phi.

The replica starts before the waveform. Word 0 of phase *p* stands at
position -*p*, and the received waveform is zero before position 0. Near
the true time, at a time offset tau = *t* - 4 *delay*, word 0 of phase *p*
meets the waveform only when tau >= *p*, so every phase gains one term on
the late side of the truth and the fit is pulled late. With a replica of 16
times the 4-bit resolution, which removes the table's error, release 1.0
still has an RMS error of 0.348 quarter samples and a mean of +0.206 at
seed 1. Noise, the fit and the end of the replica add little, since the
replica ends four or more positions before the waveform does. Leaving word
0 zero, as release 1.1 does, brings that floor to 0.104 RMS and +0.011 mean.

.. list-table::
   :header-rows: 1

   * - 2,000 steps
     - RMS (quarter samples)
     - Largest
     - Mean
     - Peaks at t mod 4 = 0, 1, 2, 3
   * - Release 1.0, seed 1
     - 1.059
     - 2.129
     - +0.180
     - 0.1%, 0.0%, 100.0%, 0.0%
   * - Release 1.1, seed 1
     - 0.221
     - 0.862
     - +0.009
     - 11.1%, 23.3%, 39.1%, 26.4%
   * - Release 1.1, seeds 2 to 9 (worst seed)
     - 0.219
     - 0.946
     - +0.019
     - 39.3% at most on one phase
   * - Release 1.1 replica at 16 times the resolution, seed 1
     - 0.104
     - 0.372
     - +0.011
     - 18.1%, 29.4%, 20.9%, 31.6%

A quarter sample is 31.25 ns, so release 1.1's RMS error at seed 1 is
6.9 ns. The figures are from run 012, and the closing run 013 repeats
the seed 1 and seed 2 to 9 rows.

Correlation
~~~~~~~~~~~

Point *c* (0 to 31) has phase *p* = *c* div 8 and lag *L* = *c* mod 8, and its
time index is *t* = 4 *L* + *p* in quarter samples. Its correlation is

    X(c) = sum over n = 0 to 399 of y[n + L] conj(r_p[n])

with y the derotated samples (zero past index 399). The real part is
y_I r_I + y_Q r_Q and the imaginary part y_Q r_I - y_I r_Q. Each part
fits the 25-bit accumulator exactly, since one product part is at most
2 x 2,047 x 8 and 400 of them stay below 2^24.

Point *c* is computed in pass *c* div LANES by lane *c* mod LANES. Lanes
whose point would be 32 or more are idle in the last pass.

Magnitude and peak
~~~~~~~~~~~~~~~~~~

The magnitude of point *c* takes the top 16 bits of each accumulator,
a = X[24:9] (the floor of X / 512), squares them and truncates each square
to 24 bits by dropping its 7 least significant bits:

    M = (a_I^2 >> 7) + (a_Q^2 >> 7)

which is at most 2^24 and fits 25 bits. The magnitudes are indexed by time
index, M(t). The peak *t** is the time index of the largest magnitude, and of
equal magnitudes the smaller time index wins. Because passes do not arrive in
time order, every compare, in the tree and in the running maximum, compares
the magnitude and then the time index.

Fit and divider
~~~~~~~~~~~~~~~

A peak at *t** = 0 or 31 has no neighbour on one side. Its quotient is 0 and
the result's edge flag is set. An all-zero correlation gives *t** = 0 and
therefore the edge flag. Otherwise the fit uses the neighbours in time order:

    num = M(t*-1) - M(t*+1)

    den = M(t*-1) + M(t*+1) - 2 M(t*)

    q = trunc(512 num / den)

with the quotient truncated toward zero. This is the parabola's vertex offset
in units of 1/1024 quarter sample. Because the earlier neighbour is always
strictly smaller than the peak, den is negative and never zero,
``|num| <= |den|``, and q lies in -511 to 512. The divider works on the
magnitudes ``|num|`` x 512 and ``|den|`` and produces 10 quotient bits, two
per stage, and the sign is applied afterwards.

Time of arrival
~~~~~~~~~~~~~~~

The time of arrival is in units of 1/16 ns: 2,000 units a sample and 500 a
quarter sample. With *C* the step's coarse count, *T* the turnaround and *G*
the group delay (both unsigned 32-bit), the exact time is

    S = 2000 C + 500 t* + 500 q / 1024 - T - G

It is computed at 256 times its value, S256 = 256 (2000 C - T - G) +
128000 t* + 125 q, in a 54-bit signed adder that holds its sign. S is
rounded to the nearest integer, ties away from zero:

    R = (S256 + 128) >>> 8   when S256 >= 0

    R = (S256 + 127) >>> 8   when S256 < 0

and the time of arrival is R modulo 2^32. The order matters: ties fall at
q = -384, -128, 128 and 384, where the fractional term is an odd multiple of
one half, and only the sign of the complete sum decides them.

Result entry
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - time of arrival R modulo 2^32
   * - 56:32
     - peak magnitude M(t*)
   * - 61:57
     - peak time index t*
   * - 62
     - edge flag (peak at t* = 0 or 31, quotient forced to 0)
   * - 63
     - zero

The entry of the step with result index *k* is written to result SRAM
address *k*. Result indices are taken from STEP_COUNT as :doc:`interface`
describes, so they start at 0 after arming and skip no entry for an
abandoned step.

Pipeline
--------

Sample path
~~~~~~~~~~~

The modem inputs are registered at the port. A sample's capture word is
written to the capture bank in the cycle after its acceptance. The replica
word is written within four cycles of the acceptance, in order. In pass
*j*, the correlator reads capture addresses 0 to 406 in cycles
A + 2 + 407 *j* onwards, one a cycle, and forces the data of addresses 400
to 406 to zero. The read data are registered at the macro, derotated in
three stages and shifted along an eight-stage delay line, one stage a
cycle, so that stage *L* holds the sample of lag *L*. At 8 lanes each stage
would sit in the lane of its lag. At the built 6 lanes the derotator's
output register is also the first stage of the delay line, and each lane
registers the tap that it selects, so the products are formed in the same
cycles as at 8 lanes. The replica words are read seven cycles behind the
samples, the phases are selected at the root of the broadcast spine, and
the spine carries them to every lane through the same number of registers,
so that every lane multiplies its tap with the same replica word in the
same cycle.

Peak-and-fraction pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline starts at the lane accumulators and ends at the result SRAM's
data pins. With X the cycle of a pass's last accumulate, its stages are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Cycle
     - Work
   * - s1
     - ``s1_`` in each lane
     - X + 1
     - partial products of the two squares, the cross term in two halves
   * - s2
     - ``s2_`` in each lane
     - X + 2
     - adds of the partial products, truncation and sum
   * - s3
     - ``s3_`` in ``u_peak``
     - X + 3
     - transport, compare tree, running maximum with a one-hot copy of its
       time index, and magnitude store
   * - s4
     - ``s4_``
     - X + 4
     - neighbour select by the one-hot, numerator, denominator and edge flag
   * - s5 to s9
     - ``s5_`` to ``s9_``
     - X + 5 to X + 9
     - divider, two quotient bits a stage
   * - s10
     - ``s10_`` in ``u_timestamp``
     - X + 10
     - quotient sign, scaled fraction and time index terms
   * - s11
     - result SRAM inputs
     - X + 11
     - complete sum, rounding and the write

The accumulators are loaded with the first product of each pass, so they need
no clear cycle, and they hold their value for seven cycles after the last
accumulate. Stage s1 reads them directly, so no separate dump register is
kept. The pair number travels with the last pass through every stage, and
the timestamp reads that pair's context and releases that pair.

Every stage's worst path must be within 1.5 ns of the slowest stage's at
the slow corner, measured from the launching clock pin to the stage's
register D pins, and for s11 to the result SRAM's ``A_DIN``, ``A_ADDR``,
``A_WEN`` and ``A_MEN`` pins (``scripts/stage_arrivals.tcl``). The SRAM
needs 0.32 ns of hold on ``A_DIN`` at the fast corner, so the short paths of
the sum need delay cells. The flow puts them on the branches that carry no
carry path, because on the operand nets they would lengthen s11 by about
2 ns. It also repairs the paths into ``A_DIN`` to 6.3 ns from the launching
clock pin, since the period alone leaves weak drivers on the sum's long
wires.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - u_capture
     - rtt_capture
     - sample port, step framing, coarse counter, capture writes, pair
       state and contexts
   * - u_replica
     - rtt_replica
     - GFSK replica, four phases in parallel, one word per accepted sample
   * - u_derotator
     - rtt_derotator
     - phase accumulator, sine and cosine table, complex multiply
   * - u_correlator
     - rtt_correlator
     - bank reads, delay line, broadcast spine, lanes
   * - u_correlator.u_lane[k]
     - rtt_lane
     - complex multiply, two 25-bit accumulators, magnitude
   * - u_peak
     - rtt_peak
     - magnitude store, peak search, fit and divider
   * - u_timestamp
     - rtt_timestamp
     - time of arrival, rounding and the result write
   * - u_sequencer
     - rtt_sequencer
     - arming, step count, pass control, done and interrupt
   * - u_regs
     - rtt_regs
     - register file and result SRAM reads, in ``clk_core``
   * - u_reg_port
     - rtt_reg_port
     - ``clk_reg`` side of the register port

Kit cells sit behind wrappers: ``rtt_sram_512x32`` and ``rtt_sram_256x64``
for the SRAMs, ``rtt_clock_gate`` for ``sg13g2_slgcp_1``, ``rtt_sync`` for
two-flop synchronizers and ``rtt_reset_sync`` for reset synchronizers.
LANES is a parameter of ``baarn_rtt`` in the range 6 to 12, and the block is
built with 6. At 8 lanes every lane would keep its lag and all lanes would
share one phase per pass. At 6 lanes a lane's lag and phase change from pass
to pass. Each lane therefore selects its tap from the eight stages of the
delay line and registers it, and the spine carries the pass's two phases
with a one-bit choice in each lane, all loaded before the pass starts.

Sizing
------

LANES was set from the cell count of the first synthesis, to come nearest
the planned 31,000 cells. The counts are logic cells as the sign-off size
check counts them, buffers and ties aside, from the flow's synthesis script.

.. list-table::
   :header-rows: 1

   * - LANES
     - Logic cells
   * - 6
     - 48,260
   * - 7
     - 54,579
   * - 8
     - 59,577
   * - 12
     - 80,679

Every lane count gives more than the plan's estimate, and 6 lanes comes
nearest. Below 8 lanes the tap selects and the second spine phase make each
lane larger. The counts come from run 001 (``runs/001-sizing.rst``).

The planned size is therefore 50,304 logic cells, the count at the built 6
lanes after the timing fixes of run 003, where the requirements estimated
about 31,000 cells. Another lane count in the range would only raise it, to
54,579, 59,577 and 80,679 cells at 7, 8 and 12 lanes in the counts above. No
unit is padded or cut to reach a size.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - u_capture_bank0, u_capture_bank1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - capture words, one step each
   * - u_replica_bank0, u_replica_bank1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - replica words, one step each
   * - u_result
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - one 64-bit entry per step

Each bank is written while its pair fills and read while it is correlated,
so one port suffices. The result SRAM is shared between the result write and
register reads. The write always wins, and a read that meets it is performed
in the next cycle. BIST inputs are tied off, ``A_DLY`` is tied to 1 and the
bit masks to all ones. The slow-corner read access is about 6.45 ns, so every
read data bus is registered by flops beside the macro.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Domain
   * - clk_core
     - 8.51 ns (func), 40 ns (shift)
     - 0.25 / 0.05 ns
     - everything except the register port front end
   * - clk_reg
     - 25 ns (func), 40 ns (shift)
     - 0.75 / 0.05 ns
     - ``u_reg_port`` only

The clocks are asynchronous. The register port front end registers a request
and passes it to ``clk_core`` by a four-phase level handshake. The request
level crosses through a two-flop synchronizer, and the address, write data
and write enable are held stable while it is high. The acknowledge level
comes back the same way, qualifying the core's read-data hold register.

Each domain has its own reset port, asserted asynchronously and released
through a two-flop reset synchronizer of its domain. The core-in-reset flag
in ``clk_reg`` is ``rst_core_n`` passed through a plain two-flop synchronizer,
so that both its assertion and its release are synchronous to ``clk_reg``.
``reg_ack`` and ``reg_rdata`` are driven from flops. What each reset does is
given in :doc:`interface`.

Floorplan
---------

The die is long and narrow, 4:1 east-west, between the modem to the north
and the application subsystem to the south. The flow sizes it from the
synthesized cell area after scan plus the 412,060 um2 of SRAMs at 53%
utilization. The RTL is frozen at commit 166aea5, and the die outline that
it gives in run 003 is fixed from then on: 2,946.16 by 736.54 um (2,169,965
um2), with a core of 2,922.72 by 710.64 um. After the freeze an RTL change
needs a reason from a report, a review finding or a failing test.

All five SRAMs stand in one row flush with the north core edge, in R0, so
their pins face south into the logic: capture banks 0 and 1 at the west,
replica banks 0 and 1 across the middle and the result SRAM at the east.
The row needs 2,561 um with two 40 um channels in the western half, which
carry the modem pins, and 15 um channels elsewhere. Cell rows are cut under
the SRAMs and in the channels. If a later synthesis gave a core narrower
than the row, the floorplan script would move the result SRAM to the
south-east corner, mirrored so that its pins face north.

The logic fills the band below the row. The capture writes and the
derotator belong under the capture banks, the replica generator and the
spine root under the replica banks, and the peak unit, timestamp and
registers under the replica and result SRAMs. At 6 lanes every lane takes
every tap, so the lanes are left to placement rather than held in lag
order.

The placement script finds the gates that each SRAM output drives and puts
them in the row just below the pin, and the read-data registers that they
feed one row further down. A register that takes a bank pair's read data
(``derot_in_i``, ``derot_in_q`` and the replica ``word``) sits halfway between
the two pins, and ``read_hold`` sits under the result SRAM. These cells stay
fixed through global placement. Every signal port gets a buffer before
timing-driven placement, so that repair and the clock tree see it. Every
signal pin takes release 1.1's place, layer and size from
``flow/pins_1.1.txt``, so that later releases drop into a top built with
release 1.1.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - mdm_*
     - north, in the two western channels
   * - clk_core
     - south, at the middle
   * - reg_*, clk_reg, rst_reg_n
     - south, at the east end
   * - rtt_done, rtt_irq, rst_core_n, scan_*
     - south

The power grid has Metal1 rails under TopMetal1 vertical straps 4 um wide at
a 75.6 um pitch, which are the block's supply pins. Metal5 straps 2 um wide
at an 8 um pitch cross the SRAMs' Metal4 supply pins. Signals route on
Metal1 to TopMetal1, because TopMetal2 belongs to the top level.

Every SRAM input that no tie cell drives and every gate that an SRAM
output drives has its own antenna diode (``sg13g2_antennanp``) on its net.
The SRAMs' pin wires take up to 41% of the kit's antenna ratio limit of
200, and the router's antenna repair sees neither those wires nor the
gates inside a macro, so these nets can break the limit in the GDS while
the router's check passes. The global-route stage puts each diode at its
pin before routing and legalizes it into the nearest free row, and a diode
joined there on a low layer protects every layer above it. An input tied
to a constant needs none, because its own tie cell's diffusion protects it
in the same way. The global-route and ECO stages add a diode wherever
repair has put such a pin on a new net (``flow/diodes.tcl``).

The kit's antenna deck counts a diode or driver anywhere on a net as
protection on every layer. The project's copy of it, made strict by
``scripts/antenna_deck.py``, counts each one only from the layer that joins
it to the gate, as charge builds up during manufacture. Such faults also
occur on ordinary nets, where the router joins a gate to its driver only
through a higher layer, and the router's checker misses them as well. The
ECO stage therefore runs the strict deck on its own layout, puts a diode
beside each gate that fails, reroutes those nets, and repeats this up to
twice (``scripts/antenna_rounds.sh``). ``make antenna`` then checks the
final GDS with the same deck.

Clock trees
-----------

Both clocks enter on the south edge, ``clk_core`` at the middle so that its
tree is rooted centrally. The trees are built within the kit's fanout limit
of 8, with the SRAM clock pins balanced against the flops. The skew target
on ``clk_core`` is 0.6 ns, measured by ``scripts/clock_skew.tcl`` at each
corner. The long clock nets of this block route on Metal4 and Metal5, so the
flow times clock wires at 1.19 ohm and 0.137 fF per um, the extracted figure
of clock nets over 400 um in run 006, in place of the platform's lower-layer figure.
The clock-tree stage then puts buffers behind every leaf that starts more
than 0.3 ns before the latest clock pin. The ECO stage measures the
arrivals again on the extracted layout and trims any leaf that still starts
more than 0.45 ns early. The clock gates are ``sg13g2_slgcp_1``, one per
enable that Yosys finds plus one per lane, and the tree builder buffers
behind them.

Clock tree of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 has the function of release 1.1 and a clock network built for
power. In release 1.1 the clock network takes 59% of the block's power,
most of it in ``sg13g2_buf_16`` cells that toggle every cycle ahead of the
clock gates, and the 316 flops without a clock gate take almost as much
as the 3,486 behind gates.

The RTL gives a clock gate to each stage that loads every cycle but whose
inputs move only after a sample or a replica read: the derotator's multiply
and output stages, the derotator input, the replica word down the spine,
the replica read address and the step counter. A one-bit load flag follows
each stage's input one cycle behind and resets to 1, so every gated register
holds the value that it would hold if it loaded every cycle, and the ports
see release 1.1 cycle for cycle. The lanes' products hold while the replica
word is zero, as in the tail of a short sequence, and the accumulators skip
the add of a zero product. 86 flops remain without a gate, all one to three
bits wide (valids, phases, synchronizers and register-port control), and
Yosys gives 78 clock gates in all.

The tree builder uses ``sg13g2_buf_4`` and ``sg13g2_buf_8`` at most 300 um
apart, leaves of at most 8 sinks driven by ``sg13g2_buf_4``, no dummy
loads, and no latency balancing, because both put cells ahead of the gates.
The clock-tree stage then balances the tree by branches. A branch is the set
of registers below the first clock net, going up from a register, that also
reaches a clock gate, and its delay goes between that net's driver and the
branch's loads. Behind a gate that delay toggles only while the gate is open.
Each branch whose mean arrival at the slow corner is more than 0.1 ns before
that of the latest branch of the built tree gets ``sg13g2_dlygate4sd3_1``
cells (about 0.57 ns each) and ``sg13g2_buf_4`` cells (about 0.2 ns), with
a ``sg13g2_buf_4`` driving the branch's loads. A gate whose enable then has
less than 0.3 ns of setup slack takes the delay of its branch ahead of its
clock pin instead, because its enable comes from registers at the full
insertion while its own clock would be early.

The top balanced its tree and fixed its hold against release 1.1's views,
whose timing models leave the clock port's driver out, while the port
budgets count from sign-off's mean arrival, timed with ``sg13g2_buf_2``
driving the port. Both must stay within 0.1 ns of release 1.1's: the mean
arrival at the registers (3.23 ns slow and 1.40 ns fast on ``clk_core``,
0.93 and 0.40 ns on ``clk_reg``) and, with a strong driver, the midpoint of
the models' insertion delays (2.93 and 1.31 ns, 0.76 and 0.33 ns). The two
differ by the delay that the weak driver adds on the port's wire, so the
port drives the tree's own root buffer, a ``sg13g2_buf_16``, across that
wire as in release 1.1, and the root delay goes behind it, chosen against
all four figures. The ECO stage trims the root delay on extracted arrivals,
and ``scripts/check_insertion.tcl`` holds the mean arrivals and the models'
insertion delays within 0.1 ns of release 1.1's.

Modes and test
--------------

There are two modes, ``func`` and ``shift``. In shift both clocks run at 25
MHz from the tester, and ``scan_en`` and ``scan_mode`` are 1. Full scan has 8
chains of about equal length, stitched by placement. Clock gates are
``sg13g2_slgcp_1`` with their test enable on ``scan_en``. In scan mode the
reset synchronizers are bypassed by their reset ports. The ``clk_reg`` flops
form the tail of one chain behind a lockup latch (``sg13g2_dllrq_1``), and no
chain ends on a synchronizer's first stage. ``scan_out`` is driven low in the
RTL and connected by stitching.
