// Simulation model of the fakeram7_2048x39 macro with a plain write.
module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic          we_in,
  input  logic [38:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [38:0] mem [0:2047];

  // The macro's output is defined only in the cycle after a read.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
