hold-1: hold buffers and the ctrl_clk to clk crossing
=====================================================

In release 1.3 the top's worst setup path in the flow and in flat timing was
a ctrl_clk to clk crossing into ``u_regfile``, at +0.1 ps, while sign-off read
the crossing at +12.4 ps. The crossing's D inputs carried long chains of hold
buffers. This run counts the hold buffers, reads every hold path through the
gate ahead of the chain, finds why the flow added them, and fixes the flow.
Each timing figure here comes from a session with one corner loaded, on the
final database and its parasitics, with the mode's constraints.

Hold buffers by stage
---------------------

From the stage DEFs (``scripts/cell_breakdown.py``, run area-1).

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition, 1.3
     - Top, 1.3
     - Partition, new flow
     - Top, new flow
   * - placement
     - 0
     - 1
     - 6
     - 0
   * - clock tree
     - 2,576
     - 1,325
     - 2,137
     - 1,478
   * - global routes
     - 904
     - 2,235
     - 36
     - 63
   * - ECO on extracted wires
     - 879
     - 289
     - 108
     - 142
   * - all
     - 4,359
     - 3,850
     - 2,287
     - 1,683

The crossing in release 1.3
---------------------------

The D input of ``u_regfile.access_addr[10]`` (sign-off's worst top path)
comes from the OA222 ``_22212_`` through eight buffers: ``hold4514`` from the
tree stage, and ``hold6971`` to ``hold6974``, ``hold7611``, ``hold8378`` and
``hold8379`` from the repair on global routes. At FF they add 122.6 ps, and on
the setup path at SS 306.2 ps. The table gives the worst path through each
input of the gate. Hold is the same in ``func``, ``bist``, ``shift`` and
``capture`` at FF. The last column is the hold slack with the chain's delay
taken off, an estimate that leaves out the gate's lighter load.

.. list-table::
   :header-rows: 1

   * - Input
     - Hold start
     - Hold FF (ps)
     - Hold SS (ps)
     - Setup start
     - Setup SS (ps)
     - Hold FF less the chain (ps)
   * - A1
     - ``u_ctrl_reset.rst_n``
     - 197.4
     - 453.0
     - ``u_axil.toggle``
     - 0.9
     - 74.7
   * - A2
     - ``u_axil.read_addr[10]``
     - 127.2
     - 336.0
     - ``u_axil.write``
     - 26.8
     - 4.6
   * - B1
     - ``u_axil.toggle``
     - 199.7
     - 462.6
     - ``u_ctrl_reset.rst_n``
     - 7.9
     - 77.1
   * - B2
     - ``u_regfile.access_addr[10]``
     - 165.0
     - 344.8
     - the same register
     - 327.7
     - 42.3
   * - C1
     - ``u_axil.read_addr[10]``
     - 131.0
     - 333.2
     - ``u_axil.write``
     - 20.2
     - 8.4
   * - C2
     - ``u_regfile.access_addr[10]``
     - 166.2
     - 344.2
     - the same register
     - 325.1
     - 43.5

No mode needs more than one of the eight buffers: A2 would keep about
+4.6 ps at FF without the chain, 0.4 ps short of the flow's 5 ps margin, and
``hold4514`` alone gives 15.8 ps. The other seven are about 107 ps at FF that
no mode uses, and they sit on the A1 setup path. The flow's worst endpoint,
``u_regfile.g_range[30].dpa_q[0]`` (+0.1 ps), had no hold buffer, but its path
started at ``u_axil.wdata[0]`` on the same crossing. ``u_regfile.occ_high[2]``,
the worst endpoint on global routes, had two hold buffers that no input
needed (46.4 ps of hold without them).

Why the flow padded it
----------------------

The seven buffers came from the repair on global routes. Timed there, from
the tree stage's database with one buffer, the path through A2 read -16.1 ps
at FF with FF alone loaded and -31.7 ps with both corners loaded, as the flow
loads them. The capture clock is the cause: at ``access_addr[10]`` clk arrives
at 352.5 ps on global routes with both corners, 337.8 ps with FF alone, and
290.0 ps once extracted. The long clk trunk reads up to 62 ps late on global
routes, and loading both corners adds 14.7 ps of it. The ctrl_clk side is
short and reads alike in all three.

::

  global routes, both corners, FF, one buffer:      clkbuf_1_0_0_clk  50.1   clkbuf_2_0_0_clk  43.7   -31.7 slack
  extracted, FF alone, final layout, eight buffers: clkbuf_1_0_0_clk  38.9   clkbuf_2_0_0_clk  29.4   127.2 slack

With the extracted parasitics, a session with both corners loaded gave the
same figures as FF alone, so the corner mixing only matters on estimated
wires. The hold repair also padded ends that met the margin narrowly: in
release 1.3 the ECO stage found one end that missed its margin at the top and
added 289 buffers.

Of the three candidates named beforehand, the other two did not apply here.
No hold path through the gate starts at ``scan_en`` or ``test_mode``. The
68 ps of hold uncertainty from clk to ctrl_clk applies to paths into ctrl_clk
registers, and ``access_addr[10]`` is a clk register.

Fix
---

* Hold is no longer repaired on global routes. It is repaired after the tree
  and in the ECO stage on extracted parasitics.
* Hold repair pads only the ends that miss its margin, through the layout
  tool's own option (``tools/``).
* The top's hold margin is 10 ps and its setup repairs after the tree aim at
  15 ps (``flow/trencin_qos/settings.tcl``), since the margin is now what the
  layout keeps.

The layout tool's setup repair also mends hold misses that it finds, and that
can't be turned off, so the global-route stage still adds 63 hold buffers at
the top and 36 in the partition.

The crossing in the new flow
----------------------------

Flat timing of the new flow's build (``make flat-timing``), against the
release 1.3 build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - New flow
   * - top setup, func SS (ps)
     - +0.1
     - +17.0
   * - ctrl_clk to clk setup, func SS (ps)
     - +0.1
     - +85.8
   * - top hold, func FF (ps)
     - +10.1
     - +10.1
   * - crossings' hold, func FF (ps)
     - +32.8
     - +10.8
   * - partition hold in place, FF (ps)
     - +13.4
     - +10.1
   * - late port budgets (ps)
     - +22.0
     - +4.8
   * - early port budgets, SS and FF (ps)
     - +28.0 and +8.6
     - +5.2 and +9.4

The late port budget is now thinnest on ``u_chan3``'s ``mbist_out``, whose
path crosses the die to the BIST controller and leaves 4.8 ps of the top's
half of the period. In release 1.3 that pin had 25.3 ps. The top's flow times
this path from register to register and does not split it at the partition's
pin, so the split moves from layout to layout. It stays positive, and is
listed among the weak points.

Two flat timing figures
-----------------------

The run records quoted 32.8 ps and 108.6 ps for the crossings' hold at FF.
Flat timing's column ``ctrl unc s/h`` takes the worst setup and the worst hold
over both directions, so its two numbers can come from different directions.
Reproduced in release 1.3, func at FF:

.. list-table::
   :header-rows: 1

   * - Direction
     - Check
     - Slack (ps)
     - Uncertainty (ps)
     - Endpoint
   * - ctrl_clk to clk
     - setup
     - 395.4
     - 85
     - ``u_regfile.g_range[30].dpa_q[0]``
   * - clk to ctrl_clk
     - setup
     - 396.5
     - 25
     - ``u_axil.axil_rdata[11]``
   * - clk to ctrl_clk
     - hold
     - 32.8
     - 68
     - ``u_axil.axil_rdata[29]``
   * - ctrl_clk to clk
     - hold
     - 108.6
     - 8
     - ``u_regfile.access_valid``

So 32.8 ps is the hold of clk to ctrl_clk, which carries the divider's
60 ps in its uncertainty, and 108.6 ps is the hold of ctrl_clk to clk. Both
are func (and bist) at FF. In shift and capture ctrl_clk is not a generated
clock and the column is empty.

Sign-off against the flow on the same path
------------------------------------------

On ``u_axil.toggle`` to ``access_addr[10]`` at SS in func, sign-off read
+12.4 ps and our own timing +0.9 ps. Sign-off reads the same DEF, the same
constraints (same derates, 85 ps of uncertainty, no CRPR between the clocks)
and the same partition view. Term by term:

.. list-table::
   :header-rows: 1

   * - Term (ps)
     - Flow and flat
     - Sign-off
     - Slack change
   * - launch clock, ctrl_clk to ``u_axil.toggle``
     - 458.5
     - 458.0
     - +0.5
   * - data path
     - 667.0
     - 663.9
     - +3.1
   * - capture clock, clk to ``access_addr[10]``
     - 393.9
     - 402.2
     - +8.3
   * - library setup time
     - 15.5
     - 15.9
     - -0.4
   * - slack
     - 0.9
     - 12.4
     - +11.5

Swapping sign-off's SPEF into our session moved the slack from 0.9 to
11.5 ps, and our extraction of sign-off's own DEF gave 0.9 ps again, so the
gap is in the extraction, not in the layout. With the same rules file, our
layout tool's extraction gives the clk trunk nets about 12% less wire
capacitance than sign-off's (``clknet_2_0_0_clk`` 23.58 fF against 26.38 fF).
The capture clock then arrives 8.2 ps later in sign-off, most of it on five
trunk stages. The last 0.9 ps lies between the two timers on the same inputs
and was not traced.

Not done
--------

* The buffers were not taken out of the release 1.3 database and timed
  again, so the "less the chain" figures are estimates.
* TT was not timed, and sign-off's larger FF hold on ``access_addr[10]``
  (139.3 ps against 127.2 ps) was not traced.
* The cause of the extraction difference was not traced below the net
  totals.
