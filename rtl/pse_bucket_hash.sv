// CRC-10 bucket hash of a lookup key for one way of the cuckoo table.
module pse_bucket_hash
  import pse_pkg::*;
#(
  parameter logic [9:0] POLYNOMIAL = CRC_POLY_WAY0
) (
  input  logic [KEY_W-1:0] key,
  output logic [9:0]       bucket
);

  // The serial CRC, fed from bit 87 down to bit 0 with a zero start, is linear in
  // the key. Each bucket bit is therefore the parity of a fixed set of key bits,
  // which synthesis builds as one balanced XOR tree instead of an 88-step chain.
  function automatic logic [10*KEY_W-1:0] tap_sets(logic [9:0] polynomial);
    logic [9:0] crc;
    logic       feedback;
    tap_sets = '0;
    for (int j = 0; j < KEY_W; j++) begin
      crc = '0;
      for (int i = KEY_W - 1; i >= 0; i--) begin
        feedback = crc[9] ^ (i == j);
        crc = {crc[8:0], 1'b0} ^ (feedback ? polynomial : 10'd0);
      end
      for (int b = 0; b < 10; b++) begin
        tap_sets[b*KEY_W + j] = crc[b];
      end
    end
  endfunction

  localparam logic [10*KEY_W-1:0] TAPS = tap_sets(POLYNOMIAL);

  for (genvar b = 0; b < 10; b++) begin : g_bit
    assign bucket[b] = ^(key & TAPS[b*KEY_W +: KEY_W]);
  end

endmodule
