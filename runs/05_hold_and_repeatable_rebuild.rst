Hold in both modes and a repeatable rebuild
===========================================

Why hold was thin
-----------------

The third whole run met hold at FF by +6.1 ps in ``func`` (line bus inputs to
the line register) and +1.2 ps in ``shift`` (AXI read data registers to their
ports), although the tree and global-route stages repaired hold with a 12 ps
margin. Two causes showed in the reports.

- No repair session read ``constraints/shift.sdc``. In shift the AXI clock
  gate is held open and the AXI outputs are timed against the core clock,
  whose registers are clocked about 50 ps after the AXI registers, so the
  AXI read data outputs were never repaired for that mode:

  .. code-block:: text

     Endpoint: axi_rdata[12] (output port clocked by clk)
       0.1238 ^ axi_rdata[12]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
       0.1706 ^ write_port.valid_table[415]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       0.0012   slack (MET)

- The global-route estimate at FF was optimistic for the paths that bind. We
  timed the global-route database of the third run with its estimate and the
  routed database with the flow's own extraction, both with the functional
  constraints, and compared the 2,577 endpoints that both put under 40 ps of
  hold slack at FF. The routed slack was 0.56 ps lower on average, 3.6 ps
  lower at the 1st percentile and up to 5.4 ps lower. Sign-off read the
  register endpoints exactly as the flow's extraction did, but the line bus
  ports 2.8 ps lower (``line_in_data[449]``: 12.6 ps at global route, 8.9 ps
  routed, 6.1 ps in sign-off), because sign-off picks the register nearest
  the mean clock arrival over three corners and the flow over two.

Fixes
-----

- ``flow/cts_shift.tcl`` repairs hold with the shift constraints after the
  functional repair of the tree stage, with both corners loaded and a 20 ps
  margin, since no later stage sees shift. One session with both modes as
  OpenSTA scenes was tried first and crashed in the arrival search
  (``sta::ArrivalVisitor::enqueueRefPinInputDelays``) on the reference-pin
  port delays of the two modes. Adding the shift output check to the
  functional session was tried too. With both corners loaded there, the AXI
  clock's generated latency mixed the corners and showed a hold miss of
  -30 ps at SS that sign-off, one corner at a time, reads as +19 ps, so that
  was dropped.
- The global-route hold margin is 16 ps: the 5.4 ps of the estimate and the
  2.8 ps at the ports, 5 ps to keep, and some spread.
- The ECO stage has a hold pass. It swaps the gates on the data path of each
  endpoint under 9 ps at FF to a slower flavour (SLVT to LVT, LVT to RVT)
  where the gate keeps 20 ps of setup at SS, so no wire changes. On a copy
  of the third run's routed database it found nothing to swap below 9 or
  15 ps: the paths under the margin are scan connections from a flop's
  output straight to the next scan input and port paths through RVT hold and
  input buffers. Two versions that did swap were worse, and were not kept.
  The first also swapped the launching clock tree (hold fell to +3.8 ps at
  FF and setup to -1.9 ps at SS). The second swapped 1,855 launching flops
  from LVT to RVT, which gained 0.7 ps of hold and lost 25 ps of setup, since
  a slower flop needs more setup at its own input:

  .. code-block:: text

     ECO after setup repair, ss: setup WNS 10.5 TNS 0.0, hold WNS 23.2 TNS 0.0 ps
     ECO after setup repair, ff: setup WNS 214.5 TNS 0.0, hold WNS 8.2 TNS 0.0 ps
     ECO after hold pass 1, 1855 swaps, ss: setup WNS -15.0 TNS -31.5, hold WNS 23.2 TNS 0.0 ps
     ECO after hold pass 1, 1855 swaps, ff: setup WNS 214.5 TNS 0.0, hold WNS 8.9 TNS 0.0 ps

  A hold repair that adds cells after routing is still missing. The first
  ECO attempt of the previous record showed why: with 803 nets to route
  again, the detailed router restarted on the whole block.

