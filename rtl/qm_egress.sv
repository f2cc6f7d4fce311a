// Egress: dequeue descriptors and configuration responses to the reader.
// A descriptor from the queue engine is registered on arrival, then goes
// straight into the output flops when the FIFO is empty and the output is
// free, else it waits in the 16-entry FIFO, which the scheduler's credits
// keep from overflowing. A
// configuration response takes the output when no descriptor wants it, or
// after waiting one cycle. Every taken descriptor but a response returns
// its credit two cycles later.
module qm_egress (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        deq_out_valid,
  input  logic [63:0] deq_out_data,

  input  logic        cfg_resp_valid,
  output logic        cfg_resp_ready,
  input  logic [63:0] cfg_resp_data,

  output logic        egr_desc_valid,
  output logic [63:0] egr_desc_data,
  input  logic        egr_desc_ready,

  output logic        sch_credit
);

  // Arrival register at the end of dequeue stage 5. The engine's decision
  // and the trip east fill that stage, so nothing else is done on this path.
  logic        arrival_valid;
  logic [63:0] arrival_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= deq_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_data <= deq_out_data;
  end

  // FIFO

  logic [63:0] entry [16];
  logic [3:0]  wr_ptr;
  logic [3:0]  rd_ptr;
  logic [4:0]  count;
  logic        fifo_empty;
  logic        push;
  logic        pop;

  assign fifo_empty = count == 5'd0;

  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = (push && wr_ptr == 4'(index)) || rst;

    qm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [63:0] value;

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        value <= 64'd0;
      end else begin
        value <= arrival_data;
      end
    end

    assign entry[index] = value;
  end

  // Output choice

  logic out_valid;
  logic out_free;
  logic cfg_waited;
  logic take_cfg;
  logic take_fifo;
  logic take_bypass;
  logic taken;

  assign out_free = !out_valid || egr_desc_ready;
  assign take_cfg = out_free && cfg_resp_valid && (cfg_waited || (fifo_empty && !arrival_valid));
  assign take_fifo = out_free && !take_cfg && !fifo_empty;
  assign take_bypass = out_free && !take_cfg && fifo_empty && arrival_valid;
  assign push = arrival_valid && !take_bypass;
  assign pop = take_fifo;
  assign cfg_resp_ready = take_cfg;
  assign taken = out_valid && egr_desc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= 4'd0;
      rd_ptr <= 4'd0;
      count <= 5'd0;
      cfg_waited <= 1'b0;
    end else begin
      count <= count + 5'(push) - 5'(pop);
      if (push) begin
        wr_ptr <= wr_ptr + 4'd1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 4'd1;
      end
      cfg_waited <= cfg_resp_valid && !take_cfg;
    end
  end

  // Output flops at the east pins

  logic [63:0] out_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data <= 64'd0;
    end else if (out_free) begin
      out_valid <= take_cfg || take_fifo || take_bypass;
      if (take_cfg) begin
        out_data <= cfg_resp_data;
      end else if (take_fifo) begin
        out_data <= entry[rd_ptr];
      end else if (take_bypass) begin
        out_data <= arrival_data;
      end
    end
  end

  assign egr_desc_valid = out_valid;
  assign egr_desc_data = out_data;

  // Credit return: one flop here and one at the north pins
  logic credit_east;
  logic credit_north;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_east <= 1'b0;
      credit_north <= 1'b0;
    end else begin
      credit_east <= taken && out_data[63:62] != 2'd1;
      credit_north <= credit_east;
    end
  end

  assign sch_credit = credit_north;

endmodule
