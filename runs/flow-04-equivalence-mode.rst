flow-04: equivalence of the placed netlist
==========================================

``make equiv`` proves the placed, scan-stitched netlist (``3_place.v``) equal to the RTL in
functional mode, with ``scan_en`` held at 0 and the scan outputs taken off both designs. The first
job compared registers one to one and ended without an answer::

   diagnosis: registers without partner (none found): golden _33392_[0], golden _33393_[0] ...
   diagnosis: 17412 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): unmatched-registers

The reference holds the RTL's registers as words with made-up names, which pair with the netlist's
flip-flops only through the synthesis stages, and the same failure came on the synthesized netlist
alone. With the registers free (mode ``replace``, the reference allowed any power-up state, the
stages as hints) the proof closed::

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one),
   assuming inputs held at constants: scan_en=0 ... boxes, compared at their pins alone: 6

It takes about ten seconds. Only exit 0 passes the step. Crossings and glitches on clocks and
resets are not examined by this job (``control_rule: off``), and shift mode is not compared.
