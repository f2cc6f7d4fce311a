// (39,32) SEC-DED encoder of a link entry
module qm_secded_enc (
  input  logic [31:0] data,
  output logic [38:0] code
);

  // data columns: the first 32 weight-3 values of seven bits, column i at 7i
  localparam logic [223:0] COLUMNS = {
    7'h62, 7'h61, 7'h58, 7'h54, 7'h52, 7'h51, 7'h4c, 7'h4a,
    7'h49, 7'h46, 7'h45, 7'h43, 7'h38, 7'h34, 7'h32, 7'h31,
    7'h2c, 7'h2a, 7'h29, 7'h26, 7'h25, 7'h23, 7'h1c, 7'h1a,
    7'h19, 7'h16, 7'h15, 7'h13, 7'h0e, 7'h0d, 7'h0b, 7'h07
  };

  logic [6:0] check;

  always_comb begin
    check = '0;
    for (int i = 0; i < 32; i++) begin
      if (data[i])
        check = check ^ COLUMNS[7*i +: 7];
    end
  end

  assign code = {check, data};

endmodule
