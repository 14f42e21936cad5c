NANTONG-BTB interface
=====================

The block ``btb`` has one core clock ``clk`` and one AXI4-Lite domain clocked by
``axi_clk``, which is ``clk`` divided by two through a clock gate. All behaviour
below is counted in core cycles unless it names the AXI domain. A signal
"presented in cycle c" is driven after the rising edge that starts cycle c and
sampled by the block at the rising edge that ends it.

Ports
-----

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.111 ns
   * - ``fetch0_valid``, ``fetch1_valid``
     - in
     - 1
     - lookup request on port 0 or 1, taken only while ``fetch_ready`` is high
   * - ``fetch0_addr``, ``fetch1_addr``
     - in
     - 57
     - virtual address of the first byte to be fetched (VA[56:0])
   * - ``fetch_ready``
     - out
     - 1
     - lookups are taken; low in a core reset and during the clear after it
   * - ``predN_valid``
     - out
     - 1
     - answer to the lookup presented on port N five cycles earlier
   * - ``predN_conflict``
     - out
     - 1
     - the lookup lost its bank group; no branch is given
   * - ``predN_hit``
     - out
     - 2
     - bit s: slot s holds a branch; slot 1 only with slot 0
   * - ``predN_source``
     - out
     - 2
     - bit s: 0 from the BTB, 1 from the shadow buffer
   * - ``predN_way``
     - out
     - 4
     - bits 2s+1:2s: BTB way of slot s (0 for a shadow branch)
   * - ``predN_offset``
     - out
     - 10
     - bits 5s+4:5s: offset of the branch's last byte in the 32-byte block
   * - ``predN_type``
     - out
     - 6
     - bits 3s+2:3s: branch type (table below)
   * - ``predN_target``
     - out
     - 114
     - bits 57s+56:57s: target address

North and south edges
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``line_in_valid``
     - in
     - 1
     - a line is presented
   * - ``line_in_addr``
     - in
     - 51
     - VA[56:6] of the 64-byte line
   * - ``line_in_entry``
     - in
     - 6
     - offset of the first byte that the fetch unit used, at most ``line_in_exit`` on a valid line
   * - ``line_in_exit``
     - in
     - 6
     - offset of the last byte that the fetch unit used
   * - ``line_in_data``
     - in
     - 512
     - line bytes, byte k in bits 8k+7:8k
   * - ``line_out_*``
     - out
     - same
     - the same five fields, one cycle later, in the same bit order

East edge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``upd_valid``, ``upd_ready``
     - in, out
     - 1
     - retirement update handshake; a transfer happens at an edge where both are high
   * - ``upd_invalidate``
     - in
     - 1
     - 1: remove the branch, 0: write it
   * - ``upd_pc``
     - in
     - 57
     - address of the branch's last byte
   * - ``upd_type``
     - in
     - 3
     - branch type
   * - ``upd_target``
     - in
     - 57
     - branch target
   * - ``upd_way_valid``, ``upd_way``
     - in
     - 1, 2
     - the BTB way that the prediction of this branch named, if any
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - in/out
     - AXI4-Lite
     - ``awaddr`` and ``araddr`` 12 bits, data 32 bits, ``wstrb`` 4 bits, ``awprot`` and ``arprot`` 3 bits (ignored)
   * - ``axi_clk_phase``
     - in
     - 1
     - high in the core cycle that begins with each rising edge of the chip's 450 MHz clock
   * - ``rst_n``, ``axi_rst_n``
     - in
     - 1
     - core and AXI resets, active low, asynchronous
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan shift enable and the eight chains

Branch types
~~~~~~~~~~~~

===== ==========================
code  type
===== ==========================
0     conditional
1     direct jump
2     direct call
3     return
4     indirect jump
5     indirect call
6, 7  stored and returned as given
===== ==========================

The shadow decoder produces types 1, 2 and 3 only.

Clocks and resets
-----------------

