place-1: first placement of both levels
=======================================

The first synthesized netlists of both levels went through floorplan, power
grid, scan flop swap and placement. Placement ran timing-driven global
placement, ``repair_design`` and detailed placement, with no setup repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Die (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
   * - qos_channel
     - 74,008
     - 126.1 x 149.0
     - 62.1%
     - -109.4
     - -24,810.6
   * - trencin_qos
     - 17,215
     - 539.1 x 207.4
     - 73% with the partitions
     - -432.2
     - -95,192.5

The partition's worst paths ran through the urgent-slot scan and the pick
stage, both logic depth. The top's worst paths started at ``scan_en`` and
``test_mode`` on the west edge and ended in the far partitions::

    Startpoint: test_mode (input port clocked by clk)
    Endpoint: u_chan3 (rising edge-triggered flip-flop clocked by clk)
    -432.2   slack (VIOLATED)

The first functional path of the top was -226.9 ps in the merger's response
register. No sign-off mode times a path from the two test pins, because every
mode holds them by case analysis, so the top's flow constraints stopped
timing paths that start at them (run place-2). The partition's pick stage was
split for timing in the RTL.
