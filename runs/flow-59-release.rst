flow-59: release 1.7, make signoff with the release bars
=========================================================

At commit 01f5091, ``make signoff SIGNOFF_FLAGS=--release`` removed every build folder,
synthesized both netlists, built the three layouts, wrote their views and signed off the six
configurations in two waves, with the project's checks at both periods, the scan and four-state
simulations and the idle power of all three layouts beside them. Every step passed::

   SIGNOFF PASS ldpc_dec: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ldpc_dec_1g25: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ldpc_dec_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ldpc_dec_compact_1g25: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ldpc_dec_parity: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ldpc_dec_parity_1g25: 30 passed; not applicable: frozen, antenna, levels, faults
   power_idle: PASS, idle power 23.08 mW is within the limit of 25 mW at 1000 ps
   power_idle: PASS, idle power 28.76 mW is within the limit of 31 mW at 800 ps
   power_idle: PASS, idle power 23.05 mW is within the limit of 25 mW at 1000 ps
   power_idle: PASS, idle power 28.71 mW is within the limit of 31 mW at 800 ps
   power_idle: PASS, idle logic power 2.90 mW is within the limit of 3.2 mW at 1000 ps
   power_idle: PASS, idle logic power 3.60 mW is within the limit of 4 mW at 800 ps

The four-state simulations (``xprop_sim`` and ``xprop_sim_parity``) ran the design's assertions
from power-up. The final DEF and netlist of each layout equalled run flow-58's builds of
release 1.6's sources byte for byte, the record check found every figure within its bound of
``runs/signoff.csv`` (run flow-56), and the rebuilt check found every committed view equal to the
one just built. Sign-off's rtl check proved 230 of 230 outputs of each layout equal to the
changed RTL. The figures equal release 1.6's: setup +254.7, +255.8 and +253.7 ps at 1.0 GHz,
hold +12.0, +9.9 and +6.9 ps at FF, and these drops (estimates) against the block's 1%:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Worst rail drop, VDD / VSS (estimates)
     - Full outline
     - Compact derivative
     - Parity derivative
   * - 1.0 GHz
     - 0.52% / 0.61%
     - 0.53% / 0.58%
     - 0.76% / 0.77%
   * - 1.25 GHz
     - 0.65% / 0.76%
     - 0.66% / 0.72%
     - 0.95% / 0.96%

Coverage was 100% of lines and branches on both benches, and the mutant checks caught 30 of 30
and 19 of 20 with each configuration; the survivor is the known reset term of
``u_ctrl.pre_valid``. The target took 89 minutes on 15 cores (16:54 to 18:23).

``make signoff`` does not judge the parity derivative's workload logic power. Run afterwards on
this run's sign-off power folders, ``make power-idle-grade LAYOUT=parity GRADE=...
SIGNOFF_POWER=build/signoff_full/GRADE`` gave::

   power_idle: PASS, workload logic power 24.78 mW is within the limit of 25.5 mW at 1000 ps
   power_idle: PASS, workload logic power 30.94 mW is within the limit of 32 mW at 800 ps
