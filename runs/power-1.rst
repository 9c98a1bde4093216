power-1: workload power by group, before and after the area changes
====================================================================

Sign-off reports power on the bench's workload at TT, from the final netlist
with its extracted parasitics (6,376 ns of the workload). The figures below
come from sign-off's report of release 1.3 (run signoff-7) and from
``signoff run --only slack,clocks,electrical,power,goals`` on the build of the
new flow (runs area-1 and hold-1), one level at a time. In that partial run
the top does not take in the partitions' reports, so its total holds only its
own cells and macros, and the line "with the partitions" adds four times the
partition's figure, as sign-off's whole run does.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.3
     - New flow
     - Change
   * - registers
     - 10.208
     - 10.244
     - +0.036
   * - combinational logic
     - 8.310
     - 8.404
     - +0.094
   * - clock network
     - 5.007
     - 4.695
     - -0.312
   * - macros (2)
     - 13.199
     - 13.201
     - +0.002
   * - all
     - 36.723
     - 36.544
     - -0.179
   * - of which leakage
     - 0.470
     - 0.452
     - -0.018

::

  signoff-7   PASS  power  36.723 mW
  new flow    figures: power_mw=36.544 period_ns=0.833 setup_slack_ns=0.022396 hold_slack_ns=0.008165

The clock network gains most. The new placement at density 0.80 needs 967
clock tree cells against 995 (251.6 um2 against 262.8 um2). The
combinational group rises by 0.094 mW although it lost 2,072 hold buffers.
Hold buffers sit on short paths, and the group's power follows the logic that
the workload switches, but the rise itself was not traced to cells. Leakage
falls with the cell area.

Top
---

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.3
     - New flow
     - Change
   * - registers
     - 4.860
     - 4.868
     - +0.008
   * - combinational logic
     - 2.457
     - 2.390
     - -0.067
   * - clock network
     - 3.148
     - 3.081
     - -0.067
   * - the top's six macros
     - 39.6
     - 39.603
     - 0.0
   * - four partitions
     - 146.9
     - 146.176
     - -0.7
   * - all, with the partitions
     - 196.969
     - 196.118
     - -0.851

The top's own cells fall from 10.465 to 10.339 mW, with 2,167 fewer hold
buffers and 175 um2 less cell area (run area-1). The partitions' share falls
by four times the partition's 0.179 mW.

The macros draw 92.4 mW of the total at their models' 6.6 mW each. At the
3 mW a macro that the plan's first estimate assumed, the top would draw
145.7 mW with the new flow.

Not done: glitch power is left out, since the activity comes from a run
without cell delays, and the macros' power is their models' estimate.
