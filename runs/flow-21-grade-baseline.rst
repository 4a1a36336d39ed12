flow-21: the release 1.0 layout timed at 0.8 ns
================================================

The routed database of release 1.0 (run flow-20, commit 9fcbeb8) was timed unchanged by sign-off's
timing checks with the 1.25 GHz grade's configuration (core clock 0.8 ns, the same port budgets in
ns, 30 ps and 8 ps of uncertainty), at commit 2c88a48, where the constraints first read the core
period from ``CORE_PERIOD_PS``. The same run with the specification's configuration reproduced the
release figures (setup +168 ps), so the change of the constraints moved nothing at 1.0 ns.

At 0.8 ns only functional mode at SS fails, on 27 of 25,401 endpoints, by 0.41 ns in all. TT and
FF meet setup (+56 and +104 ps), hold holds at every corner (+9.6 ps at FF, unchanged), and shift
mode meets with the reset wire bound at 800 ps (+456 ps)::

   fail setup/func/SS: -0.031713 ns (at least 0), sts_ready to u_stream.streamer_idle$_DFF_P_/D;
        27 of 25401 endpoints miss, by 0.4115 ns in all

The failing and nearly failing paths, grouped by class (worst slack at SS, and the endpoints under
80 ps):

=============================================== ============ ========= =====================
class, start to end                             worst slack  under 80  cause
=============================================== ============ ========= =====================
``sts_ready`` to the streamer's record slots     -31.7 ps     13        port handshake through
                                                                         the slot logic
``sts_ready`` to the streamer's clock gates      -28.0 ps     8         enable of a gate
``m_axis_tready`` to the streamer's clock gates  -16.2 ps     25        enable of a gate
``m_axis_tready`` to the queue state             -2.9 ps      4
estimator multiply (``u_shift.product``)         -30.4 ps     3         24-bit add a step
counters, chunk to column sums (``u_count.c2``)  -8.3 ps      20        16-operand sum
``u_ctrl.pre_row`` to the table macro address    +2.1 ps      10        macro clocked early
``u_count.weight`` to control's gate enables     +2.7 ps      7
estimator start (``u_ctrl.rec_n01`` onward)      +3.6 ps      19        compare, subtract, add
``s_axis_tvalid`` to the loader                  +6.4 ps      18
``u_count.weight`` to ``u_ctrl.squash`` copies   +15.4 ps     360
=============================================== ============ ========= =====================

The syndrome loop is not among them: its stages keep 182 to 296 ps at 0.8 ns (496, 490, 382 and
394 ps at 1.0 ns, less 200 ps), with the same 113.7 ps spread.

The layout was repaired only until it met 1.0 ns, so these figures show where the grade needs work
rather than how far the logic is from it. The port handshakes and the estimator are the classes
with a cause in the RTL: a handshake input reaching a clock gate's enable or several levels of
next-state logic, and an add or subtract across a whole operand in one cycle.
