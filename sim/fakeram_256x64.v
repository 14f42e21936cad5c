// Behavioural model of the 256x64 single-port SRAM macro.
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

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  import macro_activity::*;

  reg [63:0] mem [0:255];

  // A write replaces the word and returns the old one, as the read port latches before the array changes.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

  // ACTIVITY REPORT
  // The slot comes from the instance name, which keeps gen_group[g] and gen_way[w] in RTL, in the flattened
  // design and in the netlists. An unknown enable counts as an access.
  integer slot;
  integer group;
  integer way;

  initial begin
    group = macro_index($sformatf("%m"), "gen_group[");
    way = macro_index($sformatf("%m"), "gen_way[");
    slot = (group >= 0 && way >= 0) ? 4 * group + way : -1;
  end

  always @(posedge clk) begin
    if (slot >= 0) begin
      macro_clocks[slot] = macro_clocks[slot] + 1;
      if (ce_in !== 1'b0 && we_in === 1'b0) begin
        macro_reads[slot] = 1'b1;
        macro_read_row[slot] = addr_in;
      end
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        macro_writes[slot] = 1'b1;
        macro_write_row[slot] = addr_in;
      end
    end
  end

endmodule
