// Free list of one link bank, with its pop engine and 8-entry cell FIFO.
// The list is chained through the bank from head to tail: a push writes the old
// tail's entry with the new cell as next, and a pop reads the head's entry for
// the new head. A freed cell goes straight into the FIFO while it has room. Only
// one pop is in flight, and none starts while a list write waits in its register
// for the write queue, so a pop never reads an entry that a push still changes.
module qm_cs_free_list #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        push_valid,
  input  logic [10:0] push_addr,
  output logic        push_ready,
  input  logic        queue_ready,

  output logic        list_write_valid,
  output logic [10:0] list_write_addr,
  output logic [12:0] list_write_next,

  output logic        pop_req,
  output logic [10:0] pop_addr,
  input  logic        pop_grant,
  input  logic        pop_done,
  input  logic [12:0] pop_next,

  output logic        fifo_valid,
  output logic [12:0] fifo_cell,
  input  logic        fifo_take
);

  localparam logic [10:0] FIRST = (BANK == 2'd0) ? 11'd1 : 11'd0;
  localparam logic [11:0] CELLS = (BANK == 2'd0) ? 12'd2047 : 12'd2048;

  // list
  logic [10:0] head;
  logic [10:0] tail;
  logic [11:0] count;
  logic        pop_busy;
  logic        direct_take;
  logic        push_fifo;
  logic        push_list;
  logic        list_empty;
  logic        list_take;
  logic        count_zero;
  logic        count_one;
  logic        count_many;
  logic [11:0] count_up;
  logic [11:0] count_down;

  // FIFO
  logic [10:0] fifo_entry [8];
  logic [2:0]  fifo_read;
  logic [2:0]  fifo_write;
  logic [3:0]  fifo_count;
  logic        fifo_room;
  logic        head_in;
  logic [10:0] head_cell;
  logic [1:0]  fifo_adds;
  logic        fifo_low;
  logic [3:0]  fifo_count_add [3];
  logic [3:0]  fifo_count_sub [3];
  logic        fifo_clk;

  // refill when the FIFO runs low; a one-cell list is taken without a read
  assign fifo_low = (fifo_count <= 4'd5);
  assign pop_req = enable & ~pop_busy & ~list_write_valid & count_many & fifo_low;
  assign direct_take = enable & ~pop_busy & count_one & fifo_low;
  assign pop_addr = head;

  // freed cell: FIFO first, list otherwise
  assign fifo_room = (pop_busy | direct_take) ? (fifo_count <= 4'd6) : (fifo_count <= 4'd7);
  assign push_ready = fifo_room | queue_ready;
  assign push_fifo = push_valid & fifo_room;
  assign push_list = push_valid & ~fifo_room & queue_ready;
  assign list_empty = count_zero | direct_take;
  assign list_take = pop_done | direct_take;

  // list write, one cycle later; the queue had room for it when the push was taken
  always_ff @(posedge clk) begin
    if (rst)
      list_write_valid <= 1'b0;
    else
      list_write_valid <= push_list & ~list_empty;
  end

  always_ff @(posedge clk) begin
    if (push_list) begin
      list_write_addr <= tail;
      list_write_next <= {push_addr, BANK};
    end
  end

  // The count and its flags for zero, one and more cells are formed for both
  // directions from registers, and the push and the take only select.
  assign count_up = count + 12'd1;
  assign count_down = count - 12'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= CELLS;
      count_zero <= 1'b0;
      count_one <= 1'b0;
      count_many <= 1'b1;
    end else if (push_list && !list_take) begin
      count <= count_up;
      count_zero <= 1'b0;
      count_one <= count_zero;
      count_many <= ~count_zero;
    end else if (!push_list && list_take) begin
      count <= count_down;
      count_zero <= count_one;
      count_one <= (count == 12'd2);
      count_many <= (count >= 12'd3);
    end
  end

  // list state
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= FIRST;
      tail <= 11'h7ff;
      pop_busy <= 1'b0;
    end else begin
      if (pop_grant)
        pop_busy <= 1'b1;
      else if (pop_done)
        pop_busy <= 1'b0;

      if (push_list && list_empty)
        head <= push_addr;
      else if (pop_done)
        head <= pop_next[12:2];

      if (push_list)
        tail <= push_addr;
    end
  end

  // FIFO control
  assign head_in = pop_done | direct_take;
  assign head_cell = head;
  assign fifo_adds = {1'b0, head_in} + {1'b0, push_fifo};

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      fifo_count_add[k] = fifo_count + 4'(k);
      fifo_count_sub[k] = fifo_count + 4'(k) - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_read <= 3'd0;
      fifo_write <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      fifo_write <= fifo_write + {1'b0, fifo_adds};
      if (fifo_take)
        fifo_read <= fifo_read + 3'd1;
      fifo_count <= fifo_take ? fifo_count_sub[fifo_adds] : fifo_count_add[fifo_adds];
    end
  end

  // FIFO storage
  qm_clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (head_in | push_fifo | rst),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    if (head_in)
      fifo_entry[fifo_write] <= head_cell;
    if (push_fifo && head_in)
      fifo_entry[fifo_write + 3'd1] <= push_addr;
    else if (push_fifo)
      fifo_entry[fifo_write] <= push_addr;
  end

  assign fifo_valid = (fifo_count != 4'd0);
  assign fifo_cell = {fifo_entry[fifo_read], BANK};

endmodule
