Run 6: mutants and coverage
===========================

``signoff run signoff/nr_demosaic.toml --only lock,design,bench,coverage,mutants``
on the RTL at f74407f, with the bench of eleven runs (4.4 s in all).

The first mutant run (CI of eec8dcf) left three survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 21
     - bit 0 of a carry-save majority term in ``u_normalize.b_l1_carry1``
       (the N x Rn product) inverted
     - New cases ``tiny_weights`` and ``sparse_weights``: weight sums of 0 to
       17, so the exponent is 0 to 4 and low product bits reach the rounding.
       Caught in ``+test=sizes``.
   * - 106
     - ``u_ahb.fill_hold`` never reset
     - ``+test=fabric_reset`` raises one and then two errors, pulses hresetn
       and requires STATUS to show no sticky error from the first cycle after
       release. Caught.
   * - 99
     - ``flush_step == 2'd2`` stuck at 0 in row 4 of the demosaic window
     - Not reachable. The value enters the corner q[+2][+2], which no
       formula of the specification reads, and the next line's left fill
       overwrites it before the window gives an output. The mutant stays a
       survivor, and the design keeps the logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mutants caught, all (bar 26 of 30)
     - 29 of 30
     - 30 of 30
   * - mutants caught, control (bar 14 of 20)
     - 18 of 20
     - 19 of 20
   * - line coverage
     - 99.885%
     - 99.885% (871 of 872)
   * - branch coverage
     - 99.096%
     - 99.096% (329 of 332)

The three branches not reached are in ``ahb_slave.v`` (line 359),
``nr_normalize.v`` (line 705) and ``reset_sync.v`` (line 23, the test-mode
bypass, which the functional bench never selects).
