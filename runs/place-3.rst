place-3: setup repair in placement
==================================

Placement now runs ``repair_timing -setup`` between ``repair_design`` and
detailed placement. A first try restricted to sizing, swapping and buffering
left the partition at -67.6 ps on the pick path
(``u_picker.present_high_q[5]`` to ``u_picker.pick_row[2]``). With every
repair move allowed, including threshold swaps, both levels meet 833 ps at
placement.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before (ps)
     - WNS after (ps)
     - TNS after (ps)
     - Placed area
     - LVT / RVT / SLVT
   * - qos_channel
     - -230.9
     - +12.2
     - 0
     - 11,554 um2, 62%
     - 27.1 / 66.8 / 6.0%
   * - trencin_qos
     - -13.7
     - +38.3
     - 0
     - 81,213 um2, 73% with the partitions
     - see the placement log

Die sizes: the partition is 127.9 x 150.7 um and the top 546.0 x 209.0 um
(2.6:1). Each placement stage took under 20 s on eight threads.

Not judged in this run: hold, clock skew and insertion delay (ideal clocks),
routing, and the scan chains, which are swapped to scan flops but not
stitched. The slack rests on placement estimates of wire load and on the
typical-only macro views with a 10% derate, so it is an estimate.
