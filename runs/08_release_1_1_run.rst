Release 1.1 flow, first run through
===================================

This run took the release 1.1 flow (commit ``7f38f0f``) from a clean
build folder on a new machine through synthesis, placement, the tree and
global route, and into a detailed route that was stopped unfinished. The
ECO stage, the final database, the new views and a sign-off run were not
reached. Trials on copies of the tree database followed (commit of this
record). Every figure here names the log or report that gave it; all are
from this run unless a line says otherwise. Nothing here is signed off:
release 1.0 (``97b36a9``) remains the signed-off state.

The functional mode in the flow's sessions
------------------------------------------

The last record ended on OpenSTA crashing once ``axi_clk`` was deleted
under its port delays. ``constraints/func.sdc`` now has one branch for the
flow's own sessions (``::flow_axi_on_clk``, set by ``flow/corners.tcl``):
no generated clock is made, ``clk`` reaches the AXI registers through the
open gate, and the AXI ports get only their hold delays, against the core
registers' mean. The branch is chosen before any port delay is set, so
nothing is deleted or unset. Every hold check keeps its edges under either
clock (the check between the core and the AXI registers, and inside the
AXI registers, is at the common edge), and a setup check between the core
and the AXI registers keeps its 1111 ps. Setup inside the AXI registers
reads 1111 ps where ``axi_clk`` gives 2222 ps, on the safe side, and the
flow does not time setup at the AXI ports: sign-off does. Sign-off, the
branch reports, the view check and the hand-off SDC read the file with
``axi_clk``, one corner a session. The ECO's hold sessions load FF alone
and keep ``axi_clk`` too.

The global-route session reads ``shift.sdc`` over this functional set. On
the tree database a session that did so reported the same worst hold at FF
(-52.9 ps) and the same path to ``axi_rdata[12]`` (+42.2 ps) as a session
that read ``shift.sdc`` alone.

Shift paths to the AXI ports on the tree database
-------------------------------------------------

``flow/shift_axi_paths.tcl`` on ``7_cts_tree.odb``, FF alone, with the
shift constraints on the placement estimate, once with the kit's flop
libraries and once with the copies that every session now reads:

