flow-56: the three layouts rebuilt on the mended APB slave, recorded
====================================================================

The APB mend (03dba76) changes every layout's netlist: the setup flag's reset term gains
``apb_psel``, and synthesis gives 40,696 cells for the full outline's netlist against 40,664
before (43,392 against 43,416 for the parity derivative). None
of the layouts could stay, so each was built again by its unchanged flow from an empty folder:
first from a clone at 03dba76, then by ``make signoff`` at 99948d7, whose final DEF files came
out equal byte for byte to the clone's. The full outline is therefore no longer release 1.3's
layout, nor the compact derivative release 1.5's, and every layout's abstract and pin order
stayed equal byte for byte to the committed views. The Liberty views changed and were committed
(cb9292b).

The hand-off stopped at first on the compact derivative's scan table::

   scan: \u_ctrl.rev_high_shift[22]$_DFFE_PP__clone1_out leads to []

The routed netlist joins ``scan_out[10]`` to its driving net with an ``assign`` statement, which
the chain walk of ``scripts/handoff_views.py`` did not read. It now follows assigns (2621ec0), and
all three tables list 17 chains.

``make signoff SIGNOFF_FLAGS="--release --record"`` then stopped each sign-off at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record was written in runs of its own on the same build, each configuration with
``--record --only bench,size,placement,routing,parasitics,power,slack,constrained,exceptions``
on two cores, all six side by side. The ``ldpc_dec_parity_1g25`` run lost its routing check to
the kernel's out-of-memory killer (``openroad exited with -9``); its figures were written, and
the same database's routing passed in the ``ldpc_dec_parity`` run. The other checks of that
``make signoff`` (project checks at both periods, scan and four-state simulations, idle power)
passed on all three layouts.

The project's checks showed the compact derivative with 815 hold buffers against its ceiling of
771: its ECO stage, repairing hold to 10 ps, had inserted 622 of them. At 5 ps, the parity
derivative's setting since run flow-49, the stage inserts 255, the layout has 448, and only the
ECO stage runs again (454cfe2). Its views and record were written again on that build
(b5a8ebe, 420c5aa), this time with the ir check as well.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure (sign-off; power and IR estimates)
     - Full outline
     - Compact derivative
     - Parity derivative
   * - setup, func, 1.0 GHz / 0.8 ns
     - +254.7 / +54.7 ps
     - +255.8 / +55.8 ps
     - +253.7 / +53.7 ps
   * - setup, shift, 1.0 GHz / 0.8 ns
     - +576.2 / +376.2 ps
     - +606.3 / +406.3 ps
     - +619.2 / +419.2 ps
   * - hold at FF
     - +12.0 ps
     - +9.9 ps (+11.7 with the ECO at 10 ps)
     - +6.9 ps
   * - worst func setup path
     - ``m_axis_tready`` to ``u_stream.read_addr[7]``
     - ``sts_ready`` to ``u_stream.rec_ready``
     - ``sts_ready`` to ``u_stream.rec_ready``
   * - cell area
     - 8,076.3 um2 (8,072.8)
     - 8,127.2 um2 (8,117.9)
     - 8,549.9 um2 (8,591.8)
   * - workload power, 1.0 / 1.25 GHz
     - 56.34 / 70.33 mW
     - 57.17 / 71.36 mW
     - 91.64 / 113.81 mW; logic 24.78 / 30.94 mW
   * - idle power, 1.0 / 1.25 GHz
     - 23.08 / 28.76 mW
     - 23.05 / 28.71 mW (ECO at 10 ps)
     - logic 2.90 / 3.60 mW
   * - hold buffers
     - 665 (721)
     - 448 (751)
     - 434 (662)
   * - loop stage spread
     - 108.9 ps (109.0)
     - 79.1 ps (38.2)
     - 136.4 ps (118.2)
   * - clk insertion at SS, skew
     - 244.7 ps, 24.0 ps
     - 236.2 ps, 24.6 ps
     - 257.2 ps, 33.3 ps
   * - SLVT share, gated share
     - 4.59%, 98.1%
     - 7.28%, 98.1%
     - 5.29%, 98.0%
   * - IR drop at 1.25 GHz
     - 0.76%
     - 0.72% (0.58% at 1.0 GHz)
     - 0.96%

Figures in parentheses are the layouts' before the mend (runs flow-30, flow-42 and flow-53).
The parity derivative's logic power comes from ``scripts/power_idle.sh`` with the record runs'
power folders. The compact derivative's loop spread doubled with the new placement and L2 is now
its worst stage, within the 150 ps target; the parity derivative's margins to its area and
logic power limits grew, while its hold, spread and 1.25 GHz drop margins shrank. The 1.25 GHz
drops of the full outline and the parity derivative come from sign-off's slack, electrical and
ir checks run on the clone's build (the same layouts); their 1.0 GHz drops were not judged in
this run, and the release run judges all six configurations.
