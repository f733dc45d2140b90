// ============================================================================
// ssu_hash.sv : address decode to channel, bank, row and column
// ============================================================================

module ssu_hash (
  input  logic [63:0]      addr,
  input  logic [6:0][15:0] hash_mask,
  output logic [2:0]       channel,
  output logic [3:0]       bank,
  output logic [15:0]      row,
  output logic [5:0]       column,
  output logic [1:0]       slot,
  output logic             legal
);

  logic [6:0] hash;

  // Fields
  assign slot   = addr[4:3];
  assign column = addr[10:5];
  assign row    = addr[33:18];

  // Hash bits
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      hash[i] = addr[11 + i] ^ (^(row & hash_mask[i]));
    end
  end

  assign channel = hash[2:0];
  assign bank    = hash[6:3];

  // Address check
  assign legal = (addr[63:34] == '0) && (addr[2:0] == '0);

endmodule
