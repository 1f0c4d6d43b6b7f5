Runs
====

The first four runs went to global and detailed placement on ASAP7 with
the full RTL, at the slow corner, with ideal clocks and placement
parasitics. Their hold is before the clock tree, so it only shows the
macros' 50 ps hold against ideal clocks. The later runs continue from one
placed database of an older RTL snapshot, with propagated clocks at SS and
FF (runs/clock_tree.rst). Their WNS and TNS are at SS, where setup binds,
and their hold is the worse of the two corners. DRC is not run before
routing.

==========================  =========  ==========  ==========  ==========  ===========  =====  =====================
Run                         Stage      WNS         TNS         Hold WNS    GR overflow  DRC    Cells, utilization
==========================  =========  ==========  ==========  ==========  ===========  =====  =====================
First placement, flat       placed     -197.7 ps   -121.0 ns   -2.2 ps     0            --     16,025 um2, 52.5%
Flat synthesis              placed     -179.6 ps   -179.8 ns   +0.2 ps     not run      --     12,759 um2, 52.3%
Hierarchical synthesis      placed     -72.6 ps    -6.1 ns     -5.2 ps     not run      --     13,344 um2, 51.6%
Hierarchical, later RTL     placed     -148.5 ps   -37.2 ns    -4.9 ps     0            --     13,338 um2, 51.8%
Tree, root buffer           cts        -62.2 ps    -13.3 ns    +0.9 ps     --           --     seed placement
Tree, leaf clusters 30      cts        -61.3 ps    -9.4 ns     +6.1 ps     --           --     seed placement
Global route of that tree   grt        -109.5 ps   -27.4 ns    +9.8 ps     0            --     seed placement
Row parity copies           placed     +3.8 ps     0           -4.4 ps     not run      --     13,502 um2, 51.4%
Scan chains, SI on QN       placed     -26.8 ps    -0.2 ns     -3.6 ps     not run      --     13,502 um2, 51.5%
Scan chains, hop buffers    placed     +4.3 ps     0           -3.9 ps     not run      --     13,502 um2, 51.5%
Scan chains, 6 threads      placed     +4.2 ps     0           -3.9 ps     not run      --     13,502 um2, 51.5%
Tree, current RTL           cts        -0.1 ps     0           +10.0 ps    --           --     SS 313-495 ps, skew 181 ps
Global route of that tree   grt        -0.6 ps     0           -1.4 ps     0            --     M2 at 22.1%
Detailed route, final       final      -1.2 ps     -5.2 ps     -7.3 ps     0            0      13,966 um2, 52.5%
Tree by lane, SRAM on tree  cts        -0.2 ps     0           +10.1 ps    --           --     SS 283-443 ps, skew 160 ps
Tree by lane                cts        0.0 ps      0           +10.0 ps    --           --     SS 320-379 ps, skew 60 ps
==========================  =========  ==========  ==========  ==========  ===========  =====  =====================

Cells are the synthesized standard cells with scan flops, before
placement. The two scan rows are the RTL of commit e692635 with the chains
stitched after global placement (see the record on scan chains). Utilization counts cells, taps and macros over the core after
detailed placement. At the floorplan every run was within 0.4 points of
52%. The flat and hierarchical rows come from one RTL snapshot, placed
side by side (see the record on hierarchical synthesis). Global-route
overflow is from a trial global route of the placed database, which used
at most 21% of any layer.

The last row comes from the sign-off run on the final database, with its
own extraction: setup at SS and hold at FF in ``func``, and the DRC count
of the kit's deck. In ``shift`` and ``capture`` one reset path misses hold
by 79.8 ps (runs/first_pass.rst). Its cell area and utilization are the
placement check's figures for the final database.
