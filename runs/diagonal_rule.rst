Diagonal rule on the RTL
========================

The ECO revision's RTL is the frozen RTL with ``eco/diagonal_link.patch``
applied in ``build/eco`` (``make eco_rtl``). We ran its bench with
``make eco_bench``, which runs the sign-off command's ``design`` and
``bench`` checks on three sets of runs. The generated configurations sit
beside the patched files, because one bench holds at most twelve runs.

============  =============  ==============================================  ======================
Set           RTL            Runs                                            Result
============  =============  ==============================================  ======================
``eco``       ECO revision   The base revision's nine runs without           PASS, 16 of 16 items
                             ``edges``, ``quiet`` and ``dense``, then
                             ``diagonal``, ``diagonal_rule`` and
                             ``stalls`` with seed 2 on ``diagonal_rule``
``eco_more``  ECO revision   ``edges``, ``quiet``, ``dense`` and ``stalls``  PASS, 8 of 8 items
                             with seed 3 on ``diagonal``
``base``      Base revision  ``edges`` and ``stalls`` with seed 2, both on   PASS, 6 of 6 items
                             ``diagonal``
============  =============  ==============================================  ======================

The figures of the ECO revision's ``workload`` run are those of the base
revision: ``band_cycles`` 8,193 and ``repair_latency`` 525. The base
revision's own bench (``signoff run signoff/knot_msr.toml --only
design,bench``) passed 16 of 16 items on the same commit, with the same
figures.

The cases fail on a design without the rule. The base revision's bench
binary run with ``+test=edges +case=diagonal_rule`` stops at output beat
2,091 (row 4, pair 43), at a weak block that the rule drops. We also
broke the patched labeler one line at a time and ran ``diagonal_rule`` and
``stalls`` with seed 2 on it. Every change failed both runs:

===================================================  =====================================
Change in ``knot_labeler``                           First failing beat of ``diagonal_rule``
===================================================  =====================================
``join0`` tied to 0                                  2,164 (row 4, pair 116)
``join1`` tied to 0                                  2,172 (row 4, pair 124)
A still pixel 1 keeps label 0 with the rule set      2,156 (row 4, pair 108)
Pixel 1's upper left link ignores the marked class   10,283 (row 20, pair 43)
Pixel 1's upper right link ignores its strength      5,836 (row 11, pair 204)
Held flag of upper pixel 2c-1 not limited to strong  2,091 (row 4, pair 43)
===================================================  =====================================

A generic gate-level synthesis of the labeler alone (Yosys ``synth``
with ``LABEL_ENTRIES`` 32, mapped to simple gates) gives 4,394 cells for
the base revision and 4,407 for the ECO revision, with 1,085 flops in
both.

Not run: coverage and mutants of the sign-off command on the ECO revision,
gate-level simulation, synthesis with the ASAP7 cells, equivalence and the
layout change.
