flow-11: the first whole sign-off runs
======================================

Sign-off read ``build/flow/results/final.def`` and ``final.gds`` from the ECO stage and the
synthesized netlist, in both modes at SS, TT and FF (``signoff run signoff/ldpc_dec.toml -j 8
--out build/signoff_full``). A timing run before it (``--only slack,electrical,clocks``, 8 min)
passed on the layout without the cloning hook, with setup +161 ps and hold +5.1 ps.

The first whole run, at 5212e54, took 16 min and failed three checks::

   FAIL  structure    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[6]
   ERROR record       error run: runs/signoff.csv has no row for ldpc_dec: run once with --record, and commit it

The interface ignores ``apb_paddr[1:0]``, since every register is a whole word at a byte address,
so the two bits are listed under ``[[allow]]`` with that reason. The cloning hook had moved
``scan_out[6]`` from its port buffer to the net of the last clone in chain 6, a net that also feeds
24 logic loads, and the buffer was then removed as unloaded. A hook after repair
(``flow/port_buffers.tcl``) now gives each such port a buffer of its own; in this layout
``scan_out[1]`` and ``scan_out[6]``. The record was written by the next run, with ``--record``.

The second run, at feaa27f, took 17.5 min and gave SIGNOFF PASS, 28 checks passed:

================================ ================== ==================
figure                           5212e54            feaa27f
================================ ================== ==================
verdict                          FAIL (3 checks)    PASS
setup WNS func SS / TT / FF (ns) +0.129/0.231/0.283 +0.138/0.238/0.287
setup WNS shift SS (ns)          +0.666             +0.664
hold WNS func FF / TT / SS (ns)  +0.006/0.010/0.015 +0.007/0.013/0.024
TNS, every mode and corner       0                  0
router markers, DRC markers      0, 0               0, 0
IR drop VDD / VSS, fed at M9     0.87 / 0.95 %      0.87 / 0.95 %
clock insertion SS, skew         236 ps, 12.9 ps    245 ps, 16.3 ps
port register skew SS (clk)      5.5 ps             9.5 ps (limit 50)
clock slew at TT                 29.6 ps            29.6 ps (limit 60)
cell area, placed cells          8,270 um2, 51,372  8,251 um2, 51,078
utilization                      56.4 %             56.3 %
power                            61.0 mW            61.0 mW
================================ ================== ==================

The drop on both rails peaks at the table macro in the north-east corner (6.6 mV on VSS), within
the 1% that the block allows itself and well within the 3% limit. Sign-off marks the paths through
the SRAMs and their power as estimates, since the macro views are typical only.

The project's own checks on the same ``final.odb`` (``make checks``): the loop's stages spread by
124 ps (limit 150), SLVT is 0.52% of cells, utilization 55.9%, the SRAMs are clocked 136 to
142 ps early at SS and 87 to 94 ps at FF, and the scan shift simulation passed on all 17 chains of
``final.v``. The fanout check failed::

   largest fanout 203 loads, limit 24, 1 registers over the limit
   fanout: failed, u_rst_sync.q$_DFF_P_ drives 203 loads

The cloning hook holds a synchronizer's second stage back, because copies of it would each resolve
the first stage on their own, so the core reset needs a register of its own behind the
synchronizer, which the RTL has since added (8eb8f38).
