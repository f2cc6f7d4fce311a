// Cell store: link banks, free lists and cell offer, reference counts, release,
// discard engine and init.
// The four write ports share two lanes, and a write goes straight into the
// write queue of bank cell[1:0]. Freed cells from the counts,
// the discard engine, the release port and the free port meet at each bank's
// free list, one a cycle. After reset the free lists are written as chains, one
// word a cycle in every bank, while the counts are cleared.
module qm_cell_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // link writes
  input  logic        ing_wr_valid,
  output logic        ing_wr_ready,
  input  logic [12:0] ing_wr_cell,
  input  logic [31:0] ing_wr_data,
  input  logic        app_wr_valid,
  output logic        app_wr_ready,
  input  logic [12:0] app_wr_cell,
  input  logic [31:0] app_wr_data,
  input  logic [1:0]  app_link_pending,
  input  logic [12:0] app_link_cell [2],
  input  logic        miss_wr_valid,
  output logic        miss_wr_ready,
  input  logic [12:0] miss_wr_cell,
  input  logic [31:0] miss_wr_data,
  input  logic        aux_wr_valid,
  output logic        aux_wr_ready,
  input  logic [12:0] aux_wr_cell,
  input  logic [31:0] aux_wr_data,
  input  logic [38:0] aux_wr_flip,
  input  logic [12:0] test_cell,
  output logic        test_pending,
  output logic        test_current,

  // link reads
  input  logic        miss_rd_valid,
  output logic        miss_rd_ready,
  input  logic [12:0] miss_rd_cell,
  output logic        miss_rd_resp_valid,
  output logic [31:0] miss_rd_resp_data,
  input  logic        aux_rd_valid,
  output logic        aux_rd_ready,
  input  logic [12:0] aux_rd_cell,
  output logic        aux_rd_resp_valid,
  output logic [31:0] aux_rd_resp_data,
  output logic        aux_rd_resp_error,

  // dequeue reads
  input  logic [3:0]  deq_rd_claim,
  input  logic [3:0]  deq_rd_valid,
  input  logic [10:0] deq_rd_addr0,
  input  logic [10:0] deq_rd_addr1,
  input  logic [10:0] deq_rd_addr2,
  input  logic [10:0] deq_rd_addr3,
  output logic [38:0] deq_rd_code0,
  output logic [38:0] deq_rd_code1,
  output logic [38:0] deq_rd_code2,
  output logic [38:0] deq_rd_code3,
  output logic [38:0] deq_rd_forward0,
  output logic [38:0] deq_rd_forward1,
  output logic [38:0] deq_rd_forward2,
  output logic [38:0] deq_rd_forward3,
  output logic [3:0]  deq_rd_forwarded,

  // free cells
  output logic        ing_cell_valid,
  input  logic        ing_cell_ready,
  output logic [12:0] ing_cell_ptr,
  output logic        copy_cell_valid,
  input  logic        copy_cell_ready,
  output logic [12:0] copy_cell_ptr,
  input  logic        free_valid,
  output logic        free_ready,
  input  logic [12:0] free_cell,

  // discards
  input  logic        disc_valid,
  output logic        disc_ready,
  input  logic [12:0] disc_head,
  input  logic [12:0] disc_tail,
  input  logic [3:0]  disc_add,
  input  logic [3:0]  disc_fanout,
  input  logic [7:0]  disc_cells,
  output logic        disc_hold,

  // releases
  input  logic        egr_rel_valid,
  input  logic [12:0] egr_rel_ptr,
  input  logic [3:0]  egr_rel_fanout,
  output logic        egr_rel_ready,

  output logic [12:0] free_cells,
  output logic        store_init_done,
  input  logic        online
);

  // init
  logic        init_running;
  logic [10:0] init_addr;
  logic [10:0] init_next_addr;
  logic        init_final;
  logic        init_done;
  logic        init_last;

  // write ports
  logic [1:0][12:0]  port_cell;
  logic [1:0][38:0]  port_code;
  logic [38:0]       aux_code;
  logic              test_accept;
  logic              test_superseded;
  logic [3:0]        bank_wr_idle;
  logic [38:0]       ing_code;
  logic [38:0]       miss_code;
  logic [38:0]       app_code;
  logic [3:0]        bank_wr_ready;
  logic              write_ready;

  // per bank
  logic [3:0][1:0]       bank_wr_valid;
  logic [3:0][1:0][10:0] bank_wr_addr;
  logic [3:0]        bank_push_valid;
  logic [3:0][10:0]  bank_push_addr;
  logic [3:0][12:0]  bank_push_next;
  logic [3:0][10:0]  deq_addr;
  logic [3:0][38:0]  deq_code;
  logic [3:0][38:0]  deq_forward;
  logic [3:0]        pop_req;
  logic [3:0][10:0]  pop_addr;
  logic [3:0]        pop_grant;
  logic [3:0]        miss_req;
  logic [3:0]        miss_grant;
  logic [3:0]        aux_req;
  logic [3:0]        aux_grant;
  logic [3:0]        disc_req;
  logic [3:0][10:0]  disc_addr;
  logic [3:0][2:0]   disc_tag;
  logic [3:0]        disc_grant;
  logic [3:0]        result_pop;
  logic [3:0]        result_miss;
  logic [3:0]        result_aux;
  logic [3:0]        result_disc;
  logic [3:0][2:0]   result_tag;
  logic [3:0][31:0]  result_data;
  logic [3:0]        result_uncorrectable;
  logic [3:0][12:0]  result_next;
  logic [3:0]        fifo_valid;
  logic [3:0][12:0]  fifo_cell;
  logic [3:0]        fifo_take;
  logic [3:0]        push_ready;
  logic [3:0]        push_valid;
  logic [3:0][10:0]  push_addr;
  logic [2:0]        freed;

  // refill and configuration reads
  logic        miss_busy;
  logic        miss_issued;
  logic [12:0] miss_cell;
  logic        aux_busy;
  logic        aux_issued;
  logic [12:0] aux_cell;
  logic        miss_back;
  logic        aux_back;
  logic [31:0] miss_back_data;
  logic [31:0] aux_back_data;
  logic        aux_back_error;

  // sources of freed cells
  localparam int SOURCES = 5;
  logic [SOURCES-1:0]       source_valid;
  logic [SOURCES-1:0][12:0] source_cell;
  logic [SOURCES-1:0]       source_ready;
  logic [1:0]               source_bank [SOURCES];
  logic [10:0]              source_addr [SOURCES];
  logic [3:0][SOURCES-1:0]  source_grant;

  logic [1:0]        count_free_valid;
  logic [1:0][12:0]  count_free_cell;
  logic [1:0]        count_free_ready;
  logic              rel_free_valid;
  logic [12:0]       rel_free_cell;
  logic              rel_free_ready;
  logic              rel_count_valid;
  logic [12:0]       rel_count_cell;
  logic [3:0]        rel_count_fanout;
  logic              rel_count_ready;
  logic              port_free_valid;
  logic [12:0]       port_free_cell;
  logic              port_free_ready;
  logic              disc_out_valid;
  logic [12:0]       disc_out_cell;
  logic [3:0]        disc_out_add;
  logic [3:0]        disc_out_fanout;
  logic              disc_out_ready;
  logic              disc_free_valid;
  logic              disc_free_ready;
  logic              disc_count_valid;
  logic              disc_count_ready;

  // init: one chain word a cycle in every bank, counts cleared meanwhile
  assign init_last = (init_addr == 11'h7ff);

  // The next address and the last-word flag run alongside the address, so
  // the chain word of the banks is encoded straight from flip-flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      init_running <= 1'b1;
      init_addr <= 11'd0;
      init_next_addr <= 11'd1;
      init_final <= 1'b0;
      init_done <= 1'b0;
    end else if (init_running) begin
      init_addr <= init_addr + 11'd1;
      init_next_addr <= init_next_addr + 11'd1;
      init_final <= (init_addr == 11'h7fe);
      if (init_last) begin
        init_running <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  assign store_init_done = init_done;

  // The online pins rise one edge after the top's online register, and so do
  // the registered readies of the release buffer and the writer's offer.

  // write lanes: the rare ports (refill evictions, payload tails and test
  // writes) go ahead of the writer and the append pipeline on their lane
  assign write_ready = init_done & (&bank_wr_ready);
  assign aux_wr_ready = write_ready;
  assign miss_wr_ready = write_ready;
  assign ing_wr_ready = write_ready & ~aux_wr_valid;
  assign app_wr_ready = write_ready & ~miss_wr_valid;

  // Every port has its own encoder, so the late valid of the rare port only
  // drives the lane multiplexer after the code bits.
  qm_secded_enc u_aux_enc (
    .data (aux_wr_data),
    .code (aux_code)
  );

  qm_secded_enc u_ing_enc (
    .data (ing_wr_data),
    .code (ing_code)
  );

  qm_secded_enc u_miss_enc (
    .data (miss_wr_data),
    .code (miss_code)
  );

  qm_secded_enc u_app_enc (
    .data (app_wr_data),
    .code (app_code)
  );

  assign port_cell[0] = aux_wr_valid ? aux_wr_cell : ing_wr_cell;
  assign port_cell[1] = miss_wr_valid ? miss_wr_cell : app_wr_cell;
  assign port_code[0] = aux_wr_valid ? (aux_code ^ aux_wr_flip) : ing_code;

  // Test write with flips. Configuration takes no further request while one
  // waits in its bank, so its cell and data word stay in the configuration
  // registers. It is current while it is the newest write of its cell, which
  // tells the queue engine that a forwarded read of the cell got the flipped
  // word.
  assign test_accept = aux_wr_valid & aux_wr_ready & (|aux_wr_flip);

  always_comb begin
    test_superseded = write_ready & (aux_wr_valid | ing_wr_valid) & ~test_accept & (port_cell[0] == test_cell);
    test_superseded = test_superseded | (write_ready & (miss_wr_valid | app_wr_valid) & (port_cell[1] == test_cell));
    for (int b = 0; b < 4; b++)
      test_superseded = test_superseded | (bank_push_valid[b] & ({bank_push_addr[b], 2'(b)} == test_cell));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      test_pending <= 1'b0;
      test_current <= 1'b0;
    end else if (test_accept) begin
      test_pending <= 1'b1;
      test_current <= 1'b1;
    end else begin
      if (bank_wr_idle[test_cell[1:0]]) begin
        test_pending <= 1'b0;
        test_current <= 1'b0;
      end
      if (test_superseded)
        test_current <= 1'b0;
    end
  end
  assign port_code[1] = miss_wr_valid ? miss_code : app_code;

  // refill reads, one at a time
  assign miss_rd_ready = init_done & ~miss_busy;
  assign miss_back = |result_miss;

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_busy <= 1'b0;
      miss_issued <= 1'b0;
      miss_rd_resp_valid <= 1'b0;
    end else begin
      if (miss_rd_valid && miss_rd_ready) begin
        miss_busy <= 1'b1;
        miss_issued <= 1'b0;
      end else if (|miss_grant) begin
        miss_issued <= 1'b1;
      end else if (miss_back) begin
        miss_busy <= 1'b0;
      end
      miss_rd_resp_valid <= miss_back;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_rd_valid && miss_rd_ready)
      miss_cell <= miss_rd_cell;
    if (miss_back)
      miss_rd_resp_data <= miss_back_data;
  end

  // configuration reads, one at a time
  assign aux_rd_ready = init_done & ~aux_busy;
  assign aux_back = |result_aux;

  always_ff @(posedge clk) begin
    if (rst) begin
      aux_busy <= 1'b0;
      aux_issued <= 1'b0;
      aux_rd_resp_valid <= 1'b0;
    end else begin
      if (aux_rd_valid && aux_rd_ready) begin
        aux_busy <= 1'b1;
        aux_issued <= 1'b0;
      end else if (|aux_grant) begin
        aux_issued <= 1'b1;
      end else if (aux_back) begin
        aux_busy <= 1'b0;
      end
      aux_rd_resp_valid <= aux_back;
    end
  end

  always_ff @(posedge clk) begin
    if (aux_rd_valid && aux_rd_ready)
      aux_cell <= aux_rd_cell;
    if (aux_back) begin
      aux_rd_resp_data <= aux_back_data;
      aux_rd_resp_error <= aux_back_error;
    end
  end

  always_comb begin
    miss_back_data = '0;
    aux_back_data = '0;
    aux_back_error = 1'b0;
    for (int b = 0; b < 4; b++) begin
      miss_req[b] = miss_busy & ~miss_issued & (miss_cell[1:0] == 2'(b));
      aux_req[b] = aux_busy & ~aux_issued & (aux_cell[1:0] == 2'(b));
      miss_back_data = miss_back_data | ({32{result_miss[b]}} & result_data[b]);
      aux_back_data = aux_back_data | ({32{result_aux[b]}} & result_data[b]);
      aux_back_error = aux_back_error | (result_aux[b] & result_uncorrectable[b]);
    end
  end

  // dequeue read buses
  assign deq_addr = {deq_rd_addr3, deq_rd_addr2, deq_rd_addr1, deq_rd_addr0};
  assign deq_rd_code0 = deq_code[0];
  assign deq_rd_code1 = deq_code[1];
  assign deq_rd_code2 = deq_code[2];
  assign deq_rd_code3 = deq_code[3];
  assign deq_rd_forward0 = deq_forward[0];
  assign deq_rd_forward1 = deq_forward[1];
  assign deq_rd_forward2 = deq_forward[2];
  assign deq_rd_forward3 = deq_forward[3];

  // banks
  for (genvar b = 0; b < 4; b++) begin : g_route
    assign result_next[b] = result_data[b][31:19];
    // the bank is decoded per port, and the rare port's valid only selects
    assign bank_wr_valid[b][0] = write_ready & (aux_wr_valid ? (aux_wr_cell[1:0] == 2'(b)) : (ing_wr_valid & (ing_wr_cell[1:0] == 2'(b))));
    assign bank_wr_valid[b][1] = write_ready & (miss_wr_valid ? (miss_wr_cell[1:0] == 2'(b)) : (app_wr_valid & (app_wr_cell[1:0] == 2'(b))));
    for (genvar k = 0; k < 2; k++) begin : g_lane
      assign bank_wr_addr[b][k] = port_cell[k][12:2];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_free_list

    qm_cs_free_list #(
      .BANK (2'(b))
    ) u_free_list (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .enable           (init_done),
      .push_valid       (push_valid[b]),
      .push_addr        (push_addr[b]),
      .push_ready       (push_ready[b]),
      .queue_ready      (bank_wr_ready[b]),
      .list_write_valid (bank_push_valid[b]),
      .list_write_addr  (bank_push_addr[b]),
      .list_write_next  (bank_push_next[b]),
      .pop_req          (pop_req[b]),
      .pop_addr         (pop_addr[b]),
      .pop_grant        (pop_grant[b]),
      .pop_done         (result_pop[b]),
      .pop_next         (result_next[b]),
      .fifo_valid       (fifo_valid[b]),
      .fifo_cell        (fifo_cell[b]),
      .fifo_take        (fifo_take[b])
    );
  end

  qm_cs_link_bank #(
    .BANK (2'd0)
  ) u_bank0 (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .init_write           (init_running),
    .init_addr            (init_addr),
    .init_next_addr       (init_next_addr),
    .init_final           (init_final),
    .wr_valid             (bank_wr_valid[0]),
    .wr_addr              (bank_wr_addr[0]),
    .wr_code              (port_code),
    .wr_ready             (bank_wr_ready[0]),
    .wr_idle              (bank_wr_idle[0]),
    .push_valid           (bank_push_valid[0]),
    .push_addr            (bank_push_addr[0]),
    .push_next            (bank_push_next[0]),
    .deq_claim            (deq_rd_claim[0]),
    .deq_valid            (deq_rd_valid[0]),
    .deq_addr             (deq_addr[0]),
    .deq_code             (deq_code[0]),
    .deq_forward          (deq_forward[0]),
    .deq_forwarded        (deq_rd_forwarded[0]),
    .pop_req              (pop_req[0]),
    .pop_addr             (pop_addr[0]),
    .pop_grant            (pop_grant[0]),
    .miss_req             (miss_req[0]),
    .miss_addr            (miss_cell[12:2]),
    .miss_grant           (miss_grant[0]),
    .aux_req              (aux_req[0]),
    .aux_addr             (aux_cell[12:2]),
    .aux_grant            (aux_grant[0]),
    .disc_req             (disc_req[0]),
    .disc_addr            (disc_addr[0]),
    .disc_tag             (disc_tag[0]),
    .disc_grant           (disc_grant[0]),
    .result_pop           (result_pop[0]),
    .result_miss          (result_miss[0]),
    .result_aux           (result_aux[0]),
    .result_disc          (result_disc[0]),
    .result_tag           (result_tag[0]),
    .result_data          (result_data[0]),
    .result_uncorrectable (result_uncorrectable[0])
  );

  qm_cs_link_bank #(
    .BANK (2'd1)
  ) u_bank1 (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .init_write           (init_running),
    .init_addr            (init_addr),
    .init_next_addr       (init_next_addr),
    .init_final           (init_final),
    .wr_valid             (bank_wr_valid[1]),
    .wr_addr              (bank_wr_addr[1]),
    .wr_code              (port_code),
    .wr_ready             (bank_wr_ready[1]),
    .wr_idle              (bank_wr_idle[1]),
    .push_valid           (bank_push_valid[1]),
    .push_addr            (bank_push_addr[1]),
    .push_next            (bank_push_next[1]),
    .deq_claim            (deq_rd_claim[1]),
    .deq_valid            (deq_rd_valid[1]),
    .deq_addr             (deq_addr[1]),
    .deq_code             (deq_code[1]),
    .deq_forward          (deq_forward[1]),
    .deq_forwarded        (deq_rd_forwarded[1]),
    .pop_req              (pop_req[1]),
    .pop_addr             (pop_addr[1]),
    .pop_grant            (pop_grant[1]),
    .miss_req             (miss_req[1]),
    .miss_addr            (miss_cell[12:2]),
    .miss_grant           (miss_grant[1]),
    .aux_req              (aux_req[1]),
    .aux_addr             (aux_cell[12:2]),
    .aux_grant            (aux_grant[1]),
    .disc_req             (disc_req[1]),
    .disc_addr            (disc_addr[1]),
    .disc_tag             (disc_tag[1]),
    .disc_grant           (disc_grant[1]),
    .result_pop           (result_pop[1]),
    .result_miss          (result_miss[1]),
    .result_aux           (result_aux[1]),
    .result_disc          (result_disc[1]),
    .result_tag           (result_tag[1]),
    .result_data          (result_data[1]),
    .result_uncorrectable (result_uncorrectable[1])
  );

  qm_cs_link_bank #(
    .BANK (2'd2)
  ) u_bank2 (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .init_write           (init_running),
    .init_addr            (init_addr),
    .init_next_addr       (init_next_addr),
    .init_final           (init_final),
    .wr_valid             (bank_wr_valid[2]),
    .wr_addr              (bank_wr_addr[2]),
    .wr_code              (port_code),
    .wr_ready             (bank_wr_ready[2]),
    .wr_idle              (bank_wr_idle[2]),
    .push_valid           (bank_push_valid[2]),
    .push_addr            (bank_push_addr[2]),
    .push_next            (bank_push_next[2]),
    .deq_claim            (deq_rd_claim[2]),
    .deq_valid            (deq_rd_valid[2]),
    .deq_addr             (deq_addr[2]),
    .deq_code             (deq_code[2]),
    .deq_forward          (deq_forward[2]),
    .deq_forwarded        (deq_rd_forwarded[2]),
    .pop_req              (pop_req[2]),
    .pop_addr             (pop_addr[2]),
    .pop_grant            (pop_grant[2]),
    .miss_req             (miss_req[2]),
    .miss_addr            (miss_cell[12:2]),
    .miss_grant           (miss_grant[2]),
    .aux_req              (aux_req[2]),
    .aux_addr             (aux_cell[12:2]),
    .aux_grant            (aux_grant[2]),
    .disc_req             (disc_req[2]),
    .disc_addr            (disc_addr[2]),
    .disc_tag             (disc_tag[2]),
    .disc_grant           (disc_grant[2]),
    .result_pop           (result_pop[2]),
    .result_miss          (result_miss[2]),
    .result_aux           (result_aux[2]),
    .result_disc          (result_disc[2]),
    .result_tag           (result_tag[2]),
    .result_data          (result_data[2]),
    .result_uncorrectable (result_uncorrectable[2])
  );

  qm_cs_link_bank #(
    .BANK (2'd3)
  ) u_bank3 (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .init_write           (init_running),
    .init_addr            (init_addr),
    .init_next_addr       (init_next_addr),
    .init_final           (init_final),
    .wr_valid             (bank_wr_valid[3]),
    .wr_addr              (bank_wr_addr[3]),
    .wr_code              (port_code),
    .wr_ready             (bank_wr_ready[3]),
    .wr_idle              (bank_wr_idle[3]),
    .push_valid           (bank_push_valid[3]),
    .push_addr            (bank_push_addr[3]),
    .push_next            (bank_push_next[3]),
    .deq_claim            (deq_rd_claim[3]),
    .deq_valid            (deq_rd_valid[3]),
    .deq_addr             (deq_addr[3]),
    .deq_code             (deq_code[3]),
    .deq_forward          (deq_forward[3]),
    .deq_forwarded        (deq_rd_forwarded[3]),
    .pop_req              (pop_req[3]),
    .pop_addr             (pop_addr[3]),
    .pop_grant            (pop_grant[3]),
    .miss_req             (miss_req[3]),
    .miss_addr            (miss_cell[12:2]),
    .miss_grant           (miss_grant[3]),
    .aux_req              (aux_req[3]),
    .aux_addr             (aux_cell[12:2]),
    .aux_grant            (aux_grant[3]),
    .disc_req             (disc_req[3]),
    .disc_addr            (disc_addr[3]),
    .disc_tag             (disc_tag[3]),
    .disc_grant           (disc_grant[3]),
    .result_pop           (result_pop[3]),
    .result_miss          (result_miss[3]),
    .result_aux           (result_aux[3]),
    .result_disc          (result_disc[3]),
    .result_tag           (result_tag[3]),
    .result_data          (result_data[3]),
    .result_uncorrectable (result_uncorrectable[3])
  );

  // offer to the writer and to replication
  assign freed = 3'(push_valid[0] & push_ready[0]) + 3'(push_valid[1] & push_ready[1]) + 3'(push_valid[2] & push_ready[2]) + 3'(push_valid[3] & push_ready[3]);

  qm_cs_cell_offer u_offer (
    .clk             (clk),
    .rst             (rst),
    .enable          (init_done),
    .writer_enable   (online),
    .load_full       (init_running & init_last),
    .fifo_valid      (fifo_valid),
    .fifo_cell       (fifo_cell),
    .fifo_take       (fifo_take),
    .freed           (freed),
    .ing_cell_valid  (ing_cell_valid),
    .ing_cell_ptr    (ing_cell_ptr),
    .ing_cell_ready  (ing_cell_ready),
    .copy_cell_valid (copy_cell_valid),
    .copy_cell_ptr   (copy_cell_ptr),
    .copy_cell_ready (copy_cell_ready),
    .free_cells      (free_cells)
  );

  // releases
  qm_cs_release u_release (
    .clk            (clk),
    .rst            (rst),
    .enable         (online),
    .egr_rel_valid  (egr_rel_valid),
    .egr_rel_ptr    (egr_rel_ptr),
    .egr_rel_fanout (egr_rel_fanout),
    .egr_rel_ready  (egr_rel_ready),
    .link_pending   (app_link_pending),
    .link_cell      (app_link_cell),
    .free_valid     (rel_free_valid),
    .free_cell      (rel_free_cell),
    .free_ready     (rel_free_ready),
    .count_valid    (rel_count_valid),
    .count_cell     (rel_count_cell),
    .count_fanout   (rel_count_fanout),
    .count_ready    (rel_count_ready)
  );

  // refused copy cells
  qm_cs_fifo2 #(
    .WIDTH (13)
  ) u_free_port (
    .clk       (clk),
    .rst       (rst),
    .enable    (init_done),
    .in_valid  (free_valid),
    .in_ready  (free_ready),
    .in_data   (free_cell),
    .out_valid (port_free_valid),
    .out_ready (port_free_ready),
    .out_data  (port_free_cell),
    .level     ()
  );

  // discard engine
  qm_cs_discard u_discard (
    .clk          (clk),
    .rst          (rst),
    .enable       (init_done),
    .disc_valid   (disc_valid),
    .disc_ready   (disc_ready),
    .disc_head    (disc_head),
    .disc_tail    (disc_tail),
    .disc_add     (disc_add),
    .disc_fanout  (disc_fanout),
    .disc_cells   (disc_cells),
    .disc_hold    (disc_hold),
    .read_req     (disc_req),
    .read_addr    (disc_addr),
    .read_tag     (disc_tag),
    .read_grant   (disc_grant),
    .result_valid (result_disc),
    .result_tag   (result_tag),
    .result_next  (result_next),
    .result_error (result_uncorrectable),
    .out_valid    (disc_out_valid),
    .out_cell     (disc_out_cell),
    .out_add      (disc_out_add),
    .out_fanout   (disc_out_fanout),
    .out_ready    (disc_out_ready)
  );

  assign disc_free_valid = disc_out_valid & (disc_out_fanout == 4'd0);
  assign disc_count_valid = disc_out_valid & (disc_out_fanout != 4'd0);
  assign disc_out_ready = (disc_out_fanout == 4'd0) ? disc_free_ready : disc_count_ready;

  // reference counts
  qm_cs_refcount u_refcount (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .init_clear  (init_running & (init_addr[10:8] == 3'd0)),
    .init_addr   (init_addr[7:0]),
    .rel_valid   (rel_count_valid),
    .rel_ready   (rel_count_ready),
    .rel_cell    (rel_count_cell),
    .rel_fanout  (rel_count_fanout),
    .disc_valid  (disc_count_valid),
    .disc_ready  (disc_count_ready),
    .disc_cell   (disc_out_cell),
    .disc_add    (disc_out_add),
    .disc_fanout (disc_out_fanout),
    .free_valid  (count_free_valid),
    .free_cell   (count_free_cell),
    .free_ready  (count_free_ready)
  );

  // freed cells meet at their bank; the counts go first since their pipeline
  // only issues a read when its freed-cell buffer has room
  assign source_valid = {port_free_valid, rel_free_valid, disc_free_valid, count_free_valid[1], count_free_valid[0]};
  assign source_cell = {port_free_cell, rel_free_cell, disc_out_cell, count_free_cell[1], count_free_cell[0]};

  for (genvar k = 0; k < SOURCES; k++) begin : g_source
    assign source_bank[k] = source_cell[k][1:0];
    assign source_addr[k] = source_cell[k][12:2];
  end

  // Each bank registers the freed cell it picks, so the sources' valids and
  // the list's push logic meet only at this register.
  for (genvar b = 0; b < 4; b++) begin : g_free_merge
    logic [SOURCES-1:0] request;
    logic [SOURCES-1:0] first;
    logic               stage_valid;
    logic [10:0]        stage_addr;
    logic               stage_ready;
    logic [10:0]        pick_addr;

    for (genvar k = 0; k < SOURCES; k++) begin : g_request
      assign request[k] = source_valid[k] & (source_bank[k] == 2'(b));
      if (k == 0) begin : g_top
        assign first[k] = request[k];
      end else begin : g_lower
        assign first[k] = request[k] & ~(|request[k-1:0]);
      end
    end

    assign stage_ready = ~stage_valid | push_ready[b];
    assign source_grant[b] = first & {SOURCES{stage_ready}};

    always_comb begin
      pick_addr = 11'd0;
      for (int k = 0; k < SOURCES; k++)
        pick_addr = pick_addr | ({11{first[k]}} & source_addr[k]);
    end

    always_ff @(posedge clk) begin
      if (rst)
        stage_valid <= 1'b0;
      else if (stage_ready)
        stage_valid <= |request;
    end

    always_ff @(posedge clk) begin
      if (stage_ready && (|request))
        stage_addr <= pick_addr;
    end

    assign push_valid[b] = stage_valid;
    assign push_addr[b] = stage_addr;
  end

  always_comb begin
    source_ready = '0;
    for (int b = 0; b < 4; b++)
      source_ready = source_ready | source_grant[b];
  end

  assign count_free_ready = source_ready[1:0];
  assign disc_free_ready = source_ready[2];
  assign rel_free_ready = source_ready[3];
  assign port_free_ready = source_ready[4];

endmodule
