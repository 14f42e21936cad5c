// Crossbar between the two lookup ports, the write port and the four bank groups, with the shadow merge.
module btb_crossbar (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  lookup_enable,

  // WEST: LOOKUPS
  input  logic                  fetch_ready,
  input  logic                  fetch0_valid,
  input  logic [56:0]           fetch0_addr,
  input  logic                  fetch1_valid,
  input  logic [56:0]           fetch1_addr,

  // WEST: PREDICTIONS
  output logic                  pred0_valid,
  output logic                  pred0_conflict,
  output logic [1:0]            pred0_hit,
  output logic [1:0]            pred0_source,
  output logic [3:0]            pred0_way,
  output logic [9:0]            pred0_offset,
  output logic [5:0]            pred0_type,
  output logic [113:0]          pred0_target,
  output logic                  pred1_valid,
  output logic                  pred1_conflict,
  output logic [1:0]            pred1_hit,
  output logic [1:0]            pred1_source,
  output logic [3:0]            pred1_way,
  output logic [9:0]            pred1_offset,
  output logic [5:0]            pred1_type,
  output logic [113:0]          pred1_target,

  // WRITE PORT
  input  logic                  write_valid,
  input  logic                  write_force,
  input  logic [1:0]            write_group,
  input  logic [7:0]            write_row,
  input  logic [3:0]            write_ways,
  input  logic [63:0]           write_data,
  output logic                  write_grant,
  input  logic                  clear,
  input  logic [7:0]            clear_row,

  // BANK GROUPS
  output logic [3:0]            group_lookup,
  output logic [3:0]            group_write,
  output logic [3:0][7:0]       group_row,
  output logic [3:0][19:0]      group_tag,
  output logic [3:0][4:0]       group_start,
  output logic [3:0][3:0]       group_ways,
  output logic [3:0][63:0]      group_data,
  input  logic [3:0][1:0]       group_hit,
  input  logic [3:0][1:0][1:0]  group_way,
  input  logic [3:0][1:0][4:0]  group_offset,
  input  logic [3:0][1:0][2:0]  group_type,
  input  logic [3:0][1:0][34:0] group_target,
  input  logic [3:0][3:1]       group_duplicate_ways,
  input  logic [3:0][3:1][4:0]  group_duplicate_offsets,

  // SHADOW BUFFER
  output logic [1:0]            request_valid,
  output logic [1:0][56:0]      request_address,
  input  logic [1:0]            shadow_jump_hit,
  input  logic [1:0][4:0]       shadow_jump_offset,
  input  logic [1:0][2:0]       shadow_jump_type,
  input  logic [1:0][34:0]      shadow_jump_target,
  input  logic [1:0]            shadow_return_hit,
  input  logic [1:0][4:0]       shadow_return_offset,

  // DUPLICATE WAY REPORT
  output logic                  duplicate_valid,
  output logic [9:0]            duplicate_set,
  output logic [19:0]           duplicate_tag,
  output logic [3:1]            duplicate_ways,
  output logic [3:1][4:0]       duplicate_offsets,

  // PREFILL OFFERS
  output logic [3:0]            offer_valid,
  output logic [1:0][9:0]       offer_set,
  output logic [1:0][19:0]      offer_tag,
  output logic [3:0][4:0]       offer_offset,
  output logic [3:0][2:0]       offer_type,
  output logic [3:0][34:0]      offer_target,

  // EVENTS
  output logic [1:0]            event_lookups,
  output logic [1:0]            event_hits,
  output logic [1:0]            event_shadow_hits,
  output logic [1:0]            event_conflicts
);

  // INPUT REGISTER, END OF CYCLE 0
  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_valid <= '0;
    end else begin
      request_valid[0] <= fetch0_valid & fetch_ready;
      request_valid[1] <= fetch1_valid & fetch_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_address[0] <= fetch0_addr;
    request_address[1] <= fetch1_addr;
  end

  // ARBITRATION, CYCLE 1
  logic [1:0]  wants;
  logic [1:0]  group [2];
  logic [3:0]  wanted [2];
  logic [19:0] tag [2];
  logic [3:0]  wanted_any;
  logic [3:0]  forced;
  logic [1:0]  served;
  logic [1:0]  conflict;

  for (genvar port = 0; port < 2; port++) begin : gen_request
    assign wants[port] = request_valid[port] & lookup_enable;
    assign group[port] = request_address[port][6:5];
    assign wanted[port] = {3'b000, wants[port]} << request_address[port][6:5];
    assign tag[port] = request_address[port][34:15] ^ request_address[port][54:35] ^ {18'b0, request_address[port][56:55]};
  end

  // A write waits for a group that a lookup wants, unless it has waited long enough to force its way in.
  assign wanted_any = wanted[0] | wanted[1];
  assign write_grant = write_valid & (write_force | ~wanted_any[write_group]);
  assign forced = {3'b000, write_grant} << write_group;

  assign served[0] = wants[0] & ~forced[group[0]];
  assign served[1] = wants[1] & ~forced[group[1]] & ~(wants[0] & (group[0] == group[1]));
  assign conflict = wants & ~served;

  // GROUP ACCESS, CYCLE 1
  for (genvar index = 0; index < 4; index++) begin : gen_access
    logic first_port;
    logic second_port;

    assign first_port = served[0] & (group[0] == index);
    assign second_port = served[1] & (group[1] == index);
    assign group_lookup[index] = first_port | second_port;
    assign group_write[index] = clear | forced[index];
    assign group_tag[index] = first_port ? tag[0] : tag[1];
    assign group_start[index] = first_port ? request_address[0][4:0] : request_address[1][4:0];
    assign group_ways[index] = clear ? 4'b1111 : write_ways;
    assign group_data[index] = clear ? 64'b0 : write_data;

    always_comb begin
      if (first_port) begin
        group_row[index] = request_address[0][14:7];
      end else if (second_port) begin
        group_row[index] = request_address[1][14:7];
      end else if (clear) begin
        group_row[index] = clear_row;
      end else begin
        group_row[index] = write_row;
      end
    end
  end

  // PIPELINE, END OF CYCLES 1 AND 2
  logic [1:0]  stage2_valid;
  logic [1:0]  stage2_conflict;
  logic [1:0]  stage2_read;
  logic [1:0]  stage3_valid;
  logic [1:0]  stage3_conflict;
  logic [1:0]  stage3_read;
  logic [1:0]  stage2_group [2];
  logic [1:0]  stage3_group [2];
  logic [51:0] stage2_address [2];
  logic [51:0] stage3_address [2];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage2_valid <= '0;
      stage2_conflict <= '0;
      stage2_read <= '0;
      stage3_valid <= '0;
      stage3_conflict <= '0;
      stage3_read <= '0;
    end else begin
      stage2_valid <= request_valid;
      stage2_conflict <= conflict;
      stage2_read <= served;
      stage3_valid <= stage2_valid;
      stage3_conflict <= stage2_conflict;
      stage3_read <= stage2_read;
    end
  end

  // ANSWER REGISTER, END OF CYCLE 3
  logic [1:0]  stage4_valid;
  logic [1:0]  stage4_conflict;
  logic [1:0]  stage4_hit [2];
  logic [1:0]  stage4_source [2];
  logic [1:0]  stage4_expand [2];
  logic [3:0]  stage4_way [2];
  logic [9:0]  stage4_offset [2];
  logic [5:0]  stage4_type [2];
  logic [69:0] stage4_target [2];
  logic [51:0] stage4_address [2];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage4_valid <= '0;
      stage4_conflict <= '0;
    end else begin
      stage4_valid <= stage3_valid;
      stage4_conflict <= stage3_conflict;
    end
  end

  // OUTPUT REGISTER, END OF CYCLE 4
  logic [1:0]   stage5_valid;
  logic [1:0]   stage5_conflict;
  logic [1:0]   stage5_hit [2];
  logic [1:0]   stage5_source [2];
  logic [3:0]   stage5_way [2];
  logic [9:0]   stage5_offset [2];
  logic [5:0]   stage5_type [2];
  logic [113:0] stage5_target [2];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage5_valid <= '0;
      stage5_conflict <= '0;
    end else begin
      stage5_valid <= stage4_valid;
      stage5_conflict <= stage4_conflict;
    end
  end

  // PER PORT
  logic [1:0] found;

  for (genvar port = 0; port < 2; port++) begin : gen_port
    always_ff @(posedge clk) begin
      stage2_group[port] <= group[port];
      stage2_address[port] <= request_address[port][56:5];
      stage3_group[port] <= stage2_group[port];
      stage3_address[port] <= stage2_address[port];
    end

    // MERGE, CYCLE 3
    // Candidates: the group's two BTB branches, the shadow jump or call and the shadow return.
    logic [1:0]  btb_hit;
    logic [1:0]  btb_way [2];
    logic [4:0]  btb_offset [2];
    logic [2:0]  btb_type [2];
    logic [34:0] btb_target [2];
    logic        shadow_read;
    logic [3:0]  candidate_hit;
    logic [4:0]  candidate_offset [4];
    logic [3:0]  candidate_source;
    logic [1:0]  candidate_way [4];
    logic [2:0]  candidate_type [4];
    logic [34:0] candidate_target [4];
    logic [3:0]  candidate_expand;
    logic [3:0]  eligible;
    logic [3:0]  pick [2];

    always_comb begin
      logic [1:0]  hit;
      logic [3:0]  way;
      logic [9:0]  offset;
      logic [5:0]  branch_type;
      logic [69:0] target;
      hit = group_hit[stage3_group[port]];
      way = group_way[stage3_group[port]];
      offset = group_offset[stage3_group[port]];
      branch_type = group_type[stage3_group[port]];
      target = group_target[stage3_group[port]];
      btb_hit = {2{stage3_read[port]}} & hit;
      btb_way[0] = way[1:0];
      btb_way[1] = way[3:2];
      btb_offset[0] = offset[4:0];
      btb_offset[1] = offset[9:5];
      btb_type[0] = branch_type[2:0];
      btb_type[1] = branch_type[5:3];
      btb_target[0] = target[34:0];
      btb_target[1] = target[69:35];
    end

    assign shadow_read = stage3_valid[port] & ~stage3_conflict[port];

    assign candidate_hit = {shadow_read & shadow_return_hit[port], shadow_read & shadow_jump_hit[port], btb_hit};
    assign candidate_offset[0] = btb_offset[0];
    assign candidate_offset[1] = btb_offset[1];
    assign candidate_offset[2] = shadow_jump_offset[port];
    assign candidate_offset[3] = shadow_return_offset[port];
    assign candidate_source = 4'b1100;
    assign candidate_way[0] = btb_way[0];
    assign candidate_way[1] = btb_way[1];
    assign candidate_way[2] = 2'd0;
    assign candidate_way[3] = 2'd0;
    assign candidate_type[0] = btb_type[0];
    assign candidate_type[1] = btb_type[1];
    assign candidate_type[2] = shadow_jump_type[port];
    assign candidate_type[3] = 3'd3;
    assign candidate_target[0] = btb_target[0];
    assign candidate_target[1] = btb_target[1];
    assign candidate_target[2] = shadow_jump_target[port];
    assign candidate_target[3] = 35'd0;
    assign candidate_expand = 4'b0111;

    // A shadow branch at the offset of a BTB branch is not answered, and a return yields to a jump or call.
    assign eligible[1:0] = candidate_hit[1:0];
    assign eligible[2] = candidate_hit[2] & ~(candidate_hit[0] & (candidate_offset[2] == candidate_offset[0]))
                                          & ~(candidate_hit[1] & (candidate_offset[2] == candidate_offset[1]));
    assign eligible[3] = candidate_hit[3] & ~(candidate_hit[0] & (candidate_offset[3] == candidate_offset[0]))
                                          & ~(candidate_hit[1] & (candidate_offset[3] == candidate_offset[1]))
                                          & ~(candidate_hit[2] & (candidate_offset[3] == candidate_offset[2]));

    for (genvar index = 0; index < 4; index++) begin : gen_rank
      logic [3:0] earlier;

      for (genvar other = 0; other < 4; other++) begin : gen_other
        if (other == index) begin : gen_self
          assign earlier[other] = 1'b0;
        end else begin : gen_pair
          assign earlier[other] = eligible[other] & (candidate_offset[other] < candidate_offset[index]);
        end
      end

      assign pick[0][index] = eligible[index] & (earlier == 4'b0000);
      assign pick[1][index] = eligible[index] & (earlier != 4'b0000) & ((earlier & (earlier - 4'd1)) == 4'b0000);
    end

    always_ff @(posedge clk) begin
      stage4_address[port] <= stage3_address[port];
      for (int slot = 0; slot < 2; slot++) begin
        logic [1:0]  way;
        logic [4:0]  offset;
        logic [2:0]  branch_type;
        logic [34:0] target;
        way = '0;
        offset = '0;
        branch_type = '0;
        target = '0;
        for (int index = 0; index < 4; index++) begin
          way = way | ({2{pick[slot][index]}} & candidate_way[index]);
          offset = offset | ({5{pick[slot][index]}} & candidate_offset[index]);
          branch_type = branch_type | ({3{pick[slot][index]}} & candidate_type[index]);
          target = target | ({35{pick[slot][index]}} & candidate_target[index]);
        end
        stage4_hit[port][slot] <= |pick[slot];
        stage4_source[port][slot] <= |(pick[slot] & candidate_source);
        stage4_expand[port][slot] <= |(pick[slot] & candidate_expand);
        stage4_way[port][2 * slot +: 2] <= way;
        stage4_offset[port][5 * slot +: 5] <= offset;
        stage4_type[port][3 * slot +: 3] <= branch_type;
        stage4_target[port][35 * slot +: 35] <= target;
      end
    end

    // PREFILL OFFERS, CYCLE 4
    assign offer_set[port] = stage4_address[port][9:0];
    assign offer_tag[port] = stage4_address[port][29:10] ^ stage4_address[port][49:30] ^ {18'b0, stage4_address[port][51:50]};

    for (genvar slot = 0; slot < 2; slot++) begin : gen_offer
      assign offer_valid[2 * port + slot] = stage4_valid[port] & stage4_hit[port][slot] & stage4_source[port][slot];
      assign offer_offset[2 * port + slot] = stage4_offset[port][5 * slot +: 5];
      assign offer_type[2 * port + slot] = stage4_type[port][3 * slot +: 3];
      assign offer_target[2 * port + slot] = stage4_target[port][35 * slot +: 35];
    end

    // OUTPUT REGISTER
    always_ff @(posedge clk) begin
      stage5_hit[port] <= stage4_hit[port];
      stage5_source[port] <= stage4_source[port];
      stage5_way[port] <= stage4_way[port];
      stage5_offset[port] <= stage4_offset[port];
      stage5_type[port] <= stage4_type[port];
      stage5_target[port][56:0] <= {stage4_address[port][51:30] & {22{stage4_expand[port][0]}}, stage4_target[port][34:0]};
      stage5_target[port][113:57] <= {stage4_address[port][51:30] & {22{stage4_expand[port][1]}}, stage4_target[port][69:35]};
    end

    assign found[port] = stage3_read[port] & (group_duplicate_ways[stage3_group[port]] != 3'b000);
  end

  // DUPLICATE WAY REPORT, CYCLE 3
  // Port 0 is reported first. The two ports never read one group in the same cycle.
  logic [51:0] reported_address;
  logic [1:0]  reported_group;

  assign reported_address = found[0] ? stage3_address[0] : stage3_address[1];
  assign reported_group = found[0] ? stage3_group[0] : stage3_group[1];
  assign duplicate_valid = |found;
  assign duplicate_set = reported_address[9:0];
  assign duplicate_tag = reported_address[29:10] ^ reported_address[49:30] ^ {18'b0, reported_address[51:50]};
  assign duplicate_ways = group_duplicate_ways[reported_group];
  assign duplicate_offsets = group_duplicate_offsets[reported_group];

  // PREDICTIONS
  // Valid and conflict are gated by the reset in its first cycle too, so that no answer leaves during a reset.
  assign pred0_valid = stage5_valid[0] & ~core_reset;
  assign pred0_conflict = stage5_conflict[0] & ~core_reset;
  assign pred0_hit = stage5_hit[0];
  assign pred0_source = stage5_source[0];
  assign pred0_way = stage5_way[0];
  assign pred0_offset = stage5_offset[0];
  assign pred0_type = stage5_type[0];
  assign pred0_target = stage5_target[0];
  assign pred1_valid = stage5_valid[1] & ~core_reset;
  assign pred1_conflict = stage5_conflict[1] & ~core_reset;
  assign pred1_hit = stage5_hit[1];
  assign pred1_source = stage5_source[1];
  assign pred1_way = stage5_way[1];
  assign pred1_offset = stage5_offset[1];
  assign pred1_type = stage5_type[1];
  assign pred1_target = stage5_target[1];

  // EVENTS
  logic [1:0] answered_btb;
  logic [1:0] answered_shadow;

  assign answered_btb[0] = stage5_valid[0] & |(stage5_hit[0] & ~stage5_source[0]);
  assign answered_btb[1] = stage5_valid[1] & |(stage5_hit[1] & ~stage5_source[1]);
  assign answered_shadow[0] = stage5_valid[0] & |(stage5_hit[0] & stage5_source[0]);
  assign answered_shadow[1] = stage5_valid[1] & |(stage5_hit[1] & stage5_source[1]);

  assign event_lookups = {1'b0, request_valid[0]} + {1'b0, request_valid[1]};
  assign event_hits = {1'b0, answered_btb[0]} + {1'b0, answered_btb[1]};
  assign event_shadow_hits = {1'b0, answered_shadow[0]} + {1'b0, answered_shadow[1]};
  assign event_conflicts = {1'b0, stage5_conflict[0]} + {1'b0, stage5_conflict[1]};

endmodule