.. code-block:: text

   SHIFT LIBS kit
   No paths found.
   SHIFT LIBS kit: 0 hold path(s) to axi_rdata[12]

   SHIFT LIBS flow
   Startpoint: axi_rdata[12]$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: axi_rdata[12] (output port clocked by clk)
    169.9  169.9   clock network delay (propagated)
     30.2  200.1 v axi_rdata[12]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
          226.9   data arrival time
    176.1  176.1   clock network delay (propagated)
      8.0  184.1   clock uncertainty
          184.1 ^ crossbar.group_offset[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
           42.8   slack (MET)
   SHIFT LIBS flow: 1 hold path(s) to axi_rdata[12]

Tree and balance
----------------

``flow/cts.tcl`` (``7_cts.log``). This placement differs from the last
record's, since the functional constraints that placement reads changed,
and so does the tree:

.. code-block:: text

   branch           builder alone (FF / SS)   balanced tree (FF / SS)
   AXI gate         -6.8 / -4.8 ps             -6.8 / -4.8 ps (no buffer helped)
   bank group 0     -6.4 / -8.2 ps             +1.8 / +5.8 ps (one buffer)
   bank group 1     -21.2 / -32.0 ps           -6.5 / -6.7 ps (one buffer)
   bank group 2     -1.4 / +8.7 ps             -2.2 / +7.4 ps
   bank group 3     +1.1 / +13.4 ps            +0.3 / +12.1 ps
   free SRAMs       +10.2 / +15.3 ps           (not balanced)

A buffer ahead of a gate only delays its branch, so the loop leaves a
branch that is late at one corner as it is: bank group 3 stays 12.1 ps
late at SS. The smallest buffer (BUFx2) moved bank group 0 by 8.2 ps at FF
and 14.0 ps at SS.

Tolerance
~~~~~~~~~

The tree can land a branch within half its smallest step of the core mean:
4.1 ps at FF and 7.0 ps at SS. The tree's estimate of the AXI branch
missed sign-off's routed arrival by 3 ps in the fourth run. The tolerance
on the routed block is the sum, rounded up: 7 ps at FF and 10 ps at SS.

Branches after the repair: the gates were swapped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/report_branches.tcl`` in ``shift`` at FF on ``7_cts.odb`` (after
the repair, placement estimate; run by hand with ``BRANCH_STAGE=cts``):

.. code-block:: text

   BRANCH cts shift axi_clock_gate.gate                      default    56 sinks, mean  180.4, against free  -10.2 ps
   BRANCH cts shift free                                     default 12535 sinks, mean  190.7, against free   +0.0 ps
   BRANCH cts shift gen_group\[0\].group.clock_gate.gate     default   134 sinks, mean  186.3, against free   -4.4 ps
   BRANCH cts shift gen_group\[1\].group.clock_gate.gate     default   134 sinks, mean  173.2, against free  -17.5 ps
   BRANCH cts shift gen_group\[2\].group.clock_gate.gate     default   134 sinks, mean  175.6, against free  -15.1 ps
   BRANCH cts shift gen_group\[3\].group.clock_gate.gate     default   134 sinks, mean  177.8, against free  -12.9 ps

Bank groups 1 to 3 came out 11 to 13 ps earlier than on the balanced
tree. The masters of the gates in the three databases show why:

.. code-block:: text

   7_cts_tree.odb  gen_group[1..3] ICGx1_ASAP7_75t_R
   7_cts.odb       gen_group[1..3] ICGx1_ASAP7_75t_SL   (axi and group 0 stay R)
   8_grt.odb       as 7_cts.odb

Setup repair after the tree ("Resized 1698 instances: ... 1692 VT") swapped
three gates, and three clock buffers, to other flavours. The balance was
thus undone before routing.

A first fix marked every clock gate and every driver of a clock net "do
not touch" before the repair. On a copy of the tree database the design
repair then stopped at once:

.. code-block:: text

   CTS 751 clock gates and clock buffers kept from repair
   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'gen_group\[0\].group.clock_gate.gate/SE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net14339

A mark on an instance also bars buffering in front of its inputs, here the
scan enable. The flow now records the masters of the clock cells before
the repairs of the tree, global-route and ECO stages, and swaps any that a
repair changed back after it (``clock_cells`` and
``restore_clock_cells`` in ``flow/branches.tcl``).

A first trial of that on a copy of the tree database ended with hold at
-16.2 ps at FF after repair (+10.8 ps in the run above): the swap through
the database left the timing around the gates as it was, so the hold
repair worked on the faster gates' arrivals ("before hold repair" hold TNS
-11,557 ns at SS, where the true figure is -16,583). ``restore_clock_cells``
now takes the caller's refresh (the estimate, or the extraction in the
ECO) and runs it after any swap back. The second trial, ``flow/cts_repair.tcl``
of this commit on a copy of ``7_cts_tree.odb``, 8 threads:

.. code-block:: text

   CTS 751 clock gates and clock buffers kept from repair
   CLOCK CELLS 0 restored after design repair
   CLOCK CELLS 8 restored after setup repair
   CTS before hold repair, ss: setup WNS -7.2 TNS -43.5, hold WNS -81.1 TNS -16583.3 ps
   [INFO RSZ-0032] Inserted 2307 hold buffers.
   CLOCK CELLS 0 restored after hold repair
   CTS after repair, ss: setup WNS -12.8 TNS -148.3, hold WNS 30.9 TNS 0.0 ps
   CTS after repair, ff: setup WNS 222.5 TNS 0.0, hold WNS 10.8 TNS 0.0 ps

and ``flow/report_branches.tcl`` in ``shift`` on its result, against the
free branch:

.. code-block:: text

   branch           balanced tree (FF / SS)   after repair, restored (FF / SS)
   AXI gate         -6.8 / -4.8 ps             -7.0 / -4.8 ps
   bank group 0     +1.8 / +5.8 ps             +1.8 / +6.0 ps
   bank group 1     -6.5 / -6.7 ps             -6.6 / -6.3 ps
   bank group 2     -2.2 / +7.4 ps             -2.0 / +8.5 ps
   bank group 3     +0.3 / +12.1 ps            +0.0 / +11.8 ps

The repair now keeps the balance: every gated branch is within the 7 ps
tolerance at FF, and at SS all but bank group 3 (+11.8 ps against 10 ps)
are within theirs. The global-route and ECO stages restore the same way;
they have not run with it.

