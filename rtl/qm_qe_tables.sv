// Head and tail tables, two queues a word
module qm_qe_tables (
  input  logic        clk,
  input  logic        head_ce,
  input  logic        head_we,
  input  logic [7:0]  head_addr,
  input  logic [63:0] head_wdata,
  output logic [63:0] head_rdata,
  input  logic        tail_ce,
  input  logic        tail_we,
  input  logic [7:0]  tail_addr,
  input  logic [63:0] tail_wdata,
  output logic [63:0] tail_rdata
);

  qm_sram_256x64 u_head_table (
    .clk   (clk),
    .ce    (head_ce),
    .we    (head_we),
    .addr  (head_addr),
    .wdata (head_wdata),
    .rdata (head_rdata)
  );

  qm_sram_256x64 u_tail_table (
    .clk   (clk),
    .ce    (tail_ce),
    .we    (tail_we),
    .addr  (tail_addr),
    .wdata (tail_wdata),
    .rdata (tail_rdata)
  );

endmodule
