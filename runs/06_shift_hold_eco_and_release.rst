Shift hold by ECO, and release 1.0
===================================

Why the shift repair missed the AXI outputs
-------------------------------------------

The fourth whole run met hold at FF in shift by only +1.6 ps, on the AXI
read data outputs, although ``flow/cts_shift.tcl`` repairs shift hold after
the tree with a 20 ps margin. We timed the routed database of that run in
the flow's own OpenSTA session, with the shift constraints at FF, and found
no path to those ports at all:

.. code-block:: text

   report_checks -path_delay min -to [get_ports {axi_rdata[12]}]
   No paths found.

The ICG's clock arc in the ASAP7 flop libraries has the condition
``when : "(ENA) + (!ENA * SE)"``. With ``scan_en`` held at 1 by case
analysis, OpenSTA passes no clock edge through the AXI clock gate, so every
register behind it was unclocked in each of the flow's shift sessions, and
none of their paths was repaired. The sign-off run reads copies of the flop
libraries without that condition. With such copies, the flow's session gave
exactly sign-off's figures on the same database:

.. code-block:: text

   Endpoint                              Delay  Delay  Slack
   axi_rdata[12] (output)                178.3  180.0    1.6 (MET)
   axi_rdata[14] (output)                178.3  181.0    2.6 (MET)
   axi_rdata[1] (output)                 178.3  181.7    3.4 (MET)

The record of the fourth run put the loss down to the tree stage's estimate
of the AXI clock branch. That was wrong: the tree stage never timed the
AXI registers in shift.

A second difference came from the order in which the sessions read their
inputs. The port delays refer to the register nearest the mean clock
arrival, which ``at_mean_arrival`` picks when the constraints are read. The
flow's sessions read the constraints before the parasitics, so the
register was picked on a clock tree without wires. With the parasitics read
first, the flow's functional hold at FF on the fourth run's database was
equal to sign-off's at every endpoint listed (+11.3 ps at
``line_out_data[406]``, +13.6 ps at ``axi_rdata[16]``), where the previous
record had found the ports 2.8 ps apart and put it down to the corners.

Fixes
-----

- ``flow/icg_libraries.tcl`` reads copies of the flop libraries without the
  ICG condition. It stops with FLW-0046 when a library has no such
  condition, and did so on a folder of copies that had been stripped
  already.
- ``flow/eco.tcl``, ``flow/eco_hold.tcl`` and ``flow/handoff.tcl`` read the
  parasitics before the constraints.
- ``flow/eco_hold.tcl`` is a new last step of the ECO stage. At FF with the
  shift constraints, each endpoint under the 9 ps ECO margin gets a
  ``HB4xp67_ASAP7_75t_R`` in front of it, or in front of the output buffer
  where the endpoint is a port, placed beside that load. Fill and decap
  cells within 2 um and two rows make room, every other cell is locked
  while the new ones are legalized, and incremental global routing gives
  the changed nets their guides.
- The hand-off views use the same libraries, so the shift views now have
  arcs at the AXI ports (77 pins with timing against 1 before).

The tree and global-route stages still read the libraries with the ICG
condition and the constraints before the parasitics. Changing them changes
every database from the tree on, and is left for the next run of those
stages.

Routing the ECO
---------------

The detailed router works incrementally when the nets of a database keep
their wires. In its first three passes it routes only the nets without
wires, and treats the others as fixed. On a copy of the fourth run's routed
database and then in the flow, the 35 new cells and their nets went through
legalization and incremental global routing cleanly (35 cells moved, at
most 2.7 um), and the first pass found no violation in its first 20% of the
block. Each attempt then stopped on a pin of a net that no edit had touched:

