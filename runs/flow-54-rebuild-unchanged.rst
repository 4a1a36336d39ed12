flow-54: the full outline and the compact derivative rebuilt with the parity sources
=====================================================================================

The parity derivative changed files that the other two layouts also read: the RTL (under
``LDPC_PARITY``), the SDC's macro derate pattern, the power grid script's macro pattern and
pitch variables, ``flow/config.mk`` and the synthesis scripts. At commit 26c0290 both layouts
were built from an empty folder: synthesis, then ``make handoff LAYOUT=compact`` on cores 8 to 14
(seven threads) and ``make handoff`` on eight cores (0 and 8 to 14, eight threads, since core 0
to 7 held another run). Every stage key changed with those files, so every stage ran again.

Every committed view came out equal byte for byte: ``views/ldpc_dec.lef``, its three Liberty
files and pin order file, and the same five of ``views/compact/``. The compact derivative's pin
comparison passed. Sign-off then ran whole on each layout's 1.0 GHz configuration, two cores
each:

::

   SIGNOFF PASS ldpc_dec: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS ldpc_dec_compact: 29 passed; not applicable: lock, frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Full outline, flow-30 / flow-54
     - Compact derivative, flow-42 / flow-54
   * - setup slack at 1.0 GHz
     - +249.0 / +249.0 ps
     - +258.7 / +258.7 ps
   * - hold slack
     - +12.1 / +12.1 ps
     - +12.4 / +12.4 ps
   * - cell area
     - 8,072.8 / 8,072.8 um2
     - 8,117.9 / 8,117.9 um2
   * - workload power (estimate)
     - 56.30 / 56.30 mW
     - 56.96 / 56.96 mW

The lock check was not applicable in this build folder, whose checkout had no lock beside it, and
the 1.25 GHz configurations of both layouts were not run here: they judge the same databases,
which match the release's views. Commit 26c0290 differs from the final sources of this release
in the parity derivative's files and in the parity RTL after it (0753059, 89ab187), which change
only ``rtl/cfg_regs.sv`` under the define; the full outline's netlist stayed byte-equal through
them.
