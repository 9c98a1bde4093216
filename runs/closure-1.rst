closure-1: IR drop, the top's reset and record paths, flat budgets
=================================================================

This round worked the misses of run signoff-2 by class. Each change was
judged on the routed layouts that make builds, and then with sign-off's
power and IR groups alone (``--only power,ir``, each into a folder of its
own) or with make flat-timing. The whole sign-off of the result is run
signoff-3.

Macro power
-----------

The configuration had added the requirements' 3 mW to each macro on top of
its model's own Liberty power, so each payload macro carried 9.6 mW. The
models' own power on the workload is 6.60 mW (payload and completion FIFO)
and 6.59 mW (statistics), above 3 mW, so nothing is added now and the
analysis stays conservative. On the same partition layout the drop fell from
0.78% / 0.88% to 0.54% / 0.61% (VDD / VSS), still worst at the payload
macros.

Partition grid
--------------

We rebuilt only the grid of the routed partition, with sign-off's own IR
script on the result, 85 s a trial. The drop at the macro is the sum of the
M5 straps over the macro and their V5 cuts, the core's M6 straps above them,
and the way up to the M7 supply pins:

.. list-table::
   :header-rows: 1

   * - Trial
     - Macro, VDD
     - Worst, VDD / VSS
   * - grid of signoff-2
     - 3.78 mV
     - 0.54% / 0.61%
   * - M7 straps at half pitch
     - 3.76 mV
     - 0.54% / 0.60%
   * - core M6 straps twice as wide
     - 3.04 mV
     - 0.43% / 0.46%
   * - M6 straps in the macro grid, 2.7 um pitch
     - below the cells
     - 0.33% / 0.39%
   * - M5 macro straps at 1.35 um pitch
     - 2.62 mV
     - 0.37% / 0.45%
   * - both of the last two (taken)
     - 1.65 mV
     - 0.33% / 0.34%

The M7 straps were never the bottleneck. The current of a macro (about 9 mA
a rail) came down to its M4 pin bars through few M6 straps and single V5
cuts, which is also why wider M5 straps did not help in signoff-2. With the
macro grid's own M6 straps the standard cells are the worst point again.
Sign-off's IR on the rebuilt partition: 0.32% on VDD at ``clkbuf_1_0_0_clk``
and 0.35% on VSS (limit 0.5%), 36.6 mW. Flow slack after the ECO is +26.7 ps
setup and +13.2 ps hold, with no router markers.

Top grid
--------

Sign-off's power and IR groups on the top ran with the partitions at no
power, since no whole partition run stood beside it. The trials therefore
load each partition with its own run's 36.56 mW by hand, and are estimates:

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst macro, VDD / VSS
     - Cells, VDD / VSS
   * - grid and floorplan of signoff-2
     - 4.84% (``u_cpl_fifo3``) / 1.88% (``u_cpl_fifo0``)
     - 1.58% / 1.22%
   * - FIFOs centred between a VDD bump and the VSS bump east of it
     - 1.71% / 1.40%
     - 1.41% / 1.22%
   * - and M6 straps in the strip macro grid, M5 straps at 1.08 um
     - 1.48% / 1.17%
     - 1.47% / 1.17%

The east FIFO stood at the die's east end, 31 um from the nearest VDD bump,
where the bump model (one VDD and one VSS bump every 50 um, centred on the
die, VSS half a pitch east of VDD) leaves the last 36 um without a VDD bump.
The other macros were 5 to 17 um from one. The floorplan now places each
FIFO 12.5 um from a VDD bump and from a VSS bump. The standard cells of the
strip's east and west ends stay near 1.4% on VDD and 1.2% on VSS, set by the
bump pitch and the 2 um M8 and M9 straps, which already fill two thirds of
both layers.

Reset and record paths at the top
---------------------------------

signoff-2's worst top path ran from the one reset pipeline register to
``u_axil.axil_rdata[16]`` (+3.0 ps). Each unit now takes the reset from its
own copy of the last stage, with the same timing; the path from that copy
into ``u_axil`` has +44.3 ps in the flow. The top's worst path in the flow
is now the ``ctrl_clk`` to ``clk`` crossing from ``u_axil.toggle`` into
``u_regfile.access_addr``, +7.0 ps with the 85 ps of crossing uncertainty.
Five hold buffers on it (170 ps) were placed by the tree stage's hold repair
and have 106.8 ps of hold slack left at FF, which the flow does not take
back. That is not changed in this round.

The transport stage's record data was enabled by ``rec_valid`` across 46
bits, which took 171.0 ps more than the half period after ``u_chan2`` in
flat timing. It now takes the data every cycle, since the FIFO writes only
with the valid; the bench's twelve runs pass on this RTL and the routed top
netlist is proved equal to it.

Flat timing (make flat-timing, layouts of this round):

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - closure-1
   * - late budget margin, worst
     - -171.0 ps (``u_chan2 rec_valid``)
     - +31.7 ps
   * - early budget margin, worst
     - -2.4 ps (``u_chan2 cmd_data[26]``)
     - -7.7 ps (``u_chan0 rec_data[13]``, SS), -0.5 ps (``u_chan3 rst_n``, FF)
   * - flat setup / hold
     - +7.1 / +10.2 ps
     - +9.7 / +8.8 ps

The early miss moved to the record data, whose register now has no enable
mux in front of it, so the partition's output reaches it sooner than the
partition's hold budget assumes. Flat hold stays positive. It is listed in
signoff/pending.

Not run in this round
---------------------

The top's IR with the partitions' power was not run through sign-off here;
run signoff-3 has it. The bench changes and the mutant scores are in that
run's record.
