// Write port of the BTB: updates, prefills, removal of duplicate ways and the clear after reset.
module btb_write_port (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             prefill_enable,

  // EAST: RETIREMENT UPDATES
  input  logic             upd_valid,
  output logic             upd_ready,
  input  logic             upd_invalidate,
  input  logic [56:0]      upd_pc,
  input  logic [2:0]       upd_type,
  input  logic [56:0]      upd_target,
  input  logic             upd_way_valid,
  input  logic [1:0]       upd_way,

  // PREFILL OFFERS, CYCLE 4 OF A LOOKUP
  input  logic [3:0]       offer_valid,
  input  logic [1:0][9:0]  offer_set,
  input  logic [1:0][19:0] offer_tag,
  input  logic [3:0][4:0]  offer_offset,
  input  logic [3:0][2:0]  offer_type,
  input  logic [3:0][34:0] offer_target,

  // DUPLICATE WAYS, CYCLE 3 OF A LOOKUP
  input  logic             duplicate_valid,
  input  logic [9:0]       duplicate_set,
  input  logic [19:0]      duplicate_tag,
  input  logic [3:1]       duplicate_ways,
  input  logic [3:1][4:0]  duplicate_offsets,

  // WRITE TO THE CROSSBAR
  output logic             write_valid,
  output logic             write_force,
  output logic [1:0]       write_group,
  output logic [7:0]       write_row,
  output logic [3:0]       write_ways,
  output logic [63:0]      write_data,
  input  logic             write_grant,

  // CLEAR
  output logic             clear_active,
  output logic             clear,
  output logic [7:0]       clear_row,

  // EVENTS
  output logic             event_update,
  output logic [2:0]       event_prefill_queued,
  output logic             event_prefill_written,
  output logic [2:0]       event_prefill_dropped
);

  // CLEAR AFTER RESET
  always_ff @(posedge clk) begin
    if (core_reset) begin
      clear_active <= 1'b1;
      clear_row <= 8'd0;
    end else if (clear_active) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clear_active <= 1'b0;
      end
    end
  end

  assign clear = clear_active & ~core_reset;

  logic running;

  assign running = ~core_reset & ~clear_active;

  // STAGED WRITE
  logic        staged_valid;
  logic [1:0]  staged_group;
  logic [7:0]  staged_row;
  logic [3:0]  staged_ways;
  logic [63:0] staged_entry;
  logic        staged_invalidate;
  logic        staged_prefill;
  logic        staged_duplicate;
  logic [3:0]  staged_wait;
  logic        staged_free;
  logic        performed;

  assign staged_free = ~staged_valid | write_grant;
  assign performed = staged_valid & write_grant;

  assign write_valid = staged_valid;
  assign write_force = staged_wait == 4'd8;
  assign write_group = staged_group;
  assign write_row = staged_row;
  assign write_ways = staged_ways;
  assign write_data = staged_invalidate ? 64'b0 : staged_entry;

  // SKID BUFFER
  logic [1:0]  skid_count;
  logic        skid_write;
  logic        skid_read;
  logic [1:0]  skid_invalidate;
  logic [1:0]  skid_way_valid;
  logic [56:0] skid_pc [2];
  logic [56:0] skid_target [2];
  logic [2:0]  skid_type [2];
  logic [1:0]  skid_way [2];
  logic        push;
  logic        pop;

  assign upd_ready = (skid_count != 2'd2) & running;
  assign push = upd_valid & upd_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, push} - {1'b0, pop};
      skid_write <= skid_write ^ push;
      skid_read <= skid_read ^ pop;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_invalidate[skid_write] <= upd_invalidate;
      skid_way_valid[skid_write] <= upd_way_valid;
      skid_pc[skid_write] <= upd_pc;
      skid_target[skid_write] <= upd_target;
      skid_type[skid_write] <= upd_type;
      skid_way[skid_write] <= upd_way;
    end
  end

  // UPDATE AT THE HEAD
  logic [56:0] head_pc;
  logic [56:0] head_target;
  logic        head_writes;
  logic        head_effect;

  assign head_pc = skid_pc[skid_read];
  assign head_target = skid_target[skid_read];

  // A target outside the region of the branch cannot be stored, so the named way is invalidated instead.
  assign head_writes = ~skid_invalidate[skid_read] & (head_target[56:35] == head_pc[56:35]);
  assign head_effect = skid_way_valid[skid_read] | head_writes;

  // PREFILL QUEUE
  // An entry is keyed by set, tag and offset. The age matrix holds, in row i, the entries that i is older than.
  logic [3:0]  queue_valid;
  logic [34:0] queue_key [4];
  logic [2:0]  queue_type [4];
  logic [34:0] queue_target [4];
  logic [3:0]  queue_older [4];

  logic [9:0]  performed_set;
  logic [34:0] performed_key;
  logic [3:0]  queue_removed;
  logic [3:0]  queue_head;
  logic        head_removed;

  assign performed_set = {staged_row, staged_group};
  assign performed_key = {performed_set, staged_entry[62:38]};

  for (genvar slot = 0; slot < 4; slot++) begin : gen_queue_head
    logic [3:0] ahead;

    for (genvar other = 0; other < 4; other++) begin : gen_other
      assign ahead[other] = queue_valid[other] & queue_older[other][slot];
    end

    assign queue_removed[slot] = queue_valid[slot] & performed & (queue_key[slot] == performed_key);
    assign queue_head[slot] = queue_valid[slot] & (ahead == 4'b0000);
  end

  assign head_removed = |(queue_head & queue_removed);

  logic [34:0] head_key;
  logic [2:0]  head_type;
  logic [34:0] head_prefill_target;

  always_comb begin
    head_key = '0;
    head_type = '0;
    head_prefill_target = '0;
    for (int slot = 0; slot < 4; slot++) begin
      head_key = head_key | ({35{queue_head[slot]}} & queue_key[slot]);
      head_type = head_type | ({3{queue_head[slot]}} & queue_type[slot]);
      head_prefill_target = head_prefill_target | ({35{queue_head[slot]}} & queue_target[slot]);
    end
  end

  // CHOICE OF THE NEXT WRITE
  // Updates go first, then prefills, then the removal of duplicate ways. The candidate is picked from
  // registered state alone, and the grant of the staged write only decides whether it is loaded.
  logic            duplicate_held;
  logic [9:0]      duplicate_held_set;
  logic [19:0]     duplicate_held_tag;
  logic [3:1]      duplicate_held_ways;
  logic [3:1][4:0] duplicate_held_offsets;
  logic [3:1]      duplicate_pick;
  logic [4:0]      duplicate_pick_offset;
  logic            duplicate_overwritten;

  logic from_update;
  logic from_queue;
  logic take_update;
  logic take_prefill;
  logic take_duplicate;
  logic load;

  // The record's own invalidates leave the rest of it in place.
  assign duplicate_held = duplicate_held_ways != 3'b000;
  assign duplicate_overwritten = performed & ~staged_duplicate & (performed_set == duplicate_held_set);
  assign duplicate_pick = duplicate_held_ways & ~(duplicate_held_ways - 3'd1);
  assign duplicate_pick_offset = ({5{duplicate_pick[1]}} & duplicate_held_offsets[1])
                               | ({5{duplicate_pick[2]}} & duplicate_held_offsets[2])
                               | ({5{duplicate_pick[3]}} & duplicate_held_offsets[3]);

  assign from_update = skid_count != 2'd0;
  assign from_queue = ~from_update & (queue_valid != 4'b0000);

  assign take_update = running & staged_free & from_update;
  assign take_prefill = running & staged_free & from_queue & ~head_removed;
  assign take_duplicate = running & staged_free & ~from_update & ~from_queue & duplicate_held & ~duplicate_overwritten;
  assign pop = take_update;
  assign load = (take_update & head_effect) | take_prefill | take_duplicate;

  logic [9:0]  next_set;
  logic [19:0] next_tag;
  logic [4:0]  next_offset;
  logic [2:0]  next_type;
  logic [34:0] next_target;
  logic [3:0]  next_named;
  logic        next_invalidate;

  always_comb begin
    if (from_update) begin
      next_set = head_pc[14:5];
      next_tag = head_pc[34:15] ^ head_pc[54:35] ^ {18'b0, head_pc[56:55]};
      next_offset = head_pc[4:0];
      next_type = skid_type[skid_read];
      next_target = head_target[34:0];
      next_named = {4{skid_way_valid[skid_read]}} & (4'b0001 << skid_way[skid_read]);
      next_invalidate = ~head_writes;
    end else if (from_queue) begin
      next_set = head_key[34:25];
      next_tag = head_key[24:5];
      next_offset = head_key[4:0];
      next_type = head_type;
      next_target = head_prefill_target;
      next_named = 4'b0000;
      next_invalidate = 1'b0;
    end else begin
      next_set = duplicate_held_set;
      next_tag = duplicate_held_tag;
      next_offset = duplicate_pick_offset;
      next_type = 3'd0;
      next_target = 35'd0;
      next_named = {duplicate_pick, 1'b0};
      next_invalidate = 1'b1;
    end
  end

  // WAY CHOICE
  // A loaded write is always performed and the next choice is made only then, so the table may take
  // a write's valid bits as it is loaded, ahead of the macros.
  logic [1023:0][3:0] valid_table;
  logic [3:0][1:0]    round_robin;
  logic [3:0]         set_valid;
  logic [1:0]         set_pointer;
  logic [3:0]         next_ways;
  logic [3:0]         next_valid;
  logic               allocate_full;

  // A choice sees the table write of the write loaded in the cycle before through the bypass.
  logic       table_write_valid;
  logic [9:0] table_write_set;
  logic [3:0] table_write_data;

  assign set_valid = (table_write_valid && table_write_set == next_set) ? table_write_data : valid_table[next_set];
  assign set_pointer = round_robin[next_set[1:0]];
  assign allocate_full = (next_named == 4'b0000) & (set_valid == 4'b1111);

  always_comb begin
    if (next_named != 4'b0000) begin
      next_ways = next_named;
    end else if (~set_valid[0]) begin
      next_ways = 4'b0001;
    end else if (~set_valid[1]) begin
      next_ways = 4'b0010;
    end else if (~set_valid[2]) begin
      next_ways = 4'b0100;
    end else if (~set_valid[3]) begin
      next_ways = 4'b1000;
    end else begin
      next_ways = 4'b0001 << set_pointer;
    end
  end

  assign next_valid = next_invalidate ? (set_valid & ~next_ways) : (set_valid | next_ways);

  // The table is written one cycle after the load, from registers, so that the fan-out to its
  // 4,096 flops is not in the cycle of the way choice.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      table_write_valid <= 1'b0;
    end else begin
      table_write_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    table_write_set <= next_set;
    table_write_data <= next_valid;
  end

  // The table has no reset. The clear walks it with the macros, four sets a cycle.
  logic [3:0] table_data;

  assign table_data = clear ? 4'b0000 : table_write_data;

  always_ff @(posedge clk) begin
    for (int set = 0; set < 1024; set++) begin
      if ((clear && clear_row == set[9:2]) || (table_write_valid && table_write_set == set[9:0])) begin
        valid_table[set] <= table_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      round_robin <= '0;
    end else if (load && allocate_full) begin
      round_robin[next_set[1:0]] <= set_pointer + 2'd1;
    end
  end

  // STAGED WRITE LOAD
  always_ff @(posedge clk) begin
    if (core_reset) begin
      staged_valid <= 1'b0;
      staged_wait <= 4'd0;
    end else if (staged_free) begin
      staged_valid <= load;
      staged_wait <= 4'd0;
    end else begin
      staged_wait <= staged_wait + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (staged_free) begin
      staged_group <= next_set[1:0];
      staged_row <= next_set[9:2];
      staged_ways <= next_ways;
      staged_entry <= {1'b1, next_tag, next_offset, next_type, next_target};
      staged_invalidate <= next_invalidate;
      staged_prefill <= from_queue;
      staged_duplicate <= ~from_update & ~from_queue;
    end
  end

  // PERFORMED WRITES, THIS CYCLE AND THE THREE BEFORE
  logic [2:0]  history_valid;
  logic [34:0] history_key [3];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[1:0], performed};
    end
  end

  always_ff @(posedge clk) begin
    history_key[0] <= performed_key;
    history_key[1] <= history_key[0];
    history_key[2] <= history_key[1];
  end

  // PREFILL OFFERS
  // Offers of one cycle never share a key: the slots of one port differ in offset, and two ports
  // with shadow branches read different shadow macros, so their sets differ in VA[5].
  logic [3:0]  offered;
  logic [3:0]  repeated;
  logic [34:0] offer_key [4];
  logic [2:0]  offer_branch_type [4];
  logic [34:0] offer_branch_target [4];

  for (genvar index = 0; index < 4; index++) begin : gen_offer
    logic [3:0] queued_match;
    logic [2:0] history_match;
    logic       staged_match;

    assign offer_key[index] = {offer_set[index / 2], offer_tag[index / 2], offer_offset[index]};
    assign offer_branch_type[index] = offer_type[index];
    assign offer_branch_target[index] = offer_target[index];
    assign offered[index] = offer_valid[index] & prefill_enable;

    for (genvar slot = 0; slot < 4; slot++) begin : gen_queued
      assign queued_match[slot] = queue_valid[slot] & (offer_key[index] == queue_key[slot]);
    end

    for (genvar age = 0; age < 3; age++) begin : gen_history
      assign history_match[age] = history_valid[age] & (offer_key[index] == history_key[age]);
    end

    // A prefill that has left the queue and waits for its group still counts as queued.
    assign staged_match = (performed | (staged_valid & staged_prefill)) & (offer_key[index] == performed_key);
    assign repeated[index] = staged_match | (queued_match != 4'b0000) | (history_match != 3'b000);
  end

  // The prefill that moves to the staged write and any removed one make room in the same cycle.
  logic [3:0] departing;
  logic [3:0] staying;
  logic [2:0] queue_count;
  logic [3:0] accepted;
  logic [3:0] dropped;
  logic [1:0] accepted_before [4];

  assign departing = queue_removed | ({4{take_prefill}} & queue_head);
  assign staying = queue_valid & ~departing;

  always_comb begin
    logic [2:0] taken;
    queue_count = {2'b00, staying[0]} + {2'b00, staying[1]} + {2'b00, staying[2]} + {2'b00, staying[3]};
    taken = '0;
    for (int index = 0; index < 4; index++) begin
      accepted_before[index] = taken[1:0];
      accepted[index] = offered[index] & ~repeated[index] & ((queue_count + taken) < 3'd4);
      taken = taken + {2'b00, accepted[index]};
    end
  end

  assign dropped = offered & ~accepted;

  // Free slots are filled in ascending order.
  logic [3:0] filled;
  logic [1:0] filled_from [4];

  always_comb begin
    logic [1:0] free_rank;
    free_rank = '0;
    for (int slot = 0; slot < 4; slot++) begin
      filled[slot] = 1'b0;
      filled_from[slot] = 2'd0;
      for (int index = 0; index < 4; index++) begin
        if (!staying[slot] && accepted[index] && accepted_before[index] == free_rank) begin
          filled[slot] = 1'b1;
          filled_from[slot] = 2'(index);
        end
      end
      free_rank = free_rank + {1'b0, ~staying[slot]};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= staying | filled;
    end
  end

  // Entries filled in one cycle are younger than every entry before them, and ordered by slot.
  for (genvar slot = 0; slot < 4; slot++) begin : gen_queue_slot
    for (genvar other = 0; other < 4; other++) begin : gen_age
      always_ff @(posedge clk) begin
        if (filled[other]) begin
          queue_older[slot][other] <= ~filled[slot] | (slot < other);
        end else if (filled[slot]) begin
          queue_older[slot][other] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (filled[slot]) begin
        queue_key[slot] <= offer_key[filled_from[slot]];
        queue_type[slot] <= offer_branch_type[filled_from[slot]];
        queue_target[slot] <= offer_branch_target[filled_from[slot]];
      end
    end
  end

  // DUPLICATE-WAY REGISTER
  // A duplicate reported in cycle 3 of a lookup is stale if its set was written in cycle 2 or 3. No
  // report is taken until the record's last invalidate is performed, since a lookup that read the set
  // before then would report the same ways again.
  logic [3:1] duplicate_remaining;
  logic       duplicate_stale;
  logic       duplicate_keep;
  logic       duplicate_busy;

  assign duplicate_remaining = duplicate_held_ways & ~({3{take_duplicate}} & duplicate_pick);
  assign duplicate_stale = (performed & (performed_set == duplicate_set)) | (history_valid[0] & (history_key[0][34:25] == duplicate_set));
  assign duplicate_keep = ~duplicate_overwritten & (duplicate_remaining != 3'b000);
  assign duplicate_busy = duplicate_keep | take_duplicate | (staged_valid & staged_duplicate & ~write_grant);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      duplicate_held_ways <= 3'b000;
    end else if (duplicate_keep) begin
      duplicate_held_ways <= duplicate_remaining;
    end else if (duplicate_busy || duplicate_stale || !duplicate_valid) begin
      duplicate_held_ways <= 3'b000;
    end else begin
      duplicate_held_ways <= duplicate_ways;
    end
  end

  always_ff @(posedge clk) begin
    if (!duplicate_busy) begin
      duplicate_held_set <= duplicate_set;
      duplicate_held_tag <= duplicate_tag;
      duplicate_held_offsets <= duplicate_offsets;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_update <= 1'b0;
      event_prefill_queued <= '0;
      event_prefill_written <= 1'b0;
      event_prefill_dropped <= '0;
    end else begin
      event_update <= push;
      event_prefill_queued <= {2'b00, accepted[0]} + {2'b00, accepted[1]} + {2'b00, accepted[2]} + {2'b00, accepted[3]};
      event_prefill_written <= performed & staged_prefill;
      event_prefill_dropped <= {2'b00, dropped[0]} + {2'b00, dropped[1]} + {2'b00, dropped[2]} + {2'b00, dropped[3]}
                             + {2'b00, |queue_removed};
    end
  end

endmodule
