place-4: scan chains stitched, test ports out of the flow's setup timing
=======================================================================

The chains are now stitched after the first global placement, and each chain
leaves through an AND with ``scan_en``. The first run with chains fell back to
-359.4 ps in the partition and -179.9 ps at the top, on paths that only the
flow times::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: scan_out[1] (output port clocked by clk)
    -359.4   slack (VIOLATED)

    Startpoint: scan_in[31] (input port clocked by clk)
    Endpoint: u_chan3 (rising edge-triggered flip-flop clocked by clk)
    -179.9   slack (VIOLATED)

The first is the new pin-to-pin path through the output gate, the second a
scan input on the west edge that feeds the far partition. Both carry data
only in shift, which sign-off times at 5 ns, and every sign-off mode holds
``scan_en`` by case analysis. The flow's constraints now leave the setup of
paths that start at the test inputs or end at the scan outputs out of the
flow's timing (hold is still repaired), and only when the file is read by the
flow, not by sign-off.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Placed area
     - LVT / RVT / SLVT
     - Chains
   * - qos_channel
     - +38.0
     - 0
     - 11,582 um2, 62%
     - 27.4 / 66.0 / 6.6%
     - 8, of 1,325 and 1,326 flops
   * - trencin_qos
     - +29.3
     - 0
     - 81,223 um2, 73% with the partitions
     - 29.3 / 66.2 / 4.5%
     - 4, of 1,134 flops, one lockup latch

The scan shift simulation passed on all 36 chains (46,940 flops, 2,780
cycles, 13 s) and failed, as it should, on a copy of the partition's
netlist with two scan inputs swapped (chains 6 and 7 wrong). Hold, clocks
and routing are still not judged.

.. image:: images/qos_channel_place.png

.. image:: images/trencin_qos_place.png
