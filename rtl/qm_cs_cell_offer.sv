// Offer of free cells: one cell a cycle from the bank FIFOs, round-robin.
// The copy-cell register is refilled first. The writer's register is refilled
// only while more than 16 cells are free, so that replication always finds copy
// cells and the payloads it holds can still be released.
module qm_cs_cell_offer (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic             writer_enable,
  input  logic             load_full,

  input  logic [3:0]       fifo_valid,
  input  logic [3:0][12:0] fifo_cell,
  output logic [3:0]       fifo_take,
  input  logic [2:0]       freed,

  output logic             ing_cell_valid,
  output logic [12:0]      ing_cell_ptr,
  input  logic             ing_cell_ready,
  output logic             copy_cell_valid,
  output logic [12:0]      copy_cell_ptr,
  input  logic             copy_cell_ready,

  output logic [12:0]      free_cells
);

  localparam logic [12:0] ALL_CELLS = 13'd8191;
  // The writer's register is loaded only while more than 15 cells wait behind
  // the two registers, so with the copy register full the writer is offered
  // a cell only while 17 or more are free.
  localparam logic [12:0] RESERVE = 13'd15;

  logic [1:0]  turn;
  logic [1:0]  pick;
  logic        pick_valid;
  logic [12:0] pick_cell;
  logic        copy_load;
  logic        ing_load;
  logic        take;
  logic [2:0]  freed_late;
  logic [12:0] count_kept;
  logic [12:0] count_taken;
  logic [12:0] list_cells;

  // round-robin pick from the turn onwards
  always_comb begin
    pick = turn;
    pick_valid = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (fifo_valid[2'(turn + 2'(k))]) begin
        pick = 2'(turn + 2'(k));
        pick_valid = 1'b1;
      end
    end
  end

  assign pick_cell = fifo_cell[pick];

  assign copy_load = enable & pick_valid & (~copy_cell_valid | copy_cell_ready);
  assign ing_load = enable & writer_enable & pick_valid & ~copy_load & (~ing_cell_valid | ing_cell_ready) & (list_cells > RESERVE);
  assign take = copy_load | ing_load;

  always_comb begin
    fifo_take = 4'd0;
    fifo_take[pick] = take;
  end

  // output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 2'd0;
      copy_cell_valid <= 1'b0;
      ing_cell_valid <= 1'b0;
      copy_cell_ptr <= 13'd0;
      ing_cell_ptr <= 13'd0;
    end else begin
      if (take)
        turn <= pick + 2'd1;

      if (copy_load) begin
        copy_cell_valid <= 1'b1;
        copy_cell_ptr <= pick_cell;
      end else if (copy_cell_ready) begin
        copy_cell_valid <= 1'b0;
      end

      if (ing_load) begin
        ing_cell_valid <= 1'b1;
        ing_cell_ptr <= pick_cell;
      end else if (ing_cell_ready) begin
        ing_cell_valid <= 1'b0;
      end
    end
  end

  // Cells in the lists and FIFOs. Pushes are counted one edge late, from a
  // register, which only holds the reserve a cycle longer. The take depends on
  // the writer's ready, which arrives late, so it only picks one of two sums.
  always_ff @(posedge clk) begin
    if (rst)
      freed_late <= 3'd0;
    else
      freed_late <= freed;
  end

  assign count_kept = list_cells + {10'd0, freed_late};
  assign count_taken = count_kept - 13'd1;

  always_ff @(posedge clk) begin
    if (rst)
      list_cells <= 13'd0;
    else if (load_full)
      list_cells <= ALL_CELLS;
    else if (take)
      list_cells <= count_taken;
    else
      list_cells <= count_kept;
  end

  // cells still free include the two offered ones
  assign free_cells = list_cells + {12'd0, ing_cell_valid} + {12'd0, copy_cell_valid};

endmodule
