r06: N = 40, derotator split and head register copies
=====================================================

With N raised to 40 (r05), the first placement missed the placed-timing
bound of -47 ps: detailed-placement WNS -50.3 ps and TNS -266.7 ps at SS.
The failing paths were:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack
     - Endpoints
   * - derotator ``table_cosine`` to ``product_ic`` (8x10 multiply)
     - -50.3 ps
     - 1
   * - derotator ``out_q`` to lane ``sum_q`` (broadcast and add)
     - -16.5 ps
     - 9
   * - derotator ``out_i`` to lane ``sum_q``
     - -13.6 ps
     - 17
   * - lane ``enable`` to lane ``sum_q``
     - -10.5 ps
     - 9

Fixes in the RTL:

* The derotator's multiply is split: one stage registers eight 8x5 partial
  products of the upper (signed) and lower (unsigned) halves of the table
  value, the next stage forms the complex sums of each half with the rounding
  constant, and a third joins the halves and saturates. The derotator now has
  five stages instead of four, and the group's replica, window and marker
  delay lines and its band gate moved with it, so every lane still sees
  replica bit n with sample t0 + k + n.
* The head output register is copied once per eight lanes, all copies loaded
  in the same cycle, so each copy drives a segment of eight lanes. This is no
  pipeline register inside the band (review finding R1). All 320 copies
  survive synthesis.
* The replica word is held and the bit pair selected by a 7-bit index, and
  the scheduler's cell mask, the energy unit's stage flags and the snapshot's
  marker stages load only on change, so that synthesis puts them behind
  clock gates (1,041 inferred gates, from 907).

================================  ======================  ======================
Figure (N = 40, SS, 4 threads)    before                  after
================================  ======================  ======================
synthesis cells / registers       76,226 / 18,099         77,906 / 18,709
synthesis area with macros        26,924 um2              27,189 um2
placed instances                  85,734                  87,709
global placement WNS / TNS        -62.2 / -671.4 ps       -34.7 / -204.2 ps
detailed placement WNS / TNS      -50.3 / -266.7 ps       -15.5 / -122.3 ps
worst hold (ideal clocks)         +11.8 ps                +11.5 ps
================================  ======================  ======================

The derotator's new stages have +35 ps (partial products) and +193 ps (sums)
after placement. The paths left are inside the lane accumulate loop
(``sum_q`` to ``sum_q`` -15.5 ps, ``enable`` to ``sum_q`` -10.9 ps, replica to
sum -8.1 ps), which is single-cycle by design.

The bench passes all twelve runs at N = 40 with ``pass_cycles`` 590, and the
mutants reached 26 of 30 and 14 of 20, exactly the bars. The old and new
derotator and replica feed were compared over 2,000,000 random cycles and 300
passes with no mismatch. The power effect of these changes is in r07.
