=====================================================
Run lc2: both Liberty models of release 1.1 read back
=====================================================

1. Purpose
==========

The hand-off of release 1.1 holds a Liberty model of the block at
ss_100C_1v60 and at ff_n40C_1v95. ``make liberty-check`` read back only the
slow one (record ab1), so the fast model, which the chip uses for hold, was
written but never read. Run lc2 reads both back. It also checks that the
constraints, whose core period is now a variable (record pt1), still give
the hand-off's self-contained forms the same port slacks.

2. Method
=========

liberty-check now runs one session for each corner of the hand-off, in
build/flow/liberty_check/CORNER. Each reads the corner's cell library, the
block's model at that corner and a wrapper of the block's netlist, applies
the boundary form of the functional constraints at that corner, and compares
every port group's setup and hold slack with the routed block and with
sign-off at the same corner. The hand-off writes each model in a session
with its corner alone, so the fast model carries fast delays.

flow/handoff_sdc.py now replaces the numeric variables of the constraints
(the core period, its half and the core setup uncertainty) by their values
before it writes the flat and boundary forms, with CORE_PERIOD_NS taken from
its environment as the constraints take it. It fails on an expression that
it cannot evaluate and on an environment block that sets anything else.

The run was ``make handoff`` and ``make liberty-check`` on the database and
sign-off folder of run f16 (release 1.1, commit a4e6e5d), with the hand-off
written to a folder of its own, followed by ``make handoff-selftest``.

3. Results
==========

The hand-off passed as in run f16, with the flat forms giving the 90 port
slacks of the committed constraints within 1 ps in both modes at both
corners. The boundary form's core port delays equal those of f16's hand-off
(9.393 and 3.070 ns in, 2.930 and -3.393 ns out at ss). Both models read
back:

.. code-block:: text

   PASS liberty-check: 88 timed ports have arcs and meet their budgets through .../struvite_demod_ss_100C_1v60.lib
   PASS liberty-check: 88 timed ports have arcs and meet their budgets through .../struvite_demod_ff_n40C_1v95.lib
   liberty-check: models of ss_100C_1v60 ff_n40C_1v95 read back

The port groups of the fast model are compared in the following table (ns).

============  ========  ======  ===========  ===========  ==============  ==========  ==========  =============
Interface     Clock     Budget  Setup model  Setup block  Setup sign-off  Hold model  Hold block  Hold sign-off
============  ========  ======  ===========  ===========  ==============  ==========  ==========  =============
rx_inputs     rx_clk    in 45   57.26        57.25        57.27           0.12        0.12        0.15
dsp_inputs    dsp_clk   in 8    9.31         9.31         9.35            0.22        0.22        0.22
dsp_outputs   dsp_clk   out 10  8.94         8.92         8.93            0.28        0.27        0.28
ring_inputs   ring_clk  in 50   45.52        45.52        45.51           0.47        0.46        0.50
ring_outputs  ring_clk  out 50  46.31        46.29        46.30           0.56        0.54        0.56
core_inputs   core_clk  in 6    4.61         4.60         4.54            0.18        0.17        0.22
core_outputs  core_clk  out 6   4.74         4.69         4.73            0.25        0.28        0.28
============  ========  ======  ===========  ===========  ==============  ==========  ==========  =============

The model and the routed block differ by at most 0.05 ns at a port group
(core outputs), and the hold figures of the fast model lie below the slow
model's (0.12 against 0.49 ns at the rx inputs), as they must if the fast
view has fast delays.

The selftest alters the dsp_valid arcs of each model to combinational ones,
and both altered models failed:

.. code-block:: text

   FAIL dsp_valid: setup slack -0.987 ns through the model, 8.963 ns in the routed block
   FAIL liberty-check: 3 faults in .../selftest/model_ff_n40C_1v95.lib

4. Not checked
==============

* The models are read back against the block's own constraints, not in a
  chip. Only the slow model is joined in the trial join.
* The tt model is not written, and no tt read-back exists.
