// Two-entry buffer with a registered ready
module qm_cs_fifo2 #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [1:0]       level
);

  logic [WIDTH-1:0] entry [2];
  logic             read_index;
  logic             write_index;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             pop;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      read_index <= 1'b0;
      write_index <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (push)
        write_index <= ~write_index;
      if (pop)
        read_index <= ~read_index;
      in_ready <= enable & (count_next != 2'd2);
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push)
      entry[write_index] <= in_data;
  end

  assign out_valid = (count != 2'd0);
  assign out_data = entry[read_index];
  assign level = count;

endmodule
