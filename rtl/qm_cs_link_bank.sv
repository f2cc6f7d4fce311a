// One link bank: its macro, arbiter, write queue and read forwarding.
// Every cycle the bank picks one access from registered state (pop read, oldest
// queued write, refill read, configuration read, discard read). A dequeue claim,
// also from registers, keeps the macro for a dequeue read whose bank is known
// early. Any other dequeue read arrives late and takes the macro from the
// access already granted, which then waits in a retry register and goes first
// in a later cycle. Writes wait in an 8-entry queue, and every read compares
// its address with the queue and takes the newest matching entry one cycle
// later in place of the macro data. Internal reads are decoded a cycle after
// that.
module qm_cs_link_bank #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              init_write,
  input  logic [10:0]       init_addr,
  input  logic [10:0]       init_next_addr,
  input  logic              init_final,

  input  logic [1:0]        wr_valid,
  input  logic [1:0][10:0]  wr_addr,
  input  logic [1:0][38:0]  wr_code,
  output logic              wr_ready,
  output logic              wr_idle,

  input  logic              push_valid,
  input  logic [10:0]       push_addr,
  input  logic [12:0]       push_next,

  input  logic              deq_claim,
  input  logic              deq_valid,
  input  logic [10:0]       deq_addr,
  output logic [38:0]       deq_code,
  output logic [38:0]       deq_forward,
  output logic              deq_forwarded,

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
  localparam logic [223:0] COLUMNS = {
    7'h62, 7'h61, 7'h58, 7'h54, 7'h52, 7'h51, 7'h4c, 7'h4a,
    7'h49, 7'h46, 7'h45, 7'h43, 7'h38, 7'h34, 7'h32, 7'h31,
    7'h2c, 7'h2a, 7'h29, 7'h26, 7'h25, 7'h23, 7'h1c, 7'h1a,
    7'h19, 7'h16, 7'h15, 7'h13, 7'h0e, 7'h0d, 7'h0b, 7'h07
  };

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
  logic [1:0]              enqueue_count;
  logic [DEPTH-1:0]        slot_first;
  logic [DEPTH-1:0]        slot_second;
  logic [DEPTH-1:0]        slot_third;
  logic [DEPTH-1:0]        load_lane0;
  logic [DEPTH-1:0]        load_lane1;
  logic [DEPTH-1:0]        load_push;
  logic [DEPTH-1:0]        entry_load;
  logic [DEPTH-1:0]        queue_latest;
  logic [DEPTH-1:0]        superseded;
  logic [2:0]              source_latest;
  logic [3:0]              count_plus [4];
  logic [3:0]              count_minus [4];
  logic [3:0]              room_plus;
  logic [2:0]              tail_plus [4];
  logic                    queue_clk;
  logic                    queue_clk_enable;

  // own writes: init chain and free-list pushes
  logic [12:0]             init_next;
  logic [38:0]             init_code;
  logic [38:0]             push_code;

  // retry of an access displaced by a late dequeue read
  logic                    retry_valid;
  logic                    retry_held;
  logic                    started;
  logic                    deq_hit;
  logic                    retry_pop;
  logic                    retry_write;
  logic                    retry_miss;
  logic                    retry_aux;
  logic                    retry_disc;
  logic [10:0]             retry_addr;
  logic [38:0]             retry_code;
  logic [2:0]              retry_tag;
  logic                    retry_latest;
  logic                    retry_superseded;
  logic                    data_deq_retry;

  // arbiter
  logic                    fresh;
  logic                    access_valid;
  logic                    access_pop;
  logic                    access_write;
  logic                    access_miss;
  logic                    access_aux;
  logic                    access_disc;
  logic                    start;
  logic                    choose_pop;
  logic                    choose_write;
  logic                    choose_miss;
  logic                    choose_aux;
  logic                    choose_disc;
  logic [10:0]             chosen_addr;
  logic [10:0]             chosen_read_addr;
  logic [DEPTH-1:0]        chosen_match;
  logic                    drain;

  // macro pins
  logic                    macro_ce;
  logic                    macro_we;
  logic [10:0]             macro_addr;
  logic [38:0]             macro_wdata;
  logic [38:0]             macro_rdata;

  // data stage
  logic [10:0]             data_deq_addr;
  logic [DEPTH-1:0]        data_deq_live;
  logic                    data_retry_live;
  logic [DEPTH-1:0]        data_deq_match;
  logic [DEPTH-1:0]        data_chosen_match;
  logic                    data_pop;
  logic                    data_miss;
  logic                    data_aux;
  logic                    data_disc;
  logic [2:0]              data_tag;
  logic [38:0]             forward_deq_code;
  logic [38:0]             forward_code;
  logic [38:0]             read_code;

  // decode stage
  logic                    decode_pop;
  logic                    decode_miss;
  logic                    decode_aux;
  logic                    decode_disc;
  logic [2:0]              decode_tag;
  logic [38:0]             check_code;
  logic [6:0]              read_syndrome;
  logic [31:0]             decode_data;
  logic [6:0]              decode_syndrome;
  logic [31:0]             decode_flip;
  logic                    decode_check_hit;

  assign queue_nonempty = (queue_count != 4'd0);

  // own write data
  assign init_next = init_final ? 13'd0 : {init_next_addr, BANK};

  qm_secded_enc u_init_enc (
    .data ({init_next, 19'd0}),
    .code (init_code)
  );

  qm_secded_enc u_push_enc (
    .data ({push_next, 19'd0}),
    .code (push_code)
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
    source_code[2] = push_code;
  end

  // Enqueue slots come from the registered tail, so the write valids, which
  // arrive late, only steer a one-hot select per entry.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      slot_first[i] = (queue_tail == 3'(i));
      slot_second[i] = (queue_tail + 3'd1 == 3'(i));
      slot_third[i] = (queue_tail + 3'd2 == 3'(i));
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      load_lane0[i] = source_valid[0] & slot_first[i];
      load_lane1[i] = source_valid[1] & (source_valid[0] ? slot_second[i] : slot_first[i]);
      if (source_valid[0] & source_valid[1])
        load_push[i] = source_valid[2] & slot_third[i];
      else if (source_valid[0] | source_valid[1])
        load_push[i] = source_valid[2] & slot_second[i];
      else
        load_push[i] = source_valid[2] & slot_first[i];
      entry_load[i] = load_lane0[i] | load_lane1[i] | load_push[i];
    end
  end

  assign enqueue_count = 2'(source_valid[0]) + 2'(source_valid[1]) + 2'(source_valid[2]);

  // Latest write of each word. Only the newest queued write of a word is
  // marked, so a read matches at most one entry and the data cycle needs no
  // pick by age. A write entering the queue clears the mark of every older
  // entry of its word, and of an older source of the same cycle (lane 0,
  // lane 1 and the push, in that order).
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      superseded[i] = 1'b0;
      for (int k = 0; k < 3; k++)
        superseded[i] = superseded[i] | (source_valid[k] & (source_addr[k] == queue_addr[i]));
    end
    source_latest[0] = ~(source_valid[1] & (source_addr[1] == source_addr[0]))
                     & ~(source_valid[2] & (source_addr[2] == source_addr[0]));
    source_latest[1] = ~(source_valid[2] & (source_addr[2] == source_addr[1]));
    source_latest[2] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      queue_latest <= '0;
    else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (load_lane0[i])
          queue_latest[i] <= source_latest[0];
        else if (load_lane1[i])
          queue_latest[i] <= source_latest[1];
        else if (load_push[i])
          queue_latest[i] <= source_latest[2];
        else if (superseded[i])
          queue_latest[i] <= 1'b0;
      end
    end
  end

  // arbiter, from registered state only; a waiting retry goes first
  assign fresh = ~retry_valid;
  assign choose_pop = fresh & pop_req;
  assign choose_write = fresh & ~pop_req & queue_nonempty;
  assign choose_miss = fresh & ~pop_req & ~queue_nonempty & miss_req;
  assign choose_aux = fresh & ~pop_req & ~queue_nonempty & ~miss_req & aux_req;
  assign choose_disc = fresh & ~pop_req & ~queue_nonempty & ~miss_req & ~aux_req & disc_req;

  assign access_pop = retry_valid ? retry_pop : choose_pop;
  assign access_write = retry_valid ? retry_write : choose_write;
  assign access_miss = retry_valid ? retry_miss : choose_miss;
  assign access_aux = retry_valid ? retry_aux : choose_aux;
  assign access_disc = retry_valid ? retry_disc : choose_disc;
  assign access_valid = retry_valid | pop_req | queue_nonempty | miss_req | aux_req | disc_req;

  // no write queued or held for a retry
  assign wr_idle = ~queue_nonempty & ~retry_valid;

  // The read address leaves out the queue head, since a drain never uses the
  // forwarding compare; that keeps the head select off the compare path.
  always_comb begin
    if (retry_valid)
      chosen_read_addr = retry_addr;
    else if (pop_req)
      chosen_read_addr = pop_addr;
    else if (miss_req)
      chosen_read_addr = miss_addr;
    else if (aux_req)
      chosen_read_addr = aux_addr;
    else
      chosen_read_addr = disc_addr;
  end

  always_comb begin
    if (init_write)
      chosen_addr = init_addr;
    else if (choose_write)
      chosen_addr = queue_addr[queue_head];
    else
      chosen_addr = chosen_read_addr;
  end

  // Grants and the drain come from registers and the early claim alone. A
  // late dequeue read without a claim still takes the macro, and the access
  // granted in that cycle is kept for a retry instead.
  assign start = access_valid & ~deq_claim;
  assign pop_grant = choose_pop & ~deq_claim;
  assign drain = choose_write & ~deq_claim;
  assign miss_grant = choose_miss & ~deq_claim;
  assign aux_grant = choose_aux & ~deq_claim;
  assign disc_grant = choose_disc & ~deq_claim;

  assign macro_addr = deq_valid ? deq_addr : chosen_addr;
  assign macro_ce = deq_valid | init_write | start;
  assign macro_we = ~deq_valid & (init_write | (start & access_write));
  assign macro_wdata = init_write ? init_code : (retry_valid ? retry_code : queue_code[queue_head]);

  // retry register
  assign retry_superseded = (source_valid[0] & (source_addr[0] == chosen_addr)) |
                            (source_valid[1] & (source_addr[1] == chosen_addr)) |
                            (source_valid[2] & (source_addr[2] == chosen_addr));

  // The late dequeue read is registered once. Whether the access of the last
  // cycle was done or displaced follows from that flop, which keeps the late
  // signal off the retry state and the read strobes.
  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      deq_hit <= 1'b0;
      retry_held <= 1'b0;
    end else begin
      started <= start;
      deq_hit <= deq_valid;
      retry_held <= retry_valid;
    end
  end

  assign retry_valid = started ? deq_hit : retry_held;

  always_ff @(posedge clk) begin
    if (fresh && start) begin
      retry_pop <= choose_pop;
      retry_write <= choose_write;
      retry_miss <= choose_miss;
      retry_aux <= choose_aux;
      retry_disc <= choose_disc;
      retry_addr <= chosen_addr;
      retry_code <= queue_code[queue_head];
      retry_tag <= disc_tag;
      retry_latest <= queue_latest[queue_head] & ~retry_superseded;
    end else if (retry_superseded) begin
      retry_latest <= 1'b0;
    end
  end

  qm_sram_2048x39 u_sram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  // Forwarding compare of the internal read, against the latest write of
  // each word, registered for the data cycle.
  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      chosen_match[i] = queue_valid[i] & queue_latest[i] & (queue_addr[i] == chosen_read_addr);
  end

  // Queue control. The counts and room flags for every number of new entries
  // are formed from registers, and the drain picks between two of them.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      count_plus[k] = queue_count + 4'(k);
      count_minus[k] = queue_count + 4'(k) - 4'd1;
      room_plus[k] = (count_plus[k] <= 4'd4);
      tail_plus[k] = queue_tail + 3'(k);
    end
  end

  assign queue_count_next = drain ? count_minus[enqueue_count] : count_plus[enqueue_count];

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
      queue_tail <= tail_plus[enqueue_count];
      queue_count <= queue_count_next;
      wr_ready <= room_plus[enqueue_count];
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
      if (load_lane0[i]) begin
        queue_addr[i] <= source_addr[0];
        queue_code[i] <= source_code[0];
      end else if (load_lane1[i]) begin
        queue_addr[i] <= source_addr[1];
        queue_code[i] <= source_code[1];
      end else if (load_push[i]) begin
        queue_addr[i] <= source_addr[2];
        queue_code[i] <= source_code[2];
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
      data_pop <= start & access_pop;
      data_miss <= start & access_miss;
      data_aux <= start & access_aux;
      data_disc <= start & access_disc;
    end
  end

  always_ff @(posedge clk) begin
    data_chosen_match <= chosen_match;
    data_tag <= retry_valid ? retry_tag : disc_tag;
  end

  // The late dequeue address is only registered, and its forwarding compare
  // is made in the data cycle, beside the macro's access time, so that the
  // dequeue loop ends at the macro pins and these flops. The entries that may
  // match are registered with it. An entry valid in the address cycle keeps
  // its address and code through the data cycle (see the data stage), and so
  // does the retry register, which is loaded only while no retry waits.
  // The macro's own address is registered, which is the dequeue address in
  // every cycle with a dequeue read. Every bank gets the same deq_addr, and
  // flops of that net alone were merged by synthesis into one for all four
  // banks, whose wire to the other banks' compares cost 300 ps at placement.
  always_ff @(posedge clk) begin
    data_deq_addr <= macro_addr;
    data_deq_live <= queue_valid & queue_latest;
    data_retry_live <= retry_valid & retry_write & retry_latest;
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      data_deq_match[i] = data_deq_live[i] & (queue_addr[i] == data_deq_addr);
  end

  assign data_deq_retry = data_retry_live & (retry_addr == data_deq_addr);

  // Each read has its own forwarding multiplexer, so the dequeue word needs
  // no select on which read the macro served. The dequeue read's macro data
  // and its forwarded entry leave the bank apart, with the match flag, and
  // the queue engine selects between them at the end of its pointer logic,
  // because the compare is made in this cycle and comes later than the data. The internal reads' word is
  // only used in a cycle without a dequeue read, and the dequeue word only in
  // a cycle with one. A write drained in the address cycle of a dequeue read
  // keeps its slot for the data cycle, because the lanes load only while the
  // queue holds four entries or fewer and a push alone goes to the tail.
  always_comb begin
    forward_deq_code = {39{data_deq_retry}} & retry_code;
    forward_code = '0;
    for (int i = 0; i < DEPTH; i++) begin
      forward_deq_code = forward_deq_code | ({39{data_deq_match[i]}} & queue_code[i]);
      forward_code = forward_code | ({39{data_chosen_match[i]}} & queue_code[i]);
    end
  end

  assign read_code = (|data_chosen_match) ? forward_code : macro_rdata;
  assign deq_code = macro_rdata;
  assign deq_forward = forward_deq_code;
  assign deq_forwarded = (|data_deq_match) | data_deq_retry;

  // decode stage
  always_ff @(posedge clk) begin
    if (rst) begin
      decode_pop <= 1'b0;
      decode_miss <= 1'b0;
      decode_aux <= 1'b0;
      decode_disc <= 1'b0;
    end else begin
      decode_pop <= data_pop & ~deq_hit;
      decode_miss <= data_miss & ~deq_hit;
      decode_aux <= data_aux & ~deq_hit;
      decode_disc <= data_disc & ~deq_hit;
    end
  end

  // The syndrome is formed in the data cycle and registered with the word, so
  // the decode cycle only matches it against the columns.
  qm_secded_enc u_check (
    .data (read_code[31:0]),
    .code (check_code)
  );

  assign read_syndrome = check_code[38:32] ^ read_code[38:32];

  always_ff @(posedge clk) begin
    if ((data_pop | data_miss | data_aux | data_disc) & ~deq_hit) begin
      decode_data <= read_code[31:0];
      decode_syndrome <= read_syndrome;
      decode_tag <= data_tag;
    end
  end

  // decode: the columns of the link code, as in its encoder
  always_comb begin
    for (int i = 0; i < 32; i++)
      decode_flip[i] = (decode_syndrome == COLUMNS[7*i +: 7]);
    decode_check_hit = 1'b0;
    for (int j = 0; j < 7; j++)
      decode_check_hit = decode_check_hit | (decode_syndrome == 7'(1 << j));
  end

  assign result_data = decode_data ^ decode_flip;
  assign result_uncorrectable = (decode_syndrome != 7'h00) & ~(|decode_flip) & ~decode_check_hit;

  assign result_pop = decode_pop;
  assign result_miss = decode_miss;
  assign result_aux = decode_aux;
  assign result_disc = decode_disc;
  assign result_tag = decode_tag;

endmodule
