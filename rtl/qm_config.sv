// Configuration: in-band requests from the ingress, one at a time.
// Each request is decoded into a table access, a queue engine request, a
// counter access or a link test access, and its response waits in one
// register until the egress takes it. Groups are collected slot by slot in
// the staging register and written to the group table in one access.
module qm_config (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         cfg_req_valid,
  output logic         cfg_req_ready,
  input  logic         test_pending,
  input  logic [63:0]  cfg_req_data,
  output logic         busy,

  output logic         cfg_resp_valid,
  input  logic         cfg_resp_ready,
  output logic [63:0]  cfg_resp_data,

  output logic         grp_valid,
  input  logic         grp_ready,
  output logic         grp_write,
  output logic [7:0]   grp_addr,
  output logic [111:0] grp_wdata,
  input  logic         grp_rvalid,
  input  logic [111:0] grp_rdata,
  input  logic         grp_rerror,

  output logic         qcfg_valid,
  input  logic         qcfg_ready,
  output logic [3:0]   qcfg_op,
  output logic [8:0]   qcfg_queue,
  output logic [31:0]  qcfg_data,
  input  logic         qcfg_resp_valid,
  input  logic [31:0]  qcfg_resp_data,
  input  logic         qcfg_resp_error,

  output logic         cfg_wr_valid,
  input  logic         cfg_wr_ready,
  output logic [12:0]  cfg_wr_cell,
  output logic [31:0]  cfg_wr_data,
  output logic [38:0]  cfg_wr_flip,

  output logic         aux_rd_valid,
  input  logic         aux_rd_ready,
  output logic [12:0]  aux_rd_cell,
  input  logic         aux_rd_resp_valid,
  input  logic [31:0]  aux_rd_resp_data,
  input  logic         aux_rd_resp_error,

  input  logic         cnt_corrected,
  input  logic         cnt_uncorrectable,
  input  logic         cnt_empty,
  input  logic         cnt_miss,
  input  logic         cnt_malformed,
  input  logic         app_res_valid,
  input  logic         app_res_ok,
  input  logic         app_res_kind,
  input  logic [12:0]  free_cells
);

  localparam logic [3:0] OP_ID = 4'd0;
  localparam logic [3:0] OP_GROUP_STAGE = 4'd1;
  localparam logic [3:0] OP_GROUP_COMMIT = 4'd2;
  localparam logic [3:0] OP_GROUP_READ = 4'd3;
  localparam logic [3:0] OP_LIMIT_WRITE = 4'd4;
  localparam logic [3:0] OP_QUEUE_READ = 4'd5;
  localparam logic [3:0] OP_QUEUE_FLUSH = 4'd6;
  localparam logic [3:0] OP_COUNTER_READ = 4'd7;
  localparam logic [3:0] OP_COUNTER_CLEAR = 4'd8;
  localparam logic [3:0] OP_LINK_WRITE = 4'd9;
  localparam logic [3:0] OP_LINK_READ = 4'd10;

  localparam logic [31:0] ID_VALUE = 32'h49514D01;

  typedef enum logic [2:0] {
    IDLE,
    EXEC,
    WAIT_GROUP,
    WAIT_QUEUE,
    WAIT_LINK,
    RESPOND
  } state_t;

  state_t state;

  // Request fields

  logic [3:0]  op;
  logic [12:0] address;
  logic [5:0]  flip_a;
  logic [5:0]  flip_b;
  logic [31:0] data;
  logic [31:0] resp_value;
  logic        resp_error;

  // A link write with flips holds the next request until it has reached its
  // link bank's macro, since the queue engine reads its cell and data here.
  assign cfg_req_ready = (state == IDLE) & ~test_pending;
  assign busy = state != IDLE;

  always_ff @(posedge clk) begin
    if (cfg_req_valid && cfg_req_ready) begin
      op <= cfg_req_data[61:58];
      address <= cfg_req_data[57:45];
      flip_a <= cfg_req_data[44:39];
      flip_b <= cfg_req_data[38:33];
      data <= cfg_req_data[31:0];
    end
  end

  // Staging register, one gated slot of 9 bits per member

  logic [8:0] staging [12];
  logic       stage_write;

  assign stage_write = state == EXEC && op == OP_GROUP_STAGE && address[3:0] < 4'd12;

  for (genvar slot = 0; slot < 12; slot++) begin : g_slot
    logic slot_enable;
    logic slot_clk;

    assign slot_enable = (stage_write && address[3:0] == 4'(slot)) || rst;

    qm_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [8:0] member;

    always_ff @(posedge slot_clk) begin
      if (rst) begin
        member <= 9'd0;
      end else begin
        member <= data[8:0];
      end
    end

    assign staging[slot] = member;
  end

  // Group word: staged slots below the count, zero above
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      grp_wdata[9*i +: 9] = (4'(i) < data[3:0]) ? staging[i] : 9'd0;
    end
    grp_wdata[111:108] = data[3:0];
  end

  assign grp_write = op == OP_GROUP_COMMIT;
  assign grp_addr = address[7:0];
  assign grp_valid = state == EXEC
                  && ((op == OP_GROUP_COMMIT && data[3:0] <= 4'd12)
                   || (op == OP_GROUP_READ && data[3:0] < 4'd12));

  // Queue engine requests
  assign qcfg_valid = state == EXEC && (op == OP_LIMIT_WRITE || op == OP_QUEUE_READ || op == OP_QUEUE_FLUSH);
  assign qcfg_op = op;
  assign qcfg_queue = address[8:0];
  assign qcfg_data = data;

  // Link test accesses; check bit flips count from 1, and 0 flips none
  always_comb begin
    for (int i = 0; i < 39; i++) begin
      cfg_wr_flip[i] = (flip_a == 6'(i + 1)) || (flip_b == 6'(i + 1));
    end
  end

  assign cfg_wr_valid = state == EXEC && op == OP_LINK_WRITE;
  assign cfg_wr_cell = address;
  assign cfg_wr_data = data;
  assign aux_rd_valid = state == EXEC && op == OP_LINK_READ;
  assign aux_rd_cell = address;

  // Counters

  logic [15:0] counter [8];
  logic [7:0]  event_q;
  logic        clear;

  assign clear = state == EXEC && op == OP_COUNTER_CLEAR;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= 8'd0;
    end else begin
      event_q[0] <= cnt_corrected;
      event_q[1] <= cnt_uncorrectable;
      event_q[2] <= app_res_valid && !app_res_ok && !app_res_kind;
      event_q[3] <= app_res_valid && !app_res_ok && app_res_kind;
      event_q[4] <= cnt_empty;
      event_q[5] <= cnt_malformed;
      event_q[6] <= 1'b0;
      event_q[7] <= cnt_miss;
    end
  end

  // Address 6 reads the store's free cell count
  for (genvar index = 0; index < 8; index++) begin : g_counter
    logic [15:0] value;

    if (index == 6) begin : g_free
      assign value = {3'd0, free_cells};
    end else begin : g_event
      always_ff @(posedge clk) begin
        if (rst || clear) begin
          value <= 16'd0;
        end else if (event_q[index] && value != 16'hFFFF) begin
          value <= value + 16'd1;
        end
      end
    end

    assign counter[index] = value;
  end

  // Sequencer

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      resp_value <= 32'd0;
      resp_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (cfg_req_valid && cfg_req_ready) begin
            state <= EXEC;
            resp_value <= 32'd0;
            resp_error <= 1'b0;
          end
        end
        EXEC: begin
          case (op)
            OP_ID: begin
              resp_value <= ID_VALUE;
              state <= RESPOND;
            end
            OP_GROUP_STAGE: begin
              resp_error <= address[3:0] >= 4'd12;
              state <= RESPOND;
            end
            OP_GROUP_COMMIT: begin
              if (data[3:0] > 4'd12) begin
                resp_error <= 1'b1;
                state <= RESPOND;
              end else if (grp_ready) begin
                state <= RESPOND;
              end
            end
            OP_GROUP_READ: begin
              if (data[3:0] >= 4'd12) begin
                resp_error <= 1'b1;
                state <= RESPOND;
              end else if (grp_ready) begin
                state <= WAIT_GROUP;
              end
            end
            OP_LIMIT_WRITE, OP_QUEUE_READ, OP_QUEUE_FLUSH: begin
              if (qcfg_ready) begin
                state <= WAIT_QUEUE;
              end
            end
            OP_COUNTER_READ: begin
              resp_value <= {16'd0, counter[address[2:0]]};
              state <= RESPOND;
            end
            OP_COUNTER_CLEAR: begin
              state <= RESPOND;
            end
            OP_LINK_WRITE: begin
              if (cfg_wr_ready) begin
                state <= RESPOND;
              end
            end
            OP_LINK_READ: begin
              if (aux_rd_ready) begin
                state <= WAIT_LINK;
              end
            end
            default: begin
              resp_error <= 1'b1;
              state <= RESPOND;
            end
          endcase
        end
        WAIT_GROUP: begin
          if (grp_rvalid) begin
            resp_value <= {16'd0, grp_rdata[111:108], 3'd0, grp_rdata[9*data[3:0] +: 9]};
            resp_error <= grp_rerror;
            state <= RESPOND;
          end
        end
        WAIT_QUEUE: begin
          if (qcfg_resp_valid) begin
            resp_value <= qcfg_resp_data;
            resp_error <= qcfg_resp_error;
            state <= RESPOND;
          end
        end
        WAIT_LINK: begin
          if (aux_rd_resp_valid) begin
            resp_value <= aux_rd_resp_data;
            resp_error <= aux_rd_resp_error;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (cfg_resp_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Response slot
  assign cfg_resp_valid = state == RESPOND;
  assign cfg_resp_data = {2'd1, op, address, resp_error, 12'd0, resp_value};

endmodule
