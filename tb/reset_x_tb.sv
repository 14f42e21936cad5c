`timescale 1ns/1ps

module reset_x_tb;

  parameter real PERIOD = 1.111;
  parameter int RESET_CYCLES = 8;
  parameter int IDLE_CYCLES = 50;
  parameter int CLEAR_LIMIT = 400;
  parameter int HANDSHAKE_LIMIT = 40;

  // STIMULUS VALUES
  localparam logic [56:0] BRANCH_PC = 57'h0_1234_5678_9a53;     // group 2, offset 19
  localparam logic [56:0] SECOND_PC = 57'h0_1234_5678_9a59;     // same block, offset 25
  localparam logic [56:0] BRANCH_TARGET = 57'h0_1234_5670_0040;
  localparam logic [56:0] OTHER_BLOCK = 57'h0_0abc_def0_1220;   // group 1
  localparam logic [56:0] SAME_GROUP = 57'h0_0abc_def0_1a40;    // group 2, another row
  localparam logic [50:0] LINE_ADDRESS = 51'h0_0246_8ace_0135;
  localparam int CALL_BYTE = 40;
  localparam logic [11:0] LOOKUPS_ADDRESS = 12'h100;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         axi_clk_phase = 1'b1;
  logic         fetch0_valid = 1'b0;
  logic [56:0]  fetch0_addr = '0;
  logic         fetch1_valid = 1'b0;
  logic [56:0]  fetch1_addr = '0;
  wire          fetch_ready;
  wire          pred0_valid;
  wire          pred0_conflict;
  wire  [1:0]   pred0_hit;
  wire  [1:0]   pred0_source;
  wire  [3:0]   pred0_way;
  wire  [9:0]   pred0_offset;
  wire  [5:0]   pred0_type;
  wire  [113:0] pred0_target;
  wire          pred1_valid;
  wire          pred1_conflict;
  wire  [1:0]   pred1_hit;
  wire  [1:0]   pred1_source;
  wire  [3:0]   pred1_way;
  wire  [9:0]   pred1_offset;
  wire  [5:0]   pred1_type;
  wire  [113:0] pred1_target;
  logic         line_in_valid = 1'b0;
  logic [50:0]  line_in_addr = '0;
  logic [5:0]   line_in_entry = '0;
  logic [5:0]   line_in_exit = '0;
  logic [511:0] line_in_data = '0;
  wire          line_out_valid;
  wire  [50:0]  line_out_addr;
  wire  [5:0]   line_out_entry;
  wire  [5:0]   line_out_exit;
  wire  [511:0] line_out_data;
  logic         upd_valid = 1'b0;
  wire          upd_ready;
  logic         upd_invalidate = 1'b0;
  logic [56:0]  upd_pc = '0;
  logic [2:0]   upd_type = '0;
  logic [56:0]  upd_target = '0;
  logic         upd_way_valid = 1'b0;
  logic [1:0]   upd_way = '0;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic [2:0]   axi_awprot = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  wire          axi_bvalid;
  logic         axi_bready = 1'b1;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic [2:0]   axi_arprot = '0;
  wire          axi_rvalid;
  logic         axi_rready = 1'b1;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  int cycle = 0;
  bit no_reset = 1'b0;
  bit taken;

  btb dut (.*);

  // CLOCK AND PHASE
  // Edge k starts cycle k. Inputs change a quarter period after an edge and
  // outputs are sampled at the falling edge. The phase is high in even
  // cycles, so the AXI clock rises at the even edges.
  initial begin
    #(PERIOD);
    forever begin
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  always @(posedge clk) begin
    cycle++;
    #(PERIOD / 4);
    axi_clk_phase = (cycle % 2 == 0);
  end

  // SAMPLES
  always @(negedge clk) begin
    $display("S %0d phase=%b rst_n=%b axi_rst_n=%b fetch_ready=%b upd_ready=%b line_out_valid=%b line_out_addr=%b line_out_entry=%b line_out_exit=%b line_out_data=%b",
             cycle, axi_clk_phase, rst_n, axi_rst_n, fetch_ready, upd_ready, line_out_valid, line_out_addr, line_out_entry, line_out_exit, line_out_data);
    $display("P %0d pred0_valid=%b pred0_conflict=%b pred0_hit=%b pred0_source=%b pred0_way=%b pred0_offset=%b pred0_type=%b pred0_target=%b",
             cycle, pred0_valid, pred0_conflict, pred0_hit, pred0_source, pred0_way, pred0_offset, pred0_type, pred0_target);
    $display("P %0d pred1_valid=%b pred1_conflict=%b pred1_hit=%b pred1_source=%b pred1_way=%b pred1_offset=%b pred1_type=%b pred1_target=%b",
             cycle, pred1_valid, pred1_conflict, pred1_hit, pred1_source, pred1_way, pred1_offset, pred1_type, pred1_target);
    $display("A %0d axi_awready=%b axi_wready=%b axi_arready=%b axi_bvalid=%b axi_bresp=%b axi_rvalid=%b axi_rdata=%b axi_rresp=%b",
             cycle, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid, axi_rdata, axi_rresp);
  end

  task automatic step(input int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #(PERIOD / 4);
    end
  endtask

  task automatic finish(input string reason);
    $display("STOP %s", reason);
    $finish;
  endtask

  // STIMULUS
  initial begin
    no_reset = $test$plusargs("no_reset");
    rst_n = no_reset;
    axi_rst_n = no_reset;
    step(RESET_CYCLES);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("RELEASE %0d", cycle);

    // CLEAR
    step(IDLE_CYCLES);
    for (int count = 0; count < CLEAR_LIMIT && fetch_ready !== 1'b1; count++) begin
      step();
    end
    if (fetch_ready !== 1'b1) begin
      finish("fetch_ready never rose");
    end
    $display("READY %0d", cycle);

    // UPDATES
    for (int branch = 0; branch < 2; branch++) begin
      upd_valid = 1'b1;
      upd_pc = branch ? SECOND_PC : BRANCH_PC;
      upd_type = branch ? 3'd2 : 3'd1;
      upd_target = BRANCH_TARGET + branch;
      taken = 1'b0;
      for (int count = 0; count < HANDSHAKE_LIMIT && !taken; count++) begin
        @(negedge clk);
        taken = (upd_ready === 1'b1);
        step();
      end
      upd_valid = 1'b0;
      if (!taken) begin
        finish("update not taken");
      end
    end
    step(10);

    // LINE
    // The fetch unit used bytes 0 to 31, so the second block is decoded.
    // A call sits among NOPs in it.
    line_in_valid = 1'b1;
    line_in_addr = LINE_ADDRESS;
    line_in_entry = 6'd0;
    line_in_exit = 6'd31;
    for (int index = 0; index < 64; index++) begin
      line_in_data[8 * index +: 8] = 8'h90;
    end
    line_in_data[8 * CALL_BYTE +: 40] = 40'h00_00_01_00_e8;
    step();
    line_in_valid = 1'b0;
    line_in_data = '0;

    // LOOKUPS
    fetch0_valid = 1'b1;
    fetch0_addr = BRANCH_PC & ~57'h1f;
    fetch1_valid = 1'b1;
    fetch1_addr = OTHER_BLOCK;
    step();
    fetch1_addr = SAME_GROUP;
    step();
    fetch0_valid = 1'b0;
    fetch1_addr = BRANCH_PC & ~57'h1f;
    step();
    fetch1_valid = 1'b0;
    step(20);
    fetch0_valid = 1'b1;
    fetch0_addr = {LINE_ADDRESS, 6'd32};
    step();
    fetch0_valid = 1'b0;
    step(8);

    // AXI READ
    if (cycle % 2 == 1) begin
      step();
    end
    axi_araddr = LOOKUPS_ADDRESS;
    axi_arvalid = 1'b1;
    taken = 1'b0;
    for (int count = 0; count < HANDSHAKE_LIMIT && !taken; count++) begin
      step();
      @(negedge clk);
      taken = (axi_arready === 1'b1);
      step();
    end
    axi_arvalid = 1'b0;
    if (!taken) begin
      finish("AXI read not taken");
    end
    step(12);

    // AXI WRITE
    // Any write clears LOOKUPS, which has been read and is not read again.
    if (cycle % 2 == 1) begin
      step();
    end
    axi_awaddr = LOOKUPS_ADDRESS;
    axi_awvalid = 1'b1;
    axi_wdata = '0;
    axi_wstrb = 4'hf;
    axi_wvalid = 1'b1;
    taken = 1'b0;
    for (int count = 0; count < HANDSHAKE_LIMIT && !taken; count++) begin
      step();
      @(negedge clk);
      taken = (axi_awready === 1'b1 && axi_wready === 1'b1);
      step();
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (!taken) begin
      finish("AXI write not taken");
    end
    step(12);
    $display("END %0d", cycle);
    $finish;
  end

endmodule
