003: faster fit select and lane taps, every stage named
======================================================

Run 002 left two slow paths and a stage-balance report with holes::

    Startpoint: pk_t[0]$_DFF_P_
    Endpoint: u_peak.s4_num[17]$_DFF_P_
               -0.421   slack (VIOLATED)

    Startpoint: u_correlator.u_lane[1].rep_q[2]
    Endpoint: u_correlator.u_lane[1].prod_re[12]
               -0.291   slack (VIOLATED)

The first is the fit's neighbour select: a decrement and increment of the
peak's time index, then two 32-way multiplexers and the numerator's
subtraction, all in s4. The second is the 8-way tap select of a lane at 6
lanes, whose delay-line wires run up to 1,000 um, in front of the 12 by 4
multiplier.

The fixes (commit 8bb1582):

* s3 also registers a one-hot copy of the peak's time index, formed from the
  compare tree's win vector and each lane's fixed time index for the pass,
  and s4 selects the neighbours by AND-OR over the store.
* Each lane registers its selected tap beside the replica word. The
  derotator's output register becomes the first delay-line stage, so the
  products are formed in the same cycles as before and the specification's
  cycle contract is unchanged.
* The nets between units carry their stage's name (``s2_mag``, ``s3_t``,
  ``s9_q`` and so on), so that flattening keeps the stage prefix on the
  registers, and the magnitude store no longer reads as a stage.
* s2 measured short once it could be measured (5.48 ns against 7.17), so
  the cross terms of the squares are split into two 8 by 4 products in s1
  and added in s2.

Placed at commit 166aea5 (``make place FLOW_OUT=build/r2 THREADS=6``),
func mode, slow corner, before timing repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - setup WNS (ns)
     - -0.421
     - +0.309
   * - setup TNS (ns)
     - -6.216
     - 0.000
   * - hold WNS, fast (ns)
     - -0.162
     - -0.173
   * - logic cells
     - 48,725
     - 50,304
   * - placed cells
     - 57,237
     - 58,270
   * - standard-cell area (um2)
     - 738,107
     - 757,193

Worst arrival at each stage's registers (ns)::

    s1 5.90  s2 5.88  s3 6.11  s4 6.68  s5 5.75
    s6 6.25  s7 6.39  s8 6.42  s9 6.00  s10 6.16
    check_stages: PASS, 10 stages within 1.5 ns of 6.681 ns

The worst setup path is now the lane multiplier itself::

    Startpoint: u_correlator.u_lane[1].rep_q[1]$_DFF_P_
    Endpoint: u_correlator.u_lane[1].prod_im[14]$_DFF_P_
                0.309   slack (MET)

.. image:: figures/place-003.png

The die grows with the cells to 2,946.16 by 736.54 um. Unit tests and every
bench run pass, with latency 11 and deadline 20,943 ns.

Not covered by the stage script: s11, which ends on the result SRAM's data
pins (measured once by hand at 6.14 ns).