Crossing paths and clock gate enables on the repaired tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/report_branches.tcl`` in ``func`` with ``axi_clk``, one corner a
session, on ``7_cts.odb`` with the placement estimate (run by hand with
``BRANCH_STAGE=cts``, not a make target). Worst slack of the paths between
the free registers and SRAMs and those behind each gate:

.. code-block:: text

   CROSSING cts func FF free to axi_clock_gate.gate                        56 cells, setup +651.4 ps, hold +13.3 ps
   CROSSING cts func FF axi_clock_gate.gate to free                        56 cells, setup +492.7 ps, hold +12.1 ps
   CROSSING cts func FF free to gen_group\[0\].group.clock_gate.gate      134 cells, setup +516.8 ps, hold +16.8 ps
   CROSSING cts func FF gen_group\[0\].group.clock_gate.gate to free      134 cells, setup +550.3 ps, hold +12.5 ps
   CROSSING cts func FF free to gen_group\[1\].group.clock_gate.gate      134 cells, setup +507.8 ps, hold +12.9 ps
   CROSSING cts func FF gen_group\[1\].group.clock_gate.gate to free      134 cells, setup +570.8 ps, hold +11.0 ps
   CROSSING cts func FF free to gen_group\[2\].group.clock_gate.gate      134 cells, setup +520.6 ps, hold +17.9 ps
   CROSSING cts func FF gen_group\[2\].group.clock_gate.gate to free      134 cells, setup +618.5 ps, hold +20.4 ps
   CROSSING cts func FF free to gen_group\[3\].group.clock_gate.gate      134 cells, setup +505.1 ps, hold +15.7 ps
   CROSSING cts func FF gen_group\[3\].group.clock_gate.gate to free      134 cells, setup +593.9 ps, hold +29.4 ps
   CROSSING cts func SS free to axi_clock_gate.gate                        56 cells, setup +270.9 ps, hold +36.1 ps
   CROSSING cts func SS axi_clock_gate.gate to free                        56 cells, setup +33.0 ps, hold +51.6 ps
   CROSSING cts func SS free to gen_group\[0\].group.clock_gate.gate      134 cells, setup +67.7 ps, hold +92.3 ps
   CROSSING cts func SS gen_group\[0\].group.clock_gate.gate to free      134 cells, setup +53.3 ps, hold +29.7 ps
   CROSSING cts func SS free to gen_group\[1\].group.clock_gate.gate      134 cells, setup +60.7 ps, hold +50.6 ps
   CROSSING cts func SS gen_group\[1\].group.clock_gate.gate to free      134 cells, setup +92.3 ps, hold +27.1 ps
   CROSSING cts func SS free to gen_group\[2\].group.clock_gate.gate      134 cells, setup +71.2 ps, hold +58.9 ps
   CROSSING cts func SS gen_group\[2\].group.clock_gate.gate to free      134 cells, setup +174.5 ps, hold +48.2 ps
   CROSSING cts func SS free to gen_group\[3\].group.clock_gate.gate      134 cells, setup +67.1 ps, hold +45.1 ps
   CROSSING cts func SS gen_group\[3\].group.clock_gate.gate to free      134 cells, setup +122.5 ps, hold +78.0 ps

   GATE cts func FF axi_clock_gate.gate: clock pin at 128.9 ps, enable setup +851.1 ps, hold +137.3 ps
   GATE cts func FF gen_group[0].group.clock_gate.gate: clock pin at 115.9 ps, enable setup +541.6 ps, hold +139.4 ps
   GATE cts func FF gen_group[1].group.clock_gate.gate: clock pin at 101.6 ps, enable setup +549.8 ps, hold +134.3 ps
   GATE cts func FF gen_group[2].group.clock_gate.gate: clock pin at 116.1 ps, enable setup +533.9 ps, hold +106.2 ps
   GATE cts func FF gen_group[3].group.clock_gate.gate: clock pin at 115.4 ps, enable setup +531.6 ps, hold +106.2 ps
   GATE cts func SS axi_clock_gate.gate: clock pin at 203.4 ps, enable setup +633.0 ps, hold +274.6 ps
   GATE cts func SS gen_group[0].group.clock_gate.gate: clock pin at 177.7 ps, enable setup +81.5 ps, hold +274.2 ps
   GATE cts func SS gen_group[1].group.clock_gate.gate: clock pin at 155.0 ps, enable setup +139.8 ps, hold +236.8 ps
   GATE cts func SS gen_group[2].group.clock_gate.gate: clock pin at 176.6 ps, enable setup +92.6 ps, hold +198.8 ps
   GATE cts func SS gen_group[3].group.clock_gate.gate: clock pin at 175.9 ps, enable setup +87.8 ps, hold +198.9 ps

