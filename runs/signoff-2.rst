signoff-2: whole sign-off of the frozen RTL at both levels
==========================================================

Both levels were built from a clean checkout of commit ``5b3ff58`` (RTL as
frozen, with the transport change and the armed assertions, the top's new
grid) in 7 minutes, and signed off whole in the four modes with the bench of
commit ``16a87e8``, one level at a time with nothing else running. The
partition's run took 22 minutes and the top's about 35. The own checks and
flat timing ran on the same layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - verdict
     - FAIL: ir; open: mutants; 24 checks pass
     - FAIL: ir, gatesim, crossings, levels; open: mutants (gatesim and
       crossings pass when run again, see below)
   * - setup, sign-off, func SS
     - +38.2 ps
     - +3.0 ps
   * - hold, sign-off, worst corner
     - +12.7 ps (FF)
     - +9.7 ps (FF)
   * - flow after ECO, setup / hold
     - +30.7 / +13.3 ps
     - +7.1 / +10.2 ps
   * - clock skew, port skew, clock slew
     - 21.4 ps, 8.4 ps, 29.8 ps
     - port skew 8.1 ps (clk), 2.4 ps (ctrl_clk), slew 24.5 ps
   * - router markers, DRC deck, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - power on the workload at TT
     - 42.6 mW
     - 238.5 mW
   * - static IR drop, VDD / VSS
     - 0.78% / 0.88% (limit 0.5%)
     - 7.0% / 2.7% (limit 1.5%)
   * - coverage, lines / branches
     - 99.8% / 99.2%
     - 99.8% / 99.2%
   * - mutants caught, all / control
     - 23 of 30 / 15 of 20
     - 24 of 30 / 18 of 20
   * - gate-level runs
     - 24 of 24 pass
     - 0 of 24 (seed3); 24 of 24 after the fix
   * - cell area, utilization
     - 11,597 um2 placed, 65.5% of the core
     - 3,724 um2 of the top's own cells; 319,346 cells over both levels

The partition now passes gatesim from every start. Its IR drop rose from
0.54% to 0.78% with the power of the new bench's workload (42.6 against
36.0 mW), and is still worst at the centre of each payload macro, which the
analysis loads with its Liberty power plus the requirements' 3 mW. The
standard cells stay near 0.35%.

The top's new mesh (2 um M8 and M9 straps every 6 um, bumps centred) passed
DRC, LVS and routing, and cut the top's drop from 11.8% to 7.0%. The
partitions' pins now drop 0.6% at most and the standard cells about 1.5%,
while the FIFO macros drop 1.8 to 7.0%, worst the one at the east edge.

Three failures of the top were mended after the run, and are checked again
below: the gate-level runs failed from seed3 on the record credit assertion
of ``u_chan1``, because a random low value in the partition's reset register
armed the assertions for one edge; the crossings check took the in-phase
capture clocks as unrelated (1,901 crossings) and the scan inputs, which func
and bist cut, as asynchronous (32). The assertions now arm after eight cycles
of reset, the configuration relates the two clocks and lists the scan inputs
as static in func and bist. Run again on the same layouts at commit
``d1d5046`` (``--only gatesim,crossings``, 7 minutes), the top passed both:
gatesim 24 of 24 runs from seeds 1 to 3 and from all ones, crossings 7 of 7.
The levels check fails while the partition's run does not pass.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Budgets, late / early margin (ps)
   * - func and bist, SS
     - +7.1
     - +25.8
     - -171.0 / -2.1
   * - func and bist, FF
     - +182.9
     - +10.2
     - +130.2 / -2.4
   * - shift, SS / FF
     - +1,256.2 / +1,878.0
     - +25.8 / +10.2
     - +330.9 / -2.1 (SS), +812.5 / -2.4 (FF)
   * - capture, SS / FF
     - +1,435.4 / +1,934.5
     - +25.8 / +10.2
     - +416.6 / -2.1 (SS), +861.8 / -2.4 (FF)

No mode has negative slack, and the crossing paths between ``clk`` and
``ctrl_clk`` have +7.1 ps of setup and +35.0 ps of hold. The transport change
removed the 76.1 ps over the budget after ``u_chan0`` ``cmd_valid`` that the
first layout of this RTL showed (with -0.1 ps of flat setup at ``rsp_ready``,
where flat timing counts the port's budget from the mean of every register,
the partitions' included). This layout puts the miss after ``u_chan2``
``rec_valid`` (171.0 ps, the FIFO's write enable over 46 data bits) and
``u_chan3`` ``slot_release`` (39.3 ps), and the transport register of
``u_chan2`` ``cmd_data[26]`` 2.1 to 2.4 ps late against the early budget.
All are in ``signoff/pending``.

Own checks
----------

On the routed netlists of this run: scan shift through all 36 chains passed
(134 s with the broken-chain case), BIST passed on both levels with
``BIST_CYCLES`` 2,584 and the faulty macro reported, both netlists were proved
equal to the RTL, the reset simulation and the hand-off with its collar map
passed, and the floorplan and final-layout checks passed at both levels. Each
broken-input case failed as it should.

Report lines
------------

Partition (its run found no locked files beside the checkout it ran in, so
lock reads not applicable there; the top's run compared them and passed)::

    pass setup/func/SS: 0.038177 ns (at least 0), g_slot[46].u_slot.bg[0]$_DFF_P_/QN
      to u_picker.present_low_q[5]$_SDFF_PP0_/D
    pass hold/func/FF: 0.012712 ns (at least 0), g_slot[45].u_slot.tag[0]$_DFF_P_/QN
      to g_slot[45].u_slot.tag[3]$_DFF_P_/SI
    fail drop/VDD: 0.78386 % (at most 0.5), 5.49 mV at u_payload_a.g_macro.u_macro (5.26, 132.912)
    fail drop/VSS: 0.88129 % (at most 0.5), 6.17 mV at u_payload_a.g_macro.u_macro (5.26, 132.528)
    fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    pass control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
    SIGNOFF FAIL qos_channel (not signed off): 24 passed; failed: ir; open: mutants

Top::

    pass setup/func/SS: 0.003015 ns (at least 0), u_core_reset.pipe_q[2]$_DFF_P_/QN
      to u_axil.axil_rdata[16]$_DFFE_PP_/D
    pass hold/func/FF: 0.009674 ns (at least 0), u_merger.skid[31]$_DFFE_PP_/QN
      to u_load_monitor.now[2]$_SDFF_PP0_/SI
    fail drop/VDD: 7.03 % (at most 1.5), 49.2 mV at u_cpl_fifo3.u_ram.g_macro.u_macro (541.28, 162.96)
    fail drop/VSS: 2.7194 % (at most 1.5), 19 mV at u_cpl_fifo0.u_ram.g_macro.u_macro (126.56, 162.192)
    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    pass control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 1 set aside)
    SIGNOFF FAIL trencin_qos (not signed off): 24 passed; failed: gatesim, crossings, ir, levels;
      open: mutants

Run again at ``d1d5046`` with ``--only gatesim,crossings``::

    PASS  crossings    7 of 7 items passed, 59 s
    PASS  gatesim      24 of 24 items passed, 379 s
