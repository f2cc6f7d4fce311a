// Queue engine: queue cache, append and dequeue pipelines, miss handler and
// the head and tail tables. The append pipeline writes the tail side of a
// cache entry, the dequeue pipeline the head side, and they meet only when a
// dequeue takes the tail. The miss handler alone uses the tables.
module qm_queue_engine
  import qm_qe_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             online,

  // scheduler
  input  logic             sch_deq_valid,
  input  logic [8:0]       sch_deq_queue,
  output logic             sch_enq_valid,
  output logic [8:0]       sch_enq_queue,
  output logic [7:0]       sch_enq_cells,

  // appends
  input  logic             app_valid,
  output logic             app_ready,
  input  logic             app_kind,
  input  logic [8:0]       app_queue,
  input  logic [12:0]      app_head,
  input  logic [12:0]      app_tail,
  input  logic [7:0]       app_cells,
  input  logic [5:0]       app_tail_len,
  input  logic [12:0]      app_payload,
  input  logic [3:0]       app_fanout,
  output logic             app_res_valid,
  output logic             app_res_ok,
  output logic             app_res_kind,
  output logic [8:0]       app_res_queue,
  output logic [12:0]      app_res_head,
  output logic [12:0]      app_res_tail,

  // bank access
  output logic             app_wr_valid,
  input  logic             app_wr_ready,
  output logic [12:0]      app_wr_cell,
  output logic [31:0]      app_wr_data,
  output logic [1:0]       app_link_pending,
  output logic [12:0]      app_link_cell [2],
  output logic             miss_wr_valid,
  input  logic             miss_wr_ready,
  output logic [12:0]      miss_wr_cell,
  output logic [31:0]      miss_wr_data,
  output logic             miss_rd_valid,
  input  logic             miss_rd_ready,
  output logic [12:0]      miss_rd_cell,
  input  logic             miss_rd_resp_valid,
  input  logic [31:0]      miss_rd_resp_data,
  output logic [3:0]       deq_rd_claim,
  output logic [3:0]       deq_rd_valid,
  output logic [3:0][10:0] deq_rd_addr,
  input  logic [3:0][38:0] deq_rd_code,
  input  logic [3:0][38:0] deq_rd_forward,
  input  logic [3:0]       deq_rd_forwarded,
  input  logic             test_current,
  input  logic [12:0]      test_cell,
  input  logic [31:0]      test_word,

  // descriptors
  output logic             deq_out_valid,
  output logic [63:0]      deq_out_data,

  // queue configuration
  input  logic             qcfg_valid,
  output logic             qcfg_ready,
  input  logic [3:0]       qcfg_op,
  input  logic [8:0]       qcfg_queue,
  input  logic [31:0]      qcfg_data,
  output logic             qcfg_resp_valid,
  output logic [31:0]      qcfg_resp_data,
  output logic             qcfg_resp_error,

  // events
  output logic             cnt_corrected,
  output logic             cnt_uncorrectable,
  output logic             cnt_empty,
  output logic             cnt_miss,
  output logic             queue_init_done
);

  localparam int IW = $clog2(ENTRIES);

  // cache state
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] used;
  logic [8:0]         tag [ENTRIES];
  qm_qe_head_t        head_side [ENTRIES];
  qm_qe_tail_t        tail_side [ENTRIES];

  // lookups
  logic [8:0]         app_key;
  logic [8:0]         deq_key;
  logic [8:0]         miss_key;
  logic [ENTRIES-1:0] app_hit;
  logic [8:0]         ring_key;
  logic [8:0]         new_key;
  logic [ENTRIES-1:0] ring_hit;
  logic [ENTRIES-1:0] new_hit;
  logic [ENTRIES-1:0] miss_hit;

  // cache writes
  logic               dec_we;
  logic [IW-1:0]      dec_index;
  qm_qe_head_t        dec_head;
  logic               dec_take;
  logic               app_we;
  logic [IW-1:0]      app_index;
  qm_qe_tail_t        app_tail_side;
  logic               app_head_we;
  logic [12:0]        app_head_cell;
  logic               fill_we;
  logic [IW-1:0]      fill_index;
  logic [8:0]         fill_tag;
  qm_qe_head_t        fill_head;
  qm_qe_tail_t        fill_tail;
  logic               install;
  logic               head_we;
  logic [IW-1:0]      head_index;
  qm_qe_head_t        head_data;
  logic               tail_we;
  logic [IW-1:0]      tail_index;
  qm_qe_tail_t        tail_data;
  logic               restart_we;
  logic               inval_we;
  logic [IW-1:0]      inval_index;
  logic               used_clear;

  // between the pipelines and the miss handler
  logic               app_miss;
  logic               deq_miss;
  logic               modify_busy;
  logic [IW-1:0]      modify_index;
  logic [ENTRIES-1:0] modify_select;
  logic               modify_taken;
  logic [ENTRIES-1:0] issue_hit;
  logic [ENTRIES-1:0] deq_busy;
  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] hit_now;
  logic [1:0]         link_pending;
  logic [12:0]        link_cell [2];
  logic [31:0]        link_word [2];
  logic               accepted_valid;
  logic [12:0]        accepted_cell;
  logic [31:0]        accepted_word;
  logic               candidate_valid;
  logic [12:0]        candidate_cell;
  logic [31:0]        candidate_word;
  logic               linked_last;
  logic               app_lookup_valid;
  logic               lookup_hold;
  logic               modify_hold;
  logic               issue_hold;
  logic               decide_busy;
  qm_qe_tail_t        row_tail;
  logic [14:0]        row_count;
  logic               row_stopped;
  qm_qe_walk_t        row_walk;

  // tables
  logic               head_ce;
  logic               head_table_we;
  logic [7:0]         head_addr;
  logic [63:0]        head_wdata;
  logic [63:0]        head_rdata;
  logic               tail_ce;
  logic               tail_table_we;
  logic [7:0]         tail_addr;
  logic [63:0]        tail_wdata;
  logic [63:0]        tail_rdata;

  qm_qe_cache #(
    .ENTRIES (ENTRIES)
  ) u_cache (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .app_key     (app_key),
    .ring_key    (ring_key),
    .new_key     (new_key),
    .miss_key    (miss_key),
    .app_hit     (app_hit),
    .ring_hit    (ring_hit),
    .new_hit     (new_hit),
    .miss_hit    (miss_hit),
    .valid       (valid),
    .used        (used),
    .tag         (tag),
    .head_side   (head_side),
    .tail_side   (tail_side),
    .head_we      (head_we),
    .head_index   (head_index),
    .head_data    (head_data),
    .tail_we      (tail_we),
    .tail_index   (tail_index),
    .tail_data    (tail_data),
    .restart_we   (restart_we),
    .restart_head (app_head_cell),
    .append_select (modify_select),
    .append_taken  (modify_taken),
    .decide_valid  (decide_busy),
    .decide_index  (dec_index),
    .fill_we     (fill_we),
    .fill_index  (fill_index),
    .fill_tag    (fill_tag),
    .inval_we    (inval_we),
    .inval_index (inval_index),
    .used_set    (hit_now),
    .used_clear  (used_clear)
  );

  assign app_link_pending = link_pending;
  assign app_link_cell = link_cell;

  qm_qe_append #(
    .ENTRIES (ENTRIES)
  ) u_append (
    .clk             (clk),
    .rst             (rst),
    .init_done       (queue_init_done),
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
    .app_res_queue   (app_res_queue),
    .app_res_head    (app_res_head),
    .app_res_tail    (app_res_tail),
    .sch_enq_valid   (sch_enq_valid),
    .sch_enq_queue   (sch_enq_queue),
    .sch_enq_cells   (sch_enq_cells),
    .app_wr_valid    (app_wr_valid),
    .app_wr_ready    (app_wr_ready),
    .app_wr_cell     (app_wr_cell),
    .app_wr_data     (app_wr_data),
    .lookup_hold     (lookup_hold),
    .modify_hold     (modify_hold),
    .victim_index    (fill_index),
    .row_tail        (row_tail),
    .row_count       (row_count),
    .row_stopped     (row_stopped),
    .row_walk        (row_walk),
    .lookup_queue    (app_key),
    .lookup_valid_out (app_lookup_valid),
    .lookup_hit      (app_hit),
    .head_side       (head_side),
    .tail_side       (tail_side),
    .cache_we        (app_we),
    .cache_index     (app_index),
    .cache_tail      (app_tail_side),
    .cache_head_we   (app_head_we),
    .cache_head      (app_head_cell),
    .dec_we          (dec_we),
    .dec_index       (dec_index),
    .dec_head        (dec_head),
    .dec_take        (dec_take),
    .miss_request    (app_miss),
    .modify_busy     (modify_busy),
    .modify_index    (modify_index),
    .modify_select   (modify_select),
    .modify_taken    (modify_taken),
    .link_pending    (link_pending),
    .link_cell       (link_cell),
    .link_word       (link_word),
    .accepted_valid  (accepted_valid),
    .accepted_cell   (accepted_cell),
    .accepted_word   (accepted_word),
    .candidate_valid (candidate_valid),
    .candidate_cell  (candidate_cell),
    .candidate_word  (candidate_word),
    .linked_last     (linked_last)
  );

  qm_qe_dequeue #(
    .ENTRIES (ENTRIES)
  ) u_dequeue (
    .clk               (clk),
    .rst               (rst),
    .accept            (online & queue_init_done),
    .sch_deq_valid     (sch_deq_valid),
    .sch_deq_queue     (sch_deq_queue),
    .lookup_queue      (deq_key),
    .ring_key          (ring_key),
    .new_key           (new_key),
    .ring_hit          (ring_hit),
    .new_hit           (new_hit),
    .head_side         (head_side),
    .tail_side         (tail_side),
    .miss_request      (deq_miss),
    .issue_hold        (issue_hold),
    .decide_busy       (decide_busy),
    .append_we         (app_we),
    .append_index      (app_index),
    .append_tail       (app_tail_side),
    .append_restart    (app_head_we),
    .append_head       (app_head_cell),
    .issue_hit         (issue_hit),
    .busy              (deq_busy),
    .link_pending      (link_pending),
    .link_cell         (link_cell),
    .link_word         (link_word),
    .accepted_valid    (accepted_valid),
    .accepted_cell     (accepted_cell),
    .accepted_word     (accepted_word),
    .candidate_valid   (candidate_valid),
    .candidate_cell    (candidate_cell),
    .candidate_word    (candidate_word),
    .linked_last       (linked_last),
    .deq_rd_claim      (deq_rd_claim),
    .deq_rd_valid      (deq_rd_valid),
    .deq_rd_addr       (deq_rd_addr),
    .deq_rd_code       (deq_rd_code),
    .deq_rd_forward    (deq_rd_forward),
    .deq_rd_forwarded  (deq_rd_forwarded),
    .test_current      (test_current),
    .test_cell         (test_cell),
    .test_word         (test_word),
    .dec_we            (dec_we),
    .dec_index         (dec_index),
    .dec_head          (dec_head),
    .dec_take          (dec_take),
    .deq_out_valid     (deq_out_valid),
    .deq_out_data      (deq_out_data),
    .cnt_corrected     (cnt_corrected),
    .cnt_uncorrectable (cnt_uncorrectable),
    .cnt_empty         (cnt_empty)
  );

  // entries that a victim must avoid
  always_comb begin
    busy = deq_busy;
    if (modify_busy)
      busy[modify_index] = 1'b1;
  end

  assign hit_now = (app_lookup_valid ? app_hit : '0) | issue_hit;

  // cache write ports, shared with the refill, which holds both pipelines
  assign head_we = dec_we | install;
  assign head_index = install ? fill_index : dec_index;
  assign head_data = install ? fill_head : dec_head;
  assign tail_we = app_we | install;
  assign tail_index = install ? fill_index : app_index;
  assign tail_data = install ? fill_tail : app_tail_side;
  assign restart_we = app_head_we & ~install;

  qm_qe_miss #(
    .ENTRIES (ENTRIES)
  ) u_miss (
    .clk                (clk),
    .rst                (rst),
    .init_done          (queue_init_done),
    .app_miss           (app_miss),
    .app_queue          (app_key),
    .deq_miss           (deq_miss),
    .deq_queue          (deq_key),
    .cnt_miss           (cnt_miss),
    .qcfg_valid         (qcfg_valid),
    .qcfg_ready         (qcfg_ready),
    .qcfg_op            (qcfg_op),
    .qcfg_queue         (qcfg_queue),
    .qcfg_data          (qcfg_data),
    .qcfg_resp_valid    (qcfg_resp_valid),
    .qcfg_resp_data     (qcfg_resp_data),
    .qcfg_resp_error    (qcfg_resp_error),
    .lookup_queue       (miss_key),
    .lookup_hit         (miss_hit),
    .valid              (valid),
    .used               (used),
    .busy               (busy),
    .tag                (tag),
    .row_tail           (row_tail),
    .row_count          (row_count),
    .row_stopped        (row_stopped),
    .row_walk           (row_walk),
    .decide_busy        (decide_busy),
    .lookup_hold        (lookup_hold),
    .modify_hold        (modify_hold),
    .issue_hold         (issue_hold),
    .install            (install),
    .fill_we            (fill_we),
    .fill_index         (fill_index),
    .fill_tag           (fill_tag),
    .fill_head          (fill_head),
    .fill_tail          (fill_tail),
    .inval_we           (inval_we),
    .inval_index        (inval_index),
    .used_clear         (used_clear),
    .head_ce            (head_ce),
    .head_we            (head_table_we),
    .head_addr          (head_addr),
    .head_wdata         (head_wdata),
    .head_rdata         (head_rdata),
    .tail_ce            (tail_ce),
    .tail_we            (tail_table_we),
    .tail_addr          (tail_addr),
    .tail_wdata         (tail_wdata),
    .tail_rdata         (tail_rdata),
    .miss_wr_valid      (miss_wr_valid),
    .miss_wr_ready      (miss_wr_ready),
    .miss_wr_cell       (miss_wr_cell),
    .miss_wr_data       (miss_wr_data),
    .miss_rd_valid      (miss_rd_valid),
    .miss_rd_ready      (miss_rd_ready),
    .miss_rd_cell       (miss_rd_cell),
    .miss_rd_resp_valid (miss_rd_resp_valid),
    .miss_rd_resp_data  (miss_rd_resp_data)
  );

  qm_qe_tables u_tables (
    .clk        (clk),
    .head_ce    (head_ce),
    .head_we    (head_table_we),
    .head_addr  (head_addr),
    .head_wdata (head_wdata),
    .head_rdata (head_rdata),
    .tail_ce    (tail_ce),
    .tail_we    (tail_table_we),
    .tail_addr  (tail_addr),
    .tail_wdata (tail_wdata),
    .tail_rdata (tail_rdata)
  );

endmodule
