flow-33: the derivative at a placement density of 0.56, signed off in part
==========================================================================

Run flow-32 left the band's centre one or two tracks into the global router's reserve on 36 edges.
This run lowered the derivative's placement density from 0.62 to 0.56, so that the placer spreads
the loop into the channels, and set its M8 pitch to 16 um (eight pairs, three of them over the
band; review row C4). The flow ran at commit 601e75f on seven threads. The register file's banks
went to the band's ends and into the west and east channels, the flip pipeline into the middle
channel, and the strip below the table macro filled. Global routing halved its edges in the
reserve, at 9% more wire::

   [INFO GRT-9010] 18 gcell edges exceed the adjusted capacity by 18 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (42.2, 53.6) (44.5, 55.9) um: 98% of what detailed routing can fill

Detailed routing ended with no violation. Sign-off ran once with the derivative's configuration, on
four cores, and every check passed but two that could not pass yet: ``rebuilt``, since the
derivative's views were not committed, and ``record``, since ``runs/signoff.csv`` had no row for
it::

   SIGNOFF FAIL ldpc_dec_compact (not signed off): 28 passed; failed: rebuilt, record

The project's checks on the routed database passed but one. The loop's stage spread was 219.8 ps
against 150 ps::

   L1    u_synd rows  u_flip.l1_*   4096   768     471.9       219.8
   L2    u_flip.l1_*  u_flip.l2_*    768   768     354.3       102.2
   L3    u_flip.l2_*  u_flip.l3_*    768   768     252.1         0.0
   L4    u_flip.l3_*  u_synd rows    768  4096     414.8       162.7

L3's worst path runs from ``u_flip.l2_f[67]`` through the reverse rotation's high levels, which
span the band's width, with an INVx1 rebuffer on 10.8 fF, and its capture flip-flop is clocked
46.6 ps before its launch. The flow closes the derivative at 1.0 GHz, where 252 ps is no
violation, so repair left it alone. The next run repairs L3 as though it had 310 ps less time
(commit e4ca6a7).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure (sign-off, estimates where they rest on the SRAM models)
     - Full outline (flow-30)
     - flow-33
   * - Setup at SS, func and shift
     - +249.0 / +661.5 ps
     - +208.0 / +633.5 ps
   * - Hold at FF
     - +12.1 ps
     - +12.3 ps
   * - Workload power (estimate)
     - 56.30 mW
     - 56.73 mW
   * - Cell area, spares included
     - 8,072.8 um2
     - 8,090.8 um2
   * - Placed cells
     - 47,142
     - 47,104
   * - Wire
     - 399,964 um
     - 436,294 um
   * - IR drop, worst rail (estimate)
     - 0.61%
     - 0.58%
   * - Edges into the router's reserve, short of tracks
     - 6, 0
     - 18, 0
   * - DRC markers judged, in stock rules
     - 0, 53,666
     - 0, 48,621
   * - Spare groups, cells
     - 46, 966
     - 45, 945
   * - Clock skew of clk at SS
     - 26.0 ps
     - 26.6 ps
   * - Loop stage spread
     - 109.0 ps
     - 219.8 ps

The power groups (mW, TT, estimates): SRAM Liberty 11.94, SRAM allowance 19.50, clock buffers
6.73, clock gates 0.86, registers 12.08, other logic 4.78, leakage 0.84, 56.73 in all. The 0.43 mW
over the full outline are mostly the registers' and clock buffers' share of the longer wire.