Repeatability
-------------

The clean rebuild of ``da55586`` repeated placement but not global routing.
Two databases of the tree stage, one from each build, differed in the
orientation of two cells, ``_127040_`` and ``_127041_``, flipped by
``optimize_mirroring`` at the end of the tree stage. Each flip gave the same
wire length, and the global route that followed differed by 20 um (919,138
against 919,158 um). Global routing alone, run twice on one tree database at
8 threads, wrote identical route guides, and ``detailed_placement`` followed
by ``optimize_mirroring`` on either tree database, twice, gave identical
results. The flips only lived until the global-route stage, whose
legalization sets every cell back to its row's orientation (23,481 FN and
23,277 S cells after the tree, 1,130 and 1,128 after global route), so the
tree stage no longer mirrors cells.

With that change, the tree stage (both sessions) and the global-route stage
ran twice, side by side, from one placement at 8 threads each. The two
``7_cts.odb``, ``7_cts_func.odb`` and ``8_grt.odb`` files were byte for byte
equal, and so were their logs:

.. code-block:: text

   GRT after routing, ss: setup WNS -63.7 TNS -14662.2, hold WNS 11.5 TNS 0.0 ps
   GRT after routing, ff: setup WNS 207.6 TNS 0.0, hold WNS -0.8 TNS -1.2 ps
   GRT after repair, ss: setup WNS -32.8 TNS -1587.1, hold WNS 17.1 TNS 0.0 ps
   GRT after repair, ff: setup WNS 207.6 TNS 0.0, hold WNS 14.7 TNS 0.0 ps

The shift repair at a 20 ps margin found 7,728 endpoints under it and added
7,695 hold buffers, on endpoints that the functional repair had left
between its 12 ps and the shift session's 20 ps. The block grew from 100,638 to
108,291 cells at global route. Restricting the shift session to the output
ports, which only shift binds, would save most of them. That is left for a
later run, since it changes every database from the tree on.

First routed run of the new flow
--------------------------------

The first database of the new flow (commit ``ce079cb``) routed clean in 72
minutes, at 59% utilization with 108,291 cells. On the flow's own
extraction, hold at FF was +12.4 ps before the ECO, against +8.2 ps in the
third run, and the ECO met setup at SS with 115 swaps. It could not mend
slew:

.. code-block:: text

   ECO before repair, ss: setup WNS -25.4 TNS -395.2, hold WNS 30.1 TNS 0.0 ps
   ECO before repair, ff: setup WNS 207.2 TNS 0.0, hold WNS 12.4 TNS 0.0 ps
   ECO before repair: 27 slew, capacitance and fanout violations
   ECO after setup repair, ss: setup WNS 10.0 TNS 0.0, hold WNS 30.1 TNS 0.0 ps
   ECO after setup repair: 11 slew, capacitance and fanout violations

   _154208_/B                            320.00  324.44   -4.44 (VIOLATED)

The 11 pins are loads of ``place12136``, a ``BUFx6f`` from placement repair
with 71 loads, which was SLVT already. The ECO now also swaps the driver of
such a driver to SLVT, which sharpened its input edge and gained 0.4 ps, not
enough. The fix went where the net can still be buffered: global route
repairs slew with a 10% margin (``GRT_SLEW_MARGIN_PCT``), since routed slews
came out up to 4% above the estimate. The flow was rerun from global route
(commit ``ecab03f``), where the margin buffered 7 nets instead of 1.

Fourth whole run
----------------

``signoff run signoff/btb.toml -j 8 --record`` on commit ``e64f463`` (the
routed database of ``ecab03f``, the views committed, the lock copied with
the new goals) took 27 minutes and passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 374 s
   PASS  electrical   13 of 13 items passed, 371 s
   PASS  rebuilt      10 of 10 items passed, 3 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       7 of 7 items passed, 212 s
   PASS  mutants      2 of 2 items passed, 1395 s
   SIGNOFF PASS btb: 30 passed; not applicable: frozen, antenna, levels, record

