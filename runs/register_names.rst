Register names through synthesis
================================

The ``rtl`` check compares the final netlist with the RTL register by
register. On the routed database of the first full pass it failed on the
registers and on the SRAM inputs::

  FAIL  rtl          4 of 6 items passed, 597 s
        fail registers: 721 of 11458 registers' next states differ from the RTL: u_grower.kept[1], ...
        fail macros: 896 of 2780 macro inputs differ from the RTL: ...
        note: 875 registers of the RTL have no partner: u_analysis_buffer.left[2][55], ...
        note: 362 registers of the final netlist have no partner: u_analysis_in._1886_, ...

The bench passed on both netlists and ``equiv`` proved the final netlist
equal to the synthesized one, so we looked for registers that synthesis
had renamed.

Cause
-----

The slang frontend turns every unpacked array into a Yosys memory. The
RTL has 79 of them across the unit instances, from the two-entry skid
buffer of each input stage to small pipeline arrays such as
``blend_sum_s5 [3]`` in the repair lanes. The stock synthesis script
treats them as memories:

* ``memory_share`` joins the words of an array that is written in one
  cycle into wide words. The 16 words of the grower's ``kept_column``
  came out as two words of 128 bits (``kept_column[0][100]``), and the
  three words of ``difference_s4`` as one word of 51 bits.
* ``memory_dff`` moves the registers beside a read port into the port,
  and ``memory_map`` rebuilds the port with flops that have no RTL name
  (``u_out._11770_`` to ``_11773_`` in the output stage, ``_1886_`` in
  each input stage).

The check could not pair these registers, so the logic behind them was
compared from free inputs. That gave the 721 registers, among
them ``beat_data_s1`` of both line buffers and ``out_data`` of the output
stage, and the write data of the eight line-buffer SRAMs (896 inputs),
which comes from ``beat_data_s1``.

Once the arrays were mapped to flops, one cause was left. The fsm pass
took ``direction_s3`` of each repair lane for a state machine and recoded
its two bits into four one-hot flops. Those flops and the 102
``difference_s4`` registers of the two lanes, which read them, then failed
(106 registers).

Fix
---

flow/register_names.tcl runs as ORFS's ``SYNTH_CANONICALIZE_TCL`` hook,
right after the RTL is read and before the synthesis script. It maps every
memory to one register per word (``memory_collect``, ``memory_map``), so
no memory reaches the synthesis script, and it sets ``fsm_encoding`` to
``none`` on every register output, so no register is recoded. The RTL and
the ORFS scripts are unchanged. The hook is part of the synthesis stamp,
so a change to it reruns synthesis.

The cell area is 0.8% smaller, and the core that is sized from it
shrinks by 0.54 x 0.27 um. That moves the M9 straps, so the feed points in
signoff/knot_msr.sources.toml were regenerated with ``make sources`` from
the new floorplan.

Results
-------

The check was run with ``--only rtl`` on copies of the sign-off
configuration whose ``odb`` points at this branch's databases. The rows
under the fix are from the floorplan database, after the flow has removed
unread flops.

=============================  ==================  ===================  ======================
Item                           Routed, first pass  Arrays mapped        Arrays and state
                                                   (1_synth.odb)        registers (floorplan)
=============================  ==================  ===================  ======================
registers                      721 of 11,458 fail  106 of 12,303 fail   11,799 of 11,967
                                                                        proved, 168 by
                                                                        random runs
macros                         896 of 2,780 fail   2,780 of 2,780       2,780 of 2,780
outputs                        100 of 100          100 of 100           100 of 100
clocks and resets              11,273 of 11,273    12,097 of 12,097     11,761 of 11,761
random runs                    not reported        not reported         no difference in 64
RTL registers with no partner  875                 91                   no note
Netlist registers, no partner  362                 4 (direction_s3)     no note
Time                           597 s               715 s                724 s
=============================  ==================  ===================  ======================

The last run ends::

  FAIL  rtl          7 of 9 items passed, 724 s
        fail pending/registers: nothing fails under the pending row knot_msr:rtl:registers: remove the row
        fail pending/macros: nothing fails under the pending row knot_msr:rtl:macros: remove the row
        note: not a full proof: 168 of 38369 compare points rest on 20000 random cycles (u_scorer1.terms.column[0].chroma_a_square_s2[0][12], ...)

