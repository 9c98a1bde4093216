Integration notes
=================

Trencin-QOS sits between the memory data path, whose request, response,
command and completion ports run along its north edge, and the chip's clock
unit, reset logic, control bus and test controller on its west edge. These
notes give what the block assumes of the chip around it and what the chip
does to bring it up and test it. Each assumption is also in the constraints
or the sign-off configuration, where a change to it has to be made as well.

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

The clock unit gives the block no phase signal. The block finds the phase
itself, with a ``clk`` register that samples a ``ctrl_clk`` toggle register, and
uses each strobe from the AXI4-Lite slave in the one ``clk`` cycle that this
phase bit marks. There are no synchronizers between the two clocks, so they
must stay synchronous in every mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ctrl_clk``
   * - traffic and memory BIST
     - 1.2 GHz (833 ps)
     - ``clk`` divided by two (1,666 ps), 0 to 60 ps behind it
   * - scan shift and capture
     - the scan clock, up to 200 MHz (5 ns)
     - the scan clock, in phase with ``clk``

In scan shift and capture the clock unit drives both clock ports from the scan
clock, so ``ctrl_clk`` is no divided clock there. The shift and capture
constraints time both ports from that one clock, and scan chain 0 passes from
``ctrl_clk`` flops to ``clk`` flops through a lockup latch. In capture the
``ctrl_clk`` registers clock earlier than in traffic, so short crossing paths
have less hold margin there, and the capture constraints are used for their
hold repair.

Resets
------

``rst_n`` and ``ctrl_rst_n`` are active low and synchronous to ``clk`` and
``ctrl_clk``, so the clock unit must keep both clocks running while either is
low. Each reset is registered at its pin and passes three more reset
registers, so the logic sees a change four edges after the edge that samples
it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
     - What it leaves
   * - ``rst_n`` low
     - 16 ``clk`` cycles
     - the whole core (ingress, partitions, completion FIFOs, statistics,
       configuration registers, BIST) and any control access in flight in
       the core
     - the slave's handshake state
   * - ``ctrl_rst_n`` low
     - 8 ``ctrl_clk`` cycles
     - the slave's handshake state, and an access in flight, which is
       cancelled in the core with its response discarded
     - configuration, traffic and BIST

A core reset is a reset of the whole memory subsystem. The data path is reset
with it and precharges the DRAM, and any completion that it still sends for a
command from before the reset is dropped and counted in ``STATUS.stale``.

Traffic stops with a core reset. ``req_ready`` is low from the second ``clk``
edge after the one that first samples ``rst_n`` low, and requests taken at
those two edges are discarded without a response. ``req_ready`` rises 64 to
96 cycles after ``rst_n`` rises, once the statistics memories are cleared.
Only requests accepted after the reset get responses. Until the core is out of
reset the slave answers every access with SLVERR and read data zero.

A control reset leaves traffic running. Counting the ``ctrl_clk`` edge that
first samples ``ctrl_rst_n`` low as the first, ``axil_awready``, ``axil_wready``
and ``axil_arready`` are low from the third edge, and ``axil_bvalid`` and
``axil_rvalid`` from the sixth. A handshake at the first two edges is
discarded, a response taken before the sixth is its own access's, and a write
that the reset cancels may or may not take effect. An access started on the first
``ctrl_clk`` edge after ``ctrl_rst_n`` rises is served normally.

The block is defined under either reset alone, so the two may be released in
either order. We bring it up as follows:

#. Start both clocks and hold ``rst_n`` and ``ctrl_rst_n`` low for at least
   their minimum lengths, with the data path in reset too.
#. Release both resets.
#. Read ``STATUS`` (0x0010) until a read returns OKAY with ``core_ready``
   (bit 9) set. Before that the core is in reset (SLVERR) or still clearing
   its statistics (``clearing``, bit 8).
#. Program the decoder ranges and queue shares, then start traffic. A
   configuration write takes effect in the core within 8 cycles of its write
   response, and a request of an LD whose ranges are not yet programmed is a
   decoder miss with an error response.

Data path
---------

The data path keeps a read's data under the channel, slot and generation of
the RD command until the response that names them has been taken on
``rsp_*``. It sends exactly one completion for every RD and WR, on the
completion port of that channel, and may send them in any order.

The partitions keep no DRAM timing window across a core reset, and their
first command can follow the end of the reset by little more than the clear
pass. The data path, which is reset with the core, must therefore keep every
rule of the interface specification's timing table across the reset, the
longest being tRFCsb (138 cycles).

North-edge pins
---------------

