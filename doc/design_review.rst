NANTONG-BTB design review
=========================

The plan was reviewed before any design work by reviewers who had only the
block's targets and the plan, and each fault below was shown with a failing
case. The plan was corrected as listed, and the last row comes from a second
review of the same kind. A test named ``NAME`` is the run ``+test=NAME`` of
the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - O1
     - A block holds a conditional ending at offset 4 and a call ending at 9, and a lookup from offset 0 returns only the conditional, so the call is not seen without a second lookup.
     - serious
     - Each prediction port answers the first two branches at or after the fetch byte.
     - ``updates`` (first two branches)
   * - O2
     - A shadow call found before the entry offset is ignored once the BTB hits a later branch of the same block, so it is never prefilled.
     - serious
     - BTB and shadow branches are merged by offset, and an answered shadow branch queues a prefill.
     - ``prefill``
   * - O3
     - A prefill's way, chosen at lookup time, is filled by an update while the prefill waits and then overwritten, and a loop over one block queues copies of one prefill that evict live branches.
     - serious
     - The way is chosen when the write is performed, and a prefill that matches a queued prefill or a recent write is dropped.
     - ``prefill``, ``updates`` (way chosen at write time)
   * - O4
     - With bytes ``48 89 C3 BF 01 00 00 00`` and entry offset 8, the ModRM byte C3 at 2 decodes as a return whose chain lands on 8, and a false return is recorded and prefilled.
     - serious
     - Before the entry offset, a branch at p is taken only if no kept start below p covers p.
     - ``decode`` (false return)
   * - O5
     - ``DECODE_POSITIONS`` of 48 needs two cycles a line, not 64/48.
     - minor
     - ``DECODE_POSITIONS`` is 16, 32 or 64.
     - ``workload`` (``FIGURE decode_cycles_per_line`` is 4 at 16 positions)
   * - O6
     - A ``call rel32`` at offsets 29 to 33, filed by its first byte, is stored in block 0 with end offset 1.
     - minor
     - A branch belongs to the block that holds its last byte, in the decoder, the BTB and updates.
     - ``decode`` (call across the block boundary)
   * - L1
     - A reset phase register either stops the AXI clock, so AXI reads hang, or passes every core edge, so AXI beats are taken twice.
     - serious
     - The phase register has no reset and reloads from its pin every cycle.
     - ``axi_reset``, ``core_reset`` (AXI clock keeps running)
   * - L2
     - A core reset clears the line register, so a line presented in reset never reaches the decoders and the line bus is not one cycle.
     - serious
     - The line register has no reset. Only the buffer and the decoder are reset.
     - ``core_reset`` (line bus one cycle through reset)
   * - L3
     - A lookup in the first cycle after reset is dropped without a signal, and an ``upd_ready`` from a flop completes a handshake at the edge that resets the skid buffer.
     - serious
     - ``fetch_ready`` is added, every ready output is gated by its domain's synchronized reset in the same cycle, and ``fetch_ready`` stays low through the clear.
     - ``core_reset`` (lookup and update in the first cycle after)
   * - L4
     - A line entered at 0 with exit 43 chains to an ``E8`` at 61 whose displacement runs into the next line, and an exit offset of 63 wraps the chain start to 0, so calls are filed with a wrong block, offset and target.
     - serious
     - An instruction that needs bytes past 63 ends the chain and is dropped. An exit offset of 63 leaves no forward part.
     - ``decode`` (call at 61)
   * - L5
     - After a core reset alone, decoder writes take the shadow write port while the clear runs, rows stay uncleared, and later shadow reads give unknown values to control outputs.
     - serious
     - The clear owns both shadow write ports. Decoder writes, shadow answers and prefills wait for its end.
     - ``core_reset`` (clear owns the shadow writes)
   * - L6
     - An update whose new target leaves the 2^35-byte region is dropped, and the jump keeps its stale target.
     - minor
     - Such an update invalidates the named way.
     - ``updates`` (target leaving the region)
   * - B1
     - With one channel per group, each MY macro faces the obstructed back of its neighbour, so 1,120 pins have no access and no room for hold buffers.
     - serious
     - Two channels per group, and a row of 8 x 16.72 + 4 x 10 = 174 um.
     - floorplan check in CI
   * - B2
     - ``DECODE_POSITIONS`` of 24, 40, 48 or 56 cannot give 64/N cycles a line.
     - serious
     - As O5.
     - ``workload`` (``FIGURE decode_cycles_per_line`` is 4 at 16 positions)
   * - B3
     - With one orientation in both rows, the south read pins are 69 um from the compare point against 45 um in the north, and the address wires differ by 38 um.
     - minor
     - The south row is mirrored in y (R180 and MX).
     - floorplan check in CI
   * - B4
     - The cycle 2 path (240 ps read, 21-bit match, offset picks, select, setup) adds to about 680 to 700 ps, over its 600 ps budget.
     - minor
     - Cycle 2 is budgeted at 700 ps, taken from cycles 0 and 5.
     - third full sign-off run (``00f3081``): the worst path from a BTB macro's read data to the crossbar's result registers has +25.2 ps at SS
   * - D1
     - Two updates of one branch arrive without a named way and each allocates a way, so the set holds the branch twice and a lookup answers it in both slots.
     - serious
     - The way compare treats equal tag and offset as one branch and answers the lowest way. The other ways are held in a one-entry register, invalidated one way a write, and dropped if another write to the set comes first.
     - ``updates`` (duplicate entries), ``sets``

