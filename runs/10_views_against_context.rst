Functional views against in-context timing
===========================================

Database: the routed database of commit ``a33b80c`` (the sixth full
sign-off run, run record "Release 1.1 flow, routed"), whose views are the
committed ones. Script: ``scripts/compare_views.py`` on the committed
``views/btb_func_SS.lib`` and ``views/btb_func_FF.lib``, with
``flow/view_ports.tcl`` as the in-context session (one corner, the
functional constraints without port drivers as the views are written, the
AXI registers on ``clk`` through the open gate, the flow's extraction, no
source latency). Run at commit ``13f6d75`` plus two changes to
``flow/view_ports.tcl`` made for it: an output now gets an output delay of
0 at ``clk``, so that it has a late path (the functional SDC gives the AXI
outputs hold delays only, which is why the record "Release 1.1 flow,
routed" found no path there), and ``VIEW_DERATE=0`` removes the mode's
derates (``unset_timing_derate``) after the constraints are read. Neither
file feeds a stage key.

With the mode's derates (5% early and late, 10% on the SRAMs)
-------------------------------------------------------------

.. code-block:: text

   COMPARE func_SS axi_awaddr[2]: setup view 266.2 in context 302.0 ps, hold view 90.3 in context 111.6 ps
   COMPARE func_SS axi_wdata[3]: setup view -10.9 in context 11.5 ps, hold view 94.3 in context 114.7 ps
   COMPARE func_SS axi_arvalid: setup view 270.7 in context 307.3 ps, hold view 118.0 in context 138.3 ps
   COMPARE func_SS axi_rdata[12]: clock to output view 395.5 at 4 fF, in context latest 401.6, earliest 337.0 ps
   COMPARE func_SS axi_bvalid: clock to output view 486.9 at 4 fF, in context latest 498.9, earliest 350.8 ps
   COMPARE func_SS axi_awready: clock to output view 502.5 at 4 fF, in context latest 517.5, earliest 361.6 ps
   COMPARE func_FF axi_awaddr[2]: setup view 84.8 in context 103.7 ps, hold view 92.7 in context 104.8 ps
   COMPARE func_FF axi_wdata[3]: setup view -52.1 in context -39.6 ps, hold view 85.1 in context 97.1 ps
   COMPARE func_FF axi_arvalid: setup view 97.2 in context 117.2 ps, hold view 98.9 in context 110.8 ps
   COMPARE func_FF axi_rdata[12]: clock to output view 233.0 at 4 fF, in context latest 239.1, earliest 203.6 ps
   COMPARE func_FF axi_bvalid: clock to output view 277.2 at 4 fF, in context latest 285.1, earliest 210.0 ps
   COMPARE func_FF axi_awready: clock to output view 284.8 at 4 fF, in context latest 294.2, earliest 216.1 ps

The input figures equal those of the record "Release 1.1 flow, routed".

Without derates (``VIEW_DERATE=0``)
-----------------------------------

.. code-block:: text

   COMPARE func_SS axi_awaddr[2]: setup view 266.2 in context 266.2 ps, hold view 90.3 in context 90.3 ps
   COMPARE func_SS axi_wdata[3]: setup view -10.9 in context -10.9 ps, hold view 94.3 in context 94.3 ps
   COMPARE func_SS axi_arvalid: setup view 270.7 in context 270.7 ps, hold view 118.0 in context 118.0 ps
   COMPARE func_SS axi_rdata[12]: clock to output view 395.5 at 4 fF, in context latest 382.5, earliest 354.8 ps
   COMPARE func_SS axi_bvalid: clock to output view 486.9 at 4 fF, in context latest 475.2, earliest 369.3 ps
   COMPARE func_SS axi_awready: clock to output view 502.5 at 4 fF, in context latest 492.8, earliest 380.6 ps
   COMPARE func_FF axi_awaddr[2]: setup view 84.8 in context 84.8 ps, hold view 92.7 in context 92.7 ps
   COMPARE func_FF axi_wdata[3]: setup view -52.1 in context -52.1 ps, hold view 85.1 in context 85.1 ps
   COMPARE func_FF axi_arvalid: setup view 97.2 in context 97.2 ps, hold view 98.9 in context 98.9 ps
   COMPARE func_FF axi_rdata[12]: clock to output view 233.0 at 4 fF, in context latest 227.7, earliest 214.3 ps
   COMPARE func_FF axi_bvalid: clock to output view 277.2 at 4 fF, in context latest 271.6, earliest 221.0 ps
   COMPARE func_FF axi_awready: clock to output view 284.8 at 4 fF, in context latest 280.2, earliest 227.4 ps

What this shows
---------------

- Inputs: with the derates removed, every setup and hold arc of the views
  equals the in-context figure to 0.1 ps at both corners. The 12 to 36 ps
  found before is therefore the derates: ``write_timing_model`` writes the
  views without the mode's 5% early and late derates (and without the 10%
  on the SRAMs), while the in-context figures carry them. The clock tree is
  counted from the same pin in both.
- Outputs, latest: the view's clock-to-output at 4 fF lies 5 to 6 ps above
  the in-context latest arrival without derates at FF and 12 to 13 ps above at SS,
  and 6 to 15 ps below the derated one. Why the figures without derates differ
  was not looked into; the view reads the driver's table at the total load,
  and the in-context delay calculation works on the extracted net.
- Outputs, earliest: each view gives one clock-to-output delay per edge,
  the latest, and a reader of the view uses it for hold too. The earliest
  in-context arrival (derated) lies 29 to 69 ps before the view's delay at
  FF and 58 to 141 ps at SS. In the OpenSTA source of the timing model
  writer (its public repository, read here; the installed build was not
  read), the register-to-output arcs take the model's one analysis, the
  latest, and the input checks take the larger margin for hold as for setup;
  the command has no option for an early view (``help write_timing_model``:
  ``-scene``, ``-library_name``, ``-cell_name`` only).

What it means for integration
-----------------------------

A chip that times the block through these views reads its AXI input setup
and hold without the block's derates, 12 to 20 ps more optimistic at FF
and 20 to 36 ps at SS than the block's own timing, and reads hold after
the block's outputs against the latest clock-to-output, up to 69 ps
optimistic at FF at the ports compared. Hold after the outputs is
therefore judged from the port slack table of the integration notes (the
block's own derated timing against the budgets) or by flat timing with the
netlist and parasitics, not from the views. The views were not changed: a
view with early arcs would need a writer of the project's own, and any
change to the hand-off stage changes the database of the release commit.
