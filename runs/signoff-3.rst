signoff-3: whole sign-off after the closure round
=================================================

Both levels were built by make from committed files and signed off whole,
the partition first and then the top, each from a clean worktree of its
commit that shared the build folder. The partition ran at commit ``0d30db6``
(its layout is that of every later commit, since nothing it reads changed),
in 29 minutes. The top ran at commit ``7eac296``, with the BIST abort fix and
the macro models' fault kinds, in 40 minutes. The bench is that of the
commits named, without the checks for the surviving mutants, which were not
finished. This was not one ``make signoff`` from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - verdict
     - FAIL: record (power moved); open: mutants; 27 checks pass
     - FAIL: ir (the pending row must go), record; open: mutants, levels;
       26 checks pass
   * - setup, sign-off, func SS
     - +34.9 ps
     - +31.1 ps (was +3.0)
   * - hold, sign-off, worst
     - +12.9 ps (func FF)
     - +9.5 ps
   * - clock skew, port skew, clock slew
     - 22.2 ps, 7.7 ps, 29.2 ps
     - 59.1 ps, 14.8 ps, 24.2 ps
   * - static IR drop, VDD / VSS
     - 0.32% / 0.35% (limit 0.5%)
     - 1.48% / 1.17% (limit 1.5%)
   * - power on the workload at TT
     - 36.6 mW
     - 196.5 mW
   * - DRC, LVS, router markers
     - pass, pass, 0
     - pass, pass, 0
   * - coverage, lines / branches
     - 99.8% / 97.4%
     - 99.8% / 97.6%
   * - mutants caught, all / control
     - 23 of 30 / 15 of 20
     - 24 of 30 / 18 of 20
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - cells
     - 75,950 after synthesis, 11,588 um2 placed
     - 16,962 after synthesis; 319,130 placed over both levels

Lines from the reports::

  qos_channel  ir drop/VDD 0.32357 % (at most 0.5), 2.26 mV at clkbuf_1_0_0_clk (66.744, 86.13)
  qos_channel  ir drop/VSS 0.34657 % (at most 0.5), 2.43 mV at u_payload_b.g_macro.u_macro_clkbuf (115.722, 147.96)
  trencin_qos  ir drop/VDD 1.4817 % (at most 1.5), 10.4 mV at u_cpl_fifo2.u_ram.g_macro.u_macro (422.998, 162.96)
  trencin_qos  ir drop/VSS 1.1719 % (at most 1.5), 8.2 mV at u_stats.u_bytes_ram.g_macro.u_macro_clkbuf (30.132, 188.46)
  trencin_qos  slack setup/func/SS 0.031057 ns (at least 0), u_axil.write$_SDFFE_PP0P_/QN to u_regfile.access_addr[12]$_DFFE_PP_/D
  trencin_qos  levels fail qos_channel: build/signoff/qos_channel/report.json says FAIL, but changed since: rtl/mbist_ctrl.sv

The IR drop of both levels is now within its share, the top's with 0.02
points to spare at the FIFO of channel 2. The top's worst setup path is a
``ctrl_clk`` to ``clk`` crossing into the register file, as in the flow
(run closure-1), no longer the reset. The figures that sign-off records moved
with these changes, so its record check fails until a whole run with
``--record``; the partition's power was recorded anew with ``--only power``.
Branch coverage reads 97.4% and 97.6% where signoff-2 read 99.2% at the same
bench; the counts of branches differ between the runs, and the cause was not
looked into. The top's levels check stays open because the partition's run
is open on its mutants, and it names ``rtl/mbist_ctrl.sv``, which the
partition's design lists, as changed since that run.

Not run on these exact layouts: flat timing (run closure-1 ran it on the top
before the FIFOs moved), the scan shift and reset simulations and the
routed-netlist equivalence. make bist-faults, make check-views and the scan
description ran on the layouts of this round, outside one make signoff.
