flow-32: the compact derivative's first layout
==============================================

``make eco LAYOUT=compact`` built the derivative at commit 601e75f's flow with the full outline's
placement density (0.62) and M8 pitch (20 um, seven pairs), from release 1.3's netlist, on seven
threads. Floorplan, macros, pins and grid came out as the specification plans them::

   outline: cells 7073.9 um2 after scan swap, macros 7724.6 um2, core 192.73 x 127.98 um, utilization 60.0%
   macro u_flag0   u_flag0.u_macro      MY at (65.300, 45.600)
   channel 82.020 to 112.800 um, 30.78 um wide
   compare_pins: passed, every south pin equal in x, layer and width and every north pin in x and layer

The placement filled the band and the middle channel, and left the west channel's upper half and
the strip below the table macro nearly empty. Global routing ended with 36 gcell edges in the
router's 25% reserve, all with free tracks and none short of tracks, against 6 on the full
outline. They were horizontal edges in the band's centre below the flag pair (x 98 to 130 um,
y 21 to 43 um), one or two tracks over a capacity of 14 to 19::

   M4              439678        159243           36.22%             1 /  0 / 22
   [INFO GRT-9010] 36 gcell edges exceed the adjusted capacity by 36 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (110.6, 37.6) (112.9, 39.9) um: 101% of what detailed routing can fill

Detailed routing ended with no violation. The ECO stage timed the extracted layout at +162.6 ps
setup at 1.0 GHz and repaired hold from -4.5 to +11.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Full outline (flow-30)
     - flow-32
   * - Die
     - 194.886 x 152.28 um
     - 194.886 x 130.68 um
   * - Global route usage, all layers
     - 20.6%
     - 24.9%
   * - Edges into the router's reserve, short of tracks
     - 6, 0
     - 36, 0
   * - Routed wire
     - 399,964 um
     - 399,119 um
   * - Setup at 1.0 GHz
     - +249.0 ps (sign-off)
     - +162.6 ps (ECO stage)
   * - Spare groups, cells
     - 46, 966
     - 44, 924
   * - Drop estimate at placement, VDD / VSS
     - the flow's estimate at 0.8 ns only
     - 0.79% / 0.78%

For run flow-33 the placement density of the derivative was lowered to 0.56, so that the placer
spreads the loop into the channels, and the M8 pitch to 16 um (review row C4). No sign-off ran on
this layout.
