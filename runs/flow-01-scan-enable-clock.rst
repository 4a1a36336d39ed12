flow-01: scan enable counted from the APB clock
===============================================

The first placement of the full design (RTL at ae99671, flow scripts before their first commit)
met every core path but one family. The worst path at the slow corner ran from ``scan_en`` into a
core flip-flop's SE pin::

   Startpoint: scan_en (input port clocked by apb_clk)
   Endpoint: u_shift.divisor[17]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
                        1250.0 1258.8 v input external delay

The constraints gave ``scan_en`` an input delay on ``clk`` and a second one, by ``-add_delay``, on
``apb_clk`` at a quarter of its 5 ns period. The second delay made every path from ``scan_en``
into a core register an APB-to-core crossing, which the 1 ns maximum delay bounds, so 1,250 ps of
input delay alone broke it. All 10,129 scan enables added to the total.

The second delay was removed. ``scan_en`` counts from ``clk`` alone, and its paths into the APB
registers are now clk-to-apb_clk crossings under the same bound, with over 500 ps to spare.

============ ========== ==========
figure       before     after
============ ========== ==========
WNS (ns)     -0.574     +0.119
TNS (ns)     -5193.1    0
hold (ns)    +0.009     +0.008
============ ========== ==========

Clocks were ideal, as before any clock tree. Routing was not run.
