// Behavioural model of the 128x64 register file macro with one read and one write port.
// Both macro models carry this package, and the guard keeps the first copy that is read.
`ifndef MACRO_ACTIVITY_PACKAGE
`define MACRO_ACTIVITY_PACKAGE
package macro_activity;

  // Slots 0 to 15 are the BTB macros (4 x group + way), 16 and 17 the shadow macros.
  int       macro_clocks    [18];
  bit       macro_reads     [18];
  bit       macro_writes    [18];
  bit [7:0] macro_read_row  [18];
  bit [7:0] macro_write_row [18];

  // Icarus has no getc and mishandles a return from inside a loop, so the digit is compared as a string.
  function automatic int macro_index(input string name, input string key);
    string digit;
    int found;
    found = -1;
    for (int start = 0; start + key.len() < name.len(); start++) begin
      if (found < 0 && name.substr(start, start + key.len() - 1) == key) begin
        digit = name.substr(start + key.len(), start + key.len());
        if (digit == "0") found = 0;
        else if (digit == "1") found = 1;
        else if (digit == "2") found = 2;
        else if (digit == "3") found = 3;
      end
    end
    return found;
  endfunction

endpackage
`endif

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  import macro_activity::*;

  reg [63:0] mem [0:127];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // ACTIVITY REPORT
  // The slot comes from gen_macro[m] in the instance name. An unknown enable counts as an access.
  integer slot;
  integer macro;

  initial begin
    macro = macro_index($sformatf("%m"), "gen_macro[");
    slot = (macro == 0 || macro == 1) ? 16 + macro : -1;
  end

  always @(posedge rclk) begin
    if (slot >= 0) begin
      macro_clocks[slot] = macro_clocks[slot] + 1;
      if (ren_in !== 1'b0) begin
        macro_reads[slot] = 1'b1;
        macro_read_row[slot] = {1'b0, raddr_in};
      end
    end
  end

  always @(posedge wclk) begin
    if (slot >= 0 && wen_in !== 1'b0) begin
      macro_writes[slot] = 1'b1;
      macro_write_row[slot] = {1'b0, waddr_in};
    end
  end

endmodule