Every port to the data path is on the north edge, in the order of the
interface specification: the request, the response, and then for each channel
from 0 to 3 its command and its completion. The request and response pins
spread over the west 60% of the edge, on average 2.6 um apart, and the
channels' pins are packed into the east two-fifths, on average 0.9 um apart.
Each bus runs from its highest bit in the west to bit 0 in the east, with its
valid pin (and ready pin) just west of it. Every pin is a 24 nm wide M5 shape
on the die's edge.

.. list-table:: North-edge pins of the routed top, west to east, centre x of the first and last pin
   :header-rows: 1

   * - Group
     - Pins
     - From x (um)
     - To x (um)
   * - ``req_valid``, ``req_ready``, ``req_data[79:0]``
     - 82
     - 3.084
     - 215.724
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_data[39:0]``
     - 42
     - 218.364
     - 326.364
   * - ``cmd0_valid``, ``cmd0_data[47:0]``
     - 49
     - 327.756
     - 371.148
   * - ``cpl0_valid``, ``cpl0_data[9:0]``
     - 11
     - 372.060
     - 381.132
   * - ``cmd1_valid``, ``cmd1_data[47:0]``
     - 49
     - 381.996
     - 425.436
   * - ``cpl1_valid``, ``cpl1_data[9:0]``
     - 11
     - 426.348
     - 435.372
   * - ``cmd2_valid``, ``cmd2_data[47:0]``
     - 49
     - 436.284
     - 479.676
   * - ``cpl2_valid``, ``cpl2_data[9:0]``
     - 11
     - 480.588
     - 489.612
   * - ``cmd3_valid``, ``cmd3_data[47:0]``
     - 49
     - 490.524
     - 533.964
   * - ``cpl3_valid``, ``cpl3_data[9:0]``
     - 11
     - 534.828
     - 543.900

The figures are those of the routed top that the current hand-off was written
from. The full list with coordinates is ``pin_list.csv`` in the top's hand-off.
``make pin-list`` writes it from the routed top's DEF with
``scripts/pin_list.py``: every signal pin with its edge, direction, layer,
centre and width along the edge, first the 364 north-edge pins from west to
east and then the 192 west-edge pins (AXI4-Lite, clocks, resets, scan and
test, on M4) from south to north. The supply pins ``VDD`` and ``VSS`` are M9
straps over the whole die, so the file only names them in its header. The
script stops with an error, and writes nothing, on a DEF whose pins it cannot
read fully, on a pin without a placement and when no pin is on the north
edge. ``make pin-list-case`` removes the placement of ``req_valid`` in a copy of
the DEF and passes only if the script then fails on that pin.

Memory BIST
-----------

The chip runs the BIST of all 14 macros over the AXI4-Lite port with these
registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0004
     - ``BIST_CTRL``
     - WO, reads as zero
     - bit 0 ``start``, bit 1 ``abort``, each acting when written as 1
   * - 0x0008
     - ``BIST_STATUS``
     - RO
     - bits 13:0 ``fail``, bit 16 ``busy``, bit 17 ``done``
   * - 0x000C
     - ``BIST_CYCLES``
     - RO
     - bits 15:0, cycles from ``start`` to ``done``, saturating at 65,535
   * - 0x0010
     - ``STATUS``
     - RO, W1C
     - bit 8 ``clearing``, bit 9 ``core_ready``

A run goes as follows:

#. Write 1 to ``BIST_CTRL``. ``req_ready`` falls at once, ``busy`` rises, and
   requests already accepted complete normally.
#. Read ``BIST_STATUS`` until ``done`` is set. The March starts only when the
   ingress, every slot and every completion FIFO are empty, and this drain
   waits for responses to be taken, so the data path must keep ``rsp_ready``
   high and the poll needs a time-out of its own. With nothing to drain a
   run takes 2,584 cycles at 128 slots (1,304 at 48 to 64). Request commands
   stop during the March, but refresh commands go on.
#. Read ``fail``. Each bit set names a macro that failed March C- (table
   below), and ``BIST_CYCLES`` gives the run's length, drain included.
#. Read ``STATUS`` until ``core_ready`` is set. Every counter starts again
   from zero after every run, with a clear pass of 64 cycles, and
   ``req_ready`` rises when the pass ends. Counter reads return zero from the
   start until then. A start written before ``clearing`` reads 0 is ignored.

For example, ``BIST_STATUS`` reading 0x0002_0020 is ``done`` with fail bit 5,
so the payload B macro of ``u_chan2`` failed.

