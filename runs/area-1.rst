area-1: where the cells and the area go, and the partition's placed area
=========================================================================

Release 1.3 (commit ``79ffa7d``, run signoff-7) placed the channel partition
at 64.0% of its core, against the 62.2% of run signoff-2 at RTL freeze, and
each partition grew from 77,901 cells after synthesis to 92,808 placed cells in
sign-off's count. This run breaks the growth down by the stage and the kind of
step that added each cell, finds the causes, and changes the flow where a step
adds area that no check needs.

Breakdown of release 1.3
------------------------

``scripts/cell_breakdown.py`` reads the DEF of every stage of one build and
sorts each new instance by the name that the step gave it. It also counts the
cells that a stage removed and the area change of the cells that it resized.
The figures below come from the clean build of ``79ffa7d`` that run signoff-7
made. Synthesized logic includes the scan flops, which replace their plain
twins after the floorplan. The totals include macros, taps and row ends,
as the targets check counts them, over the partition's core of 18,668.2 um2.

.. list-table:: Partition, build of release 1.3 (run signoff-7), cells / um2
   :header-rows: 1

   * - kind
     - 3_scan
     - 4_place
     - 5_cts
     - 6_route
     - 7_eco
   * - synthesized logic
     - 77,901 / 10,713.6
     -
     -
     -
     -
   * - macros
     - 2 / 561.8
     -
     -
     -
     -
   * - taps and row ends
     - 2,415 / 70.4
     -
     -
     -
     -
   * - scan output gates
     -
     - 8 / 0.7
     -
     -
     -
   * - port buffers
     -
     -
     - 221 / 16.4
     -
     -
   * - design repair buffers
     -
     - 29 / 3.5
     - 6 / 0.6
     - 2 / 0.2
     -
   * - setup repair buffers
     -
     - 9,509 / 613.0
     - 815 / 50.5
     - 609 / 44.0
     -
   * - setup repair logic
     -
     - 1,292 / 135.4
     - 1,105 / 112.5
     -
     -
   * - clock tree
     -
     -
     - 995 / 262.8
     -
     -
   * - hold buffers
     -
     -
     - 2,576 / 195.2
     - 904 / 67.0
     - 879 / 64.1
   * - other layout cells
     -
     - 130 / 5.7
     -
     -
     -
   * - cells removed
     -
     - 1,822 / -184.4
     - 1,927 / -152.5
     - 424 / -31.8
     -
   * - cells resized, area change
     -
     - 22,409 / +19.0
     - 10,751 / +6.4
     - 9,164 / +29.0
     - 369 / +10.6
   * - total at the end of the stage
     - 80,318 / 11,345.8
     - 89,464 / 11,938.7
     - 93,255 / 12,430.5
     - 94,346 / 12,538.9
     - 95,225 / 12,613.7

The partition's placed area rises from 11,345.8 um2 after the scan swap
(60.8% of the core) to 11,938.7 um2 (64.0%) in the placement stage. Most of
that comes from the 9,509 buffers named as setup repair buffers at placement,
613.0 um2. The placement log shows where they come from. The timing-driven
placer runs two repair passes of its own on the half-spread placement and
keeps what they add: 580.6 um2 (+5.45%) in the first pass and 7.2 um2 in the
second, 587.8 um2 (+5.52%) in all.

The setup repair after the scan chains then added only 0.5% more, but resized
80,938 cells on the way. After placement the tree adds 995 cells (262.8 um2),
and hold repair adds 4,359 buffers over three stages (326.3 um2), of which 904
come on global routes and 879 in the ECO stage. Over the design the hold
buffers come to 21,286 cells (4 x 4,359 + 3,850), more than any other kind of
cell that layout adds. Run hold-1 follows them.

At RTL freeze the partition placed at 62.2% (run signoff-2). The netlist
then grew by 2.5% of its cell area in synthesis (75,617 to 77,901 cells, run
closure-3), about 260 um2 or 1.4 points of the core, and the placer's repair
grew with it. The rest of the 1.8 points lies in the repair itself.