.. code-block:: text

   Completing 90% with 42 violations.
   [ERROR DRT-1231] Pin write_port.valid_table\[2992\]$_DFFE_PP_/SE does not have access point

   (second attempt, with that net's wires removed too)
   [INFO DRT-0199]   Number of violations = 60.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin write_port.valid_table\[4084\]$_DFFE_PP_/SI does not have access point

Both are scan pins of the valid table, the first 149 um from the nearest new
cell. Each attempt held 36 GB and took 15 to 30 minutes, and the first
attempt inside the flow was lost when the machine ran out of memory beside
a sign-off run. We stopped a third attempt and changed the ECO to route the
whole block again from its guides: incremental global routing gives the
changed nets new guides, every other net keeps those of the global-route
stage, and every signal wire is removed before detailed routing. The first
ECO attempt of an earlier record changed 803 nets and took out and put back
all fill, and its router's first pass reported 1.2 million markers. Here
the fill stayed, only 35 cells and their nets changed, and the first passes
stayed incremental until DRT-1231 stopped them.

The ECO stage of commit ``63294e0`` took 68 minutes, 52 of them in the
detailed router (37.7 GB at its peak), which left no violation:

.. code-block:: text

   ECO before repair, ff: setup WNS 214.9 TNS 0.0, hold WNS 11.3 TNS 0.0 ps
   ECO after setup repair, ss: setup WNS 10.2 TNS 0.0, hold WNS 27.4 TNS 0.0 ps
   ECO 114 swaps chosen
   ECO hold shift before insertion: hold WNS 1.6 ps
   ECO hold pass 1: 34 cells, hold WNS 8.8 ps
   ECO hold pass 2: 1 cells, hold WNS 9.3 ps
   ECO hold 110187 nets to route again
   ECO hold 0 violations remain
   ECO hold shift after routing: hold WNS 8.9 ps
   FINAL ss: setup WNS 7.5 TNS 0.0, hold WNS 27.1 TNS 0.0 ps
   FINAL ff: setup WNS 210.8 TNS 0.0, hold WNS 12.6 TNS 0.0 ps

The functional hold at FF before repair (+11.3 ps) is now sign-off's own
figure for the fourth run's database. With the constraints read first, the
ECO stage of the clean rebuild read +12.6 ps on the same database. The
final stage still reads them first, and its +12.6 ps above is read that
way. The second detailed route cost 2.7 ps of setup at SS (+10.2 to
+7.5 ps on the flow's extraction).

Clean rebuild of the fourth run's flow
--------------------------------------

``make signoff`` ran from a clean clone of ``97b36a9`` (the flow of the
fourth whole run) in a fresh folder, with an empty home folder, at 8
threads. It took 2 h 20 min and passed. Sign-off's ``lock`` check was not
applicable there, since the clone has no locked limits beside it.

.. code-block:: text

   SIGNOFF PASS btb: 30 passed; not applicable: lock, frozen, antenna, levels
   PASS slvt_share: 4932 SLVT of 108300 logic cells (4.6%), limit 35%
   floorplan and scan targets met
   SCAN FLUSH PASS: 8 of 8 chains shift correctly
   RESET X PASS: 31 control outputs known after release
   real	139m53.103s

Its recorded figures were those of the fourth run to the last digit
(setup +10.234 ps, hold +1.638 ps, 144.19 mW, 767,990 um of wire, 13,764 um2
of cells), and the ``rebuilt`` check found its hand-off views equal to the
committed ones. The databases of the tree, global-route, detailed-route and
final stages, and the final netlist, were byte for byte equal to those of
the build that the fourth run signed off. The final SPEF differed only in
its date line.

Fifth whole run
---------------

``signoff run signoff/btb.toml -j 8 --record`` on commit ``a335878`` (the
routed database of ``63294e0`` and its views) took 26 minutes and passed,
and the floorplan check, the scan flush and the reset simulation passed on
the same database:

.. code-block:: text

   SIGNOFF PASS btb: 30 passed; not applicable: frozen, antenna, levels, record
   setup_slack_ns=0.007506 hold_slack_ns=0.009273 power_mw=144.2 wire_length_um=7.6804e+05
   Endpoint: axi_bvalid (output port clocked by clk)      +9.3 ps (shift, FF)
   PASS slvt_share: 4932 SLVT of 108335 logic cells (4.6%), limit 35%
   SCAN FLUSH PASS: 8 of 8 chains shift correctly
   RESET X PASS: 31 control outputs known after release

Sign-off read the shift hold 0.4 ps above the flow's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth run and release 1.0
     - fifth run
   * - setup WNS at SS (func)
     - +10.2 ps
     - +7.5 ps
   * - hold WNS at FF, func
     - +11.3 ps
     - +10.3 ps
   * - hold WNS at FF, shift
     - +1.6 ps
     - +9.3 ps
   * - worst slew at SS
     - 0.3185 ns
     - 0.3168 ns
   * - cells after the final stage
     - 108,300
     - 108,335
   * - wire length
     - 767,990 um
     - 768,040 um
   * - DRC markers in stock-block rules, not judged
     - 47,602
     - 47,618

Not run: ``make signoff`` from a clean checkout of ``a335878``. The stages
up to the ECO are those of release 1.0, whose rebuild gave byte-equal
databases, but the ECO stage with its second detailed route has run only
once, in the working build.