``axi_clk`` rises at the rising edges of ``clk`` that follow a cycle in which
the registered copy of ``axi_clk_phase`` was high. The registered copy has no
reset, so the AXI clock runs through either reset. An AXI cycle spans two core
cycles. The first of the two core edges inside an AXI cycle is called its mid
edge.

Each reset pin passes through a two-flop synchronizer clocked by its own
domain, so assertion and release both take effect two edges of that domain
later. Each reset pin must stay low across at least one rising edge of its own
domain's clock (an AXI edge for ``axi_rst_n``, every second core edge), with
``clk`` and ``axi_clk_phase`` running. A shorter pulse may be missed. While a
domain is in reset its ready outputs are low in the same cycle.

Core reset alone
~~~~~~~~~~~~~~~~

- ``fetch_ready`` and ``upd_ready`` are low from the cycle in which the
  synchronized reset is active, through the clear that follows it.
- Lookups in flight are dropped. ``predN_valid`` is low in every cycle of the
  synchronized core reset, and no lookup taken before it is answered after it.
- The line register keeps reloading from ``line_in_*`` every cycle, so
  ``line_out_*`` is ``line_in_*`` of the cycle before throughout the reset.
  The two-line buffer and the decoder are emptied.
- The counters are cleared. The enables keep their values.
- After the synchronized reset releases, the clear writes zeros into every row
  of all 18 macros, one row a cycle for 256 cycles. While it runs,
  ``fetch_ready`` and ``upd_ready`` stay low, lines are not buffered or
  decoded, and neither prefills nor shadow answers are made. The first lookup
  and the first update are taken in the cycle after the clear ends.
  ``STATUS.clear`` reads 1 from the cycle after the synchronized core reset
  takes effect until the clear ends.
- An AXI access to a core-domain register (the counters) while the core domain
  is in reset ends with SLVERR and has no effect. An access during the clear is
  served normally.

AXI reset alone
~~~~~~~~~~~~~~~

- ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low while the AXI
  domain is in reset, and a pending response is dropped (``axi_bvalid`` and
  ``axi_rvalid`` fall).
- ``ENABLE`` returns to 0xF. Nothing in the core domain is reset, and lookups,
  updates and decoding go on with the default enables.
- The first read after the reset is taken in the first AXI cycle in which the
  synchronized reset has released, and the first write in the second.

Lookup
------

