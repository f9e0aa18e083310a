// Stored bit faults that the bench places in the staging macros.
package staging_faults;

  // Flip patterns by bank, lane and address
  logic [63:0] pending [bit [11:0]];

  // The next word written at this address of this macro is stored with the flips
  function automatic void arm(bit bank, int lane, int address, logic [63:0] flips);
    pending[{bank, 4'(lane), 7'(address)}] = flips;
  endfunction

  function automatic int armed();
    return pending.num();
  endfunction

  function automatic logic [63:0] take(bit bank, int lane, logic [6:0] address);
    bit [11:0] key;
    logic [63:0] flips;
    if (lane < 0) begin
      return '0;
    end
    key = {bank, 4'(lane), address};
    if (!pending.exists(key)) begin
      return '0;
    end
    flips = pending[key];
    pending.delete(key);
    return flips;
  endfunction

endpackage

// Behavioural model of the 128x64 single-port staging macro.
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:127];

  // BANK AND LANE
  // The instance name holds bank_a or bank_b and lanes[k], in the RTL and in
  // the flattened netlists alike. Other instances take no faults.
  bit fault_bank = 0;
  int fault_lane = -1;

  initial begin
    string path;
    bit in_bank;
    path = $sformatf("%m");
    in_bank = 0;
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "bank_a" || path.substr(i, i + 5) == "bank_b") begin
        in_bank = 1;
        fault_bank = path.substr(i, i + 5) == "bank_b";
      end
      if (in_bank && path.substr(i, i + 5) == "lanes[") begin
        fault_lane = path.substr(i + 6, i + 6).atoi();
      end
    end
  end

  // Read data is defined only in the cycle after a read. The block is not
  // always_ff because every instance writes the shared fault table.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in ^ staging_faults::take(fault_bank, fault_lane, addr_in);
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