All twelve runs of the testbench pass on the RTL of commit ``29325c0``
(``signoff run signoff/btb.toml --only design,bench``, 15 of 15 items), and
the floorplan check passes on the placed database in CI. B4 is closed by the
routed timing of the third full sign-off run.

These budgets were recomputed in the review and close: the die of
205 x 171 um at 52% for the plan's area estimate, the macro area of
11,800 um2, the lookup cycles within about 1,020 ps, the port budgets, hold at
the BTB macro inputs, the pin counts and north-edge pin tracks, the line bus's
share of M5 and M7, the power density of about 3 W/mm2, the drop in the M1
and M2 rails, and the scan shift time.

Release 1.1 plan
----------------

The plan for release 1.1 has five items, and its review found R1 to R5.
The last column names the run or test that closes each, or says what is
still open. "Eighth record" is the run record "Release 1.1 flow, first run
through", "ninth record" the run record "Release 1.1 flow, routed".

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - id
     - item or finding
     - closed by, or open
   * - 1
     - Each gated branch's mean arrival at the core registers' mean within a derived tolerance at SS and FF, on the routed database; branch report carried to the routed block; crossing paths and gate enables reported.
     - Met on the routed block of the ninth record, on the flow's extraction one corner a session: every gated branch within 6.6 ps at FF and 7.2 ps at SS (tolerance 7 and 10 ps); crossing paths and gate enables reported on the tree and on the routed block (worst crossing hold +14.7 ps at FF, enables +91 ps or more). Sign-off's own arrivals in the sixth whole run: AXI registers 5.9 ps before the core registers at FF, 3.1 ps at SS; it reports none for the bank groups. No release 1.0 figures of the crossing paths exist. The clean rebuild of ``13f6d75`` made the same routed database (run record "Release 1.1, clean rebuild"). Closed.
   * - 2
     - Every session reads the flop libraries without the ICG condition and the wires before the constraints; loading in one file; the shift session finds the paths to ``axi_rdata[12]``.
     - Closed by ``flow/corners.tcl`` and ``flow/shift_axi_paths.tcl`` on the tree database: 0 paths with the kit's libraries, 1 with the flow's (eighth record).
   * - 3
     - Hold margins from a measurement of estimate against routed hold, crossing endpoints as their own class; hold cells by stage and mode; scan stitch hold.
     - Measured in the ninth record: global route against routed at FF, pooled 99.9% 8.2 ps (worst 14.7), crossing worst 12.2 ps; the tree's estimate 23.4 ps worst. The plan's rule gives 28.2 ps against the 19 ps set, and release 1.1 keeps 19 ps: one functional endpoint then read +8.8 ps routed, and the ECO mended it with one cell. Hold cells by stage and mode counted (2,307 + 6,016 + 18 + 1; 7,176 of 8,391 on stitches). 144.17 mW at TT and 106,524 cells in the sixth whole run and the clean rebuild. Open: a margin set by the rule, which needs another full run.
   * - 4
     - An ECO that never routes the whole block again; DRT-1231 explained or insertion kept off the release path; a trial on a copy with time and peak memory.
     - Open. The ECO routes only changed nets, but in the ninth record its one insertion and one resize met DRT-1231 again (pin access had covered every pin), and the retry in the same session left 106 violations (about 1 h 40 min in the router, 38.1 GB at its peak). The cause is not found. Sign-off's rule deck and LVS judged the result clean (SIGNOFF PASS), and the clean rebuild repeated the stop, the retry and the 106 markers exactly. No trial on a copy was run; the in-flow ECO is the only measurement. Open: the cause, and insertion on the release path.
   * - 5
     - Functional views with AXI arcs related to ``clk``, notes on the half-rate relation, a comparison with in-context timing, and a check that counts ports with arcs against timed ports.
     - Partly closed: the check failed on the committed functional view (eighth record) and passed all five views of the ninth record's final database (1,766 of 1,766 timed ports with arcs). Those views are committed. Compared at three AXI inputs and three outputs (record "Functional views against in-context timing"), the inputs' arcs equal the in-context figures without derates (the views carry none: 12 to 36 ps with them), and each output's one delay is the latest arrival, 29 to 69 ps after the earliest at FF; the integration notes say how a chip allows for both.
   * - R1
     - The view check must count against ports with a timed path, not a hand-written list.
     - Closed by ``flow/timed_ports.tcl``, which lists timed and untimed ports from the mode's own session (40 untimed in ``func_FF``: the 37 unread inputs, ``scan_en``, ``VDD``, ``VSS``; 39 in ``shift_FF``, where ``scan_en`` is timed).
   * - R2
     - Branch arrivals with the shift constraints or one corner, judged on sign-off's routed arrivals.
     - Partly closed: the branches of the routed block were judged one corner a session with the shift constraints (ninth record); sign-off reports no arrival by branch.
   * - R3
     - Crossing endpoints measured as their own class.
     - Closed by ``scripts/hold_spread.py`` on the ninth record's routed block: 332 crossing endpoints under 30 ps in ``func``, worst spread 12.2 ps, against 14.7 ps pooled.
   * - R4
     - Hold at FF at least +9 ps in both modes in the recorded run and the clean rebuild.
     - Closed: +14.2 ps at FF in both modes in the recorded sixth whole run and in the clean rebuild of ``13f6d75`` (run record "Release 1.1, clean rebuild").
   * - R5
     - One detailed route at a time, never beside a sign-off run or the rebuild; the clean rebuild first in its own session.
     - Closed: kept in the eighth and ninth records, and the clean rebuild ran first in a session of its own, with nothing beside its detailed routes (run record "Release 1.1, clean rebuild").