Every gate's enable meets setup and hold at both corners with 81 ps or
more. No "before" figure of these paths exists for release 1.0: its
databases are not on this machine, and the two sessions above are the
first that report them.

Two faults of the report were found and mended on the way: it read slack
through ``sta::time_sta_ui``, which scaled figures already in ps by 10^12
(the gate and crossing lines of the first attempt read +8.5e14 ps), and it
looked the bank-group registers up by their database names, which found no
cell where a module name has brackets ("no path" on every bank-group line).
The same unit fault is in ``write_hold_endpoints`` (``flow/branches.tcl``),
so the hold endpoint tables of this run hold slack times 10^12; they were
divided back before any comparison. The fix of ``flow/branches.tcl`` is
committed after the run, since that file is an input of the tree stage's
key and changing it during the run would have rebuilt the tree.

Repair and hold cells
---------------------

.. code-block:: text

   CTS before repair, ss: setup WNS -59.1 TNS -18521.9, hold WNS -80.7 TNS -16574.3 ps
   CTS before hold repair, ss: setup WNS -7.2 TNS -43.5, hold WNS -81.0 TNS -16961.3 ps
   [INFO RSZ-0046] Found 2296 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2288 hold buffers.
   CTS after repair, ss: setup WNS -12.8 TNS -150.8, hold WNS 27.1 TNS 0.0 ps
   CTS after repair, ff: setup WNS 222.5 TNS 0.0, hold WNS 10.8 TNS 0.0 ps

   GRT func before hold repair, ss: setup WNS -11.6 TNS -196.1, hold WNS -15.4 TNS -15.4 ps
   GRT func before hold repair, ff: setup WNS 221.3 TNS 0.0, hold WNS -7.7 TNS -11.8 ps
   [INFO RSZ-0046] Found 6208 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6070 hold buffers.
   GRT func after repair, ss: setup WNS -12.7 TNS -227.2, hold WNS 38.0 TNS 0.0 ps
   GRT func after repair, ff: setup WNS 238.1 TNS 0.0, hold WNS 16.4 TNS 0.0 ps
   GRT shift before repair, ff: setup WNS 6533.0 TNS 0.0, hold WNS 16.4 TNS 0.0 ps
   [INFO RSZ-0046] Found 28 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 28 hold buffers.
   GRT shift after repair, ff: setup WNS 6533.0 TNS 0.0, hold WNS 19.0 TNS 0.0 ps

The functional repair at global route stopped 2.6 ps short of its 19 ps
margin at ``shadow_decoder.chain_mask[455]``'s scan input, which the shift
pass then brought to 19.0 ps. The flow leaves ``scan_en`` free in the
functional mode, so that pass repairs every scan stitch, and the shift
pass found only 28 endpoints left.

``flow/hold_cells.tcl`` follows each hold cell to the pins that it delays:

.. code-block:: text

   HOLD CELLS 7_cts.odb: 2288 cells, 233.5 um2
   HOLD CELLS 7_cts.odb serving stitch: 1430
   HOLD CELLS 7_cts.odb serving functional: 838
   HOLD CELLS 7_cts.odb serving functional+stitch: 20
   HOLD CELLS 8_grt.odb: 8426 cells, 859.8 um2
   HOLD CELLS 8_grt.odb serving stitch: 7216
   HOLD CELLS 8_grt.odb serving functional: 1140
   HOLD CELLS 8_grt.odb serving functional+stitch: 70

The logs count 2,288 + 6,070 + 28 = 8,386 cells inserted by hold repair;
the database holds 8,426 cells with the hold repair's names. The 40 more
were not traced.

Scan stitch hold
~~~~~~~~~~~~~~~~

