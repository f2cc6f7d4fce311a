// One link bank: its macro, arbiter, write queue and read forwarding.
// Every cycle the bank picks one access from registered state (pop read, oldest
// queued write, refill read, configuration read, discard read), and a dequeue
// read arriving late in the cycle takes the macro instead; the picked access then
// simply stays pending. Writes wait in an 8-entry queue, and every read compares
// its final address with the queue and takes the newest matching entry one cycle
// later in place of the macro data. Internal reads are decoded a cycle after that.
module qm_cs_link_bank #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              init_write,
  input  logic [10:0]       init_addr,

  input  logic [1:0]        wr_valid,
  input  logic [1:0][10:0]  wr_addr,
  input  logic [1:0][38:0]  wr_code,
  output logic              wr_ready,

  input  logic              push_valid,
  input  logic [10:0]       push_addr,
  input  logic [12:0]       push_next,

  input  logic              deq_valid,
  input  logic [10:0]       deq_addr,
  output logic [38:0]       deq_code,

  input  logic              pop_req,
  input  logic [10:0]       pop_addr,
  output logic              pop_grant,
  input  logic              miss_req,
  input  logic [10:0]       miss_addr,
  output logic              miss_grant,
  input  logic              aux_req,
  input  logic [10:0]       aux_addr,
  output logic              aux_grant,
  input  logic              disc_req,
  input  logic [10:0]       disc_addr,
  input  logic [2:0]        disc_tag,
  output logic              disc_grant,

  output logic              result_pop,
  output logic              result_miss,
  output logic              result_aux,
  output logic              result_disc,
  output logic [2:0]        result_tag,
  output logic [31:0]       result_data,
  output logic              result_uncorrectable
);

  localparam int DEPTH = 8;

  // write queue
  logic [DEPTH-1:0]        queue_valid;
  logic [10:0]             queue_addr [DEPTH];
  logic [38:0]             queue_code [DEPTH];
  logic [2:0]              queue_head;
  logic [2:0]              queue_tail;
  logic [3:0]              queue_count;
  logic [3:0]              queue_count_next;
  logic                    queue_nonempty;

  // enqueue sources: two write lanes, then the push
  logic [2:0]              source_valid;
  logic [10:0]             source_addr [3];
  logic [38:0]             source_code [3];
  logic [2:0]              source_slot [3];
  logic [1:0]              enqueue_count;
  logic [DEPTH-1:0]        entry_load;
  logic [1:0]              entry_source [DEPTH];
  logic                    queue_clk;
  logic                    queue_clk_enable;

  // own writes: init chain and free-list pushes
  logic [12:0]             own_next;
  logic [12:0]             init_next;
  logic [38:0]             own_code;

  // arbiter
  logic                    choose_pop;
  logic                    choose_write;
  logic                    choose_miss;
  logic                    choose_aux;
  logic                    choose_disc;
  logic                    chosen_valid;
  logic [10:0]             chosen_addr;
  logic                    drain;

  // macro pins
  logic                    macro_ce;
  logic                    macro_we;
  logic [10:0]             macro_addr;
  logic [38:0]             macro_wdata;
  logic [38:0]             macro_rdata;

  // data stage
  logic [DEPTH-1:0]        match;
  logic [DEPTH-1:0]        data_match;
  logic                    data_pop;
  logic                    data_miss;
  logic                    data_aux;
  logic                    data_disc;
  logic [2:0]              data_tag;
  logic [2:0]              age [DEPTH];
  logic [DEPTH-1:0]        newest;
  logic [38:0]             forward_code;
  logic [38:0]             read_code;

  // decode stage
  logic                    decode_pop;
  logic                    decode_miss;
  logic                    decode_aux;
  logic                    decode_disc;
  logic [2:0]              decode_tag;
  logic [38:0]             decode_code;

  assign queue_nonempty = (queue_count != 4'd0);

  // own write data
  assign init_next = (init_addr == 11'h7ff) ? 13'd0 : {init_addr + 11'd1, BANK};
  assign own_next = init_write ? init_next : push_next;

  qm_secded_enc u_own_enc (
    .data ({own_next, 19'd0}),
    .code (own_code)
  );

  // enqueue positions
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      source_valid[k] = wr_valid[k];
      source_addr[k] = wr_addr[k];
      source_code[k] = wr_code[k];
    end
    source_valid[2] = push_valid;
    source_addr[2] = push_addr;
    source_code[2] = own_code;
  end

  always_comb begin
    logic [2:0] offset;
    offset = 3'd0;
    for (int k = 0; k < 3; k++) begin
      source_slot[k] = queue_tail + offset;
      if (source_valid[k])
        offset = offset + 3'd1;
    end
    enqueue_count = 2'(offset);
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_load[i] = 1'b0;
      entry_source[i] = 2'd0;
      for (int k = 0; k < 3; k++) begin
        if (source_valid[k] && (source_slot[k] == 3'(i))) begin
          entry_load[i] = 1'b1;
          entry_source[i] = 2'(k);
        end
      end
    end
  end

  // arbiter, from registered state only
  assign choose_pop = pop_req;
  assign choose_write = ~pop_req & queue_nonempty;
  assign choose_miss = ~pop_req & ~queue_nonempty & miss_req;
  assign choose_aux = ~pop_req & ~queue_nonempty & ~miss_req & aux_req;
  assign choose_disc = ~pop_req & ~queue_nonempty & ~miss_req & ~aux_req & disc_req;
  assign chosen_valid = init_write | pop_req | queue_nonempty | miss_req | aux_req | disc_req;

  always_comb begin
    if (init_write)
      chosen_addr = init_addr;
    else if (choose_pop)
      chosen_addr = pop_addr;
    else if (choose_write)
      chosen_addr = queue_addr[queue_head];
    else if (choose_miss)
      chosen_addr = miss_addr;
    else if (choose_aux)
      chosen_addr = aux_addr;
    else
      chosen_addr = disc_addr;
  end

  // late dequeue read takes the macro
  assign pop_grant = choose_pop & ~deq_valid;
  assign drain = choose_write & ~deq_valid;
  assign miss_grant = choose_miss & ~deq_valid;
  assign aux_grant = choose_aux & ~deq_valid;
  assign disc_grant = choose_disc & ~deq_valid;

  assign macro_addr = deq_valid ? deq_addr : chosen_addr;
  assign macro_ce = deq_valid | chosen_valid;
  assign macro_we = ~deq_valid & (init_write | choose_write);
  assign macro_wdata = init_write ? own_code : queue_code[queue_head];

  qm_sram_2048x39 u_sram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  // forwarding compare on the final address
  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      match[i] = queue_valid[i] & (queue_addr[i] == macro_addr);
  end

  // queue control
  assign queue_count_next = queue_count + {2'd0, enqueue_count} - {3'd0, drain};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
      wr_ready <= 1'b0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (entry_load[i])
          queue_valid[i] <= 1'b1;
        else if (drain && (queue_head == 3'(i)))
          queue_valid[i] <= 1'b0;
      end
      if (drain)
        queue_head <= queue_head + 3'd1;
      queue_tail <= queue_tail + {1'b0, enqueue_count};
      queue_count <= queue_count_next;
      wr_ready <= (queue_count_next <= 4'd4);
    end
  end

  // queue storage
  assign queue_clk_enable = (|source_valid) | rst;

  qm_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_clk_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_load[i]) begin
        queue_addr[i] <= source_addr[entry_source[i]];
        queue_code[i] <= source_code[entry_source[i]];
      end
    end
  end

  // data stage
  always_ff @(posedge clk) begin
    if (rst) begin
      data_pop <= 1'b0;
      data_miss <= 1'b0;
      data_aux <= 1'b0;
      data_disc <= 1'b0;
    end else begin
      data_pop <= pop_grant;
      data_miss <= miss_grant;
      data_aux <= aux_grant;
      data_disc <= disc_grant;
    end
  end

  always_ff @(posedge clk) begin
    data_match <= match;
    data_tag <= disc_tag;
  end

  // newest match: the head has not moved since the address cycle, which was a read
  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      age[i] = 3'(i) - queue_head;
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      newest[i] = data_match[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (age[j] > age[i])
          newest[i] = newest[i] & ~data_match[j];
      end
    end
  end

  always_comb begin
    forward_code = '0;
    for (int i = 0; i < DEPTH; i++)
      forward_code = forward_code | ({39{newest[i]}} & queue_code[i]);
  end

  assign read_code = (|data_match) ? forward_code : macro_rdata;
  assign deq_code = read_code;

  // decode stage
  always_ff @(posedge clk) begin
    if (rst) begin
      decode_pop <= 1'b0;
      decode_miss <= 1'b0;
      decode_aux <= 1'b0;
      decode_disc <= 1'b0;
    end else begin
      decode_pop <= data_pop;
      decode_miss <= data_miss;
      decode_aux <= data_aux;
      decode_disc <= data_disc;
    end
  end

  always_ff @(posedge clk) begin
    if (data_pop | data_miss | data_aux | data_disc) begin
      decode_code <= read_code;
      decode_tag <= data_tag;
    end
  end

  qm_secded_dec u_dec (
    .code          (decode_code),
    .data          (result_data),
    .corrected     (),
    .uncorrectable (result_uncorrectable)
  );

  assign result_pop = decode_pop;
  assign result_miss = decode_miss;
  assign result_aux = decode_aux;
  assign result_disc = decode_disc;
  assign result_tag = decode_tag;

endmodule
