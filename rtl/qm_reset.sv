// Internal reset pipeline
module qm_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] pipe;

  always_ff @(posedge clk) begin
    pipe[0] <= ~rst_n;
    pipe[1] <= pipe[0];
  end

  // Scan capture must not see the pipeline, so the pin drives rst directly
  assign rst = scan_mode ? ~rst_n : pipe[1];

endmodule
