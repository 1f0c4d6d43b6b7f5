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
``eco_more``  ECO revision   ``edges``, ``quiet``, ``dense`` and ``stalls``  PASS, 10 of 10 items
                             with seed 3 on ``diagonal``, then ``edges``
                             and ``stalls`` with seed 4 on
                             ``diagonal_probe``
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

The design review (ECO revision, E1) found three one-line faults in the
label choice that pass the runs above without ``diagonal_probe``. In the
``diagonal`` and ``diagonal_rule`` cases region 0 of each probe band is a
strong filler, and a pixel that no selection names takes label 0, so it is
kept exactly where it should be. The ``diagonal_probe`` case opens each of
its three bands with a lone weak pixel that must be dropped and holds one of
the review's failing bands (Test cases, ``diagonal_probe``). The existing
case files came out byte-identical from the generator.

We applied each fault to a copy of ``build/eco`` under ``/tmp/ecotests``,
wrote the bench configurations beside it with ``eco/bench_config.py
--work``, and ran the ``eco`` and ``eco_more`` sets with ``signoff run ...
--only design,bench -j 4``. Every fault still passes the ``eco`` set (16 of
16 items), which confirms the review, and fails both ``diagonal_probe``
runs of ``eco_more`` (8 of 10 items) at the same beat:

=============================================  ======================  ==================================
Fault in ``knot_labeler``                      First failing beat      Output (expected)
=============================================  ======================  ==================================
``select0_up`` gated by ``~motion_up_left``    2,610 (row 5, pair 50)  ``...7e325dc0`` (``...7d985dc0``)
instead of ``~link_up_left0``
``select1_up_right`` gated by ``~motion_up``   8,197 (row 16, pair 5)  ``3e8083c0...`` (``3e808000...``)
instead of ``~link_up_left1``
``select0_up_left`` takes ``motion_up_left``   18,994 (row 37,         ``...7d105dc0`` (``...7dcc5dc0``)
in place of ``link_up_left0``                  pair 50)
=============================================  ======================  ==================================

One of the bench's lines::

  fail run/test=edges,case=diagonal_probe: BENCH FAIL output beat 8197 (row 16, pair 5) is
  3e8083c05dc03e8080005dc0, expected 3e8080005dc03e8080005dc0 (test edges, core edge 29583, ...)

The failing pixels are (5, 100) of band 0, dropped, the weak pixel (0, 11)
of band 1, kept because the strong (5, 101) takes label 0, and (5, 100) of
band 2, kept. The unchanged patch passes all three sets (``make eco_bench
ECO_OUT=/tmp/ecotests/eco NUM_CORES=4``: 16, 10 and 6 items), and the base
revision's own bench (``signoff run signoff/knot_msr.toml --only
lock,design,bench``) passes 2, 14 and 16 items.

A generic gate-level synthesis of the labeler alone (Yosys ``synth``
with ``LABEL_ENTRIES`` 32, mapped to simple gates) gives 4,394 cells for
the base revision and 4,407 for the ECO revision, with 1,085 flops in
both.

Not run: coverage and mutants of the sign-off command on the ECO revision,
gate-level simulation, synthesis with the ASAP7 cells, equivalence and the
layout change.
