flow-02: reset synchronizers left unconstrained
===============================================

The flow's own check on the placed design (``make check-flow``) reads the committed constraints
afresh and refuses unconstrained endpoints. At 627fa42 it failed::

   Warning: There are 3 unconstrained endpoints.
     u_apb_rst_sync.meta$_DFF_P_/D
     u_core_rst_apb_sync.meta$_DFF_P_/D
     u_rst_sync.meta$_DFF_P_/D
   check: 3 unconstrained endpoints

The reset ports had a maximum delay but no input delay, so the timer launched nothing from them
and the bound applied to no path. Each reset now has an input delay of 0 on its own domain's clock
(``rst_n`` on ``clk``, ``apb_rst_n`` on ``apb_clk``), and the maximum delay and the cut hold check
stay as they were. The check then passed, and the early sign-off run on the placed DEF passed its
``constrained`` and ``exceptions`` checks in both modes, with the note that both resets are timed by
the maximum delay alone.

Timing was unchanged at WNS +0.119 ns and TNS 0.
