Run 8: first make signoff from a clean checkout
===============================================

``make signoff`` on a fresh clone of commit a2952ec rebuilt the kit,
synthesis, the whole flow to the ECO stage and the hand-off views, then ran the
whole ``signoff run`` in both modes at the three corners, and the project's
own checks. The flow took 50 minutes and the sign-off run about 35.

The ECO stage did not close::

    eco: 317 failing checks before round 1
    eco: 181 failing checks before round 2
    eco: 123 failing checks before round 3
    eco: slow setup -1.823 ns (TNS -36.808), fast hold 0.003 ns (TNS 0.000)
    eco: 175 slew and 13 load misses left

and its last detailed route left 945 markers in the band east of x = 2,050 um.
Sign-off then reported, among others::

    FAIL  slack      setup/func/ss_100C_1v60: -1.5746 ns, u_normalize.s8_numerator[3] to u_normalize.s9_b_sum[7]; 35 of 12917 endpoints miss
                     hold/func/tt_025C_1v80: -0.007455 ns, u_dm_lines.capture2[8] to u_dm_lines.unpack2[8]
    FAIL  electrical slew/func/ss_100C_1v60: 666 pins over; worst _26258_/B1 2.612 ns (at most 0.75)
    FAIL  antenna    65 nets break an antenna rule
    FAIL  clocks     slew/func/tt_025C_1v80: 434.66 ps (at most 150); 205 of 6333 pins over
    OPEN  routing    565 shorts; 1,316 router markers on met1 to met4
    OPEN  lvs        129 shorts

Lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl,
structure, crossings, grid, macros, placement, parasitics, corners, power, ir,
constrained, exceptions and sdc passed, and several of them failed only on
pending rows left from the time before routing ("nothing fails under the
pending row"), which have since been removed.

Diagnosis
---------

The only flow change between the best trial (run 5b, ECO at +0.289 ns) and
this run that touched the clock tree was a 0.15 ns slew bound given to the
tree builder. Two builds from this run's placement were made side by side,
both without the bound: one also without the other two changes of the same
edit (the scan-enable buffering at placement and the release of the macro tie
nets before antenna repair), one with them.

.. list-table::
   :header-rows: 1

   * - Build
     - Setup after ECO (ns)
     - Hold (ns)
     - Slew / load misses
     - Router markers
     - Antenna nets
   * - run 8 (slew bound 0.15 ns)
     - -1.823
     - +0.003
     - 175 / 13
     - 945
     - 65 (sign-off)
   * - without the bound and the other two changes
     - +0.289
     - +0.079
     - 0 / 0
     - 0
     - 0
   * - without the bound only
     - +0.314
     - +0.082
     - 2 / 0
     - 0
     - 0

The bound is the cause by this elimination. How it led there was not
analysed; the router's markers all lay in the band's east end, the most
crowded area. The last build keeps both other fixes and became the flow
(commit 3efbdaf). Its whole sign-off is run 9.