Writing 2 to ``BIST_CTRL`` aborts a run, and so does a write with both bits
set. An abort leaves ``done`` and ``fail`` at zero and ``BIST_CYCLES``
unchanged, and is followed by the same clear. After an abort in the March,
``busy`` stays set until every partition has answered, at most 17 cycles
after the abort's write response. A core reset also ends a run, and sets
``done``, ``fail`` and ``BIST_CYCLES`` to zero. A start written during a run
or its clear is ignored, and an abort with no run does nothing. ``fail`` is
valid only while ``done`` is set, since its bits are set as each macro
reports.

.. list-table:: Fail bits of ``BIST_STATUS`` and their macros (from ``collar_map.csv``)
   :header-rows: 1

   * - Bits
     - Wrapper instances
     - Macro
     - BIST link
   * - 0, 1
     - ``u_chan0/u_payload_a``, ``u_chan0/u_payload_b``
     - ``fakeregfile_128x64``
     - serial link of ``u_chan0`` (``mbist_in``, ``mbist_out``)
   * - 2, 3
     - ``u_chan1/u_payload_a``, ``u_chan1/u_payload_b``
     - ``fakeregfile_128x64``
     - serial link of ``u_chan1``
   * - 4, 5
     - ``u_chan2/u_payload_a``, ``u_chan2/u_payload_b``
     - ``fakeregfile_128x64``
     - serial link of ``u_chan2``
   * - 6, 7
     - ``u_chan3/u_payload_a``, ``u_chan3/u_payload_b``
     - ``fakeregfile_128x64``
     - serial link of ``u_chan3``
   * - 8 to 11
     - ``u_cpl_fifo0.u_ram`` to ``u_cpl_fifo3.u_ram``
     - ``fakeregfile_32x46``
     - direct
   * - 12
     - ``u_stats.u_bytes_ram``
     - ``fakeregfile_64x64``
     - direct
   * - 13
     - ``u_stats.u_latency_ram``
     - ``fakeregfile_64x64``
     - direct

In the routed netlists each wrapper holds its macro as ``g_macro.u_macro``
(for example ``u_chan2/u_payload_b.g_macro.u_macro``). The map in the hand-off
also gives each macro's collar fail flop and its place on the die.

Scan and test modes
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
   * - traffic and memory BIST
     - 0
     - 0
   * - scan shift
     - 1
     - 1
   * - scan capture
     - 0
     - 1

With ``test_mode`` high every clock gate is open through its test enable,
every macro is blocked, and a macro's read data comes from its collar's 16-bit
bypass register. With ``scan_en`` high the chains shift. Each scan output
passes an AND with ``scan_en``, so it is low outside shift. While
``test_mode`` is high no port but ``scan_out`` is defined, so both resets must
be applied for at least their minimum lengths after test mode, before traffic
resumes.

The hand-off holds a scan description of each level
(``scan_description.txt``), written from its routed netlists by
``scripts/scan_description.py``. It gives the values above with the number of
pins that each signal reaches, the clocks, and for every chain its scan input
and output, its length in scan flops (its shift cycles), whether it inverts,
its lockup latches and the clock domains from ``scan_in``, then a list of the
lockup latches. An inverting chain gives out the
complement of what went in. The chains of the layouts of run signoff-9, as
their descriptions read:

.. list-table::
   :header-rows: 1

   * - Chains at the top
     - Logic
     - Flops in each chain
     - Inverting
     - Lockup latches
   * - 0 to 3
     - the top's own, 4,632 scan flops
     - 1,158 each
     - none
     - one in chain 0 after flop 112, from ``ctrl_clk`` to ``clk``, open
       while ``ctrl_clk`` is low
   * - 8k+4 to 8k+11
     - chains 0 to 7 of ``u_chank``, 10,629 scan flops a copy
     - 1,329 in the first five, 1,328 in the others
     - the first five of each copy
     - none

The top has 36 chains with 47,148 scan flops in all, so a full load takes
1,329 shift cycles, 6.645 us at 200 MHz. ``test_mode`` reaches 96 clock-gate test
enables and the six top macros at the top, and 128 clock-gate test enables and
the two payload macros in each partition.

Power
-----

The IR-drop analysis assumes one VDD and one VSS bump every 50 um over the die,
each fed over its 16 um pad on the M9 straps, and at least 3 mW in each macro.
The macros' models draw 6.6 mW each on the power workload (run signoff-9),
so each macro is loaded with its model's own power and nothing is added. The
2% static drop is shared as 0.5% inside a partition and 1.5% from the bumps to
the partition pins. All IR figures rest on the macros' models and are estimates.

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
FIFO 12.5 um from a VDD bump and from a VSS bump.

