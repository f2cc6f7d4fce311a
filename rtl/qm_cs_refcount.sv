// Reference counts of the payload cells, two macros by ptr[0].
// Each count is a nibble of a 64-bit word, so an update is a read-modify-write:
// read, then add and compare against the fanout, then write back from the write
// register. The write register goes to the macro before any new read, and a read
// issued while it was being loaded takes the word from it instead of the macro.
module qm_cs_refcount (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             init_clear,
  input  logic [7:0]       init_addr,

  input  logic             rel_valid,
  output logic             rel_ready,
  input  logic [12:0]      rel_cell,
  input  logic [3:0]       rel_fanout,

  input  logic             disc_valid,
  output logic             disc_ready,
  input  logic [12:0]      disc_cell,
  input  logic [3:0]       disc_add,
  input  logic [3:0]       disc_fanout,

  output logic [1:0]       free_valid,
  output logic [1:0][12:0] free_cell,
  input  logic [1:0]       free_ready
);

  logic [1:0]       op_ready;
  logic [1:0]       macro_ce;
  logic [1:0]       macro_we;
  logic [1:0][7:0]  macro_addr;
  logic [1:0][63:0] macro_wdata;
  logic [1:0][63:0] macro_rdata;
  logic [1:0]       rel_take;
  logic [1:0]       disc_take;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      rel_take[m] = rel_valid & (rel_cell[0] == 1'(m)) & op_ready[m];
      disc_take[m] = disc_valid & (disc_cell[0] == 1'(m)) & op_ready[m] & ~(rel_valid & (rel_cell[0] == 1'(m)));
    end
  end

  assign rel_ready = |rel_take;
  assign disc_ready = |disc_take;

  for (genvar m = 0; m < 2; m++) begin : g_bank

    // waiting operation
    logic        op_valid;
    logic [12:0] op_cell;
    logic [3:0]  op_add;
    logic [3:0]  op_fanout;
    logic        issue;

    // count stage
    logic        stage_valid;
    logic [12:0] stage_cell;
    logic [3:0]  stage_add;
    logic [15:0] stage_select;
    logic [4:0]  stage_target;
    logic        stage_forward;
    logic [63:0] stage_word;
    logic [15:0] nibble_done;
    logic        stage_done;
    logic        free_push;
    logic [12:0] free_push_cell;
    logic [63:0] stage_result;

    // write register
    logic        write_valid;
    logic [7:0]  write_word;
    logic [63:0] write_data;
    logic        write_clk;

    // freed cells
    logic [1:0]  free_level;

    assign issue = op_valid & ~write_valid & ~init_clear & ({1'b0, stage_valid} + free_level <= 2'd1);
    assign op_ready[m] = ~op_valid | issue;

    always_ff @(posedge clk) begin
      if (rst) begin
        op_valid <= 1'b0;
      end else if (rel_take[m] || disc_take[m]) begin
        op_valid <= 1'b1;
      end else if (issue) begin
        op_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rel_take[m]) begin
        op_cell <= rel_cell;
        op_add <= 4'd1;
        op_fanout <= rel_fanout;
      end else if (disc_take[m]) begin
        op_cell <= disc_cell;
        op_add <= disc_add;
        op_fanout <= disc_fanout;
      end
    end

    // macro access: clear, write back, or read
    assign macro_ce[m] = init_clear | write_valid | issue;
    assign macro_we[m] = init_clear | write_valid;
    assign macro_addr[m] = init_clear ? init_addr : (write_valid ? write_word : op_cell[12:5]);
    assign macro_wdata[m] = init_clear ? 64'd0 : write_data;

    // count stage
    always_ff @(posedge clk) begin
      if (rst)
        stage_valid <= 1'b0;
      else
        stage_valid <= issue;
    end

    // the nibble select and the count that completes are set up at issue
    always_ff @(posedge clk) begin
      if (issue) begin
        stage_cell <= op_cell;
        stage_add <= op_add;
        stage_select <= 16'd1 << op_cell[4:1];
        stage_target <= {1'b0, op_fanout} - {1'b0, op_add};
      end
    end

    // The word of the stage ahead is written back in this count cycle and is
    // newer than the macro data. The choice is made at issue, from registers.
    always_ff @(posedge clk) begin
      if (issue)
        stage_forward <= stage_valid & (stage_cell[12:5] == op_cell[12:5]);
    end

    assign stage_word = stage_forward ? write_data : macro_rdata[m];

    // every nibble is added in parallel, so no wide select sits after the macro
    always_comb begin
      for (int n = 0; n < 16; n++) begin
        nibble_done[n] = (stage_word[4*n +: 4] == stage_target[3:0]) & ~stage_target[4];
        if (stage_select[n])
          stage_result[4*n +: 4] = nibble_done[n] ? 4'd0 : (stage_word[4*n +: 4] + stage_add);
        else
          stage_result[4*n +: 4] = stage_word[4*n +: 4];
      end
    end

    assign stage_done = |(nibble_done & stage_select);

    // write register
    always_ff @(posedge clk) begin
      if (rst)
        write_valid <= 1'b0;
      else
        write_valid <= stage_valid;
    end

    qm_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (stage_valid | rst),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (stage_valid) begin
        write_word <= stage_cell[12:5];
        write_data <= stage_result;
      end
    end

    // A completed count frees its cell one edge later, from a register, so the
    // macro data only reaches this flag. The write register blocks a new issue
    // in that cycle, so the buffer's room is still counted at issue.
    always_ff @(posedge clk) begin
      if (rst)
        free_push <= 1'b0;
      else
        free_push <= stage_valid & stage_done;
    end

    always_ff @(posedge clk) begin
      if (stage_valid)
        free_push_cell <= stage_cell;
    end

    // freed cells wait here for their bank
    qm_cs_fifo2 #(
      .WIDTH (13)
    ) u_free (
      .clk       (clk),
      .rst       (rst),
      .enable    (1'b1),
      .in_valid  (free_push),
      .in_ready  (),
      .in_data   (free_push_cell),
      .out_valid (free_valid[m]),
      .out_ready (free_ready[m]),
      .out_data  (free_cell[m]),
      .level     (free_level)
    );

  end

  // macros
  qm_sram_256x64 u_sram0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata[0]),
    .rdata (macro_rdata[0])
  );

  qm_sram_256x64 u_sram1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata[1]),
    .rdata (macro_rdata[1])
  );

endmodule
