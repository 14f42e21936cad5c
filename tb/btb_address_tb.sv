`timescale 1ns/1ps

module btb_address_tb;

  localparam int BLOCKS = 24;                 // update blocks a run
  localparam int LINES = 8;                   // one line for each pair of return positions
  localparam int SETTLE = 48;                 // cycles from a lookup or update until its write is relied on
  localparam int LINE_WAIT = 80;              // cycles from the last line until its entries are relied on
  localparam int MAX_CYCLES = 4000;
  localparam int TRIES = 64;

  // RUN CONTROL
  real         period_ns = 0.0;
  real         high_ns = 0.5;
  real         drive_ns = 0.2;
  int          seed = 1;
  int          cycle = 0;
  int          errors = 0;
  int          checks = 0;
  int          looked = 0;
  int          answered = 0;
  int          region_sweep = 0;
  logic [63:0] rng = 64'd0;
  bit          watching = 1'b0;
  bit          finished = 1'b0;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         axi_clk_phase = 1'b1;
  logic         fetch0_valid = 1'b0;
  logic [56:0]  fetch0_addr = '0;
  logic         fetch1_valid = 1'b0;
  logic [56:0]  fetch1_addr = '0;
  logic         fetch_ready;
  logic         pred0_valid;
  logic         pred0_conflict;
  logic [1:0]   pred0_hit;
  logic [1:0]   pred0_source;
  logic [3:0]   pred0_way;
  logic [9:0]   pred0_offset;
  logic [5:0]   pred0_type;
  logic [113:0] pred0_target;
  logic         pred1_valid;
  logic         pred1_conflict;
  logic [1:0]   pred1_hit;
  logic [1:0]   pred1_source;
  logic [3:0]   pred1_way;
  logic [9:0]   pred1_offset;
  logic [5:0]   pred1_type;
  logic [113:0] pred1_target;
  logic         line_in_valid = 1'b0;
  logic [50:0]  line_in_addr = '0;
  logic [5:0]   line_in_entry = '0;
  logic [5:0]   line_in_exit = '0;
  logic [511:0] line_in_data = '0;
  logic         upd_valid = 1'b0;
  logic         upd_ready;
  logic         upd_invalidate = 1'b0;
  logic [56:0]  upd_pc = '0;
  logic [2:0]   upd_type = '0;
  logic [56:0]  upd_target = '0;
  logic         upd_way_valid = 1'b0;
  logic [1:0]   upd_way = '0;

  btb dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_clk_phase (axi_clk_phase),
    .fetch0_valid  (fetch0_valid),
    .fetch0_addr   (fetch0_addr),
    .fetch1_valid  (fetch1_valid),
    .fetch1_addr   (fetch1_addr),
    .fetch_ready   (fetch_ready),
    .pred0_valid   (pred0_valid),
    .pred0_conflict(pred0_conflict),
    .pred0_hit     (pred0_hit),
    .pred0_source  (pred0_source),
    .pred0_way     (pred0_way),
    .pred0_offset  (pred0_offset),
    .pred0_type    (pred0_type),
    .pred0_target  (pred0_target),
    .pred1_valid   (pred1_valid),
    .pred1_conflict(pred1_conflict),
    .pred1_hit     (pred1_hit),
    .pred1_source  (pred1_source),
    .pred1_way     (pred1_way),
    .pred1_offset  (pred1_offset),
    .pred1_type    (pred1_type),
    .pred1_target  (pred1_target),
    .line_in_valid (line_in_valid),
    .line_in_addr  (line_in_addr),
    .line_in_entry (line_in_entry),
    .line_in_exit  (line_in_exit),
    .line_in_data  (line_in_data),
    .line_out_valid(),
    .line_out_addr (),
    .line_out_entry(),
    .line_out_exit (),
    .line_out_data (),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_invalidate(upd_invalidate),
    .upd_pc        (upd_pc),
    .upd_type      (upd_type),
    .upd_target    (upd_target),
    .upd_way_valid (upd_way_valid),
    .upd_way       (upd_way),
    .axi_awvalid   (1'b0),
    .axi_awready   (),
    .axi_awaddr    (12'd0),
    .axi_awprot    (3'd0),
    .axi_wvalid    (1'b0),
    .axi_wready    (),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_bvalid    (),
    .axi_bready    (1'b1),
    .axi_bresp     (),
    .axi_arvalid   (1'b0),
    .axi_arready   (),
    .axi_araddr    (12'd0),
    .axi_arprot    (3'd0),
    .axi_rvalid    (),
    .axi_rready    (1'b1),
    .axi_rdata     (),
    .axi_rresp     (),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  // ANSWERS
  typedef struct {
    bit           live;
    int           cycle;                      // cycle of the answer
    logic [56:0]  address;
    string        label;
    bit           unsure;                     // a write to a matching entry is not yet settled
    logic [1:0]   hit;
    logic [1:0]   source;
    logic [3:0]   way;
    logic [9:0]   offset;
    logic [5:0]   btype;
    logic [113:0] target;
  } answer_t;

  answer_t expected [2][8];

  // REFERENCE
  logic        btb_valid [1024][4];
  logic [19:0] btb_tag [1024][4];
  logic [4:0]  btb_offset [1024][4];
  logic [2:0]  btb_type [1024][4];
  logic [34:0] btb_target [1024][4];
  int          btb_settle [1024][4];
  bit          set_taken [1024];

  logic        shadow_valid [2][128];
  logic [19:0] shadow_tag [2][128];
  logic [4:0]  shadow_offset [2][128];
  logic [2:0]  shadow_type [2][128];
  logic [34:0] shadow_target [2][128];
  int          shadow_settle [2][128];

  logic        return_valid [16];
  logic [15:0] return_tag [16];
  logic [4:0]  return_offset [16];
  int          return_settle [16];

  logic [56:0] block_address [BLOCKS];
  logic [4:0]  block_first [BLOCKS];          // lowest offset written in the block
  logic [56:0] line_block [2 * LINES];

  // RANDOM NUMBERS
  // Only the main thread draws, so the sequence does not depend on the order of processes.
  function automatic logic [63:0] random64();
    logic [63:0] mixed;
    rng = rng + 64'h9E37_79B9_7F4A_7C15;
    mixed = rng;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic int below(input int limit);
    return int'(random64() % 64'(limit));
  endfunction

  // TAG FOLDS
  function automatic logic [19:0] fold_btb(input logic [56:0] address);
    return address[34:15] ^ address[54:35] ^ {18'b0, address[56:55]};
  endfunction

  function automatic logic [19:0] fold_shadow(input logic [56:0] address);
    return address[32:13] ^ address[52:33] ^ {16'b0, address[56:53]};
  endfunction

  function automatic logic [15:0] fold_return(input logic [56:0] address);
    return address[24:9] ^ address[40:25] ^ address[56:41];
  endfunction

  // Sets one bit in both of the first two terms of each fold, where an OR in place of the XOR changes the tag.
  function automatic logic [56:0] share_bits(input logic [56:0] address);
    int bit_btb;
    int bit_shadow;
    int bit_return;
    bit_btb = below(20);
    bit_shadow = 2 + below(18);
    bit_return = 6 + below(10);
    address[15 + bit_btb] = 1'b1;
    address[35 + bit_btb] = 1'b1;
    address[13 + bit_shadow] = 1'b1;
    address[33 + bit_shadow] = 1'b1;
    address[9 + bit_return] = 1'b1;
    address[25 + bit_return] = 1'b1;
    return address;
  endfunction

  // PROBE ADDRESSES
  function automatic logic [56:0] alias_btb(input logic [56:0] address);
    logic [56:0] other;
    do begin
      other = 57'(random64());
      other[14:0] = address[14:0];
      other[34:15] = fold_btb(address) ^ other[54:35] ^ {18'b0, other[56:55]};
    end while (other == address);
    return other;
  endfunction

  function automatic logic [56:0] alias_shadow(input logic [56:0] address);
    logic [56:0] other;
    do begin
      other = 57'(random64());
      other[12:0] = address[12:0];
      other[32:13] = fold_shadow(address) ^ other[52:33] ^ {16'b0, other[56:53]};
    end while (other == address);
    return other;
  endfunction

  function automatic logic [56:0] alias_return(input logic [56:0] address);
    logic [56:0] other;
    do begin
      other = 57'(random64());
      other[8:0] = address[8:0];
      other[24:9] = fold_return(address) ^ other[40:25] ^ other[56:41];
    end while (other == address);
    return other;
  endfunction

  function automatic logic [56:0] flip_one(input logic [56:0] address, input int lowest, output int flipped);
    flipped = lowest + below(57 - lowest);
    address[flipped] = ~address[flipped];
    return address;
  endfunction

  // REPORTING
  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // PREDICTION
  // Ways, shadow entries and return positions whose write is not settled make the answer unsure when
  // their tag matches, because the interface orders a write and a lookup only by the write's own cycle.
  function automatic answer_t predict(input logic [56:0] address, input int when, input string label);
    answer_t     want;
    int          count;
    logic [4:0]  offsets [6];
    bit          sources [6];
    logic [1:0]  ways [6];
    logic [2:0]  types [6];
    logic [56:0] targets [6];
    logic [9:0]  set;
    logic [4:0]  start;
    logic [6:0]  row;
    logic [3:0]  index;
    bit          taken;
    bit          picked [6];

    for (int other = 0; other < 6; other++) picked[other] = 1'b0;
    want.live = 1'b1;
    want.cycle = when + 5;
    want.address = address;
    want.label = label;
    want.unsure = 1'b0;
    want.hit = '0;
    want.source = '0;
    want.way = '0;
    want.offset = '0;
    want.btype = '0;
    want.target = '0;
    set = address[14:5];
    start = address[4:0];
    row = address[12:6];
    index = address[8:5];
    count = 0;

    // BTB ways, a repeated offset once as the lowest way
    for (int way = 0; way < 4; way++) begin
      if (btb_tag[set][way] == fold_btb(address) && btb_settle[set][way] > when) want.unsure = 1'b1;
      if (btb_valid[set][way] && btb_tag[set][way] == fold_btb(address) && btb_offset[set][way] >= start) begin
        taken = 1'b0;
        for (int other = 0; other < count; other++) if (offsets[other] == btb_offset[set][way]) taken = 1'b1;
        if (!taken) begin
          offsets[count] = btb_offset[set][way];
          sources[count] = 1'b0;
          ways[count] = 2'(way);
          types[count] = btb_type[set][way];
          targets[count] = {address[56:35], btb_target[set][way]};
          count++;
        end
      end
    end

    // shadow jump or call, then return
    if (shadow_tag[address[5]][row] == fold_shadow(address) && shadow_settle[address[5]][row] > when)
      want.unsure = 1'b1;
    if (return_tag[index] == fold_return(address) && return_settle[index] > when) want.unsure = 1'b1;
    if (shadow_valid[address[5]][row] && shadow_tag[address[5]][row] == fold_shadow(address)
        && shadow_offset[address[5]][row] >= start) begin
      taken = 1'b0;
      for (int other = 0; other < count; other++) if (offsets[other] == shadow_offset[address[5]][row]) taken = 1'b1;
      if (!taken) begin
        offsets[count] = shadow_offset[address[5]][row];
        sources[count] = 1'b1;
        ways[count] = 2'd0;
        types[count] = shadow_type[address[5]][row];
        targets[count] = {address[56:35], shadow_target[address[5]][row]};
        count++;
      end
    end
    if (return_valid[index] && return_tag[index] == fold_return(address) && return_offset[index] >= start) begin
      taken = 1'b0;
      for (int other = 0; other < count; other++) if (offsets[other] == return_offset[index]) taken = 1'b1;
      if (!taken) begin
        offsets[count] = return_offset[index];
        sources[count] = 1'b1;
        ways[count] = 2'd0;
        types[count] = 3'd3;
        targets[count] = '0;
        count++;
      end
    end

    // first two by offset
    for (int slot = 0; slot < 2; slot++) begin
      int best;
      best = -1;
      for (int other = 0; other < count; other++)
        if (!picked[other] && (best < 0 || offsets[other] < offsets[best])) best = other;
      if (best >= 0) begin
        picked[best] = 1'b1;
        want.hit[slot] = 1'b1;
        want.source[slot] = sources[best];
        want.way[2*slot +: 2] = ways[best];
        want.offset[5*slot +: 5] = offsets[best];
        want.btype[3*slot +: 3] = types[best];
        want.target[57*slot +: 57] = targets[best];
      end
    end
    return want;
  endfunction

  function automatic int lowest_invalid(input logic [9:0] set);
    for (int way = 0; way < 4; way++) if (!btb_valid[set][way]) return way;
    return -1;
  endfunction

  function automatic bit holds(input answer_t want, input bit source, input logic [4:0] offset, input bit is_return);
    for (int slot = 0; slot < 2; slot++)
      if (want.hit[slot] && want.source[slot] == source && want.offset[5*slot +: 5] == offset
          && (want.btype[3*slot +: 3] == 3'd3) == is_return)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int shadow_slots(input answer_t want);
    return int'(want.hit[0] & want.source[0]) + int'(want.hit[1] & want.source[1]);
  endfunction

  // A probe is used only when its answer is certain and the prefills it queues find invalid ways.
  function automatic bit usable(input answer_t want);
    int free;
    free = 0;
    for (int way = 0; way < 4; way++) if (!btb_valid[want.address[14:5]][way]) free++;
    return !want.unsure && shadow_slots(want) <= free;
  endfunction

  // Each answered shadow branch is prefilled into the lowest invalid way, in slot order.
  function automatic void prefill(input answer_t want, input int when);
    logic [9:0] set;
    int         way;
    set = want.address[14:5];
    for (int slot = 0; slot < 2; slot++) begin
      if (want.hit[slot] && want.source[slot]) begin
        way = lowest_invalid(set);
        if (way < 0) begin
          fail($sformatf("bench: no invalid way for the prefill of %s", want.label));
          return;
        end
        btb_valid[set][way] = 1'b1;
        btb_tag[set][way] = fold_btb(want.address);
        btb_offset[set][way] = want.offset[5*slot +: 5];
        btb_type[set][way] = want.btype[3*slot +: 3];
        btb_target[set][way] = want.target[57*slot +: 35];
        btb_settle[set][way] = when + SETTLE;
      end
    end
  endfunction

  // CLOCK AND PHASE
  initial begin
    wait (period_ns > 0.0);
    forever begin
      #((period_ns - high_ns) * 1ns) clk = 1'b1;
      #(high_ns * 1ns) clk = 1'b0;
    end
  end

  // The AXI clock rises at the even core edges.
  always @(posedge clk) begin
    cycle = cycle + 1;
    #(drive_ns * 1ns);
    axi_clk_phase = (cycle % 2 == 0);
  end

  task automatic tick();
    @(posedge clk);
    #(drive_ns * 1ns);
  endtask

  task automatic idle(input int count);
    repeat (count) tick();
  endtask

  // MONITOR
  function automatic void check_field(input string name, input logic [127:0] got, input logic [127:0] want);
    checks++;
    if (got !== want) fail($sformatf("%s 0x%0h, expected 0x%0h", name, got, want));
  endfunction

  function automatic void check_port(input int port, input logic valid, input logic conflict, input logic [1:0] hit,
                                     input logic [1:0] source, input logic [3:0] way, input logic [9:0] offset,
                                     input logic [5:0] btype, input logic [113:0] target);
    answer_t want;
    string   name;
    want = expected[port][cycle % 8];
    if (!(want.live && want.cycle == cycle)) begin
      if (valid !== 1'b0) fail($sformatf("pred%0d_valid high with no lookup five cycles before", port));
      return;
    end
    expected[port][cycle % 8].live = 1'b0;
    answered++;
    name = $sformatf("pred%0d, %s (0x%0h)", port, want.label, want.address);
    checks++;
    if (valid !== 1'b1) begin
      fail({name, ": no answer"});
      return;
    end
    check_field({name, ": conflict"}, 128'(conflict), 128'(1'b0));
    check_field({name, ": hit"}, 128'(hit), 128'(want.hit));
    for (int slot = 0; slot < 2; slot++) begin
      if (want.hit[slot] && hit[slot] === 1'b1) begin
        check_field($sformatf("%s: slot %0d source", name, slot), 128'(source[slot]), 128'(want.source[slot]));
        check_field($sformatf("%s: slot %0d way", name, slot), 128'(way[2*slot +: 2]), 128'(want.way[2*slot +: 2]));
        check_field($sformatf("%s: slot %0d offset", name, slot), 128'(offset[5*slot +: 5]),
                    128'(want.offset[5*slot +: 5]));
        check_field($sformatf("%s: slot %0d type", name, slot), 128'(btype[3*slot +: 3]),
                    128'(want.btype[3*slot +: 3]));
        check_field($sformatf("%s: slot %0d target", name, slot), 128'(target[57*slot +: 57]),
                    128'(want.target[57*slot +: 57]));
      end
    end
  endfunction

  always @(negedge clk) begin
    if (watching && !finished) begin
      check_port(0, pred0_valid, pred0_conflict, pred0_hit, pred0_source, pred0_way, pred0_offset, pred0_type,
                 pred0_target);
      check_port(1, pred1_valid, pred1_conflict, pred1_hit, pred1_source, pred1_way, pred1_offset, pred1_type,
                 pred1_target);
      if (cycle > MAX_CYCLES) begin
        fail($sformatf("watchdog: the run passed %0d cycles", MAX_CYCLES));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

  // STIMULUS
  // One lookup a cycle at most, alternating the ports, so that no two lookups share a group or a shadow macro.
  task automatic look(input answer_t want);
    int port;
    port = looked % 2;
    looked++;
    if (want.unsure) fail($sformatf("bench: %s looked up before its entries settled", want.label));
    expected[port][want.cycle % 8] = want;
    if (port == 0) begin
      fetch0_valid = 1'b1;
      fetch0_addr = want.address;
    end else begin
      fetch1_valid = 1'b1;
      fetch1_addr = want.address;
    end
    @(negedge clk);
    if (fetch_ready !== 1'b1) fail($sformatf("%s: fetch_ready low when the lookup was presented", want.label));
    prefill(want, cycle);
    tick();
    fetch0_valid = 1'b0;
    fetch1_valid = 1'b0;
  endtask

  // Looks up a probe, drawing it again while its answer is unsure.
  task automatic probe(input int kind, input logic [56:0] address, input string label, output answer_t want);
    logic [56:0] candidate;
    int          flipped;
    bit          found;
    found = 1'b0;
    for (int attempt = 0; attempt < TRIES && !found; attempt++) begin
      flipped = -1;
      case (kind)
        0: candidate = alias_btb(address);
        1: candidate = alias_shadow(address);
        2: candidate = alias_return(address);
        3: candidate = flip_one(address, 15, flipped);
        4: candidate = flip_one(address, 13, flipped);
        default: candidate = flip_one(address, 9, flipped);
      endcase
      candidate[4:0] = address[4:0];
      want = predict(candidate, cycle, flipped < 0 ? label : $sformatf("%s bit %0d", label, flipped));
      found = usable(want);

      // BTB tag bits 17:0 equal shadow tag bits 19:2, so a shadow alias often reaches the BTB entries of the
      // block as well. It is drawn again, so that the answer comes from the shadow buffer.
      if ((kind == 1 || kind == 2) && candidate[14:5] == address[14:5] && fold_btb(candidate) == fold_btb(address))
        found = 1'b0;
    end
    if (!found) begin
      fail($sformatf("bench: no usable address for %s", label));
      return;
    end
    look(want);
  endtask

  task automatic update(input logic [56:0] pc, input logic [2:0] btype, input logic [56:0] target,
                        input bit named, input logic [1:0] way);
    bit         accepted;
    int         handshake;
    logic [9:0] set;
    int         chosen;
    upd_valid = 1'b1;
    upd_invalidate = 1'b0;
    upd_pc = pc;
    upd_type = btype;
    upd_target = target;
    upd_way_valid = named;
    upd_way = way;
    accepted = 1'b0;
    for (int wait_cycles = 0; !accepted; wait_cycles++) begin
      if (wait_cycles > 40) begin
        fail("upd_ready stayed low");
        return;
      end
      @(negedge clk);
      accepted = (upd_ready === 1'b1);
      handshake = cycle;
      tick();
    end
    upd_valid = 1'b0;

    set = pc[14:5];
    chosen = named ? int'(way) : lowest_invalid(set);
    if (chosen < 0) begin
      fail("bench: update into a full set");
      return;
    end
    if (target[56:35] != pc[56:35]) begin
      if (named) btb_valid[set][chosen] = 1'b0;
    end else begin
      btb_valid[set][chosen] = 1'b1;
      btb_tag[set][chosen] = fold_btb(pc);
      btb_offset[set][chosen] = pc[4:0];
      btb_type[set][chosen] = btype;
      btb_target[set][chosen] = target[34:0];
    end
    btb_settle[set][chosen] = handshake + SETTLE;
  endtask

  // LINES
  // Bytes up to the exit offset are used. Both blocks hold a direct jump or call and a return on the forward
  // chain, with one-byte NOPs (90) around them.
  task automatic present_line(input int line);
    logic [56:0]  base;
    logic [511:0] data;
    int           exit_offset;

    do begin
      base = 57'(random64());
      base[8:6] = 3'(line);
      base[5:0] = '0;
    end while (set_taken[{base[14:6], 1'b0}] || set_taken[{base[14:6], 1'b1}]);
    base = share_bits(base);
    set_taken[{base[14:6], 1'b0}] = 1'b1;
    set_taken[{base[14:6], 1'b1}] = 1'b1;
    exit_offset = below(4);
    for (int position = 0; position < 64; position++) data[8*position +: 8] = 8'h90;

    for (int half = 0; half < 2; half++) begin
      int          first;
      int          opcode;
      int          length;
      int          jump;
      int          return_start;
      int          last;
      logic [31:0] displacement;
      logic [56:0] target;
      logic [56:0] block;
      bit          in_region;

      first = (half == 0) ? exit_offset + 1 : 32;
      block = base | (57'(half) << 5);
      in_region = 1'b0;
      for (int attempt = 0; attempt < TRIES && !in_region; attempt++) begin
        case (below(3))
          0: opcode = 8'hE8;
          1: opcode = 8'hE9;
          default: opcode = 8'hEB;
        endcase
        length = (opcode == 8'hEB) ? 2 : 5;
        jump = first + below(32 * half + 33 - length - first);
        do return_start = first + below(32 * half + 32 - first);
        while (return_start >= jump && return_start < jump + length);
        last = jump + length - 1;
        displacement = 32'(random64());
        if (opcode == 8'hEB) displacement = {{24{displacement[7]}}, displacement[7:0]};
        target = base + 57'(last + 1) + {{25{displacement[31]}}, displacement};
        in_region = (target[56:35] == base[56:35]);
      end
      if (!in_region) fail("bench: no jump target inside the region of the line");

      data[8*jump +: 8] = 8'(opcode);
      for (int position = 1; position < length; position++)
        data[8*(jump + position) +: 8] = displacement[8*(position - 1) +: 8];
      data[8*return_start +: 8] = 8'hC3;

      shadow_valid[half][base[12:6]] = 1'b1;
      shadow_tag[half][base[12:6]] = fold_shadow(block);
      shadow_offset[half][base[12:6]] = 5'(last);
      shadow_type[half][base[12:6]] = (opcode == 8'hE8) ? 3'd2 : 3'd1;
      shadow_target[half][base[12:6]] = target[34:0];
      shadow_settle[half][base[12:6]] = cycle + LINE_WAIT;
      return_valid[block[8:5]] = 1'b1;
      return_tag[block[8:5]] = fold_return(block);
      return_offset[block[8:5]] = 5'(return_start);
      return_settle[block[8:5]] = cycle + LINE_WAIT;
      line_block[2 * line + half] = block;
    end

    line_in_valid = 1'b1;
    line_in_addr = base[56:6];
    line_in_entry = 6'd0;
    line_in_exit = 6'(exit_offset);
    line_in_data = data;
    tick();
    line_in_valid = 1'b0;
    line_in_data = random64();
  endtask

  // RUN
  // Updates are written before the first line, so no return position is valid while they are looked up.
  task automatic run_updates();
    for (int block = 0; block < BLOCKS; block++) begin
      logic [56:0] address;
      int          branches;
      int          used [3];
      do begin
        address = share_bits(57'(random64()));
        address[4:0] = '0;
      end while (set_taken[address[14:5]]);
      set_taken[address[14:5]] = 1'b1;
      block_address[block] = address;

      // two or three branches, some with a named way
      branches = 2 + block % 2;
      for (int branch = 0; branch < branches; branch++) begin
        logic [4:0]  offset;
        logic [56:0] target;
        bit          named;
        int          way;
        bit          repeated;
        do begin
          offset = 5'(below(32));
          repeated = 1'b0;
          for (int other = 0; other < branch; other++) if (used[other] == int'(offset)) repeated = 1'b1;
        end while (repeated);
        used[branch] = int'(offset);
        if (branch == 0 || offset < block_first[block]) block_first[block] = offset;
        target = {address[56:35], 35'(random64())};
        named = below(2) == 1;
        do way = below(4); while (btb_valid[address[14:5]][way]);
        update(address | 57'(offset), 3'(below(8)), target, named, 2'(way));
      end

      // A target out of the region removes the named way. The flipped bit steps through VA[56:35] from a point
      // set by the seed, so seeds 1 and 2 together flip every region bit. The lowest branch is removed, so
      // that a way left valid shows in slot 0.
      if (branches == 3) begin
        logic [56:0] pc;
        logic [56:0] target;
        int          victim;
        int          flipped;
        victim = 0;
        for (int branch = 1; branch < 3; branch++) if (used[branch] < used[victim]) victim = branch;
        pc = address | 57'(used[victim]);
        flipped = 35 + (region_sweep + 11 * seed) % 22;
        region_sweep++;
        target = {pc[56:35], 35'(random64())};
        target[flipped] = ~target[flipped];
        for (int way = 0; way < 4; way++)
          if (btb_valid[pc[14:5]][way] && btb_offset[pc[14:5]][way] == pc[4:0])
            update(pc, 3'(below(8)), target, 1'b1, 2'(way));
      end
    end
    idle(SETTLE);

    for (int block = 0; block < BLOCKS; block++) begin
      answer_t     want;
      logic [56:0] address;
      address = block_address[block] | 57'(below(int'(block_first[block]) + 1));

      want = predict(address, cycle, $sformatf("updated block %0d", block));
      if (want.hit != 2'b11 || want.source != 2'b00) fail($sformatf("bench: updated block %0d lost a branch", block));
      look(want);

      probe(0, address, $sformatf("BTB alias of updated block %0d", block), want);
      if (want.hit != 2'b11 || want.source != 2'b00)
        fail($sformatf("bench: %s does not reach the entries", want.label));

      probe(3, address, $sformatf("updated block %0d with one BTB tag bit flipped,", block), want);
      if (want.hit != 2'b00) fail($sformatf("bench: %s still hits", want.label));
    end
  endtask

  task automatic run_lines();
    answer_t first_answer [2 * LINES];
    answer_t want;

    for (int line = 0; line < LINES; line++) begin
      present_line(line);
      idle(7);
    end
    idle(LINE_WAIT);

    // shadow answers, each queueing two prefills
    for (int block = 0; block < 2 * LINES; block++) begin
      want = predict(line_block[block], cycle, $sformatf("decoded block %0d", block));
      if (want.hit != 2'b11 || want.source != 2'b11)
        fail($sformatf("bench: decoded block %0d has no shadow jump and return", block));
      first_answer[block] = want;
      look(want);
      idle(5);
    end
    idle(SETTLE);

    // the same blocks from the BTB
    for (int block = 0; block < 2 * LINES; block++) begin
      want = predict(line_block[block], cycle, $sformatf("decoded block %0d after its prefill", block));
      if (want.hit != 2'b11 || want.source != 2'b00 || want.offset != first_answer[block].offset
          || want.btype != first_answer[block].btype)
        fail($sformatf("bench: decoded block %0d is not prefilled", block));
      look(want);
    end

    // aliases and flipped bits of the shadow and return tags
    for (int block = 0; block < 2 * LINES; block++) begin
      logic [56:0] address;
      logic [4:0]  jump_offset;
      logic [4:0]  return_at;
      address = line_block[block];
      jump_offset = shadow_offset[address[5]][address[12:6]];
      return_at = return_offset[address[8:5]];

      probe(0, address, $sformatf("BTB alias of decoded block %0d", block), want);
      if (!holds(want, 1'b0, jump_offset, 1'b0) || !holds(want, 1'b0, return_at, 1'b1))
        fail($sformatf("bench: %s does not reach the prefilled entries", want.label));
      idle(5);

      probe(1, address, $sformatf("shadow alias of decoded block %0d", block), want);
      if (!holds(want, 1'b1, jump_offset, 1'b0))
        fail($sformatf("bench: %s does not reach the shadow jump", want.label));
      idle(5);

      probe(2, address, $sformatf("return alias of decoded block %0d", block), want);
      if (!holds(want, 1'b1, return_at, 1'b1))
        fail($sformatf("bench: %s does not reach the return", want.label));
      idle(5);

      probe(4, address, $sformatf("decoded block %0d with one shadow tag bit flipped,", block), want);
      if (want.hit != 2'b00) fail($sformatf("bench: %s still hits", want.label));
      idle(5);

      probe(5, address, $sformatf("decoded block %0d with one return tag bit flipped,", block), want);
      if (holds(want, 1'b1, return_at, 1'b1)) fail($sformatf("bench: %s still hits the return", want.label));
      idle(5);
    end
  endtask

  // MAIN
  initial begin
    int expected_checks;
    for (int set = 0; set < 1024; set++) begin
      set_taken[set] = 1'b0;
      for (int way = 0; way < 4; way++) begin
        btb_valid[set][way] = 1'b0;
        btb_tag[set][way] = '0;
        btb_offset[set][way] = '0;
        btb_type[set][way] = '0;
        btb_target[set][way] = '0;
        btb_settle[set][way] = 0;
      end
    end
    for (int half = 0; half < 2; half++)
      for (int row = 0; row < 128; row++) begin
        shadow_valid[half][row] = 1'b0;
        shadow_tag[half][row] = '0;
        shadow_offset[half][row] = '0;
        shadow_type[half][row] = '0;
        shadow_target[half][row] = '0;
        shadow_settle[half][row] = 0;
      end
    for (int index = 0; index < 16; index++) begin
      return_valid[index] = 1'b0;
      return_tag[index] = '0;
      return_offset[index] = '0;
      return_settle[index] = 0;
    end
    for (int port = 0; port < 2; port++)
      for (int slot = 0; slot < 8; slot++) expected[port][slot].live = 1'b0;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
      fail("no +period_ns given");
    end
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    drive_ns = period_ns * 0.2;
    rng = 64'h243F_6A88_85A3_08D3 ^ (64'(seed) << 17);
    $display("address run, seed %0d, clock period %0.3f ns", seed, period_ns);

    // both resets over several AXI edges, then the clear
    idle(10);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    watching = 1'b1;
    while (fetch_ready !== 1'b1 || upd_ready !== 1'b1) begin
      tick();
      if (cycle > 400) begin
        fail("fetch_ready or upd_ready never rose after the reset");
        break;
      end
    end
    idle(4);

    run_updates();
    run_lines();
    idle(20);

    finished = 1'b1;
    // three checks an answer, and five for each branch that the plan puts in an answer
    expected_checks = 3 * (3 * BLOCKS + 7 * 2 * LINES) + 5 * (4 * BLOCKS + 8 * 2 * LINES);
    $display("%0d checks, %0d lookups answered of %0d, %0d cycles", checks, answered, looked, cycle);
    if (answered != looked) fail($sformatf("%0d lookups were never answered", looked - answered));
    if (checks < expected_checks)
      fail($sformatf("only %0d checks ran, at least %0d expected", checks, expected_checks));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
