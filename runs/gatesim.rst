Gate-level simulation
=====================

The sign-off check ``gatesim`` runs every bench run on two netlists, the
synthesized one (``files.synth``) and the final one taken from
``files.odb``, each from three random starts and from all ones. It models
the cells from their Liberty functions without delay and uses the kit's
``fakeram_256x128`` model with its writes corrected. It needs nothing else
from the project, so it can run as soon as both files exist.

We ran it on the netlist of the hierarchical synthesis
(``/var/cache/knot-msr/seed/results/1_2_yosys.v``, about 100,000 cells),
copied to the ``files.synth`` path under ``build/``, with the bench and
cases of commit c89a133 and four cores::

  ERROR gatesim      12 of 13 items passed, 175 s
          error final/build: files.odb: there is no file build/flow/results/asap7/knot_msr/base/6_final.odb

Every run passed on the synthesized netlist from all four starts. The final
netlist does not exist before routing, so the check cannot pass yet.

======================================  ========
Step                                    Time
======================================  ========
Flatten with Yosys                      29 s
Verilator conversion                    53 s
C++ build                               32 s
48 runs on four cores                   62 s
Total                                   177 s
======================================  ========

One start of all twelve runs is 60 s of simulation on the netlist, against
6 s on the RTL. The slowest runs, ``dense`` and ``stalls``, take up to 10 s.
The final netlist adds scan flops and buffers, so we expect a similar time
for it.

The netlist in the cache may be older than the latest RTL commit. It
passes the bench, including the ``extremes`` case.