Every item of the check passes. It still fails only because the two rows
for it in signoff/pending no longer have anything under them. The 168
points that rest on random runs are ``*_square_s2`` bits of scorer lane 1
and 16 bits of the band memory's ``pending_write_data``. The check's
points.txt also lists 427 RTL registers that are absent from the netlist.
Of these, 336 are the low halves of ``left`` in both line buffers, which
no unit reads and the floorplan step removes. The other 91 are low bits
of ``noise_sum_s2``, ``blend_sum_s5``, ``strong_sum_s6`` and
``weak_sum_s6``, which synthesis removed before the fix too.

The synthesized netlist, with scan flops, against the one on main:

===========================  ===========  ===========
Figure                       Main         This change
===========================  ===========  ===========
Standard cells               101,129      100,047
Flops                        12,223       12,213
Cell area                    13,502 um2   13,392 um2
Core                         359.53 x     358.99 x
                             224.64 um    224.37 um
===========================  ===========  ===========

The output stage changed most, by 396 cells (6%), and scorer lane 1 lost
458 (1%). The ten flops fewer are the six unnamed memory flops and the two
extra bits of each ``direction_s3``. Of a pair of equal bits in the
labeler (``label_read_set`` and ``stage``), synthesis now keeps the other
one. The ``[[crossing]]`` registers of the sign-off configuration keep
their names.

Not checked
-----------

The flow was run only to the floorplan, so the result has not been
confirmed on a routed database, and timing was not looked at. The
floorplan check, which needs the placed database, was not run on the new
feed points. The two rows for the ``rtl`` check in signoff/pending should
be removed once a routed build has passed the check.

Full flow
---------

Two later runs took this synthesis further, with the stock global-route
repair. With the stock tree, global route ended at -68.9 ps at SS after
1,176 hold buffers; the run was stopped at detailed route for memory. With
the clock tree by lane, the tree closed at -1.5 ps and global route ended
at -82.6 ps (clk 317 to 414 ps at SS). The same tree without this
synthesis ended global route at 0.0 ps, so keeping the names costs setup
that global route does not recover. The floorplan check passed 59 of 59
on that placement, and ``signoff --early`` passed. The synthesis stays in
the flow, and its timing is open.

Where the setup went
--------------------

The two runs with kept names (stock tree and tree by lane) share one
synthesized netlist and one placement, so they are a single sample. Run
against the same tree without the names (second pass, commit 4edf623),
the netlists are nearly alike:

==============================  =============  ============
Item                            Names kept     Without
==============================  =============  ============
Flops                           12,213         12,217
Cells                           100,067        101,149
Deepest stage-1 cone, scorer 1  25 levels      25 levels
Stage-1 slack, synthesis only   +99.2 ps       +139.7 ps
Setup WNS at placement          -81.8 ps       +4.6 ps
Window flops west of x = 40 um  295            0
==============================  =============  ============

The logic depth is the same. ABC maps each module against the whole period
from its own input ports, so it does not see the 105 ps already spent
between the window flops in the analysis buffer and scorer lane 1, and it
traded speed for area differently on the changed input. Removing the
redundant ``opt_clean`` from the hook alone moved the same cone to
+67.4 ps at synthesis, so any edit of the hook gives another mapping. The
larger effect came at placement: the window flops of scorer lane 1 spread
west towards the line-buffer macros (x from 11 to 163 um on the worst
path, against 71 to 117 um without the names), and the last gate of each
stage-1 cone (an OA211x2) was left driving 12 to 25 fF to a flop 68 um
away. The tree stage repaired that to -1.5 ps on placement wires, and
global route found it again on the routed wires.

The names synthesis stays in the flow. The clean run of this record's
successor (runs/closure.rst) placed the same netlist on the fixed outline
with the scan_en tree, and reached -27.2 ps at placement and -14.7 ps
at global route, so the loss was mostly that one placement. What was not
tried: ABC input arrival times, flat synthesis, and a second placement
seed of the same netlist.