.. list-table:: Top, build of release 1.3 (run signoff-7), cells / um2
   :header-rows: 1

   * - kind
     - 3_scan
     - 4_place
     - 5_cts
     - 6_route
     - 7_eco
   * - synthesized logic
     - 16,963 / 2,933.1
     -
     -
     -
     -
   * - macros
     - 10 / 77,937.5
     -
     -
     -
     -
   * - taps and row ends
     - 3,305 / 96.4
     -
     -
     -
     -
   * - scan output gates
     -
     - 4 / 0.3
     -
     -
     -
   * - port buffers
     -
     -
     - 391 / 28.8
     -
     -
   * - design repair buffers
     -
     - 45 / 5.0
     - 1 / 0.1
     - 1,367 / 106.6
     -
   * - setup repair buffers
     -
     - 2,056 / 191.0
     - 30 / 2.6
     - 11 / 1.0
     -
   * - setup repair logic
     -
     - 281 / 29.1
     - 256 / 25.8
     - 20 / 2.2
     -
   * - clock tree
     -
     -
     - 276 / 86.0
     -
     -
   * - ctrl_clk delay buffers
     -
     -
     - 8 / 0.8
     -
     -
   * - hold buffers
     -
     - 1 / 0.1
     - 1,325 / 107.2
     - 2,235 / 177.2
     - 289 / 21.1
   * - other layout cells
     -
     - 416 / 19.0
     -
     - 39 / 4.0
     -
   * - cells removed
     -
     - 205 / -21.0
     - 452 / -42.2
     - 90 / -8.1
     -
   * - cells resized, area change
     -
     - 3,230 / +12.2
     - 1,961 / -12.5
     - 2,389 / -4.0
     - 48 / +0.8
   * - total at the end of the stage
     - 20,278 / 80,967.0
     - 22,876 / 81,202.7
     - 24,711 / 81,399.3
     - 28,293 / 81,678.2
     - 28,582 / 81,700.1

The top shows the same pattern on a smaller scale. Its placer kept 188.1 um2
of its own repair passes (+6.41%), and hold repair added 3,850 buffers, 2,235
of them on global routes.

Attempts on the partition's placement
-------------------------------------

Each row is the placement stage alone, run from the scan stage of the same
build, with the setting given and everything else as in release 1.3. The
utilization is the targets check's, on the stage's DEF.

.. list-table::
   :header-rows: 1

   * - Placement
     - Utilization
     - Setup slack after placement (ps)
   * - release 1.3: the placer keeps its repair passes, density 0.70
     - 64.0%
     - +25.3
   * - the placer keeps no repair of its own
     - 63.6%
     - +33.5
   * - as above, and the repairs give spare slack to area
     - 63.3%
     - +11.4
   * - as above, with a lower price of speed against area
     - 63.3%
     - +6.7
   * - no repair of its own, density 0.80, no slack given
     - 63.3%
     - +24.2
   * - no repair of its own, slack given to area, density 0.80 (kept)
     - 62.9%
     - +9.0
   * - the same at density 0.85 and 0.90
     - 63.0% and 62.9%
     - +9.0 and +4.2
   * - the same, with resizing held to cells no larger
     - 62.9%
     - +7.6
   * - no setup repair at placement at all, density 0.70
     - 62.2%
     - -311.8

The last row only moves the area. Built to the end, it repaired 312 ps after
the tree and came out at 12,610.7 um2 after the ECO stage, the same as
release 1.3, so it was dropped. Synthesis aimed at area gave 10,515.7 um2
against 10,489.3 um2, so it was dropped as well. The kept placement sets
the placer to keep none of its repair passes (an OpenROAD option), sets
density 0.80 in the partition's settings, and gives spare slack to area
through the layout tool's own setting (``tools/``).

What now limits the partition is the netlist itself. The scan stage leaves
60.8% of the core, and design repair then adds 1,873 buffers (216.6 um2,
1.2 points) for slew on long and wide nets, before any setup repair.
The targets check's bar is now 62 +/- 0.5%, so the 62.9% stays listed in
``signoff/pending`` with these attempts. The RTL was not changed, since the
logic that came after the freeze is the queue choice that the share run
needs.

Result
------

The new flow also keeps hold repair off the global routes and pads only the
ends that miss the margin (run hold-1). Both levels were built from the
scan stage of the release 1.3 build with the flow of commit ``509be37``.

