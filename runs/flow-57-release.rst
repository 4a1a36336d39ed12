flow-57: release 1.6, make signoff with the release bars
=========================================================

At commit 420c5aa, ``make signoff SIGNOFF_FLAGS=--release`` removed every build folder,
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
   power_idle: PASS, idle logic power 2.90 mW is within the limit of 3.2 mW at 1000 ps

The final DEF files equalled run flow-56's byte for byte, the record check found every figure
equal to runs/signoff.csv, and the rebuilt check found every committed view equal to the one just
built. The drop check judged all six configurations against the block's 1%:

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
``u_ctrl.pre_valid``. The target took 78 minutes on 15 cores (08:43 to 10:01): synthesis, the
flows, views and the first wave's checks the first 7, the first wave's four sign-offs about 50,
and the parity derivative's two on six cores each the rest.

Not run here: the parity derivative's workload logic power is judged by
``scripts/power_idle.sh`` only with a sign-off power folder, which ``make signoff`` does not
pass; it was judged on run flow-56's record (24.78 and 30.94 mW, within 25.5 and 32.0 mW).
