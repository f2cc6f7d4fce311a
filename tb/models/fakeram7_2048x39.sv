// Simulation model of the kit macro fakeram7_2048x39: one access a cycle, read data
// after the edge, write replaces the word (the kit's model ORs it in).
// The read data is scrambled on a cycle without access, so the design
// can never rely on it being held.
module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] mem [0:2047];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {rd_out[37:0], ~rd_out[38]};
    end
  end

endmodule