The floorplan, scan and SLVT check, the scan flush (8 of 8 chains) and the
reset simulation (31 control outputs, ``axi_bresp`` among them) passed on
the same database.

.. list-table::
   :header-rows: 1

   * - figure
     - third run (``00f3081``)
     - clean rebuild (``da55586``)
     - fourth run (``e64f463``)
   * - setup WNS at SS, func (ps)
     - +10.5
     - +10.4
     - +10.2
   * - hold WNS at FF, func (ps)
     - +6.1
     - +2.9
     - +11.3
   * - hold WNS at TT, func (ps)
     - +13.6
     - not read
     - +19.2
   * - hold WNS at FF, shift (ps)
     - +1.2
     - +0.7
     - +1.6
   * - hold WNS at TT, shift (ps)
     - +11.6
     - not read
     - +12.3
   * - slew violations at SS after the ECO
     - 0
     - 0
     - 0 (worst 0.3185 ns against 0.32)
   * - cells at global route
     - 100,638
     - 100,643
     - 108,302
   * - cell area (um2)
     - 12,980
     - 12,981
     - 13,764
   * - SLVT share of logic cells
     - 5.1%
     - not read
     - 4.6%
   * - power at TT, workload (mW, estimate)
     - 143.9
     - not read
     - 144.2
   * - IR drop, VDD and VSS
     - 2.15%, 1.76%
     - 2.15%
     - 2.15%, 1.76%
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20

Functional hold at FF moved from +6.1 to +11.3 ps. Shift hold did not move:
the shift session after the tree found the AXI read data outputs above its
20 ps margin, because the tree stage's estimate put the AXI registers 12 ps
before the core registers at FF (184.8 against 196.4 ps), while the routed
block clocks them 46 ps before (0.124 against 0.170 ns). The estimate's
clock wires are on M5, and the core tree, eight buffers deep, gains more on
real wires than the AXI branch of four buffers and the gate. The shift repair has to run where
the clock is routed or estimated from routes, in the global-route stage,
or the AXI branch has to land at the core registers' mean, which would
remove the cause. Both change every database from the tree on, and were
not tried in this run.

A smaller step was tried on a copy of this routed database and not kept.
The ECO session was given the shift check of the AXI outputs against the
core registers at FF, and its hold pass was allowed to swap a launching
flop where the flop keeps both margins at its own inputs. It swapped 31 AXI
output flops from LVT to RVT in three passes and raised the session's view
of that hold from -2.6 to -0.9 ps (sign-off reads it about 4 ps higher), so
about +3.5 ps would remain, still short of +5 ps:

.. code-block:: text

   ECO after setup repair, ff: setup WNS 210.0 TNS 0.0, hold WNS -2.6 TNS -6.3 ps
   ECO after hold pass 1, 22 swaps, ff: setup WNS 210.0 TNS 0.0, hold WNS -0.8 TNS -1.2 ps
   ECO after hold pass 3, 1 swaps, ff: setup WNS 210.0 TNS 0.0, hold WNS -0.9 TNS -0.9 ps

Detailed routing and the ECO stage were then run a second time from this
run's global-route database, in a copy of the checkout at 8 threads, with
nothing else running. The second ``9_drt.odb`` was byte for byte equal to
the first, with the same violation count and wire length at every
iteration (30,722 markers and 771,053 um after the first pass). The
extraction differed only in the date line of the SPEF, and the ECO chose
the same 114 swaps and wrote a byte-equal ``9_eco.odb``.

Not done in this round: ``make signoff`` from a clean checkout of the flow
that made this run, so the sign-off figures of a rebuild are not measured
yet. Every stage from the tree to the ECO is now shown to repeat byte for
byte from one placement, and placement repeated in the earlier rebuild.