A lookup presented on port N in cycle c with ``fetchN_valid`` and
``fetch_ready`` high is answered with ``predN_valid`` high in cycle c+5, in
every case. The fetch block is VA[56:5] of the address and the start byte is
VA[4:0]. The bank group is VA[6:5], the row inside the group is VA[14:7], and
the BTB tag is VA[34:15] xor VA[54:35] xor {18'b0, VA[56:55]}.

The answer holds the first two branches of the block whose offsets are at or
after the start byte, ordered by offset. Candidates are:

- BTB ways of the set that are valid, whose tag matches and whose offset is at
  or after the start byte. Two valid ways with equal tag and offset count once,
  as the lower way.
- The shadow jump or call entry of the block, when shadow answers are enabled.
- The shadow return position of the block, when shadow answers are enabled.

Where a shadow branch and a BTB branch have the same offset, the BTB branch is
answered. Where the shadow jump or call and the shadow return have the same
offset, only the jump or call is answered. A BTB branch's target is VA[56:35]
of the fetch address joined with the 35 stored target bits. A shadow return's
target is zero.

With ``ENABLE.lookup`` low the BTB is not read and no BTB branch is answered,
so no lookup is a conflict or holds a write off.

Collisions at the bank groups
-----------------------------

A bank group serves one access a cycle, counted in the cycle in which its
macros are clocked (cycle c+1 of a lookup presented in cycle c).

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two lookups to one group in the same cycle
     - port 0 is served; port 1 is answered in cycle c+5 with ``pred1_conflict`` high and no branch
   * - a write and a lookup to one group
     - the lookup is served and the write waits
   * - a write that has waited 8 cycles
     - in its ninth cycle it takes the group; every lookup to that group in that cycle is answered as a conflict
   * - a lookup and a write to different groups
     - both are served in the same cycle
   * - both lookups select one shadow macro (equal VA[5])
     - port 0 reads it; port 1 gets no shadow branch
   * - a shadow read of the row that the decoder writes in the same cycle
     - the read gives no shadow branch
   * - a lookup and a write to the same set, the write performed in cycle c+1 or earlier
     - the lookup sees the write
   * - a lookup and a write to the same set, the write performed after cycle c+1
     - the lookup sees the old entry

A conflict answer carries no shadow branch and queues no prefill.

Writes
------

One write is performed a cycle. Updates come first, then prefills, then the
removal of duplicate ways. An update taken at the edge that ends cycle c, or a
prefill offered in cycle c, is offered to its group from cycle c+2, after any
write ahead of it. While the clear runs no write is performed.

Updates
~~~~~~~

Updates are taken through a two-entry skid buffer. ``upd_ready`` is high when
the buffer has room and the core domain is out of reset and clear.

- With ``upd_way_valid`` high, the named way of the set is rewritten with the
  new entry (or invalidated when ``upd_invalidate`` is high).
- With ``upd_way_valid`` low, a write goes to the lowest invalid way of the
  set, or, when all four are valid, to the way that the group's round-robin
  pointer names (way 0 after a core reset), which then advances. An
  invalidate with no way named has no effect.
- A write whose target lies outside the 2^35-byte region of ``upd_pc``
  (``upd_target[56:35]`` differs from ``upd_pc[56:35]``) invalidates the named
  way instead; with no way named it has no effect.

Prefills
~~~~~~~~

Each answered shadow branch queues a prefill when ``ENABLE.prefill`` is high.
In one cycle they are offered in the order port 0 slot 0, port 0 slot 1,
port 1 slot 0, port 1 slot 1. The queue holds four prefills.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - the queue is full
     - the new prefill is dropped and counted in ``PREFILL_DROPPED``
   * - set, tag and offset match a queued prefill (the one that waits for its group included) or one offered earlier in the same cycle
     - dropped and counted
   * - set, tag and offset match a write performed in the same cycle or the three before
     - dropped and counted
   * - a write is performed to the set, tag and offset of a queued prefill
     - the prefill is removed and counted as dropped
   * - an update waits in the skid buffer
     - the prefill waits
   * - a prefill is performed
     - it takes the lowest invalid way of its set at that time, or the round-robin way

Every performed write counts in the matches above, invalidates included, with
the set, tag and offset of its update or duplicate.

Duplicate ways
~~~~~~~~~~~~~~

When a lookup finds two or more valid ways of one set with equal tag and
offset at or after the start byte, only the lowest is answered and the others
are held in a one-entry register. They are invalidated one way a write, while
no update or prefill waits. What is left of the record is discarded if any
other write is performed to that set first. A second duplicate found while the
register is full, or while its last invalidate waits, is not recorded.

Line bus and decoder
--------------------

``line_out_*`` in cycle c+1 equals ``line_in_*`` in cycle c, always.

A valid line with ``line_in_entry`` above 0 or ``line_in_exit`` below 63 has
unused bytes. When ``ENABLE.decode`` is high and the core domain is out of
reset and clear, such a line is copied into the two-line buffer if a slot is
free (``LINES_BUFFERED``), and skipped otherwise (``LINES_SKIPPED``). A line
presented in cycle c is buffered or skipped in cycle c+1, by ``ENABLE.decode``,
the reset and the clear as they stand then. The decoder takes one line from the
buffer every 64/``DECODE_POSITIONS`` cycles (``LINES_DECODED``), oldest first.
The line being decoded keeps its slot until its last decode cycle, so while the
decoder is busy one more line can wait. Lines already buffered when
``ENABLE.decode`` falls are still decoded.

For each 32-byte block of a line the decoder writes the first direct jump or
call that it finds (opcodes E8, E9, EB) into the block's shadow entry, with its
target, and the first return (C2, C3) into the block's return position. The
rules that select them are in the specification. A block with no branch leaves
its entries as they are.

Registers
---------

Addresses are byte addresses of 32-bit registers. Unlisted addresses answer
DECERR and have no effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - contents
   * - 0x000
     - ``ENABLE``
     - AXI
     - RW
     - bit 0 lookup, bit 1 shadow answer, bit 2 prefill, bit 3 decode; reset 0xF. Written only where ``axi_wstrb[0]`` is set
   * - 0x004
     - ``STATUS``
     - AXI
     - RO
     - bit 0 clear in progress, bit 1 core domain in reset, bits 15:8 ``DECODE_POSITIONS``. A write is answered OKAY and ignored
   * - 0x100
     - ``LOOKUPS``
     - core
     - RW
     - lookups taken, both ports
   * - 0x104
     - ``HITS``
     - core
     - RW
     - lookups answered with a BTB branch
   * - 0x108
     - ``SHADOW_HITS``
     - core
     - RW
     - lookups answered with a shadow branch
   * - 0x10C
     - ``CONFLICTS``
     - core
     - RW
     - lookups answered as a conflict
   * - 0x110
     - ``UPDATES``
     - core
     - RW
     - updates taken
   * - 0x114
     - ``PREFILL_QUEUED``
     - core
     - RW
     - prefills put in the queue
   * - 0x118
     - ``PREFILL_WRITTEN``
     - core
     - RW
     - prefills performed
   * - 0x11C
     - ``PREFILL_DROPPED``
     - core
     - RW
     - prefills dropped for a full queue or as duplicates
   * - 0x120
     - ``LINES_BUFFERED``
     - core
     - RW
     - lines copied into the two-line buffer
   * - 0x124
     - ``LINES_SKIPPED``
     - core
     - RW
     - lines with unused bytes skipped because both slots were full
   * - 0x128
     - ``LINES_DECODED``
     - core
     - RW
     - lines taken by the decoder

Bits not listed read as zero and ignore writes. A write to ``ENABLE`` takes
effect from the core cycle after the AXI edge that takes it, and a lookup in
flight may see the old or the new bits.

Counters are 32 bits and wrap. A lookup, an update or a line taken at the edge
that ends cycle c counts in cycle c+1. Hits, shadow hits, conflicts and a
lookup's prefills queued or dropped count in the cycle of its answer. A
prefill written or removed counts in the cycle after its write, and a decoded
line counts in its last decode cycle. A read taken at the AXI edge that ends
cycle x returns the events of the cycles before x. A write to a counter clears
it, whatever its data and strobes. A write taken at the AXI edge that ends
cycle x clears the counter in cycle x+1, keeping the events of that cycle.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

- The slave raises ``axi_awready`` and ``axi_wready`` together for one AXI
  cycle, the one after the first AXI cycle in which it sees both valids high
  with no write response pending. The write is taken in that cycle and
  answered with ``axi_bvalid`` in the next. One write and one read are
  outstanding at most.
- ``axi_arready`` is high while no read response is pending. A read is taken
  with it and answered with ``axi_rvalid`` in the next AXI cycle.
- ``axi_bresp`` and ``axi_rresp`` are OKAY (0), SLVERR (2) for a counter while
  the core domain is in reset, or DECERR (3) for an unlisted address.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a read and a write of one register taken in the same AXI cycle
     - the read returns the value from before the write
   * - a counter event and a clear of that counter in the same core cycle
     - the counter holds the number of events of that cycle; none is lost
   * - a counter access while the core domain is in reset
     - SLVERR, no effect
   * - an access in the first AXI cycle after the AXI reset releases
     - served normally
