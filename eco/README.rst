Release 1.2 change
==================

The base layout keeps the RTL, constraints and scripts of its commit, so the flow rebuilds its
database. The change of function of release 1.2 is carried here as patches, which ``make eco-src``
applies in order to a copy of ``rtl``, ``tb``, ``model`` and ``tests/cases`` under
``build/eco/src``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Patch
     - Change
   * - ``rtl.patch``
     - ``max_iter_m1`` resets to 15, the loader keeps ``page_long[1:0]`` and drives
       ``frame_long``, and a skipped frame's record takes it in bit 16.
   * - ``bench.patch``
     - The model's reset configuration and long framing records, its self-checks, the generator
       of ``tests/cases/iter_reset.hex``, and the bench's new expected values and tests
       (framing_traffic, framing_pairs, framing_stall, framing_reset, iter_reset), with
       ``+then`` to run two tests in one run.

``design.json`` and ``design_1g25.json`` here describe the patched copy for the sign-off
configurations ``ldpc_dec_eco`` and ``ldpc_dec_1g25_eco``, with the bench's runs of release 1.2.
The bench runs from the project's root and reads its vectors from ``tests/cases``, so
``iter_reset.hex`` is committed there. It is written by the patched generator, and ``make
eco-model-check`` regenerates it in the copy and compares.
