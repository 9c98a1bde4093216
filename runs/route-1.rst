route-1: clock trees, routing, ECO and GDS at both levels
=========================================================

Both levels went from floorplan to GDS through the new stages ``5_cts``,
``6_route``, ``7_eco`` and ``8_final`` in about 5 minutes on eight threads.
The first attempt stopped in detailed routing with DRT-0073 on both levels:
the fakeregfile macros stood where their M4 pins fell between M4 tracks, and
420 pins had no access point. The floorplans now move each macro by at most
48 nm onto the track grid.

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition setup / TNS / hold (ps)
     - Top setup / TNS / hold (ps)
   * - 5_cts
     - +35.3 / 0 / +10.0
     - +13.3 / 0 / +5.1
   * - 6_route, extracted
     - +35.4 / 0 / +9.7
     - -28.3 / -851.7 / -20.8
   * - 7_eco
     - +35.5 / 0 / +13.2
     - +1.0 / 0 / +9.3
   * - 8_final
     - +35.5 / 0 / +13.2
     - +1.0 / 0 / +9.3

These are the flow's own figures at commit ``cfbbde4`` (setup at SS, hold at
SS and FF). Detailed routing ended with 0 markers at both levels, and global
routing had no overflow that stopped it (the partition's tightest edge at
109% of its adjusted capacity, with free tracks). Antenna checks find 0, but
only because the ASAP7 technology LEF has no antenna rules.

Sign-off subsets were run on the same layouts before the commit
(``--only placement,electrical,slack,routing,clocks``). The partition passed
all five: setup +41.8 ps, hold +12.8 ps, clock skew 23.8 ps, port skew
11.8 ps, clock slew 29.5 ps. The top passed placement, routing, electrical
and clocks and failed slack on 26 endpoints, all starting at scan inputs::

    fail setup/func/SS: -0.66123 ns (at least 0), scan_in[33] to u_chan3/scan_in[5];
      26 of 10073 endpoints miss

With ``scan_en`` held at 0 in func and bist, a scan input changes no
register, but the kit's scan flops and the partition's timing views keep
their SI setup arcs. The func and bist constraints now make the scan inputs
a false path, with that reason; sign-off on the top has not been run again
since. Not run yet: the whole sign-off of either level (power, IR, DRC, LVS,
equivalence, crossings, gate-level simulation, coverage).
