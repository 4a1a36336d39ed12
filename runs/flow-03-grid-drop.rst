flow-03: static drop of the supply grid
=======================================

The block is held to 1% of static drop, fed at its M9 pins, because the controller's grid adds its
own drop. ``make ir`` estimates it on the placed design at the typical corner, with every net at a
toggle rate of 0.2 and the specification's power for each SRAM (3.5 mW for a 256x128 macro, 2 mW
for the table). The total is 46.7 mW.

With the platform's M5 strap pitch of 5.4 um the estimate was over the share::

   Worstcase IR drop: 8.36e-03 V
   Percentage drop  : 1.19 %      (VDD; VSS 1.10 %)

The worst points were clock gates and flip-flops on M1 rails midway between M5 straps, for
instance ``u_synd.g_bank[1].g_row[4].u_gate.u_icg`` at (149.0, 133.9) um, not the upper layers.
The M5 straps were therefore set at half the pitch (2.7 um), which shortens each rail run between
vias to a quarter of its resistance.

============================ ======== ========
figure                       5.4 um   2.7 um
============================ ======== ========
worst drop, VDD              1.19%    0.85%
worst drop, VSS              1.10%    0.74%
WNS at placement (ns)        +0.119   +0.119
global route demand, total   16.7%    17.4%
global route overflow        1        0
============================ ======== ========

The figures rest on a guessed activity and on placement parasitics; the sign-off ``ir`` check with
the workload's activity is the measurement. Via and strap rules above M6 follow the cut pitches
that the sign-off notes give, and are not yet checked by a DRC run.
