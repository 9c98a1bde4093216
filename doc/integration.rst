Integration notes
=================

These notes list what Trencin-QOS assumes of the chip around it. Each
assumption is also in the constraints or the sign-off configuration, where a
change to it has to be made as well.

Clocks
------

``ctrl_clk`` is ``clk`` divided by two in the chip's clock unit, with its rising
edges on every second ``clk`` rising edge. We assume the divider's
clock-to-output puts ``ctrl_clk`` 0 to 60 ps after ``clk`` at the block's clock
pins, at every corner. The constraints time the paths between the two clocks
with this window as extra uncertainty between them: 60 ps more on setup from
``ctrl_clk`` to ``clk`` and on hold from ``clk`` to ``ctrl_clk``, the two
directions in which a late ``ctrl_clk`` hurts. A divider outside that window
needs new constraints and a new sign-off run.

In scan shift and capture the clock unit drives both clock ports from the scan
clock, in phase, at up to 200 MHz.

Resets
------

``rst_n`` and ``ctrl_rst_n`` are synchronous to ``clk`` and ``ctrl_clk``. The
chip must hold ``rst_n`` low for at least 16 ``clk`` cycles and ``ctrl_rst_n``
for at least 8 ``ctrl_clk`` cycles. A core reset is a reset of the whole memory
subsystem: the data path is reset with it and precharges the DRAM, and any
completion it still sends for a command from before the reset is dropped and
counted in ``STATUS.stale``.

Data path
---------

The data path keeps a read's data under the channel, slot and generation of
the RD command until the response that names them has been taken on
``rsp_*``. It sends exactly one completion for every RD and WR, on the
completion port of that channel, and may send them in any order.

Power
-----

The IR-drop analysis assumes one VDD and one VSS bump every 50 um over the die,
each fed over its 16 um pad on the M9 straps, and at least 3 mW in each macro.
The macros' models draw 6.6 mW each on the power workload, so each macro is
loaded with its model's own power and nothing is added. The 2% static drop is
shared as 0.5% inside a partition and 1.5% from the bumps to the partition
pins. All IR figures rest on the macros' models and are estimates.

The bumps of each rail form a grid of 50 um in both directions, centred on
the die. Both rails share the bump rows, and each VSS bump sits 25 um east of
a VDD bump, on the nearest strap of its rail. Each bump feeds its M9 strap at
eight points 2 um apart along the 16 um under its pad. On the 546 x 209 um die
this gives four rows of 11 bumps per rail. The feed points are generated from
the routed top by ``scripts/bump_sources.py`` into the top's sign-off
configuration. A chip with another bump pitch needs the points generated again
and a new IR run.

The bump grid leaves the last 36 um at the east end without a VDD bump and the
first 35 um at the west end without a VSS bump. The top places each completion
FIFO 12.5 um from a VDD bump and from a VSS bump, and the standard cells at
both ends of the strip drop the most (see the README for the figures of the
last sign-off run).

Partition timing views
----------------------

The top sees each ``qos_channel`` copy through the partition's abstract LEF and
one Liberty view for each of the SS, TT and FF corners. Each view is written in
a session of its own, with only that corner's libraries loaded, from the routed
and repaired partition and its extracted wires. With several corners loaded,
the fast view would take the slow clock-to-output and hide hold misses at the
top.

A view holds, for every port on ``clk``, the partition's side of the boundary:

.. list-table::
   :header-rows: 1

   * - Port
     - Arcs
     - What they contain
   * - input
     - setup and hold to ``clk``
     - the worst check over every register that the input reaches, with the
       partition's derates (5% on cells and wires, 10% on the payload macros)
   * - output
     - clock to output from ``clk``, a late and an early arc
     - the clock tree and the launching register up to the pin, without
       derates, as a table over the load beyond the pin's own capacitance
   * - ``clk``
     - insertion delay, minimum period and pulse width
     - the partition's tree, from the pin

The top's constraints derate every cell's delay arcs by 5%, the partition
copies included, but no check arcs. So the clock-to-output arcs come without
derates and the setup and hold arcs with the partition's own, and the top
then times each boundary path as flat timing does. A view's figures leave out
everything that the top supplies itself: the driver and the slew at each pin,
the load on each output, the port budgets and the clock uncertainty. The views
are therefore timed from the flow constraints without ``set_driving_cell``,
because a driving cell on ``clk`` would go into every arc and the top would read
hold better than it is.

