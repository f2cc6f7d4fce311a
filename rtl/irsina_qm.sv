// Irsina-QM multicast packet queue manager, one slice
module irsina_qm (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sch_deq_valid,
  input  logic [8:0]  sch_deq_queue,
  output logic        sch_enq_valid,
  output logic [8:0]  sch_enq_queue,
  output logic [7:0]  sch_enq_cells,
  output logic        sch_credit,
  output logic        sch_online,

  output logic        ing_cell_valid,
  output logic [12:0] ing_cell_ptr,
  input  logic        ing_cell_ready,
  input  logic        ing_link_valid,
  input  logic [12:0] ing_link_cell,
  input  logic [12:0] ing_link_next,
  input  logic [5:0]  ing_link_len,
  output logic        ing_link_ready,
  input  logic        ing_desc_valid,
  input  logic [63:0] ing_desc_data,
  output logic        ing_desc_ready,
  output logic        ing_online,

  output logic        egr_desc_valid,
  output logic [63:0] egr_desc_data,
  input  logic        egr_desc_ready,
  input  logic        egr_rel_valid,
  input  logic [12:0] egr_rel_ptr,
  input  logic [3:0]  egr_rel_fanout,
  output logic        egr_rel_ready,
  output logic        egr_online,

  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        scan_en,
  input  logic        scan_mode
);

  logic rst;

  // Chains are stitched at scan insertion
  assign scan_out = 16'd0;

  qm_reset u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  // Online

  logic store_init_done;
  logic queue_init_done;
  logic group_init_done;
  logic online;
  logic sch_online_q;
  logic ing_online_q;
  logic egr_online_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      online <= 1'b0;
      sch_online_q <= 1'b0;
      ing_online_q <= 1'b0;
      egr_online_q <= 1'b0;
    end else begin
      online <= store_init_done && queue_init_done && group_init_done;
      sch_online_q <= online;
      ing_online_q <= online;
      egr_online_q <= online;
    end
  end

  assign sch_online = sch_online_q;
  assign ing_online = ing_online_q;
  assign egr_online = egr_online_q;

  // Bank writes and reads

  logic        ing_wr_valid;
  logic        ing_wr_ready;
  logic [12:0] ing_wr_cell;
  logic [31:0] ing_wr_data;
  logic        app_wr_valid;
  logic        app_wr_ready;
  logic [12:0] app_wr_cell;
  logic [31:0] app_wr_data;
  logic [1:0]  app_link_pending;
  logic [12:0] app_link_cell [2];
  logic        miss_wr_valid;
  logic        miss_wr_ready;
  logic [12:0] miss_wr_cell;
  logic [31:0] miss_wr_data;
  logic        aux_wr_valid;
  logic        aux_wr_ready;
  logic [12:0] aux_wr_cell;
  logic [31:0] aux_wr_data;
  logic [38:0] aux_wr_flip;
  logic        miss_rd_valid;
  logic        miss_rd_ready;
  logic [12:0] miss_rd_cell;
  logic        miss_rd_resp_valid;
  logic [31:0] miss_rd_resp_data;
  logic        aux_rd_valid;
  logic        aux_rd_ready;
  logic [12:0] aux_rd_cell;
  logic        aux_rd_resp_valid;
  logic [31:0] aux_rd_resp_data;
  logic        aux_rd_resp_error;
  logic [3:0]       deq_rd_claim;
  logic [3:0]       deq_rd_valid;
  logic [3:0][10:0] deq_rd_addr;
  logic [3:0][38:0] deq_rd_code;
  logic [3:0][38:0] deq_rd_forward;
  logic [3:0]       deq_rd_forwarded;
  logic             test_pending;
  logic             test_current;

  // Cells and discards

  logic        copy_cell_valid;
  logic        copy_cell_ready;
  logic [12:0] copy_cell_ptr;
  logic        free_valid;
  logic        free_ready;
  logic [12:0] free_cell;
  logic        disc_valid;
  logic        disc_ready;
  logic [12:0] disc_head;
  logic [12:0] disc_tail;
  logic [3:0]  disc_add;
  logic [3:0]  disc_fanout;
  logic [7:0]  disc_cells;
  logic        disc_hold;
  logic [12:0] free_cells;

  // Appends

  logic        app_valid;
  logic        app_ready;
  logic        app_kind;
  logic [8:0]  app_queue;
  logic [12:0] app_head;
  logic [12:0] app_tail;
  logic [7:0]  app_cells;
  logic [5:0]  app_tail_len;
  logic [12:0] app_payload;
  logic [3:0]  app_fanout;
  logic        app_res_valid;
  logic        app_res_ok;
  logic        app_res_kind;
  logic [8:0]  app_res_queue;
  logic [12:0] app_res_head;
  logic [12:0] app_res_tail;

  // Dequeue output, queue configuration and events

  logic        deq_out_valid;
  logic [63:0] deq_out_data;
  logic        qcfg_valid;
  logic        qcfg_ready;
  logic [3:0]  qcfg_op;
  logic [8:0]  qcfg_queue;
  logic [31:0] qcfg_data;
  logic        qcfg_resp_valid;
  logic [31:0] qcfg_resp_data;
  logic        qcfg_resp_error;
  logic        cnt_corrected;
  logic        cnt_uncorrectable;
  logic        cnt_empty;
  logic        cnt_miss;
  logic        cnt_malformed;

  // Between the edge units

  logic         rep_app_valid;
  logic         rep_app_ready;
  logic [8:0]   rep_app_queue;
  logic [12:0]  rep_app_cell;
  logic [7:0]   rep_app_cells;
  logic [12:0]  rep_app_payload;
  logic [3:0]   rep_app_fanout;
  logic         mc_valid;
  logic         mc_ready;
  logic [7:0]   mc_group;
  logic [12:0]  mc_head;
  logic [12:0]  mc_tail;
  logic [7:0]   mc_cells;
  logic [5:0]   mc_tail_len;
  logic         rep_busy;
  logic         rep_issuing;
  logic         rep_disc_valid;
  logic         rep_disc_ready;
  logic [12:0]  rep_disc_head;
  logic [12:0]  rep_disc_tail;
  logic [3:0]   rep_disc_add;
  logic [3:0]   rep_disc_fanout;
  logic [7:0]   rep_disc_cells;
  logic         cfg_req_valid;
  logic         cfg_req_ready;
  logic [63:0]  cfg_req_data;
  logic         cfg_busy;
  logic         cfg_resp_valid;
  logic         cfg_resp_ready;
  logic [63:0]  cfg_resp_data;
  logic         grp_valid;
  logic         grp_ready;
  logic         grp_write;
  logic [7:0]   grp_addr;
  logic [111:0] grp_wdata;
  logic         grp_rvalid;
  logic [111:0] grp_rdata;
  logic         grp_rerror;
  logic         cfg_wr_valid;
  logic         cfg_wr_ready;
  logic [12:0]  cfg_wr_cell;
  logic [31:0]  cfg_wr_data;
  logic [38:0]  cfg_wr_flip;

  // Forty cache entries come nearest the planned cell count (see the
  // queue engine section of the specification) and still hold the 32
  // active queues of the sustained load with room for misses in flight.
  qm_queue_engine #(
    .ENTRIES (40)
  ) u_queue (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .online             (sch_online_q),
    .sch_deq_valid      (sch_deq_valid),
    .sch_deq_queue      (sch_deq_queue),
    .sch_enq_valid      (sch_enq_valid),
    .sch_enq_queue      (sch_enq_queue),
    .sch_enq_cells      (sch_enq_cells),
    .app_valid          (app_valid),
    .app_ready          (app_ready),
    .app_kind           (app_kind),
    .app_queue          (app_queue),
    .app_head           (app_head),
    .app_tail           (app_tail),
    .app_cells          (app_cells),
    .app_tail_len       (app_tail_len),
    .app_payload        (app_payload),
    .app_fanout         (app_fanout),
    .app_res_valid      (app_res_valid),
    .app_res_ok         (app_res_ok),
    .app_res_kind       (app_res_kind),
    .app_res_queue      (app_res_queue),
    .app_res_head       (app_res_head),
    .app_res_tail       (app_res_tail),
    .app_wr_valid       (app_wr_valid),
    .app_wr_ready       (app_wr_ready),
    .app_wr_cell        (app_wr_cell),
    .app_wr_data        (app_wr_data),
    .app_link_pending   (app_link_pending),
    .app_link_cell      (app_link_cell),
    .miss_wr_valid      (miss_wr_valid),
    .miss_wr_ready      (miss_wr_ready),
    .miss_wr_cell       (miss_wr_cell),
    .miss_wr_data       (miss_wr_data),
    .miss_rd_valid      (miss_rd_valid),
    .miss_rd_ready      (miss_rd_ready),
    .miss_rd_cell       (miss_rd_cell),
    .miss_rd_resp_valid (miss_rd_resp_valid),
    .miss_rd_resp_data  (miss_rd_resp_data),
    .deq_rd_claim       (deq_rd_claim),
    .deq_rd_valid       (deq_rd_valid),
    .deq_rd_addr        (deq_rd_addr),
    .deq_rd_code        (deq_rd_code),
    .deq_rd_forward     (deq_rd_forward),
    .deq_rd_forwarded   (deq_rd_forwarded),
    .test_current       (test_current),
    .test_cell          (cfg_wr_cell),
    .test_word          (cfg_wr_data),
    .deq_out_valid      (deq_out_valid),
    .deq_out_data       (deq_out_data),
    .qcfg_valid         (qcfg_valid),
    .qcfg_ready         (qcfg_ready),
    .qcfg_op            (qcfg_op),
    .qcfg_queue         (qcfg_queue),
    .qcfg_data          (qcfg_data),
    .qcfg_resp_valid    (qcfg_resp_valid),
    .qcfg_resp_data     (qcfg_resp_data),
    .qcfg_resp_error    (qcfg_resp_error),
    .cnt_corrected      (cnt_corrected),
    .cnt_uncorrectable  (cnt_uncorrectable),
    .cnt_empty          (cnt_empty),
    .cnt_miss           (cnt_miss),
    .queue_init_done    (queue_init_done)
  );

  qm_cell_store u_store (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .ing_wr_valid       (ing_wr_valid),
    .ing_wr_ready       (ing_wr_ready),
    .ing_wr_cell        (ing_wr_cell),
    .ing_wr_data        (ing_wr_data),
    .app_wr_valid       (app_wr_valid),
    .app_wr_ready       (app_wr_ready),
    .app_wr_cell        (app_wr_cell),
    .app_wr_data        (app_wr_data),
    .app_link_pending   (app_link_pending),
    .app_link_cell      (app_link_cell),
    .miss_wr_valid      (miss_wr_valid),
    .miss_wr_ready      (miss_wr_ready),
    .miss_wr_cell       (miss_wr_cell),
    .miss_wr_data       (miss_wr_data),
    .aux_wr_valid       (aux_wr_valid),
    .aux_wr_ready       (aux_wr_ready),
    .aux_wr_cell        (aux_wr_cell),
    .aux_wr_data        (aux_wr_data),
    .aux_wr_flip        (aux_wr_flip),
    .test_cell          (cfg_wr_cell),
    .test_pending       (test_pending),
    .test_current       (test_current),
    .miss_rd_valid      (miss_rd_valid),
    .miss_rd_ready      (miss_rd_ready),
    .miss_rd_cell       (miss_rd_cell),
    .miss_rd_resp_valid (miss_rd_resp_valid),
    .miss_rd_resp_data  (miss_rd_resp_data),
    .aux_rd_valid       (aux_rd_valid),
    .aux_rd_ready       (aux_rd_ready),
    .aux_rd_cell        (aux_rd_cell),
    .aux_rd_resp_valid  (aux_rd_resp_valid),
    .aux_rd_resp_data   (aux_rd_resp_data),
    .aux_rd_resp_error  (aux_rd_resp_error),
    .deq_rd_claim       (deq_rd_claim),
    .deq_rd_valid       (deq_rd_valid),
    .deq_rd_addr0       (deq_rd_addr[0]),
    .deq_rd_addr1       (deq_rd_addr[1]),
    .deq_rd_addr2       (deq_rd_addr[2]),
    .deq_rd_addr3       (deq_rd_addr[3]),
    .deq_rd_code0       (deq_rd_code[0]),
    .deq_rd_code1       (deq_rd_code[1]),
    .deq_rd_code2       (deq_rd_code[2]),
    .deq_rd_code3       (deq_rd_code[3]),
    .deq_rd_forward0    (deq_rd_forward[0]),
    .deq_rd_forward1    (deq_rd_forward[1]),
    .deq_rd_forward2    (deq_rd_forward[2]),
    .deq_rd_forward3    (deq_rd_forward[3]),
    .deq_rd_forwarded   (deq_rd_forwarded),
    .ing_cell_valid     (ing_cell_valid),
    .ing_cell_ready     (ing_cell_ready),
    .ing_cell_ptr       (ing_cell_ptr),
    .copy_cell_valid    (copy_cell_valid),
    .copy_cell_ready    (copy_cell_ready),
    .copy_cell_ptr      (copy_cell_ptr),
    .free_valid         (free_valid),
    .free_ready         (free_ready),
    .free_cell          (free_cell),
    .disc_valid         (disc_valid),
    .disc_ready         (disc_ready),
    .disc_head          (disc_head),
    .disc_tail          (disc_tail),
    .disc_add           (disc_add),
    .disc_fanout        (disc_fanout),
    .disc_cells         (disc_cells),
    .disc_hold          (disc_hold),
    .egr_rel_valid      (egr_rel_valid),
    .egr_rel_ready      (egr_rel_ready),
    .egr_rel_ptr        (egr_rel_ptr),
    .egr_rel_fanout     (egr_rel_fanout),
    .free_cells         (free_cells),
    .store_init_done    (store_init_done),
    .online             (online)
  );

  qm_ingress u_ingress (
    .clk             (clk),
    .rst             (rst),
    .online          (online),
    .ing_link_valid  (ing_link_valid),
    .ing_link_cell   (ing_link_cell),
    .ing_link_next   (ing_link_next),
    .ing_link_len    (ing_link_len),
    .ing_link_ready  (ing_link_ready),
    .ing_desc_valid  (ing_desc_valid),
    .ing_desc_data   (ing_desc_data),
    .ing_desc_ready  (ing_desc_ready),
    .ing_wr_valid    (ing_wr_valid),
    .ing_wr_ready    (ing_wr_ready),
    .ing_wr_cell     (ing_wr_cell),
    .ing_wr_data     (ing_wr_data),
    .app_valid       (app_valid),
    .app_ready       (app_ready),
    .app_kind        (app_kind),
    .app_queue       (app_queue),
    .app_head        (app_head),
    .app_tail        (app_tail),
    .app_cells       (app_cells),
    .app_tail_len    (app_tail_len),
    .app_payload     (app_payload),
    .app_fanout      (app_fanout),
    .app_res_valid   (app_res_valid),
    .app_res_ok      (app_res_ok),
    .app_res_kind    (app_res_kind),
    .app_res_head    (app_res_head),
    .app_res_tail    (app_res_tail),
    .rep_app_valid   (rep_app_valid),
    .rep_app_ready   (rep_app_ready),
    .rep_app_queue   (rep_app_queue),
    .rep_app_cell    (rep_app_cell),
    .rep_app_cells   (rep_app_cells),
    .rep_app_payload (rep_app_payload),
    .rep_app_fanout  (rep_app_fanout),
    .mc_valid        (mc_valid),
    .mc_ready        (mc_ready),
    .mc_group        (mc_group),
    .mc_head         (mc_head),
    .mc_tail         (mc_tail),
    .mc_cells        (mc_cells),
    .mc_tail_len     (mc_tail_len),
    .rep_busy        (rep_busy),
    .rep_issuing     (rep_issuing),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_ready   (cfg_req_ready),
    .cfg_req_data    (cfg_req_data),
    .cfg_busy        (cfg_busy),
    .disc_valid      (disc_valid),
    .disc_ready      (disc_ready),
    .disc_head       (disc_head),
    .disc_tail       (disc_tail),
    .disc_add        (disc_add),
    .disc_fanout     (disc_fanout),
    .disc_cells      (disc_cells),
    .rep_disc_valid  (rep_disc_valid),
    .rep_disc_ready  (rep_disc_ready),
    .rep_disc_head   (rep_disc_head),
    .rep_disc_tail   (rep_disc_tail),
    .rep_disc_add    (rep_disc_add),
    .rep_disc_fanout (rep_disc_fanout),
    .rep_disc_cells  (rep_disc_cells),
    .disc_hold       (disc_hold),
    .cnt_malformed   (cnt_malformed)
  );

  qm_replicate u_replicate (
    .clk             (clk),
    .rst             (rst),
    .init_done       (group_init_done),
    .mc_valid        (mc_valid),
    .mc_ready        (mc_ready),
    .mc_group        (mc_group),
    .mc_head         (mc_head),
    .mc_tail         (mc_tail),
    .mc_cells        (mc_cells),
    .mc_tail_len     (mc_tail_len),
    .busy            (rep_busy),
    .issuing         (rep_issuing),
    .copy_cell_valid (copy_cell_valid),
    .copy_cell_ready (copy_cell_ready),
    .copy_cell_ptr   (copy_cell_ptr),
    .rep_app_valid   (rep_app_valid),
    .app_ready       (rep_app_ready),
    .rep_app_queue   (rep_app_queue),
    .rep_app_cell    (rep_app_cell),
    .rep_app_cells   (rep_app_cells),
    .rep_app_payload (rep_app_payload),
    .rep_app_fanout  (rep_app_fanout),
    .app_res_valid   (app_res_valid),
    .app_res_ok      (app_res_ok),
    .app_res_kind    (app_res_kind),
    .app_res_head    (app_res_head),
    .free_valid      (free_valid),
    .free_ready      (free_ready),
    .free_cell       (free_cell),
    .rep_disc_valid  (rep_disc_valid),
    .rep_disc_ready  (rep_disc_ready),
    .rep_disc_head   (rep_disc_head),
    .rep_disc_tail   (rep_disc_tail),
    .rep_disc_add    (rep_disc_add),
    .rep_disc_fanout (rep_disc_fanout),
    .rep_disc_cells  (rep_disc_cells),
    .aux_wr_valid    (aux_wr_valid),
    .aux_wr_ready    (aux_wr_ready),
    .aux_wr_cell     (aux_wr_cell),
    .aux_wr_data     (aux_wr_data),
    .aux_wr_flip     (aux_wr_flip),
    .grp_valid       (grp_valid),
    .grp_ready       (grp_ready),
    .grp_write       (grp_write),
    .grp_addr        (grp_addr),
    .grp_wdata       (grp_wdata),
    .grp_rvalid      (grp_rvalid),
    .grp_rdata       (grp_rdata),
    .grp_rerror      (grp_rerror),
    .cfg_wr_valid    (cfg_wr_valid),
    .cfg_wr_ready    (cfg_wr_ready),
    .cfg_wr_cell     (cfg_wr_cell),
    .cfg_wr_data     (cfg_wr_data),
    .cfg_wr_flip     (cfg_wr_flip)
  );

  qm_config u_config (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_ready     (cfg_req_ready),
    .test_pending      (test_pending),
    .cfg_req_data      (cfg_req_data),
    .busy              (cfg_busy),
    .cfg_resp_valid    (cfg_resp_valid),
    .cfg_resp_ready    (cfg_resp_ready),
    .cfg_resp_data     (cfg_resp_data),
    .grp_valid         (grp_valid),
    .grp_ready         (grp_ready),
    .grp_write         (grp_write),
    .grp_addr          (grp_addr),
    .grp_wdata         (grp_wdata),
    .grp_rvalid        (grp_rvalid),
    .grp_rdata         (grp_rdata),
    .grp_rerror        (grp_rerror),
    .qcfg_valid        (qcfg_valid),
    .qcfg_ready        (qcfg_ready),
    .qcfg_op           (qcfg_op),
    .qcfg_queue        (qcfg_queue),
    .qcfg_data         (qcfg_data),
    .qcfg_resp_valid   (qcfg_resp_valid),
    .qcfg_resp_data    (qcfg_resp_data),
    .qcfg_resp_error   (qcfg_resp_error),
    .cfg_wr_valid      (cfg_wr_valid),
    .cfg_wr_ready      (cfg_wr_ready),
    .cfg_wr_cell       (cfg_wr_cell),
    .cfg_wr_data       (cfg_wr_data),
    .cfg_wr_flip       (cfg_wr_flip),
    .aux_rd_valid      (aux_rd_valid),
    .aux_rd_ready      (aux_rd_ready),
    .aux_rd_cell       (aux_rd_cell),
    .aux_rd_resp_valid (aux_rd_resp_valid),
    .aux_rd_resp_data  (aux_rd_resp_data),
    .aux_rd_resp_error (aux_rd_resp_error),
    .cnt_corrected     (cnt_corrected),
    .cnt_uncorrectable (cnt_uncorrectable),
    .cnt_empty         (cnt_empty),
    .cnt_miss          (cnt_miss),
    .cnt_malformed     (cnt_malformed),
    .app_res_valid     (app_res_valid),
    .app_res_ok        (app_res_ok),
    .app_res_kind      (app_res_kind),
    .free_cells        (free_cells)
  );

  qm_egress u_egress (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .deq_out_valid  (deq_out_valid),
    .deq_out_data   (deq_out_data),
    .cfg_resp_valid (cfg_resp_valid),
    .cfg_resp_ready (cfg_resp_ready),
    .cfg_resp_data  (cfg_resp_data),
    .egr_desc_valid (egr_desc_valid),
    .egr_desc_data  (egr_desc_data),
    .egr_desc_ready (egr_desc_ready),
    .sch_credit     (sch_credit)
  );

endmodule
