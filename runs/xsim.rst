Four-state simulation
=====================

``make xsim`` simulates the RTL in Icarus Verilog 13 (``-g2012``) with
every flop and every SRAM word at X. Icarus reads the RTL as it is, so we
did not fall back to the netlist. The clock gates use the kit's
``ICGx2_ASAP7_75t_R`` model. The kit's ``fakeram_256x128`` model ORs a
write into the old word, which keeps a word that starts at X unknown, so
the bench brings its own model (``tb/xsim/fakeram_256x128.v``). It writes
whole words, loses every word on an unknown select, write enable or write
address, and reads X when it is not selected, as the kit's model does.

The bench (``tb/xsim/knot_msr_xsim_tb.sv``) first requires the outputs to
start unknown, then drives both resets low together between clock edges,
``rst_n`` for exactly 6 ``clk`` cycles and ``ring_rst_n`` for exactly 4
``ring_clk`` cycles, as the interface note allows. From the moment both
are high it checks the control outputs on every change and once in every
cycle of their clock. It then writes the configuration through the ring
(``frame_bands`` 1, ``run`` 1) and sends one strip of random pixels on the
analysis stream and then on the repair stream, with valid low one cycle in
eight and ``out_ready`` low one cycle in five. Data is X whenever valid is
low. The run ends 200 cycles after the last output beat and fails after
40,000 cycles.

Control outputs
---------------

==================  ==========  ===============================================
Output              Checked     Reason
==================  ==========  ===============================================
``analysis_ready``  yes         Handshake: an unknown value takes or drops a beat
``repair_ready``    yes         Handshake, as above
``out_valid``       yes         Handshake, as above
``ring_out``        yes         The SoC reads ``idle`` from it after any reset
``out_data``        counted     Payload, defined only with ``out_valid``
``scan_out``        no          Chain contents, defined only after a scan load
==================  ==========  ===============================================

``scan_out`` is tied to zero in the RTL until the chains are stitched.
Stitched, it shows the last flop of each chain, which holds data and
starts unknown like any other data flop.

Results
-------

::

  resets released at 41.300 ns
  checked 30305 core cycles and 2858 ring cycles after reset
  beats: analysis 8192, repair 8192, output 8192, output beats with unknown data 0
  XSIM PASS

The run takes 28 s. No control output was unknown after the resets, and no
output beat carried an unknown bit.

A bad input
-----------

We copied ``rtl/knot_stream_out.sv`` to ``/tmp/xsim_bad`` at run time,
dropped the ``port_reset`` branch of the ``out_valid`` flop, and ran
``make xsim XSIM_RTL="..."`` with the copy in place of the original::

  resets released at 41.300 ns
  XSIM FAIL control output unknown: analysis_ready 0, repair_ready 0, out_valid x at 41.492 ns, core cycle 44
  make: *** [Makefile:112: xsim] Error 1

The target also fails when Icarus is missing
(``IVERILOG=/nonexistent/iverilog``, Error 1), when the cell models are
missing (``FLOW_HOME=/nonexistent``, Error 1), and on a time-out: Icarus 12
from ``/usr/bin`` did not finish within the 120 s limit (Error 124).

Not checked
-----------

* RTL simulation is optimistic about X in ``if`` and ``case`` conditions,
  which take the else branch. A netlist run would be pessimistic there,
  but 100,000 cells in Icarus do not fit the two-minute budget.
* Scan modes, ring accesses during traffic, and a reset during traffic.
