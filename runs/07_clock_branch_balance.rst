Clock branch balance, first trials
==================================

These trials start the release 1.1 work. They ran on one placement of the
current flow (commit of this record), built on a new machine from a clean
build folder. No database of this record reached routing, and nothing in
it is signed off. Release 1.0 (``97b36a9``) is the signed-off state.

Branch arrivals read without the generated clock
------------------------------------------------

``flow/report_branches.tcl`` reads one database at one corner with the
shift constraints, where ``clk`` reaches every register through the open
gates, and prints the mean, earliest and latest clock arrival of each
branch, and the mean against the free branch. On the tree of the release
1.0 flow (its ``cts.tcl`` and ``cts_shift.tcl``, run on this placement):

.. code-block:: text

   BRANCH old_tree shift axi_clock_gate.gate               FF    56 sinks, mean  147.2, against free  -49.1 ps
   BRANCH old_tree shift free                              FF 12535 sinks, mean  196.4
   BRANCH old_tree shift gen_group\[1\].group.clock_gate.gate FF 134 sinks, mean 171.2, against free -25.2 ps
   BRANCH old_tree shift axi_clock_gate.gate               SS    56 sinks, mean  237.6, against free  -80.0 ps
   BRANCH old_tree shift gen_group\[1\].group.clock_gate.gate SS 134 sinks, mean 263.3, against free -54.4 ps

The tree estimate puts the AXI registers 49 ps ahead of the core registers
at FF. Sign-off read 46 ps on the routed block of the fourth run (0.124
against 0.170 ns), so the estimate was right within about 3 ps. The 12 ps
that the fourth run's record gave came from the flow's session with SS and
FF loaded and ``axi_clk`` generated. In such a session OpenSTA gives the
generated clock the source latency of the other corner. On the balanced
tree below, the same registers read:

.. code-block:: text

   BRANCH func ss ff axi_clock_gate.gate   ff    56 sinks, mean  252.5, against free  +56.8 ps
   BRANCH func ss ff axi_clock_gate.gate   ss    56 sinks, mean  273.0, against free  -43.7 ps
   BRANCH func ff axi_clock_gate.gate      (FF alone)  mean  194.8, against free   -0.8 ps
   BRANCH func ss axi_clock_gate.gate      (SS alone)  mean  322.2, against free   +5.5 ps

The same error reaches every hold check of the functional repair sessions
that involves ``axi_clk``. A hold path from ``scan_in[5]`` to the AXI
register ``write_ready`` read -65.3 ps after repair in such a session.

Balanced tree
-------------

``flow/cts.tcl`` now builds the tree with ``clk`` alone (the shift
constraints), so the builder times through every gate, and then measures
the branches as above. A gated branch that is early at both corners gets
one buffer in front of its gate, of the size among BUFx2 to BUFx8 that
brings the larger of its two corner offsets closest to zero, while that
still helps. The bank-group gates clock only their four SRAMs each (134
sinks with their registers).

.. code-block:: text

   branch           builder alone (FF / SS)   after balance (FF / SS)
   AXI gate         -9.5 / -9.3 ps             -0.8 / +5.5 ps
   bank group 0     -12.3 / -19.7 ps           -1.7 / +0.4 ps
   bank group 1     -14.5 / -22.1 ps           -0.5 / +0.8 ps
   bank group 2     -12.0 / -10.4 ps           -3.9 / +3.5 ps
   bank group 3     -2.7 / +7.2 ps             -3.6 / +5.5 ps

Four buffers were added, one ahead of the AXI gate and one ahead of each of
bank groups 0, 1 and 2.

Open
----

- The functional repair session after the tree crashed in OpenSTA
  (``ArrivalVisitor::enqueueRefPinInputDelays``) after ``axi_clk`` was
  deleted to avoid the corner error above, with the AXI port delays still
  set against it. Removing those delays first is refused on the same
  database: ``axi_araddr[0] already has an input delay with a reference
  pin, which OpenSTA can't replace or unset``. ``drop_generated_clocks``
  therefore cannot stay. The next attempt gives the flow's hold sessions a
  functional constraint set in which ``clk`` reaches the AXI registers
  through the open gate and the AXI port delays refer to it, chosen before
  the ports get any delay.
- The global-route stage with the shift hold repair, the incremental ECO,
  the final, hand-off and view check steps are written and have not run.
  ``make signoff`` on this commit is therefore not expected to pass.
- No estimate-against-routed hold measurement, margin setting, routed
  branch check or sign-off run of release 1.1 exists yet.
