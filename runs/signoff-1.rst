signoff-1: first whole sign-off of both levels, and flat timing
================================================================

The layouts of route-1 (commit ``cfbbde4``) went through a whole
``signoff run`` at both levels, with the four modes ``func``, ``shift``,
``bist`` and ``capture``, and through the new flat timing script. The
partition's run took 26 minutes. The top's was stopped by the machine's
memory limit after 30 minutes, because the top found the partition's RTL
changed under it (a picker fix in the working tree) and started a whole run of
the partition inside its own. The checks that the top had finished by then are
listed below. Gate-level simulation, DRC and coverage of the top did not run.

Partition
---------

Verdict ``SIGNOFF FAIL``: 23 checks passed, and gatesim, structure, ir and
record failed, with mutants open.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack (4 modes, SS, TT, FF)
     - pass, setup +41.8 ps (func SS), hold +12.8 ps (FF, every mode)
   * - clocks
     - pass, skew 23.8 ps, port skew 11.8 ps of 41.7, clock slew 29.5 ps
   * - equiv, rtl
     - pass, 10,601 registers proved equal to the synthesized netlist and the
       RTL
   * - drc, lvs, routing
     - pass, 0 router markers, no open or short
   * - coverage
     - pass, lines 99.8%, branches 98.6%
   * - power
     - pass, 36.0 mW on the workload at TT, 13.2 mW of it in the macros
   * - ir
     - fail, 0.54% on VDD and 0.61% on VSS against 0.5%, at the payload
       macros
   * - structure
     - fail, 17 constant outputs and 10 unread inputs
   * - gatesim
     - fail, 24 of 24 runs
   * - mutants
     - open, 20 of 30 and 12 of 20
   * - record
     - fail, no row in ``runs/signoff.csv`` yet

Structure failed on ports that the formats fix: ``cmd_data[47:31]`` is zero
in every command, and the partition reads only the low 6 bits of
``cfg_data``. Both are now listed in the configuration with their reasons.

Gate-level simulation failed in two ways. The ``bist_fault`` run never saw
its fault, because sign-off's flattened netlists rename the macro's wrapper
(``u_payload_b`` becomes ``u_u_payload_b``) and the macro model's fault hook
matched the name as one string. The hook now matches the name's parts in
order. The other runs failed only from the random start ``seed2`` and from
all ones::

    [0] %Error: top_axil_slave.sv:172: Assertion failed in tb.dut.u_axil:
        write and read responses at once

At time 0 the bench has not yet driven ``ctrl_rst_n``, which a random start
sets to 1, so the slave's assertion judges registers that no reset has
touched. The bench must hold both resets low from time 0; that change belongs
to the bench and is listed in ``tb/pending``.

The IR drop is worst at the centre of each payload macro, which carries the
requirements' 3 mW, while the worst standard cell drops 2.4 mV (0.35%).
Widening the macros' M5 straps from 0.12 to 0.312 um in a trial layout moved
the macro's drop from 3.78 to 3.88 mV, so the M5 straps are not what limits
it. This stays open.

Top
---

The top passed lock, size, design, equiv, rtl, placement, grid, macros,
parasitics, electrical, slack, corners, power, lvs, exceptions, clocks,
constrained, sdc and routing before the run stopped. Slack passed in every
mode at every corner: setup +20.6 ps and hold +25.7 ps at func SS, and the 26
scan-input paths of route-1 are gone with the scan inputs' false path. Power
was 211.8 mW on the workload at TT, 1.86 W/mm2 over the die. Structure failed
on the same kind of ports as the partition (the zero bits of the commands and
the response, the reserved request bits, the ignored write strobes and the
byte offset of the registers), now listed with reasons.

IR failed by far: 11.8% on VDD and 7.5% on VSS against 1.5%, worst at the
completion FIFO macro of channel 3 at the east edge (82 mV), and up to
30.6 mV at standard cells near it. The M8 and M9 mesh had one 1.6 um strap
per rail every 20 and 25 um, and the last VDD bump column stood 36 um from the
east edge. A trial layout with 2 um straps every 6 um on M8 and M9, the bump
array centred on the die and every strap under a pad fed, routed clean
(setup +6.0 ps, hold +10.1 ps, 0 markers); its IR run is recorded in the
next run's record.

Flat timing
-----------

``make flat-timing`` timed both levels flat, each partition copy with its own
parasitics, in the four modes at SS and FF, 16 sessions in 3.5 minutes.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Partition budgets, late / early margin (ps)
   * - func, SS
     - +1.0
     - +25.8
     - -27.9 / +22.3
   * - func, FF
     - +183.0
     - +9.3
     - +172.3 / -4.6
   * - bist, SS and FF
     - as func
     - as func
     - as func
   * - shift, SS / FF
     - +1,169.2 / +1,819.9
     - +25.8 / +9.3
     - +275.7 / -4.6 (SS, FF)
   * - capture, SS / FF
     - +1,371.7 / +1,951.6
     - +25.8 / +9.3
     - +420.7 / -4.6 (SS, FF)

No mode has negative slack. Hold inside the partitions is the same flat as
alone (+31.4 ps at SS, +13.2 ps at FF). The paths between ``clk`` and
``ctrl_clk`` have +1.0 ps setup at SS and +26.0 ps hold at FF, equally with
the window charged as uncertainty and as a 0 to 60 ps source latency; the
latency model also charges the window to paths within ``ctrl_clk``, whose
hold then falls to -50.7 ps at FF, which is why the constraints use
uncertainty.

The first session put the scan ports 974 ps over the partition's half-period
budget in shift, since the top passes them from its pins with no register.
The partition's scan constraints now leave the outside and the top three
quarters of the period there, which the figures above already use. Two misses
remain, listed in ``signoff/pending``: the top takes up to 27.9 ps more than
half the period after the partitions' outputs ``mbist_out``, ``stale``,
``cmd_valid`` and ``rec_valid`` at SS, because the top's registers are clocked
up to 33 ps before the partitions' mean arrival, and ``cpl_data[0]`` of
``u_chan3`` reaches its partition 4.6 ps before the partition's mean clock at
FF.

Own checks on the routed netlists
---------------------------------

The scan shift simulation passed all 36 chains (46,940 flops, 2,780 cycles,
97 s), the BIST simulation passed on the routed netlists of both levels
(``BIST_CYCLES`` 2,584, fail bits 0000, and 0020 with the faulty macro), and
the routed netlists of both levels were proved equal to the RTL. Each check's
broken-input case failed as it should.