.. list-table:: Static IR drop in run signoff-9, estimates
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
     - Worst drop
   * - ``qos_channel``
     - 0.36%
     - 0.37%
     - 0.5%
     - leaf clock buffers, VDD at (78.7, 131.5) um and VSS at (100.7, 37.8) um
       of the core
   * - ``trencin_qos``
     - 1.46%
     - 1.25%
     - 1.5%
     - the clock buffer of the bytes statistics macro, at its west side

Each strip macro has M7 straps of its own over it, joined to the M8 mesh.
Before they were added, one completion FIFO took its current from an M7 strap
beyond its edge and read 1.48%. A change to the bumps or to the macros' power
needs a new IR run.

Hand-off
--------

``make handoff`` writes ``build/handoff/`` with a folder for each level. The
SDCs keep their ``constraints/LEVEL/`` folder, so that their source lines hold
from the level's folder.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Contents
   * - ``LEVEL.gds``
     - both
     - the layout, with empty macro cells, since the kit has no macro layout
   * - ``LEVEL.v``
     - both
     - the routed and repaired netlist, the top's with ``qos_channel`` as a cell
   * - ``LEVEL.spef``
     - both
     - the parasitics of the final layout
   * - ``LEVEL.lef``
     - both
     - the abstract
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - both
     - the timing views, one session a corner (see Timing views)
   * - ``constraints/LEVEL/func.sdc``
     - both
     - traffic
   * - ``constraints/LEVEL/bist.sdc``
     - both
     - memory BIST
   * - ``constraints/LEVEL/shift.sdc``
     - both
     - scan shift
   * - ``constraints/LEVEL/capture.sdc``
     - both
     - scan capture
   * - ``constraints/LEVEL/flow.sdc``
     - both
     - the at-speed clocks, derates, drivers and port budgets, sourced by
       ``func.sdc`` and ``bist.sdc``
   * - ``constraints/LEVEL/scan.sdc``
     - both
     - the scan clocks and budgets, sourced by ``shift.sdc`` and
       ``capture.sdc``
   * - ``scan_description.txt``
     - both
     - the scan chains (see Scan and test modes)
   * - ``port_budgets.csv``
     - ``qos_channel``
     - the delay budget outside the partition of every port in each mode,
       with its driver or load
   * - ``collar_map.csv``
     - ``trencin_qos``
     - each macro's BIST status bit, collar, link and place
   * - ``pin_list.csv``
     - ``trencin_qos``
     - the signal pins by edge with their coordinates (see North-edge pins)

``index.txt`` in ``build/handoff/`` itself gives the sha256 of every file and
the commit of the tree that wrote it, marked ``modified`` when that tree had
uncommitted changes. The ``flow.sdc`` and ``scan.sdc`` of each level source
``/opt/signoff/sdc.tcl`` for their port budgets, and that file is not part of
the hand-off.

Timing views
------------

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

The top's views are written in the same way, from the routed and repaired
top, with each partition linked through its view of the same corner. Their
constraints are read as sign-off reads them, without the flow's layout-only
cut of the test pins' setup, so ``scan_en``, ``test_mode`` and ``scan_in`` have
setup and hold arcs like every other input. Only these ports of the top have
no arcs: ``req_data[79:76]``, ``axil_wstrb`` and bits 1:0 of ``axil_awaddr`` and
``axil_araddr``, which the block ignores, and ``rsp_data[39:34]`` and
``cmdN_data[47:31]``, which are driven by tie-low cells.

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

.. list-table:: Views of the signoff-9 partition against its routed timing, worst figure of each group (make check-views)
   :header-rows: 1

   * - Corner
     - Ports
     - Setup
     - Hold
     - Late
     - Early
   * - SS
     - inputs and outputs on ``clk``
     - 0.02 pessimistic
     - 0.01 optimistic
     - 0.42 pessimistic
     - 0.31 pessimistic
   * - SS
     - scan and test ports
     - 0.01 pessimistic
     - 0.00
     - 0.49 pessimistic
     - 0.48 pessimistic
   * - FF
     - inputs and outputs on ``clk``
     - 0.01 optimistic
     - 0.01 optimistic
     - 0.31 pessimistic
     - 0.19 pessimistic
   * - FF
     - scan and test ports
     - 0.01 pessimistic
     - 0.01 optimistic
     - 0.35 pessimistic
     - 0.28 pessimistic

All figures are in ps. The TT view is not checked.

``make check-view-arcs`` reads the SS, TT and FF views of both levels and
fails unless every input but a clock has a setup and a hold arc and every
output a clock-to-output arc, apart from the ports listed in the previous
section. A listed port that has arcs after all fails it too.
``make check-view-arcs-case`` removes the setup arcs of ``scan_in[5]`` from a
copy of the top's SS view and passes only if the check then fails on exactly
that port.
