// One bank group of the BTB: four way macros, the tag compare and the pick of the first two branches.
module btb_bank_group (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             test_enable,

  // ACCESS, CYCLE 1
  input  logic             lookup,
  input  logic             write,
  input  logic [7:0]       row,
  input  logic [19:0]      lookup_tag,
  input  logic [4:0]       lookup_start,
  input  logic [3:0]       write_ways,
  input  logic [63:0]      write_data,

  // RESULT, CYCLE 3
  output logic [1:0]       result_hit,
  output logic [1:0][1:0]  result_way,
  output logic [1:0][4:0]  result_offset,
  output logic [1:0][2:0]  result_type,
  output logic [1:0][34:0] result_target,
  output logic [3:1]       duplicate_ways,
  output logic [3:1][4:0]  duplicate_offsets
);

  // CLOCK GATE
  logic group_clk;
  logic compare_pending;
  logic group_enable;

  // The reset term keeps the clock running so that the synchronous reset reaches these flops.
  assign group_enable = lookup | write | compare_pending | core_reset;

  btb_clock_gate clock_gate (
    .clk        (clk),
    .enable     (group_enable),
    .test_enable(test_enable),
    .gated_clk  (group_clk)
  );

  // LOOKUP REGISTER
  logic [19:0] tag_q;
  logic [4:0]  start_q;

  always_ff @(posedge group_clk) begin
    if (core_reset) begin
      compare_pending <= 1'b0;
    end else begin
      compare_pending <= lookup;
    end
  end

  always_ff @(posedge group_clk) begin
    tag_q <= lookup_tag;
    start_q <= lookup_start;
  end

  // WAY MACROS AND COMPARE
  logic [3:0]  match;
  logic [3:0]  candidate;
  logic [4:0]  offset [4];
  logic [42:0] branch [4];

  for (genvar way = 0; way < 4; way++) begin : gen_way
    logic [63:0] read_data;

    btb_sram_256x64 sram (
      .clk       (group_clk),
      .enable    (lookup | (write & write_ways[way])),
      .write     (write),
      .address   (row),
      .write_data(write_data),
      .read_data (read_data)
    );

    assign branch[way] = read_data[42:0];
    assign offset[way] = read_data[42:38];
    assign match[way] = read_data[63] & (read_data[62:43] == tag_q);
    assign candidate[way] = match[way] & (read_data[42:38] >= start_q);
  end

  // Equal tag and offset count once, as the lowest of the ways.
  logic [3:0] duplicate;
  logic [3:0] eligible;

  assign duplicate[0] = 1'b0;
  assign duplicate[1] = candidate[1] & candidate[0] & (offset[1] == offset[0]);
  assign duplicate[2] = candidate[2] & ((candidate[0] & (offset[2] == offset[0])) | (candidate[1] & (offset[2] == offset[1])));
  assign duplicate[3] = candidate[3] & ((candidate[0] & (offset[3] == offset[0])) | (candidate[1] & (offset[3] == offset[1]))
                                       | (candidate[2] & (offset[3] == offset[2])));
  assign eligible = candidate & ~duplicate;

  // FIRST TWO BY OFFSET
  logic [3:0] first;
  logic [3:0] second;

  for (genvar way = 0; way < 4; way++) begin : gen_rank
    logic [3:0] ahead;

    for (genvar other = 0; other < 4; other++) begin : gen_other
      if (other == way) begin : gen_self
        assign ahead[other] = 1'b0;
      end else begin : gen_pair
        assign ahead[other] = eligible[other] & (offset[other] < offset[way]);
      end
    end

    assign first[way] = eligible[way] & (ahead == 4'b0000);
    assign second[way] = eligible[way] & (ahead != 4'b0000) & ((ahead & (ahead - 4'd1)) == 4'b0000);
  end

  // RESULT REGISTER
  logic [3:0]  pick [2];
  logic [42:0] picked [2];

  assign pick[0] = first;
  assign pick[1] = second;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      picked[slot] = '0;
      for (int way = 0; way < 4; way++) begin
        picked[slot] = picked[slot] | ({43{pick[slot][way]}} & branch[way]);
      end
    end
  end

  // Loaded at every edge of the group clock. The crossbar reads it only in the cycle after a compare.
  always_ff @(posedge group_clk) begin
    result_hit <= {|second, |first};
    result_way[0] <= {first[3] | first[2], first[3] | first[1]};
    result_way[1] <= {second[3] | second[2], second[3] | second[1]};
    result_offset[0] <= picked[0][42:38];
    result_offset[1] <= picked[1][42:38];
    result_type[0] <= picked[0][37:35];
    result_type[1] <= picked[1][37:35];
    result_target[0] <= picked[0][34:0];
    result_target[1] <= picked[1][34:0];
    duplicate_ways <= duplicate[3:1];
    duplicate_offsets <= {offset[3], offset[2], offset[1]};
  end

endmodule
