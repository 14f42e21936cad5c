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

Routing the ECO incrementally
-----------------------------

RUNS_ROUTING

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

RUNS_WHOLE
