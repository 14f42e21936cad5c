module btb_tb;

  // REGISTER MAP
  localparam logic [11:0] ENABLE_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] COUNTER_BASE = 12'h100;
  localparam int COUNTERS = 11;
  localparam int LOOKUPS = 0;
  localparam int HITS = 1;
  localparam int SHADOW_HITS = 2;
  localparam int CONFLICTS = 3;
  localparam int UPDATES = 4;
  localparam int PREFILL_QUEUED = 5;
  localparam int PREFILL_WRITTEN = 6;
  localparam int PREFILL_DROPPED = 7;
  localparam int LINES_BUFFERED = 8;
  localparam int LINES_SKIPPED = 9;
  localparam int LINES_DECODED = 10;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // CHECK MODES OF A LOOKUP
  localparam int EXACT = 0;                   // compared with the reference, which must be settled
  localparam int AUTO = 1;                    // compared when the reference is settled
  localparam int LOOSE = 2;                   // structural checks only

  // TIMING OF THE REFERENCE
  localparam int SETTLE = 48;                 // cycles after a write before its set is compared again
  localparam int DECODE_WAIT = 48;            // cycles after a lone line before its entries are relied on
  localparam int SYNC_EDGES = 2;
  localparam int CLEAR_ROWS = 256;
  localparam int AXI_TIMEOUT = 400;

  // RUN CONTROL
  // Variables read at time 0 have initial values, because a netlist simulation fills the others with random ones.
  string test;
  int seed;
  real period_ns = 0.0;
  real high_ns;
  real test_ns;
  real drive_ns;
  real engine_ns;
  int cycle = 0;
  int errors;
  int checks;
  int min_checks;
  int max_cycles;
  logic [63:0] rng_state;
  bit monitor_on = 1'b0;
  bit run_ready = 1'b0;
  int counter_count;                          // loop bounds in timed tasks are variables, so that Verilator does
  int pin_counter_count;                      // not unroll the timed code
  int group_count;
  int port_count;
  bit finished = 1'b0;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n;
  logic         axi_rst_n;
  logic         axi_clk_phase;
  logic         fetch0_valid;
  logic [56:0]  fetch0_addr;
  logic         fetch1_valid;
  logic [56:0]  fetch1_addr;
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
  logic         line_in_valid;
  logic [50:0]  line_in_addr;
  logic [5:0]   line_in_entry;
  logic [5:0]   line_in_exit;
  logic [511:0] line_in_data;
  logic         line_out_valid;
  logic [50:0]  line_out_addr;
  logic [5:0]   line_out_entry;
  logic [5:0]   line_out_exit;
  logic [511:0] line_out_data;
  logic         upd_valid;
  logic         upd_ready;
  logic         upd_invalidate;
  logic [56:0]  upd_pc;
  logic [2:0]   upd_type;
  logic [56:0]  upd_target;
  logic         upd_way_valid;
  logic [1:0]   upd_way;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  btb dut (.*);

  // TYPES
  typedef struct packed {
                         logic         taken;
                         logic         exact;
                         logic         conflict;                   // port 1 on the group of port 0
                         logic         no_shadow;                  // port 1 on the shadow macro of port 0
                         logic         cancelled;
                         logic [31:0]  cycle;
                         logic [56:0]  addr;
                         logic [1:0]   hit;
                         logic [1:0]   source;
                         logic [3:0]   way;
                         logic [9:0]   offset;
                         logic [5:0]   btype;
                         logic [113:0] target;
                         } expect_t;

  typedef struct packed {
                         logic         conflict;
                         logic [1:0]   hit;
                         logic [1:0]   source;
                         logic [3:0]   way;
                         logic [9:0]   offset;
                         logic [5:0]   btype;
                         logic [113:0] target;
                         } answer_t;

  typedef struct packed {
                         logic [1:0]  mode;
                         logic [56:0] addr;
                         } plan_t;

  typedef struct packed {
                         logic        invalidate;
                         logic [56:0] pc;
                         logic [2:0]  btype;
                         logic [56:0] target;
                         logic        way_valid;
                         logic [1:0]  way;
                         } update_t;

  typedef struct packed {
                         logic         valid;
                         logic [50:0]  addr;
                         logic [5:0]   entry;
                         logic [5:0]   exit_offset;
                         logic [511:0] data;
                         } line_t;

  typedef struct packed {
                         logic [1:0]   jump_valid;
                         logic [5:0]   jump_type;
                         logic [9:0]   jump_offset;
                         logic [113:0] jump_target;
                         logic [1:0]   return_valid;
                         logic [9:0]   return_offset;
                         } decode_t;

  typedef struct packed {
    logic       valid;                        // 0 when the position ends a chain
    logic [4:0] length;
    logic [1:0] branch;
    logic [5:0] displacement_at;
    logic [2:0] displacement_size;
  } length_t;

  // OPCODE FORMS OF THE LENGTH DECODE
  localparam int FORM_NONE = 0;
  localparam int FORM_M = 1;
  localparam int FORM_MR = 2;
  localparam int FORM_IB = 3;
  localparam int FORM_IW = 4;
  localparam int FORM_IW_IB = 5;
  localparam int FORM_IZ = 6;
  localparam int FORM_IV = 7;
  localparam int FORM_REL32 = 8;
  localparam int FORM_MOFFS = 9;
  localparam int FORM_M_IB = 10;
  localparam int FORM_M_IZ = 11;
  localparam int FORM_M_G3 = 12;
  localparam int FORM_PREFIX = 13;
  localparam int FORM_REX = 14;
  localparam int FORM_INVALID = 15;
  localparam int FORM_ESCAPE = 16;
  localparam int FORM_VEX3 = 17;
  localparam int FORM_VEX2 = 18;
  localparam int FORM_EVEX = 19;
  localparam int FORM_MAP38 = 20;
  localparam int FORM_MAP3A = 21;

  // STIMULUS PLANS
  plan_t fetch_plan0 [int];
  plan_t fetch_plan1 [int];
  int fetch_mode0;
  int fetch_mode1;
  update_t update_fifo [$];
  update_t update_current;
  bit update_presenting;
  bit update_done;
  line_t line_plan [int];
  decode_t line_expect [int];
  int line_mode;                              // 0 idle, 1 junk lines with unused bytes, 2 random mix
  bit axi_ready_random;

  // OBSERVATIONS
  answer_t answer_log0 [int];                 // by lookup cycle
  answer_t answer_log1 [int];
  bit pred_seen0 [int];                       // by answer cycle
  bit pred_seen1 [int];
  int update_cycles [$];
  logic [1:0] ready_log [int];
  int first_update_after_reset;

  // EVENT COUNTS FROM THE PINS
  int events [COUNTERS];
  bit prefill_count_exact;
  bit line_count_exact;
  bit prefill_model_on;
  int forced_conflicts;
  int exact_answers;
  int prefill_settle;
  int lines_unused;
  int cancelled_lookups;

  // BTB REFERENCE
  logic        btb_valid  [1024][4];
  logic [19:0] btb_tag_of [1024][4];
  logic [4:0]  btb_offset [1024][4];
  logic [2:0]  btb_type   [1024][4];
  logic [34:0] btb_target [1024][4];
  bit          way_known  [1024][4];
  int          set_settle [1024];
  logic [1:0]  round_robin [4];
  bit          round_robin_known [4];
  int          group_write_until [4];

  // SHADOW REFERENCE
  logic        shadow_valid  [2][128];
  logic [19:0] shadow_tag_of [2][128];
  logic [2:0]  shadow_type   [2][128];
  logic [4:0]  shadow_offset [2][128];
  logic [56:0] shadow_target [2][128];
  bit          shadow_known  [2][128];
  int          shadow_settle [2][128];
  logic        return_valid  [16];
  logic [15:0] return_tag_of [16];
  logic [4:0]  return_offset [16];
  bit          return_known  [16];
  int          return_settle [16];

  // ENABLES AND RESETS
  logic [3:0] enable_model;
  int enable_settle;
  int core_assert;
  int core_release;
  bit clear_done;
  int ready_cycle;
  int axi_assert;
  int axi_release;
  int decode_positions;

  // AXI MONITOR STATE
  logic [40:0] axi_outputs_even;
  bit axi_outputs_even_valid;
  int reads_outstanding;
  int writes_outstanding;
  bit read_waiting;
  bit write_waiting;
  logic [33:0] read_held;
  logic [1:0] write_held;

  // LOOKUP PIPELINE OF THE REFERENCE
  expect_t pending0 [8];
  expect_t pending1 [8];
  logic [575:0] line_previous;
  bit line_previous_valid;

  // MACRO ACTIVITY
  // The macro models report every edge into the package macro_activity, and the monitor clears it after reading.
  localparam int MACROS = 18;
  localparam int SHADOW_SLOT = 16;

  typedef struct packed {
                         logic        taken0;
                         logic        taken1;
                         logic [56:0] addr0;
                         logic [56:0] addr1;
                         logic        btb_on;                     // ENABLE.lookup, or not yet settled
                         logic        shadow_on;                  // ENABLE.shadow, or not yet settled
                         } macro_lookup_t;

  macro_lookup_t macro_lookups [4];           // by lookup cycle
  int owed_sets [1024];                       // writes that an update, prefill or duplicate may still perform
  int owed_rows [2][128];                     // decoder writes that a line may still perform
  logic [3:0] groups_read_before;
  bit macro_free_before;                      // the last edge ended a cycle of core reset or clear
  int clear_writes [MACROS];
  bit clear_counting;

  // RUN STATE
  bit reset_seen;
  bit traffic_on = 1'b0;
  logic [56:0] traffic_blocks0 [$];
  logic [56:0] traffic_blocks1 [$];
  logic [56:0] traffic_update_blocks [$];

  logic [575:0] case_lines [0:4095];
  logic [143:0] case_expect [0:4095];
  int history_hits [int];
  int history_updates [int];
  bit history_on = 1'b0;
  int workload_slot;
  logic [56:0] random_pool [$];
  int last_unused_line;

  // AXI REQUESTS
  typedef struct packed {
                         logic [11:0] address;
                         logic [31:0] data;
                         logic [3:0]  strobe;
                         } axi_request_t;

  typedef struct packed {
                         logic [31:0] data;
                         logic [1:0]  response;
                         logic [31:0] taken_edge;
                         } axi_reply_t;

  axi_request_t read_requests [$];
  axi_request_t write_requests [$];
  axi_reply_t read_replies [int];
  axi_reply_t write_replies [int];
  int read_tickets;
  int write_tickets;
  int read_served;
  int write_served;

  // Untimed helpers are static methods, which Verilator compiles once rather than inlining at every call.
  class tb;

    // RANDOM NUMBERS
    static function logic [63:0] random64();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state;
    endfunction

    static function int random_below(input int limit);
      logic [63:0] value;
      value = random64();
      return int'(value[62:31] % 32'(limit));
    endfunction

    static function logic [511:0] random512();
      logic [511:0] value;
      for (int word = 0; word < 8; word++) value[64*word +: 64] = random64();
      return value;
    endfunction

    // ADDRESS FIELDS
    static function logic [19:0] btb_tag(input logic [56:0] address);
      return address[34:15] ^ address[54:35] ^ {18'b0, address[56:55]};
    endfunction

    static function logic [19:0] shadow_tag(input logic [56:0] address);
      return address[32:13] ^ address[52:33] ^ {16'b0, address[56:53]};
    endfunction

    static function logic [15:0] return_tag(input logic [56:0] address);
      return address[24:9] ^ address[40:25] ^ address[56:41];
    endfunction

    static function logic [56:0] block_address(input int group, input int row, input int tag_select);
      logic [56:0] address;
      address = '0;
      address[6:5] = group[1:0];
      address[14:7] = row[7:0];
      address[21:15] = tag_select[6:0];
      if (row % 4 == 3) fail($sformatf("bench: block row %0d collides with the junk lines", row));
      return address;
    endfunction

    // CHECKING
    static function void fail(input string message);
      errors++;
      if (errors <= 40) $display("BENCH FAIL cycle %0d: %s", cycle, message);
    endfunction

    static function void check(input bit condition, input string message);
      checks++;
      if (!condition) fail(message);
    endfunction

    static function void check_value(input string what, input logic [127:0] got, input logic [127:0] want);
      checks++;
      if (got !== want) fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, want));
    endfunction

    // STIMULUS
    static function void look(input int port, input int when, input logic [56:0] address, input int mode);
      plan_t item;
      item.mode = mode[1:0];
      item.addr = address;
      if (port == 0) fetch_plan0[when] = item;
      else fetch_plan1[when] = item;
    endfunction

    static function update_t branch_write(input logic [56:0] block, input int offset, input int btype,
                                          input logic [56:0] target, input bit way_valid, input int way);
      update_t item;
      item.invalidate = 1'b0;
      item.pc = {block[56:5], offset[4:0]};
      item.btype = btype[2:0];
      item.target = target;
      item.way_valid = way_valid;
      item.way = way[1:0];
      return item;
    endfunction

    static function update_t branch_invalidate(input logic [56:0] block, input int offset, input bit way_valid,
                                               input int way);
      update_t item;
      item = branch_write(block, offset, 0, random64(), way_valid, way);
      item.invalidate = 1'b1;
      return item;
    endfunction

    static function void send_update(input update_t item);
      update_fifo.push_back(item);
    endfunction

    static function line_t junk_line(input bit unused);
      line_t line;
      line.valid = 1'b1;
      line.addr = random64();
      line.addr[50:35] = 16'hA5A5;
      line.addr[6:0] = 7'h7F;
      line.data = random512();
      if (unused) begin
        line.entry = random_below(24);
        line.exit_offset = 30 + random_below(33);
      end else begin
        line.entry = 6'd0;
        line.exit_offset = 6'd63;
      end
      return line;
    endfunction

    static function bit has_unused(input line_t line);
      return line.valid && (line.entry != 6'd0 || line.exit_offset != 6'd63);
    endfunction

    static function void send_line(input int when, input line_t line, input decode_t result);
      line_plan[when] = line;
      line_expect[when] = result;
    endfunction

    // LINE CONTENTS
    static function logic [511:0] nop_bytes();
      logic [511:0] data;
      for (int position = 0; position < 64; position++) data[8*position +: 8] = 8'h90;
      return data;
    endfunction

    static function logic [511:0] put_byte(input logic [511:0] data, input int position, input logic [7:0] value);
      logic [511:0] result;
      result = data;
      result[8*position +: 8] = value;
      return result;
    endfunction

    static function logic [511:0] put_rel32(input logic [511:0] data, input int position, input logic [7:0] opcode,
                                            input logic [31:0] displacement);
      logic [511:0] result;
      result = put_byte(data, position, opcode);
      for (int index = 0; index < 4; index++) result = put_byte(result, position + 1 + index,
                                                                displacement[8*index +: 8]);
      return result;
    endfunction

    static function logic [511:0] put_rel8(input logic [511:0] data, input int position,
                                           input logic [7:0] displacement);
      return put_byte(put_byte(data, position, 8'hEB), position + 1, displacement);
    endfunction

    static function logic [56:0] jump_target(input logic [56:0] line_address, input int last,
                                             input logic [31:0] displacement);
      logic [56:0] base;
      base = {line_address[56:6], 6'b0};
      return base + 57'(last + 1) + {{25{displacement[31]}}, displacement};
    endfunction

    static function decode_t no_branches();
      return '0;
    endfunction

    static function decode_t with_jump(input decode_t result, input int half, input int btype, input int offset,
                                       input logic [56:0] target);
      decode_t updated;
      updated = result;
      updated.jump_valid[half] = 1'b1;
      updated.jump_type[3*half +: 3] = btype[2:0];
      updated.jump_offset[5*half +: 5] = offset[4:0];
      updated.jump_target[57*half +: 57] = target;
      return updated;
    endfunction

    static function decode_t with_return(input decode_t result, input int half, input int offset);
      decode_t updated;
      updated = result;
      updated.return_valid[half] = 1'b1;
      updated.return_offset[5*half +: 5] = offset[4:0];
      return updated;
    endfunction

    static function line_t make_line(input logic [56:0] address, input int entry, input int exit_offset,
                                     input logic [511:0] data);
      line_t line;
      line.valid = 1'b1;
      line.addr = address[56:6];
      line.entry = entry[5:0];
      line.exit_offset = exit_offset[5:0];
      line.data = data;
      return line;
    endfunction

    // SHADOW REFERENCE UPDATES
    static function void apply_decode(input line_t line, input decode_t result);
      logic [56:0] block;
      int row;
      int index;
      row = int'(line.addr[6:0]);
      for (int half = 0; half < 2; half++) begin
        block = {line.addr, half[0], 5'b0};
        index = {line.addr[2:0], half[0]};
        if (result.jump_valid[half]) begin
          shadow_valid[half][row] = 1'b1;
          shadow_tag_of[half][row] = shadow_tag(block);
          shadow_type[half][row] = result.jump_type[3*half +: 3];
          shadow_offset[half][row] = result.jump_offset[5*half +: 5];
          shadow_target[half][row] = result.jump_target[57*half +: 57];
          shadow_known[half][row] = 1'b1;
        end
        if (result.return_valid[half]) begin
          return_valid[index] = 1'b1;
          return_tag_of[index] = return_tag(block);
          return_offset[index] = result.return_offset[5*half +: 5];
          return_known[index] = 1'b1;
        end
        if (result.jump_valid[half] || result.return_valid[half]) begin
          shadow_settle[half][row] = cycle + DECODE_WAIT;
          return_settle[index] = cycle + DECODE_WAIT;
        end
      end
    endfunction

    // BTB REFERENCE UPDATES
    static function void write_way(input int set, input int way, input logic [19:0] tag, input logic [4:0] offset,
                                   input logic [2:0] btype, input logic [34:0] target);
      btb_valid[set][way] = 1'b1;
      btb_tag_of[set][way] = tag;
      btb_offset[set][way] = offset;
      btb_type[set][way] = btype;
      btb_target[set][way] = target;
    endfunction

    static function int lowest_invalid(input int set);
      for (int way = 0; way < 4; way++) if (!btb_valid[set][way]) return way;
      return -1;
    endfunction

    static function int allocate(input int set, input logic [19:0] tag, input logic [4:0] offset,
                                 input logic [2:0] btype, input logic [34:0] target);
      int way;
      int group;
      group = set % 4;
      way = lowest_invalid(set);
      if (way < 0) begin
        if (!round_robin_known[group]) begin
          forget_set(set);
          return -1;
        end
        way = int'(round_robin[group]);
        round_robin[group] = round_robin[group] + 2'd1;
      end
      write_way(set, way, tag, offset, btype, target);
      return way;
    endfunction

    static function bit known_set(input int set);
      return way_known[set][0] && way_known[set][1] && way_known[set][2] && way_known[set][3];
    endfunction

    static function void forget_set(input int set);
      for (int way = 0; way < 4; way++) way_known[set][way] = 1'b0;
    endfunction

    static function void mark_write(input int set, input int settle_until);
      if (set_settle[set] < settle_until) set_settle[set] = settle_until;
      if (group_write_until[set % 4] < settle_until) group_write_until[set % 4] = settle_until;
    endfunction

    static function void apply_update(input update_t item);
      int set;
      logic [19:0] tag;
      int way;
      set = int'(item.pc[14:5]);
      tag = btb_tag(item.pc);
      mark_write(set, cycle + SETTLE);
      if (!known_set(set)) begin
        if (item.way_valid && (item.invalidate || item.target[56:35] != item.pc[56:35])) btb_valid[set][item.way] = 1'b0;
        else if (item.way_valid) write_way(set, item.way, tag, item.pc[4:0], item.btype, item.target[34:0]);
        else if (!item.invalidate) forget_set(set);
        if (item.way_valid) way_known[set][item.way] = 1'b1;
        return;
      end
      if (item.invalidate || item.target[56:35] != item.pc[56:35]) begin
        if (item.way_valid) btb_valid[set][item.way] = 1'b0;
      end else if (item.way_valid) begin
        write_way(set, item.way, tag, item.pc[4:0], item.btype, item.target[34:0]);
      end else begin
        way = allocate(set, tag, item.pc[4:0], item.btype, item.target[34:0]);
      end
    endfunction

    static function void reset_reference();
      for (int set = 0; set < 1024; set++) begin
        for (int way = 0; way < 4; way++) begin
          btb_valid[set][way] = 1'b0;
          way_known[set][way] = 1'b1;
        end
        set_settle[set] = 0;
        owed_sets[set] = 0;
      end
      for (int half = 0; half < 2; half++) begin
        for (int row = 0; row < 128; row++) begin
          owed_rows[half][row] = 0;
          shadow_valid[half][row] = 1'b0;
          shadow_known[half][row] = 1'b1;
          shadow_settle[half][row] = 0;
        end
      end
      for (int index = 0; index < 16; index++) begin
        return_valid[index] = 1'b0;
        return_known[index] = 1'b1;
        return_settle[index] = 0;
      end
      for (int group = 0; group < 4; group++) begin
        round_robin_known[group] = 1'b0;
        round_robin[group] = 2'd0;
        group_write_until[group] = 0;
      end
      for (int counter = 0; counter < COUNTERS; counter++) events[counter] = 0;
      lines_unused = 0;
    endfunction

    static function void learn_round_robin(input int set, input int way, input logic [19:0] tag,
                                           input logic [4:0] offset,
                                           input logic [2:0] btype, input logic [34:0] target);
      write_way(set, way, tag, offset, btype, target);
      for (int other = 0; other < 4; other++) way_known[set][other] = 1'b1;
      round_robin[set % 4] = 2'(way + 1);
      round_robin_known[set % 4] = 1'b1;
    endfunction

    // EXPECTED ANSWER
    static function expect_t reference_answer(input logic [56:0] address, input bit no_shadow);
      expect_t result;
      int set;
      int start;
      int count;
      int row;
      int index;
      int half;
      logic [19:0] tag;
      int candidate_offset [6];
      bit candidate_shadow [6];
      int candidate_way [6];
      logic [2:0] candidate_type [6];
      logic [56:0] candidate_target [6];
      bit duplicate;
      bit taken [6];
      result = '0;
      set = int'(address[14:5]);
      start = int'(address[4:0]);
      tag = btb_tag(address);
      count = 0;
      if (enable_model[0]) begin
        for (int way = 0; way < 4; way++) begin
          if (btb_valid[set][way] && btb_tag_of[set][way] == tag && int'(btb_offset[set][way]) >= start) begin
            duplicate = 1'b0;
            for (int lower = 0; lower < way; lower++)
              if (btb_valid[set][lower] && btb_tag_of[set][lower] == tag && btb_offset[set][lower] == btb_offset[set][way])
                duplicate = 1'b1;
            if (!duplicate) begin
              candidate_offset[count] = int'(btb_offset[set][way]);
              candidate_shadow[count] = 1'b0;
              candidate_way[count] = way;
              candidate_type[count] = btb_type[set][way];
              candidate_target[count] = {address[56:35], btb_target[set][way]};
              count++;
            end
          end
        end
      end
      if (enable_model[1] && !no_shadow) begin
        half = int'(address[5]);
        row = int'(address[12:6]);
        index = int'(address[8:5]);
        if (shadow_valid[half][row] && shadow_tag_of[half][row] == shadow_tag(address)
            && int'(shadow_offset[half][row]) >= start) begin
          duplicate = 1'b0;
          for (int other = 0; other < count; other++)
            if (candidate_offset[other] == int'(shadow_offset[half][row])) duplicate = 1'b1;
          if (!duplicate) begin
            candidate_offset[count] = int'(shadow_offset[half][row]);
            candidate_shadow[count] = 1'b1;
            candidate_way[count] = 0;
            candidate_type[count] = shadow_type[half][row];
            candidate_target[count] = shadow_target[half][row];
            count++;
          end
        end
        if (return_valid[index] && return_tag_of[index] == return_tag(address) && int'(return_offset[index]) >= start) begin
          duplicate = 1'b0;
          for (int other = 0; other < count; other++)
            if (candidate_offset[other] == int'(return_offset[index])) duplicate = 1'b1;
          if (!duplicate) begin
            candidate_offset[count] = int'(return_offset[index]);
            candidate_shadow[count] = 1'b1;
            candidate_way[count] = 0;
            candidate_type[count] = 3'd3;
            candidate_target[count] = '0;
            count++;
          end
        end
      end
      for (int other = 0; other < 6; other++) taken[other] = 1'b0;
      for (int slot = 0; slot < 2; slot++) begin
        int best;
        best = -1;
        for (int other = 0; other < count; other++)
          if (!taken[other] && (best < 0 || candidate_offset[other] < candidate_offset[best])) best = other;
        if (best >= 0) begin
          taken[best] = 1'b1;
          result.hit[slot] = 1'b1;
          result.source[slot] = candidate_shadow[best];
          result.way[2*slot +: 2] = candidate_way[best][1:0];
          result.offset[5*slot +: 5] = candidate_offset[best][4:0];
          result.btype[3*slot +: 3] = candidate_type[best];
          result.target[57*slot +: 57] = candidate_target[best];
        end
      end
      return result;
    endfunction

    static function bit reference_settled(input logic [56:0] address, input bit no_shadow, input int now);
      int set;
      int half;
      int row;
      int index;
      set = int'(address[14:5]);
      half = int'(address[5]);
      row = int'(address[12:6]);
      index = int'(address[8:5]);
      if (enable_settle > now) return 1'b0;
      if (enable_model[0] && (!known_set(set) || set_settle[set] > now)) return 1'b0;
      if (enable_model[1] && !no_shadow) begin
        if (!shadow_known[half][row] || shadow_settle[half][row] > now) return 1'b0;
        if (!return_known[index] || return_settle[index] > now) return 1'b0;
      end
      return 1'b1;
    endfunction

    static function void note_duplicates(input logic [56:0] address);
      int set;
      logic [19:0] tag;
      set = int'(address[14:5]);
      tag = btb_tag(address);
      if (!enable_model[0]) return;
      for (int way = 1; way < 4; way++) begin
        if (!(way_known[set][way] && btb_valid[set][way] && btb_tag_of[set][way] == tag)) continue;
        for (int lower = 0; lower < way; lower++) begin
          if (!way_known[set][lower]) begin
            // the unknown lower way may hold the same branch, and this one be removed as its duplicate
            way_known[set][way] = 1'b0;
          end else if (btb_valid[set][lower] && btb_tag_of[set][lower] == tag
                       && btb_offset[set][lower] == btb_offset[set][way]) begin
            if (int'(btb_offset[set][way]) >= int'(address[4:0])) btb_valid[set][way] = 1'b0;
            else way_known[set][way] = 1'b0;
            if (group_write_until[set % 4] < cycle + SETTLE) group_write_until[set % 4] = cycle + SETTLE;
          end
        end
      end
    endfunction

    // PREFILL REFERENCE
    static function void offer_prefill(input logic [56:0] address, input logic [4:0] offset, input logic [2:0] btype,
                                       input logic [56:0] target);
      int set;
      logic [19:0] tag;
      bit present;
      int way;
      set = int'(address[14:5]);
      tag = btb_tag(address);
      if (!enable_model[0]) begin
        // with lookups off the BTB is not read, so the prefill may repeat a branch it holds
        prefill_count_exact = 1'b0;
        mark_write(set, cycle + prefill_settle);
        forget_set(set);
        return;
      end
      present = 1'b0;
      for (int other = 0; other < 4; other++)
        if (btb_valid[set][other] && btb_tag_of[set][other] == tag && btb_offset[set][other] == offset) present = 1'b1;
      if (present) begin
        events[PREFILL_DROPPED]++;
        return;
      end
      events[PREFILL_QUEUED]++;
      events[PREFILL_WRITTEN]++;
      mark_write(set, cycle + prefill_settle);
      if (known_set(set)) way = allocate(set, tag, offset, btype, target[34:0]);
      else forget_set(set);
    endfunction

    // CHECKS OF EVERY CYCLE
    static function bit core_in_reset(input int now);
      return now >= core_assert + SYNC_EDGES && (core_release < core_assert || now < core_release + SYNC_EDGES);
    endfunction

    static function bit axi_in_reset(input int now);
      return now >= axi_assert + 2 * SYNC_EDGES && (axi_release < axi_assert || now < axi_release + 2 * SYNC_EDGES);
    endfunction

    static function void monitor_resets();
      if (core_in_reset(cycle)) begin
        check(fetch_ready === 1'b0 && upd_ready === 1'b0,
              "fetch_ready or upd_ready high while the core domain is in reset");
        if (!reset_seen) begin
          reset_reference();
          for (int slot = 0; slot < 8; slot++) begin
            if (pending0[slot].taken && int'(pending0[slot].cycle) > cycle - 5) cancelled_lookups++;
            if (pending1[slot].taken && int'(pending1[slot].cycle) > cycle - 5) cancelled_lookups++;
            pending0[slot].cancelled = 1'b1;
            pending1[slot].cancelled = 1'b1;
          end
          reset_seen = 1'b1;
          clear_done = 1'b0;
        end
      end else begin
        reset_seen = 1'b0;
        if (!clear_done) begin
          if (fetch_ready === 1'b1) begin
            clear_done = 1'b1;
            ready_cycle = cycle;
            first_update_after_reset = -1;
            check(cycle - core_release >= SYNC_EDGES + CLEAR_ROWS && cycle - core_release <= SYNC_EDGES + CLEAR_ROWS + 2,
                  $sformatf("fetch_ready rose %0d cycles after rst_n was released", cycle - core_release));
            check(upd_ready === 1'b1, "upd_ready did not rise with fetch_ready after the clear");
          end else begin
            check(upd_ready === 1'b0, "upd_ready high during the clear");
            if (cycle - core_release == SYNC_EDGES + CLEAR_ROWS + 3) fail("fetch_ready still low after the clear");
          end
        end else begin
          check(fetch_ready === 1'b1, "fetch_ready fell outside a core reset");
        end
      end
      ready_log[cycle] = {fetch_ready, upd_ready};
    endfunction

    static function void monitor_line_bus();
      logic [575:0] current;
      current = {line_in_valid, line_in_addr, line_in_entry, line_in_exit, line_in_data};
      if (line_previous_valid) begin
        checks++;
        if ({line_out_valid, line_out_addr, line_out_entry, line_out_exit, line_out_data} !== line_previous)
          fail("line_out differs from line_in of the cycle before");
      end
      line_previous = current;
      line_previous_valid = 1'b1;
      if (line_in_valid && (line_in_entry != 6'd0 || line_in_exit != 6'd63)) begin
        owed_rows[0][line_in_addr[6:0]]++;
        owed_rows[1][line_in_addr[6:0]]++;
      end
      if (line_in_valid && (line_in_entry != 6'd0 || line_in_exit != 6'd63) && enable_model[3]
          && !core_in_reset(cycle) && clear_done)
        lines_unused++;
    endfunction

    static function void monitor_unknown();
      if (!clear_done) return;
      checks++;
      if ($isunknown({fetch_ready, upd_ready, pred0_valid, pred1_valid, line_out_valid, axi_awready, axi_wready,
                      axi_bvalid, axi_arready, axi_rvalid}))
        fail("a control output is unknown");
      if (pred0_valid === 1'b1 && $isunknown({pred0_conflict, pred0_hit, pred0_source}))
        fail("pred0 control fields are unknown");
      if (pred1_valid === 1'b1 && $isunknown({pred1_conflict, pred1_hit, pred1_source}))
        fail("pred1 control fields are unknown");
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) fail("axi_bresp is unknown");
      if (axi_rvalid === 1'b1 && $isunknown({axi_rresp, axi_rdata})) fail("axi_rresp or axi_rdata is unknown");
    endfunction

    static function expect_t lookup_expect(input logic [56:0] address, input int mode, input bit conflict,
                                           input bit no_shadow);
      expect_t result;
      bit settled;
      if (conflict) result = '0;
      else result = reference_answer(address, no_shadow);
      settled = reference_settled(address, no_shadow, cycle);
      result.taken = 1'b1;
      result.exact = (mode != LOOSE) && (conflict || settled);
      result.conflict = conflict;
      result.no_shadow = no_shadow;
      result.cancelled = 1'b0;
      result.cycle = cycle;
      result.addr = address;
      if (mode == EXACT && !result.exact) fail($sformatf("bench: lookup of 0x%0h is not comparable", address));
      if (!conflict) note_duplicates(address);
      return result;
    endfunction

    static function void monitor_lookups();
      bit taken0;
      bit taken1;
      bit conflict1;
      bit no_shadow1;
      bit unsure;
      taken0 = fetch0_valid === 1'b1 && fetch_ready === 1'b1;
      taken1 = fetch1_valid === 1'b1 && fetch_ready === 1'b1;
      unsure = 1'b0;
      conflict1 = taken0 && taken1 && fetch0_addr[6:5] == fetch1_addr[6:5] && enable_model[0];
      no_shadow1 = taken0 && taken1 && fetch0_addr[5] == fetch1_addr[5];
      if (enable_settle > cycle && taken0 && taken1 && fetch0_addr[6:5] == fetch1_addr[6:5]) begin
        conflict1 = 1'b0;
        unsure = 1'b1;
      end
      pending0[cycle % 8] = '0;
      pending1[cycle % 8] = '0;
      note_macro_lookups(taken0, taken1);
      if (taken0) begin
        events[LOOKUPS]++;
        pending0[cycle % 8] = lookup_expect(fetch0_addr, fetch_mode0, 1'b0, 1'b0);
      end
      if (taken1) begin
        events[LOOKUPS]++;
        pending1[cycle % 8] = lookup_expect(fetch1_addr, unsure ? LOOSE : fetch_mode1, conflict1, no_shadow1);
      end
    endfunction

    // A lookup may leave an invalidate behind for each way that holds a copy of a lower way, and for up to
    // three ways when its set is not known or not settled.
    static function int duplicates_possible(input logic [56:0] address);
      int set;
      int count;
      logic [19:0] tag;
      set = int'(address[14:5]);
      tag = btb_tag(address);
      if (!known_set(set) || set_settle[set] > cycle) return 3;
      count = 0;
      for (int way = 1; way < 4; way++) begin
        bit copy;
        copy = 1'b0;
        for (int lower = 0; lower < way; lower++)
          if (btb_valid[set][way] && btb_valid[set][lower] && btb_tag_of[set][way] == tag
              && btb_tag_of[set][lower] == tag && btb_offset[set][way] == btb_offset[set][lower])
            copy = 1'b1;
        if (copy) count++;
      end
      return count;
    endfunction

    static function void note_macro_lookups(input bit taken0, input bit taken1);
      macro_lookup_t item;
      item.taken0 = taken0;
      item.taken1 = taken1;
      item.addr0 = fetch0_addr;
      item.addr1 = fetch1_addr;
      item.btb_on = enable_model[0] || enable_settle > cycle;
      item.shadow_on = enable_model[1] || enable_settle > cycle;
      macro_lookups[cycle % 4] = item;
      if (taken0) owed_sets[fetch0_addr[14:5]] += duplicates_possible(fetch0_addr);
      if (taken1) owed_sets[fetch1_addr[14:5]] += duplicates_possible(fetch1_addr);
    endfunction

    // MACRO ENABLES AND CLOCK GATES
    // Checks the edge that ended the last cycle. Its macro inputs belong to the lookups taken in the cycle
    // before it, and the clock of a group may run one edge more for the compare.
    static function void monitor_macros();
      macro_lookup_t lookups;
      logic [3:0] groups_read;
      logic [3:0] groups_enabled;
      int reads;
      int writes;
      int btb_writes;
      bit free;
      bit in_reset;
      logic [7:0] row;
      int set;
      lookups = macro_lookups[(cycle + 2) % 4];
      free = macro_free_before;
      in_reset = core_in_reset(cycle - 1);
      groups_read = '0;
      groups_enabled = '0;
      btb_writes = 0;

      checks++;
      for (int slot = 0; slot < MACROS; slot++)
        if (macro_activity::macro_clocks[slot] > 1)
          fail($sformatf("macro slot %0d clocked %0d times in one cycle", slot, macro_activity::macro_clocks[slot]));

      // BANK GROUPS
      for (int group = 0; group < 4; group++) begin
        reads = 0;
        writes = 0;
        for (int way = 0; way < 4; way++) begin
          if (macro_activity::macro_reads[4 * group + way]) reads++;
          if (macro_activity::macro_writes[4 * group + way]) writes++;
        end
        if (reads > 0) groups_read[group] = 1'b1;
        if (reads + writes > 0) groups_enabled[group] = 1'b1;
        if (free) begin
          if (!in_reset && reads > 0) fail($sformatf("group %0d read during the clear", group));
        end else begin
          checks++;
          if (reads > 0 && writes > 0) fail($sformatf("group %0d read and written at one edge", group));
          if (reads > 0) begin
            if (reads != 4) fail($sformatf("group %0d read in %0d ways", group, reads));
            row = (lookups.taken0 && lookups.addr0[6:5] == group) ? lookups.addr0[14:7] : lookups.addr1[14:7];
            if (!(lookups.btb_on && ((lookups.taken0 && lookups.addr0[6:5] == group)
                                     || (lookups.taken1 && lookups.addr1[6:5] == group))))
              fail($sformatf("group %0d read with no lookup of it in the cycle before", group));
            else
              for (int way = 0; way < 4; way++)
                if (macro_activity::macro_reads[4 * group + way] && macro_activity::macro_read_row[4 * group + way] != row)
                  fail($sformatf("group %0d way %0d read at row %0d, the lookup wants row %0d", group, way,
                                 macro_activity::macro_read_row[4 * group + way], row));
          end
          for (int way = 0; way < 4; way++) begin
            if (!macro_activity::macro_writes[4 * group + way]) continue;
            btb_writes++;
            set = int'({macro_activity::macro_write_row[4 * group + way], 2'(group)});
            if (owed_sets[set] > 0) owed_sets[set]--;
            else fail($sformatf("group %0d way %0d written in set %0d with no update, prefill or duplicate of it",
                                group, way, set));
          end
          if (macro_activity::macro_clocks[4 * group] > 0 && !groups_enabled[group] && !groups_read_before[group])
            fail($sformatf("clock of group %0d runs with no access at this edge or a read at the one before", group));
        end
      end
      if (!free) check(btb_writes <= 1, $sformatf("%0d BTB macros written at one edge", btb_writes));

      // SHADOW MACROS
      for (int half = 0; half < 2; half++) begin
        if (free) begin
          if (!in_reset && macro_activity::macro_reads[SHADOW_SLOT + half])
            fail($sformatf("shadow macro %0d read during the clear", half));
          continue;
        end
        checks++;
        if (macro_activity::macro_reads[SHADOW_SLOT + half]) begin
          row = (lookups.taken0 && lookups.addr0[5] == half) ? {1'b0, lookups.addr0[12:6]} : {1'b0, lookups.addr1[12:6]};
          if (!(lookups.shadow_on && ((lookups.taken0 && lookups.addr0[5] == half)
                                      || (lookups.taken1 && lookups.addr1[5] == half))))
            fail($sformatf("shadow macro %0d read with no lookup of it in the cycle before", half));
          else if (macro_activity::macro_read_row[SHADOW_SLOT + half] != row)
            fail($sformatf("shadow macro %0d read at row %0d, the lookup wants row %0d", half,
                           macro_activity::macro_read_row[SHADOW_SLOT + half], row));
        end
        if (macro_activity::macro_writes[SHADOW_SLOT + half]) begin
          row = macro_activity::macro_write_row[SHADOW_SLOT + half];
          if (row < 8'd128 && owed_rows[half][row] > 0) owed_rows[half][row]--;
          else fail($sformatf("shadow macro %0d written at row %0d with no line of it", half, row));
        end
      end

      // CLEAR
      // Every slot must see exactly one clear, which also shows that each model found its own name.
      if (free && !in_reset) begin
        clear_counting = 1'b1;
        for (int slot = 0; slot < MACROS; slot++) if (macro_activity::macro_writes[slot]) clear_writes[slot]++;
      end else if (in_reset) begin
        for (int slot = 0; slot < MACROS; slot++) clear_writes[slot] = 0;
      end else if (clear_counting) begin
        clear_counting = 1'b0;
        for (int slot = 0; slot < MACROS; slot++) begin
          check(clear_writes[slot] == (slot < SHADOW_SLOT ? CLEAR_ROWS : CLEAR_ROWS / 2),
                $sformatf("macro slot %0d written %0d times in the clear", slot, clear_writes[slot]));
          clear_writes[slot] = 0;
        end
      end

      groups_read_before = groups_read;
      clear_macro_activity();
    endfunction

    static function void clear_macro_activity();
      for (int slot = 0; slot < MACROS; slot++) begin
        macro_activity::macro_clocks[slot] = 0;
        macro_activity::macro_reads[slot] = 1'b0;
        macro_activity::macro_writes[slot] = 1'b0;
      end
    endfunction

    static function void check_answer(input int port, input expect_t want, input answer_t got);
      int start;
      string name;
      bit forced;
      name = $sformatf("pred%0d for the lookup of 0x%0h in cycle %0d", port, want.addr, want.cycle);
      start = int'(want.addr[4:0]);

      // structure
      checks++;
      if (got.conflict && got.hit != 2'b00) fail({name, ": conflict with a branch"});
      if (got.hit == 2'b10) fail({name, ": slot 1 without slot 0"});
      if (want.conflict && !got.conflict) fail({name, ": two lookups to one group and no conflict on port 1"});
      for (int slot = 0; slot < 2; slot++) begin
        if (got.hit[slot]) begin
          if (int'(got.offset[5*slot +: 5]) < start) fail({name, ": branch before the start byte"});
          if (got.source[slot]) begin
            if (want.no_shadow) fail({name, ": shadow branch on port 1 with both ports on one shadow macro"});
            if (got.way[2*slot +: 2] != 2'd0) fail({name, ": shadow branch with a way"});
            if (got.btype[3*slot +: 3] == 3'd3) begin
              if (got.target[57*slot +: 57] != '0) fail({name, ": shadow return with a target"});
            end else if (got.btype[3*slot +: 3] == 3'd1 || got.btype[3*slot +: 3] == 3'd2) begin
              if (got.target[57*slot + 35 +: 22] != want.addr[56:35])
                fail({name, ": shadow target out of the region"});
            end else begin
              fail({name, ": shadow branch of a type the decoder does not produce"});
            end
            if (enable_settle <= int'(want.cycle) && !enable_model[1])
              fail({name, ": shadow branch with shadow answers off"});
          end else begin
            if (got.target[57*slot + 35 +: 22] != want.addr[56:35])
              fail({name, ": BTB target not in the fetch region"});
            if (enable_settle <= int'(want.cycle) && !enable_model[0]) fail({name, ": BTB branch with lookups off"});
          end
        end
      end
      if (got.hit == 2'b11 && got.offset[9:5] <= got.offset[4:0]) fail({name, ": slots out of order"});

      // content
      if (!want.exact) return;
      exact_answers++;
      forced = got.conflict && !want.conflict;
      if (forced) begin
        checks++;
        if (group_write_until[want.addr[6:5]] >= int'(want.cycle)) forced_conflicts++;
        else fail({name, ": conflict with no lookup or write on its group"});
        return;
      end
      check_value({name, " hit"}, got.hit, want.hit);
      check_value({name, " source"}, got.source & got.hit, want.source & want.hit);
      for (int slot = 0; slot < 2; slot++) begin
        if (want.hit[slot] && got.hit[slot]) begin
          check_value($sformatf("%s slot %0d way", name, slot), got.way[2*slot +: 2], want.way[2*slot +: 2]);
          check_value($sformatf("%s slot %0d offset", name, slot), got.offset[5*slot +: 5], want.offset[5*slot +: 5]);
          check_value($sformatf("%s slot %0d type", name, slot), got.btype[3*slot +: 3], want.btype[3*slot +: 3]);
          check_value($sformatf("%s slot %0d target", name, slot), got.target[57*slot +: 57],
                      want.target[57*slot +: 57]);
        end
      end
    endfunction

    static function void monitor_port(input int port, input expect_t want, input logic valid, input answer_t got);
      bit expected;
      expected = want.taken && int'(want.cycle) == cycle - 5 && !want.cancelled;
      checks++;
      if (valid !== expected) begin
        if (expected) fail($sformatf("pred%0d_valid low for the lookup of cycle %0d", port, cycle - 5));
        else fail($sformatf("pred%0d_valid high with no lookup five cycles before", port));
      end
      if (valid === 1'b1) begin
        if (port == 0) pred_seen0[cycle] = 1'b1;
        else pred_seen1[cycle] = 1'b1;
      end
      if (!(valid === 1'b1 && expected)) return;
      if (port == 0) answer_log0[want.cycle] = got;
      else answer_log1[want.cycle] = got;
      check_answer(port, want, got);
      if (got.conflict) events[CONFLICTS]++;
      if ((got.hit & ~got.source) != 2'b00) events[HITS]++;
      if ((got.hit & got.source) != 2'b00) events[SHADOW_HITS]++;
      if (!got.conflict && (enable_model[2] || enable_settle > cycle))
        for (int slot = 0; slot < 2; slot++)
          if (got.hit[slot] && got.source[slot]) owed_sets[want.addr[14:5]]++;
      if (got.conflict || !prefill_model_on) return;
      if (enable_settle > cycle && (got.hit & got.source) != 2'b00) prefill_count_exact = 1'b0;
      if (!enable_model[2]) return;
      for (int slot = 0; slot < 2; slot++)
        if (got.hit[slot] && got.source[slot])
          offer_prefill(want.addr, got.offset[5*slot +: 5], got.btype[3*slot +: 3], got.target[57*slot +: 57]);
    endfunction

    static function void monitor_predictions();
      answer_t got0;
      answer_t got1;
      got0 = {pred0_conflict, pred0_hit, pred0_source, pred0_way, pred0_offset, pred0_type, pred0_target};
      got1 = {pred1_conflict, pred1_hit, pred1_source, pred1_way, pred1_offset, pred1_type, pred1_target};
      monitor_port(0, pending0[(cycle + 3) % 8], pred0_valid, got0);
      monitor_port(1, pending1[(cycle + 3) % 8], pred1_valid, got1);
    endfunction

    static function void monitor_updates();
      if (!(upd_valid === 1'b1 && upd_ready === 1'b1)) return;
      check(update_presenting && !update_done && upd_pc == update_current.pc,
            "bench: update handshake without an update");
      events[UPDATES]++;
      if (update_current.way_valid
          || (!update_current.invalidate && update_current.target[56:35] == update_current.pc[56:35]))
        owed_sets[update_current.pc[14:5]]++;
      apply_update(update_current);
      update_cycles.push_back(cycle);
      if (first_update_after_reset < 0) first_update_after_reset = cycle;
      update_done = 1'b1;
    endfunction

    static function void monitor_axi();
      logic [40:0] outputs;
      outputs = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp};
      if (cycle % 2 == 0) begin
        axi_outputs_even = outputs;
        axi_outputs_even_valid = 1'b1;
        return;
      end
      if (axi_outputs_even_valid) begin
        checks++;
        if (outputs !== axi_outputs_even) fail("an AXI output changed at a mid edge");
      end
      if (axi_in_reset(cycle - 1)) begin
        checks++;
        if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) fail("AXI ready high in the AXI reset");
        if (cycle - 1 >= axi_assert + 2 * SYNC_EDGES + 2 && (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
          fail("AXI response still pending in the AXI reset");
        reads_outstanding = 0;
        writes_outstanding = 0;
        read_waiting = 1'b0;
        write_waiting = 1'b0;
        return;
      end
      checks++;
      if (axi_awready !== axi_wready) fail("axi_awready and axi_wready differ");
      if (axi_rvalid === 1'b1 && reads_outstanding == 0) fail("axi_rvalid with no read outstanding");
      if (axi_bvalid === 1'b1 && writes_outstanding == 0) fail("axi_bvalid with no write outstanding");
      if (read_waiting && (axi_rvalid !== 1'b1 || {axi_rdata, axi_rresp} !== read_held))
        fail("read response changed before axi_rready");
      if (write_waiting && (axi_bvalid !== 1'b1 || axi_bresp !== write_held))
        fail("write response changed before axi_bready");
      if (axi_arvalid && axi_arready) reads_outstanding++;
      if (axi_rvalid && axi_rready) reads_outstanding--;
      if (axi_awvalid && axi_awready) writes_outstanding++;
      if (axi_bvalid && axi_bready) writes_outstanding--;
      read_waiting = axi_rvalid === 1'b1 && axi_rready !== 1'b1;
      read_held = {axi_rdata, axi_rresp};
      write_waiting = axi_bvalid === 1'b1 && axi_bready !== 1'b1;
      write_held = axi_bresp;
    endfunction

    // REGISTER NAMES
    static function logic [11:0] counter_address(input int index);
      return COUNTER_BASE + 12'(4 * index);
    endfunction

    static function string counter_name(input int index);
      case (index)
        LOOKUPS: return "LOOKUPS";
        HITS: return "HITS";
        SHADOW_HITS: return "SHADOW_HITS";
        CONFLICTS: return "CONFLICTS";
        UPDATES: return "UPDATES";
        PREFILL_QUEUED: return "PREFILL_QUEUED";
        PREFILL_WRITTEN: return "PREFILL_WRITTEN";
        PREFILL_DROPPED: return "PREFILL_DROPPED";
        LINES_BUFFERED: return "LINES_BUFFERED";
        LINES_SKIPPED: return "LINES_SKIPPED";
        default: return "LINES_DECODED";
      endcase
    endfunction

    // ANSWER LOG
    static function answer_t answer_of(input int port, input int when);
      if (port == 0 && answer_log0.exists(when)) return answer_log0[when];
      if (port == 1 && answer_log1.exists(when)) return answer_log1[when];
      fail($sformatf("no answer on port %0d for the lookup of cycle %0d", port, when));
      return '0;
    endfunction

    static function void expect_slot(input int port, input int when, input int slot, input bit source, input int way,
                                     input int offset, input int btype);
      answer_t got;
      string name;
      got = answer_of(port, when);
      name = $sformatf("pred%0d slot %0d for the lookup of cycle %0d", port, slot, when);
      check_value({name, " hit"}, got.hit[slot], 1'b1);
      check_value({name, " source"}, got.source[slot], source);
      check_value({name, " way"}, got.way[2*slot +: 2], way[1:0]);
      check_value({name, " offset"}, got.offset[5*slot +: 5], offset[4:0]);
      check_value({name, " type"}, got.btype[3*slot +: 3], btype[2:0]);
    endfunction

    static function void expect_hits(input int port, input int when, input logic [1:0] hit);
      answer_t got;
      got = answer_of(port, when);
      check_value($sformatf("pred%0d hit for the lookup of cycle %0d", port, when), got.hit, hit);
    endfunction

    // TEST HELPERS
    static function logic [56:0] target_in(input logic [56:0] block);
      logic [56:0] target;
      target = random64();
      target[56:35] = block[56:35];
      return target;
    endfunction

    static function logic [56:0] at_byte(input logic [56:0] block, input int start);
      return {block[56:5], start[4:0]};
    endfunction

    static function bit pred_seen(input int port, input int when);
      if (port == 0) return pred_seen0.exists(when);
      return pred_seen1.exists(when);
    endfunction

    static function void offer_prefill_known(input logic [56:0] block, input int offset);
      int half;
      int row;
      int index;
      half = int'(block[5]);
      row = int'(block[12:6]);
      index = int'(block[8:5]);
      if (shadow_valid[half][row] && int'(shadow_offset[half][row]) == offset)
        void'(allocate(int'(block[14:5]), btb_tag(block), 5'(offset), shadow_type[half][row],
                       shadow_target[half][row][34:0]));
      else if (return_valid[index] && int'(return_offset[index]) == offset)
        void'(allocate(int'(block[14:5]), btb_tag(block), 5'(offset), 3'd3, '0));
      else
        fail("bench: prefill of a branch the reference does not hold");
    endfunction

    // DECODE CASES
    static function decode_t expected_decode(input logic [143:0] word);
      decode_t result;
      result = '0;
      for (int half = 0; half < 2; half++) begin
        result.jump_valid[half] = word[72*half + 71];
        result.jump_type[3*half +: 3] = word[72*half + 68 +: 3];
        result.jump_offset[5*half +: 5] = word[72*half + 63 +: 5];
        result.jump_target[57*half +: 57] = word[72*half + 6 +: 57];
        result.return_valid[half] = word[72*half + 5];
        result.return_offset[5*half +: 5] = word[72*half +: 5];
      end
      return result;
    endfunction

    // LENGTH DECODE
    static function int one_byte_form(input logic [7:0] opcode);
      case (opcode) inside
        8'h06, 8'h07, 8'h0E, 8'h16, 8'h17, 8'h1E, 8'h1F, 8'h27, 8'h2F, 8'h37, 8'h3F, 8'h60, 8'h61, 8'h82, 8'h9A,
        8'hD4, 8'hD5, 8'hD6, 8'hEA: return FORM_INVALID;
        8'h26, 8'h2E, 8'h36, 8'h3E, 8'h64, 8'h65, 8'h66, 8'h67, 8'hF0, 8'hF2, 8'hF3: return FORM_PREFIX;
        [8'h40:8'h4F]: return FORM_REX;
        8'h0F: return FORM_ESCAPE;
        8'h62: return FORM_EVEX;
        8'hC4: return FORM_VEX3;
        8'hC5: return FORM_VEX2;
        [8'h00:8'h03], [8'h08:8'h0B], [8'h10:8'h13], [8'h18:8'h1B], [8'h20:8'h23], [8'h28:8'h2B], [8'h30:8'h33],
        [8'h38:8'h3B], 8'h63, [8'h84:8'h8F], [8'hD0:8'hD3], [8'hD8:8'hDF], 8'hFE, 8'hFF: return FORM_M;
        8'h04, 8'h0C, 8'h14, 8'h1C, 8'h24, 8'h2C, 8'h34, 8'h3C, 8'h6A, [8'h70:8'h7F], 8'hA8, [8'hB0:8'hB7], 8'hCD,
        [8'hE0:8'hE7], 8'hEB: return FORM_IB;
        8'h05, 8'h0D, 8'h15, 8'h1D, 8'h25, 8'h2D, 8'h35, 8'h3D, 8'h68, 8'hA9: return FORM_IZ;
        [8'hB8:8'hBF]: return FORM_IV;
        8'hC2, 8'hCA: return FORM_IW;
        8'hC8: return FORM_IW_IB;
        8'hE8, 8'hE9: return FORM_REL32;
        [8'hA0:8'hA3]: return FORM_MOFFS;
        8'h6B, 8'h80, 8'h83, 8'hC0, 8'hC1, 8'hC6: return FORM_M_IB;
        8'h69, 8'h81, 8'hC7: return FORM_M_IZ;
        8'hF6, 8'hF7: return FORM_M_G3;
        default: return FORM_NONE;
      endcase
    endfunction

    static function int two_byte_form(input logic [7:0] opcode);
      case (opcode) inside
        [8'h04:8'h0C], 8'h0E, [8'h30:8'h37], 8'h39, [8'h3B:8'h3F], 8'h77, [8'hA0:8'hA2], [8'hA8:8'hAA],
        [8'hC8:8'hCF]: return FORM_NONE;
        [8'h20:8'h23]: return FORM_MR;
        8'h0F, [8'h70:8'h73], 8'hA4, 8'hAC, 8'hBA, 8'hC2, [8'hC4:8'hC6]: return FORM_M_IB;
        [8'h80:8'h8F]: return FORM_REL32;
        8'h38: return FORM_MAP38;
        8'h3A: return FORM_MAP3A;
        default: return FORM_M;
      endcase
    endfunction

    // Decodes the instruction that starts at one position of a line, as the length decoder must.
    static function length_t decode_length(input logic [511:0] data, input int position);
      length_t result;
      int cursor;
      int form;
      int map;
      int immediate;
      int displacement;
      logic [7:0] value;
      logic [7:0] opcode;
      logic [7:0] modrm;
      bit operand_16;
      bit address_32;
      bit rex_w;
      bit vector;
      bit has_modrm;
      bit ignore_mod;
      result = '0;
      cursor = position;
      operand_16 = 1'b0;
      address_32 = 1'b0;
      rex_w = 1'b0;

      // prefix run
      forever begin
        if (cursor > 63) return result;
        value = data[8*cursor +: 8];
        form = one_byte_form(value);
        if (form == FORM_PREFIX) begin
          if (value == 8'h66) operand_16 = 1'b1;
          if (value == 8'h67) address_32 = 1'b1;
          rex_w = 1'b0;
        end else if (form == FORM_REX) begin
          rex_w = value[3];
        end else begin
          break;
        end
        cursor++;
      end

      // opcode and its map
      opcode = value;
      vector = 1'b0;
      map = 0;
      if (form == FORM_INVALID) return result;
      if (form == FORM_ESCAPE) begin
        cursor++;
        if (cursor > 63) return result;
        opcode = data[8*cursor +: 8];
        form = two_byte_form(opcode);
        if (form == FORM_MAP38 || form == FORM_MAP3A) begin
          cursor++;
          if (cursor > 63) return result;
          opcode = data[8*cursor +: 8];
          form = (form == FORM_MAP38) ? FORM_M : FORM_M_IB;
        end
        cursor++;
      end else if (form == FORM_VEX2 || form == FORM_VEX3 || form == FORM_EVEX) begin
        vector = 1'b1;
        if (cursor + 1 > 63) return result;
        value = data[8*(cursor + 1) +: 8];
        if (form == FORM_VEX2) map = 1;
        else if (form == FORM_VEX3) map = int'(value[4:0]);
        else map = int'(value[2:0]);
        if (form == FORM_VEX3 && !(map inside {1, 2, 3})) return result;
        if (form == FORM_EVEX && !(map inside {1, 2, 3, 5, 6})) return result;
        cursor += (form == FORM_VEX2) ? 2 : (form == FORM_VEX3) ? 3 : 4;
        if (cursor > 63) return result;
        opcode = data[8*cursor +: 8];
        cursor++;
        has_modrm = !(form != FORM_EVEX && map == 1 && opcode == 8'h77);
        immediate = (map == 3 || (map == 1 && opcode inside {8'h70, 8'h71, 8'h72, 8'h73, 8'hC2, 8'hC4, 8'hC5, 8'hC6}))
                    ? 1 : 0;
      end else begin
        cursor++;
        case (opcode)
          8'hE8: result.branch = 2'd2;
          8'hE9, 8'hEB: result.branch = 2'd1;
          8'hC2, 8'hC3: result.branch = 2'd3;
          default: result.branch = 2'd0;
        endcase
        if (opcode inside {8'hE8, 8'hE9, 8'hEB}) begin
          result.displacement_at = 6'(cursor);
          result.displacement_size = (opcode == 8'hEB) ? 3'd1 : 3'd4;
        end
      end

      // ModRM, SIB, displacement and immediate
      if (!vector) begin
        has_modrm = form inside {FORM_M, FORM_MR, FORM_M_IB, FORM_M_IZ, FORM_M_G3};
        case (form)
          FORM_IB, FORM_M_IB: immediate = 1;
          FORM_IW: immediate = 2;
          FORM_IW_IB: immediate = 3;
          FORM_IZ, FORM_M_IZ: immediate = (operand_16 && !rex_w) ? 2 : 4;
          FORM_IV: immediate = rex_w ? 8 : operand_16 ? 2 : 4;
          FORM_REL32: immediate = 4;
          FORM_MOFFS: immediate = address_32 ? 4 : 8;
          default: immediate = 0;
        endcase
      end
      ignore_mod = !vector && form == FORM_MR;
      displacement = 0;
      if (has_modrm) begin
        if (cursor > 63) return result;
        modrm = data[8*cursor +: 8];
        cursor++;
        if (!ignore_mod && modrm[7:6] != 2'b11) begin
          if (modrm[2:0] == 3'b100) begin
            if (cursor > 63) return result;
            if (modrm[7:6] == 2'b00 && data[8*cursor +: 3] == 3'b101) displacement = 4;
            cursor++;
          end
          if (modrm[7:6] == 2'b00 && modrm[2:0] == 3'b101) displacement = 4;
          if (modrm[7:6] == 2'b01) displacement = 1;
          if (modrm[7:6] == 2'b10) displacement = 4;
        end
        if (!vector && form == FORM_M_G3) begin
          if (modrm[5:3] <= 3'd1) immediate = (opcode == 8'hF6) ? 1 : (operand_16 && !rex_w) ? 2 : 4;
          else immediate = 0;
        end
      end
      cursor += displacement + immediate;
      if (cursor - position > 15 || cursor > 64) return result;
      result.valid = 1'b1;
      result.length = 5'(cursor - position);
      return result;
    endfunction

    // Applies the rules of the shadow decoder to a whole line.
    static function decode_t decode_reference(input line_t line);
      decode_t result;
      length_t info [64];
      bit kept [64];
      bit before_entry [64];
      bit spanned;
      int step;
      int last;
      int half;
      int jump_end [2];
      int return_end [2];
      logic [56:0] base;
      logic [56:0] target;
      logic [31:0] displacement;
      int entry;
      int exit_offset;
      result = '0;
      entry = int'(line.entry);
      exit_offset = int'(line.exit_offset);
      base = {line.addr, 6'b0};
      for (int position = 0; position < 64; position++) begin
        info[position] = decode_length(line.data, position);
        kept[position] = 1'b0;
        before_entry[position] = 1'b0;
      end

      // forward chain
      if (exit_offset < 63) begin
        step = exit_offset + 1;
        while (step <= 63 && info[step].valid) begin
          kept[step] = 1'b1;
          step += int'(info[step].length);
        end
      end

      // starts before the entry offset that land on it
      for (int start = 0; start < entry; start++) begin
        step = start;
        while (step < entry && info[step].valid) step += int'(info[step].length);
        if (step == entry) begin
          kept[start] = 1'b1;
          before_entry[start] = 1'b1;
        end
      end

      // first jump or call and first return of each block
      jump_end = '{64, 64};
      return_end = '{64, 64};
      for (int position = 0; position < 64; position++) begin
        if (!kept[position] || info[position].branch == 2'd0) continue;
        spanned = 1'b0;
        if (before_entry[position])
          for (int earlier = 0; earlier < position; earlier++)
            if (before_entry[earlier] && earlier + int'(info[earlier].length) - 1 >= position) spanned = 1'b1;
        if (spanned) continue;
        last = position + int'(info[position].length) - 1;
        half = last / 32;
        if (info[position].branch == 2'd3) begin
          if (last < return_end[half]) begin
            return_end[half] = last;
            result = with_return(result, half, last % 32);
          end
        end else if (last < jump_end[half]) begin
          jump_end[half] = last;
          displacement = '0;
          for (int index = 0; index < int'(info[position].displacement_size); index++)
            displacement[8*index +: 8] = line.data[8*(int'(info[position].displacement_at) + index) +: 8];
          if (info[position].displacement_size == 3'd1) displacement = {{24{displacement[7]}}, displacement[7:0]};
          target = base + 57'(last + 1) + {{25{displacement[31]}}, displacement};
          result = with_jump(result, half, info[position].branch, last % 32, target);
          if (target[56:35] != base[56:35]) result.jump_valid[half] = 1'b0;
        end
      end
      return result;
    endfunction

    // Compares two decodes in the entries they write.
    static function bit same_decode(input decode_t first, input decode_t second);
      if (first.jump_valid != second.jump_valid || first.return_valid != second.return_valid) return 1'b0;
      for (int half = 0; half < 2; half++) begin
        if (first.jump_valid[half] && {first.jump_type[3*half +: 3], first.jump_offset[5*half +: 5],
                                       first.jump_target[57*half +: 57]} != {second.jump_type[3*half +: 3],
                                       second.jump_offset[5*half +: 5], second.jump_target[57*half +: 57]})
          return 1'b0;
        if (first.return_valid[half] && first.return_offset[5*half +: 5] != second.return_offset[5*half +: 5])
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // RANDOM CODE
    static function logic [7:0] random_prefix();
      case (random_below(16))
        0, 1, 2: return 8'h66;
        3, 4: return 8'h67;
        5: return 8'hF2;
        6: return 8'hF3;
        7: return 8'hF0;
        8: return 8'h2E;
        9: return 8'h36;
        10: return 8'h3E;
        11: return 8'h26;
        12: return (random_below(2) == 0) ? 8'h64 : 8'h65;
        default: return 8'h40 + 8'(random_below(16));
      endcase
    endfunction

    // Draws the form first and then an opcode of that form, so that rare forms come as often as common ones.
    static function logic [7:0] random_opcode();
      int forms [14];
      int form;
      logic [7:0] opcode;
      forms = '{FORM_NONE, FORM_M, FORM_IB, FORM_IW, FORM_IW_IB, FORM_IZ, FORM_IV, FORM_REL32, FORM_MOFFS, FORM_M_IB,
                FORM_M_IZ, FORM_M_G3, FORM_INVALID, FORM_M};
      form = forms[random_below(14)];
      for (int attempt = 0; attempt < 200; attempt++) begin
        opcode = random64();
        if (one_byte_form(opcode) == form) return opcode;
      end
      return opcode;
    endfunction

    static function logic [7:0] random_two_byte_opcode();
      int forms [6];
      int form;
      logic [7:0] opcode;
      forms = '{FORM_NONE, FORM_M, FORM_MR, FORM_M_IB, FORM_REL32, FORM_M};
      form = forms[random_below(6)];
      for (int attempt = 0; attempt < 200; attempt++) begin
        opcode = random64();
        if (two_byte_form(opcode) == form) return opcode;
      end
      return opcode;
    endfunction

    // Addressing forms are drawn so that SIB bytes and every displacement size come often.
    static function logic [7:0] random_modrm();
      logic [7:0] modrm;
      modrm = random64();
      case (random_below(5))
        0: modrm[2:0] = 3'b100;
        1: modrm[7:0] = {2'b00, modrm[5:3], 3'b101};
        default: ;
      endcase
      return modrm;
    endfunction

    // Writes one instruction of a random class at a position and returns its length, or 0 when it ends the chain.
    static function int random_instruction(inout logic [511:0] data, input int position);
      logic [7:0] bytes [24];
      int count;
      int modrm_at;
      length_t info;
      count = 0;
      for (int index = 0; index < 24; index++) bytes[index] = random64();
      if (random_below(2) == 0) begin
        for (int index = (random_below(40) == 0) ? 12 + random_below(6) : random_below(3); index >= 0; index--) begin
          bytes[count] = random_prefix();
          count++;
        end
      end
      modrm_at = count + 1;
      case (random_below(20))
        0, 1: bytes[count] = 8'hE8;
        2, 3: bytes[count] = 8'hE9;
        4: bytes[count] = 8'hEB;
        5: bytes[count] = 8'hC3;
        6: bytes[count] = 8'hC2;
        7, 8: begin
          bytes[count] = 8'h0F;
          if (random_below(4) == 0) begin
            bytes[count + 1] = (random_below(2) == 0) ? 8'h38 : 8'h3A;
            modrm_at = count + 3;
          end else begin
            bytes[count + 1] = random_two_byte_opcode();
            modrm_at = count + 2;
          end
        end
        9: begin
          bytes[count] = 8'hC5;
          bytes[count + 2] = (random_below(3) == 0) ? 8'h77 : bytes[count + 2];
          modrm_at = count + 3;
        end
        10: begin
          bytes[count] = 8'hC4;
          bytes[count + 1][4:0] = (random_below(8) == 0) ? 5'(random_below(32)) : 5'(1 + random_below(3));
          bytes[count + 3] = (random_below(4) == 0) ? 8'h77 : bytes[count + 3];
          modrm_at = count + 4;
        end
        11: begin
          bytes[count] = 8'h62;
          bytes[count + 1][2:0] = (random_below(8) == 0) ? 3'(random_below(8)) : 3'(1 + random_below(3));
          modrm_at = count + 5;
        end
        default: bytes[count] = random_opcode();
      endcase
      bytes[modrm_at] = random_modrm();
      if (random_below(3) == 0) bytes[modrm_at + 1][2:0] = 3'b101;
      for (int index = 0; index < 24 && position + index < 64; index++) data[8*(position + index) +: 8] = bytes[index];
      info = decode_length(data, position);
      return info.valid ? int'(info.length) : 0;
    endfunction

    // A line of random code, with its entry and exit offsets on instruction boundaries most of the time.
    static function line_t random_code_line(input logic [50:0] address);
      line_t line;
      int position;
      int length;
      int boundaries [$];
      line.valid = 1'b1;
      line.addr = address;
      line.data = random512();
      position = 0;
      while (position < 64) begin
        boundaries.push_back(position);
        length = random_instruction(line.data, position);
        position += (length == 0) ? 1 : length;
      end
      case (random_below(4))
        0: begin
          line.entry = 6'd0;
          line.exit_offset = 6'(random_below(24));
        end
        1: begin
          line.entry = 6'(boundaries[random_below(boundaries.size())]);
          line.exit_offset = 6'd63;
        end
        2: begin
          line.entry = 6'(boundaries[random_below(boundaries.size())]);
          line.exit_offset = 6'(int'(line.entry) + random_below(64 - int'(line.entry)));
        end
        default: begin
          line.entry = 6'(random_below(40));
          line.exit_offset = 6'(int'(line.entry) + random_below(64 - int'(line.entry)));
        end
      endcase
      if (line.entry == 6'd0 && line.exit_offset == 6'd63) line.exit_offset = 6'd62;
      return line;
    endfunction

    // PREFIX, MODRM AND BRANCH SWEEPS
    static function logic [7:0] legacy_prefix(input bit allow_67);
      case (random_below(13))
        0, 1, 2: return 8'h66;
        3: return allow_67 ? 8'h67 : 8'h3E;
        4: return 8'hF2;
        5: return 8'hF3;
        6: return 8'hF0;
        7: return 8'h2E;
        8: return 8'h36;
        9: return 8'h3E;
        10: return 8'h26;
        11: return 8'h64;
        default: return 8'h65;
      endcase
    endfunction

    // Pattern 0 mixes legacy and REX bytes, 1 ends the run with REX.W, 2 has REX.W before legacy bytes that cancel
    // it, 3 has no REX. With address size 0 the run holds no 67, with 1 it starts with 67. With operand size set,
    // a 66 is placed before the last byte.
    static function void prefix_run(inout logic [7:0] bytes [24], input int count, input int pattern,
                                     input int address_size, input bit operand_size);
      int rex_at;
      int at;
      bit allow_67;
      allow_67 = address_size != 0;
      rex_at = (count > 1) ? random_below(count - 1) : 0;
      for (int index = 0; index < count; index++) begin
        case (pattern)
          0: bytes[index] = (random_below(3) == 0) ? 8'h40 + 8'(random_below(16)) : legacy_prefix(allow_67);
          1: bytes[index] = (index == count - 1) ? 8'h48 + 8'(random_below(8))
                            : (random_below(3) == 0) ? 8'h40 + 8'(random_below(16)) : legacy_prefix(allow_67);
          2: bytes[index] = (index == rex_at) ? 8'h48 + 8'(random_below(8))
                            : (index < rex_at && random_below(3) == 0) ? 8'h40 + 8'(random_below(16))
                            : legacy_prefix(allow_67);
          default: bytes[index] = legacy_prefix(allow_67);
        endcase
      end
      if (operand_size && count > 1) begin
        at = random_below(count - 1);
        if (pattern == 2 && at == rex_at) at = count - 1;
        bytes[at] = 8'h66;
      end
      if (address_size == 1 && count > 0) bytes[0] = 8'h67;
    endfunction

    // Replaces every byte from a point on with C3 where that keeps the decode, so that a wrong length lands on a
    // return, and returns how many bytes to keep.
    static function int return_sled(inout logic [7:0] bytes [24], input logic [511:0] data, input int position,
                                    input int first, input int spare);
      logic [511:0] trial;
      length_t info;
      length_t changed;
      trial = data;
      for (int index = 0; index < 24 && position + index < 64; index++) trial[8*(position + index) +: 8] = bytes[index];
      info = decode_length(trial, position);
      for (int index = first; index < 24 && position + index < 64; index++) begin
        trial[8*(position + index) +: 8] = 8'hC3;
        changed = decode_length(trial, position);
        if (changed.valid == info.valid && (!info.valid || changed.length == info.length)) bytes[index] = 8'hC3;
        else trial[8*(position + index) +: 8] = bytes[index];
      end
      return info.valid ? int'(info.length) : spare;
    endfunction

    // Writes a prefix run and an instruction of one form at a position, and keeps only the bytes that it needs.
    // Forms: 0 moffs without 67, 1 moffs after 67, 2 to 4 iv after REX.W, after a cancelled REX.W and without REX,
    // 5 and 6 iz forms after 66 with REX.W and with a cancelled REX.W, 7 branches, 8 the 0F maps, VEX and EVEX,
    // 9 any one-byte opcode. Returns the length, or 0 when the chain ends there.
    static function int prefixed_instruction(inout logic [511:0] data, input int position, input int count,
                                             input int form);
      logic [7:0] bytes [24];
      logic [7:0] choices [10];
      logic [31:0] displacement;
      int modrm_at;
      int kept;
      length_t info;
      for (int index = 0; index < 24; index++) bytes[index] = random64();
      case (form)
        0: prefix_run(bytes, count, random_below(4), 0, 1'b0);
        1: prefix_run(bytes, count, random_below(4), 1, 1'b0);
        2: prefix_run(bytes, count, 1, 2, random_below(2) == 0);
        3: prefix_run(bytes, count, 2, 2, 1'b1);
        4: prefix_run(bytes, count, 3, 2, 1'b0);
        5: prefix_run(bytes, count, 1, 2, 1'b1);
        6: prefix_run(bytes, count, 2, 2, 1'b1);
        default: prefix_run(bytes, count, random_below(4), 2, 1'b0);
      endcase
      modrm_at = -1;
      displacement = 32'(random_below(4000)) - 32'd2000;
      case (form)
        0, 1: bytes[count] = 8'hA0 + 8'(random_below(4));
        2, 3, 4: bytes[count] = 8'hB8 + 8'(random_below(8));
        5, 6: begin
          choices = '{8'h05, 8'h0D, 8'h25, 8'h3D, 8'h68, 8'hA9, 8'h69, 8'h81, 8'hC7, 8'hF7};
          bytes[count] = choices[random_below(10)];
          if (bytes[count] inside {8'h69, 8'h81, 8'hC7, 8'hF7}) modrm_at = count + 1;
        end
        7: begin
          choices = '{8'hE8, 8'hE8, 8'hE9, 8'hE9, 8'hEB, 8'hEB, 8'hC3, 8'hC3, 8'hC2, 8'hE8};
          bytes[count] = choices[random_below(10)];
          for (int index = 0; index < 4; index++) bytes[count + 1 + index] = displacement[8*index +: 8];
        end
        8: begin
          case (random_below(5))
            0: begin
              bytes[count] = 8'h0F;
              bytes[count + 1] = (random_below(2) == 0) ? 8'h38 : 8'h3A;
              modrm_at = count + 3;
            end
            1: begin
              bytes[count] = 8'h0F;
              bytes[count + 1] = random_two_byte_opcode();
              modrm_at = count + 2;
            end
            2: begin
              bytes[count] = 8'hC5;
              if (random_below(3) == 0) bytes[count + 2] = 8'h77;
              modrm_at = count + 3;
            end
            3: begin
              bytes[count] = 8'hC4;
              bytes[count + 1][4:0] = (random_below(8) == 0) ? 5'(random_below(32)) : 5'(1 + random_below(3));
              if (random_below(4) == 0) bytes[count + 3] = 8'h77;
              modrm_at = count + 4;
            end
            default: begin
              bytes[count] = 8'h62;
              bytes[count + 1][2:0] = (random_below(8) == 0) ? 3'(random_below(8)) : 3'(1 + random_below(3));
              modrm_at = count + 5;
            end
          endcase
        end
        default: begin
          bytes[count] = random_opcode();
          modrm_at = count + 1;
        end
      endcase
      if (modrm_at >= 0 && modrm_at < 24) begin
        bytes[modrm_at] = random_modrm();
        if (bytes[count] == 8'hF7 && random_below(2) == 0) bytes[modrm_at][5:4] = 2'b00;
        if (random_below(3) == 0 && modrm_at + 1 < 24) bytes[modrm_at + 1][2:0] = 3'b101;
      end

      // Branches keep their displacement, so that their targets stay near the line.
      kept = return_sled(bytes, data, position, (form == 7) ? 24 : (modrm_at >= 0) ? modrm_at + 2 : count + 1,
                         count + 12);
      for (int index = 0; index < 24; index++) begin
        if (position + index >= 64) break;
        if (index < kept) data[8*(position + index) +: 8] = bytes[index];
      end
      info = decode_length(data, position);
      return info.valid ? int'(info.length) : 0;
    endfunction

    // Writes an instruction whose ModRM byte lies an offset after the opcode byte (1 one-byte map, 2 0F map,
    // 3 0F 38 or VEX2, 4 VEX3, 5 EVEX), with one of 15 pairs of ModRM and SIB forms, and C3 for its displacement
    // and immediate. Returns the length, or 0 when the chain ends there.
    static function int modrm_instruction(inout logic [511:0] data, input int position, input int offset,
                                          input int pattern);
      logic [7:0] bytes [24];
      logic [1:0] mod_values [15];
      logic [2:0] rm_values [15];
      logic [2:0] base_values [15];
      logic [511:0] trial;
      int kept;
      length_t info;
      mod_values = '{2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd2, 2'd2, 2'd3, 2'd3};
      rm_values = '{3'd0, 3'd1, 3'd4, 3'd4, 3'd4, 3'd4, 3'd5, 3'd6, 3'd7, 3'd4, 3'd5, 3'd4, 3'd5, 3'd4, 3'd5};
      base_values = '{3'd0, 3'd0, 3'd5, 3'd4, 3'd7, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0};
      for (int index = 0; index < 24; index++) bytes[index] = 8'hC3;
      case (offset)
        1: begin
          do bytes[0] = random64();
          while (!(one_byte_form(bytes[0]) inside {FORM_M, FORM_M_IB, FORM_M_IZ}));
        end
        2: begin
          bytes[0] = 8'h0F;
          do bytes[1] = random64();
          while (!(two_byte_form(bytes[1]) inside {FORM_M, FORM_M_IB, FORM_MR}));
        end
        3: begin
          if (random_below(2) == 0) begin
            bytes[0] = 8'h0F;
            bytes[1] = 8'h38;
          end else begin
            bytes[0] = 8'hC5;
            bytes[1] = random64();
          end
          do bytes[2] = random64();
          while (bytes[2] == 8'h77);
        end
        4: begin
          bytes[0] = 8'hC4;
          bytes[1] = random64();
          bytes[1][4:0] = 5'(1 + random_below(3));
          bytes[2] = random64();
          do bytes[3] = random64();
          while (bytes[3] == 8'h77);
        end
        default: begin
          bytes[0] = 8'h62;
          bytes[1] = random64();
          case (random_below(5))
            0: bytes[1][2:0] = 3'd1;
            1: bytes[1][2:0] = 3'd2;
            2: bytes[1][2:0] = 3'd3;
            3: bytes[1][2:0] = 3'd5;
            default: bytes[1][2:0] = 3'd6;
          endcase
          bytes[2] = random64();
          bytes[3] = random64();
          bytes[4] = random64();
        end
      endcase
      bytes[offset] = {mod_values[pattern], 3'(random_below(8)), rm_values[pattern]};
      if (mod_values[pattern] != 2'd3 && rm_values[pattern] == 3'd4)
        bytes[offset + 1] = {2'(random_below(4)), 3'(random_below(8)),
                             (pattern <= 5) ? base_values[pattern] : 3'(random_below(8))};
      trial = data;
      for (int index = 0; index < 24 && position + index < 64; index++) trial[8*(position + index) +: 8] = bytes[index];
      info = decode_length(trial, position);
      kept = info.valid ? int'(info.length) : 16;
      for (int index = 0; index < kept && position + index < 64; index++)
        data[8*(position + index) +: 8] = bytes[index];
      info = decode_length(data, position);
      return info.valid ? int'(info.length) : 0;
    endfunction

    // Puts a branch right after a test instruction, so that the chain shows the instruction's length. A jump or
    // call is followed by a return and a return by a jump, so that both are seen. Returns the next position.
    static function int put_revealer(inout logic [511:0] data, input int position, input int limit,
                                     input int test_branch);
      int kind;
      logic [31:0] displacement;
      displacement = 32'(random_below(4000)) - 32'd2000;
      if (test_branch == 1 || test_branch == 2) kind = 0;
      else if (test_branch == 3) kind = 1;
      else kind = random_below(4);
      if (kind >= 2 && position + 4 > limit) kind = 1;
      if (kind == 1 && position + 1 > limit) kind = 0;
      if (position > limit) return position;
      case (kind)
        0: begin
          data = put_byte(data, position, 8'hC3);
          return position + 1;
        end
        1: begin
          data = put_rel8(data, position, displacement[7:0]);
          return position + 2;
        end
        2: begin
          data = put_rel32(data, position, 8'hE8, displacement);
          return position + 5;
        end
        default: begin
          data = put_rel32(data, position, 8'hE9, displacement);
          return position + 5;
        end
      endcase
    endfunction

    // A test is a prefix run of a count before a form, or a ModRM form at an offset. Returns the position after
    // its revealing branch, or -1 when the chain ends at the test.
    static function int test_with_revealer(inout logic [511:0] data, input bit modrm_test, input int position,
                                           input int first, input int second, input int limit);
      int length;
      length_t info;
      if (modrm_test) length = modrm_instruction(data, position, first, second);
      else length = prefixed_instruction(data, position, first, second);
      if (length == 0) return -1;
      info = decode_length(data, position);
      return put_revealer(data, position + length, limit, int'(info.branch));
    endfunction

    // A line with a test in each block, the first at a low position and the second 32 bytes and more on, or
    // none when its position is negative. Mode 0 keeps both before the entry offset, mode 1 the first before the
    // entry offset and the second after the exit offset, mode 2 both after the exit offset.
    static function line_t sweep_line(input logic [50:0] address, input int mode, input bit modrm_test,
                                      input int low_position, input int low_first, input int low_second,
                                      input int high_position, input int high_first, input int high_second,
                                      output bit low_ends);
      logic [511:0] data;
      int first;
      int second;
      int low_end;
      data = nop_bytes();
      first = (mode == 2 && low_position == 0) ? 16 : low_position;
      second = 32 + ((high_position < 0) ? 0 : high_position);
      low_end = test_with_revealer(data, modrm_test, first, low_first, low_second, (mode == 1) ? 30 : 31);
      low_ends = low_end < 0;
      if (high_position >= 0)
        void'(test_with_revealer(data, modrm_test, second, high_first, high_second, (mode == 0) ? 62 : 63));
      if (mode == 0) return make_line({address, 6'b0}, 63, 63, data);
      if (mode == 1) return make_line({address, 6'b0}, (low_end > 0) ? low_end : 31, second - 1, data);
      return make_line({address, 6'b0}, 0, first - 1, data);
    endfunction

    // Items are position, then count or offset, then form or pattern, one decimal digit pair each.
    static function line_t forward_sweep_line(input logic [50:0] address, input bit modrm_test, input int low_item,
                                              input int high_item, output bit low_ends);
      return sweep_line(address, 2, modrm_test, low_item / 10000, (low_item / 100) % 100, low_item % 100,
                        (high_item < 0) ? -1 : high_item / 10000, (high_item / 100) % 100, high_item % 100,
                        low_ends);
    endfunction

    // A line with one jump or call of a given length, kept before the entry offset or after the exit offset, and
    // a return elsewhere on its chain.
    static function line_t branch_sweep_line(input logic [50:0] address, input bit before_entry, input int position,
                                             input int length, input logic [7:0] opcode);
      logic [511:0] data;
      logic [7:0] bytes [24];
      logic [31:0] displacement;
      int count;
      int last;
      data = nop_bytes();
      for (int index = 0; index < 24; index++) bytes[index] = random64();
      count = length - ((opcode == 8'hEB) ? 2 : 5);
      prefix_run(bytes, count, random_below(4), 2, 1'b0);
      displacement = 32'(random_below(4000)) - 32'd2000;
      bytes[count] = opcode;
      for (int index = 0; index < 4; index++) bytes[count + 1 + index] = displacement[8*index +: 8];
      for (int index = 0; index < length; index++) data[8*(position + index) +: 8] = bytes[index];
      last = position + length - 1;
      if (before_entry) begin
        if (position > 0) data = put_byte(data, random_below(position), 8'hC3);
        return make_line({address, 6'b0}, last + 1, 63, data);
      end
      if (last < 63) data = put_byte(data, last + 1 + random_below(63 - last), 8'hC3);
      return make_line({address, 6'b0}, 0, position - 1, data);
    endfunction

    // RANDOM TRAFFIC
    static function void random_template(input logic [56:0] line_address, output line_t line, output decode_t result);
      logic [511:0] data;
      int cursor;
      int position;
      int kind;
      int length;
      int last;
      logic [31:0] displacement;
      logic [56:0] target;
      int exit_offset;
      bit jump_seen [2];
      bit return_seen [2];
      data = nop_bytes();
      result = no_branches();
      exit_offset = random_below(24);
      cursor = exit_offset + 1;
      jump_seen = '{1'b0, 1'b0};
      return_seen = '{1'b0, 1'b0};
      for (int index = 0; index < 4; index++) begin
        position = cursor + random_below(8);
        kind = random_below(5);
        length = (kind <= 1) ? 5 : (kind == 2) ? 2 : (kind == 3) ? 1 : 3;
        last = position + length - 1;
        if (last > 63) break;
        displacement = 32'(random_below(4000)) - 32'd2000;
        case (kind)
          0: data = put_rel32(data, position, 8'hE9, displacement);
          1: data = put_rel32(data, position, 8'hE8, displacement);
          2: begin
            displacement = {{24{displacement[7]}}, displacement[7:0]};
            data = put_rel8(data, position, displacement[7:0]);
          end
          3: data = put_byte(data, position, 8'hC3);
          default: data = put_byte(put_byte(put_byte(data, position, 8'hC2), position + 1, random64()), position + 2,
                                   random64());
        endcase
        if (kind <= 2 && !jump_seen[last / 32]) begin
          target = jump_target(line_address, last, displacement);
          result = with_jump(result, last / 32, kind == 1 ? 2 : 1, last % 32, target);
          jump_seen[last / 32] = 1'b1;
        end
        if (kind >= 3 && !return_seen[last / 32]) begin
          result = with_return(result, last / 32, last % 32);
          return_seen[last / 32] = 1'b1;
        end
        cursor = last + 1;
      end
      line = make_line(line_address, 0, exit_offset, data);
    endfunction

    static function update_t random_update();
      logic [56:0] block;
      int set;
      int offset;
      int way;
      int kind;
      logic [19:0] tag;
      update_t item;
      block = random_pool[random_below(random_pool.size())];
      set = int'(block[14:5]);
      tag = btb_tag(block);
      offset = random_below(32);
      way = random_below(4);
      kind = random_below(100);
      for (int other = 0; other < 4; other++)
        if (way_known[set][other] && btb_valid[set][other] && btb_tag_of[set][other] == tag
            && int'(btb_offset[set][other]) == offset)
          way = other;
      if (kind < 55) return branch_write(block, offset, random_below(8), target_in(block), 1'b1, way);
      if (kind < 65) return branch_invalidate(block, offset, 1'b1, way);
      if (kind < 70) return branch_invalidate(block, offset, 1'b0, 0);
      if (kind < 75) return branch_write(block, offset, random_below(8),
                                         target_in(block) ^ (57'h1 << (35 + random_below(22))),
                                         1'b1, way);
      for (int other = 0; other < 4; other++)
        if (known_set(set) && btb_valid[set][other] && btb_tag_of[set][other] == tag && int'(btb_offset[set][other]) == offset)
          return branch_write(block, offset, random_below(8), target_in(block), 1'b1, other);
      if (known_set(set) && set_settle[set] < cycle && lowest_invalid(set) >= 0)
        return branch_write(block, offset, random_below(8), target_in(block), 1'b0, 0);
      return branch_write(block, offset, random_below(8), target_in(block), 1'b1, way);
    endfunction

  endclass

  // CLOCK AND PHASE
  initial begin
    clk = 1'b0;
    wait (period_ns > 0.0);
    forever begin
      #((period_ns - high_ns) * 1ns) clk = 1'b1;
      #(high_ns * 1ns) clk = 1'b0;
    end
  end

  always @(posedge clk) cycle = cycle + 1;

  task automatic step(input int count);
    repeat (count) begin
      @(posedge clk);
      #(test_ns * 1ns);
    end
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target) step(1);
  endtask

  // The AXI clock rises at the even core edges, since the phase is high in even cycles and registered once.
  always begin
    @(posedge clk);
    #(drive_ns * 1ns);
    axi_clk_phase = (cycle % 2 == 0);
  end

  // FETCH DRIVER
  always begin
    @(posedge clk);
    #(drive_ns * 1ns);
    if (fetch_plan0.exists(cycle)) begin
      fetch0_valid = 1'b1;
      fetch0_addr = fetch_plan0[cycle].addr;
      fetch_mode0 = int'(fetch_plan0[cycle].mode);
      fetch_plan0.delete(cycle);
    end else begin
      fetch0_valid = 1'b0;
      fetch0_addr = tb::random64();
    end
    if (fetch_plan1.exists(cycle)) begin
      fetch1_valid = 1'b1;
      fetch1_addr = fetch_plan1[cycle].addr;
      fetch_mode1 = int'(fetch_plan1[cycle].mode);
      fetch_plan1.delete(cycle);
    end else begin
      fetch1_valid = 1'b0;
      fetch1_addr = tb::random64();
    end
  end

  // UPDATE DRIVER
  always begin
    @(posedge clk);
    #(drive_ns * 1ns);
    if (update_done) begin
      update_presenting = 1'b0;
      update_done = 1'b0;
    end
    if (!update_presenting && update_fifo.size() > 0) begin
      update_current = update_fifo.pop_front();
      update_presenting = 1'b1;
    end
    if (update_presenting) begin
      upd_valid = 1'b1;
      upd_invalidate = update_current.invalidate;
      upd_pc = update_current.pc;
      upd_type = update_current.btype;
      upd_target = update_current.target;
      upd_way_valid = update_current.way_valid;
      upd_way = update_current.way;
    end else begin
      upd_valid = 1'b0;
      upd_invalidate = tb::random64();
      upd_pc = tb::random64();
      upd_type = tb::random64();
      upd_target = tb::random64();
      upd_way_valid = tb::random64();
      upd_way = tb::random64();
    end
  end

  task automatic drain_updates();
    int start;
    start = cycle;
    while (update_fifo.size() > 0 || update_presenting) begin
      step(1);
      if (cycle - start > 2000) begin
        tb::fail("updates are not taken");
        return;
      end
    end
    step(SETTLE);
  endtask

  // LINE DRIVER
  always begin
    line_t line;
    bit tracked;
    @(posedge clk);
    #(drive_ns * 1ns);
    tracked = 1'b0;
    if (line_plan.exists(cycle)) begin
      line = line_plan[cycle];
      line_plan.delete(cycle);
      if (line_expect.exists(cycle)) begin
        if (tb::has_unused(line) && enable_model[3]) tb::apply_decode(line, line_expect[cycle]);
        line_expect.delete(cycle);
        tracked = 1'b1;
      end
    end else if (line_mode == 1) begin
      line = tb::junk_line(1'b1);
    end else if (line_mode == 2) begin
      if (tb::random_below(2) == 0) line = tb::junk_line(tb::random_below(3) != 0);
      else begin
        line = {tb::random64(), tb::random512()};
        line.valid = 1'b0;
      end
    end else begin
      line = {tb::random64(), tb::random512()};
      line.valid = 1'b0;
    end
    if (tb::has_unused(line) && line.addr[6:0] == 7'h7F && !tracked) begin
      shadow_known[0][127] = 1'b0;
      shadow_known[1][127] = 1'b0;
      return_known[{line.addr[2:0], 1'b0}] = 1'b0;
      return_known[{line.addr[2:0], 1'b1}] = 1'b0;
    end
    line_in_valid = line.valid;
    line_in_addr = line.addr;
    line_in_entry = line.entry;
    line_in_exit = line.exit_offset;
    line_in_data = line.data;
  end

  // MONITOR

  always @(negedge clk) begin
    if (!monitor_on) tb::clear_macro_activity();
    if (monitor_on && !finished) begin
      tb::monitor_macros();
      tb::monitor_resets();
      tb::monitor_line_bus();
      tb::monitor_unknown();
      tb::monitor_predictions();
      tb::monitor_lookups();
      tb::monitor_updates();
      tb::monitor_axi();
      macro_free_before = tb::core_in_reset(cycle) || !clear_done;
      if (cycle > max_cycles) begin
        tb::fail($sformatf("watchdog: run %s passed %0d cycles", test, max_cycles));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

  // AXI MASTER
  task automatic axi_edge();
    do step(1); while (cycle % 2 != 0);
  endtask

  // Transfers run a little after the test threads in each cycle, so a request made at a test point starts at the
  // next AXI edge.
  task automatic engine_edge();
    do begin
      @(posedge clk);
      #(engine_ns * 1ns);
    end while (cycle % 2 != 0);
  endtask

  task automatic axi_sample();
    do @(negedge clk); while (cycle % 2 != 1);
  endtask

  task automatic axi_write_transfer(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                    output logic [1:0] response, output int taken_edge);
    int start;
    bit address_done;
    bit data_done;
    bit first;
    engine_edge();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_awprot = tb::random64();
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    start = cycle;
    address_done = 1'b0;
    data_done = 1'b0;
    response = 2'bxx;
    taken_edge = -1;
    while (!(address_done && data_done)) begin
      axi_sample();
      if (axi_awvalid && axi_awready === 1'b1) address_done = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1) data_done = 1'b1;
      taken_edge = cycle + 1;
      engine_edge();
      if (address_done) begin
        axi_awvalid = 1'b0;
        axi_awaddr = tb::random64();
      end
      if (data_done) begin
        axi_wvalid = 1'b0;
        axi_wdata = tb::random64();
        axi_wstrb = tb::random64();
      end
      if (cycle - start > AXI_TIMEOUT) begin
        tb::fail($sformatf("AXI write to 0x%0h not taken", address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
    end
    first = 1'b1;
    forever begin
      axi_bready = axi_ready_random ? tb::random64() : 1'b1;
      axi_sample();
      if (first) tb::check(axi_bvalid === 1'b1,
                           $sformatf("no write response in the AXI cycle after the write to 0x%0h", address));
      first = 1'b0;
      if (axi_bvalid === 1'b1 && axi_bready) begin
        response = axi_bresp;
        break;
      end
      engine_edge();
      if (cycle - start > AXI_TIMEOUT) begin
        tb::fail($sformatf("no write response for 0x%0h", address));
        return;
      end
    end
    engine_edge();
    axi_bready = 1'b1;
  endtask

  task automatic axi_read_transfer(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                                   output int taken_edge);
    int start;
    bit first;
    engine_edge();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_arprot = tb::random64();
    start = cycle;
    data = 'x;
    response = 2'bxx;
    taken_edge = -1;
    forever begin
      axi_sample();
      if (axi_arready === 1'b1) break;
      engine_edge();
      if (cycle - start > AXI_TIMEOUT) begin
        tb::fail($sformatf("AXI read of 0x%0h not taken", address));
        axi_arvalid = 1'b0;
        return;
      end
    end
    taken_edge = cycle + 1;
    engine_edge();
    axi_arvalid = 1'b0;
    axi_araddr = tb::random64();
    first = 1'b1;
    forever begin
      axi_rready = axi_ready_random ? tb::random64() : 1'b1;
      axi_sample();
      if (first) tb::check(axi_rvalid === 1'b1,
                           $sformatf("no read response in the AXI cycle after the read of 0x%0h", address));
      first = 1'b0;
      if (axi_rvalid === 1'b1 && axi_rready) begin
        data = axi_rdata;
        response = axi_rresp;
        break;
      end
      engine_edge();
      if (cycle - start > AXI_TIMEOUT) begin
        tb::fail($sformatf("no read response for 0x%0h", address));
        return;
      end
    end
    engine_edge();
    axi_rready = 1'b1;
  endtask



  always begin
    axi_request_t request;
    axi_reply_t reply;
    int taken_edge;
    @(posedge clk);
    #(engine_ns * 1ns);
    if (read_requests.size() > 0) begin
      request = read_requests.pop_front();
      axi_read_transfer(request.address, reply.data, reply.response, taken_edge);
      reply.taken_edge = taken_edge;
      read_replies[read_served] = reply;
      read_served++;
    end
  end

  always begin
    axi_request_t request;
    axi_reply_t reply;
    int taken_edge;
    @(posedge clk);
    #(engine_ns * 1ns);
    if (write_requests.size() > 0) begin
      request = write_requests.pop_front();
      axi_write_transfer(request.address, request.data, request.strobe, reply.response, taken_edge);
      reply.data = '0;
      reply.taken_edge = taken_edge;
      write_replies[write_served] = reply;
      write_served++;
    end
  end

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int taken_edge);
    int ticket;
    axi_request_t request;
    ticket = read_tickets;
    read_tickets++;
    request = '0;
    request.address = address;
    read_requests.push_back(request);
    while (!read_replies.exists(ticket)) step(1);
    data = read_replies[ticket].data;
    response = read_replies[ticket].response;
    taken_edge = int'(read_replies[ticket].taken_edge);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output int taken_edge);
    int ticket;
    axi_request_t request;
    ticket = write_tickets;
    write_tickets++;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    write_requests.push_back(request);
    while (!write_replies.exists(ticket)) step(1);
    response = write_replies[ticket].response;
    taken_edge = int'(write_replies[ticket].taken_edge);
  endtask

  // REGISTER ACCESS
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    int taken_edge;
    axi_read(address, data, response, taken_edge);
    tb::check_value($sformatf("read response of 0x%0h", address), response, OKAY);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    int taken_edge;
    axi_write(address, data, 4'hF, response, taken_edge);
    tb::check_value($sformatf("write response of 0x%0h", address), response, OKAY);
  endtask

  // The reference holds no enable while the write is on its way.
  task automatic write_enable(input logic [3:0] value);
    enable_settle = cycle + 1000000;
    write_register(ENABLE_ADDRESS, {28'h0, value});
    enable_model = value;
    enable_settle = cycle + 8;
  endtask

  task automatic read_counter(input int index, output logic [31:0] value);
    read_register(tb::counter_address(index), value);
  endtask

  task automatic check_counter(input int index, input int want);
    logic [31:0] value;
    read_counter(index, value);
    tb::check_value(tb::counter_name(index), value, want);
  endtask

  task automatic clear_counters();
    for (int index = 0; index < counter_count; index++) write_register(tb::counter_address(index), tb::random64());
    for (int index = 0; index < COUNTERS; index++) events[index] = 0;
    lines_unused = 0;
    prefill_count_exact = 1'b1;
    line_count_exact = 1'b1;
  endtask

  task automatic check_pin_counters();
    for (int index = LOOKUPS; index < pin_counter_count; index++) check_counter(index, events[index]);
  endtask

  // Compares every counter with the bench's own count, in a quiet period.
  task automatic check_counters();
    step(40);
    check_pin_counters();
    if (prefill_count_exact) begin
      check_counter(PREFILL_QUEUED, events[PREFILL_QUEUED]);
      check_counter(PREFILL_WRITTEN, events[PREFILL_WRITTEN]);
      check_counter(PREFILL_DROPPED, events[PREFILL_DROPPED]);
    end
    if (line_count_exact) begin
      check_counter(LINES_BUFFERED, lines_unused);
      check_counter(LINES_SKIPPED, 0);
      check_counter(LINES_DECODED, lines_unused);
    end
  endtask

  // Looks up a block in the next cycle, waits for the answer and returns the lookup cycle.
  task automatic look_now(input int port, input logic [56:0] address, input int mode, output int when);
    when = cycle + 1;
    tb::look(port, when, address, mode);
    wait_cycle(when + 7);
  endtask

  // COMMON STEPS
  task automatic start_run();
    wait_cycle(8);
    monitor_on = 1'b1;
    wait_cycle(10);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_release = cycle;
    axi_release = cycle;
    while (!clear_done) begin
      step(1);
      if (cycle > 400) begin
        tb::fail("fetch_ready never rose after the first reset");
        return;
      end
    end
    $display("fetch_ready rose %0d cycles after rst_n was released", ready_cycle - core_release);
    begin
      logic [31:0] status;
      read_register(STATUS_ADDRESS, status);
      decode_positions = int'(status[15:8]);
      tb::check(decode_positions == 16 || decode_positions == 32 || decode_positions == 64,
                $sformatf("STATUS gives DECODE_POSITIONS %0d", decode_positions));
      tb::check_value("STATUS clear and reset bits", status[1:0], 2'b00);
      if (decode_positions == 0) decode_positions = 32;
    end
  endtask


  task automatic traffic_lookups();
    while (traffic_on) begin
      if (traffic_blocks0.size() > 0)
        tb::look(0, cycle + 1, tb::at_byte(traffic_blocks0[tb::random_below(traffic_blocks0.size())],
                                           tb::random_below(32)), AUTO);
      if (traffic_blocks1.size() > 0)
        tb::look(1, cycle + 1, tb::at_byte(traffic_blocks1[tb::random_below(traffic_blocks1.size())],
                                           tb::random_below(32)), AUTO);
      step(1);
    end
  endtask

  task automatic traffic_updates();
    logic [56:0] block;
    while (traffic_on) begin
      if (update_fifo.size() < 2) begin
        block = traffic_update_blocks[tb::random_below(traffic_update_blocks.size())];
        tb::send_update(tb::branch_write(block, tb::random_below(32), tb::random_below(8), tb::target_in(block),
                                         1'b1, tb::random_below(4)));
      end
      step(1);
    end
  endtask

  // LATENCY
  task automatic run_latency();
    logic [56:0] blocks [8];
    int when;
    int measured;
    int start;
    int worst;
    int best;
    logic [575:0] marker;
    line_t line;

    for (int index = 0; index < 8; index++) begin
      blocks[index] = tb::block_address(index % 4, 8 + 4 * index, 5);
      tb::send_update(tb::branch_write(blocks[index], 3 + index, 0, tb::target_in(blocks[index]), 1'b0, 0));
      tb::send_update(tb::branch_write(blocks[index], 17 + index, 1 + index % 7, tb::target_in(blocks[index]),
                                       1'b0, 0));
    end
    drain_updates();

    // one lookup at a time
    worst = 0;
    best = 99;
    for (int port = 0; port < port_count; port++) begin
      for (int group = 0; group < group_count; group++) begin
        when = cycle + 1;
        tb::look(port, when, blocks[group], EXACT);
        wait_cycle(when + 10);
        measured = -1;
        for (int delay = 1; delay <= 9; delay++) begin
          if (tb::pred_seen(port, when + delay)) begin
            measured = delay;
            break;
          end
        end
        $display("lookup latency port %0d group %0d: %0d cycles", port, group, measured);
        tb::check(measured == 5, $sformatf("port %0d group %0d answered after %0d cycles", port, group, measured));
        tb::expect_hits(port, when, 2'b11);
        if (measured > worst) worst = measured;
        if (measured < best) best = measured;
      end
    end

    // both ports on every pair of groups
    for (int first = 0; first < group_count; first++) begin
      for (int second = 0; second < group_count; second++) begin
        if (first == second) continue;
        when = cycle + 1;
        tb::look(0, when, tb::at_byte(blocks[first], 2), EXACT);
        tb::look(1, when, tb::at_byte(blocks[second + 4], 4), EXACT);
        wait_cycle(when + 8);
        tb::check(tb::pred_seen(0, when + 5) && tb::pred_seen(1, when + 5)
                  && !tb::pred_seen(0, when + 4) && !tb::pred_seen(1, when + 6),
                  $sformatf("groups %0d and %0d not answered together after 5 cycles", first, second));
        tb::expect_hits(0, when, 2'b11);
        tb::expect_hits(1, when, 2'b11);
      end
    end

    // dense traffic with shared groups and random line traffic
    line_mode = 2;
    line_count_exact = 1'b0;
    start = cycle + 2;
    for (int offset = 0; offset < 800; offset++) begin
      if (tb::random_below(8) != 0) tb::look(0, start + offset, tb::at_byte(blocks[tb::random_below(8)],
                                                                            tb::random_below(32)), EXACT);
      if (tb::random_below(8) != 0) tb::look(1, start + offset, tb::at_byte(blocks[tb::random_below(8)],
                                                                            tb::random_below(32)), EXACT);
    end
    wait_cycle(start + 810);

    // a marker line through the line bus
    line = tb::junk_line(1'b0);
    line.valid = 1'b0;
    marker = line;
    when = cycle + 2;
    line_plan[when] = line;
    measured = -1;
    for (int delay = 0; delay < group_count; delay++) begin
      wait_cycle(when + delay);
      if ({line_out_valid, line_out_addr, line_out_entry, line_out_exit, line_out_data} === marker && measured < 0)
        measured = delay;
    end
    $display("line bus latency: %0d cycles", measured);
    tb::check(measured == 1, $sformatf("line bus took %0d cycles", measured));
    line_mode = 0;
    step(20);
    if (best == 5 && worst == 5) $display("every group answered both ports in exactly 5 cycles");
    check_counters();
  endtask

  // UPDATES
  task automatic run_updates();
    logic [56:0] block;
    logic [56:0] full;
    logic [56:0] other;
    logic [56:0] alias_block;
    logic [56:0] region;
    int when;
    int way;
    int pointer;
    int burst_start;
    int block_bytes;
    logic [56:0] table_blocks [3];
    int table_count;
    answer_t got;

    block_bytes = 32;

    // a named way
    block = tb::block_address(0, 16, 3);
    tb::send_update(tb::branch_write(block, 7, 1, tb::target_in(block), 1'b1, 2));
    drain_updates();
    look_now(0, block, EXACT, when);
    tb::expect_hits(0, when, 2'b01);
    tb::expect_slot(0, when, 0, 1'b0, 2, 7, 1);

    // lowest invalid way, four writes to one set in consecutive cycles
    full = tb::block_address(1, 20, 3);
    tb::send_update(tb::branch_write(full, 2, 0, tb::target_in(full), 1'b0, 0));
    tb::send_update(tb::branch_write(full, 6, 1, tb::target_in(full), 1'b0, 0));
    tb::send_update(tb::branch_write(full, 10, 2, tb::target_in(full), 1'b0, 0));
    tb::send_update(tb::branch_write(full, 14, 4, tb::target_in(full), 1'b0, 0));
    drain_updates();
    look_now(0, full, EXACT, when);
    tb::expect_slot(0, when, 0, 1'b0, 0, 2, 0);
    tb::expect_slot(0, when, 1, 1'b0, 1, 6, 1);
    look_now(1, tb::at_byte(full, 7), EXACT, when);
    tb::expect_slot(1, when, 0, 1'b0, 2, 10, 2);
    tb::expect_slot(1, when, 1, 1'b0, 3, 14, 4);
    tb::send_update(tb::branch_invalidate(full, 6, 1'b1, 1));
    tb::send_update(tb::branch_write(full, 20, 5, tb::target_in(full), 1'b0, 0));
    drain_updates();
    look_now(0, tb::at_byte(full, 15), EXACT, when);
    tb::expect_slot(0, when, 0, 1'b0, 1, 20, 5);
    look_now(0, full, EXACT, when);
    tb::expect_slot(0, when, 0, 1'b0, 0, 2, 0);
    tb::expect_slot(0, when, 1, 1'b0, 2, 10, 2);

    // round-robin replacement in a full set
    tb::send_update(tb::branch_write(full, 25, 3, tb::target_in(full), 1'b0, 0));
    drain_updates();
    look_now(0, tb::at_byte(full, 25), LOOSE, when);
    got = tb::answer_of(0, when);
    tb::check(got.hit[0] && !got.source[0] && got.offset[4:0] == 5'd25, "allocation into a full set not found");
    pointer = int'(got.way[1:0]);
    $display("round-robin pointer of group 1 named way %0d", pointer);
    tb::learn_round_robin(int'(full[14:5]), pointer, tb::btb_tag(full), 5'd25, 3'd3, got.target[34:0]);
    for (int start = 0; start < block_bytes; start += 4) begin
      look_now(0, tb::at_byte(full, start), EXACT, when);
    end
    tb::send_update(tb::branch_write(full, 27, 6, tb::target_in(full), 1'b0, 0));
    drain_updates();
    look_now(0, tb::at_byte(full, 26), EXACT, when);
    tb::expect_slot(0, when, 0, 1'b0, (pointer + 1) % 4, 27, 6);
    tb::send_update(tb::branch_write(full, 29, 7, tb::target_in(full), 1'b0, 0));
    drain_updates();
    look_now(0, tb::at_byte(full, 28), EXACT, when);
    tb::expect_slot(0, when, 0, 1'b0, (pointer + 2) % 4, 29, 7);

    // the pointer belongs to its group
    other = tb::block_address(2, 20, 3);
    for (int index = 0; index < 4; index++) tb::send_update(tb::branch_write(other, 4 * index + 1, index,
                                                                             tb::target_in(other), 1'b0, 0));
    tb::send_update(tb::branch_write(other, 30, 1, tb::target_in(other), 1'b0, 0));
    drain_updates();
    look_now(0, tb::at_byte(other, 30), LOOSE, when);
    got = tb::answer_of(0, when);
    tb::check(got.hit[0] && got.offset[4:0] == 5'd30, "allocation into the full set of group 2 not found");
    tb::learn_round_robin(int'(other[14:5]), int'(got.way[1:0]), tb::btb_tag(other), 5'd30, 3'd1, got.target[34:0]);
    tb::send_update(tb::branch_write(full, 31, 2, tb::target_in(full), 1'b0, 0));
    drain_updates();
    look_now(0, tb::at_byte(full, 31), EXACT, when);
    tb::expect_slot(0, when, 0, 1'b0, (pointer + 3) % 4, 31, 2);

    // invalidates
    tb::send_update(tb::branch_invalidate(full, 31, 1'b0, 0));
    drain_updates();
    look_now(0, tb::at_byte(full, 31), EXACT, when);
    tb::expect_hits(0, when, 2'b01);
    tb::send_update(tb::branch_invalidate(full, 31, 1'b1, (pointer + 3) % 4));
    drain_updates();
    look_now(0, tb::at_byte(full, 31), EXACT, when);
    tb::expect_hits(0, when, 2'b00);

    // targets that leave the 2^35-byte region
    region = tb::block_address(3, 24, 3);
    tb::send_update(tb::branch_write(region, 4, 1, tb::target_in(region), 1'b0, 0));
    tb::send_update(tb::branch_write(region, 8, 2, tb::target_in(region), 1'b0, 0));
    drain_updates();
    tb::send_update(tb::branch_write(region, 4, 1, tb::target_in(region) ^ (57'h1 << 40), 1'b1, 0));
    drain_updates();
    look_now(0, region, EXACT, when);
    tb::expect_hits(0, when, 2'b01);
    tb::expect_slot(0, when, 0, 1'b0, 1, 8, 2);
    tb::send_update(tb::branch_write(region, 12, 1, tb::target_in(region) ^ (57'h1 << 56), 1'b0, 0));
    drain_updates();
    tb::send_update(tb::branch_write(region, 16, 4, tb::target_in(region), 1'b0, 0));
    drain_updates();
    look_now(0, region, EXACT, when);
    tb::expect_slot(0, when, 0, 1'b0, 1, 8, 2);
    tb::expect_slot(0, when, 1, 1'b0, 0, 16, 4);

    // one branch written twice with no named way, then a second branch
    block = tb::block_address(2, 28, 9);
    look_now(0, block, EXACT, when);
    tb::expect_hits(0, when, 2'b00);
    look_now(0, block, EXACT, when);
    tb::expect_hits(0, when, 2'b00);
    tb::send_update(tb::branch_write(block, 5, 0, tb::target_in(block), 1'b0, 0));
    tb::send_update(tb::branch_write(block, 5, 0, tb::target_in(block), 1'b0, 0));
    tb::send_update(tb::branch_write(block, 20, 1, tb::target_in(block), 1'b0, 0));
    drain_updates();
    look_now(0, block, EXACT, when);
    tb::expect_slot(0, when, 0, 1'b0, 0, 5, 0);
    tb::expect_slot(0, when, 1, 1'b0, 2, 20, 1);
    step(32);
    tb::send_update(tb::branch_invalidate(block, 5, 1'b1, 0));
    drain_updates();
    look_now(0, block, EXACT, when);
    tb::expect_hits(0, when, 2'b01);
    tb::expect_slot(0, when, 0, 1'b0, 2, 20, 1);
    tb::send_update(tb::branch_write(block, 9, 4, tb::target_in(block), 1'b0, 0));
    drain_updates();
    look_now(0, block, EXACT, when);
    tb::expect_slot(0, when, 0, 1'b0, 0, 9, 4);
    tb::expect_slot(0, when, 1, 1'b0, 2, 20, 1);

    // one branch written three times without a way: one lookup removes both copies
    block = tb::block_address(3, 30, 9);
    look_now(0, block, EXACT, when);
    tb::expect_hits(0, when, 2'b00);
    for (int copy = 0; copy < 3; copy++) tb::send_update(tb::branch_write(block, 5, 0, tb::target_in(block), 1'b0, 0));
    drain_updates();
    look_now(0, block, EXACT, when);
    tb::expect_hits(0, when, 2'b01);
    tb::expect_slot(0, when, 0, 1'b0, 0, 5, 0);
    step(32);
    tb::send_update(tb::branch_write(block, 12, 1, tb::target_in(block), 1'b0, 0));
    tb::send_update(tb::branch_write(block, 18, 2, tb::target_in(block), 1'b0, 0));
    drain_updates();
    look_now(0, tb::at_byte(block, 6), EXACT, when);
    tb::expect_slot(0, when, 0, 1'b0, 1, 12, 1);
    tb::expect_slot(0, when, 1, 1'b0, 2, 18, 2);

    // the first two branches at or after the start byte
    block = 57'h4000;
    tb::send_update(tb::branch_write(block, 4, 0, tb::target_in(block), 1'b0, 0));
    tb::send_update(tb::branch_write(block, 9, 2, 57'h5000, 1'b0, 0));
    drain_updates();
    look_now(0, block, EXACT, when);
    tb::expect_slot(0, when, 0, 1'b0, 0, 4, 0);
    tb::expect_slot(0, when, 1, 1'b0, 1, 9, 2);
    look_now(0, tb::at_byte(block, 5), EXACT, when);
    tb::expect_hits(0, when, 2'b01);
    tb::expect_slot(0, when, 0, 1'b0, 1, 9, 2);
    for (int start = 0; start < 32; start++) tb::look(start % 2, cycle + 1 + start, tb::at_byte(block, start), EXACT);
    step(40);

    // order by offset, not by way
    block = tb::block_address(1, 32, 9);
    tb::send_update(tb::branch_write(block, 20, 6, tb::target_in(block), 1'b1, 0));
    tb::send_update(tb::branch_write(block, 10, 7, tb::target_in(block), 1'b1, 1));
    tb::send_update(tb::branch_write(block, 3, 5, tb::target_in(block), 1'b1, 2));
    drain_updates();
    for (int start = 0; start < 32; start++) tb::look(start % 2, cycle + 1 + start, tb::at_byte(block, start), EXACT);
    step(40);

    // another tag in the same set, and the target region of the fetch address
    other = tb::block_address(1, 32, 10);
    look_now(0, other, EXACT, when);
    tb::expect_hits(0, when, 2'b00);
    alias_block = block ^ (57'h1 << 35) ^ (57'h1 << 15);
    look_now(0, alias_block, EXACT, when);
    tb::expect_hits(0, when, 2'b11);
    alias_block = block ^ (57'h1 << 55) ^ (57'h1 << 15);
    look_now(1, alias_block, EXACT, when);
    tb::expect_hits(1, when, 2'b11);

    // lookups off
    write_enable(4'hE);
    step(8);
    look_now(0, block, EXACT, when);
    tb::expect_hits(0, when, 2'b00);
    write_enable(4'hF);
    step(8);

    // ways chosen from the valid table, with writes to other sets in between
    table_blocks[0] = tb::block_address(0, 48, 12);
    table_blocks[1] = tb::block_address(0, 52, 12);
    table_blocks[2] = tb::block_address(3, 48, 12);
    table_count = 3;
    for (int round = 0; round < table_count; round++) begin
      for (int index = 0; index < table_count; index++) begin
        tb::send_update(tb::branch_write(table_blocks[index], 4 * round + index, round, tb::target_in(table_blocks[index]),
                                         1'b0, 0));
        tb::send_update(tb::branch_write(tb::block_address(1, 56 + 4 * index, 12), round, 1, tb::target_in(block),
                                         1'b1, round));
        drain_updates();
      end
    end
    tb::send_update(tb::branch_invalidate(table_blocks[0], 0, 1'b1, 0));
    drain_updates();
    tb::send_update(tb::branch_write(table_blocks[2], 30, 7, tb::target_in(table_blocks[2]), 1'b0, 0));
    drain_updates();
    tb::send_update(tb::branch_write(table_blocks[0], 29, 6, tb::target_in(table_blocks[0]), 1'b0, 0));
    drain_updates();
    tb::send_update(tb::branch_write(table_blocks[0], 31, 5, tb::target_in(table_blocks[0]), 1'b0, 0));
    drain_updates();
    for (int index = 0; index < table_count; index++) begin
      for (int start = 0; start < block_bytes; start += 2)
        tb::look(0, cycle + 1 + start / 2, tb::at_byte(table_blocks[index], start), EXACT);
      step(20);
    end
    look_now(0, tb::at_byte(table_blocks[0], 29), EXACT, when);
    tb::expect_slot(0, when, 0, 1'b0, 0, 29, 6);
    tb::expect_slot(0, when, 1, 1'b0, 3, 31, 5);

    // one update a cycle when no lookup is made
    burst_start = update_cycles.size();
    for (int index = 0; index < 24; index++) begin
      block = tb::block_address(3, 40 + 4 * (index / 4), 11);
      tb::send_update(tb::branch_write(block, index, index % 8, tb::target_in(block), 1'b1, index % 4));
    end
    drain_updates();
    for (int index = burst_start + 1; index < update_cycles.size(); index++)
      tb::check(update_cycles[index] == update_cycles[index - 1] + 1, "updates not taken in consecutive cycles");
    for (int index = 0; index < 24 / group_count; index++) begin
      block = tb::block_address(3, 40 + 4 * index, 11);
      for (int start = 0; start < 32; start += 3) tb::look(0, cycle + 1 + start / 3, tb::at_byte(block, start),
                                                           EXACT);
      step(14);
    end
    check_counters();
  endtask

  // SETS
  // The valid table is unrolled per set, so every one of the 1,024 sets is written and looked up.
  function automatic logic [56:0] set_block(input int set);
    logic [56:0] block;
    block = '0;
    block[14:5] = set[9:0];
    block[21:15] = 7'h2D;
    return block;
  endfunction

  // Looks up every set from byte 0, two sets a cycle on two groups, and checks the ways of both slots.
  task automatic look_every_set(input logic [1:0] hit, input int first_offset, input int second_offset,
                                input int type_step);
    int start;
    int set;
    start = cycle + 1;
    for (int pair = 0; pair < 512; pair++) begin
      tb::look(0, start + pair, set_block(2 * pair), EXACT);
      tb::look(1, start + pair, set_block(2 * pair + 1), EXACT);
    end
    wait_cycle(start + 512 + 8);
    for (set = 0; set < 1024; set++) begin
      tb::expect_hits(set % 2, start + set / 2, hit);
      tb::expect_slot(set % 2, start + set / 2, 0, 1'b0, 0, first_offset, set % 8);
      if (hit[1]) tb::expect_slot(set % 2, start + set / 2, 1, 1'b0, 1, second_offset, (set + type_step) % 8);
    end
  endtask

  // Waits for a long queue of updates, one a cycle, before the drain and its time-out.
  task automatic wait_updates(input int count);
    int stop;
    stop = cycle + count + 100;
    while (update_fifo.size() > 8 && cycle < stop) step(1);
    drain_updates();
  endtask

  // Moves the round-robin pointer of every group off way 0 and empties the sets that it used again, so that
  // a set that the valid table wrongly holds full does not land in way 0 by chance.
  task automatic turn_pointers();
    logic [56:0] block;
    answer_t got;
    int when;
    for (int group = 0; group < group_count; group++) begin
      block = set_block(group) ^ (57'h3 << 15);
      for (int index = 0; index < 5; index++)
        tb::send_update(tb::branch_write(block, 2 + 4 * index, 1, tb::target_in(block), 1'b0, 0));
    end
    drain_updates();
    when = cycle + 1;
    for (int group = 0; group < group_count; group++)
      tb::look(0, when + group, tb::at_byte(set_block(group) ^ (57'h3 << 15), 18), LOOSE);
    wait_cycle(when + 10);
    for (int group = 0; group < group_count; group++) begin
      block = set_block(group) ^ (57'h3 << 15);
      got = tb::answer_of(0, when + group);
      tb::check(got.hit[0] && !got.source[0] && got.offset[4:0] == 5'd18,
                $sformatf("replacement in the full set of group %0d not found", group));
      tb::learn_round_robin(group, int'(got.way[1:0]), tb::btb_tag(block), 5'd18, 3'd1, got.target[34:0]);
      if (round_robin[group] == 2'd0)
        tb::send_update(tb::branch_write(block, 22, 1, tb::target_in(block), 1'b0, 0));
    end
    drain_updates();
    for (int group = 0; group < group_count; group++) begin
      tb::check(round_robin[group] != 2'd0, $sformatf("round-robin pointer of group %0d still on way 0", group));
      for (int way = 0; way < 4; way++)
        tb::send_update(tb::branch_invalidate(set_block(group) ^ (57'h3 << 15), 0, 1'b1, way));
    end
    drain_updates();
  endtask

  task automatic run_sets();
    int first;
    int gaps;
    int set;

    // two branches without a named way in every set
    turn_pointers();
    first = update_cycles.size();
    for (set = 0; set < 1024; set++)
      tb::send_update(tb::branch_write(set_block(set), 4, set % 8, tb::target_in(set_block(set)), 1'b0, 0));

    // The second pass starts at set 1, so that no set's second write directly follows its first.
    for (int index = 1; index <= 1024; index++) begin
      set = index % 1024;
      tb::send_update(tb::branch_write(set_block(set), 20, (set + 3) % 8, tb::target_in(set_block(set)), 1'b0, 0));
    end
    wait_updates(2048);
    gaps = 0;
    for (int index = first + 1; index < update_cycles.size(); index++)
      if (update_cycles[index] != update_cycles[index - 1] + 1) gaps++;
    tb::check_value("update handshakes in the set sweep", update_cycles.size() - first, 2048);
    tb::check_value("cycles without a handshake in the set sweep", gaps, 0);
    look_every_set(2'b11, 4, 20, 3);
    check_pin_counters();

    // a core reset with two ways valid in every set
    rst_n = 1'b0;
    core_assert = cycle;
    step(20);
    rst_n = 1'b1;
    core_release = cycle;
    while (!clear_done && cycle < core_release + SYNC_EDGES + CLEAR_ROWS + 8) step(1);
    step(2);

    // the clear emptied the table, so every set takes way 0 again
    turn_pointers();
    for (set = 0; set < 1024; set++)
      tb::send_update(tb::branch_write(set_block(set), 9, set % 8, tb::target_in(set_block(set)), 1'b0, 0));
    wait_updates(1024);
    look_every_set(2'b01, 9, 0, 0);
    check_counters();
  endtask

  // PREFILL
  task automatic run_prefill();
    logic [56:0] line_address;
    logic [56:0] block;
    logic [511:0] data;
    logic [56:0] target;
    logic [56:0] second_target;
    decode_t result;
    int when;
    int first;
    int shadow_answers;
    bit seen_btb;
    answer_t got;
    int forced;
    logic [31:0] previous [3];
    logic [31:0] current [3];

    // a shadow jump, a shadow call and a shadow return
    line_address = tb::block_address(0, 40, 7);
    data = tb::nop_bytes();
    data = tb::put_rel32(data, 20, 8'hE9, 32'h0000_0123);
    data = tb::put_byte(data, 40, 8'hC3);
    data = tb::put_rel32(data, 50, 8'hE8, 32'hFFFF_FE00);
    target = tb::jump_target(line_address, 24, 32'h0000_0123);
    second_target = tb::jump_target(line_address, 54, 32'hFFFF_FE00);
    result = tb::with_jump(tb::no_branches(), 0, 1, 24, target);
    result = tb::with_jump(result, 1, 2, 22, second_target);
    result = tb::with_return(result, 1, 8);
    tb::send_line(cycle + 2, tb::make_line(line_address, 0, 15, data), result);
    step(DECODE_WAIT + 4);
    look_now(0, line_address, EXACT, when);
    tb::expect_hits(0, when, 2'b01);
    tb::expect_slot(0, when, 0, 1'b1, 0, 24, 1);
    step(SETTLE);
    look_now(0, line_address, EXACT, when);
    tb::expect_slot(0, when, 0, 1'b0, 0, 24, 1);
    block = line_address | 57'h20;
    look_now(1, block, EXACT, when);
    tb::expect_slot(1, when, 0, 1'b1, 0, 8, 3);
    tb::expect_slot(1, when, 1, 1'b1, 0, 22, 2);
    step(SETTLE);
    look_now(1, block, EXACT, when);
    tb::expect_slot(1, when, 0, 1'b0, 0, 8, 3);
    tb::expect_slot(1, when, 1, 1'b0, 1, 22, 2);

    // a shadow call ahead of the BTB's branch
    block = tb::block_address(2, 44, 7);
    tb::send_update(tb::branch_write(block, 23, 0, tb::target_in(block), 1'b0, 0));
    drain_updates();
    data = tb::nop_bytes();
    data = tb::put_rel32(data, 8, 8'hE8, 32'h0000_4000);
    data = tb::put_byte(tb::put_byte(data, 22, 8'h74), 23, 8'h10);
    result = tb::with_jump(tb::no_branches(), 0, 2, 12, tb::jump_target(block, 12, 32'h0000_4000));
    tb::send_line(cycle + 2, tb::make_line(block, 16, 23, data), result);
    step(DECODE_WAIT + 4);
    look_now(0, block, EXACT, when);
    tb::expect_slot(0, when, 0, 1'b1, 0, 12, 2);
    tb::expect_slot(0, when, 1, 1'b0, 0, 23, 0);
    step(SETTLE);
    look_now(0, block, EXACT, when);
    tb::expect_slot(0, when, 0, 1'b0, 1, 12, 2);
    tb::expect_slot(0, when, 1, 1'b0, 0, 23, 0);

    // repeated lookups of one shadow branch give one prefill
    block = tb::block_address(0, 48, 7);
    data = tb::put_rel8(tb::nop_bytes(), 30, 8'hF0);
    result = tb::with_jump(tb::no_branches(), 0, 1, 31, tb::jump_target(block, 31, 32'hFFFF_FFF0));
    tb::send_line(cycle + 2, tb::make_line(block, 0, 9, data), result);
    step(DECODE_WAIT + 4);
    first = cycle + 1;
    for (int index = 0; index < 8; index++) tb::look(index % 2, first + index, block, LOOSE);
    wait_cycle(first + 16);
    shadow_answers = 0;
    seen_btb = 1'b0;
    for (int index = 0; index < 8; index++) begin
      got = tb::answer_of(index % 2, first + index);
      tb::check(got.hit == 2'b01 && got.offset[4:0] == 5'd31 && got.btype[2:0] == 3'd1,
                $sformatf("repeated lookup %0d did not answer the jump", index));
      if (got.source[0]) begin
        shadow_answers++;
        tb::check(!seen_btb, "a shadow answer after the BTB answered the prefilled jump");
      end else begin
        seen_btb = 1'b1;
        tb::check(got.way[1:0] == 2'd0, "prefilled jump not in way 0");
      end
    end
    $display("repeated lookups: %0d shadow answers before the prefill was seen", shadow_answers);
    tb::check(shadow_answers >= 1, "no shadow answer for a shadow-only block");
    step(SETTLE);
    look_now(0, block, EXACT, when);
    tb::expect_slot(0, when, 0, 1'b0, 0, 31, 1);
    tb::send_update(tb::branch_write(block, 3, 0, tb::target_in(block), 1'b0, 0));
    drain_updates();
    look_now(0, block, EXACT, when);
    tb::expect_slot(0, when, 0, 1'b0, 1, 3, 0);
    tb::expect_slot(0, when, 1, 1'b0, 0, 31, 1);

    // a prefill that waits for its group, against repeated offers from slot 1 of each port
    for (int port = 0; port < port_count; port++) begin
      block = tb::block_address(1 + 2 * port, 60, 7);
      tb::send_update(tb::branch_write(block, 3, 0, tb::target_in(block), 1'b0, 0));
      drain_updates();
      data = tb::put_rel8(tb::nop_bytes(), 32 * int'(block[5]) + 30, 8'hF0);
      result = tb::with_jump(tb::no_branches(), int'(block[5]), 1, 31,
                             tb::jump_target(block, 32 * int'(block[5]) + 31, 32'hFFFF_FFF0));
      tb::send_line(cycle + 2, tb::make_line(block, 0, 9, data), result);
      step(DECODE_WAIT + 4);
      read_counter(PREFILL_QUEUED, previous[0]);
      read_counter(PREFILL_WRITTEN, previous[1]);
      read_counter(PREFILL_DROPPED, previous[2]);
      first = cycle + 1;
      for (int index = 0; index < 24; index++) tb::look(port, first + index, block, LOOSE);
      wait_cycle(first + 32);
      shadow_answers = 0;
      forced = 0;
      for (int index = 0; index < 24; index++) begin
        got = tb::answer_of(port, first + index);
        if (got.conflict) begin
          forced++;
        end else begin
          tb::check(got.hit == 2'b11 && !got.source[0] && got.offset == {5'd31, 5'd3},
                    $sformatf("lookup %0d of the waiting prefill did not answer both branches", index));
          if (got.source[1]) shadow_answers++;
        end
      end
      $display("port %0d: %0d offers from slot 1 while the prefill was queued or waited", port, shadow_answers);
      tb::check(forced == 1, $sformatf("%0d conflicts while the prefill waited for its group, expected 1", forced));
      tb::check(shadow_answers >= 4, "fewer than four offers while the prefill waited for its group");
      step(SETTLE);
      read_counter(PREFILL_QUEUED, current[0]);
      read_counter(PREFILL_WRITTEN, current[1]);
      read_counter(PREFILL_DROPPED, current[2]);
      tb::check_value("prefills queued from repeated offers", current[0] - previous[0], 1);
      tb::check_value("prefills written from repeated offers", current[1] - previous[1], 1);
      tb::check_value("prefills dropped from repeated offers", current[2] - previous[2], shadow_answers - 1);
      look_now(port, block, EXACT, when);
      tb::expect_slot(port, when, 0, 1'b0, 0, 3, 0);
      tb::expect_slot(port, when, 1, 1'b0, 1, 31, 1);
    end

    // prefills off
    write_enable(4'hB);
    step(8);
    block = tb::block_address(2, 52, 7);
    data = tb::put_rel32(tb::nop_bytes(), 8, 8'hE9, 32'h0000_0040);
    result = tb::with_jump(tb::no_branches(), 0, 1, 12, tb::jump_target(block, 12, 32'h0000_0040));
    tb::send_line(cycle + 2, tb::make_line(block, 0, 5, data), result);
    step(DECODE_WAIT + 4);
    look_now(0, block, EXACT, when);
    tb::expect_slot(0, when, 0, 1'b1, 0, 12, 1);
    step(SETTLE);
    look_now(0, block, EXACT, when);
    tb::expect_slot(0, when, 0, 1'b1, 0, 12, 1);

    // shadow answers off
    write_enable(4'hD);
    step(8);
    look_now(0, block, EXACT, when);
    tb::expect_hits(0, when, 2'b00);
    write_enable(4'hF);
    step(8);

    // a BTB branch at the offset of the shadow branch
    block = tb::block_address(0, 56, 7);
    tb::send_update(tb::branch_write(block, 24, 0, tb::target_in(block), 1'b0, 0));
    drain_updates();
    data = tb::put_rel32(tb::nop_bytes(), 20, 8'hE9, 32'h0000_0800);
    result = tb::with_jump(tb::no_branches(), 0, 1, 24, tb::jump_target(block, 24, 32'h0000_0800));
    tb::send_line(cycle + 2, tb::make_line(block, 0, 9, data), result);
    step(DECODE_WAIT + 4);
    look_now(0, block, EXACT, when);
    tb::expect_hits(0, when, 2'b01);
    tb::expect_slot(0, when, 0, 1'b0, 0, 24, 0);
    look_now(0, tb::at_byte(block, 25), EXACT, when);
    tb::expect_hits(0, when, 2'b00);
    step(SETTLE);
    look_now(0, block, EXACT, when);
    tb::expect_slot(0, when, 0, 1'b0, 0, 24, 0);
    check_counters();
  endtask

  // COLLISIONS
  task automatic run_collisions();
    logic [56:0] near [4];
    logic [56:0] far [4];
    logic [56:0] block;
    logic [56:0] line_address;
    logic [56:0] write_block;
    logic [56:0] second_block;
    logic [56:0] quiet_block [2];
    logic [56:0] shadow_blocks [6];
    logic [56:0] hog;
    logic [511:0] data;
    decode_t result;
    answer_t got;
    int when;
    int start;
    int handshake;
    int count_before;
    int first_new;
    int latency_low [2];
    int offer_latency;
    int conflict_cycle;
    int conflicts;
    int old_offset;
    int new_offset;
    int hog_port;
    logic [31:0] value;

    // two lookups to one group
    for (int group = 0; group < 4; group++) begin
      near[group] = tb::block_address(group, 124, 13);
      far[group] = tb::block_address(group, 128, 13);
      tb::send_update(tb::branch_write(near[group], 6, 1, tb::target_in(near[group]), 1'b0, 0));
      tb::send_update(tb::branch_write(far[group], 9, 2, tb::target_in(far[group]), 1'b0, 0));
    end
    drain_updates();
    data = tb::put_rel32(tb::nop_bytes(), 10, 8'hE9, 32'h0000_0010);
    result = tb::with_jump(tb::no_branches(), 0, 1, 14, tb::jump_target(far[0], 14, 32'h0000_0010));
    tb::send_line(cycle + 2, tb::make_line(far[0], 0, 3, data), result);
    step(DECODE_WAIT + 4);
    for (int group = 0; group < group_count; group++) begin
      when = cycle + 1;
      tb::look(0, when, near[group], EXACT);
      tb::look(1, when, far[group], EXACT);
      wait_cycle(when + 7);
      got = tb::answer_of(1, when);
      tb::check(got.conflict && got.hit == 2'b00, $sformatf("port 1 not answered as a conflict in group %0d", group));
      tb::expect_slot(0, when, 0, 1'b0, 0, 6, 1);
    end

    // both ports on one shadow macro
    write_enable(4'hB);
    step(8);
    line_address = tb::block_address(0, 92, 11);
    data = tb::put_rel32(tb::nop_bytes(), 10, 8'hE9, 32'h0000_0100);
    data = tb::put_rel32(data, 48, 8'hE8, 32'h0000_0200);
    result = tb::with_jump(tb::no_branches(), 0, 1, 14, tb::jump_target(line_address, 14, 32'h0000_0100));
    result = tb::with_jump(result, 1, 2, 20, tb::jump_target(line_address, 52, 32'h0000_0200));
    tb::send_line(cycle + 2, tb::make_line(line_address, 0, 5, data), result);
    block = tb::block_address(2, 92, 11);
    data = tb::put_byte(tb::nop_bytes(), 3, 8'hC3);
    data = tb::put_rel32(data, 12, 8'hE9, 32'h0000_0300);
    result = tb::with_jump(tb::no_branches(), 0, 1, 16, tb::jump_target(block, 16, 32'h0000_0300));
    result = tb::with_return(result, 0, 3);
    tb::send_line(cycle + 4, tb::make_line(block, 0, 1, data), result);
    step(DECODE_WAIT + 8);
    tb::send_update(tb::branch_write(block, 25, 0, tb::target_in(block), 1'b0, 0));
    drain_updates();
    when = cycle + 1;
    tb::look(0, when, line_address, EXACT);
    tb::look(1, when, block, EXACT);
    tb::look(0, when + 1, block, EXACT);
    tb::look(1, when + 1, line_address, EXACT);
    tb::look(0, when + 2, line_address, EXACT);
    tb::look(1, when + 2, line_address | 57'h20, EXACT);
    wait_cycle(when + 9);
    tb::expect_slot(0, when, 0, 1'b1, 0, 14, 1);
    tb::expect_hits(1, when, 2'b01);
    tb::expect_slot(1, when, 0, 1'b0, 0, 25, 0);
    tb::expect_slot(0, when + 1, 0, 1'b1, 0, 3, 3);
    tb::expect_slot(0, when + 1, 1, 1'b1, 0, 16, 1);
    tb::expect_hits(1, when + 1, 2'b00);
    tb::expect_slot(1, when + 2, 0, 1'b1, 0, 20, 2);

    // a shadow read of the row that the decoder writes
    line_address = tb::block_address(0, 96, 11);
    data = tb::put_rel32(tb::nop_bytes(), 10, 8'hE9, 32'h0000_0400);
    data = tb::put_rel32(data, 40, 8'hE9, 32'h0000_0500);
    result = tb::with_jump(tb::no_branches(), 0, 1, 14, tb::jump_target(line_address, 14, 32'h0000_0400));
    result = tb::with_jump(result, 1, 1, 12, tb::jump_target(line_address, 44, 32'h0000_0500));
    tb::send_line(cycle + 2, tb::make_line(line_address, 0, 7, data), result);
    step(DECODE_WAIT + 4);
    start = cycle + 1;
    for (int index = 0; index < 90; index++) begin
      tb::look(0, start + index, line_address, LOOSE);
      tb::look(1, start + index, line_address | 57'h20, LOOSE);
    end
    data = tb::put_rel32(tb::nop_bytes(), 20, 8'hE9, 32'h0000_0600);
    data = tb::put_rel32(data, 50, 8'hE8, 32'h0000_0700);
    result = tb::with_jump(tb::no_branches(), 0, 1, 24, tb::jump_target(line_address, 24, 32'h0000_0600));
    result = tb::with_jump(result, 1, 2, 22, tb::jump_target(line_address, 54, 32'h0000_0700));
    tb::send_line(start + 10, tb::make_line(line_address, 0, 7, data), result);
    wait_cycle(start + 100);
    for (int port = 0; port < 2; port++) begin
      int phase;
      int misses;
      phase = 0;
      misses = 0;
      for (int index = 0; index < 90; index++) begin
        got = tb::answer_of(port, start + index);
        if (got.hit == 2'b00) begin
          misses++;
          tb::check(phase == 0, $sformatf("port %0d missed the shadow branch after the new entry was seen", port));
        end else if (got.offset[4:0] == (port == 0 ? 5'd14 : 5'd12)) begin
          tb::check(phase == 0 && misses == 0, $sformatf("port %0d saw the old entry after the write", port));
        end else if (got.offset[4:0] == (port == 0 ? 5'd24 : 5'd22)) begin
          phase = 1;
        end else begin
          tb::fail($sformatf("port %0d answered offset %0d during the decoder write", port, got.offset[4:0]));
        end
      end
      $display("decoder write against shadow reads on port %0d: %0d lookups without a shadow branch", port, misses);
      tb::check(misses == 1 && phase == 1,
                $sformatf("port %0d: %0d lookups without a shadow branch, expected exactly 1", port, misses));
    end
    write_enable(4'hF);
    step(8);

    // update to write latency, with the group free in alternate cycles
    write_block = tb::block_address(2, 80, 11);
    second_block = tb::block_address(2, 84, 11);
    quiet_block[0] = tb::block_address(0, 84, 11);
    quiet_block[1] = tb::block_address(1, 84, 11);
    tb::send_update(tb::branch_write(write_block, 6, 1, tb::target_in(write_block), 1'b0, 0));
    tb::send_update(tb::branch_write(second_block, 7, 1, tb::target_in(second_block), 1'b0, 0));
    tb::send_update(tb::branch_write(quiet_block[0], 8, 2, tb::target_in(quiet_block[0]), 1'b0, 0));
    tb::send_update(tb::branch_write(quiet_block[1], 9, 2, tb::target_in(quiet_block[1]), 1'b0, 0));
    drain_updates();
    old_offset = 6;
    for (int parity = 0; parity < port_count; parity++) begin
      start = cycle + 4;
      if (start % 2 != parity) start++;
      for (int index = 0; index < 40; index++) tb::look(0, start + 2 * index, write_block, LOOSE);
      wait_cycle(start + 10 + parity);
      new_offset = 10 + parity;
      count_before = update_cycles.size();
      tb::send_update(tb::branch_write(write_block, new_offset, 1, tb::target_in(write_block), 1'b1, 0));
      wait_cycle(start + 90);
      handshake = update_cycles[count_before];
      first_new = -1;
      for (int index = 0; index < 40; index++) begin
        got = tb::answer_of(0, start + 2 * index);
        tb::check(!got.conflict, "conflict with the group free every other cycle");
        if (got.hit[0] && got.offset[4:0] == 5'(new_offset)) begin
          if (first_new < 0) first_new = start + 2 * index;
        end else begin
          tb::check(first_new < 0 && got.hit[0] && got.offset[4:0] == 5'(old_offset),
                    "lookup answered neither the old nor the new entry");
        end
      end
      tb::check(first_new > 0, "the update was never seen");
      latency_low[parity] = first_new - handshake - 1;
      old_offset = new_offset;
    end
    offer_latency = -1;
    for (int candidate = latency_low[0]; candidate <= latency_low[0] + 1; candidate++)
      if (candidate >= latency_low[1] && candidate <= latency_low[1] + 1) offer_latency = candidate;
    $display("an update is offered to the crossbar %0d cycles after its handshake", offer_latency);
    tb::check(offer_latency >= 0 && latency_low[0] != latency_low[1], "update to write latency not constant");

    // a write that waits 8 cycles takes the group
    for (int mode = 0; mode < port_count + 1; mode++) begin
      start = cycle + 4;
      hog_port = (mode == 1) ? 1 : 0;
      for (int index = 0; index < 40; index++) begin
        tb::look(hog_port, start + index, write_block, LOOSE);
        if (mode == 2) tb::look(1, start + index, second_block, LOOSE);
        else tb::look(1 - hog_port, start + index, quiet_block[1 - hog_port], EXACT);
      end
      wait_cycle(start + 8);
      new_offset = 20 + mode;
      count_before = update_cycles.size();
      tb::send_update(tb::branch_write(write_block, new_offset, 1, tb::target_in(write_block), 1'b1, 0));
      wait_cycle(start + 50);
      handshake = update_cycles[count_before];
      conflict_cycle = -1;
      conflicts = 0;
      for (int index = 0; index < 40; index++) begin
        got = tb::answer_of(hog_port, start + index);
        if (got.conflict) begin
          conflicts++;
          conflict_cycle = start + index;
        end else if (conflict_cycle < 0) begin
          tb::check(got.hit[0] && got.offset[4:0] == 5'(old_offset),
                    "lookup before the forced write saw the new entry");
        end else begin
          tb::check(got.hit[0] && got.offset[4:0] == 5'(new_offset),
                    "lookup after the forced write missed the new entry");
        end
        if (mode == 2) begin
          got = tb::answer_of(1, start + index);
          tb::check(got.conflict, "port 1 not a conflict with both ports on one group");
        end
      end
      $display("hog on port %0d: the write took the group %0d cycles after its offer", hog_port,
               conflict_cycle + 1 - handshake - offer_latency);
      tb::check(conflicts == 1, $sformatf("%0d conflicts while a write waited, expected 1", conflicts));
      tb::check(conflict_cycle == handshake + offer_latency + 7,
                $sformatf("the forced write came %0d cycles after its offer, expected in its ninth",
                          conflict_cycle + 1 - handshake - offer_latency));
      old_offset = new_offset;
    end
    step(SETTLE);
    check_counters();

    // a full prefill queue behind waiting updates
    hog = tb::block_address(3, 100, 15);
    tb::send_update(tb::branch_write(hog, 2, 0, tb::target_in(hog), 1'b0, 0));
    drain_updates();
    shadow_blocks[0] = tb::block_address(0, 112, 15);
    shadow_blocks[1] = tb::block_address(1, 112, 15);
    shadow_blocks[2] = tb::block_address(2, 112, 15);
    shadow_blocks[3] = tb::block_address(1, 120, 15);
    shadow_blocks[4] = tb::block_address(0, 116, 15);
    data = tb::put_rel32(tb::nop_bytes(), 6, 8'hE9, 32'h0000_0900);
    data = tb::put_rel32(data, 40, 8'hE9, 32'h0000_0A00);
    result = tb::with_jump(tb::no_branches(), 0, 1, 10, tb::jump_target(shadow_blocks[0], 10, 32'h0000_0900));
    result = tb::with_jump(result, 1, 1, 12, tb::jump_target(shadow_blocks[0], 44, 32'h0000_0A00));
    tb::send_line(cycle + 2, tb::make_line(shadow_blocks[0], 0, 3, data), result);
    data = tb::put_byte(tb::nop_bytes(), 4, 8'hC3);
    data = tb::put_rel32(data, 14, 8'hE8, 32'h0000_0B00);
    result = tb::with_return(tb::no_branches(), 0, 4);
    result = tb::with_jump(result, 0, 2, 18, tb::jump_target(shadow_blocks[2], 18, 32'h0000_0B00));
    tb::send_line(cycle + 6, tb::make_line(shadow_blocks[2], 0, 1, data), result);
    data = tb::put_byte(tb::nop_bytes(), 37, 8'hC3);
    data = tb::put_rel32(data, 44, 8'hE8, 32'h0000_0C00);
    result = tb::with_return(tb::no_branches(), 1, 5);
    result = tb::with_jump(result, 1, 2, 16, tb::jump_target(tb::block_address(0, 120, 15), 48, 32'h0000_0C00));
    tb::send_line(cycle + 10, tb::make_line(tb::block_address(0, 120, 15), 0, 33, data), result);
    data = tb::put_rel32(tb::nop_bytes(), 20, 8'hE9, 32'h0000_0D00);
    result = tb::with_jump(tb::no_branches(), 0, 1, 24, tb::jump_target(shadow_blocks[4], 24, 32'h0000_0D00));
    tb::send_line(cycle + 14, tb::make_line(shadow_blocks[4], 0, 3, data), result);
    step(DECODE_WAIT + 16);

    clear_counters();
    prefill_model_on = 1'b0;
    prefill_count_exact = 1'b0;
    start = cycle + 2;
    for (int index = 0; index < 150; index++) if (index != 44) tb::look(1, start + index, hog, LOOSE);
    for (int index = 0; index < 10; index++)
      tb::send_update(tb::branch_write(tb::block_address(3, 104 + 4 * (index % 3), 15), index, 1, tb::target_in(hog),
                                       1'b1, index % 4));
    wait_cycle(start + 40);
    tb::look(0, start + 40, shadow_blocks[0], EXACT);
    tb::look(0, start + 42, shadow_blocks[1], EXACT);
    tb::look(0, start + 44, shadow_blocks[2], EXACT);
    tb::look(1, start + 44, shadow_blocks[3], EXACT);
    tb::look(0, start + 46, shadow_blocks[4], EXACT);
    wait_cycle(start + 50);
    tb::send_update(tb::branch_write(shadow_blocks[0], 10, 1, tb::jump_target(shadow_blocks[0], 10, 32'h0000_0900),
                                     1'b0, 0));
    tb::send_update(tb::branch_write(shadow_blocks[1], 3, 0, tb::target_in(shadow_blocks[1]), 1'b0, 0));
    for (int index = 0; index < 3; index++)
      tb::send_update(tb::branch_write(tb::block_address(3, 104 + 4 * index, 15), 31 - index, 1, tb::target_in(hog),
                                       1'b1, index));
    wait_cycle(start + 160);
    drain_updates();
    step(SETTLE);
    tb::expect_hits(0, start + 44, 2'b11);
    tb::expect_hits(1, start + 44, 2'b11);
    check_counter(PREFILL_QUEUED, 4);
    check_counter(PREFILL_DROPPED, 4);
    check_counter(PREFILL_WRITTEN, 3);
    read_counter(UPDATES, value);
    tb::check_value("UPDATES after the queue test", value, 15);

    // the reference learns the three prefills that were performed
    tb::offer_prefill_known(shadow_blocks[1], 12);
    tb::offer_prefill_known(shadow_blocks[2], 4);
    tb::offer_prefill_known(shadow_blocks[2], 18);
    prefill_model_on = 1'b1;
    clear_counters();
    when = cycle + 1;
    for (int index = 0; index < 5; index++) tb::look(0, when + index, shadow_blocks[index], EXACT);
    wait_cycle(when + 12);
    tb::expect_slot(0, when, 0, 1'b0, 0, 10, 1);
    tb::expect_slot(0, when + 1, 0, 1'b0, 0, 3, 0);
    tb::expect_slot(0, when + 1, 1, 1'b0, 1, 12, 1);
    tb::expect_slot(0, when + 2, 0, 1'b0, 0, 4, 3);
    tb::expect_slot(0, when + 2, 1, 1'b0, 1, 18, 2);
    tb::expect_slot(0, when + 3, 0, 1'b1, 0, 5, 3);
    tb::expect_slot(0, when + 4, 0, 1'b1, 0, 24, 1);
    step(SETTLE);
    check_counters();
  endtask

  // DECODE

  // Presents one line alone, waits for the decoder and looks up both of its blocks from byte 0.
  task automatic decode_case(input line_t line, input decode_t result);
    int when;
    logic [56:0] base;
    base = {line.addr, 6'b0};
    tb::send_line(cycle + 2, line, result);
    step(DECODE_WAIT + 4);
    when = cycle + 1;
    tb::look(0, when, base, EXACT);
    tb::look(1, when, base | 57'h20, EXACT);
    wait_cycle(when + 7);
  endtask

  // Presents up to eight lines in pairs of back-to-back lines, so that the second of a pair waits in the buffer,
  // and leaves the decoder time for both before the next pair. No two lines of a batch share a shadow row or a
  // return position. Both blocks of each line are looked up from byte 0 once all the writes are done.
  task automatic decode_batches(input line_t lines [$], input decode_t results [$]);
    line_t line;
    int next;
    int count;
    int start;
    int when;
    int batch_limit;
    int members [8];
    bit [127:0] rows_used;
    bit [7:0] returns_used;
    int spacing;
    next = 0;
    batch_limit = 8;
    spacing = 2 * (64 / decode_positions) + 4;
    while (next < lines.size()) begin
      count = 0;
      rows_used = '0;
      returns_used = '0;
      start = cycle + 2;
      while (next < lines.size() && count < batch_limit) begin
        line = lines[next];
        if (rows_used[line.addr[6:0]] || returns_used[line.addr[2:0]]) break;
        rows_used[line.addr[6:0]] = 1'b1;
        returns_used[line.addr[2:0]] = 1'b1;
        tb::send_line(start + spacing * (count / 2) + count % 2, line, results[next]);
        members[count] = next;
        count++;
        next++;
      end
      wait_cycle(start + spacing * (count / 2) + DECODE_WAIT);
      when = cycle + 1;
      for (int member = 0; member < count; member++) begin
        line = lines[members[member]];
        tb::look(0, when + member, {line.addr, 6'b0}, EXACT);
        tb::look(1, when + member, {line.addr, 6'b100000}, EXACT);
      end
      wait_cycle(when + count + 6);
    end
  endtask

  task automatic run_decode();
    logic [56:0] line_address;
    logic [511:0] data;
    decode_t result;
    int file;
    int cases;
    int random_lines;
    bit files_present;
    line_t lines [$];
    decode_t results [$];
    line_t line;
    logic [7:0] opcode;
    int length;
    int last;
    int other;
    int items [$];
    int first_item;
    int second_item;
    logic [50:0] address;
    bit low_ends;

    write_enable(4'hB);
    step(8);

    // call across the block boundary
    line_address = tb::block_address(0, 140, 23);
    data = tb::put_rel32(tb::nop_bytes(), 29, 8'hE8, 32'h0000_0100);
    decode_case(tb::make_line(line_address, 0, 28, data),
                tb::with_jump(tb::no_branches(), 1, 2, 1, tb::jump_target(line_address, 33, 32'h0000_0100)));

    // a call whose bytes run past the line
    line_address = tb::block_address(2, 140, 23);
    data = tb::put_byte(tb::nop_bytes(), 61, 8'hE8);
    decode_case(tb::make_line(line_address, 0, 43, data), tb::no_branches());

    // a ModRM byte read as a return before the entry offset
    line_address = tb::block_address(0, 144, 23);
    data = tb::nop_bytes();
    data[63:0] = 64'h0000_0001_BFC3_8948;
    decode_case(tb::make_line(line_address, 8, 20, data), tb::no_branches());

    // an exit offset of 63 leaves no forward part
    line_address = tb::block_address(2, 144, 23);
    data = tb::put_rel32(tb::nop_bytes(), 20, 8'hE9, 32'h0000_0010);
    data = tb::put_byte(data, 40, 8'hC3);
    decode_case(tb::make_line(line_address, 10, 63, data), tb::no_branches());

    // branches before the entry offset and after the exit offset
    line_address = tb::block_address(0, 148, 23);
    data = tb::put_rel8(tb::nop_bytes(), 5, 8'h10);
    data = tb::put_byte(data, 12, 8'hC3);
    data = tb::put_byte(tb::put_byte(tb::put_byte(data, 50, 8'hC2), 51, 8'h08), 52, 8'h00);
    data = tb::put_rel32(data, 56, 8'hE9, 32'hFFFF_FFC0);
    result = tb::with_jump(tb::no_branches(), 0, 1, 6, tb::jump_target(line_address, 6, 32'h0000_0010));
    result = tb::with_return(result, 0, 12);
    result = tb::with_jump(result, 1, 1, 28, tb::jump_target(line_address, 60, 32'hFFFF_FFC0));
    result = tb::with_return(result, 1, 20);
    decode_case(tb::make_line(line_address, 16, 40, data), result);

    // the first jump and the first return of each block
    line_address = tb::block_address(2, 148, 23);
    data = tb::put_rel32(tb::nop_bytes(), 3, 8'hE9, 32'h0000_0020);
    data = tb::put_rel32(data, 10, 8'hE8, 32'h0000_0030);
    data = tb::put_byte(data, 20, 8'hC3);
    data = tb::put_byte(data, 25, 8'hC3);
    data = tb::put_rel8(data, 40, 8'h80);
    data = tb::put_byte(data, 60, 8'hC3);
    result = tb::with_jump(tb::no_branches(), 0, 1, 7, tb::jump_target(line_address, 7, 32'h0000_0020));
    result = tb::with_return(result, 0, 20);
    result = tb::with_jump(result, 1, 1, 9, tb::jump_target(line_address, 41, 32'hFFFF_FF80));
    result = tb::with_return(result, 1, 28);
    decode_case(tb::make_line(line_address, 0, 2, data), result);

    // a jump whose target leaves the region keeps the old entry
    line_address = tb::block_address(0, 152, 23) | (57'hF << 31);
    data = tb::put_rel32(tb::nop_bytes(), 1, 8'hE9, 32'h0000_0040);
    decode_case(tb::make_line(line_address, 0, 0, data),
                tb::with_jump(tb::no_branches(), 0, 1, 5, tb::jump_target(line_address, 5, 32'h0000_0040)));
    data = tb::put_rel32(tb::nop_bytes(), 10, 8'hE9, 32'h7FFF_FFF0);
    data = tb::put_rel32(data, 20, 8'hE8, 32'h0000_0080);
    decode_case(tb::make_line(line_address, 0, 5, data), tb::no_branches());

    // calls and jumps at every start of both blocks, before the entry offset and after the exit offset
    for (int before_entry = 0; before_entry < 2; before_entry++) begin
      for (int position = 0; position < 64; position++) begin
        for (int block = 0; block < 2; block++) begin
          for (int kind = 0; kind < 2; kind++) begin
            opcode = (kind == 0) ? 8'hE8 : (position % 2 == 0) ? 8'hE9 : 8'hEB;
            length = (opcode == 8'hEB) ? 2 : 5;
            if (block == 1 && length < 33 - position) length = 33 - position;
            last = position + length - 1;
            if (length > 15 || last / 32 != block || last > ((before_entry == 1) ? 62 : 63)
                || (before_entry == 0 && position == 0))
              continue;
            line = tb::branch_sweep_line({tb::random64(), 4'(lines.size() / 8), 3'(lines.size())}, before_entry[0],
                                         position, length, opcode);
            result = tb::decode_reference(line);
            tb::check(result.jump_valid[block] && result.jump_type[3*block +: 3] == ((kind == 0) ? 3'd2 : 3'd1)
                      && int'(result.jump_offset[5*block +: 5]) == last % 32,
                      $sformatf("bench: the sweep line for 0x%0h at %0d is not decoded as its first branch", opcode,
                                position));
            lines.push_back(line);
            results.push_back(result);
          end
        end
      end
    end

    // prefix runs of every length at every decoder position, each before an instruction of every form, and every
    // ModRM and SIB form at every decoder position for each distance from the opcode byte
    for (int modrm_test = 0; modrm_test < 2; modrm_test++) begin
      items.delete();
      if (modrm_test == 0) begin
        for (int position = 0; position < 16; position++)
          for (int count = 0; count < 16; count++)
            for (int form = 0; form < 10; form++) items.push_back(10000 * position + 100 * count + form);
      end else begin
        for (int position = 0; position < 16; position++)
          for (int offset = 1; offset <= 5; offset++)
            for (int pattern = 0; pattern < 15; pattern++) items.push_back(10000 * position + 100 * offset + pattern);
      end
      for (int index = items.size() - 1; index > 0; index--) begin
        int chosen;
        int kept;
        chosen = tb::random_below(index + 1);
        kept = items[index];
        items[index] = items[chosen];
        items[chosen] = kept;
      end

      // Both tests lie after the exit offset, where a wrong length moves the chain. A test that ends the chain
      // goes second, so that the test before it is still reached.
      while (items.size() > 0) begin
        first_item = items.pop_front();
        second_item = (items.size() > 0) ? items.pop_front() : -1;
        address = {tb::random64(), 4'(lines.size() / 8), 3'(lines.size())};
        line = tb::forward_sweep_line(address, modrm_test[0], first_item, second_item, low_ends);
        if (low_ends && second_item >= 0) begin
          line = tb::forward_sweep_line(address, modrm_test[0], second_item, first_item, low_ends);
          if (low_ends) begin
            line = tb::forward_sweep_line(address, modrm_test[0], second_item, -1, low_ends);
            items.push_front(first_item);
          end
        end
        lines.push_back(line);
        results.push_back(tb::decode_reference(line));
      end
    end

    // prefix runs before the entry offset, and a first test before it with a second after the exit offset
    for (int index = 0; index < 512; index++) begin
      other = (97 * index + 13) % 256;
      line = tb::sweep_line({tb::random64(), 4'(lines.size() / 8), 3'(lines.size())}, index / 256, 1'b0,
                            index % 16, (index / 16) % 16, (index + index / 16 + index / 256) % 10, other % 16,
                            other / 16, (other + other / 16 + 5) % 10, low_ends);
      lines.push_back(line);
      results.push_back(tb::decode_reference(line));
    end
    max_cycles = cycle + 16 * lines.size() + 2000;
    min_checks = min_checks + 60 * lines.size();
    decode_batches(lines, results);
    $display("decode: %0d lines of branch and prefix sweeps", lines.size());
    lines.delete();
    results.delete();

    // the model's cases
    files_present = 1'b1;
    file = $fopen("tests/cases/decode_lines.mem", "r");
    if (file == 0) files_present = 1'b0;
    else $fclose(file);
    file = $fopen("tests/cases/decode_expect.mem", "r");
    if (file == 0) files_present = 1'b0;
    else $fclose(file);
    tb::check(files_present, "tests/cases/decode_lines.mem or decode_expect.mem is missing");
    cases = 0;
    if (files_present) begin
      for (int index = 0; index < 4096; index++) begin
        case_lines[index] = '0;
        case_expect[index] = '0;
      end
      $readmemh("tests/cases/decode_lines.mem", case_lines);
      $readmemh("tests/cases/decode_expect.mem", case_expect);
      while (cases < 4096 && case_lines[cases][575] === 1'b1) cases++;
      max_cycles = cycle + 100 * cases + 2000;
      min_checks = min_checks + 60 * cases;
      cases = 0;
      while (cases < 4096 && case_lines[cases][575] === 1'b1) begin
        lines.push_back(case_lines[cases]);
        results.push_back(tb::expected_decode(case_expect[cases]));
        tb::check(tb::same_decode(tb::decode_reference(case_lines[cases]), results[cases]),
                  $sformatf("the bench's decode of case %0d differs from the model's: 0x%0h against 0x%0h", cases,
                            tb::decode_reference(case_lines[cases]), results[cases]));
        cases++;
      end
      decode_batches(lines, results);
      $display("decode: %0d cases from the model", cases);
      tb::check(cases > 0, "tests/cases/decode_lines.mem holds no case");
    end

    // random code, decoded by the bench
    lines.delete();
    results.delete();
    random_lines = 3000;
    for (int index = 0; index < random_lines; index++) begin
      lines.push_back(tb::random_code_line({tb::random64(), 4'(index / 8), 3'(index)}));
      results.push_back(tb::decode_reference(lines[index]));
    end
    max_cycles = cycle + 24 * random_lines + 2000;
    min_checks = min_checks + 60 * random_lines;
    decode_batches(lines, results);
    $display("decode: %0d random lines", random_lines);
    check_counters();
  endtask

  // Presents a write and then a read of one register, the read up to two AXI cycles later, until both are taken
  // in one AXI cycle. Before each try LOOKUPS is loaded with ten lookups, or ENABLE with its old value.
  task automatic read_write_together(input logic [11:0] address, input logic [31:0] data,
                                     input logic [31:0] old_value,
                                     output bit together);
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] write_response;
    int read_edge;
    int write_edge;
    int tries;
    together = 1'b0;
    tries = 3;
    for (int delay = 0; delay < tries && !together; delay++) begin
      if (address == ENABLE_ADDRESS) begin
        write_enable(old_value[3:0]);
        enable_settle = cycle + 1000000;
      end else begin
        write_register(address, 0);
        for (int index = 0; index < 10; index++) tb::look(0, cycle + 1 + index, tb::at_byte(random_pool[0], index),
                                                          AUTO);
        step(30);
      end
      fork
        axi_write(address, data, 4'hF, write_response, write_edge);
        begin
          step(2 * delay);
          axi_read(address, value, response, read_edge);
        end
      join
      tb::check_value($sformatf("write response of 0x%0h", address), write_response, OKAY);
      tb::check_value($sformatf("read response of 0x%0h", address), response, OKAY);
      if (read_edge == write_edge) begin
        together = 1'b1;
        $display("read of 0x%0h taken with its write when presented %0d AXI cycles after it", address, delay);
        tb::check_value($sformatf("0x%0h read with its write", address), value, old_value);
      end
      if (address == ENABLE_ADDRESS) begin
        enable_model = data[3:0];
        enable_settle = cycle + 8;
        read_register(address, value);
        tb::check_value("ENABLE after its write", value[3:0], data[3:0]);
      end
    end
  endtask

  // AXI
  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] other_value;
    logic [31:0] status;
    logic [1:0] response;
    logic [1:0] write_response;
    int read_edge;
    int write_edge;
    int when;
    int start;
    int total;
    int sum;
    int counts [48];
    bit feasible [13];
    bit common [13];
    logic [56:0] blocks [4];
    logic [56:0] line_address;
    logic [511:0] data;
    decode_t result;
    logic [11:0] unlisted [14];
    int unlisted_count;
    logic [31:0] previous [COUNTERS];
    bit together;
    int bound;

    random_pool.push_back(tb::block_address(1, 160, 25));

    // ENABLE and STATUS
    read_register(ENABLE_ADDRESS, value);
    tb::check_value("ENABLE after reset", value[3:0], 4'hF);
    read_register(STATUS_ADDRESS, status);
    tb::check_value("STATUS bits 1:0", status[1:0], 2'b00);
    tb::check_value("STATUS DECODE_POSITIONS", status[15:8], 8'(decode_positions));

    // byte strobes
    axi_write(ENABLE_ADDRESS, 32'h5, 4'hE, response, write_edge);
    tb::check_value("ENABLE write response", response, OKAY);
    read_register(ENABLE_ADDRESS, value);
    tb::check_value("ENABLE after a write without strobe 0", value[3:0], 4'hF);
    axi_write(ENABLE_ADDRESS, 32'hA, 4'h1, response, write_edge);
    enable_model = 4'hA;
    enable_settle = cycle + 8;
    read_register(ENABLE_ADDRESS, value);
    tb::check_value("ENABLE after a write with strobe 0", value[3:0], 4'hA);
    axi_write(ENABLE_ADDRESS, 32'hFFFF_FFF3, 4'hF, response, write_edge);
    enable_model = 4'h3;
    read_register(ENABLE_ADDRESS, value);
    tb::check_value("ENABLE after a write of every strobe", value[3:0], 4'h3);
    write_enable(4'hF);
    read_register(ENABLE_ADDRESS, value);
    tb::check_value("ENABLE restored", value[3:0], 4'hF);

    // STATUS is read only
    axi_write(STATUS_ADDRESS, 32'hFFFF_FFFF, 4'hF, response, write_edge);
    tb::check_value("STATUS write response", response, OKAY);
    read_register(STATUS_ADDRESS, value);
    tb::check_value("STATUS after a write", value, status);

    // known events for every counter
    clear_counters();
    blocks[0] = tb::block_address(0, 160, 25);
    blocks[1] = tb::block_address(1, 160, 25);
    blocks[2] = tb::block_address(0, 164, 25);
    blocks[3] = tb::block_address(3, 164, 25);
    tb::send_update(tb::branch_write(blocks[0], 4, 0, tb::target_in(blocks[0]), 1'b0, 0));
    tb::send_update(tb::branch_write(blocks[1], 8, 1, tb::target_in(blocks[1]), 1'b0, 0));
    tb::send_update(tb::branch_write(blocks[2], 12, 2, tb::target_in(blocks[2]), 1'b0, 0));
    line_address = tb::block_address(2, 160, 25);
    data = tb::put_rel32(tb::nop_bytes(), 10, 8'hE9, 32'h0000_0100);
    data = tb::put_rel32(data, 48, 8'hE8, 32'h0000_0200);
    result = tb::with_jump(tb::no_branches(), 0, 1, 14, tb::jump_target(line_address, 14, 32'h0000_0100));
    result = tb::with_jump(result, 1, 2, 20, tb::jump_target(line_address, 52, 32'h0000_0200));
    tb::send_line(cycle + 2, tb::make_line(line_address, 0, 5, data), result);
    line_plan[cycle + 8] = tb::make_line(tb::block_address(0, 168, 25), 0, 63, tb::random512());
    line_plan[cycle + 12] = tb::make_line(tb::block_address(0, 172, 25), 0, 63, tb::random512());
    data = tb::put_byte(tb::nop_bytes(), 40, 8'hC3);
    tb::send_line(cycle + 16, tb::make_line(tb::block_address(0, 176, 25), 0, 30, data),
                  tb::with_return(tb::no_branches(), 1, 8));
    drain_updates();
    step(DECODE_WAIT);
    when = cycle + 1;
    for (int index = 0; index < 3; index++) tb::look(0, when + index, tb::at_byte(blocks[0], index), EXACT);
    tb::look(0, when + 3, line_address, EXACT);
    tb::look(0, when + 4, blocks[0], EXACT);
    tb::look(1, when + 4, blocks[2], EXACT);
    tb::look(1, when + 5, blocks[3], EXACT);
    tb::look(1, when + 6, blocks[1], EXACT);
    for (int index = 0; index < 4; index++) tb::look(index % 2, when + 7 + index, line_address | 57'h20, LOOSE);
    step(SETTLE + 20);
    check_counters();

    // a burst of lines fills the buffer
    read_counter(LINES_BUFFERED, previous[LINES_BUFFERED]);
    read_counter(LINES_SKIPPED, previous[LINES_SKIPPED]);
    read_counter(LINES_DECODED, previous[LINES_DECODED]);
    start = cycle + 2;
    for (int index = 0; index < 12; index++) line_plan[start + index] = tb::junk_line(1'b1);
    step(80);
    read_counter(LINES_BUFFERED, value);
    read_counter(LINES_SKIPPED, other_value);
    tb::check_value("lines buffered and skipped in a burst of 12", (value - previous[LINES_BUFFERED])
                    + (other_value - previous[LINES_SKIPPED]), 12);
    bound = 12 - 3 - (12 * decode_positions + 63) / 64;
    if (bound < 0) bound = 0;
    tb::check(int'(other_value - previous[LINES_SKIPPED]) >= bound,
              $sformatf("%0d lines skipped in a burst of 12, expected at least %0d",
                        other_value - previous[LINES_SKIPPED], bound));
    $display("burst of 12 lines: %0d buffered, %0d skipped", value - previous[LINES_BUFFERED],
             other_value - previous[LINES_SKIPPED]);
    read_counter(LINES_DECODED, other_value);
    tb::check_value("lines decoded after the burst", other_value - previous[LINES_DECODED],
                    value - previous[LINES_BUFFERED]);

    // decoding off
    write_enable(4'h7);
    step(8);
    for (int index = 0; index < 3; index++) line_plan[cycle + 2 + 6 * index] = tb::junk_line(1'b1);
    step(40);
    check_counter(LINES_BUFFERED, value);
    check_counter(LINES_SKIPPED, int'(previous[LINES_SKIPPED]) + 12 - int'(value - previous[LINES_BUFFERED]));
    write_enable(4'hF);
    step(8);

    // a write clears one counter only
    for (int index = 0; index < counter_count; index++) read_counter(index, previous[index]);
    for (int index = 0; index < counter_count; index++) begin
      write_register(tb::counter_address(index), tb::random64());
      check_counter(index, 0);
      read_counter((index + 1) % COUNTERS, value);
      tb::check_value($sformatf("%s after %s was cleared", tb::counter_name((index + 1) % COUNTERS),
                                tb::counter_name(index)), value,
                      index == COUNTERS - 1 ? 32'h0 : previous[(index + 1) % COUNTERS]);
    end
    tb::check(previous[LOOKUPS] != 0 && previous[HITS] != 0 && previous[SHADOW_HITS] != 0 && previous[UPDATES] != 0
              && previous[PREFILL_WRITTEN] != 0 && previous[LINES_DECODED] != 0, "counters were zero before the clear test");

    // unlisted addresses
    unlisted_count = 14;
    unlisted = '{12'h008, 12'h00C, 12'h010, 12'h0FC, 12'h12C, 12'h130, 12'h1FC, 12'h200, 12'h400, 12'h800, 12'h910,
                 12'hFFC, 12'h510, 12'h080};
    write_register(tb::counter_address(UPDATES), 0);
    for (int index = 0; index < unlisted_count; index++) begin
      axi_read(unlisted[index], value, response, read_edge);
      tb::check_value($sformatf("read response of 0x%0h", unlisted[index]), response, DECERR);
      axi_write(unlisted[index], 32'h0, 4'hF, response, write_edge);
      tb::check_value($sformatf("write response of 0x%0h", unlisted[index]), response, DECERR);
    end
    read_register(ENABLE_ADDRESS, value);
    tb::check_value("ENABLE after writes to unlisted addresses", value[3:0], 4'hF);
    tb::send_update(tb::branch_write(blocks[0], 30, 1, tb::target_in(blocks[0]), 1'b1, 3));
    drain_updates();
    for (int index = 0; index < unlisted_count; index++) begin
      axi_write(unlisted[index], 32'h0, 4'hF, response, write_edge);
    end
    check_counter(UPDATES, 1);

    // a read and a write of one register in one AXI cycle
    read_write_together(ENABLE_ADDRESS, 32'h9, 32'hF, together);
    tb::check(together, "no read and write of ENABLE were taken in one AXI cycle");
    write_enable(4'hF);
    read_write_together(tb::counter_address(LOOKUPS), 32'h0, 32'd10, together);
    tb::check(together, "no read and write of LOOKUPS were taken in one AXI cycle");
    check_counter(LOOKUPS, 0);

    // a lookup and the clear of LOOKUPS in one cycle
    for (int offset = 0; offset < 13; offset++) common[offset] = 1'b1;
    for (int trial = 0; trial < group_count; trial++) begin
      write_register(tb::counter_address(LOOKUPS), 0);
      step(20);
      start = cycle + 4;
      for (int index = 0; index < 48; index++) begin
        counts[index] = tb::random_below(3);
        if (index % 7 == trial) counts[index] = 2;
        if (counts[index] >= 1) tb::look(0, start + index, tb::at_byte(blocks[0], tb::random_below(32)), AUTO);
        if (counts[index] == 2) tb::look(1, start + index, tb::at_byte(blocks[1], tb::random_below(32)), AUTO);
      end
      wait_cycle(start + 14 + trial);
      axi_write(tb::counter_address(LOOKUPS), 32'h0, 4'hF, write_response, write_edge);
      wait_cycle(start + 70);
      read_counter(LOOKUPS, value);
      for (int offset = -6; offset <= 6; offset++) begin
        sum = 0;
        for (int index = 0; index < 48; index++) if (start + index >= write_edge + offset) sum += counts[index];
        feasible[offset + 6] = (sum == int'(value));
        if (!feasible[offset + 6]) common[offset + 6] = 1'b0;
      end
      sum = 0;
      for (int offset = 0; offset < 13; offset++) if (feasible[offset]) sum++;
      tb::check(sum > 0, $sformatf("LOOKUPS of %0d matches no cycle of its clear", value));
    end
    total = 0;
    for (int offset = 0; offset < 13; offset++) if (common[offset]) begin
      total++;
      $display("LOOKUPS counts the lookups from %0d cycles after the AXI edge of its clear", offset - 6);
    end
    tb::check(total > 0, "the clear of LOOKUPS does not act in one fixed cycle");

    // responses held against back-pressure
    axi_ready_random = 1'b1;
    for (int index = 0; index < 6 * group_count; index++) begin
      case (tb::random_below(4))
        0: begin
          read_register(ENABLE_ADDRESS, value);
          tb::check_value("ENABLE under back-pressure", value[3:0], 4'hF);
        end
        1: read_register(tb::counter_address(tb::random_below(COUNTERS)), value);
        2: write_register(ENABLE_ADDRESS, 32'hF);
        default: begin
          axi_read(12'h00C, value, response, read_edge);
          tb::check_value("read response of 0x00C under back-pressure", response, DECERR);
        end
      endcase
    end
    axi_ready_random = 1'b0;
    clear_counters();
    step(20);
    for (int index = 0; index < 20; index++) tb::look(index % 2, cycle + 1 + index, blocks[index % 2], EXACT);
    step(40);
    check_counters();
  endtask

  // CORE RESET
  task automatic run_core_reset();
    logic [56:0] blocks [3];
    logic [56:0] line_address;
    logic [31:0] value;
    logic [1:0] response;
    int edge_taken;
    int assert_cycle;
    int release_cycle;
    int when;

    write_enable(4'hB);
    for (int group = 0; group < 3; group++) begin
      blocks[group] = tb::block_address(group, 132, 19);
      tb::send_update(tb::branch_write(blocks[group], 5 + group, 0, tb::target_in(blocks[group]), 1'b0, 0));
      tb::send_update(tb::branch_write(blocks[group], 21 + group, 1, tb::target_in(blocks[group]), 1'b0, 0));
    end
    tb::send_update(tb::branch_write(blocks[2] | (57'h1 << 9), 3, 0, tb::target_in(blocks[2]), 1'b0, 0));
    tb::send_update(tb::branch_write(blocks[2] | (57'h1 << 9), 9, 1, tb::target_in(blocks[2]), 1'b0, 0));
    drain_updates();
    line_address = tb::block_address(0, 136, 19);
    for (int row = 0; row < 12; row++) traffic_update_blocks.push_back(tb::block_address(3, 140 + 4 * row, 19));
    traffic_blocks0 = '{blocks[0], blocks[2], line_address};
    traffic_blocks1 = '{blocks[1]};
    line_mode = 1;
    line_count_exact = 1'b0;
    traffic_on = 1'b1;
    fork
      traffic_lookups();
      traffic_updates();
    join_none
    step(80);

    // a line with a jump is in the buffer when the reset comes
    line_mode = 0;
    step(8);
    tb::send_line(cycle + 1, tb::make_line(line_address, 0, 3, tb::put_rel32(tb::nop_bytes(), 10, 8'hE9,
                                                                             32'h0000_0100)), tb::no_branches());
    step(3);
    assert_cycle = cycle;
    rst_n = 1'b0;
    core_assert = assert_cycle;
    line_mode = 1;
    step(4);
    for (int delay = 1; delay <= group_count; delay++)
      if (ready_log[assert_cycle + delay - 1][1] && !ready_log[assert_cycle + delay][1])
        $display("fetch_ready fell %0d cycles after rst_n, upd_ready with it: %0d", delay,
                 !ready_log[assert_cycle + delay][0]);
    tb::check(ready_log[assert_cycle + 1][1] == 1'b1 && ready_log[assert_cycle + 2] == 2'b00,
              "fetch_ready and upd_ready did not fall together two edges after rst_n");

    // AXI accesses in the core reset
    axi_read(tb::counter_address(LOOKUPS), value, response, edge_taken);
    tb::check_value("LOOKUPS read response in the core reset", response, SLVERR);
    axi_write(tb::counter_address(UPDATES), 32'h0, 4'hF, response, edge_taken);
    tb::check_value("UPDATES write response in the core reset", response, SLVERR);
    read_register(STATUS_ADDRESS, value);
    tb::check_value("STATUS core reset bit in the core reset", value[1], 1'b1);
    read_register(ENABLE_ADDRESS, value);
    tb::check_value("ENABLE in the core reset", value[3:0], 4'hB);
    wait_cycle(assert_cycle + 60);
    release_cycle = cycle;
    rst_n = 1'b1;
    core_release = release_cycle;

    // the clear
    step(20);
    read_register(STATUS_ADDRESS, value);
    tb::check_value("STATUS clear and reset bits in the clear", value[1:0], 2'b01);
    for (int index = 0; index < counter_count; index++) check_counter(index, 0);
    wait_cycle(release_cycle + SYNC_EDGES + CLEAR_ROWS - 8);
    line_mode = 0;
    while (!clear_done && cycle < release_cycle + SYNC_EDGES + CLEAR_ROWS + 8) step(1);
    $display("fetch_ready rose %0d cycles after rst_n was released", ready_cycle - release_cycle);
    line_mode = 1;
    axi_read(tb::counter_address(LOOKUPS), value, response, edge_taken);
    tb::check_value("LOOKUPS read response right after the clear", response, OKAY);
    tb::check(edge_taken <= ready_cycle + 8, "LOOKUPS read not taken right after the clear");
    tb::check(int'(value) <= events[LOOKUPS], "LOOKUPS right after the clear counts more lookups than were made");
    step(4);
    tb::check(answer_log0.exists(ready_cycle) && answer_log1.exists(ready_cycle),
              "lookups in the first cycle after the clear were not answered");
    tb::check_value("first update after the clear", first_update_after_reset, ready_cycle);
    $display("%0d lookups in flight were dropped by the core reset", cancelled_lookups);
    tb::check(cancelled_lookups >= 8, "fewer lookups in flight at the core reset than were sent");
    step(150);
    traffic_on = 1'b0;
    line_mode = 0;
    step(4);
    drain_updates();
    check_pin_counters();
    read_counter(LINES_BUFFERED, value);
    check_counter(LINES_DECODED, value);
    begin
      logic [31:0] skipped;
      read_counter(LINES_SKIPPED, skipped);
      tb::check_value("lines buffered and skipped after the reset", value + skipped, lines_unused);
    end
    read_register(ENABLE_ADDRESS, value);
    tb::check_value("ENABLE after the core reset", value[3:0], 4'hB);
    look_now(0, line_address, EXACT, when);
    tb::expect_hits(0, when, 2'b00);

    // the clear empties the valid table, so an allocation takes way 0 again
    tb::send_update(tb::branch_write(blocks[2] | (57'h1 << 9), 20, 2, tb::target_in(blocks[2]), 1'b0, 0));
    drain_updates();
    look_now(0, blocks[2] | (57'h1 << 9), EXACT, when);
    tb::expect_hits(0, when, 2'b01);
    tb::expect_slot(0, when, 0, 1'b0, 0, 20, 2);
    for (int index = 0; index < 12; index++)
      for (int start = 0; start < 32; start += 8) tb::look(0, cycle + 1 + index * 4 + start / 8,
                                                           tb::at_byte(traffic_update_blocks[index], start), EXACT);
    step(60);
  endtask

  // AXI RESET
  task automatic run_axi_reset();
    logic [56:0] blocks [3];
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] write_response;
    int read_edge;
    int write_edge;
    int assert_cycle;
    int release_cycle;
    int fall_cycle;

    for (int group = 0; group < 3; group++) begin
      blocks[group] = tb::block_address(group, 184, 27);
      tb::send_update(tb::branch_write(blocks[group], 3 + group, 2, tb::target_in(blocks[group]), 1'b0, 0));
      tb::send_update(tb::branch_write(blocks[group], 19 + group, 4, tb::target_in(blocks[group]), 1'b0, 0));
    end
    drain_updates();
    clear_counters();
    write_enable(4'h7);
    read_register(ENABLE_ADDRESS, value);
    tb::check_value("ENABLE before the AXI reset", value[3:0], 4'h7);
    for (int row = 0; row < 8; row++) traffic_update_blocks.push_back(tb::block_address(3, 188 + 4 * row, 27));
    traffic_blocks0 = '{blocks[0], blocks[2]};
    traffic_blocks1 = '{blocks[1]};
    line_mode = 1;
    line_count_exact = 1'b0;
    prefill_count_exact = 1'b0;
    traffic_on = 1'b1;
    fork
      traffic_lookups();
      traffic_updates();
    join_none
    step(40);

    // a read response left pending
    axi_edge();
    axi_arvalid = 1'b1;
    axi_araddr = ENABLE_ADDRESS;
    axi_rready = 1'b0;
    forever begin
      axi_sample();
      if (axi_arready === 1'b1) break;
      axi_edge();
      if (cycle > 4000) break;
    end
    axi_edge();
    axi_arvalid = 1'b0;
    axi_sample();
    tb::check(axi_rvalid === 1'b1, "no read response before the AXI reset");
    axi_edge();
    assert_cycle = cycle;
    axi_rst_n = 1'b0;
    axi_assert = assert_cycle;
    enable_model = 4'hF;
    enable_settle = assert_cycle + 16;
    fall_cycle = -1;
    for (int index = 0; index < 12; index++) begin
      @(negedge clk);
      if (axi_rvalid === 1'b0 && fall_cycle < 0) fall_cycle = cycle;
    end
    $display("the pending read response fell %0d cycles after axi_rst_n", fall_cycle - assert_cycle);
    tb::check(fall_cycle > 0 && fall_cycle <= assert_cycle + 2 * SYNC_EDGES + 2, "pending read response not dropped");
    axi_edge();
    axi_rready = 1'b1;

    // an access held through the reset is taken in the first AXI cycle after it
    wait_cycle(assert_cycle + 28);
    release_cycle = assert_cycle + 40;
    enable_settle = release_cycle + 40;
    fork
      axi_write(ENABLE_ADDRESS, 32'hE, 4'h1, write_response, write_edge);
      axi_read(ENABLE_ADDRESS, value, response, read_edge);
      begin
        wait_cycle(release_cycle);
        axi_rst_n = 1'b1;
        axi_release = release_cycle;
      end
    join
    $display("read and write held through the AXI reset taken %0d and %0d cycles after axi_rst_n rose",
             read_edge - release_cycle, write_edge - release_cycle);
    tb::check_value("edge of the first access held through the AXI reset",
                    read_edge < write_edge ? read_edge : write_edge,
                    release_cycle + 2 * SYNC_EDGES + 2);
    tb::check_value("ENABLE read after the AXI reset", value[3:0], read_edge <= write_edge ? 4'hF : 4'hE);
    tb::check_value("ENABLE read response after the reset", response, OKAY);
    tb::check_value("ENABLE write response after the reset", write_response, OKAY);
    enable_model = 4'hE;
    enable_settle = cycle + 8;
    read_register(ENABLE_ADDRESS, value);
    tb::check_value("ENABLE after the write", value[3:0], 4'hE);
    step(60);
    write_enable(4'hF);
    step(60);
    traffic_on = 1'b0;
    line_mode = 0;
    step(4);
    drain_updates();
    check_pin_counters();
  endtask

  // WORKLOAD

  always @(negedge clk) begin
    if (history_on) begin
      history_hits[cycle] = events[HITS];
      history_updates[cycle] = events[UPDATES];
    end
  end

  task automatic run_workload();
    logic [56:0] lookup_blocks [2][32];
    int last_offset [2][32];
    logic [56:0] block;
    int row;
    int window;
    int first_edge;
    int last_edge;
    int updates_edge [2];
    logic [31:0] decoded [2];
    logic [31:0] updates [2];
    logic [31:0] written [2];
    logic [1:0] response;
    int answered;
    int performed;
    real lookups_rate;
    real writes_rate;
    real decode_rate;
    int start_cycle;

    start_cycle = 0;
    row = 0;
    for (int index = 0; index < 32; index++) begin
      if (row % 4 == 3) row++;
      for (int port = 0; port < 2; port++) begin
        block = tb::block_address(port, row, 1 + index % 5);
        lookup_blocks[port][index] = block;
        last_offset[port][index] = 16 + tb::random_below(16);
        tb::send_update(tb::branch_write(block, tb::random_below(15), tb::random_below(8), tb::target_in(block),
                                         1'b0, 0));
        tb::send_update(tb::branch_write(block, last_offset[port][index], tb::random_below(8), tb::target_in(block),
                                         1'b0, 0));
      end
      row++;
    end
    drain_updates();

    // traffic on groups 0 and 1, writes to group 2
    line_mode = 1;
    line_count_exact = 1'b0;
    traffic_on = 1'b1;
    workload_slot = 0;
    fork
      while (traffic_on) begin
        for (int port = 0; port < 2; port++) begin
          int index;
          index = tb::random_below(32);
          tb::look(port, cycle + 1, tb::at_byte(lookup_blocks[port][index],
                                                tb::random_below(last_offset[port][index] + 1)), AUTO);
        end
        step(1);
      end
      while (traffic_on) begin
        while (update_fifo.size() < 3) begin
          block = tb::block_address(2, 4 * (workload_slot % 64), 64 + (workload_slot / 64) % 4);
          tb::send_update(tb::branch_write(block, tb::random_below(32), tb::random_below(8), tb::target_in(block),
                                           1'b1,
                                           (workload_slot / 64) % 4));
          workload_slot++;
        end
        step(1);
      end
    join_none
    step(64);

    // measurement window
    history_on = 1'b1;
    window = 2048;
    if (cycle % 2 != 0) step(1);
    start_cycle = cycle;
    axi_read(tb::counter_address(LINES_DECODED), decoded[0], response, first_edge);
    axi_read(tb::counter_address(UPDATES), updates[0], response, updates_edge[0]);
    axi_read(tb::counter_address(PREFILL_WRITTEN), written[0], response, last_edge);
    wait_cycle(start_cycle + window);
    axi_read(tb::counter_address(LINES_DECODED), decoded[1], response, last_edge);
    axi_read(tb::counter_address(UPDATES), updates[1], response, updates_edge[1]);
    axi_read(tb::counter_address(PREFILL_WRITTEN), written[1], response, row);
    step(8);
    window = last_edge - first_edge;
    answered = history_hits[last_edge + 4] - history_hits[first_edge + 4];
    performed = history_updates[last_edge - 1] - history_updates[first_edge - 1] + int'(written[1] - written[0]);
    lookups_rate = real'(answered) / real'(window);
    writes_rate = real'(performed) / real'(window);
    decode_rate = real'(window) / real'(decoded[1] - decoded[0]);
    $display("workload window of %0d cycles from cycle %0d: %0d BTB answers, %0d writes, %0d lines decoded", window,
             first_edge, answered, performed, decoded[1] - decoded[0]);
    $display("FIGURE lookups_per_cycle %0.4f", lookups_rate);
    $display("FIGURE writes_per_cycle %0.4f", writes_rate);
    $display("FIGURE decode_positions %0d", decode_positions);
    $display("FIGURE decode_cycles_per_line %0.4f", decode_rate);
    tb::check(answered >= 2 * window, $sformatf("lookups_per_cycle %0.4f below 2.0", lookups_rate));
    tb::check(performed >= window, $sformatf("writes_per_cycle %0.4f below 1.0", writes_rate));
    tb::check(int'(decoded[1] - decoded[0]) * 64 >= window * decode_positions,
              $sformatf("decode_cycles_per_line %0.4f above %0d", decode_rate, 64 / decode_positions));
    tb::check(int'(updates[1] - updates[0]) >= history_updates[updates_edge[1] - 1] - history_updates[updates_edge[0] - 1] - 4
              && int'(updates[1] - updates[0]) <= history_updates[updates_edge[1] - 1] - history_updates[updates_edge[0] - 1] + 4,
              "UPDATES disagrees with the update handshakes in the window");
    tb::check_value("prefills written in the window", written[1] - written[0], 0);
    history_on = 1'b0;

    // every written way is read back
    traffic_on = 1'b0;
    line_mode = 0;
    step(4);
    drain_updates();
    for (int index = 0; index < 256; index++) begin
      block = tb::block_address(2, 4 * (index % 64), 64 + index / 64);
      tb::look(0, cycle + 1 + index, block, EXACT);
    end
    step(270);
    check_pin_counters();
    read_counter(LINES_BUFFERED, decoded[0]);
    read_counter(LINES_SKIPPED, decoded[1]);
    tb::check_value("lines buffered and skipped in the workload", decoded[0] + decoded[1], lines_unused);
    check_counter(LINES_DECODED, decoded[0]);
  endtask

  // RANDOM

  task automatic random_traffic(input int length);
    int stop;
    line_t line;
    decode_t result;
    logic [31:0] value;
    logic [1:0] response;
    int taken_edge;
    logic [11:0] address;
    stop = cycle + length;
    fork
      while (cycle < stop) begin
        if (tb::random_below(8) != 0)
          tb::look(0, cycle + 1, tb::at_byte(random_pool[tb::random_below(random_pool.size())],
                                             tb::random_below(32)), AUTO);
        if (tb::random_below(8) != 0)
          tb::look(1, cycle + 1, tb::at_byte(random_pool[tb::random_below(random_pool.size())],
                                             tb::random_below(32)), AUTO);
        if (update_fifo.size() == 0 && !update_presenting && tb::random_below(10) == 0) tb::send_update(tb::random_update());
        if (cycle - last_unused_line >= 8 && tb::random_below(12) == 0) begin
          if (tb::random_below(3) == 0) begin
            line = tb::random_code_line(random_pool[tb::random_below(random_pool.size())][56:6]);
            tb::send_line(cycle + 1, line, tb::decode_reference(line));
          end else if (tb::random_below(2) == 0) begin
            tb::random_template(random_pool[tb::random_below(random_pool.size())] & ~57'h3F, line, result);
            tb::send_line(cycle + 1, line, result);
          end else begin
            line_plan[cycle + 1] = tb::junk_line(1'b1);
          end
          last_unused_line = cycle + 1;
        end else if (tb::random_below(2) == 0) begin
          line_plan[cycle + 1] = tb::junk_line(1'b0);
        end
        step(1);
      end
      while (cycle < stop - 40) begin
        step(4 + tb::random_below(16));
        case (tb::random_below(6))
          0: begin
            read_register(ENABLE_ADDRESS, value);
            tb::check_value("ENABLE in random traffic", value[3:0], enable_model);
          end
          1: begin
            read_register(STATUS_ADDRESS, value);
            tb::check_value("STATUS in random traffic", {value[15:8], value[1:0]}, {8'(decode_positions), 2'b00});
          end
          2: read_register(tb::counter_address(tb::random_below(COUNTERS)), value);
          3: begin
            address = 12'h008 + 12'(4 * tb::random_below(62));
            axi_read(address, value, response, taken_edge);
            tb::check_value($sformatf("read response of 0x%0h", address), response, DECERR);
          end
          4: begin
            address = 12'h12C + 12'(4 * tb::random_below(700));
            axi_write(address, tb::random64(), tb::random64(), response, taken_edge);
            tb::check_value($sformatf("write response of 0x%0h", address), response, DECERR);
          end
          default: write_register(tb::counter_address(PREFILL_QUEUED + tb::random_below(6)), tb::random64());
        endcase
      end
    join
  endtask

  task automatic run_random();
    logic [3:0] settings [8];
    logic [3:0] setting;

    settings = '{4'hF, 4'hB, 4'h7, 4'hD, 4'hE, 4'h3, 4'h9, 4'hF};
    for (int group = 0; group < 4; group++)
      for (int row = 0; row < 6; row++)
        for (int tag = 0; tag < 2; tag++) random_pool.push_back(tb::block_address(group, 200 + 4 * row, 40 + tag));
    for (int index = 0; index < 40; index++) begin
      logic [56:0] block;
      block = random_pool[index % random_pool.size()];
      tb::send_update(tb::branch_write(block, tb::random_below(32), tb::random_below(8), tb::target_in(block), 1'b1,
                                       tb::random_below(4)));
    end
    drain_updates();
    prefill_count_exact = 1'b0;
    line_count_exact = 1'b0;
    prefill_settle = 150;
    axi_ready_random = 1'b1;
    last_unused_line = 0;
    for (int phase = 0; phase < group_count + 1; phase++) begin
      setting = (phase == 0) ? 4'hF : settings[tb::random_below(8)];
      write_enable(setting);
      $display("random phase %0d from cycle %0d with ENABLE 0x%0h", phase, cycle, setting);
      step(12);
      random_traffic(900);
      step(60);
    end
    write_enable(4'hF);
    axi_ready_random = 1'b0;
    step(4);
    drain_updates();
    step(200);
    for (int index = 0; index < random_pool.size(); index++)
      for (int start = 0; start < 32; start += 8) tb::look(start / 8 % 2, cycle + 1 + 4 * index + start / 8,
                                                           tb::at_byte(random_pool[index], start), AUTO);
    step(4 * random_pool.size() + 20);
    check_pin_counters();
    $display("random run: %0d answers compared field by field, %0d conflicts from waiting writes", exact_answers,
             forced_conflicts);
    tb::check(exact_answers > 1000, "too few answers compared field by field");
  endtask

  // MAIN
  initial begin
    errors = 0;
    checks = 0;
    cycle = 0;
    monitor_on = 1'b0;
    run_ready = 1'b0;
    finished = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    axi_clk_phase = 1'b1;
    scan_en = 1'b0;
    scan_in = 8'h00;
    fetch0_valid = 1'b0;
    fetch1_valid = 1'b0;
    fetch0_addr = '0;
    fetch1_addr = '0;
    fetch_mode0 = AUTO;
    fetch_mode1 = AUTO;
    upd_valid = 1'b0;
    upd_invalidate = 1'b0;
    upd_pc = '0;
    upd_type = '0;
    upd_target = '0;
    upd_way_valid = 1'b0;
    upd_way = '0;
    update_presenting = 1'b0;
    update_done = 1'b0;
    update_current = '0;
    line_in_valid = 1'b0;
    line_in_addr = '0;
    line_in_entry = '0;
    line_in_exit = '0;
    line_in_data = '0;
    line_mode = 0;
    line_previous = '0;
    line_previous_valid = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_awprot = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_arprot = '0;
    axi_rready = 1'b1;
    axi_ready_random = 1'b0;
    read_tickets = 0;
    write_tickets = 0;
    read_served = 0;
    write_served = 0;
    axi_outputs_even = '0;
    axi_outputs_even_valid = 1'b0;
    reads_outstanding = 0;
    writes_outstanding = 0;
    read_waiting = 1'b0;
    write_waiting = 1'b0;
    read_held = '0;
    write_held = '0;
    for (int slot = 0; slot < 8; slot++) begin
      pending0[slot] = '0;
      pending1[slot] = '0;
    end
    enable_model = 4'hF;
    enable_settle = 0;
    core_assert = 0;
    core_release = -1;
    axi_assert = 0;
    axi_release = -1;
    clear_done = 1'b0;
    ready_cycle = -1;
    reset_seen = 1'b0;
    first_update_after_reset = -1;
    prefill_count_exact = 1'b1;
    line_count_exact = 1'b1;
    prefill_model_on = 1'b1;
    forced_conflicts = 0;
    exact_answers = 0;
    cancelled_lookups = 0;
    traffic_on = 1'b0;
    history_on = 1'b0;
    decode_positions = 32;
    counter_count = COUNTERS;
    pin_counter_count = UPDATES + 1;
    group_count = 4;
    port_count = 2;
    prefill_settle = SETTLE;
    macro_free_before = 1'b1;
    clear_counting = 1'b0;
    groups_read_before = '0;
    for (int slot = 0; slot < MACROS; slot++) clear_writes[slot] = 0;
    for (int index = 0; index < 4; index++) macro_lookups[index] = '0;
    tb::reset_reference();

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
      $display("BENCH FAIL no +period_ns given");
      errors++;
    end
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    test_ns = period_ns * 0.1;
    engine_ns = period_ns * 0.15;
    drive_ns = period_ns * 0.2;
    $display("run %s, seed %0d, clock period %0.3f ns", test, seed, period_ns);

    case (test)
      "workload": begin max_cycles = 6000; min_checks = 43000; end
      "latency": begin max_cycles = 3000; min_checks = 13000; end
      "collisions": begin max_cycles = 4000; min_checks = 10000; end
      "decode": begin max_cycles = 3000; min_checks = 2000; end
      "prefill": begin max_cycles = 3000; min_checks = 5500; end
      "updates": begin max_cycles = 4000; min_checks = 9000; end
      "axi": begin max_cycles = 5000; min_checks = 13000; end
      "core_reset": begin max_cycles = 2500; min_checks = 6500; end
      "axi_reset": begin max_cycles = 2000; min_checks = 4800; end
      "random": begin max_cycles = 10000; min_checks = 37000; end
      "sets": begin max_cycles = 7000; min_checks = 60000; end
      default: begin
        max_cycles = 100;
        min_checks = 1;
        tb::fail($sformatf("unknown run %s", test));
      end
    endcase

    start_run();
    run_ready = 1'b1;
    if (!(test inside {"workload", "latency", "collisions", "decode", "prefill", "updates", "axi", "core_reset",
                       "axi_reset", "random", "sets"}))
      finish_run();
  end

  task automatic finish_run();
    step(20);
    finished = 1'b1;
    $display("%0d checks, %0d errors", checks, errors);
    $display("FIGURE cycles %0d", cycle);
    if (checks < min_checks) begin
      errors++;
      $display("BENCH FAIL only %0d checks ran, at least %0d expected", checks, min_checks);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // RUNS
  // Each run is its own process, so that each compiles to a function of its own.
  initial begin
    wait (run_ready);
    if (test == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test == "latency") begin
      run_latency();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test == "collisions") begin
      run_collisions();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test == "decode") begin
      run_decode();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test == "prefill") begin
      run_prefill();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test == "updates") begin
      run_updates();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test == "axi") begin
      run_axi();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test == "core_reset") begin
      run_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test == "axi_reset") begin
      run_axi_reset();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test == "random") begin
      run_random();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test == "sets") begin
      run_sets();
      finish_run();
    end
  end

endmodule
