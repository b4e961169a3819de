// Behavioural model of the fakeram_256x64 macro for the project's own simulations
module fakeram_256x64 (
  output logic [63:0]   rd_out,
  input  logic [7:0]    addr_in,
  input  logic          we_in,
  input  logic [63:0]   wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  localparam int DEPTH = 256;

  logic [63:0] mem [DEPTH];

  // Plain write, read before write
  // rd_out holds while ce_in is low (the kit's model gives x there), as the design expects.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if ($isunknown({ce_in, we_in, addr_in}))
        rd_out <= 'x;
      else
        rd_out <= mem[addr_in];

      // unknown controls corrupt what they may write
      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (int word = 0; word < DEPTH; word++)
            mem[word] <= 'x;
        end else if ($isunknown({ce_in, we_in})) begin
          mem[addr_in] <= 'x;
        end else begin
          mem[addr_in] <= wd_in;
        end
      end
    end
  end

endmodule