After the repairs at global route, 5,539 scan inputs lie within 40 ps of
hold at FF on the estimate (``hold_grt_shift.txt``), and 80 of them are
stitches from a gated branch to the free one or back. A stitch joins two
neighbours on one leaf net in most cases, so its hold is the flop's own
clock-to-Q and a short wire against the SI hold time, 8 ps of uncertainty
and the margin: with 19 ps of margin nearly every stitch needs a delay
cell, and 7,216 of the 8,426 hold cells serve stitches. The chains are
ordered by placement, which already makes each stitch as short as it can
be, so a new order would lengthen wires without adding the delay that hold
wants. A lockup latch would serve only the 80 stitches between branches,
where the launching and capturing clocks differ, and would replace about
as many cells; it was not tried. The lever on the count is the margin:
every picosecond of it is paid on thousands of stitches, which is why item
3 asks for a measured one.

Detailed route
--------------

The detailed route of ``8_grt.odb`` (``make route``, 8 threads) ran slower
than any before it:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31077.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   eolKeepOut           0  11016      0    938      0    688      0     64      0      6      0      3
   Recheck             14   5373      0   3541      0   1002      0    185      0     24      0      0
   Short                0   1879     50    433     12    341     20     85      8     57      2     14
   [INFO DRT-0267] cpu time = 04:16:20, elapsed time = 00:33:47, memory = 31938.26 (MB), peak = 33019.91 (MB)
   [INFO DRT-0199]   Number of violations = 5167.
   [INFO DRT-0199]   Number of violations = 3943.

The first pass alone took 34 minutes, and the next two 40 and 25 (peak
36.2 GB). The route was stopped at half of its fourth pass (2,897
violations), after 1 h 52 min, since it could no longer reach a routed
database, the ECO and a sign-off run within the session, and the machine
was wanted for a trial of the repair fix below. No routed database of
this flow exists, and nothing after it (ECO, final database, views,
routed branch report, estimate-against-routed hold, sign-off) has run.
Why this route is slower was not analysed: the global-route database has
fewer cells than the fifth run's at the same stage (106,552 against
108,302), and most violations are end-of-line keep-outs on M2.

View check
----------

``flow/check_views.py`` on the committed views (the fifth run's), with the
timed ports taken from ``8_grt.odb`` (``VIEW_DB``, placement estimate),
since no final database exists yet; whether a port has a timed path does
not depend on the wires:

.. code-block:: text

   func_FF: 1687 of 1766 timed ports carry arcs, 40 ports without a timed path
   FAIL func_FF: 79 timed ports without arcs: axi_araddr[0] axi_araddr[10] axi_araddr[11] ...
   shift_FF: 1766 of 1766 timed ports carry arcs, 40 ports without a timed path
   VIEW CHECK FAIL

The 79 are 75 AXI4-Lite pins, ``axi_rst_n``, ``scan_in[5]``,
``scan_out[4]`` and ``scan_out[5]`` (chains that begin or end on AXI
registers). The 40 untimed ports are the 37 unread inputs, ``scan_en``
(held by case analysis in ``func``), ``VDD`` and ``VSS``. So the check
fails on the present functional view and passes the shift view of the
same run.

The ECO stage and DRT-1231
--------------------------

The ECO stage no longer routes the block again. ``flow/eco_hold.tcl`` runs
once per mode (``func`` with ``axi_clk``, then ``shift``), FF alone, on the
extraction of the routed database; a session that inserts no cell routes
nothing and passes the source parasitics on, and one that does routes the
changed nets only, with every other wire kept.

The cause of DRT-1231 was not found in this run. What the router printed
is in the record "Shift hold by ECO, and release 1.0": two incremental
runs stopped on the scan pins of valid-table flops
(``write_port.valid_table[2992]$_DFFE_PP_/SE``, then
``write_port.valid_table[4084]$_DFFE_PP_/SI``), the first 149 um from the
nearest new cell, the second after that net's wires had been removed too.
The router computes access points once per unique instance pattern (this
run's log: "Complete 523 unique inst patterns") and shares them among the
instances of a pattern; whether the incremental run took a pattern's
points from an instance next to an edit was not checked. No trial of an
incremental detailed route on a copy of the routed database was run in
this session, so its time and peak memory are not known; the release path
keeps cell insertion off as long as the routed hold meets the ECO margin
in both modes.
