flow-42: the derivative at 800 ps, recorded at both grades
===========================================================

The flow of commit 9946ef6 (the period of 800 ps and the L3 constraint of 110 ps in the
derivative's settings, the macros fed from the chain at the clk port, no stage pairs) built the
derivative from an empty build folder on seven threads. The layout came out equal to the last try
of run flow-38 in every figure of the flow and of the project's checks. The views were written by
``make handoff LAYOUT=compact``, which passed its checks, the pin comparison and the name check,
and committed (commit 04f489e). Sign-off then ran with ``--record`` on this build, the two
derivative configurations side by side on four cores each::

   SIGNOFF PASS ldpc_dec_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS ldpc_dec_compact_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst setup paths are the handshake inputs, at both periods::

   0.0587 Startpoint: sts_ready (input port clocked by clk) | Endpoint: u_stream.rec_ready$_DFF_P_
   0.0602 Startpoint: m_axis_tready (input port clocked by clk) | Endpoint: u_stream.read_addr[7]$_DFFE_PP_

The project's checks passed at both periods: stage table, fanout 24, SLVT 6.19%, utilization 60.00%
at the floorplan, clock report, macro pins, gated share 98.2%, gate enables, hold buffers. The idle
power passed at both grades, and so did the scan simulation of the routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off; power and IR estimates)
     - 1.0 GHz
     - 1.25 GHz
   * - Setup at SS with OCV, func / shift
     - +258.7 / +653.3 ps
     - +58.7 / +453.3 ps
   * - Hold at FF (``u_apb.req_wdata[31]`` to ``u_apb.req_wdata[29]``)
     - +12.4 ps
     - +12.4 ps
   * - Workload power / idle power
     - 56.96 / 23.00 mW
     - 71.11 / 28.65 mW
   * - IR drop, VDD and VSS
     - 0.58%
     - 0.72%
   * - Loop stages L1 / L2 / L3 / L4; spread
     - 405.0 / 378.9 / 411.7 / 417.0 ps; 38.2 ps
     - 205.0 / 178.9 / 211.7 / 217.0 ps; 38.2 ps
   * - Cell area; wire
     - 8,117.9 um2; 442,262 um
     - the same layout
   * - Macros ahead of the flip-flops, SS and FF
     - 103.9 to 125.4 ps; 65.6 to 76.4 ps
     - the same layout
   * - clk mean insertion and skew at SS; port register skew
     - 236.6 ps, 19.0 ps; 9.5 ps
     - the same layout
   * - Hold buffers: scan across leaves (within a leaf), data across leaves, through logic, ports, other
     - 751: 240 (11), 200, 50, 243, 7
     - the same layout
   * - Register copies; spare groups and cells
     - 1,030; 52 and 1,092
     - the same layout
   * - Global route; detailed routing; DRC
     - 26 edges in the reserve, 13 after repair, none short of tracks; 0 violations; 0 markers judged, 48,774 in the stock rules
     - the same layout
