flow-55: sign-off of the parity derivative at both grades
=========================================================

The routed database of run flow-53 (the flow of commit 8a699d7 on the RTL of 89ab187, views in
2023333) was signed off whole with each configuration and ``--record``, ``ldpc_dec_parity`` on
three cores and ``ldpc_dec_parity_1g25`` on two, side by side. The committed views equal the
built ones byte for byte, which the rebuilt check also found.

::

   SIGNOFF PASS ldpc_dec_parity: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS ldpc_dec_parity_1g25: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The record check wrote its 18 figures to ``runs/signoff.csv`` for each configuration, and the lock
check was not applicable in that build folder, whose checkout had no lock beside it; ``make ci``
runs the lock check on the derivative (run in CI at 91b6706).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``ldpc_dec_parity``
     - ``ldpc_dec_parity_1g25``
   * - setup slack at SS, func / shift
     - +240.4 / +627.5 ps
     - +40.4 / +427.5 ps
   * - hold slack at FF
     - +10.5 ps
     - +10.5 ps
   * - cell area, spares included
     - 8,591.8 um2
     - the same layout
   * - cycles per codeword
     - 1,034
     - 1,034
   * - power on the workload (estimate)
     - 92.21 mW
     - 114.53 mW

Power by group from sign-off's reports (``scripts/power_groups.py``, mW, estimates):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Full outline, 1.0 GHz (flow-54)
     - Parity, 1.0 GHz
     - Parity, 1.25 GHz
   * - SRAM Liberty
     - 11.92
     - 42.07
     - 52.59
   * - SRAM allowance
     - 19.50
     - 22.00
     - 27.50
   * - clock buffers
     - 6.63
     - 7.32
     - 9.14
   * - clock gates
     - 0.85
     - 0.88
     - 1.10
   * - registers
     - 11.85
     - 11.98
     - 14.97
   * - other logic
     - 4.70
     - 5.03
     - 6.29
   * - leakage
     - 0.86
     - 2.94
     - 2.94
   * - total
     - 56.30
     - 92.21
     - 114.53
   * - logic
     - 24.11
     - 25.31
     - 31.60

The logic is within its 25.5 and 32.0 mW, by 0.19 and 0.40 mW. The macros' leakage is most of the
leakage group (22 macros of 128.9 uW).

The project's scripts then ran on the same database: ``make checks LAYOUT=parity`` at 1000 and
800 ps passed (fanout 24 loads at most, spread 118.2 ps, SLVT 4.93%, gated share 98.0%, 662 hold
buffers, every macro ahead in the clock report), ``make scan-sim`` passed on ``final.v`` (17
chains, 12,258 flip-flops), and ``make power-idle-grade`` gave::

   power_idle: PASS, idle logic power 3.12 mW is within the limit of 3.2 mW at 1000 ps
   power_idle: PASS, idle logic power 3.87 mW is within the limit of 4 mW at 800 ps

The idle runs did not judge the workload's logic power, which ``scripts/power_groups.py`` gives
above from sign-off's reports. The release bars of ``make signoff`` were not run.
