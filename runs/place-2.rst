place-2: new pick stage, test pins no longer timed in the flow
===============================================================

The partition's RTL now searches two 64-slot halves, registers the
allocation row-hit result and keeps the command type decoded. The top's flow
constraints no longer time paths that start at ``scan_en`` and ``test_mode``.
Placement was unchanged: global placement, ``repair_design``, detailed
placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Flops
     - WNS (ps)
     - TNS (ps)
   * - qos_channel
     - 75,615
     - 10,600
     - -230.9
     - -20,726.7
   * - trencin_qos
     - 17,358
     - 4,535
     - -13.7
     - -35.8

The top came within 2% of the period. The partition got worse although its
synthesis estimate had met the clock. Its worst path showed why: it crossed
the partition through weak cells on long nets that only ``repair_design``
had touched::

    u_picker.present_high_q / fix_valid_q  ->  g_slot[83].u_slot.wait_q[1]
     118.5  _094852_/Y (OR2x2_ASAP7_75t_R)
     105.6  rebuffer6707/Y (INVx1_ASAP7_75t_L)
     133.8  _109767_/Y (OAI22x1_ASAP7_75t_R)
    -230.9   slack (VIOLATED)

Setup repair after ``repair_design`` was added to placement at both levels
(run place-3).
