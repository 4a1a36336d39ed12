flow-22: the release RTL through the flow at 800 ps
====================================================

The release RTL went through the whole flow, synthesis to the ECO's GDS, with the constraints read
at ``CORE_PERIOD_PS`` = 800 (commit ee04b29, four threads), and sign-off's timing checks judged the
result with the grade's configuration. Nothing else changed: the outline, grid, hooks and margins
are those of release 1.0. Synthesis, repair and the clock tree, now aiming at 800 ps, closed the
grade with little to spare::

   PASS  slack        36 of 36 items passed
   func SS setup +9.2 ps   u_stream.clockgate$_42/ENA from m_axis_tready
   func FF hold  +9.5 ps   u_apb.ack_rdata[14]$_DFFE_PP_/SI

Every one of the twelve worst path classes at SS starts at a stream or status handshake input.
The estimator's multiply, which missed by 30 ps on the release layout, and the counters' column
sums (+27 ps) were mended by synthesis. The loop keeps 184 to 254 ps a stage at 0.8 ns.

=============================================== ============ =========
class, start to end                             worst slack  under 40
=============================================== ============ =========
``m_axis_tready`` to the streamer's clock gates  +9.2 ps      25
``sts_ready`` to ``u_stream.sts_data``           +17.0 ps     44
``sts_ready`` to the record slots                +20.0 ps     5
``sts_ready`` to the streamer's clock gates      +23.5 ps     8
``m_axis_tready`` to ``u_stream.outbuf_addr``    +23.8 ps     8
``u_count.c1`` to ``u_count.c2``                 +27.0 ps     1
``m_axis_tready`` to the queue words             +29.3 ps     106
=============================================== ============ =========

=============================================== ============== ==============
figure                                          flow-20        flow-22
=============================================== ============== ==============
setup WNS, func SS, at 0.8 ns                   -31.7 ps       +9.2 ps
hold WNS, FF                                    +9.6 ps        +9.5 ps
loop stage slack at 0.8 ns, L1 / L2 / L3 / L4   296/290/182/194 245/254/184/190 ps
loop stage spread                               113.7 ps       69.3 ps
SLVT share of cells                             0.27%          4.07%
placed cells, standard cell area                46,817, 8,049  46,909, 8,077 um2
hold buffers                                    1,049          1,197
register copies made by the fanout hook         1,355          1,351
utilization, routed                             55.2%          55.3%
gated share of flip-flops                       95.6%          95.6%
=============================================== ============== ==============

The flow alone therefore reaches the grade, but on the handshake paths only by a few ps at SS,
which the difference between the flow's and sign-off's extraction can take. The handshakes reach
clock gates' enables and several levels of next-state logic; the RTL is changed at that cause in
the runs that follow. The power, drop and sign-off runs other than timing were not run on this
layout.
