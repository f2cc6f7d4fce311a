// Release port: fanout 0 frees the cell, any other fanout goes to the counts
module qm_cs_release (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,

  input  logic        egr_rel_valid,
  input  logic [12:0] egr_rel_ptr,
  input  logic [3:0]  egr_rel_fanout,
  output logic        egr_rel_ready,

  input  logic [1:0]  link_pending,
  input  logic [12:0] link_cell [2],

  output logic        free_valid,
  output logic [12:0] free_cell,
  input  logic        free_ready,

  output logic        count_valid,
  output logic [12:0] count_cell,
  output logic [3:0]  count_fanout,
  input  logic        count_ready
);

  logic        head_valid;
  logic        head_ready;
  logic [16:0] head_data;
  logic        head_unicast;
  logic        head_linking;

  qm_cs_fifo2 #(
    .WIDTH (17)
  ) u_input (
    .clk       (clk),
    .rst       (rst),
    .enable    (enable),
    .in_valid  (egr_rel_valid),
    .in_ready  (egr_rel_ready),
    .in_data   ({egr_rel_fanout, egr_rel_ptr}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_data),
    .level     ()
  );

  assign head_unicast = (head_data[16:13] == 4'd0);

  // A cell whose link write still waits in the append pipeline is held, so
  // that its free-list write reaches the bank after that link write.
  assign head_linking = (link_pending[0] & (link_cell[0] == head_data[12:0])) |
                        (link_pending[1] & (link_cell[1] == head_data[12:0]));

  assign free_valid = head_valid & head_unicast & ~head_linking;
  assign free_cell = head_data[12:0];
  assign count_valid = head_valid & ~head_unicast;
  assign count_cell = head_data[12:0];
  assign count_fanout = head_data[16:13];
  assign head_ready = head_unicast ? (free_ready & ~head_linking) : count_ready;

endmodule
