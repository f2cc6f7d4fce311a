// Simulation model of the kit macro fakeram_256x64: one access a cycle, read data
// after the edge, write replaces the word (the kit's model ORs it in).
// The read data is scrambled on a cycle without access, so the design
// can never rely on it being held.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {rd_out[62:0], ~rd_out[63]};
    end
  end

endmodule
