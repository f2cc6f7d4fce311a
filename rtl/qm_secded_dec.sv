// (39,32) SEC-DED decoder of a link entry
module qm_secded_dec (
  input  logic [38:0] code,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  localparam logic [223:0] COLUMNS = {
    7'h62, 7'h61, 7'h58, 7'h54, 7'h52, 7'h51, 7'h4c, 7'h4a,
    7'h49, 7'h46, 7'h45, 7'h43, 7'h38, 7'h34, 7'h32, 7'h31,
    7'h2c, 7'h2a, 7'h29, 7'h26, 7'h25, 7'h23, 7'h1c, 7'h1a,
    7'h19, 7'h16, 7'h15, 7'h13, 7'h0e, 7'h0d, 7'h0b, 7'h07
  };

  logic [6:0]  syndrome;
  logic [31:0] flip;
  logic        data_hit;
  logic        check_hit;

  // syndrome
  always_comb begin
    syndrome = code[38:32];
    for (int i = 0; i < 32; i++) begin
      if (code[i])
        syndrome = syndrome ^ COLUMNS[7*i +: 7];
    end
  end

  // column match
  always_comb begin
    for (int i = 0; i < 32; i++)
      flip[i] = (syndrome == COLUMNS[7*i +: 7]);
  end

  always_comb begin
    check_hit = 1'b0;
    for (int j = 0; j < 7; j++)
      check_hit = check_hit | (syndrome == 7'(1 << j));
  end

  assign data_hit = |flip;

  assign data = code[31:0] ^ flip;
  assign corrected = data_hit | check_hit;
  assign uncorrectable = (syndrome != 7'h00) & ~data_hit & ~check_hit;

endmodule