.. list-table:: Partition, build of the new flow, cells / um2
   :header-rows: 1

   * - kind
     - 3_scan
     - 4_place
     - 5_cts
     - 6_route
     - 7_eco
   * - synthesized logic
     - 77,901 / 10,713.6
     -
     -
     -
     -
   * - macros
     - 2 / 561.8
     -
     -
     -
     -
   * - taps and row ends
     - 2,415 / 70.4
     -
     -
     -
     -
   * - scan output gates
     -
     - 8 / 0.7
     -
     -
     -
   * - port buffers
     -
     -
     - 216 / 15.9
     -
     -
   * - design repair buffers
     -
     - 1,873 / 216.6
     -
     -
     -
   * - setup repair buffers
     -
     - 3,294 / 202.8
     - 1,475 / 84.8
     - 1,187 / 79.5
     -
   * - setup repair logic
     -
     - 310 / 31.4
     - 586 / 60.4
     - 577 / 59.9
     -
   * - clock tree
     -
     -
     - 967 / 251.6
     -
     -
   * - hold buffers
     -
     - 6 / 0.4
     - 2,137 / 161.3
     - 36 / 2.7
     - 108 / 7.9
   * - other layout cells
     -
     - 130 / 5.7
     -
     -
     -
   * - cells removed
     -
     - 443 / -59.2
     - 1,351 / -111.0
     - 840 / -75.2
     -
   * - cells resized, area change
     -
     - 20,820 / -0.7
     - 10,037 / -0.9
     - 10,304 / +27.4
     - 3 / +0.1
   * - total at the end of the stage
     - 80,318 / 11,345.8
     - 85,496 / 11,743.7
     - 89,526 / 12,205.8
     - 90,486 / 12,300.2
     - 90,594 / 12,308.1

.. list-table:: Top, build of the new flow, cells / um2
   :header-rows: 1

   * - kind
     - 3_scan
     - 4_place
     - 5_cts
     - 6_route
     - 7_eco
   * - synthesized logic
     - 16,963 / 2,933.1
     -
     -
     -
     -
   * - macros
     - 10 / 77,937.5
     -
     -
     -
     -
   * - taps and row ends
     - 3,305 / 96.4
     -
     -
     -
     -
   * - scan output gates
     -
     - 4 / 0.3
     -
     -
     -
   * - port buffers
     -
     -
     - 404 / 30.4
     -
     -
   * - design repair buffers
     -
     - 1,204 / 128.3
     -
     - 1,479 / 118.1
     -
   * - setup repair buffers
     -
     - 290 / 26.6
     - 111 / 10.2
     - 12 / 1.2
     -
   * - setup repair logic
     -
     - 215 / 20.8
     - 335 / 34.2
     - 23 / 2.5
     -
   * - clock tree
     -
     -
     - 273 / 84.9
     -
     -
   * - ctrl_clk delay buffers
     -
     -
     - 9 / 0.9
     -
     -
   * - hold buffers
     -
     -
     - 1,478 / 118.2
     - 63 / 4.9
     - 142 / 10.9
   * - other layout cells
     -
     - 422 / 19.4
     -
     - 5 / 0.5
     -
   * - cells removed
     -
     - 174 / -17.0
     - 300 / -28.9
     - 80 / -7.7
     -
   * - cells resized, area change
     -
     - 3,662 / +24.6
     - 1,885 / -9.9
     - 2,395 / -15.8
     - 12 / +0.2
   * - total at the end of the stage
     - 20,278 / 80,967.0
     - 22,239 / 81,170.2
     - 24,549 / 81,410.2
     - 26,051 / 81,513.9
     - 26,193 / 81,525.0

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.3
     - New flow
   * - partition placed utilization
     - 64.0%
     - 62.9%
   * - partition cell area after the ECO stage, macros and taps included
     - 12,613.7 um2
     - 12,308.1 um2
   * - partition cells after the ECO stage, taps and macros left out
     - 92,808
     - 88,177
   * - partition hold buffers
     - 4,359
     - 2,287
   * - top standard cell area after the ECO stage
     - 3,762.6 um2
     - 3,587.5 um2
   * - top cells after the ECO stage, taps and macros left out
     - 25,267
     - 22,878
   * - top hold buffers
     - 3,850
     - 1,683
   * - placed cells over both levels
     - 396,499
     - 375,586

The partition's placement at density 0.80 leaves the free room at the edges
of the core, which the fill takes after routing:

.. image:: images/qos_channel_place_area-1.png

The partition's placed area falls by 195 um2 and its routed area by 306 um2
(2.4%). The top's standard cells fall by 175 um2 (4.7%), nearly all of it in
hold buffers. Power by group is in run power-1.

Not done: the RTL was not changed, no other synthesis setting than the area
aim was tried, and the scan enable's buffer tree (685 cells in 15 levels in
release 1.3, 325 in 17 levels now) was left to design repair.
