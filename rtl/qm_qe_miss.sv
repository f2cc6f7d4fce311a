// Miss handler: the only user of the head and tail tables. It sets every
// queue empty after reset, then serves one request at a time: a lookup miss
// of either pipeline or a queue configuration operation. A miss evicts a
// victim (write-back of both table halves, pending record to the tail cell)
// and refills the entry, reading the tail's link entry back into the pending
// record. A configuration operation on a cached queue evicts it first and then
// works on the tables alone.
module qm_qe_miss
  import qm_qe_pkg::*;
#(
  parameter  int ENTRIES = 64,
  localparam int IW = $clog2(ENTRIES)
) (
  input  logic               clk,
  input  logic               rst,
  output logic               init_done,

  // lookup misses
  input  logic               app_miss,
  input  logic [8:0]         app_queue,
  input  logic               deq_miss,
  input  logic [8:0]         deq_queue,
  output logic               cnt_miss,

  // configuration
  input  logic               qcfg_valid,
  output logic               qcfg_ready,
  input  logic [3:0]         qcfg_op,
  input  logic [8:0]         qcfg_queue,
  input  logic [31:0]        qcfg_data,
  output logic               qcfg_resp_valid,
  output logic [31:0]        qcfg_resp_data,
  output logic               qcfg_resp_error,

  // cache
  output logic [8:0]         lookup_queue,
  input  logic [ENTRIES-1:0] lookup_hit,
  input  logic [ENTRIES-1:0] valid,
  input  logic [ENTRIES-1:0] used,
  input  logic [ENTRIES-1:0] busy,
  input  logic [8:0]         tag [ENTRIES],
  input  qm_qe_tail_t        row_tail,
  input  logic [14:0]        row_count,
  input  logic               row_stopped,
  input  qm_qe_walk_t        row_walk,
  input  logic               decide_busy,
  output logic               lookup_hold,
  output logic               modify_hold,
  output logic               issue_hold,
  output logic               install,
  output logic               fill_we,
  output logic [IW-1:0]      fill_index,
  output logic [8:0]         fill_tag,
  output qm_qe_head_t        fill_head,
  output qm_qe_tail_t        fill_tail,
  output logic               inval_we,
  output logic [IW-1:0]      inval_index,
  output logic               used_clear,

  // tables
  output logic               head_ce,
  output logic               head_we,
  output logic [7:0]         head_addr,
  output logic [63:0]        head_wdata,
  input  logic [63:0]        head_rdata,
  output logic               tail_ce,
  output logic               tail_we,
  output logic [7:0]         tail_addr,
  output logic [63:0]        tail_wdata,
  input  logic [63:0]        tail_rdata,

  // link bank
  output logic               miss_wr_valid,
  input  logic               miss_wr_ready,
  output logic [12:0]        miss_wr_cell,
  output logic [31:0]        miss_wr_data,
  output logic               miss_rd_valid,
  input  logic               miss_rd_ready,
  output logic [12:0]        miss_rd_cell,
  input  logic               miss_rd_resp_valid,
  input  logic [31:0]        miss_rd_resp_data
);

  localparam logic [3:0] OP_LIMIT_WRITE = 4'd4;
  localparam logic [3:0] OP_QUEUE_READ = 4'd5;
  localparam logic [3:0] OP_QUEUE_FLUSH = 4'd6;

  typedef enum logic [3:0] {
    INIT,
    IDLE,
    CHECK,
    CHOOSE,
    EVICT,
    WB_READ,
    WB_WRITE,
    WB_LINK,
    FILL_READ,
    FILL_DATA,
    FILL_LINK,
    FILL_RESP,
    INSTALL,
    CFG_READ,
    CFG_DATA
  } state_t;

  state_t        state;
  logic [7:0]    init_addr;
  logic [1:0]    turn;
  logic          job_config;
  logic [8:0]    job_queue;
  logic [3:0]    job_op;
  logic [5:0]    job_limit;
  logic [IW-1:0] victim;
  logic [8:0]    victim_tag;
  qm_qe_head_t   victim_head;
  qm_qe_tail_t   victim_tail;

  logic          victim_idle;
  qm_qe_tail_t   fill_record;
  logic          app_request;
  logic          deq_request;
  logic [8:0]    app_request_queue;
  logic [8:0]    deq_request_queue;
  logic          grant_app;
  logic          grant_deq;
  logic          grant_config;
  logic          hit_any;
  logic [IW-1:0] hit_index;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] candidate;
  logic [IW-1:0] free_index;
  logic [IW-1:0] candidate_index;
  logic [ENTRIES-1:0] free_q;
  logic [ENTRIES-1:0] candidate_q;
  logic [31:0]   victim_head_half;
  logic [31:0]   victim_tail_half;
  logic [14:0]   victim_occupancy;
  logic [31:0]   job_head_half;
  logic [31:0]   job_tail_half;
  logic          job_stopped;

  // lowest set bit, in groups of eight to keep the chain short
  localparam int GROUPS = (ENTRIES + 7) / 8;

  function automatic logic [IW-1:0] first_index(logic [ENTRIES-1:0] vector);
    logic [GROUPS*8-1:0] padded;
    logic [GROUPS-1:0]   group_any;
    logic [2:0]          group_low [GROUPS];
    logic [IW-1:0]       index;
    padded = '0;
    padded[ENTRIES-1:0] = vector;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |padded[g*8 +: 8];
      group_low[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (padded[g*8 + b])
          group_low[g] = 3'(b);
      end
    end
    index = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g])
        index = IW'(g * 8 + group_low[g]);
    end
    return index;
  endfunction

  function automatic logic [63:0] merge_half(logic [63:0] word, logic upper, logic [31:0] half);
    return upper ? {half, word[31:0]} : {word[63:32], half};
  endfunction

  assign lookup_queue = job_queue;
  assign hit_any = |lookup_hit;
  assign hit_index = first_index(lookup_hit);
  assign free = ~valid;
  assign candidate = valid & ~used & ~busy;
  assign free_index = first_index(free_q);
  assign candidate_index = first_index(candidate_q);

  // The misses are registered before arbitration, which keeps the CAMs of
  // both pipelines out of the job registers. They are taken only while the
  // handler is idle, so the miss of a queue that has just been filled is not
  // seen again.
  always_ff @(posedge clk) begin
    if (rst) begin
      app_request <= 1'b0;
      deq_request <= 1'b0;
    end else begin
      app_request <= app_miss & (state == IDLE);
      deq_request <= deq_miss & (state == IDLE);
    end
    app_request_queue <= app_queue;
    deq_request_queue <= deq_queue;
  end

  // Nothing enters the victim while the lookups hold in EVICT, so its idle
  // state can be registered and used one cycle later.
  always_ff @(posedge clk) begin
    if (rst)
      victim_idle <= 1'b0;
    else
      victim_idle <= (state == EVICT) & ~busy[victim];
  end

  // arbitration, rotating over append, dequeue and configuration
  always_comb begin
    grant_app = 1'b0;
    grant_deq = 1'b0;
    grant_config = 1'b0;
    if (state == IDLE) begin
      case (turn)
        2'd0: begin
          if (app_request)
            grant_app = 1'b1;
          else if (deq_request)
            grant_deq = 1'b1;
          else if (qcfg_valid)
            grant_config = 1'b1;
        end
        2'd1: begin
          if (deq_request)
            grant_deq = 1'b1;
          else if (qcfg_valid)
            grant_config = 1'b1;
          else if (app_request)
            grant_app = 1'b1;
        end
        default: begin
          if (qcfg_valid)
            grant_config = 1'b1;
          else if (app_request)
            grant_app = 1'b1;
          else if (deq_request)
            grant_deq = 1'b1;
        end
      endcase
    end
  end

  assign qcfg_ready = grant_config;

  // table halves of the victim
  assign victim_occupancy = {2'd0, victim_tail.limit, 7'd0} - victim_tail.enq_room - victim_head.deq_count;
  assign victim_head_half = {victim_head.stopped, victim_head.walk.fanout, victim_head.walk.in_copy,
                             victim_head.walk.cursor, victim_head.walk.head};
  assign victim_tail_half = {victim_tail.limit, victim_occupancy[12:0],
                             victim_head.walk.taken ? 13'd0 : victim_tail.tail};

  assign job_head_half = job_queue[0] ? head_rdata[63:32] : head_rdata[31:0];
  assign job_tail_half = job_queue[0] ? tail_rdata[63:32] : tail_rdata[31:0];
  assign job_stopped = job_head_half[31];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= INIT;
      init_addr <= 8'd0;
      init_done <= 1'b0;
      turn <= 2'd0;
      qcfg_resp_valid <= 1'b0;
      qcfg_resp_data <= 32'd0;
      qcfg_resp_error <= 1'b0;
    end else begin
      qcfg_resp_valid <= 1'b0;
      case (state)
        INIT: begin
          init_addr <= init_addr + 8'd1;
          if (init_addr == 8'd255) begin
            init_done <= 1'b1;
            state <= IDLE;
          end
        end

        IDLE: begin
          if (grant_app || grant_deq || grant_config) begin
            state <= CHECK;
            turn <= (turn == 2'd2) ? 2'd0 : turn + 2'd1;
          end
        end

        CHECK: begin
          if (hit_any) begin
            if (job_config) begin
              victim <= hit_index;
              state <= EVICT;
            end else begin
              state <= IDLE;
            end
          end else if (job_config) begin
            state <= CFG_READ;
          end else if ((|free) || (|candidate)) begin
            state <= CHOOSE;
          end
        end

        // victim: a free entry, else one not used lately and idle
        CHOOSE: begin
          if (|free_q) begin
            victim <= free_index;
            state <= FILL_READ;
          end else begin
            victim <= candidate_index;
            state <= EVICT;
          end
        end

        // wait until nothing in flight uses the victim
        EVICT: begin
          if (victim_idle)
            state <= WB_READ;
        end

        WB_READ: begin
          state <= WB_WRITE;
        end

        WB_WRITE: begin
          if (victim_head.walk.taken)
            state <= job_config ? CFG_READ : FILL_READ;
          else
            state <= WB_LINK;
        end

        WB_LINK: begin
          if (miss_wr_ready)
            state <= job_config ? CFG_READ : FILL_READ;
        end

        FILL_READ: begin
          state <= FILL_DATA;
        end

        FILL_DATA: begin
          if (job_tail_half[12:0] != 13'd0)
            state <= FILL_LINK;
          else
            state <= INSTALL;
        end

        FILL_LINK: begin
          if (miss_rd_ready)
            state <= FILL_RESP;
        end

        FILL_RESP: begin
          if (miss_rd_resp_valid)
            state <= INSTALL;
        end

        // the head side goes through the decision's port, so wait for a
        // cycle without a decision
        INSTALL: begin
          if (!decide_busy)
            state <= IDLE;
        end

        CFG_READ: begin
          state <= CFG_DATA;
        end

        CFG_DATA: begin
          qcfg_resp_valid <= 1'b1;
          qcfg_resp_data <= 32'd0;
          qcfg_resp_error <= 1'b0;
          case (job_op)
            OP_LIMIT_WRITE: begin
            end
            OP_QUEUE_READ: begin
              qcfg_resp_data[12:0] <= job_tail_half[25:13];
              qcfg_resp_data[19:14] <= job_tail_half[31:26];
              qcfg_resp_data[20] <= (job_tail_half[12:0] == 13'd0) & ~job_head_half[26];
              qcfg_resp_data[21] <= job_stopped;
            end
            OP_QUEUE_FLUSH: begin
              qcfg_resp_error <= ~job_stopped;
            end
            default: begin
              qcfg_resp_error <= 1'b1;
            end
          endcase
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // job and victim registers
  always_ff @(posedge clk) begin
    if (grant_app || grant_deq || grant_config) begin
      job_config <= grant_config;
      job_op <= qcfg_op;
      job_limit <= qcfg_data[5:0];
      if (grant_app)
        job_queue <= app_request_queue;
      else if (grant_deq)
        job_queue <= deq_request_queue;
      else
        job_queue <= qcfg_queue;
    end
    if (state == CHECK) begin
      free_q <= free;
      candidate_q <= candidate;
    end
    if (state == EVICT && victim_idle) begin
      victim_tag <= tag[victim];
      victim_head.walk <= row_walk;
      victim_head.stopped <= row_stopped;
      victim_head.deq_count <= row_count;
      victim_tail <= row_tail;
    end
    if (state == FILL_DATA) begin
      fill_head.walk.taken <= job_tail_half[12:0] == 13'd0;
      fill_head.walk.in_copy <= job_head_half[26];
      fill_head.walk.head <= job_head_half[12:0];
      fill_head.walk.cursor <= job_head_half[25:13];
      fill_head.walk.fanout <= job_head_half[30:27];
      fill_head.stopped <= job_head_half[31];
      fill_head.deq_count <= 15'd0;
      fill_record.tail <= job_tail_half[12:0];
      fill_record.pend <= 19'd0;
      fill_record.enq_room <= {2'd0, job_tail_half[25:13]};
      fill_record.limit <= job_tail_half[31:26];
    end
    if (state == FILL_RESP && miss_rd_resp_valid)
      fill_record.pend <= miss_rd_resp_data[18:0];
  end

  // The table word goes into flops as read, occupancy in the room field, and
  // the room is formed after them, away from the macro's data pins.
  assign fill_tail.tail = fill_record.tail;
  assign fill_tail.pend = fill_record.pend;
  assign fill_tail.enq_room = {2'd0, fill_record.limit, 7'd0} - fill_record.enq_room;
  assign fill_tail.limit = fill_record.limit;

  assign cnt_miss = (state == CHECK) & ~hit_any & ~job_config & ((|free) | (|candidate));

  // holds and cache writes
  assign lookup_hold = state == EVICT;
  assign modify_hold = state == INSTALL;
  assign issue_hold = (state == EVICT) | (state == INSTALL);
  assign install = (state == INSTALL) & ~decide_busy;
  assign fill_we = install;
  assign fill_index = victim;
  assign fill_tag = job_queue;
  assign inval_we = (state == EVICT) & victim_idle;
  assign inval_index = victim;
  assign used_clear = (state == CHECK) & ~hit_any & ~job_config & ~(|free) & ~(|candidate);

  // tables
  always_comb begin
    head_ce = 1'b0;
    head_we = 1'b0;
    head_addr = job_queue[8:1];
    head_wdata = head_rdata;
    tail_ce = 1'b0;
    tail_we = 1'b0;
    tail_addr = job_queue[8:1];
    tail_wdata = tail_rdata;
    case (state)
      INIT: begin
        head_ce = 1'b1;
        head_we = 1'b1;
        head_addr = init_addr;
        head_wdata = 64'd0;
        tail_ce = 1'b1;
        tail_we = 1'b1;
        tail_addr = init_addr;
        tail_wdata = {6'd63, 26'd0, 6'd63, 26'd0};
      end
      WB_READ: begin
        head_ce = 1'b1;
        head_addr = victim_tag[8:1];
        tail_ce = 1'b1;
        tail_addr = victim_tag[8:1];
      end
      WB_WRITE: begin
        head_ce = 1'b1;
        head_we = 1'b1;
        head_addr = victim_tag[8:1];
        head_wdata = merge_half(head_rdata, victim_tag[0], victim_head_half);
        tail_ce = 1'b1;
        tail_we = 1'b1;
        tail_addr = victim_tag[8:1];
        tail_wdata = merge_half(tail_rdata, victim_tag[0], victim_tail_half);
      end
      FILL_READ, CFG_READ: begin
        head_ce = 1'b1;
        tail_ce = 1'b1;
      end
      CFG_DATA: begin
        if (job_op == OP_LIMIT_WRITE) begin
          tail_ce = 1'b1;
          tail_we = 1'b1;
          tail_wdata = merge_half(tail_rdata, job_queue[0], {job_limit, job_tail_half[25:0]});
        end
        if (job_op == OP_QUEUE_FLUSH && job_stopped) begin
          head_ce = 1'b1;
          head_we = 1'b1;
          head_wdata = merge_half(head_rdata, job_queue[0], 32'd0);
          tail_ce = 1'b1;
          tail_we = 1'b1;
          tail_wdata = merge_half(tail_rdata, job_queue[0], {job_tail_half[31:26], 26'd0});
        end
      end
      default: begin
      end
    endcase
  end

  // link bank
  assign miss_wr_valid = state == WB_LINK;
  assign miss_wr_cell = victim_tail.tail;
  assign miss_wr_data = {13'd0, victim_tail.pend};
  assign miss_rd_valid = state == FILL_LINK;
  assign miss_rd_cell = fill_record.tail;

endmodule