Three groups of ports have fewer arcs than the table shows:

* ``scan_en`` and ``test_mode`` have hold arcs only, since the flow constraints
  cut the setup of paths from them. Every sign-off mode holds both by case
  analysis.
* ``cfg_data[15:6]`` reach no register, and ``cmd_data[47:31]`` are driven by a
  tie-low cell, so these ports have no arcs at all.
* No path runs from an input straight to an output, so the views have no
  combinational arcs.

The late clock-to-output arcs are built as if every input of the partition
had the largest slew of the tables (320 ps). This matters only where an output
passes a gate that an input also drives. At the scan outputs, the AND with
``scan_en`` makes the late arcs of ``scan_out[6]`` and ``scan_out[7]`` up to
4.4 ps (SS) and 2.6 ps (FF) later than the routed partition gives. The error
is pessimistic, and elsewhere it stays under 0.5 ps.

Checking the views
------------------

``make check-views`` compares the SS and FF views with static timing of the
same routed partition (``8_final.odb`` with its extracted SPEF), in one session
a corner. That timing uses the flow constraints without drivers, port delays
and uncertainty, with an ideal edge and no slew at ``clk`` and no slew at the
inputs. Each input's setup and hold come from its worst register check, and
each output's late and early arrival from its worst path at loads of 0 and
5 fF. The view is read at the same point: zero slews, and for outputs the
pin's own capacitance plus the load. The output arrivals are taken without
derates and the input checks with them, as the previous section explains.

A difference counts as pessimistic when the view makes the top's timing worse
than the partition's: a larger setup or hold, a later late arrival or an
earlier early arrival. The check fails when a figure is more than 1 ps
optimistic or more than 8 ps pessimistic, when a port or arc is on one side
only, and when the partition has a path from an input to an output.

The bounds come from what the comparison leaves on a correct view and from
the errors that it must catch:

* On a correct view every figure came within 0.01 ps on the optimistic
  side. The Liberty's two decimals, and the straight line between
  the view's load points at 5 fF (up to 0.35 ps), are the only sources there.
  1 ps leaves room for both and is an eighth of the 8 ps hold uncertainty,
  which an optimistic view would otherwise eat at the top unseen.
* On the pessimistic side the writer's input slew leaves up to 4.4 ps, as
  described above. 8 ps passes that with room for the scan outputs' gates,
  and still fails derates counted twice in a clock-to-output arc (5% of the
  arc, about 11 ps at FF and 18 ps at SS) or taken out of the check arcs
  (19 ps on the setup of ``cfg_valid`` at SS).

A driving cell left on ``clk``, a view written with several corners loaded or
port budgets in the arcs should each move the early or hold figures by tens of
picoseconds to the optimistic side. These were reasoned, not tried on a view.

``make check-views-case`` shifts three arcs in a copy of the SS view (the early
clock-to-output of ``cmd_valid`` 3 ps later, the hold of ``req_valid`` 3 ps lower
and the setup of ``cpl_valid`` 12 ps higher) and passes only if the check then
fails on exactly those eight figures.

.. list-table:: Views of the closure-1 partition against its routed timing, worst figure of each group (make check-views)
   :header-rows: 1

   * - Corner
     - Ports
     - Setup
     - Hold
     - Late
     - Early
   * - SS
     - inputs and outputs on ``clk``
     - 0.06 pessimistic
     - 0.01 optimistic
     - 0.43 pessimistic
     - 0.35 pessimistic
   * - SS
     - scan and test ports
     - 0.01 pessimistic
     - 0.01 pessimistic
     - 3.76 pessimistic
     - 0.35 pessimistic
   * - FF
     - inputs and outputs on ``clk``
     - 0.01 optimistic
     - 0.01 optimistic
     - 0.31 pessimistic
     - 0.19 pessimistic
   * - FF
     - scan and test ports
     - 0.01 pessimistic
     - 0.00
     - 2.34 pessimistic
     - 0.21 pessimistic

All figures are in ps. The TT view is not checked.
