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
each fed over its 16 um pad on the M9 straps, and 3 mW in each macro. The 2%
static drop is shared as 0.5% inside a partition and 1.5% from the bumps to the
partition pins.

The bumps of each rail form a grid of 50 um in both directions, centred on
the die. Both rails share the bump rows, and each VSS bump sits 25 um east of
a VDD bump, on the nearest strap of its rail. Each bump feeds its M9 strap at
eight points 2 um apart along the 16 um under its pad. On the 546 x 209 um die
this gives four rows of 11 bumps per rail. The feed points are generated from
the routed top by ``scripts/bump_sources.py`` into the top's sign-off
configuration. A chip with another bump pitch needs the points generated again
and a new IR run.
