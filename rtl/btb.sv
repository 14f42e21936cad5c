// Branch target buffer with shadow-branch prefill.
module btb #(
  parameter int DECODE_POSITIONS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         axi_clk_phase,

  // WEST: LOOKUPS
  input  logic         fetch0_valid,
  input  logic [56:0]  fetch0_addr,
  input  logic         fetch1_valid,
  input  logic [56:0]  fetch1_addr,
  output logic         fetch_ready,

  // WEST: PREDICTIONS
  output logic         pred0_valid,
  output logic         pred0_conflict,
  output logic [1:0]   pred0_hit,
  output logic [1:0]   pred0_source,
  output logic [3:0]   pred0_way,
  output logic [9:0]   pred0_offset,
  output logic [5:0]   pred0_type,
  output logic [113:0] pred0_target,
  output logic         pred1_valid,
  output logic         pred1_conflict,
  output logic [1:0]   pred1_hit,
  output logic [1:0]   pred1_source,
  output logic [3:0]   pred1_way,
  output logic [9:0]   pred1_offset,
  output logic [5:0]   pred1_type,
  output logic [113:0] pred1_target,

  // NORTH: LINE BUS IN
  input  logic         line_in_valid,
  input  logic [50:0]  line_in_addr,
  input  logic [5:0]   line_in_entry,
  input  logic [5:0]   line_in_exit,
  input  logic [511:0] line_in_data,

  // SOUTH: LINE BUS OUT
  output logic         line_out_valid,
  output logic [50:0]  line_out_addr,
  output logic [5:0]   line_out_entry,
  output logic [5:0]   line_out_exit,
  output logic [511:0] line_out_data,

  // EAST: RETIREMENT UPDATES
  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic         upd_invalidate,
  input  logic [56:0]  upd_pc,
  input  logic [2:0]   upd_type,
  input  logic [56:0]  upd_target,
  input  logic         upd_way_valid,
  input  logic [1:0]   upd_way,

  // EAST: AXI4-LITE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // EAST: SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // CLOCKS AND RESETS
  logic axi_clk;
  logic axi_phase;
  logic core_released;
  logic axi_released;
  logic core_reset;
  logic axi_reset;

  always_ff @(posedge clk) begin
    axi_phase <= axi_clk_phase;
  end

  btb_clock_gate axi_clock_gate (
    .clk        (clk),
    .enable     (axi_phase),
    .test_enable(scan_en),
    .gated_clk  (axi_clk)
  );

  btb_sync core_reset_sync (
    .clk     (clk),
    .data_in (rst_n),
    .data_out(core_released)
  );

  btb_sync axi_reset_sync (
    .clk     (axi_clk),
    .data_in (axi_rst_n),
    .data_out(axi_released)
  );

  assign core_reset = ~core_released;
  assign axi_reset = ~axi_released;

  // Scan chains are stitched in the flow.
  assign scan_out = '0;

  // CONTROL
  logic lookup_enable;
  logic shadow_enable;
  logic prefill_enable;
  logic decode_enable;
  logic clear_active;
  logic clear;
  logic [7:0] clear_row;

  assign fetch_ready = ~core_reset & ~clear_active;

  // CROSSBAR
  logic [1:0]             request_valid;
  logic [1:0][56:0]       request_address;
  logic                   write_valid;
  logic                   write_force;
  logic [1:0]             write_group;
  logic [7:0]             write_row;
  logic [3:0]             write_ways;
  logic [63:0]            write_data;
  logic                   write_grant;
  logic [3:0]             group_lookup;
  logic [3:0]             group_write;
  logic [3:0][7:0]        group_row;
  logic [3:0][19:0]       group_tag;
  logic [3:0][4:0]        group_start;
  logic [3:0][3:0]        group_ways;
  logic [3:0][63:0]       group_data;
  logic [3:0][1:0]        group_hit;
  logic [3:0][1:0][1:0]   group_way;
  logic [3:0][1:0][4:0]   group_offset;
  logic [3:0][1:0][2:0]   group_type;
  logic [3:0][1:0][34:0]  group_target;
  logic [3:0][3:1]        group_duplicate_ways;
  logic [3:0][3:1][4:0]   group_duplicate_offsets;
  logic [1:0]             shadow_jump_hit;
  logic [1:0][4:0]        shadow_jump_offset;
  logic [1:0][2:0]        shadow_jump_type;
  logic [1:0][34:0]       shadow_jump_target;
  logic [1:0]             shadow_return_hit;
  logic [1:0][4:0]        shadow_return_offset;
  logic                   duplicate_valid;
  logic [9:0]             duplicate_set;
  logic [19:0]            duplicate_tag;
  logic [3:1]             duplicate_ways;
  logic [3:1][4:0]        duplicate_offsets;
  logic [3:0]             offer_valid;
  logic [1:0][9:0]        offer_set;
  logic [1:0][19:0]       offer_tag;
  logic [3:0][4:0]        offer_offset;
  logic [3:0][2:0]        offer_type;
  logic [3:0][34:0]       offer_target;
  logic [1:0]             event_lookups;
  logic [1:0]             event_hits;
  logic [1:0]             event_shadow_hits;
  logic [1:0]             event_conflicts;

  btb_crossbar crossbar (
    .clk                   (clk),
    .core_reset            (core_reset),
    .lookup_enable         (lookup_enable),
    .fetch_ready           (fetch_ready),
    .fetch0_valid          (fetch0_valid),
    .fetch0_addr           (fetch0_addr),
    .fetch1_valid          (fetch1_valid),
    .fetch1_addr           (fetch1_addr),
    .pred0_valid           (pred0_valid),
    .pred0_conflict        (pred0_conflict),
    .pred0_hit             (pred0_hit),
    .pred0_source          (pred0_source),
    .pred0_way             (pred0_way),
    .pred0_offset          (pred0_offset),
    .pred0_type            (pred0_type),
    .pred0_target          (pred0_target),
    .pred1_valid           (pred1_valid),
    .pred1_conflict        (pred1_conflict),
    .pred1_hit             (pred1_hit),
    .pred1_source          (pred1_source),
    .pred1_way             (pred1_way),
    .pred1_offset          (pred1_offset),
    .pred1_type            (pred1_type),
    .pred1_target          (pred1_target),
    .write_valid           (write_valid),
    .write_force           (write_force),
    .write_group           (write_group),
    .write_row             (write_row),
    .write_ways            (write_ways),
    .write_data            (write_data),
    .write_grant           (write_grant),
    .clear                 (clear),
    .clear_row             (clear_row),
    .group_lookup          (group_lookup),
    .group_write           (group_write),
    .group_row             (group_row),
    .group_tag             (group_tag),
    .group_start           (group_start),
    .group_ways            (group_ways),
    .group_data            (group_data),
    .group_hit             (group_hit),
    .group_way             (group_way),
    .group_offset          (group_offset),
    .group_type            (group_type),
    .group_target          (group_target),
    .group_duplicate_ways  (group_duplicate_ways),
    .group_duplicate_offsets(group_duplicate_offsets),
    .request_valid         (request_valid),
    .request_address       (request_address),
    .shadow_jump_hit       (shadow_jump_hit),
    .shadow_jump_offset    (shadow_jump_offset),
    .shadow_jump_type      (shadow_jump_type),
    .shadow_jump_target    (shadow_jump_target),
    .shadow_return_hit     (shadow_return_hit),
    .shadow_return_offset  (shadow_return_offset),
    .duplicate_valid       (duplicate_valid),
    .duplicate_set         (duplicate_set),
    .duplicate_tag         (duplicate_tag),
    .duplicate_ways        (duplicate_ways),
    .duplicate_offsets     (duplicate_offsets),
    .offer_valid           (offer_valid),
    .offer_set             (offer_set),
    .offer_tag             (offer_tag),
    .offer_offset          (offer_offset),
    .offer_type            (offer_type),
    .offer_target          (offer_target),
    .event_lookups         (event_lookups),
    .event_hits            (event_hits),
    .event_shadow_hits     (event_shadow_hits),
    .event_conflicts       (event_conflicts)
  );

  // BANK GROUPS
  for (genvar index = 0; index < 4; index++) begin : gen_group
    btb_bank_group group (
      .clk             (clk),
      .core_reset      (core_reset),
      .test_enable     (scan_en),
      .lookup          (group_lookup[index]),
      .write           (group_write[index]),
      .row             (group_row[index]),
      .lookup_tag      (group_tag[index]),
      .lookup_start    (group_start[index]),
      .write_ways      (group_ways[index]),
      .write_data      (group_data[index]),
      .result_hit      (group_hit[index]),
      .result_way      (group_way[index]),
      .result_offset   (group_offset[index]),
      .result_type     (group_type[index]),
      .result_target   (group_target[index]),
      .duplicate_ways  (group_duplicate_ways[index]),
      .duplicate_offsets(group_duplicate_offsets[index])
    );
  end

  // WRITE PORT
  logic       event_update;
  logic [2:0] event_prefill_queued;
  logic       event_prefill_written;
  logic [2:0] event_prefill_dropped;

  btb_write_port write_port (
    .clk                  (clk),
    .core_reset           (core_reset),
    .prefill_enable       (prefill_enable),
    .upd_valid            (upd_valid),
    .upd_ready            (upd_ready),
    .upd_invalidate       (upd_invalidate),
    .upd_pc               (upd_pc),
    .upd_type             (upd_type),
    .upd_target           (upd_target),
    .upd_way_valid        (upd_way_valid),
    .upd_way              (upd_way),
    .offer_valid          (offer_valid),
    .offer_set            (offer_set),
    .offer_tag            (offer_tag),
    .offer_offset         (offer_offset),
    .offer_type           (offer_type),
    .offer_target         (offer_target),
    .duplicate_valid      (duplicate_valid),
    .duplicate_set        (duplicate_set),
    .duplicate_tag        (duplicate_tag),
    .duplicate_ways       (duplicate_ways),
    .duplicate_offsets    (duplicate_offsets),
    .write_valid          (write_valid),
    .write_force          (write_force),
    .write_group          (write_group),
    .write_row            (write_row),
    .write_ways           (write_ways),
    .write_data           (write_data),
    .write_grant          (write_grant),
    .clear_active         (clear_active),
    .clear                (clear),
    .clear_row            (clear_row),
    .event_update         (event_update),
    .event_prefill_queued (event_prefill_queued),
    .event_prefill_written(event_prefill_written),
    .event_prefill_dropped(event_prefill_dropped)
  );

  // LINE STAGE
  logic         buffer_valid;
  logic [50:0]  buffer_addr;
  logic [5:0]   buffer_entry;
  logic [5:0]   buffer_exit;
  logic [511:0] buffer_data;
  logic         buffer_take;
  logic         line_buffered;
  logic         line_skipped;

  btb_line_stage line_stage (
    .clk           (clk),
    .core_reset    (core_reset),
    .hold          (clear_active),
    .decode_enable (decode_enable),
    .line_in_valid (line_in_valid),
    .line_in_addr  (line_in_addr),
    .line_in_entry (line_in_entry),
    .line_in_exit  (line_in_exit),
    .line_in_data  (line_in_data),
    .line_out_valid(line_out_valid),
    .line_out_addr (line_out_addr),
    .line_out_entry(line_out_entry),
    .line_out_exit (line_out_exit),
    .line_out_data (line_out_data),
    .buffer_valid  (buffer_valid),
    .buffer_addr   (buffer_addr),
    .buffer_entry  (buffer_entry),
    .buffer_exit   (buffer_exit),
    .buffer_data   (buffer_data),
    .buffer_take   (buffer_take),
    .line_buffered (line_buffered),
    .line_skipped  (line_skipped)
  );

  // SHADOW DECODER
  logic [1:0]  shadow_write_valid;
  logic [6:0]  shadow_write_row;
  logic [63:0] shadow_write_data0;
  logic [63:0] shadow_write_data1;
  logic [1:0]  return_write_valid;
  logic [2:0]  return_write_index_high;
  logic [15:0] return_write_tag0;
  logic [15:0] return_write_tag1;
  logic [4:0]  return_write_offset0;
  logic [4:0]  return_write_offset1;
  logic        line_decoded;

  btb_shadow_decoder #(
    .DECODE_POSITIONS(DECODE_POSITIONS)
  ) shadow_decoder (
    .clk                    (clk),
    .core_reset             (core_reset),
    .hold                   (clear_active),
    .buffer_valid           (buffer_valid),
    .buffer_addr            (buffer_addr),
    .buffer_entry           (buffer_entry),
    .buffer_exit            (buffer_exit),
    .buffer_data            (buffer_data),
    .buffer_take            (buffer_take),
    .shadow_write_valid     (shadow_write_valid),
    .shadow_write_row       (shadow_write_row),
    .shadow_write_data0     (shadow_write_data0),
    .shadow_write_data1     (shadow_write_data1),
    .return_write_valid     (return_write_valid),
    .return_write_index_high(return_write_index_high),
    .return_write_tag0      (return_write_tag0),
    .return_write_tag1      (return_write_tag1),
    .return_write_offset0   (return_write_offset0),
    .return_write_offset1   (return_write_offset1),
    .line_decoded           (line_decoded)
  );

  // SHADOW BUFFER
  btb_shadow_buffer shadow_buffer (
    .clk                    (clk),
    .core_reset             (core_reset),
    .shadow_enable          (shadow_enable),
    .request_valid          (request_valid),
    .request_address        (request_address),
    .shadow_write_valid     (shadow_write_valid),
    .shadow_write_row       (shadow_write_row),
    .shadow_write_data0     (shadow_write_data0),
    .shadow_write_data1     (shadow_write_data1),
    .return_write_valid     (return_write_valid),
    .return_write_index_high(return_write_index_high),
    .return_write_tag0      (return_write_tag0),
    .return_write_tag1      (return_write_tag1),
    .return_write_offset0   (return_write_offset0),
    .return_write_offset1   (return_write_offset1),
    .clear                  (clear),
    .clear_row              (clear_row),
    .jump_hit               (shadow_jump_hit),
    .jump_offset            (shadow_jump_offset),
    .jump_type              (shadow_jump_type),
    .jump_target            (shadow_jump_target),
    .return_hit             (shadow_return_hit),
    .return_offset          (shadow_return_offset)
  );

  // REGISTERS
  btb_regs regs (
    .clk                  (clk),
    .axi_clk              (axi_clk),
    .core_reset           (core_reset),
    .axi_reset            (axi_reset),
    .axi_phase            (axi_phase),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awaddr           (axi_awaddr),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bresp            (axi_bresp),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .clear_active         (clear_active),
    .decode_positions     (8'(DECODE_POSITIONS)),
    .lookup_enable        (lookup_enable),
    .shadow_enable        (shadow_enable),
    .prefill_enable       (prefill_enable),
    .decode_enable        (decode_enable),
    .event_lookups        (event_lookups),
    .event_hits           (event_hits),
    .event_shadow_hits    (event_shadow_hits),
    .event_conflicts      (event_conflicts),
    .event_update         (event_update),
    .event_prefill_queued (event_prefill_queued),
    .event_prefill_written(event_prefill_written),
    .event_prefill_dropped(event_prefill_dropped),
    .event_line_buffered  (line_buffered),
    .event_line_skipped   (line_skipped),
    .event_line_decoded   (line_decoded)
  );

endmodule
