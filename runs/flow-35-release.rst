flow-35: release 1.4, both layouts from an empty build
======================================================

``make signoff SIGNOFF_FLAGS=--release`` ran at commit e3787c1 from an empty build folder. It
synthesized the one netlist, built the full outline (eight threads) and the derivative (seven
threads) side by side through their ECO stages, wrote both layouts' hand-off views with the
derivative's pin comparison, and ran sign-off with the three configurations side by side on four
cores each, while two lanes ran the idle power of each configuration, the project's checks on
both layouts at their periods, the scan simulations of both and the four-state simulation.

Both final DEFs were the same files as in run flow-34 (and the full outline's as in every rebuild
of release 1.3), and the views equalled the committed ones byte for byte.

Every step passed, and sign-off gave SIGNOFF PASS under the release bars with all three
configurations, its record check holding each to the figures of run flow-34::

   signoff: ldpc_dec_compact passed
   signoff: ldpc_dec_1g25 passed
   signoff: ldpc_dec passed
   signoff: power_idle_ldpc_dec_compact passed
   SIGNOFF PASS ldpc_dec: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ldpc_dec_1g25: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ldpc_dec_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  rebuilt      5 of 5 items passed, 5 s
   PASS  record       20 of 20 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3422 s
           note: the deck ran on 56 of the die's 280 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3597 s
           note: survivor 105 (control): rtl/iter_ctrl.sv:376: '!rst_n' stuck at 0, in the logic of u_ctrl.pre_valid
   power_idle: PASS, idle power 22.91 mW is within the limit of 25 mW at 1000 ps

The derivative's figures equalled run flow-34's: setup +98.4 ps, hold +10.3 ps, power 56.67 mW,
idle 22.91 mW, cell area 8,096.8 um2, wire 437,008 um. The full outline's equalled run flow-30's
at both grades (power 56.30 and 70.28 mW, idle 23.03 and 28.69 mW, setup +249.0 and +49.0 ps,
hold +12.1 ps). The target took 78 minutes on 15 cores: 5 minutes for
synthesis and both flows, 10 for the views, and 63 for the three sign-offs side by side, of which
the bench, the equivalence and rtl checks, DRC and the mutants took most. The derivative's DRC ran
on 56 of its 280 windows, with 0 markers judged.

A first attempt at commit 3d8fbf8 was stopped after the project's checks: ``make signoff``
exported the full outline's core period of 800 ps, and the derivative's flow, started from it,
closed at 800 ps instead of 1000 ps. That gave another layout (48,394 standard cells against
47,484), whose macros were clocked only 32 to 38 ps ahead of the flip-flops at FF, and the clock
report failed them against its 60 ps. The Makefile now sets the derivative's period over any
exported value (commit e3787c1), and this run repeated the whole target from an empty build.
